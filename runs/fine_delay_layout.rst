Fine delay: top layout trials
=============================

The mend of the fractional sampling delay, as built on the development branch ``fracdelay``, passed every unit and
top testbench, but its top layout did not meet setup at the slow corner. It therefore stayed off the main line. The
commits named below are those of the development branches, whose sources are not in this repository. This record gives the layout runs of the mend. Every run reused the lane of the same branches
(de14228: the register bus with a budget of its own, 2.5 ns late and 0.3 ns early, and each corner's SPEF scaled by
its ``C_UNIT``), whose release run from the project's checkout at 775952a passes (SIGNOFF PASS dpd_lane, 30 passed,
setup +0.053 ns, hold +0.037 ns, 68.05 mW at typical).

RTL under test
--------------

============ ==========================================================================================
commit       content
============ ==========================================================================================
27a98f6      fine delay, interpolator and the table update on the fitter's multipliers (``fracdelay``)
de14228      lane register-bus budget and per-corner extraction by ``C_UNIT`` (``relayout``)
bdfcb3e      fraction divider and ``fit_vertex`` at two cycles per restoring step (``fractiming``)
eabf477      top band at a utilization of 0.50 in place of 0.58 (``fracband``)
a1f1498      register stages on the five worst fitter path groups after the clock tree (``fractiming2``)
============ ==========================================================================================

On the RTL of bdfcb3e the sign-off bench passes 18 of 18 items, coverage 98.91% of lines and 97.79% of branches,
and mutants 26 of 30 and 17 of 20 (``signoff run --only bench,mutants,coverage`` at 775952a of that line). The
closed loop of ``frac_delay`` after two fits reads -45.4, -42.9, -40.2 and -41.0 dB at the DAC instants with the
feedback sampled 0, 0.25, 0.5 and 0.7 of a sample late (``tests/fit_phase/run.sh``), against -45.0, -26.0 and
-25.3 dB at 0, 0.5 and 0.7 on the main line. A whole fit takes 58,380 cycles (``FIGURE fit_cycles`` 229).

Placement
---------

