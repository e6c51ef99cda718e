# Times in ps. The miniature partition's clock port behind a driving cell, with no clock-path
# transition limit: the check has nothing to judge against and must stop.
create_clock -name clk -period 1000 [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
