source [file join [file dirname [info script]] ../common/report.tcl]
source [file join [file dirname [info script]] channel_sides.tcl]

# JUNCTION CROSSINGS
if { [channel_sides [ord::get_db_block]] } {
  detailed_placement
}

# SETUP REPAIR
# The stock flow first repairs setup after the clock tree. Repairing the worst paths here shows
# whether the floorplan can close before the tree is built.
repair_timing_helper -setup -repair_tns 10
detailed_placement
utl::info FLW 747 "Placement violations [check_placement -verbose]."
estimate_parasitics -placement

# REPORTS
report_bank_stage place
