rcc_bank run 20: the ECO's fix round
====================================

Bank run 19's ECO routed every signal net again, which cleared the router's last fault but left
sign-off with three input paths short of setup (-39.1 ps), three slew violations on the new
wires and ``scan_in[1]`` on a flop's SI pin with no buffer. Run 20 adds a second ECO round,
``make bank-fix`` (``flow/bank/eco_fix.mk``, ``952e908``). It starts from the first round's
routed result and reads the first round's extraction. It buffers every input port but the clock
that meets anything other than one buffer (``flow/common/port_buffers.tcl``), runs the same
repair as the first round on the extracted wires, and routes only the nets that it changed.

``make bank-views`` ran in the main build folder on eight threads. The first round ran again
because ``eco.tcl`` had changed. Its result was byte for byte the same database as run 19's, so
run 20 differs from run 19 only in the fix round.

============================== ============ ============
Fix round (SS setup, FF hold,  before       after
extracted)
============================== ============ ============
setup WNS                      -36.1 ps     +17.3 ps
setup TNS                      -43.7 ps     0
hold WNS at FF                 +3.9 ps      +3.9 ps
hold WNS at SS                 +16.1 ps     +26.3 ps
max slew violations            3            0
max cap violations             0            0
router faults                  0            0
============================== ============ ============

The stage's counts are 108 Vt swaps on the input chains, 106 cells with a new Vt (repair_timing
changed the Vt of three cells after the chains), one cell resized and two added: the input
buffer of ``scan_in[1]`` and one buffer that repair_design put on a slew violation. In all, 211 nets were routed again. The first route attempt stopped
after 17.6 minutes with DRT-1231 on ``u_egress/g_beat[1].data_q[214]`` SE, a net that the
repair had not changed. The stage removed that net's wire and routed again, which took
53.1 minutes from 1,261 faults after the first pass to none after the eleventh. ``insert_buffer``
crashed in the detailed placer's check of its new cell (a floating-point exception) on this
database, so the port buffer is made with odb.

The same round was first tried by hand on a copy of run 19's database, with the first version
of the port edit. It gave the same figures.

Sign-off
--------

``make signoff-bank`` (``signoff run signoff/rcc_bank.toml --record -j 8``, 39 minutes) on run
20's views and final database ends ``SIGNOFF PASS rcc_bank: 27 passed``. The three rows that
run 19 had left in ``signoff/pending`` were removed first. A run started with them still in
place failed electrical and slack only because nothing failed under those rows any more, and was
stopped.

============================== ============== ==============
Sign-off                       Run 19         Run 20
============================== ============== ==============
setup WNS at SS                -39.1 ps, 3    +16.2 ps
hold WNS at FF                 +3.9 ps        +3.9 ps
slew at SS                     3 pins over    0 (279.4 ps worst)
port buffers                   ``scan_in[1]`` none missing
static IR drop, VDD            0.78%          0.78%
power, workload traffic        56.18 mW       56.18 mW
verdict                        FAIL           PASS
============================== ============== ==============

The worst setup path is now ``fill_data[132]`` into ``u_ingress/fill_in_data[132]`` and the worst
hold path is ``u_report/mask[31]`` into the write queue's SRAM input. The mutant check's
survivors are 13 of the whole draw and 90, 97 and 105 of the control draw, as in run 19. DRC
ran on 52 of 256 windows. The equivalence and RTL checks compare with ``scan_en`` at 0 only.

On run 20's databases ``make scan-bank`` passed through all 4 chains (7,014 scan flops, none
off a chain, and the cut-link case failed as it must), and ``make check-physical-bank`` read
53.4% utilization placed (target 54%) and an SLVT share of 22.5% in the final database (at most
25%). Flat timing across both levels needs the routed top and has not run.
``rcc_bank_routed.png`` is run 20's final database.
