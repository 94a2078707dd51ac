Fitter stages for the fine delay
================================

A build of f5c13c9 from a clean checkout missed setup at slow_1p08V_125C by 1.194 ns after its ECO rounds, with
571 of 22,403 endpoints failing by 277.9 ns in all. The worst path ran from ``u_fitter.state[2]`` through the
denominator's select and add into ``u_fitter.u_reciprocal.value[45]``. The fine delay had made the fitter 24%
larger (1.67 against 1.35 mm2 at synthesis), so its wires grew, and it had brought the delay search's squarers,
objective and vertex division, whose logic was deeper than any path of the build that closed.

Unplaced timing
---------------

``scripts/unplaced_timing.sh fitter OUT`` synthesizes the fitter alone with ``flow/synth.tcl`` and times the netlist
at slow with an ideal clock and no wires. ABC's buffers stay in, so its slack reads 1 to 2 ns below that of the
placed and repaired flow, and families near zero move by up to 1 ns from one synthesis to the next. On it the
fitter of d122124, which closed after layout, reads -2.54 ns, and that of f5c13c9 reads -4.23 ns.

=========================== ========== ========= =============================================================
family                      f5c13c9    284bc88   change
=========================== ========== ========= =============================================================
``objective_value``         -4.226     > +2.0    rounding increment in a kept prefix adder
``square_y_q`` and others   -2.654     > +2.0    squares in Booth rows and a carry-save tree, registered as two words
``u_reciprocal.value``      -2.106     +0.830    lambda registered, denominator through a 48-bit prefix adder
``eval_word1``              -1.626     +1.582    saturation judged before the rounding increment
``u_reciprocal.above``      -1.562     > +2.0    restoring step's subtraction in a prefix adder
``u_cmul_first.a_sum``      -1.428     +1.356    pre-adds split in halves with a registered carry
``m2_p_im``                 -1.088     > +2.0    stage 3 adds three 19-bit blocks, stage 4 joins them
``u_error_re.a``            -1.027     > +2.0    interpolated z limited before its rounding
``u_cmul_first.k3_booth``   -0.964     > +2.0    pre-add halves
``vertex_rem``              -0.954     +1.014    one-hot operand selects, offset registered
``update_rounded_re``       -0.878     > +2.0    lambda shifts and first carry-save level in the subtract cycle
``table_u``                 -0.804     +1.823    registered point
whole fitter (WNS)          -4.23      -0.08     worst ``u_cmul_second.re_high``, a stage-3 block
=========================== ========== ========= =============================================================

The search, reciprocal and multiplier changes were made on separate branches (888b88e, 0e6a484 and 8c4eecb) and
merged at 7b2dd2f, f714eff and 284bc88. Cycle counts are unchanged: the fitter unit testbench reads 51,832 cycles
for 248 samples on each branch and on the merge, with every case, stall and capture error passing. The vertex
takes 19 cycles in place of 20, and the point after a vertex two in place of one, so the fine delay still takes
5,050 cycles. ``fit_cmul``'s unit bench passes 603,084 products, and ``fit_brent_kung_adder`` is gone. The
merged fitter synthesizes to 71,298 cells without buffers and 9,619 flops, against 68,953 and 9,320.

The last families under +0.1 ns are the second multiplier's stage-3 blocks (``u_cmul_second.re_high`` -0.076,
``re_middle`` +0.040) and the first multiplier's (``im_high`` +0.044, ``re_high`` +0.063), a six-term compression
ahead of a 19-bit add. Four blocks of 15, 15, 15 and 12 bits would shorten them, and were not made.

Layout
------

The lane was built by ``make LEVEL=dpd_lane views`` in a build folder that started empty (68 minutes on 6 threads),
and its whole sign-off run from the checkout at b878156 passes (``signoff run signoff/dpd_lane.toml -j 3``)::

    SIGNOFF PASS dpd_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

with setup +0.049 ns, hold +0.038 ns and 67.572 mW, the figures of ``runs/signoff.csv``. The top of the RTL of
284bc88 was then built on it by ``make LEVEL=dpd_top views`` on 8 threads. Setup at slow:

=============================== ======== ======== ========= ======== =====================================
stage                           WNS (ns) TNS (ns) endpoints f5c13c9  worst endpoint
=============================== ======== ======== ========= ======== =====================================
placement, first repair, start  -4.966   -2,142   1,607     -9.157   ``u_fitter.divide_remainder[13]``
placement, first repair, end    -0.029   -0.0     2         -1.896   ``u_fitter.setup_hot[0]``
placement, report               -0.033   -0.210   n/a       -1.982   n/a
clock tree                      -0.011   -0.011   n/a       -1.902   n/a
global route, before repair     -0.822   n/a      n/a       n/a      n/a
global route, electrical repair -0.642   -197.4   843       n/a      ``eval_word0[4]``
=============================== ======== ======== ========= ======== =====================================

