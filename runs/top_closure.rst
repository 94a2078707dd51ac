Top: wire estimate, clock insertion plan and the fitter region
===============================================================

The routed top of ``top_routed.rst`` failed setup at sign-off by 1.320 ns on the fitter's second multiplier, the
shift-mode port window by 3.05 ns against 1.2, output hold in shift on the DAC pins and capacitance on 18 pins.
Three changes went into the top's flow for this pass, each tried on a top built beside the main one.

Changes
-------

* Wire resistance and capacitance fitted to sign-off's extraction, per corner (``rc_correlation.rst``).
* A clock insertion plan (specification, Insertion plan; design review C6 and K1 to K7): ``hclk``, ``fb_clk``
  and the ``align_sync`` branch of ``dac_clk`` are padded at their roots to 0.5 ns before the mean of the top's
  ``core_clk`` registers, measured at slow after the tree.
* A hold margin of 0.12 ns in the top's repairs, since the routed top had read hold 0.26 ns worse at the end of
  routing than after the repair on global wires.

Runs
----

``top_rc``: the fitted wire values and a first form of the plan that also brought ``dac_clk`` to the lanes' pins
with ``core_clk``, on the lane views of ``lane_rebuild.rst`` (8 threads). It placed at -0.132 ns (TNS -1.317 ns),
came out of the tree at -0.159 ns, read -0.706 ns on global wires and -0.434 ns after repair, and routed with 0
overflow and 0 router markers at -0.117 ns on the routing stage's estimate. The final stage's own extraction read
-1.002 ns, on ``u_fitter.u_cmul_second.a_sum[26]_reg``, whose last gate (``sg13g2_xor2_1``) drives 0.146 pF at
1.88 ns of slew, and -0.015 ns on ``dac1_data[7]``: with ``dac_clk`` 0.8 ns later at the lanes, the DAC pins lost
their setup margin (0.154 ns on the routed top). The plan was changed so that ``dac_clk`` stays at its pin budget
at the lanes (review finding K1 and K5).

``top_fit`` and the first main run: the fitter (51,365 cells, 869,185 um2, found from its registers by connection)
fenced under the four top macros, set side by side by its data flow, in a band grown to 982.8 um (die 4,570 by
2,400.3 um). The first global placement diverged (GPL-0305) with the fence applied only in its second pass; with
the fence as a group in the first pass it placed. Placement's electrical repair then ran 52 minutes without
finishing its first pass, against 14 minutes on the unfenced band, because the fence pushed the capture,
evaluator and lane-bus logic to both ends of the band, and the nets between them and the fitter ran up to 2.5 mm.
The run was stopped and the floorplan went back to one band (commit 0d20667). A region for the fitter remains the
cure for its long operand nets, but it must take the logic that talks to the fitter with it.

Main run (commit 0d20667)
-------------------------

