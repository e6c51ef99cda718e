source [file join [file dirname [info script]] scan_chains.tcl]
source [file join [file dirname [info script]] scan_enable.tcl]

# SCAN ENABLE TREE
set block [ord::get_db_block]
buffer_tree [scan_input_net $block scan_en] $::scan_enable_loads BUFx4_ASAP7_75t_L 32 scan_en_tree

# SCAN CHAINS
# Chains 0 to 31 belong to the banks. The top's core flops make chains 32 to 34, and the APB
# domain's flops chain 35, so that no chain changes clock.
set core_flops [stitch_domain_chains clk 32 3 scan_in scan_out]
set apb_flops [stitch_domain_chains apb_pclk 35 1 scan_in scan_out]

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
if {$core_flops + $apb_flops != $scan_flops} {
    utl::error FLW 742 "[expr {$scan_flops - $core_flops - $apb_flops}] scan flops are on no chain"
}

# INPUT PORT BUFFERS
# Top run 18's placement left scan_in[35] on the APB chain's first SI pin, and scan_mode, which the
# flow's buffer_ports skips under case analysis, on four gates, each with no buffer.
source [file join [file dirname [info script]] ../common/port_buffers.tcl]
set clock_ports {}
set functional_inputs [all_inputs -no_clocks]
foreach port [all_inputs] {
    if {[lsearch -exact $functional_inputs $port] < 0} { lappend clock_ports [get_full_name $port] }
}
buffer_input_ports $block BUFx2_ASAP7_75t_R $clock_ports

# PARTITION OUTPUT BUFFERS
source [file join [file dirname [info script]] partition_buffers.tcl]
buffer_partition_outputs $block BUFx4f_ASAP7_75t_R 20
