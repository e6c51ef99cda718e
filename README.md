# GROSGRAIN-RCC

GROSGRAIN-RCC is the region-coherent remote cache of one scale-up endpoint of an AI accelerator.
It caches 64-byte lines homed in peer accelerators' memory (35-bit addresses), takes ownership
from the home per 4 KB region, fills lines inside an owned region with no further coherence
traffic, and bulk-evicts a region when the home recalls it. It is built in ASAP7 for a 1.0 GHz
core clock as eight hardened bank partitions (`rcc_bank`, 13 SRAM macros each) under one top
level (`rcc_top`) with two 256-bit fabric ports, a credit-based link to the link controller and
an APB4 register file.

![The placed top level: banks 0 to 3 on the south arm, 4 to 7 on the west arm, the spine between them and the notch at the northeast](runs/rcc_top_placed.png)

The design is **not signed off** as a whole. The partition with the current RTL is: bank run 23
ends `SIGNOFF PASS` (27 checks, setup +20.6 ps at SS, hold +5.0 ps at FF), and every pin of its
clock network, tree buffers, clock gates and SRAM pins included, is within the SDC's 60 ps at
SS, TT and FF in both modes on sign-off's extraction (`make clock-slew-bank`: worst 51.9 ps at
SS; `runs/rcc_bank_23.rst`). The top is not routed, has no GDS and has had no whole sign-off
run; its runs 23 to 25 used bank run 22's views, whose tree had 56 clock pins over 60 ps at SS.

Five faults that the bench found in the RTL are mended: a recall that hung
after a dropped descriptor (`e415f41`), installs lost at the partition's ports when closer than
four cycles (`e415f41`), waiting requests counted as hits (`e415f41`), a home RECALL between a
GRANT and its INSTALL answered at once (`dc16a84`, `a622b71`), and an APB read cut by a core
reset that ended OKAY with data 0 (`dc16a84`). The bench has a case for each, seen to fail on the
RTL before the mend (`b7d3e6e`). Flat timing now applies the partition's SRAM derate
(`ff284f5`), and the bank's sign-off configuration holds the port entries of Port budgets
(`742625e`). The bank's tree stage now splits clock nets over 42 ps on placement's estimate,
buffers the clock port and gives slow clock gates a stronger twin, and the ECO's fix and Vt
rounds split or speed up clock nets still over 50 ps on their extraction (`6b7b48f`,
`3b6f06b`, `fcce5b5`). Bank run 22 carried the mended RTL through
routing, the ECO's first round and a fix round that now routes every signal net again, since
its incremental route had kept three M3 spacing faults against the rails. A new Vt round then
gives cells on the paths still under 10 ps their faster-Vt twins, which keep every wire
(`c2b2907`, `flow/bank/eco_vt.tcl`): 5 swaps took setup from -1.9 to +10.4 ps on the round's own
extraction. Top run 23 placed the mended RTL at -0.2 ps on one endpoint with 153,475 cells
(`runs/rcc_top_place_23.rst`). On bank run 22's views its tree (top run 24) brought every bank
within 23.5 ps of the top's mean, but its global route left 14,478 gcells of overflow, most of it
where the west arm's channels meet: placement's repair had split the fill nets of banks 6 and 7
along the channel, so 461 nets crossed the junction. Placement now moves such buffers to their
loads' side (`2f82982`), and the same global route of the placed database fell from 14,672 to
2,653 (`runs/rcc_top_24.rst`). Top run 25 is that placement in the main build folder: after its
tree, the global route stage left 2,627 (`runs/rcc_top_25.rst`); its repair had not ended when
the session closed.

