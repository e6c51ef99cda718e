GROSGRAIN-RCC specification
===========================

GROSGRAIN-RCC is the remote cache of one scale-up endpoint of an AI accelerator. It holds
64-byte lines whose home is the memory of a peer accelerator, with 35-bit addresses. The home
grants ownership per 4 KB region. Inside an owned region, lines are fetched with no further
coherence traffic, and when the home takes a region back the cache evicts all of it at once and
writes its modified lines home. The block is built in ASAP7 for a 1.0 GHz core clock.

There are two levels. The top level ``rcc_top`` holds the crossbar between the two fabric ports
and the banks, the link interface, the region allocator and the registers. It places the
hardened bank partition ``rcc_bank`` eight times, as ``u_bank0`` to ``u_bank7``. The ports,
registers and ordering rules are given in Interface and are not repeated here.

============================= ================================================================
Item                          Value
============================= ================================================================
Line                          64 bytes, moved as two 32-byte beats
Region                        4 KB, 64 lines, eight of them in each bank
Capacity                      8 banks x 256 lines x 64 B = 128 KB
Regions held                  64 (32 sets of 2 ways), 256 KB of address space
Fill tracker                  ``FILL_ENTRIES`` a bank, 4 (the legal range is 4 to 16; the first
                              synthesis gave 36,600 cells with 8, so the minimum is nearest the
                              planned 25,000)
SRAM macros                   13 a bank, 104 in all
Cells                         34,333 a partition and about 105,000 at the top, synthesized
                              (planned 25,000 and 16,000)
Return bandwidth              2 ports x 32 B x 1.0 GHz = 64 GB/s
Read hit to the farthest bank 12 cycles, limit 13
============================= ================================================================

Regions, lines and recall
-------------------------

A fabric request names a line, and address bits [8:6] select the bank that holds it. The bank
looks the request up in its copy of the region table and in its line tags.

* **Hit.** The region is owned and the line is present. A read returns two beats, a write
  updates the line and marks it dirty.
* **Line miss.** The region is owned but the line is not present. The bank takes a fill tracker
  entry, chooses a victim way, and sends a line READ on the link. The home answers with a FILL,
  which the bank installs before it serves the request.
* **Region miss.** The region is not in the table. The bank parks the request in the fill
  tracker and sends the region to the allocator at the top.

The allocator keeps the master copy of the region table. For a region miss it takes a free way
of the region's set, or evicts the region in the replacement way, and sends ACQUIRE to the home.
When the GRANT arrives it installs the region in all eight banks and then replies to every bank
that missed, which wakes the parked requests. From then on, the region's lines fill one by one as
they are touched.

A recall empties one region in every bank. The home starts it with a RECALL, and the allocator
starts it on its own when it evicts a region to make room. Each bank walks the lines of the
region that it holds, writes back the dirty ones, invalidates the clean ones and clears its
region entry. When all eight banks have finished, the allocator sends RECALL_DONE to the home,
or RELEASE after its own eviction. Data is written back only when a line leaves the cache.

Address map and memories
------------------------

=============================== ============ =========================================
Field                           Bits         Width
=============================== ============ =========================================
bank                            [8:6]        3
line set in the bank            [14:9]       6 (64 sets, 4 ways)
line tag                        [34:15]      20
region set                      [16:12]      5 (32 sets, 2 ways)
region tag                      [34:17]      18
=============================== ============ =========================================

The eight lines of a region in one bank differ only in bits [11:9], so they lie in eight
consecutive sets whose upper bits [14:12] come from the region address.

Each bank contains the macros below. All are the ASAP7 platform's fake SRAM views, which have
typical-corner Liberty only. Every SRAM timing figure in this document is therefore an estimate,
and timing sign-off derates the macros by 10%.

============================ ===================== ===== ============ ============
Use                          Macro                 Count Size (um)    Area (um2)
============================ ===================== ===== ============ ============
data, 128-bit quarter lines  ``fakeram_256x128``   4     16.72 x 84.0 5,617.9
data check bits, one a beat  ``fakeram7_256x32``   2     8.36 x 42.0  702.2
line tags, one a way         ``fakeram7_64x28``    4     14.63 x 6.0  351.1
region table, one a way      ``fakeram_32x46``     2     6.08 x 11.2  136.2
recall queue                 ``fakeregfile_32x46`` 1     6.08 x 16.8  102.1
total                                              13                 6,909.6
============================ ===================== ===== ============ ============

Data SRAM j holds 128-bit word j of a line at row {set, way}. Beat b lives in data SRAMs 2b and
2b+1 and in check SRAM b, so a beat is read or written as one unit with its 32 check bits. The
two beats therefore form two halves of the array that can serve different accesses in the same
cycle. The recall queue is a two-port register file whose ``wclk`` and ``rclk`` both take
``clk``. The SRAMs are instantiated only inside the ``rcc_sram_*`` wrappers.

Word layouts
~~~~~~~~~~~~

SEC-DED protects every stored word. A code for k data bits needs r check bits with
2^r >= k + r + 1 to correct one error, and one more bit to detect two. In every codeword the data
bits take the low positions and the check bits the positions above them. ``INJECT.BIT`` counts
in this codeword, modulo its width.

============== ========================================================== ==== ===== ========
Word           Data fields, from bit 0                                    Data Check Codeword
============== ========================================================== ==== ===== ========
data           one 64-bit word of a beat, check bits in the check SRAM    64   8     72
line tag       tag [34:15] (20), state (2)                                22   6     28
region entry   region tag (18), valid (1), presence (8), dirty (8)        35   7     42
recall queue   line tag (20), set (6), way (2)                            28   7     35
============== ========================================================== ==== ===== ========

