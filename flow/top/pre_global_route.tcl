# Global routing over the partitions.
# The global router blocks the top routing layer over a hard block whose obstructions reach the
# layer just below it (GlobalRouter extendObstructions: obstructions on max - 1 block max). The
# bank obstructs M1 to M6, so with M7 as the top layer no route may cross a bank, and the
# signals of banks 6 and 7 crowd the 12 um channels and the die's edges (run 13: about 18,000
# gcells in overflow, most of them with no capacity over banks 4 and 5 and in the notch). The
# floorplan has banks 6 and 7 reach the spine over banks 4 and 5 on M7, so the global router
# gets M8 as its top layer with no capacity on it: M7 over the banks is then free, and no
# signal is planned on M8, which carries power. Detailed routing is held to M7 again by
# pre_detail_route.tcl.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-M8 -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M8 1.0

# The router halves M7 over the banks for vias that never come there, and the platform takes
# another quarter. That left 3 tracks a gcell, against the 8 that the M7 pitch gives, for the
# signals of banks 6 and 7 crossing banks 4 and 5 (run 13, second global route: 5,594 gcells over
# bank 5 at 4 on 3). M7 gets no further reduction.
set_global_routing_layer_adjustment M7 0

# Cells that repair leaves over a bank are moved clear before each legalization.
source [file join [file dirname [info script]] off_banks.tcl]

# INCREMENTAL ROUTES
# Each global_route call resets the overflow iterations to 50 and clears -allow_congestion. The
# stock stage ends every repair with a bare global_route -end_incremental, which with overflow
# left ran 50 more iterations over the whole die and then stopped the stage with GRT-0116 (top run
# 17's trial: after repair_design, still running after 80 minutes; without repair, after
# recover_power, with no database written). The incremental routes keep the overflow, and get
# three iterations.
if { [info commands ::top_global_route] eq "" } {
  rename ::global_route ::top_global_route
  proc ::global_route { args } {
    if { "-end_incremental" in $args && "-allow_congestion" ni $args } {
      lappend args -allow_congestion -congestion_iterations 3
    }
    uplevel 1 [list ::top_global_route {*}$args]
  }
}

# SETUP ONLY
# The stage's timing repair takes setup alone. Hold waits for extracted parasitics after detailed
# routing: on global routes each hold buffer reroutes its nets, and run 19's hold repair had not
# ended after half an hour on 11,806 endpoints.
if { [info commands ::top_repair_timing_helper] eq "" } {
  rename ::repair_timing_helper ::top_repair_timing_helper
  proc ::repair_timing_helper { args } {
    uplevel 1 [list ::top_repair_timing_helper -setup {*}$args]
  }
}
