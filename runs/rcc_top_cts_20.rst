rcc_top run 20: bank outputs buffered at the pin, SLVT partition clock chains
=============================================================================

Run 20 is run 19's RTL, netlist and floorplan (the same synthesized netlist but for the source
paths in its attributes) in a trial build folder, with the flow changes of ``b76023c`` and
``c9907a7``. Its tree stage ran twice: first with the partition clock chains in RVT, then in SLVT.
The placement was not run again for the second tree: the only input that had changed for it,
``flow/common/clock.tcl``, held the partition clock procedures, of which placement uses only
``outside_point``, which did not change.

Placement
---------

After global placement each bank output whose net reaches a load more than 20 um from its pin
gets a BUFx4f just outside the bank edge, with the net from the pin to it dont-touch
(``flow/top/partition_buffers.tcl``): 403 to 621 outputs a bank, 4,014 in all.

====================================== ============== ==============
Placed, SS, estimated wires            Run 19         Run 20
====================================== ============== ==============
setup WNS                              -3.7 ps, 8     -3.2 ps, 2
setup TNS                              -13.3 ps       -6.2 ps
hold WNS at FF, ideal clock            +5.2 ps        +5.2 ps
cells                                  148,868        152,266
utilization                            n/a            55.8%
====================================== ============== ==============

The worst path is still the merge register into port 1's response
(``u_merge_23/merge_data[267]`` to ``u_port1/fab_rsp_data[165]``, 17 cells).

Partition clock chains
----------------------

Run 19 fed bank 3's chain from a load pin of ``clknet_2_2_0_clk`` 164 um from that net's driver
and took the driver's arrival for the pin's: 45 ps of wire to the pin and 54 ps through the
chain's first repeater, on a slow edge, were missing from the estimate (probe on run 19's tree
database). A chain now starts beside its feed's driver, and one whose pin measures more than
10 ps after the target is built again once, from a feed chosen with its own measured error.

With RVT chains (first tree of run 20) the estimates at the pins were within -31.5 to +30.1 ps
of the measured arrivals (bank 3: +11.1 ps), but no feed could bring bank 3 in time: the best
arrived 454.4 ps at SS against 380.4 ps wanted, and bank 3's registers stood 70.7 ps after the
top's mean at SS and 50.1 ps at FF. That tree stage was stopped.

A probe on run 19's tree database timed chains from the trunk buffer ``clkbuf_1_1_2_clk`` to bank
3's clock pin (208 um) at SS:

====================== ======== ========== ==========
Repeater               Spacing  Repeaters  Chain delay
====================== ======== ========== ==========
BUFx12f RVT            90 um    4          168.4 ps
BUFx12f RVT            60 um    5          180.4 ps
BUFx16f RVT            90 um    4          176.0 ps
BUFx16f RVT            120 um   3          161.1 ps
BUFx24 RVT             60 um    5          215.2 ps
BUFx24 RVT             120 um   3          176.0 ps
BUFx12f SLVT           90 um    4          114.9 ps
BUFx16f SLVT           120 um   3          112.4 ps
====================== ======== ========== ==========

The chains are now BUFx12f SLVT every 90 um, estimated at 0.55 ps/um. In the second tree the
estimates were within -20.8 to +26.9 ps of the measured pins, and after the delay rounds every
bank's registers stood within 30 ps of the top's mean at both corners:

======== ============ ============
Bank     SS           FF
======== ============ ============
0        -10.8 ps     +14.4 ps
1        -15.5 ps     +4.9 ps
2        -10.5 ps     +6.1 ps
3        -16.4 ps     +10.9 ps
4        -11.3 ps     +5.9 ps
5        -3.9 ps      +12.5 ps
6        -11.2 ps     +13.7 ps
7        -12.0 ps     +13.0 ps
======== ============ ============

(top's mean 645.2 ps at SS and 426.7 ps at FF, estimated from the views' clock tree paths.) The
SLVT chains are faster at SS than at FF relative to the top's LVT tree, so the rounds, which aim
at the average of both corners, leave each bank early at SS and late at FF.

