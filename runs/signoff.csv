name,figure,value
rcc_bank,bench_return_gbps,64
rcc_bank,bench_traffic_end_ns,12616
rcc_bank,cell_area_um2,6064.01
rcc_bank,core_area_um2,23254.3
rcc_bank,die_area_um2,24590.5
rcc_bank,excepted_endpoints,0
rcc_bank,exceptions,2
rcc_bank,hold_slack_ns,0.00392
rcc_bank,period_ns,1
rcc_bank,power_mw,56.1787
rcc_bank,setup_slack_ns,0.016154
rcc_bank,synth_cells,34287
rcc_bank,timed_endpoints,31190
rcc_bank,wire_length_um,414687
