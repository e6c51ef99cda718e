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
driving the wire to bank 4's egress queue. The global route stage started at the end of the
session; see below for what it reached.
