# POST-ROUTE ECO, VT ROUND
# The last ECO round changes only the threshold voltage of cells on the paths
# that its extraction leaves under the setup margin. An ASAP7 cell and its
# faster-Vt twin have the same size, pins and obstructions on every routing
# layer (the LEFs differ only in the implant layer), so the wires stay as the
# router left them, the extraction after the round sees the same wires, and the
# round needs no routing. A swap stands only if it improves its endpoint's setup
# and keeps the worst hold at FF and SS over the hold margin (or where it was,
# if lower), the worst setup where it was, and the slew and capacitance
# violations at their count.
source $::env(SCRIPTS_DIR)/load.tcl

set start [clock seconds]
set source_spef $::env(RESULTS_DIR)/$::env(ECO_SPEF)
set eco $::env(RESULTS_DIR)/$::env(ECO_RESULT)
set report_stem $::env(REPORTS_DIR)/$::env(ECO_RESULT)
set setup_margin $::env(ECO_VT_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)

proc minutes { } {
  global start
  return [format %.1f [expr { ([clock seconds] - $start) / 60.0 }]]
}

# Every connected driver must carry extracted parasitics; only outputs without
# loads (dummy clock loads and unread SRAM bits) may have none.
proc annotate { spef } {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  with_output_to_variable report { report_parasitic_annotation -report_unannotated }
  if {
    ![regexp {Found (\d+) unannotated drivers} $report -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]
  } {
    error "ECO VT: report_parasitic_annotation gave no count"
  }
  if { $partial != 0 } {
    error "ECO VT: $partial partly annotated drivers in $spef"
  }
  set floating 0
  set listed 0
  foreach line [split $report "\n"] {
    if { [regexp {^Found \d+ (partially )?unannotated} $line -> partly] } {
      set listed [expr { $partly eq "" }]
      continue
    }
    set name [string trim $line]
    if { !$listed || $name eq "" || [string match "  *" $line] } {
      continue
    }
    set pin [get_pins -quiet $name]
    if { [llength $pin] != 1 } {
      error "ECO VT: unannotated driver $name is not a pin"
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if { $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 } {
      error "ECO VT: no parasitics on the connected driver $name"
    }
    incr floating
  }
  if { $floating != $unannotated } {
    error "ECO VT: read $floating of $unannotated unannotated drivers"
  }
  puts "ECO VT: every connected driver annotated from $spef ($floating outputs without loads)"
}

proc figures { label } {
  global report_stem
  set file ${report_stem}_$label.rpt
  report_checks -path_delay max -scenes slow -group_path_count 10 -format end > $file
  report_checks -path_delay min -scenes fast -group_path_count 10 -format end >> $file
  report_checks -path_delay max -scenes slow -fields {slew cap fanout} >> $file
  report_checks -path_delay min -scenes fast -fields {slew cap fanout} >> $file
  report_check_types -max_slew -max_capacitance -violators >> $file
  set result [dict create \
    setup_wns [sta::worst_slack -scene slow -max] \
    setup_tns [sta::total_negative_slack -scene slow -max] \
    hold_wns [sta::worst_slack -scene fast -min] \
    hold_wns_slow [sta::worst_slack -scene slow -min] \
    slew [sta::max_slew_violation_count] \
    cap [sta::max_capacitance_violation_count]]
  puts "ECO VT $label: $result"
  return $result
}

# The next faster Vt of a master (R to L to SL), or "" if there is none that
# the flow may use.
proc faster_master { master } {
  if { ![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> base vt] } {
    return ""
  }
  set faster $base[dict get {R L L SL} $vt]
  foreach pattern $::env(DONT_USE_CELLS) {
    if { [string match $pattern $faster] } {
      return ""
    }
  }
  if { [get_lib_cells -quiet */$faster] eq "" } {
    return ""
  }
  return $faster
}

proc state { end } {
  return [dict create \
    end [get_property $end slack_max] \
    setup [sta::worst_slack -scene slow -max] \
    fast [sta::worst_slack -scene fast -min] \
    slow [sta::worst_slack -scene slow -min] \
    slew [sta::max_slew_violation_count] \
    cap [sta::max_capacitance_violation_count]]
}

# Standard cells with a faster Vt whose outputs lie on the worst path to an
# endpoint. Clock gates are left alone, since they are part of the tree.
proc path_cells { end } {
  set cells {}
  set path_end [lindex [find_timing_paths -to $end -path_delay max -scenes slow \
    -group_path_count 1 -endpoint_path_count 1] 0]
  foreach pin [[$path_end path] pins] {
    if { [get_property $pin direction] ne "output" || [get_cells -quiet -of_objects $pin] eq "" } {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if { ![string match ICG* $master] && [faster_master $master] ne "" } {
      lappend cells [get_full_name $cell]
    }
  }
  return [lsort -unique $cells]
}

load_design $::env(ECO_SOURCE).odb $::env(ECO_SOURCE_SDC).sdc
set_propagated_clock [all_clocks]
annotate $source_spef
set before [figures before]
puts "ECO VT: source read at [minutes] min"

# CLOCK SLEW
# The SDC holds every pin of the clock network to 60 ps at every corner. The
# tree stage splits nets to 42 ps on placement's estimate, but a routed net
# can read half as much again. A buffer whose clock net's loads read over
# ECO_VT_CLOCK_SLEW on this extraction takes its faster-Vt twin, which drives
# the same wires harder. Its subtree's clock then arrives a few picoseconds
# earlier; the figures after the step show what that cost, and the swaps on
# data paths below start from there.
source [file join [file dirname [info script]] ../common/clock.tcl]
set clock_swaps {}
foreach entry [clock_network_nets] {
  lassign $entry driver loads
  set slew [clock_net_slew $loads]
  if { $slew <= $::env(ECO_VT_CLOCK_SLEW) } {
    continue
  }
  set cell [get_cells -of_objects $driver]
  set master [get_property $cell ref_name]
  set faster [faster_master $master]
  if { [string match ICG* $master] || $faster eq "" } {
    puts [format "ECO VT: clock net of %s (%s) at %.1f ps has no faster twin" \
      [get_full_name $cell] $master $slew]
    continue
  }
  replace_cell $cell [lindex [get_lib_cells */$faster] 0]
  set now [clock_net_slew $loads]
  lappend clock_swaps [list [get_full_name $cell] $master $faster $slew $now]
  puts [format "ECO VT: clock %-40s %s -> %s, loads %.1f -> %.1f ps" \
    [get_full_name $cell] $master $faster $slew $now]
}
set clocked [figures clock]
puts "ECO VT: [llength $clock_swaps] clock buffers swapped ([minutes] min)"

# DATA SLEW
# The fix round's repair can leave a few pins over the 320 ps limit on its
# own new wires (bank run 23: 3 pins up to 337 ps behind one driver). The
# driver of each such net takes its faster-Vt twin while that lowers the
# count of slew violations and keeps the worst hold at FF and SS over the
# floors below.
proc slew_violators { } {
  with_output_to_variable report { report_check_types -max_slew -violators }
  set pins {}
  foreach line [split $report "\n"] {
    if { [regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} [string trim $line] -> pin] } {
      lappend pins $pin
    }
  }
  if { [llength $pins] != [sta::max_slew_violation_count] } {
    error "ECO VT: read [llength $pins] of [sta::max_slew_violation_count] slew violations"
  }
  return $pins
}
set slew_swaps {}
set tried {}
while { [sta::max_slew_violation_count] > 0 } {
  set swapped 0
  foreach name [slew_violators] {
    set pin [get_pins $name]
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if { [llength $driver] != 1 } {
      continue
    }
    set cell [get_cells -of_objects $driver]
    set cell_name [get_full_name $cell]
    set master [get_property $cell ref_name]
    set faster [faster_master $master]
    if { [dict exists $tried $cell_name] || $faster eq "" || [string match ICG* $master] } {
      continue
    }
    dict set tried $cell_name 1
    set now [state $pin]
    replace_cell $cell [lindex [get_lib_cells */$faster] 0]
    set trial [state $pin]
    if {
      [dict get $trial slew] < [dict get $now slew]
      && [dict get $trial fast] >= min($hold_margin, [dict get $now fast])
      && [dict get $trial slow] >= min($hold_margin, [dict get $now slow])
    } {
      lappend slew_swaps [list $cell_name $master $faster]
      puts [format "ECO VT: slew %-40s %s -> %s, %d -> %d violations" $cell_name $master $faster \
        [dict get $now slew] [dict get $trial slew]]
      incr swapped
      break
    }
    replace_cell $cell [lindex [get_lib_cells */$master] 0]
  }
  if { !$swapped } {
    break
  }
}
puts "ECO VT: [llength $slew_swaps] drivers swapped for slew,\
  [sta::max_slew_violation_count] violations left ([minutes] min)"

set floor_fast [expr { min($hold_margin, [dict get $before hold_wns]) }]
set floor_slow [expr { min($hold_margin, [dict get $before hold_wns_slow]) }]
set swaps {}
set short 0
set ends {}
foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max $setup_margin] {
  lappend ends [get_full_name [$path_end pin]]
}
foreach name $ends {
  set end [get_pins $name]
  set first [get_property $end slack_max]
  while { [get_property $end slack_max] < $setup_margin } {
    set now [state $end]
    set best ""
    set best_gain 0.05
    foreach cell_name [path_cells $end] {
      set cell [get_cells $cell_name]
      set master [get_property $cell ref_name]
      replace_cell $cell [lindex [get_lib_cells */[faster_master $master]] 0]
      set trial [state $end]
      replace_cell $cell [lindex [get_lib_cells */$master] 0]
      set gain [expr { [dict get $trial end] - [dict get $now end] }]
      if {
        $gain > $best_gain
        && [dict get $trial fast] >= min($floor_fast, [dict get $now fast])
        && [dict get $trial slow] >= min($floor_slow, [dict get $now slow])
        && [dict get $trial setup] >= [dict get $now setup]
        && [dict get $trial slew] <= [dict get $now slew]
        && [dict get $trial cap] <= [dict get $now cap]
      } {
        set best $cell_name
        set best_gain $gain
      }
    }
    if { $best eq "" } {
      incr short
      break
    }
    set cell [get_cells $best]
    set master [get_property $cell ref_name]
    set faster [faster_master $master]
    replace_cell $cell [lindex [get_lib_cells */$faster] 0]
    lappend swaps [list $name $best $master $faster $best_gain]
    puts [format "ECO VT: %-44s %-40s %s -> %s, %+.2f ps" $name $best $master $faster $best_gain]
  }
  puts [format "ECO VT: %-44s setup %7.2f -> %7.2f ps" $name $first [get_property $end slack_max]]
}
puts "ECO VT: [llength $swaps] swaps on [llength $ends] endpoints under $setup_margin ps;\
  $short stay under it ([minutes] min)"
