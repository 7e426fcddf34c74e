Trondheim-DIA integration notes
===============================

``dia`` is one flat ASAP7 block of 262.278 x 174.690 um, closed at 900 MHz
(1,111 ps) at SS and checked for hold at FF. It takes translation fills and
IOMMU invalidations on its west edge and sends its egress messages to the
PCIe root complex from its east edge. The four directory banks and their
eight SRAMs form a switched region on ``VDD_DIR`` along the north side,
fenced from 12.960 to 249.318 um in x and 78.705 to 172.530 um in y. The
rest of the block, the four victim-queue register files included, is on the
always-on ``VDD``. Both rails share ``VSS``.

The delivered layout carries two change orders of the APB bridge on
release 1.2's routed layout. The first makes the bridge read the ``clk``
side's reset through a synchronizer and end an access that ``rst_n`` cuts
with an error. The second lets each reset reach the APB master through
one output only (interface specification, section Resets). Release 1.2 is
itself a change order on release 1.1's routed layout, which added the
``CONFIG`` register (section Broadcast override). All keep the ports,
pins, outline, bumps, placement and clock tree. The delivered layout is
built in build/eco_outputs/pnr, and the hand-off views in handoff/ are
written from it. The sections Changes since release 1.2 and Changes since
release 1.1 list what changed for the chip.
The other sections describe the routed layout of release 1.1 in build/pnr,
whose DEF has the SHA-256
45dff58d7be94220aff3baa10b35aac4b321c3b39a4cacd20cf2d835deb922f7. A clean
build of commit 39dceef (tag v1.1) gives this DEF. Release 1.1 keeps the
RTL of release 1.0 and turns the register enables into clock gates in
synthesis, which takes back power and area. Each figure names the run that
gave it, and the runs are listed at the end.

Changes since release 1.2
-------------------------

The changes touch the APB bridge alone. For the chip:

- APB behaviour. An access that ``rst_n`` interrupts ends with
  ``apb_pslverr``. Its read data is 0 where ``rst_n`` fell more than two
  ``apb_pclk`` cycles before the completing edge, and is not defined in
  the last two cycles, except that a read whose ``apb_pready`` was already
  high returns its normal data. An access whose access phase begins before
  the fourth rising edge of ``apb_pclk`` after ``rst_n``'s release ends
  with an error, or may be served where ``apb_presetn`` was released in the
  same ``apb_pclk`` cycle or later. ``apb_pslverr`` no longer falls with
  ``apb_presetn`` but at the next ``apb_pclk`` edge. Section Resets below
  and the interface specification give the rules. Accesses away from a
  reset are served as before.
- Pins, outline and bumps. None moved: the hand-off LEF equals release
  1.1's byte for byte.
- Test. Two flops join the ``apb_pclk`` chain 8, which grows from 58 to 60
  flops, in the middle of the chain. Its polarity at ``scan_out[8]`` is
  kept, but test patterns must be written again from
  build/eco_outputs/pnr/scan_chains.tsv.
- Timing arcs. Against release 1.2's models, at zero slew and 4 fF (``make
  eco_outputs_views_delta``, table runs/views_delta_outputs.tsv): the late
  clock-to-output arcs of ``apb_prdata`` grow by up to 240 ps at SS
  (151 ps at TT, 103 ps at FF), through the buffer that carries the
  synchronized copy to the 32 read data gates, and those of
  ``apb_pslverr`` by up to 89 ps, which leaves them at most 458 ps against
  the 4.5 ns budget of the APB outputs; the early arcs of ``apb_prdata``
  move by -46 to +36 ps at SS; ``apb_pready`` leaves up to 13 ps later
  and ``scan_out[8]`` up to 9 ps later; two setup arcs of ``scan_in[3]``
  and one of ``scan_in[8]`` move by up to 1.9 ps. Every other arc of the
  six models moved by 1 ps or less.
- Power and IR. Two flops and 39 gates are added, one repair buffer
  besides, and one gate removed, in a block of 77,256 logic cells. The
  figures are given in the README's targets table.

Changes since release 1.1
-------------------------

Release 1.2 changes one register and the timing of a few ports. Nothing
else changes for the chip:

- Registers. ``CONFIG`` at 0x014 (RW, reset 0) holds ``force_broadcast``
  in bit 0. Offset 0x014 no longer answers with ``apb_pslverr``; 0x018 and
  the other unmapped offsets still do. Software that probed 0x014 for an
  error must be changed.
- Pins, outline and bumps. None moved: the hand-off LEF of release 1.2
  equals release 1.1's byte for byte, and the bump table and the rails'
  feed points are release 1.1's.
- Test. The ``CONFIG`` flop joins always-on scan chain 9 (``clk``), which
  grows from 618 to 619 flops. Its output inverter keeps the chain's
  polarity at ``scan_out[9]``, so test patterns written from release 1.1's
  chain tables must be written again from build/eco/pnr/scan_chains.tsv.
- Timing arcs. Against release 1.1's models, at zero slew and 4 fF
  (``make views_delta``, table runs/views_delta_1.2.tsv, arcs that moved
  by more than 1 ps): ``fill_ready`` and ``inv_ready`` leave up to 9.6 ps
  later at SS (8.1 ps at FF), because the reset synchronizer's root now
  drives a branch buffer for the new logic; the hold arcs of
  ``inv_data[58]`` and ``inv_data[59]`` fall by up to 13.2 ps at SS and
  3.9 ps at FF, and their setup arcs by up to 7.2 ps at FF, since they
  feed the new cone of the lookup bit; ``scan_out[9]`` leaves up to
  20.1 ps earlier at SS through the new inverter; ``eg_valid``,
  ``pm_sleep_ack``, ``apb_prdata[25]``, ``scan_in[9]`` and three
  ``inv_data`` setup arcs moved by 1.1 to 2.2 ps. Every other arc of the
  six models moved by 1 ps or less. The chip's timing must be run again
  with the new models.
- Power and IR. One flop, 37 gates and 11 buffers are added and 9 gates
  removed, in a block of 77,216 logic cells;
  the figures at the three workloads are given in the README's targets
  table of release 1.2, from its sign-off run.

The sections below keep release 1.1's figures, measured on its layout.

Changes since release 1.0
-------------------------

The ports, the port budgets and the power sequence are those of release
1.0. These items change for the chip:

