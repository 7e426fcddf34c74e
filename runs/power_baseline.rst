Power baseline of release 1.0.3
===============================

The figures that the clock-gating release 1.1 is to be judged against: power
of the release 1.0.3 layout for three workloads, split by group and by unit,
and the enables of its netlist. The same commands run on any layout
(``POWER_LAYOUT`` names a build folder laid out as ``build/``).

Layout and inputs
-----------------

The clean build of release 1.0.3 in /var/cache/dia-clean-U, read in place,
not rebuilt:

- DEF pnr/6_final.def, SHA-256
  c07502cd953f7a699e0b8d4472ef857820a90963bceef118f9f0e7bd0c345f26
  (233,722 components: 85,597 cells with Liberty of the logic, 12 macros,
  148,113 taps, fill and decap with no Liberty);
- netlist pnr/6_final.v, SHA-256
  7ed394344d4c269dc61e3f1bcd9605ae2a0047a11029c2441a82557d28266311;
- parasitics signoff/dia/parasitics/TT.spef (sign-off's extraction);
- macro Liberty ``views/*.lib`` (scripts/macro_views.py: every internal power
  table and the leakage zeroed), plus 4.0 mW a fakeram_256x128 and 2.5 mW a
  fakeregfile_128x64 added to each instance, 42.0 mW in all;
- constraints/dia_func_on.sdc with ``::clock_tree_built`` set (propagated
  clocks, scan_en, test_mode and the clamp enable held by case analysis);
- the kit's typical Liberty (``*_TT_nldm_2*``, RVT, LVT and SLVT, 0.7 V);
- synthesized netlist syn/dia.synth.v for the enable counts.

Commands
--------

.. code-block:: sh

   make power_split POWER_WORKLOAD=peak      POWER_LAYOUT=/var/cache/dia-clean-U
   make power_split POWER_WORKLOAD=sustained POWER_LAYOUT=/var/cache/dia-clean-U
   make power_split POWER_WORKLOAD=idle      POWER_LAYOUT=/var/cache/dia-clean-U
   make power_baseline POWER_LAYOUT=/var/cache/dia-clean-U   # the three, then the combined table
   make power_enables  POWER_LAYOUT=/var/cache/dia-clean-U
   make power_idle_bad POWER_LAYOUT=/var/cache/dia-clean-U

The three splits ran side by side with ``POWER_THREADS=1 GLS_THREADS=1``;
each took 4 to 5 minutes of OpenROAD after its simulation (peak 157 s, idle
87 s, sustained about 11 minutes, two-state). Outputs are in build/power/
(WORKLOAD/power_split.txt and .tsv, instances.tsv, the combined
power_baseline.tsv) and build/gls/power_WORKLOAD/ (sim.log, activity.saif).

Method
------

1. ``power_activity``: the workload's bench runs on the routed netlist in
   the project's simulator (``netlist_sim`` of tools/tools.mk) with
   ``netlist_activity`` appended, a new section of tools/tools.mk: SAIF of
   the design's nets from the window's start to the end of the run, in
   two states with every unknown taken as 0. The bench
   must pass (``BENCH PASS``, ``IDLE PASS``).
2. scripts/power_split.py ``activity`` turns the SAIF into a table of each
   net's toggle density and duty, and checks that the window is the one a
   bench printed (``POWER WINDOW from_ns F to_ns T``).
3. scripts/power_split.tcl (``openroad -exit``) reads the LEFs, Liberty,
   DEF, SDC and SPEF, puts each net's activity on every pin of the net
   (89,207 nets, 376,529 pins), reports coverage, ``report_power`` and each
   instance's power with its report_power group (macro, pad, clock network
   where every output of the instance is on the clock network, sequential,
   combinational).
4. scripts/power_split.py ``split`` adds the macros' specified power, sums
   groups and units, and fails unless every DEF component lands in exactly
   one unit row (``unmatched`` must be 0), the unit rows and the group rows
   give one total, and the instance rows add up to report_power's groups
   (they did to within 3.4 uW, 0.005%).

Windows: peak and sustained are counted over the whole run, as sign-off's
workload_ns of test=peak (5,728.718 ns) is; idle over 1,000.000 to
3,777.500 ns, the 2,500 cycles that tb/dia_idle_tb.sv holds with no request.

Coverage: 351,286 of 376,252 pins of Liberty cells (93.4%) carry the
workload's measured activity, the region's clock branch below
u_region_clock_gate and all 16 macro clock pins included (2,552 register
and macro clock pins). OpenSTA keeps the ideal clock (2/period) on the
14,933 pins of the ungated clk and apb_pclk trees, and the sustained run
checked each of them against the workload's measure of its net: all equal
within 0.1% (1.800054 GHz measured, 1.800180 GHz ideal). That is 97.3% of
pins at measured rates; the rest have no net or sit on case-analysis
constants. A clock gated in 1.1 takes its gate's output activity as the
region branch does here. (The peak and idle logs print the same
comparison with a unit error, fixed before the sustained run; the
counts are the same.)

Power by workload and group (mW)
--------------------------------

Groups include their leakage; leakage is also given apart. Macro is the
specified 42.0 mW; the zeroed copies charge nothing more (see the
comparison).

============= ======= ========= =======
group         peak    sustained idle
============= ======= ========= =======
macro         42.000  42.000    42.000
clock network 8.627   8.636     8.638
sequential    18.246  18.312    18.264
combinational 3.717   5.915     0.030
**total**     72.590  74.863    68.932
leakage       0.046   0.045     0.050
============= ======= ========= =======

Power by workload and unit (mW)
-------------------------------

Rows with no unit prefix are explicit. Every instance is in one row, and
the rows add up to the total.

======================================================== ====== ========= ======
unit (instances)                                         peak   sustained idle
======================================================== ====== ========= ======
ingress ``u_ingress`` (1,413)                            0.472  0.808     0.401
bank queues ``u_bank_fifo_*`` (25,221)                   6.903  7.747     6.718
banks ``u_dir``, region with BIST and 8 SRAMs (13,711)   36.012 36.135    34.769
filters ``u_count_filter_*`` (13,065)                    2.832  2.809     2.786
victim queues ``u_victim_queue_*``, 4 RFs (3,647)        11.190 10.921    10.912
tracker ``u_tracker`` (14,359)                           3.912  3.924     3.911
egress ``u_egress`` (1,228)                              0.389  0.492     0.335
power sequencer ``u_pwr_seq`` (189)                      0.037  0.037     0.037
APB ``u_apb`` (1,373)                                    0.415  0.414     0.402
clamps ``u_clamp`` (794)                                 0.030  0.050     0.000
synchronizers ``u_rst_sync*``, ``u_sleep_sync`` (29)     0.007  0.007     0.007
region clock gate ``u_region_clock_gate`` (1)            0.002  0.002     0.002
clock tree buffers ``clkbuf_*``, ``clock_*`` (462)       8.625  8.634     8.636
hold buffers ``hold*`` (873)                             0.028  0.059     0.000
repair buffers ``rebuffer*``, ``load_slew*`` (8,133)     1.709  2.675     0.014
port buffers ``input*``, ``output*`` (400)               0.025  0.146     0.000
scan-enable buffers ``scan_en_buffer_*`` (623)           0.000  0.000     0.000
top-level glue ``_N_`` cells and ties (88)               0.002  0.003     0.000
taps, fill, decap, no Liberty (148,113)                  0.000  0.000     0.000
**total** (233,722)                                      72.590 74.863    68.932
======================================================== ====== ========= ======

Without the macros' 42 mW, the idle block with the region on draws
26.9 mW, nearly all of it clock: the tree (8.6 mW) and the flops'
clock pins (18.3 mW in sequential). Peak adds only 3.7 mW of logic and
sustained 5.9 mW. The bank queues (6.7 mW idle), the region (2.8 mW of
logic idle), the tracker (3.9 mW) and the filters (2.8 mW) are where the
clock goes.

Comparison with sign-off
------------------------

Sign-off's figures of release 1.0.3 (signoff/dia/report.json) against the
peak run:

============= ======== ====== ===========
group (mW)    sign-off here   here - s/o
============= ======== ====== ===========
total         73.46    72.59  -0.87
clock         8.63     8.63   0.00
sequential    18.24    18.25  +0.01
combinational 3.76     3.72   -0.04
macro         42.84    42.00  -0.84
leakage       0.05     0.05   0.00
============= ======== ====== ===========

- Macro, -0.84 mW, all of the difference but 0.03 mW: sign-off's macro row
  holds 0.839 mW of switching on the nets that the macros' outputs drive
  (its power/instances.tsv gives each macro switching power and no
  internal power); here the macros charge no switching at all. The
  project's zeroed copies have no ``voltage_map`` or ``pg_pin``, which
  would leave OpenSTA no voltage for 0.5 C V^2 on the macro outputs; this
  is the likely cause, not shown. Sign-off writes copies of its own
  (signoff/dia.toml says only the clock pins' internal power is zeroed
  there). The rule of the plan, specified power on top of zeroed tables,
  is met by both; sign-off counts the rd_out nets' switching on top.
- Combinational, -0.04 mW, and sequential, +0.01 mW: activity of the two
  simulations. Sign-off simulates two-state in its own simulator from its
  own start; here two-state with unknowns as 0 (a run from random starts
  counted 2.3% more toggles in all).
- A first run in four states, the project's usual netlist simulation,
  gave 69.64 mW (sequential 16.93, combinational 2.08, clock 8.63): 30% of
  the net-time of test=peak was unknown (the macro models drive rd_out
  unknown after every cycle without ce_in, and datapath flops start
  unknown), and unknown time counts no toggles. So the activity run is
  two-state.

Enable counts of the 1.0.3 netlist
----------------------------------

``make power_enables`` on syn/dia.synth.v (scripts/power_enables.py).
Method: structural trace. For each flop, the cone of its D input (up to
three levels, through cells that feed only that cone) is searched for a
hold multiplexer: an AO/OA/AOI/OAI/AND/OR-type kit cell with the flop's
own QN, or a copy through inverters or buffers, as an input. The enable is
the set of the other nets in the feedback's product term (AND group of an
AO cell, OR group of an OA cell), traced through inverters and buffers;
flops with equal sets share an enable. A term of the state alone
(``D = Q | set``, the tracker's mask merge) is a merge, not a hold, and is
not counted. The synthesis suffix ($_DFFE_*, $_SDFFE_*: 11,904 flops with an
enable) is compared flop by flop.

============= ====== ====== ====== ======= ==== ====== ==== ====== =======
unit          flops  held   hold   enables bits bits   bits named  held
                            muxes          min  median max  enable and
                                                                   named
============= ====== ====== ====== ======= ==== ====== ==== ====== =======
ingress       361    356    356    10      1    3.5    94   356    356
bank queues   6,168  6,015  6,015  116     1    63     127  6,088  6,015
banks (u_dir) 2,536  1,789  1,789  478     1    1      135  2,416  1,781
filters       2,554  529    529    409     1    1      3    0      0
victim queues 832    546    546    45      1    1      120  544    540
tracker       3,587  2,003  2,003  53      1    3      136  1,925  1,924
egress        307    306    306    8       1    5      143  307    306
power seq.    34     28     28     16      1    1      6    31     28
APB           421    272    272    66      1    1      32   237    234
synchronizers 10     0      0      0       0    0      0    0      0
**total**     16,810 11,844 11,844 1,201   1    1      143  11,904 11,184
============= ====== ====== ====== ======= ==== ====== ==== ====== =======

Bits per enable over the block: 884 enables of 1 bit, 140 of 2-4, 29 of
5-8, 3 of 9-16, 10 of 17-32, 81 of 33-64, 47 of 65-128, 7 over 128
(runs/power_baseline.tsv has the histogram by unit, build/power/
enables.enables.tsv each enable). One hold multiplexer a held flop.

Where the two ways differ: 720 flops named with an enable are not found
held by the trace, 628 of them the banks' LRU bits (``lru_q``, one bit a
set, written by a decoded set select) and 73 the bank queues'
``write_slot_q``, whose state term is a merge within three levels; 660
flops are held by the trace but named without an enable, 529 the filters'
counters (hold when neither raised nor lowered, synthesized as a plain
register with the hold in the adder's select) and 79 in the tracker; and
1,478 tracker mask bits are merges (``mask | new``).

Hand check, egress (rtl/dia_egress.sv): the output buffer's two entries
``slot[k]`` (142 bits of message) with ``slot_queue[k]`` load on
``push && write_slot == k``: 2 enables of 143 bits, as traced; the filter
indices ``slot_index[k]`` (7 bits at 128 entries) on ``!spare_valid &&
write_slot == k``: 2 enables of 7, as traced. The control flops
(last_grant, write_slot on push; read_slot on transfer; head_valid,
spare_valid; invall_taken): 7 flops, of which the trace finds 6 held in 4
groups (3, 1, 1, 1) where the RTL has 4 conditions; spare_valid is a merge
with its reset folded in. 307 flops, 306 held, 8 enables.

Idle bench
----------

tb/dia_idle_tb.sv, written from the interface specification at the ports
only: reset, the wake with pm_sleep_req low, the invalidate-all
transferred at egress with pm_sleep_ack low in the next cycle, then 2,500
cycles (``+idle_cycles``, at least 2,000) with no request from
``+idle_from_ns`` (1,000 ns) on, checking each cycle that no message
leaves, pm_sleep_ack stays low and both ports are ready; last line ``IDLE
PASS`` or ``IDLE FAIL``. On the routed netlist, four states and two:
invalidate-all in cycle 311, ``IDLE PASS``. ``make power_idle_bad``:
with ``+hold_sleep_req`` the block sends its invalidate-all from OFF and
stays asleep, and the bench fails ("the invalidate-all left in cycle 34
but pm_sleep_ack was still high in the next cycle: the region did not
wake"); with ``+stall_egress`` it fails with "no invalidate-all left
egress by 1000.0 ns".

Not run, and weaknesses
-----------------------

- The macro outputs' switching (0.84 mW at peak in sign-off) is not
  counted here; the cause is only likely (no voltage in the zeroed
  copies), and sign-off's own copies were not read.
- The activity is two-state with unknowns as 0, which is a choice: the
  project's four-state run loses 30% of the net-time to X. Glitches are
  not counted (zero delay), as in sign-off.
- Only the typical corner and func_on; no IR drop; no SS or FF power.
- The enable trace is structural to three levels and counts a merge as no
  enable; 720 named enables and 660 unnamed holds differ as listed above.
  Enables are grouped by their net sets, so an enable and a logically
  equal one built from other nets count twice.
- Instance rows and report_power differ by up to 3.4 uW (0.005%), as
  OpenSTA solves register outputs again per query; the split accepts
  0.02%.
- The layout was not rebuilt and sign-off was not run; sign-off's figures
  are from its report of the clean build.