``make LEVEL=dpd_top views`` on the lane of ``lane_closure.rst``. The lane's views changed once while the top ran
(after placement, from the ECO's run 2 lane to run 4), so placement saw the earlier models, and ``make LEVEL=dpd_top`` now rebuilds the top from its floorplan: the stamps of its stages hold the lane's views as inputs.

=============================  =========  =========  =========  ==========================================
stage                          WNS (ns)   TNS (ns)   hold (ns)  note
=============================  =========  =========  =========  ==========================================
place                          -0.077     -0.371     -0.622     73,276 cells
tree                           -0.152     -0.391     -0.207     78,617 cells
global route, before repair    -0.769     n/a        -0.324
global route, after repair     -0.558     -23.7      -0.324     151 hold buffers; DAC outputs not repaired
routed, routing stage estimate   -0.106     -0.537     -0.123     79,915 cells; 0 overflow, 0 markers, 0 antenna
final stage, extracted          -0.918     -34.5      -0.503     the flow's own extraction, as sign-off's
=============================  =========  =========  =========  ==========================================

Clock plan as built (mean arrival at slow after the tree, ``build/dpd_top/cts_clocks.rpt``):

=============================  =========
registers                      mean (ns)
=============================  =========
``core_clk``, top              3.635
``core_clk``, lane flops       3.302 to 3.943
``dac_clk``, ``align_sync``    3.211
``dac_clk``, lane pins         1.313
``fb_clk``                     3.083
``hclk``                       3.179
=============================  =========

Sign-off
--------

The top was judged in two runs for time, since the kit's DRC deck alone took 99 minutes on the earlier top:
``--only lock,design,bench,mutants,coverage,size`` (``build/signoff/top_function``) and every other check but
``drc`` and ``record`` (``build/signoff/top_layout``). A DRC run of its own was started and had not finished when
this record was written, so the top has no DRC figure and no whole run on this database.

* Passed (24 checks over the two runs): lock, design, bench (``fit_cycles`` 209), mutants, coverage, size (60,685
  of 120,000), gatesim, equiv, rtl, structure, crossings, placement, macros, grid, routing, antenna, power, IR
  drop, LVS, corners, parasitics, sdc, constrained and exceptions. clocks passes too: its one failure was the
  ``dpd_top:clocks`` row, which now fails nothing and is removed. The bench figure lies in the other run, so the
  second run's ``goals`` could not find it (an error of the split, not of the design).
* Open: slack, electrical and levels, each with its row in ``signoff/pending``:

=========================================  ======================  ======================
item                                       routed top, 11e2b2e     routed top, 0d20667
=========================================  ======================  ======================
setup, slow, func                          -1.320 ns, 345 ends     -0.918 ns, 109 ends
hold, func, every corner                   -0.041 ns (P matrix)    met
output hold, shift, DAC pins, slow         -0.213 ns (worst)       -0.492 ns
port registers in shift, window            3.05 ns against 1.2     within 1.2 (pass)
capacitance, slow                          18 pins, 329.4 fF       6 SRAM outputs, 83.56 fF
flat timing, hold in shift                 -0.770 ns               -0.483 ns (DAC pins)
flat timing, hold in func                  -0.046 ns               met
=========================================  ======================  ======================

The worst setup path is now the lag search's compare, ``u_fitter.pick_hot[0]_reg`` to ``u_fitter.best[3]_reg``,
and the second multiplier's operand nets are within their limits. The DAC output hold in shift is worse, and why it
grew from -0.213 ns was not traced (the top's hold margin and the padded roots both changed). Hold repair could
not pad these pins:
their func setup has 0.149 ns at slow, less than the padding needs (RSZ-0064 on ``dac2_data[8]``), because each
lane's DAC path already carries 0.8 ns of delay cell for its own shift hold (``lane_closure.rst``). The cure is the
lane's ``dac_clk`` built to the ``core_clk`` mean, as that record says.

The project's own checks on this top: four-state passes (0 of 10 control outputs unknown); clock tree fails on
``dac_clk`` skew (1.109 ns at slow over the lanes and ``align_sync``, the plan's own doing) with every other figure
within its limit (``core_clk`` 0.527 ns over top and lanes, insertion 3.890 ns to a lane flop); flat timing fails
as above; scan shift passes (8 of 8 chains); the hold report gives 2,360 buffers, 2.85% of the standard-cell area
(``hold_report.txt``), against 969 on the earlier top. The growth is on scan paths (1,467 buffers, against
94) and came with the top's larger hold margin of 0.12 ns, whose share of it was not measured, while the crossing class in shift fell from 256 to 89 once
``hclk`` moved to the window.

ECO on the routed top
---------------------

``make LEVEL=dpd_top eco`` would rebuild the top first (see above), so one round of ``flow/eco.tcl`` was run by
hand with the same commands on a copy of ``route.odb`` (``build/top_eco_try``, 8 threads, 25 minutes). At the top
it balances no tree and repairs no setup, only hold and electrical misses. It buffered the six SRAM outputs over
their capacitance, inserted 128 hold buffers (219 endpoints had missed) and rerouted 523 nets with 0 markers and
0 antenna violations. The second round's extraction, which is sign-off's in rules and scaling, read:

=====================  =================  =================
figure                 routed top         after one round
=====================  =================  =================
setup slow (ns)        -0.918             -0.768
setup TNS slow (ns)    -34.51             -23.53
hold slow / fast (ns)  -0.503 / -0.234    -0.076 / -0.086
capacitance misses     6                  0
DAC setup, slow (ns)   +0.149             +0.149
=====================  =================  =================

Unlike the ECO of ``top_eco.rst``, this round made no long detours. The database is not delivered: it has no
sign-off run, and the ECO is not yet in the top's chain to the views, which is the next step.

Not done: a fitter region that takes its neighbours with it was not tried.

