Trondheim-DIA design plan
=========================

Trondheim-DIA is a directory-filtered ATS invalidation agent that sits beside
one PCIe root complex. It records which of up to 64 endpoints hold the
translation of each page and sends each IOMMU invalidation only to those
endpoints. The block ``dia`` is one flat ASAP7 block of about 50,000 placed
cells and 12 SRAM macros, timed at 900 MHz (1111 ps) at SS, 0.63 V and 100 C,
with hold also checked at FF. The four directory banks and their eight SRAMs
form a switched region on the rail ``VDD_DIR``, which the chip's power manager
turns off when no endpoint uses ATS. The rest of the block, including the four
victim-queue register files, is on the always-on rail ``VDD``. Both rails run
at one voltage and share ``VSS``.

The ports, message fields, ordering rules, power sequence and registers are
fixed in the Trondheim-DIA interface specification and are not repeated here.

The block is flat. The region is a fenced power domain of the flat layout
rather than a hardened partition. There is one level and one sign-off
configuration. If the region is hardened later, its level will be named
``dia_dir``.

Units and pipeline
------------------

The cell counts are first estimates for all instances of a module together.
They are replaced by the synthesized counts at the first synthesis.

.. list-table::
   :header-rows: 1
   :widths: 22 16 10 42 10

   * - instance
     - module
     - rail
     - function
     - cells
   * - ``u_ingress``
     - ``dia_ingress``
     - VDD
     - two-entry skid buffer on each port, range split four pages a cycle,
       bank and set hash, queue writes in acceptance order, tracker
       allocation, broadcast when not filtering
     - 2,000
   * - ``u_bank_fifo_0..3``
     - ``dia_bank_fifo``
     - VDD
     - 20-entry request queue with two writes a cycle (one invalidation page
       and one fill) and one issue in two cycles, bypass into the bank when
       empty, victim credit check
     - 11,000
   * - ``u_dir``
     - ``dia_dir``
     - VDD_DIR
     - the switched region, holding the four banks and their memory test
       engines
     -
   * - ``u_dir.u_bank_0..3``
     - ``dia_bank``
     - VDD_DIR
     - request register, SRAM read, tag compare, way select, sharer update
       and SRAM write, LRU in flops, result and victim registers, wake clear
     - 10,000
   * - ``u_clamp``
     - ``dia_clamp``
     - VDD
     - one AND2 or OR2 kit cell for each region output, enabled by the
       sequencer
     - 800
   * - ``u_victim_queue_0..1``
     - ``dia_victim_queue``
     - VDD
     - staging buffer, 128-entry queue in two 128x64 register files,
       back-invalidation issue, credits
     - 1,600
   * - ``u_count_filter_0..1``
     - ``dia_count_filter``
     - VDD
     - ``FILTER_ENTRIES`` counters of 8 bits with two raises, one lower and
       two probes a cycle
     - 17,000 at 256
   * - ``u_tracker``
     - ``dia_tracker``
     - VDD
     - 16-entry invalidation table, mask merge, broadcast decision, release
       in acceptance order
     - 4,000
   * - ``u_egress``
     - ``dia_egress``
     - VDD
     - round-robin of the tracker, the two victim queues and the
       invalidate-all into an output skid buffer
     - 1,000
   * - ``u_pwr_seq``
     - ``dia_pwr_seq``
     - VDD
     - sleep, memory-test and wake sequences, clamp enable, region clock
       enable and reset, invalidate-all request
     - 400
   * - ``u_apb``
     - ``dia_apb``
     - VDD
     - APB slave on ``apb_pclk``, bridge to ``clk``, registers and counters
     - 1,200
   * - ``u_dir.u_mbist_0..3``, ``u_victim_queue_0..1.u_mbist``
     - ``dia_mbist``
     - both
     - March C- engine, one for each macro pair
     - 1,800
   * - ``u_region_clock_gate``
     - ``dia_clock_gate``
     - VDD
     - clock gate of the region branch (``ICGx1_ASAP7_75t_R``)
     -
   * - ``u_rst_sync``
     - ``dia_reset_sync``
     - VDD
     - reset synchronizers
     -

The memories sit behind the wrappers ``dia_sram_256x128`` and
``dia_rf_128x64``, and the other crossings use the two-flop synchronizer
``dia_sync``. The bank, set and filter hashes are functions shared by the
units that need them.

A region output is registered in its bank, passes a clamp and is registered
again on the always-on side before any use. The filter probe of a lookup uses
an index that the bank FIFO carries on the always-on side. The key itself
does not cross the clamps with the result.

A bank reads its SRAMs in one cycle and writes them in the next. It therefore
takes one operation in two cycles and cannot read a set that is still being
written. An aligned group of four pages falls into four different banks, and
the split hands four pages a cycle to them. The table shows an uncontended
invalidation counted from its ingress transfer (cycle 0). The second group of
four pages reaches its banks in cycle 4, after they have written the results
of the first group.