The line state is 0 invalid, 1 clean, 2 dirty and 3 writeback pending. The presence and dirty
vectors hold one bit for each of the region's eight lines in this bank, indexed by address
bits [11:9]. A fill sets the line's presence bit, the first write to a clean line sets its dirty
bit, and both are cleared when the line leaves. The region word fills 42 of the macro's 46 bits and a descriptor 35. The unused bits
are written as zero and ignored on read. A check SRAM row holds the 4 x 8 check bits of its beat,
word k on bits [8k+7:8k].

The recall queue holds 32 descriptors. One recall at a time queues at most the eight lines of
its region in a bank, and each tracker entry at most one dirty victim, so at most 8 + 16 = 24
descriptors are ever waiting and the queue never fills.

Bank pipeline
-------------

Every input and output of the partition is registered inside it. The pipeline handles one
lookup a cycle. A read hit runs as below, counting edges from the edge that captures the
request in the fabric input register.

===== ============================================================ ==========================
Edge  Stage                                                        Place
===== ============================================================ ==========================
0     fabric input register                                        spine, west end
1     request relay (banks 2 and 3 only)                           spine, middle
2     tap output register                                          spine
3     bank input register                                          partition
4     tag and region SRAMs capture the address                     partition
5     lookup register: four-way tag compare, region compare,       partition
      syndromes
6     data SRAMs capture {set, way} for beat 0                     partition
7     raw data register                                            partition
8     corrected beat in the bank output register                   partition
9     response merge register (banks 1, 2, 3, 5 and 7)             spine
10    fabric output register                                       spine, west end
11    beat 0 transferred at the port                               port
12    beat 1 transferred at the port                               port
===== ============================================================ ==========================

Bank 3 needs both the relay and the merge stage, so its last beat leaves 12 edges after capture,
against the limit of 13. Banks 0 and 4 need neither and take 10. The responses of banks 6 and 7
land in a register on the spine first (Response tree), so bank 6 takes 11 edges and bank 7, which
also passes the merge stage, takes 12. The tap output register at
edge 2 was added after the first clock tree of the top (run 11), where requests that ran from the
port through the tap's arbiter into the bank's pins missed the crossing's budget by 73 to 250 ps
at every bank. Should timing force one more stage, the SEC-DED correction moves into the raw data
cycle to pay for it.

The tag read and the four-way compare share the cycle before edge 5. The SRAM's clock-to-output
is 0.218 ns in its typical model, 0.24 ns derated, and the compare of four 20-bit tags and two
18-bit region tags brings the cycle to about 0.6 ns (estimate). The compare uses the stored tags
as read. The syndromes are computed beside it and only cancel the result when nonzero.

Lookup order and stalls
~~~~~~~~~~~~~~~~~~~~~~~

Several sources compete for the lookup stage. In order of priority they are the initialization
sweep, fill installs, recall walker steps, woken requests, new requests from the bank input
register, and tag or region scrubs. The pipeline has no bypass of tag or region rows. Instead it
stalls in these cases:

* A lookup waits while an older operation still has to write the tag row of its set, the region
  row of its region set, or the data of its line (for example a partial write in its
  read-modify-write).
* A request whose line is writeback pending waits until the writeback engine has read both
  beats, then looks up again and misses.
* A request that finds its region under recall is parked until the recall ends. It then looks up
  again and misses.
* When the fill tracker is full, new requests wait in the bank input register. Fills never wait
  for a tracker entry.
* A request takes a response credit when it issues to lookup, and gives it back at lookup if
  it produces no response. A credit that the top returns can be used in the cycle it arrives.

Line miss and fill tracker
~~~~~~~~~~~~~~~~~~~~~~~~~~

A line miss takes a tracker entry and a victim way. The victim is an invalid way if the set has
one, and otherwise the way named by a counter of the bank, skipping ways that are writeback
pending or reserved by another tracker entry. A clean victim is invalidated at once and the line
READ goes into the bank's egress queue.

A dirty victim becomes writeback pending and gets a descriptor in the recall queue. The miss
sends its line READ only after both beats of the victim have been read out of the data array
into the egress queue. READs and WRITEBACKs leave a bank through this one ordered queue, so the
home sees the writeback first. Every fill therefore has a free way waiting when its READ is
sent, and the bank can always accept it.

A request to a line that a tracker entry already holds takes its own entry behind that one, in
arrival order, and sends nothing. When the fill lands, the write of the request that opened the
miss is merged into it, and the entries waiting behind are woken and pass lookup again ahead of
new requests. Requests from one port to one line therefore complete in order.

A region miss parks the request in a tracker entry and sends the region on ``alc_miss``. The
allocator answers every miss with a REPLY to the bank that sent it, and the bank wakes the
parked requests of that region on the REPLY only, never on the INSTALL. A full tracker can stall
requests but never fills, and a parked request always gets its REPLY, so the tracker cannot
deadlock.

Fills
~~~~~

Fills enter on the bank's own fill input, never behind requests. Ingress steering holds the
bank's two fill credits, one for each line buffer in the bank. A fill is installed through the
lookup stage with the highest priority after initialization. It writes both beats into the
reserved way, the tag (clean, or dirty if a write was merged), and the presence bit in the
region entry, and its buffer's credit then returns. A poisoned fill beat is stored with a double
error in each of its words, so that later reads and writebacks see it as uncorrectable.

Data array and the writeback engine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An access to the array starts on the half of beat 0 and moves to the half of beat 1 in the next
cycle. One access can start in each cycle, so a line streams at one beat a cycle while the other
half serves the next access. Every write is a read-modify-write of its beat, because the
SRAMs have no bit mask and SEC-DED covers whole 64-bit words. In each cycle the start goes to the
first of:

#. a fill in a fill buffer
#. the writeback engine, if its queue is not empty, the egress queue has room for two beats, and
   it has not started in the previous three cycles
#. the request in the data stage (read, write, or either half of a read-modify-write)
#. the writeback engine under the same conditions except the last
#. a data scrub

The engine is therefore guaranteed one start in four whenever it has work, at least half a beat a
cycle, and port traffic cannot starve it. For each descriptor it reads both beats, corrects
single errors, sets ``egr_poison`` on a beat that has a double error, and puts the two WRITEBACK
beats into the egress queue. It then invalidates the line, or hands the way to the miss that
waits for it, and clears the line's presence and dirty bits.

A descriptor is read once, so a corrected one is used and not rewritten. A descriptor with a
double error cannot be trusted and is dropped. From then on no new descriptor is queued (misses
with a dirty victim wait) until the queue is empty. The bank then reads all 64 tag rows and
queues a descriptor for every way still writeback pending. No data is lost and nothing is
poisoned.

Writeback pending
~~~~~~~~~~~~~~~~~

A dirty line that leaves the cache, by eviction or by recall, keeps its tag valid in state
writeback pending until the engine has read both beats. Victim choice skips it, and a request to
it waits. A later READ of the line can therefore never overtake its writeback or fetch stale
data, and no fill can land on a way that still holds data to be written back.

Recall steps
~~~~~~~~~~~~

A RECALL command from the allocator names a region and its way. Every bank then works through
these steps:

#. It marks the region under recall. From then on a request that reaches lookup for the region
   is parked until the recall ends.
#. It waits until no request to the region is past lookup, and until every tracker entry of the
   region that holds a line READ in flight has installed its fill. Requests parked for an
   allocator REPLY, and woken requests that have not yet passed lookup, are not waited for. They
   retry lookup when they reach it again and miss if the region has gone.
#. It reads the region entry. For every line that the presence vector marks, it reads the set's
   tag row and finds the way by tag compare. A dirty line becomes writeback pending and gets a
   descriptor. A clean line is invalidated. A line that is already writeback pending
   keeps the descriptor it has.
#. It clears the region entry.
#. Once the engine has read out every descriptor queued up to the end of the walk, any tag
   sweep for a dropped descriptor has ended, and the engine has also read out the descriptors
   that such a sweep queued, it puts a COMPLETE for the region into its egress queue, behind the
   last of those WRITEBACKs.

The error cases of the walk are these:

* If the region entry has a double error, the presence vector cannot be trusted. The walker then
  reads the tag rows of all eight sets of the region and checks all 32 line tags by tag compare.
* A line tag with a double error found by the walk is invalidated, and the bank's COMPLETE is
  sent with ``egr_poison`` set (data lost). The allocator's RECALL_DONE then carries poison.
  RELEASE has no poison field, so after a local eviction such a loss is seen only in
  ``ERR_UE_TAG`` and ``LAST_TAG``.

SEC-DED replay and scrub
~~~~~~~~~~~~~~~~~~~~~~~~

A nonzero syndrome in the tag or region words of the set cancels the lookup result. The request
is replayed once, on the corrected words latched on the first pass, and the word with the error
is scrubbed (rewritten with the corrected value). A stuck bit therefore costs one replay per
access and can never loop. A single error found again at the place of the last correction counts
as a hard error.

A single error in data is corrected in the data path, and the beat is scrubbed through the
lowest array priority. A double error in data returns the beat with its error flag. A double
error in a tag or region word ends the request with an error response and no replay. Such a word
stays as it is until it is overwritten by a fill, an INSTALL, the end of a walk or a core reset,
and until then every request to its set gets an error response. A write over a word with a
double error keeps the word uncorrectable unless the write covers all eight of its bytes. The read
of a beat by a write counts and records the errors it finds like a lookup.

A scrub is dropped when a write to the same word was accepted by lookup after the read that
found the error. This holds for data words and for tag and region rows alike. Without it, a
late scrub of a tag could put back a clean state over a newer dirty one, and a data scrub could
put back old data.

Initialization
~~~~~~~~~~~~~~

The tags and region entries are in SRAM, which a reset does not clear. After the synchronized
core reset is released, each bank writes an empty, correctly encoded word into every tag row
(four ways at once) and every region row (both ways at once). The 64 tag rows take 64 cycles,
and the 32 region rows are written in the first 32 of them. Only then does the bank return its
first credits. Until every bank has done so, the fabric ports hold ready low and ingress credits
are withheld. The top raises ready once all eight banks have returned credits, within the 70
cycles from reset release that Interface allows (2 synchronizer edges, 64 sweep cycles and the
credit path to the top).

Top level
---------

Request taps
~~~~~~~~~~~~

Each fabric port drives one request bus along the spine. Each bank has a tap on the spine with a
queue one entry deep for each port, bypassed when empty, and a tap output register that drives
the bank's request pins. An uncontended request passes a tap in one cycle, from the bus into the
tap output register. A request credit that the bank returns counts in the cycle it arrives, which
keeps the credit's round trip at three cycles despite the extra register. A bank then takes two
requests in three cycles at most, as before. The bus is relayed
once, near the middle of the spine, for banks 2 and 3. Each port counts one credit for each
bank's tap, so no ready signal travels across the die. ``fabN_req_ready`` is driven from
registers and is high when the fabric input register is empty or its request leaves in this
cycle.

Response tree
~~~~~~~~~~~~~

Each bank has one response output for both ports. Banks 1, 5 and 7 merge in one register stage
at their column, and banks 2 and 3 in another near bank 2. These two stages and banks 0, 4 and
6 feed an arbiter in front of each fabric output register. The tree follows these rules:

* A grant holds from beat 0 to the beat marked last, so the beats of a read stay adjacent.
* Every merge input has a buffer, bypassed when empty, of as many messages as the response
  credits it gives its bank.
* Each merge register feeds a queue of three beats for each port, and the merge stage counts a
  credit for each beat. A message for a port that is busy with another input then waits in its
  own queue and never stops the merge for the other port.
* A merge stage starts a message only when the port's queue has room for all its beats, and can
  send one port a beat every cycle.
* The arbiters weight each input by the banks behind it (3 for banks 1, 5 and 7, 2 for banks 2
  and 3, 1 for each other bank), so every bank gets an equal share under load.
* The responses of banks 6 and 7 land in a register on the spine before their buffers. Bank 6's
  response then passes one register between its bank output register and the fabric output
  register, and bank 7's two. Every other response passes at most one.

The wires from banks 6 and 7 cross banks 4 and 5 to reach the spine. Without the landing register
they ran through a buffer's bypass into an arbiter in the same cycle, and top run 13's clock tree
left them 225 ps short. A landed beat takes no place of its own, because the bank's credit has
already reserved one in its buffer. The landing lengthens the credit loop of banks 6 and 7 by a
cycle. A bank's response credit returns to its input register 8 cycles after the request issues
(9 for banks 6 and 7), so one bank read alone by both ports returns two messages in 8 cycles,
and banks 6 and 7 two in 9, about 8% less. Spread traffic does not reach that rate at any one
bank, and the workload still returns 64.0 GB/s.

The queue behind a merge register returns a credit one cycle after each beat leaves it. With room
for one message only, a second message to the same port waited for both credits of the first, and
the port was idle for a cycle between the two. In the workload this happened once the landing
registers had moved the messages of banks 2 and 3 together, and the return bandwidth fell from
64.0 to 60.2 GB/s. A third response credit per bank made it worse (55.95 GB/s), because fuller
buffers ahead of the merge stages sent more messages to one port back to back. The third beat
of room removes the idle cycle.

Each arbiter derives its one-hot grant from the valid inputs and a table, indexed by its pointer,
of the inputs that come before each input. The 268-bit select then follows the grant after a few
gates, rather than after a search through the pointer's slots.

Because a bank has one response stream, a port that holds ``fabN_rsp_ready`` low also holds up
that bank's later responses to the other port.

Egress chain and arbiter
~~~~~~~~~~~~~~~~~~~~~~~~

Line READs, WRITEBACKs and COMPLETEs leave each bank on its egress output. Banks 0, 1 and 4 to 7
join one chain stage in column 1, whose register runs east along the spine to the egress
arbiter, and banks 2 and 3 go straight into queues of their own at the arbiter. The chain is not latency
critical. It grants a whole message at a time, once both beats of a two-beat message are stored in
its input queue, and keeps each bank's order. Every bank's egress output first lands in a
register on the spine, one cycle ahead of its input queue, and a landed beat has its place in the
queue reserved by the bank's credit. The grant is registered, so a granted message leaves
its input queue for the chain register one cycle later, with its beats in consecutive cycles. An
input whose message is leaving takes no part in that cycle's grant.

At its east end the egress arbiter takes whole messages from the chain, from banks 2 and 3 and
from the allocator into one queue to the link, and sends one beat a cycle while it holds a link
credit. COMPLETEs are taken by the allocator there and never reach the link. The arbiter's queues
are not bypassed and its grant is registered, so that a grant starts from registers only. A beat
granted in one cycle leaves its queue and loads the link output register in the next, and reaches
the link three cycles after it arrives at the arbiter at the earliest. A source whose beat is
leaving competes with the beat behind it, so one source alone can still send a beat every cycle.
The arbiter keeps its own copy of the last bit and type of every beat in its queues, which lets a
grant depend on a few small registers rather than on the queues' heads. An assertion checks
that every beat leaving an arbiter queue has the last bit and type that were granted.

The chain queue holds five beats, and the chain counts one credit for each. The arbiter returns a
credit in the cycle its beat leaves the queue, four cycles after the chain's grant at the
earliest. The chain grants a writeback only with room for both its beats, so with four places
writebacks would leave at four beats in five cycles.

Ingress steering
~~~~~~~~~~~~~~~~

Ingress steering decodes link messages in arrival order. Fills go on a broadcast fill bus to the
fill input of the bank named by address bits [8:6], under that bank's fill credit. A bank's fill
buffers drain at the top of its array priority, so a fill waits for a credit only a few cycles.
GRANTs and RECALLs go to the allocator, which takes one every cycle and never holds steering
back. Other message types are dropped and their credit returned. Ingress credits return as the
8-beat buffer drains.

Region allocator
~~~~~~~~~~~~~~~~

The allocator keeps the master copy of all 64 region entries, the replacement bit of each set,
one recall in flight, and a table of up to four operations. A master entry is in one of four
states:

=========== ====================================================================
State       Meaning
=========== ====================================================================
invalid     the way is free
acquiring   ACQUIRE sent, waiting for the GRANT
valid       granted; the INSTALL to all eight banks follows
recalling   RECALL sent to the banks, waiting for their eight COMPLETEs
=========== ====================================================================

Each entry also has a recall-pending bit.

* A region miss for a region that is already valid is answered at once with a REPLY. Any other
  miss merges with the operation for its region, or starts one when the table has room, and
  waits in its miss slot while the table is full. Every miss gets exactly one REPLY, to the bank
  that sent it.
* An operation takes an invalid way of the region's set. Otherwise it evicts the region in the
  replacement way with a recall, once no other recall is in flight, and takes that way when the
  recall has finished. It then sends ACQUIRE.
* A GRANT sets the entry valid, sends INSTALL to all eight banks and then REPLY to each bank
  that missed, through the same pipelined tree, so that the INSTALL always arrives first.
