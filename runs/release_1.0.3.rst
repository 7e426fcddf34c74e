Release 1.0.3
=============

Release 1.0.3 is commit 8e6cad4. It keeps the RTL, the netlist, the
placement and the deck patches of release 1.0.2, and takes one cut of two
out of 36 power-grid vias whose M4 pads ended 36 nm from signal metal
(section "Supply via trims" of the record "Deck patches of the routed
layout"). A fresh clone of it, in an empty folder beside the locked
limits and with an empty build folder, ran:

- ``make signoff SIGNOFF_THREADS=8 DRC_JOBS=12 SIGNOFF_FLAGS=--release``:
  synthesis, the layout with its deck patches and via trims, the hand-off
  views, the whole sign-off run at the release bars (``signoff run
  signoff/dia.toml --release``) and the own scripts, ``drc_layers`` now
  among them (83 minutes, of which the DRC stand-in took 24);
- ``make ci``, the test command, on the same clone (11 of 11 passed).

The clean run of the commit before it, ed81312, failed sign-off's grid
and IR checks on one trimmed via; 8e6cad4 mends that (the record above
gives the run's lines and the cause).

Layout
------

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256, release 1.0.3 (clean run of 8e6cad4)
     - release 1.0.2
   * - build/pnr/6_final.v
     - 7ed394344d4c269dc61e3f1bcd9605ae2a0047a11029c2441a82557d28266311
     - 7ed39434...6311 (the same, as in 1.0 and 1.0.1)
   * - build/pnr/6_final.def
     - c07502cd953f7a699e0b8d4472ef857820a90963bceef118f9f0e7bd0c345f26
     - e450c7dd...8fc4
   * - build/pnr/6_fill.def
     - 53a959c85012ab951b089e544968d678a2d966853b6d230219c955199219935e
     - 53a959c8...935e (the same)
   * - build/pnr/6_patches.tsv
     - 02dc382bb422bb4b37ccfc52b35f5ab338e6c14146d24fd0b91ab8ddf03be4da
     - 205cac95...744d: the same 692 pieces, without the 36 trim lines,
       and a header that names pieces only

The patch list and the DEF equal those that ``make final`` wrote on the
development build at 8e6cad4, so the steps repeat exactly. The hand-off
LEF and the six Liberty models that the run built equal the committed
ones (sign-off's rebuilt check, and ``cmp`` of each file), so handoff/ was
not written again.

Sign-off
--------

.. code-block:: text

   signoff run signoff/dia.toml --release --out build/signoff/dia -j 8
   signoff 1.6d: dia (block, asap7)
   PASS  rebuilt      7 of 7 items passed, 2 s
   PASS  grid         9 of 9 items passed, 581 s
   PASS  routing      6 of 6 items passed, 1185 s
   PASS  ir           3 of 3 items passed, 1238 s
   PASS  drc          3 of 3 items passed, 1288 s
           note: the deck ran on 98 of the die's 486 windows; --seed draws others
           note: 65293 markers lie in 11 rules that stock blocks break too, and are not judged
   figures: bench_ops_per_kcycle=1500 synth_cells=75435 die_area_um2=47854 core_area_um2=45944
   cell_area_um2=13135 wire_length_um=8.3793e+05 power_mw=73.461 period_ns=1.111
   setup_slack_ns=0.090555 hold_slack_ns=0.013011 timed_endpoints=1.0572e+05 exceptions=26
   excepted_endpoints=596 max_delays_ns=1.111
   SIGNOFF PASS dia: 30 passed; not applicable: frozen, antenna, levels, faults

The figures are those of releases 1.0 to 1.0.2, to the last digit. The IR
check gave 1.5907% on ``VDD``, 1.4551% on ``VDD_DIR`` and 1.4464% on
``VSS`` (1.59%, 1.46% and 1.45% in release 1.0). The drc check drew the
same 98 windows as release 1.0.2's run (``scripts/drc_windows.py`` on both
run folders: 0 new), and its count of markers in stock rules fell from
65,302 to 65,293.

Own scripts
-----------

.. code-block:: text

   PASS scan_sim (1 s)      PASS power_sim (46 s)     PASS bist_sim (20 s)
   PASS bist_faults (9 s)   PASS check_clock (225 s)  PASS check_figures (1 s)
   PASS check_floorplan (21 s)  PASS check_latency (1 s)  PASS check_views (4 s)
   PASS drc_standin (1416 s)    PASS drc_layers (108 s)
   OWN SCRIPTS PASS: 11 of 11

   pass views: the LEF and 6 models agree with the layout; no arc is more than
   0.01 ps optimistic or more than 2 ps pessimistic against flat timing
   pass drc_standin: 124 of 124 windows judged, 52474 markers of 8 rules,
   0 outside the 14 stock rules
   pass drc_layers: 56573 markers of 28 rules, 0 outside the stock rules, 107 s

The stand-in's markers by rule are in "DRC stand-in over the windows
sign-off never judged", section Release 1.0.3.

Test command
------------

``make ci`` on the same clone, after the sign-off run:

.. code-block:: text

   tools PASS 1 s, views PASS 0 s, function PASS 257 s, synth PASS 1 s, flow PASS 11 s,
   gate_bad PASS 50 s, upf_bad PASS 16 s, equivalence PASS 16 s, early PASS 265 s,
   floorplan PASS 30 s, checks PASS 21 s
   11 passed, 0 failed

Not run for 1.0.3
-----------------

- sign-off's drc check with seeds 1 to 12 on this layout: those seeds
  judged the layout before the deck patches and via trims. Those change
  only M4 and M5 metal and V3 and V4 cuts; ``make drc_layers`` ran every
  deck rule of M4, M5 and V4, and those of V3 against M4 and of V5
  against M5, over the whole die. The deck's other V3 rules (spacing, and
  enclosure by M3) did not run over the whole die: a cut left out cannot
  break them, which is reasoning, not a run;
- the worst-path report (``make paths_report``); the netlist and the
  timing figures are those of release 1.0.
