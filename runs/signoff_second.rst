Second whole sign-off run
=========================

``signoff run signoff/dia.toml --record`` with eight jobs, on the routed
layout built from commit d0ec9d0 (RTL with the reset synchronizer's
bypass cell, electrical repair at placement and after the tree, the tree's
slew aim, the region chain clamps' names). It reached a verdict: FAIL, with
26 checks passed and two failed.

.. code-block:: text

   signoff 1.6d: dia (block, asap7); logs in /var/cache/dia-build/signoff/dia
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 39 s
   PASS  size         2 of 2 items passed, 52 s
   PASS  structure    7 of 7 items passed, 62 s
   PASS  design       14 of 14 items passed, 65 s
   PASS  equiv        6 of 6 items passed, 286 s
   PASS  lvs          7 of 7 items passed, 349 s
   PASS  grid         9 of 9 items passed, 468 s
   PASS  bench        16 of 16 items passed, 525 s
   PASS  crossings    10 of 10 items passed, 536 s
   PASS  coverage     3 of 3 items passed, 618 s
   PASS  rtl          7 of 7 items passed, 766 s
   PASS  power        4 of 4 items passed, 820 s
   PASS  macros       11 of 11 items passed, 834 s
   PASS  parasitics   3 of 3 items passed, 842 s
   FAIL  electrical   16 of 19 items passed, 843 s
           fail slew/func_on/SS: 65 pins over; worst u_rst_sync.u_bypass/B1 0.4625 ns (at most 0.32), u_rst_sync_pclk.u_bypass/B1 0.4526 ns (at most 0.32)
           fail slew/func_off/SS: 65 pins over; worst u_rst_sync.u_bypass/B1 0.4625 ns (at most 0.32), u_rst_sync_pclk.u_bypass/B1 0.4526 ns (at most 0.32)
           fail slew/shift/SS: 65 pins over; worst u_rst_sync.u_bypass/B1 0.4625 ns (at most 0.32), u_rst_sync_pclk.u_bypass/B1 0.4526 ns (at most 0.32)
   PASS  slack        63 of 63 items passed, 846 s
   PASS  corners      14 of 14 items passed, 846 s
   PASS  routing      6 of 6 items passed, 902 s
   FAIL  ir           1 of 3 items passed, 1162 s
           fail drop/VDD: 2.4479 % (at most 2.4), 17.1 mV at clkbuf_leaf_278_clk (260.496, 172.53)
           fail drop/VSS: 2.6181 % (at most 2.4), 18.3 mV at clkbuf_leaf_278_clk (260.496, 172.8)
   PASS  gatesim      24 of 24 items passed, 1183 s
   PASS  drc          3 of 3 items passed, 1236 s
   PASS  mutants      2 of 2 items passed, 1389 s
   PASS  clocks       24 of 24 items passed, 1424 s
   PASS  exceptions   3 of 3 items passed, 1424 s
   PASS  constrained  26 of 26 items passed, 1424 s
   PASS  sdc          30 of 30 items passed, 1424 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL dia (not signed off): 26 passed; failed: ir, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
   done

Against the first run, the reset synchronizer bypass as one AND-OR cell
cleared the crossings check (1,103 crossings from the raw resets in the
functional modes), the escaped names of the region chain clamps cleared the
parasitics, power and IR runs (``net not found``), and the tree's slew aim
cleared the clock slew (56.5 ps at the typical corner, limit 60).

Figures of the run (report.json): setup slack 42.7 ps, hold slack 12.4 ps,
clock latency 229 ps, skew 29.8 ps, power 73.4 mW at the peak workload,
lines 98.8%, branches 99.2%, mutants 90%, 85,596 placed cells, 56.1%
utilization, DRC and router violations 0.

The two misses and what came of them:

- electrical: 65 pins over the 0.32 ns slew limit at SS, the four reset
  synchronizer bypass cells (0.46 ns, one inverter of ``test_mode`` across
  the die) and the scan_en tree's first level (up to 0.37 ns). The flow's
  repair after the tree had seen these nets under the limit by the
  placement estimate. The repair now runs again on the global routes'
  estimate with 15% margins and the static controls free.
- ir: VDD 2.45% and VSS 2.62% against 2.4%, at a clock leaf in the
  north-east corner, in the always-on column east of the fence. The bump
  array had put no VDD pad north of y = 53 um: every supply site inside the
  fence feeds the region, and the array was chosen for the region's pads.
  It is now chosen for the shortest distance from any cell to a pad of its
  supply (76 um), which puts VDD pads in both always-on columns.
