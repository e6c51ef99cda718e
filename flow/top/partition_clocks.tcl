# PARTITION CLOCKS OF THE TOP
# The chains that feed the banks' clock pins, and the helpers of the top's clock steps. The
# SRAM clock procedures, which the bank uses too, are in flow/common/clock.tcl.

# PARTITION CLOCKS
# Each partition clock pin gets a chain of repeaters of its own, every
# spacing um along the spine and up the channels, so that no register net
# carries a partition's wire. Each chain starts beside a buffer of the ungated
# register tree near the spine, the one whose arrival, with the chain at the
# given rate in ps a micron, comes nearest to 20 ps below the top's mean register
# arrival less the partition's own latency, which leaves room for the
# estimate's error. A chain whose pin then measures more than 10 ps late is
# built again once, from a feed chosen with that chain's measured error. Delay
# buffers at the head of each chain then close the rest, from the measured
# arrivals at both corners, in up to three rounds.
proc build_partition_clocks {record latencies master_name spacing rate} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set file [open $record]
  set lines [split [string trim [read $file]] \n]
  close $file
  set master [[ord::get_db] findMaster $master_name]
  set port [$block findBTerm clk]
  set box [[lindex [$port getBPins] 0] getBBox]
  set row [$box yMin]

  set candidates [partition_clock_feeds $block]
  set target [expr {[mean_clock_arrival clk slow] - [dict get $latencies slow]}]
  utl::info FLW 740 [format "partition clock pins wanted at %.1f ps at SS" $target]

  set chains {}
  foreach line $lines {
    lassign $line name pin
    set label [string map {\\ "" [ _ ] _ / _} $name]
    set estimate [build_partition_chain $block $master $candidates $name $pin $label $row $spacing $rate $target]
    lappend chains [list $name $pin $label $estimate]
  }

  # Chains that came out late
  # Top run 19 fed bank 3 from a register net's pin 164 um from its driver,
  # and its pin came 117 ps after the estimate. Each chain's pin is measured
  # here; one more than 10 ps after the target is built again from a feed
  # chosen with the target less that chain's own error.
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set rebuilt {}
  foreach chain $chains {
    lassign $chain name pin label estimate
    set arrival [partition_pin_arrival "$name/$pin" slow]
    set error [expr {$arrival - $estimate}]
    utl::info FLW 749 [format "%s: pin %.1f ps at SS, %+.1f ps from its estimate" $name $arrival $error]
    if {$arrival > $target + 10.0} {
      remove_partition_chain $block $label
      set estimate [build_partition_chain $block $master $candidates $name $pin $label $row $spacing $rate \
        [expr {$target - $error}]]
      set chain [list $name $pin $label $estimate]
    }
    lappend rebuilt $chain
  }
  set chains $rebuilt

  # Delay at the head of each chain
  # Each round measures how far each partition's registers would stand from
  # the top's mean at both corners, and aims at the average of the two.
  set step 0.0
  for {set round 0} {$round < 4} {incr round} {
    set means [top_clock_means]
    set added 0
    foreach chain $chains {
      lassign $chain name pin label
      set offsets {}
      foreach corner {slow fast} {
        set arrival [partition_pin_arrival "$name/$pin" $corner]
        lappend offsets [expr {$arrival + [dict get $latencies $corner] - [dict get $means $corner]}]
      }
      set shortfall [expr {-([lindex $offsets 0] + [lindex $offsets 1]) / 2.0}]
      utl::info FLW 746 [format "round %d: %s registers %+.1f ps (slow) and %+.1f ps (fast) from the top's" \
        $round $name {*}$offsets]
      if {$round == 3} continue
      set first [$block findInst "${label}_clk_repeater_0"]
      set probe 0
      if {$step == 0.0} {
        set step [delay_step $block $master $first]
        set probe 1
        utl::info FLW 747 [format "delay buffers of %.1f ps" $step]
      }
      set count [expr {int(round($shortfall / $step)) - $probe}]
      for {set k 0} {$k < $count} {incr k} {
        insert_clock_delay $block $master $first "${label}_clk_delay_${round}_$k" {*}[$first getLocation]
        incr added
      }
    }
    if {!$added && $round > 0} break
  }
  return $chains
}