.. list-table::
   :header-rows: 1

   * - cycle
     - pages 1 to 4
     - pages 5 to 8
   * - 0
     - ingress register
     -
   * - 1
     - hash, split, tracker allocation, bypass into the bank request register
     -
   * - 2
     - SRAM read of tag and sharer words
     - split, bank queue write
   * - 3
     - compare, way select, update, SRAM write, result register
     - bank request register
   * - 4
     - clamp, always-on result register, filter probe
     - SRAM read
   * - 5
     - tracker merge
     - compare, update, write
   * - 6
     - egress arbitration and output register
     - clamp, always-on result register, filter probe
   * - 7
     - ``eg_valid`` for ranges of one to four pages
     - tracker merge
   * - 8
     -
     - egress arbitration and output register
   * - 9
     -
     - ``eg_valid`` for ranges of eight pages

Sizes and margins
-----------------

Bank path
~~~~~~~~~

The bank's single-cycle path starts at the SRAM clock and reads the tag and
sharer words. It then compares the two 57-bit tags (valid bit, page and
PASID), selects the way, updates the sharer mask and passes the write-data
mux into the SRAM setup. The SRAM Liberty files are typical-only. Their
timing is derated by 10%, and the budget below is an estimate.

.. list-table::
   :header-rows: 1

   * - item
     - ps
   * - clock period
     - 1111
   * - setup uncertainty
     - 33
   * - SRAM clock to output, 218 ps in the view plus 10%
     - 240
   * - SRAM setup, 50 ps in the view plus 10%
     - 55
   * - left for compare, select, update, write mux and wire
     - 783

Sign-off times with 5% OCV. Derating the launch path by 5% leaves
(1111 - 33 - 55) / 1.05 - 240, about 735 ps, for logic and wire at the slow
corner before derate. Skew between the SRAM clock pins and the bank flops is
not budgeted and has to come out of this margin.

Bank queue and tracker depth
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sustained workload is one fill every cycle and one single-page
invalidation every other cycle on uniformly hashed keys. That is 1.5
operations a cycle. At two fills per invalidation it is one fill a cycle,
which is the ceiling of the fill port. The port has no spare, and a cycle with
``fill_ready`` low is lost for good. Four banks at one operation in two cycles
give two operations a cycle. The banks thus run at 75% load, and their queues
must absorb the bursts of a random bank choice.

A first queue model (fills every cycle, invalidations every other cycle,
uniform banks, one issue per bank in two cycles) gave the fill-port stalls
below. Each bank queue is 20 entries deep. A two-entry skid buffer on
each port lets the port wait for one bank without lowering its ready.

.. list-table::
   :header-rows: 1

   * - bank queue depth
     - first queue model
     - reference model
   * - 8
     - 139 stalls in 200,000 cycles
     - 1,316 stalls in 998,000 cycles
   * - 12
     - 4 stalls in 200,000 cycles
     - 64 stalls in 998,000 cycles
   * - 16
     - a few stalls per million cycles
     - 4 stalls in 998,000 cycles
   * - 20
     - no stall in 4,000,000 cycles
     - no stall in 3,998,000 cycles

The reference model repeats this sizing with the RTL's timing, including the
bypass, the skid buffers and a fill that waits behind a range split, and
with the RTL's 24 tracker entries. Its column comes from
``make -C model reference`` with the default seed 1, on the RTL and model of
release 1.0 (0fa4f19). The target runs depths 8, 12 and 16 for 1,000,000
cycles each and the built depth of 20 for 4,000,000, and counts stalls after
2,000 cycles of warm-up.

The tracker holds each accepted invalidation from allocation until egress
takes its message, and releases entries in acceptance order. At one
invalidation every other cycle the mean occupancy is half the mean residence
time in cycles. An idle single-page invalidation stays about 7 cycles. At 75%
load a simple queueing estimate adds a mean wait of about 3 cycles in the bank
queue, which puts the mean occupancy near 5 entries. Sixteen entries still
cover a head invalidation that waits about 25 cycles behind some 12 requests
in its bank queue. In the queue model a 12-entry queue filled only 4 times
in 200,000 cycles. A full tracker holds back ``inv_ready``. The reference
model reports the tracker occupancy with ``eg_ready`` always high and under
random backpressure, and that result decides whether 16 entries are enough.

Victim queues and counting filter
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each victim queue holds 128 victims, as the Trondheim-DIA statement of work
fixes in its section Function, in a pair of 128x64 register files. A victim
(page, PASID and mask, 120 bits) spans one word of each.

In the peak workload each fill evicts. Victims then arrive at one a cycle,
half of them at each queue. Egress sends one message a cycle, which the
back-invalidations alone then fill, and any invalidation traffic makes the
queues grow. A queue absorbs 256 cycles of stopped egress at that rate. After
that, the victim credits hold fills in the bank queues and then at
``fill_ready``, and no victim is dropped.

A filter count cannot exceed the victims of its queue that are in flight.
That is at most 128 queued victims plus the few in the staging buffer, the
victim registers and the egress output buffer, about 130 in all. Counters of
8 bits are therefore enough, and an assertion checks that none overflows.

``FILTER_ENTRIES`` (built 128, accepted 128 to 512) sets the filters' area
and nothing else. Fewer entries alias more keys onto one counter, which only
turns more lookups into broadcasts while victims are queued. Throughput does
not depend on it. At 256 entries the two filters are the largest always-on
unit, about 17,000 cells or 33 cells per counter.

Cell count and growth
~~~~~~~~~~~~~~~~~~~~~

