Top: first routed top and its sign-off run
===========================================

With the fitter at about half its old size (``fitter_area.rst``) the top's own logic synthesized to 60,671 cells
(buffers aside) and the floorplan script set a band of 567 um and a die of 4,540 by 1,958 um. The top went from
synthesis to GDS on the delivered lane views (ECO round 1 of commit 35add1e). This is the first top with a GDS and
a whole ``signoff`` run.

Fixes that the trial placement called for
-----------------------------------------

* ``max utilization reached`` (RSZ-0025) stopped placement repair at 85%. The top's utilization counts the four
  lanes, which fill most of its core, so the top's repair limit is 95% at placement, the tree and routing.
* A 32-bit ``fit_cycles`` increment mapped to a ripple carry of 0.29 ns a bit and missed by 2.9 ns. It now uses the
  kept sparse prefix adder.
* Setup repair strung 45 ``sg13g2_buf_2`` in a row on one wire. Placement now removes every chain of three or more
  ``rebuffer`` cells at the top (223 in the trial, 122 in the run below) before electrical repair.
* The flow's constraints, which hold the functional and the tester's clocks together, let the lockup latches borrow
  2.96 ns and showed a 2.26 ns miss into every lane's scan input that the functional constraints alone do not
  have. The latches get no borrow in the flow's constraints.
* At the top every port now has a buffer beside its pin, and ``sg13g2_buf_1`` is barred from repair, because its
  reset chains had reached 1.5 ns of slew across the band.

Runs
----

=========================  ============  ============  ==========  ========  ========  =====  ==========================
stage                      WNS (ns)      TNS (ns)      hold (ns)   cells     util      ovfl   note
=========================  ============  ============  ==========  ========  ========  =====  ==========================
place                      -0.489        -4.63         -0.619      71,680    85.2%     n/a    target -0.37 (miss)
tree                       -1.300        -11.8         +0.007      75,553    86.2%     n/a    own trunks, padding
global route               -1.414        -64.0         -0.291      n/a       n/a       0
routed                     -2.155        -12.2         -0.113      76,259    86.3%     0      0 markers, 0 antenna
=========================  ============  ============  ==========  ========  ========  =====  ==========================

Figures are the flow's, on estimated wires, with the flow's constraints, whose worst path (``scan_in[3]`` into the
first stage of ``u_align_sync``) exists only because they leave ``scan_en`` free. The worst real path after the
tree is the sample square (``square_y_i``, -1.146 ns). Detailed routing took seven minutes for its first pass
(3,989 markers) and reached 0 in the fifth. After the tree, from ``cts_clocks.rpt``::

  clock      registers   first      2%    mean     98%    last   lane flops     skew  (ns, slow)
  core_clk        8350   3.009   3.153   3.230   3.316   3.534  2.991-3.510     0.543
  dac_clk           16   2.432   2.432   2.436   2.440   2.440  2.269-2.753     0.484
  fb_clk            79   1.796   1.797   1.848   2.052   2.053  -               0.257
  hclk              96   0.563   0.563   0.567   0.572   0.572  -               0.009

The database was built in a scratch folder with a byte-identical copy of the lane views, from the committed flow,
and moved into ``build/dpd_top``. Synthesis was run again in place and gave a byte-identical netlist, and the
floorplan stage, which make reran, gave an identical database, so every later stage was kept.

A run that did not route
------------------------

We also tried forming both sample squares ahead of their select, to take the select off the square's path. That
run placed at -0.954 ns (the lag search's compare, ``pick_hot`` to ``best_value``), read -2.804 ns after the tree
and stopped in the incremental global route after repair with GRT-0232. The change was taken back, and the top
above is from the RTL without it.

Sign-off
--------

``signoff run signoff/dpd_top.toml -j 8 --record`` on the routed top, in both modes and at every corner:

* pass: lock, design, bench, coverage, mutants, sdc, constrained, exceptions, and on the layout placement, grid,
  macros, routing, antenna, parasitics, corners, power, IR drop and LVS;
* slack: setup -1.712 ns at slow in func (``u_fitter.m2_p_im[22]`` to ``u_fitter.acc_im[399]``, 733 endpoints),
  hold -0.045 ns at fast in func (20 endpoints into ``u_lane_bus.return_data``), -0.198 ns in shift (the fb reset
  into its ready synchronizer) and -0.075 ns on ``dac2_valid`` in shift;
* electrical: slew on 145 pins (worst 3.31 ns against 2.51) and capacitance on 121 pins (the P matrix read
  registers at up to 430 fF against 300);
* clocks: clock-pin slew of 201.7 ps against 150 at typical on 13 feedback-side pins, and shift-mode port
  registers up to 2.74 ns from the mean ``scan_clk`` arrival;
* size: 60,661 cells against 48,000;
* equiv and rtl: the eight lane scan inputs now come from lockup latches, and 23 fitter operand registers
  (``m1_b_re`` and others) differ from the RTL in their next state, not yet diagnosed;
* gatesim: the registers run reads a lane's CONST and COEF registers as nonzero after reset from random starts,
  on both netlists, not yet diagnosed; every other run passes;
* structure: ``ahb_htrans[0]`` is read by no logic.

The project's own checks on the routed top (the level's final netlist and the views' SPEF of each level):

* hold report: pass, 829 hold buffers, 13,536 um2, 1.06% of the standard-cell area (scan 23, functional 363, the
  rest crossings and macro pins);
* clock tree: 42 of 45 figures pass; at slow ``core_clk`` skew is 0.751 ns over the top and the four lanes (3.011
  to 3.762 ns) and 0.663 ns across lanes, against 0.6 ns; insertion to a lane flop is 3.762 ns against 4.6;
* flat timing: setup -1.670 ns at slow in func (791 endpoints), hold -0.035 ns at fast in func and -0.413 ns at
  slow in shift.

The scan shift, four-state and clock-slew checks were not rerun on this top. The run's verdict is SIGNOFF FAIL. Its other failures were rows of ``signoff/pending`` written before the top was
routed, which nothing fails any more and which were removed. Every miss is in ``signoff/pending``, and the run's
figures are in ``signoff.csv``.