* A home RECALL never waits for the allocator. If the cache holds the region (valid or
  recalling), the RECALL sets the entry's recall-pending bit. If it does not (a RELEASE that
  crossed the RECALL, or a region still waiting for its GRANT), it is answered at once with
  RECALL_DONE.
* A pending home recall is started when no other recall is in flight, ahead of any eviction.
* A recall ends when all eight COMPLETEs have been taken from the chain. The allocator then
  sends RECALL_DONE if the recall-pending bit was set when the recall started, and RELEASE
  otherwise, and frees the entry. Poison from any COMPLETE is carried on the RECALL_DONE.
* A home RECALL that arrives while a local eviction of its region runs sets the recall-pending
  bit. The eviction then ends with RELEASE, and the allocator answers the RECALL with a
  RECALL_DONE after that RELEASE, with the eviction's poison.

The allocator sends the next RECALL only after the previous one has ended, so the banks have
one walk at a time. Each bank's COMPLETE rides behind its last WRITEBACK, so the RELEASE or
RECALL_DONE after the merge cannot overtake a writeback.

Registers and APB bridge
~~~~~~~~~~~~~~~~~~~~~~~~

The registers on APB4 are listed in Interface, section APB registers: identification, control,
status, error injection, error counters with the last error address of each structure, and event
counters. They live in the core domain. The APB bridge passes each access across by a four-phase
request and acknowledge handshake through two-flop synchronizers, with address and data held
stable while the request is pending. The bridge starts a new request only when its synchronized
acknowledge is low, so a stale acknowledge from before an APB reset is never taken for a new
access. A synchronized copy of the core's ready level lets the bridge answer with PSLVERR by
itself during a core reset, also for an access that was waiting when the core reset began. If
the core domain had already performed that access, its acknowledge can still reach the bridge
first, and the access then ends with its own read data and PSLVERR. The result registers that
cross are therefore outside the core reset, and the core domain performs an access only after
its initialization, so they hold still while the bridge may take them.

Size
~~~~

The top's cell count is taken from its register list once the RTL exists. The taps alone hold 16
queues of one request each, and with the relays, merge buffers, output registers and the
repeaters on about 2,000 spine wires the top can come out above the estimate of 16,000 cells in
the requirements (Design review, DR-10). The planned size is corrected here from the first
synthesis of ``rcc_top``: about 105,000 cells with 35,000 flops. The credits that the interface
gives each bank (two response and two egress messages of two 256-bit beats) need about 25,700 of
those flops in the egress queues, response buffers, tap entries, ingress buffer and miss
places. Nothing is padded or cut to meet the estimate. Top run 11 synthesized 128,249 cells. The
tap output registers (2,608 flops) and the egress landing registers (2,312 flops)
that its clock tree called for add about 4,900 flops more, and the region tags' enable
multiplexers about 1,150 cells. The response landing registers of banks 6 and 7 (538 flops) and
the third beat in the four queues behind the merge registers (1,072 flops) add about 1,600 more. With those and the egress rework's fifth chain place and header copies, top run 14
synthesized 139,568 cells with 45,645 flops.

Resets
------

Each clock domain has its own reset synchronizer (``rcc_reset_sync``), with asynchronous
assertion and release on the second edge of the domain's clock. The logic behind it uses
synchronous resets, because ASAP7's scan flops have no asynchronous reset. Only control state is
reset. The bank receives the synchronized core reset on ``rst_n`` and registers it like every
other input.

* **Core reset alone** (``rst_n``) empties the cache and forgets every region. It must come with
  a reset of the link controller, because the home has to forget its grants too. While it lasts,
  and until the initialization sweep has finished, the core-domain ports neither accept nor send
  anything and APB accesses end with PSLVERR (Interface, section Core reset). The APB bridge keeps
  running.
* **APB reset alone** (``apb_presetn``) clears only the APB bridge. The core-domain registers,
  counters and all cache state are kept. A pending access is dropped, and its late acknowledge is
  ignored.

No port accepts a transfer while the logic behind it is in reset. A fabric request in the first
cycle in which ready is high is accepted, and an APB access that starts in the first cycle after
the APB reset ends completes normally.

Clocks
------

=============== ============= ==========================================================
Clock           Frequency     Use
=============== ============= ==========================================================
``clk``         1.0 GHz       core domain of both levels, 100 MHz in scan shift
``apb_pclk``    100 MHz       APB bridge only, asynchronous to ``clk``
=============== ============= ==========================================================

The only crossings between the two domains are in the APB bridge: the request into the core
domain, the acknowledge and the core's ready level into the APB domain, all through ``rcc_sync``.
The address, data and read data are held stable while they cross and need no synchronizer. Clock
gates are instantiated in the RTL through ``rcc_clock_gate`` around ``ICGx1_ASAP7_75t_R``.

Clock structure
~~~~~~~~~~~~~~~

The ``clk`` pin is on the west edge of the spine. The tree builder clocks the top's own
registers and clock gates, with the partitions' clock pins cut away while it runs. Each
partition clock pin, at the middle of its pin edge, then gets a trunk of its own: a chain of
SLVT BUFx12f repeaters every 90 um along the spine, and up the channel between banks 4 and 5 for
banks 6 and 7. That channel holds no cell (see Channels and outline), so the repeaters that the
chain would put in it move to its ends, on the spine and in the channel above banks 4 and 5,
and the wire between them runs about 165 um (top run 17). Each chain starts beside a buffer of
the ungated register tree near the spine, chosen so that the chain, estimated at 0.55 ps/um,
arrives about 20 ps ahead of the time it needs. A chain that arrives more than 10 ps late is
built again once from a feed chosen with its measured error, and delay buffers at each chain's
head close the rest from the measured arrivals at SS and FF, so that the bank's registers stand
at the top's mean (see the targets below). The first repeater stands beside the feed's driver,
so the register net takes none of the chain's wire. The chains are SLVT because bank 3, at the
far end of the spine, could not be reached in time with RVT repeaters (top run 20: 70.7 ps late
at SS; ``runs/rcc_top_cts_20.rst``).