The first estimate totals about 51,000 cells before scan, clock tree and
repair. Growth after synthesis is large in this block:

- About 14,000 flops become scan flops. This adds area but few cells.
- Hold repair at the fast corner takes about one buffer for four flops, some
  3,500 cells.
- About 1,400 SRAM inputs are driven by logic (the register files' write
  masks are tied), and each needs about 50 ps of hold.
- The clock tree and the scan-enable tree add their buffers.

Growth is expected to come near 10,000 cells. At 256 filter entries the
block would then place near 61,000 cells against the planned 50,000.
Removing 32 entries saves about 2,100 cells over both filters.
``FILTER_ENTRIES`` is set from the synthesized count and the growth seen at
the first placement, to bring the placed count nearest to 50,000, and is
checked again after the first clock tree and hold repair. The expected
setting is 128 to 160 entries.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - ``FILTER_ENTRIES`` built
     - 128
   * - synthesized cells at 256 entries
     - 78,141 (17,162 flops)
   * - synthesized cells at 128 entries
     - 67,870 (14,832 flops)
   * - synthesized cells at 128 entries, 24 tracker entries and the LRU
       bits in flops (final RTL)
     - 75,435 (16,810 flops)
   * - placed cells after clock tree, repair and routing (release 1.0)
     - 85,597 logic cells, with 10,095 taps besides
   * - synthesized cells with clock gating (release 1.1)
     - 62,376 (16,810 flops, 333 inferred clock gates)
   * - placed cells after clock tree, repair and routing (release 1.1)
     - 75,386 logic cells, with 10,005 taps besides

The first synthesis (SS, 1111 ps) came out well above the estimate. The bank
queues are 23,900 cells against 11,000 (20 entries of 63 bits each, 5,040
flops in all), the tracker 10,000 against 4,000 (the 64-bit mask merge of
four results a cycle) and the region 13,500 against 10,000. Even the
smallest accepted filter leaves the block near 68,000 cells before scan,
tree and hold repair. The block is therefore built with 128 entries, and
the planned size is corrected to near 75,000 placed cells, not 50,000.
Each filter costs about 46 cells an entry, so 128 more entries would add
about 11,800 cells and buy nothing but fewer broadcasts while victims are
queued.

Release 1.0 clocked every flop but the region's from one free clock, so
each enable became a hold multiplexer on every bit it held: 11,844 flops
behind 1,201 enables, and 6,015 of them in the bank queues alone
(runs/power_baseline.rst). Release 1.1 turns the enables of four bits or
more into clock gates in synthesis. The bank queues fall from 25,349 to
17,826 synthesized cells, the block from 75,447 to 62,376, and the placed
count from 85,597 to 75,386 logic cells. The RTL is the same.

Die and utilization
~~~~~~~~~~~~~~~~~~~

The outline is a 3:2 rectangle (width to height) at 54% utilization,
counting cells, taps and macros over the core. The first estimate is
8,000 um2 of cells (about 0.16 um2 a cell) and 13,300 um2 of macros. The
macro outlines come to 12,360 um2 (8 x 16.72 x 84.0 plus 4 x 8.36 x 33.6),
and the rest of that figure is an allowance for halos. The core is then
21,300 / 0.54, about 39,500 um2, or near 243 x 162 um. The floorplan script
computes the core from the synthesized cell area and the macro outlines, so
these figures move with the first synthesis.

Release 1.1 keeps the rule on its gated netlist: 11,039 um2 of cells at
their scan size and 12,359 um2 of macros give a core of 257.96 x 170.37 um
and a die of 262.28 x 174.69 um (45,817 um2, 1.501:1), against 267.73 x
178.74 um (47,854 um2) for release 1.0.

The region holds four bank pairs side by side. A pair is two 16.72 um SRAMs
around a 12 um channel, 45.4 um wide. Four pairs take 182 um, and the region
is about 190 x 90 um with its margins. The four channels give about
4,000 um2 for the bank logic and its test engines, which come to about
1,800 um2 of cells at the first estimate.

Floorplan
---------

::

    north   +-----------------------------------------------------------------+
            |    +-------------------------------------------------------+    |
            |    | T0 |ch0| S0 | T1 |ch1| S1 | T2 |ch2| S2 | T3 |ch3| S3 |    |
            | I  |    |   |    |    |   |    |    |   |    |    |   |    |    |
    fill_*  | N  |   switched region VDD_DIR, about 190 x 90 um          | E  |  eg_*
    inv_*   | G  |   Tn tag SRAM (MY, pins east)                         | G  |
            | R  |   Sn sharer SRAM (R0, pins west)                      | R  |
            | E  +-------------------------------------------------------+ E  |
            | S    clamps and result registers along the region edge       S  |
            | S    bank FIFO 0 | FIFO 1 | FIFO 2 | FIFO 3   filters  VQ0 VQ1 S  |
            |      ingress, hash            tracker, egress arbiter           |
            +--------------- APB, sequencer, clk, scan (south) ---------------+

- The region spans the north side. In each bank pair the tag SRAM is placed
  MY with its pins east and the sharer SRAM R0 with its pins west, both
  facing the logic channel between them. Signals cross over the macros on M5
  to M7.