- Outline and pin map. The die shrinks from 267.732 x 178.740 um to 262.278
  x 174.690 um and the fence moves with it. All pins but 21 near the
  south-west corner have new positions, ``clk`` among them (see Pins).
- Bumps and rail currents. The 24 bump sites keep their positions and
  rails, and every rail draws less current at the peak workload (see
  Supplies and bumps).
- Clock insertion for balancing. The ``clk`` tree now passes the clock
  gates, and the mean arrival at the registers is 298 ps at SS and 181 ps
  at FF, against 248 and 159 ps in release 1.0 (see Clocks). The chip's
  tree must be balanced to the new figures.
- Clock gates and their test enable. Synthesis infers 333 clock gates.
  ``scan_en`` drives the test enable of each of them, and the region's
  flops take four scan chains instead of six (see Clock gates and Test).
- Power at the three workloads. The block draws 61.7 mW at peak where
  release 1.0.3 drew 72.6, and less at the sustained and idle workloads
  too, nearly all of it saved in the clock tree and the flops' clock pins
  (see Power by workload).

The chip needs no margin of the block's own for these changes. The block
closes its own margins, and the final whole sign-off run reports 80.5 ps of
setup slack (SS) and 15.2 ps of hold slack (FF), the worst over every mode
and corner.

Pins
----

Fill and invalidation pins are on the west edge and egress pins on the east
edge, both on M4. All other pins are on the south edge on M5. ``clk`` is
fixed at the middle of the south edge (x = 131.148 um). Each pair of
``scan_in[N]`` and ``scan_out[N]`` is fixed 1 um apart, one pair about
every 9.05 um along the south edge, so that each chain starts and ends near
its own stretch of the block. The router placed the remaining pins within
their edges, 5 um clear of the corners, at pitches down to 0.096 um, so bus
bits are not in index order.

The table was generated by ``python3 scripts/pin_map.py
build/pnr/6_final.def``. It lists the pins of each edge in edge order, the
west and east edges from south to north and the south edge from west to
east. A row ends where the port group or the layer changes, or where the
next pin is more than 20 um away. Positions are measured along the edge
from the die's origin, and ``a:b`` is a run of consecutive bits in edge
order.

.. list-table::
   :header-rows: 1
   :widths: 8 12 6 14 6 54

   * - side
     - group
     - layer
     - from, to (um)
     - pins
     - ports in edge order
   * - west
     - invalidation
     - M4
     - 5.100, 38.316
     - 60
     - inv_data[95:78,66,73,62,71,64,72,74,61,67,70,65,63,69,60,68,75], inv_ready, inv_data[9:8,58,6,57:56,5,59,54,4:3,30:29,0,12,1,27,53,2,13,28,51,14,10:11]
   * - west
     - fill
     - M4
     - 38.412, 38.412
     - 1
     - fill_ready
   * - west
     - invalidation
     - M4
     - 38.508, 39.564
     - 12
     - inv_data[36,26,7,52,22], inv_valid, inv_data[50,23,25,38,46,33]
   * - west
     - fill
     - M4
     - 39.660, 39.660
     - 1
     - fill_valid
   * - west
     - invalidation
     - M4
     - 39.756, 41.964
     - 24
     - inv_data[49,20:19,35,32,21,24,17,31,16,34,37,18,15,39:45,47:48,55]
   * - west
     - fill
     - M4
     - 54.540, 65.484
     - 62
     - fill_data[29,53,5,21,45,37,54,30,6,13,35,11,3,43,27,19,51,8,32,14,38,46,20,44,22,1,17,41,0,18,42,10,34,47,23,2,39,9,15,33,24:25,48:49,12,16,26,36,7,28,40,50,4,31,52,55,60,57,59:58,56,61]
   * - west
     - invalidation
     - M4
     - 166.188, 166.284
     - 2
     - inv_data[77:76]
   * - west
     - fill
     - M4
     - 166.380, 169.548
     - 34
     - fill_data[95:62]
   * - south
     - APB
     - M5
     - 5.100, 6.924
     - 20
     - apb_paddr[0:1], apb_pwdata[10:27]
   * - south
     - test
     - M5
     - 8.988, 55.068
     - 12
     - scan_in[0], scan_out[0], scan_in[1], scan_out[1], scan_in[2], scan_out[2], scan_in[3], scan_out[3], scan_in[4], scan_out[4], scan_in[5], scan_out[5]
   * - south
     - APB
     - M5
     - 60.972, 62.508
     - 8
     - apb_prdata[31,29:30,27,25,28,24,26]
   * - south
     - test
     - M5
     - 63.084, 63.084
     - 1
     - scan_in[6]
   * - south
     - APB
     - M5
     - 63.276, 63.948
     - 2
     - apb_prdata[23,20]
   * - south
     - test
     - M5
     - 64.044, 64.044
     - 1
     - scan_out[6]
   * - south
     - APB
     - M5
     - 64.716, 71.532
     - 15
     - apb_prdata[22:21,19,17:18,16:10], apb_pclk, apb_prdata[8:9]
   * - south
     - test
     - M5
     - 72.060, 72.060
     - 1
     - scan_in[7]
   * - south
     - APB
     - M5
     - 72.204, 72.492
     - 4
     - apb_prdata[7,0,6:5]
   * - south
     - test
     - M5
     - 73.068, 73.068
     - 1
     - scan_out[7]
   * - south
     - APB
     - M5
     - 73.164, 76.332
     - 17
     - apb_prdata[4:3], apb_psel, apb_penable, apb_prdata[1:2], apb_pready, apb_pslverr, apb_paddr[3,11,2,10,4:5,8:9], apb_pwrite
   * - south
     - power manager
     - M5
     - 76.524, 76.524
     - 1
     - pm_sleep_ack
   * - south
     - APB
     - M5
     - 76.620, 77.964
     - 10
     - apb_pwdata[0:1,7], apb_paddr[7], apb_pwdata[5:6], apb_paddr[6], apb_pwdata[4,2:3]
   * - south
     - power manager
     - M5
     - 78.444, 78.444
     - 1
     - pm_sleep_req
   * - south
     - test
     - M5
     - 78.540, 78.636
     - 2
     - scan_en, test_mode
   * - south
     - APB
     - M5
     - 78.732, 78.732
     - 1
     - apb_presetn
   * - south
     - clock and reset
     - M5
     - 78.828, 78.828
     - 1
     - rst_n
   * - south
     - test
     - M5
     - 81.084, 127.116
     - 12
     - scan_in[8], scan_out[8], scan_in[9], scan_out[9], scan_in[10], scan_out[10], scan_in[11], scan_out[11], scan_in[12], scan_out[12], scan_in[13], scan_out[13]
   * - south
     - clock and reset
     - M5
     - 131.148, 131.148
     - 1
     - clk
   * - south
     - test
     - M5
     - 135.132, 253.260
     - 28
     - scan_in[14], scan_out[14], scan_in[15], scan_out[15], scan_in[16], scan_out[16], scan_in[17], scan_out[17], scan_in[18], scan_out[18], scan_in[19], scan_out[19], scan_in[20], scan_out[20], scan_in[21], scan_out[21], scan_in[22], scan_out[22], scan_in[23], scan_out[23], scan_in[24], scan_out[24], scan_in[25], scan_out[25], scan_in[26], scan_out[26], scan_in[27], scan_out[27]
   * - south
     - APB
     - M5
     - 256.620, 257.100
     - 6
     - apb_pwdata[28:31,8:9]
   * - east
     - egress
     - M4
     - 9.900, 31.116
     - 144
     - eg_data[17,20:19,16,14:15,18,21,23:22,28:27,25:24,26,12:13,11,29,6,10,7,9:8,32:33,31:30,35,54,1,47,0,57,126,64,135,137,68,138,67:66,34,128,80,134,65,125,2,36,69,3,136,37,63,130:129,49,62,72,127,46,52:53,50,124,133,48,55,131,56,82,51,44:45,132,61,43,58,60,42,59,70,139,39,71,41,115,38,40,86,116,81,4:5,140,85,122,119,141,84:83,79,118,76], eg_ready, eg_valid, eg_data[78,117,73,77,74:75,90,99,94,111,97,88,96,103,89,121,105,112,120,123,93,87,113,110,114,92:91,106,98,95,108,101,109,107,104,100,102]
   * - east
     - egress
     - M4
     - 84.972, 93.900
     - 18
     - eg_data[149:150,154,144,155,158,147,156,148,151,146:145,143,152,159,153,142,157]

