Trondheim-DIA interface specification
=====================================

Trondheim-DIA sits beside one PCIe root complex. It records, for each page
translation that an endpoint has fetched through ATS, which of up to 64
endpoints hold it, and turns each IOMMU invalidation into one egress message
whose destination mask names only those endpoints. This document fixes what
is seen at the ports and registers. The plan (Trondheim-DIA design plan)
derives the sizes and timing behind it.

All ports except the APB group are synchronous to ``clk``. Every transfer on
a valid/ready port happens in a cycle where both are high at the rising edge.
A valid, once raised, is held with stable data until the transfer.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - main clock, 900 MHz
   * - ``rst_n``
     - in
     - 1
     - reset of the ``clk`` domain, active low, asserted asynchronously
   * - ``fill_valid``, ``fill_ready``
     - in, out
     - 1
     - translation fill handshake
   * - ``fill_data``
     - in
     - 96
     - fill request, fields below
   * - ``inv_valid``, ``inv_ready``
     - in, out
     - 1
     - invalidation request handshake
   * - ``inv_data``
     - in
     - 96
     - invalidation request, fields below
   * - ``eg_valid``, ``eg_ready``
     - out, in
     - 1
     - egress message handshake, one message a cycle at most
   * - ``eg_data``
     - out
     - 160
     - egress message, fields below
   * - ``apb_pclk``, ``apb_presetn``
     - in
     - 1
     - APB clock (100 MHz, asynchronous to ``clk``) and its reset
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - APB controls
   * - ``apb_paddr``
     - in
     - 12
     - byte address, bits 1:0 ignored
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32
     - APB write and read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - APB completion and error
   * - ``pm_sleep_req``
     - in
     - 1
     - power manager request to remove ``VDD_DIR``, asynchronous
   * - ``pm_sleep_ack``
     - out
     - 1
     - high from the end of a drain (or from ``rst_n``) until the cycle
       after the wake's invalidate-all
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan shift enable, test mode; both 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 28
     - scan chains

Request fields
--------------

A page is bits 47:12 of a 48-bit address (36 bits). Reserved bits are
ignored on input and driven 0 on output.

.. list-table:: ``fill_data``
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 35:0
     - ``page``
     - page number
   * - 55:36
     - ``pasid``
     - process address space ID
   * - 61:56
     - ``endpoint``
     - endpoint index, 0 to 63
   * - 95:62
     - reserved
     -

.. list-table:: ``inv_data``
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 35:0
     - ``page``
     - first page of the range
   * - 55:36
     - ``pasid``
     - process address space ID
   * - 59:56
     - ``size``
     - the range holds 2^size pages, 0 to 15
   * - 75:60
     - ``itag``
     - invalidation tag, returned unchanged in the egress message
   * - 95:76
     - reserved
     -

The range is naturally aligned: the low ``size`` bits of ``page`` are
ignored and read as 0. A range of up to 8 pages (``size`` 0 to 3) is looked
up page by page. A larger range is broadcast without any lookup.

.. list-table:: ``eg_data``
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 63:0
     - ``mask``
     - destination endpoints, bit N for endpoint N
   * - 99:64
     - ``page``
     - first page (aligned), 0 for an invalidate-all
   * - 119:100
     - ``pasid``
     - PASID, 0 for an invalidate-all
   * - 123:120
     - ``size``
     - the range holds 2^size pages, 0 for a back-invalidation or an
       invalidate-all
   * - 139:124
     - ``itag``
     - tag of the invalidation, 0 for the other kinds
   * - 141:140
     - ``kind``
     - 0 invalidation, 1 back-invalidation, 2 invalidate-all
   * - 159:142
     - reserved
     -

Normal operation
----------------

The directory is organised as four banks. A key is the pair (page, PASID).
Each key maps to exactly one bank and one set; the bank is ``page[1:0]``
XOR a hash of the PASID and the upper page bits, so the four pages of
an aligned group of four always fall into four different banks.

