rcc_top run 23: the mended RTL, placed
======================================

Run 23 is the top with the RTL of ``a622b71`` and the flow of run 22 (``5d971b8``), against the
abstract of bank run 22's placed database (``rcc_bank_22.rst``). The RTL changes at the top are
two. A GRANT now makes its region held in the allocator's table, so that a home RECALL between
the GRANT and the banks' INSTALL is not answered at once. The APB bridge keeps its result
registers out of the core reset and performs an access only after initialization. The build
folder was empty at the start, so synthesis and placement ran from the committed files on four
threads, beside the bank's flow on eight and then twelve. Logs were kept outside the repository.

A first attempt
---------------

The first placement ran on ``dc16a84``, where the GRANT took its table way from the operation
table: a 23-bit compare with each operation's region, a priority pick and the operation's way.
Its setup repair after detailed placement began at -144.7 ps (bank 6's ``fill_data[190]``), and
for 440 iterations the worst endpoint moved among the allocator's region tags
(``u_allocator/g_tag[*].stored``) and pending bits between -63 and -111 ps, where run 22 ended
the stage at -0.0 ps. The table way reaches every tag's hold multiplexer. It was stopped, and
``a622b71`` finds the GRANT's way by the table's own tag compare, the compare that a RECALL
already uses. The entry found is the one that the operation allocated, so the behaviour is the
same, and the bench passed all twelve runs on it.

Synthesis and placement
-----------------------

============================== ==============================================================
Yosys                          4 min 55 s; 139,332 cells (runs 14 to 22: 139,568)
floorplan (all steps)          about 2 min; die 295,897 um2, as before
global placement               17 min 40 s; overflow 0.198 at the iteration kept
repair_design (3_4)            68 slew violations: 99 buffers in 68 nets, 24 cells resized
                               (run 22: 1,020 violations, 1,314 buffers)
detailed placement and the     3 min 42 s; no setup violation before the repair
setup repair of the worst
tenth
============================== ==============================================================

Figures at the end of the stage (``post_detail_place.tcl``, SS setup and FF hold with placement
estimates and an ideal clock):

======================= ====================== ======================
                        Run 22                 Run 23
======================= ====================== ======================
setup WNS at SS         -0.0 ps, 1 endpoint    -0.2 ps, 1 endpoint
setup TNS               -0.0 ps                -0.2 ps
hold WNS at FF          +5.3 ps                +3.9 ps
cells                   154,877                153,475
SLVT share              17.8%                  17.6%
utilization             n/a                    55.8% of the core
======================= ====================== ======================

The worst setup paths start at ``u_init/init_done`` and end at the error counters in
``u_registers`` (-0.2 to +1.2 ps over the six worst). ``init_done`` now also gates the bridge's
``access``, which reaches every counter through the CTRL clears. The tree stage's repair is left
to take it.

The placement picture (``rcc_top_placed.png``, by ``flow/top/picture.py``) is this run's.

``signoff run signoff/rcc_top.toml --early`` on the new synthesized netlist passes lock,
exceptions, sdc and constrained.

Not run
-------

The tree stage needs bank run 22's final views and had not started when this record was
written. No slew probe was run on this placement.