- The fence is an exclusive region. All cells of ``u_dir`` are placed in it,
  including region clock buffers and repair buffers added later, and no
  always-on cell is.
- Each bank FIFO is placed directly below its bank, and its requests enter
  the channel from the south.
- Each bank has about 195 outputs (a lookup result of 69 bits, a victim of
  121 bits and a few status bits), about 800 in all. They leave at the
  region's south edge, where the clamps and the always-on result registers
  are placed, and run east to the filters, victim queues, tracker and egress.
- The four register files sit on the always-on side near the east edge,
  beside egress.
- Macros are placed by script from their instance names, with halos and
  legal orientations on the manufacturing grid and the placement sites. The
  FIFO and clamp positions are placement guides, not fences.
- Pins are placed by script by interface, on the edges below.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - edge
     - budget
   * - fill
     - ``fill_valid``, ``fill_ready``, ``fill_data``
     - west
     - 445 ps in and out
   * - invalidation
     - ``inv_valid``, ``inv_ready``, ``inv_data``
     - west
     - 445 ps in and out
   * - egress
     - ``eg_valid``, ``eg_ready``, ``eg_data``
     - east
     - 555 ps in and out
   * - APB
     - ``apb_*``
     - south
     - 4.5 ns in and out
   * - power
     - ``pm_sleep_req``, ``pm_sleep_ack``
     - south
     - none, asynchronous
   * - clock and reset
     - ``clk``, ``rst_n``
     - south, ``clk`` at the middle
     - none
   * - test
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - south
     - shift mode only

Budgets count from the mean clock arrival at the port registers. The inputs
are driven by ``BUFx4_ASAP7_75t_R`` and the outputs loaded with 4 fF.

.. list-table::
   :header-rows: 1

   * - instances
     - macro
     - count
     - rail
     - size (um)
     - contents
   * - ``u_dir.u_bank_B.u_tag_sram.u_macro``
     - ``fakeram_256x128``
     - 4
     - VDD_DIR
     - 16.72 x 84.0
     - 2 ways of valid bit, 36-bit page and 20-bit PASID
   * - ``u_dir.u_bank_B.u_sharer_sram.u_macro``
     - ``fakeram_256x128``
     - 4
     - VDD_DIR
     - 16.72 x 84.0
     - 2 ways of 64-bit sharer mask
   * - ``u_victim_queue_Q.u_rf_low.u_macro``, ``u_rf_high.u_macro``
     - ``fakeregfile_128x64``
     - 4
     - VDD
     - 8.36 x 33.6
     - 128 victims, mask in the low word, page and PASID in the high word

All macros have their pins on the left edge on M4 and obstruct M1 to M4. The
register files have separate ``wclk`` and ``rclk``, both driven from ``clk``.
The simulation model of the register file in the kit lacks the pins of its
LEF. The project therefore carries simulation models of both macros.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - clock
     - functional period
     - shift period
     - drives
   * - ``clk``
     - 1.111 ns
     - 10 ns
     - datapath, sequencer, memory test, clk side of the APB bridge
   * - ``apb_pclk``
     - 10 ns
     - 10 ns
     - APB side of ``u_apb`` only, asynchronous to ``clk``

Uncertainty is 33 ps for setup and 8 ps for hold on both clocks in all modes.

- One tree carries ``clk`` from the middle of the south edge. The region's
  branch starts at ``u_region_clock_gate.u_icg`` on the always-on side of the
  fence, and all buffers below the gate are placed in the region. The
  sequencer enables the gate and ``test_mode`` forces it on.
- Insertion delay is at most 350 ps and skew within 80 ps, over the flops and
  the clock pins of all 12 macros. The SRAM clock pins are balanced with the
  flops rather than given a separate tree. They are hung on the flop tree
  after clock tree synthesis, because the stock macro tree clocks them early.
- Clock wires run on M5 to M7, with LVT or SLVT buffers. SLVT cells must
  stay at most 28% of all cells.
- Synthesis infers clock gates (``ICGx4_ASAP7_75t_R``) for every enable
  that holds at least 4 bits, with at most 32 bits behind one gate: 333
  gates for 9,437 bits, 56 of the gates and 1,360 of the bits in the region.
  A gate costs about three hold multiplexers of area, so smaller sets keep
  their multiplexers. A bank queue entry of 63 bits takes two gates. The
  gate drives the root buffer of its branch, which the x1 gate took 57 ps
  to do at the slow corner, so the x4 gate is used. The synchronizers and the power sequencer get no
  gate. A synchronizer must see every edge, and the sequencer drives the
  clamps and the region's clock enable and reset through every power state.
  The filter counters and the tracker's mask merge hold no enable, so they
  stay on the free clock.
- A gate in the region sits behind the region's own gate, inside the fence
  and on ``VDD_DIR``. An always-on gate sits outside it, on ``VDD``, and its
  enable never comes from a region output but through a clamp. The floorplan
  check's ``clock_gates`` item holds the layout to this.
- The tree is built through the gates. The flops behind one gate lie spread
  over their unit, so the tree's clusters may span 100 um, which gives each
  gate one or two leaves instead of a branch three buffers deep. That took
  the insertion at the slow corner from 378 to 327 ps.
