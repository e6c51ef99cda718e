# A later pass of the top's detailed route (top.mk, ROUTE PASSES): the router's own schedule of
# iterations, continued on the wires of the pass before.
#
# Given a routed database, detailed_route treats it as an incremental route: it turns the
# schedule's first three iterations, which rip up and reroute every net, into iterations that
# only route unrouted nets, and goes on with the schedule from its start (FlexDR::main in
# OpenROAD's source). A pass that ran it again would never get past the schedule's early
# iterations, and on a bank trial it reported DRT-1231 (a pin without an access point) on nets
# that the pass before had routed. So a later pass steps through the schedule itself
# (detailed_route -single_step_dr, then drt::step_dr for each iteration and drt::step_end, which
# writes the wires back), from ROUTE_PASS_FIRST, the index of the first iteration that no pass
# before it ran, for ROUTE_PASS_ITERATIONS iterations. The schedule is OpenROAD's (FlexDR.cpp,
# strategy(); costs in units of the router's shape cost of 8 and marker cost of 32).
#
# The router counts the session's first step as its iteration 0, and such a step costs a whole
# iteration whatever it is given. Bank trials on pass 1's wires (bank run 20's global routes,
# 17,053 violations) found no cheaper start:
# - iteration 1's settings as they stand (offset -2) stopped in initDR_mergeBoundaryPin on an
#   index out of range, since at iteration 0 the workers start at the die's corner;
# - a step that reroutes only near violations found none to work on (a database carries none)
#   and ended at once, and the next iteration then skipped every tile, having no violation;
# - a step that routes only unrouted nets stopped with DRT-1231 (a pin without an access point)
#   on two flops' pins.
# So a pass whose first iteration rips up every net (the schedule's iterations 1, 2, 17, 25, ...)
# takes it with an offset of 0. On the bank that step routed every tile again (17,469 violations
# after it) and the next, iteration 1 as scheduled, left 3,910. A pass whose first iteration
# reroutes near violations starts instead with one step that routes only unrouted nets and so
# checks every tile; that start has not been tried past the bank trial's DRT-1231 above, and
# top.mk gives the second pass enough iterations that no third should be needed.
#
# Environment: ROUTE_PASS_INPUT, ROUTE_PASS_OUTPUT (databases), ROUTE_PASS_FIRST,
# ROUTE_PASS_ITERATIONS, ROUTE_PASS_REPORT (the router's violation report), ROUTE_PASS_COUNT (a
# file that gets the number of violations left), and the layers of pre_detail_route.tcl.

foreach name {ROUTE_PASS_INPUT ROUTE_PASS_OUTPUT ROUTE_PASS_FIRST ROUTE_PASS_ITERATIONS
              ROUTE_PASS_REPORT ROUTE_PASS_COUNT MIN_ROUTING_LAYER MAX_ROUTING_LAYER
              MIN_CLK_ROUTING_LAYER} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "route pass: $name is not set"
  }
}

