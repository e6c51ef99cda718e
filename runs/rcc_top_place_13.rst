rcc_top runs 12 and 13: chains by clock gate, and registers at the crossings
============================================================================

Run 11's clock tree failed on two counts (``rcc_top_cts_11.rst``): crossings between the top and
the banks missed setup by up to 405 ps, and shift paths between registers behind different clock
gates missed hold by up to 121.6 ps. Run 12 changes only the chains. Run 13 adds the RTL of
``933ed50`` as well. Both read the placed abstract of the bank's current RTL (bank run 15) and
placed on four threads.

Run 12: chains by clock gate
----------------------------

Run 12 is the RTL of ``884973b`` with ``flow/top/scan_chains.tcl`` of ``7e96f9c``, which keeps the
flops of one clock gate together and orders the 177 gate groups of ``clk`` from west to east. Its
tree stage read bank run 14's views (kept aside while the bank was rebuilt). On the tree as built,
with placement parasitics at FF, 8,600 endpoints failed hold and only 832 of them were scan
inputs, down to -112.1 ps. Run 11 had 40,547, mostly scan inputs. The rest are input ports (the
link and fabric inputs, whose minimum budget of 0 counts from the mean arrival) and a few hundred
register pairs in the egress stage and arbiter. ``make scan-top`` on run 12's placement passed
through all 36 chains.

Setup before repair was still as bad as run 11's (6,106 endpoints, -461.0 ps), the worst now
bank 3's egress into the arbiter's queue gates::

    460.8  u_bank3/clk
    876.9  u_bank3/egr_valid                                   (the bank's clock-to-output)
   1395.8  u_egress_arbiter/g_bank[1].u_queue/place60317/Y    (four BUFx2, 519 ps of wire)
   1705.7  g_bank[1].u_queue/g_entry[0].u_gate/u_cell/ENA     (gate clocked at 372.0 ps)
           slack -461.0 ps

The stage's setup repair had reached -198.2 ps after 70 minutes, still on the requests into
bank 3, when we stopped it. Run 12 was not taken further.

Run 13: registers at the crossings
----------------------------------

Run 13 is the RTL of ``933ed50``. A tap output register now drives each bank's request pins,
every bank's egress lands in a register on the spine before its queue, and the allocator's 64
region tags hold through a multiplexer instead of clock gates. A far read hit takes 12 cycles
(limit 13), and the bench gives 64.0 GB/s. The change was reviewed as the plan was (design
review, Third review).

======================================= ============ ============
Figure (placed, SS, estimated wires)    Run 12       Run 13
======================================= ============ ============
setup before placement's repair         -694.5 ps    -129.2 ps
endpoints failing before that repair    4,058        1,422
setup WNS placed                        -50.2 ps     -1.8 ps
setup TNS placed                        -12.0 ns     -1.9 ps
failing setup endpoints                 651          2
hold WNS at FF (ideal clock)            +1.9 ps      -8.1 ps
SLVT share                              18.6%        17.4%
cells, taps included                    139,643      147,313
spine height                            111.24 um    121.23 um
utilization, banks included             56.4%        55.8%
detailed placement with its repair      40 min       7.5 min
======================================= ============ ============

The two endpoints left in run 13 run from the merge register of banks 1, 5 and 7 to port 1's
output register::

   -1.8  941.7  23  u_merge_157/merge_data[267]$_DFF_P_/QN -> u_port1/fab_rsp_data[139]$_DFF_P_/D

The landing registers of banks 6 and 7 sit in the channel north of banks 4 and 5, at their pins
(``rcc_top_placed.png`` is run 13's placement). Responses do not land, since a landing register
in the response credit loop brought the workload down to 60.2 GB/s in the bench, so the response
crossings of banks 6 and 7 into the port arbiters and the merge stage remain the ones to watch
after the tree. Run 13's tree stage reads bank run 14's views until bank run 15's exist.
