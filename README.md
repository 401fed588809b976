# Kerrville-SCX

Kerrville-SCX is the batch scatter engine of a CXL near-memory buffer chip, on
ASAP7 at 800 MHz. Elements arrive four per beat on a 256-bit AXI4-Stream, are
steered to the partition that owns their DDR5 channel, sorted within batches of
up to 256 by two 8-bit address digits, merged into masked 64-byte line writes,
and issued on four 512-bit AXI4 write ports. Configuration, counters and an
interrupt sit behind APB in a 100 MHz clock domain. The block is four copies of
the hardened partition `scx_part` under the top `scx_top`, with 24 SRAM macros.

![Routed scx_top of release_1_4: the four partitions and the four beat buffer macros outlined](runs/scx_top_layout.png)

The RTL is frozen at commit `840860a`. Two changes were made after freeze.
At `4031d76` the counters write whole words and their bypass matches on
the word, because the macro collision bench failed (review row V1). At
`69f0fab` the stream port drops a beat with neither a present element nor
TLAST, because such a beat raised `STATUS.busy` and could close a batch. The
frozen partition rectangle is 107.136 x 92.880 um (core 102.816 x 88.560 um
at 53.2% starting utilization). The top's outline is an L in a 366.768 x 203.760 um box, with
the notch from (238.356, 112.068) um to the north-east corner, and a die area
of 62,958 um2.

## Release 1.4

Release 1.4 is commit `89fee7e`, built as release_1_4. Its flow, constraints, RTL and
technology set-up are those of release 1.3 (commit `77451ea`), and its top
was routed and finished by `make top-final` alone: the detailed route
stage resumed twice on its own after its first session left one marker,
and the ECO, the flat-margin round and the finish followed (run record
release_1_4). The partition and the top's stages up to global route are
release_1_3's, built from an empty build folder. Sign-off with
`--record` passes both levels: `scx_part` SIGNOFF PASS with 28 checks and
`scx_top` with 29. The release runs, `signoff run signoff/NAME.toml
--release`, each in a folder of its own, end SIGNOFF PASS with 29 checks
for `scx_part` and 30 for `scx_top`. Every figure below comes from that
build unless another run is named. Against release 1.3 the checkout also
checks the reset edges of the write ports at the interface
specification's 7th `clk` edge in the bench, and runs the correlation's
fault cases after its expected misses.

Release 1.3 brought three repairs against release 1.2, which release 1.4 keeps:

- The stream port drops a beat that holds neither a present element nor
  TLAST once its format errors are counted, so such a beat never raises
  `STATUS.busy` or `STATUS.queued`, sets the idle interrupt or closes a
  batch (RTL change after freeze at `69f0fab`, bench run `empty_beats`).
- Channel 2's write-port pins start 1 um east of channel 1's last pin, so
  the four write ports keep channel order along the south edge. The top's
  floorplan check holds that order before the grid is built.
- The shift SDCs hold the scan flops' enables at 1 in place of the
  `scan_en` port, so flat timing and plain sta keep the clock through the
  clock gates. Flat timing and the hand-off SDC comparison fail on a
  register without a clock or an unconstrained endpoint. Flat timing now
  times every scan link, where release 1.2's shift figures left the
  registers behind a clock gate untimed.

It also carries the changes for the review of release 1.2 (rows V1 to V7 of
the design review), among them the counters' whole-word bypass, the
macro collision bench, the top's views checked against flat timing and
hand-off SDCs that stand without the sign-off installation. The flow
gained a marker step and resumed sessions in the top's detailed route, and
the top's flat-margin ECO round, whose SDC adds 30 ps to the partitions'
scan output budgets and 40 ps to the write-port input budgets.

Release 1.2 (commit `1aac04c`, release_1_2) built the top again on release
1.1's build folder, and release 1.1 (commit `cc1dc4b`, release_1_1) was
the last build of both levels from an empty build folder in one run.

The design is not signed off on everything the requirements ask:

- Requirement 7 (layer RC) is missed: 14.5% at the median and 44.8% at
  the 95th percentile, against 10% and 20%. The best figures of record
  are 12.8% (part_correlate_04) and 40.9% (release_1_1).