The reserved and unread bits sit apart from the used ones. On the west edge
``inv_data[95:78]`` lie at the south end, and ``inv_data[77:76]`` and
``fill_data[95:62]`` at the north end. ``eg_data[159:142]`` (driven 0) form
a group of their own on the east edge, from 85.0 to 93.9 um.
``apb_paddr[1:0]`` and ``apb_pwdata[27:10]`` lie at the west end of the
south edge and ``apb_pwdata[31:28]`` and ``apb_pwdata[9:8]`` at its east
end. The block does not read these inputs, but they should be tied at the
chip level to keep them from floating. The used request pins lie between
13.6 and 65.5 um on the west edge and the egress pins between 9.9 and
31.1 um on the east edge, so the IOMMU and the root ports are best placed
against the southern part of those edges.

Port budgets
~~~~~~~~~~~~

The block was closed to the budgets below, in all functional modes
(``func_on``, ``func_off``) and at every corner. Each delay counts from the
mean clock arrival at the block's own registers, because the constraints
reference a register whose arrival is nearest that mean (see Clocks).
Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output is loaded
with 4 fF. Uncertainty is 33 ps for setup and 8 ps for hold, and on-chip
variation is 5% (10% on the SRAM and register-file macros).

.. list-table::
   :header-rows: 1

   * - ports
     - clock, period
     - input delay, max and min
     - output delay, max and min
     - share of the period
   * - ``fill_*``, ``inv_*``
     - ``clk``, 1,111 ps
     - 445 ps, 0 ps
     - 445 ps, 0 ps
     - 40%
   * - ``eg_*``
     - ``clk``, 1,111 ps
     - 555 ps, 0 ps
     - 555 ps, 0 ps
     - 50%
   * - ``apb_*`` (not ``apb_pclk``, ``apb_presetn``)
     - ``apb_pclk``, 10 ns
     - 4.5 ns, 0 ns
     - 4.5 ns, 0 ns
     - 45%
   * - ``scan_in``, ``scan_out`` (mode ``shift`` only)
     - ``clk``, 10 ns
     - 4.0 ns, 0 ns
     - 4.0 ns, 0 ns
     - 40%
   * - ``rst_n``, ``apb_presetn``
     - none
     - at most 1,111 ps from the pin to the reset synchronizers' clear
       pins
     -
     -
   * - ``pm_sleep_req``
     - none
     - at most 1,111 ps from the pin to the synchronizer's first stage
     -
     -
   * - ``pm_sleep_ack``
     - none
     -
     - at most 1,111 ps from its flop to the pin
     -

In ``shift`` the data ports keep their functional budgets. The minimum
delays of 0 ps mean that hold at the block's inputs was closed with no help
from the outside wiring.

Clocks
------

One tree carries ``clk`` from its pin to 16,748 flops and the 16 clock pins
of the 12 macros. The region's branch starts at the clock gate
``u_region_clock_gate.u_icg`` on the always-on side of the fence, and the
tree passes the clock gates that synthesis infers (see Clock gates).
``apb_pclk`` has a small tree of its own for the 58 flops of the APB side
and its four reset synchronizer flops. The table gives the arrival of the
rising edge at the sinks, late derate included, from the clock check run.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - sinks
     - earliest (ps)
     - mean (ps)
     - insertion, latest (ps)
     - skew (ps)
   * - ``clk``
     - SS
     - 16,764
     - 250.5
     - 297.8
     - 327.0
     - 76.5
   * - ``clk``
     - FF
     - 16,764
     - 158.1
     - 180.5
     - 199.6
     - 41.5

The specification's limits for ``clk`` are 350 ps of insertion and 80 ps of
skew over the flops and the macro clock pins. Both corners pass, but the
skew at SS lies only 3.5 ps inside its limit. The earliest sink at both
corners is the clock pin of bank 2's sharer SRAM (250.5 ps at SS), and the
other SRAM clock pins of the banks arrive between 278.9 and 291.3 ps at SS.
The latest sinks at SS are registers of bank queue 3 (326.7 to 327.0 ps),
and at FF the clock pins of victim queue 0's register files (199.0 to
199.6 ps). The final whole sign-off run reports a mean arrival at the
registers of 276.7 ps at SS, without derate or driving cell, and 53.0 ps of
clock skew by its own measure.

