# Kerrville-SCX

Kerrville-SCX is the batch scatter engine of a CXL near-memory buffer chip, on
ASAP7 at 800 MHz. Elements arrive four per beat on a 256-bit AXI4-Stream, are
steered to the partition that owns their DDR5 channel, sorted within batches of
up to 256 by two 8-bit address digits, merged into masked 64-byte line writes,
and issued on four 512-bit AXI4 write ports. Configuration, counters and an
interrupt sit behind APB in a 100 MHz clock domain. The block is four copies of
the hardened partition `scx_part` under the top `scx_top`, with 24 SRAM macros.

![Routed scx_top before its ECO stage, from the GDS of top_signoff_01](runs/scx_top_layout.png)

The RTL is frozen at commit `840860a`. The frozen partition rectangle is
107.136 x 92.880 um (core 102.816 x 88.560 um at 53.2% starting
utilization). The top's outline is an L in a 366.768 x 203.760 um box, with
the notch from (238.356, 112.068) um to the north-east corner, and a die area
of 62,958 um2.

The design is **not signed off**. The partition `scx_part` passes its whole
sign-off run (SIGNOFF PASS, part_signoff_03). The top `scx_top` is routed
with no router marker and has a GDS with the partitions' layouts merged
(top_route_01). Its first whole sign-off run, on the routed top before any
ECO round, ends SIGNOFF FAIL with 26 checks passed, LVS and IR among them.
It fails on one setup path of 12.7 ps, on the slew at 11 port buffer inputs
and on 38 DRC markers at the west edge's pin shapes (top_signoff_01). Flat
timing across the levels misses hold at FF in three places (top_flat_01). The open items are listed below and in
`signoff/pending`.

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
| `make signoff` | both levels from the checkout to GDS, the whole sign-off run on each, then flat timing, the layout targets, scan shift on the final layouts, the reset check and the layer RC and stage-margin correlation, each own check also on its planted fault |
| `make part-final`, `make part-views` | `scx_part` to a routed database and GDS, and its LEF and Liberty at each corner |
| `make top-final` | `scx_top` to a routed database and GDS, with the partitions' layouts merged |
| `make top-picture` | the top's layout picture in `runs/` |
| `make model` | the protocol and pipeline models (outside CI, about 7 minutes) |
| `tests/run_bench.sh` | the testbench alone, in Verilator |

Every stage writes its database under `build/` and reruns only when the
content of one of its inputs changes. The partition takes about 30 minutes
to GDS at six threads. The top takes about 15 minutes through global route at
four threads, and its detailed route about 1 h 45 min at ten (top_route_01).

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | part_signoff_03 |
| partition cells | about 22,000 (at most 44,000) | 11,964 synthesized, 16,821 routed | part_signoff_03 |
| top's own cells | about 16,000 (at most 32,000) | 17,460 synthesized, 26,899 at global route | top_groute_01 |
| batch interval | at most 1,000 cycles | 865 (`FIGURE batch_cycles`) | bench `workload` |
| partition setup / hold, func | at least 0 | +34.2 ps SS / +8.1 ps FF | part_signoff_03 |
| partition DRC, LVS, routing | clean | clean (0 router violations) | part_signoff_03 |
| partition IR drop | 1.0% | 0.45% VDD, 0.50% VSS (estimate) | part_signoff_03 |
| partition starting utilization | 53% | 53.2% | part_floorplan_01 |
| partition clock tree, SS | port registers within 30 ps of the mean | latency 204 to 262 ps, skew 58.7 ps, port registers within 23.0 ps | `tests/check_layout.tcl` on the routed partition |
| top clock tree, routed and extracted, SS | port registers within 30 ps of the mean | latency 497 to 545 ps, skew 48.0 ps, port registers within 20.5 ps | `tests/check_layout.tcl` on the routed top |
| SLVT share | at most 32% of cells | 0.4% partition, 0.0% top, both routed | `tests/check_layout.tcl` |
| listed cells and clock cells | none off the lists | 0 failures at both levels, routed | `tests/check_layout.tcl` |
| coverage, lines / branches | 90% / 90% | top 99.6% / 98.3%, partition 100% / 98.3% | bench closure runs |
| mutants, all / control | 26 of 30 / 14 of 20 | partition 27 / 18, top 28 / 16 | bench closure runs |
| top setup / hold at global route | at least 0 | +28.3 ps SS / +10.1 ps FF, no overflow | top_groute_01 |
| top routing | no marker | 0 router markers after 20 iterations | top_route_01 |
| top sign-off, routed before its ECO | SIGNOFF PASS | SIGNOFF FAIL: 26 checks pass; setup -12.7 ps on one path, slew at 11 port buffer inputs, 38 DRC markers at the west edge's pins | top_signoff_01 |
| top LVS | clean | clean | top_signoff_01 |
| top IR drop | 1.5% | 1.06% VDD, 1.11% VSS (estimate) | top_signoff_01 |
| flat timing across the levels | at least 0 | setup met in both modes, hold -67.7 ps at FF | top_flat_01 |
| top outline | L, bounding box 1.8:1, notch 35% x 45% | 366.8 x 203.8 um, notch from (238.4, 112.1) um, 62,958 um2 | top_place_01 |
| layer RC correlation (requirement 7) | 10% median, 20% p95 | 17.8% median, 48.4% p95 (miss) | part_correlate_01 |
| stage margin correlation (requirement 8) | 40 ps after CTS, 25 ps after GR | 8.3 ps and 9.6 ps at p95 | part_correlate_01 |

