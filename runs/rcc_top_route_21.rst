rcc_top run 21: detailed route in passes, and a trial of the post-route ECO
===========================================================================

Run 21's global routes (``rcc_top_grt_21.rst``) went into the detailed route passes of
``top.mk`` in the main build folder. Logs were kept outside the repository.

Route pass 1
------------

``make top-route-passes`` with the flow of ``a0d44e6``: pin access 15 minutes, track assignment
2 minutes, and the router's first iteration 1 hour 52 minutes on eight threads, beside up to
eight other threads for most of it (peak 22.7 GB). The router counted 95,933 violations, as run
20's trial had (95,449). Its report holds 50,360 entries, since it merges some; the pass's count
file took the report's entries (50,360), which ``route_continue.tcl`` no longer does.

The report's entries lie in the spine, fairly evenly along it (a probe's count on a 40 um grid,
rows y = 160 to 280 um): 500 to 2,355 a square, most in the west half, and almost none over
the banks or in the notch. The commonest kinds are M2 end-of-line keep-out (8,055), M2 shorts
(5,158), M3 spacing (5,072), M2 rechecks (4,565) and M2 end-of-line spacing (4,329). This is
pin access on M2 in a spine whose synthesized netlist has 45,645 flops among 139,568 cells, and not congestion at
one place.

Later passes: the router's schedule in single steps
---------------------------------------------------

``detailed_route`` given a routed database runs as an incremental route: the router's schedule
turns its first three iterations, which rip up and reroute every net, into iterations that only
route unrouted nets, and starts again from iteration 0 (read in ``FlexDR::main`` of OpenROAD's
source). A pass that ran it would never reach the schedule's later iterations. Bank trials in a
scratch folder, on bank run 20's global routes (a pass 1 of one iteration on four threads:
17,053 violations, 25 minutes), showed more; each later session spent 9 minutes on pin access:

=============================================== ============================================
Start of the session on pass 1's wires           Result
=============================================== ============================================
stock ``detailed_route``, and a single step      DRT-1231 (a pin without an access point) on
that routes only unrouted nets                   ``u_tracker/g_entry[3].half_q`` and
                                                 ``u_egress/g_beat[0].poison_q``, pins that
                                                 pass 1 had routed; the single step stopped
                                                 with that error
single step with iteration 1's settings          stopped in
(offset -2)                                      ``FlexDR::initDR_mergeBoundaryPin``, an index
                                                 out of range (signal 6)
single step rerouting near violations, offset    ended at once with 0 violations, as the
0, then iteration 1                              database carries none; iteration 1 then
                                                 skipped the tiles and counted 865 of the
                                                 17,000 or so, a count that is not the design's
single step with iteration 1's settings at       17,469 violations in 65 minutes (three
offset 0, then iterations 1 to 4 as scheduled    threads, beside other runs); then 3,910 (53
                                                 minutes), 3,195 (42), 664 (23) and 402 (4)
=============================================== ============================================