Hashes
  The bank, set and filter entry of a key are fixed functions of its
  ``page`` (36 bits) and ``pasid`` (20 bits). ``fold_n(x)`` is the XOR of
  the n-bit pieces of x, the last piece padded with zeros above.

  - bank = ``page[1:0]`` XOR bits 1:0 of ``fold_3({pasid, page[35:2]})``
  - set = ``fold_8({pasid, page[35:2]})``

  The bank uses 3-bit pieces so that it is independent of the set. With
  2-bit pieces the bank's hash term would be a function of the set, and
  traffic with fixed ``page[1:0]`` would reach only 64 sets of each bank.
  - filter entry = (``fold_16({pasid, page})`` × ``FILTER_ENTRIES``) >> 16

  Banks 0 and 1 send their victims to victim queue 0 and probe counting
  filter 0; banks 2 and 3 use queue 1 and filter 1. ``FILTER_ENTRIES`` is a
  parameter of the block, 128 to 512 (see the plan for the value built).

Fill
  A fill sets the endpoint's bit in the entry of its key. On a miss the key
  takes an invalid way of its set, or else the least recently used way is
  evicted. The evicted key and its mask (the victim) go to a victim queue,
  which later sends one back-invalidation with the victim's mask. A fill
  produces no egress message of its own.

Invalidation
  Each page of a range of up to 8 pages is looked up. A hit returns the
  entry's mask and invalidates the entry. The masks of all pages are ORed
  into one egress message of kind 0, with the request's ``page``, ``pasid``,
  ``size`` and ``itag``. A message is sent for every accepted invalidation,
  with mask 0 when no page hit.

Broadcast
  The message carries mask all ones (``0xFFFF_FFFF_FFFF_FFFF``) when the
  range has more than 8 pages, when the block is not filtering (see Power
  sequence), while ``CONFIG.force_broadcast`` is set (see Broadcast
  override), or when any page's key has a victim still queued (the counting
  filter of that key is nonzero). A broadcast range of more than 8 pages
  makes no lookup and leaves the directory unchanged. A lookup that is
  broadcast because of a queued victim still invalidates a hit entry.

Back-invalidation
  Kind 1, with the victim's page, PASID and mask, ``size`` 0 and ``itag``
  0. Its key's filter count is raised when the victim leaves the bank and
  lowered when egress transfers the back-invalidation.

Invalidate-all
  Kind 2, mask all ones, all other fields 0. Sent once after every wake
  sequence (see Power sequence).

Egress order
  Invalidations leave in the order in which they were accepted.
  Back-invalidations of one victim queue leave in eviction order. The order
  between messages of different kinds is otherwise free, except that the
  invalidate-all of a wake sequence leaves before any invalidation that was
  looked up after that wake. Correctness does not rest on the order of a
  back-invalidation against an invalidation: while a victim is queued, every
  invalidation of its key is broadcast.

Completion rule for the root complex
  The block has no completion input, so it cannot tell when an endpoint has
  finished an invalidation. The root complex must report an invalidation
  (kind 0) complete to the IOMMU only after every egress message that it
  received earlier, of any kind, has completed at all of its endpoints.
  Otherwise a mask-0 message that follows a message to endpoint E for the
  same page could complete while E still holds the translation.

Translation replies
  After the ``fill_valid``/``fill_ready`` transfer of a fill, the root
  complex may return the translation to the endpoint at any later time, but
  must have it ordered ahead of any egress message that leaves 16 or more
  cycles after that transfer (``WAKE_GUARD``, below, when changed). An
  egress message that leaves earlier may overtake the reply. The block
  relies on this only across a wake sequence.

  The endpoints must also follow the ATS rule that a translation
  completion for a request which was outstanding when an invalidation
  naming that endpoint and page arrived is discarded, not used. Without it
  a reply overtaken by any message naming its endpoint (a broadcast, for
  example) leaves a stale translation in normal operation, which no rule of
  this block can prevent. The protocol model relies on this rule.

