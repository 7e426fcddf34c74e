Release 1.0
===========

Release 1.0 is commit 0fa4f19. A fresh clone of it, in an empty folder
beside the locked limits and with an empty build folder, ran in turn:

- ``make signoff SIGNOFF_THREADS=8``: synthesis, the layout, the hand-off
  views, the whole sign-off run and the own scripts (34 minutes);
- ``signoff run signoff/dia.toml --release --out build/signoff/release -j 8``
  on the same build.

The netlist and the DEF are byte for byte those of the clean run at 68ed1b6
and of the working build, and the hand-off LEF and Liberty equal the
committed ones (rebuilt check).

Whole run and own scripts
-------------------------

.. code-block:: text

   figures: bench_ops_per_kcycle=1500 synth_cells=75435 die_area_um2=47854 core_area_um2=45944 cell_area_um2=13135 wire_length_um=8.3793e+05 power_mw=73.461 period_ns=1.111 setup_slack_ns=0.090555 hold_slack_ns=0.013011 timed_endpoints=1.0572e+05 exceptions=26 excepted_endpoints=596 max_delays_ns=1.111
   SIGNOFF PASS dia: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 2 s
   PASS  placement    4 of 4 items passed, 32 s
   PASS  size         2 of 2 items passed, 42 s
   PASS  design       14 of 14 items passed, 43 s
   PASS  structure    7 of 7 items passed, 48 s
   PASS  grid         9 of 9 items passed, 81 s
   PASS  crossings    10 of 10 items passed, 202 s
   PASS  equiv        6 of 6 items passed, 203 s
   PASS  lvs          7 of 7 items passed, 252 s
   PASS  bench        16 of 16 items passed, 312 s
   PASS  coverage     3 of 3 items passed, 371 s
   PASS  rtl          7 of 7 items passed, 522 s
   PASS  parasitics   3 of 3 items passed, 639 s
   PASS  electrical   19 of 19 items passed, 640 s
   PASS  slack        63 of 63 items passed, 643 s
   PASS  corners      14 of 14 items passed, 643 s
   PASS  macros       11 of 11 items passed, 658 s
   PASS  power        4 of 4 items passed, 912 s
   PASS  routing      6 of 6 items passed, 917 s
   PASS  gatesim      24 of 24 items passed, 1022 s
   PASS  ir           3 of 3 items passed, 1079 s
   PASS  exceptions   3 of 3 items passed, 1210 s
   PASS  clocks       24 of 24 items passed, 1210 s
   PASS  constrained  26 of 26 items passed, 1210 s
   PASS  sdc          30 of 30 items passed, 1211 s
   PASS  drc          3 of 3 items passed, 1212 s
   PASS  mutants      2 of 2 items passed, 1309 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   PASS scan_sim (1 s, exit code 0, log build/checks/own/scan_sim.log)
   PASS power_sim (52 s, exit code 0, log build/checks/own/power_sim.log)
   PASS bist_sim (22 s, exit code 0, log build/checks/own/bist_sim.log)
   PASS bist_faults (11 s, exit code 0, log build/checks/own/bist_faults.log)
   PASS check_clock (278 s, exit code 0, log build/checks/own/check_clock.log)
   PASS check_figures (1 s, exit code 0, log build/checks/own/check_figures.log)
   PASS check_floorplan (26 s, exit code 0, log build/checks/own/check_floorplan.log)
   PASS check_latency (1 s, exit code 0, log build/checks/own/check_latency.log)
   PASS check_views (19 s, exit code 0, log build/checks/own/check_views.log)
   OWN SCRIPTS PASS: 9 of 9

Release netlist simulations
---------------------------

The four-state power simulation (region off, on and off again, from the
unknown state of power-up and from random bits shifted into the chains) and
the memory test on all 12 macros ran on the release netlist
(build/pnr/6_final.v) as part of the own scripts above:

.. code-block:: text

   first sleep: region off, 15858 nets and 2536 flops unknown, 1378 of 14274 always-on flops unknown before
   first sleep: invalidate-all left 325 cycles after the wake began, pm_sleep_ack fell in cycle 1706
   first sleep: 110 invalidations broadcast up to the invalidate-all, 12 filtered after it
   first sleep: 734 cycles checked from power-off to the end of the wake, 0 always-on flops went unknown
   second sleep: region off, 15858 nets and 2536 flops unknown, 1378 of 14274 always-on flops unknown before
   second sleep: invalidate-all left 324 cycles after the wake began, pm_sleep_ack fell in cycle 3054
   second sleep: 115 invalidations broadcast up to the invalidate-all, 12 filtered after it
   second sleep: 729 cycles checked from power-off to the end of the wake, 0 always-on flops went unknown
   POWER PASS test=power
   first sleep: region off, 15858 nets and 2536 flops unknown, 488 of 14274 always-on flops unknown before
   first sleep: invalidate-all left 324 cycles after the wake began, pm_sleep_ack fell in cycle 2724
   first sleep: 115 invalidations broadcast up to the invalidate-all, 11 filtered after it
   first sleep: 734 cycles checked from power-off to the end of the wake, 0 always-on flops went unknown
   second sleep: region off, 15858 nets and 2536 flops unknown, 488 of 14274 always-on flops unknown before
   second sleep: invalidate-all left 325 cycles after the wake began, pm_sleep_ack fell in cycle 4082
   second sleep: 122 invalidations broadcast up to the invalidate-all, 16 filtered after it
   second sleep: 742 cycles checked from power-off to the end of the wake, 0 always-on flops went unknown
   POWER PASS test=power
   bist: BIST reads 0x0000003f (done 0x3f, fail 0x00) after 46 STATUS reads
   POWER PASS test=bist

Release run
-----------

The release bars allow nothing open. The run ended ``SIGNOFF PASS dia: 30
passed``, with the same figures as the record; the project's own rows in
signoff/pending name no check of the configuration, so the run judged
nothing under them. The mutants check draws the same four survivors as
the whole run (runs/mutants.rst), within the bars.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      7 of 7 items passed, 3 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 47 s
   PASS  size         2 of 2 items passed, 51 s
   PASS  structure    7 of 7 items passed, 62 s
   PASS  design       14 of 14 items passed, 76 s
   PASS  grid         9 of 9 items passed, 152 s
   PASS  lvs          7 of 7 items passed, 323 s
   PASS  equiv        6 of 6 items passed, 385 s
   PASS  coverage     3 of 3 items passed, 419 s
   PASS  crossings    10 of 10 items passed, 539 s
   PASS  bench        16 of 16 items passed, 569 s
   PASS  macros       11 of 11 items passed, 637 s
   PASS  power        4 of 4 items passed, 658 s
   PASS  rtl          7 of 7 items passed, 795 s
   PASS  ir           3 of 3 items passed, 820 s
   PASS  parasitics   3 of 3 items passed, 858 s
   PASS  electrical   19 of 19 items passed, 859 s
   PASS  slack        63 of 63 items passed, 862 s
   PASS  corners      14 of 14 items passed, 862 s
   PASS  gatesim      24 of 24 items passed, 925 s
   PASS  routing      6 of 6 items passed, 957 s
   PASS  drc          3 of 3 items passed, 1141 s
           note: the deck ran on 98 of the die's 486 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1244 s
           note: survivor 0 (all): rtl/dia_mbist.sv:77: the value after 'step <= 1'b1;' inverted in 'if (!last_op) begin', in the logic of u_dir.u_mbist_1.step
           note: survivor 93 (control): rtl/dia_mbist.sv:130: '!start' inverted, in the logic of u_dir.u_mbist_2.check_valid
           note: survivor 97 (control): rtl/dia_mbist.sv:48: u_victim_queue_0.u_mbist.has_write stuck at 1
           note: survivor 103 (control): rtl/dia_bank.sv:69: the value after 'if (!read_q) begin' inverted, in the logic of u_dir.u_bank_3.fill_q
   PASS  clocks       24 of 24 items passed, 1369 s
   PASS  exceptions   3 of 3 items passed, 1369 s
   PASS  constrained  26 of 26 items passed, 1369 s
   PASS  sdc          30 of 30 items passed, 1370 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_ops_per_kcycle=1500 synth_cells=75435 die_area_um2=47854 core_area_um2=45944 cell_area_um2=13135 wire_length_um=8.3793e+05 power_mw=73.461 period_ns=1.111 setup_slack_ns=0.090555 hold_slack_ns=0.013011 timed_endpoints=1.0572e+05 exceptions=26 excepted_endpoints=596 max_delays_ns=1.111
   SIGNOFF PASS dia: 30 passed; not applicable: frozen, antenna, levels, faults

Not part of the release run: the own DRC seeds (runs/drc_windows.rst), the
worst-path report (runs/worst_paths.rst) and ``make ci``, which passed all
eleven of its steps on a clean checkout of 0fa4f19.

