Top: routed on the current RTL and lane, and its whole sign-off run
===================================================================

Both levels were built again by ``make`` from an empty build folder: the lane by ``make LEVEL=dpd_lane views``
(6 threads, 45 minutes), then the top by ``make LEVEL=dpd_top views`` (8 threads) on the lane's routed views. The
lane came out as recorded in ``lane_rebuild.rst``, figure for figure (placement -0.009 ns, tree +0.009 ns, routed
-0.148 ns, ECO round 3 kept, sign-off setup +0.144 ns and hold -0.060 ns), so the lane's views under this top are
those of that record.

Changes to the top's flow, and why
----------------------------------

* Placement repairs setup a second time after the chains' removal and the electrical repair (commit 26315ec).
  The third top run had placed at -0.944 ns with the removal last; the worst path was the lag search's compare,
  ``pick_hot`` to ``best``, ending on an ``sg13g2_o21ai_1`` that drove 0.143 pF at 2.18 ns of slew.
* The top takes the flow's own slew limit of 1.2 ns from placement on, as routing did (commit 11e2b2e). With the
  second repair alone the top on the routed lane views still placed at -0.501 ns on the same gate: it is the kit's
  only o21ai size, its net ran 800 um to ``u_fitter.best[3]_reg``, and 2.18 ns is under the library's slew limit,
  so neither repair touched it. With the limit the electrical repair buffers that wire (11,094 buffers in its
  first pass, against 9,178, and 13 minutes against 2).
* Before global routing each lane input gets an ``sg13g2_antennanp`` beside its pin, and each top gate that a lane
  output drives gets one beside it (``flow/dpd_top/lane_antennas.tcl``, commit 11e2b2e), since the lane's abstract
  carries no antenna areas and the top's repair cannot see the gates inside the lane. Clock pins are left out.
  340 and 344 diodes went in; the channels between lanes have no rows, so legalization put 353 of them more than
  20 um from their pin or gate, the farthest 73.3 um. Whether they protect every gate was not checked: the kit's
  antenna deck passes nets that only a higher metal joins to a diode, and the stricter copy of the deck was not run.

An exploratory top was built first on views that the lane's clock-treed database gave
(``flow/dpd_top/early_lane_views.tcl``), while the lane was still routing. Its lane abstract has no routing
obstructions, so it is no hand-off, but it showed the changes above at work a run early: it placed at -0.039 ns,
routed with 0 markers and 0 antenna violations after seven passes (30 minutes of detailed routing), and its
diodes legalized.

Runs
----