# The schedule in groups of iterations that differ only in their offsets: size, offsets, maze
# iterations, route shape cost (x 8), marker cost (x 8 where the schedule gives the shape cost,
# else x 32), fixed shape cost (x 8), marker decay, rip-up mode, follow guides. Rip-up modes: 0
# near violations, 1 every net, 2 nets near violations (wider), 3 only unrouted nets.
set groups {
  {7 {0}                 3  1 S0   1 0.950 1 1}
  {7 {-2 -5}             3  1 S1   1 0.950 1 1}
  {7 {0 -1 -2 -3 -4 -5 -6} 8 1 M1   2 0.950 0 0}
  {7 {0 -1 -2 -3 -4}     8  2 M1   3 0.950 0 0}
  {7 {-5 -6}             8  2 M1   4 0.950 0 0}
  {7 {-3}                8  1 M1   4 0.950 1 0}
  {7 {0 -1}              8  4 M1   4 0.950 0 0}
  {7 {-2 -3 -4}          8  4 M1  10 0.950 0 0}
  {7 {-5}                8  1 M1  10 0.950 2 0}
  {7 {-6}                8  4 M1  10 0.950 0 0}
  {5 {-2}                8  1 M1  10 0.950 1 0}
  {7 {0 -1 -2 -3}        8  8 M2  10 0.950 0 0}
  {7 {-4}                8  1 M1  50 0.950 2 0}
  {7 {-5 -6}             8  8 M2  50 0.950 0 0}
  {3 {-1}                8  1 M1  50 0.950 1 0}
  {7 {0 -1 -2}           8 16 M4  50 0.950 0 0}
  {7 {-3}                8  1 M1  50 0.950 2 0}
  {7 {-4 -5}             8 16 M4  50 0.950 0 0}
  {7 {-6}                8 16 M4 100 0.990 0 0}
  {3 {-2}                8  1 M1 100 0.990 1 0}
  {7 {0 -1}             16 16 M4 100 0.990 0 0}
  {7 {-2}               16  1 M1 100 0.990 2 0}
  {7 {-3 -4 -5 -6}      16 16 M4 100 0.990 0 0}
  {3 {0}                 8  1 M1 100 0.990 1 0}
  {7 {0}                32 32 M8 100 0.999 0 0}
  {7 {-1}               32  1 M1 100 0.999 2 0}
  {7 {-2 -3 -4 -5 -6}   32 32 M8 100 0.999 0 0}
  {3 {-1}                8  1 M1 100 0.999 1 0}
  {7 {0}                64  1 M1 100 0.999 2 0}
  {7 {-1 -2 -3 -4 -5 -6} 64 64 M16 100 0.999 0 0}
}
set schedule {}
foreach group $groups {
  lassign $group size offsets maze drc marker fixed decay mode guide
  foreach offset $offsets {
    lappend schedule [list $size $offset $maze $drc $marker $fixed $decay $mode $guide]
  }
}
if { [llength $schedule] != 65 } {
  error "route pass: the schedule has [llength $schedule] iterations, not 65"
}
set shape_cost 8
set marker_cost 32

proc step_args { entry } {
  global shape_cost marker_cost
  lassign $entry size offset maze drc marker fixed decay mode guide
  regexp {^([SM])(\d+)$} $marker -> unit factor
  set marker [expr { $factor * ($unit eq "S" ? $shape_cost : $marker_cost) }]
  return [list $size $offset $maze [expr { $drc * $shape_cost }] $marker \
    [expr { $fixed * $shape_cost }] $decay $mode $guide]
}

set first $::env(ROUTE_PASS_FIRST)
set last [expr { $first + $::env(ROUTE_PASS_ITERATIONS) - 1 }]
if { $first < 1 || $last >= [llength $schedule] } {
  error "route pass: iterations $first to $last are outside the schedule's 1 to\
    [expr { [llength $schedule] - 1 }]"
}

read_db $::env(ROUTE_PASS_INPUT)
source [file join [file dirname [info script]] pre_detail_route.tcl]

file delete $::env(ROUTE_PASS_REPORT) $::env(ROUTE_PASS_COUNT)
detailed_route -single_step_dr -output_drc $::env(ROUTE_PASS_REPORT) -verbose 1

if { [lindex $schedule $first 7] != 1 } {
  set start [clock seconds]
  drt::step_dr {*}[step_args [lreplace [lindex $schedule 0] 7 7 3]]
  utl::info FLW 796 "route pass: check of the wires read, [drt::detailed_route_num_drvs]\
    violations, [expr { ([clock seconds] - $start) / 60 }] minutes"
}
set done $first
for { set iteration $first } { $iteration <= $last } { incr iteration } {
  set start [clock seconds]
  set entry [lindex $schedule $iteration]
  if { $iteration == $first && [lindex $entry 7] == 1 } {
    set entry [lreplace $entry 1 1 0]
  }
  drt::step_dr {*}[step_args $entry]
  set violations [drt::detailed_route_num_drvs]
  set done $iteration
  utl::info FLW 797 "route pass: iteration $iteration, $violations violations,\
    [expr { ([clock seconds] - $start) / 60 }] minutes"
  if { $violations == 0 } {
    break
  }
}
drt::step_end
set violations [drt::detailed_route_num_drvs]
# The count is the router's own. Its report, where it writes one, lists merged entries and can
# hold fewer lines (route pass 1 of run 21: 50,360 entries for 95,933 violations).
if { ![file exists $::env(ROUTE_PASS_REPORT)] } {
  utl::warn FLW 798 "route pass: the router wrote no violation report in single steps;\
    the count is its own"
}

write_db $::env(ROUTE_PASS_OUTPUT)
set stream [open $::env(ROUTE_PASS_COUNT) w]
puts $stream $violations
close $stream
utl::info FLW 795 "route pass: $violations violations left after iterations $first to\
  $done, written to $::env(ROUTE_PASS_OUTPUT)"
