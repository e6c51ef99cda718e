source $::env(SCRIPTS_DIR)/load.tcl

set start [clock seconds]
set eco $::env(RESULTS_DIR)/$::env(ECO_RESULT)
set report_stem $::env(REPORTS_DIR)/$::env(ECO_RESULT)
set summary_file ${eco}_summary.txt
set step_times {}

proc step_done { name } {
  global start step_times
  set now [clock seconds]
  lappend step_times $name $now
  puts [format "ECO: %s done at %.1f min" $name [expr { ($now - $start) / 60.0 }]]
}

proc extract { spef } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  file delete $::env(DESIGN_NAME).totCap
}

# Every driver must carry extracted parasitics, except outputs without loads
# (dummy clock loads and unread SRAM bits), which have no wire to extract.
# Only the nets that the ECO estimates itself (merged by cuts, or made or
# split by its edits) may be partly or not annotated, before they are
# estimated.
proc annotate { spef { merged {} } } {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }

  with_output_to_variable report { report_parasitic_annotation -report_unannotated }
  puts $report
  if {
    ![regexp {Found (\d+) unannotated drivers} $report -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]
  } {
    error "ECO: report_parasitic_annotation gave no count"
  }
  set floating 0
  set missing {}
  set estimated {}
  set partial_pins {}
  set section ""
  foreach line [split $report "\n"] {
    if { [regexp {^Found \d+ (partially )?unannotated} $line -> partly] } {
      set section [expr { $partly eq "" ? "none" : "partial" }]
      continue
    }
    set pin [string trim $line]
    if { $pin eq "" || $section eq "" || [string match "  *" $line] } {
      continue
    }
    if { $section eq "partial" } {
      lappend partial_pins $pin
      continue
    }
    set net [driver_net $pin]
    if { $net eq "" } {
      lappend missing $pin
      continue
    }
    if { $net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
      incr floating
    } elseif { [$net getName] in $merged } {
      lappend estimated $pin
    } else {
      lappend missing $pin
    }
  }
  set counted [expr { $floating + [llength $missing] + [llength $estimated] }]
  if { $counted != $unannotated || [llength $partial_pins] != $partial } {
    error "ECO: read $counted of $unannotated unannotated and\
      [llength $partial_pins] of $partial partly annotated drivers"
  }
  if { [llength $missing] } {
    error "ECO: no parasitics on [llength $missing] connected drivers: [lrange $missing 0 9]"
  }
  foreach pin $partial_pins {
    set net [driver_net $pin]
    if { $net eq "" || [$net getName] ni $merged } {
      error "ECO: partial parasitics on $pin, whose net no cut merged"
    }
  }
  puts "ECO: every connected driver annotated from $spef ($floating outputs without loads,\
    [llength $partial_pins] estimated nets partly, [llength $estimated] not)"
}

# replace_cell outside a repair leaves nets marked for estimation, and the
# next repair then stops with EST-0104. A full estimate clears the marks, the
# extracted parasitics are read again, and the nets in merged (made by edits
# or merged by cuts) are estimated from placement once more.
proc read_parasitics_again { spef merged } {
  estimate_parasitics -placement
  est::set_parasitics_src detailed_routing
  annotate $spef $merged
  foreach name $merged {
    est::estimate_parasitic_net [get_nets $name]
  }
}

# The database net of a driver named by the parasitics report: a pin, or an
# input port. Empty if the name is neither.
proc driver_net { name } {
  set pin [get_pins -quiet $name]
  if { [llength $pin] == 1 } {
    return [[sta::sta_to_db_pin $pin] getNet]
  }
  set port [get_ports -quiet $name]
  if { [llength $port] == 1 } {
    return [[sta::sta_to_db_port $port] getNet]
  }
  return ""
}

