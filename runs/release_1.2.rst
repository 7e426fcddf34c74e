Release 1.2
===========

Release 1.2 is commit 018fb76, tagged v1.2. It keeps release 1.1's RTL,
testbench, constraints and layout scripts, so its first layout is release
1.1's, and adds the broadcast override as a change order on that layout
(record "Change order of release 1.2: the broadcast override"). A fresh
clone of it, in an empty folder beside the locked limits and with an empty
build folder, ran:

- ``make signoff SIGNOFF_FLAGS=--release``: synthesis and the whole layout
  of release 1.1, sign-off of ``signoff/dia.toml`` at the release bars on
  it, the change order (patches, synthesis of the patched RTL, the layout
  stage on release 1.1's final database, deck patches, fill and GDS),
  sign-off of ``signoff/dia_eco.toml`` at the release bars, and the 11 own
  scripts on the change order's layout (351 minutes wall);
- ``make handoff`` and ``make check_views`` after it, on the same build;
- ``make ci``, the test command, through .ci/run with an empty ``HOME``,
  in a second fresh clone of the same commit, side by side with the
  sign-off run;
- ``make model`` in a third fresh clone of the same commit.

A first clean run of commit 21a6051, the commit before, had ended the same
way (both configurations ``SIGNOFF PASS``, the own scripts 11 of 11, the
test command 12 of 12), but at that commit ``make check_views`` from the
project's root held the committed views of release 1.2 to release 1.1's
layout, a fault that would have failed on the arcs that the change moved.
018fb76 fixed that. A first run of 018fb76 had passed both sign-off runs
when the machine was replaced, before its own scripts ended. The logs of both earlier runs were lost with that machine, so the
figures below are all from the run described here.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256, clean run of 018fb76
   * - build/syn/dia.synth.v (release 1.1)
     - e33100309ea4a3074bc005e5a7a8daf73c584959a4e29465966fd198d96b6343
   * - build/pnr/6_final.v (release 1.1)
     - 91f19381d33dcfdb578ff4e720ebc26d809f5562af98b524d85fd8a769bcf322
   * - build/pnr/6_final.def (release 1.1)
     - 45dff58d7be94220aff3baa10b35aac4b321c3b39a4cacd20cf2d835deb922f7
   * - build/pnr/6_final.gds (release 1.1)
     - 4f378e861657f668082b381ca1ce2ad131d72c65c8f127662a77e8683e7509a4
   * - build/eco/syn/dia.synth.v (patched RTL)
     - 587b7bfb70f07c4a3dd98dcbae3f8fb90b93d4e8367ff08cc6691ca85174991a
   * - build/eco/pnr/6_final.v (release 1.2)
     - 69dbb5fcea5a7f57f8853cd89ce0a6bc3eed705e21d9e2f25a14827b565bb136
   * - build/eco/pnr/6_final.def (release 1.2)
     - cb0e4f53b6edde641ab83f2d0f9634fd0a50ae7665548828030c21d2b6fed008
   * - build/eco/pnr/6_final.gds (release 1.2)
     - ec174c795e4cebba5183a28e01f9ee6c2394eae21f982ee936c9945f705ecc3b

Release 1.1's synthesized netlist, routed netlist and DEF keep the SHA-256
of its own release run (record "Release 1.1"), so ``make`` still builds
release 1.1's layout byte for byte. The GDS files carry the time of their
writing, so their SHA-256 changes from run to run. The change order's
synthesized netlist, routed netlist and DEF equal those of the development
build whose ``--record`` run wrote runs/signoff.csv.

Sign-off
--------

Both configurations ended ``SIGNOFF PASS`` at the release bars, with 4
jobs each, one after the other. Excerpts of the release 1.1
layout's run:

.. code-block:: text

   signoff run signoff/dia.toml --release --out build/signoff/dia -j 4
   signoff 1.6d: dia (block, asap7)
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 318 s
   PASS  lvs          7 of 7 items passed, 369 s
   PASS  rtl          7 of 7 items passed, 961 s
           note: not a full proof: 4 of 52325 compare points rest on 20000 random cycles (u_ingress.fill_head_q[3], u_ingress.fill_head_q[4], u_ingress.inv_head_q[3] and 1 more)
   PASS  slack        63 of 63 items passed, 1574 s
   PASS  power        4 of 4 items passed, 1736 s
   PASS  bench        16 of 16 items passed, 1803 s
   PASS  routing      6 of 6 items passed, 2606 s
   PASS  ir           3 of 3 items passed, 2712 s
   PASS  gatesim      24 of 24 items passed, 3510 s
   PASS  clocks       24 of 24 items passed, 3942 s
   PASS  drc          3 of 3 items passed, 4259 s
           note: the deck ran on 98 of the die's 486 windows; --seed draws others
           note: 63543 markers lie in 8 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 4440 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_ops_per_kcycle=1500 synth_cells=62364 die_area_um2=45817 core_area_um2=43948
   cell_area_um2=12384 wire_length_um=7.3069e+05 power_mw=62.543 period_ns=1.111
   setup_slack_ns=0.080535 hold_slack_ns=0.015237 timed_endpoints=1.0672e+05 exceptions=26
   excepted_endpoints=600 max_delays_ns=1.111
   SIGNOFF PASS dia: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ``rebuilt`` items, which compare the hand-off views, now belong to the
change order's configuration, since the views are release 1.2's. Excerpts
of the change order's run:

.. code-block:: text

   signoff run signoff/dia_eco.toml --release --out build/signoff/dia_eco -j 4
   signoff 1.6d: dia_eco (block, asap7)
   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 6 s
   PASS  equiv        6 of 6 items passed, 387 s
   PASS  frozen       7 of 7 items passed, 404 s
           note: placement: frozen.except allows 9 changes
           note: clock_tree: frozen.except allows 1 changes
   PASS  lvs          7 of 7 items passed, 605 s
   PASS  slack        63 of 63 items passed, 2132 s
   PASS  power        4 of 4 items passed, 2266 s
   PASS  bench        16 of 16 items passed, 2425 s
   PASS  rtl          7 of 7 items passed, 2678 s
           note: not a full proof: 3 of 52328 compare points rest on 20000 random cycles (u_ingress.fill_head_q[3], u_ingress.fill_head_q[4], u_ingress.inv_head_q[3])
   PASS  ir           3 of 3 items passed, 2852 s
   PASS  routing      6 of 6 items passed, 3136 s
   PASS  gatesim      24 of 24 items passed, 4008 s
   PASS  clocks       24 of 24 items passed, 4576 s
   PASS  drc          3 of 3 items passed, 4900 s
           note: the deck ran on 98 of the die's 486 windows; --seed draws others
           note: 63566 markers lie in 8 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 5076 s
   PASS  goals        6 of 6 items passed, 0 s
           note: nets_rerouted = 121, with no bound
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_ops_per_kcycle=1500 synth_cells=62403 die_area_um2=45817 core_area_um2=43948
   cell_area_um2=12387 wire_length_um=7.3119e+05 power_mw=62.545 period_ns=1.111
   setup_slack_ns=0.080919 hold_slack_ns=0.015237 timed_endpoints=1.0673e+05 exceptions=26
   excepted_endpoints=600 max_delays_ns=1.111
   SIGNOFF PASS dia_eco: 31 passed; not applicable: antenna, levels, faults

Every other check of both runs passed too (placement, size, structure,
design, grid, crossings, macros, electrical, parasitics, corners, coverage,
exceptions, constrained, sdc and goals). The record check of each run
compared its figures with runs/signoff.csv, written by the development
build's ``--record`` runs, and found all 16 items within bounds. The
frozen check of the change order judged 49 cells added, 0 moved, 9
removed, 1 resized and 121 nets rerouted, the development build's figures
(record "Change order of release 1.2: the broadcast override", section
Routing, explains the 6 nets beyond the touched ones). On the change
order's layout the IR check gave 1.494% on ``VDD``, 1.4736% on
``VDD_DIR`` and 1.5476% on ``VSS``, the clock pin slew at TT was 43.3 ps
over 16,811 pins, and the ``rebuilt`` items found the committed LEF and
six Liberty models equal to the ones that the run built.

The two configurations list the same four mutant survivors, all in RTL
that the change order does not touch (record "Mutants after the test-mode
and reset runs" gives their reasons).

Own scripts
-----------

The own scripts ran on the change order's layout, the delivered design.

.. code-block:: text

   PASS scan_sim (7 s)           PASS power_sim (146 s)     PASS bist_sim (56 s)
   PASS bist_faults (24 s)       PASS check_clock (532 s)   PASS check_figures (3 s)
   PASS check_floorplan (115 s)  PASS check_latency (1 s)   PASS check_views (11 s)
   PASS drc_standin (5878 s)     PASS drc_layers (233 s)
   OWN SCRIPTS PASS: 11 of 11

   chain  9 always_on clk length 619 inverts 0: 116 bits checked, 0 wrong, 0 unknown PASS
   scan summary: 28 of 28 chains pass
   pass clock: clk at slow: insertion 327.0 ps, skew 76.5 ps over 16765 sinks
   pass clock: clk at fast: insertion 199.6 ps, skew 41.5 ps over 16765 sinks
   pass slvt: 1.91% of the logic cells, limit 28%
   pass cells: 77256 placed logic cells against the limit of 100000 and the planned 50000
   pass latency: 1, 2, 4, 8 pages within 9 cycles
   pass layers: signal pins and wires on M7 and below
   pass views: the LEF and 6 models agree with the layout; no arc is more than 0.01 ps optimistic or more than 2 ps pessimistic against flat timing
   bist_faults: all 23 cases gave the expected flags
   pass drc_standin: 486 of 486 windows judged, 269645 markers of 11 rules, 0 outside the 14 stock rules
   pass drc_layers: 54015 markers of 35 rules, 0 outside the stock rules, 228 s

The DRC stand-in ran with its default of 6 jobs, so it took 98 minutes,
against 25 at 12 jobs in release 1.1's release run. Its markers in stock
rules are 32 more than release 1.1's 269,613, and the layers run's 14 more
than its 54,001. The change order is the only difference between the two
layouts, and the added markers are in stock rules only.

Test command
------------

``make ci`` through .ci/run with an empty ``HOME``, in a second fresh
clone of 018fb76, side by side with the layout stages of the release run
(17 minutes wall):

.. code-block:: text

   tools PASS 1 s, views PASS 1 s, function PASS 337 s, eco_function PASS 87 s,
   synth PASS 21 s, flow PASS 55 s, gate_bad PASS 34 s, upf_bad PASS 21 s,
   equivalence PASS 22 s, early PASS 376 s, floorplan PASS 43 s, checks PASS 25 s
   12 passed, 0 failed

Hand-off views
--------------

``make handoff`` (30 s wall) and
``make check_views`` passed after the sign-off run, on the same build:

.. code-block:: text

   pass lef: 262.278 by 174.69 um, 503 signal pins on their DEF sides and layers, supply pins at 24 bumps, obstructions on 15 layers
   pass views: the LEF and 6 models agree with the layout; no arc is more than 0.01 ps optimistic or more than 2 ps pessimistic against flat timing

The LEF and the six Liberty models built from the change order's layout
equal the committed ones in handoff/ (``cmp`` of each file), so handoff/
was not written again. The LEF is also unchanged since release 1.1
(commit 39dceef), since pins and outline are frozen.

Models
------

``make model`` ran the models of release 1.1 and then the patched ones of
release 1.2, each with two threads, in 17 minutes wall beside the sign-off
run. Every run ended with no error found:

.. code-block:: text

   protocol_traffic: 2034648 states, 7307532 rules fired in 51s.
   protocol_two_ways: 1100059 states, 3926597 rules fired in 23s.
   protocol_power: 8076653 states, 39360367 rules fired in 182s.
   pipeline: 86739 states, 4723712 rules fired in 45s.
   protocol_traffic: 2482552 states, 9543119 rules fired in 93s.      (release 1.2)
   protocol_two_ways: 1821686 states, 7125924 rules fired in 58s.     (release 1.2)
   protocol_power: 9134468 states, 44708395 rules fired in 257s.      (release 1.2)
   pipeline: 86739 states, 8391104 rules fired in 75s.                (release 1.2)

The state counts equal those of the development build (the plan, section
Release 1.2 change order, Models). The patched power run took 257 s beside the
sign-off run, against 210 s alone, within the 300 s time-out at which
``make model`` fails. The reference model's latency and queue-sizing runs
printed 7, 7, 7 and 9 cycles and 1,500 operations per 1,000 cycles at a
bank queue depth of 20.

Not run for 1.2
---------------

- ``make drc_die`` to its end, as for release 1.1 (record "DRC of the
  whole die").
- The own scripts on release 1.1's frozen layout: its netlist and DEF are
  those of release 1.1's release run, where they passed 11 of 11 (record
  "Release 1.1").
