# BUFFERS ON THE FAR SIDE OF THE WEST ARM'S JUNCTION
# The horizontal channel between the west arm's rows meets the blocked channel between its columns
# in a junction that only the channel's own 12 um of horizontal tracks cross. Placement's repair
# splits the nets that feed both bank 6 and bank 7 along the channel, so a buffer beside bank 7
# often drives only bank 6's pin, or the reverse: 461 nets crossed the junction on top run 23's
# placement, and a global route of it left 14,672 gcells of overflow, most of them on tracks
# over banks 5 and 7 beside the junction. A buffer whose loads all lie in the channel across the
# junction is moved under them, and takes its input from the net that feeds the chain of channel
# buffers on its old side, which comes from the spine and can reach it on M7 over bank 4 or 5. A
# buffer whose loads all lie off the channel and whose driver sits across the junction is moved
# beside its driver. On run 23's placement the same global route then left 2,653.

proc channel_sides_is_buffer { inst } {
  return [regexp {^(BUF|HB)[0-9x]} [[$inst getMaster] getName]]
}

proc channel_sides_pins { inst } {
  set input ""
  set output ""
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      set input $iterm
    } elseif { [$iterm isOutputSignal] } {
      set output $iterm
    }
  }
  return [list $input $output]
}

# Whether a buffer's nets may be changed: signal nets, not dont-touch.
proc channel_sides_free { net } {
  return [expr { $net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch] }]
}

proc channel_sides_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc channel_sides { block } {
  set channels {}
  foreach hard [$block getBlockages] {
    if { [$hard isSoft] } {
      continue
    }
    set junction [$hard getBBox]
    foreach soft [$block getBlockages] {
      set box [$soft getBBox]
      if {
        [$soft isSoft] && [$box getDX] > [$box getDY]
        && [$box xMin] < [$junction xMin] && [$box xMax] > [$junction xMax]
        && [$box yMin] >= [$junction yMin] && [$box yMax] <= [$junction yMax]
      } {
        lappend channels [list $box $junction]
      }
    }
  }
  if { ![llength $channels] } {
    utl::error FLW 760 "channel sides: no channel meets a blocked channel"
  }

  set margin [expr { [$block getDbUnitsPerMicron] }]
  set moved 0
  set rewired 0
  set beside 0
  foreach channel $channels {
    lassign $channel box junction
    set west [$junction xMin]
    set east [$junction xMax]

    # CELLS IN THE CHANNEL
    set side [dict create]
    foreach inst [$block getInsts] {
      if { [$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] getType] ne "CORE" } {
        continue
      }
      set cell [$inst getBBox]
      set x [expr { ([$cell xMin] + [$cell xMax]) / 2 }]
      set y [expr { ([$cell yMin] + [$cell yMax]) / 2 }]
      if { $y < [$box yMin] || $y > [$box yMax] || $x < [$box xMin] || $x > [$box xMax] } {
        continue
      }
      dict set side [$inst getName] [expr { $x < $west ? "W" : ($x > $east ? "E" : "J") }]
    }

    dict for { name here } $side {
      set inst [$block findInst $name]
      if { $here eq "J" || ![channel_sides_is_buffer $inst] } {
        continue
      }
      lassign [channel_sides_pins $inst] input output
      if { $input eq "" || $output eq "" } {
        continue
      }
      set in_net [$input getNet]
      set out_net [$output getNet]
      if { ![channel_sides_free $in_net] || ![channel_sides_free $out_net] } {
        continue
      }

      # Loads in the channel on the other side, or loads off the channel
      set far [expr { $here eq "W" ? "E" : "W" }]
      set xs {}
      set far_loads 0
      set off_loads 0
      foreach load [$out_net getITerms] {
        if { $load eq $output } {
          continue
        }
        lassign [$load getAvgXY] found x y
        if { !$found } {
          set bbox [[$load getInst] getBBox]
          set x [expr { ([$bbox xMin] + [$bbox xMax]) / 2 }]
          set y [expr { ([$bbox yMin] + [$bbox yMax]) / 2 }]
        }
        lappend xs $x
        if { $y < [$box yMin] - $margin || $y > [$box yMax] + $margin } {
          incr off_loads
        } elseif { ($far eq "W" && $x < $west) || ($far eq "E" && $x > $east) } {
          incr far_loads
        }
      }
      if { ![llength $xs] || [llength [$out_net getBTerms]] } {
        continue
      }
      set driver [channel_sides_driver $in_net]
      set driver_side ""
      if { $driver ne "" && [dict exists $side [[$driver getInst] getName]] } {
        set driver_side [dict get $side [[$driver getInst] getName]]
      }

      if { $far_loads == [llength $xs] } {
        # The net that feeds the chain of channel buffers on this side
        set feed $in_net
        while { $driver_side eq $here && [channel_sides_is_buffer [$driver getInst]] } {
          set next [[lindex [channel_sides_pins [$driver getInst]] 0] getNet]
          if { ![channel_sides_free $next] } {
            break
          }
          set feed $next
          set driver [channel_sides_driver $feed]
          set driver_side ""
          if { $driver ne "" && [dict exists $side [[$driver getInst] getName]] } {
            set driver_side [dict get $side [[$driver getInst] getName]]
          }
        }
        if { $driver_side ne "" && $driver_side ne $far } {
          continue
        }
        if { $feed ne $in_net } {
          $input disconnect
          $input connect $feed
          incr rewired
        }
        set target [expr { round([tcl::mathop::+ {*}$xs] / [llength $xs]) }]
      } elseif { $off_loads == [llength $xs] && $driver_side eq $far } {
        # Beside its driver, so that its own net leaves the channel on the driver's side
        lassign [[$driver getInst] getLocation] target
        incr beside
      } else {
        continue
      }

      # On the other side
      set width [[$inst getMaster] getWidth]
      set x [expr { $target - $width / 2 }]
      if { $far eq "W" } {
        set x [expr { max([$box xMin], min($x, $west - $width)) }]
      } else {
        set x [expr { max($east, min($x, [$box xMax] - $width)) }]
      }
      lassign [$inst getLocation] old_x y
      $inst setLocation $x $y
      dict set side $name $far
      incr moved
    }
  }

  # Buffers left without a load
  set removed 0
  set again 1
  while { $again } {
    set again 0
    foreach inst [$block getInsts] {
      if { ![channel_sides_is_buffer $inst] || [$inst getPlacementStatus] ne "PLACED" } {
        continue
      }
      lassign [channel_sides_pins $inst] input output
      if { $output eq "" } {
        continue
      }
      set net [$output getNet]
      if {
        $net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch]
        && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]
      } {
        $input disconnect
        $output disconnect
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set again 1
      }
    }
  }
  utl::info FLW 761 "channel sides: $moved buffers moved across the junction, [expr { $moved - $beside }]\
    under their loads ($rewired of them fed from the net before their old chain) and $beside beside\
    their drivers; $removed buffers left without a load removed"
  return $moved
}
