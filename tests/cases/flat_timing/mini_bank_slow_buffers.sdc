# Times in ps.
create_clock -name clk -period 1000 [get_ports clk]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The partition's input and output buffers stand in for its SRAM macros.
set sram_cells [get_lib_cells {*/BUFx2_ASAP7_75t_R}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 4.00 -cell_delay $sram_cells
