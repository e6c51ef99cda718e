# DATA TRANSITION LIMIT OF THE POST-ROUTE ECO (ECO_EDITS of eco.mk)
# The top's SDCs set no max_transition for data, and the bank's views give their input pins no
# limit, so nothing bounds the slew at a bank's input pin. On top run 21's global routes
# (estimate_parasitics -global_routing, after the stage's repair) the fill inputs of banks 6
# and 7 reached 2.4 ns behind one buffer and 840 um of wire, and set the stage's 97 setup misses
# (runs/rcc_top_grt_21.rst). With the 320 ps that the cells' Liberty gives their own inputs set
# on the whole design, 1,951 pins were over it, against 343 cell inputs without it; most of the
# rest are the banks' fill and request inputs. The repair of the ECO works to that limit, and the
# database's SDC keeps it. It changes no net before the repair, so it adds no name to estimated.
set_max_transition 320 [current_design]