For the chip's clock tree, the ``clk`` pin of ``dia`` behaves as a sink
with an insertion delay of 298 ps at SS and 181 ps at FF, the mean arrival
at its registers, because the port budgets count from that mean. The tree
should reach the ``dia`` pin that much earlier than the IOMMU and root-port
registers that exchange fill, invalidation and egress transfers with the
block. The FF figure is 61% of the SS figure. A chip tree of similar
buffers scales in about the same way, but whatever offset is left at either
corner comes out of the budgets above. A chip clock later than the block's
mean takes from the input budgets and from the hold margin of the chip
registers that capture the block's outputs. An earlier one takes from the
output budgets and from the hold margin at the block's inputs, which were
closed with 0 ps of minimum delay.

The clock check's figures include the driving cell that the constraints put
on the clock pin and the late derate. The Liberty models of the hand-off
(``make handoff``) are written without the driving cell and carry no
derate, so they give shorter insertion delays for an ideal edge at the pin.
The figures below are the models' minimum and maximum clock tree paths for
a rising edge at zero slew, the same in both functional modes.

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk``, min to max (ps)
     - ``apb_pclk``, min to max (ps)
   * - SS
     - 201.3 to 283.2
     - 40.0 to 43.6
   * - TT
     - 157.3 to 215.5
     - 31.8 to 35.0
   * - FF
     - 133.9 to 178.8
     - 27.8 to 30.8

``apb_pclk`` is asynchronous to ``clk``, and the block bounds every
crossing between them internally. Its insertion delay only needs balancing
against the APB requester's registers, and the 4.5 ns budgets leave ample
room for it.

Clock gates
~~~~~~~~~~~

Synthesis turns every register enable that holds at least 4 bits into an
integrated clock gate (``ICGx4_ASAP7_75t_R``) with 4 to 32 bits behind it,
333 gates for 9,437 bits in all. Smaller enables keep their hold
multiplexers. The 56 gates of the region (1,360 bits) are placed inside the
fence on ``VDD_DIR``, behind the region's own gate. The other 277 are
placed outside it on ``VDD``, and none of them takes its enable from a
region output except through a clamp, so no always-on gate reads a floating
enable while the region is off. The synchronizers and the power sequencer
are not gated. A synchronizer must see every edge, and the sequencer drives
the clamps, the region clock and the region reset through every power
state. The other 7,373 flops, among them the filter counters and the
tracker's mask bits, hold no enable that synthesis can take, and are
clocked without an inferred gate.

The tree was built through the gates. The flops behind one gate lie spread
over their unit, so the tree's clusters may span 100 um and aim at 50 ps of
slew at SS, which gives each gate one or two leaves instead of a branch
three buffers deep. Each macro has a ``BUFx16f`` leaf buffer of its own.
The test enable of every inferred gate is driven from ``scan_en`` (see
Test). The record "Clock gating in synthesis and the tree through the
gates" gives the settings that were tried.

Supplies and bumps
------------------

The block has three supplies, ``VDD`` (always on), ``VDD_DIR`` (the
switched region) and ``VSS``. Both power rails run at the same voltage
(0.7 V at TT), so there are no level shifters. The block contains no power
switch. ``VDD_DIR`` is switched outside the block by the chip's power
manager, and isolation is inside the block (see Power sequence).

The grid has M1 and M2 rails and straps on M5, M6 and M7, with wide straps
on M8 and M9. ``VDD_DIR`` straps cover the fence, ``VDD`` straps stop at it
and ``VSS`` is one mesh over the whole block. Signals are routed on M2 to
M7. M8 and M9 carry only alternating supply and ``VSS`` straps (1.6 um
wide with 1.1 um gaps), so those layers are not available for chip wiring
over the block.

The supply is modelled as a 50 um array of 24 bumps on M9, each a 20 um pad
that feeds its rail where that rail's M9 straps pass under it. The array is
offset by (10, 4) um from the die's origin, as in release 1.0, and its
sites alternate between ``VSS`` and a power rail in a checkerboard. Power
sites inside the fence are ``VDD_DIR`` and the others ``VDD``. The
floorplan chose the offset so that no cell lies more than 76 um from a pad
of its own supply. The bumps are named here by column (A to F from west)
and row (1 to 4 from south). The current is that of the peak workload at TT
in the final whole sign-off run. For each bump it is the sum of the segment
currents that leave the source boxes of its feed points in the IR
analysis's per-segment tables. The same sum over the tables of release
1.0.3 gives that release's bump table exactly.

=====  ======  ======  ========  ============
bump   x (um)  y (um)  rail      current (mA)
=====  ======  ======  ========  ============
A1     10      4       VSS       3.4
A2     10      54      VDD       3.3
A3     10      104     VSS       4.6
A4     10      154     VDD       0.9
B1     60      4       VDD       3.9
B2     60      54      VSS       6.2
B3     60      104     VDD_DIR   15.1
B4     60      154     VSS       12.1
C1     110     4       VSS       5.2
C2     110     54      VDD       4.6
C3     110     104     VSS       9.3
C4     110     154     VDD_DIR   11.9
D1     160     4       VDD       5.7
D2     160     54      VSS       6.4
D3     160     104     VDD_DIR   14.6
D4     160     154     VSS       11.9
E1     210     4       VSS       12.1
E2     210     54      VDD       9.1
E3     210     104     VSS       12.0
E4     210     154     VDD_DIR   12.9
F1     260     4       VDD       6.8
F2     260     54      VSS       5.7
F3     260     104     VDD       0.6
F4     260     154     VSS       0.4
=====  ======  ======  ========  ============

Note that the pads of row 1 reach 6 um below the die's south edge and those
of column F 7.7 um past its east edge. Only the feed points count in the
model, and they all lie within the die.

The final whole sign-off run gave the figures below for the peak workload
(``test=peak``, mode ``func_on``, TT). The power of each rail is that of
the IR analysis of the rail, and the current is the bump currents above
summed over the rail's pads, which agrees with the rail's power over 0.7 V.

