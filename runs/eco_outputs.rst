Change order of the APB outputs
===============================

The APB bridge's change order (runs/eco_apb.rst) made ``apb_pslverr`` and
every bit of ``apb_prdata`` combinational functions of the ``clk`` side's
reset as seen on ``apb_pclk``, whose raw view falls the moment ``rst_n``
does. In its layout one net, from ``eco_clk_side_down`` through the repair
buffer ``load_slew16741``, drove the 32 NOR gates ``eco_prdata_0`` to
``eco_prdata_31`` and the AO32 of ``apb_pslverr``, so one asynchronous fall
reached the master through 33 outputs, each by a path of its own. A fall
just before the master's sampling edge of a completing read could leave
``apb_pslverr`` low with some set bits already 0: an OKAY read of a value
that no register held. The same held for ``apb_presetn``, which reached
both ``apb_pready`` and ``apb_pslverr`` through their AND gates.

``make eco_outputs_reset_arcs`` (flow/dia/reset_arcs.tcl) times each
reset to the outputs on the routed layout at SS, with the sign-off derate,
4 fF on each output and the clear arcs of the reset synchronizers enabled.
On the APB bridge change's layout:

.. code-block:: text

   output          reset        early_ps  late_ps
   apb_pslverr     rst_n        407.1     563.9
   apb_prdata[10]  rst_n        398.8     564.4
   apb_prdata[4]   rst_n        404.2     569.7
   apb_prdata[27]  rst_n        423.0     593.8
   apb_pready      apb_presetn  259.9     346.1
   apb_pslverr     apb_presetn  253.4     376.8

The 32 read data bits fall 398.8 to 423.0 ps (early) and 564.4 to
593.8 ps (late) after ``rst_n``. In the early analysis 14 bits switch
before ``apb_pslverr``, ``apb_prdata[10]`` by 8.3 ps and ``apb_prdata[4]``,
the set bit of ``WAKE_GUARD``'s reset value 16, by 2.9 ps.

Fix
---

eco/apb_outputs/rtl.patch, applied to the APB bridge change's copy of the
RTL:

- ``apb_prdata`` is gated by the synchronized copy of the ``clk`` side's
  reset alone (``clk_side_synced``), a flop output, so read data changes
  only after ``apb_pclk`` edges.
- ``apb_pslverr`` keeps the raw view, and is the one output through which
  a fall of ``rst_n`` reaches the master without a clock edge.
- ``apb_pslverr`` is no longer ANDed with the synchronized APB reset, so a
  fall of ``apb_presetn`` reaches the master through ``apb_pready`` alone;
  ``apb_pslverr`` then falls at the next ``apb_pclk`` edge. AMBA APB
  samples it only with ``apb_pready`` high.

The interface specification's Resets table now gives the outcomes. Read
data is 0 where ``rst_n`` fell more than two ``apb_pclk`` cycles before
the completing edge. In the last two cycles it is not defined, since the
synchronized copy may not have fallen by the completing edge and the
``clk`` side's response register may be clearing when the bridge takes
it, except that a read whose ``apb_pready`` was already high returns its
normal data. A fall less than the output delay of ``apb_pslverr`` before
the completing edge can leave the access answered normally, which is
consistent, since no read data bit follows the fall.

Check
-----

``make reset_outputs`` (scripts/reset_capture.py with ``--judge outputs``
and the interface table tests/cases/port_interfaces.tsv) finds, on a
netlist with the test ports at their function-mode values, each output
that a reset synchronizer's output reaches through combinational logic,
and fails when one reset reaches two outputs of one interface. It runs
on the synthesized netlist in ``make ci`` and on the routed netlist among
the own scripts (``reset_outputs_routed``). On the APB bridge change's
netlists, synthesized (``make reset_outputs_bad``) and routed (``make
reset_outputs_routed_bad``), the report is the same:

.. code-block:: text

   reset        interface     outputs  reached
   apb_presetn  apb           2        apb_pready, apb_pslverr
   rst_n        apb           33       apb_prdata[0], apb_prdata[10], apb_prdata[11], apb_prdata[12] and 29 more
   rst_n        egress        1        eg_valid
   rst_n        fill          1        fill_ready
   rst_n        invalidation  1        inv_ready

   FAIL reset_outputs: 5 pairs of reset and interface, 38 outputs reached; apb_presetn reaches 2 apb outputs; rst_n reaches 33 apb outputs

