# ROUTING
# The global router sees M8 with no capacity, so that M7 over the banks stays open to it; detailed
# routing keeps signals on M2 to M7.
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/pre_global_route.tcl
export PRE_DETAIL_ROUTE_TCL = $(TOP_FLOW)/pre_detail_route.tcl

# FINISH
# The platform gives M8 and M9 no resistance, which stops the drop analysis of
# the final report.
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/pre_final_report.tcl
export ADDITIONAL_GDS       = $(BANK_GDS)
export GDS_ALLOW_EMPTY      = fake.*