# One partition clock pin's chain of repeaters, from the feed that
# partition_chain_feed picks for the given target. Returns the estimate at
# the pin.
proc build_partition_chain {block master candidates name pin label row spacing rate target} {
  set dbu [$block getDbUnitsPerMicron]
  set inst [$block findInst $name]
  lassign [[$inst findITerm $pin] getAvgXY] found x y
  lassign [outside_point $inst $x $y $dbu] ex ey
  lassign [partition_chain_feed $block $candidates $ex $ey $row [expr {50 * $dbu}] $rate $target] \
    feed fx fy arrival estimate
  utl::info FLW 748 [format "%s fed from %s at (%.1f, %.1f) um, %.1f ps there, about %.1f ps at its pin" \
    $name [$feed getName] [expr {$fx / double($dbu)}] [expr {$fy / double($dbu)}] $arrival $estimate]
  set net $feed
  set index 0
  # The first repeater stands beside the feed's driver, so that the register
  # net takes no wire of the chain.
  set points [repeater_points [clock_route $block $fx $fy $ex $ey] [expr {$spacing * $dbu}]]
  foreach point [linsert $points 0 [list $fx $fy]] {
    set next [odb::dbNet_create $block "${label}_clk_$index"]
    $next setSigType CLOCK
    clock_buffer $block $master "${label}_clk_repeater_$index" $net $next {*}$point
    set net $next
    incr index
  }
  [$inst findITerm $pin] connect $net
  return $estimate
}

# Remove a chain that build_partition_chain made, before any delay buffer.
proc remove_partition_chain {block label} {
  foreach inst [$block getInsts] {
    if {[string match "${label}_clk_repeater_*" [$inst getName]]} {
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
    }
  }
  foreach net [$block getNets] {
    if {[regexp "^${label}_clk_\\d+\$" [$net getName]]} {
      odb::dbNet_destroy $net
    }
  }
}

# The top's mean register arrival of clk at SS and FF, in ps, on fresh
# placement parasitics.
proc top_clock_means {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set means {}
  foreach corner {slow fast} {
    dict set means $corner [mean_clock_arrival clk $corner]
  }
  return $means
}

# The net of a buffer of the ungated register tree, within reach of the
# spine's row, from which a chain to (x, y) arrives nearest to 20 ps below the
# target. The chain starts at the buffer's place, where its output has the
# arrival that the timer gives: a far pin of a register net comes later, with
# a slow edge (top run 19, bank 3: 45 ps of wire to the pin and 54 ps through
# the first repeater). Returns the net, the place, the arrival there and the
# estimate at the end of the chain.
proc partition_chain_feed {block candidates x y row reach rate target} {
  set dbu [$block getDbUnitsPerMicron]
  set best {}
  set fallback {}
  foreach candidate $candidates {
    lassign $candidate driver net arrival
    lassign [$driver getLocation] px py
    if {abs($py - $row) > $reach} continue
    set length [route_length [clock_route $block $px $py $x $y]]
    set estimate [expr {$arrival + $rate * $length / $dbu}]
    set entry [list $net $px $py $arrival $estimate]
    if {$estimate <= $target - 20.0 && (![llength $best] || $estimate > [lindex $best 4])} {
      set best $entry
    }
    if {![llength $fallback] || $estimate < [lindex $fallback 4]} {
      set fallback $entry
    }
  }
  return [expr {[llength $best] ? $best : $fallback}]
}

# A placed, dont-touch clock buffer from one net to another.
proc clock_buffer {block master name input output x y} {
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  return $buffer
}

# A new buffer ahead of the given one, at the given place.
proc insert_clock_delay {block master buffer name x y} {
  set input [$buffer findITerm A]
  set net [$input getNet]
  set between [odb::dbNet_create $block "${name}_net"]
  $between setSigType CLOCK
  $buffer setDoNotTouch 0
  $input disconnect
  $input connect $between
  $buffer setDoNotTouch 1
  clock_buffer $block $master $name $net $between $x $y
}

# The delay that one more buffer ahead of a chain's head adds, measured at
# the head's output. The probe stays as the chain's first delay buffer.
proc delay_step {block master head} {
  set output [[$head findITerm Y] getNet]
  set before [partition_net_arrival $output]
  insert_clock_delay $block $master $head "[$head getName]_probe" {*}[$head getLocation]
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set after [partition_net_arrival $output]
  return [expr {max($after - $before, 5.0)}]
}

proc partition_net_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      return [partition_pin_arrival "[$inst getName]/Y" slow]
    }
  }
}

# Corner points of a path from the port to a pin that crosses no macro:
# along the port's row to a channel clear of macros up to the pin's height,
# up that channel, and across to the pin.
proc clock_route {block px py ex ey} {
  set low [expr {min($py, $ey)}]
  set high [expr {max($py, $ey)}]
  set blocked {}
  foreach box [macro_boxes $block] {
    lassign $box left bottom right top
    if {$top > $low && $bottom < $high} {
      lappend blocked [list $left $right]
    }
  }
  set channel $ex
  foreach span $blocked {
    lassign $span left right
    if {$ex > $left && $ex < $right} {
      set channel [clear_column $blocked $ex]
      break
    }
  }
  return [list [list $px $py] [list $channel $py] [list $channel $ey] [list $ex $ey]]
}

