DRC of the whole die
====================

Release 1.1 has a new die of 262.278 x 174.690 um, still 27 x 18 windows
of 9.714 x 9.705 um for sign-off's DRC. The drc check of sign-off 1.6d
judges a fifth of them a run. ``make drc_die``
(scripts/drc_die.py) runs the flow's KLayout deck for ASAP7, all of its
rules, on the whole GDS at once, without window cuts or halos. Each marker
is reported by rule and with the 10 um windows that it touches, every
marker is listed with its box in markers.tsv in the scratch folder
(build/drc/die), and a marker of a rule outside the three stock lists
(runs/drc_stock_*.tsv, 14 rules) fails the run, as in the stand-in.

How it runs
-----------

The deck is read where the flow installs it and run from two scratch
copies, side by side, on a copy of the GDS with the pin shapes copied to
the drawing datatype (503 on release 1.0.3, 80 of them with no drawn metal
under them):

* local deck: every rule but ACTIVE.LUP.1, in the deck's deep mode on
  ``DRC_DIE_THREADS`` threads (4 by default). In deep mode KLayout reports a
  marker inside a cell once, at a sample placement, so each output is
  flattened first and the markers stand at every instance.
* latch-up deck: the layer set-up and the two ACTIVE.LUP.1 lines, flat.

The deck grows every transistor by 30 um in one step and merges the
squares. On the whole die of release 1.0.3 these are 235,514 squares of
60 um, and the merge had not finished after 13 minutes when we stopped it.
The latch-up deck therefore grows by 1 um and then by 29 um. The first
step merges the transistors of each row region into a few shapes, so the
second merges few. Growth by squares adds up, so the shapes are the same:
on the latch-up cut of window 12,12 (8,332 transistors) both forms give two
shapes and their XOR is empty (3.2 s against 0.1 s). This is the only
change to a rule's text. The deck's other edits are the thread count and
the mode, as in the stand-in.

Runs on release 1.0.3
---------------------

All runs below are on /var/cache/dia-clean-U/pnr/6_final.gds (release
1.0.3, die 267.732 x 178.740 um, 486 windows), read in place.

.. list-table::
   :header-rows: 1

   * - deck
     - mode
     - time
     - result
   * - latch-up, as installed
     - flat, whole die
     - stopped after 13 min
     - still merging the 60 um squares
   * - latch-up, grown in two steps
     - flat, whole die
     - 122 s, 2.3 GB
     - no marker
   * - local deck
     - tiled, 50 um tiles with 2 um borders, 3 threads
     - stopped after 9 min
     - most of the time in GATE.S.1, about 40 of 270 outputs done
   * - local deck
     - deep, 4 threads
     - stopped after 41 min
     - 1.2 to 1.5 cores busy, 5.5 GB; the last 14 min in GCUT.GATE.EX.1,
       47 of the deck's 270 outputs done

The local deck is the slow half. In deep mode the rules of well, gate and
active each take one to six minutes on the whole die, because the row
wells, the fill and the tap cells merge across cells at the top, and
GATE.S.1 checks every gate pair of the die against a 100 nm space. The
threads barely help in deep mode. For comparison, the stand-in took 1414 s
wall for the 124 listed windows in the sign-off run of release 1.0.3, and
9966 s of its job time went to the latch-up decks.

No whole-die run of the local deck has finished yet, so there is no total
time and no marker table of the local deck.
``drc_die`` is therefore not quicker than the stand-in by any figure we
have, and it does not replace ``drc_standin`` among the own scripts of
``make signoff``. Both targets stay. The stand-in now runs the latch-up
deck of this record, grown in two steps, once over the whole die, and the
rest of the deck on every window (record "DRC stand-in over every
window").

Bad input
---------

``make drc_die_bad`` plants the M5 spacing error of ``drc_standin_bad``
(two M5 bars of 24 nm x 1 um, 20 nm apart, in window 12,12) in a copy of
the whole die and must fail on M5.S.1 in that window. On release 1.0.3 the
bars went to (119.992,120.16;120.06,121.16). The run, with 3 threads for
the local deck, was stopped at the same rule as the run above, and the
target failed as it must when a deck does not finish:

.. code-block:: text

   problem: the local deck did not finish (exit -9, log .../die_u103/die_bad/local.log)
   time: 2148 s wall, latch_up deck 120 s, local deck 2132 s, largest deck 5.3 GB
   FAIL drc_die: whole die of 486 windows, 0 markers of 0 rules, 0 outside the 14 stock rules; the local deck did not finish ...
   FAIL drc_die_bad: rejected, but not for M5.S.1 in window 12,12

So the planted error has not yet been seen to fail ``drc_die``. The stand-in,
after the changes to the shared code, still rejects the same copy:

.. code-block:: text

   M5.S.1 in window 12,12 at (120.016,120.16;120.016,121.16)
   M5.S.1 in window 12,12 at (120.036,120.16;120.036,121.16)
   FAIL drc_standin: 1 of 1 windows judged, 371 markers of 4 rules, 2 outside the 14 stock rules; M5.S.1 in 1 windows (12,12)

Runs on release 1.1
-------------------

Both runs below read build/pnr/6_final.gds of the clean release build of
commit 39dceef (SHA-256 efa3d636...aa67), with 4 threads for the local
deck, side by side, and a time-out of 18,000 s for each deck
(``DRC_DIE_TIMEOUT``; the script and the deck edits are those above).

.. list-table::
   :header-rows: 1

   * - run
     - deck
     - time
     - result
   * - ``drc_die``
     - latch-up, grown in two steps, flat
     - 2 min
     - no marker
   * - ``drc_die``
     - local deck, deep, 4 threads
     - stopped after 62 min
     - 45 outputs written in the first 20 min; the last 42 min on one core
       in ACTIVE.WELL.EN.1 (``nwell.enclosing(activenosram)``, deck line
       190), about 4.5 GB
   * - ``drc_die_bad``
     - local deck, deep, 4 threads
     - stopped after 51 min
     - in the same rule, 4.3 GB; the target ended with make's error
       (exit 2), not with a verdict

In that rule the row wells, merged at the top into a few polygons that
span the die, are checked against some four million active shapes, on
one core. We stopped both runs at that point, because neither had written a
line for over 40 minutes. The stand-in judged every window of the same GDS
in 1,495 s on 12 jobs (record "Release 1.1"), so the whole-die run is
still not quicker, and ``drc_die_bad`` has still not been seen to fail on
its planted error, since it never reached the M5 rules.

Not run
-------

* No complete run of the local deck on the whole die, at 4 or 8 threads,
  so no marker table by rule on either layout.
* A complete ``drc_die`` on the layout of release 1.1 (above). The planted
  bars fit in window 12,12 there, at (117.568,117.46;117.636,118.46).
* The bad input to the end.
* A single run of the deck as installed on the whole die, in deep mode
  with the latch-up rule in it.
