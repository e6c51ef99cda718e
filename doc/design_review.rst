Design review
=============

The plan of GROSGRAIN-RCC was reviewed before any design work by reviewers who had no part in
it and read only the requirements and the plan. Each reviewer worked concrete cases through the
whole design looking for one kind of fault: ordinary operation, error limits and mode changes,
budgets, and cycle timing across the partition boundary. Every fault below was shown with a
failing case, and the plan was changed to fix it. No requirement was eased.

Severity is high where the case deadlocks, loses data or misses a target, and medium where it
breaks a budget or an estimate. The last column names the test or run that must cover the case.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix in the plan
     - Covered by
   * - DR-1
     - The merge stages arbitrated per beat, so a far read A and a near read B left the port as
       A0, B0, A1, B1, and the beats of a read were no longer adjacent. The losing beat also
       had no place to wait.
     - high
     - Grants per message, held from beat 0 to the last beat. A buffer on every merge input,
       bypassed when empty. Inputs weighted by the banks behind them. The egress chain grants
       per message too.
     - bench run ``test=workload``: both ports reading all eight banks at full rate, with an assertion at each
       port that the beats of a read are adjacent
   * - DR-2
     - With one register stage per bank in the response chain, bank 3's beats passed seven
       stages and the last one reached the port at edge 14 to 18, over the limit of 13.
     - high
     - A response tree with at most one register between a bank output register and the
       fabric output register, the tap queue feeding the bank input register, and a relay
       only for banks 2 and 3. Bank 3 now takes 11 edges, banks 0, 4 and 6 take 9.
     - bench run ``test=latency``: uncontended read hit to bank 3, ``FIGURE far_hit_cycles`` at most 13
   * - DR-3
     - Fills shared the tap queue with requests. With the fill tracker full, the head request
       waited for an entry and the fill that would free one waited behind it. The fill bus,
       then the ingress credits, then the whole endpoint stopped.
     - high
     - Fills enter each bank on their own input and buffer, under a fill credit held by
       ingress steering. A fill always holds its tracker entry, so the bank always accepts it.
     - bench run ``test=misses``: ``FILL_ENTRIES`` misses outstanding in one bank and more requests queued,
       under a watchdog. Pipeline model property that a fill is always accepted.
   * - DR-4
     - The walker invalidated a dirty line and queued only its descriptor. A miss of another
       region in the same set took the freed way, and its fill overwrote the data before the
       engine had written it home. A later read of an evicted line could also overtake its
       writeback and fetch stale data.
     - high
     - A dirty line that leaves keeps its tag valid, in state writeback pending, until the
       engine has read both beats. Victim choice skips it and requests to it wait.
     - bench run ``test=recall``: recall of a dirty region while a second region misses in the same sets under
       full port load. Pipeline model data property.
   * - DR-5
     - A recall arrived while a line READ of the region was outstanding, or while a partial
       write was past lookup. The walk missed the line and the completion left. The fill then
       installed the line, perhaps dirty, in a released region that no walk would visit, and an
       acknowledged write was lost.
     - high
     - A recall stops new requests to the region and walks only when no request to it is past
       lookup and its READs in flight have been filled. The home answers every READ that it
       received before the RELEASE or RECALL_DONE.
     - message model ownership and data properties with the home's rules. Bench run ``test=recall``: recall
       between a line READ and its fill, and recall during a partial write.
   * - DR-6
     - A region miss read the region SRAM just before the install was written there. The miss
       reached the allocator after its operation had retired, so the allocator either acquired
       the region a second time or dropped the miss and left the request parked for ever.
     - high
     - The allocator keeps the master copy of the region tags and answers every region miss
       with a REPLY to the bank that sent it. Banks wake parked requests only on the REPLY.
     - message model, in which an unexpected ACQUIRE is an error. Bench run ``test=regions``: two banks missing
       one region in the same cycle, and one a cycle after the install.
   * - DR-7
     - A stuck bit in a tag or region word made every lookup replay behind a scrub that could
       not fix the cell, and the replay saw the same syndrome again, so the set hung. A double
       error looped the same way.
     - high
     - One replay only, on the corrected words latched on the first pass. Repeats are counted
       as hard errors. A double error goes straight to an error response.
     - bench run ``test=ecc_tags``: stuck bit injected in a tag and in a region entry, and a double error in each
   * - DR-8
     - The port split of 0.60 and 0.40 ns used the whole period. With the mean clock arrivals
       of the top and a bank copy 50 ps apart, inside the 100 ps skew target, both budgets
       passed and the joined path failed by about 27 ps, seen only in flat timing.
     - medium
     - Split 0.60 ns top, 0.30 ns partition, 0.10 ns held back. Every bank copy's mean
       arrival within 30 ps of the top's at every corner. Hold at FF budgeted the same way.
     - flat timing script across both levels at SS and FF in both modes. Skew and mean
       arrival script.
   * - DR-9
     - The 70 um spine held 1,786 wires at 70% of the M4 and M6 tracks, fewer than the plan's
       own count of 1,900, which itself left out credits, allocator commands and error
       reports.
     - medium
     - Spine height derived from a complete wire list, 2,018 wires and 80 um. Fabric pins on
       both M4 and M6.
     - derivation in Specification, section Floorplan. Global route overflow of the top in the
       run table.
   * - DR-10
     - The top's register list alone (taps, relays, merge stages, output registers) came near
       19,000 cells before the allocator, the registers and the repeaters, against an estimate
       of 16,000.
     - medium
     - No duplicated full-width stages. The top is counted from its register list at trial
       synthesis and the planned size is corrected in the specification. Nothing is padded or
       cut.
     - first synthesis of ``rcc_top``, cell count by unit in its run record
   * - DR-11
     - A writeback of data with an uncorrectable error reached the home unmarked, because the
       link header had no poison bit.
     - medium
     - Poison bit in the link header, set on such writeback beats.
     - bench run ``test=ecc_data``: double error injected into a dirty line before its recall

