Kerrville-SCX technology set-up
===============================

The flow runs on the ASAP7 kit as installed under
``$FLOW_HOME/platforms/asap7``. Nothing of the kit is copied into the
repository or edited. Our set-up narrows the cells that the tools may pick
and adds margin to what each stage repairs to. It never changes a cell, a
layer or a rule, so the kit's Liberty, LEF, RC and rule decks apply to our
layouts as they stand. Two further scripts compare the flow's wire estimates
and stage slack with the extraction of the routed layouts, and write fitted
layer values.

Cell lists and Liberty
----------------------

``make tech`` runs ``tech/setup.tcl`` into ``build/tech``. It reruns when the
script or the listing of the kit's Liberty and LEF folders changes.

================= ================================================ ========
output            contents                                         entries
================= ================================================ ========
``lib/CORNER/``   plain copies of the LVT and SLVT Liberty of the  33
                  AO, INVBUF, OA, SIMPLE and SEQ families, and the
                  RVT INVBUF view for the port drivers, at the
                  slow, typical and fast corners
``dont_use``      see below                                        204
``clock_cells``   LVT ``BUFx4`` to ``BUFx24``, ``CKINVDC*`` and    26
                  ``ICGx*``
``hold_cells``    LVT ``HB1xp67`` to ``HB4xp67`` and ``BUFx2``     5
``tie_cells``     LVT ``TIEHIx1`` and ``TIELOx1``                  2
``tech.tcl``      the kit's LEF, Liberty, track and RC files by
                  path, the site and tap cell, every list, and
                  ``hold_only`` (every ``HB*`` cell)
================= ================================================ ========

The counts are those of the last build. The Liberty copies are unzipped,
because ABC reads no gzip, and nothing in them is edited.

The don't-use list bars:

* ``DFFHQx4`` and ``DFFLQx4``, which have no scan twin
* falling-edge flops, flops with asynchronous set or reset, and latches,
  none of which the design uses
* the thin ``x1p*`` and ``xp*`` cells, as the kit's own flow does for pin
  access, except the ``HB*`` delay cells
* SLVT flops, scan flops and clock gates, so that every sequential and clock
  cell is LVT
* every cell of the RVT view, which is read only for the constraints' port
  drivers

The delay cells stay barred (``hold_only``) until hold repair, which then
takes them from the hold list. The script stops when a pattern matches no
cell of the kit, when a corner has other than one library for a family, and
when a cell is both listed for use and barred.

Every entry removes a choice. The tools then pick from a subset of the
kit's cells, each unchanged, so the kit's decks still apply.

Margins
-------

``tech/margins.tcl`` is read by every stage. Each stage repairs to this
much slack over the SDC, to cover what its estimate misses against routed
and extracted timing. Sign-off reads the SDC without them.

============= =============== ==============
stage         setup (ps)      hold (ps)
============= =============== ==============
synthesis     150
placement     60
clock tree    40              15
global route  25              10
routed        0               5
============= =============== ==============

The same file caps repair at 70% utilization and the SLVT share at 32% of
the cells. A margin only tightens a stage's target, so it too leaves the
kit's decks in force.

Layer RC (requirement 7)
------------------------

``tech/fit_layer_rc.tcl`` with ``tech/wire_delay.py`` fits one resistance
and capacitance a routing layer so that the global-route estimate matches
the extraction. The limit is 10% error at the median and 20% at the 95th
percentile on the wire delay of the 2,000 longest nets, judged on the whole
engine.

* Each level runs in its own OpenROAD session on ``6_final.odb`` with the
  kit's values alone, and the slow corner's estimates are kept.
* The 2,000 longest routed signal nets are taken over the whole engine. A
  partition net counts once for each copy that the top places.
* The nets are estimated from the routing guides, then again with each
  signal layer's resistance and then its capacitance doubled, which splits
  every estimated element into its layers.
* ``tech/wire_delay.py`` reads ``6_final.spef`` and takes the Elmore delay
  from the driver to the sink that is slowest in the extraction, with every
  coupling capacitance grounded at the net's own node. It fits capacitance on
  each net's wire capacitance and resistance on its delay.
* The nets are estimated again with the fitted values, and the engine's
  figure decides. The figures with each net counted once and for each level
  alone are printed beside it.

M1 and the vias keep the kit's values. The fit also gives a single wire
value for the placement estimate, which is reported and not held to the
limit.

The result is ``tech/layer_rc.tcl``, written by ``make layer-rc`` and
committed with a first line that names its generator. ``set_wire_estimates``
in ``flow/common.tcl`` and ``flow/top_common.tcl`` sources the kit's
``setRC.tcl``, then the fitted file, and puts the clock wire on M5. The top
also gives M8 and M9 their grid resistance. Every stage of both levels reads
the fit, and the file is a stamp input of each. The fit itself sets
``kit_wire_values`` and starts from the kit's values alone.

