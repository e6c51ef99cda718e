name,figure,value
rcc_bank,bench_return_gbps,64
rcc_bank,bench_traffic_end_ns,12616
rcc_bank,cell_area_um2,6062.31
rcc_bank,core_area_um2,23320.5
rcc_bank,die_area_um2,24658.6
rcc_bank,excepted_endpoints,0
rcc_bank,exceptions,2
rcc_bank,hold_slack_ns,0.005004
rcc_bank,period_ns,1
rcc_bank,power_mw,56.5085
rcc_bank,setup_slack_ns,0.020612
rcc_bank,synth_cells,34677
rcc_bank,timed_endpoints,31506
rcc_bank,wire_length_um,414665