proc figures { label } {
  global report_stem
  set file ${report_stem}_$label.rpt
  report_checks -path_delay max -scenes slow -group_path_count 5 -format end > $file
  report_checks -path_delay min -scenes fast -group_path_count 5 -format end >> $file
  report_checks -path_delay max -scenes slow -fields {slew cap fanout} >> $file
  report_checks -path_delay min -scenes fast -fields {slew cap fanout} >> $file
  report_check_types -max_slew -max_capacitance -violators >> $file

  # sta::max_fanout_violation_count crashed on run 11, whose SDC sets no
  # fanout limit.
  set result [dict create \
    setup_wns [sta::worst_slack -scene slow -max] \
    setup_tns [sta::total_negative_slack -scene slow -max] \
    hold_wns [sta::worst_slack -scene fast -min] \
    hold_wns_slow [sta::worst_slack -scene slow -min] \
    slew [sta::max_slew_violation_count] \
    cap [sta::max_capacitance_violation_count]]
  puts "ECO $label: $result"
  return $result
}

proc cell_state { inst } {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc cell_states { } {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [cell_state $inst]
  }
  return $states
}

proc net_pins { } {
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

proc sta_pin { name } {
  set pin [get_pins -quiet $name]
  if { $pin eq "" } {
    set pin [get_ports $name]
  }
  return $pin
}

# The smaller rise or fall change counts for max and the larger for min.
proc arrival_change { from to side } {
  set changes {}
  foreach edge {rise fall} {
    lappend changes [expr { [get_property [sta_pin $to] arrival_${side}_$edge] \
      - [get_property [sta_pin $from] arrival_${side}_$edge] }]
  }
  lassign $changes rise fall
  return [expr { $side eq "max" ? min($rise, $fall) : max($rise, $fall) }]
}

# Pin names of the worst path to each endpoint under the margin at SS. Path
# objects go stale at the next timing query, so only names are kept.
proc setup_paths { margin } {
  set paths {}
  foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $margin] {
    set names {}
    foreach pin [[$path_end path] pins] {
      lappend names [get_full_name $pin]
    }
    lappend paths [lreverse $names]
  }
  return $paths
}

# Hold slack of every endpoint under 100 ps. No -from, -through or -to here,
# because remove_buffers refuses any buffer that such a filter named (RSZ-0097).
proc hold_slacks { scene } {
  set slacks [dict create]
  foreach path_end [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 100] {
    dict set slacks [get_full_name [$path_end pin]] [sta::time_sta_ui [$path_end slack]]
  }
  return $slacks
}

proc single_load { pin } {
  set net [[sta::sta_to_db_pin [sta_pin $pin]] getNet]
  return [expr { [llength [$net getITerms]] + [llength [$net getBTerms]] == 2 }]
}

# HOLD CHAINS
# Hold repair after the tree puts a buffer at every driver of a port path in
# each pass, and left many of those paths tens of ps over their hold at FF. On
# each path under the setup margin, one hold buffer a round is cut, the one
# that saves most at SS, if the hold left at FF and SS stays over the chain
# margin. Only buffers from which the path runs on through single loads are
# cut, so that no other endpoint loses hold. The loss at SS is the gain read
# at SS with the early derate in place of the late one. On the bank's
# placement a cut took up to 1.4 times the loss read from the arrivals, so
# both losses are weighed 1.5 times.
proc hold_chain_round { setup_margin hold_margin refused } {
  set paths [setup_paths $setup_margin]
  set fast_slacks [hold_slacks fast]
  set slow_slacks [hold_slacks slow]

  set cuts [dict create]
  foreach names $paths {
    set end [lindex $names end]
    set setup [get_property [sta_pin $end] slack_max]
    set fast_hold 100.0
    set slow_hold 100.0
    if { [dict exists $fast_slacks $end] } {
      set fast_hold [dict get $fast_slacks $end]
    }
    if { [dict exists $slow_slacks $end] } {
      set slow_hold [dict get $slow_slacks $end]
    }

    set candidates {}
    set single 1
    for { set i [expr { [llength $names] - 3 }] } { $i >= 0 } { incr i -1 } {
      lassign [lrange $names $i [expr { $i + 2 }]] input output load
      if { [get_property [sta_pin $output] direction] eq "output" && ![single_load $output] } {
        set single 0
      }
      if {
        !$single
        || ![regexp {^(.*/)?(hold\d+)/A$} $input -> scope name]
        || $output ne "$scope$name/Y"
        || [dict exists $refused $scope$name]
        || ![get_property [get_lib_cells -of_objects [get_cells $scope$name]] is_buffer]
      } {
        continue
      }
      lappend candidates [list $scope$name [arrival_change $input $load max] \
        [arrival_change $input $load min] $load]
    }

    set cut "none"
    foreach candidate [lsort -real -decreasing -index 1 $candidates] {
      lassign $candidate inst gain loss load
      set fast_loss [expr { 1.5 * $loss }]
      set slow_loss [expr { 1.5 * 0.95 / 1.05 * $gain }]
      if {
        [dict exists $cuts $inst]
        || ($fast_hold - $fast_loss >= $hold_margin && $slow_hold - $slow_loss >= $hold_margin)
      } {
        set cut [format "%s (%+.1f, %+.1f FF, %+.1f SS)" $inst $gain -$fast_loss -$slow_loss]
        dict set cuts $inst $load
        break
      }
    }
    puts [format "ECO: %-44s setup %7.1f hold %6.1f FF %6.1f SS, %d hold buffers, cut %s" \
      $end $setup $fast_hold $slow_hold [llength $candidates] $cut]
  }
  puts "ECO: [dict size $cuts] hold buffers to cut on [llength $paths] paths under $setup_margin ps"
  return $cuts
}

