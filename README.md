# Kerrville-SCX

Kerrville-SCX is the batch scatter engine of a CXL near-memory buffer chip, on
ASAP7 at 800 MHz. Elements arrive four per beat on a 256-bit AXI4-Stream, are
steered to the partition that owns their DDR5 channel, sorted within batches of
up to 256 by two 8-bit address digits, merged into masked 64-byte line writes,
and issued on four 512-bit AXI4 write ports. Configuration, counters and an
interrupt sit behind APB in a 100 MHz clock domain. The block is four copies of
the hardened partition `scx_part` under the top `scx_top`, with 24 SRAM macros.

![Routed scx_top of release_1_0: the four partitions and the four beat buffer macros outlined](runs/scx_top_layout.png)

The RTL is frozen at commit `840860a`. The frozen partition rectangle is
107.136 x 92.880 um (core 102.816 x 88.560 um at 53.2% starting
utilization). The top's outline is an L in a 366.768 x 203.760 um box, with
the notch from (238.356, 112.068) um to the north-east corner, and a die area
of 62,958 um2.

## Release 1.0

Release 1.0 is commit `8efabd0`, built from an empty build folder in one
`make -k signoff SIGNOFF_FLAGS=--record` run of 3 h 4 min (release_1_0).
Both levels end SIGNOFF PASS with `--record`: `scx_part` with 28 checks and
`scx_top` with 29. The release runs on the same build,
`signoff run signoff/NAME.toml --release`, end SIGNOFF PASS at both levels,
with 29 checks for `scx_part` and 30 for `scx_top`. Every figure below comes
from that build unless another run is named.

The design is not signed off on everything the requirements ask:

- Requirement 7 (layer RC) is missed: 14.6% at the median and 41.8% at the
  95th percentile on the release build, against 10% and 20%, after three
  attempts (best 12.8% and 41.4%, part_correlate_04).
- Requirement 8 (stage margins) is met by the partition and missed by the
  top: 45.5 ps after the tree and 82.1 ps after global route, against 40 ps
  and 25 ps.
- Flat timing across the levels misses hold at FF at the inputs of the
  top's scan chains 1 and 0 (17.0 ps in func, 6.4 ps in shift) and by 4.2 ps
  inside `u_part2`, where sign-off, which times the top through the
  partition's views, passes with +7.0 ps.

These three are listed in `signoff/pending`. Figures that rest on the SRAM
macros' typical-only views (power, IR drop, slack through the macros) are
estimates.

## Documents

- `doc/plan.rst`: the plan, with the data flow, batch schedule, floorplan,
  clocking and the derivation of the main sizes and budgets
- `doc/interface.rst`: the interface specification, ports and registers
- `doc/integration.rst`: integration notes for the chip team
- `doc/technology.rst`: the technology set-up and the correlation scripts, for the next block on this flow
- `doc/design_review.rst`: the review table and what covers each case
- `doc/models.rst`: the Murphi models and what they leave out
- `runs/`: the run table and a record of each run that decided something

## Tools