Throughput and latency
  A bank takes one operation every two cycles. On uniformly hashed keys with
  one fill every cycle and one single-page invalidation every other cycle,
  the block accepts every request without stalling (1,500 operations per
  1,000 cycles). An invalidation of 1 to 8 pages on an idle block reaches
  ``eg_valid`` at most 9 cycles after its ingress transfer (cycle 0), with
  ``eg_ready`` high.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - fill and invalidation in one cycle, of any keys
     - the fill is older; for one key, the invalidation's lookup sees the
       fill's endpoint and its message includes it
   * - fill accepted while an older range is still being split
     - the fill waits (``fill_ready`` may fall) until the range's last page
       is queued, so it is looked up after every page of the range
   * - fill behind an invalidation that waits for a tracker entry
     - the fill waits too (``fill_ready`` may fall), in every state
   * - two fills of one key
     - applied in acceptance order; the mask is the OR of both endpoints
   * - invalidations of one key
     - looked up in acceptance order; the first that hits takes the mask,
       the later ones miss (mask 0, or broadcast while a victim of the key
       is queued)
   * - eviction of key K, then an invalidation of K
     - the invalidation misses the directory but sees K's nonzero filter
       count, so it is broadcast, until K's back-invalidation has left
   * - refill of K while a victim of K is queued
     - the new entry holds only the new endpoint; invalidations of K are
       broadcast until the old victim's back-invalidation has left, and
       then carry the new entry's mask
   * - two victims with one filter entry (hash alias)
     - the count holds both; lookups of any key on that entry are broadcast
       until both have left
   * - victim queue full
     - a fill that may evict is not issued to its bank until the queue has
       room (credits), so the bank queue and then ``fill_ready`` hold back;
       no victim is ever dropped

Power sequence
--------------

``pm_sleep_req`` and ``pm_sleep_ack`` form a four-phase handshake with the
chip's power manager. ``pm_sleep_req`` is synchronized with two flops.

.. list-table:: sequencer states (register ``STATUS.state``)
   :header-rows: 1

   * - code
     - state
     - fills
     - invalidations
   * - 0
     - ``OFF``: clamps closed, region clock stopped and reset held,
       ``pm_sleep_ack`` high
     - dropped
     - broadcast
   * - 1
     - ``WAKE``: region clock on, region reset released, clamps open
     - dropped
     - broadcast
   * - 2
     - ``CLEAR``: all 256 sets of every bank invalidated, 256 cycles
     - dropped
     - broadcast
   * - 3
     - ``GUARD``: ``WAKE_GUARD`` cycles
     - recorded
     - broadcast
   * - 4
     - ``INVALL``: the invalidate-all waits for egress
     - recorded
     - broadcast
   * - 5
     - ``FILTER``: normal operation
     - recorded
     - looked up
   * - 6
     - ``DRAIN``: before sleep or BIST, queues and lookups drain
     - dropped
     - broadcast
   * - 7
     - ``BIST``: the six memory test engines run
     - dropped
     - broadcast

A dropped fill is accepted at its port and then discarded. A broadcast
invalidation is answered by one message of kind 0 with mask all ones.

- Sleep: in ``FILTER``, ``pm_sleep_req`` high moves the sequencer to
  ``DRAIN``. Once every bank queue and bank pipeline is empty and no
  accepted invalidation still has a lookup outstanding, it closes the
  clamps, stops the region clock, asserts the region reset and raises
  ``pm_sleep_ack`` (``OFF``). The power manager may then remove
  ``VDD_DIR``.
- Wake: in ``OFF``, once ``pm_sleep_req`` is low (``VDD_DIR`` restored),
  the sequencer starts the region clock, releases the region reset, opens
  the clamps and clears every set. From the end of the clear, fills are
  recorded again. After ``WAKE_GUARD`` more cycles it offers the
  invalidate-all to egress. Filtering resumes in the cycle after egress
  transfers it, and ``pm_sleep_ack`` falls in that cycle.
- The guard makes every translation returned for a fill that was dropped
  before the clear ended reach its endpoint before the invalidate-all (see
  Translation replies), so the invalidate-all covers it.
- ``pm_sleep_req`` must not rise again before ``pm_sleep_ack`` has fallen.
- After ``rst_n`` the directory contents are unknown. The sequencer leaves
  reset in ``OFF`` with ``pm_sleep_ack`` high, then runs the wake sequence,
  or, with ``pm_sleep_req`` high, sends one invalidate-all from ``OFF`` and
  stays there. Either way an invalidate-all follows every ``clk`` reset.
  The request is taken when the settling cycles in ``OFF`` end (with it
  low, ``WAKE`` is entered 5 edges after the release). An invalidate-all
  offered from ``OFF`` is sent even if the request falls before it has
  left, and the wake then sends its own.
- The fill and invalidation ports decide at acceptance. A request is
  treated by the state in force in the cycle of its transfer: an
  invalidation transferred in the cycle in which egress transfers the
  invalidate-all is still broadcast, and a fill transferred in the last
  cycle of ``CLEAR`` is still dropped.

Memory test
-----------

