# SETTINGS
source [file join [file dirname [info script]] sta_inputs.tcl]

set root [file normalize [file join [file dirname [info script]] ..]]
set mode [setting MODE func]
set corner [setting CORNER SS]
set top [setting TOP rcc_top]
set block [setting BLOCK rcc_bank]
set top_signoff [setting TOP_SIGNOFF $root/build/signoff/rcc_top]
set bank_signoff [setting BANK_SIGNOFF $root/build/signoff/rcc_bank]
set top_netlist [setting TOP_NETLIST $top_signoff/layout/final.v]
set bank_netlist [setting BANK_NETLIST $bank_signoff/layout/final.v]
set top_spef [setting TOP_SPEF $top_signoff/parasitics/$corner.spef]
set bank_spef [setting BANK_SPEF $bank_signoff/parasitics/$corner.spef]
set top_facts [setting TOP_FACTS $top_signoff/timing/$mode/$corner/sta.tsv]
set bank_facts [setting BANK_FACTS $bank_signoff/timing/$mode/$corner/sta.tsv]
set sdc [setting SDC $root/flow/sdc/${top}_$mode.sdc]
set block_sdc [setting BLOCK_SDC $root/flow/sdc/${block}_$mode.sdc]
set out [file normalize [setting OUT $root/build/flat/$mode/$corner]]
set worst_count [setting WORST_COUNT 20]
set lib_dir [setting LIB_DIR [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM]
file mkdir $out
file delete -force $out/parasitics

if {$corner ni {SS FF TT}} {
    puts "ERROR: corner $corner is none of SS, FF, TT"
    exit 2
}
set libs [corner_cell_libs $lib_dir $corner]
set macro_libs [macro_libs $lib_dir]

set missing {}
foreach file [concat $libs [list $top_netlist $bank_netlist $top_spef $bank_spef $top_facts $bank_facts $sdc $block_sdc]] {
    if {![file readable $file]} { lappend missing $file }
}
if {![llength $macro_libs]} { lappend missing $lib_dir/fakeram*.lib }
if {[llength $missing]} {
    foreach file $missing { puts "ERROR: missing $file" }
    exit 2
}

# LIBRARIES
read_cell_libs $libs $out/liberty
foreach lib $macro_libs { read_liberty $lib }

# NETLISTS
read_verilog $bank_netlist
read_verilog $top_netlist
link_design $top

set copies [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $block" *] { get_full_name $cell }]]
if {![llength $copies]} {
    puts "ERROR: $top holds no instance of $block"
    exit 2
}
puts "copies of $block: [join $copies {, }]"

proc level_of_name {name} {
    foreach copy $::copies {
        if {[string first $copy/ $name] == 0} { return $copy }
    }
    return top
}

# PARASITICS
# A block's parasitics join the top's net at the hierarchical pin only when the top's SPEF is read
# first. Once an arrival is asked for, the reduced nets stay as they are until the SPEF is read again.
# Sign-off's SPEF with the divider | is read through a copy in the netlist's spelling (sta_inputs.tcl).
proc read_parasitics {file label {path ""}} {
    set file [spef_for_netlist $file $::out/parasitics/$label.spef]
    if {$path eq ""} {
        read_spef $file
    } else {
        read_spef -path $path $file
    }
}

proc read_all_parasitics {} {
    read_parasitics $::top_spef top
    foreach copy $::copies { read_parasitics $::bank_spef bank $copy }
}

read_all_parasitics

# CONSTRAINTS
read_level_sdc $sdc $mode $root

# PARTITION DERATES
# The top's SDC derates every cell alike, while the partition's SDC gives some of its library
# cells (the SRAM macros, which have a typical view only) a derate of their own. Each such line is
# applied here to the instances of those cells inside the copies. Any other form of line that
# names objects is refused, so that no partition derate is left out unseen.
set stream [open $block_sdc]
set block_lines [split [read $stream] \n]
close $stream
set cell_sets {}
set block_derates 0
foreach line $block_lines {
    set line [string trim $line]
    if {[regexp {^set\s+(\w+)\s+(\[get_lib_cells\s.*\])$} $line -> name query]} {
        dict set cell_sets $name [lmap cell [eval [string range $query 1 end-1]] { get_name $cell }]
        continue
    }
    if {![string match set_timing_derate* $line]} continue
    if {[regexp {^set_timing_derate((\s+-\w+|\s+[0-9.]+)+)$} $line]} continue
    if {![regexp {^set_timing_derate((?:\s+-\w+|\s+[0-9.]+)+)\s+\$(\w+)$} $line -> options name]
        || ![dict exists $cell_sets $name]} {
        puts "ERROR: cannot apply the line of $block_sdc: $line"
        exit 2
    }
    set instances {}
    foreach cell [dict get $cell_sets $name] {
        foreach instance [get_cells -hierarchical -filter "ref_name == $cell" *] {
            if {[level_of_name [get_full_name $instance]] ne "top"} { lappend instances $instance }
        }
    }
    if {[llength $instances]} { set_timing_derate {*}$options $instances }
    puts "partition derate[string trimright $options] on [llength $instances] instances"
    incr block_derates
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_all_parasitics

report_parasitic_annotation -report_unannotated > $out/parasitics.rpt
set stream [open $out/parasitics.rpt]
set annotation [read $stream]
close $stream
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    puts "ERROR: cannot read $out/parasitics.rpt"
    exit 2
}
# Names that the netlist and a SPEF spell differently leave most of that SPEF unread, with warnings only.
set cells [llength [sta::network_leaf_instances]]
puts "drivers without parasitics: $unannotated, in part: $partial, of $cells cells"
if {$unannotated + $partial > 0.01 * $cells} {
    puts "ERROR: more than 1% of the drivers lack parasitics (see $out/parasitics.rpt)"
    exit 2
}

# LEVEL RESULTS
# Sign-off's timing facts of each level: {side {endpoint slack_ps}}, the worst of each endpoint.
proc read_facts {file} {
    set found {max {} min {}}
    set stream [open $file]
    set ended 0
    while {[gets $stream line] >= 0} {
        set fields [split $line \t]
        if {[lindex $fields 0] eq "end"} { set ended 1 }
        if {[lindex $fields 0] ne "slack"} continue
        lassign $fields - side role at_port value end start
        if {![string is double -strict $value]} { error "$file: $line" }
        set end [string map {\\ {}} $end]
        set value [expr {1000.0 * $value}]
        if {![dict exists $found $side $end] || $value < [dict get $found $side $end]} {
            dict set found $side $end $value
        }
    }
    close $stream
    if {!$ended} { error "$file is cut off" }
    return $found
}

if {[catch {
    set level_slack(top) [read_facts $top_facts]
    set level_slack(bank) [read_facts $bank_facts]
} message]} {
    puts "ERROR: cannot read the level results: $message"
    exit 2
}

# PATHS
proc ps {seconds} { format %.1f [sta::time_sta_ui $seconds] }
proc bare {name} { string map {\\ {}} $name }

proc level_of {pin} { level_of_name [get_full_name $pin] }

# The port of copy that the net of pin (a pin inside copy) reaches, or "".
proc port_of {copy pin} {
    set net [$pin net]
    if {$net eq "NULL"} { return "" }
    set terms [$net term_iterator]
    set port ""
    while {[$terms has_next]} {
        set name [get_full_name [[$terms next] pin]]
        if {[string first $copy/ $name] == 0} { set port [string range $name [string length $copy/] end] }
    }
    $terms finish
    return $port
}

# The data path from its startpoint to its endpoint, split where it changes level. Each part is
# {level port_in port_out next_level port_entered}, with "" for the path's own start or end.
proc parts_of {path_end} {
    set start [get_property $path_end startpoint]
    set pins {}
    foreach pin [[$path_end path] pins] {
        set pins [linsert $pins 0 $pin]
        if {$pin eq $start} break
    }
    set parts {}
    set level [level_of [lindex $pins 0]]
    set port_in ""
    set previous [lindex $pins 0]
    foreach pin [lrange $pins 1 end] {
        set next [level_of $pin]
        if {$next ne $level} {
            set port_out [expr {$level eq "top" ? "" : [port_of $level $previous]}]
            set entered [expr {$next eq "top" ? "$level/$port_out" : [port_of $next $pin]}]
            if {$level ne "top" && $port_out eq "" || $next ne "top" && $entered eq ""} { return "" }
            lappend parts [list $level $port_in $port_out $next $entered]
            set port_in $entered
            set level $next
        }
        set previous $pin
    }
    lappend parts [list $level $port_in "" "" ""]
    return $parts
}

# Each level's own slack at the end of its part: the endpoint inside the part, the block's output
# port, or at the top the copy's input pin that the timing view checks.
proc level_ends {path_end parts} {
    set ends {}
    set endpoint [bare [get_full_name [$path_end pin]]]
    foreach part $parts {
        lassign $part level port_in port_out next entered
        if {$level eq "top"} {
            lappend ends top [expr {$next eq "" ? $endpoint : [bare "$next/$entered"]}]
        } else {
            set inside [expr {$next eq "" ? [string range $endpoint [string length $level/] end] : [bare $port_out]}]
            lappend ends bank $inside
        }
    }
    return $ends
}

proc crossing_paths {side slack_max count} {
    set boundary {}
    foreach copy $::copies { lappend boundary {*}[get_pins $copy/*] }
    set options [list -through $boundary -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
    if {$slack_max ne ""} { lappend options -slack_max $slack_max }
    return [find_timing_paths {*}$options]
}

proc describe {parts} {
    join [lmap part $parts {
        lassign $part level port_in port_out
        string trim "[expr {$port_in eq {} ? {} : "$port_in > "}]$level[expr {$port_out eq {} ? {} : " > $port_out"}]"
    }] " | "
}

# REPORTS
set summary [open $out/summary.tsv w]
puts $summary "mode\t$mode"
puts $summary "corner\t$corner"
puts $summary "copies\t[llength $copies]"
puts $summary "unannotated_drivers\t$unannotated"
puts $summary "partially_unannotated_drivers\t$partial"
puts $summary "partition_derates\t$block_derates"
set violated 0
set unread 0

foreach {side check} {max setup min hold} {
    set worst_slack [sta::worst_slack_cmd $side]
    set wns [ps $worst_slack]
    set tns [ps [sta::total_negative_slack_cmd $side]]
    set failing [sta::endpoint_violation_count $side]
    puts [format "%-5s WNS %9s ps  TNS %11s ps  %d failing endpoints" $check $wns $tns $failing]
    puts $summary "${check}_wns_ps\t$wns"
    puts $summary "${check}_tns_ps\t$tns"
    puts $summary "${check}_failing\t$failing"
    if {$worst_slack < 0} { set violated 1 }
    report_checks -path_delay $side -group_path_count $worst_count -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $out/$check.rpt

    # Worst crossings
    set stream [open $out/${check}_crossing.tsv w]
    puts $stream "slack_ps\tstartpoint\tendpoint\tlevels"
    set worst ""
    foreach path_end [crossing_paths $side "" $worst_count] {
        set parts [parts_of $path_end]
        set slack [ps [$path_end slack]]
        if {$worst eq ""} { set worst $slack }
        puts $stream "$slack\t[get_full_name [get_property $path_end startpoint]]\t[get_full_name [$path_end pin]]\t[describe $parts]"
    }
    close $stream
    report_checks -through [concat {*}[lmap copy $copies { get_pins $copy/* }]] -path_delay $side \
        -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out/${check}_crossing.rpt
    puts $summary "${check}_crossing_worst_ps\t[expr {$worst eq {} ? {none} : $worst}]"
    puts "$check, worst crossing slack: [expr {$worst eq {} ? {no crossing path} : "$worst ps"}]"

    # Failing crossings, and those that both levels passed
    set stream [open $out/${check}_failing_crossings.tsv w]
    puts $stream "flat_ps\tclass\tlevel_slacks_ps\tstartpoint\tendpoint\tlevels"
    set counts {hidden 0 seen 0 untimed 0 unread 0}
    foreach path_end [crossing_paths $side 0 100000000] {
        if {[$path_end slack] >= 0} continue
        set parts [parts_of $path_end]
        set slack [ps [$path_end slack]]
        if {$parts eq ""} {
            set class unread
            set slacks ""
        } else {
            set class hidden
            set slacks {}
            foreach {level end} [level_ends $path_end $parts] {
                if {![dict exists $level_slack($level) $side $end]} {
                    lappend slacks "$level $end: untimed"
                    set class untimed
                    continue
                }
                set value [dict get $level_slack($level) $side $end]
                lappend slacks "$level $end: [format %.1f $value]"
                if {$value < 0 && $class eq "hidden"} { set class seen }
            }
            set slacks [join $slacks "; "]
        }
        dict incr counts $class
        puts $stream "$slack\t$class\t$slacks\t[get_full_name [get_property $path_end startpoint]]\t[get_full_name [$path_end pin]]\t[describe $parts]"
    }
    close $stream
    dict for {class count} $counts { puts $summary "${check}_crossing_$class\t$count" }
    puts "$check, failing crossings: [dict get $counts hidden] that both levels passed,\
        [dict get $counts seen] that a level failed too, [dict get $counts untimed] that a level did not time,\
        [dict get $counts unread] unread"
    if {[dict get $counts unread]} { set unread 1 }
}

set result [expr {$unread ? "unread" : $violated ? "fail" : "pass"}]
puts $summary "result\t$result"
close $summary
puts "flat timing $mode $corner: [string toupper $result] (reports in $out)"
exit [expr {$unread ? 2 : $violated}]