- Requirement 8 (stage margins) is met by the partition and missed by the
  top: 92.6 ps after the tree and 79.2 ps after global route, against
  40 ps and 25 ps (98.8 and 81.7 ps in release_1_2). The best figures
  of record are 45.5 ps after the tree (release_1_0) and 74.9 ps after
  global route (top_correlate_01).

These are listed in `signoff/pending`. Figures that rest on the SRAM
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
| `make ci` | the test command, run by `.ci/run`: sign-off's lock, design, bench, coverage and mutant checks at both levels, the partition flow through global placement with its floorplan check, early constraint checks on both levels, the four-state reset check, the partition's scan shift and the macro collision bench |
| `make -k signoff` | both levels from the checkout to GDS, the whole sign-off run on each (`SIGNOFF_FLAGS=--record` records their figures), the top's views and their check against flat timing, flat timing, the layout targets, scan shift on the final layouts, the reset check, the layer RC and stage-margin correlation, each own check also on its planted faults, and the hand-off package; `-k` goes on past a miss |
| `make handoff` | GDS, LEF, Liberty and SPEF at each corner, netlist, an SDC for each mode and corner that stands without the sign-off installation, and the traced scan chains of both levels, with a manifest, in `build/handoff`; each SDC is compared with sign-off's |
| `make part-final`, `make part-views` | `scx_part` to a routed database and GDS, and its LEF and Liberty at each corner |
| `make top-final`, `make top-views` | `scx_top` to a routed database and GDS, with the partitions' layouts merged, and its LEF and Liberty at each corner |
| `make correlate`, `make layer-rc` | requirements 7 and 8 on the built layouts; `layer-rc` rewrites `tech/layer_rc.tcl` |
| `make reset-campaign` | the lost-reset campaign of the reset check (about 7 minutes, outside sign-off) |
| `make top-picture`, `make part-picture` | the layout pictures in `runs/` |
| `make check-views` | the top's Liberty views against flat timing of the routed top |
| `make bench-collide` | the whole bench with unknown data on a read and a write of one macro word on one edge, and the beat buffer's row check |
| `make model` | the protocol and pipeline models (outside CI, about 7 minutes) |
| `tests/run_bench.sh` | the testbench alone, in Verilator |

