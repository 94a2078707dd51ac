Top: fitter register stages, DAC pin window and the ECO in the top's chain
==========================================================================

The top of ``top_closure.rst`` (commit 0d20667) missed setup at slow by 0.918 ns inside the fitter, and output
hold in shift on the DAC pins by 0.492 ns. Its lane was SIGNOFF OPEN, and its ECO had been run by hand only. This
pass fixed each at its cause and rebuilt the top with ``make LEVEL=dpd_top views`` on the lane of
``lane_closure.rst`` run 5, which passes sign-off.

Causes and changes
------------------

* Fitter setup (commit 69cdbc2). Sign-off's report of the routed top gave four groups, all inside one cycle of a
  wide select or compare: the lag search's select and 48-bit compare (``pick_hot`` to ``best``, -0.918 ns, 82
  endpoints), the ``pi`` select and saturation (``a1_pi_re`` to ``m1_a_re``, -0.532 ns), the conjugate select in
  front of the second multiplier's pre-add (-0.449 ns) and the energy compare (``threshold`` to ``divide_hot``,
  -0.391 ns). Each got a register stage or, for the conjugate, both sums formed ahead of the select. The lag
  search takes one cycle more; the P update loop stays at five cycles, cycles per fitted sample stay at 209, and
  the fitter's outputs are bit for bit the same (fitter unit testbench, top testbench).
* DAC pin window (``flow/dpd_top/clock_tree.tcl``, specification, Insertion plan, review row C7). The four lane
  taps of ``dac_clk`` are delayed together until the worst DAC setup slack at slow is 0.25 ns, and hold repair
  pads the shorter pins. ``align_sync`` follows the lanes' ``dac_clk`` registers at 0.2 ns.
* The lane's DAC paths (``lane_closure.rst`` run 5): ``dac_valid``'s 0.81 ns delay cell is now a buffer, so the
  lane's DAC arcs at slow lie between 1.72 and 1.93 ns (``dac_valid`` was 2.41 ns).
* ECO at the top (``flow/eco.tcl``, ``Makefile``). The final stage had read ``route.odb`` at the top, so the ECO
  never reached it. It now reads the ECO's database at both levels, and the top runs three rounds: the first for
  hold and electrical misses, the later ones for setup as well. The second round would have stopped at a clock
  driver split in the first, whose clone name was taken; clones are numbered now.

Run
---

``make LEVEL=dpd_top views`` at commits 7a3a8c8 to 810b976, 8 threads. Figures are the flow's own, at slow; the
ECO rows are the round's extraction of its input (capacitance 12% up at slow, as sign-off extracts).

=================================  =========  =========  =========  ===========================================
stage                              WNS (ns)   TNS (ns)   hold (ns)  note
=================================  =========  =========  =========  ===========================================
place                              -0.064     -0.125     -0.581     73,575 cells; die 4,570 by 1,995.84 um
tree                               -0.028     -0.037     +0.113     77,687 cells
global route, before repair        -0.808     n/a        +0.060     0 overflowed edges
global route, after repair         -0.272     -16.3      n/a        the repair's own estimate, 11 endpoints
routed, extracted (ECO round 1)    -0.309     -2.293     +0.007     18 clock pins over 0.20 ns, 2 capacitance
after round 1 (hold, electrical)   -0.309     -2.029     +0.060     218 hold buffers, 691 nets rerouted
after round 2 (setup)              -0.307     -0.513     +0.060     50 cells sized up, 190 nets rerouted
after round 3 (setup), final       -0.030     -0.056     +0.060     79,274 cells, 62 nets rerouted, 0 markers
=================================  =========  =========  =========  ===========================================

