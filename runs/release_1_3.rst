release_1_3: the empty-beat, pin-order and shift-timing repairs, signed off
===========================================================================

A fresh clone with an empty build folder built the partition at commit
``c3a786f`` (``make part-final part-views``, 61 min, with scratch top
trials beside it). The partition's inputs are the same in every later
commit, so its stages stand for the final commit's. The top was then built
from the same folder at ``3b0d3d2``'s content (``make top-final
top-views``). It carries three repairs:

* the stream port drops a beat with neither a present element nor TLAST at
  its port register, once its format errors are counted (``69f0fab``);
* channel 2's write-port pins start 1 um east of channel 1's last pin
  (``b1e132b``);
* the shift SDCs hold the scan flops' SE pins at 1 in place of the
  ``scan_en`` port (``da4774e``, read only by the checks after layout).

The top's detailed route ended its first session with one marker and was
finished by two resumed sessions of its stage. One more ECO round gave
flat timing its margin, and ``make -k signoff SIGNOFF_FLAGS=--record``
at ``77451ea`` signed off both levels. The partition's inputs are the same
at ``77451ea`` as at ``c3a786f``, and the top's stages from its detailed
route on ran at the commits named below.

Empty beats
-----------

A beat with no kept byte went into the beat buffer like any other, so it
counted in ``STATUS.busy`` and ``STATUS.queued`` while it was held, set
``IRQ_STATUS.idle`` when it left, and let the crossbar close a batch whose
size had been lowered under the open count. The port register now takes
such a beat only to count its format errors, never writes it into the
buffer, and releases its slot the next cycle. The reference model ignores
it in the same way.

The bench run ``empty_beats`` sends one to four empty beats, and one whose
only lane is partly kept, into an idle engine with only the idle interrupt
enabled, then checks a 20-element batch under a size lowered to 10:

========================== ============================== ==========================
case                       RTL before ``69f0fab``         after
========================== ============================== ==========================
one to four empty beats    irq high 279 of 503 edges,     irq low, IRQ_STATUS 0
                           IRQ_STATUS 0x4
partly kept lane alone     IRQ_STATUS 0x6                 IRQ_STATUS 0x2, one more
                                                          format error
empty beat under a lowered BATCHES 1 at once              BATCHES unchanged until
size                                                      the next element
========================== ============================== ==========================

The whole bench passes with the run added (13 runs), and so do the
collision bench and the 36 port faults. The ``format`` run's queue-full
phase had pushed 160 beats through ``push_beat`` while the engine, with
port 0 stalled, takes only 141 to 155 of them by seed; it stalled on 6 of
40 seeds with the RTL before the change and on seed 6 after it, and now
queues the beats at once. Sign-off's own bench list keeps 12 runs, the
most its design check allows.

Write port pins
---------------

The old floorplan spread channel 2's 612 pins over 77 um under
``u_part2``'s pins, bounded only by ``u_part1``'s outline, so 198 of them
lay west of channel 1's last pin. The new top floorplan check reads every
write-port pin from the floorplan database::

    write_port_0 pins 612 x_um 57.645 101.637
    write_port_1 pins 612 x_um 130.653 174.645
    write_port_2 pins 612 x_um 149.968 227.152
    write_port_3 pins 612 x_um 291.897 335.889
    FAIL order: 198 pins of write port 2 lie west of write port 1's last pin at 174.645 um, the first at 149.968 um

With the change, channel 2 runs from 175.696 to 252.240 um and the check
passes. It also fails on a planted channel 2 pin west of channel 1, and it
runs before the top's grid in every build.

Shift timing
------------

Plain sta on the routed partition in shift mode, and flat timing on this
build's top before its ECO (``5_4_route_failed.odb`` and its extraction):

========================== ================ ================ ================ ================
figure                     partition, old   partition, new   flat, old        flat, new
========================== ================ ================ ================ ================
scan links timed           640 of 4,437     4,437 of 4,437   2,800 of 22,898  22,898 of 22,898
registers without a clock  3,796            0                not counted      0
worst setup, SS            +3,618.3 ps      +3,201.9 ps      +1,084.3 ps      +1,084.3 ps
worst hold, FF             +13.2 ps         +13.0 ps         +13.2 ps         -2.6 ps
worst scan link hold, FF   +14.3 ps         +13.2 ps         +14.3 ps         +2.1 ps
========================== ================ ================ ================ ================

