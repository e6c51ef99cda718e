# ROUTING
# The global router sees M8 with no capacity, so that M7 over the banks stays open to it; detailed
# routing keeps signals on M2 to M7.
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/pre_global_route.tcl
export PRE_DETAIL_ROUTE_TCL = $(TOP_FLOW)/pre_detail_route.tcl

# The global router halves M7 over the banks for vias that a crossing never needs, so 4 of the 8
# tracks a gcell count there. The signals of banks 6 and 7 need about 5 over bank 5 (run 13,
# third global route: 4,082 gcells at 5 on 4 after its fifth extra iteration), which the
# detailed router has room for. The global routes are kept with that overflow after ten
# iterations, and the detailed router's count of violations decides.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose

# The kit has no antenna diode, so antenna repair at global routing only checks. With overflow
# left after an incremental route, that repair drops the global routes (GRT-0246, then EST-0005
# in the stage's next estimate; top run 17's trial, and a probe on the bank's tree database with
# its layers derated into overflow). Antennas are checked after detailed routing.
export SKIP_ANTENNA_REPAIR = 1

# The stage repairs slew, capacitance and setup on global-route parasitics, and leaves hold to the
# repair on extracted parasitics after detailed routing (pre_global_route.tcl). In run 19 the
# stage's repair_design took 74 minutes (945 slew violations, 1,066 buffers) and its setup repair
# of the worst tenth took setup from -786.8 ps on 1,721 endpoints (bank 6's fill inputs) to -5.9
# ps on 3 in about half an hour. Its hold repair then faced 11,806 endpoints (worst -150.9 ps)
# and, each buffer rerouting its nets, had made 260 iterations when it was stopped about half an
# hour later. Without any repair (run 20) a fill input of bank 6 read -544.9 ps on global routes:
# its net ran 844 um, 585 of them on M2 and M3, behind a single BUFx5. On run 20's tree this stage
# took 2 hours 3 minutes on four threads: repair_design 35 minutes (848 slew violations, 768
# buffers), setup repair 25 minutes; 2,017 endpoints failed setup before it and 97 after it
# (worst -378.7 ps, bank 6's and 7's fill inputs), and hold at FF failed on 3,912 (-84.5 ps).
export SKIP_INCREMENTAL_REPAIR = 0

# FINISH
# The platform gives M8 and M9 no resistance, which stops the drop analysis of
# the final report.
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/pre_final_report.tcl
export ADDITIONAL_GDS       = $(BANK_GDS)
export GDS_ALLOW_EMPTY      = fake.*