.. list-table::
   :header-rows: 1

   * - rail
     - pads
     - power (mW)
     - current (mA)
     - static drop
     - worst point
   * - ``VDD``
     - 8
     - 24.4
     - 34.9
     - 1.49% (10.5 mV)
     - leaf buffer ``clock_u_victim_queue_1_u_rf_low_u_macro7428`` (243.6, 33.8)
   * - ``VDD_DIR``
     - 4
     - 38.1
     - 54.4
     - 1.47% (10.3 mV)
     - clock buffer ``clkbuf_0_u_dir__03577_`` (14.8, 104.0)
   * - ``VSS``
     - 12
     - 62.5
     - 89.3
     - 1.55% (10.8 mV)
     - ``u_victim_queue_1.u_rf_high.u_macro`` (255.9, 18.7)

The limit is 3% of static drop per rail at 1.25 times the peak workload's
power, which sign-off applies as 2.4% at that power. The chip's supply to
these bumps should therefore be sized for 1.25 times the currents above
(44 mA on ``VDD``, 68 mA on ``VDD_DIR`` and 112 mA on ``VSS``). The
analysis takes the supply as ideal at the feed points, so the drop in the
package, the bumps and the chip's own grid comes on top of these figures.

Power by workload
~~~~~~~~~~~~~~~~~

