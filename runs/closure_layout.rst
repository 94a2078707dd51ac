Closure of the repaired RTL's layout
=====================================

The repaired RTL's first layout (``repair_layout.rst``) left the lane with three slack misses and a clock slew
miss, and the top with a setup miss, DAC output hold misses in shift, one clock buffer over its fanout limit and
untimed scan outputs. Each had one cause that the flow could reach, so we changed the flow and not the design.

Lane: closure round
-------------------

The lane's ECO rounds had ended on ``eco_1.odb``, because the third round's input was no better than the
second's. Its misses were not in the clock tree but behind weak drivers, as sign-off's paths show::

    4   75.1598    0.4797    0.4376    2.8191 ^ fanout2177/X (sg13g2_buf_1)
    8  187.5164    1.1766    1.0936    3.9127 ^ fanout2173/X (sg13g2_buf_1)
    8  208.8872    1.3177    1.2712    5.1839 ^ fanout2172/X (sg13g2_buf_1)
    ...                                        -0.2134   slack (VIOLATED)   (to lrb_rdata[0])

    4  221.0093    1.3909    1.2763    3.4336 ^ u_predistorter.gain0[4]_reg/Q (sg13g2_sdfrbpq_1)
    ...                                        -0.0518   slack (VIOLATED)   (to u_predistorter.lo_ri0[19]_reg)

The placement stage's repair had built the fanout chains from ``sg13g2_buf_1``, which the ECO rounds bar for new
cells but never resize, and the ECO's weak-driver sizing runs only in the top's fourth round. The clock slew miss
was on registers that the first round's clock balance had left on upper-level nets
(``u_sfifo.a_addr[0]_reg`` on ``clknet_6_4_0_core_clk_regs``, 491 ps at typ).

A closure round now follows the ECO at the lane (``make LEVEL=dpd_lane closure``, ``flow/dpd_lane/closure.tcl``),
on its own extraction and without moving any clock branch. It buffers the clock pins over 0.20 ns at slow with a
``sg13g2_buf_8`` amid each group within 40 um, sizes the drivers on setup misses whose slew is over 0.5 ns (up to
three passes), repairs setup with a margin of 0.03 ns and hold, and reroutes the touched nets. The final stage
reads its database.

