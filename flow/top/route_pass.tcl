# One pass of the top's detailed route (top.mk, ROUTE PASSES).
#
# The whole route of the top is longer than the runs of one working session can hold: on top run
# 20's global routes the router's first iteration took 1 hour 48 minutes on eight threads and left
# 95,449 violations (runs/rcc_top_grt_21.rst). So the route runs in passes, each a session of
# its own that ends after ROUTE_PASS_ITERATIONS iterations and always writes its database, with
# its violations. The router's -droute_end_iter names its last iteration, counted from 0 (given
# 1, run 21's first pass went on into a second iteration), so a pass of N iterations gives it N - 1.
# The first pass starts from the global routes; each later pass reads the one
# before it, whose wires the router keeps and repairs, so a stopped pass costs only itself.
#
# Environment: ROUTE_PASS_INPUT, ROUTE_PASS_OUTPUT (databases), ROUTE_PASS_ITERATIONS,
# ROUTE_PASS_REPORT (the router's violation report), ROUTE_PASS_COUNT (a file that gets the
# number of violations left), and the layers of pre_detail_route.tcl.

foreach name {ROUTE_PASS_INPUT ROUTE_PASS_OUTPUT ROUTE_PASS_ITERATIONS ROUTE_PASS_REPORT
              ROUTE_PASS_COUNT MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "route pass: $name is not set"
  }
}

read_db $::env(ROUTE_PASS_INPUT)
source [file join [file dirname [info script]] pre_detail_route.tcl]

file delete $::env(ROUTE_PASS_REPORT) $::env(ROUTE_PASS_COUNT)
detailed_route -output_drc $::env(ROUTE_PASS_REPORT) \
  -droute_end_iter [expr { $::env(ROUTE_PASS_ITERATIONS) - 1 }] \
  -verbose 1 -drc_report_iter_step 5

# The router writes its report after its last iteration. A missing report is an error, never
# a count of zero.
if { ![file exists $::env(ROUTE_PASS_REPORT)] } {
  error "route pass: the router wrote no violation report ($::env(ROUTE_PASS_REPORT))"
}
set stream [open $::env(ROUTE_PASS_REPORT)]
set violations [regexp -all -line {^\s*violation type:} [read $stream]]
close $stream

write_db $::env(ROUTE_PASS_OUTPUT)
set stream [open $::env(ROUTE_PASS_COUNT) w]
puts $stream $violations
close $stream
utl::info FLW 795 "route pass: $violations violations left after\
  $::env(ROUTE_PASS_ITERATIONS) iterations, written to $::env(ROUTE_PASS_OUTPUT)"
