Release 1.0.1
=============

Release 1.0.1 is commit b3d9a30. It changes the hand-off timing models,
their check, the DRC record and the documents, and leaves the RTL and the
layout as they were in release 1.0. A fresh clone of it, in an empty folder
beside the locked limits and with an empty build folder, ran:

- ``make signoff SIGNOFF_THREADS=8 DRC_JOBS=12 SIGNOFF_FLAGS=--release``:
  synthesis, the layout, the hand-off views, the whole sign-off run at the
  release bars (``signoff run signoff/dia.toml --release``) and the own
  scripts (72 minutes);
- ``make handoff`` and ``make check_views`` on the same build.

Layout
------

The routed netlist and DEF are byte for byte those of release 1.0:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256, release 1.0.1 (clean run of b3d9a30)
     - release 1.0 (clean run of 7cffae4)
   * - build/pnr/6_final.v
     - 7ed394344d4c269dc61e3f1bcd9605ae2a0047a11029c2441a82557d28266311
     - 7ed39434...6311
   * - build/pnr/6_final.def
     - 53a959c85012ab951b089e544968d678a2d966853b6d230219c955199219935e
     - 53a959c8...935e

The hand-off LEF and the six Liberty models that the run built equal the
committed ones (sign-off's rebuilt check, and ``cmp`` of each file).

Changes since release 1.0
-------------------------

- The Liberty models are bounded against flat timing. A bound step after
  the model writer moves every optimistic arc to its flat figure and lists
  the moves in the model's header, 64 arcs in each model
  (runs/timing_models.rst).
- ``make check_views`` is one-sided at every arc of both modes at SS, TT
  and FF, with no waiver: at most 0.01 ps optimistic and 2 ps pessimistic.
- The integration notes give the exceptions that the block was closed to,
  for the top, and the arcs more than 10 ps pessimistic, and ask the chip
  for no margin of the block's own.
- ``make drc_standin`` runs the flow's DRC deck over the 124 windows that
  sign-off's draws never judged, among the own scripts
  (runs/drc_standin.rst). The window draw is a ``tool:`` row in
  signoff/pending.
- Records and the plan say what ran and what the design does, and the
  plan's bank queue table carries the reference model's figures.

Sign-off run at the release bars
--------------------------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      7 of 7 items passed, 3 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 49 s
   PASS  size         2 of 2 items passed, 60 s
   PASS  structure    7 of 7 items passed, 68 s
   PASS  design       14 of 14 items passed, 80 s
   PASS  grid         9 of 9 items passed, 103 s
   PASS  equiv        6 of 6 items passed, 331 s
   PASS  lvs          7 of 7 items passed, 389 s
   PASS  bench        16 of 16 items passed, 458 s
   PASS  coverage     3 of 3 items passed, 507 s
   PASS  macros       11 of 11 items passed, 598 s
   PASS  crossings    10 of 10 items passed, 810 s
   PASS  rtl          7 of 7 items passed, 886 s
   PASS  parasitics   3 of 3 items passed, 915 s
   PASS  electrical   19 of 19 items passed, 916 s
   PASS  slack        63 of 63 items passed, 921 s
   PASS  corners      14 of 14 items passed, 921 s
   PASS  power        4 of 4 items passed, 1040 s
   PASS  gatesim      24 of 24 items passed, 1158 s
   PASS  routing      6 of 6 items passed, 1428 s
   PASS  ir           3 of 3 items passed, 1429 s
   PASS  drc          3 of 3 items passed, 1469 s
           note: the deck ran on 98 of the die's 486 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1608 s
   PASS  exceptions   3 of 3 items passed, 1622 s
   PASS  clocks       24 of 24 items passed, 1622 s
   PASS  constrained  26 of 26 items passed, 1623 s
   PASS  sdc          30 of 30 items passed, 1624 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_ops_per_kcycle=1500 synth_cells=75435 die_area_um2=47854 core_area_um2=45944 cell_area_um2=13135 wire_length_um=8.3793e+05 power_mw=73.461 period_ns=1.111 setup_slack_ns=0.090555 hold_slack_ns=0.013011 timed_endpoints=1.0572e+05 exceptions=26 excepted_endpoints=596 max_delays_ns=1.111
   SIGNOFF PASS dia: 30 passed; not applicable: frozen, antenna, levels, faults

The figures equal those of release 1.0, and the mutants check draws the
same four survivors (runs/mutants.rst).

Own scripts
-----------

.. code-block:: text

   PASS scan_sim (2 s, exit code 0, log build/checks/own/scan_sim.log)
   PASS power_sim (56 s, exit code 0, log build/checks/own/power_sim.log)
   PASS bist_sim (25 s, exit code 0, log build/checks/own/bist_sim.log)
   PASS bist_faults (13 s, exit code 0, log build/checks/own/bist_faults.log)
   PASS check_clock (281 s, exit code 0, log build/checks/own/check_clock.log)
   PASS check_figures (2 s, exit code 0, log build/checks/own/check_figures.log)
   PASS check_floorplan (23 s, exit code 0, log build/checks/own/check_floorplan.log)
   PASS check_latency (1 s, exit code 0, log build/checks/own/check_latency.log)
   PASS check_views (4 s, exit code 0, log build/checks/own/check_views.log)
   FAIL drc_standin (1729 s, exit code 2, log build/checks/own/drc_standin.log)
   OWN SCRIPTS FAIL: 1 of 10 failed or could not run

The DRC stand-in judged every listed window and fails on markers of rules
outside the stock lists:

.. code-block:: text

   FAIL drc_standin: 124 of 124 windows judged, 52628 markers of 11 rules, 154
   outside the 14 stock rules; M4.S.3 in 1 windows (2,8); M4.S.4 in 1 windows
   (2,8); M5.S.5 in 32 windows (2,8 2,14 3,12 3,13 3,14 4,10 9,9 9,11 ...)

These come from the router's wiring (runs/drc_standin.rst gives the
causes). They stay open in signoff/pending (``project:drc_standin``), and
``make signoff`` therefore ends with exit code 2.

