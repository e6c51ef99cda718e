BANK_ECO_FIX_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
include $(BANK_ECO_FIX_DIR)eco.mk

# POST-ROUTE ECO, FIX ROUND
# A second round on the first round's routed result and its extraction. The
# first round moved sign-off setup from the repair's aim of +20 ps to -39.1 ps
# on three input paths and left three slew violations on new wires (bank run
# 19). This round repairs on those wires and buffers input ports that meet
# logic directly (eco_ports.tcl). It routes every signal net again from its
# global route, as the first round does: on bank run 22, routing only the 241
# nets that it changed, around the first round's wires, left three M3 spacing
# faults against the rails beside the south edge's input hold buffers after
# all three fault rounds, and routing every net ended with none.
export ECO_SOURCE     = 5_4_eco
export ECO_SOURCE_SDC = 5_4_eco
export ECO_SPEF       = 5_4_eco_after.spef
export ECO_RESULT     = 5_5_fix
export ECO_REROUTE    = all
export ECO_EDITS      = $(BANK_ECO_FIX_DIR)eco_ports.tcl
# Clock nets whose loads read over this on the first round's extraction are
# split by the edits (eco_ports.tcl). Sign-off's limit is 60 ps.
export ECO_CLOCK_SLEW = 50
