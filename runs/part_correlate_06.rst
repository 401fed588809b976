part_correlate_06: the fitted layer values in the flow
=====================================================

The fit of part_correlate_04 (``tech/layer_rc.tcl``) is now read by every
stage of both levels that estimates parasitics: ``set_wire_estimates`` in
``flow/common.tcl`` and ``flow/top_common.tcl`` sources it after the kit's
``setRC.tcl``, and the file is a stamp input of every stage. The fit itself
still starts from the kit's values (``tech/fit_layer_rc.tcl`` sets
``kit_wire_values``).

Global route at the top
-----------------------

In part_correlate_05 the fitted values overflowed the top's global route at
channel 2's port wires over ``u_part1``. With the partition clock balancing
of top_cts_03, four trials under the fitted values (T1, T3, T4, T6 of
top_cts_03) and the build of release_1_1 all ended global route without
overflow, after 11 to 31 congestion iterations against 5 with the kit's
values.

What the fitted values change instead is the global-route reading of two
long clock nets. The tree leaves the branch of ``u_part2`` and ``u_part3``
at ``clkbuf_leaf_43_clk``, east of ``u_part2`` at (229.5, 124.2) um, fed
over about 129 um from ``max_length6057`` at (100.4, 119.6) um; from there
about 143 um run up the channel beside the notch and west along the strip
over ``u_part2`` to its clock pin on the partition's north edge. The fitted
M6 and M7 values are 21% and 33% more resistive than the kit's and M7 24%
more capacitive, and the tree stage estimates clock wires on M5. Global
route then read the two partitions' clock pins up to 143 ps later than the
tree stage (T4; 133 ps at FF on the first of the two nets alone), and its
hold repair met misses of about 50 ps at the inputs into those partitions,
which come from the estimate: on the release_1_0 build global route had
read those pins 35 to 68 ps over the extraction.

Trial T7 ran T6's set-up with ``repair_clock_nets -max_wire_length 60``
(clock buffers only) after the partition clock balancing, at three threads.
It buffered 6 nets with 10 buffers; global route then read the partitions'
clock pins 20 to 35 ps over the tree stage (368.1, 351.7, 421.3 and
436.5 ps against 347.9, 326.0, 386.0 and 403.3 ps), with setup +27.1 ps
and hold -1.5 ps under the flow's SDC, 23,908 cells, no overflow. Since the
repair ran after the balancing, it left ``u_part2`` and ``u_part3`` 32 to
49 ps after the top's mean. T7 is not in the flow.

Release build
-------------

The build of release_1_1 read the fitted values at every stage. The
correlation on its layouts, from the make run::

    layer_rc kit values, global route median 14.8% p95 48.0%
    layer_rc FAIL fitted values, global route median 13.6% (at most 10%) p95 40.9% (at most 20%)
    layer_rc once counted, global route median 13.7% p95 41.1%
    layer_rc scx_top alone, global route median 13.6% p95 40.9%
    layer_rc scx_part alone, global route median 11.7% p95 37.1%
    margins FAIL scx_top cts p95 162.2 ps (at most 40 ps), mean offset +38.6 ps, margin 38.6 ps
    margins FAIL scx_top grt p95 91.9 ps (at most 25 ps), mean offset -18.2 ps, margin 0.0 ps
    margins PASS scx_part cts p95 12.3 ps (at most 40 ps), mean offset +5.2 ps, margin 5.2 ps
    margins PASS scx_part grt p95 9.2 ps (at most 25 ps), mean offset +3.3 ps, margin 3.3 ps

================== ====================== ====================== ===================
figure             release_1_0 (kit       release_1_1 (fitted    limit
                   values in the flow)    values in the flow)
================== ====================== ====================== ===================
layer RC, engine   14.6% / 41.8%          13.6% / 40.9%          10% / 20%
layer RC,          n/a                    11.7% / 37.1%          none
partition alone
margins, partition 11.1 / 7.6 ps          12.3 / 9.2 ps          40 / 25 ps
margins, top       45.5 / 82.1 ps         162.2 / 91.9 ps        40 / 25 ps
================== ====================== ====================== ===================

Layer RC is figures at the median and 95th percentile; margins are the 95th
percentile after the tree and after global route.

* Requirement 7 is still missed. The fit on the new layouts is slightly
  better at the 95th percentile than any before (40.9% against 41.4% in
  part_correlate_04), and its median (13.6%) is not the best.
* Requirement 8 stays met by the partition and is missed by more at the
  top. After the tree stage the top's paths read on average 38.6 ps better
  than routed, and the tail comes from the two long clock wires above: the
  tree stage put the clock pins of ``u_part2`` and ``u_part3`` at 331.6 and
  329.3 ps, and the routed top at 374.2 and 378.7 ps.

Not run
-------

T7's change was not built past global route, and no build has both the
fitted values and long clock wires buffered at the tree stage.
