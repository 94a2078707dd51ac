Repaired RTL: new layout of both levels
=======================================

The design repairs of the crossbar move, the fit overflow, the unpacker, the skew FIFO window, FIT_STATUS, the
evaluator and the scan outputs changed the RTL of both levels, so both were laid out again from synthesis with
``make`` on a machine whose build folder started empty. The lane's new netlist differs from the release lane by a
few gates (the unpacker's word load, the slip check, two scan output gates), and that was enough to move its
global placement.

Lane: global route round the macro column
-----------------------------------------

The first lane run stopped in global routing (GRT-0116) with an overflow of 57, 38 on Metal2 and 19 on Metal4,
in one gcell column over ``u_tbl0``::

    violation type: Vertical congestion
        srcs: net:u_predistorter.bypass0_data\[5\]
        comment: capacity:0 usage:1 overflow:1
        bbox = (424.8000, 576.0000) - (432.0000, 583.2000) on Layer -

The placer had put the predistorter's bypass registers (``bypass0_late_data``) and their gates north of the column
at x = 60 to 140 um, while their data come from ``u_tbl0``'s pins in the band below it. The shadow search of the
release flow moved 24 cells east of the column in one pass, and two nets stayed across. Every later round of the
search found the next bit of the same bus, and once more cells stood east of the column the router also sent the
macro clock leaf (``clknet_leaf_6_core_clk``, which joins the clock pins of all three macros) and the delay net
to ``u_tbl0``'s clock straight over the macro. Both of these must pass round the column's east end, through the
same strip as the moved cells' nets.

We tried the changes below on copies of the same tree database (``cts.odb``), each judged at the first full global
route. The shadow search runs inside the route stage, so each took about 12 minutes.

=====================================================================  =====================  =====================
shadow search                                                          overflow after search  full global route
=====================================================================  =====================  =====================
release: one pass, named nets                                          2 nets                 57
three passes, every cell on a named net                                4 nets                 19 (two clock nets)
first pass also takes every macro net whose pins lie in two bands     3 nets                 57 (two clock nets)
four passes, clock nets and all clocked cells kept                     1 net stuck            stopped, not routed
four passes, clock nets and the tree's cells kept                      3 nets                 57 (two clock nets)
as above, a band pin's cells moved to the band's mouth                 3 nets                 57 (two clock nets)
as above, eight passes                                                 1 net stuck            0, then GRT-0116 in
                                                                                              the incremental route
                                                                                              after repair
release search, less reserve in the strip east of the column           18 nets                133
four passes with band mouths, less reserve in the strip                23 nets stuck          0, and 0 after repair
=====================================================================  =====================  =====================

The last row is in the flow (commit 8edcc9b). Global routing keeps a reserve of 0.65 on Metal2 and 0.5 on Metal3
everywhere, and 0.3 and 0.2 in the strip from the column's east end to 80 um east of it, up to 60 um above the
column, where every net between two bands or between a band and the north logic has to pass. Detailed routing of
that lane ended at 0 violations after its antenna round.

Not checked: whether the reserve alone, with the release search, would have routed with a wider strip. The
eight-pass run's log of the incremental route was overwritten by a rerun, so its overflow figure is not known.

Lane: ECO rounds and sign-off
-----------------------------

The routed lane came out of extraction far from closed, and its three ECO rounds took it most of the way
(``build/dpd_lane/eco_N.rpt``):

=====  ==========  ==========  ==========  ==========  ==========  ==============================================
round  input       core skew   setup slow  hold slow   hold fast   note
=====  ==========  ==========  ==========  ==========  ==========  ==============================================
1      route.odb   0.910       -1.336      +0.160      -0.016      clock balance moved 5 branches up, 143 changes
2      eco_1.odb   0.511       -0.226      +0.133      -0.041
3      eco_2.odb   0.691       -0.155      -0.047      -0.006      no better than round 2's input, so eco_1.odb
                                                                   was kept
=====  ==========  ==========  ==========  ==========  ==========  ==============================================

The worst path at round 1 ran from ``pd_enable_reg`` through a ``sg13g2_buf_1`` fanout tree to a gate that the
shadow search had moved 600 um east (``_63229_``, 2.0 ns of slew on 0.155 pF). After the rounds, the misses are
in the predistorter's multiplier, whose launching registers are clocked 0.7 ns after the capturing ones.

Two more lanes tried in parallel did no better: the search moving no register after its first pass (round 2 input
-0.185 ns, skew 0.763 ns), and the search run before the clock tree (skew 1.200 ns at routing). Neither was
finished, since the top had to start on one lane's views.

``signoff run signoff/dpd_lane.toml --record`` (commit 6c6656f, build of this lane)::

    FAIL  slack  39 of 42 items passed
      fail setup/func/slow_1p08V_125C: -0.051768 ns, u_predistorter.gain0[4]_reg/Q to u_predistorter.lo_ri0[19]_reg/D
      fail output_setup/func/slow_1p08V_125C: -0.21343 ns, u_registers.stage3_table0_reg/Q to lrb_rdata[0]
      fail hold/func/fast_1p32V_m40C: -0.032499 ns, lrb_wdata[6] to table_wdata[6]_reg/D
    FAIL  clocks 11 of 13 items passed
      fail slew/func/typ_1p20V_25C: 490.65 ps (at most 150), u_sfifo.a_addr[0]_reg/CLK; 18 of 2707 pins over
    SIGNOFF OPEN dpd_lane (not signed off): 27 passed; open: slack, clocks

The first run of the same build also failed crossings: the waiver of paths into ``scan_out`` in ``func`` matched
nothing once the chains reached ``scan_out`` through an AND with ``scan_en``, and it was taken out. DRC (with the
kit's extra rules), LVS, routing, antennas, IR drop (0.21%), equivalence, coverage (100% of lines and branches),
mutants (28 of 30 and 19 of 20) and the gate-level runs pass. The lane's latency is 23 cycles, 37,362 cells at
synthesis, 67.44 mW at typical.

Top: layout
-----------

The top was built by ``make top`` on the lane above (its views unchanged from the lane's final stage), from
synthesis at 17:44. Synthesis gave 131,699 cells. The tree stage ended at -0.022 ns of setup and -0.072 ns of hold
on placement wires, global routing had no overflow, and detailed routing ended at 0 violations after its antenna
rounds.

ECO rounds at the top, each on its own extraction (``build/dpd_top/eco_N.rpt``):

=====  ==========  ==========  ==========  ==========  ==========
round  input       setup slow  TNS slow    hold slow   hold fast
=====  ==========  ==========  ==========  ==========  ==========
1      route.odb   -0.478      -3.412      -0.297      -0.117
2      eco_1.odb   -0.451      -3.077      -0.289      -0.114
3      eco_2.odb   -0.089      -0.455      -0.290      n/a
4      eco_3.odb   -0.068      -0.214      -0.290      n/a
=====  ==========  ==========  ==========  ==========  ==========

The fourth round's input missed on ``u_lane3/in_ready`` to ``u_xbar.g_slice[3].u_slice.skid_beat[21]_reg``: the
lane's ready leaves its pin 3.19 ns after the clock edge and crosses 1.5 mm of ``sg13g2_buf_8`` repeaters to the
slice's skid mux.

The setup miss is the fitter's new overflow flag: ``u_fitter.a1_pi_re[1]_reg`` to ``u_fitter.pi_overflow_reg``
runs through a 1.0 ns fanout of ``sg13g2_buf_2`` and ``sg13g2_inv_1`` cells and a four-level compare of the pi
value's upper bits, 3.1 ns of logic after a clock arrival of 3.78 ns. The hold miss is in ``shift`` at slow on
``dac3_data[21]`` and its neighbours: the lanes' ``dac_clk`` pins came in at 1.344 to 1.524 ns at slow on
extraction, and the DAC outputs then change before the mean ``scan_clk`` arrival (3.417 ns) plus 0.05 ns. The
round-1 hold repair inserted 138 buffers and could not reach those port paths (RSZ-0064).

The lane-tap stage now delays the lanes' ``dac_clk`` taps where their DAC outputs miss that hold (commit c8f4060).
On the first ECO round's database, read on its extraction, it chose ``sg13g2_dlygate4sd2_1`` in the padding place
of all four taps and delay cells as lane 3's 25 DAC port buffers::

    u_lane0 DAC: hold -0.160 ns, 1 cells to sg13g2_dlygate4sd2_1, setup then 0.080 ns
    u_lane1 DAC: hold -0.130 ns, 1 cells to sg13g2_dlygate4sd2_1, setup then 0.040 ns
    u_lane2 DAC: hold -0.130 ns, 1 cells to sg13g2_dlygate4sd2_1, setup then 0.040 ns
    u_lane3 DAC: hold -0.290 ns, 1 cells to sg13g2_dlygate4sd2_1, setup then 0.220 ns
    u_lane3 DAC: hold -0.060 ns, 25 cells to sg13g2_dlygate4sd1_1, setup then 0.050 ns
    u_lane3 DAC: hold 0.030 ns, setup 0.050 ns (estimate on the extracted wires)

That trial was stopped in detailed routing to give the machine back to the ECO, so its routing was not seen to end.

Top: lane-tap stage, sign-off and own checks
--------------------------------------------

On the fourth round's database the lane-tap stage took out lane 1's ``core_clk`` pad (span 0.633 to 0.587 ns)
and made the same DAC choices as in the trial above, then routed with 0 markers and 0 antenna violations.

``signoff run signoff/dpd_top.toml --record --only`` every check but DRC (build of commit c8f4060, run at
c8f4060 with the pending list of 6c6656f)::

    FAIL  crossings    fail unlisted/func: 8 crossings with no [[crossing]] entry: u_lane0.scan_out[1] (asynchronous) to scan_out[1] (core_clk), ...
    FAIL  electrical   fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_u_fitter.u_gate_gain.u_cell_column3_clk/X 16 (at most 8)
    FAIL  slack        fail setup/func/slow_1p08V_125C: -0.008362 ns, u_fitter.u_cmul_second.b_diff[0]_reg/Q to u_fitter.u_cmul_second.k3_carry_q[26]_reg/D
                       fail output_hold/shift/typ_1p20V_25C: -0.033841 ns, u_lane0/dac_data[21] to dac0_data[21]; 31 of 137 endpoints miss
                       fail output_hold/shift/fast_1p32V_m40C: -0.028598 ns, u_lane0/dac_data[21] to dac0_data[21]; 65 of 137 endpoints miss
    FAIL  constrained  fail endpoints/func: 8 endpoints are unconstrained: scan_out[0], scan_out[1], ...
    SIGNOFF FAIL dpd_top (not signed off): 24 passed; failed: crossings, slack, electrical, constrained; open: levels; not applicable: frozen, rebuilt, faults, record; not run: drc

The scan outputs fail twice for one cause: the lane's timing views are written with ``scan_en`` low, and the AND
with ``scan_en`` that now drives each lane's ``scan_out`` leaves that output with no arc in the view. The top's
crossing waiver for ``scan_out`` had been removed with the lane's, whose check found nothing for it, and was put
back with that reason. The DAC hold misses are at typ and fast, where the stage's estimate had read +0.03 ns at
fast and did not look at typ; the pad it took out moved the shift reference later. LVS, routing, antennas, IR drop
(0.14%), power (351.0 mW), equivalence, bench, coverage (98.72% and 97.28%), mutants (27 of 30, 16 of 20) and the
gate-level runs pass. DRC was not run.

Own checks on the same build:

==================  ======  ==========================================================================================
check               result  figure
==================  ======  ==========================================================================================
scan shift          pass    lane 2 of 2 chains, top 8 of 8 (20,092 flops)
four-state          pass    no control output unknown after reset at either level
hold report         pass    lane 306 buffers, 1.09%; top 2,596 buffers, 3.00%
clock slew          pass    not applicable: no SDC sets a clock-path transition limit
utilization         pass    lane 58.6%, aspect 1.199
clock tree          fail    core_clk skew over top and lanes 0.611 ns against 0.6; insertion to the lane flops 4.025 ns
flat timing         fail    setup -0.175 ns at slow in func on 16 endpoints; hold passes (+0.002 ns in shift at fast)
fit phase           fail    -25.7 and -24.6 dB after the fits at 0.5 and 0.7 of a sample
==================  ======  ==========================================================================================

Not run on this build: the top's DRC with the kit's decks, the ``--release`` runs, and a build from a clean
checkout of the final commit.

With the pending rows and the restored waiver, ``signoff run signoff/dpd_top.toml --only
crossings,slack,electrical,constrained,levels`` on the same build (commit 08e4f9a)::

    PASS  crossings    12 of 12 items passed
    OPEN  electrical   13 of 19 items passed
    OPEN  slack        39 of 42 items passed
    SIGNOFF PARTIAL dpd_top (not signed off): 1 passed; open: slack, electrical, constrained, levels; not run: ..., drc
