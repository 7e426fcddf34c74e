Deck patches of the routed layout
=================================

The DRC stand-in, run on the layout of releases 1.0 and 1.0.1, found 152
markers of M5.S.5 and one of M4.S.3 and M4.S.4 in the windows that
sign-off's draws never judged, none of them in a rule that stock material
breaks ("DRC stand-in over the windows sign-off never judged"). They come
from the router's wiring, so they are fixed in the layout. The netlist is
unchanged; the DEF and GDS change.

Cause
-----

The router follows the technology LEF. For M4 and M5 it holds a minimum
spacing of 24 nm, an end-of-line spacing of 24 nm with an end-to-end
spacing of 40 nm, a corner spacing of 40 nm and an end-of-line keep-out.
The flow's KLayout deck for the kit adds rules that the LEF does not state:

* M5.S.5: two M5 shapes on adjacent tracks run side by side for at least
  44 nm, or not at all;
* M4.S.2: 40 nm between M4 ends along one track;
* M4.S.3 and M4.S.4: 40 nm between M4 ends on adjacent tracks.

The routed layout breaks them where a wire, a via pad or one of the
router's own patches ends a few nanometres past its neighbour's end:
half of the M5.S.5 markers are an overlap of 1 nm. Over the whole die the
deck's routing-layer rules (``make drc_layers_fill``, below) counted, on
the layout before any patch:

.. list-table::
   :header-rows: 1

   * - rule
     - markers
     - where
   * - M5.S.5
     - 1,268
     - signal wires and via pads, over the whole die
   * - M4.S.3
     - 169
     - signal wire and via pad ends, many beside power-grid via pads
   * - M4.S.4
     - 47
     - as M4.S.3
   * - M4.S.2
     - 68
     - all along x 218.5 um: an SRAM pin 36 nm from a grid via pad

The flow's stock design, gcd, routes too little on M5 to show M5.S.5, and
breaks none of the three M4 rules, so none of the four is a stock rule
here.

Stages
------

The finish stage is split in three, run by ``make final``:

* ``6_fill`` (flow/dia/finish.tcl): fill and supplies as before; it writes
  build/pnr/6_fill.odb and .def, and every net's M4 and M5 shapes
  (build/pnr/6_fill.shapes.tsv).
* deck patches (scripts/drc_patch.py): streams 6_fill.def to GDS, evaluates
  the deck's width and spacing lines of M4 and M5 as the deck states them,
  and for each marker of M5.S.1 to S.5 and M4.S.1 to S.4 looks for one
  rectangle that lengthens the end of a signal wire along its own track,
  on the track's width. The shortest rectangle wins that clears the
  marker, adds no marker of those lines, of the corner spacing or of the
  end-of-line keep-out within 300 nm, and touches no other net. Rectangles
  are taken one after another against the layout with the earlier ones in
  it. M4 and M5 run side by side; M5 takes about 21 minutes.
* ``6_final`` (flow/dia/patch.tcl): adds each rectangle to its net's wiring
  the way the router adds its own patches, connects the supplies, runs the
  placement, antenna and router checks, and writes 6_final.odb, .def and
  .v and the extracted timing as the finish stage did.

The first run of the finder held the LEF's corner spacing but not the
keep-out: its 693 rectangles left the router's check with six end-of-line
keep-out markers at three spots, where a lengthened end came 43 to 47 nm
from the next end on its track. The finder now also holds 48 nm between
ends on one track, as the router's check was seen to apply the keep-out.

Results
-------

``make final`` at commit 994978a, on the routed database of release
1.0.1:

.. code-block:: text

   drc_patch: 692 patches; M5 markers of the target rules 1268 before, 0 after;
   M4 markers of the target rules 284 before, 138 after
   REPORT 6_final ... setup_wns_ps 91.8 ... hold_wns_ps 10.9 ... deck_patches 692
   antenna_violations 0 drc_markers 0 ...

