rcc_top run 14: clock tree with the egress and response rework
==============================================================

Run 14's tree stage (RTL of ``abeed9f``, flow of ``471314a``) read bank run 14's kept views, as
run 13's did, because the views of the current bank RTL were being rebuilt. It is a trial in the
same sense: its key holds the views' content, so the stage runs again on the current bank's
views. It took 54 minutes on four threads (run 13: 74).

The banks' clock chains put every bank's registers within -15.0 to +16.2 ps of the top's mean
register arrival at SS (674.7 ps) and FF (445.1 ps). The new step after them, which delays a clock
gate whose port registers arrive early, put two delay buffers ahead of port 1's input
gate (from -32.4/-18.0 ps to +20.3/+8.9 ps at SS/FF). Every group of port registers then stood
within -17.3 to +27.0 ps of the mean at both corners; sign-off allows 50 ps.

============================================ ============== ==============
Figure (placement parasitics)                Run 13         Run 14
============================================ ============== ==============
setup endpoints failing before repair        1,823          1,801
worst setup before repair                    -225.5 ps      -205.9 ps
setup after the stage, SS                    -75.0 ps       +0.5 ps
setup endpoints failing after                1,238          0
hold endpoints failing before repair, FF     16,884         17,898
hold buffers inserted                        1,005          2,865
hold after the stage, FF                     -67.0 ps       -10.7 ps
hold endpoints failing after                 2,024          59
cells                                        169,221        167,573
SLVT share                                   15.5%          16.6%
============================================ ============== ==============

Before repair the worst paths were no longer the responses of banks 6 and 7 but clock gate
enables, whose gates are clocked about 300 ps ahead of the registers (``u_ingress`` entry gates at
-205.9 ps); sizing alone cleared them within 50 iterations. Setup repair ended with no failing
endpoint. Hold repair started at -82.6 ps on port 1's request inputs, which the HB hold buffers
now serve, and stopped with RSZ-0064 at -11.1 ps, on scan inputs of the allocator's miss
registers. The stage's report::

    stage cts
    setup slow  wns      0.5 ps  tns        0.0 ps
    hold  slow  wns     16.2 ps  tns        0.0 ps
    setup fast  wns    168.7 ps  tns        0.0 ps
    hold  fast  wns    -10.7 ps  tns     -242.0 ps
    setup violations 0
    hold violations 59

Of the 59 hold misses left (read on ``4_cts`` at FF with placement parasitics), 46 are bank 2's
queue head in the egress arbiter (``g_bank[0].u_queue`` head bits, -9.7 ps at worst), 11 are
scan inputs in the allocator and the registers, and 2 are in the ingress buffer. The stage's
hold margin of 10 ps covers them only in part, and the global routing stage repairs hold
again. Global routing of run 14 was started after this stage, on the same kept views.