From ``build/dpd_lane/closure.rpt`` (the round's own extraction, slow capacitance 12% above nominal)::

    closure, extracted from eco.odb
      setup_slow   -0.226  tns -0.287  hold 0.133
      setup_fast   1.820  tns 0.000  hold -0.041
      clock pins over 0.20 ns at slow: 19
    after 12 clock pin buffers and 9 weak driver changes
      setup_slow   0.067  tns 0.000  hold 0.046
    after repair, on the extracted wires of the old cells
      setup_slow   0.045  tns 0.000  hold 0.133
      setup_fast   1.820  tns 0.000  hold 0.051
    closure: 97 nets rerouted, 0 routing markers

The first lane built with the round had its final stage still reading ``eco.odb``, so its sign-off figures equalled
the old lane's to the last digit. ``flow/final.tcl`` now reads ``closure.odb`` at the lane.

=============================  ==================  ==================
sign-off, slow unless named    before (eco_1.odb)  after (closure.odb)
=============================  ==================  ==================
setup, func                    -0.052              +0.049
output setup, ``lrb_rdata``    -0.213              pass
hold, func, fast               -0.032              +0.038
clock slew, typ (limit 150)    491 ps              145 ps
=============================  ==================  ==================

Lane views with the scan arcs
-----------------------------

The lane's views are now written from ``constraints/dpd_lane.views.sdc`` with ``scan_en`` free, so that the AND
gates on the lanes' ``scan_out`` keep an arc in the model: ``scan_out[0]`` from ``core_clk`` and ``scan_out[1]``
from ``dac_clk``, and ``scan_in`` and ``scan_en`` have setup and hold arcs. The top's crossing waiver for
``scan_out`` in func now covers the ``dac_clk`` chains' path to a port timed against ``core_clk``.

Top: layout on the closed lane
------------------------------

The top was built again by ``make top`` from floorplan on, since the lane's views changed (synthesis was kept).
The tree stage now splits any tree buffer with more than 8 loads after the tree builder; on this placement it found
none (``clock fanout: 0 buffers split``). The tree stage ended at -0.185 ns of setup and -0.063 ns of hold on
placement wires, global routing had no overflow, and detailed routing ended at 0 violations.

ECO rounds (``build/dpd_top/eco_N.rpt``, each on its own extraction):

=====  ==========  ==========  ==========  ==========  ==========  ==========================================
round  input       setup slow  TNS slow    hold slow   hold fast   note
=====  ==========  ==========  ==========  ==========  ==========  ==========================================
1      route.odb   -0.436      -3.096      -0.304      -0.143      hold and electrical only, 539 nets
2      eco_1.odb   -0.438      -3.164      -0.296      -0.141      setup repair
3      eco_2.odb   +0.008      0           -0.296      -0.141      stopped with RSZ-0074, see below
4      eco_3.odb   +0.016      0           -0.296      -0.141      no better than round 3's input: eco_2.odb
=====  ==========  ==========  ==========  ==========  ==========  ==========================================

The hold misses left are the DAC outputs in shift, which no hold repair reaches (RSZ-0064) and which the lane-tap
stage sets.

Round 3 stopped the stage twice with RSZ-0074::

    [INFO RSZ-0043] Swapped pins on 3 instances.
    ...
    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_127901_/Y' and net '_049779_' at grid
    (4410000, 1436400): found route to 1 pins, expected 2

Setup repair had swapped pins on three gates while incremental global routing was open, and the electrical repair
after hold repair then could not rebuild the swapped net's route. ``flow/eco.tcl`` now lets the setup and that
electrical repair stop on RSZ-0074 and goes on with the round, which is judged by the next extraction (commits
ec89710 and the one after it). Rounds 3 and 4 were then run by hand with the make recipe's commands on the kept
rounds 1 and 2, since the change cannot alter a round that does not meet the error. The same change was checked on
the lane: its three ECO rounds, rerun from ``route.odb`` with the new script in a scratch folder, gave an
``eco.odb`` identical byte for byte (md5 9cf43b09...).

A first attempt to go on by make reran the top's rounds from the start, because the kept ``eco_2.odb`` was older
than the new stage stamp; it was stopped in round 1 and ``eco.odb`` was copied from ``eco_2.odb``.

Top: lane-tap stage
-------------------

With the SDC read after the parasitics, the stage chose no ``core_clk`` pad (span 0.544 ns as built), and set the
DAC taps and port buffers (``build/dpd_top/taps.rpt``)::

    u_lane0 DAC: pad sg13g2_dlygate4sd2_1, 25 port buffers changed, hold 0.052 ns, setup 0.016 ns
    u_lane1 DAC: pad sg13g2_dlygate4sd2_1, 23 port buffers changed, hold 0.053 ns, setup 0.020 ns
    u_lane2 DAC: pad sg13g2_dlygate4sd2_1, 25 port buffers changed, hold 0.052 ns, setup 0.021 ns
    u_lane3 DAC: pad sg13g2_dlygate4sd2_1, 25 port buffers changed, hold 0.034 ns, setup 0.021 ns
    weak drivers: 0 changes, setup at slow then 0.008 ns (estimate)

On the previous top the same search, tried on its ECO database, showed why one delay cell for a whole lane could
not serve: a lane's window between DAC setup at slow and hold at fast was only 0.04 to 0.07 ns, and each delay
cell costs about three times as much setup at slow as it gains hold at fast. Per port, the early bits take delay
cells and the late bits keep or grow their buffers.

Top: first sign-off run and the lane-tap stage's offsets
--------------------------------------------------------

``signoff run signoff/dpd_top.toml --record`` on that build (build of commit fef329e, stopped once its timing
and electrical checks had reported, to make room for the next build)::

    FAIL  electrical   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_fitter.u_pmat_im.u_mem/A_DOUT[14] 64.13 fF (at most 64)
    FAIL  slack        fail output_setup/func/slow_1p08V_125C: -0.023576 ns (at least 0), u_lane2/dac_data[0] to dac2_data[0]; 3 of 145 endpoints miss

Every earlier top miss had gone: setup inside the top, the DAC outputs' hold in shift, the clock buffer's fanout
and the untimed scan outputs (the pending rows for them failed as stale). Crossings, clocks, constrained, routing,
antennas, power, equivalence, bench, coverage and the gate-level runs passed. DRC, LVS, IR drop and mutants had
not ended.

Per lane, the stage's estimates against sign-off's figures for the DAC outputs (ns):

=====  ===========  ==============  ============  ===============  ==============
lane   setup, est.  setup, slow     hold, est.    hold, fast       hold, typ
=====  ===========  ==============  ============  ===============  ==============
0      +0.016       +0.002          +0.052        +0.027           +0.048
1      +0.020       +0.009          +0.053        +0.025           +0.052
2      +0.021       -0.024          +0.052        +0.028           +0.058
3      +0.021       +0.007          +0.034        +0.012           +0.022
=====  ===========  ==============  ============  ===============  ==============

Both estimates are optimistic, setup by 0.011 to 0.045 ns and hold at fast by 0.022 to 0.028 ns, and typ is not the
worst corner here. The ports that miss setup (``dac2_data[0]``, ``[3]``, ``dac2_valid``) keep 0.05 to 0.06 ns of hold
at fast. The stage now scores each choice by the smaller of hold less 0.05 ns and setup less 0.04 ns. The SRAM
output drove 205 um of wire to its first buffer (0.056 pF of its 0.064 pF); the stage now buffers at its pin every
macro output whose load on its own extraction is over 58 fF.

Top: rebuilt lane-tap stage and its sign-off run
------------------------------------------------

A first try of the load rule put an ``sg13g2_buf_4`` at each of five SRAM pins over 58 fF; the stage's own estimate
of setup at slow then fell from +0.008 to -0.105 ns, since the buffer sits on the SRAM read path, and the run was
stopped in routing. The rule now makes the first buffer one size smaller and keeps it only if setup holds
(``build/dpd_top/taps.rpt``, commit 49643a5)::

    lane taps: u_fitter.u_pmat_im.u_mem/A_DOUT[14] drives 64.1 fF, wire7895 to sg13g2_buf_4
    lane taps: u_fitter.u_pmat_im.u_mem/A_DOUT[18] drives 63.4 fF, wire7891 to sg13g2_buf_4
    u_lane0 DAC: pad sg13g2_dlygate4sd2_1, 25 port buffers changed, hold 0.048 ns, setup 0.053 ns
    u_lane1 DAC: pad sg13g2_dlygate4sd2_1, 23 port buffers changed, hold 0.050 ns, setup 0.040 ns
    u_lane2 DAC: pad sg13g2_dlygate4sd2_1, 23 port buffers changed, hold 0.051 ns, setup 0.043 ns
    u_lane3 DAC: pad sg13g2_dlygate4sd2_1, 25 port buffers changed, hold 0.034 ns, setup 0.056 ns
    weak drivers: 0 changes, macro output loads resized: 2, setup at slow then 0.008 ns (estimate)

``signoff run signoff/dpd_top.toml --record`` on that build, with no top row in the pending list::

    PASS  electrical   19 of 19 items passed
    FAIL  slack        41 of 42 items passed
            fail output_setup/func/slow_1p08V_125C: -0.016763 ns (at least 0), u_lane2/dac_data[9] to dac2_data[9]; 1 of 145 endpoints miss

The SRAM load passes. One DAC port still misses setup: the stage's estimate of it was more than 0.057 ns better
than sign-off's, beyond the 0.04 ns offset taken from the first run, so the per-port estimate errors are wider
than the window they are meant to fit. The miss stands in ``signoff/pending``. A stage that reads the DAC ports
one corner a session, as sign-off does, would remove most of that error; it was not tried.

Pictures
--------

``dpd_top_routed.png`` is this top after detailed routing (the routing stage's own picture, before the ECO rounds
and the lane-tap stage), and ``dpd_lane_routed.png`` the lane after detailed routing, before its ECO and closure
rounds, which moved or added only a few hundred cells.

The whole run's other checks, in the order they ended: lock, design, size, structure, placement, antennas, bench,
crossings, equivalence, coverage, electrical, grid, parasitics, corners, routing, power, macros, exceptions,
constrained, clocks, SDC, IR drop (0.14% on VDD, 0.13% on VSS), gate-level runs, LVS, RTL and mutants (survivors 11,
18 and 25, as before) all pass. DRC with the kit's extra rules passed after 132 minutes, and levels passed::

    SIGNOFF FAIL dpd_top (not signed off): 29 passed; failed: slack; not applicable: frozen, rebuilt, faults, record

Own checks on the same build (``make check-own``): scan shift, four-state, hold report (lane 1.15%, top 2.91%),
clock slew, utilization and the clock tree pass; the clock tree now reads ``core_clk`` skew over top and lanes of
0.568 ns at slow, within 0.6. The flat check fails::

    func   slow       -0.208     -0.879       15      0.134      0.000        0
    Startpoint: lrb_wdata[9]_reg | Endpoint: u_lane3/skew[1]_reg | -0.208
    Startpoint: u_lane2/dac_data[9]_reg | Endpoint: dac2_data[9] (output port clocked by dac_clk) | -0.048

The first path runs from the top's register stage into the lane's register port and passes in the top's sign-off
through the lane's timing view, so the view reads that path about 0.2 ns better than the flat netlist does. It was
not looked into further. The fit-phase test fails as before.
