name,figure,value
scx_part,bench_batch_cycles,865
scx_part,cell_area_um2,2774.97
scx_part,core_area_um2,9105.38
scx_part,die_area_um2,9950.79
scx_part,excepted_endpoints,0
scx_part,exceptions,2
scx_part,hold_slack_ns,0.013044
scx_part,period_ns,1.25
scx_part,power_mw,26.537
scx_part,setup_slack_ns,0.027393
scx_part,synth_cells,12597
scx_part,timed_endpoints,19822
scx_part,wire_length_um,102282
scx_top,bench_batch_cycles,865
scx_top,cell_area_um2,3935.38
scx_top,core_area_um2,74051.8
scx_top,die_area_um2,74732.6
scx_top,excepted_endpoints,228
scx_top,exceptions,18
scx_top,hold_slack_ns,0.011399
scx_top,max_delays_ns,1.25
scx_top,period_ns,1.25
scx_top,power_mw,133.458
scx_top,setup_slack_ns,0.039167
scx_top,synth_cells,17465
scx_top,timed_endpoints,27486
scx_top,wire_length_um,314572