On the delivered netlists, synthesized and routed, each reset reaches one
output of each interface that it reaches at all:

.. code-block:: text

   pass reset_outputs: 5 pairs of reset and interface, 5 outputs reached

The other interfaces were already single: ``rst_n`` reaches
``fill_ready``, ``inv_ready`` and ``eg_valid`` alone, and ``eg_data``,
``pm_sleep_ack`` and the scan outputs follow no reset through logic. The
check follows every structural path, so it would also flag a path that
the tied test ports block; it found none.

Tests
-----

eco/apb_outputs/tb.patch changes the cut sweep of ``test=reset_clk``
(54 cuts, after every ``clk`` edge of an access's last ``apb_pclk`` cycle
and the two before). The bench counts the ``apb_pclk`` edges from the
fall to the completing edge and reads ``apb_pready`` at the fall. Every
cut must end with ``apb_pslverr``. A read of ``ID`` whose ``apb_pready``
was high must return ``0x0D1A_0001``, one cut more than two cycles before
its end must return 0, and the others, and every write, are not judged on
read data. On the APB bridge change's RTL the run fails on the nine reads
cut in the last cycle:

.. code-block:: text

   ERROR test=reset_clk cycle 6767: ID read cut by rst_n after clk edge 1 of the last apb_pclk cycle, whose apb_pready was high when rst_n fell, ended with apb_prdata 0x00000000 and apb_pslverr 1, expected 0x0d1a0001 and 1 (Trondheim-DIA interface specification, section Resets)
   BENCH FAIL test=reset_clk: 9 errors

On the delivered RTL all twelve runs pass. The cuts of the middle cycle
returned 0 eight times and ``0x0D1A_0001`` once. The bench was also seen
to fail on a mutant that drove ``0xDEAD_0000`` in place of 0 and dropped
the raw view from ``apb_pslverr``. The unit bench of the bridge (``make
eco_apb_bench``) checks read data 0 only for cuts more than two cycles
before the end; it passes on the delivered RTL and still fails on release
1.2's (``make eco_apb_bench_bad``, two hangs).

Layout stage
------------

flow/dia/eco_apb_outputs.tcl (``make eco_outputs_layout``) runs on the
APB bridge change's final database, with its parasitics and chain tables,
and writes under build/eco_outputs/pnr:

- ``load_slew16741``, the buffer that fed the 32 NOR gates, takes the
  inverted output of the second synchronizer flop
  (``eco_net_clk_side_running_n``) in place of the combined view;
- an ``AO21x1`` (``eco_pslverr_error``) replaces the ``AO32x1`` of
  ``apb_pslverr`` in place, without the APB reset's inputs.

.. code-block:: text

   eco: 32 read data gates on eco_net_clk_side_running_n, apb_pslverr from eco_pslverr_error
   eco: route: 7 nets, 0 violations
   eco: after routing: setup_wns_ps 66.8 setup_tns_ps 0.0 hold_wns_ps 15.3 hold_tns_ps 0.0 hold_wns_slow_ps 39.2 hold_wns_shift_ps 15.3 setup_wns_clk_ps 66.8 setup_wns_apb_pclk_ps 5028.5
   eco: repair after routing: 0 cells new or resized

No flop is added, so the chains and their tables stay as they were. The
deck patch rounds found nothing, and the final stage reports no router
marker and no antenna violation. ``make eco_outputs_nets``:

.. code-block:: text

   eco_nets: 7 touched nets, 7 of them with new wiring, 0 with the same wiring as at the start
   eco_nets: 7 nets rewired, 0 new, 0 gone: 7 in all
   eco_nets: 0 rewired nets beyond the touched ones

The cell table marks the buffer as reconnected, a kind that the net report
and the picture now read. runs/eco_outputs_cells.png rings the new gate,
which stands where the removed one stood, and the buffer.

.. image:: eco_outputs_cells.png

After the change (``make eco_outputs_reset_arcs``):

.. code-block:: text

   output       reset        early_ps  late_ps
   apb_pslverr  rst_n        306.0     389.2
   fill_ready   rst_n        407.1     507.6
   inv_ready    rst_n        401.7     501.5
   eg_valid     rst_n        346.9     420.1
   apb_pready   apb_presetn  254.8     338.9

