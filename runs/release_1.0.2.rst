Release 1.0.2
=============

Release 1.0.2 is commit 604ac4a. It keeps the RTL, the netlist and the
placement of release 1.0, and adds metal to the routed layout where the
flow's DRC deck for the kit holds rules that the router does not follow
(the record "Deck patches of the routed layout"). A fresh clone of it, in
an empty folder beside the locked limits and with an empty build folder,
ran:

- ``make signoff SIGNOFF_THREADS=8 DRC_JOBS=12 SIGNOFF_FLAGS=--release``:
  synthesis, the layout with its deck patches, the hand-off views, the
  whole sign-off run at the release bars (``signoff run signoff/dia.toml
  --release``) and the own scripts (84 minutes, of which the DRC stand-in
  took 28);
- ``make ci``, the test command, on the same clone (11 of 11 passed).

Layout
------

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256, release 1.0.2 (clean run of 604ac4a)
     - releases 1.0 and 1.0.1
   * - build/pnr/6_final.v
     - 7ed394344d4c269dc61e3f1bcd9605ae2a0047a11029c2441a82557d28266311
     - 7ed39434...6311 (the same)
   * - build/pnr/6_final.def
     - e450c7dd6dee912523033cf480c0d7f422863b348db96eb1913425666a728fc4
     - 53a959c8...935e
   * - build/pnr/6_fill.def
     - 53a959c85012ab951b089e544968d678a2d966853b6d230219c955199219935e
     - the final DEF of 1.0 and 1.0.1
   * - build/pnr/6_patches.tsv
     - 205cac9521440c4938dbad024b49722552637f10958daa65a5f982654161744d
     - (new)

The filled layout before the patches is byte for byte the final layout of
releases 1.0 and 1.0.1. The patch list equals the one that ``make final``
wrote on the development build at 994978a, so the step repeats exactly.
The hand-off LEF and the six Liberty models that the run built equal the
committed ones (sign-off's rebuilt check, and ``cmp`` of each file).

Sign-off
--------

.. code-block:: text

   signoff run signoff/dia.toml --release --out build/signoff/dia -j 8
   signoff 1.6d: dia (block, asap7)
   PASS  rebuilt      7 of 7 items passed, 2 s
   PASS  routing      6 of 6 items passed, 1178 s
   PASS  drc          3 of 3 items passed, 1220 s
           note: the deck ran on 98 of the die's 486 windows; --seed draws others
           note: 65302 markers lie in 11 rules that stock blocks break too, and are not judged
   figures: bench_ops_per_kcycle=1500 synth_cells=75435 die_area_um2=47854 core_area_um2=45944
   cell_area_um2=13135 wire_length_um=8.3793e+05 power_mw=73.461 period_ns=1.111
   setup_slack_ns=0.090555 hold_slack_ns=0.013011 timed_endpoints=1.0572e+05 exceptions=26
   excepted_endpoints=596 max_delays_ns=1.111
   SIGNOFF PASS dia: 30 passed; not applicable: frozen, antenna, levels, faults

The figures are those of releases 1.0 and 1.0.1, to the last digit. The
drc check drew the same 98 windows as the seed-0 run of release 1.0
(``scripts/drc_windows.py`` on both run folders: 0 new). In them it found
no marker of M5.S.5, M4.S.3 or M4.S.4, where release 1.0's run had 280, 27
and 13, which sign-off counts as stock; every other rule's count is the
same.

Own scripts
-----------

.. code-block:: text

   PASS scan_sim (2 s)      PASS power_sim (68 s)     PASS bist_sim (30 s)
   PASS bist_faults (13 s)  PASS check_clock (272 s)  PASS check_figures (1 s)
   PASS check_floorplan (27 s)  PASS check_latency (1 s)  PASS check_views (6 s)
   PASS drc_standin (1682 s)
   OWN SCRIPTS PASS: 10 of 10

   pass views: the LEF and 6 models agree with the layout; no arc is more than
   0.01 ps optimistic or more than 2 ps pessimistic against flat timing
   pass drc_standin: 124 of 124 windows judged, 52474 markers of 8 rules,
   0 outside the 14 stock rules

The stand-in's markers by rule are in "DRC stand-in over the windows
sign-off never judged", section Release 1.0.2.

Whole die
---------

``make drc_layers`` (commit e91e15f, on the development build whose
6_final.def has the same SHA-256 as above) ran the deck's 28 rules of M4,
M5 and their vias over the whole die: 68 M4.S.2, 69 M4.S.3 and 1 M4.S.4
markers remain outside the stock rules, all in windows that sign-off's
draws judged, and it fails. These stay open (signoff/pending,
``project:drc_layers``).

Test command
------------

``make ci`` on the same clone, after the sign-off run:

.. code-block:: text

   tools PASS 1 s, views PASS 0 s, function PASS 232 s, synth PASS 1 s, flow PASS 10 s,
   gate_bad PASS 40 s, upf_bad PASS 14 s, equivalence PASS 12 s, early PASS 230 s,
   floorplan PASS 27 s, checks PASS 21 s
   11 passed, 0 failed

Not run for 1.0.2
-----------------

- sign-off's drc check with seeds 1 to 12 on the patched layout: those
  seeds judged the layout before the patches. The patches add only M4 and
  M5 metal, and ``make drc_layers`` covers every rule of those layers and
  their vias over the whole die;
- the worst-path report (``make paths_report``); the netlist and the
  timing figures are those of release 1.0.
