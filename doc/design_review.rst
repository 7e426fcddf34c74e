Trondheim-DIA design review
===========================

The plan was reviewed against the statement of work before design work
began, by working concrete cases through it and recomputing its budgets.
Each finding below gives the failing case, its severity, the fix or the
reason for none, and the testbench run, model or layout check that covers
it. The fixes stand in the Trondheim-DIA design plan and the Trondheim-DIA
interface specification. R11 to R15 concern rules of the interface
specification and are settled there.

Testbench runs are named by their plusarg (``test=NAME``). ``make model``
runs the protocol and pipeline models and the reference model.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - On an idle block an 8-page invalidation split one page a cycle
       reaches ``eg_valid`` at cycle 15, and a 4-page one at cycle 11,
       against the limit of 9.
     - high
     - The bank is ``page[1:0]`` XOR a hash of the other bits, so an aligned
       group of four pages covers four banks. The split takes four pages a
       cycle, and an empty bank queue bypasses into the request register.
       Eight pages now reach ``eg_valid`` at cycle 9.
     - ``test=latency`` (1, 2, 4 and 8 pages)
   * - R2
     - Range P to P+7 is accepted at cycle 0 and fill (P+5, E) at cycle 2.
       The fill reaches its bank before the range's lookup of P+5, which
       then clears E. A later invalidation of P+5 leaves with mask 0 while
       E holds the translation.
     - high
     - Bank queues are written in acceptance order across both ports, and a
       fill waits while an older range is still being split.
     - pipeline model (``make model``), ``test=order`` (fill behind an
       8-page range)
   * - R3
     - At two fills per invalidation the fill port runs at its ceiling, and
       each stall is lost. Depth 16 still stalled a few times per million
       cycles. A figure counted over the whole run also loses the pipeline
       fill and drain and comes out near 1499.9.
     - medium
     - Bank queues are 20 deep and each port has a two-entry skid buffer.
       The figure is counted from accepted requests over a fixed window
       after warm-up, and the stall cycles are printed with it.
     - ``test=sustained`` (``bench_ops_per_kcycle`` at least 1500),
       reference model queue sizing (``make model``)
   * - R4
     - The memory test starts on a bank pair while an invalidation of key K
       is still queued. The invalidation either reads a test pattern or is
       looked up after the wake clear and misses, and its message leaves
       without the real sharer.
     - high
     - The test first stops filtering and drains the bank queues, bank
       pipelines and outstanding lookups before any engine takes a macro.
       It ends with the wake sequence.
     - ``test=bist`` (started in mid-traffic)
   * - R5
     - The memory test runs on a register-file pair with 40 victims queued.
       March C- leaves zeros while the pointers still show 40 victims, and
       40 back-invalidations leave with page 0 and mask 0. The real sharers
       are not invalidated and the filter counts underflow.
     - high
     - The test starts only once both victim queues are empty (all filter
       counts zero, all credits returned), with fills dropped. The queue
       pointers are reset after it.
     - ``test=bist`` (victims queued at the start, no back-invalidation
       with page 0 and mask 0 afterwards)
   * - R6
     - A memory test started while the region is off does not finish,
       because its done flag is clamped. A ``pm_sleep_req`` that rises
       during the test closes the clamps in the middle of a March element.
     - high
     - ``CTRL.bist_start`` is refused with ``apb_pslverr`` unless the block
       is filtering with ``pm_sleep_req`` low. A sleep request waits until
       the test and its wake sequence have ended. Done and fail flags sit in
       always-on flops.
     - ``test=bist`` (start refused while off and while ``pm_sleep_req`` is
       high, sleep request during the test)
   * - R7
     - ``rst_n`` falls in mid-traffic. ``fill_ready`` comes from a flop with
       synchronous reset and is still high at the next edge, where a
       transfer is accepted by logic that the same edge clears. Accepted
       invalidations in the queues are lost without trace.
     - high
     - Ready and valid outputs are ANDed with the synchronized reset, which
       asserts asynchronously. The interface specification states that a
       ``clk`` reset drops accepted requests and that the invalidate-all
       after it covers them.
     - ``test=reset_clk``, ``test=reset_apb`` (each reset alone in
       mid-traffic, an access in the first cycle after it ends)
   * - R8
     - On a 50 um checkerboard the region holds about four ``VDD_DIR`` pads
       and the always-on side a handful of ``VDD`` pads, each near 10 mW.
       Scaling a known ASAP7 grid figure (1.3% at about 4 mW a pad) gives
       3% or more on each rail, against 2.4%.
     - high
     - M8 and M9 carry supply straps only, over most of their area. The
       bump array's offset is set from the fence. Static drop is checked on
       the floorplan's grid before placement.
     - early drop check at the floorplan, sign-off ``ir`` on each rail
   * - R9
     - The kit's SRAM Liberty charges 1.345 pJ per clock edge, and sign-off
       adds the specified macro power on top. A ``fakeram_256x128`` would
       count about 6.4 mW and a ``fakeregfile_128x64`` about 7.3 mW.
     - medium
     - Sign-off reads run-time copies of both Liberty files with their
       internal power tables zeroed, and each macro counts 4.0 or 2.5 mW.
     - sign-off ``power`` figure ``macro_power_mw`` at 42 mW
   * - R10
     - About 14,000 flops, hold repair at the fast corner and 50 ps of hold
       on each SRAM input add near 10,000 cells after synthesis. At 256
       filter entries the block would place well above 50,000 cells.
     - medium
     - ``FILTER_ENTRIES`` is set from the synthesized count and the growth
       seen at placement, and checked again after the first clock tree and
       hold repair.
     - cell count per stage in ``runs/``
   * - R11
     - Invalidation 1 of page P hits and is sent to endpoint 3.
       Invalidation 2 of P then misses and leaves with mask 0. The root
       complex could report invalidation 2 complete before endpoint 3 has
       finished invalidation 1. The same holds after a back-invalidation
       and after the invalidate-all of a wake.
     - high
     - The block has no completion input. The interface specification
       gives the root complex a completion rule. It reports an invalidation
       complete only after all earlier egress messages, of any kind, have
       completed at their endpoints.
     - ``test=order`` (mask-zero message after a hit), protocol model
       completion rule (``make model``)
   * - R12
     - A fill is dropped just before filtering resumes, and its translation
       reaches the endpoint after the invalidate-all has left. The endpoint
       then holds a translation that the directory did not record.
     - high
     - Fills are recorded from the end of the wake clear. The invalidate-all
       is offered only ``WAKE_GUARD`` cycles (at least 16) later, and the
       interface specification's rule on translation replies bounds the
       reply to a dropped fill.
     - ``test=power``, protocol model (``make model``)
   * - R13
     - Under steady invalidation traffic each broadcast takes a tracker
       entry, and the tracker does not drain. The memory test cannot start,
       and a sleep request raised meanwhile is not answered.
     - high
     - The drain waits only for the bank queues, bank pipelines and
       lookups outstanding, and for the memory test also for empty victim
       queues. Broadcast entries still waiting for egress need not drain.
     - ``test=bist`` (started under continuous invalidation traffic)
   * - R14
     - A ``clk`` reset with ``pm_sleep_req`` high leaves the sequencer in
       ``OFF``. The invalidations accepted before the reset are dropped and
       no invalidate-all is sent, and their endpoints keep the
       translations.
     - high
     - One invalidate-all follows each ``clk`` reset. With ``pm_sleep_req``
       high it is sent from ``OFF`` and the block stays off.
     - ``test=reset_clk``
   * - R15
     - A reset of one side of the APB bridge leaves the other side in the
       middle of a handshake. The bridge can hang, repeat an access, or
       start one that no master made.
     - medium
     - An access during or cut by a ``clk`` reset ends with
       ``apb_pready`` and ``apb_pslverr``. The APB side reads the ``clk``
       side's reset only through a two-flop synchronizer, so no two of its
       flops can take the reset's asynchronous fall differently.
       ``apb_pslverr`` alone also shows a fall in the completing cycle, and
       read data follows the synchronized copy, so that no fall changes two
       APB outputs through logic. The acknowledge synchronizer on the APB side
       resets to busy, and the ``clk`` side returns to idle on an APB
       reset. The interface specification, section Resets, gives the
       outcomes.
     - ``test=reset_clk`` (accesses cut at every ``clk`` cycle of their
       last ``apb_pclk`` cycle), ``test=reset_apb``, ``make eco_apb_bench``
       (a split capture of the fall), ``make reset_capture`` (no flop takes
       a reset as data without being reset by it), ``make reset_outputs``
       (no reset reaches two outputs of one interface through logic)
   * - R16
     - The first hash took the bank term from 2-bit pieces of the same key
       bits whose 8-bit pieces give the set, so the bank term followed from
       the set. Traffic with a fixed ``page[1:0]`` (aligned groups, strides
       of 4 pages) reached only 64 of the 256 sets of each bank and evicted
       early.
     - medium
     - The bank term folds 3-bit pieces, which is independent of the set.
       Random and strided keys (strides of 4 to 256 pages) then reach all
       1,024 bank and set pairs.
     - ``test=peak`` and ``test=order`` (keys chosen by the specified
       hash), reference model
   * - R17
     - A back-invalidation that has left its victim queue but still waits
       in the egress buffer when the memory test starts is transferred
       after the test has cleared the filters. Its lower then meets a zero
       count, which wraps to 255 and leaves that entry broadcasting for
       good.
     - high
     - The memory test also waits for both filters to be empty, so every
       back-invalidation has been transferred before the engines start.
     - ``test=bist`` (test started with ``eg_ready`` held low and a
       back-invalidation waiting)

