Change order of release 1.2: the broadcast override
====================================================

Release 1.2 adds ``CONFIG.force_broadcast`` at 0x014 (Trondheim-DIA
interface specification, section Broadcast override) as a change order on
release 1.1's routed block. The RTL change is eco/rtl.patch: ``dia_apb``
gets the register, its decode, read-back and output, and ``dia`` gives the
ingress ``filtering && !force_broadcast``. Release 1.1's RTL, testbench,
constraints and layout scripts are unchanged, and ``signoff/dia.toml``
still signs off release 1.1's layout (SIGNOFF PASS, 29 checks, on the
development build, with the new two-sided outline goal).

The figures below are from the development build of commits 27b1231 to
the head of this record (``make eco_layout``, then sign-off of
``signoff/dia_eco.toml`` with ``--record``). The release run of release
1.2 from a clean checkout is the record "Release 1.2".

Changed registers
-----------------

``scripts/eco_cones.py`` simulates release 1.1's synthesized netlist, the
patched one (synthesized with the same script and settings) and release
1.1's routed netlist on the same random bits, 20 rounds of 2,048 at five
densities. Exactly five registers' next states differ:

.. code-block:: text

   registers whose next state differs: 5
     u_apb.force_broadcast$_SDFFE_PP0P_ (new)
     u_apb.response_error$_SDFFE_PP0P_
     u_apb.response_rdata\[0\]$_SDFFE_PP0P_
     u_ingress.inv_head_q\[93\]$_DFFE_PP_
     u_ingress.inv_spare_q\[93\]$_DFFE_PP_
   gates in their cones: 37
   cone inputs: 43

A gate of a new cone whose output behaves like a net of the routed netlist
on every simulated bit is not copied, and the cone takes that net. The
first version matched against release 1.1's synthesized netlist instead,
took ``u_pwr_seq._083_``, which the layout had changed, and left
``response_rdata[0]`` wrong: sign-off's equiv and rtl checks failed on that
register and the gate-level bench read bit 0 of every register wrong. The
sign-off equivalence check proves the result.

Cells
-----

.. list-table::
   :header-rows: 1

   * - change
     - count
     - cells
   * - cone gates added
     - 37
     - AND, OR, AO, OA, NAND and INV cells of the patched synthesis
   * - register added
     - 1
     - ``SDFHx1_ASAP7_75t_R``, the CONFIG flop
   * - branch buffers added
     - 11
     - ``BUFx2_ASAP7_75t_R`` beside the drivers of old nets whose new loads
       lie over 10 um away
   * - removed
     - 9
     - the old cones' gates left without a load (``u_apb._1365_``,
       ``_1478_``, ``_1617_``, ``_1618_``, ``_2018_``, ``_2020_``,
       ``_2066_``, ``u_ingress._1547_``, ``_1705_``)
   * - swapped in place
     - 1
     - ``_3494_``, the end of scan chain 9, from ``BUFx2`` to ``INVx2``
   * - hold and setup repair
     - 0
     - every new path met 11 ps of hold and the setup limit

The CONFIG flop is clocked from ``clknet_leaf_134_clk``, an ungated leaf
traced through buffers alone to ``clk``, and sits in always-on chain 9
after position 438 (design review, E2). The chain grows from 618 to 619
flops, so its end buffer became an inverter and the chain tables were
written again (E3).

The branch buffers came from one run that had none: the synchronized
reset's root net (``_0104_``) took three new loads across the block, and
the Liberty models then gave ``fill_ready`` and ``inv_ready`` 31 ps more
clock-to-output at SS. With the buffers the most any arc moved is 9.6 ps
on those two outputs (13 ps on the hold of ``inv_data[58]`` and ``[59]``,
and ``scan_out[9]`` through its new inverter).

A second run let the repair after routing work over the whole block: it
changed 1,030 cells on nets that met the limits at sign-off in release
1.1. The stage now holds every cell and net that the change did not touch
during that repair.

Picture
-------

.. image:: eco_cells.png

``make eco_picture`` draws the final DEF with the change order's cells
ringed (build/eco/pnr/7_cones.cells.tsv): the 49 added cells in red, the
swapped end cell of chain 9 in blue, and the 9 removed gates in black
where release 1.1 had them. The new cells sit in the south-west, among the
APB unit, the count filters and the ingress, near the pins of the cones
that they replace; the branch buffers stand beside their drivers.
``make eco_picture_bad`` gives the script a table with a cell that the
layout does not hold, and the script stops without a picture.

Routing
-------

The stage routed 107 nets again: every net that reaches a new or swapped
cell or lost a removed gate. ``make eco_nets`` compares release 1.1's final
DEF, the stage's routed DEF and the final DEF net by net
(scripts/eco_nets.py):

