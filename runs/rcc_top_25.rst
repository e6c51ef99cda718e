rcc_top run 25: placement with the junction fix, and its tree
===============================================================

Run 25 is top run 24 with ``2f82982`` (``flow/top/channel_sides.tcl``) in the placement stage,
in the main build folder, on four threads. Its global placement and repair are byte for byte
run 23's, and its ``3_5_place_dp.odb`` is the trial's of ``runs/rcc_top_24.rst``: 334 buffers
moved across the junction, 279 of them fed from the net before their old chain. The global route
of that placed database, without pin access, left 2,653 gcells of overflow (run 23: 14,672).

The tree stage, on bank run 22's views, took 41 minutes:

=================================== ========================== ==========================
After the tree stage (placement      Run 24                     Run 25
parasitics, the stage's report)
=================================== ========================== ==========================
setup WNS at SS                     -160.9 ps, 59 endpoints    -160.9 ps, 43 endpoints
setup TNS at SS                     -1.22 ns                   -0.94 ns
hold WNS at FF                      -38.6 ps, 317 endpoints    -38.6 ps, 317 endpoints
hold WNS at SS                      -20.6 ps                   -20.6 ps
cells                               171,609                    171,646
SLVT share                          16.1%                      16.2%
=================================== ========================== ==========================

The worst path is run 24's: a hold buffer at the landing register ``egr_in_message[1833]``
driving the wire to bank 4's egress queue.

Global route
------------

``make top-grt`` on four threads: pin access 22 minutes, the route 25 minutes. After ten extra
iterations the overflow is 2,627 gcells (M2 641, M3 7, M4 362, M5 19, M6 1,539, M7 59), against
14,478 in run 24 and 1,326 in run 21. Binned from the stage's congestion report, 2,281 of it lies
at the west arm's junction (x 100 to 250 um, y 350 to 550 um) and 267 in the south arm; 1,679
lies on gcells with no capacity. The stage's ``repair_design`` was still running when the session
ended, so it wrote no database, and no timing on global-route parasitics was read.
