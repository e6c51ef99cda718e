include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# POST-ROUTE ECO
# Repair of the routed top on its extracted parasitics, then detailed routing of what the repair
# changed. The script is the bank's post-route ECO (flow/bank/eco.tcl), which serves both levels
# and stays beside the bank's flow, since the bank's stage keys hold its path. It starts from the
# router's own 5_3_fillcell, so that it can run again from the same start, and its result takes
# the place of 5_route. Its summary table is headed "rcc_bank ECO" at both levels.
export ECO_SOURCE     = 5_3_fillcell
export ECO_SOURCE_SDC = 5_1_grt
export ECO_RESULT     = 5_4_eco

# Only the nets that the repair changes are routed again: the top's whole detailed route takes
# hours (runs/rcc_top_grt_21.rst), against about an hour for the bank's.
export ECO_REROUTE    = changed

# The repair's global route needs the top's layers and adjustments (M8 as a plan-only layer, M7
# whole over the banks), which the stock script replaces with the platform's when it sources
# FASTROUTE_TCL. eco_routing.tcl gives it the platform's and then the top's own.
export FASTROUTE_TCL  = $(TOP_FLOW)/eco_routing.tcl

# The repair's data transition limit and its estimates of changed nets (eco_edits.tcl).
export ECO_EDITS      = $(TOP_FLOW)/eco_edits.tcl

# MARGINS (ps), as the bank's first round.
export ECO_SETUP_MARGIN      = 20
export ECO_CHAIN_HOLD_MARGIN = 10
export ECO_HOLD_MARGIN       = 3
export ECO_SLEW_MARGIN       = 10
export ECO_CAP_MARGIN        = 10

# ROUTING
# Signals stay on M2 to M7 (pre_detail_route.tcl), which the stock arguments of the script do not
# set. The router stops at 30 iterations, as at the bank.
export DETAILED_ROUTE_ARGS = -bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter 30 \
                             -verbose 1 -drc_report_iter_step 5
