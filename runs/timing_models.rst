Timing models bounded against flat timing
=========================================

The hand-off Liberty models of release 1.0 held less hold than the routed
block at two inputs: ``inv_data[37]`` and ``inv_data[7]`` (rising) by
11.8 ps and 8.4 ps at SS and 8.8 ps and 6.0 ps at FF. The view check
accepted them under waivers. From this change on, a bound step after the
model writer moves every optimistic arc to its flat figure, the waivers
are gone, and the view check is one-sided at every arc, corner and edge.
The routed netlist and DEF are those of release 1.0, byte for byte.

Cause
-----

The worst hold path from a rising ``inv_data[37]`` runs through a full
adder from ``B`` to its ``CON`` output and on from ``CON`` to ``SN``, an arc
of the kit's Liberty between two outputs of one cell. Flat timing follows
it. The model writer's search from the input does not, so it finds the
next shorter path to the flop. The writer has no option that changes this
(its options name the corner, the library and the cell only).

``make model_probe`` shows it on the smallest netlist that has such a
path (tests/cases/model_adder.v): a buffer with a 9 fF load on the adder's
``B`` input, the adder and a flop, at SS.

.. code-block:: text

   probe: flat hold of b (fall) -88.00 ps, through CON -88.00 ps, written model -96.23 ps, model -8.23 ps against flat
   probe: the model writer leaves out the path through the arc from CON to SN

Bound step
----------

``make handoff`` now writes each model to build/handoff_work and times the
routed block flat in the same mode and corner twice (scripts/check_views.tcl):
once with the mode's constraints (closed) and once from a copy without
``set_max_delay`` and ``set_false_path`` (raw). scripts/bound_model.py then
moves every setup or hold time below the flat figure, every latest
clock-to-output below it and every earliest one above it to the flat
figure, rounded to the tables' 0.01 ps away from the optimistic side. It
shifts the whole table, so the table keeps the writer's shape in slew and
load. The flat figure is the closed run's where it has one and the raw
run's otherwise. The model's header names the step and lists each move.

The writer keeps false paths but leaves out ``set_max_delay``, so at the
resets, ``pm_sleep_req`` and ``scan_in`` its setup times count against the
propagated clock, while the block was closed to a bound of 1,111 ps that
ignores clock latency. These setup times moved up by the clock insertion
to the bound's figure. The integration notes give the exceptions for the
top.

.. list-table:: Arcs moved in each model, ``make handoff`` on the release 1.0 layout
   :header-rows: 1

   * - corner
     - ``inv_data[37]`` hold (rise)
     - ``inv_data[7]`` hold (rise)
     - other moves
   * - SS
     - 93.19 to 105.04 ps
     - 74.32 to 82.74 ps
     - 62 setup times of bounded inputs
   * - TT
     - 85.93 to 95.71 ps
     - 73.12 to 80.09 ps
     - 62
   * - FF
     - 83.72 to 92.47 ps
     - 74.40 to 80.41 ps
     - 62

``func_on`` and ``func_off`` moved the same arcs by the same amounts.

View check
----------

``make check_views`` compares each committed model with both flat runs in
both modes at SS, TT and FF (it compared SS and FF only before), at zero
port slew and the constraints' 4 fF load. An arc may be 0.01 ps optimistic
(the tables' last digit) and 2 ps pessimistic (interpolation in load), or,
at a bounded port, lie within 2 ps of either of its two flat figures. It
also fails on an arc without a flat path and on a flat check that the
model leaves out while the block as closed keeps it.

.. code-block:: text

   model func_on ss: 1554 arcs compared, 58 flat checks that the model and the block as closed both leave out
   model func_on ss: hold from -0.01 ps (fill_data[1] fall) to +0.01 ps (inv_data[58] rise) over flat
   model func_on ss: setup from -0.01 ps (fill_data[21] fall) to +0.69 ps (inv_data[56] fall) over flat
   model func_on ss: early from -0.00 ps (eg_data[49] fall) to +0.47 ps (eg_data[118] rise) over flat
   model func_on ss: insertion apb_pclk 39.0 to 41.7 ps, clk 185.9 to 233.3 ps
   pass views: the LEF and 6 models agree with the layout; no arc is more than 0.01 ps optimistic or more than 2 ps pessimistic against flat timing

The check lists every arc more than 10 ps over one of its flat figures.
All lie at bounded ports (resets, ``pm_sleep_req``, ``pm_sleep_ack``,
``scan_in``, ``scan_out``), and the integration notes tabulate them.

``make check_views_bad`` rejects a copy of a model with one hold time
lowered by 0.06 ps, a copy with one setup time raised 2.56 ps over flat
timing, a moved LEF pin and a missing model, and the bound step refuses
missing flat timing:

.. code-block:: text

   views_hold_lowered: FAIL model func_on ss: hold of inv_data[56] (rise) against clk is 104.50 ps, flat 104.56 ps, 0.06 ps optimistic
   views_setup_raised: FAIL model func_on ss: setup of inv_data[56] (rise) against clk is 307.50 ps, flat 304.94 ps, 2.56 ps pessimistic, over 2.0
   bound_missing_flat: FAIL inputs: cannot read tests/cases/views_missing.tsv (No such file or directory)

Not checked
-----------

- The check reads each arc at zero port slew and 4 fF. At other slews and
  loads a moved arc keeps the writer's table shape, shifted by the move.
- The bound step and the check share the flat script and the Liberty
  reader, so a fault common to both would pass.
- SS, TT and FF use the kit's one set of extraction rules.
