rcc_bank run 17: rebuild from an empty build folder, and the ECO stage's cell move
==================================================================================

Run 17 is the bank RTL and flow of run 16 with the ECO stage's cell move (``014a2aa``), built by
``make bank-views`` on eight threads from an empty build folder. Up to routing it repeated run
15's figures exactly:

============================================ ============
Figure                                       Run 17
============================================ ============
setup WNS placed (SS, estimated wires)       +20.9 ps
hold WNS placed (FF, ideal clock)            -0.2 ps
setup WNS after the tree                     -4.9 ps
hold WNS after the tree                      -6.2 ps
detailed route                               0 violations, 48 min
setup WNS routed, extracted, before the ECO  -59.2 ps
============================================ ============

The ECO stage (``flow/bank/eco.tcl``) repaired in 2 minutes: 522 Vt swaps on 190 hold-buffer
paths, 7 cells added, 389 cells with a new Vt, 636 nets to route again. Its first routing
attempt stopped on DRT-1231 (two scan-enable pins without an access point) and the stage ran
again with those nets routed from scratch, as it is written to do. Its router then ended its 30
iterations on one fault, the M3 spacing fault between ``u_tracker/_3573_`` and VSS at (43.005,
7.003) um that runs 15 and 16 also kept. Rerouting that net (round 1) kept it, and so did the
cell move (round 2, FLW-0791: 3 cells beside the fault, 6 cells moved two sites, 23 nets routed
again), although the two OA222 cells on the net beside the fault had moved from x = 42.606 to
42.714 um. The stage stopped with 2 DRC entries for that one fault and wrote
``5_4_eco-failed.odb``, so run 17 has no views and no sign-off run.

The net has 25 sinks, and its wire between two of them runs on the M3 track beside the M3 pad
of a VSS via stack whatever the cells' places are. The stage now first puts a routing
obstruction on the fault's layer over the fault's box, widened by 20 nm, routes the signal nets
of such a fault again, and removes the obstructions before the database is written
(``b6c4da7``). That change was started as a make run and as a probe on the failed database
(the obstruction, the net's wire removed, ``detailed_route`` with the stage's 30 iterations);
neither had finished when this record was written, so its effect is not known.
