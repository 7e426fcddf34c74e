Change order of release 1.2: the broadcast override
====================================================

Release 1.2 adds ``CONFIG.force_broadcast`` at 0x014 (Trondheim-DIA
interface specification, section Broadcast override) as a change order on
release 1.1's routed block. The RTL change is eco/rtl.patch: ``dia_apb``
gets the register, its decode, read-back and output, and ``dia`` gives the
ingress ``filtering && !force_broadcast``. Release 1.1's RTL, testbench,
constraints and layout scripts are unchanged, and ``signoff/dia.toml``
still signs off release 1.1's layout (SIGNOFF PASS, 29 checks, on the
development build of this session, with the new two-sided outline goal).

The figures below are from the development build of commits 27b1231 to
the head of this record (``make eco_layout``, then sign-off of
``signoff/dia_eco.toml`` with ``--record``). The release run of release
1.2 from a clean checkout has not been made yet.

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

The stage routed 107 nets again: the nets of the new and swapped cells and
the nets that lost a removed gate. The frozen check counts 108 rerouted
nets against release 1.1's final DEF. The one beyond the touched ones is
the net that the deck patch stage patched on the change's new wiring
(``deck_patches 1`` in the first round).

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

On the layout before the branch buffers (same cones, 38 cells added), a
run of ``signoff/dia_eco.toml --only frozen,equiv,electrical,goals``
passed equiv (6 of 6), electrical (19 of 19) and frozen once the
exceptions were listed (cells_added 39, cells_removed 9, nets_rerouted
108). The full run with ``--record`` on the final layout was started and
had not ended when the session stopped, so runs/signoff.csv has no row for
``dia_eco`` yet and no sign-off figure of the final layout is given here.
The own scripts on the final layout passed scan_sim, power_sim, bist_sim
and bist_faults; the other seven had not run (on the earlier layout
drc_standin, drc_layers, check_clock, check_latency and the floorplan
check passed).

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

- The release run of release 1.2 from a clean checkout, and its tag.
- The reference model is unchanged: it sizes the bank queues and the
  tracker for filtered traffic, and a forced broadcast only takes work
  away from both.