The tree stage
--------------

Before its repair, 1,787 endpoints failed setup, the worst by 141.5 ps at a clock gate's enable
in the ingress (run 19: 1,873, -142.4 ps). The repair took the worst tenth, as in run 19.

====================================== ============== ==============
After the tree stage's repair          Run 19         Run 20
(placement parasitics)
====================================== ============== ==============
setup WNS at SS                        -43.3 ps, 36   -33.4 ps, 31
setup TNS at SS                        -1.15 ns       -0.66 ns
hold WNS at FF                         -44.9 ps, 217  -39.7 ps, 144
hold TNS at FF                         -1.39 ns       -0.98 ns
hold WNS at SS                         -27.2 ps       -20.0 ps
cells                                  167,273        168,771
SLVT share                             16.7%          16.6%
utilization                            56.4%          56.5%
====================================== ============== ==============

Bank 6's region miss into the allocator is still the worst path (-33.4 ps, 11 cells). The pin
buffer now takes the bank's output at 392.6 ps from the bank's clock pin (459.2 ps at run 19's
39.7 fF), but the BUFx4f drives the whole 218 um to the spine alone, because no cell may stand over
bank 4 or in the blocked channel: 65.4 ps and 110.8 ps of wire, estimated with the average signal
layer's resistance rather than M7's, over which the wire crosses bank 4. From the spine the
signal still runs 150 um to the allocator and fans out to 42 entry registers through an AND2 and a
BUFx2 (108 ps). The hold misses at FF are top registers behind gated branches against the
ungated register tree (the worst in the egress stage's queue heads), as in run 19.

Global route
------------

The global route stage ran without its repair, as ``377f447`` sets, called directly in the trial
folder because the tree stage's key had changed with ``c9907a7`` (which does not change what the
stage does). Pin access took 34 minutes and the route 33 minutes, on four threads beside other
runs:

====================================== ============== ==============
Global route                           Run 19         Run 20
====================================== ============== ==============
overflow after ten iterations          1,464          1,326
of it on M6 / M4 / M2                  925 / 236 /    864 / 240 /
                                       248            184
wire                                   3,699,277 um   3,669,006 um
nets                                   172,602        174,091
setup at SS, global-route parasitics,  -269.0 ps,     -545.6 ps,
no repair (probe)                      2,180          2,042
hold at FF, same                       -150.9 ps,     -81.0 ps,
                                       8,101          3,942
====================================== ============== ==============

The worst setup endpoints of run 20 are again the fill inputs of banks 6 and 7
(``fill_data[240]``), which the stage's repair_design and setup repair would take first; run 19's
repair took its -786.8 ps to -5.9 ps. The worst hold path has the same cause as run 19's: the
capture clock of ``u_fill_relay/relay_data[35]`` passes ``clkbuf_leaf_6_u_fill_relay/load_clk``
at 162.1 ps on a detoured trunk net (``rcc_top_grt_19.rst``). That reading was wrong: the 162.1
ps is mostly the wire of the net before that buffer, an upper net of the gated subtree that runs
about twice its placement estimate; ``rcc_top_grt_21.rst`` has the correction.

The trial build folder and the bank
-----------------------------------

The trial build folder reached the bank's results through a link to the main build folder.
Its first ``make top-grt`` found the bank's tree stage stale, because ``flow/common/clock.tcl``
(then holding the top's chain procedures too) is among that stage's inputs, and ran the bank's
tree stage, its global route and part of its detailed route into the main build folder before
it was stopped. The bank's tree database it wrote was byte for byte the one before (sha1
e3746e92), ``routed.odb`` and the later stages' files were untouched, and the tree and route
stamps were written again from the main checkout's inputs, after which every bank stage there
checked current. The trial's later runs were given ``TOP_BANK_ROUTED`` and ``TOP_BANK_FINAL``
empty, and ``c9907a7`` took the top's procedures out of the bank's inputs.
