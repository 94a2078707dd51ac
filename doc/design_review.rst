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
     - The evaluator writes both tables at one index back to back, and the transient is stated (about 11,300 cycles, with the two tables apart for at most two cycles per index).
     - top ``fit`` (every DAC sample during the update matches one of the old and new table combinations), lane ``collision``
   * - R10
     - The first fitted sample has no predecessor for tap m = 1, and a skew near 256 lets the writer overtake the reader.
     - minor
     - The fit starts at the second aligned pair, and SKEW is limited to 248.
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
     - Each lane is assigned to one port by XBAR_MAP, which changes only between frames. Beats of the other port are accepted, discarded and flagged.
     - top ``xbar``
   * - 2
     - The fit built the feedback ADC's fractional sampling delay into the carrier.
     - fixed
     - A parabola through the correlation peak and its neighbours gives the fractional delay in 1/16 sample, and y is interpolated linearly at that offset before the regressor.
     - top ``frac_delay``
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
