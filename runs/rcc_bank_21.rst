rcc_bank run 21: bank run 20 rebuilt from an empty build folder
================================================================

The build folder of the earlier runs was gone at the start of this session. ``make -j2 top-grt``
with the flow of ``2af46ce`` (the bank's inputs are those of bank run 20) rebuilt the bank on
eight threads, beside the top's synthesis and placement on four and, from the tree on, a trial
of the top's later stages on four. Logs were kept outside the repository.

=============================== ============ =================================================
Stage                           Time         Result
=============================== ============ =================================================
synthesis, floorplan, placement 13 min       ``placed.odb`` written
clock tree                      4 min        ``4_cts.odb`` sha1 ``e3746e92``, byte for byte
                                             the tree database of the earlier runs
                                             (``rcc_top_cts_20.rst``)
global and detailed route       2 h 8 min    17,053 violations after the first iteration, 0
                                             at the end (detailed route 1 h 54 min, 19.3 GB)
ECO, first round                1 h 42 min   before repair setup -59.2 ps, hold at FF +3.8
                                             ps; 522 swaps, 389 of them by Vt, 7 cells
                                             added, 636 nets; every signal net routed
                                             again (16,609 faults after the first
                                             iteration), 0 faults; after it setup -36.1 ps, hold
                                             +3.9 ps, 3 slew violations, as run 19
ECO, fix round                  1 h 10 min   108 swaps (106 by Vt), 2 cells added, 211 nets;
                                             the first route stopped after 20.6 min with
                                             DRT-1231 on the same SE pin as run 20's, and
                                             the second ended with 0 faults; setup +17.3
                                             ps, hold at FF +3.9 ps, no slew violation
=============================== ============ =================================================

The final stage and the views (LEF, Liberty at SS, FF and TT one corner a session, netlist,
SPEF, SDC, GDS) ended 11 minutes after the fix round. Bank run 21 has had no sign-off run; the
top's tree stage started on its views as the session closed.

Every figure is run 19's and run 20's (``rcc_bank_eco_19.rst``, ``rcc_bank_eco_20.rst``),
and the first iteration's count is that of bank run 20's route (17,053).
