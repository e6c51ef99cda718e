source [file join [file dirname [info script]] ../common/report.tcl]
source [file join [file dirname [info script]] ../common/clock.tcl]
source [file join [file dirname [info script]] partition_clocks.tcl]

# PORT BUDGETS AGAINST THE BUILT TREE
# Port delays count from the mean clock arrival at the registers, which
# exists only now. The flow has dropped SDC_FILE by this stage.
set ::clock_tree_built 1
source $::env(TOP_SDC)

# PARTITION CLOCKS
orfs_write_db $::env(RESULTS_DIR)/4_1_cts_registers.odb
estimate_parasitics -placement
set bank_latency [dict create \
  slow [liberty_clock_latency $::env(BANK_VIEWS)/rcc_bank_slow.lib] \
  fast [liberty_clock_latency $::env(BANK_VIEWS)/rcc_bank_fast.lib]]
# The chains are SLVT. From the trunk to bank 3's pin (208 um) on top run 19's
# tree, BUFx12f every 90 um took 168.4 ps in RVT and 114.9 ps in SLVT (0.55 ps a
# micron); BUFx16f and BUFx24 were no faster. In RVT, run 20's first tree could
# not bring bank 3 within 70 ps of the top's mean.
set chains [build_partition_clocks $::env(RESULTS_DIR)/partition_clocks.txt \
  $bank_latency BUFx12f_ASAP7_75t_SL 90 0.55]
estimate_parasitics -placement
report_partition_clocks $chains $bank_latency

# PORT REGISTERS
source [file join [file dirname [info script]] port_clocks.tcl]
balance_port_gates BUFx2_ASAP7_75t_R {fab* lnk*} 20

# TREE AS BUILT
orfs_write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 \
  > $::env(REPORTS_DIR)/cts_tree_setup.rpt

# TIMING REPAIR
repair_timing_helper
detailed_placement
estimate_parasitics -placement

report_bank_stage cts