Inside the bank, each SRAM gets a clock buffer of its own next to its clock pins, driven from
the net above the nearest leaf buffer of the register tree, so that the SRAM is clocked at the
depth of the registers around it and its wire does not load a register leaf.

Every pin of the bank's clock network, buffers, clock gates and SRAM pins as well as register
clock pins, is held to the SDC's 60 ps transition limit at SS, TT and FF in both modes. The
tree builder stops subdividing at fifteen sinks a region, which leaves trunk nets that drive up
to fifteen leaf buffers and the far SRAMs' buffers, so the bank's tree stage then works on
placement's estimate with a target of 42 ps (``flow/common/clock.tcl``): a buffer at the clock
port if the port's wire to the root is over it, a copy of the driver beside any buffer-driven
net over it, taking the loads on one side of the median, and the next drive strength of its
kind for a clock gate over it (the RTL's ``ICGx1_ASAP7_75t_R`` up to ``ICGx5``). A copy stays at
its net's depth, so the balance between registers changes only with the smaller loads.
``make clock-slew-bank`` holds the signed-off bank's clock pins to the limit on sign-off's
extraction, since sign-off's own clock check reads register clock pins at the typical corner
only.

The top balances its registers to the partition's insertion delay, which the partition's
timing model carries. Two targets hold at every corner:

* core-domain skew at most 100 ps across both levels
* the mean clock arrival at the registers of every bank copy within 30 ps of the top's mean

The second target bounds the offset between levels that the port budgets must absorb (see
Timing budgets).

Floorplan
---------

The outline is an L. The scale-up link controller sits in the notch at the northeast corner. The
die is drawn rectilinear, with six corners. If a flow step cannot take that, the bounding box
with a full placement and routing blockage over the notch stands in, and the run record says so.

::

   +----------+----------+
   |  bank 6  |  bank 7  |        notch: link controller
   +----------+----------+ - - - - - - - - - - - - - -+
   |  bank 4  |  bank 5  |                            |
   +==========+==========+==== lnk_in / lnk_out ======+
   fab   spine: taps, relays, response tree           |
   |     egress chain, allocator, steering (east)     |
   +==========+==========+==========+=================+
   |  bank 0  |  bank 1  |  bank 2  |  bank 3         |
   +----------+----------+----------+-----------------+
       APB and scan pins (south edge, in the channels)

Banks 0 to 3 form the south arm and are mirrored about the x axis, so that their pin edges face
the spine. Banks 4 to 7 form the west arm without a flip. Banks 6 and 7 reach the spine across
banks 4 and 5 on M7. Bank 3, at the end of the arm, is the farthest bank. No copy is mirrored
about the y axis, so the pin groups run in the same order from west to east in every copy.

Partition size
~~~~~~~~~~~~~~

The partition core is sized for 54% utilization of cells and macros together. We start from a
150 x 150 um core:

* core area 150 x 150 = 22,500 um2, of which 54% is 12,150 um2
* macros 6,909.6 um2 (table above), leaving 5,240 um2 for cells
* 5,240 um2 / 25,000 cells = 0.21 um2 a cell on average.

A scan flop (``SDFHx1``) is 0.36 um2 and a two-input gate about 0.06 to 0.13 um2, so a mix with
about one cell in five a flop averages 0.12 to 0.18 um2 (estimate). The first size thus has
some margin. It is corrected from the cell area of the trial synthesis, keeping the aspect ratio
between 1.0 and 1.4.

Inside the partition, the data and check SRAMs (84 and 42 um tall, pins on one long side on M4)
stand along the far edge in mirrored pairs, each pair's pin sides facing one logic channel. The
row is 4 x 16.72 + 2 x 8.36 = 83.6 um of macros, which leaves about 66 um of the 150 um width for
the three channels. The tag and region SRAMs sit beside the lookup logic near the pin edge, and
the recall queue near the output registers. Macros lie flush with the core edge, with a halo for
hold buffers at their pins.

Spine height
~~~~~~~~~~~~

The spine is a top-level region across the full width. Its height comes from the wires that run
along it at its busiest point, which is the boundary between the first and second columns of
banks. West of it are only banks 0, 4 and 6. The allocator, registers and ingress steering are at
the east end. Widths are taken from Interface.

====================================== ===== ====================================
Wires along the spine, columns 0 to 1  Wires Source
====================================== ===== ====================================
request buses of both ports            656   2 x (1 + 1 + 30 + 8 + 256 + 32)
tap credits of banks 1, 2, 3, 5, 7     10    2 ports x 5 banks
fill bus                               288   ``fill_*`` (285), 3 bank bits
fill credits of banks 0, 4, 6          3
two merged response buses              538   2 x ``rsp_*`` payload (269)
credits of the merged buses            2     one a bus
egress chain                           292   ``egr_*`` (288), 3 bank bits, credit
region misses of banks 0, 4, 6         75    3 x (``alc_miss_*`` 24, credit)
allocator commands                     29    type, region, way (26), 3 selects
error and event reports, banks 0, 4, 6 111   3 x (31 + 5 + 1)
error injection controls               14    3 x 2 (``reg_inj_kind``) + 8
total                                  2,018
====================================== ===== ====================================

The spine carries these on its two horizontal routing layers. From the ASAP7 technology LEF, M4
has a 0.048 um pitch and M6 a 0.064 um pitch, 20.8 + 15.6 = 36.5 tracks a micron. At 70% use
that is 25.5 wires a micron, and 2,018 / 25.5 = 79.1 um, which we round to an 80 um spine. (The
70 um of the first plan held only 1,786.) The 30% left free holds the spine's M6 straps and
local routing. Clock, reset and scan reach the banks as trees and
through the channels and are not part of the list.

The wires set a floor, but the top's logic sets the height that was built. The first synthesis
of ``rcc_top`` gave 17,695 um2 of cells. With 25% growth through placement and 35% density over
the 659 um of spine less the halos, that needs 101 um, so the floorplan generator
(``flow/top/floorplan.py``) draws a 101.25 um spine. The die is then 663.8 x 590.5 um, with a
notch of 335.7 x 329.4 um (28.2% of the bounding box).

The fabric pins also sit on the spine's west edge, on both M4 and M6. The 80 um edge offers
1,666 + 1,250 = 2,916 tracks for 1,198 pins (both fabric ports, ``clk`` and ``rst_n``), 41% of
them.

Channels and outline
~~~~~~~~~~~~~~~~~~~~

Channels between partitions are plain (routing, repeaters and clock buffers only) and at most
12 um wide. There is one between each pair of neighbouring columns and one between banks 4 and 6
and banks 5 and 7, where the pins of banks 6 and 7 face south. The channel between the west
arm's columns carries wires only: it is a hard placement blockage with no rows. Over a bank only
M7 is free, and it runs north to south, so a repeater there on a wire of bank 6 or 7 needed a jog
across a bank with no track for it (top runs 13 and 16); those repeaters stand on the spine and
in the channel above banks 4 and 5 instead. A bank's output is weak (about 2.5 ps more for each
fF of load), so each output whose net reaches a load more than 20 um away gets a buffer just
outside the bank edge at its pin, placed after global placement (top run 20). For banks 6 and 7
that buffer drives the crossing of bank 4 or 5 alone.