From top run 21 (RTL and flow otherwise the same): its tree brought all eight banks within 16.4
ps of the top's mean at both corners; on global-route parasitics setup failed on 97 endpoints
(worst -378.7 ps, the fill inputs that the data limit is for) and hold at FF on 3,912 (worst
-84.5 ps), with 1,326 of overflow (`runs/rcc_top_grt_21.rst`). Its route pass 1, the router's
first iteration, took 1 h 52 min on eight threads and left 95,933 violations along the spine,
mostly on M2 (`runs/rcc_top_route_21.rst`). Later passes step through the router's own schedule
(`653c59a`), and now break only before iterations that rip up every net (`5d971b8`): pass 2
runs iterations 1 to 16 and pass 3 iterations 17 to 46. The top's post-route ECO stage exists
(`make top-eco`) and has not run to its end (see Open). RTL freeze is not declared. Figures are
from commits `fcce5b5` (bank run 23: its layout, sign-off run and clock-path slew; RTL and bench as at `40d5703`), `40d5703` (bench, coverage and mutant draws of `make test`), `c2b2907` (bank run 22's layout), `a622b71`
(top run 23, and top run 24's tree and global route), `2f82982` (top run 25), `5d971b8` (top run 22 and bank run 21), `1271674` (top run 21's placement and
tree), `971a0bc` (its global route), `a0d44e6` (its route pass 1), `653c59a` and `d3435a8` (the
ECO trials; the bank route trials ran scratch scripts), `b76023c` (top run 20) and `43e6af6`
(bank run 20), and the runs named beside them.

## Targets and results

| Target | Limit | Measured | Where |
|---|---|---|---|
| Read hit to the farthest bank (bank 3) | at most 13 cycles | 12 cycles; every bank at its stated figure (10 to 12) | bench run `test=latency` at `ca4ac24`, `make latency-case` |
| Return bandwidth, both ports | at least 64 GB/s | 64.0 GB/s | bench run `test=workload` at `abeed9f` |
| Recall drain of a fully dirty region | about 128 egress beats | 128 beats: the run checks that the region's 64 lines are written back, two beats each. From the RECALL taken at `lnk_in` to the RECALL_DONE at `lnk_out`, 210 cycles at seed 1 with random requests to four other regions running | bench run `test=recall` at `40d5703` |
| Bank setup at SS, 5% OCV, 30 ps uncertainty | slack at least 0 | +20.6 ps (sign-off, extracted; run 22: +13.0 ps) | bank run 23, `runs/rcc_bank_23.rst` |
| Bank hold at FF | slack at least 0 | +5.0 ps (sign-off, extracted, a scan path; run 22: +0.5 ps) | bank run 23 |
| Bank data slew | 320 ps | 0 pins over; worst 319.7 ps at SS (sign-off's electrical check) | bank run 23 |
| Bank clock-path slew, every pin of the clock network | 60 ps at SS, TT and FF, both modes | 0 of 8,241 pins over; worst 51.9 ps at SS, 50.0 ps at TT, 50.2 ps at FF (`make clock-slew-bank`); register clock pins 29.3 ps at TT (sign-off's clock check). Run 22: 56 pins over at SS, 36 at TT and 35 at FF, up to 98.5 ps | bank run 23 |
| Bank DRC | none | 0 in the router; sign-off: PASS | bank run 23 |
| Bank static IR drop | at most 1.0% (its share of 3%) | 0.78% on VDD | bank run 23 |
| Bank power, workload activity | none set | 56.5 mW over the workload's traffic (0 to 12,616 ns) | bank run 23 |
| Bank LVS | clean | PASS (SRAMs as black boxes) | bank runs 14, 19, 20, 22 and 23 |
| Partition utilization | 54% | 53.5% placed (`make check-physical-bank`), 55.9% after the tree in run 14 | bank runs 14 and 23 |
| SLVT share | at most 25% | bank 22.6% in the final database (`make check-physical-bank`, run 23); top 17.6% placed (run 23), 16.6% after the tree (run 20) | bank run 22, top runs 20 and 23 |
| Top placed at SS | slack at least 0 | -0.2 ps, 1 endpoint, `init_done` into an error counter, with the mended RTL (estimated wires; run 22 before the mend: -0.0 ps, 1; runs 20 and 21 without the 320 ps data limit: -3.2 ps, 2) | top run 23, `runs/rcc_top_place_23.rst`; run 22, `runs/rcc_top_place_22.rst` |
| Top after the clock tree, before repair | slack at least 0 | -190.6 ps, 1,164 endpoints, bank 6's fill inputs at worst (run 20: -141.5 ps, 1,787) | top run 24, `runs/rcc_top_24.rst`; run 20, `runs/rcc_top_cts_20.rst` |
| Top after the clock tree stage's repair | slack at least 0, setup and hold | setup -160.9 ps on 59 endpoints, made by hold buffers (an HB4xp67 driving 29.6 fF into bank 4's egress queue), hold at FF -38.6 ps on 317 (placement parasitics; run 20: -33.4 ps and -39.7 ps) | top run 24, `runs/rcc_top_24.rst` |
| Channels between partitions | at most 12 um | 11.86 to 11.90 um | `scripts/check_physical.py` on top run 7's placement (same floorplan) |
| Bank registers against the top's mean clock arrival | within 30 ps | -16.4 to -3.9 ps at SS and +4.9 to +14.4 ps at FF, all eight banks, estimated from the bank views' clock tree paths (run 19: bank 3 +83.2 ps) | top run 20, tree stage, `runs/rcc_top_cts_20.rst` |
| Core-domain skew across both levels | at most 100 ps | not measured: needs the routed top and flat timing | |
| Coverage | 90% of lines and branches | bank 99.6% and 99.4% at `40d5703` (bank runs 22 and 23's sign-off; 99.2% of branches at `f0a017a`); whole RTL over the sixteen bench runs 99.9% and 99.5% at `40d5703` (`make test`) | sign-off's coverage check |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | bank 29 of 30 and 17 of 20 at `40d5703` (bank runs 22 and 23's sign-off; also at `b7d3e6e`); top 29 of 30 and 19 of 20 at `40d5703` (`make test`) | sign-off's mutant check |
| Partition size | 25,000 cells planned | 35,395 cells placed, `FILL_ENTRIES` = 4 | bank runs 13 and 14 |
| Top size | 16,000 cells planned | 139,332 cells synthesized with the mended RTL (run 14: 139,568 and 45,645 flops; run 13: 139,356 and 43,279; run 11: 128,249) | top runs 11, 13, 14 and 23 |
| Top global routing | no overflow | 2,627 after ten iterations in run 25 (M6 1,539), 2,281 of it at the west arm's junction; 14,478 in run 24 (M6 10,449) before the junction fix of `2f82982`; 1,326 in runs 20 and 21 (M6 864) and 1,464 in run 19 (M6 925), nearly all horizontal at the top of the blocked channel and the corners of banks 4 and 5; a probe with M2 and M3 derated to 0.45 and 0.35 left 3,456 | top runs 19 to 21, 24 and 25, `runs/rcc_top_25.rst`, `runs/rcc_top_24.rst`, `runs/rcc_top_grt_21.rst` |
| Top on global-route parasitics | slack at least 0, setup and hold | after the stage's setup repair of the worst tenth, setup -378.7 ps on 97 endpoints (bank 6's and 7's fill inputs; 2,017 before the repair); hold at FF -84.5 ps on 3,912, left for the repair after routing | top run 21, `runs/rcc_top_grt_21.rst` |
| Top detailed routing | no violation | not routed: route pass 1 (the first iteration) left 95,933 violations (1 h 52 min on eight threads; run 20's trial: 95,449) | top run 21, `runs/rcc_top_route_21.rst` |
| Top IR drop, flat timing, top DRC and LVS | as the specification states | not measured yet | needs the routed top |

## Closed and open

Closed:

- The specification, interface, design review record and both Murphi models (`make model`:
  region messages 1.2 M states in 108 s, bank pipeline 6.3 M states in 222 s, no error).
- Full-size RTL of both levels. All sixteen bench runs pass, and the bench builds in about three
  minutes.
- Five RTL faults mended, each with a bench case that fails on `8965cea` and passes at
  `b7d3e6e` and at `40d5703` (`make test` passes at `40d5703`: 16 of 16 bench runs, 20.6 s of
  simulation against the 40 s limit):
  - A recall whose bank had one or two dirty lines, one descriptor dropped for a double error,
    never completed. The drain now also waits for the descriptors that the tag sweep queues
    (`rcc_bank_walker`). Case: `test=workload`, bank 3.
  - A second INSTALL within three cycles overwrote the first at the partition's ports. Installs
    now wait in a four-entry queue (`rcc_bank_lookup`). Case: `test=workload`, a stand-alone
    copy of `rcc_bank` driven at its ports, 57 cases (`40d5703`).
  - A request that waited behind an older entry of its line was counted as a hit. It now counts
    what its lookup found. Case: `test=registers` and `test=workload`.
  - A home RECALL between a GRANT and the banks' INSTALL got RECALL_DONE at once while the cache
    went on to use the region. A GRANT now makes the entry held (`rcc_top_allocator`). Case:
    `test=regions`, 76 cases (`40d5703`). Under three background recalls the GRANT leaves at
    every cycle from the recall's first WRITEBACK to three cycles past its end, with a RECALL 0
    to 5 and another 6 to 21 cycles after it, and the run fails if the sweep no longer spans the
    recall's end. With the old allocator 6 of 76 cases fail, at GRANTs 2 to 4 cycles before the
    end of either eviction.
  - An APB read cut by a core reset could end OKAY with data 0. The bridge's result registers are
    out of the core reset and an access waits for initialization (`rcc_top_apb_bridge`). Case:
    `test=core_reset`, the reset swept over the access in 1 ns steps.
- Flat timing applies the partition SDC's own derates to the partition's cells (the SRAMs'
  0.90/1.10); a miniature case with a slower partition derate fails and one it cannot apply
  stops the script (`make check-cases`, 14 of 14 at `ff284f5`). Flat timing itself has not run
  on a routed top.
- The bank's sign-off configuration holds the port entries of Port budgets (func output
  [-0.015, 0.70], shift [0.0, 7.0] and [-0.015, 7.0]); the early run on bank run 22's placement
  passes lock, placement, exceptions, constrained and sdc with them.
- The bank through synthesis, floorplan, scan stitching, placement, clock tree with a clock
  buffer at each SRAM, global and detailed routing (no violation), GDS and hand-off views
  (`make bank-views`: LEF, Liberty at SS, FF and TT one corner a session, netlist, SPEF, SDC,
  GDS). Bank run 14 rebuilt it from an empty build folder in about two and a half hours (96
  minutes of detailed routing on eight threads) with run 13's figures. In its sign-off run
  (bank run 14, 38 minutes) lock, placement, grid, size, structure, design, equiv, parasitics,
  electrical, corners, crossings, LVS, bench, coverage, clocks, constrained, SDC, routing,
  gate-level simulation, power, DRC, IR, mutants and RTL pass; slack is open.
- The bank's coverage and both mutant draws.
- The partition's sign-off with the current RTL. Bank run 23 ends `SIGNOFF PASS` with 27 checks
  (`runs/rcc_bank_23.rst`; run 22 passed with the same RTL and a tree whose own pins were over
  the clock limit). Its post-route ECO runs
  three rounds. The first, `make bank-eco` (`flow/bank/eco.tcl`), repairs on extracted
  parasitics, mostly by giving the input ports' hold chains a faster Vt, and routes every signal
  net again from its global routes, because an incremental route of its 636 changed nets kept
  one M3 fault through bank runs 15 to 18. The fix round, `make bank-fix`, repairs again on the
  first round's extracted wires, buffers input ports that meet logic directly
  (`flow/common/port_buffers.tcl`), and also routes every signal net again, since its
  incremental route of 241 nets kept three M3 faults in run 22. The Vt round, `make bank-vt`
  (`flow/bank/eco_vt.tcl`), swaps cells on paths under 10 ps for faster-Vt twins, which share
  every routing shape, so no wire moves. Sign-off read setup +20.6 ps at SS, hold +5.0 ps at FF,
  no slew violation and 0.78% IR drop in run 23.
- The bank's clock network within the SDC's 60 ps at every pin (`make clock-slew-bank`: 0 of
  8,241 pins over in func and shift at SS, TT and FF; worst 51.9 ps, the input of half 1's
  check SRAM buffer). The tree stage buffers the clock port, splits every buffer-driven clock
  net over 42 ps on placement's estimate with a copy of its driver beside it, and gives a clock
  gate over it the next drive strength (`flow/common/clock.tcl`; 34 copies and 15 `ICGx2` in
  run 23). Since a routed net can read half as much again, the fix round splits nets still over
  50 ps on the first round's extraction and the Vt round gives their drivers SLVT twins. The Vt
  round also swaps the driver of any net over the 320 ps data limit (one in run 23).
- The latency run fails when a bank's read hit is off its stated figure (design review, Fourth
  review, item 5). `make latency-case` shows that a copy of the top with bank 3's responses
  landed on the spine (13 cycles, within the limit) fails it.
- CI (`.ci/run`) synthesizes the top against a Liberty stub of the bank's RTL ports beside the
  bank's placement, and runs the placed bank's checks side by side. In a clean clone with the CI
  of `bf0e3bf` and an empty HOME it passed in 14 minutes 26 seconds beside other runs (34
  minutes before). A port check holds the stub to the placed bank and fails on a stub without
  `scan_en`; the top's netlist from the stub was byte-identical to the one from the abstract.
- Scan shift through the 4 chains of bank run 23's final database (`make scan-bank`, 7,093 scan
  flops; the cut-link case also cuts a chain that starts at a hold buffer).
- The project's own checks, each seen to fail on a bad input (`tests/cases`): the four-state
  reset check in Icarus (`make reset-check`, 21 outputs known after each reset), scan shift
  through every chain (`make scan-bank`, `make scan-top`: 4 bank chains and 36 top chains pass
  on the placed databases), clock-path slew on the bank (`make clock-slew-bank`: a copy of the
  SDC with a 20 ps limit fails it, and `make check-cases` runs four miniature cases), flat timing
  across both levels (`make flat-timing`), and
  utilization, channels, skew across levels, SLVT share and the IR split
  (`make check-physical`).
- A double injection (KIND 2) at data bit 63 inverts bits 63 and 64 (`f47bed5`). Bench run
  `test=ecc_data` checks that only bit 63 of the returned beat changed; it failed on `111f81c`.
- `fill_owner` in `rcc_bank_tracker` is reset (`42707ca`). Bench run `test=core_reset` resets
  the core 0 to 15 cycles behind a FILL and then recalls its region; on `111f81c` the recall hung.
- The install assertion in `rcc_bank_lookup` is sampled at the falling edge (`f127ca0`). With
  `+verilator+rand+reset+2` all twelve bench runs pass for seeds 1 to 8; on `111f81c` seeds 1
  and 4 failed at the first edge.
- The wrong fill buffer marked free (the bank draw's survivor at `rcc_bank_ingress.sv:204`) is
  caught by the workload's fill race in bank 3 (`f0a017a`). Its release offsets come from a
  sweep and must be swept again after a change of lookup or credit timing.
- Registers at the crossings between the top and the banks (`9a3d95c`, `933ed50`): a tap
  output register drives each bank's request pins, every bank's egress lands in a register on
  the spine, and the allocator's region tags hold through a multiplexer instead of clock gates.
  A far read hit takes 12 cycles (limit 13). At `933ed50` the bench passes 16 of 16 (64.0 GB/s),
  coverage is 99.9% of lines and 99.5% of branches, and the mutant draws catch 29 of 30 and 19 of
  20. The change had its own design review (design review, Third review). Top run 13 placed at
  -1.8 ps on 2 endpoints, against -50.2 ps on 651 for run 12 with the old RTL
  (`runs/rcc_top_place_13.rst`).
- The top's chains keep the flops of one clock gate together (`7e96f9c`). On run 12's tree 8,600
  endpoints failed hold and 832 of them were scan inputs, against 40,547, mostly scan inputs, in
  run 11; `make scan-top` passed through all 36 chains of run 12's placement.
- Egress and response rework at the top (`237a954`, `a7738d2`): the egress arbiter and stage
  grant from registers only, and the responses of banks 6 and 7 land on the spine with three
  beats of room behind each merge register. The loss of return bandwidth that a landing register
  caused earlier (60.2 GB/s) came from the one-message queue behind each merge register, not from
  the credit loop. At `abeed9f` the bench passes 16 of 16 (64.0 GB/s, far hit 12, recall drain
  210), coverage is 99.9% of lines and 99.5% of branches, and the mutant draws catch 29 of 30 and
  19 of 20. The change had its own design review (design review, Fourth review: no functional
  fault). Top run 14's clock tree met setup (+0.5 ps) and left hold at -10.7 ps on 59 endpoints
  (`runs/rcc_top_cts_14.rst`).
- Global routing over the partitions (`3b8bef2`, `178690f`, `76129d6`): the router blocked M7
  over every bank because the bank obstructs M6; it now gets M8 with no capacity, and M7 keeps its
  full capacity (`runs/rcc_top_grt_13.rst`).
- Repeaters out of the channel between the west arm's columns (`142c704`): that channel is a
  hard placement blockage with its rows cut, and cells that placement or repair leaves over a
  bank are moved clear before each legalization (`flow/top/off_banks.tcl`). On the same global
  route probe, horizontal overflow over bank 4 fell from 3,946 to 386 and in the horizontal
  channel from 1,757 to 280 (top runs 16 and 17, `runs/rcc_top_place_17.rst`).
- Port registers against the mean clock arrival: after the tree, a clock gate whose port
  registers arrive early gets delay buffers at its clock pin (`flow/top/port_clocks.tcl`). In run
  14 every group stood within -17.3 to +27.0 ps of the mean (sign-off allows 50).
- Bank registers against the top's mean (`b76023c`): each partition clock chain starts beside
  its feed's driver, a chain that comes out more than 10 ps late is built again from a feed
  chosen with its measured error, and the chains are SLVT BUFx12f, which a probe timed at 0.55
  ps/um against 0.81 in RVT. In top run 20's tree all eight banks stood within -16.4 to +14.4 ps
  of the top's mean at SS and FF (limit 30; run 19: bank 3 at +83.2 ps). The top's chain
  procedures moved to `flow/top/partition_clocks.tcl` (`c9907a7`); the bank's tree stage, run
  again with the shortened `flow/common/clock.tcl`, wrote a byte-identical database.
- Bank outputs buffered at the pin (`b76023c`, `flow/top/partition_buffers.tcl`): 4,014 outputs
  whose loads lie more than 20 um away get a BUFx4f at the bank edge. Top run 20 placed at
  -3.2 ps on 2 endpoints (run 19: -3.7 ps on 8).

- The main build folder reproduces the trial's top (`1271674`): top run 21's placement and tree
  databases are byte-identical to run 20's, so the changes of `c9907a7` and `079796e` alter no
  result (`runs/rcc_top_grt_21.rst`).
- The top's global route stage repairs slew and setup on global-route parasitics and leaves hold
  for after routing (`971a0bc`): setup failures fell from 2,017 to 97 endpoints in 2 hours on
  four threads. Its database in the main build folder is the trial's, copied because the inputs
  were the same files (the record says why).

Open:

- Bank hold at FF is +5.0 ps in the partition's sign-off (run 23), on a scan input in the
  egress. Flat timing across levels can read hold inside a block a few picoseconds worse than
  the block alone does; it has not run.
- The top has not taken bank run 23's views: its tree stage reads them, and
  `flow/common/clock.tcl`, one of its inputs, changed, so top runs from the tree on are to be
  made again. The top's own SDCs set no clock-path transition limit, and the split of the
  bank's tree stage is not used at the top; the top's clock network has been read only by
  sign-off's clock check, at register pins.
- The bank's clock-path margin is 8 ps at SS on its worst pin (51.9 ps), a net with one load
  55 um from its trunk that no copy can split. Bank data slew stands at 319.7 ps against 320 ps
  at SS on one scan input (sign-off's figure).
- The top's route, ECO, GDS, sign-off, flat timing and routed scan run are still to come.
- Overflow left after `2f82982` (2,627 gcells in top run 25's global route stage): 2,281 at the
  west arm's junction, mostly bank 6's outputs towards the spine and the nets of bank 7's tap, and
  267 in the south arm, where 11 of the APB bridge's cells sit in the channel east of bank 2 and
  211 in the one west of it, and nets join them across the bank (one scan link,
  `u_apb_bridge/_013_`).
  Neither has a fix yet. The tree's hold buffers and the global route stage's repair add cells
  to the channel after `channel_sides.tcl` has run.
- The tree stage's hold repair puts small hold buffers at the start of long wires: in top run 24
  an HB4xp67 at a landing register drove 29.6 fF to bank 4's egress queue, 696.5 ps of slew,
  and made the worst setup path (-160.9 ps). The global route stage's `repair_design` is the
  first step that can size or buffer it.
- The port registers' clock groups stood within -22.2 to +55.3 ps of their mean at SS after
  top run 24's tree; the ingress entries' gates (up to +55.3 ps) are late, which the delay round
  cannot correct (run 14: -17.3 to +27.0 ps).
- No install case at the partition's ports fails on the old RTL for two INSTALLs three cycles
  apart. In the lookup of `8965cea` issue stops in the cycle after an INSTALL arrives, so the
  waiting INSTALL is written by its third cycle at the latest, the cycle in which a second one
  three cycles later arrives and is kept. A cycle trace of that lookup with a recall walk at
  every offset showed both regions installed each time. The cases run at every offset anyway
  (`40d5703`), and with that lookup and its assertion off 20 of 57 fail, at gaps of one and two
  cycles and in runs of eight.
- The bank's scan stitching still leaves a `scan_in` port with no buffer when the flow gave it
  none (chain 1 since placement). The ECO's fix round buffers it after routing, and the top's
  placement buffers its own inputs after stitching. Fixing the stitching itself would rebuild the
  bank from its floorplan.
- The fix round's route reports DRT-1231 on a flop's SE pin of a net that it did not change. In
  runs 20 and 21 it stopped and routed again without that wire (17.6 minutes lost in run 20); in
  run 22 it went on routing.
- The fix round's incremental route, around the first round's wires, is what kept the M3
  faults in bank runs 15 to 18 and 22; routing every net avoids them but costs about an hour
  and moves long port wires (one path lost 25 ps in run 22, which the Vt round took back).
- The top is not routed. Its detailed route runs in passes (`make top-route-passes`). Pass 1
  (`flow/top/route_pass.tcl`) is the router's first iteration from the global routes: run 21's
  left 95,933 violations, 500 to 2,355 in each 40 um square along the spine and mostly M2
  end-of-line, short and spacing faults, which reads as pin access on M2 rather than congestion
  in one place. Its count file holds the report's 50,360 merged entries, not the router's
  count. Later passes (`flow/top/route_continue.tcl`, `653c59a`) step through the router's
  schedule in single steps; their first step has to run at offset 0 and routes every tile again,
  since on bank trials the stock route of a routed database reported DRT-1231 (a pin without an
  access point), a first step at iteration 1's offset crashed the router, and a first step that
  reroutes only near violations found none. On the bank the first step left 17,469 violations
  (pass 1: 17,053), and iterations 1 to 4 after it left 3,910, 3,195, 664 and 402. A pass that would start among the
  schedule's iterations near violations begins with a step that routes only unrouted nets,
  which is untried past the bank's DRT-1231. So the passes break only before the schedule's
  iterations that rip up every net (`5d971b8`): pass 2 runs iterations 1 to 16 and pass 3
  iterations 17 to 46, each ending once no violation is left, all three on fourteen threads.
  Pass 2's length at the top is not known (on the bank's ratio, about three to four hours). A
  first start of a 30-iteration pass 2 with `653c59a` was stopped after 65 minutes with no
  database. None of the passes has run on run 22.
- The top's post-route ECO stage (`make top-eco`, `flow/top/eco.mk`, with the bank's
  `flow/bank/eco.tcl`, the top's global route settings and a 320 ps data transition limit) has
  not run to its end. On a copy of route pass 1's database its extraction took 5 minutes, and
  before repair setup read -381.3 ps at SS and hold -89.3 ps at FF, with 1,321 slew violations
  against the cells' own limits. Its `repair_design` had checked 171,000 of 175,571 nets after
  61 minutes (3,023 buffers), because each repaired net routed the dirty nets again in the
  overflowed global route grid (the bank's takes 0.2 minutes). The top's ECO now estimates the
  changed nets from placement (`flow/top/eco_edits.tcl`, `d3435a8`). On the same extraction
  its repair then took under 10 minutes: 3,319 buffers for slew, setup +20.3 ps and hold +3.0
  ps on the repair's own estimates (1,018 hold buffers for 4,272 endpoints), 13,142 nets to
  route again. These are estimates on a route with 95,933 violations; the stage's detailed
  route was not run. The summary table of the script is headed "rcc_bank ECO" at the top too.
- The top's SDCs now hold data transitions to 320 ps in both modes (`da8bd7d`), since the
  bank's views give their input pins no limit: on run 21's global routes 1,951 pins were over
  320 ps, mostly the banks' fill and request inputs (up to 2.46 ns at `u_bank6/fill_data[206]`,
  whose driver sees 77.8 ps). Run 22's placement found 1,020 slew violations on its estimates and
  put 1,314 buffers on them, but detailed placement then moved cells up to 86 um, most of them
  off the banks, and a probe still read 649 pins over the limit on
  placement estimates (`runs/rcc_top_place_22.rst`); the global route stage's repair works to
  the same limit, and has not run on run 22.
- Top run 21 on global-route parasitics (`runs/rcc_top_grt_21.rst`): setup fails on 97
  endpoints at bank 6's and 7's fill inputs (worst -378.7 ps). Each such net runs about 840 um
  behind one buffer, with 2.4 ns of slew at the bank pins, and no repair buffered it; the top's
  SDCs set no data transition limit and the bank's Liberty views give their inputs none, which
  a probe confirmed (see the item above). Hold at FF fails on 3,912 endpoints (worst -84.5 ps),
  mostly where a gated subtree's upper net, balanced on placement estimates, runs 1.5 to 2
  times its estimate on M4 and M5 (the fill relay's `clknet_1_0__leaf` net: 309 um, 94.8 ps of
  wire at SS). Hold is to be repaired on extracted parasitics after routing by the ECO stage.
- Correction: `runs/rcc_top_grt_19.rst` counted 2,144 of 3,253 clock nets over twice their half
  perimeter and blamed detours of the clock trunk. That count compared many-pin nets with their
  half perimeter. Among two-pin nets only 3 of 40 clock nets detour in run 19 and 2 of 46 in run
  20, though the partition clock chains' nets are among them (91 um between repeaters, up to
  300 um routed). Routing the clock on M2 to M7 made hold worse (8,573 endpoints, -183.2 ps).
- A rebuild from an empty folder is long: bank run 21 took about four hours on eight threads,
  beside other runs, from synthesis to the end of its first ECO round (detailed route 1 h 54 min,
  the ECO's route of every signal net 1 h 35 min), and its fix round about an hour more. The
  top's tree and global route stages need the bank's views, so a session that starts from an
  empty folder ends before the top's detailed route.
- The global route stage's `repair_design` may take far longer with the data limit: in run 22's
  trial on the placed bank's abstract it took 1 h 43 min (1,500 buffers), against 35 minutes in
  run 21's stage, each repair routing the dirty nets again in a grid with 4,783 of overflow
  (`runs/rcc_top_place_22.rst`). The top's ECO estimates changed nets from placement for this
  reason; the global route stage does not.
- Bank 6's region miss into the allocator fails setup by 33.4 ps after the tree stage: its pin
  buffer drives the whole 218 um crossing of bank 4 alone, and the signal then fans out to 42
  entry registers 150 um further on. A register at that crossing is an RTL change, which has
  not been made.
- The clock chain of banks 6 and 7 runs about 165 um on M7 between repeaters at the ends of the
  blocked channel; its slew there is not yet read from a routed top.
- The fill race's release offsets in the bench were not swept again after the tap output
  register changed the request timing. The top's draw still catches 29 of 30 (its survivor in
  `rcc_bank_ingress` is bank 0's, where the race does not run).
- One bank alone sends WRITEBACKs at the rate that its two egress message credits allow, well
  below one beat a cycle; no bench figure measures that rate.
- Top run 8's placement ended at -474.9 ps with the same RTL as run 7 (-97.3 ps) and the new
  constraints; which change moved the egress arbiter's queues was not found. Run 9's RTL
  change took those paths off the read pointers.
- Mutant survivors that no legal input reaches, as the bench's author read the specification:
  the recall queue's write clock inverted (needs a read and a write of one row in a cycle, 32
  descriptors waiting against the 24 the specification allows), the ingress `open_buffer`
  stuck at 0 (a FILL that no tracker entry waits for), the queue RAM's write enable stuck at 1,
  the bank's repeated region miss while parked, one install a cycle late, and the replacement
  counter moving on hits (victim choice is free).
- The bank's draw at `b7d3e6e` and `40d5703` (29 of 30, 17 of 20) also leaves `chosen_landed` in
  `rcc_bank_tracker` stuck at 1. The mutant lets an entry whose fill landed in that very cycle
  issue one cycle early, which is still correct; only a cycle-exact check of the miss latency
  would see it, and the specification gives no miss latency. No better test has been written.
- Uncovered bank lines that depend on timing: a miss that takes a clean way during a tag sweep
  (`rcc_bank_lookup.sv:688`), and a COMPLETE waiting for egress queue room
  (`rcc_bank_walker.sv:162`). The READ waiting for room is reached in the bank's bench at
  `f0a017a`.
- The top is about 139,000 cells against the plan's 16,000 (the locked limit allows 48,000 at
  synthesis). Most of it is the flops of the spine queues that the credits require and the
  registers at the crossings; see the specification, section Size. The partition is 35,000 cells against the plan's 25,000.
- The region model runs at one way with two regions and two banks; the two-way, three-region
  size did not finish in five minutes. The model ends a home recall that meets a local eviction
  with RECALL_DONE alone, while the RTL sends RELEASE and then RECALL_DONE; both are legal for the
  home, but only the RTL's order is checked by the bench.
- The flow's own SDCs give `scan_en` and the core scan chain ports a 10-cycle multicycle path so
  that shift paths get hold repair; they carry data only in shift cycles, at the shift mode's
  10 ns, which the shift mode's SDC times. Sign-off's functional mode holds `scan_en` by case
  analysis and so never sees the exception.
- `make signoff` has not run as one command. RTL freeze has not been declared: the top has not
  been built to the end with the current RTL. Flat timing needs the routed top. On bank run 23,
  scan shift passed through its 4 chains, the bank's physical checks passed (53.5%
  utilization placed, 22.6% SLVT) and the clock-path slew check passed in all six sessions.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | The project's test command: the locked limits, the design description, the sixteen testbench runs, coverage and the mutant check, judged by `signoff` |
| `make ci` | What CI runs (`.ci/run`): `make test`, the reference model's tests, the reset check, the bank through placement, the floorplan and scan check, `signoff run --early` on both levels, and scan shift through the placed bank's chains |
| `make model` | Both Murphi models with rumur (outside CI, about seven minutes) |
| `make bank-place`, `make top-place` | Each level through placement; a stage reruns only when the content of its inputs changed |
| `make bank-route`, `make bank-eco`, `make bank-fix`, `make bank-vt`, `make bank-final`, `make bank-views` | The bank through routing and the three rounds of its post-route ECO, to its final database and GDS, and its hand-off views in `build/rcc_bank/views` |
| `make top-cts`, `make top-grt`, `make top-route-passes`, `make top-route`, `make top-eco`, `make top-final` | The top's later stages, which read the routed bank's views: the tree, global routing, the detailed route in passes that each write their database, fill, the post-route ECO, and the final database and GDS |
| `make signoff` | `signoff run` on the bank and then on the top, flat timing, the physical checks, the reset check, scan shift through every chain and the bank's clock-path slew |
| `make reset-check`, `make scan-bank`, `make clock-slew-bank`, `make latency-case`, `make check-cases` | The project's own checks, each also run against its bad input |

`build/` holds every result and may be a link to a cache folder. Nothing in it is committed.

The project needs these tools on the machine: the `signoff` sign-off command, OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, Python 3 with pytest, and rumur (Debian package) for `make model`.
`signoff` is the project's sign-off: only its `SIGNOFF PASS` counts as signed off.

## Documents

- `doc/specification.rst`: the specification, with the floorplan, clocking and derivations
- `doc/interface.rst`: ports, registers, ordering and the home protocol
- `doc/design_review.rst`: findings of the plan's reviews and the tests that cover them
- `doc/models.rst`: the Murphi models and the reference model
- `doc/port_budgets.rst`: the partition port budgets
- `doc/integration.rst`: notes for chip integration
- `runs/`: the table of runs and a record of each run that decided something