The worst path of the routed top was the new ``pi`` register's select, whose fanout buffers were
``sg13g2_buf_2`` cells driving 0.1 pF each; round 2 sized them up. The worst after round 2 was the lane's
``scan_out[1]`` to the top's ``scan_out[7]`` in func (``set_max_delay`` between ``dac_clk`` and ``core_clk``), a
chain of ``sg13g2_buf_2`` repeaters driving 0.2 pF each, which round 3 sized. One path is left::

     1    0.055    0.754    0.632    8.475 ^ _233172_/Y (sg13g2_a22oi_1)
     1    0.097    0.121    0.383    8.858 ^ wire1323/X (sg13g2_buf_8)
     ...  six more repeaters ...
                                    -0.030   slack (VIOLATED)

It ends at ``u_fitter.recip_msb[0]_reg``, which placement left about 1.3 mm from the reciprocal's leading-one
detect, so the last 1.4 ns of the path is wire.

How the rounds were run. ``make LEVEL=dpd_top views`` ran round 1 while the top's chain still had one round, and
its final stage then read ``route.odb`` (``final.rpt`` showed the round's input figures, which is how the fault
was found). Rounds 2 and 3 were run by hand with make's commands on ``build/dpd_top``, and the ECO's stamp was
renewed once the Makefile named three rounds, so that make now gives the same database. Round 3 first stopped at
the clone name; its failed start had also rewritten the ECO's score file with its own starting figure, so after
the fix the file was set back to round 2's starting score (-0.369) and round 3 was run again. A fourth round,
tried on a copy of ``eco_3.odb``, stopped in ``repair_timing``::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_219321_/Y' and net '_021698_' at grid
    (903600, 1486800): found route to 1 pins, expected 4

so the chain ends at three rounds, with the last path 0.030 ns short.

Clock plan as built (mean arrival at slow after the tree, ``build/dpd_top/cts_clocks.rpt``):

=============================  =================
registers                      mean (ns)
=============================  =================
``core_clk``, top              3.155
``core_clk``, lane flops       2.916 to 3.545
``dac_clk``, lane pins         1.69 to 1.71
``dac_clk``, lane flops        2.47 to 2.55
``dac_clk``, ``align_sync``    2.659
``fb_clk``                     2.645
``hclk``                       2.734
=============================  =================

Sign-off
--------

``signoff run signoff/dpd_top.toml -j 10 --record`` on this top, with the pending list of commit 7c5e454, ends
SIGNOFF OPEN in 88 minutes: 29 checks pass and ``slack`` is open on its one pending item. The kit's DRC took
5,263 s (862 rules, 0 markers, density not checked); LVS, gate-level simulation, equivalence, crossings,
electrical, clocks, power (340.5 mW at typical), IR drop and ``levels`` (the lane's PASS) all pass, and
mutants and coverage give the figures of ``mutants.rst``::

    fail setup/func/slow_1p08V_125C: -0.030433 ns (at least 0), u_fitter.u_reciprocal.above[46]_reg/Q to
    u_fitter.recip_msb[0]_reg/D; 2 of 17850 endpoints miss, by 0.05574 ns in all
    SIGNOFF OPEN dpd_top (not signed off): 29 passed; open: slack; not applicable: frozen, rebuilt, faults, record

Hold passes at every corner and mode (+0.038 ns worst), the DAC pins in shift included. Own checks on this top:
flat timing gives the same setup miss and meets hold in both modes; the clock-tree check fails on ``core_clk``
skew over top and lanes, 0.626 ns at slow against 0.6, since the routed H-tree brings the lanes' pins in at
1.716 to 1.855 ns (the tree stage had them within 0.01 ns on placement estimates), while ``dac_clk`` over lanes
and ``align_sync`` is 0.173 ns (was 1.109). Four-state, scan shift (8 of 8 chains) and the hold report (1.84%)
pass.

Not done: a post-route rebalance of the ``core_clk`` lane taps, and a way to keep ``recip_msb`` beside its logic
(a region, or a register stage in the reciprocal with this path as its reason). Each needs a top run from the
tree or from placement, and a sign-off run of about 90 minutes.
