include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# POST-ROUTE ECO
# The ECO starts from the router's own database, so that its result can take
# the place of 5_route and the stage can run again from the same start.
export ECO_SOURCE     = 5_3_fillcell
export ECO_SOURCE_SDC = 5_1_grt
export ECO_RESULT     = 5_4_eco
export ECO_REROUTE    = all

# MARGINS (ps)
# On bank run 14 the worst setup fell by about 10 ps from the repair to
# sign-off: 5 to 6 in rerouting and 4 more in sign-off's own timing. A setup
# margin of 10 gave +0.4 ps in sign-off, and 20 gave +10.6.
export ECO_SETUP_MARGIN      = 20
export ECO_CHAIN_HOLD_MARGIN = 10
export ECO_HOLD_MARGIN       = 3
export ECO_SLEW_MARGIN       = 10
export ECO_CAP_MARGIN        = 10

# ROUTING
# Bank run 15's ECO route reached one fault after 27 iterations and kept it
# past the 42nd, each late iteration taking minutes. The router stops at 30,
# and the nets of any fault left are routed again from scratch (eco.tcl).
export DETAILED_ROUTE_END_ITERATION = 30
