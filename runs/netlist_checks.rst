Own checks on the final layout
==============================

The project's own checks, run on the routed layout of run ``final_final``
(layout scripts at commit 5a88ffb, RTL at commit 6c772a2), with the
targets named below. Each was also run on its bad input in the same
session, and each rejected it.

.. list-table::
   :header-rows: 1

   * - target (command)
     - result
     - bad input, rejected
   * - ``make check_figures``
     - 85,597 placed logic cells (limit 100,000), 10,095 taps, 12 macros;
       SLVT 1.88% of logic cells (limit 28%); die 267.732 x 178.740 um,
       1.4979:1; 24 bump sites on the 50 um checkerboard, offset 10.0 and
       4.0 um, ``VDD_DIR`` over the fence (4 pads), ``VDD`` outside it
       (8 pads), ``VSS`` 12 pads
     - ``make check_figures_bad``: ten crafted layouts and tables
   * - ``make scan_sim``
     - 28 of 28 chains shift through the final netlist (6 region chains of
       422 to 423 flops, 21 always-on ``clk`` chains of 676 to 677, one
       ``apb_pclk`` chain of 58)
     - ``make scan_sim_bad``: chain 7 broken at flop 300, reported as
       chain 7
   * - ``make power_sim`` (four-state, netlist)
     - off, on and off again, from power-up unknowns and from random
       chain contents: 15,858 region nets and 2,536 region flops unknown
       while off, 0 of 14,274 always-on flops went unknown from power-off to
       the end of each wake, the invalidate-all left 322 to 325 cycles
       after each wake began and filtering resumed after it
     - ``make power_sim_bad``: clamps held open, always-on flops reported
       unknown
   * - ``make bist_sim`` (netlist)
     - memory test on all 12 macros mid-traffic: done 0x3f, fail 0x00
     - ``make bist_sim_bad``: write-data bit 5 of bank 2's tag SRAM tied
       to 0 in a copy of the netlist; BIST reads fail 0x04 (engine of
       bank 2), and the bench fails
   * - ``make check_clock``
     - ``clk`` insertion 272.9 ps (slow) and 177.5 ps (fast), at most
       350 ps; skew 40.1 ps and 30.7 ps, within 80 ps, over 16,764 sinks
       (flops and the SRAM clock pins)
     - ``make check_clock_bad``: a 10 ps skew limit and a missing DEF
   * - ``make check_floorplan`` (placed design)
     - outline, 55.44% utilization, settings, halos, 503 pins on their
       sides, macro orientation, fence, supplies, 28 chains each on one side
       and one clock, layers M7 and below
     - ``make check_floorplan_bad``: a pin on the wrong edge and a missing
       DEF

The floorplan check's chain trace follows buffers and inverters since
commit a976b40: the electrical repair at placement puts buffers between a
flop and the next scan input, where the earlier trace stopped.

Not run here: ``make check_latency`` runs the bench's latency test on the
RTL with the kit's cell models (7, 7, 7 and 9 cycles for 1, 2, 4 and 8
pages, limit 9) in CI, not on this netlist. The netlist simulations run
with zero delay, and their LVT and SLVT cell models are copies of the RVT
ones.