The -2.6 ps of hold is ``u_link2.g_stage[0].skid_data[24]_reg/D``, the
same miss that func mode shows on this database before the ECO. Func mode
there reads -28.5 ps of setup at SS and -2.6 ps of hold at FF, which the
ECO stage is there to repair, so neither is a final figure. With the
scan enable held at its port (the planted case), flat timing reports
20,094 registers without a clock and 33,709 unconstrained endpoints and
fails. Sign-off's timing group on the routed partition passes with both
SDCs, and the new one adds the 66 clock gates' test inputs as endpoints.

Top layout
----------

================ ============ ========================= ==========================
stage            time         setup, SS                 hold, FF
================ ============ ========================= ==========================
placement        4 min 8 s    +90.2 ps                  -15.0 ps (before repair)
tree stage       5 min 10 s   +13.9 ps (``m3_axi_       -15.9 ps (``m3_axi_wready``
                              awready`` into            into ``u_part3``)
                              ``u_part3``)
global route     5 min 4 s    +0.8 ps (``m1_axi_        -2.1 ps (``m3_axi_wready``)
                              awready`` into
                              ``u_part1``), 0 overflow
================ ============ ========================= ==========================

The top's own logic synthesized to 17,460 cells (17,465 in release_1_2).
Its tree stage first stopped with EST-0104 (inconsistent parasitics
state) when a port register took a clock buffer of its own after others
had been moved to nearby clock nets (``write_data[10]`` of the beat
buffer's lane 0). Each such insertion now estimates the parasitics again
first (``3b0d3d2``).

Detailed route took 1 h 37 min to its 64th iteration at twelve threads.
Its markers by iteration were 11,166, 2,769, 2,606, 228, 31, 18, 18, 4
and 3, then 1 from the 21st on (release_1_2: 12,815, 2,800, 2,592, 163,
28, 16, 15, then 0). The last marker is an M3 spacing between the scan
enable net ``net392`` and VSS at (113.29, 169.58) um, where the VSS
column at x 113.168 um meets a row rail, over the scan enable pin of
``u_link2.g_stage[0].skid_data[38]_reg``. ``net392``'s driver,
``fanout392``, has its output under the same column. Two reroutes of
``net392`` in the same session left the marker in place, and the stage
failed with its database kept as ``5_4_route_failed.odb`` (first session,
at ``c3a786f``'s route script).

A marker step that moved the cells of a marker's nets 0.6 um was tried on
that database in the stage's resume mode (``DROUTE_RESUME``) and withdrawn
(``7546829``): it ended with 50 markers round ``u_link2``'s skid
registers. A script outside the flow that mirrored the register in place
stopped on DRT-1231 at ``u_link3.g_stage[0].output_data[47]_reg/SE``.

The route was then finished in two resumed sessions of the stage, each
started by hand with ``DROUTE_RESUME=1 make build/scx_top/5_4_route.odb``:

=================== =========== ================================================================
session             commit      what happened
=================== =========== ================================================================
resume 1, 22 min    ``4e73df8``  The route of the failed database stopped twice on DRT-1231 at
                                 scan enable pins under a column (``net391`` and ``net403``,
                                 then ``net360``); with their wires destroyed it ran 64
                                 iterations: 26, 8, 5, 5, then 4 markers. ``net392``'s marker
                                 was gone; the four new ones lay by ``fanout403``, whose output
                                 is under the VSS column at x 231.440 um. The marker step moved
                                 four sinks of ``net403`` off the column, then three of them one
                                 site more: both passes ended with the same four markers in the
                                 same boxes, and the stage failed.
resume 2, 8 min     ``9e4bad7``  The route of that database read 0 markers in its first
                                 iteration (5 min 52 s) with no DRT-1231, so the marker step,
                                 which now also moves a marker net's driver, did not run.
=================== =========== ================================================================

The routed top (``5_4_route.odb``) has 23,527 cells at 60.8% utilization,
setup -6.1 ps at SS and hold -1.9 ps at FF before the ECO, 0 router
markers and 0 antenna violations. Four ``net403`` sinks
(``u_link3.g_stage[0].output_data[25,30,40,41]_reg``) stand 7 to 14 sites
(0.38 to 0.76 um) from their placed sites. Since then the make
rule runs a stage that ends with markers again in its resume mode, twice
at most (``a17599d``); the stage's scripts and stamp are those of
``9e4bad7``. A build from an empty build folder would route in one session
and resume on markers, which this record has not run.

ECO and flat margin
-------------------

The top's ECO (40 min, three rounds) took the routed top from -6.1 ps of
setup and -1.9 ps of hold to +4.7 ps and -1.5 ps. Its first round
rerouted 84 nets and left -28.5 ps of hold at
``u_link3.g_stage[1].skid_data[3]_reg``, which the second round repaired.
The -1.5 ps is ``m1_axi_wready`` into ``u_part1`` under the flow SDC's
48 ps of hold uncertainty at the partitions' clock pins, and the third
round could not repair it (RSZ-0064).

Flat timing of the finished top then missed setup at SS on two paths that
the partition's views read better than flat timing does:

=============================================== =========== =========== ========
endpoint                                        flow, views flat        gap
=============================================== =========== =========== ========
``scan_out[19]`` from ``u_part3``               +4.7 ps     -16.9 ps    21.6 ps
``m2_axi_wready`` into ``u_part2``'s clock gate +34.2 ps    -0.1 ps     34.3 ps
=============================================== =========== =========== ========

One more ECO round (``77451ea``, 15 min) reads the flow SDC with 30 ps more
on the partitions' scan output budgets and 40 ps more on the write-port
input budgets. It started at -25.7 ps under those budgets, rerouted 262
nets with no router marker, and ended at +0.4 ps. After it the finished
top reads +35.6 ps of setup at SS under the flow SDC and flat timing
passes:

============================ ============================= ==============================
figure                       before the round              after
============================ ============================= ==============================
flat func setup, SS          -16.9 ps (``scan_out[19]``)   +12.3 ps (``m2_axi_awready``
                                                           into ``u_part2``)
flat func hold, FF           passed                        +10.6 ps (``part_data[78]_reg``)
flat shift setup / hold      not run (func failed first)   +1,084.3 / +10.6 ps
============================ ============================= ==============================

The top's hold buffers by stage were 1,992 after the tree, 2,120 after
global route and detailed route, 2,162 after the ECO and 2,288 after the
flat round, whose hold repair follows its setup repair (release_1_2 ended
with 1,836).

Sign-off
--------

``make -k -j2 signoff SIGNOFF_FLAGS=--record SIGNOFF_RUN_JOBS=6``:

* ``SIGNOFF PASS scx_part: 28 passed``: setup +27.4 ps at SS, hold
  +13.0 ps at FF, 12,597 cells synthesized and 15,347 placed.
* ``SIGNOFF PASS scx_top: 29 passed``: setup +39.3 ps at SS, hold
  +10.6 ps at FF, shift +1,084.3 / +10.6 ps, 23,700 cells, IR drop 1.03%
  and power 133.5 mW (both estimates).
* The views check, the layout check, scan shift on the final layouts (20
  top chains, 3,454 shifts, and 4 partition chains), the reset check, the
  hand-off and its SDC comparison pass, each also failing on its planted
  case. The hand-off SDCs equal sign-off's worst slack in all ten cases.
* ``correlate`` fails on requirements 7 and 8, as listed in the pending
  items. Under ``-j2`` it ran before the finish stage had taken the flat
  round's database, so it ran again alone on the finished top: layer RC
  14.5% at the median and 44.8% at the 95th percentile, top stage margins
  92.6 ps after the tree and 79.2 ps after global route (74.1 and 78.6 ps
  on the top before the flat round), partition 10.3 and 6.2 ps.
  ``correlate-faults`` failed on the tripled RC both times, as it should.
* The release runs, ``signoff run signoff/NAME.toml --release`` with an
  ``--out`` folder each: ``SIGNOFF PASS scx_part: 29 passed`` and
  ``SIGNOFF PASS scx_top: 30 passed``, with the recorded figures equal.

Not run
-------

A build of the final commit in one ``make`` from an empty build folder:
such a build would route the top in one session and resume on markers,
which no run has done. Power and drop figures rest on the SRAM macros'
typical-only views and are estimates.
