DRC stand-in over the windows sign-off never judged
===================================================

The die of ``dia`` is 267.732 x 178.740 um. Sign-off's DRC cuts it into
27 x 18 windows of 9.916 x 9.930 um and judges a draw of 98 of them a run,
weighted by signal wiring. The 13 draws (seed 0 of the whole sign-off run
and seeds 1 to 12, see "DRC windows over several seeds") judged 362 of the
486 windows. The other 124 were never drawn: 114 lie mostly over the 12
black-box macros, which carry little signal wiring, and 10 along the north
edge and on the line between the fence and the clamp band.

``make drc_windows`` now also writes these 124 windows, with their boxes
on the grid taken from the GDS, to runs/drc_unjudged.tsv. ``make
drc_standin`` runs the flow's KLayout deck for ASAP7 on exactly these
windows.

What was run
------------

All runs are on the layout of release 1.0 (commit 7cffae4), build/pnr/6_final.gds
merged from the routed DEF that every draw judged (sha256 53a959c8...).
The deck is read where the flow installs it,
``$FLOW_HOME/platforms/asap7/drc/asap7.lydrc`` with FLOW_HOME=/opt/orfs/flow,
and runs in KLayout 0.30.8.

.. list-table::
   :header-rows: 1

   * - target
     - does
     - result
   * - ``make drc_windows``
     - counts the draws' windows, writes runs/drc_unjudged.tsv
     - 362 of 486 judged, 124 listed
   * - ``make drc_stock``
     - flow's gcd to GDS, the kit's vias and cells to GDS, stand-in over
       all of their windows, writes runs/drc_stock_rules.tsv,
       drc_stock_vias.tsv and drc_stock_cells.tsv
     - 281 markers of 7 rules (gcd), 2 of 2 (vias), 109 of 9 (cells),
       73 s with 8 jobs
   * - ``make drc_standin``
     - stand-in over the 124 listed windows, report in
       build/checks/drc_standin.rpt
     - FAIL: 124 of 124 windows judged, 5 rules outside the gcd list,
       3 outside all three lists, 3027 s
   * - ``make drc_standin_bad``
     - plants a spacing error in window 12,12 of a copy
     - rejected on M5.S.1 in 12,12, 55 s

The seed-0 draw is that of the whole sign-off run, build/signoff/dia,
whose 98 windows give the figures of the earlier record seed by seed (98,
167, 213 ... 362).

Halo and cut edges
------------------

Each window is clipped out of the GDS with a halo and checked on its own.
The halo must cover the reach of every rule across the window's edge.

.. list-table::
   :header-rows: 1

   * - rule
     - reach
     - note
   * - ACTIVE.LUP.1
     - 30 um
     - a transistor needs a substrate tap within 30 um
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

The latch-up rule is the longest, so it runs on each window grown by
30 um. The other rules reach 2 um at most and run on the window grown by
2 um. Running the installed deck whole on a 30 um halo was too slow: on
window 3,10 the two ACTIVE.LUP.1 lines took 771 s and 848 s in the deck's
deep mode (the merge of about 18,000 squares of 60 um per line), and the
whole deck flat took 1225 s. The scratch copies of the deck are therefore:

* local deck: the installed deck without the ACTIVE.LUP.1 lines, deep mode;
* latch-up deck: the deck's layer set-up and the ACTIVE.LUP.1 lines alone,
  flat mode, on a cut of the five layers those lines read.

Both run on one thread a job (the deck asks for 8), with 4 jobs at a time
(``DRC_JOBS``). On window 3,10 the pair took 154 s and 12 s. The rules
themselves are not changed.

Clipping a cut makes new edges only on the cut's border, a halo away from
the window, and no rule carries a marker that far back. A marker counts
for a window only when it touches the window box itself. Markers that lie
in the halo alone belong to a neighbour, which sign-off or another cut
judges, or they are artefacts of the clip. The cuts are flattened, because
KLayout reports a marker inside a cell at one sample placement of the cell
and not at every instance.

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
admits the union of the three lists, 16 rules.

Results
-------

All 124 windows ran both decks and their reports were read. The run took
3027 s wall: 154 s of cutting, then 9958 s of latch-up jobs and 1424 s of
local jobs on 4 jobs. ACTIVE.LUP.1 gave no marker.

.. list-table::
   :header-rows: 1

   * - rule
     - stock
     - markers
     - windows
   * - GATE.S.1
     - yes
     - 11
     - 1
   * - LIG.S.4-5
     - yes
     - 194
     - 15
   * - M4.S.5
     - yes
     - 64
     - 22
   * - V2.M3.AUX.2
     - yes
     - 442
     - 8
   * - V4.M5.AUX.2
     - yes
     - 9332
     - 124
   * - V5.M6.AUX.2
     - yes
     - 5278
     - 124
   * - V7.M8.AUX.2
     - no
     - 36950
     - 124
   * - M1.S.2
     - no
     - 203
     - 15
   * - M5.S.5
     - no
     - 152
     - 32
   * - M4.S.3
     - no
     - 1
     - 1
   * - M4.S.4
     - no
     - 1
     - 1

Against the gcd list alone the run ended:

.. code-block:: text

   FAIL drc_standin: 124 of 124 windows judged, 52628 markers of 11 rules,
   37307 outside the 7 stock rules; M1.S.2 in 15 windows (...); M4.S.3 in 1
   windows (2,8); M4.S.4 in 1 windows (2,8); M5.S.5 in 32 windows (...);
   V7.M8.AUX.2 in 124 windows (...)

The layout was not changed. The rules outside the gcd list have these
causes:

* V7.M8.AUX.2 (36,950): the V7 arrays of the power grid, 21 x 4 cuts where
  a 1.6 um M8 strap crosses a 0.288 um M7 strap. The kit's own VIA78 breaks
  the rule on a minimum-width M8, so no V7 can meet it. Stock material:
  the kit's vias.
* M1.S.2 (203, windows 1,8 2,8 4,10 4,17 6,9 6,12 6,15 6,16 12,8 16,8
  20,3 20,10 20,11 20,13 22,3): every marker lies inside a scan flop
  (SDFHx1 and SDFHx2), and a lone SDFHx1_ASAP7_75t_R breaks the rule.
  Stock material: the kit's cells.
* M5.S.5 (152, 32 windows): parallel run under 44 nm between M5 pieces on
  adjacent tracks in the router's wiring, about half of them at the M5
  pads of V4 and V5 vias. The stock design breaks the same rule on M4,
  where it routes, but routes too little on M5 to break it there.
* M4.S.3 and M4.S.4 (one marker, window 2,8, at x 29.704 um, y 87.216 to
  87.222 um): an M4 tip to tip on adjacent tracks next to a V4 over an AO32
  and a scan flop.

With the three stock lists, 154 markers of three rules remain outside
them: M5.S.5 (152) and the one M4 tip to tip counted under M4.S.3 and
M4.S.4. They come from the router's wiring and can only be removed by a
change of the routed layout, which this release does not make. The
stand-in therefore fails, and the item stays open. The clean run of
release 1.0.1 (commit b3d9a30, ``make signoff`` with 12 jobs, 1,729 s)
gave the same markers:

.. code-block:: text

   FAIL drc_standin: 124 of 124 windows judged, 52628 markers of 11 rules, 154
   outside the 14 stock rules; M4.S.3 in 1 windows (2,8); M4.S.4 in 1 windows
   (2,8); M5.S.5 in 32 windows (2,8 2,14 3,12 3,13 3,14 4,10 9,9 9,11 ...)

Every marker, with its box, is in the stand-in's markers.tsv in the
scratch folder (build/drc/standin).

Release 1.0.2
-------------

Release 1.0.2 removes the markers above by the deck patches after fill
(record "Deck patches of the routed layout"). The stand-in ran inside
``make signoff`` on a clean clone of 604ac4a, on its build/pnr/6_final.gds
(DEF e450c7dd...), with 12 jobs:

.. list-table::
   :header-rows: 1

   * - rule
     - stock
     - markers
     - windows
   * - GATE.S.1
     - yes
     - 11
     - 1
   * - LIG.S.4-5
     - yes
     - 194
     - 15
   * - M1.S.2
     - yes
     - 203
     - 15
   * - M4.S.5
     - yes
     - 64
     - 22
   * - V2.M3.AUX.2
     - yes
     - 442
     - 8
   * - V4.M5.AUX.2
     - yes
     - 9332
     - 124
   * - V5.M6.AUX.2
     - yes
     - 5278
     - 124
   * - V7.M8.AUX.2
     - yes
     - 36950
     - 124

.. code-block:: text

   time: 1680 s wall, latch-up decks 11464 s, local decks 1651 s
   pass drc_standin: 124 of 124 windows judged, 52474 markers of 8 rules, 0 outside the 14 stock rules

M5.S.5, M4.S.3 and M4.S.4 are gone from the listed windows; every other
rule has the count of release 1.0.1.

Release 1.0.3
-------------

Release 1.0.3 adds the via trims (record "Deck patches of the routed
layout", section Supply via trims), none of which lies in the 124
windows. The stand-in ran inside ``make signoff`` on a clean clone of
8e6cad4 (DEF c07502cd...), with 12 jobs, and found the same markers by
rule and window as on release 1.0.2:

.. code-block:: text

   time: 1414 s wall, latch-up decks 9966 s, local decks 1343 s
   pass drc_standin: 124 of 124 windows judged, 52474 markers of 8 rules, 0 outside the 14 stock rules

Bad input
---------

``make drc_standin_bad`` copies the GDS, puts two M5 bars of 24 nm x 1 um
20 nm apart (M5.S.1 asks 24 nm) on a free spot of window 12,12 and runs
the stand-in on that window alone. The release GDS has no M5.S.1 marker
there.

.. code-block:: text

   planted two M5 bars 20 nm apart at (119.992,120.16;120.06,121.16) in window 12,12
     M5.S.1 in window 12,12 at (120.016,120.16;120.016,121.16)
     M5.S.1 in window 12,12 at (120.036,120.16;120.036,121.16)
   the DRC stand-in rejected the planted spacing error

Not checked
-----------

* The macros are empty cells in the GDS, so their interiors are not
  judged, only the wiring over them and at their pins.
* Any marker of a rule on the stock lists passes unseen, such as a real
  M4.S.5 or M1.S.2 fault. The kit cells stand alone, so their edges break
  NSELECT.W.1 and PSELECT.W.1, which cells in full rows do not, and those
  two rules are admitted too. No such marker came in the listed windows.
* ACTIVE.LUP.1 merges the 30 um squares of all transistors, so on the
  full die a chain of transistors can reach a tap further than 30 um away.
  A cut breaks such chains at its border. This can only add markers, and
  none came.
* The split into two decks was not compared with a single run of the whole
  deck on a 30 um halo, since that takes over 20 minutes a window.
* The deck's grid section is off as installed (OFFGRID is false).

The run takes 50 minutes at 4 jobs, 87 % of it in the latch-up decks.
The latch-up cuts of neighbouring windows overlap almost whole (a 70 um
cut for a 10 um window), so one latch-up cut per run of adjacent listed
windows, such as the nine of column 2, would cut that time about in half.
