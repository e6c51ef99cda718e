rcc_top run 13: global routing over the partitions
==================================================

Run 13's tree stage (RTL of ``933ed50``, bank run 14's views) went on to global routing. The
first attempt was still removing overflow in its 24th of 30 extra iterations after two and a
half hours and was stopped. Its congestion report at iteration 20 listed 18,404 gcells in
overflow, and almost all of them had no capacity at all:

============================== ========== ==========
Where                          Vertical   Horizontal
============================== ========== ==========
over bank 4, capacity 0        4,044      2,434
over bank 5, capacity 0        4,102      437
in the notch, capacity 0       1,165      4,568
12 um channels                 307        584
============================== ========== ==========

The nets were mostly ``egr_data``, ``req_data`` and ``err_addr`` of banks 6 and 7, which the
floorplan sends across banks 4 and 5 on M7. We routed bank 6's nets alone on the placed
database: none used M7 over bank 4, even with M5 to M7 as the only layers. The cause is in the
global router: for a hard block whose obstructions reach the layer just below the top routing
layer, it blocks the top layer over the block as well (``extendObstructions`` in
``GlobalRouter.cpp``). The bank obstructs M1 to M6 and the top's top layer was M7, so no route
could cross a bank.

Fix (``3b8bef2``): the global router gets M8 as its top layer with no capacity
(``flow/top/pre_global_route.tcl``), so M7 over the banks is open and no signal is planned on
M8; detailed routing keeps signals on M2 to M7 (``pre_detail_route.tcl``). The same probe then
routed bank 6's nets straight across bank 4 on M7, and the router's M7 resources went from
1.82 M to 3.41 M.

The second global route with this fix still went into overflow removal. At iteration 10 it
listed 13,927 gcells, now 5,594 of them over bank 5 at 4 routes on a capacity of 3. The router
halves M7 over the banks, for vias that a crossing never needs there, and the platform's
adjustment takes another quarter, which leaves 3 of the 8 tracks that the M7 pitch gives. With
the M7 straps, the detailed router has about 2,200 tracks across a bank against about 1,100
crossings. M7 now keeps its full capacity in the global router (``178690f``), and the stage was
started again.

The third global route (``76129d6``: ten overflow-removal iterations with
``-allow_congestion``, same views) finished its iterations with a total overflow of 4,212 on
3,573 gcells, 3,258 of the overflow on M6. Its congestion report shows horizontal jogs on layers
with no capacity over bank 4 (x from 120 to 158 um) and over bank 6, going to repeaters that
placement and repair put in the vertical channel between banks 4 and 5 on the long nets of
banks 6 and 7. The stage was stopped in its repair after routing, because run 14's RTL and
placement superseded run 13; no database of this stage is kept. Repeaters on those nets belong
on the spine or in the horizontal channel, where the nets run, and not beside the banks that
they cross; that is the next change to the top's placement.
