rcc_top run 19: input buffers, the tree on bank run 20's views, and global routing
==================================================================================

Placement
---------

Run 19 is run 18's RTL and floorplan with the input buffers of ``952e908``. After stitching, the
placement gives a BUFx2 to each input port but the clocks that meets anything other than one
buffer. Run 18's placed database had ``scan_in[35]`` on the APB chain's first SI pin, and
``scan_mode`` on four gates, since ``buffer_ports`` skips inputs under case analysis. At global
placement six ports were buffered (``scan_en``, ``scan_in[32]`` to ``[35]`` and ``scan_mode``).

====================================== ============== ==============
Placed, SS, estimated wires            Run 18         Run 19
====================================== ============== ==============
setup WNS                              -4.0 ps, 8     -3.7 ps, 8
setup TNS                              -13.7 ps       -13.3 ps
hold WNS at FF, ideal clock            -7.8 ps        +5.2 ps
cells                                  148,863        148,868
cells moved off the banks              2,596          2,595
====================================== ============== ==============

The worst path is still the merge register into port 1's response
(``u_merge_23/merge_data[267]`` to ``u_port1/fab_rsp_data[96]``, 17 cells).

The tree
--------

The tree stage ran on four threads on the views of bank run 20's fix round. It first ran on a
copy of those views written by hand from the round's trial, which turned out byte for byte equal
to the views that ``make bank-views`` wrote later. The stage key holds the views' paths as well
as their content, so ``make top-grt`` runs the tree again on the made views. The figures below
are from the first run (62.6 minutes). Before its repair, 1,873 endpoints failed setup, the worst
by 142.4 ps at a clock gate's enable, and the stage repaired the worst tenth of them.

====================================== ============== ==============
After the tree stage's repair          Run 17 (trial  Run 19
(placement parasitics)                 views, bank
                                       run 18)
====================================== ============== ==============
setup WNS at SS                        -22.0 ps, 25   -43.3 ps, 36
setup TNS at SS                        -0.3 ns        -1.15 ns
hold WNS at FF                         -33.9 ps, 114  -44.9 ps, 217
hold TNS at FF                         n/a            -1.39 ns
hold WNS at SS                         -17.7 ps       -27.2 ps
cells                                  168,124        167,273
SLVT share                             n/a            16.7%
====================================== ============== ==============

Two faults stand out.

- Bank 3's clock is late. The partition clock step fed bank 3 from ``clknet_2_2_0_clk`` at
  (595.2, 187.2) um, 389.6 ps into the tree, and estimated 419.1 ps at the bank's clock pin
  against the 441.0 ps wanted. The pin measured 535.7 ps at SS, so bank 3's registers sit
  83.2 ps after the top's mean at SS and 69.2 ps at FF. The balancing rounds only add delay,
  so they could not move it, and the limit is 30 ps. The other seven banks ended within
  -4.6 to +9.8 ps at both corners. In run 17's trial all eight were within -7.0 to +14.3 ps. The feed choice's
  wire estimate must be checked against the measured pin arrival before the next tree.
- The worst setup paths are still bank 6's region miss into the allocator
  (``u_bank6/alc_miss_valid`` to ``u_allocator/g_miss[6].stored[0][*]``, 10 cells, arrival
  1,666 ps), now 43 ps short.

Global routing, trials
----------------------

Two trials of the global route stage ran on run 17's tree (trial folder, bank run 18's views
before its ECO), with the stage's repair after routing skipped (``SKIP_INCREMENTAL_REPAIR = 1``).
Both gave the same route as run 17's stage: 1,346 of overflow after ten iterations (M6 845,
M4 247, M2 200), 3,702,873 um of wire and 173,445 nets. Pin access took 47 and 31 minutes and
the route 42 and 34 minutes, beside other runs.

- The first stopped after 1 h 31 min with GRT-0116 at the stock stage's ``global_route
  -end_incremental`` after recover_power. Each ``global_route`` call resets the overflow
  iterations to 50 and clears ``-allow_congestion``, so no incremental route of this stage can
  end while overflow is left. In run 17's stage this was the incremental route after
  repair_design that was still running after 80 minutes.
- ``pre_global_route.tcl`` now gives every ``-end_incremental`` call ``-allow_congestion`` and
  three iterations (``43e6af6``). The second trial got past that route with GRT-0115 only, and
  stopped after 1 h 8 min with EST-0005 at the stage's next parasitics estimate. The antenna
  repair before it had found no diode cell in the kit (GRT-0246) and had dropped the global
  routes. A probe on the bank's tree database, with its layers derated into overflow, showed
  the same. The routes were kept after a full route with ``-allow_congestion``, and after an
  incremental one. Then ``repair_antennas`` dropped them (``grt::have_routes`` went from 1 to 0),
  and ``estimate_parasitics -global_routing`` stopped with EST-0005.
  ``route.mk`` now sets ``SKIP_ANTENNA_REPAIR = 1``, because the kit has no diode and antennas are
  checked after detailed routing.

The stage has not yet run to its end with both changes. ``make top-grt`` was started on run 19
in the main build folder, with the tree again first. This record was written before it ended.
No detailed route of the top has run.