# remove_buffers with no instance strips every buffer, the clock tree too.
# Each merged net is estimated from placement at once, so that the next round
# times it with its whole wire. The cut buffers are returned with a load pin
# of their merged nets.
proc cut_hold_chains { setup_margin hold_margin } {
  set block [ord::get_db_block]
  set removed [dict create]
  set refused [dict create]
  while { [dict size [set cuts [hold_chain_round $setup_margin $hold_margin $refused]]] } {
    remove_buffers {*}[get_cells [dict keys $cuts]]
    dict for {name load} $cuts {
      if { [$block findInst $name] ne "NULL" } {
        dict set refused $name 1
      } else {
        dict set removed $name $load
        est::estimate_parasitic_net [get_nets -of_objects [sta_pin $load]]
      }
    }
  }
  puts "ECO: [dict size $removed] hold buffers cut, [dict size $refused] refused by remove_buffers"
  return $removed
}

# VT SWAPS
# On paths under the setup margin, the buffers between the endpoint and the
# nearest net with several loads move to a faster Vt (R, L, SL) one step at a
# time. A swap is undone if the endpoint's hold falls under the chain margin
# or its setup does not improve.
proc faster_vt { master } {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if { [string match *$from $master] } {
      set faster [string range $master 0 end-[string length $from]]$to
      if { [get_lib_cells -quiet */$faster] ne "" } {
        return $faster
      }
    }
  }
  return ""
}

proc swap_chain_vt { setup_margin hold_margin } {
  set paths [setup_paths $setup_margin]

  set swaps 0
  set short 0
  foreach names $paths {
    set end [sta_pin [lindex $names end]]
    set buffers {}
    for { set i [expr { [llength $names] - 2 }] } { $i >= 1 } { incr i -1 } {
      set output [lindex $names $i]
      if { [get_property [sta_pin $output] direction] ne "output" } {
        continue
      }
      if { ![single_load $output] } {
        break
      }
      set inst [get_cells -of_objects [sta_pin $output]]
      if { [get_property [get_lib_cells -of_objects $inst] is_buffer] } {
        lappend buffers [get_full_name $inst]
      }
    }

    foreach name $buffers {
      set inst [get_cells $name]
      while { [get_property $end slack_max] < $setup_margin } {
        set master [get_property $inst ref_name]
        set faster [faster_vt $master]
        if { $faster eq "" } {
          break
        }
        set setup [get_property $end slack_max]
        replace_cell $inst [lindex [get_lib_cells */$faster] 0]
        if {
          [get_property $end slack_min] < $hold_margin
          || [get_property $end slack_max] <= $setup
        } {
          replace_cell $inst [lindex [get_lib_cells */$master] 0]
          break
        }
        incr swaps
      }
    }
    set setup [get_property $end slack_max]
    if { $setup < $setup_margin } {
      incr short
    }
    puts [format "ECO: %-44s setup %7.1f hold %6.1f after Vt swaps" [get_full_name $end] $setup \
      [get_property $end slack_min]]
  }
  puts "ECO: $swaps Vt swaps on [llength $paths] paths under $setup_margin ps; $short stay under it"
  return $swaps
}