Broadcast override
------------------

The broadcast override of release 1.2 (Trondheim-DIA interface
specification, section Broadcast override) is a change order on release
1.1's routed database, and its plan got the same review. The bit was set and
cleared at every point of the power, memory test and reset sequences. No
lost sharer, reordering or second egress message was found, and the clock,
setup and hold budgets and the frozen table showed no fault. The fixes stand
in the Trondheim-DIA design plan, section Release 1.2 change order.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The locked testbench's ``registers`` run accesses 0x014 as an
       unmapped offset and expects ``apb_pslverr``. On the patched RTL the
       read and the write succeed, so the testbench, gate-level and mutant
       checks of the change fail, and the write of 0x55 leaves
       ``force_broadcast`` set for the rest of the run. No run can be added,
       since the testbench already has the twelve that sign-off allows.
     - high
     - The locked testbench runs only on release 1.1's RTL. Its patched
       copy keeps the unmapped check for 0x018 and the other offsets, checks
       ``CONFIG`` itself (reset value, read-back, bits 31:1 read 0, set then
       clear) and adds the cases with traffic to existing runs.
     - ``test=registers``, ``test=filter`` and ``test=order`` of the
       patched testbench, on the patched RTL and on the change order's
       netlist
   * - E2
     - Placed near its pins, the new flop sits by the APB command
       registers, which are behind an inferred clock gate (19 bits, enabled
       by ``take_request``). Its write enable is high only in the cycle
       after a command is taken, when that gate is off, so on that leaf
       ``CONFIG`` never changes. Stitched into the nearest chain, the
       58-flop ``apb_pclk`` chain, it mixes clocks and misses hold in shift
       by over 100 ps.
     - medium
     - The flop is clocked from an ungated leaf of the always-on ``clk``
       tree and stitched only into an always-on ``clk`` chain.
     - equivalence of the change order (the equiv and rtl checks of its
       sign-off configuration), ``scan_sim`` and the floorplan check on its
       netlist
   * - E3
     - The scan flop has only an inverted output, and each chain ends in an
       inverter or a buffer chosen by its parity. One more flop in a chain
       of 617 leaves that chain inverting end to end, while the chain
       tables still describe the old chain.
     - low
     - The chain's output inverter or buffer is swapped in place and listed
       among the frozen exceptions with its reason. The chain tables are
       written again before ``scan_sim``.
     - ``scan_sim`` on the change order's netlist, with its bad input
