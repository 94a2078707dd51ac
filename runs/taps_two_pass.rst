Lane-tap stage in two passes
============================

The top's whole sign-off run on the build of commit 49643a5 missed DAC output setup by 0.017 ns on
``dac2_data[9]`` (``closure_layout.rst``). The lane-tap stage had estimated that port at +0.045 ns. This record
traces the difference, and gives the stage's changes and the runs on the build that they made.

Where the estimate went wrong
-----------------------------

Each probe was an OpenROAD session on ``build/dpd_top/final.odb`` of that build, reporting the DAC outputs of lanes
2 and 3 (scratch scripts, not kept):

=====  =========================  ===================================  ==================  ==========================
probe  corners in the session     parasitics                           SDC                 ``dac2_data[9]`` setup, slow
=====  =========================  ===================================  ==================  ==========================
a      slow and fast              the stage's (ECO database, extracted) flow                +0.045
b      slow and fast              sign-off's (final layout)             flow                -0.017
c      slow and fast              sign-off's                            func                -0.017
d      slow alone                 sign-off's                            func                -0.017
=====  =========================  ===================================  ==================  ==========================

Loading both corners in one session changed nothing on these ports (b, c and d agree with sign-off to the
picosecond, and a fast-only session in shift, probe e, gave sign-off's +0.012 ns on ``dac3_data[21]``, as b did).
The difference lay in the wires. The stage judges its choices on the ECO's extraction, then legalizes the changed
cells and reroutes their nets. With a site's padding on every changed cell, legalization had moved lane 2's
``dac_clk`` delay cell (``clock_pad_32813371``, same width as the ``sg13g2_buf_4`` that it replaced) by 13 um,
which made its output net 4.3 fF heavier and the lane's ``dac_clk`` pin 0.040 ns later, and it had moved the
port's buffer (``output1252``, ``sg13g2_buf_4`` to ``sg13g2_buf_16``) 11 um, which made the lane's output net 3.4 fF
heavier (0.015 ns at slow).

The hold estimates at fast had a second cause. The stage extracted twice in one session, with ``adjust_rc`` after
each extraction, and ``adjust_rc`` then scales by the ratio to the factor before it. Its fast SPEF held 0.786 of
the nominal capacitance where 0.88 was meant: a net of 14.23 fF nominal in sign-off's extraction read 15.94 fF in
the stage's slow SPEF (1.12, right) and 11.18 fF in its fast SPEF. Probe a read ``dac3_data[21]``'s shift hold at
fast as +0.034 ns, and sign-off +0.012 ns.

Changes
-------

``flow/dpd_top/lane_taps.tcl`` and the ``taps`` recipe in the Makefile (commits 864f0c8 and d122124):

* A cell that is no wider than before keeps its site. Only wider or new cells get a site's padding on each side.
* A second pass extracts the first pass's routed database and sets the DAC pads and port buffers again, with
  offsets of 0.015 ns on hold and 0.025 ns on setup. A port or pad changes only where its score is under 0.01 ns,
  and a pad takes no wider cell. The ``core_clk`` pads are chosen in the first pass only.
* Each pass extracts once and writes each corner's SPEF with ``*C_UNIT 1.12 PF`` or ``0.88 PF``, as sign-off
  scales its own.

The same two-extraction idiom stands in ``flow/eco.tcl``, ``flow/dpd_lane/closure.tcl``, ``flow/final.tcl`` and
``flow/views.tcl``. It was not changed there, because those scripts feed the lane's stages and the lane's views,
which every stage of the top reads, and the change would rebuild both levels. Its effect on this build: the ECO and
closure rounds judge fast-corner hold on 0.786 of the nominal capacitance, and the views' typical SPEFs, from which
the typical timing models are written, hold 0.893 of it (slow 1.12 and fast 0.88 are right, since each is the
first or follows a factor of 1.0).

The stage on the build of commit d122124
----------------------------------------

``build/dpd_top/taps.rpt``. The first pass, on the ECO's wires and the corrected fast extraction, chose the same
``dac_clk`` delay cells as before::

    u_lane0 DAC: pad sg13g2_dlygate4sd2_1, 25 port buffers changed, hold 0.025 ns, setup 0.028 ns
    u_lane1 DAC: pad sg13g2_dlygate4sd2_1, 23 port buffers changed, hold 0.025 ns, setup 0.026 ns
    u_lane2 DAC: pad sg13g2_dlygate4sd2_1, 25 port buffers changed, hold 0.024 ns, setup 0.021 ns
    u_lane3 DAC: pad sg13g2_dlygate4sd2_1, 25 port buffers changed, hold 0.009 ns, setup 0.021 ns

The second pass, on the first pass's routed and extracted wires, kept every pad and changed 13 port buffers::

    u_lane0 DAC: pad as built, 3 port buffers changed, hold 0.027 ns, setup 0.028 ns
    u_lane1 DAC: pad as built, 1 port buffers changed, hold 0.024 ns, setup 0.028 ns
    u_lane2 DAC: pad as built, 8 port buffers changed, hold 0.026 ns, setup 0.028 ns
    u_lane3 DAC: pad as built, 1 port buffers changed, hold 0.011 ns, setup 0.051 ns

``signoff run signoff/dpd_top.toml --only slack,electrical,clocks`` on that build::

    output_setup/func/slow_1p08V_125C   0.025681 ns (at least 0), u_lane0/dac_data[21] to dac0_data[21]
    output_hold/shift/fast_1p32V_m40C   0.011095 ns (at least 0), u_lane3/dac_data[21] to dac3_data[21]
    output_hold/shift/typ_1p20V_25C     0.019208 ns (at least 0), u_lane3/dac_data[21] to dac3_data[21]
    setup/func/slow_1p08V_125C          0.007955 ns (at least 0)
    PASS  electrical   19 of 19 items passed
    PASS  clocks       16 of 16 items passed

The second pass's estimate of the tightest port, +0.011 ns of hold at fast, is sign-off's figure. The only failure
was the pending row for the old DAC miss, under which nothing failed any more; it was taken out (commit 25ea20a).
An earlier build of the two-pass stage, before the extraction change (commit 864f0c8), had read +0.044 ns of DAC
setup and +0.011 ns of DAC hold in sign-off, with its estimates of hold at fast again up to 0.025 ns too good.

Own checks on the build of commit 25ea20a
-----------------------------------------

``make check-own``: four-state, scan shift (lane 2 of 2 chains, top 8 of 8), hold report (lane 1.15%, top 2.92% of
the standard-cell area), clock tree (lane 9 of 9, top 45 of 45 figures), clock slew and utilization (58.6%) pass.
The fit-phase test fails as before (-44.9 dB after the fits at the whole-sample phase, -25.7 and -24.6 dB at 0.5 and
0.7 of a sample). The flat check fails on setup at slow in func only, now on 7 endpoints with no DAC port among
them::

    func   slow       -0.207     -0.701        7      0.134      0.000        0
    shift  fast       18.565      0.000        0      0.018      0.000        0

The worst path (``build/own_checks/flat_timing/dpd_top/func_slow.log``) runs from the top's ``lrb_wdata[9]_reg``
into lane 3. Inside the lane it passes a hold delay cell and two ``sg13g2_buf_1`` fanout buffers::

    0.311    5.903 v wire8818/X (sg13g2_buf_16)
    0.917    6.820 v u_lane3/hold4679/X (sg13g2_dlygate4sd3_1)
    0.764    7.584 v u_lane3/fanout3862/X (sg13g2_buf_1)
    0.856    8.440 v u_lane3/fanout3861/X (sg13g2_buf_1)
    ...
    0.000   10.475 v u_lane3/skew[1]_reg/D (sg13g2_sdfrbpq_1)
    ...
   -0.207   slack (VIOLATED)

Read flat, the SDC's 5% derates apply to the lane's 4.57 ns from its pin to the register (0.22 ns late) and to
its 1.53 ns of capture clock below the lane's pin (0.08 ns early), about 0.3 ns in all. The lane's views are
written from ``constraints/dpd_lane.views.sdc``, which sets no derate, and the top's derates do not reach a check
arc of the model, so through the view the same path carries none of it. That is the gap between the flat check and
the top's sign-off on these paths. Two mends were not tried, since either rebuilds both levels: size the lane's
register-bus input fanout, which the lane's closure round leaves at ``sg13g2_buf_1``, or write the views with the
derates and take them off the model's own arcs at the top.

Sign-off runs
-------------

``signoff run signoff/dpd_lane.toml --record`` at commit 429a4b2 (the lane's build is that of 6cc9880, unchanged):
**SIGNOFF PASS dpd_lane, 29 passed**, with the same figures as before (setup +0.049 ns, hold +0.038 ns, 67.57 mW).

``signoff run signoff/dpd_top.toml --record`` at commit 25ea20a, on the build of d122124::

    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           drop/VDD 0.14167 % (at most 1.5), drop/VSS 0.13158 %
    PASS  mutants      all 27 of 30 caught, control 16 of 20 caught
    PASS  drc          ran 862 KLayout rules (with the kit's extra rules), 7,668 s
    figures: ... power_mw=352.42 period_ns=7.407 setup_slack_ns=0.007955 hold_slack_ns=0.011095 ...
    SIGNOFF PASS dpd_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Lock, design, size, structure, placement, antennas, grid, equivalence, crossings, parasitics, the bench, corners,
coverage (98.72% of lines, 97.28% of branches), power, routing (0 violations), macros, exceptions, constrained, SDC,
the gate-level runs, LVS, RTL and levels pass as well.

Release runs (``--release``), at commit 26ca7c8 on the same builds: **SIGNOFF PASS dpd_lane, 30 passed** and
**SIGNOFF PASS dpd_top, 31 passed**. The top's release run notes that it ran the kit's standard deck without its
extra rules ("the kit's extra rules were not run: this is a release of over 10,000 cells") and did not check
density; the whole run above ran the extra rules.
