Design review
=============

The plan was reviewed before any design work, against the statement of work, by working concrete cases through it and recomputing its budgets. Each finding below has a failing case that was checked against the plan, and the plan was fixed as stated. A later change of the plan was reviewed the same way. Top testbench runs are ``tb/dpd_top_tb.sv`` with ``+test=NAME``, and lane runs are ``tb/dpd_lane_tb.sv`` with ``+test=NAME``.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With a route held for a whole frame, two 507-word 16APSK frames hold both ports for about 8,100 cycles while lanes 2 and 3 drain their FIFOs in 64 cycles, so each lane averages half the symbol rate.
     - serious
     - Every beat is routed by its own ``tdest``, encoders interleave their carriers, a lane takes one port from first beat to ``tlast``, and a dry lane sends zero symbols and keeps its timing.
     - top ``workload`` (four lanes in QPSK and 16APSK from both ports, ``dacN_valid`` never drops), top ``xbar``
   * - R2
     - With ``w + g*e``, one complex term with P = 1, lambda = 1 and y = z = j gives w = -0.5 and then -1, and with circular data the weights rotate and never converge.
     - serious
     - The update is ``w + conj(g)*e``.
     - ``model/test_fitter.py`` (256 circular complex samples from known weights, recursive fit within 1e-6 of batch least squares, and the wrong conjugate seen to diverge), ``tests/unit/fitter`` (RTL bit-exact with the model), top ``fit`` (weights against the amplifier model)
   * - R3
     - The capture start crosses into ``fb_clk`` in 2 or 3 cycles, so the window slips a sample between fits and the fit becomes a prediction filter (about -5 dB).
     - serious
     - A lag search over -4 to +4 by correlation of ``|y|^2`` with ``|z|^2`` before every fit, with the programmed delay as the coarse setting.
     - top ``fit`` (closed loop with an amplifier model and a known loop delay, ``fb_clk`` phase stepped over a period)
   * - R4
     - With a synchronizer per lane, a ``dac_clk`` edge near a pointer change resolves differently per lane, so a lane leaves a sample late in about one alignment in six. A pointer reset also made the Gray code jump many bits.
     - serious
     - Pointers never jump, each write side holds W0 at ``align_start``, one synchronizer at the top drives ``align_dac`` into every lane on one edge, and each read side starts at W0 + C - SKEW.
     - top ``align`` (``dac_clk`` phase stepped across the period, repeated alignments), lane ``align_phase`` and ``dac_phase``
   * - R5
     - Counted from word acceptance, the 16th QPSK symbol of a word leaves the unpacker 30 cycles later (51 to the DAC), and 117 to 149 cycles with a full input FIFO.
     - serious
     - Latency counts from the cycle in which the unpacker hands the symbol to the mapper, and the FIFO wait is given separately as flow control.
     - lane ``workload`` and ``modulations`` (``FIGURE lane_latency_cycles``)
   * - R6
     - ``fb_rst_n`` at sample 100 of a capture clears the done toggle and the reset status in separate synchronizers, so the fitter can take 100 new and 156 stale samples, and a stopped ``fb_clk`` leaves the fit waiting forever.
     - serious
     - Level request and acknowledge with a capture number, a reset only drops them, done only on a matching acknowledge, a new start only after the acknowledge falls, and a 1,024-cycle time-out reported in ``irq``.
     - top ``capture_resets`` (``fb_rst_n`` at several points of a capture, ``core_rst_n`` with a start in the first cycle after release, ``fb_clk`` stopped, restarts at offsets up to 300 cycles)
   * - R7
     - The kit's Liberty gives about 1 ns of hold on ``A_DIN`` at the slow corner against 0.4 ns of clock-to-output, while the plan covered only the fast corner. The fast SRAM view is at -55 C.
     - minor
     - One delay cell per driven macro input pin is budgeted (154 pins, about 2,510 um2 a lane), and macro figures at the fast corner are marked as estimates.
     - hold report by class, every level and corner
   * - R8
     - The middle of the north edge, where ``core_clk`` was to enter, fell on a macro.
     - minor
     - A gap of about 100 um on the die's center line between the P macros and ``u_pdcap`` holds the pin and the trunk.
     - floorplan check of pin sides, ``core_clk`` insertion to lane 3 at the slow corner
   * - R9
     - Tables are updated in place, so table 0 and table 1 disagree while an update runs.
     - minor
     - The evaluator writes both tables at one index back to back, and the transient is stated (about 1,050 cycles on the fitter's multipliers, with the two tables apart for at most two cycles per index).
     - top ``fit`` (every DAC sample during the update matches one of the old and new table combinations), lane ``collision``
   * - R10
     - The first fitted sample has no predecessor for tap m = 1, and a skew near 256 lets the writer overtake the reader.
     - minor
     - The fit starts at the second aligned pair. The slip window is [SKEW + 3, SKEW + 10] and SKEW is limited to 243, so every level in the window leaves a whole word between the read and the write.
     - assertion that the fitter never reads outside the capture (top ``fit``), lane ``skew_max``

Review of the revised plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - Case
     - Failing case
     - Status
     - Fix
     - Covered by
   * - 1
     - Frames from the two encoder ports interleaved on one lane could deadlock the crossbar, each port waiting on a lane that the other held.
     - fixed
     - Each lane is assigned to one port by XBAR_MAP, which changes only between frames and once the old port holds no beat for the lane. Beats of the other port are accepted, discarded and flagged.
     - top ``xbar``
   * - 2
     - The fit built the feedback ADC's fractional sampling delay into the carrier.
     - open
     - A parabola through the correlation peak and its neighbours gives the fractional delay in 1/16 sample, and y is interpolated linearly at that offset before the regressor. This is not enough: the estimate is biased and too coarse, and the two-tap interpolation is built into the memory taps, so at half a sample two fits leave the carrier at -25 dB (specification, Fitter, step 4).
     - top ``frac_delay`` (fails, listed in ``signoff/pending``)
   * - 3
     - A fit on an idle carrier muted it.
     - fixed
     - A capture that overlaps an underflow (``pd_valid`` low) or has too little energy is rejected, the old tables are kept, and the fit error is raised in ``irq``.
     - top ``idle_fit``, lane ``underflow``
   * - 4
     - Alignment did not align the two-cycle symbol phase of the lanes.
     - fixed
     - ``align_start`` sets the symbol phase in every lane in the same cycle.
     - top ``align``, lane ``align_phase``

Changes found during implementation
-----------------------------------

These changed the plan's figures or behaviour after the review. Each was worked through the same way, against the
statement of work and the measured runs named below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 30 20

   * - Ref
     - Case
     - Status
     - Change
     - Covered by
   * - C1
     - The lane synthesized to 26,828 cells at ``TAPS`` = 4 and 32,490 at 6, against 18,000 planned, and each step of two taps added about 5,800 cells.
     - changed
     - ``TAPS`` = 4, and the lane outline is set from the placed area at 56% with macros and halos and an aspect of 1.2: 1,109.76 by 1,330.56 um.
     - ``runs/lane_taps.rst``, ``runs/lane_routing.rst``, floorplan check
   * - C2
     - The macros block Metal1 to Metal4 and the lane routes no higher than Metal5, so the bands between the macros open only at their east ends, and nets placed across a macro could not be routed (2,823 overflow).
     - fixed
     - The bands are grouped fences holding only their own logic, and cells of nets that still cross a macro move to its open side before global routing.
     - ``runs/lane_routing.rst`` (0 overflow, 0 markers)
   * - C3
     - The fitter and evaluator synthesize to about 110,000 cells against the whole top's planned 16,000, so the top band of about 335 um cannot hold them.
     - open
     - The band height follows the synthesized area (about 680 um, a die of about 4,500 by 2,000 um with the new lane width). The fitter was then reduced from 105,531 to about 57,000 cells on the same fixed-point model, with Booth-coded multipliers, sparse prefix adders and narrower internal paths, which is still far above the plan. Narrower multiplier operands would need a new fixed-point model.
     - ``runs/top_first_placement.rst``, ``runs/fitter_timing.rst``, ``runs/fitter_area.rst``, size check
   * - C4
     - The AHB slave leaves its reset two ``hclk`` edges after ``hresetn`` rises, so a transfer started in the first cycle after the bus reset was lost.
     - fixed
     - ``ahb_hreadyout`` is held low for those two cycles, and ``hresetn`` is timed as an AHB input.
     - top ``resets``
   * - C5
     - The product pass over whole rows reads P for the second multiplier through port B, which is also the write port of the update pass. One port cannot read and write in the same cycle, so a write-back during a product read would be lost.
     - fixed
     - Port B reads only in the product pass, which has no writes. The P update loop is five cycles from read to write-back, within the eight allowed.
     - assertions on port B and on the loop, ``tests/unit/fitter`` (nine runs), top ``fit``, ``runs/fitter_area.rst``
   * - C6
     - In ``shift`` every clock port carries ``scan_clk``, and the plan's local ``hclk`` and ``fb_clk`` trees put those registers at 0.51 ns and about 1.4 ns at slow against a mean of 3.56 ns, 112 of the 265 port registers more than 1.2 ns from the mean (3.05 ns in all, on the routed top of ``runs/top_routed.rst``). The same plan let ``dac_clk`` reach the lanes 0.6 ns before ``core_clk``, which costs the lanes' shift paths between their two domains that much hold at the top (-0.770 ns read flat).
     - changed
     - Every tree is built to a planned insertion at its registers (specification, Insertion plan). ``hclk``, ``fb_clk`` and the ``align_sync`` branch of ``dac_clk`` are padded to 0.5 ns before the mean of the top's ``core_clk`` registers, and the ``fb_data`` inputs get delay cells for hold. ``dac_clk`` at the lane pins stays where the DAC budget puts it, so the flat shift hold inside the lanes stays open.
     - ``runs/top_closure.rst``, sign-off ``clocks`` (port skew in shift), ``make check-flat-timing``
   * - C7
     - The DAC pins are timed twice, within 3.0 ns of ``dac_clk`` at the pin in ``func`` and after the mean ``scan_clk`` arrival in ``shift``, a window of about 0.6 ns at slow. With ``dac_clk`` as early as the trunk allows, the pins missed hold in ``shift`` by up to 0.492 ns, and the lanes' own delay cells (0.81 ns on ``dac_valid``) made their paths differ by 0.6 ns, more than the window (routed top of commit 0d20667). ``align_sync`` sat 1.1 ns from the lanes' ``dac_clk`` registers.
     - changed
     - The four lane taps are delayed together until the worst DAC setup slack at slow is 0.25 ns, and hold repair pads the shorter pins. The ECO shortens delay cells that sit on a setup miss while hold keeps its margin. ``align_sync`` follows the lanes' ``dac_clk`` registers at 0.2 ns (specification, Insertion plan).
     - sign-off ``slack`` on ``dac*`` in both modes, ``make check-clock-tree``, ``runs/top_closure.rst``
   * - C8
     - The tree stage brings every ``core_clk`` group to the latest group's mean. A rebuild of the top with one more register in the fitter gave the datapath gate's copy in column 3 730 registers at 3.78 ns at slow, so the whole domain went 0.5 ns later. The shift-mode reference of the DAC pins moved with it while their func setup still counts from the ``dac_clk`` pin, and the DAC window fell from about 0.6 to 0.1 ns: DAC hold in shift -0.294 ns after routing, which hold repair could not fit.
     - open
     - Not fixed. The rebuild was withdrawn, and the release build of commit f388377 has the same tree as the top of commit 810b976 (domain at about 3.2 ns). The tree stage should cap the domain at its planned insertion and split large gated branches before balancing, and the DAC pin window should be set from both its func setup and its shift hold.
     - ``runs/top_round4.rst``
   * - C9
     - The routed H-tree brings the lanes' ``core_clk`` pins in 0.14 ns apart, and ``core_clk``'s skew over top and lanes reads 0.634 ns at slow on the release build. Taking out the latest lane's tap pad meets it (0.569 ns), but the flat check's shift-mode budgets count from one register pin nearest the mean over all corners, which then moved 0.06 ns later at fast, and the DAC valid outputs missed hold in shift at fast by 0.024 ns. Sign-off at the top has these outputs at +0.040 ns, its least hold margin.
     - closed
     - The lane-tap stage joined make's chain in commit f5985ca, and it makes the DAC valid outputs' port buffers ``sg13g2_dlygate4sd1_1``. On the hand-off build the skew is 0.569 ns, sign-off's least hold margin is +0.073 ns (``dac3_data[23]`` in shift at fast), and read flat the same output keeps +0.009 ns, which is thin: the DAC data outputs got no delay cells.
     - ``runs/top_lane_taps.rst``, ``make check-clock-tree``, ``make check-flat-timing``

Review of the revised clock plan
--------------------------------

The insertion plan was read against the statement of work alone, with the specification, apart from its writing. The cases below are the findings of that reading as first stated, with the plan's answer.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Ref
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - The lane's DAC outputs get 4.3 ns against its own ``dac_clk`` pin, which assumed 1.3 ns of trunk and route. The trunk to the lane pin takes 1.29 ns and the route about 0.3 ns, so a lane could pass its own sign-off with a path up to 0.3 ns longer than the top allows.
     - serious
     - The budget should follow the top's taps. Since C7 the top delays them to about 1.7 ns, which with the route to the die pin leaves a lane about 4.85 ns against its pin. The lane's paths (1.72 to 1.93 ns at slow in its model) fit within the 2.34 ns that this leaves, and the top's sign-off times the DAC pins through the lane's model. The lane's constraints keep 4.3 ns until a lane run from its floorplan, so this stays open.
     - top sign-off, ``setup/func`` and ``output_hold/shift`` on ``dac*`` (``runs/top_signoff.rst``)
   * - K2
     - The feedback inputs' 0.5 ns minimum delay does not scale with the corner, so their hold binds at slow, where about 2.8 ns of delay is needed, not at fast. Sized at fast, four cells an input would leave them 0.6 ns short at slow, and the hold plan counted one cell an input.
     - moderate
     - The port budget gives the slow figure, four to five delay cells an input (about 125 cells, 2,040 um2). The flow's hold repair works on slow and fast together.
     - hold report (``make check-hold-report``), sign-off ``slack`` (hold on ``fb_data``)
   * - K3
     - The plan said synchronizers are timed against each other in ``shift``, yet the hold plan budgets no crossing hold buffers. Inside a lane, ``dac_clk`` registers run about 1.2 ns before the ``core_clk`` flops at slow.
     - moderate
     - The flow repairs these paths in ``shift`` as any other, and the hold report counts them as crossing (12 buffers in the lane, 256 at the top on the routed top, 239 of them on the ``hclk`` side of the bridge, which the later ``hclk`` tree removes). The sentence on synchronizers now speaks of the lanes' shift paths at the top only.
     - hold report, ``make check-flat-timing``
   * - K4
     - With the plan's lane latency of 2.0 ns the lane flops sit at 3.9 ns, not 3.5 ns, and with the 2.7 ns that the plan allows a lane, the latest top ``core_clk`` register reaches 4.93 ns, which no 1.2 ns window around the mean can hold together with DAC registers at 2.4 ns.
     - moderate
     - The plan's figures are now the measured ones (lane flops 3.15 to 3.81 ns at slow on the routed top). The lanes' registers are timed through their models at the top, so they do not join the shift group. A lane whose internal latency grew towards 2.7 ns would move the whole ``core_clk`` group with it, and the padded roots follow the measured mean in every run.
     - ``flow/dpd_top/clock_tree.tcl`` (balance report), sign-off ``clocks``
   * - K5
     - The DAC insertion limit binds the latest register, not the mean, and the trunk length in the plan (1,605 um across) assumed 1,050 um lanes.
     - moderate
     - The DAC row now gives the measured trunk to the lane pin and the lane's path to the pin. The trunk is built from the placed floorplan in every run, and its lane taps are then set by the DAC pin window (C7).
     - top sign-off, ``setup/func`` on ``dac*``
   * - K6
     - The encoder inputs' hold margin of 0.2 ns falls to about 0.005 ns once the 5% derate is taken on 3.9 ns of insertion, and no delay cell is budgeted for them.
     - minor
     - None in the plan. The flow's hold repair sees the derate, and any encoder input it pads is counted in the hold report.
     - hold report, sign-off ``slack``
   * - K7
     - The test ports in ``shift`` have no stated minimum delay or reference.
     - minor
     - The shift constraints give every test port 0 ns minimum against the mean ``scan_clk`` arrival, as the encoder ports are given theirs.
     - ``constraints/dpd_top.shift.sdc``, sign-off ``slack`` in ``shift``