The fitted M6 and M7 are 21% and 33% more resistive than the kit's, so long
clock wires on them come out slower at global route than the tree stage's
M5 estimate. On the top, two unbuffered clock wires of about 130 um and
140 um feed ``u_part2`` and ``u_part3``, and global route read their clock
pins up to 140 ps later than the tree stage (part_correlate_06). A trial
that buffered clock wires over 60 um at the tree stage
(``repair_clock_nets -max_wire_length 60``) brought global route within 20
to 35 ps of the tree stage. The top's tree stage now does this before it
balances the partitions' clock pins (LONG CLOCK WIRES in
``flow/top_cts.tcl``): global route then read those pins 21 to 36 ps over
the tree stage, and the routed top 1 to 9 ps under it (top_cts_04,
release_1_2). Global route still reads clock wires late under the fitted
M6 and M7 values.

================= ================================== ============== ===============
run               scope                              kit values     fitted
================= ================================== ============== ===============
part_correlate_01 partition of part_route_01         18.9% / 80.4%  17.8% / 48.4%
part_correlate_02 partition of part_signoff_03       18.5% / 90.7%  18.0% / 49.8%
part_correlate_03 whole engine                       20.9% / 115.3% 24.8% / 57.9%
part_correlate_04 whole engine, coupling at own node 14.3% / 49.7%  12.8% / 41.4%
part_correlate_06 whole engine, release_1_1          14.8% / 48.0%  13.6% / 40.9%
release_1_2       whole engine, release_1_2          14.9% / 49.4%  14.5% / 41.5%
release_1_3       whole engine, release_1_3          14.5% / 51.1%  14.5% / 44.8%
release_1_4       whole engine, release_1_4          14.5% / 51.2%  14.4% / 44.8%
================= ================================== ============== ===============

The release build's own figures are in the release record.

Figures are median and 95th percentile at the global route. Every run
misses the limit, and the miss is listed in ``signoff/pending``. In
part_correlate_04 the median is close, but the tail is held by the per-net
difference between the global and the detailed route (on 74 partition nets
the guides are 11.5% longer at the median and 39.6% at the 95th
percentile), which no value per layer can follow. Closing it needs a change
in routing and a new route of both levels.

Stage margins (requirement 8)
-----------------------------

``tech/correlate_margins.tcl`` checks that the slack a stage sees stays close
to the routed slack. It times each level in three sessions, at the slow
corner where the level's set-up allows it:

============= ================== ============================ ================
stage         database           parasitics                   limit (p95)
============= ================== ============================ ================
routed        ``6_final.odb``    ``6_final.spef``
clock tree    ``5_2_cts.odb``    placement estimate           40 ps
global route  ``5_3_grt.odb``    global-route estimate        25 ps
============= ================== ============================ ================

The 500 worst routed setup endpoints are read at every stage without margin,
with the clock tree propagated. The offset is the stage's slack less the
routed slack. The check judges the 95th percentile of its absolute value, and a
positive mean offset is the margin that the stage would need. The stage
sessions take the wire values as the flow has them, and every session holds
the slow corner alone. ``LAYER_RC`` names another file to read over them.

================= ========== ========================= ===========================
run               level      clock tree, p95 / mean    global route, p95 / mean
================= ========== ========================= ===========================
part_correlate_01 scx_part   8.3 / -0.3 ps             9.6 / -2.3 ps
part_correlate_02 scx_part   12.1 / +6.4 ps            8.2 / +1.0 ps
part_correlate_04 scx_part   12.1 / +6.4 ps            8.2 / +1.0 ps
part_correlate_04 scx_top    67.1 / +10.5 ps           94.7 / -3.5 ps
part_correlate_06 scx_part   12.3 / +5.2 ps            9.2 / +3.3 ps
part_correlate_06 scx_top    162.2 / +38.6 ps          91.9 / -18.2 ps
release_1_3       scx_part   10.3 / +1.4 ps            6.2 / -0.4 ps
release_1_3       scx_top    92.6 / -8.6 ps            79.2 / -36.7 ps
release_1_4       scx_part   10.3 / +1.4 ps            6.2 / -0.4 ps
release_1_4       scx_top    91.0 / -10.3 ps           82.8 / -38.1 ps
================= ========== ========================= ===========================

The partition passes, and the top fails both stages. Reading every session
at the slow corner alone (top_correlate_01) moved the top's port budgets by
about 28 ps and left its figures at 70.6 ps and 74.9 ps. Most of the spread
is wire on the write ports: the partitions' outputs reach the ``m*_axi_*``
ports through one buffer and a long wire, which the clock tree stage's
placement estimate puts at 38 ps and the extraction at 144 ps on
``m2_axi_wdata[374]``. The global-route estimate of the clock latency is
also about 34 ps over the extraction.

Bad input
---------

``make correlate-faults`` triples every fitted resistance and capacitance
and runs both checks on that file. The layer RC check must exit with a
failure, and the margin check must fail at both stages of every level. In
part_correlate_04 all of them failed, the layer RC at 501.4% and 861.8%.
Because the top's margins fail without the fault too, its fault run shows
only that the check still runs on a bad input there.

