top_route_01: first detailed route of scx_top
=============================================

The detailed route started from top_groute_01 (no overflow, setup +28.3 ps at
SS, hold +10.1 ps at FF). At four threads the first two iterations took 33
and about 55 minutes, so the stage was started again at ten threads, which
it now pins. The ten-thread run's iterations, from the router's log:

========= ============ ========== ====================================
iteration violations   elapsed    by kind
========= ============ ========== ====================================
0         12,698       16 min 53  M2 and M3 shorts, M2 end-of-line keep-out
1         2,701        19 min 17  1,281 M3 shorts
2         2,353        18 min 26
3         173          14 min 46  47 M3 spacing
4         26           4 min 35   18 M3 spacing, 8 M3 shorts
5, 6      18, 18       42 s, 31 s 12 M3 spacing, 6 M3 shorts
7         5            20 min     the first stubborn-tile iteration
8 to 19   1            6 min
20        0
========= ============ ========== ====================================

The router took 1 h 42 min at ten threads and held up to 27 GB. Every marker
from iteration 4 on was on M3. Extracted, the routed top reads::

    setup_wns_ps_slow -4.0
    setup_tns_ps_slow -4.0
    hold_slack_ps_fast 8.1
    router_violations 0
    cell_rule_failures 0

One endpoint misses setup by 4.0 ps at SS, which the ECO stage repairs.

The first two iterations take most of the time. We did not find where the
early markers lay, since the router writes their places only when it ends.