The f5c13c9 column is the same stage of that RTL's top on the same floorplan (``runs/capture_layout.rst``). The
build of d122124, which closed after its ECO rounds, read -0.185 ns after its tree and -0.707 ns at global
routing. The top synthesizes to 167,057 cells (77,753 without buffers, 11,215 flops) and the placement is at
78.3% of the core.

Global routing ended with no overflowed edge, and its setup repair left -0.371 ns on 76 endpoints, led by the
fraction divider's ``setup_hot``. Detailed routing ended with no violation after its third pass. Each ECO round
extracts both corners and judges the database (``eco_N.rpt``):

=============================== ======== ======== ========= ========= ============================================
database                        setup    TNS      hold      hold      worst setup endpoint
                                slow     slow     slow      fast
=============================== ======== ======== ========= ========= ============================================
routed                          -0.665   -43.46   -0.305    -0.117    n/a
after ECO round 1               -0.542   -38.57   -0.283    -0.109    ``bridge_rdata[0]``
after ECO round 2 (kept)        -0.423   -22.09   -0.283    -0.109    ``u_fitter.update_level_re[79]``
after ECO round 3               -0.429   -22.53   -0.283    -0.109    ``u_fitter.update_level_re[79]``
=============================== ======== ======== ========= ========= ============================================

The flow keeps the database of the best score, that after round 2, and passes it to the lane-tap stage. After
the first round the worst setup path runs from ``u_fitter.readback_entry[1]`` through the weight readback select to the register
bridge's ``bridge_rdata``, with 6.4 ns of logic behind chains of ``sg13g2_buf_2`` fanout buffers and 0.42 ns of
clock skew against it. After the second, the worst is the P update's subtract cycle, from the read data register ``u_fitter.p_re_q`` into
``update_level_re``, where the multiplier stages moved the lambda shifts and the first carry-save level (0.84 ns on
the unplaced check). The hold misses at slow are the DAC outputs (``dac3_data[21]``), which the lane-tap stage
sets after the ECO rounds. The ECO rounds thus leave setup missed by 0.423 ns at slow.

Lane taps and closure rounds
----------------------------

The lane-tap stage then set the DAC cells and sized weak drivers on setup misses in three passes. The final stage
of its database reads -0.169 ns of setup at slow (TNS -0.261 ns) and +0.074 ns of hold, and sign-off's timing
checks of that layout (``signoff run signoff/dpd_top.toml --only timing,size`` at 216ff48) agree::

    fail setup/func/slow_1p08V_125C: -0.16949 ns (at least 0), _304002_/Q to u_fitter.pi_im[22]_reg/D;
         5 of 22997 endpoints miss, by 0.261 ns in all
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_fitter.u_pmat_re.u_mem/A_DOUT[9] 64.63 fF (at most 64)

with hold at +0.048 ns and every other timing item passing. The worst path ends in three ``sg13g2_buf_4`` in
series (``taps2_weak_buffer_23``, ``taps1_weak_buffer_15``, ``taps0_weak_buffer_6``): each weak-driver pass had
buffered the same ``sg13g2_a21o_2`` at its pin again, since its slew over 0.5 ns came from its input and not from
its load. The top's flow now ends with closure rounds on the lane taps' database (``flow/dpd_top/closure.tcl``),
each on its own extraction and with no clock net changed. A round takes out such buffers in series, sizes weak
drivers on setup misses (leaving a driver whose only load is a buffer), strengthens drivers over their slew or
capacitance limit, runs ``repair_design`` with 10% margin on slew and capacitance, and repairs setup (margin
0.05 ns) and hold. Figures at slow, on each round's extraction of its input, then on the same wires after its
repair, and from the final stage's report on the round's routed database:

=================================== ========= ======== ========= ========= ================================================
database                            setup     TNS      hold      cap       note
                                    slow      slow     fast      misses
=================================== ========= ======== ========= ========= ================================================
lane taps, extracted                -0.169    -0.261   +0.074    0         ``u_fitter.pi_im[22]``
round 1, after its repair           +0.013    0.000    +0.049    0         53 buffers in series out, 11 weak drivers
round 1, final stage                -0.000    -0.000   +0.050    1         ``A_DOUT[9]`` at 80 fF; 515 nets rerouted
round 2, after its repair           +0.049    0.000    +0.050    1         the SRAM output buffered at its pin
round 2, final stage                -0.005    -0.005   +0.050    0         ``u_fitter.pmat_wr_im[4]``; 50 nets rerouted
round 3, first run, after repair    +0.038    0.000    +0.050    0         that driver left by the old guard
round 3, first run, final stage     -0.026    -0.026   +0.050    0         same path; 12 nets rerouted
round 3, after its repair           +0.029    0.000    +0.050    0         two weak drivers buffered at their pins
round 3, final stage                +0.049    0.000    +0.050    0         38 nets rerouted, 0 routing markers
=================================== ========= ======== ========= ========= ================================================

