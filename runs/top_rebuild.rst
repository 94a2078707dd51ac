Top: rebuilt on the reset-gate RTL and the rebuilt lane
=======================================================

The top was built again by ``make LEVEL=dpd_top views`` from an empty build folder, on the RTL of
``runs/reset_gates.rst`` and the views of the rebuilt lane (``runs/lane_rebuild.rst``), with 8 threads where
the earlier top had 4. Synthesis gave 60,688 cells of the top's own (buffers aside), and the floorplan script set
a band of 559.44 um and a die of 4,540 by 1,950.48 um. From synthesis to the end of the clock tree took
23 minutes, against about 40 before.

Placement and tree
------------------

==============  =========  ========  =========  ========  ======
stage           WNS (ns)   TNS (ns)  hold (ns)  cells     util
==============  =========  ========  =========  ========  ======
place           -0.414     -2.16     -0.585     71,424    85.2%
tree            -1.537     -6.44     +0.014     75,242    86.1%
==============  =========  ========  =========  ========  ======

Placement read -0.414 ns against the -0.37 ns target (the earlier top: -0.489 ns), and removed 24 buffers of
setup repair's chains. After the tree the worst path is a scan input, ``scan_in[3]``, into the first stage of
``u_align_sync``'s core-ready synchronizer, whose flop starts chain 3 at the far side of the band: the flow's
constraints leave ``scan_en`` free, so the input's 3.3 ns delay and 0.41 pF of wire count against the 7.4 ns
bound of the core_clk to dac_clk crossing. The worst path of the fitter runs into the sample square
(``square_y_q``), with four ``sg13g2_buf_1`` of the tree stage's setup repair at its end; the tree stage does not
bar that cell, as placement and routing do.

After the tree (``cts_clocks.rpt``, slow): core_clk reaches the top's 8,350 registers from 3.271 to 3.613 ns and
the lanes' flops from 3.144 to 3.806 ns, a spread of 0.662 ns; dac_clk 0.105 ns, fb_clk 0.185 ns, hclk 0.013 ns.

Global routing
--------------

The first routing run ended its 100 congestion iterations with 79 overflowed edges (GRT-0116) and stopped:

.. code-block:: text

   Metal2          232519        132445           56.96%             0 /  1 /  3
   Metal3          409362        254954           62.28%            11 /  0 / 38
   Metal4          570043        155696           27.31%             0 /  3 / 10
   Metal5          738020        297753           40.34%             8 /  0 / 28
   Total          2057023        841344           40.90%            19 /  4 / 79

The overflowed edges lie in the strip between lane 1's DAC pins and the south edge (``dac1_data``, ``pd_data``
and capture taps, 22 tracks for up to 25 nets) and beside the P matrix. The earlier top, on the same floorplan
script, had ended with none after 15 iterations. The top's routing stage now lets global routing end with up to
200 overflowed edges and leaves them to detailed routing (``flow/dpd_top/route.tcl``).

``dpd_top_congestion_rebuild.png`` is the congestion map of that global route. With the allowance, global routing again ended on the same 79 edges, and the timing on its wires read -12.293 ns
of setup and -1.440 ns of hold (the top before it: -1.414 and -0.291 at the same point). The electrical repair
that follows printed no progress in 50 minutes on one core, where it had taken about a minute on the earlier
top, and the run was stopped. The overflow left in the strip forces long detours on the nets that cross it,
which the repair then has to buffer net by net.

Cause and floorplan change
-------------------------

The rebuilt lane's abstract blocks 1.295 to 1,102.705 um of its width on every layer, where the old lane's
blocked 1.775 to 1,099.68 um, because the lane's routing now reaches 3 um into its east margin. Each channel
between lanes thus lost 3.5 of its 32 um. The lanes' south-side nets reach the band through the 30 um strip
below the lanes and these channels, and that is where the overflow lies.

The channels between lanes (and between the lanes and the band) are now 30 um and the strip 45 um, which gives
a die of 4,570 by 1,973 um. With the band sized at 60% utilization as before, its height fell to 555.66 um over
the wider core, and detailed placement after the placement stage's repair failed on 38 fitter registers
(DPL-0036). The band is now sized at 58%.

At 58% detailed placement failed again, on 14 fitter registers. Global placement had put them at x = 2,267 to
2,277 um, y = 790 to 1,006 um: inside the channel between lanes 1 and 2, a millimetre below the band. With 20 um
channels the macros' 10 um halo had cut every row there (226 row segments in all); with 30 um channels 10 um of
rows were left in each (1,310 segments). The halo in x is now at least half a channel, which cuts them again
(236 segments).

Third run: 30 um channels without rows, 45 um strip, band at 58%
----------------------------------------------------------------

Die 4,570 by 1,988.28 um, band 570.78 um, 8 threads (``build/top_c3`` while it ran):

==============  =========  ========  =========  ========  ======  ==========================================
stage           WNS (ns)   TNS (ns)  hold (ns)  cells     util    note
==============  =========  ========  =========  ========  ======  ==========================================
place           -0.944     -1.35     -0.628     71,461    83.0%   lag search compare, pick_hot to best
tree            -1.606     -15.4     -0.026     75,754    84.0%   core_clk 0.656 ns over top and lanes
global route    -1.897     -94.8     -0.419     n/a       n/a     0 overflow after 8 extra iterations
repaired        -1.706     -29.7     -0.039     n/a       n/a     worst: a scan input into align_dac_reg
==============  =========  ========  =========  ========  ======  ==========================================

Global routing ended with no overflow (its final report; the congestion report that the stage counts also
lists 20 edges of earlier iterations, which the count takes as left, so it errs on the safe side). Placement
read -0.944 ns against the -0.37 ns target, worse than the -0.414 ns of the first run on the same netlist: its
worst path is the lag search's compare (``pick_hot`` to ``best``), one of the known RTL candidates.

The closing incremental global route after that repair then stopped the stage::

  [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (588, 203) usage=65535 limit=3400

A usage of 65,535 is the counter's own limit, not a demand of the design. The top's routing stage now turns the
incremental global route off and routes every net again from the start after the repair, with no overflow
allowed in that pass (``flow/dpd_top/route.tcl``). That run, from the same tree, repaired to -1.702 ns and
-0.039 ns of hold on wires estimated without incremental routing (EST-0026: missing routes on the repaired nets),
and its second global route then stopped with ODB-0269 (it could not write congestion markers into the heat map
that the first pass had drawn), which points to congestion left in that pass. The top on the current RTL has no
detailed route; ``flow/dpd_top/route.tcl`` as committed does not yet route it. (The next runs routed it:
``top_routed.rst``.)