set repaired [figures repaired]

# The database is written before the extraction, which rewrites every signal
# wire in memory.
write_db $eco.odb
write_sdc -no_timestamp $eco.sdc
set stream [open ${eco}_swaps.txt w]
foreach swap $clock_swaps {
  puts $stream [list clock {*}$swap]
}
foreach swap $slew_swaps {
  puts $stream [list slew {*}$swap]
}
foreach swap $swaps {
  puts $stream $swap
}
close $stream

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef ${eco}_after.spef
file delete $::env(DESIGN_NAME).totCap
annotate ${eco}_after.spef
set after [figures after]

puts ""
puts [format "%-24s %10s %10s %10s" "rcc_bank ECO VT" "before" "swapped" "after"]
foreach {key name} {setup_wns "setup WNS, slow (ps)" setup_tns "setup TNS, slow (ps)" \
  hold_wns "hold WNS, fast (ps)" hold_wns_slow "hold WNS, slow (ps)" \
  slew "max slew violations" cap "max cap violations"} {
  set row [list $name]
  foreach result [list $before $repaired $after] {
    set value [dict get $result $key]
    lappend row [expr { [string is integer -strict $value] ? $value : [format %.1f $value] }]
  }
  puts [format "%-24s %10s %10s %10s" {*}$row]
}
puts [format "%-24s %10s" "clock Vt swaps" [llength $clock_swaps]]
puts [format "%-24s %10s" "slew Vt swaps" [llength $slew_swaps]]
puts [format "%-24s %10s" "Vt swaps" [llength $swaps]]
puts [format "%-24s %10s" "minutes" [minutes]]
