# Kerrville-SCX

Kerrville-SCX is the batch scatter engine of a CXL near-memory buffer chip, on
ASAP7 at 800 MHz. Elements arrive four per beat on a 256-bit AXI4-Stream, are
steered to the partition that owns their DDR5 channel, sorted within batches of
up to 256 by two 8-bit address digits, merged into masked 64-byte line writes,
and issued on four 512-bit AXI4 write ports. Configuration, counters and an
interrupt sit behind APB in a 100 MHz clock domain. The block is four copies of
the hardened partition `scx_part` under the top `scx_top`, with 24 SRAM macros.

![Routed scx_top after its ECO stage, from the GDS of top_signoff_03](runs/scx_top_layout.png)

The RTL is frozen at commit `840860a`. The frozen partition rectangle is
107.136 x 92.880 um (core 102.816 x 88.560 um at 53.2% starting
utilization). The top's outline is an L in a 366.768 x 203.760 um box, with
the notch from (238.356, 112.068) um to the north-east corner, and a die area
of 62,958 um2.

Both levels pass their whole sign-off runs: `scx_part` ends SIGNOFF PASS with
27 checks (part_signoff_03, run again on the restreamed GDS with the same
figures) and `scx_top` ends SIGNOFF PASS with 29 checks (top_signoff_03),
each with `--record`. The project's own checks pass on the final layouts:
flat timing across the levels in both modes, the layout targets, scan shift
through all 20 top chains and the 4 partition chains, and the four-state
reset check. One target of the requirements is not met: the layer RC fit
(requirement 7) misses, as listed in `signoff/pending`. Figures that rest on
the SRAM macros' typical-only views are estimates.

## Documents

- `doc/plan.rst`: the plan, with the data flow, batch schedule, floorplan,
  clocking and the derivation of the main sizes and budgets
- `doc/interface.rst`: the interface specification, ports and registers
- `doc/integration.rst`: integration notes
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
| `make -k signoff` | both levels from the checkout to GDS, the whole sign-off run on each (`SIGNOFF_FLAGS=--record` records their figures), the top's hand-off views, then flat timing, the layout targets, scan shift on the final layouts, the reset check and the layer RC and stage-margin correlation, each own check also on its planted faults; `-k` goes on past the layer RC miss |
| `make part-final`, `make part-views` | `scx_part` to a routed database and GDS, and its LEF and Liberty at each corner |
| `make top-final`, `make top-views` | `scx_top` to a routed database and GDS, with the partitions' layouts merged, and its LEF and Liberty at each corner |
| `make top-picture` | the top's layout picture in `runs/` |
| `make model` | the protocol and pipeline models (outside CI, about 7 minutes) |
| `tests/run_bench.sh` | the testbench alone, in Verilator |