The power split (``make power_split``) gives the power of the final layout
at three workloads, at TT in mode ``func_on``: peak and sustained from the
benches that sign-off also runs, and idle with the region on and no request
for 2,500 cycles. The macros are counted at their specified 42.0 mW. The
table compares the split of release 1.0.3 (the record "Power baseline of
release 1.0.3") with that of release 1.1. All three runs of release 1.1
name the DEF with the SHA-256 given at the top of these notes, and read the
final whole sign-off run's parasitics. Each group includes its leakage,
which is also given apart. The record "Power of release 1.1 against release
1.0.3" splits the same runs by unit.

.. list-table::
   :header-rows: 1

   * - group (mW)
     - peak, 1.0.3
     - peak, 1.1
     - sustained, 1.0.3
     - sustained, 1.1
     - idle, 1.0.3
     - idle, 1.1
   * - macro
     - 42.00
     - 42.00
     - 42.00
     - 42.00
     - 42.00
     - 42.00
   * - clock network
     - 8.63
     - 6.48
     - 8.64
     - 6.66
     - 8.64
     - 6.36
   * - sequential
     - 18.25
     - 10.41
     - 18.31
     - 11.53
     - 18.26
     - 9.67
   * - combinational
     - 3.72
     - 2.78
     - 5.92
     - 5.09
     - 0.03
     - 0.02
   * - **total**
     - 72.59
     - 61.67
     - 74.86
     - 65.29
     - 68.93
     - 58.04
   * - leakage
     - 0.05
     - 0.07
     - 0.05
     - 0.06
     - 0.05
     - 0.07

Clock gating saves 10.9 mW at peak, 9.6 mW at the sustained workload and
10.9 mW idle, nearly all of it in the flops' clock pins (sequential) and in
the clock tree, whose branches below a closed gate do not toggle. The idle
block with the region on draws 16.0 mW beside the macros, against 26.9 mW
in release 1.0.3. Sign-off's own figure for the peak workload is 62.54 mW,
which is 0.87 mW above the split and 0.79 mW of it in the macro row.
Sign-off also charges the switching of the nets that the macros drive to
the macros (the record "Power baseline of release 1.0.3", section
Comparison with sign-off).

Power sequence
--------------

``pm_sleep_req`` and ``pm_sleep_ack`` form a four-phase handshake with the
chip's power manager. ``pm_sleep_req`` passes a two-flop synchronizer on
``clk``. ``pm_sleep_ack`` comes from a flop of the sequencer, and the power
manager has to synchronize it to its own clock.

#. The power manager raises ``pm_sleep_req``. The block stops filtering,
   drains its bank queues and lookups, closes the clamps, stops the region
   clock and asserts the region reset. ``pm_sleep_ack`` rises one cycle
   after the clamps have closed.
#. Once ``pm_sleep_ack`` has risen, the power manager may switch
   ``VDD_DIR`` off.
#. To wake the region, the power manager restores ``VDD_DIR`` and lowers
   ``pm_sleep_req`` only once the rail is stable.
#. The block starts the region clock, holds the region reset for at least
   two region clock edges, opens the clamps, clears all 256 sets of every
   bank, waits ``WAKE_GUARD`` cycles and sends one invalidate-all.
   ``pm_sleep_ack`` falls in the cycle after egress transfers it, when
   filtering resumes.

While ``VDD_DIR`` is off, every region output is held at 0 by its clamp,
an ``AND2x2_ASAP7_75t_R`` on ``VDD`` enabled by ``u_pwr_seq.clamp_open_q``
(or by ``test_mode``). The region chains' scan outputs leave through clamps
of the same kind. All ports of the block are driven from the always-on
side, so they stay valid and the block keeps serving its ports. Fills are
accepted and dropped, every invalidation is answered by a broadcast (mask
all ones), back-invalidations still drain from the victim queues, and APB
works as usual. ``STATUS.state`` reads 0 (``OFF``).

The interface specification, section Power sequence, gives the states and
their order but no total wake time. The wake run (``make wake_sim``) gives
it on the RTL at commit 29259f7 with the block idle, ``eg_ready`` held high and
``WAKE_GUARD`` at its reset value of 16. Cycles are counted in rising edges
of ``clk`` from the first edge that samples the change.

.. list-table::
   :header-rows: 1

   * - event
     - after ``pm_sleep_req`` fell
     - after ``rst_n`` was released
   * - ``WAKE`` entered (region clock on)
     - 2
     - 5
   * - ``CLEAR`` entered (clamps open)
     - 6
     - 9
   * - ``GUARD`` entered (fills recorded)
     - 263
     - 266
   * - ``INVALL`` entered
     - 279
     - 282
   * - invalidate-all transferred, ``pm_sleep_ack`` falls
     - 281
     - 284

A wake therefore takes about 282 cycles, or 313 ns at 900 MHz, from the
fall of ``pm_sleep_req`` to the return of filtering. It grows by one cycle
for each cycle of ``WAKE_GUARD`` above 16 (at most 255) and by any time the
invalidate-all waits for ``eg_ready``. In the same run an idle block raised
``pm_sleep_ack`` 8 cycles after ``pm_sleep_req`` rose. Under traffic the
drain takes longer, by the time needed to empty the bank queues and the
lookups in flight.

Four rules follow for the power manager:

- ``VDD_DIR`` must never be switched off while ``pm_sleep_ack`` is low, and
  it must be stable before ``pm_sleep_req`` falls.
- After ``rst_n`` the block leaves reset with ``pm_sleep_ack`` high and,
  with ``pm_sleep_req`` low, wakes the region at once. ``VDD_DIR`` must
  therefore be on when ``rst_n`` is released, or ``pm_sleep_req`` must be
  held high until it is.
- ``pm_sleep_req`` must not rise again before ``pm_sleep_ack`` has fallen.
- A ``pm_sleep_req`` that rises during a memory test is answered only after
  the wake's invalidate-all has left, so the power manager must wait for
  ``pm_sleep_ack`` however long that takes.

Resets
------

Every reset is asserted asynchronously and released through a two-flop
synchronizer on the clock of the domain it releases. The synchronizer flops
are the block's only flops with an asynchronous clear and are kept out of
the scan chains. All other flops are scan flops without an asynchronous
reset, so they take the synchronized reset as a synchronous reset, and both
clocks must run while a reset is released.

.. list-table::
   :header-rows: 1

   * - reset
     - source
     - synchronizer
     - releases
   * - ``rst_n``
     - pin
     - ``u_rst_sync`` on ``clk``, ``u_rst_sync_pclk`` on ``apb_pclk``
     - the ``clk`` domain, and the APB bridge's view of it
   * - ``apb_presetn``
     - pin
     - ``u_rst_sync_apb`` on ``apb_pclk``, ``u_rst_sync_apb_clk`` on
       ``clk``
     - the APB side, and the ``clk`` side's view of it
   * - region reset
     - sequencer (``u_pwr_seq.region_rst_n``)
     - none, synchronous to the region clock
     - the region, at least two region clock edges after the wake starts
       the clock
   * - ``pm_sleep_req`` (not a reset)
     - pin
     - ``u_sleep_sync`` on ``clk``, reset by ``rst_n``
     -

Note that the synchronized ``rst_n`` also gates ``fill_ready``,
``inv_ready`` and ``eg_valid``, so these fall as soon as ``rst_n`` falls,
without a clock edge. A glitch on ``rst_n`` therefore drops requests and
messages in flight, and the chip must supply it glitch-free. The ports take
transfers again from the first rising edge at which the synchronized reset
is high, two edges after release. On the APB side each reset reaches the
master through one output without a clock edge: ``apb_pslverr`` rises as
soon as ``rst_n`` falls in a completing cycle, and ``apb_pready`` falls as
soon as ``apb_presetn`` does, while ``apb_prdata`` changes only after
``apb_pclk`` edges. A fall of ``rst_n`` reaches ``apb_pslverr`` 306 to
389 ps later at SS with the sign-off derate (``make
eco_outputs_reset_arcs``), so a fall that meets the master's sampling edge
gives it either the normal answer or an error, never a mix. On the other
interfaces ``rst_n`` changes ``fill_ready``, ``inv_ready`` and
``eg_valid`` alone. In ``test_mode`` each
synchronizer is bypassed by one kit cell (``AO22x1_ASAP7_75t_R``) and the
pins drive the domains directly. The region reset is internal and needs
nothing from the chip. The rules for an APB access that meets a reset are
in the interface specification, section Resets.

Root complex
------------

The block has no completion input and cannot tell when an endpoint has
finished an invalidation. The root complex must report an invalidation
(kind 0) complete to the IOMMU only after every egress message it received
earlier, of any kind, has completed at all of the endpoints in its mask
(interface specification, section Normal operation, item Completion rule
for the root complex). Two further rules in the same section bind the root
complex and the endpoints (item Translation replies). A translation reply
must be ordered ahead of any egress message that leaves 16 or more cycles
(``WAKE_GUARD``) after the fill's transfer, and the endpoints must discard
a translation completion for a request that was outstanding when an
invalidation naming them and the page arrived, as ATS requires.

No kind-0 message answers an invalidation that ``rst_n`` dropped. The IOMMU
takes every invalidation outstanding at the block when ``rst_n`` was
asserted as complete once the invalidate-all that follows the reset has
completed.

Test
----

Full scan uses ``SDFH`` scan flops, stitched after placement into 28 chains
of 16,802 flops in all (build/pnr/scan_summary.tsv, written by the layout's
stitch stage). No chain mixes the region with the always-on side, or
``clk`` flops with ``apb_pclk`` flops. The region's 2,536 flops take four
chains, the fewest that hold them, where release 1.0 built six.

.. list-table::
   :header-rows: 1

   * - chains
     - domain
     - clock
     - length
   * - 0 to 4, 6, 7, 9, 10, 12 to 15, 17 to 22, 24 to 27 (23 chains)
     - always on
     - ``clk``
     - 617 or 618
   * - 8
     - always on
     - ``apb_pclk``
     - 58
   * - 5, 11, 16, 23 (4 chains)
     - region
     - ``clk``
     - 634

The longest chains set the load at 634 shift cycles, or 6.34 us at the
10 ns shift period. ``SDFH`` has only the inverted output ``QN``, so data
is inverted at every stage. A flop at an odd position in its chain holds
its scan input inverted, and build/pnr/scan_chains.tsv gives that polarity
for every flop. Chains of odd length end in an inverter on ``scan_out`` and
the others in a buffer, so every chain shifts out what it took in. The scan
shift run of the final whole sign-off run shifted all 28 chains on the
final netlist at 10 ns and reported every chain non-inverting end to end.

Shift needs ``scan_en`` and ``test_mode`` high, with both clocks at 10 ns
from one source, because every chain is timed against ``clk``, the
``apb_pclk`` chain included. ``scan_en`` drives the test enable of every
inferred clock gate, so shift clocks every flop whatever the functional
enables hold. In capture (``scan_en`` low, ``test_mode`` high) the inferred
gates follow their functional enables, so the enable logic is tested like
the rest of the logic. The region's own gate stays on ``test_mode``, which
also forces the clamps open and bypasses the reset synchronizers, so the
tester controls ``rst_n`` and ``apb_presetn`` directly. Scan must therefore
run with ``VDD_DIR`` on. With it off and ``test_mode`` high, unknown values
leave the region through the open clamps. ``scan_en`` has a buffer tree of
its own, whose region branch is on ``VDD_DIR`` and drives the test enables
of the region's gates. In functional use both pins must be held at 0. No
test patterns have been generated for the block, so its fault coverage is
not known.

The memory test runs at speed on ``clk`` and is driven through APB. It
runs six March C- engines at once, engines 0 to 3 on the tag and sharer
SRAMs of banks 0 to 3, and engines 4 and 5 on the register files of victim
queues 0 and 1.

.. list-table::
   :header-rows: 1

   * - register
     - offset
     - fields used
   * - ``CTRL``
     - 0x004
     - bit 0 ``bist_start``, write 1 to start
   * - ``STATUS``
     - 0x008
     - bits 2:0 ``state`` (6 drain, 7 test, then the wake states), bit 6
       ``bist_busy``
   * - ``BIST``
     - 0x00C
     - bits 5:0 ``done`` and bits 13:8 ``fail``, one bit per engine

A start is accepted only while the block is filtering and the
synchronized ``pm_sleep_req`` is low, otherwise the write ends with
``apb_pslverr``. The block then drains, runs the engines (2,561 cycles for
the SRAM pairs and 1,281 for the register-file pairs, interface
specification, section Memory test) and runs the wake sequence from
``WAKE``. On an idle block that comes to about 2,850 cycles (3.2 us), the
engines' figure plus the wake run's 279 cycles from ``WAKE`` to the
invalidate-all. Fills are dropped and invalidations broadcast for the
whole test, so the endpoints see more invalidation traffic. The flags are
kept in always-on flops. They read 0 if ``rst_n`` interrupts the test.

Estimates and open items
------------------------

These figures are estimates:

- The SRAM and register-file macros have typical timing views only. Their
  delays carry 10% of derate at SS and FF, and sign-off treats every path
  that touches them as an estimate.
- Macro power is the specified 4.0 mW for each ``fakeram_256x128`` and
  2.5 mW for each ``fakeregfile_128x64`` (42 mW for the 12 macros), with
  the kit's own internal power tables zeroed. The final whole sign-off run
  reports 42.79 mW for the macros, the specified power plus the switching
  of the nets they drive. Of the 38.1 mW on ``VDD_DIR``, 32 mW is this
  specified figure, so the ``VDD_DIR`` current and drop are estimates too.
- Switching activity comes from a simulation without cell delays, so glitch
  power is left out. The drop is static only.
- One set of RC rules serves both the slow and the fast corner.

The final whole sign-off run also left these checks short of a full
sign-off. The kit has no LVS deck, so LVS traced the metal and vias to the
cells' pins without extracting devices. Sign-off's DRC ran on 98 of the
die's 486 windows, and it did not judge 63,543 markers in 8 rules that
stock blocks break too. The project's own stand-in now runs the flow's deck
over every window of the die, with the latch-up rule over the whole die at
once, and ``make drc_layers`` runs every rule of M4, M5, V3 and V4 and the
rules of V5 against M5 over the whole die. In the own scripts of the final
whole sign-off run, the stand-in judged all 486 windows and found 269,613
markers in 11 rules, none outside the 14 rules that the kit's own material
breaks too, and no latch-up marker (ACTIVE.LUP.1) over the whole die.
``make drc_layers`` found 54,001 markers over its 35 rules, all of them in
M4.S.5 and V4.M5.AUX.2, which are on the same stock list. The kit has no
antenna rules. Clock crossings were checked for structure only. Sign-off's
benches caught 29 of the 30 mutants it drew and 17 of the 20 control
mutants. Three of the survivors lie in the memory test engines and one in
the fill flag of bank 3.

These are left to the chip:

- metal fill. The block's GDS holds filler and decap cells but no metal
  fill.
- the layout of the 12 macros. The kit's ``fakeram_256x128`` and
  ``fakeregfile_128x64`` have no GDS, so the block's GDS leaves them
  empty, and LVS and DRC took them as their LEF pins.
- the package side of the bumps, the bump and redistribution layout, and
  the drop outside the block. The drop figures above hold only for supplies
  that are ideal at the block's feed points.
- the switch of ``VDD_DIR``, its control from ``pm_sleep_ack``, and its
  in-rush current and ramp time, none of which the block models.
- tie-offs of the reserved and unread inputs, and ``scan_en`` and
  ``test_mode`` held at 0 in functional use.
- test pattern generation for the scan chains, and full-chip DRC and LVS.

Isolation is not left to the chip. The clamps are inside the block, and
the power intent describes them as the region's isolation, so the chip
must not insert isolation cells of its own on the region's outputs.

Hand-off views
--------------

``make handoff`` writes the views for chip assembly into build/handoff/
from the routed database of the delivered layout in build/eco_outputs/pnr,
and ``make check_views`` holds them to that layout (``HANDOFF_FROM=pnr``
runs both on release 1.1's layout). The LEF and the Liberty models are
committed under handoff/, and sign-off's rebuilt check compares them with
the ones just built.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - notes
   * - GDS
     - dia.gds
     - merged with the kit's cells; the 12 macros are empty
   * - LEF abstract
     - dia.lef
     - outline, signal pins on M4 (west, east) and M5 (south), supply pins
       on M9 at the 24 bumps (VDD 8, VDD_DIR 4, VSS 12), obstructions on
       every layer the block uses
   * - Liberty
     - dia_func_on_{ss,tt,ff}.lib, dia_func_off_{ss,tt,ff}.lib
     - one corner per session, written without the clock pin's driving
       cell, with the clock insertion delay, bounded against flat timing
   * - netlist
     - dia.v, dia.pg.v
     - without and with supply pins
   * - SPEF
     - dia_{ss,tt,ff}.spef
     - the kit has one set of extraction rules, so the three files are
       the same
   * - SDC
     - dia_{func_on,func_off,shift}.sdc
     - each mode as the layout is timed, with propagated clocks
   * - UPF
     - dia.upf
     - the power intent that the layout holds, as the router writes it

Timing models
~~~~~~~~~~~~~

The models are written from the routed block with the hand-off parasitics,
one mode and corner per router session, and then bounded against flat
timing of the same block (``make handoff``). The model writer does not
follow the kit's timing arcs from one output of a cell to another, and
``make model_probe`` shows 8.23 ps of missing hold on a buffer, a full
adder and a flop. In release 1.1 the worst hold paths from a rising
``inv_data[55]`` and ``fill_data[52]`` pass the ingress's full adders
(``FAx1``). The writer's hold at ``inv_data[55]`` is 10.29 ps short at SS,
7.91 ps at TT and 5.24 ps at FF, and at ``fill_data[52]`` 1.84 ps short at
TT and 1.77 ps at FF.

The bound step (scripts/bound_model.py) moves every setup or hold time
below the flat figure, every latest clock-to-output below it and every
earliest one above it, at that corner and edge, to the flat figure rounded
away from the optimistic side. It lists each move in the model's header
comment. It moved 63 arcs in each SS model and 64 in each TT and FF model:
the hold times above, and the setup times of the resets, ``pm_sleep_req``
and ``scan_in``, which the writer gives against a propagated clock where
the block was closed to a bound that ignores clock latency (see below).

``make check_views`` then holds each committed model to flat timing in
both modes at SS, TT and FF, at zero port slew and the constraints' 4 fF
load, and at every arc and edge:

- No arc is optimistic by more than 0.01 ps, the last digit of the tables.
- No arc is more than 2 ps pessimistic. At a port that the block was closed
  to by a bound, an arc must lie within 2 ps of the bound's figure or of
  its path's figure against the clock.

In the final whole sign-off run's own scripts every committed model passed,
with 1,554 arcs compared in each ``func_on`` model and 1,538 in each
``func_off`` model, and the LEF matched the layout's outline, its 503
signal pins and the 24 bumps.

The integrator needs no margin of the block's own. The models carry
insertion delay, so their clock-to-output counts from an ideal edge at the
``clk`` or ``apb_pclk`` pin.

Exceptions at the top
~~~~~~~~~~~~~~~~~~~~~

The model writer keeps false paths but leaves out ``set_max_delay``. The
block was closed with these exceptions, in ``func_on`` and ``func_off``:

.. code-block:: tcl

   set crossing_bound 1111
   set resets [get_ports {rst_n apb_presetn}]
   set_max_delay $crossing_bound -ignore_clock_latency -from $resets -to [all_registers -async_pins]
   set_false_path -hold -from $resets -to [all_registers -async_pins]
   set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports pm_sleep_req]
   set_false_path -hold -from [get_ports pm_sleep_req]
   set_max_delay $crossing_bound -ignore_clock_latency -to [get_ports pm_sleep_ack]
   set_false_path -hold -to [get_ports pm_sleep_ack]
   set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports scan_in*]
   set_false_path -hold -from [get_ports scan_in*]
   set_max_delay $crossing_bound -ignore_clock_latency -to [get_ports scan_out*]
   set_false_path -hold -to [get_ports scan_out*]

