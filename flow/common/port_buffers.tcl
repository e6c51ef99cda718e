# INPUT PORT BUFFERS
# Each input port with loads, except the ports named in skip (the clocks), must
# meet exactly one buffer. The flow's buffer_ports skips inputs under case
# analysis (scan_mode), and the scan stitching hangs a chain on the port's own
# net where the flow gave the port no buffer, since the RTL leaves scan_in
# unread. A port that meets anything else gets a buffer of the given master
# at its pin, placed but not legalized; its loads move to the buffer's output,
# and the port's net is made dont-touch, so that no repair removes the buffer
# (as scan.tcl does for the output buffers). Returns a list of {port input_net output_net buffer} for each buffer made.
proc buffer_input_ports { block master_name skip } {
  set master [[ord::get_db] findMaster $master_name]
  if { $master eq "NULL" } {
    error "port buffers: no master $master_name"
  }
  set core [$block getCoreArea]
  set made {}
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if { [$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND} || $port in $skip } {
      continue
    }
    set net [$bterm getNet]
    if { $net eq "NULL" } {
      continue
    }
    set loads [$net getITerms]
    if { [llength $loads] == 0 } {
      continue
    }
    if { [llength $loads] == 1 } {
      set load [[[lindex $loads 0] getInst] getMaster]
      if { [regexp {^(BUF|HB)} [$load getName]] } {
        continue
      }
    }
    set name [string map {[ _ ] _} "${port}_input"]
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block "${name}_out"]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr { min(max([$box xCenter], [$core xMin]), [$core xMax] - [$master getWidth]) }]
    set y [expr { min(max([$box yCenter], [$core yMin]), [$core yMax] - [$master getHeight]) }]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $net setDoNotTouch 1
    utl::info FLW 716 "$port met [llength $loads] pins with no buffer; it gets input buffer\
      $name ($master_name)"
    lappend made [list $port [$net getName] [$output getName] $name]
  }
  return $made
}
