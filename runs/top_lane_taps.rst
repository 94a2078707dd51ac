Top: a lane-tap stage after the ECO for the core_clk skew, taken into the chain with DAC valid delay cells
==========================================================================================================

The top of ``top_round4.rst`` (make at 810b976 with the ECO's fourth round of 2136a39) passes sign-off, but the
own clock-tree check reads ``core_clk`` skew over top and lanes at 0.628 ns at slow against 0.6. The lane's own
skew is 0.453 ns and the top's registers lie within 2.939 to 3.387 ns, so the miss comes from the lanes' pins,
which the routed H-tree brings in at 1.791, 1.855, 1.731 and 1.716 ns (lanes 0 to 3), where the tree stage had
balanced them within 0.01 ns on placement estimates. The latest lane's latest register (lane 1, 3.566 ns) against
the top's earliest (2.939 ns) sets the figure.

Cause
-----

Read on the routed top with the ECO's extraction (OpenSTA, slow, flow SDC), the west half of the H-tree is later
than the east from its first level: ``core_clk_west_4/X`` at 1.091 ns against ``core_clk_east_4/X`` at 1.011 ns
(early figures), and lane 1's own leaf adds 0.03 ns more before its tap. Each lane's tap is an ``sg13g2_buf_16``
(the lane's ``core_clk`` pin is 0.128 pF in its timing view) behind one ``sg13g2_buf_4`` pad from the tree stage,
and the leaf net that feeds the pad also feeds the band's column and clock-gate trunks above that lane.

Three forms tried, on ``eco_4.odb`` of that top in the working tree
--------------------------------------------------------------------

All three choose by the span of ``core_clk`` arrivals that a set of removals would leave (the top's registers as
extracted, each lane's pin plus the lane's internal latency from its Liberty view, read without derates), and
estimate each pad's delay from the arrivals on either side of it::

    u_lane0 core_clk pin 1.775 ns, pad clock_pad_7712817 of 0.154 ns
    u_lane1 core_clk pin 1.839 ns, pad clock_pad_7912819 of 0.158 ns
    u_lane2 core_clk pin 1.714 ns, pad clock_pad_8212822 of 0.160 ns
    u_lane3 core_clk pin 1.700 ns, pad clock_pad_8412824 of 0.151 ns

1. **A fifth ECO round, removing the span's best set (lanes 0 and 1).** Its hold repair stopped with
   ``[ERROR RSZ-0074] Failed to build tree from global routes for pin '_155085_/Y'``, as setup repair had in the
   fourth round, so the round was run again with no repair. The clock-tree check then passed (0.535 ns at slow),
   but sign-off's slack failed: setup -0.0107 ns at slow on ``u_fitter.u_reciprocal.above[46]_reg`` to
   ``u_fitter.recip_msb[2]_reg`` (2 endpoints, -0.013 ns in all), which had met by 0.2 ps. The pad's removal puts
   the tap's larger input on the leaf net of lane 0, and the column under that leaf (the launch of this path) came
   0.011 ns later.
2. **Removing the tap buffer instead, so that the pad drives the lane's pin.** The ECO's clock-driver rule sized
   both pads to ``sg13g2_buf_16`` (the pin's 0.128 pF at over 0.2 ns of slew), which gave the leaf nets the same
   load as the first form. It was not timed further.
3. **A stage of its own after the ECO (``flow/dpd_top/lane_taps.tcl``, ``make LEVEL=dpd_top taps``), taking the
   fewest pads whose span lies within 0.01 ns of the smallest.** Its report (``build/dpd_top/taps.rpt``)::

       span 0.774 ns as built, 0.718 ns with the pads chosen; 1 pads to remove: clock_pad_7912819

   One net was rerouted with 0 routing markers and 0 antenna violations (``build/top_taps.sh``: the stage, then
   the final and views stages with make's commands). Lane 1's column is not on the reciprocal's path.

=============================================  ================  ================  =======================
figure (top of 810b976 with round 4)           round 4 as built  form 1 (2 pads)   form 3 (lane 1's pad)
=============================================  ================  ================  =======================
core_clk skew over top and lanes, slow         0.628 ns (miss)   0.535 ns          0.562 ns
lane pins, slow (lanes 0 to 3)                 1.716 to 1.855    1.650 to 1.731    1.706 to 1.791
sign-off setup, slow                           +0.000149 ns      -0.010729 ns      +0.00133 ns
sign-off hold                                  +0.038 ns         +0.037 ns         +0.038 ns
flat setup, func slow                          0.000 ns          -0.011 ns         +0.001 ns
flat hold, shift fast                          +0.067 ns         +0.040 ns         -0.024 ns (4 endpoints)
=============================================  ================  ================  =======================

Sign-off figures are ``signoff run signoff/dpd_top.toml --only timing`` (form 3: 8 checks passed); flat figures
are ``make check-flat-timing``. With form 3 the own checks pass but for flat timing (four-state, scan shift 8 of 8,
hold report 1,522 buffers and 1.84%, clock tree 45 of 45, clock slew, utilization).

Why form 3 alone was not taken
------------------------------

The flat check's shift mode gives every port a budget from ``at_mean_arrival scan_clk``, which picks the one
register clock pin nearest the mean arrival over all corners. Read flat, that set holds the lanes' registers too,
so moving lane 1's 2,589 registers moved the mean, and a different pin was chosen: form 1 referred the ports to
``u_lane2/u_predistorter.bypass0_data[14]_reg/CLK`` (1.309 ns at fast), form 3 to
``u_lane0/u_shaper.hi_i[26]_reg/CLK`` (1.373 ns at fast). The DAC valid outputs, which had 0.040 ns of hold
against the first pin at fast, then missed::

    Endpoint: dac3_valid (output port clocked by scan_clk)    -0.024   slack (VIOLATED)
    Endpoint: dac2_valid (output port clocked by scan_clk)    -0.018   slack (VIOLATED)
    Endpoint: dac0_valid (output port clocked by scan_clk)    -0.016   slack (VIOLATED)

Sign-off at the top, which reads the lanes through their timing views, kept these outputs' hold in shift at
fast. The form trades the clock-tree miss for a flat-timing miss, so the final stage does not read its
database, and the release top stays the ECO's. What it would need: hold on the DAC valid outputs in shift read
against the flat reference, which the flow, seeing each lane as a block, does not time; or a DAC valid hold
margin at fast of about 0.1 ns in the lane.

On the release build
--------------------

Form 3 ran again on the top of the clean-checkout build of ``release.rst``, in a scratch folder (the stage, then
the final and views stages with make's commands, then the two checks with ``--inputs`` on that folder). It chose
the same pad (span 0.780 ns as built, 0.718 ns with it removed), and the figures repeat: ``core_clk`` skew over
top and lanes 0.569 ns at slow (0.634 ns as built), the clock-tree check 45 of 45, flat setup +0.016 ns at slow,
and flat hold in shift at fast -0.024 ns on the same four DAC valid outputs (TNS -0.070 ns).

What was not run: a whole sign-off run (DRC, LVS and the rest) on any form; form 3 from the tree stage.

In make's chain, with delay cells on the DAC valid outputs (commit f5985ca)
---------------------------------------------------------------------------

Form 3's only miss was hold on the four DAC valid outputs in shift at fast, read flat against a reference that the
pad's removal had moved 0.06 ns later. Those outputs had 0.31 ns of setup to spare at slow in func (flat). Commit
f5985ca makes the stage also turn their output buffers (``sg13g2_buf_4``, one at each port) into
``sg13g2_dlygate4sd1_1``, reroutes their nets, and makes the top's final stage read the stage's database, so that
the stage is part of make's chain. Read on the top's views (flow SDC) before the change, the delay cell gives those
outputs 0.063 ns more at fast (shift hold +0.067 to +0.130 ns on ``dac3_valid``) and 0.15 ns more at slow (func
setup on ``dac1_valid`` +0.33 to +0.19 ns).

It ran on a copy of the release build, in a clone of 39ba11c with the three files of f5985ca (``Makefile``,
``flow/dpd_top/lane_taps.tcl``, ``flow/final.tcl``) copied in before that commit was made; the clone then moved to
f5985ca, with every stamp reading the same, for the sign-off runs and the own checks. Every stamp before the stage
read the same as its inputs (``flow_scripts.rst``): ``make LEVEL=dpd_lane views`` reran only the lane's final stage, whose database
and views came out equal (its GDS but for record dates), and ``make LEVEL=dpd_top views`` ran the stage, the final
stage and the views. The stage chose lane 1's pad as before (span 0.780 ns as built, 0.718 ns with it removed);
the four delay cells stayed in place (total displacement 0.0 um), and the router ended with 0 violations and
0 antenna violations. 79,287 cells.

=============================================  =====================  ========================================
figure                                         release build          release build with the stage (f5985ca)
=============================================  =====================  ========================================
core_clk skew over top and lanes, slow         0.634 ns (miss)        0.569 ns
clock-tree check                               44 of 45               45 of 45
flat setup, func slow                          +0.015 ns              +0.016 ns
flat hold, shift fast                          +0.067 ns              +0.009 ns (``dac3_data[23]``)
flat func slow setup, DAC valid outputs        +0.307 ns              +0.166 ns (``dac1_valid``)
hold report, top                               1,532 buffers, 1.85%   1,536, 1.86% (the four delay cells)
own checks (``make check-own``)                6 of 7                 7 of 7
=============================================  =====================  ========================================

The DAC valid outputs are no longer among the three least hold margins in shift at fast. The least is now on
``dac3_data[23]``, whose path the stage did not touch: with the release build's reference it lay above the least
margin of +0.067 ns, and the moved reference took it to +0.009 ns. It passes, but with less than the 0.03 ns that a
flow's hold margin would leave.

Sign-off of that build, in the clone at f5985ca (``handoff_signoff.txt``): the lane's whole run and its
``--release`` run both SIGNOFF PASS with 30 checks; the top's ``--release`` run SIGNOFF PASS with 31 checks, setup
+0.016 ns at slow (``u_fitter.recip_msb[2]``), hold +0.073 ns (``dac3_data[23]`` in shift at fast), output setup
+0.192 ns on ``dac1_valid``, 340.55 mW; and the top's whole run, whose DRC adds the kit's extra rules (5,113 s),
SIGNOFF PASS with 31 checks and the same figures. A first top ``--release`` run stopped on LVS
(``inside/dpd_lane: nothing shows that this macro is clean``), since the lane's whole run had not yet written
``build/signoff/dpd_lane``; it was stopped, the lane's whole run made, and the top's run made again.
``make check-own`` passed 7 of 7.
