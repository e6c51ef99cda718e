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

# CLOCK NETS (the fix round's second edit)
# The SDC holds every pin of the clock network to 60 ps at every corner. The
# tree stage splits nets to 42 ps on placement's estimate, but a routed clock
# net can read half as much again (bank run 23: 62.0 ps at SS on a net that
# the estimate read at 40.4 ps). Each clock net driven by a buffer whose loads
# read over ECO_CLOCK_SLEW on the first round's extraction gets a copy of its
# buffer, fed from the same net, which takes the half of the loads farther
# from it and stands halfway between the buffer and their middle, or beside
# the buffer where the net above is not a buffer's: a clock gate drives a far
# pair of buffers at 118 ps even at x2. Both nets are listed for estimation and routed with the
# rest; the copy, a new cell, moves to a free site in the repair's
# legalization. The Vt round reads the result again.
source [file join [file dirname [info script]] ../common/clock.tcl]
set clock_block [ord::get_db_block]
set clock_copies 0
foreach entry [clock_network_nets] {
  lassign $entry driver loads
  set slew [clock_net_slew $loads]
  if { $slew <= $::env(ECO_CLOCK_SLEW) } {
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  set net [[$inst findITerm Y] getNet]
  lassign [$inst getLocation] dx dy
  set by_distance {}
  foreach pin $loads {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    lappend by_distance [list [expr { abs($x - $dx) + abs($y - $dy) }] $iterm [[$iterm getInst] getName]]
  }
  set by_distance [lsort -integer -index 0 $by_distance]
  set instances [lsort -unique [lmap item $by_distance { lindex $item 2 }]]
  if { ![string match BUF* [[$inst getMaster] getName]] || [llength $instances] < 2 } {
    puts [format "ECO: clock net %s at %.1f ps cannot be split" [$net getName] $slew]
    continue
  }
  # The farther half, with every pin of an instance on the same side.
  set keep [lrange $by_distance 0 [expr { [llength $by_distance] / 2 - 1 }]]
  set kept [lsort -unique [lmap item $keep { lindex $item 2 }]]
  set move {}
  foreach item $by_distance {
    if { [lindex $item 2] ni $kept } {
      lappend move $item
    }
  }
  if { ![llength $move] || ![llength $kept] } {
    puts [format "ECO: clock net %s at %.1f ps cannot be split" [$net getName] $slew]
    continue
  }
  set number [incr clock_copies]
  while { [$clock_block findInst "clkfix_$number"] ne "NULL"
          || [$clock_block findNet "clkfix_net_$number"] ne "NULL" } {
    incr number
  }
  set copy [odb::dbInst_create $clock_block [$inst getMaster] "clkfix_$number"]
  set copy_net [odb::dbNet_create $clock_block "clkfix_net_$number"]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[$inst findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  foreach item $move {
    set iterm [lindex $item 1]
    $iterm disconnect
    $iterm connect $copy_net
  }
  set sx 0
  set sy 0
  foreach item $move {
    lassign [[lindex $item 1] getAvgXY] found x y
    set sx [expr { $sx + $x }]
    set sy [expr { $sy + $y }]
  }
  set n [llength $move]
  set feed_driver ""
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      set feed_driver [[[$iterm getInst] getMaster] getName]
    }
  }
  if { [string match BUF* $feed_driver] } {
    $copy setLocation [expr { ($dx + $sx / $n) / 2 }] [expr { ($dy + $sy / $n) / 2 }]
  } else {
    $copy setLocation $dx $dy
  }
  $copy setPlacementStatus PLACED
  foreach name [list [[[$inst findITerm A] getNet] getName] [$net getName] [$copy_net getName]] {
    lappend estimated $name
    est::estimate_parasitic_net [get_nets $name]
  }
  puts [format "ECO: clock net %s at %.1f ps split: %s takes %d of its %d loads" \
    [$net getName] $slew [$copy getName] [llength $move] [llength $by_distance]]
}
puts "ECO: $clock_copies clock buffers copied"
