rcc_top run 14: egress and response rework
==========================================

Run 14 is the RTL of ``abeed9f``: the egress arbiter and egress stage grant from registers only,
the responses of banks 6 and 7 land on the spine, the queues behind the merge registers hold
three beats, and the arbiters build one-hot grants from a table (design review, Fourth review).
The bench passes 16 of 16 on it (64.0 GB/s, far hit 12, recall drain 210 cycles), coverage is
99.9% of lines and 99.5% of branches, and the mutant draws catch 29 of 30 and 19 of 20. Its
flow has the global routing settings of ``3b8bef2``, ``178690f`` and ``76129d6``, the balancing
of port registers' clock gates after the tree, and the HB hold buffers freed for repair. It
placed on four threads against the placed abstract of the bank.

======================================= ============ ============
Figure (placed, SS, estimated wires)    Run 13       Run 14
======================================= ============ ============
cells synthesized                       139,356      139,568
flops                                   43,279       45,645
setup before placement's repair         -129.2 ps    -68.7 ps
endpoints failing before that repair    1,422        269
setup WNS placed                        -1.8 ps      -1.6 ps
failing setup endpoints                 2            1
hold WNS at FF (ideal clock)            -8.1 ps      -7.4 ps
SLVT share                              17.4%        18.5%
cells, taps included                    147,313      148,946
spine height                            121.23 um    123.12 um
utilization, banks included             55.8%        55.7%
======================================= ============ ============

No egress or response path is among the worst twenty any more. The one endpoint left, and most
of the next nineteen, run from the allocator's event address into its region tags::

    -1.6  948.4  22  u_allocator/event_address[1]$_SDFFE_PN0N_/QN -> u_allocator/g_tag[57].stored[17]$_DFFE_PP_/D
     0.0  940.9  12  fab1_rsp_ready -> u_response_buffer/g_merge[1].g_port[1].u_queue/count[2]$_SDFF_PN0_/D

The tree stage was started on bank run 14's views, as run 13's was, because the bank's current
views were being rebuilt. ``runs/rcc_top_placed.png`` is this run's placement.
