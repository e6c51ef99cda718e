rcc_top run 13: clock tree with the crossing registers
======================================================

The tree stage of run 13 (RTL of ``933ed50``) read bank run 14's views, which were kept aside
while the bank was rebuilt as run 15, so this stage is a trial: ``make top-cts`` with
``BANK_FINAL_VIEWS`` and ``BANK_GDS`` set to the kept copy. Its key holds the views' content, so
the stage runs again on bank run 15's views. The banks' own clock chains put every bank's
registers within -11.7 to +14.4 ps of the top's mean register arrival at SS (656.7 ps) and within
-13.9 to +8.2 ps at FF (443.5 ps).

Before repair, 1,823 setup endpoints failed at SS, the worst by -225.5 ps (run 11: 6,749 at
-405.2 ps). We read all of them on the tree stage's database (``4_1_cts_tree``, placement
parasitics, bank run 14's slow view):

=========================================== =========== ==========
Paths                                       Endpoints   Worst
=========================================== =========== ==========
bank 7 responses into the merge of 1, 5, 7  296         -207.3 ps
bank 6 responses into the port arbiters     606         -225.5 ps
egress arbiter, inside                      257         -169.8 ps
egress stage into the arbiter, and inside   455         -73.7 ps
response merge of banks 2 and 3, inside     94          -50.2 ps
fabric ports and relay into the taps        77          -66.7 ps
egress landing valids into the queues       10          -153.7 ps
others                                      28          -51.7 ps
=========================================== =========== ==========

No request into a bank fails any more, and no egress output of a bank. What is left of the
crossings is the responses of banks 6 and 7, whose wires reach the spine across banks 4 and 5::

    435.3  u_bank6/clk
    849.2  u_bank6/rsp_valid                                 (the bank's clock-to-output)
   1040.5  u_response_buffer/g_bank[2].u_queue/wire58259/Y  (191 ps of wire)
   1159.4  u_response_buffer/_021_/Y                        (the queue's bypass)
   1784.4  u_port1/fab_rsp_data[139]$_DFF_P_/D              (the port's arbiter and select)
   1558.9  required, the output register clocked at 603.7 ps through its gate
           slack -225.5 ps

The port's arbitration takes 625 ps from the queue's bypass to the output register, and the gated
output register is clocked 53 ps ahead of the top's mean. A landing register would give this
path a whole cycle, but in the bench it lowered the return bandwidth to 60.2 GB/s, because a
bank returns its response credit only when its message has left the top's queue and holds two.
A bench trial after this run gave each bank three response credits, with room for three
messages in the top's response queues, and landed the responses of banks 6 and 7. It returned
55.95 GB/s, worse than with two credits, so the credit loop does not explain the loss on its own.
The response crossings of banks 6 and 7 remain open.

We did not count run 13's hold misses on the tree as built. On run 12's (same chains, old RTL)
8,600 endpoints failed hold at FF, mostly input ports (link and fabric inputs against their
minimum budget of 0) and register pairs in the egress logic, and 832 were scan inputs.

The stage took 74 minutes on four threads. Its setup repair of the worst tenth stayed at -74.3 ps
from its 390th iteration on, on bank 6's responses into port 1, and its hold repair found 16,884
endpoints failing at FF, inserted 1,005 hold buffers and stopped with RSZ-0064 (unable to repair
all hold checks within the margin). The stage's report::

    stage cts
    setup slow  wns    -75.0 ps  tns   -33507.4 ps
    hold  fast  wns    -67.0 ps  tns   -51050.5 ps
    setup violations 1238
    hold violations 2024
    cells 169221 (SLVT 15.5%), cell area 29017.1 um2 with taps, macros 196724.1 um2

We read the 2,024 hold misses on ``4_cts`` with placement parasitics at FF:

=========================================== =========== ==========
Paths                                       Endpoints   Worst
=========================================== =========== ==========
egress stage, inside                        533         -43.6 ps
fabric request inputs into the ports        648         -61.5 ps
bank egress outputs into landing registers  587         -20.2 ps
egress arbiter, inside                      120         -18.3 ps
scan inputs (registers, egress)             105         -38.1 ps
others                                      31          -16.9 ps
=========================================== =========== ==========

The fabric inputs' minimum budget of 0 counts from the mean arrival while the port registers are
clocked after it, and their maximum budget of 450 ps leaves repair too little setup
room for delay on the same pins. The landing registers take a bank's output, which may change
15 ps after the bank's mean arrival, and are clocked after the top's mean (we did not measure by
how much). Both
are budget questions between the levels rather than repair ones, and go with the response
credit change above into the next run.
