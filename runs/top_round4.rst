Top: a withdrawn rebuild, the fourth ECO round, and the lane from a clean checkout
==================================================================================

The top of ``top_signoff.rst`` (commit 810b976) missed setup at slow by 0.030 ns on ``u_fitter.recip_msb[0]``
alone, and its ``core_clk`` skew over top and lanes was 0.626 ns against 0.6 in the own clock-tree check. This
record covers three runs: a rebuild of the top with a register stage in the reciprocal, which was withdrawn; a
fourth ECO round on the third round's database of 810b976, which closes setup; and the lane rebuilt by ``make``
in a clean checkout.

Rebuild with the reciprocal's register stage (withdrawn)
--------------------------------------------------------

Commit 78ab683 registered the leading one's position twice, once beside the detect and once beside the gain
shift, and commit 890348f (then cc38548) let the ECO's first round remove the pad buffer ahead of a lane's
``core_clk`` tap where that narrowed the domain's spread. ``make LEVEL=dpd_top views`` rebuilt the top from
synthesis (8 threads, 16:23 to 18:24). The fitter unit testbench, the top bench (16 of 16) and the mutants and
coverage checks passed on that RTL.

* Tree (``build/dpd_top/clock_balance.rpt``). The datapath gate's copy in column 3 held 730 registers (555 before)
  and its tree put them at 3.777 ns at slow before any padding; the stage brings every group to the latest, so the
  whole domain went to about 3.77 ns, 0.5 ns later than the top of 810b976 (3.24 ns). Setup after the tree was
  -0.169 ns (-0.028 before).