=============================== ======================================== ==========
Dimension                       Derivation                               um or um2
=============================== ======================================== ==========
width                           4 x 150 + 3 x 12                         636
height                          150 + 80 + 150 + 12 + 150                542
bounding box                    636 x 542                                344,712
west arm width                  2 x 150 + 12                             312
notch                           (636 - 312) x (542 - 150 - 80)           101,088
notch share of bounding box     101,088 / 344,712                        29%
die area (the L)                344,712 - 101,088                        243,624
=============================== ======================================== ==========

The notch takes about a quarter of the bounding box, as the link controller needs.

Relays and merge registers
~~~~~~~~~~~~~~~~~~~~~~~~~~

One buffered hop of about 450 um on M4 or M6 fits in a cycle at the slow corner with 300 ps
left for logic (estimate). A path from a top register into a bank has only the top's 0.60 ns,
which at the same rate reaches about 400 um from the register to the bank's pin. These two
distances place the spine's registers.

=================================================== ============================================
Registers                                           Place
=================================================== ============================================
fabric input and output registers, port arbiters    west end of the spine
request relay for banks 2 and 3                     middle, about 320 um from the west edge
tap of each bank                                    spine segment of the bank's column
merge stage of banks 1, 5 and 7                     column 1
merge stage of banks 2 and 3                        west part of column 2
west relay of the fill bus, allocator commands,     column 1, for banks 0, 1, 4, 5, 6 and 7
misses and error reports
egress chain stage of banks 0, 1 and 4 to 7         column 1
ingress steering, egress arbiter, allocator,        east end, under the notch's south edge
registers and APB bridge
=================================================== ============================================

The request relay sits 320 um from the fabric input registers and at most 320 um from the taps
of banks 2 and 3. Bank 2's column spans 324 to 474 um from the west edge, beyond a direct hop,
so its tap takes the relay as well. The merge stage of banks 2 and 3 is about 400 um from the
fabric output registers. Bank 6, the worst case from the column 1 relay, is about 150 um west
and 200 um north of it, 350 um in all.

Spare cells, about 1% of each level, are placed after global placement for later metal-only
changes.

Power grid
----------

=============== ============ ============================================================
Level           Layers       Use
=============== ============ ============================================================
partition       M1, M2       rails along the cell rows
partition       M5, M6       vertical and horizontal straps, power pins on M6
partition       M4 to M5     macro supply pins (M4) joined to the M5 straps over them
top             M1, M2, M5,  rails and straps in the spine and channels
                M6
top             M7           short vertical straps dropping onto every partition's M6 pins
top             M8, M9       horizontal and vertical grid over the whole die
=============== ============ ============================================================

The top grid is fed at points on M9 that stand for the chip's upper metal, on a 50 um pitch in
both directions over the L. Over banks 4 and 5 the M7 straps must leave room for the 1,282
wires of banks 6 and 7, which take 55% of the 2,343 M7 tracks across a 150 um bank.

The static IR drop limit of 3% per rail is split between the levels, because their drops add.
The partition holds 1.0% (7 mV at the typical 0.70 V) and the top 2.0% (14 mV). IR analysis puts
1.5 mW on each ``fakeram_256x128``, 0.6 mW on each ``fakeram7_256x32`` and 0.3 mW on each smaller
macro, active every cycle. That is 4 x 1.5 + 2 x 0.6 + 7 x 0.3 = 9.3 mW a bank and 74.4 mW in
all, about 13 mA a bank at 0.70 V. The cell power comes from the sustained workload run and is
not known yet.

Timing budgets
--------------

Timing closes at the slow corner (SS, 0.63 V, 100 C, 5% OCV). Hold is also checked at the fast
corner (FF, 0.77 V, 0 C). Uncertainty is 30 ps for setup and 8 ps for hold. SLVT cells stay at
or below 25% of the cells at each level.

