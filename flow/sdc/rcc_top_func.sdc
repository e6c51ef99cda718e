# Times in ps, capacitances in fF.

# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROLS
# Sign-off holds the scan controls at their functional values. The flow leaves them free, so
# that shift paths through the scan multiplexers get hold repair too. The controls are constant
# in functional operation and change only while the clocks run at the 10 ns shift period, where
# the shift mode's SDC times them, so the multicycle paths below restate that check for the flow
# alone and hide no functional path.
# scan_mode selects only the reset synchronizers' bypass, which the shift mode times, so the flow
# holds it too.
set_case_analysis 0 [get_ports scan_mode]
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports scan_en]
} else {
    set_multicycle_path 10 -setup -from [get_ports scan_en]
    set_multicycle_path 9 -hold -from [get_ports scan_en]
    # The crossing bound below would take precedence over the multicycle paths into the APB domain.
    set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks apb_pclk]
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

# FABRIC PORTS
set fabric_inputs [get_ports -filter "direction == input" {fab0_* fab1_*}]
set fabric_outputs [get_ports -filter "direction == output" {fab0_* fab1_*}]
set_input_delay -max 450 {*}$core_clock $fabric_inputs
set_input_delay -min 0 {*}$core_clock $fabric_inputs
set_output_delay -max 450 {*}$core_clock $fabric_outputs
set_output_delay -min 0 {*}$core_clock $fabric_outputs

# LINK
set link_inputs [get_ports -filter "direction == input" {lnk_in_* lnk_out_*}]
set link_outputs [get_ports -filter "direction == output" {lnk_in_* lnk_out_*}]
set_input_delay -max 400 {*}$core_clock $link_inputs
set_input_delay -min 0 {*}$core_clock $link_inputs
set_output_delay -max 400 {*}$core_clock $link_outputs
set_output_delay -min 0 {*}$core_clock $link_outputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_outputs [get_ports -filter "direction == output" {apb_p*}]
set_input_delay -max 5000 {*}$apb_clock $apb_inputs
set_input_delay -min 0 {*}$apb_clock $apb_inputs
set_output_delay -max 5000 {*}$apb_clock $apb_outputs
set_output_delay -min 0 {*}$apb_clock $apb_outputs

# SCAN
# Scan ports carry no traffic in this mode. They are held to half the cycle outside, like a
# functional port, so that sign-off has a budget to compare. Chain 35 runs on apb_pclk.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 35} {incr chain} {
    lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
# The controls count from clk alone, so that their paths into the APB domain stay crossings.
set_input_delay 0 {*}$core_clock [get_ports scan_en]
set_input_delay 0 -clock clk [get_ports scan_mode]
set_input_delay -max 500 {*}$core_clock $core_scan_inputs
set_input_delay -min 0 {*}$core_clock $core_scan_inputs
set_output_delay -max 500 {*}$core_clock $core_scan_outputs
set_output_delay -min 0 {*}$core_clock $core_scan_outputs
set_input_delay -max 5000 {*}$apb_clock [get_ports {scan_in[35]}]
set_input_delay -min 0 {*}$apb_clock [get_ports {scan_in[35]}]
set_output_delay -max 5000 {*}$apb_clock [get_ports {scan_out[35]}]
set_output_delay -min 0 {*}$apb_clock [get_ports {scan_out[35]}]
# The core chains' ports carry data only while scan_en is high, in shift cycles, which the flow
# is told as for the controls.
if {![info exists ::env(SIGNOFF_MODE)]} {
    set_multicycle_path 10 -setup -from $core_scan_inputs
    set_multicycle_path 9 -hold -from $core_scan_inputs
    set_multicycle_path 10 -setup -to $core_scan_outputs
    set_multicycle_path 9 -hold -to $core_scan_outputs
}

# RESETS
# The bound below ignores clock latency, so the resets count from the clock edge and not from a
# register's arrival. Counted from the mean arrival of 957 ps after the top's tree, the flow saw
# -961 ps on them.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock apb_pclk [get_ports apb_presetn]
# Both resets assert asynchronously and are released through their own synchronizers, so a
# bound of one core cycle replaces the clocked checks.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n apb_presetn}]
set_false_path -hold -from [get_ports {rst_n apb_presetn}]

# APB BRIDGE CROSSINGS
# The request and acknowledge pass through two-flop synchronizers while address and data are held
# stable, so each direction is bounded by one core cycle and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