Flow figures (slow_1p08V_125C, the flow's constraints; up to routing on estimated wires):

==================================  =========  ========  =========  ========  ======  ==============================
run and stage                       WNS (ns)   TNS (ns)  hold (ns)  cells     util    note
==================================  =========  ========  =========  ========  ======  ==============================
exploratory, place                  -0.039     -0.09     -0.600     71,554    83.0%   second setup repair
exploratory, tree                   -0.300     -1.06     -0.001     75,411    84.0%   scan_out[7] from lane 3
exploratory, routed                 -0.314     n/a       -0.193     76,620    84.1%   0 markers, 0 antenna
routed lane views, place            -0.501     n/a       -0.628     n/a       n/a     stopped; no slew limit
same with the slew limit, place     -0.019     -0.03     -0.628     73,303    83.6%
tree                                -0.062     -0.29     -0.021     77,250    84.6%
global route, before repair         -0.656     n/a       -0.133     n/a       n/a     0 overflow
global route, repaired              -0.435     -15.0     -0.059     n/a       n/a     0 overflow again
routed                              -0.080     -0.25     -0.322     78,317    84.7%   0 markers, 0 antenna
final stage                         +0.270     0         -0.316     78,317    84.7%   no wire reached timing
==================================  =========  ========  =========  ========  ======  ==============================

Placement now meets the target of -0.37 ns on the routed lane views. Detailed routing took seven passes to 0
markers (26,809 in the first), then three antenna rounds with 17, 2 and 1 nets, 46 diodes in all, each routed
again to 0 markers; the routing stage took 54 minutes. After the tree, at slow (``cts_clocks.rpt``):

.. code-block:: text

   clock      registers   first      2%    mean     98%    last   lane flops     skew  (ns, slow)
   core_clk        8353   3.305   3.450   3.538   3.606   3.683  3.153-3.811     0.657
   dac_clk           16   2.070   2.070   2.071   2.073   2.073  2.053-2.143     0.091
   fb_clk            79   1.353   1.354   1.378   1.497   1.507  -               0.155
   hclk              96   0.544   0.544   0.548   0.553   0.553  -               0.009

The four lanes' core_clk pins are reached within 21 ps of each other (1.878 to 1.899 ns); the lane's own range in
its timing view, 1.275 to 1.912 ns behind the pin, is most of the 0.657 ns spread.

The final stage's figure is no extracted figure: its extraction in the same session reaches no timing corner,
and the worst net of sign-off (below) reads 0 fF of wire there. The lane's ECO extracts in a session of its own
and reads the parasitics back per corner; the top's final stage does not yet.

``dpd_top_routed.png`` is this top after detailed routing, from the routing stage's own picture. The routed top of
commit 2ab66a8 is kept as ``dpd_top_routed_2ab66a8.png``.

Sign-off
--------

``signoff run signoff/dpd_top.toml -j 8 --record`` on this top (flow of commit 11e2b2e), both modes and every
corner, with the rebuilt lane's views. Verdict: SIGNOFF FAIL (21 passed), on crossings, which was in no row of ``signoff/pending``, and on gatesim, whose
pending row nothing failed any more; slack, electrical, clocks, size, equiv, rtl and levels were open on their rows.
Power on the workload at typical is 340.0 mW, 261.9 mW of it in the macros (each lane counted at its own run's
64.92 mW, and the top's four SRAMs).

* pass: lock, design, bench (16 runs), coverage (lines 98.65%, branches 96.98%), mutants (28 of 30 and 17 of 20 caught), gatesim (20 runs; the registers run
  now passes from random starts on the final netlist too), placement, structure, antenna, grid, parasitics, corners,
  sdc, constrained, exceptions, power, routing, macros, IR drop (0.136%), LVS (224,631 instances, 78,327 nets, 317 ports) and DRC (the kit's deck, 862 rules, 0 markers; 99 minutes of the run's 103);
* equiv and rtl failed on the eight lane scan inputs, which the chains feed from lockup latches. The [[inserted]]
  entry now holds them at 0 with ``scan_en`` (commit 2ee2443), and a run of those two checks alone on the same
  database passes both (``--only equiv,rtl``); 71 of rtl's 28,241 compare points rest on 20,000 random cycles;
* slack: setup -1.320 ns at slow in func, 345 endpoints, from ``u_fitter.m2_a_re[2]`` into
  ``u_fitter.u_cmul_second.a_sum[25]``. That register drives four loads over 945 um of half-perimeter on Metal1 to
  Metal5; the flow's placement estimate puts 0.164 pF of wire on it and sign-off 0.27 pF, so the net reaches
  1.71 ns of slew where the flow saw less than its 1.2 ns limit. Hold: -0.041 ns into the P matrix SRAM's data pins
  (func, slow and fast), -0.043 ns into the capture acknowledge synchronizer (shift, fast), output hold in shift down
  to -0.213 ns on 34 to 39 DAC outputs, and -0.027 ns on ``scan_out[5]`` in func;
* electrical: capacitance over on 18 pins at slow, worst ``u_fitter.m2_a_re[27]_reg/Q`` at 329.4 fF against 300,
  and SRAM data outputs at up to 88.18 fF against 64;
* clocks: in shift, 112 of 265 port registers lie more than 1.2 ns from the mean scan_clk arrival (3.05 ns at
  slow): the hclk registers sit at 0.51 ns against a mean of 3.56 ns. Clock-pin slew passes;
* size: 60,685 cells of the top's own against 48,000;
* crossings: ``u_align_sync.u_toggle_sync.stage1_reg``, a synchronizer's first stage, fed the lockup latch that
  takes chain 3 from dac_clk back to core_clk as well as its second stage. The stitch put it last in dac_clk's
  segment. Commit 8c7e360 keeps a small domain's last cell, and the core_clk cell before it, off any first stage.

Worst setup path of the run (``timing/func/slow_1p08V_125C/setup.rpt``, clock tree lines left out)::

   Fanout       Cap      Slew     Delay      Time   Description
                       0.0522    0.0019    3.8803 ^ u_fitter.m2_a_re[2]_reg/CLK (sg13g2_sdfrbpq_1)
        4   272.5185    1.7131    1.4916    5.3720 ^ u_fitter.m2_a_re[2]_reg/Q (sg13g2_sdfrbpq_1)
        2    13.2527    0.3635    0.7118    6.0838 v _153464_/Y (sg13g2_xnor2_1)
        ... 17 stages of the adder's carry chain ...
        1     5.7059    0.0633    0.1745    9.7727 ^ _153687_/X (sg13g2_a21o_1)
        1   139.9277    1.7949    1.4384   11.2111 ^ _153689_/X (sg13g2_xor2_1)
                       1.7960    0.0379   11.2490 ^ u_fitter.u_cmul_second.a_sum[25]_reg/D (sg13g2_sdfrbpq_1)
                                          11.2490   data arrival time
                                          10.7624 ^ u_fitter.u_cmul_second.a_sum[25]_reg/CLK
                                           9.9295   data required time
                                          -1.3196   slack (VIOLATED)

Two nets carry 2.9 ns of the path: the operand register's 945 um net and the sum bit's 419 um net to its register.

The run's figures are in ``signoff.csv``.

The project's own checks on this top (``make check-own``'s scripts, run one by one):

* four-state: 0 of 10 control outputs unknown after reset;
* scan shift: 8 of 8 chains shift exactly their length, 2,411 to 2,417 cycles through the top segment and a lane
  chain (19,330 flops);
* hold buffers: 969, 15,769 um2, 1.19% of the standard-cell area;
* clock tree: 45 of 45 figures within limits; at slow core_clk spreads 0.549 ns over the top and the four lanes
  (3.255 to 3.804 ns), inside a lane 0.447 ns, and reaches a lane flop at most 3.804 ns from the pin;
* clock slew: not applicable, since no SDC of the top limits clock slew;
* flat timing (both final netlists with each level's SPEF): setup -1.295 ns at slow in func (350 endpoints), hold
  -0.046 ns at slow and -0.036 ns at fast in func, and -0.770 ns in shift at slow into each lane's level-toggle
  synchronizer (``u_skew_write.u_level_toggle_sync.stage1_reg``), whose dac_clk reaches the lane 0.7 ns before
  core_clk does.

The top on the committed flow
-----------------------------

The flow at commit e541e0a (the crossing fix of commit 8c7e360, and RC values for TopMetal1 and TopMetal2) built
the top again from its floorplan in a second folder, from the same synthesis netlist. Placement and the tree gave
the same figures to the picosecond (-0.019 and -0.062 ns), global routing the same -0.656 ns before repair, and
the routed top again 0 markers and 0 antenna violations with -0.080 ns and -0.322 ns on estimated wires. The
router laid 2,950 um of signal wire on TopMetal1 in the first top (sign-off's figure), so the new RC values
barely enter. Sign-off on that top, ``--only crossings,slack,electrical,clocks,equiv,rtl``:

* crossings, equiv and rtl pass (12, 6 and 7 items);
* slack: setup -1.304 ns at slow in func (347 endpoints, the same path), hold -0.061 ns into the P matrix SRAM,
  output hold in shift down to -0.211 ns on 41 to 43 DAC outputs, -0.010 ns on ``scan_out[5]`` in func;
* electrical: capacitance over on 18 pins at slow (worst ``u_fitter.m2_a_re[27]_reg/Q`` at 340 fF);
* clocks: shift-mode port skew 3.047 ns at slow, as before.

A second run on that top, ``--only`` the layout checks (lock, design, gatesim, size, structure, placement, macros,
grid, routing, antenna, power, IR drop, LVS, corners, parasitics, sdc, constrained, exceptions, levels), passed
17 of them, LVS and gatesim (20 runs) among them; size and levels stay open on their rows. Not run on that top:
DRC, which takes about 100 minutes of a run, and the RTL-side checks bench, coverage and mutants, whose RTL is
the one of the whole run above.

What is open
------------

* Setup at slow in func: the fitter's operand registers for the second multiplier stand 900 um from it, and the
  flow's wire estimate reads their nets at about 60% of sign-off's capacitance, so neither repair sees them. A
  floorplan or placement fix (a region for ``u_cmul_second`` and its operand registers) or a lower slew limit in
  the flow is the next step; the top has no ECO stage to take it on the routed database.
* Hold into the P matrix SRAM's data pins and output hold in shift on the DAC outputs, which the flow's hold repair
  left; why it left them is not yet diagnosed.
* Shift-mode port skew: the hclk and fb_clk trees are local (0.5 and 1.2 ns at slow) and core_clk's is 3.6 ns, so
  in shift their port registers stand far from the mean.
* Size: the top's own logic is 60,685 cells against 48,000.
* The flow's final-stage report reads no wire at the top; its figures are not extracted.
* The lane's three open items (``lane_rebuild.rst``), and hence the levels check.
* Not run: the stricter antenna deck on the top's GDS, and a whole sign-off run (DRC among it) on the top of the
  committed flow.