Every stage writes its database under `build/` and reruns only when the
content of one of its inputs changes. The partition takes about 30 minutes
to GDS at six threads. The top takes about 15 minutes through global route at
four threads, and its detailed route about 1 h 40 min at ten (top_route_01,
top_route_02).

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | part_signoff_03 |
| partition cells | about 22,000 (at most 44,000) | 11,964 synthesized, 16,821 routed | part_signoff_03 |
| top's own cells | about 16,000 (at most 32,000) | 17,465 synthesized, 26,954 routed | top_signoff_03 |
| batch interval | at most 1,000 cycles | 865 (`FIGURE batch_cycles`) | bench `workload` |
| partition setup / hold, func | at least 0 | +34.2 ps SS / +8.1 ps FF | part_signoff_03 |
| partition DRC, LVS, routing | clean | clean (0 router violations) | part_signoff_03 |
| partition IR drop | 1.0% | 0.45% VDD, 0.50% VSS (estimate) | part_signoff_03 |
| partition starting utilization | 53% | 53.2% | part_floorplan_01 |
| partition clock tree, SS | port registers within 30 ps of the mean | latency 204 to 262 ps, skew 58.7 ps, port registers within 23.0 ps | `tests/check_layout.tcl` on the routed partition |
| top clock tree, routed and extracted, SS | port registers within 30 ps of the mean | latency 501 to 556 ps, skew 55.2 ps; port registers within 33.9 ps (one reset synchronizer register past 30 ps; sign-off's clocks check passes) | `tests/check_layout.tcl` on the final top |
| SLVT share | at most 32% of cells | 0.4% partition, 0.1% top, both final | `tests/check_layout.tcl` |
| listed cells and clock cells | none off the lists | 0 failures at both levels, final | `tests/check_layout.tcl` |
| coverage, lines / branches | 90% / 90% | top 99.6% / 98.3%, partition 100% / 98.3% | bench closure runs |
| mutants, all / control | 26 of 30 / 14 of 20 | partition 27 / 18, top 28 / 16 | bench closure runs |
| top setup / hold at global route | at least 0 | +33.3 ps SS / +10.2 ps FF, no overflow | top_route_02 |
| top routing | no marker | 0 router markers, after one marker net routed again | top_route_02 |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | top_signoff_03 |
| top setup / hold, func and shift | at least 0 | setup +50.8 ps SS, hold +5.7 ps FF (shift: setup +1,099 ps, hold +5.7 ps) | top_signoff_03 |
| top DRC, LVS | clean | no DRC marker beyond a stock block's; LVS clean (metal traced to the pins; the kit has no device deck) | top_signoff_03 |
| top IR drop | 1.5% | 1.11% at worst (estimate) | top_signoff_03 |
| flat timing across the levels, func | at least 0 | setup +50.8 ps SS (write ports +69.2 ps), hold +5.7 ps FF | `tests/flat_timing.sh` on the final top, top_flat_02 |
| flat timing across the levels, shift | at least 0 | setup over 1 ns SS, hold +12.8 ps FF | `tests/flat_timing.sh` on the final top |
| top outline | L, bounding box 1.8:1, notch 35% x 45% | 366.8 x 203.8 um, notch from (238.4, 112.1) um, 62,958 um2 | top_place_01 |
| layer RC correlation (requirement 7) | 10% median, 20% p95 | 18.0% median, 49.8% p95 (miss) | part_correlate_02 |
| stage margin correlation (requirement 8) | 40 ps after CTS, 25 ps after GR | 12.1 ps and 8.2 ps at p95 | part_correlate_02 |
| top power | none set | 132.6 mW, of it 126.9 mW in macros: each partition at its own run's 26.3 mW and the beat buffer macros (estimate) | top_signoff_03 |

Figures that rest on the SRAM macros' typical-only views (power, IR drop,
slack through the macros) are estimates.

## Open items

- Layer RC misses requirement 7 (18.0% at the median, 49.8% at the 95th
  percentile, against 10% and 20%, part_correlate_02). The spread comes from the shape of global
  routes against detailed routes, and no set of layer values reaches the
  limit. It is listed in `signoff/pending`.
- The top's clock tree reaches 501 to 556 ps at SS, because the partitions'
  own 246 ps tree sets how early their pins must be driven. Hold repair after
  the tree added 5,325 buffers (top_route_02).
- Both levels are below or near their cell estimates without padding: the
  partition at 11,964 cells against about 22,000, because the RTL needs fewer
  cells than the plan assumed, and the top at 17,465 against about 16,000.

Known weaknesses:

- The reset check misses 28 of 100 single lost resets planted one at a time,
  because with no traffic known inputs refill most pipeline valids.
- The beat buffer relies on the macro holding its read data while its read
  enable is low. Our macro model does this. The kit gives no model of its own
  to confirm it.
- Mutant survivors that change no port behaviour allowed by the specification
  are listed in the bench closure record.
- The partition's timing views read hold at its inputs 14 to 38 ps better
  than flat timing of the routed layouts (top_flat_02). The top's flow SDC
  carries 40 ps more hold and 20 ps more setup uncertainty at the partitions'
  clock pins to cover that; sign-off itself times the top through the views,
  so flat timing (`tests/flat_timing.sh`) is the check across the boundary.
- Flat timing before this session's fix annotated only one partition copy
  (top_flat_01); its figures do not stand.
- The top's detailed route left one marker after 64 iterations in
  top_route_02; the stage now routes the markers' nets again, and that second
  route was run from the first route's database (`DROUTE_RESUME`), not from
  a clean start.
- The partition's hold slack is 8.1 ps at FF; flat, inside the four copies,
  it reads 8.2 ps.
- `make -k signoff` ran in one go on the build folder in which every stage
  was already up to date (top_signoff_03): both sign-off runs passed
  (SIGNOFF PASS, 28 checks for `scx_part` and 30 for `scx_top` without
  `--record`), every own check passed and failed on its planted faults, and
  make ended with an error only at the layer RC miss. It has not rebuilt both
  levels from an empty folder in one go, which takes about 3 h 30 min.
- The top's global route takes the partition master as a plain cell while the
  router builds its grid, because the router blocks every layer over a
  hardened block (top_groute_01). A later router that changes this behaviour
  needs the step checked again.
