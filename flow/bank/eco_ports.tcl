# INPUT PORT BUFFERS (an edit of the ECO's fix round, sourced by eco.tcl)
# The scan stitching hung chain 1 on scan_in[1]'s own net, and from placement
# on that port met its first flop's SI pin directly (bank runs 15 to 19);
# repair had put hold buffers on the other three. Each input port but the
# clock that meets anything but one buffer gets a BUFx2 at its pin here
# (insert_buffer crashed in the detailed placer's check of its new cell on
# bank run 19's database, so the buffer is made in the database). Both nets
# are listed for estimation, and the new buffer, like every new cell, is not
# locked in the repair's legalization, so it moves to a free site.
source [file join [file dirname [info script]] ../common/port_buffers.tcl]

set clock_ports {}
foreach port [all_inputs] {
  if { [lsearch -exact [all_inputs -no_clocks] $port] < 0 } {
    lappend clock_ports [get_full_name $port]
  }
}
set made [buffer_input_ports [ord::get_db_block] BUFx2_ASAP7_75t_R $clock_ports]
foreach entry $made {
  lassign $entry port input output buffer
  lappend estimated $input $output
  est::estimate_parasitic_net [get_nets $input]
  est::estimate_parasitic_net [get_nets $output]
}
puts "ECO: [llength $made] input ports buffered (clocks: $clock_ports)"
