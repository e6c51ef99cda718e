rcc_bank run 22: the mended RTL, through the ECO rounds to sign-off
===================================================================

Run 22 is the bank with the RTL of ``e415f41`` and the flow of bank run 21. The RTL changes are
three. The recall drain waits for the descriptors that a tag sweep queues, installs wait in a
four-entry queue instead of one register, and a request that waits behind an older entry of its
line counts the miss that its lookup found. The build folder was empty, so ``make bank-views``
ran from synthesis. Synthesis to the tree ran on eight threads. Route and the ECO rounds ran on
twelve (``4cf9565``), since the bank was the only long run on the machine until the top's tree
could start. Logs were kept outside the repository.

============================== ============ ==================================================
Stage                          Time         Result
============================== ============ ==================================================
synthesis, floorplan,          6 min        35,803 cells placed, 53.5% utilization; setup +27.0
placement                                   ps at SS, hold at FF -0.1 ps on 4 endpoints
                                            (estimated wires, ideal clock), SLVT 25.1%
clock tree                     2 min        40,841 cells, SLVT 22.1%; setup -4.7 ps on 2 fill
                                            inputs, hold at FF +6.9 ps
global and detailed route      62 min       16,841 violations after the first iteration, 0 at
                                            the end (detailed route 54 min 41 s, 21.0 GB)
ECO, first round               74 min       before repair setup -60.0 ps, hold at FF +6.0 ps;
                                            794 Vt swaps, 2 cells added, 999 nets changed;
                                            every signal net routed again, 0 faults; after it
                                            setup -6.8 ps (3 fill inputs), hold at FF +1.6
                                            ps, 3 slew violations
ECO, fix round                 see below    122 Vt swaps, 13 cells added, 1 resized, 241 nets
                                            routed again
============================== ============ ==================================================

Bank run 21, with the RTL before the mend, read -59.2 ps and +3.8 ps before the first round's
repair and -36.1 ps and +3.9 ps after it (``rcc_bank_21.rst``).

The fix round
-------------

The fix round's route printed DRT-1231 on ``u_lookup/s2_region[37]`` SE once, at the start of
its first iteration, and went on routing; in runs 20 and 21 the same message had stopped the
route and made the stage start again. After its full schedule of iterations the route kept
three M3 spacing faults between two nets that the repair had made and the power rails, at x 51.1
to 51.3 um and y 6.2 to 7.6 um, near the south edge with the ports:

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:VSS net:net8682
       bbox = (51.1050, 7.5430) - (51.1200, 7.5770) on Layer M3
   violation type: Metal Spacing
       srcs: net:VDD net:net11263
       bbox = (51.2970, 6.1930) - (51.3000, 6.2270) on Layer M3

The stage's own rounds for such faults then ran: an obstruction over each fault and its two nets
routed again, the nets routed again, and a move of the cells beside the faults, which found
none that could move. Each round runs the router's full schedule. The faults stayed, and the
stage failed after 1 h 53 min (``5_5_fix-failed.odb``). The nets are the outputs of two input
hold buffers (``hold8683``, ``hold11264``) among the input buffers and fill registers by the
ports.

The fix round, routing every signal net
---------------------------------------

A copy of the build folder in a scratch folder then ran the same fix round with
``ECO_REROUTE=all`` on the make command line, the setting of the first round, on twelve
threads. Its repair database is byte for byte the failed stage's. Figures are from the round's
own extraction:

============================== ============ ============
Fix round (SS setup, FF hold,  before       after
extracted)
============================== ============ ============
setup WNS                      -6.8 ps      -1.9 ps
setup TNS                      -12.0 ps     -1.9 ps
hold WNS at FF                 +1.6 ps      +0.5 ps
hold WNS at SS                 +24.0 ps     +29.8 ps
max slew violations            3            0
router faults                  n/a          0
============================== ============ ============

The route of all 43,171 signal nets took 58 minutes from 16,466 faults after the first
iteration to none. The repair aims at +20 ps, and the new wires took one path back to -1.9 ps
(``fill_data[30]`` into ``u_ingress/fill_in_data[30]``, four hold buffers and the port buffer on
11.8 fF of wire), as routing every net did to the first round in runs 19 and 21.

``c2b2907`` makes that setting the fix round's (``eco_fix.mk``) and adds a Vt round after it
(``eco_vt.tcl``, ``make bank-vt``). The trial's results, logs and reports were copied into the
main build folder and the fix stage's stamp was written for the committed inputs, instead of
running the same hour again; the rest of the run is ``make bank-views`` and
``make signoff-bank`` from there.

The Vt round
------------

An ASAP7 cell and its faster-Vt twin differ only in the implant layer of the LEF, so a swap
keeps every wire and the extraction after it sees the same wires. The round reads the fix
round's extraction, and on each endpoint under 10 ps takes the swap on its worst path that
gains most, as long as the worst hold at FF and SS and the worst setup do not get worse. It
ran in 2.5 minutes:

============================================= ========================== ==========
Endpoint                                      Swap                       Setup gain
============================================= ========================== ==========
``u_ingress/fill_in_data[30]``                ``hold11108`` R to L       +11.6 ps
``u_ingress/fill_in_data[30]``                ``input325`` L to SL       +11.8 ps
``u_ingress/fill_in_data[155]``               ``hold11668`` R to L       +16.2 ps
``u_ingress/fill_in_data[140]``               ``hold8369`` R to L        +16.7 ps
``u_data/g_merge[1].u_gate/u_cell/ENA``       ``u_data/_07452_`` R to L  +9.3 ps
============================================= ========================== ==========

After the round its own extraction reads setup +10.4 ps, hold +0.5 ps at FF and +29.8 ps at
SS, and no slew or capacitance violation.

Sign-off
--------

``make signoff-bank`` (``signoff run signoff/rcc_bank.toml --record -j 8``, 18 minutes, beside
the top's tree stage on four threads) ends ``SIGNOFF PASS rcc_bank: 27 passed``.

============================== ==========================================================
Figure                         Run 22 (RTL ``e415f41``, flow ``c2b2907``)
============================== ==========================================================
setup WNS at SS                +13.0 ps, ``fill_data[143]`` into ``u_ingress/fill_in_data[143]``
hold WNS at FF                 +0.5 ps, ``u_ingress/input_data[121]`` into
                               ``input_data[124]`` (scan path)
cells, final (SLVT share)      42,029 (22.8%, ``make check-physical-bank``)
utilization, placed            53.5% (target 54%)
power, workload traffic        56.39 mW over 12,616 ns
scan shift                     4 of 4 chains, 7,093 scan flops, none off a chain; the
                               cut-link case fails as it must (``make scan-bank``)
============================== ==========================================================

The mutant draw leaves survivors 13, 90, 97 and 105, which the README lists. DRC ran on 52 of
the die's 256 windows. The equivalence and RTL checks compare with ``scan_en`` at 0 only.
``rcc_bank_routed.png`` is run 22's final database. Flat timing across both levels needs the
routed top and has not run.
