Change order of the APB bridge's clk reset
==========================================

A further change order now stands on this layout (runs/eco_outputs.rst).
The targets ``make eco_apb_views_delta`` and ``make eco_apb_power`` named
below, and the sign-off configuration that judged this layout, are those
of commit 1dcd5c6.

Two faults of release 1.2's APB bridge had one cause. ``dia_apb`` took
``clk_side_reset_n_pclk``, the view of ``rst_n`` on ``apb_pclk``, as data
in ``apb_state``, ``req``, ``prdata_q``, ``pready_q`` and ``pslverr_q``,
which ``rst_n`` does not reset. That view comes from a reset synchronizer
with an asynchronous clear, so it falls the moment ``rst_n`` does.

- An access that ``rst_n`` interrupted in its last ``apb_pclk`` cycle
  completed with ``apb_pslverr`` low and live read data, since nothing
  looked at the reset in the cycle in which the master completes. The
  interface specification (section Resets) asks for ``apb_pslverr`` and
  read data 0.
- A fall inside the capture window of an ``apb_pclk`` edge could resolve
  differently in ``apb_state`` and ``req``: the state took the reset branch
  while ``req`` stayed high. No branch clears ``req`` from idle, and after
  the release the ``clk`` side's request synchronizer, reset to 1, saw
  ``req`` high and never armed, so every later access waited until
  ``apb_presetn``. A zero-delay simulation never splits a capture.

Release 1.1 has the same bridge. The design review's row R15 had called
the outcome met.

Fix
---

eco/apb_reset/rtl.patch, applied to release 1.2's patched copy of the RTL:

- A two-flop synchronizer (``u_clk_side_sync``, reset to 1 with the APB
  side) gives the request logic its only view of the ``clk`` side's reset.
  In test mode the view follows the pin, as the reset synchronizers'
  bypass does (the first version lacked it, and the bench's
  ``test=test_mode`` run failed on a read whose setup phase saw ``rst_n``
  rise).
- ``apb_pslverr`` and ``apb_prdata`` show the ``clk`` side down when
  either view does: the raw one for a fall in the completing cycle, the
  synchronized one for a fall in the cycles before, when the raw view may
  already be released again.
- An access whose access phase begins before the fourth rising edge of
  ``apb_pclk`` after the release now ends with an error, two edges later
  than before. The specification's Resets table says so.

``make reset_capture`` (scripts/reset_capture.py) looks for the same cause
anywhere in the block. On a synthesized netlist it finds every flop data
pin and clock-gate enable that a reset synchronizer's output reaches, and
judges each by simulation (20 rounds of 2,048 random bits) with that reset
asserted and the others released: reset (a constant), held (its own
value), data (anything else, which fails) or masked (the reset never
changes it). On release 1.2's netlist (``make reset_capture_bad``):

.. code-block:: text

   FAIL reset_capture: 6 roots, 1163 pins judged: 1106 reset, 19 held, 36 data (0 allowed), 2 masked; registers that capture a reset as data: u_apb.apb_state, u_apb.prdata_q, u_apb.pready_q, u_apb.pslverr_q, u_apb.req

Release 1.1's netlist gives the same five registers. On the patched
netlist:

.. code-block:: text

   pass reset_capture: 6 roots, 1166 pins judged: 1107 reset, 0 held, 0 data (0 allowed), 59 masked

No root reaches a clock-gate enable in any of the three netlists. The
masked pins are the bridge's registers, which synthesis reaches from the
raw view through a consensus term of the test-mode select that never
changes them, a register that the other reset clears to the same value,
and two ``clk`` flops whose inputs were never 1 in the random bits. The
judgement rests on random simulation, not on a proof.

Tests
-----

eco/apb_reset/tb.patch adds to the patched bench's ``test=reset_clk`` a
read of ``ID`` and a write of ``WAKE_GUARD``, each timed uncut first and
then cut by ``rst_n`` after each ``clk`` edge of the last ``apb_pclk``
cycle and of the two cycles before (54 cuts). Each cut access must end
with ``apb_pslverr`` and read data 0, and after each release a read of
``ID`` and a read-back of ``WAKE_GUARD`` (16) must complete. The bench
checks that each cut fell in the cycle it meant. Run with ``signoff run
--only design,bench`` on a copy of the project whose design list named
release 1.2's RTL with the patched bench:

.. code-block:: text

   FAIL  bench        15 of 16 items passed
           fail run/test=reset_clk: BENCH FAIL test=reset_clk: 18 errors
   ERROR test=reset_clk cycle 6650: ID read cut by rst_n after clk edge 1 of the last apb_pclk cycle ended with apb_prdata 0x0d1a0001 and apb_pslverr 0, expected 0 and 1 (Trondheim-DIA interface specification, section Resets)

The 18 errors are the nine reads and nine writes cut in the last cycle;
cuts one or two cycles earlier were already answered with an error. On the
patched RTL all 16 items of the bench pass (``signoff run
signoff/dia_eco.toml --only lock,design,bench``).

A zero-delay bench cannot split a capture, so a unit bench of the bridge
(tb/dia_apb_reset_tb.sv in the patch, ``make eco_apb_bench``) lets
``rst_n`` fall 0.2 ns before an ``apb_pclk`` edge and forces the flops
that would miss the fall at that edge for 1 ns: ``req`` held high, or
``apb_state`` held in ``APB_WAIT``, at an edge where an access waits and at
the edge that starts one, six cases with the unsplit ones. The cut access
must end with an error and read data 0, and a read of ``ID`` 20
``apb_pclk`` cycles after the release must complete within 50. Release
1.2's RTL (``make eco_apb_bench_bad``):

.. code-block:: text

   ERROR: rst_n at a waiting edge, req held high: read of ID 20 apb_pclk cycles after rst_n rose: no apb_pready within 50 apb_pclk cycles
   ERROR: rst_n at the starting edge, req raised: read of ID 20 apb_pclk cycles after rst_n rose: no apb_pready within 50 apb_pclk cycles
   APB RESET FAIL: 2 errors

and the RTL's assertion "APB request left high in idle" fires. The
patched RTL passes all six cases, each later read completing in 5
``apb_pclk`` cycles. Both benches and the reset capture check run in
``make ci``.

Layout stage
------------

flow/dia/eco_apb_reset.tcl (``make eco_apb_layout``) runs on release
1.2's final database, with its parasitics and chain tables, and writes
under build/eco_apb/pnr:

- the two synchronizer flops (scan flops, named as synthesis names them)
  with their reset gates, an inverter and the test-mode select (the kit's
  ``AO22x1``, like the reset synchronizers' bypass, so that no consensus
  term reads the raw view in the functional modes), clocked from
  ``clknet_leaf_3_apb_pclk``, an ungated leaf of the ``apb_pclk`` tree,
  and stitched into chain 8 after its flop 43 (58 to 60 flops, polarity
  kept);
- the five loads of the raw view moved to the synchronized one;
- a NOR gate at each read data output buffer, in place of the inverter
  there, which stays because it also feeds the register's hold path, and
  an ``AO32x1`` in place of the ``AND2`` of ``apb_pslverr``.

A first version took over the inverters' output nets; sign-off's equiv
check then found the 32 ``prdata_q`` registers' next states changed,
since those nets also feed their hold multiplexers, and the stage was
mended before any figure below.

.. code-block:: text

   eco: _0109_ has 5 loads
   eco: 41 cells added, 1 replaced
   eco: the new flops on clknet_leaf_3_apb_pclk, beside u_apb.held_wdata\[3\]$_SDFFE_PP0P_
   eco: chain 8 takes both flops after position 43 (u_apb.held_wdata\[3\]$_SDFFE_PP0P_)
   eco: before repair: setup_wns_ps 66.6 setup_tns_ps 0.0 hold_wns_ps 15.3 hold_tns_ps 0.0 hold_wns_slow_ps 39.2 hold_wns_shift_ps 15.3 setup_wns_clk_ps 66.6 setup_wns_apb_pclk_ps 4940.1
   eco: first route: 114 nets, 0 violations
   eco: repair after routing: 1 cells new or resized
   eco: second route: 115 nets, 0 violations

The repair added one buffer (``load_slew16741``) on the net that shows the
``clk`` side down, which drives 33 gates. The deck patch rounds found no
marker of their rules. ``make eco_apb_nets`` compares release 1.2's final
DEF with this one:

.. code-block:: text

   eco_nets: 83 touched nets, 83 of them with new wiring, 0 with the same wiring as at the start
   eco_nets: 74 nets rewired, 41 new, 0 gone: 115 in all
   eco_nets: 32 rewired nets beyond the touched ones

The 32 nets beyond the touched ones are the read data inverters' outputs
(``net7199`` to ``net7230``), which lost their output buffer to the NOR
gates. The stage routes them again, but the cell table lists neither the
inverters nor the buffers, whose cells stay, so the report cannot count
them as touched. No other net changed.

runs/eco_apb_cells.png (``make eco_apb_picture``) rings the change's cells
on the final DEF: they stand in the south, between the APB pins and the
bridge.

.. image:: eco_apb_cells.png

Sign-off
--------

On the development build of commit a9ee6bc, ``make eco_signoff_run
SIGNOFF_THREADS=5`` (47 minutes wall, beside the other runs below), after
``make handoff_commit`` had written the hand-off models from this layout:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  rebuilt      7 of 7 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         9 of 9 items passed
   PASS  design       14 of 14 items passed
   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  crossings    10 of 10 items passed
   PASS  rtl          7 of 7 items passed
   PASS  macros       11 of 11 items passed
   PASS  routing      6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  power        4 of 4 items passed
   PASS  electrical   19 of 19 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  corners      14 of 14 items passed
   PASS  slack        63 of 63 items passed
   PASS  ir           3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       24 of 24 items passed
   PASS  constrained  26 of 26 items passed
   PASS  sdc          30 of 30 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed
   SIGNOFF PASS dia_eco: 31 passed; not applicable: antenna, levels, faults
   figures: bench_ops_per_kcycle=1500 synth_cells=62591 die_area_um2=45817 core_area_um2=43948 cell_area_um2=12391 wire_length_um=7.3128e+05 power_mw=62.545 period_ns=1.111 setup_slack_ns=0.081657 hold_slack_ns=0.015237 timed_endpoints=1.0674e+05 exceptions=26 excepted_endpoints=600 max_delays_ns=1.111

The frozen check's figures: cells_added 42 (the 41 of the stage and the
repair buffer), cells_moved 0, cells_removed 1, cells_resized 0,
nets_rerouted 115; its notes: "placement: frozen.except allows 1 changes"
and "clock_tree: frozen.except allows 2 changes". The figures lie within
2% of the ``dia_eco`` rows of runs/signoff.csv, so the record was not
renewed. Setup slack grew from +80.9 to +81.7 ps and hold stayed at
+15.2 ps; the worst paths are ``clk`` paths that the change does not
touch, and the cause of the small setup gain was not traced. The rtl check
notes that 4 of 52,334 compare points rest on 20,000 random cycles, the
head registers of both ingress ports (release 1.2: 3 of 52,328). The
mutants check catches 29 of 30 and 17 of 20 with the survivors of release
1.2 (``dia_mbist.sv`` lines 77, 130 and 48 and ``dia_bank.sv`` line 69),
and coverage reaches 99.5% of lines and 99.5% of branches.

In the same build folder ``make signoff_run SIGNOFF_THREADS=3`` signed off
release 1.1's layout, whose synthesized netlist, routed netlist and DEF
have release 1.1's SHA-256 (e3310030..., 91f19381..., 45dff58d...), in 66
minutes: ``SIGNOFF PASS dia: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults``. Release 1.2's routed netlist and DEF, the start
of this change, have release 1.2's SHA-256 (69dbb5fc..., cb0e4f53...).

Own scripts
-----------

``make eco_own_scripts DRC_STANDIN_JOBS=6`` on the same layout, beside
the sign-off runs (64 minutes wall):

.. code-block:: text

   PASS scan_sim (2 s, exit code 0, log build/checks/own_eco/scan_sim.log)
   PASS power_sim (131 s, exit code 0, log build/checks/own_eco/power_sim.log)
   PASS bist_sim (46 s, exit code 0, log build/checks/own_eco/bist_sim.log)
   PASS bist_faults (21 s, exit code 0, log build/checks/own_eco/bist_faults.log)
   PASS check_clock (315 s, exit code 0, log build/checks/own_eco/check_clock.log)
   PASS check_figures (1 s, exit code 0, log build/checks/own_eco/check_figures.log)
   PASS check_floorplan (78 s, exit code 0, log build/checks/own_eco/check_floorplan.log)
   PASS check_latency (2 s, exit code 0, log build/checks/own_eco/check_latency.log)
   PASS check_views (6 s, exit code 0, log build/checks/own_eco/check_views.log)
   PASS drc_standin (3083 s, exit code 0, log build/checks/own_eco/drc_standin.log)
   PASS drc_layers (169 s, exit code 0, log build/checks/own_eco/drc_layers.log)
   OWN SCRIPTS PASS: 11 of 11

