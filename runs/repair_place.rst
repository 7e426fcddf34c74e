Electrical repair at detailed placement
=======================================

Run ``repair_place`` to ``repair_final``, flow at commit 4fdf285, RTL at
580268a, 8 router threads.

Cause
-----
At run ``tracker24_place`` the placed design missed setup by 159.2 ps. The
worst path ran from ``u_bank_fifo_0.res_mask_q[39]`` to
``u_tracker.mask[1127]``: three gates of logic, but one inverter of the
smallest size (``rebuffer1146``, INVx1) drove one bit of the 64-bit result
bus into the 24 tracker entries and took 479.6 ps. The placement stage ran
no slew, capacitance or fanout repair: buffers came only from the
timing-driven global placement.

Change
------
The detailed placement stage now estimates parasitics and repairs slew,
capacitance and fanout before the fence update and legalisation. The repair
found 149 slew and 2 capacitance violations, resized 356 cells and inserted
393 buffers in 365 nets.

Result
------
========================  ===========  =========  ========
stage                     setup WNS    TNS        hold WNS
========================  ===========  =========  ========
3_detail_place (before)   -159.2 ps    -1709.6    14.3
3_detail_place (after)    -36.0 ps     -294.2     14.3
4_cts                     +51.3 ps     0.0        14.5
5_global_route            -1.4 ps      -1.4       5.9
5_route                   +86.2 ps     0.0        15.1
6_final                   +106.4 ps    0.0        11.1
========================  ===========  =========  ========

Figures are the flow's own, slow corner, ``func_on``, with 33 ps of clock
uncertainty; hold at 6_final is the worst of the fast corner and ``shift``.
The placed figure is within the bar of about 5% of the 1111 ps period
(-55 ps). The worst placed path is now the tag SRAM's read, compare and
write-back inside ``u_dir.u_bank_1`` (read data at 239.8 ps, write data at
the macro pin at 1064.0 ps against 1028.0 ps required); it closes once the
clock tree is built. Global route reads 1.4 ps short before detailed
routing, which closes it. Cells: 83,305 placed, 84,037 at 6_final (with
10,095 taps).