The router counts a session's first step as its iteration 0, which starts its workers at the
die's corner and routes every tile. So passes after the first run ``route_continue.tcl``: single
steps through the schedule from the first iteration that no earlier pass ran, the first of them
with an offset of 0. That step costs one iteration more a pass, and on the bank it left about as
many violations as the pass before (17,469 against 17,053); the steps after it then run as the
schedule has them and converge (402 after iteration 4; the stock route's later iterations on
bank run 20's global routes are not recorded for comparison).

Top route pass 2 was started with ``653c59a`` (a step at offset 0 and then iteration 2, twelve
threads) and stopped after 65 minutes, 10% into its first step, once the bank trial had shown
that the first step only repeats the pass before; no database was written. A pass that would
start among the schedule's iterations near violations needs the violations first, and the only
step that finds them without rerouting every net, the unrouted-only kind, stopped with DRT-1231
on the bank; ``route_continue.tcl`` begins such a pass with it, untried. So pass 2 now runs
until no violation is left or 30 iterations, on fourteen threads. A top iteration took 1 hour
52 minutes on eight threads beside other runs, and the bank's whole route takes about five
times its first iteration, so pass 2 needs about five hours and a session to itself.

Slew at the banks' inputs
-------------------------

A probe read run 21's global route database with its global-route parasitics. The net of
``u_bank6/fill_data[206]`` (``net46425``: 108.0 fF of wire, 5.9 fF of pins) has 77.8 ps of slew
at its driver, ``place46426/Y`` (BUFx4, at 238, 280 um), and 2,457 and 2,412 ps at the pins of
banks 6 and 7 (at 70 and 238, 453 um). The driver's limit is met, and a bank pin has none, so
``report_check_types -max_slew`` finds 343 violations, all at cell inputs (the worst 1,160.9 ps
at ``rebuffer69472/A``). With ``set_max_transition 320`` on the design it finds 1,951: bank 6's
fill data 230 pins, bank 7's request data 181 and fill data 162, bank 3's fill data 161, bank
0's 157, bank 4's 151, the taps' registers 112, and 32 ``apb_prdata`` and 26 ``scan_out``
ports among the rest. This confirms the cause named in ``rcc_top_grt_21.rst``. The top's ECO
stage (``653c59a``) repairs to that limit (``flow/top/eco_edits.tcl``); the SDCs still set
none, which a rebuild from synthesis would change.

The ECO's first stages on route pass 1's database
-------------------------------------------------

A trial ran the ECO's extract and repair stages (``flow/top/eco.mk`` of ``653c59a``) on a copy
of route pass 1's database in a scratch folder, its violations and all, on four threads beside
the other runs:

======================================= ============================================
extraction                               5.2 minutes, 432 MB of SPEF; every connected
                                         driver annotated (718 outputs without loads)
global route of the repair stage         33 minutes (overflow iterations as in the
                                         stage)
figures before repair (extracted, SS     setup -381.3 ps, TNS -11,366 ps; hold at FF
setup, FF hold, the cells' own limits)   -89.3 ps, at SS -40.7 ps; 1,321 slew and 37
                                         capacitance violations
Vt swaps and hold chain cuts             none: 842 paths under the 20 ps setup margin,
                                         no hold buffer on them to cut
``repair_design`` with the 320 ps limit  171,000 of 175,571 nets after 61 minutes
                                         (3,023 buffers, 418 cells resized, 2,297 nets
                                         repaired), when the trial was stopped; the
                                         first 54,000 took 55 minutes. Each repaired
                                         net routes the dirty nets again in the
                                         overflowed global route grid
                                         (``FastRouteCore::mazeRouteMSMD`` under
                                         ``updateDirtyRoutes``, read from the process's
                                         stack three times)
======================================= ============================================

On the bank the same step takes 0.2 minutes, and at the top the setup and hold repairs after
it would route dirty nets the same way. The top's ECO now takes its estimates of changed nets
from placement (``flow/top/eco_edits.tcl``): nets that the repair leaves alone keep their
extracted parasitics. A second trial ran the repair stage with that change (``d3435a8``) on the
same extraction, four threads:

======================================= ============================================
global route, figures before, port       48.1 minutes, the same figures as the first
paths                                    trial
``repair_design`` with the 320 ps limit  1.2 minutes: 2,353 slew and 8 capacitance
                                         violations found, 3,319 buffers, 427 cells
                                         resized
setup repair (margin 20 ps)              3.9 minutes: WNS +20.3 ps on the repair's own
                                         estimate, 5 buffers, 72 cells resized
hold repair (margin 3 ps)                2.8 minutes: 4,272 endpoints, 1,018 hold
                                         buffers, WNS +3.0 ps on its estimate
changes                                  6,685 cells added, 459 resized, 193 Vt swaps;
                                         13,142 nets to route again
======================================= ============================================

So the data transition limit mended the setup misses at the banks' fill inputs, as the probe
above suggested, and the whole repair took under 10 minutes. The figures are the repair's
estimates on a route with 95,933 violations; the stage's incremental global route was running
when the session ended, and its detailed route, which needs a clean route to start from, was
not run. The stage is to run again on the routed top.
