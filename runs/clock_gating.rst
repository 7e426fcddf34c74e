Clock gating in synthesis and the tree through the gates
========================================================

Release 1.0 clocked 16,810 flops through one gate, the region's. Every
enable was a hold multiplexer: 11,844 flops behind 1,201 enables, 6,015 of
them in the bank queues (runs/power_baseline.rst). Release 1.1 turns those
enables into integrated clock gates in synthesis and builds the tree
through them. The RTL is unchanged.

No gate at first
----------------

The first synthesis with clock gating turned on gave the same netlist as
before, with the note that no enable could be taken. The synthesis leaves
a multiplexer wherever an enable lies on a path under a timing exception,
and the functional constraints bounded the APB crossings from and to
``[all_registers -clock clk]``. That put every register of ``clk`` on an
exception. With the crossings bounded from clock to clock in the
functional modes, which bounds the same paths, 9,437 bits took gates and
none was left for a late or untimed enable. Shift keeps register ends, so
that the scan ports, timed against ``clk`` while chains of ``apb_pclk``
begin and end at them, keep their own checks (Trondheim-DIA plan, section
Clocking).

Bits behind one gate
--------------------

Three settings were synthesized from the same RTL and constraints, with
sets of fewer than 4 bits left as multiplexers (a gate costs about three):

.. list-table::
   :header-rows: 1

   * - most bits behind a gate
     - gates
     - cells
     - area (um2, macros included)
     - estimated spare at 1,111 ps
   * - the cell's own drive
     - 1,635
     - 63,268
     - 22,243.4
     - 5 ps
   * - 16
     - 619
     - 63,450
     - 22,087.5
     - 2 ps
   * - 32
     - 333
     - 62,324
     - 21,922.7
     - 9 ps

Thirty-two bits is about one leaf of the tree and leaves each bank queue
entry of 63 bits two gates. The filter counters and the tracker's mask
merge hold no enable, so 7,373 flops stay on the free clock. The
synchronizers and the power sequencer are kept out of gating by name.

The tree through the gates
--------------------------

The first layout of the gated netlist (``ICGx1``, the tree builder's
settings of release 1.0) routed with 36.1 ps of setup and no overflow, but
the clock check at the slow corner failed:

::

    FAIL clock: clk at slow: insertion 378.1 ps, skew 79.1 ps over 16764 sinks; insertion over 350 ps

The latest sinks were bank queue entries. Their clock passed six buffers
to the gate (215 ps), the gate (57 ps into one ``BUFx24``), and then a
branch three buffers deep for 32 flops (90 ps). The flops behind one gate
lie spread over their unit, and clusters of the stock span split them into
leaves of nine. The tree builder balances the free flops against these
branches, so the whole tree came out near 300 to 380 ps.

We changed two things, each aimed at one of these delays, and judged them
after the tree and after routing:

- the gate is ``ICGx4``, which drives its branch's root buffer faster;
- the tree's clusters may span 100 um and aim at 50 ps of slew at the slow
  corner, so that a gate's flops take one or two leaves.

Settings tried on the way, each judged by the clock check with placement
parasitics after the tree, did not help alone. Gates of at most 8 bits and
the cell's own drive gave 391 and 417 ps of insertion, and the stock gate
with the new span 411 ps. Gates of at most 16 bits met 348 ps but with
133 ps of skew. A slew aim of 60 ps without the span gave the tree 99 ps of
slew at a register at the slow corner, by the tree builder's own report.
The same check gives the first layout 411 ps after the tree and 378 ps
after routing and extraction, so these placed figures read about 30 ps
high.

.. list-table:: Routed layout, clock check at each corner
   :header-rows: 1

   * - layout
     - insertion SS
     - skew SS
     - insertion FF
     - skew FF
     - setup at route
   * - ``ICGx1``, stock clusters
     - 378.1 ps
     - 79.1 ps
     - not run
     - not run
     - 36.1 ps
   * - ``ICGx4``, 100 um clusters, 50 ps aim
     - 327.0 ps
     - 76.5 ps
     - 199.6 ps
     - 41.5 ps
     - 61.0 ps

The register files' clock pins were then 74 ps of slew at the typical
corner behind the small leaf cell that the tree had chosen next to them.
Each macro now gets a ``BUFx16f`` of its own, and the worst clock pin slew
at the typical corner is 43.3 ps, at a flop. The earliest sink is now a
bank SRAM (250.5 ps), which sets the skew of 76.5 ps against the limit of
80 ps. That margin is small and is left as it is.

The region's lower edge
-----------------------

The narrower die (262.3 x 174.7 um against 267.7 x 178.7 um) keeps the
floorplan of release 1.0. The congestion map of the global route shows
92% of capacity at the worst gcell and none over, and the band of clamps
along the region's lower edge is not among the busy gcells, so the
floorplan was not changed.
