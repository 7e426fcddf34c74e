DRC stand-in over every window
==============================

The die of ``dia`` in release 1.1 is 262.278 x 174.690 um. Sign-off's DRC
cuts it into 27 x 18 windows of 9.714 x 9.705 um and judges a draw of 98
of them a run, weighted by signal wiring (record "DRC windows over several
seeds"). The project's own stand-in, ``make drc_standin``, runs the flow's
KLayout deck for ASAP7 over all 486 windows of the die at every sign-off
run, so that no window depends on the draw. Up to release 1.0.3 it ran
only over the 124 windows that 13 draws of the old die had never judged.
That list belonged to the die of release 1.0 and has been removed.

How it runs
-----------

The deck is read where the flow installs it,
``$FLOW_HOME/platforms/asap7/drc/asap7.lydrc`` with FLOW_HOME=/opt/orfs/flow,
and runs in KLayout 0.30.8 from two scratch copies:

* latch-up deck: the deck's layer set-up and the two ACTIVE.LUP.1 lines,
  flat, once over the whole die, on a copy of the five layers those lines
  read;
* local deck: every other rule of the deck, flat, on each window grown by
  2 um, one KLayout job per window.

The latch-up deck grows the transistors by 1 um and then by 29 um, where
the deck grows them by 30 um in one step. The result is the same, and the
merge over the whole die takes about 1.5 minutes, where the one-step merge
had not finished after 13 minutes (record "DRC of the whole die"). This is
the only change to a rule's text. The other edits are the mode and the
thread count. Every job runs on one thread (the deck asks for 8), with 6
jobs at a time (``DRC_STANDIN_JOBS``), the latch-up job among them.

The deck's own mode is deep. The cuts are flat, so deep mode only adds
its overhead there. On window 0,6 of release 1.1 the local deck took 58 s
deep and 48 s flat, with the same 2,798 markers in its report. The local
deck therefore runs flat too.

The latch-up job is started first, and each window's job as soon as its
cut is written, so cutting and checking overlap. A window counts as judged
only when its own job and the latch-up job both end with a report that
the script can read. A deck that ends otherwise, or runs past
``DRC_STANDIN_TIMEOUT`` (900 s), fails the run and names the window.

Halo and cut edges
------------------

The halo of a window's cut must cover the reach of every rule of the local
deck across the window's edge.

.. list-table::
   :header-rows: 1

   * - rule
     - reach
     - note
   * - ACTIVE.LUP.1
     - 30 um
     - not cut: runs over the whole die
   * - M8.W.5, M9.W.5
     - 2 um
     - two shrinks of 1 um
   * - M8.S.8, M9.S.8
     - 1 um
     - spacing next to long edges
   * - GATE.AUX.2
     - none
     - grows the gate by 1 mm, then intersects it with the gate itself
   * - ACTIVE.AUX.3
     - 1.96 um
     - a notch inside one active shape, and the largest merged active
       shape of the GDS is 1.96 um

Clipping a cut makes new edges only on the cut's border, 2 um away from
the window, and no rule of the local deck carries a marker that far back.
A marker counts for a window only when it touches the window box itself,
and a marker on the border between two windows counts once. Markers that
lie in the halo alone belong to a neighbour. The cuts are flattened,
because KLayout reports a marker inside a cell at one sample placement of
the cell and not at every instance.

Until release 1.0.3 the latch-up deck ran on each listed window grown by
30 um, and those cuts took 87 % of the run (9,966 s of job time on
release 1.0.3). A single latch-up run over the whole die now costs about
90 s of one job.

Pins
----

The machine notes say that the flow's GDS keeps pins on datatype 16 only
and that KLayout's DRC wants them on 20 too. That is sky130's numbering.
In this kit's layer map the pins lie on datatype 251 and the drawing on
datatype 0, which is all that the deck reads (layer 16 is LIG here). The
GDS holds 503 pin shapes of the block's ports on M4 and M5, and 80 of them
(54 on M4, 26 on M5, at the west and south edges) have no drawn metal under
them, so the deck would not see them. Every cut therefore carries its pin
shapes copied to datatype 0. The stock GDS has 58 pin shapes, all covered.

Rules that stock blocks break
-----------------------------

The flow's own design for the kit, gcd, went through the flow unchanged
into the scratch folder build/drc_stock with NUM_CORES=4: synthesis by the flow's own
script, and floorplan to routing on the router, given to the flow as
OPENROAD_EXE because the team places and routes with it (it ran the whole
stock flow without a change). The GDS is merged by the flow's KLayout
script. Its die is 8.574 um square, a single window, and the stand-in
over that window gives the list in runs/drc_stock_rules.tsv:

.. list-table::
   :header-rows: 1

   * - rule
     - markers
     - description
   * - GATE.S.1
     - 11
     - exact horizontal gate pitch, 54 nm
   * - LIG.S.4-5
     - 35
     - LIG spacing, both edges of 24 nm or less, 31 nm
   * - M4.S.5
     - 8
     - parallel run length on adjacent M4 tracks, 44 nm
   * - V1.S.4
     - 37
     - V1 corner to corner, one with an M2 end-cap, 27 nm
   * - V2.M3.AUX.2
     - 56
     - V2 as wide as M3
   * - V4.M5.AUX.2
     - 112
     - V4 as wide as M5
   * - V5.M6.AUX.2
     - 22
     - V5 as wide as M6

The deck names M1.S.2 with blanks and runs name and description together
for 17 rules (LIG.LISD.S.6 to V9.AUX.1), so the stand-in takes such a
rule's name from the front of its description.

gcd is one window of 8.6 um with a grid up to M6 and no scan flop, so it
cannot show what the kit's own vias and cells break above M6 or in cells
that it does not use. ``make drc_stock`` therefore runs the same stand-in
over two more layouts made of the kit's own material, each read where it
is installed:

* the kit's eight default vias (VIA12 to VIA89 of its technology LEF), each
  on minimum-width wires 4 um long of its two metals
  (scripts/drc_kit_vias.py, runs/drc_stock_vias.tsv);
* each of the 248 kit cells that the layout uses, alone at the start of a
  row slot with the kit's tap cell abutted on its left
  (scripts/drc_kit_cells.py, runs/drc_stock_cells.tsv).

.. list-table::
   :header-rows: 1

   * - layout
     - windows
     - rules broken
   * - kit vias
     - 5
     - V5.M6.AUX.2, V7.M8.AUX.2 (one marker each, at VIA56 and VIA78)
   * - kit cells
     - 52
     - GATE.S.1, LIG.LISD.S.7, LIG.S.4-5, LIG.SDT.S.8, M1.S.2,
       NSELECT.W.1, PSELECT.W.1, V0.S.1, V1.S.4 (109 markers)

The kit's own VIA78 has a V7 of 32 nm inside an M8 of 40 nm, the minimum
width of M8, so every V7 that the router places breaks V7.M8.AUX.2, on a
wire as on a strap. A lone SDFHx1_ASAP7_75t_R breaks M1.S.2. The stand-in
admits the union of the three lists, 14 rules.

Release 1.1
-----------

``make drc_standin`` ran on the layout of release 1.1 with clock gating,
build/pnr/6_final.gds of 21:11 (sha256 4be612b0..., 629 deck patches and
one net routed again), read in place, with 6 jobs while sign-off runs
shared the machine. All 486 windows and the latch-up run finished and
their reports were read. ACTIVE.LUP.1 gave no marker over the whole die.

.. code-block:: text

   cuts: 486 windows and the die in .../standin/cuts after 180 s
   slowest windows: 10,2 76 s, 10,1 75 s, 10,5 71 s, 10,6 69 s, 17,2 67 s
   time: 2747 s wall, latch-up deck 81 s, local decks 15920 s, largest deck 2.0 GB
   pass drc_standin: 486 of 486 windows judged, 269591 markers of 11 rules, 0 outside the 14 stock rules

A window's local deck took 29 s at the median, 2 s over the bare macros
and up to 76 s in the densest rows, and never used more than 0.5 GB. The
latch-up job used 2.0 GB and the script itself 0.4 GB, so the run stays
under 5 GB.

.. list-table::
   :header-rows: 1

   * - rule
     - stock list
     - markers
     - windows
   * - LIG.LISD.S.7
     - kit cells
     - 1,060
     - 9
   * - LIG.S.4-5
     - gcd, kit cells
     - 16,792
     - 331
   * - LIG.SDT.S.8
     - kit cells
     - 8
     - 2
   * - M1.S.2
     - kit cells
     - 17,275
     - 334
   * - M4.S.5
     - gcd
     - 3,254
     - 306
   * - V0.S.1
     - kit cells
     - 607
     - 83
   * - V1.S.4
     - gcd, kit cells
     - 16
     - 3
   * - V2.M3.AUX.2
     - gcd
     - 19,471
     - 339
   * - V4.M5.AUX.2
     - gcd
     - 50,733
     - 486
   * - V5.M6.AUX.2
     - gcd, kit vias
     - 33,367
     - 486
   * - V7.M8.AUX.2
     - kit vias
     - 127,008
     - 486

Four rules appear that the 124 windows of the old die never showed
(LIG.LISD.S.7, LIG.SDT.S.8, V0.S.1 and V1.S.4). They lie in the rows of
standard cells, which the old list hardly held, and the kit's cells break
each of them alone. The report lists every window with its count by rule,
and markers.tsv in the scratch folder (build/drc/standin) gives every
marker with its box.

Bad input
---------

``make drc_standin_bad`` copies the GDS, puts two M5 bars of 24 nm x 1 um
20 nm apart (M5.S.1 asks 24 nm) on a free spot of window 12,12 and runs
the stand-in on that window alone, with the latch-up run over the whole
die. It ran on build/pnr/6_final.gds of 22:07 and took 110 s:

.. code-block:: text

   planted two M5 bars 20 nm apart at (117.568,117.46;117.636,118.46) in window 12,12
     M5.S.1 in window 12,12 at (117.592,117.46;117.592,118.46)
     M5.S.1 in window 12,12 at (117.612,117.46;117.612,118.46)
   the DRC stand-in rejected the planted spacing error

A time-out fails the run as well. With ``--timeout 5`` on window 12,12
the latch-up job was stopped and the run ended:

.. code-block:: text

   problem: the ACTIVE.LUP.1 run over the die did not finish (exit time-out after 5 s, ...)
   FAIL drc_standin: 0 of 1 windows judged, 0 markers of 0 rules, 0 outside the 14 stock rules; 1 windows not judged

Releases 1.0 to 1.0.3
---------------------

On the die of release 1.0 (267.732 x 178.740 um) the stand-in ran over
the 124 windows that no draw had judged, with the latch-up rule on each
window grown by 30 um and the local deck in deep mode. Every run judged
all 124 windows, and ACTIVE.LUP.1 gave no marker.

.. list-table::
   :header-rows: 1

   * - release
     - run
     - wall time
     - markers
     - outside the stock rules
   * - 1.0 (7cffae4)
     - 4 jobs
     - 3027 s
     - 52,628 of 11 rules
     - 154
   * - 1.0.1 (b3d9a30)
     - ``make signoff``, 12 jobs
     - 1729 s
     - 52,628 of 11 rules
     - 154
   * - 1.0.2 (604ac4a)
     - ``make signoff``, 12 jobs
     - 1680 s
     - 52,474 of 8 rules
     - 0
   * - 1.0.3 (8e6cad4)
     - ``make signoff``, 12 jobs
     - 1414 s
     - 52,474 of 8 rules
     - 0

The 154 markers of releases 1.0 and 1.0.1 were M5.S.5 (152, in 32
windows), where the router's M5 pieces on adjacent tracks run side by
side for less than 44 nm, and one M4 tip to tip in window 2,8, counted
under M4.S.3 and M4.S.4. The deck patches after fill of release 1.0.2
removed them (record "Deck patches of the routed layout"), and every
other rule kept its count.

Not checked
-----------

* build/pnr/6_final.gds was built again at 22:07 (sha256 76f546c3...,
  631 deck patches), while the run above was under way. Its cuts differ
  from those of the 21:11 layout in 354 of the 486 windows, in the cell
  layers too, so the run above does not stand for it. Only the bad input
  ran on it. The next ``make signoff`` runs the stand-in on it.
* The stock lists were written by the older form of the stand-in (the
  latch-up rule on 30 um cuts, the local deck in deep mode), and
  ``make drc_stock`` was not run again. ACTIVE.LUP.1 is on none of them.
* The flat local deck was compared with the deep one on window 0,6 only.
* The macros are empty cells in the GDS, so their interiors are not
  judged, only the wiring over them and at their pins.
* Any marker of a rule on the stock lists passes unseen, such as a real
  M4.S.5 or M1.S.2 fault. The kit cells stand alone, so their edges break
  NSELECT.W.1 and PSELECT.W.1, which cells in full rows do not, and those
  two rules are admitted too. No such marker came.
* The split into two decks was not compared with one session of the whole
  deck over the whole die, which did not finish in 41 minutes (record "DRC
  of the whole die").
* The deck's grid section is off as installed (OFFGRID is false).
