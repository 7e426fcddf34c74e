Release 1.1
===========

Release 1.1 is commit 39dceef, tagged v1.1. It keeps the RTL of release
1.0 (frozen at 6c772a2) and changes the netlist by synthesis: integrated
clock gates in place of hold multiplexers, the outline derived at 54% from
the gated netlist, and the layout, deck patches and hand-off views rebuilt
on it (records "Clock gating in synthesis" and "Sign-off of the gated
layout"). A fresh clone of it, in an empty folder beside the locked limits
and with an empty build folder, ran:

- ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_THREADS=8
  DRC_STANDIN_JOBS=12``: synthesis, the layout with both rounds of deck
  patches, the hand-off views, the whole sign-off run at the release bars
  (``signoff run signoff/dia.toml --release``) and the own scripts (90
  minutes wall, of which the sign-off run took 24 and the DRC stand-in 25);
- ``make handoff`` and ``make check_views`` after it, on the same build
  (nothing was remade, and the views passed);
- ``make ci``, the test command, through .ci/run with an empty ``HOME``:
  once in a second fresh clone of the same commit, side by side with the
  sign-off run, and once on the first clone after it. Both passed 11 of 11.

Layout
------

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256, clean run of 39dceef
   * - build/syn/dia.synth.v
     - e33100309ea4a3074bc005e5a7a8daf73c584959a4e29465966fd198d96b6343
   * - build/pnr/6_final.v
     - 91f19381d33dcfdb578ff4e720ebc26d809f5562af98b524d85fd8a769bcf322
   * - build/pnr/6_final.def
     - 45dff58d7be94220aff3baa10b35aac4b321c3b39a4cacd20cf2d835deb922f7
   * - build/pnr/6_final.gds
     - efa3d636b9e383676618f5732f9e54d0d14755b41736ce97105436ef5db3aa67
   * - build/pnr/6_patches.tsv
     - ebdccadf77a1ab89ed94059aff6694f9a9a13ad093fbbfaa846f2ec41869ebe4
   * - build/pnr/6_repatches.tsv
     - 17a5d868cd4369e2a0ee10e250df9f9d91ee2b520b50f316a86ef587b7dc3c8d

The synthesized netlist, the routed netlist and the DEF equal those of the
development build at 635ecdb (record "Sign-off of the gated layout"), so
the flow repeats exactly on a new machine at 8 router threads. The stage
reports of the run:

.. code-block:: text

   REPORT 1_floorplan cells 62364 ... die_width_um 262.278 die_height_um 174.690 ... utilization_pct 53.97
   REPORT 2_stitch cells 68439 ... scan_chains 28 scan_longest 634 scan_enable_buffers 749 scan_clock_gates 333
   REPORT 5_route cells 75386 ... setup_wns_ps 61.0 ... hold_wns_ps 15.0 ... global_route_overflow 0 ... route_violations 0
   drc_patch: 629 patches, 0 via pads trimmed; M5 markers of the target rules 1144 before, 2 after; M4 markers of the target rules 142 before, 0 after
   REPORT 6_patch deck_patches 629 via_trims 0 reroutes 1 hold_cells 2338 hold_nets 4603
   drc_patch: 3 patches, 0 via pads trimmed; M5 markers of the target rules 4 before, 0 after; M4 markers of the target rules 2 before, 0 after
   REPORT 6_final cells 77216 ... setup_wns_ps 66.6 setup_tns_ps 0.0 hold_wns_ps 15.6 ... deck_patches 632 ... drc_markers 0

The hand-off LEF and the six Liberty models that the run built equal the
committed ones in handoff/ (sign-off's rebuilt check, and ``cmp`` of each
file), so handoff/ was not written again.

Sign-off
--------

.. code-block:: text

   signoff run signoff/dia.toml --release --out build/signoff/dia -j 8
   signoff 1.6d: dia (block, asap7)
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 4 s
   PASS  lvs          7 of 7 items passed, 267 s
   PASS  equiv        6 of 6 items passed, 308 s
   PASS  grid         9 of 9 items passed, 382 s
   PASS  slack        63 of 63 items passed, 634 s
   PASS  rtl          7 of 7 items passed, 635 s
           note: not a full proof: 4 of 52325 compare points rest on 20000 random cycles (u_ingress.fill_head_q[3], u_ingress.fill_head_q[4], u_ingress.inv_head_q[3] and 1 more)
   PASS  power        4 of 4 items passed, 1215 s
   PASS  clocks       24 of 24 items passed, 1308 s
   PASS  gatesim      24 of 24 items passed, 1344 s
   PASS  ir           3 of 3 items passed, 1405 s
   PASS  drc          3 of 3 items passed, 1439 s
           note: the deck ran on 98 of the die's 486 windows; --seed draws others
           note: 63543 markers lie in 8 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 1550 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_ops_per_kcycle=1500 synth_cells=62364 die_area_um2=45817 core_area_um2=43948
   cell_area_um2=12384 wire_length_um=7.3069e+05 power_mw=62.543 period_ns=1.111
   setup_slack_ns=0.080535 hold_slack_ns=0.015237 timed_endpoints=1.0672e+05 exceptions=26
   excepted_endpoints=600 max_delays_ns=1.111
   SIGNOFF PASS dia: 30 passed; not applicable: frozen, antenna, levels, faults

The lines above are excerpts: every other check of the run passed too
(placement, size, design, structure, crossings, bench, parasitics,
electrical, corners, coverage, macros, routing, exceptions, constrained,
sdc, goals). The record check compared the run's figures with
runs/signoff.csv, which the development build's ``--record`` run wrote,
and found all 16 items within bounds. The figures equal that run's to the
last digit. The IR check gave 1.494% on ``VDD``, 1.4736% on ``VDD_DIR``
and 1.5476% on ``VSS``, and the clock pin slew at TT was 43.3 ps.

Own scripts
-----------

.. code-block:: text

   PASS scan_sim (2 s)       PASS power_sim (53 s)      PASS bist_sim (17 s)
   PASS bist_faults (12 s)   PASS check_clock (266 s)   PASS check_figures (2 s)
   PASS check_floorplan (25 s)   PASS check_latency (1 s)   PASS check_views (6 s)
   PASS drc_standin (1495 s)     PASS drc_layers (166 s)
   OWN SCRIPTS PASS: 11 of 11

   pass clock: clk at slow: insertion 327.0 ps, skew 76.5 ps over 16764 sinks
   pass clock: clk at fast: insertion 199.6 ps, skew 41.5 ps over 16764 sinks
   pass chains: 28 chains (4 in the region) of 58 to 634 flops, each on one side and one clock
   pass clock_gates: 56 gates in the region on VDD_DIR and 278 always-on on VDD, each clocking its own side, and no always-on enable reaches a region cell but through a clamp
   pass views: the LEF and 6 models agree with the layout; no arc is more than 0.01 ps optimistic or more than 2 ps pessimistic against flat timing
   pass drc_standin: 486 of 486 windows judged, 269613 markers of 11 rules, 0 outside the 14 stock rules
   pass drc_layers: 54001 markers of 35 rules, 0 outside the stock rules, 164 s

The stand-in's 269,613 markers in stock rules equal the development
build's count.

Test command
------------

.. code-block:: text

   tools PASS 1 s, views PASS 0 s, function PASS 244 s, synth PASS 12 s, flow PASS 32 s,
   gate_bad PASS 22 s, upf_bad PASS 14 s, equivalence PASS 14 s, early PASS 211 s,
   floorplan PASS 31 s, checks PASS 20 s
   11 passed, 0 failed

That is the run in the second clone (10 minutes wall). On the first clone,
after the sign-off run, synthesis and the flow's stages were up to date,
so those steps took seconds, and all 11 passed again (10 minutes wall):

.. code-block:: text

   tools PASS 0 s, views PASS 1 s, function PASS 284 s, synth PASS 1 s, flow PASS 7 s,
   gate_bad PASS 22 s, upf_bad PASS 12 s, equivalence PASS 17 s, early PASS 231 s,
   floorplan PASS 30 s, checks PASS 20 s
   11 passed, 0 failed

Not run for 1.1
---------------

- ``make drc_die`` to its end: on this layout the whole-die deck stayed in
  one well rule on one core and was stopped after 62 minutes (record "DRC
  of the whole die", section Runs on release 1.1).
- ``make model``: the protocol and pipeline models are unchanged since
  release 1.0, and the model checker is not installed on this machine.

After the release run, sign-off's drc check ran with seeds 1 to 16 on the
same GDS and passed each time. With the release run's draw it has judged
367 of the 486 windows (record "DRC windows over several seeds", section
Release 1.1); the stand-in judged all of them.
