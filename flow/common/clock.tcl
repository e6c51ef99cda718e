# Record and cut the clock pin of every macro, so that the tree builder sees
# registers only.
proc detach_sram_clocks {record} {
  set block [ord::get_db_block]
  set lines {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {clk rclk wclk} {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      lappend lines [list [$inst getName] $pin [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
  set file [open $record w]
  puts $file [join $lines \n]
  close $file
  utl::info FLW 730 "detached [llength $lines] SRAM clock pins"
}

# Give each SRAM a clock buffer of its own at its clock pins, driven from the
# net above the nearest leaf buffer of the tree that grew from its old net.
# The SRAM is then clocked at the depth of the registers around it, and the
# wire to a far SRAM hangs on a trunk net rather than on a register leaf,
# whose slew it would spoil. A gated SRAM clock stays behind its gate.
proc attach_sram_clocks {record} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set leaves [clock_leaf_buffers $block]

  set file [open $record]
  set lines [split [string trim [read $file]] \n]
  close $file
  set pins {}
  foreach line $lines {
    lassign $line name pin root
    dict lappend pins [list $name $root] $pin
  }
  dict for {key names} $pins {
    lassign $key name root
    set inst [$block findInst $name]
    set iterms {}
    foreach pin $names {
      lappend iterms [$inst findITerm $pin]
    }
    lassign [[lindex $iterms 0] getAvgXY] found x y
    set best ""
    set best_distance -1
    foreach leaf $leaves {
      lassign $leaf buffer net leaf_root
      if {$leaf_root ne $root} continue
      lassign [$buffer getLocation] bx by
      set distance [expr {abs($bx - $x) + abs($by - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $buffer
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      foreach iterm $iterms {
        $iterm connect [$block findNet $root]
      }
      utl::warn FLW 732 "$name back on $root, which has no register leaf"
      continue
    }
    set feed [[$best findITerm A] getNet]
    set label [string map {\\ "" [ _ ] _ / _} $name]
    set buffer [odb::dbInst_create $block [$best getMaster] "${label}_clkbuf"]
    set net [odb::dbNet_create $block "${label}_clk"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
      $iterm connect $net
    }
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    utl::info FLW 731 "$name clocked by [$buffer getName] from [$feed getName],\
      [expr {$best_distance / $dbu}] um from the nearest leaf buffer"
  }
}

# Buffers that drive register clock pins, with their output net and the net
# that their branch grew from. Clock gates are sequential too, but a buffer
# that feeds them sits one gated subtree ahead of the registers.
proc clock_leaf_buffers {block} {
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[[$iterm getMTerm] getName] eq "CLK" && [$master isSequential]
          && ![string match ICG* [$master getName]]} {
        lappend leaves [list $inst $net [clock_root_net $inst]]
        break
      }
    }
  }
  return $leaves
}

# Walk up through buffers and inverters to the net that a port or a clock
# gate drives.
proc clock_root_net {inst} {
  while {1} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    set inst $driver
  }
}

# CLOCK NET SPLITTING
# The nets of the clock network, from the clock port down through buffers,
# inverters and clock gates, as {driver loads} of STA pins. A net that an
# input port drives has no driver pin here and is left out.
proc clock_network_nets {} {
  set queue [list [get_nets clk]]
  set nets {}
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set name [get_full_name $net]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    set driver ""
    set loads {}
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] eq "output"} {
        set driver $pin
        continue
      }
      lappend loads $pin
      set cell [get_cells -of_objects $pin]
      if {[regexp {^(BUF|INV|ICG|HB)} [get_property $cell ref_name]]} {
        foreach out [get_pins -of_objects $cell -filter "direction == output"] {
          set next [get_nets -quiet -of_objects $out]
          if {$next ne "" && $next ne "NULL"} { lappend queue $next }
        }
      }
    }
    if {$driver ne ""} { lappend nets [list $driver $loads] }
  }
  return $nets
}

# Placement parasitics of every net. A single estimate after the split's
# edits and detailed placement left nets that the split made or cut with
# wires from before it: a split net read 16 ps in the session that made it
# and 67 ps from the database it wrote. A timing update between two
# estimates reads them all. (Telling the timer that the netlist changed also
# does, but drops the constraints.)
proc estimate_placed_wires {} {
  estimate_parasitics -placement
  report_worst_slack -max > /dev/null
  estimate_parasitics -placement
}

# The worst slew on a net's loads, in ps, at any corner loaded.
proc clock_net_slew {loads} {
  set worst 0.0
  foreach pin $loads {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} { set worst $slew }
  }
  return $worst
}