- The constraints bound the clock crossings from clock to clock in the
  functional modes. Crossing ends at every ``clk`` register would put every
  path within ``clk`` under an exception, and synthesis gates no enable on
  such a path.
- The crossings are the APB bridge (a four-phase handshake with two-flop
  synchronizers each way), the two-flop synchronizer of ``pm_sleep_req`` and
  the reset synchronizers. The constraints give each crossing a bounded
  maximum delay and use no clock groups.

Resets
------

- ``rst_n`` is asserted asynchronously and released on ``clk`` through a
  two-flop synchronizer. ``apb_presetn`` is released on ``apb_pclk`` through
  a second synchronizer. The bridge also sees each reset synchronized into
  the other clock, for the rules in the Trondheim-DIA interface
  specification, section Resets.
- ASAP7 scan flops have no asynchronous reset. All other flops therefore use
  the synchronized reset as a synchronous reset. The flops of the
  synchronizers have an asynchronous clear and no scan twin. In
  ``test_mode`` the synchronizers pass the reset input straight through.
- ``fill_ready``, ``inv_ready`` and ``eg_valid`` are ANDed with the
  synchronized ``rst_n``, which asserts asynchronously. They fall as soon as
  the reset is asserted, and no port takes a transfer that the same edge
  clears.
- Because a synchronized reset asserts without a clock edge, a flop takes it
  as data only if the same reset also resets that flop; otherwise two flops
  can catch the fall at different edges. The APB side therefore reads the
  ``clk`` side's reset through a further two-flop synchronizer, and
  ``apb_pslverr`` takes the unsynchronized view as well, so that a fall in
  the completing cycle still ends the access with an error. ``make
  reset_capture`` checks the rule on the synthesized netlist.
- A reset reaches at most one output of each interface through logic,
  because outputs that one asynchronous fall changes through paths of their
  own settle at different moments and can be sampled half changed. Of the
  APB outputs, ``apb_pslverr`` alone shows ``rst_n`` and ``apb_pready``
  alone shows ``apb_presetn``. ``apb_prdata`` follows the synchronized copy
  of the ``clk`` side's reset, so it changes only at ``apb_pclk`` edges.
  ``make reset_outputs`` checks the rule on the synthesized netlist, and
  ``make reset_outputs_routed`` on the routed one.
- The region has a separate synchronous reset from the sequencer. It is
  asserted while the region clock is stopped and for at least two region
  clock cycles after the clock starts.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - constraints
     - case analysis
   * - ``func_on`` (main)
     - ``constraints/dia_func_on.sdc``
     - ``scan_en`` 0, ``test_mode`` 0, clamps open
   * - ``func_off``
     - ``constraints/dia_func_off.sdc``
     - ``scan_en`` 0, ``test_mode`` 0, ``u_pwr_seq.clamp_open_q`` 0 (clamps
       closed)
   * - ``shift``
     - ``constraints/dia_shift.sdc``
     - ``scan_en`` 1, ``test_mode`` 1, both clocks at 10 ns

In ``func_off`` the closed clamps cut the paths out of the unpowered region,
and the always-on side is timed with the clamp outputs at their closed
values. In ``shift`` the forced clamps
and clock gate let a region chain's output leave the region whatever the
sequencer flops hold.

Power
-----

The UPF describes the two domains, with the clamps as the region's
isolation. The clamps are kit cells on ``VDD`` instantiated in the RTL
(``u_clamp.g_bit[*].u_and``, or ``u_or`` where the safe closed value is 1).
The sequencer closes them before ``pm_sleep_ack`` rises.

On an idle block a wake takes a few cycles of region reset, 256 cycles of
clear (one set a cycle in all four banks at once), ``WAKE_GUARD`` cycles
(16 after reset) and the transfer of the invalidate-all. That is about 280
cycles, or 0.31 us.

Power intent in the layout
~~~~~~~~~~~~~~~~~~~~~~~~~~

The floorplan stage reads ``upf/dia.upf`` after the fence, the grid and the
supply connections are made, and stops unless the layout matches it:

- ``PD_DIR`` contains exactly the fenced instances (the cells of the region
  group and the eight SRAMs), and they are on its primary supply,
  ``VDD_DIR`` and ``VSS``.
- Every other netlist instance is in ``PD_AON`` on ``VDD`` and ``VSS``.
- Every net that leaves ``PD_DIR`` reaches only cells of its output
  isolation strategy. These clamps are outside the fence and on the
  strategy's supply ``VDD``, and the control register that the strategy
  names exists.

Read any earlier, the power intent would add supply pins and a second
region. The database carries it through every later stage, so that
``write_upf`` on the final database writes it for the hand-off. Taps and
fill are not in the netlist and are left to the gate's supply check. The
check does not follow the clamp enable through its OR with ``test_mode``.
The netlist simulation of the power sequence shows the closed clamps
holding every region output.

The router reads every command of the file without a warning, but acts on
few of them:

.. list-table::
   :header-rows: 1

   * - UPF command
     - in the router
     - what stands in
   * - ``create_power_domain PD_DIR -elements {u_dir}``
     - the element names an RTL instance, which the flat netlist no longer
       has
     - the fence, drawn from the ``u_dir.*`` cell names and checked against
       the element
   * - ``create_supply_port``, ``create_supply_net``, ``create_supply_set``
     - recorded and written back
     - the grid script's supply nets and ``connect_region_supply``
   * - ``add_power_state``
     - recorded and written back, used by no step
     - the case analysis of ``func_off`` and sign-off's checks
   * - ``set_isolation ... -location parent``
     - recorded, no cell is inserted
     - the RTL clamps, kept by ``set_dont_touch`` and placed by the clamp
       guide below the fence
   * - ``use_interface_cell``
     - recorded as the strategy's cell, its name is not used
     - the RTL clamps, all ``AND2x2_ASAP7_75t_R``
   * - ``set_level_shifter -no_shift``
     - recorded, no shifter is inserted
     - none needed, both rails run at one voltage
   * - ``upf_version``
     - no effect
     - none needed

Grid and bumps
~~~~~~~~~~~~~~

- M1 rails, straps on M2, M5 and M6 at low density, M7 for the via stacks,
  and wide straps on M8 and M9. Signals use M1 to M7, and M8 and M9 carry
  supply only.
- The region has ``VDD_DIR`` straps on all layers. ``VDD`` straps stop at
  the fence, and ``VSS`` is one mesh over the whole block.
- Bumps lie on a 50 um array, and the sites alternate between ``VSS`` and a
  power rail in a checkerboard. Power sites over the region are ``VDD_DIR``
  and the rest ``VDD``. The array's offset is chosen so that no cell lies
  far from a pad of its own supply (the shortest such worst distance, 76 um
  on the final floorplan), then for the most region pads. An offset chosen
  for the region's pads alone left the always-on columns east and west of
  the fence without a ``VDD`` pad north of the fence's lower edge, and the
  drop there reached 2.45% (``VDD``) and 2.62% (``VSS``) at sign-off. Each
  bump is modelled as the feed points where the M9 straps of its rail pass
  under a 20 um pad.

A 190 x 90 um region holds at most eight sites and gets about four
``VDD_DIR`` pads. The region draws about 37 mW (32 mW of SRAMs and about
5 mW of bank logic), near 9 mW a pad. The always-on side has a handful of
``VDD`` pads at a similar load. The drop is therefore tight, and M8 and M9
are covered with alternating power and ``VSS`` straps over most of their
area. The drop is checked on the grid of the floorplan before placement,
with the power of each macro at its footprint.

Drop limit and macro power
~~~~~~~~~~~~~~~~~~~~~~~~~~

The specified limit is 3% static drop per rail at 1.25 times the peak
workload's power. Static drop is linear in current. The limit is therefore
3 / 1.25 = 2.4% at the power of the peak workload, and sign-off applies it
in that form. The peak workload is the testbench run ``test=peak``, a fill
storm into full sets with all four banks evicting.

SRAM power is specified as 4.0 mW for each ``fakeram_256x128`` and 2.5 mW for
each ``fakeregfile_128x64``, and sign-off adds it to each instance. The
macros together draw 8 x 4.0 + 4 x 2.5 = 42 mW. The Liberty files of the kit
also charge 1.345 pJ on each clock edge, which is
1.345 pJ x 2 x 900 MHz = 2.4 mW for each clock pin. Left in, it would raise
a ``fakeram_256x128`` to about 6.4 mW and a ``fakeregfile_128x64``, with its
two clocks, to about 7.3 mW.
Sign-off therefore reads run-time copies of both Liberty files with their
internal power tables zeroed. The macros then count the specified power.

The first estimate is about 70 mW at TT for the block, 42 mW of macros and
about 28 mW of logic, over 0.039 mm2 of core. It is an estimate until the
power run on the final netlist.

Test
----

- Full scan. Plain flops are swapped for ``SDFH`` scan flops after the
  floorplan. ``SDFH`` has only an inverted output, and the chains invert at
  each stage.
- The 16,802 scan flops of the 128-entry filter build (first estimate
  14,000) are stitched by location after global placement into 28 chains of
  at most 700 flops. The always-on ``clk`` flops take 23 chains and the
  ``apb_pclk`` flops one. The region's 2,536 flops take four chains of
  about 634, the fewest that hold them (release 1.0 built six). No chain
  mixes region flops with always-on flops or ``clk`` flops with ``apb_pclk``
  flops. The reset synchronizer flops stay out of the chains.
- ``scan_en`` gets a buffer tree. It also drives the test enable of every
  inferred clock gate, so that shift clocks every flop whatever the
  functional enables hold. In capture (``scan_en`` low, ``test_mode``
  high) the gates follow their functional enables, so the enable logic is
  tested like other logic. ``test_mode`` would hold every gate open in
  capture too and leave the enables untested. The region's own gate stays
  on ``test_mode``, which also opens the clamps.
- A March C- engine tests each macro pair, started and read through APB
  (Trondheim-DIA interface specification, section Memory test). March C- makes
  10 accesses a word, which is 2,560 cycles for a bank pair and 1,280 for a
  register-file pair. The six engines run at once, and the test takes about
  3 us before the wake sequence. Their results pass the clamps like the other
  region outputs and are kept in always-on flops.
- The self-checking testbench follows the interface specification. The
  Trondheim-DIA design review names the runs that cover each review finding.