The top should time these ports in the same way, with the block's pins as
the ends: ``set_max_delay 1111 -ignore_clock_latency`` from the source to
``dia/rst_n``, ``dia/apb_presetn``, ``dia/pm_sleep_req`` and
``dia/scan_in*``, and from ``dia/pm_sleep_ack`` and ``dia/scan_out*`` to
their sinks, each with ``set_false_path -hold``. The inputs' setup times in
the models are the bound's figures, the path within the block and its
margin with no clock latency, so the top's bound then covers the whole
crossing. The outputs' clock-to-output includes the block's clock
insertion, which the bound ignores.

Arcs more than 10 ps pessimistic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every such arc lies at a port that the block was closed to by an exception.
The figures are the most the arc exceeds one of its flat figures, from
``make check_views`` in the own scripts of the final whole sign-off run,
both modes together. They are larger than in release 1.0 because the clock
insertion they contain is larger.

.. list-table::
   :header-rows: 1

   * - arcs
     - SS (ps)
     - TT (ps)
     - FF (ps)
     - reason
   * - setup of ``rst_n``, ``apb_presetn`` and ``pm_sleep_req`` against
       ``clk``
     - 230.3 to 240.0
     - 177.8 to 182.9
     - 149.2 to 151.2
     - bound's figure, above the path's against the propagated clock by
       the clock insertion
   * - setup of ``scan_in`` against ``clk`` (108 arcs)
     - 211.4 to 246.8
     - 165.0 to 187.6
     - 137.2 to 154.8
     - as above
   * - setup of ``rst_n``, ``apb_presetn`` and ``scan_in[8]`` against
       ``apb_pclk``
     - 38.0 to 39.3
     - 30.3 to 31.7
     - 26.5 to 27.9
     - as above, with the ``apb_pclk`` insertion
   * - clock-to-output of ``pm_sleep_ack`` and ``scan_out`` against ``clk``
     - 243.3 to 276.1
     - 183.5 to 207.3
     - 150.4 to 169.2
     - includes the block's clock insertion, which the bound ignores
   * - clock-to-output of ``scan_out`` against ``apb_pclk``
     - 43.6
     - 34.5
     - 30.0
     - as above, with the ``apb_pclk`` insertion

