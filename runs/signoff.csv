name,figure,value
hfbs_chip,bench_dma_setup_cycles,6
hfbs_chip,bench_read_mbps,284
hfbs_chip,cell_area_um2,1.93598e+06
hfbs_chip,core_area_um2,8.58461e+06
hfbs_chip,die_area_um2,1.33956e+07
hfbs_chip,excepted_endpoints,3700
hfbs_chip,exceptions,17
hfbs_chip,hold_slack_ns,-2.98011
hfbs_chip,max_delays_ns,8
hfbs_chip,period_ns,8.474
hfbs_chip,power_mw,364.459
hfbs_chip,setup_slack_ns,-0.753167
hfbs_chip,synth_cells,77767
hfbs_chip,timed_endpoints,109962
hfbs_chip,wire_length_um,8.99952e+06
