Whole sign-off from a clean checkout
====================================

``make signoff SIGNOFF_THREADS=8`` ran on a fresh clone of commit 68ed1b6,
in an empty folder beside the locked limits and with an empty build folder.
It synthesized the RTL, built the layout and the hand-off views, ran the
sign-off command, and then the own scripts on the same layout. The netlist
and the DEF are byte for byte those of the working build. The whole target
took 35 minutes.

Sign-off ended ``SIGNOFF PASS dia: 30 passed``. Against the final run of
the layout before (runs/signoff_final.rst), the lock check now runs (the
checkout sits beside the locked limits), the rebuilt check compares the
committed hand-off LEF and Liberty, the goals include the outline's die
area, and the strengthened bench catches two more mutants. The figures
equal the record in runs/signoff.csv.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      7 of 7 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 38 s
   PASS  size         2 of 2 items passed, 46 s
   PASS  structure    7 of 7 items passed, 55 s
   PASS  design       14 of 14 items passed, 58 s
   PASS  lvs          7 of 7 items passed, 320 s
   PASS  grid         9 of 9 items passed, 379 s
   PASS  crossings    10 of 10 items passed, 434 s
   PASS  bench        16 of 16 items passed, 498 s
   PASS  equiv        6 of 6 items passed, 502 s
   PASS  parasitics   3 of 3 items passed, 521 s
   PASS  electrical   19 of 19 items passed, 522 s
   PASS  slack        63 of 63 items passed, 525 s
   PASS  corners      14 of 14 items passed, 525 s
   PASS  coverage     3 of 3 items passed, 586 s
   PASS  rtl          7 of 7 items passed, 762 s
   PASS  macros       11 of 11 items passed, 766 s
   PASS  power        4 of 4 items passed, 952 s
   PASS  ir           3 of 3 items passed, 1136 s
   PASS  gatesim      24 of 24 items passed, 1176 s
   PASS  routing      6 of 6 items passed, 1279 s
   PASS  drc          3 of 3 items passed, 1295 s
           note: the deck ran on 98 of the die's 486 windows; --seed draws others
   PASS  exceptions   3 of 3 items passed, 1301 s
   PASS  clocks       24 of 24 items passed, 1302 s
   PASS  constrained  26 of 26 items passed, 1302 s
   PASS  sdc          30 of 30 items passed, 1303 s
   PASS  mutants      2 of 2 items passed, 1404 s
           note: survivor 0 (all): rtl/dia_mbist.sv:77: the value after 'step <= 1'b1;' inverted in 'if (!last_op) begin', in the logic of u_dir.u_mbist_1.step
           note: survivor 93 (control): rtl/dia_mbist.sv:130: '!start' inverted, in the logic of u_dir.u_mbist_2.check_valid
           note: survivor 97 (control): rtl/dia_mbist.sv:48: u_victim_queue_0.u_mbist.has_write stuck at 1
           note: survivor 103 (control): rtl/dia_bank.sv:69: the value after 'if (!read_q) begin' inverted, in the logic of u_dir.u_bank_3.fill_q
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_ops_per_kcycle=1500 synth_cells=75435 die_area_um2=47854 core_area_um2=45944 cell_area_um2=13135 wire_length_um=8.3793e+05 power_mw=73.461 period_ns=1.111 setup_slack_ns=0.090555 hold_slack_ns=0.013011 timed_endpoints=1.0572e+05 exceptions=26 excepted_endpoints=596 max_delays_ns=1.111
   SIGNOFF PASS dia: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS scan_sim (2 s, exit code 0, log build/checks/own/scan_sim.log)
   PASS power_sim (67 s, exit code 0, log build/checks/own/power_sim.log)
   PASS bist_sim (25 s, exit code 0, log build/checks/own/bist_sim.log)
   PASS check_clock (266 s, exit code 0, log build/checks/own/check_clock.log)
   PASS check_figures (1 s, exit code 0, log build/checks/own/check_figures.log)
   PASS check_floorplan (24 s, exit code 0, log build/checks/own/check_floorplan.log)
   PASS check_latency (1 s, exit code 0, log build/checks/own/check_latency.log)
   PASS check_views (15 s, exit code 0, log build/checks/own/check_views.log)
   OWN SCRIPTS PASS: 8 of 8

Not run here: the ``--release`` bars, which a run of their own applies.
