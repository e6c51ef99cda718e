# Times in ps.
create_clock -name clk -period 1000 [get_ports clk]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -late 1.10 -cell_delay [get_cells req_reg]