Port delays are counted from the mean clock arrival at the level's registers, not from the
clock pin. An SDC input delay is therefore the budget plus that level's mean insertion delay,
and an output delay the budget minus it.

=================== ============== ==========================================================
Ports               Delay          Note
=================== ============== ==========================================================
``fab*``            450 ps         fabric input and output registers at the west end
``lnk*``            400 ps         steering and egress arbiter registers at the east end
``apb*``            5 ns           APB domain, 100 MHz
=================== ============== ==========================================================

Every partition port is registered inside the partition, so each crossing between the levels is
one 1.0 ns path from a register in one level to a register in the other. Its first split is:

=========================== ========== ==================================================
Share                       ns         Covers
=========================== ========== ==================================================
top                         0.60       spine wire of up to about 400 um, tap or merge logic
partition                   0.30       short path between the pin and its port register
held back                   0.10       clock offset between the levels and trunk derate
=========================== ========== ==================================================

The 0.10 ns held back covers what neither level sees when it is timed alone. That is up to 30 ps
of offset between the mean arrivals of the top and a bank copy, and the 5% derate on the clock
paths below the last point that launch and capture share (70 ps covers 1.4 ns of such path,
estimate). A split that adds up to the full period has no room for either, and a 50 ps offset
would make both budgets pass and the joined path fail. Hold at FF is budgeted the same way, and
each level meets hold on its side with the 30 ps offset added to its 8 ps uncertainty. The final
split for each port group is stated in Port budgets before partition closure. Flat timing of
both levels with extracted parasitics must then close in both modes at both corners and show no
path that the budgets hid.

Test
----

The design is full scan, with clock gating. There are 36 chains, four in each bank and four at
the top (one of these on ``apb_pclk``), each with its own ``scan_in`` and ``scan_out`` bit. The
flow swaps in scan flops and stitches the chains by location.

* ``scan_en`` drives the test enable of every clock gate.
* ``scan_mode`` bypasses the reset synchronizers and is held constant during test.
* No chain ends on the first stage of a synchronizer.
* In shift mode, ``clk`` and ``apb_pclk`` both run at 100 MHz.

Verification
------------

The specification and a Python reference model come before the RTL. The reference model holds
the cache, the regions and the home, and the testbench checks every response and egress message
against the outcomes that Interface allows.

Two Murphi models are run by ``make model`` before the protocol's RTL, outside CI. Each is
kept at the smallest size at which requests collide, and what it leaves out is stated in Models.

* The message model covers the region messages between banks, allocator and home, with the home
  protocol of Interface. A message that a state does not expect is an error.
* The pipeline model covers one bank cycle by cycle, with its tag, region and fill tables and
  only the stalls and bypasses stated in this document.

Both check ownership, data, order and freedom from deadlock. Every counterexample becomes a
testbench run.

The self-checking top-level testbench is written from this specification, apart from the RTL,
and compares against the reference model. Its runs cover:

* a sustained workload on both ports across all banks, with misses, region misses and recalls,
  which prints ``FIGURE return_gbps`` (at least 64) and gives the activity for power
* uncontended read hits to each bank, where every run that measures bank 3 prints
  ``FIGURE far_hit_cycles`` (at most 13)
* both ports reading all eight banks at full rate, with an assertion at each port that the two
  beats of a read are adjacent
* one port reading banks 1, 5 and 7 alone, which must return a beat every cycle through their
  merge stage
* both ports reading one bank at a time, where each port must get at least two fifths of the
  bank's beats while both wait at its tap
* one bank with ``FILL_ENTRIES`` misses outstanding and more requests queued, under a watchdog
* line misses with dirty victims whose fills return as early as the link allows
* recalls of a dirty region while another region misses in the same sets under full load, a
  recall between a line READ and its fill, one during a partial write, and one against parked
  and woken requests of the region
* two banks missing one region in the same cycle, and one a cycle after the install
* home recalls with the allocator's operation table full, crossing RELEASE and RECALL, and a
  recall of a region still waiting for its GRANT
* error injection of single, double and stuck errors in data, tags, region entries and
  descriptors, including a scrub raced by a write, a double error in a dirty line before its
  recall, and recalls with a double error in the region entry or a tag
* each reset alone in mid-traffic, with an access in the first cycle after it ends
* every register, counter and clear
* requests from both ports to one line, and from one port to one line

Besides the sign-off command, short scripts of the project cover a scan shift simulation through
all 36 chains, a four-state simulation (Icarus) in which no control output is unknown after
reset, flat timing across both levels, the skew and mean arrival targets, and each target above
that the command does not measure.

The four-state reset check (``make reset-check``) starts every register and SRAM word unknown,
keeps all inputs idle, and samples the outputs at each falling edge of ``clk``. The control
outputs are every one-bit output and every valid, ready or credit bus, and the message headers
(``fabN_rsp_id``, ``lnk_out_type``, ``lnk_out_addr``, ``apb_prdata``) are checked with them. Edges
count from the rise of the reset input.

============================== ===================================================== ========
Window                         Situation                                             Edges
============================== ===================================================== ========
APB reset at power-on          ``apb_presetn`` released, ``rst_n`` still low           1 to 200
core reset at power-on         ``rst_n`` released, initialization sweep               1 to 70
after the power-on reset       both resets over                                      71 to 270
APB reset alone                ``apb_presetn`` pulsed, core running                    1 to 200
core reset alone               ``rst_n`` pulsed, initialization sweep                 1 to 70
after the core reset           core reset over                                       71 to 270
============================== ===================================================== ========

No checked output may be unknown in any window, and both fabric ready outputs must be high by
edge 70.