The models also hold hold times for the resets and earliest
clock-to-output for ``pm_sleep_ack`` and ``scan_out`` that the block as
closed does not check, because its exceptions cut them. They lie within
0.3 ps of the paths' own figures, and the top's ``set_false_path -hold``
removes them.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - command
     - output
   * - final whole sign-off, with the own scripts
     - ``make signoff``
     - build/signoff/dia (timing, power, IR and DRC), build/checks/own
   * - clock check
     - ``make check_clock``
     - build/pnr/check_clock.slow.rpt, check_clock.fast.rpt
   * - power split
     - ``make power_split POWER_WORKLOAD=W`` for W = peak, sustained, idle
     - build/power/W/power_split.txt
   * - wake
     - ``make wake_sim`` (RTL, idle block)
     - build/checks/wake/sim.log
   * - scan shift
     - ``make scan_sim``
     - build/gls/6_final/scan/sim.log
   * - hand-off views
     - ``make handoff check_views``
     - build/handoff, build/checks/views.rpt
   * - DRC over the whole die
     - ``make drc_standin drc_layers``
     - build/checks/drc_standin.rpt, drc_layers.rpt

The clock check, the scan shift, the hand-off check and the DRC runs are
among the own scripts of the final whole sign-off run, on the layout and
netlist whose DEF SHA-256 is given at the top, and all 11 own scripts
passed. The bump currents are summed from that run's IR analysis
(build/signoff/dia/ir). The power split ran on the same DEF with the
parasitics of the same run. The hand-off models are those committed for
this layout (``make handoff_commit``), and the sign-off run's rebuilt check
found them equal to the ones it built. The wake run is on the RTL, which
release 1.1 leaves unchanged, so its figures from commit 29259f7 still
hold.