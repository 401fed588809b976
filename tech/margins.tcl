# SETUP MARGINS (ps)
# Each stage repairs to this much slack over the SDC, to cover what the stage's
# estimate misses against routed and extracted timing.
set setup_margin(synth) 150
set setup_margin(place) 60
set setup_margin(cts) 40
set setup_margin(grt) 25
set setup_margin(route) 0

# HOLD MARGINS (ps)
set hold_margin(cts) 15
set hold_margin(grt) 10
set hold_margin(route) 5
# A partition's routed database keeps more hold than the top's: flat timing
# reads hold inside a partition copy worse than the partition alone, by 8.8 ps
# on the build of release_1_0 (-4.2 ps flat against +4.6 ps alone).
set hold_margin(partition_route) 13

# REPAIR LIMITS
set max_utilization 70
set slvt_share_limit 32
