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
     - all in column 22: a signal via pad 36 nm from a grid via pad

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

What is left
------------

``make drc_layers`` fails on the patched layout, and this stays open:

* 68 M4.S.2 and 68 M4.S.3 markers at 34 places in column 22 (x 218.5 um,
  lines 9 to 17). There the power grid's stacked vias under the ``VSS``
  strap at x 218.40 to 218.52 um, which runs from y 83 to 175 um, put
  their M4 pads 12 nm off the signal tracks, and a signal
  wire ends at a via pad 36 nm east of each. Neither end can lengthen
  without touching the other net, and the signal's via cannot move without
  routing the net again.
* one M4.S.3 and M4.S.4 pair at (261.904, 52.656), where the only
  lengthening that clears it breaks the end-of-line keep-out.

All of these lie in windows that sign-off's draws judged; sign-off
reported no marker of M4.S.2 there, and counts M4.S.3 and M4.S.4 among
the rules that stock blocks break. None lies in the 124 windows of the
stand-in. Clearing them needs those nets routed again with the grid's via
pads kept 40 nm clear, which is not done.

The finder's reading of the deck lines is its own (scripts/drc_patch.py),
held to the installed deck only through ``make drc_layers`` and the
stand-in.
