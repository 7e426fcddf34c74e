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