proc count_drc { file } {
  if { ![file exists $file] } {
    error "ECO: the router wrote no DRC report ($file)"
  }
  set stream [open $file]
  set count [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  return $count
}

proc peak_memory_gb { } {
  set stream [open /proc/[pid]/status]
  regexp {VmHWM:\s+(\d+)} [read $stream] -> peak_kb
  close $stream
  return [expr { $peak_kb / 1048576.0 }]
}

proc read_list { file } {
  if { ![file exists $file] } {
    return {}
  }
  set stream [open $file]
  set contents [read $stream]
  close $stream
  return $contents
}

# Each stage adds its run time, peak memory and results to the summary file.
proc save_stage { stage results } {
  global start step_times summary_file
  set summary [read_list $summary_file]
  dict set summary $stage [dict merge $results [dict create start $start steps $step_times \
    minutes [expr { ([clock seconds] - $start) / 60.0 }] memory [peak_memory_gb]]]
  set stream [open $summary_file w]
  puts $stream $summary
  close $stream
  return $summary
}

# STAGES
# Each stage runs in a session of its own. extract_parasitics rewrites every
# signal wire of the database it reads (4.7 million wire opcodes became 2.1
# million on run 11). Given such a database, the router stood at 719,000
# violations after 30% of its first pass, against 495 when the repair had read
# a SPEF extracted in another session. Extraction is therefore done in a
# session that writes no database, or after the database is written. Without
# ECO_STAGE the script runs the three stages in turn, or those from
# ECO_RESUME on. A round that starts from an earlier ECO's result reads that
# ECO's extraction (ECO_SPEF) and has no extract stage.
set unrouted_file ${eco}_unrouted.txt
if { [env_var_exists_and_non_empty ECO_SPEF] } {
  set spef $::env(RESULTS_DIR)/$::env(ECO_SPEF)
} else {
  set spef ${eco}_before.spef
}
if { ![env_var_exists_and_non_empty ECO_STAGE] } {
  set stages {extract repair route}
  if { [env_var_exists_and_non_empty ECO_SPEF] } {
    set stages {repair route}
  }
  if { [env_var_exists_and_non_empty ECO_RESUME] } {
    set first [lsearch -exact $stages $::env(ECO_RESUME)]
    if { $first < 0 } {
      error "ECO: ECO_RESUME must be one of $stages"
    }
    set stages [lrange $stages $first end]
  } else {
    file delete $summary_file $unrouted_file
  }
  foreach stage $stages {
    set ::env(ECO_STAGE) $stage
    set attempt 1
    while {
      [catch {
        exec $::env(OPENROAD_EXE) -exit {*}$::env(OPENROAD_ARGS) -no_splash [info script] \
          >@ stdout 2>@ stderr
      } message options]
    } {
      set status [lindex [dict get $options -errorcode] 2]
      if { $stage ne "route" || $status != 3 || $attempt == 3 } {
        error "ECO: $stage stage failed: $message"
      }
      incr attempt
    }
  }
  exit
}
if { $::env(ECO_STAGE) ni {extract repair route} } {
  error "ECO: ECO_STAGE must be extract, repair or route"
}
set repaired ${eco}_repair

# EXTRACT STAGE
if { $::env(ECO_STAGE) eq "extract" } {
  load_design $::env(ECO_SOURCE).odb $::env(ECO_SOURCE_SDC).sdc
  extract ${eco}_before.spef
  step_done "extraction before"
  save_stage extract {}
  exit
}

# REPAIR STAGE
if { $::env(ECO_STAGE) eq "repair" } {
  load_design $::env(ECO_SOURCE).odb $::env(ECO_SOURCE_SDC).sdc
  set_propagated_clock [all_clocks]
  set_dont_use $::env(DONT_USE_CELLS)
  source $::env(FASTROUTE_TCL)
  set block [ord::get_db_block]

  # GLOBAL ROUTE
  # The resizer builds its buffer trees from the global routes. Those that
  # global_route -start_incremental loads from a routed database miss pins
  # (RSZ-0074), and global_route skips every net that has a wire. The wires
  # are set aside while the nets are routed globally again, and then given
  # back. Global routing also replaces the parasitics, so they are read after it.
  remove_fillers
  set wires {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if { ![$net isSpecial] && $wire ne "NULL" } {
      $wire detach
      lappend wires $net $wire
    }
  }
  global_route -congestion_report_file ${report_stem}_congestion.rpt \
    {*}$::env(GLOBAL_ROUTE_ARGS)
  foreach {net wire} $wires {
    $wire attach $net
  }
  step_done "global route"

  # PARASITICS BEFORE
  annotate $spef
  set before [figures before]
  set cells_before [cell_states]
  set nets_before [net_pins]
  step_done "parasitics before"

  # REPAIR
  global_route -start_incremental

  # The parasitics source is set by hand. With it, nets that the resizer
  # leaves alone keep their extracted parasitics, and only changed nets are
  # estimated from the global routes. With none, the resizer falls back to
  # wire load models (EST-0027).
  est::set_parasitics_src detailed_routing

  # EDITS
  # A round's own edits (ECO_EDITS, a script sourced here) come first. The
  # nets that they make or change are listed in estimated, and estimated as
  # the nets merged by cuts are.
  set estimated {}
  if { [env_var_exists_and_non_empty ECO_EDITS] } {
    source $::env(ECO_EDITS)
    step_done "edits"
  }

  # PORT PATHS
  # On the bank's placement a swap from R to L of a hold buffer on a long wire
  # gave 10 to 35 ps at SS for 2 to 6 ps at FF, and a cut about 60 for 25.
  # Swaps therefore come first, cuts take what they leave, and a second round
  # of swaps what the cuts leave. On routed bank run 14 the swaps alone
  # brought every port path over the margin.
  # Each round of swaps is followed by a fresh read of the parasitics
  # (read_parasitics_again), since the cuts' remove_buffers and the repairs
  # stop with EST-0104 on the nets that the swaps left marked.
  set swaps [swap_chain_vt $::env(ECO_SETUP_MARGIN) $::env(ECO_CHAIN_HOLD_MARGIN)]
  read_parasitics_again $spef $estimated
  set cuts [cut_hold_chains $::env(ECO_SETUP_MARGIN) $::env(ECO_CHAIN_HOLD_MARGIN)]
  incr swaps [swap_chain_vt $::env(ECO_SETUP_MARGIN) $::env(ECO_CHAIN_HOLD_MARGIN)]
  set merged {}
  foreach load [lsort -unique [dict values $cuts]] {
    lappend merged [get_full_name [get_nets -of_objects [sta_pin $load]]]
  }
  lappend merged {*}$estimated
  read_parasitics_again $spef $merged
  puts [format "ECO: after the port paths, setup WNS %.1f ps at SS, hold WNS %.1f ps at FF" \
    [sta::worst_slack -scene slow -max] [sta::worst_slack -scene fast -min]]
  step_done "port paths"

  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose
  step_done "repair_design"
  # Buffer removal is skipped, because on run 11 it left 357 ps of slew at an
  # input buffer that repair_design then could not mend. Hold repair comes
  # last, and inserts no buffer where the path's setup slack cannot pay for it.
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 \
    -skip_buffer_removal -verbose
  step_done "setup repair"
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
  step_done "hold repair"

  # LEGALIZATION
  # Unchanged cells are locked, so only new and resized cells move.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {
      [$inst getPlacementStatus] eq "PLACED"
      && [dict exists $cells_before $name]
      && [dict get $cells_before $name] eq [cell_state $inst]
    } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  step_done "detailed placement"

  # CHANGED CELLS AND NETS
  set cells_after [cell_states]
  set added 0
  set resized 0
  set vt_swapped 0
  set moved 0
  set changed_nets {}
  dict for {name state} $cells_after {
    if { ![dict exists $cells_before $name] } {
      incr added
    } else {
      set old [dict get $cells_before $name]
      if { $old eq $state } {
        continue
      }
      set old_base [regsub {_(R|L|SL)$} [lindex $old 0] ""]
      set new_base [regsub {_(R|L|SL)$} [lindex $state 0] ""]
      if { [lrange $old 1 end] eq [lrange $state 1 end] && $old_base eq $new_base } {
        incr vt_swapped
      } elseif { [lindex $old 0] ne [lindex $state 0] } {
        incr resized
      } else {
        incr moved
      }
    }
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] } {
        dict set changed_nets [$net getName] 1
      }
    }
  }
  set removed 0
  foreach name [dict keys $cells_before] {
    if { ![dict exists $cells_after $name] } {
      incr removed
    }
  }
  dict for {name pins} [net_pins] {
    if { ![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins } {
      dict set changed_nets $name 1
    }
  }

  # The resizer already drops the wires of the nets it edits. This catches the
  # rest, such as nets of cells that the placer moved.
  set destroyed 0
  foreach name [dict keys $changed_nets] {
    set wire [[$block findNet $name] getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "ECO: $added cells added, $resized resized, $vt_swapped Vt swapped, $moved moved,\
    $removed removed;\
    [dict size $changed_nets] nets to route again, $destroyed wires destroyed here"
  global_route -end_incremental -congestion_report_file ${report_stem}_congestion_end.rpt
  step_done "incremental global route"

  write_db $repaired.odb
  write_sdc -no_timestamp $repaired.sdc
  save_stage repair [dict create before $before cut [dict size $cuts] swaps $swaps added $added \
    resized $resized vt_swapped $vt_swapped removed $removed moved $moved \
    nets [dict size $changed_nets]]
  exit
}

# ROUTE STAGE
# The router runs in a session of its own, as in the flow's route stage.
load_design [file tail $repaired.odb] [file tail $repaired.sdc]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# On a routed block the router can stop with DRT-1231 (a pin without access
# point) on a net that the ECO left alone, and it did so on run 11 after two
# hours. Such a net loses its wire, and the stage runs again (exit status 3)
# with the nets of every earlier attempt routed from scratch.
set unrouted [read_list $unrouted_file]
foreach name $unrouted {
  set wire [[$block findNet $name] getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}

# With ECO_REROUTE = all, every signal net is routed again from the repair
# stage's global routes, which the database keeps for all of them; with
# changed, only the nets that the repair changed. Routed around the wires that
# the first round left, the router ended bank runs 15 to 18 on the same M3 spacing fault beside a VSS
# via stack (u_tracker/_3573_ at 43.005, 7.003 um) in a knot of faults that the
# ECO's changes made around x = 40 to 46 um, and neither routing that net again,
# nor moving the cells beside it, nor an obstruction over the fault removed it
# (runs 16 to 18). The same guides routed from scratch gave the flow's route
# stage no violation in 48 minutes; the incremental route took 57 minutes with
# its retry after DRT-1231 in run 18. So the first round routes every net, and
# a later round, whose changes are few, only those it changed.
set destroyed 0
if { $::env(ECO_REROUTE) ni {all changed} } {
  error "ECO: ECO_REROUTE must be all or changed"
}
if { $::env(ECO_REROUTE) eq "all" } {
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "ECO: $destroyed signal wires removed, every signal net to be routed from its global route"
} else {
  set destroyed [dict get [dict get [read_list $summary_file] repair] nets]
  puts "ECO: only the $destroyed nets that the repair changed are routed again"
}

proc move_fault_cells { block drc_report } {
  set dbu [$block getDbUnitsPerMicron]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set stream [open $drc_report]
  set text [read $stream]
  close $stream
  set pattern {srcs:([^\n]*)\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)}
  set cells {}
  set windows {}
  foreach { match sources x0 y0 x1 y1 } [regexp -all -inline $pattern $text] {
    set near [list [expr { ($x0 - 1.0) * $dbu }] [expr { ($y0 - 1.0) * $dbu }] \
      [expr { ($x1 + 1.0) * $dbu }] [expr { ($y1 + 1.0) * $dbu }]]
    lappend windows [list [expr { ($x0 - 3.0) * $dbu }] [expr { ($y0 - 3.0) * $dbu }] \
      [expr { ($x1 + 3.0) * $dbu }] [expr { ($y1 + 3.0) * $dbu }]]
    foreach { word name } [regexp -all -inline {net:(\S+)} $sources] {
      set net [$block findNet $name]
      if { $net eq "NULL" || [$net getSigType] in { POWER GROUND } } {
        continue
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if { ![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"
             && [inside [$inst getBBox] $near] } {
          dict set cells [$inst getName] $inst
        }
      }
    }
  }
  if { ![dict size $cells] } {
    utl::warn FLW 792 "ECO: no cell found beside the faults left"
    return
  }

  # Only the cells around the faults may move.
  set free {}
  set held {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] ne "PLACED" } {
      continue
    }
    set around 0
    foreach window $windows {
      if { [inside [$inst getBBox] $window] } {
        set around 1
      }
    }
    if { $around } {
      dict set free [$inst getName] [list $inst [$inst getLocation]]
    } else {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  dict for { name inst } $cells {
    lassign [$inst getLocation] x y
    $inst setLocation [expr { $x + 2 * $site }] $y
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  set moved 0
  set nets {}
  dict for { name entry } $free {
    lassign $entry inst location
    if { [$inst getLocation] eq $location } {
      continue
    }
    incr moved
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] ni { POWER GROUND } } {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for { name net } $nets {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 791 "ECO: [dict size $cells] cells beside the faults left, $moved cells moved,\
    [dict size $nets] nets routed again"
}

# Whether a box touches a window given as {left bottom right top}.
proc inside { box window } {
  lassign $window left bottom right top
  return [expr { [$box xMax] >= $left && [$box xMin] <= $right && [$box yMax] >= $bottom
                 && [$box yMin] <= $top }]
}

proc route { args } {
  global unrouted unrouted_file summary_file
  utl::teeStringBegin
  set failed [catch { detailed_route {*}$args } message]
  set route_log [utl::teeStringEnd]
  if { !$failed } {
    return
  }
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log]
  if { $pins eq "" } {
    error $message
  }
  foreach {match pin} $pins {
    lappend unrouted [[[sta::sta_to_db_pin [get_pins $pin]] getNet] getName]
  }
  set stream [open $unrouted_file w]
  puts $stream [lsort -unique $unrouted]
  close $stream
  set attempt [llength [lsearch -all -glob [dict keys [read_list $summary_file]] route*]]
  save_stage "route [incr attempt], DRT-1231" [dict create pins [dict values $pins]]
  exit 3
}

# DETAILED ROUTE
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_args -verbose 1 -drc_report_iter_step 5
if { [env_var_exists_and_non_empty DETAILED_ROUTE_ARGS] } {
  set route_args $::env(DETAILED_ROUTE_ARGS)
}
set drc_report ${report_stem}_drc.rpt
file delete $drc_report
set route_args [concat [list -output_drc $drc_report] $route_args]
route {*}$route_args

# Bank run 15's ECO route kept one spacing fault between a signal and VSS on
# M3 through 60 iterations. Bank run 16 kept the same fault, beside a VSS via
# stack, through two rounds that routed its signal net again, and bank run 17
# kept it after the cells on that net beside it had moved two sites. The
# router keeps choosing the track beside the stack. So a fault between a signal
# and a power net first gets a routing obstruction on its layer over its box,
# widened by 20 nm, and its signal nets are routed again; the obstructions are
# removed before the database is written, which leaves the wires further from
# the power shape. Faults left after that get the two older rounds: their
# signal nets routed again, then the cells beside them moved.
set obstructions {}
for { set round 1 } { $round <= 3 && [count_drc $drc_report] > 0 } { incr round } {
  if { $round == 3 } {
    move_fault_cells $block $drc_report
    route {*}$route_args
    continue
  }
  set stream [open $drc_report]
  set text [read $stream]
  close $stream
  set tech [[$block getDataBase] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set nets {}
  set pattern {srcs:([^\n]*)\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)}
  foreach { match sources x0 y0 x1 y1 layer_name } [regexp -all -inline $pattern $text] {
    set signals {}
    set power 0
    foreach { word name } [regexp -all -inline {net:(\S+)} $sources] {
      set net [$block findNet $name]
      if { $net eq "NULL" } {
        continue
      }
      if { [$net isSpecial] || [$net getSigType] in { POWER GROUND } } {
        set power 1
      } else {
        lappend signals $net
      }
    }
    if { $round == 1 && !($power && [llength $signals]) } {
      continue
    }
    if { $round == 1 } {
      set layer [$tech findLayer $layer_name]
      if { $layer eq "NULL" } {
        error "ECO: layer $layer_name of a routing fault not found"
      }
      set key [list $layer_name $x0 $y0 $x1 $y1]
      if { ![dict exists $obstructions $key] } {
        dict set obstructions $key [odb::dbObstruction_create $block $layer \
          [expr { round(($x0 - 0.02) * $dbu) }] [expr { round(($y0 - 0.02) * $dbu) }] \
          [expr { round(($x1 + 0.02) * $dbu) }] [expr { round(($y1 + 0.02) * $dbu) }]]
      }
    }
    lappend nets {*}$signals
  }
  set nets [lsort -unique $nets]
  if { $nets eq "" } {
    continue
  }
  foreach net $nets {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  if { $round == 1 } {
    utl::info FLW 793 "ECO: [dict size $obstructions] routing obstructions over faults against\
      power, [llength $nets] nets routed again"
  } else {
    utl::info FLW 790 "ECO: round $round: [llength $nets] nets with routing faults routed again"
  }
  route {*}$route_args
}
dict for { key obstruction } $obstructions {
  odb::dbObstruction_destroy $obstruction
}

if {
  !$::env(SKIP_ANTENNA_REPAIR_POST_DRT)
  && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]
} {
  set iterations 1
  if { [repair_antennas] } {
    route {*}$route_args
  }
  while { [check_antennas] && $iterations < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } {
    repair_antennas
    route {*}$route_args
    incr iterations
  }
}
check_antennas -report_file ${report_stem}_antennas.log
step_done "detailed route"

# FILL AND CHECKS
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

set drc [count_drc $drc_report]
if { $drc > 0 || ![design_is_routed -verbose] } {
  write_db ${eco}-failed.odb
  error "ECO: $drc DRC violations after routing, or unrouted nets; see $drc_report"
}
write_db $eco.odb
write_sdc -no_timestamp $eco.sdc
step_done "fill and write"

# PARASITICS AFTER
extract ${eco}_after.spef
annotate ${eco}_after.spef
set after [figures after]
step_done "extraction after"

# SUMMARY
set summary [save_stage route [dict create after $after drc $drc]]
set repair [dict get $summary repair]
set before [dict get $repair before]
set rows [list \
  "setup WNS, slow (ps)" [dict get $before setup_wns] [dict get $after setup_wns] \
  "setup TNS, slow (ps)" [dict get $before setup_tns] [dict get $after setup_tns] \
  "hold WNS, fast (ps)" [dict get $before hold_wns] [dict get $after hold_wns] \
  "hold WNS, slow (ps)" [dict get $before hold_wns_slow] [dict get $after hold_wns_slow] \
  "max slew violations" [dict get $before slew] [dict get $after slew] \
  "max cap violations" [dict get $before cap] [dict get $after cap] \
  "hold buffers cut" "" [dict get $repair cut] \
  "chain Vt swaps" "" [dict get $repair swaps] \
  "cells added" "" [dict get $repair added] \
  "cells resized" "" [dict get $repair resized] \
  "cells with a new Vt" "" [dict get $repair vt_swapped] \
  "cells removed" "" [dict get $repair removed] \
  "nets changed by repair" "" [dict get $repair nets] \
  "signal nets rerouted" "" $destroyed \
  "DRC violations" "not run" $drc]
puts ""
puts [format "%-24s %12s %12s" "rcc_bank ECO" "before" "after"]
foreach {name old new} $rows {
  if { [string is double -strict $old] && ![string is integer -strict $old] } {
    set old [format %.1f $old]
  }
  if { [string is double -strict $new] && ![string is integer -strict $new] } {
    set new [format %.1f $new]
  }
  puts [format "%-24s %12s %12s" $name $old $new]
}
puts ""
puts [format "%-24s %10s %10s" "stage" "minutes" "peak GB"]
set total 0
dict for {stage run} $summary {
  puts [format "%-24s %10.1f %10.1f" $stage [dict get $run minutes] [dict get $run memory]]
  set total [expr { $total + [dict get $run minutes] }]
  set previous [dict get $run start]
  foreach {name finish} [dict get $run steps] {
    puts [format "  %-22s %10.1f" $name [expr { ($finish - $previous) / 60.0 }]]
    set previous $finish
  }
}
puts [format "%-24s %10.1f" "total" $total]