Figures that rest on the SRAM macros' typical-only views (power, IR drop,
slack through the macros) are estimates.

## Open items

- The top's ECO stage has not yet run on the routed top. Its whole sign-off
  run (top_signoff_01) misses setup by 12.7 ps on `m2_axi_awready` into
  `u_part2`, and 11 port buffer inputs see up to 401 ps of slew against
  320 ps, because the top's placement leaves input buffers away from their
  ports. The west edge's pins are 24 nm squares on M4, under its 44 nm
  minimum width (38 DRC markers). All three stand in `signoff/pending`.
- Flat timing (top_flat_01) meets setup everywhere but misses hold at FF by
  58.7 ps inside the top (a scan input), 23.2 ps inside `u_part0` (a counter
  macro's read address) and 67.7 ps across the boundary. The flow, which
  times the partitions by their views, read +8.1 ps. Shift mode misses hold
  in the same three classes.
- The write ports meet their budget flat (+212.7 ps at SS), but sign-off's
  timing through the partition's views misses `m2_axi_awready` by 12.7 ps.
  The two disagree by over 200 ps on that input, which has not been traced.
- The flow writes no LEF abstract or Liberty view of the top itself yet.
- The top's clock tree reaches 524 to 571 ps at SS, because the partitions'
  own 246 ps tree sets how early their pins must be driven. Hold repair after
  the tree added 5,280 buffers.
- Layer RC misses requirement 7 (17.8% at the median, 48.4% at the 95th
  percentile, against 10% and 20%). The spread comes from the shape of global
  routes against detailed routes, and no set of layer values reaches the
  limit. It is listed in `signoff/pending`.
- Both levels are below or near their cell estimates without padding: the
  partition at 11,964 cells against about 22,000, because the RTL needs fewer
  cells than the plan assumed, and the top at 17,460 against about 16,000.

Known weaknesses:

- The reset check misses 28 of 100 single lost resets planted one at a time,
  because with no traffic known inputs refill most pipeline valids.
- The beat buffer relies on the macro holding its read data while its read
  enable is low. Our macro model does this. The kit gives no model of its own
  to confirm it.
- Mutant survivors that change no port behaviour allowed by the specification
  are listed in the bench closure record.
- Flat timing and the layout check have run by hand on the routed top before
  its ECO, not through `make signoff`, which needs the ECO stage to end. Flat
  timing fails on its planted fault in every class. The layout check passed
  on both routed levels and failed on both of its planted faults (run on the
  partition).
- The partition's hold slack is 8.1 ps at FF. Flat timing inside a block can
  read a few ps worse than the block alone.
- The top's global route takes the partition master as a plain cell while the
  router builds its grid, because the router blocks every layer over a
  hardened block (top_groute_01). A later router that changes this behaviour
  needs the step checked again.