No path leads from ``rst_n`` to a read data bit, or from ``apb_presetn``
to ``apb_pslverr``. Against release 1.2's hand-off models (``make
eco_outputs_views_delta``, runs/views_delta_outputs.tsv), the late
clock-to-output arcs of ``apb_prdata`` grow by up to 240 ps at SS, to at
most 458 ps, since the synchronized copy reaches the 32 gates through one
buffer from a flop on the ``apb_pclk`` tree; after the APB bridge change
they had grown by up to 331 ps. The late arcs of ``apb_pslverr`` grow by
up to 89 ps (before: 216 ps).

Sign-off
--------

On the development build of commit 4f4b0dd, ``make eco_signoff_run
SIGNOFF_THREADS=5`` (33 minutes wall, beside the own scripts and the power
split), after ``make handoff_commit`` had written the hand-off models from
this layout (the LEF is unchanged):

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 220 s
   PASS  equiv        6 of 6 items passed, 304 s
   PASS  rtl          7 of 7 items passed, 637 s
   PASS  slack        63 of 63 items passed, 689 s
   PASS  bench        16 of 16 items passed, 899 s
   PASS  coverage     3 of 3 items passed, 1105 s
   PASS  gatesim      24 of 24 items passed, 1479 s
   PASS  ir           3 of 3 items passed, 1562 s
   PASS  drc          3 of 3 items passed, 1828 s
   PASS  mutants      2 of 2 items passed, 1941 s
   SIGNOFF PASS dia_eco: 31 passed; not applicable: antenna, levels, faults
   figures: bench_ops_per_kcycle=1500 synth_cells=62452 die_area_um2=45817 core_area_um2=43948 cell_area_um2=12391 wire_length_um=7.313e+05 power_mw=62.545 period_ns=1.111 setup_slack_ns=0.081657 hold_slack_ns=0.015237 timed_endpoints=1.0674e+05 exceptions=26 excepted_endpoints=600 max_delays_ns=1.111

The other 21 checks passed as well. The frozen check, against release
1.2's DEF, counts both change orders: cells_added 42, cells_moved 0,
cells_removed 1, cells_resized 0, nets_rerouted 115. Setup (+81.7 ps),
hold (+15.2 ps), power (62.545 mW) and IR drop (VDD 1.49%, VDD_DIR 1.47%,
VSS 1.55%) are those of the APB bridge change. Coverage reaches 99.5% of lines and 99.5% of branches, and the
mutants check catches 29 of 30 and 17 of 20 with the same four
survivors. The rtl check notes that 4 of 52,334 compare points rest on
20,000 random cycles, the head registers of both ingress ports. The drc
check judged 98 of the die's 486 windows, as before.

In the same build folder the sign-off command on ``signoff/dia.toml`` (as
``make signoff_run`` runs it, ``-j 4``) signed off release 1.1's layout,
whose synthesized netlist, routed netlist and DEF have release 1.1's
SHA-256 (e3310030..., 91f19381..., 45dff58d...): ``SIGNOFF PASS dia: 29
passed; not applicable: frozen, antenna, rebuilt, levels, faults``.
Release 1.2's routed netlist and DEF have its SHA-256 (69dbb5fc...,
cb0e4f53...), and those of the APB bridge change, the start of this one,
are unchanged (25dc1891..., c4b3e335...). The delivered routed netlist
and DEF have the SHA-256 503ea1eb..., 0db16d04....

Own scripts
-----------

``make eco_own_scripts`` on the layout of commit 42fe287, whose sources
lacked only the bench patch, which changes no test that an own script
runs:

.. code-block:: text

   PASS scan_sim (1 s, exit code 0, log build/checks/own_eco/scan_sim.log)
   PASS power_sim (47 s, exit code 0, log build/checks/own_eco/power_sim.log)
   PASS bist_sim (17 s, exit code 0, log build/checks/own_eco/bist_sim.log)
   PASS bist_faults (11 s, exit code 0, log build/checks/own_eco/bist_faults.log)
   PASS check_clock (215 s, exit code 0, log build/checks/own_eco/check_clock.log)
   PASS check_figures (2 s, exit code 0, log build/checks/own_eco/check_figures.log)
   PASS check_floorplan (59 s, exit code 0, log build/checks/own_eco/check_floorplan.log)
   PASS check_latency (1 s, exit code 0, log build/checks/own_eco/check_latency.log)
   PASS check_views (5 s, exit code 0, log build/checks/own_eco/check_views.log)
   PASS drc_standin (2535 s, exit code 0, log build/checks/own_eco/drc_standin.log)
   PASS drc_layers (135 s, exit code 0, log build/checks/own_eco/drc_layers.log)
   PASS reset_outputs_routed (16 s, exit code 0, log build/checks/own_eco/reset_outputs_routed.log)