# Outlines of the block's macros, found once a session.
proc macro_boxes {block} {
  if {![info exists ::macro_boxes]} {
    set ::macro_boxes {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $::macro_boxes
}

# The middle of the gap between macros nearest to x.
proc clear_column {blocked x} {
  set spans [lsort -integer -index 0 $blocked]
  set best ""
  for {set k 0} {$k < [llength $spans] - 1} {incr k} {
    set left [lindex $spans $k 1]
    set right [lindex $spans [expr {$k + 1}] 0]
    if {$right <= $left} continue
    set middle [expr {($left + $right) / 2}]
    if {$best eq "" || abs($middle - $x) < abs($best - $x)} {
      set best $middle
    }
  }
  return [expr {$best eq "" ? $x : $best}]
}

# Points every spacing along a path of corner points, and its end.
proc repeater_points {points spacing} {
  set found {}
  set travelled 0
  for {set k 0} {$k < [llength $points] - 1} {incr k} {
    lassign [lindex $points $k] x0 y0
    lassign [lindex $points [expr {$k + 1}]] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set along [expr {$spacing - $travelled}]
    while {$along < $length} {
      set fraction [expr {double($along) / $length}]
      lappend found [list [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
      set along [expr {$along + $spacing}]
    }
    set travelled [expr {$length - ($along - $spacing)}]
  }
  lappend found [lindex $points end]
  return $found
}

# Arrival of the clk rise at a pin, in ps, midway between early and late.
proc partition_pin_arrival {name corner} {
  set times [::clock_arrival::at_vertex [lindex [[sta::find_pin $name] vertices] 0] rise]
  return [expr {[dict get $times clk $corner] * 1e12}]
}

# A point two microns outside the macro edge nearest to the given one.
proc outside_point {inst x y dbu} {
  set box [$inst getBBox]
  set margin [expr {2 * $dbu}]
  set edges [list \
    [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $margin}] $y] \
    [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $margin}] $y] \
    [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $margin}]] \
    [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $margin}]]]
  return [lrange [lindex [lsort -integer -index 0 $edges] 0] 1 2]
}

# Midway between the rising min and max clock tree paths of a partition's
# Liberty view, in the library's time unit.
proc liberty_clock_latency {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set found {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern [string map [list KIND $kind] {timing_type : KIND;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
    if {![regexp $pattern $text -> value]} {
      utl::error FLW 743 "no $kind in $path"
    }
    lappend found $value
  }
  return [expr {([lindex $found 0] + [lindex $found 1]) / 2.0}]
}

# Arrival at each partition clock pin against the top's mean, at each corner.
proc report_partition_clocks {attached latencies} {
  sta::worst_slack_cmd max
  foreach corner {slow fast} {
    set latency_ps [dict get $latencies $corner]
    set top_mean [mean_clock_arrival clk $corner]
    foreach entry $attached {
      lassign $entry name pin
      set arrival [partition_pin_arrival "$name/$pin" $corner]
      utl::info FLW 742 [format "%s %s: pin %.1f ps, registers about %.1f ps against the top's %.1f" \
        $corner $name $arrival [expr {$arrival + $latency_ps}] $top_mean]
    }
  }
}

# Manhattan length of a path of corner points.
proc route_length {points} {
  set length 0
  for {set k 0} {$k < [llength $points] - 1} {incr k} {
    lassign [lindex $points $k] x0 y0
    lassign [lindex $points [expr {$k + 1}]] x1 y1
    incr length [expr {int(abs($x1 - $x0) + abs($y1 - $y0))}]
  }
  return $length
}

# Buffers of the ungated tree below the clk port, with their output net and
# the net's arrival at the slow corner in ps, midway between early and late.
# The walk stops at clock gates, so no partition takes a gated clock.
proc partition_clock_feeds {block} {
  sta::worst_slack_cmd max
  set candidates {}
  set nets [list [[$block findBTerm clk] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} continue
      lappend nets $output
      set pin [sta::find_pin "[$inst getName]/Y"]
      set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      if {![dict exists $times clk slow]} {
        utl::warn FLW 744 "no clk arrival at [$inst getName]/Y"
        continue
      }
      lappend candidates [list $inst $output [expr {[dict get $times clk slow] * 1e12}]]
    }
  }
  return $candidates
}