The flow needs the tools installed on the project's machine: Yosys (with
`read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, the
ASAP7 platform under `$FLOW_HOME/platforms/asap7`, and `rumur` (Debian
package) for `make model`. Sign-off is the machine's `signoff` command. Only
its SIGNOFF PASS counts as signed off, and the project does not wrap or
repeat its checks.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command, run by `.ci/run`: sign-off's lock, design, bench, coverage and mutant checks at both levels, the partition flow through global placement with its floorplan check, early constraint checks on both levels, the four-state reset check and the partition's scan shift |
| `make -k signoff` | both levels from the checkout to GDS, the whole sign-off run on each (`SIGNOFF_FLAGS=--record` records their figures), the top's views, flat timing, the layout targets, scan shift on the final layouts, the reset check, the layer RC and stage-margin correlation, each own check also on its planted faults, and the hand-off package; `-k` goes on past a miss |
| `make handoff` | GDS, LEF, Liberty and SPEF at each corner, netlist, sign-off SDC of each mode and the traced scan chains of both levels, with a manifest, in `build/handoff` |
| `make part-final`, `make part-views` | `scx_part` to a routed database and GDS, and its LEF and Liberty at each corner |
| `make top-final`, `make top-views` | `scx_top` to a routed database and GDS, with the partitions' layouts merged, and its LEF and Liberty at each corner |
| `make correlate`, `make layer-rc` | requirements 7 and 8 on the built layouts; `layer-rc` rewrites `tech/layer_rc.tcl` |
| `make reset-campaign` | the lost-reset campaign of the reset check (about 7 minutes, outside sign-off) |
| `make top-picture` | the top's layout picture in `runs/` |
| `make model` | the protocol and pipeline models (outside CI, about 7 minutes) |
| `tests/run_bench.sh` | the testbench alone, in Verilator |

Every stage writes its database under `build/` and reruns only when the
content of one of its inputs changes. In release_1_0 the partition took
45 minutes to its views at six threads, and the top 1 h 53 min to GDS, of
which detailed route took 1 h 24 min at twelve threads.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | release_1_0 |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | release_1_0 |
| partition cells | about 22,000 (at most 44,000) | 11,964 synthesized, 15,031 placed | release_1_0 |
| top's own cells | about 16,000 (at most 32,000) | 17,465 synthesized, 23,612 placed | release_1_0 |
| batch interval | at most 1,000 cycles | 865 (`FIGURE batch_cycles`) | bench `workload` |
| partition setup / hold, func | at least 0 | +34.7 ps SS / +4.6 ps FF | release_1_0 |
| top setup / hold, func and shift | at least 0 | setup +25.1 ps SS, hold +7.0 ps FF (shift: setup +1,100 ps, hold +7.0 ps) | release_1_0 |
| DRC, LVS, routing | clean | no DRC marker beyond a stock block's at either level; LVS traces the metal to the pins (the kit has no device deck); 0 router markers | release_1_0 |
| partition IR drop | 1.0% | 0.50% (estimate) | release_1_0 |
| top IR drop | 1.5% | 1.11% (estimate) | release_1_0 |
| outline | 9,951 um2 partition, 74,733 um2 top box | 9,950.8 and 74,732.6 um2 | release_1_0 |
| partition clock tree, SS | port registers within 30 ps of the mean | latency 204 to 272 ps, skew 68.1 ps, port registers within 27.2 ps | release_1_0, `tests/check_layout.tcl` |
| top clock tree, SS | port registers within 30 ps of the mean | latency 585 to 640 ps, skew 55.3 ps, port registers within 12.3 ps | release_1_0, `tests/check_layout.tcl` |
| top hold buffers | well under a tenth of the top's cells | 2,070 of 23,620 cells (8.8%, 211 um2), from 5,400 (top_route_02) | release_1_0, top_cts_02 |
| SLVT share | at most 32% of cells | 0.5% partition, 0.1% top | release_1_0 |
| listed cells and clock cells | none off the lists | 0 failures at both levels | release_1_0 |
| flat timing across the levels | at least 0 | func: setup +25.9 ps SS, hold -17.0 ps top and -4.2 ps partition at FF (miss); shift: hold -6.4 ps top at FF (miss) | release_1_0, `tests/flat_timing.sh` |
| scan shift, final layouts | every chain | 20 top chains (3,452 shifts) and 4 partition chains, no mismatch | release_1_0 |
| reset check | catches planted lost resets | 81 of 100 (72 before) | reset_check_01 |
| coverage, lines / branches | 90% / 90% | top 99.6% / 98.3%, partition 100% / 98.3% | bench closure runs |
| mutants, all / control | 26 of 30 / 14 of 20 | partition 27 / 18, top 28 / 16 | bench closure runs |
| layer RC (requirement 7) | 10% median, 20% p95 | 14.6% / 41.8% on the whole engine (miss; best 12.8% / 41.4%) | release_1_0, part_correlate_04 |
| stage margins (requirement 8) | 40 ps after CTS, 25 ps after GR | partition 11.1 / 7.6 ps; top 45.5 / 82.1 ps (miss) | release_1_0 |
| top power | none set | 132.6 mW, of it 126.9 mW in macros (estimate) | release_1_0 |

## Open items

- Layer RC misses requirement 7. Its spread follows the per-net difference
  between global and detailed routes, and no value per layer can follow it
  (part_correlate_04). With the fitted values in the flow the top's global
  route overflowed at channel 2's port wires (part_correlate_05), so the flow
  keeps the kit's values and `tech/layer_rc.tcl` is generated but not read.
- The top misses requirement 8. The tree and global-route stages see the
  write ports' long output wires as far faster than routed, and global route
  puts the clock latency about 34 ps over the extraction (top_correlate_01).
- Flat timing misses hold at FF at the heads of the top's chains 1 and 0,
  whose port budgets flat timing counts from the mean of every register, and inside
  `u_part2`, where the partition alone keeps only 4.6 ps. The partition
  needs more hold margin in its own flow, and the top's scan inputs a hold
  budget that counts the partitions' registers. Neither was rebuilt here.
- Most of the top's remaining hold buffers (1,246) sit behind the stream's
  data inputs, whose budget counts from the register mean while the capture
  registers carry the late derate on a 380 ps tree (top_cts_02).
- The top's flow SDC still carries 40 ps more hold and 20 ps more setup
  uncertainty at the partitions' clock pins, for the gap between the
  partition's views and flat timing (top_flat_02). The gap itself was not
  closed.

Known weaknesses:

- The reset check misses 19 of 100 single lost resets, listed by class in
  reset_check_01. The partition-level bench has no traffic burst.
- The beat buffer relies on the macro holding its read data while its read
  enable is low. Our macro model does this. The kit gives no model of its own
  to confirm it.
- Mutant survivors that change no port behaviour allowed by the specification
  are listed in the bench closure record.
- In release_1_0 both scan shift targets stopped as unable to run, because
  the tree stage now lists the chains out of order. The check was corrected
  after the run (commit `9e100a2`) and passed on the same layouts. Flat timing
  in the shift mode was run on its own after make stopped at the func miss.
- The top's global route takes the partition master as a plain cell while the
  router builds its grid, because the router blocks every layer over a
  hardened block (top_groute_01). A later router that changes this behaviour
  needs the step checked again.
