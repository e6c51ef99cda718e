Integration
===========

GROSGRAIN-RCC is delivered as one hardened block, ``rcc_top``, with the eight bank partitions
(``rcc_bank``, instances ``u_bank0`` to ``u_bank7``) merged into it. Its outline is an L whose
notch, at the northeast corner, is left for the scale-up link controller. It has one core clock
domain and one APB domain. The ports and their behaviour are given in Interface, and the
floorplan is derived in Specification, section Floorplan. All sizes below are the planned ones
from a 150 x 150 um partition and are corrected from the trial synthesis.

Hand-off views
--------------

================= ======================== ===================================================
View              Per                      Content
================= ======================== ===================================================
GDS               block                    ``rcc_top`` with all eight bank copies merged
LEF               block                    L outline, signal pins, power pins on M9,
                                           obstructions on M1 to M9 over the L only
Liberty           corner                   timing model of ``rcc_top`` at SS (0.63 V, 100 C),
                                           TT (0.70 V, 25 C) and FF (0.77 V, 0 C)
netlist           level                    final Verilog of ``rcc_top`` and ``rcc_bank``
SPEF              level and corner         extracted parasitics of ``rcc_top`` and ``rcc_bank``
SDC               mode                     ``func`` and ``shift``
================= ======================== ===================================================

The Liberty models are written from an SDC with no driving cell on the clock port, so that the
integrator's own clock driver is not counted twice. The netlists and SPEF of both levels allow a
flat timing run of the block inside the chip. The Makefile builds every view from a clean
checkout.

Outline
-------

================================ ==================================== ================
Item                             Extent                               um or um2
================================ ==================================== ================
bounding box                     x 0 to 636, y 0 to 542               344,712
notch (link controller)          x 312 to 636, y 230 to 542           324 x 312
block area                       the L                                243,624
spine                            x 0 to 636, y 150 to 230             636 x 80
================================ ==================================== ================

The notch is free of the block's cells, wires and obstructions on every layer.

Pin edges of the block
----------------------

================================ ========================================== ====== ======
Ports                            Edge                                       Layer  Pins
================================ ========================================== ====== ======
``fab0_*``, ``fab1_*``           west edge, on the spine                    M4, M6 1,196
``clk``, ``rst_n``               west edge, on the spine                    M4     2
``lnk_in_*``, ``lnk_out_*``      south edge of the notch, facing the        M5     584
                                 link controller
``apb_*``                        south edge, in the channel between banks   M5     90
                                 1 and 2
``scan_*`` of banks 0, 1, 4, 5,  south edge, in the channel between banks   M5     50
6 and 7, ``scan_en``,            0 and 1
``scan_mode``
``scan_*`` of banks 2 and 3 and  south edge, in the channel between banks   M5     24
of the top's chains              2 and 3
``VDD``, ``VSS``                 feed points on M9, 50 um pitch over the L  M9
================================ ========================================== ====== ======

The 80 um spine edge offers 2,916 tracks on M4 and M6 for the 1,198 pins on the west edge. The
notch's south edge is 324 um long, and the link pins take 56 um of it on every second M5 track.

Partition pin plan
------------------

Every copy of ``rcc_bank`` has the same pin plan. The signal pins are on its south edge on M5,
on every second track (0.096 um), grouped by interface. The clock pin sits at the middle of the
edge (x = 75 um). Power pins are the M6 straps across the partition. The 1,281 signal pins take
123 um of the 150 um edge. Coordinates are in the partition's own frame, from its south-west corner.

======================== =========================================== ====== ================
Group                    Ports                                       Pins   x (um)
======================== =========================================== ====== ================
response                 ``rsp_*``                                   270    17.7 to 43.6
request                  ``req_*``                                   327    43.6 to 75.0
clock                    ``clk``                                     1      75.0
fill                     ``fill_*``                                  286    75.1 to 102.6
egress                   ``egr_*``                                   289    102.6 to 130.3
allocator                ``alc_*``                                   52     130.3 to 135.3
registers                ``reg_*``                                   47     135.3 to 139.8
scan and reset           ``scan_en``, ``scan_in``, ``scan_out``,     10     139.8 to 140.8
                         ``rst_n``
======================== =========================================== ====== ================

Responses leave toward the fabric output registers at the west end, and egress joins a chain
that runs east, which sets the order of the groups.

Placement of the copies
-----------------------

Banks 0 to 3 are mirrored about the x axis so that their pin edges face the spine above them.
Banks 4 to 7 are not flipped. Banks 4 and 5 face the spine directly, and banks 6 and 7 face the
12 um channel above banks 4 and 5 and reach the spine across them on M7. No copy is mirrored
about the y axis, so the pin groups run in the same order from west to east everywhere.

============ ======== ========= ============ ===================
Instance     Column   Row       Orientation  Lower left (um)
============ ======== ========= ============ ===================
``u_bank0``  0        south     MX           (0, 0)
``u_bank1``  1        south     MX           (162, 0)
``u_bank2``  2        south     MX           (324, 0)
``u_bank3``  3        south     MX           (486, 0)
``u_bank4``  0        middle    R0           (0, 230)
``u_bank5``  1        middle    R0           (162, 230)
``u_bank6``  0        north     R0           (0, 392)
``u_bank7``  1        north     R0           (162, 392)
============ ======== ========= ============ ===================

Clocks and resets
-----------------

* ``clk`` runs at 1.0 GHz in function and 100 MHz in scan shift. The block's clock insertion
  delay is in its Liberty model, and the chip's clock tree must be balanced to it.
* ``apb_pclk`` runs at 100 MHz, asynchronous to ``clk``, and at 100 MHz in scan shift.
* ``rst_n`` and ``apb_presetn`` are active low and may be asserted asynchronously, each alone.
  Both are synchronized inside the block. What each reset does is given in Interface, section
  Clocks and resets.
* ``scan_mode`` is low in function and held constant during test. ``scan_en`` is low in
  function.

The ports are timed with a ``BUFx4_ASAP7_75t_R`` driving each input and 10 fF on each output.
The external share of each path is 450 ps on the fabric ports, 400 ps on the link and 5 ns on
APB, counted from the mean clock arrival at the block's registers.

Power
-----

The block is fed on M9 at points on a 50 um pitch in both directions over the L, which stand for
the chip's upper metal. The 3% static IR drop of the block is counted from these points (2.0% in
the top level and 1.0% in each partition), so the chip's own grid must deliver the supply at
them. For IR analysis the SRAMs draw 74.4 mW in all, 9.3 mW in each bank. The cell power comes
from the sustained workload run and is not known yet.

Link controller
---------------

The link controller is placed in the notch. Its ports face the ``lnk_in_*`` and ``lnk_out_*``
pins on the notch's south edge, and the ingress steering and egress arbiter registers sit just
south of them on the spine. On its side of each link path the controller has the 400 ps that
the block's constraints leave it.

The integrator must provide the following:

* The link controller is reset together with ``rst_n``, because a core reset forgets every
  region and the home has to forget the grants of this endpoint with it.
* The controller returns one egress credit for each beat that it frees, never more than 31
  that are not yet used. After a core reset the block starts egress with no credit and sends
  nothing until the controller returns one. The controller returns no egress credit before the
  third rising edge of ``clk`` after ``rst_n`` rises, because the block ignores a credit sampled
  on an earlier edge.
* The controller sends an ingress beat only against a credit. After a core reset the block
  returns its 8 ingress credits, one a cycle, once its initialization has finished.
* The home behind the controller keeps to the home protocol in Interface, section Home
  protocol.
