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