Writing 1 to ``CTRL.bist_start`` starts the memory test. It is accepted
only in ``FILTER`` with the synchronized ``pm_sleep_req`` low; otherwise the
write ends with ``apb_pslverr`` high and changes nothing. The sequencer then
drops fills and broadcasts invalidations (``DRAIN``) until every bank queue
and bank pipeline is empty, no accepted invalidation has a lookup
outstanding, and both victim queues are empty, so that every filter count
is zero. Broadcast invalidations still waiting for egress need not drain.
It then runs all six March C- engines at once (``BIST``), keeps their done
and fail flags in always-on flops, resets the victim queues' pointers and
runs the wake sequence from ``WAKE``. A ``pm_sleep_req`` that rises during
the test is answered once the wake sequence has ended. The engines write
every macro, so the directory is cleared by the wake sequence afterwards.
Software waits for ``STATUS.bist_busy`` low before it reads the flags.

On an idle block the engines take 2,561 cycles (the SRAM pairs: ten
operations on each of 256 words, a read and a write never in one cycle,
and one cycle to start) and 1,281 cycles (the register-file pairs, 128
words), all starting in one cycle.

Each engine tests one macro pair: engine 0 to 3 the tag and sharer SRAMs of
bank 0 to 3, engines 4 and 5 the register files of victim queues 0 and 1.
Both macros of a pair are written and read in parallel. March C- is
⇕(w0) ⇑(r0,w1) ⇑(r1,w0) ⇓(r0,w1) ⇓(r1,w0) ⇕(r0), with all-zero and all-one
words.

Broadcast override
------------------

The override is present from release 1.2. In release 1.1 offset 0x014 is
not mapped and ends with ``apb_pslverr``.

Software sets ``CONFIG.force_broadcast`` when it cannot trust the filter for
a while, for example during a debug session, but wants to keep the
directory powered. Turning the region off instead would lose the directory
and cost an invalidate-all at the next wake.

- While the bit is set, every invalidation accepted at ``inv_*`` leaves as
  one message of kind 0 with mask all ones. It makes no lookup and no
  filter probe, and it does not change the directory.
- Fills are recorded as usual, and victims, back-invalidations and the
  counting filters go on unchanged. Fills must be recorded, because
  filtering resumes without an invalidate-all.
- The choice is made once for each invalidation, in the cycle of its
  transfer, so all pages of a range share it. Invalidations accepted before
  the bit was set keep their lookups. Egress order is unchanged.
- An invalidation accepted while the write to ``CONFIG`` is in progress may
  see either value. Every invalidation accepted after the write has ended
  (after its ``apb_pready``) sees the new value.
- Clearing the bit resumes filtering at the next invalidation accepted,
  with no invalidate-all. The directory then holds every true sharer and
  possibly stale ones, which a forced broadcast invalidated but did not
  remove. A stale sharer costs an extra invalidation later and never hides
  a true one.
- ``BCAST_COUNT`` counts the forced broadcasts with the others.
  ``STATUS.filtering`` keeps showing the sequencer's state, and the
  override is read back from ``CONFIG``.
- ``rst_n`` clears the bit. ``apb_presetn`` alone leaves it as it is.

Resets
------

``rst_n`` is asserted asynchronously and released on ``clk`` through a
two-flop synchronizer. ``apb_presetn`` is asserted asynchronously and
released on ``apb_pclk`` through its own synchronizer. ``apb_pclk`` may
stop between accesses, but it must run during an access and while either
reset is released.

