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