The reviews also recomputed the following and found them sound: the macro counts (13 a bank,
104 in all) and macro area (6,910 um2 a bank), the SEC-DED widths, the address fields, the
64 GB/s return bandwidth and the 128-beat drain of a fully dirty region, the recall completion
riding behind the writebacks on the egress chain, the pin counts on the partition's pin edge and
on the notch edge, the M7 tracks over banks 4 and 5 for banks 6 and 7, the notch at about 29% of
the bounding box, the tag cycle at about 0.6 ns with the derated SRAM access time, the 1.0% and
2.0% IR split, synchronous resets, the 36 scan chains, and the credits at reset.

One remark was not taken as a fault. Setting ``FILL_ENTRIES`` within its range of 4 to 16 after
trial synthesis is what the requirements ask for, and it adds no logic beyond the function.

Second review
-------------

A second review of the fixed plan found six more cases. The decisions below bind the RTL, the
models and the specification.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix in the plan
     - Covered by
   * - 1
     - A line miss with a dirty victim sent its READ at once. The FILL came back before the
       writeback engine had read the victim out of its way, so the fill had nowhere to go. It
       either waited and stopped the fill bus, or overwrote data not yet written home.
     - high
     - The READ is sent only after both beats of the victim have been read into the bank's
       egress path. READs and WRITEBACKs leave a bank through one ordered egress queue. Every
       fill then finds its way free, and the bank always accepts fills.
     - bench run ``test=misses``: line misses with dirty victims whose fills return as early as the link
       allows. Pipeline model property that a fill always finds its way free.
   * - 2
     - A recall waited for every tracker entry of its region, including requests parked for an
       allocator REPLY. Those requests waited for the allocator, whose operation waited for the
       recall to end, so neither could move.
     - high
     - A recall waits only for requests to the region that are past lookup and for tracker
       entries of the region with a READ in flight. Parked requests and woken requests not yet
       past lookup retry lookup later and miss again if the region has gone.
     - bench run ``test=regions``: recall of a region with parked and woken requests to it. Deadlock check in
       both models.
   * - 3
     - A home RECALL arrived while the allocator's operation table was full. Ingress steering
       held the RECALL, the FILLs behind it could not reach the banks, and the operations
       waited for recalls that waited for those fills.
     - high
     - Ingress steering never blocks on the allocator. A RECALL sets a recall-pending bit in
       the region's master entry, or is answered at once with RECALL_DONE when the region is
       not held (a crossed RELEASE, or a region still waiting for its GRANT). The allocator
       starts the recall when it can.
     - bench run ``test=regions``: home recalls with the operation table full, a RELEASE crossing a RECALL, and
       a recall of a region waiting for its GRANT. Message model.
   * - 4
     - A scrub was written after a newer write to the same word. For data it put back the old
       value. For a tag it put back the clean state over a newer dirty one, and the modified
       line was later dropped without a writeback.
     - high
     - A scrub is dropped when a write to that word was accepted after the read that found the
       error. The same holds for line tag and region entry scrubs.
     - bench run ``test=ecc_data``: single error injected in a data word and in a tag, with a write to the same
       word between the read that finds it and its scrub
   * - 5
     - A core reset cleared the flops but not the valid and state bits held in the tag and
       region SRAMs, while the ports had to accept a request in the first cycle after reset.
       The first requests could hit on stale tags or trip on unwritten words.
     - high
     - After reset release each bank writes empty, correctly encoded words into all tag and
       region rows (64 cycles) before returning its first credits. Fabric ready stays low and
       ingress credits are withheld until then.
     - bench run ``test=core_reset``: core reset in mid-traffic, then a request in the first cycle in which ready
       is high. Four-state simulation after reset.
   * - 6
     - A recall read a region entry with a double error, so its presence vector could not be
       trusted and the walk could leave valid lines behind in a released region. A line tag
       with a double error during a walk had no defined outcome.
     - medium
     - The walker then checks all 32 line tags of the region's eight sets in the bank by tag
       compare. A line tag with a double error is invalidated, and the recall's completion
       carries a data-lost flag (RECALL_DONE with poison set).
     - bench run ``test=ecc_tags``: recall with a double error injected in the region entry, and one with a
       double error in a line tag of the region