Hand-off views
--------------

.. code-block:: text

   pass lef: 267.732 by 178.74 um, 503 signal pins on their DEF sides and layers, supply pins at 24 bumps, obstructions on 15 layers
   model func_on ss: 1554 arcs compared, 58 flat checks that the model and the block as closed both leave out
   model func_on ss: early from -0.00 ps (eg_data[49] fall) to +0.47 ps (eg_data[118] rise) over flat
   model func_on ss: hold from -0.01 ps (fill_data[1] fall) to +0.01 ps (inv_data[58] rise) over flat
   model func_on ss: insertion_max from -0.01 ps (apb_pclk fall) to -0.00 ps (apb_pclk rise) over flat
   model func_on ss: insertion_min from -0.00 ps (clk rise) to +0.01 ps (apb_pclk fall) over flat
   model func_on ss: late from +0.07 ps (apb_prdata[7] rise) to +227.39 ps (scan_out[27] rise) over flat
   model func_on ss: setup from -0.01 ps (fill_data[21] fall) to +0.69 ps (inv_data[56] fall) over flat
   model func_on ss: insertion apb_pclk 39.0 to 41.7 ps, clk 185.9 to 233.3 ps
   pass views: the LEF and 6 models agree with the layout; no arc is more than 0.01 ps optimistic or more than 2 ps pessimistic against flat timing

The clock-to-output 227.39 ps over flat is that of ``scan_out[27]``
against the bound it was closed to, one of the arcs that the integration
notes list.

Not run for this release: ``make ci`` on the clean checkout, the own DRC
seeds and the worst-path report. Their last records stand
(runs/release_1.0.rst, runs/drc_windows.rst, runs/worst_paths.rst).
