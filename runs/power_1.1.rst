Power of release 1.1 against release 1.0.3
==========================================

Release 1.1 gates the clocks of 9,437 register bits behind 333 clock gates
(runs/clock_gating.rst), with the RTL of release 1.0 unchanged. Its power
was measured with the same commands as the baseline of release 1.0.3
(``make power_split`` for ``peak``, ``sustained`` and ``idle``, the record
"Power baseline of release 1.0.3" gives the method), on the layout whose
DEF has the SHA-256
45dff58d7be94220aff3baa10b35aac4b321c3b39a4cacd20cf2d835deb922f7, with the
typical parasitics of the ``make signoff`` run of runs/signoff_1.1.rst.
The three splits ran side by side with one thread each. Every instance
fell in one unit row, and the rows add up to ``report_power``'s total
within 2 uW.

The macros count their specified 42.0 mW in both releases, so the
comparison is of the block's own power, the total less the macros.

.. list-table:: By group (mW)
   :header-rows: 1

   * - 
     - peak, 1.0.3
     - peak, 1.1
     - sustained, 1.0.3
     - sustained, 1.1
     - idle, 1.0.3
     - idle, 1.1
   * - macro
     - 42.00
     - 42.00
     - 42.00
     - 42.00
     - 42.00
     - 42.00
   * - clock
     - 8.63
     - 6.48
     - 8.64
     - 6.66
     - 8.64
     - 6.36
   * - sequential
     - 18.25
     - 10.41
     - 18.31
     - 11.53
     - 18.26
     - 9.67
   * - combinational
     - 3.72
     - 2.78
     - 5.92
     - 5.09
     - 0.03
     - 0.02
   * - total
     - 72.59
     - 61.67
     - 74.86
     - 65.29
     - 68.93
     - 58.04
   * - own (total less macros)
     - 30.59
     - 19.67 (35.7% lower)
     - 32.86
     - 23.29 (29.1% lower)
     - 26.93
     - 16.04 (40.4% lower)

.. list-table:: By unit (mW)
   :header-rows: 1

   * - 
     - peak, 1.0.3
     - peak, 1.1
     - sustained, 1.0.3
     - sustained, 1.1
     - idle, 1.0.3
     - idle, 1.1
   * - ingress
     - 0.47
     - 0.17
     - 0.81
     - 0.64
     - 0.40
     - 0.02
   * - bank queues
     - 6.90
     - 2.40
     - 7.75
     - 4.18
     - 6.72
     - 1.81
   * - banks
     - 36.01
     - 35.19
     - 36.13
     - 35.23
     - 34.77
     - 33.99
   * - filters
     - 2.83
     - 2.83
     - 2.81
     - 2.81
     - 2.79
     - 2.78
   * - victim queues
     - 11.19
     - 11.13
     - 10.92
     - 10.94
     - 10.91
     - 10.93
   * - tracker
     - 3.91
     - 1.95
     - 3.92
     - 2.32
     - 3.91
     - 1.95
   * - egress
     - 0.39
     - 0.22
     - 0.49
     - 0.27
     - 0.34
     - 0.02
   * - power seq
     - 0.04
     - 0.04
     - 0.04
     - 0.04
     - 0.04
     - 0.04
   * - apb
     - 0.42
     - 0.42
     - 0.41
     - 0.42
     - 0.40
     - 0.40
   * - clamps
     - 0.03
     - 0.03
     - 0.05
     - 0.05
     - 0.00
     - 0.00
   * - clock tree
     - 8.63
     - 6.16
     - 8.63
     - 6.32
     - 8.64
     - 6.07
   * - hold buffers
     - 0.03
     - 0.14
     - 0.06
     - 0.34
     - 0.00
     - 0.00
   * - repair buffers
     - 1.71
     - 0.97
     - 2.67
     - 1.59
     - 0.01
     - 0.01
   * - port buffers
     - 0.03
     - 0.02
     - 0.15
     - 0.15
     - 0.00
     - 0.00

The gates take most from the clock pins of held flops. Sequential power
falls from 18.2 to 9.7 mW idle and to 10.4 mW at peak, and the clock
tree's buffers, whose leaves behind a closed gate stop, from 8.6 to 6.1 mW
idle and 6.2 mW at peak. The
bank queues fall from 6.7 to 1.8 mW idle, and the tracker, ingress and
egress by half or more. The filters' counters hold no enable, so they keep
their 2.8 mW. The region's power at idle is that of its SRAMs and its
ungated flops, since the region is on and its own clock gate open.

Sign-off counts 62.54 mW at ``test=peak``, of which 42.79 mW for the
macros: the block's own 19.76 mW against 30.62 mW for release 1.0.3,
35.5% lower. The split above counts no switching on the macros' output
nets, which sign-off adds to the macros (0.79 mW), so its peak total is
0.88 mW lower.

.. list-table:: Targets of the release
   :header-rows: 1

   * - target
     - release 1.0.3
     - release 1.1
   * - power at peak, as sign-off counts it, at most 68.5 mW
     - 73.46 mW
     - 62.54 mW
   * - the block's own power at peak, at least 16% lower
     - 30.62 mW (sign-off)
     - 19.76 mW, 35.5% lower (sign-off); 19.67 mW, 35.7% lower (split)
   * - the block's own power idle with the region on, at least 40% lower
     - 26.93 mW (split)
     - 16.04 mW, 40.4% lower (split)

The idle target is met by 0.4 points. What is left at idle is mostly
clock: 6.1 mW in the tree's buffers and 9.7 mW in the flops, among which
the filters' ungated counters take 2.8 mW.

Not run: the splits at the slow or fast corner, a split of the shift
mode, and a run of the idle bench with the region off.
