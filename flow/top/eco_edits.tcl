# EDITS OF THE TOP'S POST-ROUTE ECO (ECO_EDITS of eco.mk)
# The ECO script sources this in its repair stage, after its global route and the extracted
# parasitics, and before its own repairs. Neither edit changes a net, so neither adds a name to
# the script's list of estimated nets.

# DATA TRANSITION LIMIT
# The top's SDCs hold data transitions to 320 ps, the limit that the cells' Liberty gives their
# own inputs, since the bank's views give their input pins none. Databases built before that
# limit was in the SDCs lack it: on top run 21's global routes the fill inputs of banks 6 and 7
# reached 2.4 ns behind one buffer and 840 um of wire, and 1,951 pins were over 320 ps
# (runs/rcc_top_grt_21.rst, runs/rcc_top_route_21.rst). The repair works to that limit in
# either case, and setting it again here is harmless.
set_max_transition 320 [current_design]

# ESTIMATES OF CHANGED NETS
# The script estimates the nets that its repairs change from incremental global routes
# (est::set_parasitics_src detailed_routing). At the top each repaired net then routes the dirty
# nets again in a global route grid with overflow left: on a copy of route pass 1's database,
# repair_design had checked 171,000 of 175,571 nets after 61 minutes, the first 54,000 in 55,
# most of the time in the global router's maze routing (runs/rcc_top_route_21.rst), where the
# bank's takes 0.2 minutes in all. At the top the
# estimates come from placement instead: nets that the repair leaves alone keep their extracted
# parasitics, changed nets get Steiner estimates, and the incremental global route still routes
# the changed nets once at its end, for the detailed router's guides. The script sets its source
# again later, so the command keeps placement for the rest of the session.
if { [info commands ::top_set_parasitics_src] eq "" } {
  rename ::est::set_parasitics_src ::top_set_parasitics_src
  proc ::est::set_parasitics_src { source } {
    ::top_set_parasitics_src placement
  }
}
::est::set_parasitics_src placement