.. code-block:: text

   eco_nets: 107 touched nets, 106 of them with new wiring, 1 with the same wiring as at the start
   eco_nets: 63 nets rewired, 49 new, 9 gone: 121 in all
   eco_nets: 6 rewired nets beyond the touched ones

Sign-off's frozen check counts the same 121 nets (``nets_rerouted``: the
63 rewired, the 49 outputs of new cells and the 9 outputs of swept gates).
The six rewired nets beyond the touched ones are ``_0016_``,
``u_apb._0506_``, ``u_apb._0511_``, ``u_apb._0528_``,
``u_count_filter_1._01079_`` and ``u_count_filter_1._01257_``. None reaches
a changed cell and no deck patch names them; their wiring already differs
in the stage's routed DEF, so the router changed them in the stage. All six
run within the x span of the new cells (35 to 99 um), where the detailed
router, repairing its own markers around the new wires, may take up and
route a neighbour's wire again: the stage does not hold the untouched nets'
wires during routing. The touched net ``u_count_filter_1._00063_`` came
out with its old wiring. The deck patch stage added 2 pieces on one
touched net (``net5005``) and the second round none.

Timing by class
---------------

``make paths_report`` on release 1.1's and on the change order's final DEF
(project's own timing, setup at SS, hold at FF):

.. list-table::
   :header-rows: 1

   * - class or path
     - release 1.1
     - release 1.2
   * - ingress port to hash, worst (ps)
     - 70.7
     - 72.6
   * - hold, worst over the modes (ps)
     - 15.6
     - 15.6
   * - clock skew at SS over every sink (ps)
     - 76.5 (16,764 sinks)
     - 76.5 (16,765 sinks)
   * - clock insertion at SS (ps)
     - 327.0
     - 327.0

The worst setup path into each changed register, from the same runs'
tables (build/paths_1.1 and build/eco/paths, ``func_on``):

.. list-table::
   :header-rows: 1

   * - register (D pin)
     - release 1.1, setup at SS (ps)
     - release 1.2, setup at SS (ps)
     - release 1.2, hold at FF (ps)
   * - ``u_ingress.inv_head_q[93]`` (the lookup bit)
     - 364.0, from a bank queue's ``room_two_q``
     - 362.5, from ``inv_data[59]``
     - 44.8
   * - ``u_ingress.inv_spare_q[93]``
     - 408.6, from ``inv_data[58]``
     - 405.9, from ``inv_data[58]``
     - 28.7
   * - ``u_apb.response_rdata[0]``
     - 487.5, from the power sequencer
     - 380.1, from ``command_address[5]``
     - 43.1
   * - ``u_apb.response_error``
     - 514.2, from the reset synchronizer
     - 463.9, from the reset synchronizer
     - 53.0
   * - ``u_apb.force_broadcast`` (new)
     - none
     - 621.0, from ``command_address[5]``
     - 46.4

The lookup bit takes the size compare ANDed with ``filtering`` and the
override, and the override is a flop, so the port's path to the lookup bit
gains one gate input: its worst path lost 1.5 ps and keeps 362.5 ps. The
worst ingress class runs through the hash, which the change does not
touch. Its worst path is the same (``fill_data[33]`` to
``fill_head_q[3]``), and its slack grew by 1.9 ps (70.7 to 72.6 ps); the
cause of that small gain on frozen cells and wires was not traced. The
plan's allowance of 10 ps for the extra input was not needed.

Sign-off
--------

``make eco_signoff_run SIGNOFF_FLAGS=--record SIGNOFF_THREADS=8`` on the
final layout of the development build (the stage as committed at 10eb4ee;
runs/signoff.csv gained its ``dia_eco`` rows from this run), 31 minutes
wall:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  rebuilt      7 of 7 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  frozen       7 of 7 items passed
   PASS  grid         9 of 9 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        63 of 63 items passed
   PASS  corners      14 of 14 items passed
   PASS  crossings    10 of 10 items passed
   PASS  rtl          7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  bench        16 of 16 items passed
   PASS  macros       11 of 11 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  26 of 26 items passed
   PASS  clocks       24 of 24 items passed
   PASS  sdc          30 of 30 items passed
   PASS  power        4 of 4 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           3 of 3 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_ops_per_kcycle=1500 synth_cells=62403 die_area_um2=45817 core_area_um2=43948 cell_area_um2=12387 wire_length_um=7.3119e+05 power_mw=62.545 period_ns=1.111 setup_slack_ns=0.080919 hold_slack_ns=0.015237 timed_endpoints=1.0673e+05 exceptions=26 excepted_endpoints=600 max_delays_ns=1.111
   SIGNOFF PASS dia_eco: 30 passed; not applicable: antenna, levels, faults, record

The frozen check's figures: cells_added 49, cells_moved 0, cells_removed
9, cells_resized 1 (the swapped end cell of chain 9), nets_rerouted 121.
Its notes: "placement: frozen.except allows 9 changes" and "clock_tree:
frozen.except allows 1 changes". The rtl check notes that 3 of 52,328
compare points rest on 20,000 random cycles (release 1.1: 4 of 52,325).
Coverage misses the same four lines and two branches as release 1.1 (the
carry into the upper bytes of a counter in ``dia_apb``), and the mutants
check catches 29 of 30 and 17 of 20 with the survivors of release 1.1.

``make eco_own_scripts DRC_STANDIN_JOBS=6`` on the same layout, beside the
sign-off run:

.. code-block:: text

   PASS scan_sim (2 s, exit code 0, log build/checks/own_eco/scan_sim.log)
   PASS power_sim (99 s, exit code 0, log build/checks/own_eco/power_sim.log)
   PASS bist_sim (32 s, exit code 0, log build/checks/own_eco/bist_sim.log)
   PASS bist_faults (16 s, exit code 0, log build/checks/own_eco/bist_faults.log)
   PASS check_clock (304 s, exit code 0, log build/checks/own_eco/check_clock.log)
   PASS check_figures (1 s, exit code 0, log build/checks/own_eco/check_figures.log)
   PASS check_floorplan (59 s, exit code 0, log build/checks/own_eco/check_floorplan.log)
   PASS check_latency (1 s, exit code 0, log build/checks/own_eco/check_latency.log)
   PASS check_views (4 s, exit code 0, log build/checks/own_eco/check_views.log)

drc_standin and drc_layers were stopped in the development build, to give
the cores to the release run, whose own scripts ran all 11 on the same
layout and passed (record "Release 1.2").

Power
-----

``make eco_power`` runs the three workloads of release 1.1's power record
(``make power_split`` for ``peak``, ``sustained`` and ``idle``) on the
change order's routed netlist, with the typical parasitics of the sign-off
run above and the patched bench, whose ``peak`` and ``sustained`` runs
carry no override traffic. The table is runs/power_1.2.tsv. The split's
own check first failed on this layout: 48 new cells (the cone copies named
``eco_`` and the branch buffers) matched no unit row. The cone copies now
count in the row of the unit whose cell they stand for, and the branch
buffers in a row of their own (``eco_buffers``).

.. list-table:: total and the block's own power (less the macros' 42.0 mW), mW
   :header-rows: 1

   * - workload
     - release 1.0.3
     - release 1.1
     - release 1.2
   * - peak
     - 72.59; own 30.59
     - 61.67; own 19.67 (35.7% lower)
     - 61.68; own 19.68 (35.7% lower)
   * - sustained
     - 74.86; own 32.86
     - 65.29; own 23.29 (29.1% lower)
     - 65.28; own 23.28 (29.2% lower)
   * - idle, region on
     - 68.93; own 26.93
     - 58.04; own 16.04 (40.4% lower)
     - 58.04; own 16.04 (40.4% lower)

