Runs
====

One row a run. Slack is at SS with estimated wires, hold is at FF with an ideal clock before the
tree, overflow is global placement's, and area is the core's (the die's for the top). DRC is
counted only after routing. Each run that decided something has a record beside this file.
Bank run 11 is run 10 with the flipped SRAMs' pins put on M4 tracks, from the floorplan on; its
detailed routing ended with no violation after 110 minutes, and its sign-off figures are in
``rcc_bank_signoff_11.rst``. Run 12 is the corrected lookup RTL with fanout and clock slew
limits in the SDC, through the clock tree only. Run 13 adds a clock buffer at each SRAM, kept
scan-out buffers and denser M5 straps over the recall queue, and is routed and signed off. Run
14 is run 13 rebuilt from an empty build folder, with the same figures. Run 15 is the bank RTL
of ``177192a`` with the ECO stage; run 16 reroutes the nets of a fault left, and run 17, from an
empty build folder, adds the cell move and repeats run 15 up to the ECO; run 18, again from an
empty build folder, adds the obstruction round; run 19 is run 18's routed database with the
ECO routing every signal net from scratch, signed off with three misses; run 20 adds the ECO's
fix round on run 19's result; run 21 is run 20 rebuilt from an empty build folder after the
earlier folder was lost, with the same tree database and first ECO round. Run 22 is the mended
RTL of ``e415f41``, from an empty build folder, with the fix round routing every net and the Vt
round of ``c2b2907``. Run 23 is run 22 from an empty build folder with the clock nets split to
60 ps at the tree stage and the ECO's clock and slew steps (``fcce5b5``). The top's rows are
placements on the L outline against the placed bank's abstract; run 9 reads queue heads from
registers, run 10 holds them through a multiplexer, and run 11 grants egress from registers
only. Run 12 stitches its chains by clock gate, and run 13 adds registers at the crossings (tap
output registers and egress landing registers). Run 14 is the egress and
response rework of ``abeed9f``, and run 15 rebuilt it from an empty build folder with the same
figures, as did run 16. Run 17 blocks the channel between the west arm's columns, and run 18
repeats run 17 in the main build folder. Run 19 adds input buffers after stitching, and its
tree ran on bank run 20's views; its global route row gives setup after the stage's repair of
the worst tenth and hold before its hold repair, both on global-route parasitics; its second
global route row and run 20's are read by a probe from the stage's database with no repair made.
Run 20, in a
trial build folder, buffers the banks' outputs at their pins and builds the partition clock
chains in SLVT; its detailed route row counts the router's violations after its first
iteration. Run 21 is run 20 rebuilt in the main build folder, with byte-identical placement and
tree databases, and the global route stage's setup repair of ``971a0bc``; its global route row
is read by a probe from the stage's database, and its route pass row counts the router's
violations after the first pass. Run 22, from an empty build folder, adds the 320 ps data
transition limit to the SDCs. Run 23, again from an empty build folder, is the mended RTL of
``a622b71``. Run 24 carries run 23 through the tree and global route on bank run 22's views;
run 25 adds the junction fix of ``2f82982`` to the placement. ``rcc_top_placed.png`` is run
25's (written by ``flow/top/picture.py``).

=========== ================== ========= ====== ====== ========= ======== ====== ========== ======================
Run         Stage              WNS (ps)  TNS    Hold   Overflow  Cells    DRC    Area (um2) Record
=========== ================== ========= ====== ====== ========= ======== ====== ========== ======================
rcc_bank 1  detailed placement n/a       n/a    n/a    n/a       41,905   n/a    n/a        rcc_bank_place_1.rst
            (stopped)
rcc_bank 2  placed             +2.0      0      -7.8   n/a       42,607   n/a    n/a        rcc_bank_place_2.rst
rcc_bank 3  placed             +17.1     0      -10.5  n/a       42,102   n/a    25,264     rcc_bank_place_3.rst
rcc_bank 4  placed, tree trial +10.5     0      -6.2   n/a       35,641   n/a    23,393     rcc_bank_cts_4.rst
            stopped
rcc_bank 5  placed, tree       +19.6     0      0.0    n/a       35,096   n/a    23,256     rcc_bank_cts_5.rst
            failed
rcc_bank 6  clock tree         +16.4     0      -0.1   n/a       35,115   n/a    23,256     rcc_bank_cts_6.rst
            (placed figures)
rcc_bank 7  placed             +15.4     0      -0.1   0.099     35,043   n/a    23,254     rcc_bank_place_7.rst
rcc_bank 9  placed, M5 straps   +6.0      0      -0.1   0.099     35,068   n/a    23,254     rcc_bank_place_9.rst
            at 2.7 um
rcc_bank 10 placed             +45.5     0      -0.1   n/a       34,994   n/a    23,254     rcc_bank_route_10.rst
            tree               -7.9      -22.4  -20.5            41,486
            detailed route
            stopped
rcc_bank 11 placed             +39.7     0      -0.1   n/a       34,926   n/a    23,254     rcc_bank_signoff_11.rst
            tree               -11.0     -16.2  -4.6             41,496
            routed                                                        0
rcc_bank 12 placed             +38.8     0      -0.1   n/a       35,393   n/a    23,254     rcc_bank_signoff_11.rst
            tree               -12.4     -23.0  +1.2             42,088
rcc_bank 13 placed             +18.8     0      -0.1   n/a       35,395   n/a    23,254     rcc_bank_signoff_13.rst
            tree               +1.2      0      +6.8             40,637
            routed                                                        0
rcc_bank 14 placed             +18.8     0      -0.1   n/a       35,395   n/a    23,254     rcc_bank_signoff_14.rst
            tree               +1.2      0      +6.8             40,637
            routed                                                        0
            ECO trial on a     +10.6     0      +2.0                      0                 rcc_bank_eco_14.rst
            copy (sign-off)
rcc_bank 15 placed             +20.9     0      -0.2   n/a       35,349   n/a    23,254     rcc_bank_eco_15.rst
            tree               -4.9      -7.4   -6.2             40,797
                                         ps
            routed, before     -59.2                                      0
            the ECO
            ECO route stopped                                             1
rcc_bank 16 ECO, two reroutes                                             1                 rcc_bank_eco_17.rst
            of the fault
rcc_bank 17 placed             +20.9     0      -0.2   n/a       35,349   n/a    23,254     rcc_bank_eco_17.rst
            tree               -4.9      -7.4   -6.2
                                         ps
            routed, before     -59.2                                      0
            the ECO
            ECO, cell move                                                1
rcc_bank 18 placed             +20.9     0      -0.2   n/a       35,349   n/a    23,254     rcc_bank_eco_18.rst
            routed, before     -59.2                                      0
            the ECO
            ECO, obstruction                                              1
            round stopped
rcc_bank 19 ECO routed from    -36.1     -0.04  +3.9                      0                 rcc_bank_eco_19.rst
            scratch                      ns
            sign-off           -39.1     -0.05  +3.9                      0
                                         ns
rcc_bank 20 ECO fix round      +17.3     0      +3.9                      0                 rcc_bank_eco_20.rst
            sign-off           +16.2     0      +3.9                      0
rcc_bank 21 tree (rebuilt,      n/a       n/a    n/a    n/a       n/a      n/a    23,254     rcc_bank_21.rst
            same database)
            ECO first round    -36.1     -0.04  +3.9                      0
                                         ns
            ECO fix round      +17.3     0      +3.9                      0
rcc_bank 22 placed, mended     +27.0     0      -0.1   n/a       35,803   n/a    23,254     rcc_bank_22.rst
            RTL
            tree               -4.7      -7.2   +6.9             40,841
                                         ps
            routed                                                        0
            ECO first round    -6.8      -12.0  +1.6                      0
                                         ps
            ECO fix round                                                 3
            (failed)
            fix round, every   -1.9      -1.9   +0.5                      0
            net routed                   ps
            Vt round           +10.4     0      +0.5                      0
            sign-off           +13.0     0      +0.5             42,029   0
rcc_bank 23 tree, clock nets   -2.8      -7.5   +9.7             40,649          23,254     rcc_bank_23.rst
            split                        ps
            routed                                                        0
            ECO first round    +4.3      0      +4.2                      0
            ECO fix round      +9.3      0      +5.0                      0
            Vt round           +13.1     0      +5.0                      0
            sign-off           +20.6     0      +5.0             40,990   0
rcc_top 5   placed             about     n/a    n/a    0.193     105,221  n/a    281,381    none
                               -550                              (synth)
rcc_top 6   placement          -315      n/a    n/a    n/a       105,221  n/a    281,381    rcc_top_place_6.rst
            stopped            before                            (synth)
                               repair
rcc_top 7   placed             -97.3     -15.2  -8.3   n/a       128,973  n/a    281,381    rcc_top_cts_7.rst
            tree stopped                 ns
rcc_top 8   placed             -474.9    -546.2 +2.1   n/a       133,004  n/a    281,381    rcc_top_place_8.rst
                                         ns
rcc_top 9   placed             -65.7     -29.8  -8.1   n/a       132,346  n/a    281,381    rcc_top_place_9.rst
                                         ns
rcc_top 10  placed             -39.7     -15.8  -8.7   n/a       136,752  n/a    281,381    rcc_top_place_10.rst
                                         ns
rcc_top 11  placed             -46.0     -16.0  -8.1   n/a       137,152  n/a    281,381    rcc_top_place_11.rst
                                         ns
            tree, before       -405.2    -546.1 -102.4                                      rcc_top_cts_11.rst
            repair                       ns
rcc_top 12  placed             -50.2     -12.0  +1.9   n/a       139,643  n/a    288,012    rcc_top_place_13.rst
                                         ns
            tree, before       -461.0    n/a    -112.1
            repair, stopped
rcc_top 13  placed             -1.8      -1.9   -8.1   n/a       147,313  n/a    294,643    rcc_top_place_13.rst
                                         ps
            tree, before       -225.5    n/a    n/a                                         rcc_top_cts_13.rst
            repair
            tree stage         -75.0     -33.5  -67.0            169,221
                                         ns
            global route       n/a       n/a    n/a    18,404                               rcc_top_grt_13.rst
            stopped                                    gcells
rcc_top 14  placed             -1.6      -1.6   -7.4   n/a       148,946  n/a    295,897    rcc_top_place_14.rst
                                         ps
            tree, before       -205.9    n/a    n/a                                         rcc_top_cts_14.rst
            repair
            tree stage         +0.5      0      -10.7            167,573
rcc_top 15  placed             -1.6      -1.6   -7.4   n/a       148,946  n/a    295,897    rcc_top_place_14.rst
                                         ps
rcc_top 16  placed             -1.6      -1.6   -7.4   n/a       148,946  n/a    295,897    rcc_top_place_17.rst
                                         ps
rcc_top 17  placed, west arm   -4.0      -13.7  -7.8   n/a       148,863  n/a    295,897    rcc_top_place_17.rst
            channel blocked              ps
            tree stage on      -22.0     -0.3   -33.9            168,124
            trial views                  ns
rcc_top 18  placed (run 17     -4.0      -13.7  -7.8   n/a       148,863  n/a    295,897    rcc_top_place_17.rst
            again)                       ps
rcc_top 19  placed, input      -3.7      -13.3  +5.2   n/a       148,868  n/a    295,897    rcc_top_cts_19.rst
            buffers                      ps
            tree stage on      -43.3     -1.15  -44.9            167,273
            bank run 20's                ns
            views
            global route,      -5.9      n/a    -150.9 1,464                                rcc_top_grt_19.rst
            stage stopped in                           (M6 925)
            hold repair
            global route, no   -269.0    n/a    -150.9 1,464     167,273
            repair (probe)
rcc_top 20  placed, bank       -3.2      -6.2   +5.2   n/a       152,266  n/a    295,897    rcc_top_cts_20.rst
            outputs buffered             ps
            tree stage, SLVT   -33.4     -0.66  -39.7            168,771
            partition chains             ns
            global route, no   -545.6    n/a    -81.0  1,326                                rcc_top_cts_20.rst
            repair (probe)                             (M6 864)
            detailed route,                                               95,449            rcc_top_grt_21.rst
            first iteration
            (stopped in the
            second)
rcc_top 21  placed, main       -3.2      -6.2   +5.2   n/a       152,266  n/a    295,897    rcc_top_grt_21.rst
            build (run 20's              ps
            databases)
            tree stage         -33.4     -0.66  -39.7            168,771
                                         ns
            global route,      -378.7    n/a    -84.5  1,326     169,533                    rcc_top_grt_21.rst
            setup repair                               (M6 864)
            (probe)
            route pass 1                                                  95,933            rcc_top_route_21.rst
            (first iteration)
rcc_top 22  placed, data       -0.0      -0.0   +5.3   0.133     154,877  n/a    295,897    rcc_top_place_22.rst
            limit in the SDCs            ps
rcc_top 23  placed, mended     -0.2      -0.2   +3.9   0.198     153,475  n/a    295,897    rcc_top_place_23.rst
            RTL                          ps
rcc_top 24  tree stage on      -160.9    -1.22  -38.6            171,609                    rcc_top_24.rst
            bank run 22's                ns
            views
            global route, no                           14,478
            repair                                     (M6
                                                       10,449)
            global route of    n/a       n/a    n/a    14,672                                 rcc_top_24.rst
            placement, no                              (M6
            pin access                                 10,679)
rcc_top 25  placed with        n/a       n/a    n/a    2,653     153,475                    rcc_top_25.rst
            the junction                               (M6
            fix (global                                1,729)
            route, no pin
            access)
            tree stage         -160.9    -0.94  -38.6            171,646
                                         ns
            global route, no                           2,627
            repair (stage                              (M6
            stopped in its                             1,539)
            repair)
=========== ================== ========= ====== ====== ========= ======== ====== ========== ======================

