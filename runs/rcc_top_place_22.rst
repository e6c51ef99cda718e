rcc_top run 22: rebuilt from an empty build folder, with the data transition limit in the SDCs
==============================================================================================

The build folder of the earlier runs was gone at the start of this session, so every result was
built again from the committed files. Run 22 is top run 21 (RTL of ``abeed9f``) with the flow of
``da8bd7d``: the top's SDCs of both modes now set ``set_max_transition 320`` on the design, the
limit that the cells' Liberty gives their own inputs. The banks' views give their input pins no
limit, and on run 21's global routes a fill bus that crosses two banks reached 2.46 ns at the bank
pins behind one buffer (``rcc_top_route_21.rst``), which no repair mended. Logs were kept outside
the repository.

The bank beside it is bank run 21, the bank of run 20 rebuilt by ``make -j2 top-grt`` from the
same empty folder (``rcc_bank_21.rst``).

Synthesis and placement
-----------------------

Four threads, beside the bank's flow on eight:

================================ ==========================================================
Yosys                            7 min 53 s; 139,568 cells, as in runs 14 to 21
floorplan (all steps)            3 min 5 s; die 295,897 um2 and spine 123.12 um high, as before
global placement                 25 min; overflow 0.133 at the iteration kept
repair_design (3_4)              1,020 slew and 1 fanout violations: 1,314 buffers in 1,021
                                 nets, 30 cells resized (2 min 47 s)
detailed placement and the       9 min; 1,665 endpoints failed setup before the repair of
setup repair of the worst tenth  the worst tenth (166 repaired: 5 buffers in, 3 out, 93 cells
                                 resized, 67 of them by Vt)
================================ ==========================================================

Figures at the end of the stage (``post_detail_place.tcl``, SS setup and FF hold with placement
estimates and an ideal clock):

======================= ====================== ======================
                        Run 21                 Run 22
======================= ====================== ======================
setup WNS at SS         -3.2 ps, 2 endpoints   -0.0 ps, 1 endpoint
setup TNS               -6.2 ps                -0.0 ps
hold WNS at FF          +5.2 ps                +5.3 ps
cells                   152,266                154,877
SLVT share              18.1%                  17.8%
======================= ====================== ======================

The worst endpoints are a merge register into port 0's response (``u_merge_23/merge_data[267]``
to ``u_port0/fab_rsp_data[110]``, -0.0 ps) and three fill inputs of bank 6 (+0.1 to +1.8 ps).

Slew after placement
--------------------

A probe (``report_check_types -max_slew -max_capacitance -violators`` with placement estimates,
both corners loaded) on ``3_place.odb`` still finds 649 pins over 320 ps: 32 ``apb_prdata`` and
29 ``scan_out`` ports, 33 ``rsp_in_message`` registers, 27 fill inputs of bank 6 and 8 of bank
7, 15 in the taps, and about 500 inputs of ``place*`` and ``wire*`` buffers. The worst is
``apb_prdata[23]`` at 822 ps and bank 6's ``fill_data[147]`` at 765 ps. Detailed placement moved
cells up to 85.9 um, most of them off the banks (``off_banks.tcl``), after ``repair_design`` had
run, which lengthened the nets of the buffers it had placed. The global route stage's
``repair_design`` works to the same limit on global-route parasitics; the placement stage was not
run again.

A trial of the later stages on the placed bank's abstract
---------------------------------------------------------

While the bank was rebuilt, a copy of run 22's build folder in a scratch folder ran the tree and
global route stages (ORFS ``do-cts`` and ``do-5_1_grt`` with the top's settings, four threads)
on the placed bank's abstract instead of the routed bank's views. That abstract has no clock tree
inside the bank, so the top's tree balances against a bank latency that the routed bank does not
have, and the figures below say nothing of the real run's timing; they are kept for run times and
for the global route's congestion.

============================== ==============================================================
tree stage                     52 min; before its setup repair 1,391 endpoints failed; after
                               it setup -80.0 ps on 793 at SS, hold at FF -136.9 ps on 1,137
                               after 5,683 hold buffers (18,304 endpoints failed hold before);
                               178,546 cells, SLVT 15.7%
global route: pin access       39 min
global route: route            32 min; overflow 4,783 after ten extra iterations (M2 749,
                               M3 72, M4 653, M5 58, M6 3,223, M7 28), against 1,326 in run
                               21 on the real tree
global route: repair           ``repair_design`` 1 h 43 min (1,500 buffers in 1,142 nets, 81
                               cells resized), against 35 minutes in run 21's stage; its
                               setup repair had not ended when the session closed
============================== ==============================================================

Of the overflow, 4,625 is horizontal and 4,602 of that lies within x 100 to 250 um and y 400
to 500 um, where the horizontal channel between banks 4 and 5 and banks 6 and 7 meets the
blocked channel between the west arm's columns (binned from the stage's congestion report).
The nets there are mostly ``egr_data`` and ``miss_region`` of the west banks and unnamed repair
nets. Run 21 had its overflow in the same place, less of it; whether the trial's 5,683 hold
buffers, placed for a clock that the real views do not give, account for the difference was not
read.
