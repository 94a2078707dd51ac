Top: first floorplan and placement
==================================

These runs took ``dpd_top`` from synthesis to placement with the lane as a hardened block. The lane views are
early ones, written from the lane's clock-treed database (1,050 by 1,260 um) with placement-estimated wires, so
every figure below is an estimate. All timing is at slow_1p08V_125C with placement parasitics. The fitter RTL
changed between the first and the last run.

=====================================  =========  ========  ========  =======  ============  ========
run                                    stage      WNS (ns)  TNS (ns)  util.    cells (um2)   overflow
=====================================  =========  ========  ========  =======  ============  ========
83,876 cells, no fence groups          place      -19.206   -24,434   n/a      not written   not run
82,979 cells, fences, second pass      place      -5.484    -6,707    82.3%    1,360,784     not run
=====================================  =========  ========  ========  =======  ============  ========

The first row is the figure after electrical repair and legalization. That run was stopped during setup repair.
Utilization counts cells, the top's SRAMs and the four lanes over the core. The band alone holds
1,360,784 um2 of cells in about 2.53 mm2 of rows outside the macro halos (54%).

Outline
-------

The die height follows from the synthesized top. After the scan swap and with synthesis buffers removed the
top has 1,257,938 um2 of cells, and its four SRAMs take 400,985 um2 with their 10 um halos. With 20% growth for
repair and the tree and 60% final utilization the band needs 2,916,861 um2, which is 684.18 um over the
4,280 um core. The die is 4,300 by 2,007.18 um. The band shrinks with the fitter.

Timing
------

The first run showed a -19.2 ns path from ``u_fitter.state[2]_reg`` to ``u_fitter.m1_a_im[24]_reg``. The state
decode drives a chain of seven operand-select nets with fanouts of 90 to 493, which electrical repair turns into
chains of ``sg13g2_buf_1``. The same run put the crossbar slice of lane 3 next to the crossbar at the west edge,
because global placement ignores a region without a group, so the legalizer later moved cells by up to 460 um.

We made the lane fences hold the slice flops as well as the cells on each lane's nets. As groups the thin
fences made global placement diverge (GPL-0307), so the fence members are now drawn into their fences after
the first pass and held there while a second pass places the rest again. The second pass ended with a lower
wire length than the first (4.47e6 against 5.18e6 in the placer's units).

Worst setup slack per unit after placement:

================  ======  ==========  =======
unit              D pins  worst (ns)  failing
================  ======  ==========  =======
u_fitter          6,584   -5.484      2,839
u_evaluator       509     -3.715      206
u_top_registers   27      -1.293      6
u_lane_bus        138     -0.469      2
u_capture         274     -0.116      1
u_xbar            154     +0.049      0
u_ahb_regs        9       +1.688      0
================  ======  ==========  =======

The crossbar went from -2.23 ns to +0.05 ns with the fence change. The fitter and evaluator misses come from
their RTL (a state decode feeding high-fanout operand selects, and a 50-gate carry chain in the evaluator's
gain path). The path from ``hresetn`` to ``ahb_hreadyout`` is combinational in the RTL and misses its bound by
1.85 ns, since the port's 7.4 ns reset bound meets the 9 ns output delay.

Not run
-------

Global routing, so there is no overflow figure. Hold is not repaired at placement.
