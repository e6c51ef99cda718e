# PORT REGISTER CLOCKS
# Port budgets count from the mean register arrival, and the registers on port
# paths must stand close to it at every corner. The tree builder balances a
# clock gate's own pin with the registers, so the registers behind a gate can
# arrive well away from the mean. A gate whose port registers arrive early
# gets delay buffers ahead of its clock pin, from the measured arrivals at both
# corners, in up to three rounds. Late gates and ungated port registers are
# only reported.
# It uses clock_buffer and top_clock_means from partition_clocks.tcl.
proc balance_port_gates {master_name ports limit} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set gates [port_register_gates $block $ports]
  set step 15.0
  set inserted {}
  for {set round 0} {$round < 4} {incr round} {
    set means [top_clock_means]
    set added 0
    dict for {gate registers} $gates {
      set offsets {}
      foreach corner {slow fast} {
        set sum 0.0
        foreach pin $registers {
          set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
          set sum [expr {$sum + [dict get $times clk $corner] * 1e12}]
        }
        lappend offsets [expr {$sum / [llength $registers] - [dict get $means $corner]}]
      }
      set offset [expr {([lindex $offsets 0] + [lindex $offsets 1]) / 2.0}]
      if {$round > 0 && [dict exists $inserted $gate]} {
        lassign [dict get $inserted $gate] count before
        if {$count > 0 && $offset > $before} {
          set step [expr {max(5.0, ($offset - $before) / $count)}]
        }
      }
      utl::info FLW 750 [format "round %d: %s, %d port registers, %+.1f ps (slow) and %+.1f ps (fast) from the mean" \
        $round $gate [llength $registers] {*}$offsets]
      if {$round == 3 || $gate eq "ungated" || $offset >= -$limit} continue
      set count [expr {int(round(-$offset / $step))}]
      if {$count < 1} continue
      set inst [$block findInst $gate]
      set label [string map {\\ "" [ _ ] _ / _ . _} $gate]
      for {set k 0} {$k < $count} {incr k} {
        insert_pin_delay $block $master [$inst findITerm CLK] "${label}_port_delay_${round}_$k"
      }
      dict set inserted $gate [list $count $offset]
      incr added $count
    }
    if {!$added} break
  }
}

# Registers on paths from or to the given ports, grouped by the clock gate
# that their clock comes through ("ungated" for the free tree).
proc port_register_gates {block ports} {
  set registers {}
  set inputs [get_ports -quiet $ports -filter "direction == input"]
  set outputs [get_ports -quiet $ports -filter "direction == output"]
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    dict set registers [[get_property $path endpoint] instance] 1
  }
  foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    dict set registers [[get_property $path startpoint] instance] 1
  }
  set gates {}
  foreach register [dict keys $registers] {
    set clock [$register find_pin CLK]
    if {$clock eq "NULL" || $clock eq ""} continue
    dict lappend gates [clock_gate_of $block [sta::sta_to_db_inst $register]] $clock
  }
  return $gates
}

# The clock gate that drives a register's clock through buffers and inverters.
proc clock_gate_of {block inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ungated
    }
    set name [[$driver getMaster] getName]
    if {[string match ICG* $name]} {
      return [$driver getName]
    }
    if {![regexp {^(BUF|INV)} $name]} {
      return ungated
    }
    set net [[$driver findITerm A] getNet]
  }
  return ungated
}

# A delay buffer ahead of one input pin, beside its instance.
proc insert_pin_delay {block master iterm name} {
  set inst [$iterm getInst]
  set net [$iterm getNet]
  set between [odb::dbNet_create $block "${name}_net"]
  $between setSigType CLOCK
  $iterm disconnect
  $iterm connect $between
  clock_buffer $block $master $name $net $between {*}[$inst getLocation]
}
