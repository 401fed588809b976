# Kerrville-SCX

Kerrville-SCX is the batch scatter engine of a CXL near-memory buffer chip, on
ASAP7 at 800 MHz. Elements arrive four per beat on a 256-bit AXI4-Stream, are
steered to the partition that owns their DDR5 channel, sorted within batches of
up to 256 by two 8-bit address digits, merged into masked 64-byte line writes,
and issued on four 512-bit AXI4 write ports. Configuration, counters and an
interrupt sit behind APB in a 100 MHz clock domain. The block is four copies of
the hardened partition `scx_part` under the top `scx_top`, with 24 SRAM macros.

![Routed scx_top of release_1_1: the four partitions and the four beat buffer macros outlined](runs/scx_top_layout.png)

The RTL is frozen at commit `840860a`. The frozen partition rectangle is
107.136 x 92.880 um (core 102.816 x 88.560 um at 53.2% starting
utilization). The top's outline is an L in a 366.768 x 203.760 um box, with
the notch from (238.356, 112.068) um to the north-east corner, and a die area
of 62,958 um2.

## Release 1.1

Release 1.1 is commit `cc1dc4b`, built from an empty build folder in one
`make -k signoff SIGNOFF_FLAGS=--record` run of 3 h 50 min (release_1_1).
Both levels end SIGNOFF PASS with `--record`: `scx_part` with 28 checks and
`scx_top` with 29. The release runs on the same build,
`signoff run signoff/NAME.toml --release`, end SIGNOFF PASS with 29 checks
for `scx_part` and 30 for `scx_top`. Every figure below comes from that
build unless another run is named. Later commits change only documents, run
records and a test case.

Against release 1.0 (commit `8efabd0`, release_1_0), the partition keeps
13 ps of hold on its routed database, the top's tree clocks the partitions
nearer the top's register mean, the top repairs its stream and scan inputs
for 20 ps more hold, and every stage estimates wires with the fitted layer
values. Flat hold now passes in both modes, where release 1.0 missed by up
to 17.0 ps.

The design is not signed off on everything the requirements ask:

- Requirement 7 (layer RC) is missed: 13.6% at the median and 40.9% at the
  95th percentile, against 10% and 20%, after four attempts (best median
  12.8%, part_correlate_04).
- Requirement 8 (stage margins) is met by the partition and missed by the
  top: 162.2 ps after the tree and 91.9 ps after global route, against 40 ps
  and 25 ps.
- Flat timing across the levels misses setup at SS by 13.9 ps in the
  functional mode, from `scan_in[13]` into `u_part2`'s scan input, where
  sign-off through the partition's views passes with +26.6 ps.