* Routed and extracted (ECO round 1's input): setup -0.330 ns, hold -0.294 ns at slow and -0.162 ns at fast. The
  hold misses are the DAC pins in shift, which must change after the mean ``scan_clk`` arrival. That mean moved
  0.5 ns later with ``core_clk``, while the pins' setup in func still counts from the ``dac_clk`` pin, so the
  window that the DAC pin window leaves shrank from about 0.6 to 0.1 ns (per lane: setup +0.338 to +0.405 ns,
  hold in shift -0.241 to -0.294 ns at slow).
* ECO round 1 inserted 121 hold buffers but could not meet the DAC hold, and one delay cell on the lane's
  ``scan_out[1]`` to the top's ``scan_out[7]`` drove 0.514 pF through an ``sg13g2_buf_2``: setup -1.103 ns. Round 2
  started worse than round 1 had, so the ECO kept ``route.odb``.
* The lane-tap rule's first form removed lane 0's pad where the pins lay within 0.073 ns, which would have widened
  them to about 0.14 ns; cc38548 weighed the domain's spread instead, and on this top removed nothing, since its
  own registers spread from 3.668 to 4.194 ns.

The cause lies in the tree stage (a large gated branch sets the domain's insertion), which needs a run from the
tree and a sign-off that did not fit in the time left. Commit 017e99c withdrew the three changes, so that the
RTL and flow match the top of 810b976 again.

Fourth ECO round (commit 2136a39)
---------------------------------

A fourth round with ``repair_timing`` had stopped with RSZ-0074 on the third round's database
(``top_signoff.rst``). The fourth round leaves ``repair_timing``'s setup repair out and sizes or buffers weak
drivers on setup misses instead: a cell on a setup miss whose output slew at slow is over 0.5 ns gets the next
size, or a buffer at its pin at its largest size. It ran on ``eco_3.odb`` of 810b976 (kept in ``build/top_r4``),
by hand with make's commands (``build/top_eco4.sh``), followed by the final and views stages with make's
commands (``build/top_final.sh``)::

    weak driver: _233172_/Y buffered at its pin
    weak driver: _233112_/Y buffered at its pin
    weak drivers: 2 on setup misses
    [INFO RSZ-0032] Inserted 3 hold buffers.
    eco: 10 nets touched, 5 wires destroyed
    round 4: 0 clock tree changes, 10 nets rerouted, 0 routing markers

=================================  =========  =========  =========  ===========================================
stage                              WNS (ns)   TNS (ns)   hold (ns)  note
=================================  =========  =========  =========  ===========================================
round 4's input, extracted         -0.030     -0.056     +0.060     ``u_fitter.recip_msb[0]``, a22oi_1 at 0.754 ns
final stage, extracted             0.000      0          +0.060     79,279 cells; ``recip_msb[2]`` is the worst
sign-off, slack alone              +0.000149  0          +0.038     ``--only parasitics,slack``
=================================  =========  =========  =========  ===========================================

The worst path is now ``u_fitter.recip_msb[2]``, whose last 1.4 ns are eight ``sg13g2_buf_8`` repeaters over
1.3 mm: it meets setup by 0.15 ps at slow. That margin is sign-off's figure and holds, but any change to the top
will move it; the register stage of 78ab683, on a tree that keeps the domain near 3.2 ns, remains the fix at the
cause.

Since the earlier stages' files in ``build/dpd_top`` belong to the withdrawn rebuild, ``make`` in this working
tree would rebuild the top from synthesis; the delivered top is ``make`` at 810b976 (rounds 1 to 3) plus this
round. A rebuild of the top from a clean checkout was not run.

Whole sign-off run
------------------

``signoff run signoff/dpd_top.toml -j 10 --record`` on this top at commit 1ba873a, whose pending list no longer
holds the slack row, ends in 78 minutes::

    figures: bench_fit_cycles=209 synth_cells=1.3026e+05 die_area_um2=9.121e+06 core_area_um2=8.9777e+06
      cell_area_um2=1.3505e+06 wire_length_um=5.962e+06 power_mw=340.54 period_ns=7.407
      setup_slack_ns=0.000149 hold_slack_ns=0.038097 timed_endpoints=53090 ...
    SIGNOFF PASS dpd_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The kit's DRC, its extra rules included, took 4,704 s and gave 0 markers (density not checked); LVS, gate-level
simulation, equivalence, crossings, electrical, clocks, power, IR drop, mutants (2 of 2) and ``levels`` (the
lane's PASS) pass. ``signoff run signoff/dpd_top.toml --release -j 5`` on the same top and commit ends
``SIGNOFF PASS dpd_top: 31 passed; not applicable: frozen, rebuilt, faults`` in 22 minutes; at over 10,000 cells
its DRC runs the kit's 590 main rules without the extra ones (1,062 s, 0 markers), which the whole run had run.

A first whole run, started before the slack row was taken out of the pending list, would have failed on that row
("nothing fails under the pending row") and was stopped after its slack check.

Own checks on this top (``make check-own``'s steps for the top): flat timing passes (setup 0.000 ns at slow in
func, hold +0.067 ns at fast and above in both modes), four-state, scan shift (8 of 8 chains) and the hold report
(1,522 buffers, 1.84%) pass, and the clock-tree check fails on ``core_clk`` skew over top and lanes, 0.628 ns at
slow against 0.6 (the lanes' pins 1.716 to 1.855 ns), as before this round. The scan check first failed on chain
7 (expected 2,431 cycles, 2,426 seen), since ``scan_chains.txt`` in ``build/dpd_top`` was the withdrawn rebuild's.
Synthesis and global placement of the RTL of 017e99c in a scratch folder (``build/chain_chk``) wrote the chain
file again, chain 7 at 1,075 flops, and with it the check passes. That synthesis differs from the one in
``build/dpd_top`` only in the numbering of some trailing ``sg13g2_buf_1`` cells (same area), so the top's
synthesis is not byte for byte repeatable, where the lane's is.

Lane from a clean checkout
--------------------------

``git clone`` of commit 890348f into an empty folder, ``build/`` a link to an empty folder, then ``make lane``
(6 threads, 40 minutes): synthesis, floorplan, global placement, placement, tree, routing, the ECO and the final
stage gave databases byte for byte the same as the lane in the working tree (``synth.v``, every ``.odb``, the LEF
and the three Liberty views). The GDS differs only in the dates of its library and cell headers. The lane's ECO
with the flow of 2136a39 also gives the same ``eco.odb`` (``build/lane_chk/run.sh``). ``signoff run
signoff/dpd_lane.toml`` in that checkout::

    figures: bench_lane_latency_cycles=21 synth_cells=35947 ... power_mw=65.067 period_ns=7.407
      setup_slack_ns=0.051512 hold_slack_ns=0.003491 ...
    SIGNOFF PASS dpd_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``lock`` is not applicable there because the clone has no lock folder beside it. In the working tree,
``signoff run signoff/dpd_lane.toml --release -j 6`` at commit 147be42 ends ``SIGNOFF PASS dpd_lane: 30 passed;
not applicable: frozen, rebuilt, levels, faults`` with the same figures.

Repeatability of the top's tree stage
-------------------------------------

The top's tree stage, run twice on the same ``place.odb`` (of the withdrawn rebuild) with the script of commit
810b976, gives databases that differ in one cell's mirroring in the last legalization (``DPL-0020 Mirrored 34762
instances`` against 34763); the logs are otherwise the same. A shorter form of ``flow/dpd_top/clock_tree.tcl``,
with one balancing procedure in place of two copies, gave the same balance report and the same 34762, and was
not taken, since it came after the release.
