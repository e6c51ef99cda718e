BANK_ECO_FIX_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
include $(BANK_ECO_FIX_DIR)eco.mk

# POST-ROUTE ECO, FIX ROUND
# A second round on the first round's routed result and its extraction. The
# first round routes every signal net again, which moved sign-off setup from
# the repair's aim of +20 ps to -39.1 ps on three input paths and left three
# slew violations on new wires (bank run 19). This round repairs on those
# wires, buffers input ports that meet logic directly (eco_ports.tcl), and
# routes only the nets it changed: its changes are few, where the first
# round's 636 changed nets routed around old wires kept a spacing fault.
export ECO_SOURCE     = 5_4_eco
export ECO_SOURCE_SDC = 5_4_eco
export ECO_SPEF       = 5_4_eco_after.spef
export ECO_RESULT     = 5_5_fix
export ECO_REROUTE    = changed
export ECO_EDITS      = $(BANK_ECO_FIX_DIR)eco_ports.tcl