Each round's repair reads the wires of the nets it touches from the placement estimate, and their routed
wires read worse: by 0.013 ns after the first round and by 0.054 ns after the second. The capacitance miss after
the first round is an SRAM output whose loads the setup repair had sized up; the second round put a buffer at its
pin. After the second round one path misses, from ``u_fitter.state[1]`` through the P matrix's write select into
``u_fitter.pmat_wr_im[4]``, behind an ``sg13g2_nand3b_1`` that drives 45 fF at 0.634 ns of slew. A third round
is therefore allowed, and a round whose input is already clean ends them.

The first run of round 3 left that driver alone, because the weak-driver pass then skipped every driver whose
only load is a buffer, here the ``sg13g2_buf_8`` at the far end of the 45 fF wire. Its setup repair read +0.038 ns
on the estimate and the final stage -0.026 ns on the same path. The pass now skips only a driver whose lone load
is a buffer that a weak-driver pass put at its pin, and round 3 was run again on the second round's database:
it buffered ``_296718_`` (the ``sg13g2_nand3b_1``) and ``_296960_`` at their pins, and the final stage of its
database reads +0.049 ns of setup at slow and +0.050 ns of hold, with no slew or capacitance miss in the flow's
report. The database has 102,393 cells (20,095 buffers), 1,739,529 um2 of cells and 79.8% utilization.

The final stage now reads each level's closure database, so the lane's final stage and views were made again
from its unchanged closure database. Its LEF and its three timing models came out byte for byte the same, and
its GDS and SPEFs new; its whole sign-off run on them (``signoff run signoff/dpd_lane.toml -j 3``, on the files
of 869ab7a) passes as before::

    SIGNOFF PASS dpd_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

with setup +0.049 ns, hold +0.038 ns and 67.572 mW.

``dpd_top_routed_fitter_stages.png`` is this top after detailed routing (the routing stage's own picture, before
the ECO, lane-tap and closure rounds).

Top sign-off run
----------------

The whole run of this layout (``signoff run signoff/dpd_top.toml --record -j 12`` at 3c07f8b, on the lane run
above) passes every timing and electrical item (slack 42 of 42, electrical 19 of 19), routing, placement, grid,
IR drop, LVS, equivalence with the synthesized netlist, crossings, the bench (18 of 18), coverage, mutants and the
gate-level runs (24 of 24). It fails ``rtl``::

    fail registers: 128 of 12023 registers' next states differ from the RTL: u_fitter.m2_a_re[0], ...
    note: 4 registers of the RTL have no partner: u_fitter.b2_object[1], u_fitter.update_level_im[46],
          u_fitter.update_level_re[46], u_fitter.b1_object[0]

The points are ``m2_a_re`` (32 bits, differ) and ``m1_b_re``, ``m1_b_im``, ``m2_b_re`` and ``m2_b_im`` (96 bits,
unmatched). Each reads select registers that the RTL holds twice or three times and synthesis merged:

=========================== =========================================== ======================================
flop kept in the netlist    RTL registers it replaces                   next state
=========================== =========================================== ======================================
``a1_square_p[0]``          ``a2_object[0]``, ``b2_object[0]``          objective, next step 0
``a2_object[1]``            ``b2_object[1]``, ``b1_object[0]``          objective, next step 1
``search_start``            ``b1_object[2]``                            objective, next step 8
=========================== =========================================== ======================================

A one-step Yosys equivalence (``equiv_make``, ``equiv_simple -seq 2``) of the synthesized netlist against the RTL,
with each dropped register added as an alias of the flop that replaced it, proves all 266 points of the five
operands and the selects, for the fitter synthesized alone and for the top's netlist. It assumes the 91 registers
that feed them agree. Over the whole fitter the same method proved 10,227 of 16,084 points and left the rest
undecided, among them ``w_re``, ``w_im`` and ``recip_value``, which feed the operands, and the reciprocal's
state machine, which synthesis recoded. So no reachable difference was found, but the proof is incomplete and the
cause was not settled. The scripts of that proof were run in a scratch folder and were not kept, so no figure of
the project rests on it. The run went on to write its figures to ``runs/signoff.csv`` (commit 639c17c), but its log
and report were lost with the machine that held the build, so its DRC, levels, goals and faults results are not
known. ``select_registers.rst`` follows the miss to its mend.

The own checks (``make check-own`` on this build) pass scan shift (lane 2 of 2, top 8 of 8), four-state, the hold
report (top 2,117 hold buffers, 1.98% of the cell area), the clock trees (top 45 of 45 figures) and utilization.
The flat check fails as before, -0.215 ns at slow in func on 4 endpoints from ``lrb_wdata[9]`` into lane 3, and
``check-fit-phase`` fails as listed.