Running them on a new block
---------------------------

Nothing in ``tech/`` is edited for a new block. It supplies:

* Its design name, ``NAME``.
* Its flow set-up. A flat block has ``flow/NAME.tcl``, which
  ``flow/common.tcl`` reads, setting ``top`` to ``NAME``, ``macros``,
  ``signal_layers``, ``clock_layers`` and ``flow_sdc``. A block with hardened
  sub-blocks has a set-up of its own in the manner of
  ``flow/top_common.tcl``, which sets the same and also defines
  ``set_wire_estimates``.
* The routed results under ``build/NAME`` (``6_final.odb`` and
  ``6_final.spef``) and the stage databases ``5_2_cts.odb`` and
  ``5_3_grt.odb``.
* At least 2,000 routed signal nets and 500 timed endpoints at each level.

Each level must start from the same kit values. A set-up like the top's also
takes its sub-block's views from ``PART_LEF``, ``PART_LIB_SLOW`` and
``PART_LIB_FAST``, which the make targets set to the partition's.

============================ ================================== ==============================
make variable                default                            meaning
============================ ================================== ==============================
``CORRELATE_LEVELS``         ``scx_top:top_common``             each level as
                             ``scx_part:common``                ``design:set-up``, the top first
``CORRELATE_DIR``            ``build/correlate``                results and the fitted file
============================ ================================== ==============================

For example::

    make correlate CORRELATE_LEVELS="NAME:common" CORRELATE_DIR=build/correlate_NAME
    make correlate-faults CORRELATE_LEVELS="NAME:common" CORRELATE_DIR=build/correlate_NAME

``make correlate`` runs the layer RC check on the listed levels together and
the margin check on each, at four threads, and changes no database. Its
fitted file stays in ``CORRELATE_DIR``. ``make layer-rc`` writes
``tech/layer_rc.tcl`` itself, which every level of every block on this flow
reads, so it is run only with the levels whose fit the flow is meant to
carry.

Views and constraints for a block with sub-blocks
-------------------------------------------------

These traps were met at the top and hold for any block that contains
hardened sub-blocks.

* A timing model of the block must be written through the sub-blocks'
  netlists and extractions, not their Liberty views. ``write_timing_model``
  picks the earliest and latest clock sink by whole latency, a sub-block
  view's own tree included, and writes only the path to the sink's pin.
  ``flow/top_views.tcl`` hands its session to sta, which reads each copy's
  extraction with ``read_spef -path``, and refuses a view whose maximum tree
  path lies under its minimum. ``make check-views`` compares every arc with
  flat timing.
* ``set_drive 0`` does not remove a ``set_driving_cell``, and an output
  load read before the extraction stays in the reduced parasitics. The view
  generator takes both out of the SDC while it reads it.
* The sign-off SDCs take their reference registers from the sign-off
  installation, and the chosen register moves with the corner. The hand-off
  gets one generated SDC for each mode and corner (``flow/handoff_sdc.tcl``).
* A flow SDC that leaves the scan enable free must give it a budget against
  each domain that catches it, and cut the launches between domains. Timed
  from ``clk`` into the ``pclk`` registers, the scan enable set the top's
  stage margins after global route in release_1_2.
* A shift SDC must hold the scan enable at the scan flops' SE pins, not at
  its port. Held at the port, it reaches each kit clock gate's test input,
  OpenSTA then passes no rising edge through the gate, and every register
  behind it is left without a clock. ``check_setup -no_clock`` misses
  them, because the falling edge still gets through, so flat timing also
  asks each register for an arrival on its own active edge.

Detailed routing under the grid columns
---------------------------------------

The top's M7 columns take the row rails up through a via stack at every
rail they cross, so under a column no M3 track passes a rail of the
column's net. These were met in the top's detailed route of release_1_3
and hold for any block on this grid.

* A pin under a column leaves only by M2. A high-fanout driver there pulls
  every sink's wire through the column: both markers that survived the
  router's own iterations lay by scan enable buffers whose outputs lie
  under a VSS column (``fanout392``, ``fanout403``).
* A route started again on a routed database, in a new session, can stop
  on DRT-1231 (a pin without an access point) at pins under a column on
  nets that nothing touched. The stage destroys those nets' wires and
  routes again, twice at most, as the ECO stage does.
* A marker left by a second route in the same session did not move when
  the cells beside it moved: four markers kept the same boxes through two
  passes. The same database, routed in a new session, read none of them.
  The make rule therefore runs a stage that ends with markers again in
  its resume mode, twice at most, and the stage routes the database once
  before its marker step reads anything.
* The marker step moves the cells of a marker's nets whose pins lie under
  a column, at the marker or, for the net's driver, within 3 um of it, to
  the nearest free sites at which the pin keeps 0.2 um clear of every
  column. In release_1_3 it first moved only sinks, which changed nothing,
  and its driver rule has not yet run on a marker.