# The clock port's net runs from the port at the die's edge to the tree's
# root buffer near the middle, driven only by the SDC's driving cell. If its
# loads see more slew than the target, a buffer at the port takes them over.
# Every register is behind it, so the tree's balance does not change.
proc buffer_clock_port {target} {
  set block [ord::get_db_block]
  estimate_placed_wires
  set loads [get_pins -of_objects [get_nets clk]]
  set slew [clock_net_slew $loads]
  if {$slew <= $target} return
  set port [$block findBTerm clk]
  set net [$port getNet]
  set box [$port getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
  set iterms [$net getITerms]
  set master [[[lindex $iterms 0] getInst] getMaster]
  set buffer [odb::dbInst_create $block $master clkport_buf]
  set out [odb::dbNet_create $block clkport_net]
  $out setSigType CLOCK
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $out
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 736 [format "clock port buffered: %.1f ps on %d loads" $slew [llength $loads]]
}

# Split each clock net whose loads see more slew than the target: a copy of
# its buffer, fed from the same net and placed beside it, takes the half of
# the loads on one side of the median along the longer side of their bounding
# box. The net above gains one pin and no wire, which matters most where it is
# a clock gate's: a gate drives a far pair of buffers at 118 ps even at x2.
# Both halves stay at the depth they had, so the tree's balance changes only
# by their smaller loads. A trunk net that
# drives fifteen leaf buffers, or an SRAM's buffer far from the leaves, is
# over the SDC's 60 ps clock limit at the slow corner without this. The nets
# are measured again after each round, on legal positions, since a copy adds
# a load to the net above. A clock gate is not copied: a gate whose net is
# over the target takes the next drive strength of its kind instead, up to
# x5. Nets with a single load instance cannot be split and are reported.
proc split_slow_clock_nets {target rounds} {
  set block [ord::get_db_block]
  set made 0
  # Slews through the clock gates are read only on a propagated clock.
  set_propagated_clock [all_clocks]
  buffer_clock_port $target
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_placed_wires
    set split 0
    set left {}
    foreach entry [clock_network_nets] {
      lassign $entry driver loads
      set slew [clock_net_slew $loads]
      if {$slew <= $target} continue
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      set iterms {}
      set load_insts {}
      foreach pin $loads {
        set iterm [sta::sta_to_db_pin $pin]
        lappend iterms $iterm
        dict set load_insts [[$iterm getInst] getName] 1
      }
      set master_name [[$inst getMaster] getName]
      if {[regexp {^ICGx(\d+)_(ASAP7_75t_\w+)$} $master_name -> size flavor]} {
        set bigger [[ord::get_db] findMaster "ICGx[expr {$size + 1}]_$flavor"]
        if {$size < 5 && $bigger ne "NULL"} {
          $inst swapMaster $bigger
          utl::info FLW 737 [format "round %d: %s from %s to %s, %.1f ps on %d loads" \
            $round [$inst getName] $master_name [$bigger getName] $slew [llength $loads]]
          incr split
          continue
        }
      }
      if {![regexp {^(BUF|INV)} $master_name] || [dict size $load_insts] < 2} {
        lappend left [format "%s %.1f ps" [$inst getName] $slew]
        continue
      }
      # The median cut along the longer side; the pins of one instance stay
      # together.
      set points {}
      set xs {}
      set ys {}
      foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        lappend points [list $iterm $x $y [[$iterm getInst] getName]]
        lappend xs $x
        lappend ys $y
      }
      set xs [lsort -integer $xs]
      set ys [lsort -integer $ys]
      set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
      set points [lsort -integer -index $axis $points]
      set half [expr {[llength $points] / 2}]
      set cut [lindex $points $half 3]
      while {$half > 0 && [lindex $points [expr {$half - 1}] 3] eq $cut} { incr half -1 }
      if {$half == 0} {
        set half [expr {[llength $points] / 2}]
        while {$half < [llength $points] && [lindex $points $half 3] eq $cut} { incr half }
      }
      set near [lrange $points 0 [expr {$half - 1}]]
      set far [lrange $points $half end]
      if {![llength $near] || ![llength $far]} {
        lappend left [format "%s %.1f ps" [$inst getName] $slew]
        continue
      }
      set net [[$inst findITerm Y] getNet]
      set feed [[$inst findITerm A] getNet]
      incr made
      set number $made
      while {[$block findInst "clksplit_$number"] ne "NULL" || [$block findNet "clksplit_net_$number"] ne "NULL"} {
        incr number
      }
      set copy [odb::dbInst_create $block [$inst getMaster] "clksplit_$number"]
      set copy_net [odb::dbNet_create $block "clksplit_net_$number"]
      $copy_net setSigType CLOCK
      [$copy findITerm A] connect $feed
      [$copy findITerm Y] connect $copy_net
      foreach point $far {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $copy_net
      }
      lassign [$inst getLocation] x y
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      utl::info FLW 733 [format "round %d: %s split, %.1f ps on %d loads; %s takes %d" \
        $round [$net getName] $slew [llength $loads] [$copy getName] [llength $far]]
      incr split
    }
    if {$split == 0} break
    # The next round measures legal positions.
    detailed_placement
  }
  estimate_placed_wires
  set worst 0.0
  foreach entry [clock_network_nets] {
    set slew [clock_net_slew [lindex $entry 1]]
    if {$slew > $worst} { set worst $slew }
  }
  foreach item $left {
    utl::warn FLW 734 "clock net of $item cannot be split"
  }
  utl::info FLW 735 [format "%d clock buffers copied; worst clock slew %.1f ps (target %.1f)" \
    $made $worst $target]
}
