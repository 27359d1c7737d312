name,figure,value
hfbs_chip,bench_dma_setup_cycles,6
hfbs_chip,bench_read_mbps,283
hfbs_chip,cell_area_um2,1.98981e+06
hfbs_chip,core_area_um2,7.78377e+06
hfbs_chip,die_area_um2,1.23904e+07
hfbs_chip,excepted_endpoints,3763
hfbs_chip,exceptions,17
hfbs_chip,hold_slack_ns,0.053525
hfbs_chip,max_delays_ns,8
hfbs_chip,period_ns,8.474
hfbs_chip,power_mw,368.107
hfbs_chip,setup_slack_ns,0.151562
hfbs_chip,synth_cells,80836
hfbs_chip,timed_endpoints,113427
hfbs_chip,wire_length_um,8.59677e+06
