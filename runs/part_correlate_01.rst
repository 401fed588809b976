part_correlate_01: layer RC and stage margins of scx_part against extraction
============================================================================

We compared the flow's wire estimates and stage slack with the OpenRCX
extraction of the routed partition of part_route_01 (``6_final.odb`` and
``6_final.spef``), using ``make correlate`` at four threads. No stage was
rebuilt and no database was written. Every session times the slow corner
alone, with the flow's SDC read with the tree built.

Layer RC
--------

``tech/fit_layer_rc.tcl`` takes the 2,000 longest routed signal nets (205 um
down to 10 um) and computes the Elmore delay from each driver to its sinks,
once on the extraction and once on ``estimate_parasitics -global_routing``
over the routing guides held in the database. Sink pins carry their slow
Liberty capacitance, output ports the SDC's 4 fF, and coupling capacitance
is taken to ground. The figure for a net is the error at the sink that is
slowest in the extraction. The extracted networks held no loop.

Each of M2 to M6 was estimated again with its resistance doubled, then its
capacitance, which splits every estimated resistor and capacitor into its
layers. ``tech/wire_delay.py`` then fits capacitance per layer by least
squares on each net's wire capacitance, and resistance per layer on the
delay. M1, M7 and the vias keep the kit's values. The scales found:

======= ================ ==================
layer   resistance scale capacitance scale
======= ================ ==================
M2      0.861            0.720
M3      0.789            1.003
M4      0.833            0.902
M5      0.826            0.696
M6      0.723            0.837
======= ================ ==================

=============================== ================= =================
error on wire delay             median            95th percentile
=============================== ================= =================
kit values, global route        18.9%             80.4%
fitted values, global route     17.8%             48.4%
limit                           10%               20%
kit values, placement           28.8%             96.0%
fitted values, placement        35.6%             77.4%
=============================== ================= =================

From the log::

    layer_rc kit values, global route median 18.9% p95 80.4%
    layer_rc FAIL fitted values, global route median 17.8% (at most 10%) p95 48.4% (at most 20%)

The fit does not meet the limit, and this stands as a miss. The fit's
model of the estimate is exact (it predicted 17.8% and 48.4%), so the
remainder is not a fault of the fit. Scaling every net's estimated delay by
one factor gives at best 17.1% at the median and 49.3% at the 95th
percentile, which is where the per-layer fit lands. The spread comes from the
shape of the global routes against the detailed ones (the estimate is 24%
below to 6% above the extraction between its quartiles), and per-layer
values cannot remove it. The worst nets are the single-sink SRAM data nets
of the staging macros (``u_stage_z.macro_data[7]`` is estimated at 2.3 times
its extracted delay). We did not study their routes further.

The placement estimate has a single resistance and capacitance for every
layer. Its resistance is set for the lowest error against the two limits,
which trades the median for the tail. It is reported but not held to the
limit.

The fitted values are written to ``tech/layer_rc.tcl`` by ``make layer-rc``.
The flow does not read it yet. To use it, ``set_wire_estimates`` in the
flow's common script would source ``tech/layer_rc.tcl`` after
``$layer_rc_script`` and before ``set_wire_rc -clock -layer M5``, so that
M1, M7 and the vias keep the kit's values and the clock takes the fitted
M5. ``layer_rc_script`` itself must stay as it is, because extraction finds
its rule file beside it.

Stage margins
-------------

``tech/correlate_margins.tcl`` times each stage in its own session: the
routed database with the extraction, the clock-tree database
(``5_2_cts.odb``) with placement estimates, and the global-route database
(``5_3_grt.odb``) with estimates from its guides. The 500 worst routed
endpoints (slack 20.6 to 87.4 ps) are read at every stage without margin.
The offset is the stage's slack less the routed slack.

============ ============ ================ ========== =============== ===========
stage        worst slack  p95 of the       limit      mean offset     margin it
             (ps)         difference (ps)  (ps)       (ps)            calls for
============ ============ ================ ========== =============== ===========
clock tree   +1.9         8.3              40         -0.3            0 ps
global route +1.6         9.6              25         -2.3            0 ps
routed       +20.6        n/a              n/a        n/a             n/a
============ ============ ================ ========== =============== ===========

::

    margins PASS cts p95 8.3 ps (at most 40 ps), mean offset -0.3 ps, margin 0.0 ps
    margins PASS grt p95 9.6 ps (at most 25 ps), mean offset -2.3 ps, margin 0.0 ps

Both stages pass. Their slack is on average slightly below the routed
slack, so the mean offset calls for no margin, and the 40 ps and 25 ps
margins in the technology set-up cover about four times the 95th percentile
of the spread. We have not changed them.

The same check with the fitted RC sourced at both stages (``LAYER_RC``
set to ``tech/layer_rc.tcl``, figures in ``build/correlate/fitted``) also
passes. The estimates then come out slightly optimistic:

============ ============ ================ =============== ===========
stage        worst slack  p95 of the       mean offset     margin it
             (ps)         difference (ps)  (ps)            calls for
============ ============ ================ =============== ===========
clock tree   +18.1        8.1              +2.3            2.3 ps
global route +15.6        7.6              +1.4            1.4 ps
============ ============ ================ =============== ===========

The worst slack of each session differs from the stage reports of
part_cts_01 and part_route_01 (+10.4, +3.4 and +23.2 ps), which were timed
with the slow and fast corners in one session. The mean register arrival,
and with it the port delays, is taken over the corners loaded, so a
one-corner session moves the port paths by a few ps.

Bad input
---------

``make correlate-faults`` triples every fitted resistance and capacitance
and runs both checks on that file. Both fail, as they must::

    layer_rc FAIL build/correlate/faults/tripled_rc.tcl, global route median 374.5% (at most 10%) p95 792.0% (at most 20%)
    margins FAIL cts p95 75.2 ps (at most 40 ps), mean offset -45.2 ps, margin 0.0 ps
    margins FAIL grt p95 75.9 ps (at most 25 ps), mean offset -49.1 ps, margin 0.0 ps

The first run of ``make correlate``, with the design name left empty by the
include order, stopped on the missing script in both checks instead of
passing.

Not checked
-----------

* The layer RC limit is not met (above), and ``make correlate`` exits
  non-zero on it.
* Hold correlation and the fast and typical corners were not run.
* The stage databases were repaired with their margins in place, so the
  correlation holds for this build and not for a rebuild with other
  margins. Rebuilding the stages with the fitted RC was not run.
* The estimate after the fit was taken on the routed database's guides,
  not on a fresh global route.
