Lane: rebuilt from its RTL with the clock gates open during reset
=================================================================

The lane was built again by ``make LEVEL=dpd_lane views`` from an empty build folder, on the RTL of
``runs/reset_gates.rst`` and the committed flow, with 6 threads. It replaces the lane of commit 35add1e, whose
place, tree and route databases had been overwritten and which the flow no longer rebuilt from its own stamps.

Global placement diverged on the new netlist (GPL-0307, at iteration 2,320 with the pin bands' overflow
rising), where the old netlist had converged. A second pass in the same session diverged at once; a new session
with ``-max_phi_coef 1.02``, the smaller step that the placer's message asks for, converged, as did one with
1.03. Make now runs a diverged global placement once more in a new session with 1.02 and keeps the first log as
``global_place_diverged.log``. A placement that converges is run once, as before.

Runs
----

Flow figures (estimated wires up to routing, extracted in the ECO rounds; the flow's constraints):

=============  =========  ========  =========  ========  ======  =============================================
stage          WNS (ns)   TNS (ns)  hold (ns)  cells     util    note
=============  =========  ========  =========  ========  ======  =============================================
place          -0.009     -0.009    -0.363     31,547    51.7%
tree           +0.009     0         +0.013     32,672    53.5%
routed         -0.148     -0.148    -0.062     33,534    54.4%   0 router markers, 0 antenna
ECO round 1    -0.458     -0.631    -0.118     n/a       n/a     extracted from the routed database; 484 nets
ECO round 2    -0.028     -0.028    -0.118     n/a       n/a     extracted; 75 nets rerouted
ECO round 3    +0.087     0         -0.049     33,722    54.5%   extracted; 10 nets rerouted, kept
=============  =========  ========  =========  ========  ======  =============================================

Each ECO round routed with 0 markers. The rounds moved 2, 14 and 3 clock-tree branches.

Sign-off
--------

``signoff run signoff/dpd_lane.toml -j 6 --record`` on the rebuilt lane (figures in ``signoff.csv``):

* 26 checks pass, among them bench, mutants, coverage, gatesim (22 runs from random starts), equiv, rtl,
  crossings, placement, routing, antenna, power (64.9 mW), IR drop, LVS and the kit's DRC.
* slack: setup +0.144 ns at slow in func, where the old lane missed by 0.171 ns; output hold in shift misses on
  ``dac_valid`` alone, by 0.060 ns at typical, 0.047 ns at slow and 0.058 ns at fast. Its register hangs on the
  dac_clk tree and is clocked 0.375 ns before the core_clk register that sign-off takes as the port's reference.
* clocks: one clock pin of 2,707 (``u_sfifo.a_addr[0]_reg/CLK``) sees 156.33 ps of slew at typical against 150;
  the old lane had 23 such pins at up to 474.87 ps.
* electrical: 15 ports meet logic with no buffer, where the old lane had 28.

The project's own checks on the rebuilt lane pass: four-state (0 of 5 control outputs unknown), scan shift (2
chains of 1,351), hold buffers (368, 1.24% of the standard-cell area), clock tree (core_clk insertion 2.137 ns
and skew 0.447 ns at slow), utilization (58.0% with macros and halos, aspect 1.199). The clock-slew check does
not apply, since no SDC of the lane limits clock slew.

``dpd_lane_routed.png`` is the rebuilt lane after detailed routing, from the routing stage's own picture.
