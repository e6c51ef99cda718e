rcc_bank run 15: the RTL of 933ed50 through routing and the ECO stage
=====================================================================

Bank run 15 is the first bank that ``make bank-views`` built with the post-route ECO stage, on
the bank RTL of ``177192a`` (unchanged since; the later commits touch only the top). It was
rebuilt from synthesis on eight threads.

======================================== ============ ============
Figure                                   Run 14       Run 15
======================================== ============ ============
setup WNS placed (SS, estimated wires)   +18.8 ps     +20.9 ps
setup and hold after the tree            +1.2, +6.8   -4.9, -6.2
cells after the tree                     n/a          40,797
SLVT share after the tree                22.7%        22.1%
detailed route                           96 min, 0    117 min, 0
setup at SS, extracted, before the ECO   -55.1 ps     -59.2 ps
hold at FF, extracted, before the ECO    +1.9 ps      +3.8 ps
======================================== ============ ============

Run 14's sign-off figures are sign-off's own; run 15's come from the ECO stage's reading of the
routed database with its extracted parasitics (``5_4_eco_before.rpt``). The worst endpoints are
the fill inputs again::

    u_ingress/fill_in_data[87]$_DFF_P_/D   1216.08  1275.30  -59.22 (VIOLATED)
    u_ingress/fill_in_data[64]$_DFF_P_/D   1215.02  1241.85  -26.83 (VIOLATED)

The ECO then swapped the Vt of 522 cells on 190 paths, added 7 cells, read -21.7 ps after the
port paths and +20.0 ps after its setup repair, and routed 636 nets again. That detailed route
went from 3,368 faults to one in 27 iterations and kept the last one, an M3 spacing fault
between ``u_tracker/_3573_`` and VSS at (43.005, 7.003) um, through its 42nd iteration, with the
late iterations taking minutes each. We stopped it there. The stage now stops the router after
30 iterations and routes the signal nets of any fault left again from scratch, at most twice
(``9b2cbfd``); a second ECO run with that change was started at the end of the session and is
not recorded here. The bank therefore has no sign-off run on this RTL yet, and the
``rcc_bank:slack`` row stays in ``signoff/pending``.
