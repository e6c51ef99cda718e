source [file join [file dirname [info script]] ../common/clock.tcl]
source [file join [file dirname [info script]] ../common/report.tcl]

# SRAM CLOCKS
attach_sram_clocks $::env(RESULTS_DIR)/sram_clocks.txt

# CLOCK SLEW
# The SDC holds every pin of the clock network to 60 ps at every corner. The
# split aims at 42 ps on placement's estimate, since sign-off's extraction of
# the routed tree reads slews about a tenth above it.
split_slow_clock_nets 42 5

# PORT BUDGETS AGAINST THE BUILT TREE
# Port delays count from the mean clock arrival at the registers, which
# exists only now. The flow has dropped SDC_FILE by this stage.
set ::clock_tree_built 1
source $::env(BANK_SDC)
# The repair reads the split clock nets' wires from an estimate made after
# the clocks are defined again.
estimate_placed_wires

# TIMING REPAIR
repair_timing_helper
detailed_placement
estimate_parasitics -placement

report_bank_stage cts
