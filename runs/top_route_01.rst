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
7         18           running    at 30% after 6 minutes
========= ============ ========== ====================================

The router held 18 to 20 GB. The last 18 markers are all on M3. Their places
are written only when the router ends, so their cause is not known yet. The
densest M3 on the top lies along the partitions' pin rows, 612 write-port
pins and about 100 link pins on each partition at two tracks apart, and in
the row channel, where channel 2's port buffers stand under ``u_part2``'s
pins.

Not done in this run: the ECO stage, fill, the GDS, the whole sign-off run of
``scx_top``, flat timing across the levels and the scan shift on the final
top. The router did not end within the time that the session left for them.
