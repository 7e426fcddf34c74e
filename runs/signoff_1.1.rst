Sign-off of release 1.1
=======================

The gated layout of commit 635ecdb was signed off on the development
build, in which every stage had been run by make from its committed
scripts, with

.. code-block:: sh

   make signoff SIGNOFF_FLAGS=--record SIGNOFF_THREADS=8 DRC_STANDIN_JOBS=12

that is ``signoff run signoff/dia.toml --record --out build/signoff/dia -j
8`` and then the project's own scripts on the same layout. This is not the
release run, which starts from a clean checkout and an empty build folder
and uses the release bars. That run was made later on commit 39dceef and
gave the same layout and figures (record "Release 1.1").

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - build/syn/dia.synth.v
     - e33100309ea4a3074bc005e5a7a8daf73c584959a4e29465966fd198d96b6343
   * - build/pnr/6_final.v
     - 91f19381d33dcfdb578ff4e720ebc26d809f5562af98b524d85fd8a769bcf322
   * - build/pnr/6_final.def
     - 45dff58d7be94220aff3baa10b35aac4b321c3b39a4cacd20cf2d835deb922f7

Sign-off
--------

.. code-block:: text

   signoff 1.6d: dia (block, asap7); logs in /var/cache/dia-11/signoff/dia
   PASS  lock         3 of 3 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      7 of 7 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 39 s
   PASS  size         2 of 2 items passed, 45 s
   PASS  structure    7 of 7 items passed, 61 s
           note: constant outputs that are listed: 18
           note: unread inputs that are listed: 80
   PASS  grid         9 of 9 items passed, 65 s
   PASS  design       14 of 14 items passed, 75 s
   PASS  crossings    10 of 10 items passed, 226 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: other/apb_presetn
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  equiv        6 of 6 items passed, 291 s
           note: compared only with scan_en = 0, test_mode = 0
   PASS  lvs          7 of 7 items passed, 302 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeregfile_128x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  macros       11 of 11 items passed, 473 s
   PASS  coverage     3 of 3 items passed, 520 s
   PASS  bench        16 of 16 items passed, 549 s
   PASS  parasitics   3 of 3 items passed, 610 s
   PASS  electrical   19 of 19 items passed, 611 s
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        63 of 63 items passed, 615 s
           note: paths that touch fakeram_256x128, fakeregfile_128x64 are estimates: the timing views are typical only
   PASS  corners      14 of 14 items passed, 615 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  rtl          7 of 7 items passed, 662 s
           note: compared only with scan_en = 0, test_mode = 0
           note: not a full proof: 4 of 52325 compare points rest on 20000 random cycles (u_ingress.fill_head_q[3], u_ingress.fill_head_q[4], u_ingress.inv_head_q[
   PASS  power        4 of 4 items passed, 1048 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram_256x128, fakeregfile_128x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  routing      6 of 6 items passed, 1073 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  gatesim      24 of 24 items passed, 1106 s
   PASS  ir           3 of 3 items passed, 1234 s
           note: static, with ideal supplies: VDD at the 24 points of power.sources; VDD_DIR at the 15 points of power.sources; VSS at the 41 points of power.sourc
   PASS  exceptions   3 of 3 items passed, 1371 s
   PASS  clocks       24 of 24 items passed, 1371 s
   PASS  constrained  26 of 26 items passed, 1371 s
           note: timed by set_max_delay alone, with no port budget: apb_presetn, pm_sleep_ack, pm_sleep_req, rst_n
   PASS  sdc          30 of 30 items passed, 1372 s
   PASS  drc          3 of 3 items passed, 1373 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeregfile_128x64
           note: the deck ran on 98 of the die's 486 windows; --seed draws others
           note: 63543 markers lie in 8 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 1468 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_ops_per_kcycle=1500 synth_cells=62364 die_area_um2=45817 core_area_um2=43948 cell_area_um2=12384 wire_length_um=7.3069e+05 power_mw=62.543 period
   SIGNOFF PASS dia: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every check passed. The notes that matter for the release:

- ``rtl``: 4 of 52,325 compare points rest on 20,000 random cycles, not on
  a proof (``u_ingress``'s head registers). The project's own equivalence
  check (``make equivalence`` with the synthesis hints, on the stitched and
  on the routed netlist) proved both equal to the RTL, and it rejects a
  copy with one gate's enable inverted (verdict NOT-EQUIVALENT, tools/).
- ``drc``: 98 of the 486 windows were judged, as for every earlier
  release. The own stand-in judges all of them (below).
- ``mutants``: 29 of 30 and 17 of 20 caught, with the survivors of
  release 1.0 (record "Mutants after the test-mode and reset runs").
- ``record``: the run wrote runs/signoff.csv.

The figures against the earlier run on this die, before the final hold
repair (``make signoff_run SIGNOFF_FLAGS=--record`` at commit 4a32c24):

.. list-table::
   :header-rows: 1

   * - figure
     - before the final hold repair
     - 635ecdb
   * - setup slack
     - +80.8 ps
     - +80.5 ps
   * - hold slack
     - +9.8 ps (scan shift path, FF)
     - +15.2 ps
   * - power at ``test=peak``
     - 62.52 mW
     - 62.54 mW
   * - cell area
     - 12,235 um2
     - 12,384 um2

The first run missed the release's hold target of +10 ps by 0.2 ps on one
scan path, which the final hold repair of the deck-patch stage mends.

Own scripts
-----------

.. code-block:: text

   PASS scan_sim (1 s, exit code 0, log scan_sim.log)
   PASS power_sim (57 s, exit code 0, log power_sim.log)
   PASS bist_sim (19 s, exit code 0, log bist_sim.log)
   PASS bist_faults (11 s, exit code 0, log bist_faults.log)
   PASS check_clock (266 s, exit code 0, log check_clock.log)
   PASS check_figures (1 s, exit code 0, log check_figures.log)
   PASS check_floorplan (21 s, exit code 0, log check_floorplan.log)
   PASS check_latency (0 s, exit code 0, log check_latency.log)
   PASS check_views (5 s, exit code 0, log check_views.log)
   PASS drc_standin (1461 s, exit code 0, log drc_standin.log)
   PASS drc_layers (149 s, exit code 0, log drc_layers.log)
   OWN SCRIPTS PASS: 11 of 11

The DRC stand-in judged all 486 windows of the die and found 269,613
markers in 11 rules, all on the stock lists (record "DRC stand-in over
every window"), in 1,459 s on 12 jobs. The layers check found none outside
the stock rules in 35 rules of M4, M5, V3 to V5. The clock check gave
327.0 ps of insertion and 76.5 ps of skew at SS, 199.6 and 41.5 ps at FF.
The whole target took 58 minutes on a build whose layout was already made.

Test command
------------

``make ci`` then ran on the same build and passed all eleven steps in 14
minutes (function 362 s and early sign-off 374 s the longest). The landing's
CI runs it again from an empty build folder.

Not run
-------

- The release run, in this record: it was made later (record "Release
  1.1").
- Sign-off's drc over further seeds on the new die.
