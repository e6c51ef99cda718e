# Times in ps. The miniature partition's clock port behind a driving cell, with the bank's
# clock-path transition limit, which its clock pins meet.
create_clock -name clk -period 1000 [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
set_max_transition 60 -clock_path [get_clocks clk]
