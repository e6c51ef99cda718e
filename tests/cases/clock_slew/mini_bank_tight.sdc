# Times in ps. The miniature partition's clock port behind a driving cell, with a clock-path
# transition limit of 2 ps, which its clock pins do not meet.
create_clock -name clk -period 1000 [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
set_max_transition 2 -clock_path [get_clocks clk]
