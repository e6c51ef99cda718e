Interface
=========

GROSGRAIN-RCC caches 64-byte lines homed in peer accelerators' memory. Addresses are 35 bits.
The home grants ownership per 4 KB region, and inside an owned region lines fill with no further
coherence traffic. This document gives everything that is seen at the ports of ``rcc_top`` and
at its registers, and the ports of the bank partition ``rcc_bank`` for integration.

All core-domain signals are sampled on the rising edge of ``clk``. All APB signals are sampled on
the rising edge of ``apb_pclk``. A transfer happens on a valid/ready port in a cycle in which
both are high. Once valid is high it stays high, with the payload unchanged, until the transfer.

Clocks and resets
-----------------

=============== ===== =====================================================================
Port            Dir   Description
=============== ===== =====================================================================
clk             in    Core clock, 1.0 GHz (100 MHz in scan shift)
rst_n           in    Core reset, active low, asynchronous assertion
apb_pclk        in    APB clock, 100 MHz, asynchronous to ``clk``
apb_presetn     in    APB reset, active low, asynchronous assertion
=============== ===== =====================================================================

Each reset goes through its own synchronizer, so logic leaves reset on the second rising edge of
its clock after the reset input rises. If ``apb_pclk`` stops while ``clk`` runs, the core domain
works on unaffected.

Core reset
~~~~~~~~~~

A core reset empties the cache and forgets every region. It belongs with a reset of the link
controller, because the home must also forget its grants. From the first rising edge of ``clk``
at which ``rst_n`` is low until the initialization described below has finished:

* ``fab0_req_ready`` and ``fab1_req_ready`` are low;
* ``fab0_rsp_valid``, ``fab1_rsp_valid`` and ``lnk_out_valid`` are low;
* no ingress credit is returned on ``lnk_in_credit``, and ``lnk_in_valid`` is ignored;
* an APB access completes with ``apb_pslverr`` high and has no effect.

The outputs come from registers with synchronous resets, so a request transferred on that first
edge is dropped. Requests in flight when the core reset comes get no response. A core reset also
clears INJECT, every counter and every LAST_* register. An APB access that was waiting when the
core reset began ends with ``apb_pslverr`` high, or, if the core domain had already performed it,
with its own result.

Line tags and region entries are held in SRAM, which a reset does not clear. After the
synchronized reset is released, every bank writes an empty, correctly encoded word into each of
its 64 tag rows (all four ways in parallel) and 32 region rows (both ways in parallel). This
initialization takes 64 cycles. The core reset ends when every bank has finished it. In the next
cycle ``fab0_req_ready`` and ``fab1_req_ready`` rise and ``STATUS.INIT_DONE`` reads 1. The eight
ingress credits return one a cycle from the cycle after ready rises, so ``lnk_in_credit`` is high
from ready + 1 to ready + 8. A fabric request presented in the first cycle in which ready is high
is accepted. The time from the rising edge of ``rst_n`` to ready is at most
70 cycles of ``clk``.

The egress side starts with no credit after a core reset: ``lnk_out_valid`` stays low until the
link controller has returned a credit.

APB reset
~~~~~~~~~

An APB reset alone clears only the APB bridge. Registers in the core domain (control, injection,
counters, last error addresses) keep their values. An access that was pending in the bridge is
dropped, and an acknowledge from the core domain that belongs to it is ignored. A write that was
pending may or may not take effect. An access that
starts in the first cycle after the APB reset ends completes normally.

Fabric ports
------------

There are two fabric ports, ``fab0`` and ``fab1``, identical in function.

=================== ===== ====== ==============================================================
Port                Dir   Width  Description
=================== ===== ====== ==============================================================
fabN_req_valid      in    1      Request valid
fabN_req_ready      out   1      Request accepted when high together with valid
fabN_req_write      in    1      1 for a write, 0 for a read
fabN_req_addr       in    30     Byte address bits [34:5]
fabN_req_id         in    8      Request ID, returned with the response
fabN_req_data       in    256    Write data, byte k on bits [8k+7:8k]
fabN_req_be         in    32     Byte enables of a write
fabN_rsp_valid      out   1      Response beat valid
fabN_rsp_ready      in    1      Response beat taken when high together with valid
fabN_rsp_id         out   8      ID of the request
fabN_rsp_data       out   256    Read data; zero in a write acknowledge
fabN_rsp_last       out   1      Last beat of the response
fabN_rsp_write      out   1      1 in a write acknowledge
fabN_rsp_err        out   1      The request ended in an error
=================== ===== ====== ==============================================================

