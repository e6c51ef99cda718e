rcc_bank run 23: every pin of the clock network within 60 ps
=============================================================

Run 23 is bank run 22's RTL (``e415f41``) and flow with the tree stage of ``6b7b48f``. The SDC
holds every pin on a clock path to 60 ps (``set_max_transition 60 -clock_path``). Run 22's tree
met that at the register clock pins, which is what sign-off's clock check reads (at the typical
corner), but not on the tree's own pins: on sign-off's extraction of run 22, 56 pins were over
at SS, 36 at TT and 35 at FF, in both modes, the worst the input of the check SRAMs' clock
buffers (98.5 ps at SS in half 1, 96.8 ps in half 0).

The build folder was empty, so ``make bank-views`` ran from synthesis. Synthesis through
placement read run 22's inputs and gave run 22's figures. Synthesis to the tree ran on eight
threads and route and the ECO rounds on twelve. Logs were kept outside the repository.

Cause
-----

At the start of the session run 22's flow built its tree again from the same placement. A probe
read every pin of that database's clock network on placement's estimate (clock wires at M5's
resistance, the tree stage's own setting) at SS, TT and FF. 35 pins were over 60 ps, all
inputs of tree buffers:

* The tree builder stops subdividing a region at fifteen sinks, so each trunk net at its last
  level drives up to fifteen BUFx24 leaf buffers (2.3 fF each) over about 50 um, and its
  driver's output already reads 52 ps. ``clknet_3_3__leaf_clk_regs`` also carries three SRAM
  clock buffers, whose SRAMs lie up to 55 um from the trunk: 96 ps at its far end.
* The clock port's wire to the root buffer runs 45 um from the south edge behind the SDC's
  driving cell: 59 ps.
* Clock gates (``ICGx1``) drive their subtree's root at up to 50 ps.

The SRAM's own clock pin is 25 fF, so moving its buffer back to the leaf, which a first trial
did, only moved the slew to the SRAM pins (95 ps at the writeback queue's two pins).

The repair
----------

After the SRAM clock buffers are attached, ``split_slow_clock_nets`` (``flow/common/clock.tcl``)
works to 42 ps on placement's estimate:

* the clock port's net, if over the target, gets a buffer at the port;
* a buffer-driven net over the target gets a copy of its driver beside it, fed from the same
  net, which takes the loads on one side of the median along the longer side of their box;
* a clock gate over the target takes the next drive strength of its kind, up to ``ICGx5``;
* nets with one load instance are reported, since no copy can help them.

Each round measures again, so a net that a copy loaded is split in turn. The copies stay at
their net's depth.

Three trials on the same placement shaped it:

============================================ ================================================
Trial                                        Result
============================================ ================================================
each half's buffer at its loads' middle      a clock gate then drove a far pair of buffers:
                                             117 ps at ``ICGx2`` (226 ps at ``ICGx1``, 57 ps
                                             even at ``ICGx5``), on a fresh read of the
                                             database
one estimate after the edits                 split nets kept their old wires in the session
                                             (16 ps read there, 67 ps from the written
                                             database); the stage's repair then left 591
                                             hold misses at FF (-26.8 ps)
the timer told that the netlist changed      the constraints were dropped, the repair saw no
                                             path and made no change
============================================ ================================================

The committed form places each copy beside its driver, and reads the wires with an estimate, a
timing update and a second estimate.

Results
-------

The first start of the ECO's first round stopped with EST-0104 when it cut a hold buffer after
365 chain swaps, which had left nets marked for estimation; ``3b6f06b`` reads the parasitics
again after each round of swaps, and the round was started again on the same routed database.
That commit also adds the clock steps of the fix and Vt rounds, after an extraction of the
routed database (before the ECO) read 4 clock pins over 60 ps at SS: the inputs of four leaf
buffers under ``clkbuf_1_1__f_u_data/g_merge[0].merge_clk``, up to 62.0 ps, where the tree
stage's estimate had read 40.4 ps. TT and FF read 58.4 and 59.2 ps at worst.

============================== ============ ==================================================
Stage                          Time         Result
============================== ============ ==================================================
synthesis, floorplan,          6 min        35,803 cells placed, 53.5% utilization; setup +27.0
placement                                   ps at SS, hold at FF -0.1 ps on 4 endpoints, as in
                                            run 22
clock tree                     3 min        34 copies, 15 gates to ``ICGx2``, the clock port
                                            buffered; 40,649 cells, SLVT 22.2%; setup -2.8 ps
                                            on 3 fill inputs, hold at FF +9.7 ps (placement
                                            parasitics; run 22: -4.7 and +6.9 ps)
global and detailed route      36 min       15,858 violations after the first iteration, 0
                                            at the end (detailed route 31 min, 19.9 GB)
ECO, first round               36 min       before repair setup -98.9 ps, hold at FF +4.8 ps;
                                            365 chain swaps, 1 hold buffer cut, 263 cells
                                            with a new Vt, 6 added, 467 nets changed; every
                                            signal net routed again (15,813 faults after the
                                            first iteration), 0 faults; after it setup +4.3
                                            ps, hold at FF +4.2 ps, 5 slew violations
ECO, fix round                 36 min       on the first round's extraction the edits buffered
                                            1 input port and split 1 clock net
                                            (``clknet_1_0__leaf_u_tracker/g_entry[0]``, 51.6
                                            ps); ``clksplit_net_32``, 53.0 ps on one load,
                                            could not be split; 24 chain swaps, 26 cells with
                                            a new Vt, 6 added, 67 nets changed; every signal
                                            net routed again (16,165 faults after the first
                                            iteration), 0 faults; after it setup +9.3 ps,
                                            hold at FF +5.0 ps, 3 slew violations (up to
                                            337.2 ps behind ``u_data/_10678_``)
ECO, Vt round                  2 min        2 clock buffers to SLVT (52.9 to 50.3 ps and 52.5
                                            to 51.9 ps), the slew driver ``u_data/_10678_``
                                            INVx1 R to L (3 violations to 0), 1 setup swap
                                            (``u_data/last_place[6]``, +9.3 to +28.8 ps);
                                            after it setup +13.1 ps, hold at FF +5.0 ps, no
                                            slew or capacitance violation
============================== ============ ==================================================

The final stage and the views (LEF, Liberty at SS, FF and TT one corner a session, netlist,
SPEF, SDC, GDS) took 3 minutes.

Sign-off
--------

``make signoff-bank`` (``signoff run signoff/rcc_bank.toml --record -j 8``, 17 minutes, alone
on the machine) ends ``SIGNOFF PASS rcc_bank: 27 passed``.

============================== ==========================================================
Figure                         Run 23 (RTL ``e415f41``, flow ``fcce5b5``)
============================== ==========================================================
setup WNS at SS                +20.6 ps, ``u_walker/sweep_row[4]`` to ``scan_out[1]``;
                               +22.6 ps into a register (``fill_data[152]``)
hold WNS at FF                 +5.0 ps, ``u_egress/g_beat[0].data_q[121]`` to
                               ``data_q[131]`` (scan path)
data slew                      0 pins over 320 ps; worst 319.7 ps at SS,
                               ``u_data/rsp_data[2]`` SI
clock pins (sign-off's check)  worst 29.3 ps at TT, 0 of 7,093 over
port registers                 within 17.2 ps of the mean at SS (limit 50)
IR drop                        0.78% on VDD, 0.78% on VSS
power, workload traffic        56.51 mW over 12,616 ns
cells, final (SLVT share)      40,990 (22.6%, ``make check-physical-bank``)
utilization, placed            53.5% (target 54%)
scan shift                     4 of 4 chains, 7,093 scan flops (``make scan-bank``); the
                               cut-link case fails as it must
mutants, coverage              29 of 30 and 17 of 20 (survivors 13, 90, 97, 105, as in
                               run 22); 99.6% of lines and 99.4% of branches
============================== ==========================================================

Clock-path slew
---------------

``make clock-slew-bank`` (``scripts/clock_slew.tcl``) reads sign-off's netlist and its
extraction of each corner, walks the clock network from ``clk`` through buffers, inverters and
clock gates, and holds every pin on it, 8,241 in all, to the SDC's 60 ps:

============ ======== ========== =========================================================
Session      Over     Worst      Pin
============ ======== ========== =========================================================
func/SS      0        51.88 ps   ``u_data_g_half_1_.u_check_u_macro_clkbuf/A``
func/TT      0        49.96 ps   same
func/FF      0        50.19 ps   same
shift/SS     0        51.88 ps   same
shift/TT     0        49.96 ps   same
shift/FF     0        50.19 ps   same
============ ======== ========== =========================================================

The worst pin is the input of half 1's check SRAM buffer, the only load of ``clksplit_33``,
55 um from its trunk; the Vt round's SLVT driver took it from 52.5 to 51.9 ps on its own
extraction. The case run with the limit at 20 ps failed as it must (4,296 of 8,241 pins
over). The check was not run on run 22's database, which this session's build folder did not
hold; run 22's figures at the top of this record are from a reading of that sign-off run's
netlist and extraction against the same limit.

Not done here: the top has not taken run 23's views. Its tree stage reads them, and
``flow/common/clock.tcl``, one of its inputs, changed, so the top's tree runs again.