Every stage writes its database under `build/` and reruns only when the
content of one of its inputs changes. In release_1_3, from an empty build
folder, the partition took 61 minutes to its views. The top took 4 minutes
to place, 5 for its tree and 5 for global route. In release_1_4, at twelve
threads, the top's detailed route stage took 2 h 26 min with its two
resumed sessions, its ECO 25 minutes, the flat-margin round 10 minutes and
the finish 2 minutes. The top's detailed route peaked at 37 GB of memory
in its first session, so a second top route must never run beside it.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | release_1_4 |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | release_1_4 |
| partition cells | about 22,000 (at most 44,000) | 12,597 synthesized, 15,347 placed | release_1_4 |
| top's own cells | about 16,000 (at most 32,000) | 17,465 synthesized, 23,706 placed | release_1_4 |
| batch interval | at most 1,000 cycles | 865 (`FIGURE batch_cycles`) | bench `workload` |
| partition setup / hold, func | at least 0 | +27.4 ps SS / +13.0 ps FF | release_1_4 |
| top setup / hold, func and shift | at least 0 | setup +39.2 ps SS, hold +11.4 ps FF (shift: setup +1,084.3 ps, hold +11.4 ps) | release_1_4 |
| DRC, LVS, routing | clean | no DRC marker beyond a stock block's at either level; LVS traces the metal to the pins (the kit has no device deck); 0 router markers | release_1_4 |
| partition IR drop | 1.0% | 0.48% (estimate) | release_1_4 |
| top IR drop | 1.5% | 1.03% (estimate) | release_1_4 |
| outline | 9,951 um2 partition, 74,733 um2 top box | 9,950.8 and 74,733 um2 | release_1_4 |
| partition clock tree, SS | port registers within 30 ps of the mean | latency 206.6 to 268.7 ps, skew 62.1 ps, port registers within 28.0 ps | release_1_4, `tests/check_layout.tcl` |
| top clock tree, SS | port registers within 30 ps of the mean | latency 530.8 to 672.8 ps, skew 142.1 ps, port registers within 27.1 ps | release_1_4, `tests/check_layout.tcl` |
| top hold buffers | well under a tenth of the top's cells | 2,294 of 23,706 cells (9.7%), from 1,836 in release_1_2 | release_1_4 |
| SLVT share | at most 32% of cells | 0.3% partition, 0.0% top | release_1_4 |
| listed cells and clock cells | none off the lists | 0 failures at both levels | release_1_4 |
| flat timing across the levels | at least 0 | func: setup at SS +14.1 ps (write port, `m2_axi_awready` into `u_part2`'s clock gate enable), hold at FF +11.4 ps (top, `part_data[78]_reg`); shift: setup +1,084.3 ps, hold +11.4 ps, with every register clocked and every endpoint constrained | release_1_4, `tests/flat_timing.sh` |
| scan shift, final layouts | every chain | 20 top chains (3,454 shifts) and 4 partition chains, no mismatch | release_1_4 |
| reset check | catches planted lost resets | 81 of 100 (72 before) | reset_check_01 |
| coverage, lines / branches | 90% / 90% | top 99.6% / 98.3%, partition 100% / 98.3% | bench closure runs |
| mutants, all / control | 26 of 30 / 14 of 20 | partition 27 / 18, top 28 / 16 | bench closure runs |
| layer RC (requirement 7) | 10% median, 20% p95 | latest 14.4% / 44.8% on the whole engine (miss); best of record 12.8% median (part_correlate_04) and 40.9% p95 (release_1_1) | release_1_4 |
| stage margins (requirement 8) | 40 ps after CTS, 25 ps after GR | partition 10.3 / 6.2 ps; top latest 91.0 / 82.8 ps (miss), best of record 45.5 ps after CTS (release_1_0) and 74.9 ps after GR (top_correlate_01) | release_1_4 |
| top power | none set | 133.5 mW (estimate) | release_1_4 |

## Open items

- Layer RC misses requirement 7. Its spread follows the per-net difference
  between global and detailed routes, and no value per layer can follow it
  (part_correlate_04). The flow reads the fitted values at every stage
  (part_correlate_06).
- The top misses requirement 8. With the long clock wires buffered at the
  tree stage, the partitions' routed clock pins come within 9 ps of the
  tree stage's figures, and what is left is two kinds of net: the tree
  stage reads channel 2's write-port outputs over `u_part1`
  (`m2_axi_wdata`) up to 192 ps better than the routed top, and global
  route reads the scan enable's paths into the `pclk` registers up to
  89 ps worse (release_1_2). Channel 2's routed wires detour round
  `u_part1` instead of crossing it on M7, and the same detours overflowed
  the top's global route in release_1_3_rc1. With the scan enable no
  longer timed from `clk` into the `pclk` registers and channel 2's pins
  in order, release_1_3 read 74.1 ps after the tree and 78.6 ps after
  global route on the top as its ECO left it, and 92.6 ps and 79.2 ps
  after the flat-margin round, whose repairs the earlier stages never saw.
  In release_1_3, 286 of the 500 endpoints are scan enable pins (284 of
  them the crossbar's entry registers) behind a string of `BUFx2` fanout
  buffers with slews up to 230 ps, and global route reads every one 55 to
  81 ps worse than routed, so they alone set the global-route figure.
  After the tree, 38 of the 40 farthest endpoints (up to 207 ps) are
  link and `part_data` registers whose routed paths gained hold buffers
  after the tree, 10 of them from the flat-margin round
  (top_correlate_03). A stronger scan enable tree waits for the next top
  layout. Release_1_4, routed again from the same global route, reads
  91.0 ps and 82.8 ps.
- The top's hold buffers rose to 2,294 (9.7% of its cells, release_1_4)
  from 1,836 in release_1_2, and the top's clock skew at SS to 142.1 ps
  from 73.2 ps.
  The latest registers are `u_link3.g_stage[1]`'s skid registers, behind
  the clock wire from `wire5435` at (175.7, 105.3) um to
  `clkbuf_leaf_43_clk` at (229.5, 142.8) um, which the tree stage built and
  the ECO did not change. In release_1_3 the hold buffers came 1,992
  from the tree stage, 128 from global route, 42 from the ECO and 126
  from the flat-margin round, whose hold repair follows its setup repair. Neither
  rise was traced further. In release_1_2
  the buffers were led by the stream's data path into the beat buffer's
  write registers (705): the hold check there takes the port reference's
  early arrival against the register's late one, with the derates over
  the whole tree and no credit for the common path (top_cts_04). Clocking those registers earlier would
  move the macros' write clocks with them. T13 of top_cts_04 saved 54
  buffers that way and was not taken.
- Flat timing's smallest margins are +14.1 ps of setup from
  `m2_axi_awready` into `u_part2` and +11.4 ps of hold at the top's
  `part_data[78]_reg` (release_1_4). They rest on the top's flat-margin
  ECO round, whose extra budgets (30 ps on the partitions' scan outputs,
  40 ps on the write-port inputs) were set from release_1_3's own gaps
  between the partition's views and flat timing: 21.6 ps at `scan_out[19]`
  and 34.3 ps behind `m2_axi_wready`. Before that round flat timing missed
  setup by 16.9 ps at `scan_out[19]` and 0.1 ps behind `m2_axi_wready`. A
  later layout can have other gaps, which flat timing will show.
- The top's flow SDC still carries 40 ps more hold and 20 ps more setup
  uncertainty at the partitions' clock pins, for the gap between the
  partition's views and flat timing (top_flat_02). With 20 ps of hold in
  place of 40 ps, global route took 32 fewer cells and lost 11.3 ps of
  setup (T9 of top_cts_04), so it stays.
- The top's detailed route needs resumed sessions of its stage. In
  release_1_4 the make rule's two resumes finished it on their own after
  the first session left one marker, and the driver rule moved a marker
  net's driver in the first session and in the first resume. That build
  started from release_1_3's global route, so one `make` from an empty
  build folder through the top's finish has still not run in one go. Why
  a new session reads no marker where the previous one failed was not
  found.
- The top's flow reads -1.3 ps of hold at FF from `m1_axi_wready` into
  `u_part1` (release_1_4), under the flow SDC's 40 ps of extra hold
  uncertainty at the partitions' clock pins. Three ECO rounds left it
  (RSZ-0064). Sign-off reads +11.4 ps of hold for the top and flat timing
  +11.4 ps.

Known weaknesses:

- The reset check misses 19 of 100 single lost resets, listed by class in
  reset_check_01. The partition-level bench has no traffic burst.
- The beat buffer relies on the macro holding its read data while its read
  enable is low. Our macro model does this. The kit gives no model of its own
  to confirm it.
- Mutant survivors that change no port behaviour allowed by the specification
  are listed in the bench closure record.
- Sign-off's bench list holds 12 runs, the most its design check allows,
  so the `empty_beats` run is only in the project's bench.
- The beat buffer macros' write clocks lead their read clocks by about
  46 ps at SS and 27 ps at FF (release_1_3), and no macro view has an arc
  between a read and a write of one word on one edge. The bench's row check
  shows that the beat buffer never does both to one row, and the counters
  no longer use such a read (review row V1). The row check and the
  collision data run on the RTL only, where both clock pins take one clock.
- `make -k signoff` is meant to run serially. The correlation's fit now
  waits for both levels' final databases and extractions, and `correlate`
  and `correlate-faults` wait for the fit (both ran so under `-j2` in
  release_1_4), but the other targets of `make signoff` have not been run
  under `-j`.
- The route with retries on DRT-1231 is written twice, in the top's
  detailed route stage and in the ECO stage (11 lines). Sharing it would
  change the ECO script, which both levels' ECO stages hash, and so the
  layout of release 1.4, so it waits for the next layout.
- The top's global route takes the partition master as a plain cell while the
  router builds its grid, because the router blocks every layer over a
  hardened block (top_groute_01). A later router that changes this behaviour
  needs the step checked again.