.. list-table::
   :header-rows: 1

   * - event
     - outcome
   * - ``rst_n`` low
     - ``fill_ready``, ``inv_ready`` and ``eg_valid`` fall at once, without
       waiting for a clock edge. Every request accepted and not yet sent is
       dropped, queued victims are dropped and filter counts return to 0.
       Counters, ``WAKE_GUARD`` and ``CONFIG`` return to their reset
       values.
   * - ``rst_n`` released
     - ports accept transfers from the first rising edge at which the
       synchronized reset is high; the first cycle after release is
       served like any other. The wake sequence, or the invalidate-all from
       ``OFF``, follows (see Power sequence). No kind-0 message answers an
       invalidation that ``rst_n`` dropped. The IOMMU takes every
       invalidation outstanding at the block when ``rst_n`` was asserted as
       complete once the invalidate-all that follows the reset has
       completed.
   * - ``apb_presetn`` low
     - ``apb_pready`` falls at once, without waiting for a clock edge, and
       ``apb_pslverr`` is low from the next rising edge of ``apb_pclk``.
       The access in progress ends without a response. A write whose
       transfer to the ``clk`` side had already begun may or may not take
       effect. No ``clk`` register changes otherwise, and no access is
       started by the reset itself.
   * - ``apb_presetn`` released
     - a new access may start in the next cycle; it waits (``apb_pready``
       low) until the bridge of the previous access has returned to idle
   * - APB access while ``rst_n`` is low, or interrupted by it more than
       two ``apb_pclk`` cycles before its completing edge
     - ends with ``apb_pready`` and ``apb_pslverr`` high; reads return 0; a
       write may or may not have taken effect if ``rst_n`` fell during it
   * - APB access interrupted by ``rst_n`` in the last two ``apb_pclk``
       cycles before its completing edge
     - ends with ``apb_pready`` and ``apb_pslverr`` high. The read data is
       not defined, except that a read whose ``apb_pready`` was already high
       when ``rst_n`` fell returns its normal data. A fall less than the
       output delay of ``apb_pslverr`` before the completing edge can leave
       the access answered normally. A write may or may not have taken
       effect.
   * - APB access after ``rst_n`` is released
     - one whose access phase begins before the fourth rising edge of
       ``apb_pclk`` after the release ends as while ``rst_n`` is low, or,
       where ``apb_presetn`` was released in the same ``apb_pclk`` cycle or
       later, may be served; later ones are served
   * - ``rst_n`` during the memory test
     - the test is abandoned, its flags read 0, and the wake sequence follows

Registers
---------

APB accesses take at least six ``apb_pclk`` cycles, since every register
lives in the ``clk`` domain and is reached through a four-phase handshake
with two-flop synchronizers each way. An address that is not listed ends
with ``apb_pslverr``. Writes to read-only registers end with
``apb_pslverr`` and change nothing.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x0D1A_0001
     - block identifier and version
   * - 0x004
     - ``CTRL``
     - WO
     - 0
     - bit 0 ``bist_start`` (write 1), bit 1 ``clear_counters`` (write 1);
       reads return 0
   * - 0x008
     - ``STATUS``
     - RO
     - 0x20
     - bits 2:0 ``state``, bit 3 ``filtering``, bit 4 ``sleep_req``
       (synchronized), bit 5 ``sleep_ack``, bit 6 ``bist_busy`` (from an
       accepted start until the engines finish)
   * - 0x00C
     - ``BIST``
     - RO
     - 0
     - bits 5:0 ``done`` per engine, bits 13:8 ``fail`` per engine;
       cleared when the engines start, all set together when the test ends
   * - 0x010
     - ``WAKE_GUARD``
     - RW
     - 16
     - bits 7:0, guard in cycles; bits 31:8 read 0 and ignore writes; a
       value below 16 in bits 7:0 stores 16; a write also applies to a guard
       in progress
   * - 0x014
     - ``CONFIG``
     - RW
     - 0
     - bit 0 ``force_broadcast`` (see Broadcast override); bits 31:1 read 0
       and ignore writes
   * - 0x020
     - ``FILL_COUNT``
     - RO
     - 0
     - fills accepted
   * - 0x024
     - ``INV_COUNT``
     - RO
     - 0
     - invalidations accepted
   * - 0x028
     - ``BCAST_COUNT``
     - RO
     - 0
     - egress messages of kind 0 with mask all ones
   * - 0x02C
     - ``EVICT_COUNT``
     - RO
     - 0
     - victims evicted
   * - 0x030
     - ``EGRESS_COUNT``
     - RO
     - 0
     - egress messages transferred, all kinds

Counters are 32 bits, wrap, and are cleared by ``rst_n`` or by
``CTRL.clear_counters``.

Test
----

With ``test_mode`` high the clamps are forced open, the region clock gate
is forced on and both reset synchronizers are bypassed, so scan reaches
every flop and the tester controls the resets. A reset then follows its pin
without the two-cycle release: with ``test_mode`` high and ``scan_en`` low,
``fill_ready`` and ``inv_ready`` are already high at the first rising edge
of ``clk`` after ``rst_n`` rises, where functional mode needs two more
edges. ``scan_en`` selects shift. Both are 0 in functional
use. Other behaviour with either high is not specified. The scan chains are stitched by the layout flow: the RTL leaves
``scan_in`` unread and ``scan_out`` at 0.