Third review
------------

After the first clock tree of the top (run 11), requests now pass a tap output register before
the bank's pins, every bank's egress output lands in a register on the spine, and the
allocator's region tags hold through a multiplexer rather than clock gates. A far read hit then
takes 12 cycles instead of 11. The change was reviewed like the plan, apart from its writing, from
the requirements, the plan, the specification and the change only. The review worked credit
loops, core reset in mid-traffic, ordering, latency, throughput and the new clock
gates cycle by cycle, ran the bench once, and found no functional fault. The faults below were
in figures and statements that the change had left stale or wrong. The reviewed change landed
the egress of banks 6 and 7 only. Run 12's tree then showed bank 3's egress failing the same way,
so the same register was given to every bank afterwards, and the bench was run again on it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The far hit was stated as 12 cycles in the edge table but 11 in the summary table and
       the README, and the bench still expected 9 cycles for banks 0, 4 and 6, so its latency
       run only printed notes for five banks.
     - medium
     - All figures give 12 cycles for bank 3, 10 for banks 0, 4 and 6. The bench's stated
       latencies follow.
     - bench run ``test=latency``, which prints a note for any bank off its stated figure
   * - 2
     - The change adds about 4,900 flops and 1,150 multiplexers to the top, which grows the
       spine, and no document recorded it.
     - medium
     - Specification, section Size, gives the added registers. The size row of the pending
       list is updated from the next synthesis.
     - the next top synthesis
   * - 3
     - The specification claimed that the bank's two credits keep up with both ports. With
       both ports writing to one bank, the tap forwards at cycles 0, 1, 3, 4, 6 and 7, two
       requests in three cycles, as before the change.
     - medium
     - The sentence now says the credit's round trip stays at three cycles and gives the rate.
     - bench run ``test=workload`` (64 GB/s)

Fourth review
-------------

After top run 13's clock tree, two changes went into the top. The egress arbiter and the egress
stage grant from registers only (header copies of every queued beat, a registered grant, a
five-place chain queue), and the responses of banks 6 and 7 land in a register on the spine,
with three beats of room behind each merge register and one-hot arbiter grants. They were reviewed
apart from their writing, from the requirements, the plan, the specification and both changes.
The review worked the credit loops, writeback adjacency, header copies, queue head loads, region messages,
arbitration weights, latency per bank and core reset cycle by cycle, and ran the bench twice,
once with probes. No functional fault was found. The faults below are in the bench and in
statements.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Bench run ``test=recall`` failed: 1 hard error among 40 corrected descriptors in bank 2.
       The bank keeps the row of its last correction across the bench's phases, and with the new
       timing exactly 31 clean descriptors passed between the last correction of the phase
       before (row 10) and the first stuck one of this phase, which came back to row 10. The
       RTL counts it as the specification says.
     - medium
     - Each bank's run now starts right after a one-shot correction of its own, so its last
       correction row is known. Even banks expect no hard error, and odd banks put 31 clean
       descriptors first and expect exactly one. The check fails with the hard flag tied to 0
       or raised on every correction.
     - bench run ``test=recall``
   * - 2
     - The specification said that two credits cover the landing's extra cycle. With one bank
       read alone by both ports, banks 0 to 5 returned 48 or 49 beats in 100 cycles and banks 6
       and 7 returned 45.
     - medium
     - The specification, section Response tree, gives the rate: two messages in 9 cycles for
       banks 6 and 7 against 8 for the others.
     - the bench's one-bank phase (figures printed, not checked)
   * - 3
     - The egress section and the floorplan table still spoke of one chain stage in each
       column. There is one stage, for banks 0, 1 and 4 to 7, and banks 2 and 3 join at the
       arbiter.
     - low
     - Both are corrected.
     - none
   * - 4
     - The README still gave the response crossings as unexplained and the bench as twelve
       runs that all pass.
     - low
     - The README is updated with this change's figures.
     - none
   * - 5
     - The latency run fails only above 13 cycles. A bank off its stated figure (10, 11 or 12)
       prints a note but does not fail.
     - low
     - The latency run now fails when a bank's read hit is off its stated figure. A copy of the
       top that lands bank 3's responses on the spine takes 13 cycles and fails.
     - bench run ``test=latency``, ``make latency-case``