These three, and the top's hold buffers at 10.4% of its cells, are listed
in `signoff/pending`. Figures that rest on the SRAM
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
content of one of its inputs changes. In release_1_1 the partition took
40 minutes to its views, and the top 2 h 24 min to GDS, of which detailed
route took 1 h 41 min at twelve threads.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | release_1_1 |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | release_1_1 |
| partition cells | about 22,000 (at most 44,000) | 11,964 synthesized, 14,717 placed | release_1_1 |
| top's own cells | about 16,000 (at most 32,000) | 17,465 synthesized, 23,988 placed | release_1_1 |
| batch interval | at most 1,000 cycles | 865 (`FIGURE batch_cycles`) | bench `workload` |
| partition setup / hold, func | at least 0 | +26.8 ps SS / +13.1 ps FF | release_1_1 |
| top setup / hold, func and shift | at least 0 | setup +26.6 ps SS, hold +5.0 ps FF (shift: setup +1,091 ps, hold +5.0 ps) | release_1_1 |
| DRC, LVS, routing | clean | no DRC marker beyond a stock block's at either level; LVS traces the metal to the pins (the kit has no device deck); 0 router markers | release_1_1 |
| partition IR drop | 1.0% | 0.59% (estimate) | release_1_1 |
| top IR drop | 1.5% | 1.10% (estimate) | release_1_1 |
| outline | 9,951 um2 partition, 74,733 um2 top box | 9,950.8 and 74,732.6 um2 | release_1_1 |
| partition clock tree, SS | port registers within 30 ps of the mean | latency 204.8 to 253.0 ps, skew 48.2 ps, port registers within 13.7 ps | release_1_1, `tests/check_layout.tcl` |
| top clock tree, SS | port registers within 30 ps of the mean | latency 543.5 to 622.1 ps, skew 78.6 ps, port registers within 26.4 ps | release_1_1, `tests/check_layout.tcl` |
| top hold buffers | well under a tenth of the top's cells | 2,492 of 23,988 cells (10.4%, 253.5 um2; miss), from 2,070 in release_1_0 and 5,400 in top_route_02 | release_1_1 |
| SLVT share | at most 32% of cells | 0.4% partition, 0.1% top | release_1_1 |
| listed cells and clock cells | none off the lists | 0 failures at both levels | release_1_1 |
| flat timing across the levels | at least 0 | func: setup -13.9 ps at SS from `scan_in[13]` into `u_part2` (miss), hold at FF +5.0 ps top, +13.1 ps partition, +7.9 ps crossing; shift: setup +1,093 ps, hold +7.9 ps | release_1_1, `tests/flat_timing.sh` |
| scan shift, final layouts | every chain | 20 top chains (3,452 shifts) and 4 partition chains, no mismatch | release_1_1 |
| reset check | catches planted lost resets | 81 of 100 (72 before) | reset_check_01 |
| coverage, lines / branches | 90% / 90% | top 99.6% / 98.3%, partition 100% / 98.3% | bench closure runs |
| mutants, all / control | 26 of 30 / 14 of 20 | partition 27 / 18, top 28 / 16 | bench closure runs |
| layer RC (requirement 7) | 10% median, 20% p95 | 13.6% / 40.9% on the whole engine (miss; best median 12.8%, part_correlate_04) | release_1_1, part_correlate_06 |
| stage margins (requirement 8) | 40 ps after CTS, 25 ps after GR | partition 12.3 / 9.2 ps; top 162.2 / 91.9 ps (miss) | release_1_1, part_correlate_06 |
| top power | none set | 132.3 mW, of it 126.6 mW in macros (estimate) | release_1_1 |

## Open items

- Layer RC misses requirement 7. Its spread follows the per-net difference
  between global and detailed routes, and no value per layer can follow it
  (part_correlate_04). The flow now reads the fitted values at every stage
  (part_correlate_06).
- The top misses requirement 8, by more than in release_1_0. The tree stage
  estimates the long clock wires to `u_part2` and `u_part3` (about 129 um and
  143 um unbuffered) 43 to 49 ps short of the routed top, and global route
  reads them up to 140 ps late, so its hold repair added 137 buffers at those
  partitions' inputs that the routed clock does not need. A trial with those
  wires buffered at 60 um (T7 in part_correlate_06) brought global route
  within 20 to 35 ps of the tree stage, and is not in the flow.
- The same wires leave `u_part2` and `u_part3` clocked 41 to 45 ps after the
  top's register mean on the routed top. Flat timing takes its port reference
  from the mean of all registers and so misses setup by 13.9 ps at
  `scan_in[13]`.
- The top's hold buffers rose to 2,492 (10.4% of its cells), over the tenth
  that the target allows: 1,548 sit at register data inputs, most behind the
  stream's data inputs, now with the 20 ps input hold budget (top_cts_03).
- The top's hold at sign-off fell from +7.0 to +5.0 ps and the partition's
  setup from +34.7 to +26.8 ps against release_1_0.
- The top's flow SDC still carries 40 ps more hold and 20 ps more setup
  uncertainty at the partitions' clock pins, for the gap between the
  partition's views and flat timing (top_flat_02). The gap itself was not
  closed.
- The top's fast Liberty view gives a maximum clock tree path (267.8 ps)
  under its minimum (281.4 ps). The clock report's range at FF (333.8 to
  414.9 ps) is the figure to use.

Known weaknesses:

- The reset check misses 19 of 100 single lost resets, listed by class in
  reset_check_01. The partition-level bench has no traffic burst.
- The beat buffer relies on the macro holding its read data while its read
  enable is low. Our macro model does this. The kit gives no model of its own
  to confirm it.
- Mutant survivors that change no port behaviour allowed by the specification
  are listed in the bench closure record.
- In release_1_1 the partition scan check could not plant its swapped-links
  fault, because its case script followed plain buffers only and the chain's
  first link now holds a hold buffer. The case script was corrected after the
  run and the check run again on the same layouts (release_1_1). Flat timing
  in the shift mode was run on its own after make stopped at the func miss.
- The top's global route takes the partition master as a plain cell while the
  router builds its grid, because the router blocks every layer over a
  hardened block (top_groute_01). A later router that changes this behaviour
  needs the step checked again.
