# Global routing settings of the top's post-route ECO (FASTROUTE_TCL of eco.mk): the platform's,
# then those of the top's global route stage, with its layers and its incremental routes.
source $::env(PLATFORM_DIR)/fastroute.tcl
source [file join [file dirname [info script]] pre_global_route.tcl]