The first placement of the mend (the RTL of 27a98f6 with the lane of de14228) missed setup at slow by 2.563 ns on
769 endpoints. Its worst path was one restoring step of the fraction divider, whose sign went back through the
sequencer's next state to the select of the remainder, and the first setup repair stalled on it (RSZ-0062) with
the rest of the fitter as global placement had left it. With the divider and ``fit_vertex`` at two cycles a step
(bdfcb3e), placement missed by 0.014 ns on 3 endpoints, with 84 endpoints within 0.1 ns. Two further runs were
not kept: shallower selects and adds (-0.863 ns on 33, behind a chain of 40 repair buffers) and a placement
density of 0.70 (-0.601 ns on 24, on the lag search's squarers).

Band at 0.58
------------

On the floorplan of the main line, whose band is sized at 0.58 of the synthesized area (4,570 by 2,105 um with
the larger fitter), placement missed by 0.014 ns on 3 endpoints and the clock tree by 0.060 ns. Global routing
then ended its 50 congestion iterations with 7 overflowed edges over the fitter, where the horizontal edges
carried 21 tracks of 20, and it took single nets round the crowded area by millimetres::

     1    1.861    0.217    0.402   12.188 ^ wire2222/X (sg13g2_buf_8)
                   9.419    4.987   17.175 ^ u_fitter.pi_re[14]_reg/D (sg13g2_sdfrbpq_1)
                                    -8.045   slack (VIOLATED)

That two-pin net read 1.86 pF on its global route, and a reset fanout net that read 0.42 pF after the tree read
1.38 pF. The electrical repair took the worst slack to -2.904 ns on 969 endpoints, and the setup repair printed
no progress in 75 minutes, so the run was stopped.

Band at 0.50
------------

With the band at 0.50 (4,570 by 2,200 um), global routing ended with no overflow, and the worst slack after it
was -1.328 ns, against -0.707 ns on the main line's build. The cells spread further, so placement and the tree
read worse than on the smaller band, and the same few path groups lead at every stage:

=============================== ======== ======== ========= ============================
stage                           WNS (ns) TNS (ns) endpoints worst endpoint
=============================== ======== ======== ========= ============================
placement                       -0.500   -2.44    n/a       ``u_interpolator.operand_a``
clock tree                      -0.724   -2.90    16        ``square_y_i``
global route, before repair     -1.328   -118.7   586       ``gain_high_re``
global route, after repair      -1.187   -48.2    54        ``gain_high_re``
routed, placement parasitics    -0.637   -2.17    n/a       ``gain_high_re``
routed, extracted (ECO round 1) -1.050   -27.0    n/a       n/a
=============================== ======== ======== ========= ============================

A copy of the same clock-tree database routed with Metal3 reduced by 0.3 in place of 0.5 (fdc4be6) read -1.256 ns
before repair and -1.006 ns on 41 endpoints after it, and left 207 router violations in the pass where the run
above had none. It was stopped to free the machine for the next trial.

The worst endpoints after the tree, with placement parasitics (slow corner):

======== ======================================== =============================================
slack    endpoint                                 path
======== ======================================== =============================================
-0.724   ``u_fitter.square_y_i[22]``              source select, multiplexer, 12 by 12 square
-0.549   ``u_fitter.gain_high_re[32]``            stage 4 of ``u_cmul_first``, 31-bit prefix add
-0.249   ``u_fitter.u_reciprocal.value[45]``      lambda, 48-bit denominator add, search select
-0.063   ``u_fitter.pi_re[15]``                   pi select, ten-way multiplexer, saturation
-0.036   ``u_fitter.m2_a_im[24]``                 weight select, ten-way weight read
======== ======================================== =============================================

The first ECO round extracts the routed database and repairs hold and electrical misses only. Its extraction read
-1.050 ns of setup at slow (TNS -27.0 ns) and -0.198 ns of hold at fast. On the main line's build the routed
database had read -0.127 ns with placement parasitics and closed at +0.008 ns after its ECO rounds, so these rounds
would have to recover about five times as much, mostly on paths that are deep in logic rather than long in wire. The
second round, which repairs setup as well, left the worst slack at -1.050 ns and took the TNS to -21.2 ns, so the
run was stopped there.

Register stages
---------------

Those five groups were given register stages in the RTL without a change of result (a1f1498 and the six commits
before it). The fitter unit testbench passes its 13 cases, stalls and capture errors bit for bit, the multiplier and
interpolator benches pass, the model is unchanged (91 tests), and the sign-off bench of the top passes 18 of 18
items with ``FIGURE fit_cycles`` 229 (a whole fit of 58,389 cycles). An unplaced timing check of the synthesized
top (slow corner, ideal clocks, no wires) moved the squarers from -3.65 to +1.38 ns, the first product register
from -1.55 to +5.64 ns and the reciprocal from -1.21 to +5.24 ns, and the netlist grew by 3.7% of its area. The
worst fitter paths of that check are now the multipliers' first stage and the interpolator's taps, which were near
zero after the tree. The top layout of this RTL on the band of 0.50 (4,570 by 2,219 um) was started from synthesis:

======================= ============ ============ ==============================================
WNS at slow (ns)        without      with         worst endpoint with the stages
======================= ============ ============ ==============================================
placement               -0.500       -0.296       ``delay_a1_re``, behind a repair buffer chain
clock tree              -0.724       -0.186       ``esum_im``
======================= ============ ============ ==============================================

The tree stage removed 151 chained repair buffers and repaired setup again. Its WNS equals that of the main
line's build after its tree (-0.185 ns), which closed after routing and ECO. Global routing then ended with no
overflow, but the worst slack read -1.839 ns before any repair and -1.190 ns on 707 endpoints after the electrical
repair, led by the P write register ``pmat_wr_im``. The jump from the tree to global routing is thus 1.0 ns, against
0.6 ns for the run without the stages on the same band and 0.5 ns on the main line's build, so at that point the
stages gain only 0.14 ns, and the worst paths have moved to groups that the stages did not touch. Setup repair at
global routing had not ended when this record was written.

On this RTL ``signoff run signoff/dpd_top.toml --only bench,mutants,coverage`` (commit a1f1498 with the band of
eabf477) passes: bench 18 of 18 items in 34.4 s of runs, coverage 98.93% of lines and 97.80% of branches, mutants
27 of 30 and 17 of 20. The survivors are 0, 19, 20, 92, 94 and 106 of ``runs/mutants.rst`` on that line. Top 12, in
the second multiplier's high add, is caught now that ``fit_cmul`` forms both high sums.

Not run: sign-off of any of these top layouts, and gate-level simulation of the new RTL.
