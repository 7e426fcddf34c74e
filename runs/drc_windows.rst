DRC windows over several seeds
==============================

Sign-off's DRC cuts the die into 486 windows of about 10 um (27 columns by
18 lines) and runs the kit's deck on a fifth of them, 98 a run, drawn by
the run's seed and weighted by the signal wiring in each window.
``make drc_seeds`` ran the drc check alone for seeds 1 to 12, each into its
own output folder (build/signoff/drc_sN), on the routed layout that every
build from 29259f7 to 68ed1b6 reproduced byte for byte. ``make drc_windows``
(scripts/drc_windows.py) then counted the windows judged. The whole run of
``make signoff`` at 68ed1b6 (seed 0) is counted too.

Every run passed, with no marker outside the rules that stock blocks also
break:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1081 s
           note: the deck ran on 98 of the die's 486 windows; --seed draws others

.. list-table::
   :header-rows: 1

   * - seed
     - new windows
     - judged so far
   * - 0
     - 98
     - 98
   * - 1
     - 69
     - 167
   * - 2
     - 46
     - 213
   * - 3
     - 37
     - 250
   * - 4
     - 24
     - 274
   * - 5
     - 25
     - 299
   * - 6
     - 16
     - 315
   * - 7
     - 8
     - 323
   * - 8
     - 7
     - 330
   * - 9
     - 8
     - 338
   * - 10
     - 7
     - 345
   * - 11
     - 11
     - 356
   * - 12
     - 6
     - 362

After 13 draws, 362 of the 486 windows have been judged and 124 never
were. The draw now adds 6 to 11 windows a seed. Of the 124, 114 lie more
than half over one of the 12 macros, which are black boxes here (only
their pins are judged) and carry little signal wiring, so the weighting
rarely draws them. The other ten sit along
the die's north edge and on the line between the fence and the clamp band.

.. code-block:: text

   map, north up (# judged, . never judged)
   ###...##..#.##..#..##.#..##
   ##.##..#..#..####..##.#..##
   ##.##..##.#..#..#.###.#..##
   ##..#.##.##..#..#####.##.##
   ###.#.###.#..#..#.##..#..##
   ##..#..#..#..#..#..##.#.###
   ##..#.##..#..##.##.#..#..##
   ##....##.##..#..#..#..#..##
   ##.##..#..##.#..#####.#..##
   #..#########.###.##########
   ###########################
   ###########################
   ###########################
   ###########################
   ####################.#.####
   ###########################
   ######################.###.
   ####################.#.#.#.

No seed judges every window. At the present rate the macro windows would
take hundreds of seeds of about 18 minutes each. This is a limit of the
check's draw, not of the layout, and it stays in signoff/pending as a
tool row. The project's own stand-in (``make drc_standin``, record in "DRC
stand-in over every window") therefore runs the flow's deck over all
windows of the die, whichever of them the draws have judged, and
``make drc_windows`` only counts and prints the windows judged.

Release 1.1
-----------

On the layout of release 1.1 (the clean build of commit 39dceef, a die of
262.278 x 174.690 um, still 27 x 18 windows) we ran sign-off's drc check
with seeds 1 to 16, three runs side by side with 3 threads each (``make
drc_seeds``, with ``DRC_SEEDS`` set to 1 to 6, 7 to 12 and 13 to 16), and
then ``make drc_windows`` over those runs and the release run (seed 0).
Each run took 18 to 21 minutes, and every one passed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1081 s    (fastest of the 16)
   PASS  drc          3 of 3 items passed, 1231 s    (slowest of the 16)

.. list-table::
   :header-rows: 1

   * - seed
     - new windows
     - judged so far
   * - 0 (release run)
     - 98
     - 98
   * - 1 to 4
     - 66, 44, 38, 29
     - 275
   * - 5 to 8
     - 22, 19, 6, 7
     - 329
   * - 9 to 12
     - 7, 7, 9, 4
     - 356
   * - 13 to 16
     - 1, 1, 5, 4
     - 367

After 17 draws sign-off has judged 367 of the 486 windows, and 119 never.
As on the 1.0 die, 109 of these lie more than half over one of the 12
macros (the bank SRAMs in the north, the register files in the
south-east), which the weighting rarely draws. Of the other ten, eight sit
on the die's north edge and two are windows 4,10 and 5,8:

.. code-block:: text

   map, north up (# judged, . never judged)
   ###.#.##..#..#..#..##.#..##
   ##.##..#..#..####.##..#..##
   ##.##..##.#..#..#.###.#..##
   ##..#..#.##..#..####..##.##
   ###.#####.#..#.##.##..#.###
   ##..#..#..#..#..#..#..#.###
   ##..##.#..#..##.##.#..#..##
   ##.#...#.##..#..#..#..#.###
   #####..#..##.#..#####.#..##
   #####.#####################
   ###########################
   ###########################
   ###########################
   ###########################
   ####################.#.####
   ###########################
   ######################.#.#.
   ######################.#.#.

The last four seeds added 11 windows, so further seeds would not close
the gap in this session. The DRC stand-in judged all 486 windows of the
same GDS with no marker outside the stock rules (record "Release 1.1"),
and the tool row in signoff/pending stands.