- The run ``test=sustained`` offers the sustained workload above. It counts
  the requests accepted at both ports over 20,000 cycles after 2,000 cycles of
  warm-up and prints ``FIGURE ops_per_kcycle N`` (goal at least 1500) with the
  number of cycles in which ``fill_ready`` was low. It then drains and checks
  that each accepted request completed. Only this run prints the figure.
- The run ``test=peak`` is the power workload.

Models
------

The message protocol and one bank pipeline were checked in Murphi before
the RTL was final, and the queue sizing was repeated in a cycle model of the
RTL's timing (``make model``). The weakened variants run with
``make -C model counterexample`` and ``make -C model hazards`` and must fail.

- The protocol model has two endpoints, two keys that share one set and one
  filter entry, one way (a second run has two), a bank queue, tracker and
  victim queue of two each, and a root complex that delivers the block's
  messages in order, which models the completion rule. It checks that no
  invalidation completes while an endpoint still holds or awaits the
  translation it names, that each filter count equals the queued victims of
  its entry, that no message arrives unexpected, and that every state can
  drain to idle. The run with power events has one endpoint, since two ran
  past five minutes.
- The pipeline model runs one bank cycle by cycle: the queue (three
  entries), two writes a cycle in acceptance order, the bypass, an issue
  every second cycle, the SRAM read and write, clamp, always-on register,
  probe, victim write with its raise, credits and a two-entry egress buffer
  under random ``eg_ready``. It leaves out the second bank of a filter, the
  tracker, the register files' read latency and the second way.

Findings:

- The broadcast on a nonzero filter count is what closes the eviction race.
  Without it, an invalidation that misses completes with mask 0 while the
  victim's back-invalidation is still queued.
- The probe sees the raise of an evicting fill with no cycle to spare: a
  fill issued in cycle t raises in t+4, and a lookup issued in t+2 probes in
  t+5. A raise one cycle later, an issue every cycle, or a lower when the
  victim enters the egress buffer each fails the model.
- A reply that an egress message overtakes is safe only if the endpoint
  discards a completion for a request that was outstanding when an
  invalidation naming it arrived. That is the ATS rule, and the interface
  specification now states it. With it, the wake guard is no longer needed
  for safety and stays as a margin.
- With in-order release, the 16-entry tracker of the first plan stalled the
  fill port 41 times in four million cycles at queue depth 20, because an
  invalidation waiting in a deep bank queue holds every younger entry. With
  24 entries the model of that time used at most 19 entries (eg_ready
  always high) and stalled none, so the tracker has 24 entries.

.. list-table:: fill-port stalls per million cycles, sustained workload
   :header-rows: 1

   * - queue depth
     - 16 tracker entries
     - 24 tracker entries
   * - 8
     - 1,319
     - 1,185
   * - 12
     - 64
     - 47
   * - 16
     - 21
     - 0
   * - 20
     - 10 (41 in 4 M cycles)
     - 0 in 4 M cycles

The 24-entry column came from an earlier version of the reference model.
The model of release 1.0 (``make -C model reference``, seed 1) gives 1,318.6,
64.1, 4.0 and 0 stalls per million at depths 8, 12, 16 and 20 with 24
entries, and at most 20 of the 24 entries in use with ``eg_ready`` always
high. The choice of depth 20 and 24 entries stands, since neither version
stalls at the built depth.

Each counterexample is a case of the testbench's ``order``, ``filter`` and
``backpressure`` runs: an invalidation of an evicted key while its
back-invalidation is held (broadcast), the same on the very next ingress
cycle after the evicting fill, a fill and an invalidation of one key on
consecutive cycles, a lookup while the back-invalidation waits in the egress
buffer, and a fill behind a range.

RTL freeze
----------

The RTL is frozen at commit 6c772a2. The layout and the whole sign-off run
that passed (SIGNOFF PASS, 28 checks) were built from it, with coverage of
98.8% of lines and 99.2% of branches and 90% of mutants caught; CI runs the
coverage check from this point on. The last changes before the freeze were
the 24-entry tracker and the LRU bits in flops, from the bank queue and
tracker sizing, and the reset synchronizer's bypass as one kit cell, after
the crossings check found the raw resets reaching every flop in the
functional modes through a term that synthesis had added. A change after
the freeze is an ECO on the frozen design.

Release 1.2 change order
------------------------

Release 1.2 adds ``CONFIG.force_broadcast`` (Trondheim-DIA interface
specification, section Broadcast override) as a change order on release
1.1's routed database. ``dia_apb`` gets the register at 0x014 with its
decode, read-back and output, written in the cycle in which the APB command
is pending, like ``WAKE_GUARD``. ``dia`` gives the ingress
``filtering && !force_broadcast`` in place of ``filtering``. That is one flop
and a few tens of gates.

Frozen design
~~~~~~~~~~~~~

- Release 1.1's RTL, testbench, constraints and layout scripts stay byte for
  byte, so release 1.1 still builds and signs off from them.
- The routed database keeps its ports, pins, pin order, outline, placement
  and clock tree. Each exception is listed in the frozen table with its
  reason.
