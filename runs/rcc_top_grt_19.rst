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
44.9 ps. The rise to 11,806 endpoints on global-route parasitics has not been explained yet; the
clock nets' global routes are the first suspect, since top-internal register pairs of the merge
queues fail too.

Change
------

``route.mk`` now sets ``SKIP_INCREMENTAL_REPAIR = 1`` (``377f447``): the stage routes only, and
setup and hold are to be repaired after detailed routing on extracted parasitics. ``make
top-final`` was started on run 19 with it; its global route, detailed route and final stage had
not ended when this record was written.
