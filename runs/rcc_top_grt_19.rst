rcc_top run 19: the global route stage to its repair
======================================================

``make top-grt`` ran the tree stage of run 19 again on the made views of bank run 20 (73 minutes,
the same figures as the first tree run in ``rcc_top_cts_19.rst``), and then the global route
stage with the changes of ``43e6af6`` (incremental routes keep their overflow, no antenna
repair), on four threads beside other runs. The stage's log was kept outside the repository.

Routing
-------

Pin access took 35 minutes and the route 31.5 minutes. After ten extra iterations 1,464 of
overflow was left (run 17's stage: 1,346), 3,699,277 um of wire and 172,602 nets:

======= ========== ========== ========== ========
Layer   Resource   Demand     Usage      Overflow
======= ========== ========== ========== ========
M2      2,767,448  1,023,121  36.97%     248
M3      3,732,311  1,471,014  39.41%     22
M4      2,842,345  1,185,101  41.69%     236
M5      2,739,633  831,524    30.35%     13
M6      1,746,226  617,025    35.33%     925
M7      4,861,982  530,378    10.91%     20
======= ========== ========== ========== ========

Of the 1,438 overflow counted in the congestion report, 847 lie in gcells with no capacity
left for their direction, and nearly all of it is horizontal and within x = 140 to 180 um,
y = 400 to 460 um: the top of the blocked channel between banks 4 and 5, the corners of those
banks and the horizontal channel under banks 6 and 7. The nets there are bank 6's egress data
and bank 7's request data and region misses, which turn from the horizontal channel to cross
banks 4 and 5 on M7.

Repair
------

The stage then repaired on global-route parasitics:

- ``repair_design``: 945 slew and 9 capacitance violations, 1,066 buffers in 869 nets and 107
  cells resized, in 74 minutes; the incremental route after it took 7.6 minutes with its
  overflow kept (``GRT-0115`` only).
- ``repair_timing``, setup: 1,721 endpoints failed, the worst by 786.8 ps at bank 6's
  ``fill_data[132]`` input. The worst tenth were repaired (32 buffers removed, 44 inserted, 454
  cells resized, 276 of them by Vt, 5 cloned, 18 pin swaps), which left 3 endpoints failing, by
  at most 5.9 ps, at a clock gate's enable in the ingress. It took about half an hour.
- ``repair_timing``, hold: 11,806 endpoints within the 10 ps margin, the worst -150.9 ps at the
  egress landing register ``egr_in_message[429]``, then merge queue entries. Each buffer reran
  the global route of its nets; after about half an hour and 260 iterations (WNS -128.8 ps) the
  stage was stopped, with no database written.

After the tree stage, on placement parasitics, hold at FF had failed on 217 endpoints by at most
44.9 ps.

The stage without repair, and the cause of the hold misses
-----------------------------------------------------------

With ``377f447`` the stage ran again on run 19's tree (pin access 34 minutes, route 31 minutes)
and gave the same route: 1,464 of overflow. A probe read its database in OpenSTA with the
global routes that it holds (``estimate_parasitics -global_routing``, no repair made):

====================================== =================================================
setup at SS                            2,180 endpoints failing, worst -269.0 ps at
                                       ``u_bank6/fill_data[78]``, then the same inputs of
                                       bank 7
hold at FF                             8,101 endpoints failing, worst -150.9 ps at
                                       ``egr_in_message[429]``
hold at SS                             904 endpoints failing
====================================== =================================================

The worst hold path is bank 1's egress data into its landing register on the spine. Launch
reaches bank 1's clock pin at 312.3 ps at FF; the capture clock reaches the landing register at
678.6 ps. On the same database with placement parasitics the path met hold by 13.4 ps. The
difference is in the trunk of
the top's register tree: ``clkbuf_leaf_28_clk/Y`` at 171.8 ps, and ``clkbuf_1_0_1_clk/Y`` at 64.6
ps, where the same buffers take 15 to 20 ps with no wire. Their input nets were routed far
around their pins:

====================== ====== ======== ================================
Net                    Pins   HPWL     Global route length
====================== ====== ======== ================================
``clknet_1_0_0_clk``   2      47.2 um  197 um (M4 104, M5 93)
``clknet_2_0_0_clk``   4      160.1 um 435 um (M4 225, M5 167, M6 32,
                                       M7 10)
``clknet_0_clk``       4      44.6 um  46 um (M4), with its non-default
                                       rule
====================== ====== ======== ================================

The detours are not a few nets. Over all 3,253 clock nets of two or more pins, run 19's global
routes hold 285,075 um of guides against 105,097 um of half-perimeter wire, and 2,144 nets have
more than twice their half perimeter plus 20 um; run 20 is the same (3,250 nets, 284,668 against
105,272 um, 2,142 nets). Two-pin nets of the partition clock chains are among the worst
(``u_bank0_clk_0``: 91.7 um between its repeaters, 300.4 um of route in run 19). The guide
lengths count each guide box once along its longer side, so boxes that overlap at vias count
twice; the two-pin nets show the detours all the same. So the clock tree's own nets detour
through the congested spine (the clock may use M4 to M7 only), and the tree's skew on global
routes is far from the tree stage's estimate. Detailed
routing follows these routes, so run 19's routed top will carry the same skew. Keeping the
trunk nets short (routing the clock first, a non-default rule or a layer range of their own for
the trunk, or room held for them in the spine) has not been tried. A probe of run 20's global route
with the clock held to M5 to M7 was started 70 minutes before the session's end, which stops
every run, and gave no result.

Change
------

``route.mk`` now sets ``SKIP_INCREMENTAL_REPAIR = 1`` (``377f447``): the stage routes only, and
setup and hold are to be repaired after detailed routing on extracted parasitics. ``make
top-final`` was started on run 19 with it. Its detailed route, on eight threads, spent about 20
minutes in pin access, and its first iteration reported 9,846 violations at 10% and 22,065 at
20% of its work, 17 minutes in. At that pace the first iteration alone takes over an hour.
The session's end stopped the route with no database written, so the final stage and
sign-off did not run.
