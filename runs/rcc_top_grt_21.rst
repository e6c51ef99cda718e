rcc_top run 21: the main build folder to global route, and a first detailed route
===================================================================================

Run 21 is top run 20 rebuilt in the main build folder with the flow of ``1271674``, and then its
global route stage with the setup repair of ``971a0bc``. Logs were kept outside the repository.

Placement and tree: the same databases
--------------------------------------

``make top-cts`` ran placement and the tree stage again on four threads, because the main branch
had changed the top's partition clock procedures (``c9907a7``, ``079796e``) after run 20's
trial folder was set up. Placement took about 27 minutes and the tree stage 50 minutes, next to
other runs. ``3_3_place_gp.odb``, ``3_5_place_dp.odb``, ``3_place.odb`` and ``4_cts.odb`` are
byte for byte those of run 20, so run 21 has run 20's placement and tree figures
(``rcc_top_cts_20.rst``), and the changes of those two commits alter no result.

Global route with setup repair
------------------------------

The stage now repairs slew, capacitance and setup on global-route parasitics and leaves hold to
a repair on extracted parasitics after detailed routing (``971a0bc``: ``SKIP_INCREMENTAL_REPAIR``
is 0 again, and ``pre_global_route.tcl`` gives the stage's ``repair_timing_helper`` the flag
``-setup``). It ran first in a trial folder, from run 20's tree database, with the flow of
``971a0bc`` but for comment lines in ``route.mk``; the main build's tree database is the same
file, so that trial's ``5_1_grt.odb``, its SDC, guides and logs were copied into the main build
folder and the stage's content key left as ``make`` wrote it, instead of running the same two
hours again. ``make top-grt`` then reports the stage current.

Four threads, beside other runs, 2 hours 3 minutes:

====================================== ============================================
pin access and route                   27 and 29 minutes; overflow 1,326 after ten
                                       extra iterations (M2 184, M3 24, M4 240, M5 6,
                                       M6 864, M7 8), as in run 20
``repair_design``                      35 minutes: 848 slew and 7 capacitance
                                       violations, 768 buffers in 782 nets, 87 cells
                                       resized; its incremental route 4 minutes
setup repair, worst tenth              25 minutes: 201 of 2,017 failing endpoints
                                       repaired (53 buffers removed, 45 inserted, 878
                                       cells resized, 615 of them by Vt)
cells                                  169,533
====================================== ============================================

A probe read the stage's database in OpenSTA with its global routes
(``estimate_parasitics -global_routing``, both corners loaded, no repair):

====================== ================================ ================================
                       Run 20, stage without repair     Run 21
====================== ================================ ================================
setup at SS            2,042 endpoints, -545.6 ps       97 endpoints, -378.7 ps
hold at FF             3,942 endpoints, -81.0 ps        3,912 endpoints, -84.5 ps
hold at SS             848 endpoints                    865 endpoints
====================== ================================ ================================

The 97 setup misses are bank 6's and bank 7's fill inputs. At the worst,
``u_bank6/fill_data[206]``, one BUFx4 from the fill relay drives both banks' pins through 842.5
um of global route (M2 211, M3 185, M4 123, M5 226, M6 98, M7 80 um of guides), whose slew at
the pin reaches 2,457 ps and whose wire takes 819.6 ps. The net is not dont-touch, yet neither
``repair_design`` nor the setup repair buffered it. Run 20's worst fill input had the same shape
(843.6 um behind a BUFx5). The top's SDCs set no ``max_transition`` for data, and the bank's
Liberty views give their input pins no limit, so nothing bounds the slew at a bank's input pin
and ``repair_design`` counts no violation there. That is the likely reason; no run has tested it
yet. A data transition limit in the top's SDCs, such as the 320 ps that the cells' Liberty
gives their own inputs, would give the repair a bound at those pins, at the cost of a rebuild
from synthesis, since the SDC is an input of every stage.

The clock nets at global route: a correction
--------------------------------------------

``rcc_top_grt_19.rst`` counted 2,144 of 3,253 clock nets over twice their half perimeter and
named detours of the clock trunk as the cause of the hold misses. That count compared the guides
of nets with many pins against their half perimeter, which a Steiner tree of many pins exceeds
by itself. A probe over the two-pin nets of 20 um or more (``openroad -python`` on the global
route databases) finds few detours:

============ ==================================== ====================================
             Clock nets, over 2x + 20 um          Signal nets, over 2x + 20 um
============ ==================================== ====================================
Run 19       3 of 40                              214 of 16,228
Run 20       2 of 46                              186 of 15,891
============ ==================================== ====================================

The few are real and matter: ``clknet_1_0_0_clk`` in run 19 (47.2 um apart, 200.6 um) and the
partition clock chains' nets between repeaters (``u_bank0_clk_0``: 91.3 um apart, 300.4 um in
run 20; ``u_bank6_clk_0``, ``u_bank7_clk_0``, 186 and 152 um). What moves hold on the far
paths is the upper level of the gated subtrees: ``clknet_1_0__leaf_u_fill_relay/load_clk`` drives
12 leaf buffers spread over 45 by 55 um through 309 um of M4 and M5, and takes 94.8 ps of wire
at SS with a slew of 289.5 ps at its far pin, where the tree stage balanced the tree on
placement estimates. The hold misses at the fill relay (run 21 worst: -84.5 ps at
``u_fill_relay/relay_data[93]``) come from such capture branches.

A probe of run 20's tree database routed with the clock allowed on M2 to M7 (instead of M4 to M7)
did worse: setup failed on 2,716 endpoints and hold at FF on 8,573 (worst -183.2 ps). The clock
stays on M4 to M7.

A first detailed route (run 20's global routes)
-----------------------------------------------

Run 20's global routes without repair went into the flow's detailed route stage in its trial
folder, on eight threads, with the iterations capped at 10 for a first GDS. Pin access took about
15 minutes. The first iteration took 1 hour 48 minutes, beside eleven other threads for most of
it, and ended with 95,449 violations:

=============== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ======
Type            M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
=============== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ======
CutSpcTbl       0      0      0      0      1,189  0      824    0      222    0      326    0
EOL             0      4,354  0      1,177  0      555    0      50     0      25     0      11
Metal Spacing   432    2,141  0      5,087  0      1,652  0      334    0      179    0      76
Recheck         90     12,336 0      9,625  0      3,192  0      1,028  0      253    0      25
Rect Only       0      0      0      0      0      104    0      208    0      232    0      0
Short           0      9,214  513    3,261  49     2,008  141    799    147    1,376  114    344
eolKeepOut      0      23,841 0      4,035  0      2,987  0      358    0      385    0      150
=============== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ======

The second iteration stood at 85,291 after 10% of its work and 16 minutes, and was stopped then
to free its threads; no database was written. The bank's first iteration had 17,053 violations
on about 35,000 cells (0.49 a cell, against 0.56 here), and its whole route took 96 minutes
on eight threads (bank run 14). At the bank's pace the top's 169,000 cells would need about
five times that, more than a session's runs can hold next to the stages before it.

Detailed route in passes (run 21)
---------------------------------

The route now runs in passes (``5e8c33d``, ``flow/top/route_pass.tcl``, ``make
top-route-passes``), each an OpenROAD session that writes its database with the violations
left, so that a session's end costs only the pass that was running. Run 21's pass 1 started from
the main build's global routes on eight threads. Its first iteration took 1 hour 45 minutes and left 95,933 violations, spread by type and layer as in the trial
above (M2 end-of-line keep-out 23,622, M2 recheck 12,331, M2 shorts 9,208). The pass was given
``-droute_end_iter 1``, which the router takes as the number of its last iteration, counted from
0, so it went on into a second iteration; that pass was stopped before landing with no database
written. ``route_pass.tcl`` now gives the router one less than the pass's iterations, which
changes every pass's key, so the passes start again from pass 1. Whether a later pass keeps and
repairs the wires of the pass before, as the design of the passes assumes, has not been seen yet.

Global-route derating of M2 and M3 (probe)
------------------------------------------

The first iteration's violations lie mostly on M2. A probe routed run 21's tree database with
M2 and M3 derated to 0.45 and 0.35 (the platform gives 0.25 to every layer): overflow rose to
3,456 (M6 2,355, M4 463, M2 407), and the router's first iteration on those routes stood at 9,674
violations at 10% of its work, against 9,682 on run 21's routes and 9,676 on run 20's. A second
probe at 0.6 and 0.45 had not ended its overflow iterations after 95 minutes and was stopped.
The derating was not taken.

The top has no routed database, GDS or sign-off run yet.