A read names a line by ``fabN_req_addr[34:6]``. Bit 5 and the data and byte enables are ignored.
The response is two beats: beat 0 holds bytes 0 to 31 of the line and beat 1 bytes 32 to 63,
with ``fabN_rsp_last`` high on beat 1. No other response beat is sent on the port between them,
and while ``fabN_rsp_ready`` is high beat 1 follows beat 0 in the next cycle.

A write carries 32 bytes. ``fabN_req_addr[5]`` selects the half line, and byte k of the half is
written where ``fabN_req_be[k]`` is high. The response is one beat with ``fabN_rsp_write`` and
``fabN_rsp_last`` high and zero data. A write with no byte enable set is acknowledged and changes
nothing, but it still fetches the line. It does not mark the line dirty.

Every request allocates: a read or write to a line that is not present fetches the line, and to a
region that is not owned acquires the region first. Data is written back only when the line leaves
the cache.

``fabN_rsp_err`` is high in these cases:

* a read beat in which a 64-bit word had an uncorrectable error, or whose fill arrived poisoned
  (the beat's data is then returned as stored);
* every beat of a read, and the acknowledge of a write, whose lookup found an uncorrectable error
  in the line tags or the region entry of its set (a write then has no effect, and a read returns
  zero data).

Single-bit errors are corrected and not seen at the port.

After a core reset, ``fabN_rsp_id``, ``fabN_rsp_last``, ``fabN_rsp_write`` and ``fabN_rsp_err``
are zero until the first response beat is sent. Between responses they keep the values of the
last beat.

Ordering
~~~~~~~~

* Two requests from one port to one line complete in request order, and the later sees the
  effect of the earlier.
* Requests to different lines may complete in any order, also from one port.
* Requests from the two ports to one line are served in one serial order, which is free. Each
  read returns the line as left by the writes served before it in that order. Both ports' requests
  always complete.
* A request to a line whose fill is outstanding waits for the fill and is served after it, in
  the order in which the requests arrived at the bank.
* A request to a region under recall or eviction waits until the recall has finished, and then
  misses and acquires the region again.
* When requests of both ports wait at one bank's tap, the tap forwards the port other than the
  one it forwarded last. After a core reset the first such choice goes to ``fab1``.
* A request never waits on an APB access, and an APB access never waits on fabric traffic for
  more than 8 cycles of ``clk``.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

With read requests spread across the banks and ``fabN_rsp_ready`` high, each port returns one beat
every cycle (32 bytes a cycle at 1.0 GHz, 64 GB/s for both ports). A read hit to bank 3, the
farthest bank, with no other traffic, returns its last beat 12 cycles after the edge that
accepts the request, measured from the accepting edge to the edge on which the last beat is
transferred. The limit is 13. Banks 0 and 4 take 10 cycles, banks 1, 5 and 6 take 11, and banks
2, 3 and 7 take 12.

Link
----

The link to the scale-up link controller carries one 256-bit beat a cycle in each direction,
with a header on sideband wires.

=================== ===== ====== ==============================================================
Port                Dir   Width  Description
=================== ===== ====== ==============================================================
lnk_out_valid       out   1      Egress beat valid
lnk_out_type        out   3      Message type (table below)
lnk_out_addr        out   29     Line address bits [34:6]; region messages use [34:12] and zeros
lnk_out_beat        out   1      Beat number within a writeback
lnk_out_poison      out   1      Writeback beat with an uncorrectable error, or data lost in a
                                 recall-done
lnk_out_data        out   256    Writeback data; zero otherwise
lnk_out_credit      in    1      One egress credit returned per cycle in which it is high
lnk_in_valid        in    1      Ingress beat valid
lnk_in_type         in    3      Message type (table below)
lnk_in_addr         in    29     Line address bits [34:6]; region messages use [34:12]
lnk_in_beat         in    1      Beat number within a fill
lnk_in_poison       in    1      Fill beat that the home could not read correctly
lnk_in_data         in    256    Fill data
lnk_in_credit       out   1      One ingress credit returned per cycle in which it is high
=================== ===== ====== ==============================================================

===== ============= ========= ==========================================================
Code  Message       Direction Meaning
===== ============= ========= ==========================================================
0     ACQUIRE       egress    Request ownership of a region
1     READ          egress    Request a line of an owned region
2     WRITEBACK     egress    Two beats of a modified line, beat 0 then beat 1
3     RELEASE       egress    The region is given up after a local eviction
4     RECALL_DONE   egress    Answer to a recall; poison high means modified data was lost
0     GRANT         ingress   Ownership of a region is granted
1     FILL          ingress   Two beats of a line, beat 0 then beat 1
2     RECALL        ingress   The home takes the region back
===== ============= ========= ==========================================================

After a core reset, ``lnk_out_type``, ``lnk_out_addr``, ``lnk_out_beat`` and ``lnk_out_poison``
are zero until the first egress beat is sent. Between beats they keep the values of the last beat.
``fabN_rsp_data`` and ``lnk_out_data`` are undefined while their valid is low.

Other ingress codes are not sent by the home; the cache ignores them and returns their credit.
GRANT and RECALL ignore ``lnk_in_addr[11:6]``, ``lnk_in_beat``, ``lnk_in_poison`` and
``lnk_in_data``.
Beat 0 and beat 1 of a writeback and of a fill are adjacent: no other message is sent between them
in that direction. A line address on the link includes the bank bits [8:6].

Credits
~~~~~~~

Each beat takes one credit. The sender never sends without a credit, and the receiver returns
one credit for each buffer entry that it frees. The cache's ingress buffer holds 8 beats. After
a core reset the cache returns its 8 ingress credits, one a cycle, once initialization has
finished, and starts egress with none. The egress logic ignores a credit sampled on the second
rising edge of ``clk`` after ``rst_n`` rises or earlier, so the link controller returns no egress
credit before the third rising edge. It may hold back any number of egress credits, and may
return at most 31 credits that are not yet used.

Home protocol
~~~~~~~~~~~~~

The home is the peer accelerator's memory behind the link controller. Its side of the protocol
is as follows. A home that sends anything else is outside this specification.

* It answers every ACQUIRE with exactly one GRANT for that region. It sends no GRANT unasked.
* It answers every READ that it received before the RELEASE or RECALL_DONE of the line's region
  with one FILL of that line, even while it is recalling the region.
* It sends a RECALL only for a region that it has granted and for which it has received neither
  RELEASE nor RECALL_DONE since the grant, and at most one RECALL for each grant.
* The cache answers every RECALL with exactly one RECALL_DONE. If the cache's RELEASE crosses the
  home's RECALL, the home still receives a RECALL_DONE for that region after the RELEASE, and
  must accept it.
* After sending a RECALL, the home holds any ACQUIRE of that region until it has received the
  RECALL_DONE, and then grants it.
* The home takes every egress message as its credit allows, without waiting for an ingress credit
  of its own. GRANTs and FILLs that it owes wait in the home until it has ingress credit. A home
  that stops taking egress messages while it waits for ingress credit can deadlock the link,
  because the cache may need to send a RECALL_DONE before it frees an ingress buffer entry.
* A WRITEBACK updates the home's copy. A poisoned beat marks the home's copy of that 32-byte
  half as unreadable, and a later FILL of it is sent with poison set.

Inside the cache, the writebacks of a region's lines always leave before the region's RELEASE or
RECALL_DONE. Egress messages leave in the order in which the egress arbiter grants them, and the
link keeps that order.

APB registers
-------------

The register file is an APB4 completer.

=================== ===== ====== ==============================================================
Port                Dir   Width  Description
=================== ===== ====== ==============================================================
apb_psel            in    1      Select
apb_penable         in    1      Enable (access phase)
apb_pwrite          in    1      Write
apb_paddr           in    12     Byte address; bits [1:0] are ignored
apb_pwdata          in    32     Write data
apb_pstrb           in    4      Write strobes; a write with any strobe low changes nothing and
                                 ends without an error
apb_pprot           in    3      Protection; ignored
apb_prdata          out   32     Read data
apb_pready          out   1      Transfer done
apb_pslverr         out   1      Transfer error
=================== ===== ====== ==============================================================

Every access crosses to the core domain, so ``apb_pready`` rises after 4 to 8 wait states. An access to an address that is not in the table completes with
``apb_pslverr`` high, reads zero and has no effect. So does every access during a core reset.
A write to a read-only register is ignored without an error.

======= =================== ====== ===============================================================
Offset  Name                Access Fields
======= =================== ====== ===============================================================
0x000   ID                  RO     0x52430100
0x004   CTRL                RW     [0] CLEAR_EVENTS clears the EVT_* counters and [1]
                                   CLEAR_ERRORS the ERR_* counters when written with 1. LAST_*
                                   are kept. Both read 0
0x008   STATUS              RO     [0] INIT_DONE, [1] BUSY (a region operation in flight)
0x010   INJECT              RW     [1:0] UNIT, [3:2] KIND, [9:4] BIT, [12:10] BANK
0x020   ERR_CE_DATA         RO     Corrected errors in data
0x024   ERR_UE_DATA         RO     Uncorrectable errors in data
0x028   ERR_CE_TAG          RO     Corrected errors in line tags
0x02C   ERR_UE_TAG          RO     Uncorrectable errors in line tags
0x030   ERR_CE_REGION       RO     Corrected errors in region entries
0x034   ERR_UE_REGION       RO     Uncorrectable errors in region entries
0x038   ERR_CE_QUEUE        RO     Corrected errors in recall queue descriptors
0x03C   ERR_UE_QUEUE        RO     Uncorrectable errors in recall queue descriptors
0x040   ERR_HARD            RO     Corrected errors that repeated at the same place
0x050   LAST_DATA           RO     [28:0] line address [34:6] of the last data error, [31] VALID
0x054   LAST_TAG            RO     The same for line tags
0x058   LAST_REGION         RO     The same for region entries
0x05C   LAST_QUEUE          RO     The same for recall queue descriptors
0x080   EVT_HIT             RO     Requests that hit
0x084   EVT_MISS            RO     Line misses in owned regions
0x088   EVT_REGION_MISS     RO     Requests that found their region not owned
0x08C   EVT_FILL            RO     Fills installed
0x090   EVT_WRITEBACK       RO     Writebacks sent
0x094   EVT_RECALL          RO     Recalls received from the home
0x098   EVT_EVICT           RO     Regions released after a local eviction
======= =================== ====== ===============================================================

Bits that no field names read 0 and are ignored on write. LAST_TAG and LAST_REGION hold the
line address of the request or recall step whose read found the error. For an error found by a
tag sweep they hold the set, with the tag bits zero.

Counters are 32 bits and wrap. Each bank reports at most one event of each kind a cycle, and
the counter adds the reports of all eight banks in that cycle. A request that misses its region and
then its line counts in EVT_REGION_MISS and in EVT_MISS. EVT_HIT counts only requests served
without a miss. A request that waits behind an older request for the same line counts what its
own lookup found. Which way a line miss replaces is free, except that a way with a writeback
pending is never chosen. The order of the writebacks within one recall is free.

Error injection
~~~~~~~~~~~~~~~

INJECT selects a structure (UNIT 0 data, 1 line tags, 2 region entries, 3 recall queue), one bank
and a bit of the stored codeword (BIT, taken modulo the codeword's width). KIND 1 inverts that bit
in the next word written to the unit in that bank, KIND 2 inverts it and the next higher bit, and
then KIND returns to 0. KIND 3 inverts the bit in every word read from the unit in that bank for
as long as it is set, which acts as a stuck cell. BIT counts data bits first and check bits
after them (for a line tag, bits 0 to 21 are data and 22 to 27 check). For data the bit is taken
in the first 64-bit word (with its 8 check bits) of the beat.

Error handling
~~~~~~~~~~~~~~

SEC-DED covers data (8 check bits per 64-bit word), line tags, region entries and recall queue
descriptors.

* A single error is corrected. The request that found it is replayed once on the corrected
  words, and the stored word is rewritten with the corrected value unless a write to that word
  was accepted after the read that found the error.
* A single error found again at the place where the last one was corrected counts as a hard
  error, in ERR_HARD as well as in its CE counter. A place is a 64-bit data word, the line tag of
  one way of a set, the region entry of one way of a row, or a recall queue row. Each bank keeps
  the last place of each structure, so a repeat is judged within one bank.
* The read of a beat by a write counts and records the errors it finds like a lookup.
* A double error in data returns the beat with ``fabN_rsp_err`` set. A modified line that holds a
  double error is written back with ``lnk_out_poison`` set on that beat.
* A double error in a line tag or a region entry ends the request with an error response and no
  replay.
* An error found by the recall walker or the writeback engine is counted and recorded like one
  found by a lookup.
* During a recall, a region entry with a double error is handled by checking all 32 line tags of
  the region's eight sets in the bank. A line tag with a double error found during a recall is
  invalidated, and the recall's RECALL_DONE is sent with poison set.

Bank partition
--------------

``rcc_bank`` is instantiated eight times as ``u_bank0`` to ``u_bank7``. Every input and output is
registered inside the partition. The bank has no knowledge of its index: the top supplies the bank
bits of link addresses. Each output stream is flow-controlled by credits that the top returns.

=================== ===== ====== ==============================================================
Port                Dir   Width  Description
=================== ===== ====== ==============================================================
clk                 in    1      Core clock
rst_n               in    1      Synchronized core reset, active low
req_valid           in    1      Request from the bank's tap
req_port            in    1      Fabric port of the request
req_write           in    1      Write
req_addr            in    26     Address bits [34:9]
req_half            in    1      Address bit 5 of a write
req_id              in    8      Request ID
req_data            in    256    Write data
req_be              in    32     Byte enables
req_credit          out   1      One request slot freed; 2 slots, returned after initialization
fill_valid          in    1      Fill beat
fill_beat           in    1      Beat number
fill_addr           in    26     Address bits [34:9]
fill_poison         in    1      Poisoned beat
fill_data           in    256    Fill data
fill_credit         out   1      One fill buffer freed; 2 buffers of a line each
rsp_valid           out   1      Response beat
rsp_port            out   1      Fabric port
rsp_id              out   8      Request ID
rsp_write           out   1      Write acknowledge
rsp_last            out   1      Last beat
rsp_err             out   1      Error
rsp_data            out   256    Read data
rsp_credit          in    1      One response message slot freed; 2 slots at reset
egr_valid           out   1      Egress beat
egr_type            out   3      1 READ, 2 WRITEBACK, 5 COMPLETE (recall finished in this bank)
egr_addr            out   26     Address bits [34:9]; COMPLETE uses [34:12]
egr_beat            out   1      Writeback beat
egr_poison          out   1      Poisoned writeback beat, or data lost in COMPLETE
egr_data            out   256    Writeback data
egr_credit          in    1      One egress message slot freed; 2 slots at reset
alc_miss_valid      out   1      Region miss
alc_miss_region     out   23     Region address bits [34:12]
alc_miss_credit     in    1      One miss slot freed; 2 slots at reset
alc_cmd_valid       in    1      Allocator command; always accepted, one a cycle
alc_cmd_type        in    2      0 INSTALL, 1 RECALL, 2 REPLY
alc_cmd_region      in    23     Region address bits [34:12]
alc_cmd_way         in    1      Region way of INSTALL and RECALL
reg_err_valid       out   1      An error was found
reg_err_unit        out   2      0 data, 1 line tag, 2 region entry, 3 recall queue
reg_err_double      out   1      Uncorrectable
reg_err_hard        out   1      Repeated at the same place
reg_err_addr        out   26     Address bits [34:9]
reg_evt_hit         out   1      Event pulses, one cycle each
reg_evt_miss        out   1
reg_evt_region_miss out   1
reg_evt_fill        out   1
reg_evt_writeback   out   1
reg_inj_kind        in    2      INJECT.KIND for this bank, zero for the others
reg_inj_unit        in    2      INJECT.UNIT
reg_inj_bit         in    6      INJECT.BIT
reg_inj_done        out   1      A one-shot injection was applied
scan_en             in    1      Scan shift enable
scan_in             in    4      Scan chain inputs
scan_out            out   4      Scan chain outputs
=================== ===== ====== ==============================================================

Credits start at zero in the top after a core reset and are returned by the bank, one a cycle,
when its initialization has finished. The top counts them to know that a bank is ready.

The allocator sends INSTALL and RECALL to every bank and REPLY only to the bank whose miss it
answers. It has at most one RECALL in flight for the whole cache, and sends the next only after
the COMPLETE of all eight banks for the previous one has reached the end of the egress chain.
