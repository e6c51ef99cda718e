rcc_top run 24: the mended RTL's tree and global route on bank run 22's views
==============================================================================

Run 24 is top run 23's placement (RTL of ``a622b71``) carried on in the main build folder with
the flow of ``c2b2907``, its tree stage and global route reading bank run 22's views. The tree
stage ran on four threads beside bank run 22's sign-off run, and took 38 minutes. Logs were kept
outside the repository.

Tree stage
----------

The partition clock chains brought every bank within 30 ps of the top's mean clock arrival in two
rounds:

=========== ============================ ============================
Bank        registers against the mean,  registers against the mean,
            SS                           FF
=========== ============================ ============================
u_bank0     -9.0 ps                      +11.7 ps
u_bank1     -3.4 ps                      +10.4 ps
u_bank2     -3.7 ps                      +3.4 ps
u_bank3     -23.5 ps                     +18.5 ps
u_bank4     -10.4 ps                     +10.6 ps
u_bank5     -5.4 ps                      +8.7 ps
u_bank6     -12.9 ps                     +20.9 ps
u_bank7     -13.7 ps                     +20.2 ps
=========== ============================ ============================

The port registers' clock groups end within -22.2 to +55.3 ps of their mean at SS after the
delay round (``flow/top/port_clocks.tcl``). The late groups are the ingress entries' clock gates
(``u_ingress/g_entry[3]`` +55.3 ps, ``g_entry[5]`` +51.9 ps, ``g_entry[0]`` +49.1 ps at SS), which
the delay round cannot move, since it only delays early groups. Run 14's groups stood within
-17.3 to +27.0 ps.

Before repair, 1,164 endpoints failed setup at SS, the worst by 190.6 ps at
``u_bank6/fill_data[110]``. The setup repair of the worst tenth left -29.6 ps on 2 endpoints (47
buffers removed, 8 added, 796 cells resized, 512 of them by Vt). The hold repair then found
15,084 endpoints short at its 10 ps margin, the worst by 161.4 ps in bank 4's egress input queue
(``u_egress_stage/g_input[4].u_queue``), and stopped at -64.1 ps after 8,984 hold buffers in 23
minutes.

=================================== ==========================
After the tree stage (placement      Run 24
parasitics, the stage's report)
=================================== ==========================
setup WNS at SS                     -160.9 ps, 59 endpoints
setup TNS at SS                     -1.22 ns
hold WNS at FF                      -38.6 ps, 317 endpoints
hold TNS at FF                      -2.83 ns
hold WNS at SS                      -20.6 ps
cells                               171,609
SLVT share                          16.1%
utilization                         56.5%
=================================== ==========================

Run 20's tree stage ended at -33.4 ps setup and -39.7 ps hold with 168,771 cells. The hold
repair made the new worst setup paths. From the landing register ``egr_in_message[1833]`` into
the head of bank 4's egress queue, it put an HB4xp67 at the register's output to drive 29.6 fF of
wire, which a probe on the stage's database (placement parasitics) timed at 696.5 ps of slew and
360.5 ps of delay:

.. code-block:: text

   1   1.9   36.6   70.7 1009.3 ^ egr_in_message[1833]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   1  29.6  696.5  360.5 1370.2 ^ hold73152/Y (HB4xp67_ASAP7_75t_R)
   2  32.1  261.5  221.8 1675.3 ^ hold65038/Y (BUFx2_ASAP7_75t_R)

The next worst are ``egr_in_message[1778]`` into the same queue (-59.7 ps), the clock gate of
bank 6's egress landing (``u_bank6/egr_valid`` into ``g_landing[6].u_egr_gate``, -59.6 ps), and
bank 6's region miss into the allocator (-30.9 ps, as in run 20). The global route stage's
``repair_design`` works to the SDCs' 320 ps data transition limit, so it is the first step that
can size or buffer such a hold buffer.

Global route
------------

The global route stage (``make top-grt``, four threads) took 21 minutes for pin access and 42
minutes for the route, and ended its ten extra iterations with 14,478 gcells of overflow (M2
1,845, M3 291, M4 1,535, M5 299, M6 10,449, M7 59), against 1,326 in run 21 and 4,783 in run 22's
trial. Binned from the stage's congestion report, 10,252 of it lies on gcells with no capacity
and 12,200 within x 100 to 250 um and y 400 to 500 um: over banks 5 and 7 and in the horizontal
channel beside the junction where it meets the blocked channel between the west arm's columns.

A probe counted 3,191 cells in the west arm's horizontal channel on run 23's placement (3,242
after the tree), and 461 nets of those cells with pins on both sides of the junction. The
largest groups:

====== ===========================================================================
Nets   Shape
====== ===========================================================================
180    a BUFx3 east of the junction driving only a ``fill_data`` pin of bank 6
46     a BUFx3 east of the junction driving a buffer west of it
38     a buffer west of the junction driving a spine buffer east of it
37     a buffer west of the junction driving one east of it
26     a BUFx2 east of the junction driving bank 7's ``fill_addr`` and a buffer west of it
====== ===========================================================================

The first group's drivers are fed by a BUFx2 east of the junction that also drives bank 7's
pin. Placement's repair had buffered the fill nets shared by banks 6 and 7 as chains along the
channel, so bank 6's branch ran through the junction, where the channel's 12 um of horizontal
tracks are the only way across.

The fix, judged on placement
----------------------------

``2f82982`` adds ``flow/top/channel_sides.tcl`` to the placement's last step. A channel buffer
whose loads all lie in the channel across the junction is moved under them and fed from the net
before its old chain of channel buffers, which comes from the spine; a channel buffer whose loads
all lie off the channel and whose driver sits across the junction is moved beside its driver.

Each form was tried in a scratch folder by running the detailed placement step again from run
23's ``3_4_place_resized.odb``, and judged by one global route of the placed database (bank run
22's LEF, the stage's layer settings from ``pre_global_route.tcl``, ten extra iterations, no pin
access, four threads, about 20 minutes). The same route of run 23's own placement gives the
stage's figure within 1.4%:

=============================================== ============ ======== ======
Placement                                       Moved        Overflow M6
=============================================== ============ ======== ======
run 23, as placed                               none         14,672   10,679
first form: moved under the loads only          383          5,723    3,791
``2f82982``: fed anew, or moved to the driver   334 (279     2,653    1,729
                                                fed anew)
=============================================== ============ ======== ======

The first form also moved buffers whose loads were on the spine across the junction, which moved
their crossing to the input net. What is left of ``2f82982``'s overflow lies at the junction
(about 2,300 gcells: bank 6's outputs such as ``egr_data`` and ``err_addr`` towards the spine,
and nets of the tap of bank 7) and in the south arm (about 550, the APB bridge's registers in
the channels either side of bank 2 joined across it, ``u_apb_bridge/_013_`` alone 267 gcells on
a scan link at y 75 um). The setup repair that follows in the placement step found no setup
violation. Top run 25 is the main build folder's placement with ``2f82982``; its
``3_5_place_dp.odb`` is byte for byte the trial's.

The stage's ``repair_design`` then took 1 h 48 min on the overflowed grid (1,267 slew and 1
capacitance violations, 1,936 buffers in 1,266 nets, 69 cells resized), and its incremental
route 9 minutes. Its setup repair found 2,649 endpoints failing, worst -539.8 ps at bank 6's
fill inputs, and was stopped at -478.8 ps after 300 iterations, since run 25 supersedes the
database; no ``5_1_grt.odb`` was written.