The totals differ from release 1.1's by +12 uW at peak, -7 uW sustained
and +2 uW idle. The APB unit, which holds the ``CONFIG`` flop and most new
gates, adds 1.2 uW at peak; the rest is spread over units that the change
did not touch (the bank queues +6 uW at peak, -4 uW sustained), and its
cause was not traced. The branch buffers switch only with the reset and
count under 0.05 uW. Sign-off counts 62.54 mW at ``test=peak``, of which
42.79 mW for the macros: the block's own 19.76 mW against 30.62 mW for
release 1.0.3, 35.5% lower, as in release 1.1. The idle target (at least
40% below release 1.0.3) is still met by 0.4 points.

Checks of the review findings
-----------------------------

- E1: the patched bench's registers, filter and order runs pass on the
  patched RTL (sign-off bench) and on the change order's netlist (sign-off
  gatesim).
- E2: equiv and rtl pass, the floorplan check's clock-gate item passes on
  the final layout, and scan_sim passes through all 28 chains of the final
  netlist.
- E3: scan_sim passes chain 9 with 619 flops, and fails when the new flop's
  scan input is cut (``make scan_sim_bad SCAN_BAD_CHAIN=9
  SCAN_BAD_POSITION=439`` in the change order's folder: "the scan
  simulation rejected the broken chain 9").

Not done
--------

- The reference model is unchanged: it sizes the bank queues and the
  tracker for filtered traffic, and a forced broadcast only takes work
  away from both.