The clock check finds the ``clk`` tree as in release 1.2 (insertion
327.0 ps and skew 76.5 ps at SS, 199.6 and 41.5 ps at FF, 16,765 sinks),
since the new flops hang on an ``apb_pclk`` leaf. The scan simulation
shifts all 28 chains, chain 8 with 60 flops (675 bits checked). SLVT is
1.91% of 77,297 placed logic cells. The DRC stand-in judged 486 of 486
windows (269,647 markers of 11 rules, release 1.2: 269,645) and the layer
run found 54,013 markers of 35 rules (release 1.2: 54,015), none outside
the stock rules in either.

Power
-----

``make eco_apb_power`` runs the three workloads of release 1.1's power
record on this layout's routed netlist, with the typical parasitics of the
sign-off run above and the twice-patched bench (runs/power_apb.tsv). The
split's unit check would have failed on the stage's own cell names, so the
APB unit's row also takes the names of this change's gates (commit
9da8d80).

.. list-table:: total and the block's own power (less the macros' 42.0 mW), mW
   :header-rows: 1

   * - workload
     - release 1.0.3
     - release 1.2
     - this change
   * - peak
     - 72.59; own 30.59
     - 61.68; own 19.68 (35.7% lower)
     - 61.68; own 19.68 (35.7% lower)
   * - sustained
     - 74.86; own 32.86
     - 65.28; own 23.28 (29.2% lower)
     - 65.28; own 23.28 (29.2% lower)
   * - idle, region on
     - 68.93; own 26.93
     - 58.04; own 16.04 (40.4% lower)
     - 58.04; own 16.04 (40.4% lower)

Each total is 0.3 uW above release 1.2's, of which 0.2 uW in the APB unit.
Sign-off counts 62.545 mW at ``test=peak`` (release 1.2: 62.545), of
which 42.79 mW for the macros.

Rebuild
-------

A fresh clone of commit 9da8d80, in an empty build folder, ran ``make
synth`` and ``make eco_apb_layout`` (46 minutes wall, beside the other
runs): release 1.1's, release 1.2's and this change's routed netlists and
DEFs came out equal to the development build's, byte for byte.

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256
   * - build/eco_apb/pnr/6_final.v
     - 25dc1891c50e05514eb1d368f686a337bfcf9284220dd46e216a9c7219df614a
   * - build/eco_apb/pnr/6_final.def
     - c4b3e335dea61fa32b270f2412d217cee0aecf800d198bdbaa233a43b2aced19

The same clone, pulled to commit 635d086 (which adds the sources and the
synthesized netlist of this change to the prerequisites of its sign-off
run, missing until then), then ran the three parts of ``make signoff``
side by side at the release bars: ``make eco_signoff_run
SIGNOFF_FLAGS=--release`` (39 minutes), ``make signoff_run
SIGNOFF_FLAGS=--release`` (59 minutes) and ``make eco_own_scripts`` (56
minutes):

.. code-block:: text

   SIGNOFF PASS dia_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS dia: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   OWN SCRIPTS PASS: 11 of 11
   pass drc_standin: 486 of 486 windows judged, 269647 markers of 11 rules, 0 outside the 14 stock rules
   pass drc_layers: 54013 markers of 35 rules, 0 outside the stock rules, 151 s

The ``dia_eco`` figures equal the development build's to the last digit,
and its rebuilt check found the committed hand-off views equal to those
built in the clone. This is not the single ``make signoff`` command of a
release run, and no release was made.

Not done
--------

- No release was made of this change, and ``make signoff`` was not run as
  one command; its three parts ran side by side in a fresh clone (section
  Rebuild).
- ``make paths_report`` (timing by class) was not run on this layout.
- The reference model and ``make model`` were not run again; the change
  does not touch the protocol or the pipelines that they model.
