part_correlate_04: layer RC, cause of the miss
==============================================

The run is on the signed-off layouts of part_signoff_03 and top_signoff_03,
with the whole-engine scope of part_correlate_03. No stage was rebuilt, and
the fitted values have not yet been through a rebuild.

Cause
-----

The worst nets of part_correlate_02 and part_correlate_03 came out at up to
2.5 times their extracted delay while their estimated wire capacitance and
resistance were within about 10% of the extraction. The Elmore delay of the
extraction was therefore wrong, not the estimate. OpenRCX writes a coupling
capacitor with either net's node first, and the check took the first node
as the net's own. When the other net came first, the capacitance landed on
a node outside the net's resistor network and was dropped from the delay,
although it still counted in the net's total capacitance. In the partition's
``u_stage_z.macro_data[43]`` this lost 2.5 fF of the 4.0 fF, including one
1.6 fF coupling to its neighbour. The fit then chased delays that were too
small.

The check now grounds every coupling capacitance at whichever of its two
nodes lies on the net's own network, which is how the flow's timing reads
the extraction. ``u_stage_z.macro_data[7]`` is now 19% under its extracted
delay with the kit's values, instead of far over.

Other candidates, each with its number:

* Via resistance. The top's extraction carries 44,081 cut resistors of
  17.2 ohm and 1,485 of 11.8 ohm, exactly the kit's V1 to V3 and V4 to V5
  values that the estimate uses, so no per-via value was set.
* Macro pins. Nets with a macro or partition pin as driver (21 entries) or
  sink (98) miss by 11.1% and 11.8% at the median, no worse than nets on
  standard cells alone (12.9%).
* Global route against detailed route. On 74 of the partition's longest
  nets the global route is 11.5% longer than the detailed route at the
  median and 39.6% longer at the 95th percentile, and the share of M2
  differs (net1544 has 75 um of M2 in the guides and 38 um in the route).
  This is per-net scatter that one value per layer cannot follow.
* Per-net capacitance. Nets whose estimated capacitance is within 10% of
  the extraction miss by 7.5% at the median and 24.4% at the 95th
  percentile. Nets whose estimate is more than 10% over or under miss by
  22.8% and 18.9% at the median.

Breakdown of the fitted estimate over the engine's 2,000 entries:

.. list-table::
   :header-rows: 1

   * - Class
     - Entries
     - Median
     - p95
   * - Top nets
     - 1388
     - 14.2%
     - 42.3%
   * - Partition nets (each copy)
     - 612
     - 10.3%
     - 35.1%
   * - Macro or partition pin as driver
     - 21
     - 11.1%
     - 33.0%
   * - Macro or partition pin as sink
     - 98
     - 11.8%
     - 34.3%
   * - Standard cells only
     - 1881
     - 12.9%
     - 41.4%
   * - One sink
     - 927
     - 18.2%
     - 49.2%
   * - More than four sinks
     - 914
     - 8.7%
     - 27.1%
   * - Routed length under 100 um
     - 1121
     - 10.0%
     - 34.2%
   * - Routed length 100 um to 200 um
     - 867
     - 17.7%
     - 47.4%
   * - Five to eight vias in the estimate
     - 537
     - 19.7%
     - 50.3%
   * - More than eight vias in the estimate
     - 1424
     - 11.1%
     - 35.2%
   * - Estimated capacitance within 10%
     - 951
     - 7.5%
     - 24.4%

Result
------

``make correlate`` at four threads, in the own build folder of this run.
The scripts' own lines::

    layer_rc kit values, global route median 14.3% p95 49.7%
    layer_rc FAIL fitted values, global route median 12.8% (at most 10%) p95 41.4% (at most 20%)
    layer_rc once counted, global route median 13.2% p95 41.4%
    layer_rc scx_top alone, global route median 13.8% p95 41.2%
    layer_rc scx_part alone, global route median 11.4% p95 40.6%
    margins FAIL scx_top cts p95 67.1 ps (at most 40 ps), mean offset +10.5 ps, margin 10.5 ps
    margins FAIL scx_top grt p95 94.7 ps (at most 25 ps), mean offset -3.5 ps, margin 0.0 ps
    margins PASS scx_part cts p95 12.1 ps (at most 40 ps), mean offset +6.4 ps, margin 6.4 ps
    margins PASS scx_part grt p95 8.2 ps (at most 25 ps), mean offset +1.0 ps, margin 1.0 ps

.. list-table::
   :header-rows: 1

   * - Scope, fitted values
     - part_correlate_03
     - This run
   * - Whole engine, each copy counted
     - 24.8% / 57.9%
     - 12.8% / 41.4%
   * - Whole engine, each net once
     - 26.0% / 58.4%
     - 13.2% / 41.4%
   * - Top alone
     - 27.1% / 58.6%
     - 13.8% / 41.2%
   * - Partition alone
     - 22.3% / 52.3%
     - 11.4% / 40.6%

``make correlate-faults`` on the same folder, with every fitted resistance
and capacitance tripled. Each check fails as it must::

    layer_rc FAIL build/correlate_rc/a3/faults/tripled_rc.tcl, global route median 501.4% (at most 10%) p95 861.8% (at most 20%)
    margins FAIL scx_top cts p95 899.2 ps (at most 40 ps), mean offset -334.8 ps, margin 0.0 ps
    margins FAIL scx_top grt p95 1043.1 ps (at most 25 ps), mean offset -442.5 ps, margin 0.0 ps
    margins FAIL scx_part cts p95 57.5 ps (at most 40 ps), mean offset -25.6 ps, margin 0.0 ps
    margins FAIL scx_part grt p95 112.7 ps (at most 25 ps), mean offset -39.0 ps, margin 0.0 ps

Note that the top's margin check already fails without the fault, so its
fault run shows only that the check still runs on a bad input at the top.

Requirement 7 is still unmet. The median is near its limit, and the 95th
percentile is held by the per-net difference between the global route and
the detailed route, which no layer value in the estimate's set-up can
remove. Closing it needs a routing change (for example the global route's
layer adjustments, or a detailed route that follows the guides more
closely) and a re-route of both levels, which was not done here.

The fitted values are written to ``tech/layer_rc.tcl`` by ``make layer-rc``.
They are meant to be sourced in the flow's wire estimates after the kit's
file and before the clock wire is set to M5.

Requirement 8 at the top was not followed further. Its spread was measured
with the kit's values, as the flow has them.

Not run or not complete
-----------------------

* The global route's per-layer lengths could not be read for nets with a
  macro or partition pin. The global router's wire length report crashed
  (signal 11) on the first such net at both levels, so the comparison with
  the detailed route covers 74 partition nets on standard cells and none
  at the top.
* The stage margins were not measured with the fitted values.
* No per-via resistance was fitted, because the extraction and the
  estimate already agree on it.