- The change is a set of patches in ``eco/`` (RTL, testbench, reference
  model and Murphi models). ``make eco_sources`` copies ``rtl/``, ``tb/``
  and ``model/`` to ``build/eco/`` and applies every patch there. The locked
  testbench runs only on release 1.1's RTL (Trondheim-DIA design review,
  E1).

Layout stage
~~~~~~~~~~~~

The stage starts from release 1.1's final routed database:

1. The patched RTL is synthesized with release 1.1's settings.
2. The registers whose next state changed are found by comparing the two
   synthesized netlists. Their fan-in cones are copied into the database in
   place of the old ones, and gates left without a load are swept.
3. New cells are placed near their pins, with every other cell fixed.
4. The new flop is clocked from an ungated leaf of the always-on ``clk``
   tree and stitched into an always-on ``clk`` chain. That chain's end
   inverter or buffer is swapped for the new parity, and the chain tables
   are written again (design review, E2 and E3).
5. The touched nets are routed again, global and then detailed.
6. Hold and setup are repaired on new cells only.
7. The deck patches, supply via trims, fill and GDS stages run again.

The new sink must not widen the clock skew, which is 76.5 ps of 80 at SS in
release 1.1.

Sign-off configuration
~~~~~~~~~~~~~~~~~~~~~~

``signoff/dia_eco.toml`` signs off the change order with the same limits as
the block (``signoff/dia_eco.limits.toml``). Its ``[frozen]`` table starts
from release 1.1's final routed DEF and holds the kept items and exceptions
above. Its own goals are:

- at most 150 cells added,
- no start cell moved,
- no cell removed other than the swept gates.

Ingress timing
~~~~~~~~~~~~~~

The lookup bit of each invalidation is the size compare ANDed with
``filtering`` on the way from the ``inv_data`` ports into the skid buffer.
The override joins ``filtering`` between flops, so the port's path gains at
most one gate input, and none if synthesis keeps that AND apart. These
ports are release 1.1's worst setup class (70.7 ps at SS in the project's
own timing, +80.5 ps at sign-off), but their worst paths run through the
hash, which the change does not touch. The plan allowed the extra input
10 ps, which would leave at least 60 ps in the project's own timing. On
the change order's final layout (record "Change order of release 1.2",
section Timing by class) the worst path into the lookup bit has 362.5 ps
(364.0 ps in release 1.1), and the ingress class keeps its worst path
with 72.6 ps (70.7 ps).

Models
~~~~~~

The patched protocol and pipeline models add the override. ``CONFIG`` is
read only where a request is accepted, and a write can fall between any two
acceptances, so the bit is a free choice of each fill and invalidation
rather than a variable. That covers a bit set and cleared at any step, with
ranges in flight and victims queued, without doubling the states. A first
version kept the bit in a variable flipped by its own rule. It found no
error either, but its power run took 25.2 million states and 528 s.

- Every property of release 1.1 still holds, no lost sharer among them.
- The watched invalidation, when accepted under the override, must never be
  looked up and must leave with mask all ones. Only the watched one carries
  the flag, because a flag in every tracker entry took the power run to
  12.3 million states and about 260 s.
- In the pipeline model an invalidation under the override is never
  written to the bank, so the reference set keeps the sharers that it did
  not clear, and every later lookup is compared with them. Such a cycle is
  the same as one without an invalidation, and the run reaches no new
  state.
- Fills must still be recorded under the override. With fills dropped
  (``make -C build/eco/model override_hazards``) the protocol model loses a
  sharer: a fill of K by endpoint E under the override, the override
  cleared, then a single-page invalidation of K misses and leaves with
  mask 0 while E holds or awaits the translation. It becomes a case of the
  patched testbench's ``filter`` run.
- Without the endpoint's discard rule, the shortest lost sharer now runs
  through a forced broadcast that overtakes the reply of a fill. It is the
  hazard of release 1.1 by another route, and the same rule covers it.

.. list-table:: model runs at 2 threads (time varies with machine load)
   :header-rows: 1

   * - run
     - release 1.1
     - release 1.2
   * - protocol, traffic
     - 2,034,648 states, 45 s
     - 2,482,552 states, 77 s
   * - protocol, two ways
     - 1,100,059 states, 18 s
     - 1,821,686 states, 45 s
   * - protocol, power events
     - 8,076,653 states, 153 s
     - 9,134,468 states, 210 s
   * - pipeline
     - 86,739 states, 31 s
     - 86,739 states, 64 s

``make model`` runs the patched models after release 1.1's, on the copies
in ``build/eco/model``. No run was cut down. The power run of release 1.2
is the longest, at about three and a half minutes.

Sign-off names
--------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - level
     - ``dia`` (``signoff/dia.toml``, limits in ``signoff/dia.limits.toml``)
   * - change order of release 1.2
     - ``signoff/dia_eco.toml``, limits in ``signoff/dia_eco.limits.toml``
   * - modes
     - ``func_on``, ``func_off``, ``shift``
   * - clocks
     - ``clk``, ``apb_pclk``
   * - supplies
     - ``VDD``, ``VDD_DIR``, ``VSS``
   * - sizing parameter
     - ``FILTER_ENTRIES``
   * - throughput figure
     - ``bench_ops_per_kcycle``, at least 1500, printed by
       ``test=sustained``
   * - power workload
     - ``test=peak``
