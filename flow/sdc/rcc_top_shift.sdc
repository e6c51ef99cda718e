# Times in ps, capacitances in fF.

# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROLS
# Sign-off holds the scan controls at their shift values. Outside sign-off they stay free, as in
# the flow.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports scan_mode]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
# The enables of the 256-bit registers and the scan enable fan out to hundreds of pins or more.
# The limit has repair split them, and the clock tree must keep to it too.
set_max_fanout 32 [current_design]
# Data transitions are held to the 320 ps that the cells' Liberty gives their own inputs. The
# banks' views give their input pins no limit, so without this a fill bus that crosses two
# banks reached 2.46 ns at the bank pins and no repair buffered it (rcc_top run 21).
set_max_transition 320 [current_design]

# Port delays count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival apb_pclk]

# CORE DOMAIN PORTS
# Every port gets half the shift period. Chain 35 and the APB ports run on apb_pclk.
set core_inputs [get_ports -filter "direction == input" {fab0_* fab1_* lnk_in_* lnk_out_* rst_n}]
set core_outputs [get_ports -filter "direction == output" {fab0_* fab1_* lnk_in_* lnk_out_*}]
for {set chain 0} {$chain < 35} {incr chain} {
    lappend core_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay -max 5000 {*}$core_clock $core_inputs
set_input_delay -min 0 {*}$core_clock $core_inputs
set_output_delay -max 5000 {*}$core_clock $core_outputs
set_output_delay -min 0 {*}$core_clock $core_outputs

# APB DOMAIN PORTS
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*] apb_presetn scan_in[35]}]
set apb_outputs [get_ports -filter "direction == output" {apb_p* scan_out[35]}]
set_input_delay -max 5000 {*}$apb_clock $apb_inputs
set_input_delay -min 0 {*}$apb_clock $apb_inputs
set_output_delay -max 5000 {*}$apb_clock $apb_outputs
set_output_delay -min 0 {*}$apb_clock $apb_outputs

# TEST CONTROLS
# The controls count from clk alone, so that their paths into the APB domain stay crossings.
set_input_delay -max 5000 {*}$core_clock [get_ports {scan_en scan_mode}]
set_input_delay -min 0 {*}$core_clock [get_ports {scan_en scan_mode}]

# APB BRIDGE CROSSINGS
# The request and acknowledge pass through two-flop synchronizers while address and data are held
# stable, so each direction is bounded by one core cycle and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
