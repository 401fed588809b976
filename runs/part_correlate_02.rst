part_correlate_02: layer RC and stage margins on the signed-off partition
========================================================================

``make correlate`` and ``make correlate-faults`` at four threads, on the
partition of part_signoff_03 (the grid over the counter macros and all pins
on M3 came after part_correlate_01), with the same scripts. The fit goes to
the build folder; the committed ``tech/layer_rc.tcl`` was not rewritten. No
stage was rebuilt. The scripts' own lines::

    layer_rc kit values, global route median 18.5% p95 90.7%
    layer_rc FAIL fitted values, global route median 18.0% (at most 10%) p95 49.8% (at most 20%)
    margins PASS cts p95 12.1 ps (at most 40 ps), mean offset +6.4 ps, margin 6.4 ps
    margins PASS grt p95 8.2 ps (at most 25 ps), mean offset +1.0 ps, margin 1.0 ps

Layer RC still misses requirement 7, by about as much as on the earlier
layout (17.8% and 48.4%); the stage margins still meet requirement 8. With
every fitted resistance and capacitance tripled, both checks fail as they
must::

    layer_rc FAIL build/correlate/faults/tripled_rc.tcl, global route median 350.9% (at most 10%) p95 778.7% (at most 20%)
    margins FAIL cts p95 56.5 ps (at most 40 ps), mean offset -28.8 ps, margin 0.0 ps
    margins FAIL grt p95 86.4 ps (at most 25 ps), mean offset -41.0 ps, margin 0.0 ps
