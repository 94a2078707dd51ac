Lane size and shaper taps
=========================

The statement of work sets the lane's size by the shaper's taps per phase (planned 6, accepted 4 to 8), with the
aim that the placed block comes nearest 88,000 cells (18,000 a lane). We synthesized the lane at each end of the
range and at the plan's value, before scan, with Yosys ``synth -flatten`` and ABC at a 7.4 ns target on the slow
Liberty, followed by ``repair_design`` on the unplaced netlist. Timing is register to register at 7.407 ns with
0.42 ns of setup uncertainty (0.22 ns plus 0.2 ns for the scan multiplexer) and a 5% late cell derate, with no
wire load.

=====  ======  =====  ================  ====================  ============
TAPS   cells   flops  buffers (repair)  standard cells (um2)  worst slack
=====  ======  =====  ================  ====================  ============
4      26,828  2,698  675               384,000               +0.94 ns
6      32,490  3,012  776               455,000               +0.82 ns
8      38,355  3,402  933               529,000               +0.81 ns
=====  ======  =====  ================  ====================  ============

A step of two taps adds about 5,800 cells, not the 2,000 that the plan assumed, and every count is about 1.5 to
1.8 times the plan's. Each multiplier of 12 by 16 bits is split into two 12 by 8 halves to meet the period, and
IHP's cells are small, so the count grows faster than the area: at ``TAPS`` = 4 the area is within 5% of the
plan's 400,000 um2 once scan adds about 14.5 um2 a flop.

We chose ``TAPS`` = 4. It is the nearest to the planned 18,000 cells and keeps the lane's utilization near 56% in
the planned outline. ``TAPS`` = 8 would already exceed the sign-off configuration's 36,000-cell bound.

Not measured here: placement, scan insertion and the clock tree, which the flow's own runs record.
