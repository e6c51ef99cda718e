include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# POST-ROUTE ECO, VT ROUND (eco_vt.tcl)
# Faster-Vt twins of cells on the paths that the fix round's extraction
# leaves under the margin. The round keeps every wire, so the margin only has
# to cover the difference between this timing and sign-off's own, which was
# about 4 ps on bank run 14.
export ECO_SOURCE          = 5_5_fix
export ECO_SOURCE_SDC      = 5_5_fix
export ECO_SPEF            = 5_5_fix_after.spef
export ECO_RESULT          = 5_6_vt
export ECO_VT_SETUP_MARGIN = 10
# Clock nets whose loads read over this on the fix round's extraction get a
# faster-Vt driver. Sign-off's limit is 60 ps; the routed bank of run 23 read
# up to 62.0 ps at SS on its own extraction, where placement's estimate had
# read 40.4 ps.
export ECO_VT_CLOCK_SLEW   = 50
export ECO_HOLD_MARGIN     = 3
