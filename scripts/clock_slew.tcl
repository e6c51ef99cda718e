# CLOCK-PATH SLEW
# Every pin of a level's clock network, at one corner in one mode, against the clock-path
# transition limit of the level's SDC (set_max_transition -clock_path). Sign-off's own checks
# hold register clock pins to the limit at the typical corner only, and leave the buffers,
# gates and SRAM pins of the tree to Liberty's data limit. This check reads sign-off's netlist
# and its extraction of the corner, so that its figures are sign-off's.
#
# The clock network is walked from the clock port through buffers, inverters and clock gates;
# every pin on its nets counts, drivers and loads, register and SRAM clock pins among them.
# Writes summary.tsv and over.tsv to OUT. Exit 0 when no pin is over, 1 when some are, 2 when
# an input is missing or unread.
source [file join [file dirname [info script]] sta_inputs.tcl]

set root [file normalize [file join [file dirname [info script]] ..]]
set mode [setting MODE func]
set corner [setting CORNER SS]
set design [setting DESIGN rcc_bank]
set signoff [setting SIGNOFF $root/build/signoff/$design]
set netlist [setting NETLIST $signoff/layout/final.v]
set spef [setting SPEF $signoff/parasitics/$corner.spef]
set sdc [setting SDC $root/flow/sdc/${design}_$mode.sdc]
set clock_port [setting CLOCK_PORT clk]
set out [file normalize [setting OUT $root/build/checks/clock_slew/$mode/$corner]]
set lib_dir [setting LIB_DIR [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM]
file mkdir $out
file delete -force $out/parasitics $out/summary.tsv $out/over.tsv

proc fail {message} {
    puts "ERROR: $message"
    exit 2
}

if {$corner ni {SS FF TT}} { fail "corner $corner is none of SS, FF, TT" }
set libs [corner_cell_libs $lib_dir $corner]
set macro_libs [macro_libs $lib_dir]
set missing {}
foreach file [concat $libs [list $netlist $spef $sdc]] {
    if {![file readable $file]} { lappend missing $file }
}
if {![llength $macro_libs]} { lappend missing $lib_dir/fakeram*.lib }
if {[llength $missing]} { fail "missing [join $missing {, }]" }

# THE LIMIT
# Read from the SDC's text, so that a limit the timer would not apply to the tree's buffers is
# still the one judged. The check refuses an SDC without one.
set stream [open $sdc]
set limits {}
foreach line [split [read $stream] \n] {
    if {[regexp {^\s*set_max_transition\s+([0-9.]+)\s+-clock_path\s+\[get_clocks\s+([^\]]+)\]\s*$} \
            [string trim $line] -> value clocks]} {
        lappend limits $value
    } elseif {[regexp {^\s*set_max_transition\s.*-clock_path} $line]} {
        fail "cannot read the line of $sdc: $line"
    }
}
close $stream
if {[llength $limits] != 1} { fail "$sdc holds [llength $limits] clock-path transition limits, not one" }
set limit [lindex $limits 0]

# DESIGN
read_cell_libs $libs $out/liberty
foreach lib $macro_libs { read_liberty $lib }
read_verilog $netlist
link_design $design
read_spef [spef_for_netlist $spef $out/parasitics/$corner.spef]
read_level_sdc $sdc $mode $root

# THE CLOCK NETWORK
set port [get_ports -quiet $clock_port]
if {[llength $port] != 1} { fail "no port $clock_port" }
set queue [list [get_nets -quiet $clock_port]]
set seen {}
set pins {}
set nets 0
set unannotated {}
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set name [get_full_name $net]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    incr nets
    foreach pin [get_pins -of_objects $net] {
        lappend pins $pin
        if {[get_property $pin direction] ne "input"} continue
        set cell [get_cells -of_objects $pin]
        if {![regexp {^(BUF|INV|ICG|HB)} [get_property $cell ref_name]]} continue
        foreach next_pin [get_pins -of_objects $cell -filter "direction == output"] {
            set next [get_nets -quiet -of_objects $next_pin]
            if {$next ne "" && $next ne "NULL"} { lappend queue $next }
        }
    }
}
if {$nets < 1 || [llength $pins] < 1} { fail "no clock network from $clock_port" }

# Every net of the tree must carry extracted parasitics.
report_parasitic_annotation -report_unannotated > $out/parasitics.rpt
set stream [open $out/parasitics.rpt]
set annotation [read $stream]
close $stream
if {![regexp {Found (\d+) unannotated drivers} $annotation]} { fail "cannot read $out/parasitics.rpt" }
foreach pin $pins {
    if {[get_property $pin direction] ne "output"} continue
    set pattern [string map {\\ \\\\ [ \\[ ] \\] * \\* ? \\?} [get_full_name $pin]]
    if {[regexp -line "^\\s*$pattern\\s*$" $annotation]} { lappend unannotated [get_full_name $pin] }
}
if {[llength $unannotated]} { fail "clock drivers without parasitics: [lrange $unannotated 0 9]" }

# SLEWS
set over {}
set worst 0.0
set worst_pin ""
foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} { fail "no slew on [get_full_name $pin]" }
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
    if {$slew > $limit} { lappend over [list [get_full_name $pin] $slew] }
}
set over [lsort -real -decreasing -index 1 $over]
set stream [open $out/over.tsv w]
puts $stream "pin\tslew_ps\tlimit_ps"
foreach item $over { puts $stream [format "%s\t%.2f\t%s" {*}$item $limit] }
close $stream

set result [expr {[llength $over] ? "FAIL" : "PASS"}]
set summary [open $out/summary.tsv w]
puts $summary "mode\t$mode"
puts $summary "corner\t$corner"
puts $summary "limit_ps\t$limit"
puts $summary "clock_nets\t$nets"
puts $summary "clock_pins\t[llength $pins]"
puts $summary [format "worst_ps\t%.2f" $worst]
puts $summary "worst_pin\t$worst_pin"
puts $summary "over\t[llength $over]"
puts $summary "result\t$result"
close $summary
puts [format "%s %s/%s: %d of %d clock pins over %s ps; worst %s %.2f ps" \
    $result $mode $corner [llength $over] [llength $pins] $limit $worst_pin $worst]
foreach item [lrange $over 0 9] { puts [format "  %s %.2f ps" {*}$item] }
exit [expr {[llength $over] ? 1 : 0}]