The clock tree is as before (insertion 327.0 ps and skew 76.5 ps at SS,
199.6 and 41.5 ps at FF, 16,765 sinks). The scan simulation shifts all 28
chains. SLVT is 1.91% of 77,297 placed logic cells. The DRC stand-in
judged 486 of 486 windows (269,655 markers of 11 rules, before: 269,647)
and the layer run found 54,013 markers of 35 rules, none outside the stock
rules in either.

Power
-----

``make eco_outputs_power`` runs the three workloads on the delivered
routed netlist with the typical parasitics of the sign-off run above
(runs/power_outputs.tsv). The split's unit rule now also names the new
gate. Every row equals the APB bridge change's (runs/power_apb.tsv) to
0.1 uW: 61.68, 65.28 and 58.04 mW at peak, sustained and idle, of which
19.68, 23.28 and 16.04 mW the block's own.

Rebuild
-------

``make ci`` passed 12 of 12 in a fresh clone of commit 6cd0d21 with an
empty HOME (11.5 minutes), with ``reset_outputs`` and its bad run among
the checks. A fresh clone of commit 0137d5b with an empty build folder ran
``make synth`` and ``make eco_outputs_layout`` (43 minutes at 6 router
threads). The first attempt, without ``make synth``, stopped at release
1.1's floorplan stamp. The routed netlists and DEFs equal the development
build's byte for byte:

.. code-block:: text

   build/pnr/6_final.v            91f19381...   build/pnr/6_final.def          45dff58d...
   build/eco/pnr/6_final.v        69dbb5fc...   build/eco/pnr/6_final.def      cb0e4f53...
   build/eco_apb/pnr/6_final.v    25dc1891...   build/eco_apb/pnr/6_final.def  c4b3e335...
   build/eco_outputs/pnr/6_final.v 503ea1eb...  build/eco_outputs/pnr/6_final.def 0db16d04...

``make eco_handoff`` there wrote LEF and Liberty views equal to the
committed ones. The three parts of ``make signoff`` then ran side by side
in that clone, the sign-off command directly with ``--release`` on both
configurations and ``make eco_own_scripts DRC_STANDIN_JOBS=6``:

.. code-block:: text

   SIGNOFF PASS dia_eco: 30 passed; not applicable: lock, antenna, levels, faults
   figures: bench_ops_per_kcycle=1500 synth_cells=62452 die_area_um2=45817 core_area_um2=43948 cell_area_um2=12391 wire_length_um=7.313e+05 power_mw=62.545 period_ns=1.111 setup_slack_ns=0.081657 hold_slack_ns=0.015237 timed_endpoints=1.0674e+05 exceptions=26 excepted_endpoints=600 max_delays_ns=1.111
   OWN SCRIPTS PASS: 12 of 12

The lock check found no lock beside the clone, which sits outside the
project's folder. On release 1.1's layout the first call of the command
on ``signoff/dia.toml`` failed its drc and lvs checks for a missing
build/pnr/6_final.gds, which ``make signoff_run`` builds before it and
the direct call did not. After ``make build/pnr/6_final.gds`` the run gave
``SIGNOFF PASS dia: 28 passed; not applicable: lock, frozen, antenna,
rebuilt, levels, faults``.

Not run, and open
-----------------

- ``make signoff`` did not run as one command; its three parts ran side
  by side on one build folder, and again in the fresh clone below.
- In an empty build folder ``make eco_outputs_layout`` stops at release
  1.1's floorplan stamp unless ``make synth`` ran first, as ``make
  eco_apb_layout`` does; the first fresh-clone rebuild stopped there.
- No bench drops ``apb_presetn`` while ``apb_pready`` is high, so the new
  order of the two APB outputs under that reset rests on ``make
  reset_outputs``.
- The older cut checks of ``test=reset_clk`` expect read data 0 for cut
  writes, which the specification does not ask for; they pass, since
  those cuts end four edges after the fall.
- The read data of a read cut in its last two cycles with ``apb_pready``
  low can be a mix of normal data and 0 on silicon, since the ``clk``
  side's response register may clear while the bridge takes it; it comes
  with ``apb_pslverr``.
- The gate-level cut sweep ran only inside sign-off's gatesim check, on
  the synthesized and the final netlist from three random start states
  and from all ones, where ``test=reset_clk`` passed.