633 rectangles are on M5 and 59 on M4. The router's own check on the
patched layout finds nothing, the routed netlist is byte for byte that of
release 1.0 (7ed39434...6311), and the stage's timing figures equal those
of release 1.0.1. The rectangles reach the DEF and the GDS; extraction
leaves the router's patches out, so the parasitics change only in the
hand-off models' last digit (at most 0.02 ps).

The deck's 28 rules that name M4, M5 or their vias, over the whole die at
once (``make drc_layers``, scripts/drc_layers.py, on build/pnr/6_final.gds
and, for the layout before the patches, ``make drc_layers_fill`` on
build/pnr/6_fill.gds), at commit e91e15f:

.. list-table::
   :header-rows: 1

   * - rule
     - stock
     - before
     - after
   * - M5.S.5
     - no
     - 1,268
     - 0
   * - M4.S.3
     - no
     - 169
     - 69
   * - M4.S.4
     - no
     - 47
     - 1
   * - M4.S.2
     - no
     - 68
     - 68
   * - M4.S.5
     - yes
     - 4,172
     - 4,172
   * - V4.M5.AUX.2
     - yes
     - 52,436
     - 52,436

No other of the 28 rules has a marker before or after.

.. code-block:: text

   FAIL drc_layers: 58160 markers of 28 rules, 1552 outside the stock rules, 104 s;
   M4.S.2 68; M4.S.3 169; M4.S.4 47; M5.S.5 1268
   drc_layers_fill: the check rejected the layout before its patches

   FAIL drc_layers: 56746 markers of 28 rules, 138 outside the stock rules, 104 s;
   M4.S.2 68; M4.S.3 69; M4.S.4 1

Supply via trims
----------------

The 138 markers that the patches left (``make drc_layers`` at e91e15f)
were all between a power-grid via pad of two cuts and signal metal, and
no lengthened wire end could clear them:

* 68 M4.S.2 and 68 M4.S.3 markers at 34 places along x 218.5 um, from y
  90.8 to 173.7 um. The tag SRAM of bank 3 is placed mirrored at x 201.852
  um, so its M4 pins lie at its east edge, x 218.548 to 218.572 um. The
  macro grid's ``VSS`` strap over it runs at x 218.40 to 218.52 um, and its
  V4 vias of two cuts onto the macro's ground pins have M4 pads that end
  at x 218.512 um, 36 nm from the pins and the wires that leave them, on
  rows 12 nm apart in y. An earlier reading of these markers (release
  1.0.2's records) took the pins for signal via pads.
* one M4.S.3 and M4.S.4 pair at (261.904, 52.656), where the core grid's
  V3/V4 stack of two cuts on a ``VDD`` rail ends 21 nm in x from a signal
  via pad on the next track.

A trim step in scripts/drc_patch.py runs after the patches on M4: for each
marker still left, it takes the supply via pads within 48 nm, leaves out
the cut of each via in the stack that lies on the marker's side, ends the
pad on M4 at the kept cut with the via's own enclosure there (11 nm), and
lets the pad reach as far past its other end so that it keeps its length
and the technology LEF's minimum area of M4 (0.002 um2). A first version
that only shortened the pads cleared every deck marker but left the
router's check with one minimum-area marker, on the stack at (261.852,
52.650), which has no other M4 there; the ones over the SRAM lie on its
ground pins in the router's view. A trim is taken when the marker clears
and no other marker of the layer's width and spacing lines, the corner
spacing or the end-of-line keep-out appears within 300 nm. The final
stage (flow/dia/patch.tcl) replaces each via by a copy of the block's
via without that cut (``VIA45_1_2_58_58_EX``, ``VIA34_1_2_58_52_EX``),
drawn about the kept cut and placed there, so that every shape stays where
the script judged it.

The first version of the final stage (commit 7eee195) placed the copy at
the old via's origin. The clean sign-off run of ed81312 then failed its
grid check, and its IR check with it:

.. code-block:: text

   FAIL  grid         8 of 9 items passed, 236 s
           fail connected/VDD: 1 pins and shapes are cut off: M4 (261.742um, 52.638um) - (261.846um, 52.662um)
   ERROR ir           2 of 3 items passed, 864 s
           error drop/VDD: VDD is not in one piece; see the check grid
   SIGNOFF FAIL dia (not signed off): 28 passed; failed: grid, ir; not applicable: frozen, antenna, levels, faults

The power grid analysis joins a via to the shapes that hold the via's
point, and the old origin lay 6 nm outside the shortened pads of the
``VDD`` stack. The 34 ``VSS`` trims passed, since their point fell on the
SRAM's ground pin. Commit 8e6cad4 moves the origin to the kept cut; on
the development build ``signoff run signoff/dia.toml --only grid,ir``
then passed (drop 1.5907% on ``VDD``, 1.4551% on ``VDD_DIR``, 1.4464% on
``VSS``). ``check_power_grid`` on the final database of the layout
flow, run by hand, had passed both versions.

``make final gds`` and ``make drc_layers`` at commit 8e6cad4, on the
development build:

.. code-block:: text

   drc_patch: 692 patches, 36 via pads trimmed; M5 markers of the target rules 1268 before, 0 after;
   M4 markers of the target rules 284 before, 0 after
   REPORT 6_final ... setup_wns_ps 91.8 ... hold_wns_ps 10.9 ... deck_patches 692 via_trims 36
   antenna_violations 0 drc_markers 0 ...
   pass drc_layers: 56573 markers of 28 rules, 0 outside the stock rules, 103 s

The 36 trims are 34 V4 vias of the SRAM's ground connection, each left
with one cut of two, and one V3 and one V4 via of the ``VDD`` stack. The
692 patches are those of release 1.0.2, the netlist is unchanged, and the
hand-off LEF and six Liberty models that ``make handoff`` rebuilt equal
the committed ones byte for byte. The stock rule V4.M5.AUX.2 counts 35
markers fewer, one a cut left out. The DEF becomes c07502cd...5f26.

Each ground pin of the SRAM meets four straps of the macro grid (x 202.26,
207.66, 213.06 and 218.46 um at y 173.712 um in the DEF), with a via of two
cuts at each; the 34 trimmed pins keep 7 of their 8 cuts.

The finder's reading of the deck lines is its own (scripts/drc_patch.py),
held to the installed deck only through ``make drc_layers`` and the
stand-in.

Release 1.1
-----------

``make drc_layers`` now runs every V3 rule of the deck as well (V3.W.1,
V3.S.1 to S.4, V3.M3.EN.1 and V3.AUX.1, beside V3.M4.EN.2 and V3.M4.AUX.2),
35 rules in all, since the via trims take V3 cuts away. On the GDS of
release 1.0.3 it passes with the markers that it counted before, and no
V3 rule has a marker:

.. code-block:: text

   pass drc_layers: 56573 markers of 35 rules, 0 outside the stock rules, 232 s

On the filled layout of release 1.1 before its patches (build/pnr/6_fill.gds
of 19:21) it fails, as ``make drc_layers_fill`` requires:

.. code-block:: text

   FAIL drc_layers: 55275 markers of 35 rules, 1286 outside the stock rules, 164 s;
   M4.S.3 107; M4.S.4 35; M5.S.5 1144

On the patched layout of release 1.1 (build/pnr/6_final.gds of 20:18,
sha256 fa1dff25...) it fails on three places of M5.S.5, all in window
17,11 (edges at x 166.248 to 166.464 um, y 107.243 to 107.641 um). These
are left open for the layout:

.. code-block:: text

   M5.S.5           NO           6  edge: (166.272,107.461;166.272,107.5); edge: (166.248,107.5;166.248,107.461); ...
   FAIL drc_layers: 53995 markers of 35 rules, 6 outside the stock rules, 155 s; M5.S.5 6
