Erubescite-DPD specification
============================

Erubescite-DPD is the four-lane downlink modulator with digital predistortion of the modulator ASIC. It takes LDPC-coded frames from two 32-bit AXI4-Stream encoder ports, maps and shapes them into four Ka-band carriers at 67.5 Msym/s, predistorts each carrier for its tube amplifier and hands it to the DAC interface. A shared fitter captures the feedback of one carrier at a time, fits a memory polynomial by recursive least squares and writes the result into that lane's gain tables. It is built in IHP SG13G2 at 135 MHz (7.407 ns) and placed as about 88,000 cells and 16 SRAM macros.

Figures in this plan are planned values unless a run is named. What is seen at every port and register is given in the interface specification.

Levels and names
----------------

We harden one lane and place it four times under the top. The lane has one parameter, ``TAPS`` (shaper taps per phase, planned 6, accepted 4 to 8), which the top never overrides. The first synthesis gave 26,800 cells at ``TAPS`` = 4, 32,500 at 6 and 38,400 at 8, so each step of two taps moves the lane by about 5,800 cells rather than the planned 2,000. We set ``TAPS`` = 4, which comes nearest the planned 18,000 cells a lane and 400,000 um2 of standard cells. The plan's figures were low for this function, since four taps per phase is already the smallest accepted lane and the fitter was halved once (``runs/fitter_area.rst``). At RTL freeze the estimates were therefore corrected to 36,000 cells a lane and 60,000 of the top's own, and the size limits are twice these. The routed figures count logic cells without fill, taps and antenna diodes, as sign-off does (lane of ``runs/lane_rebuild.rst``, top of ``runs/top_routed.rst``).

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Cells (plan)
     - Cells (estimate at RTL freeze)
     - Cells (routed)
     - Macros
   * - top
     - ``dpd_top``
     - one
     - 16,000 of its own
     - 60,000 of its own
     - 60,685 of its own
     - ``u_fbcap``, ``u_pdcap``, ``u_pmat_re``, ``u_pmat_im``
   * - lane
     - ``dpd_lane``
     - ``u_lane0`` to ``u_lane3``
     - 18,000 each
     - 36,000 each
     - 27,586 each
     - ``u_tbl0``, ``u_tbl1``, ``u_sfifo``

The lane contains ``lane_ingress``, ``lane_unpacker``, ``lane_mapper``, ``lane_shaper``, ``lane_predistorter``, ``lane_registers``, ``lane_skew_write``, ``lane_skew_read`` and ``lane_dac_stage``. The top's own units are ``enc_ingress`` (two, one per encoder port), ``xbar`` with its ``xbar_slice`` per lane, ``lane_bus``, ``capture`` (``capture_core_side``, ``capture_fb_side``), ``align_sync``, ``fitter``, ``evaluator`` and ``ahb_regs``. Every SRAM, clock gate and synchronizer is instantiated through the wrappers in ``rtl/common`` (``sram_2p_256x32``, ``sram_1p_256x32``, ``clock_gate``, ``sync_2ff``, ``reset_sync``), and nothing else instantiates a kit cell.

Each level has its own sign-off configuration (``signoff/dpd_top.toml``, ``signoff/dpd_lane.toml``) that includes its limits file. The modes are ``func`` and ``shift``. Every corner of the kit (slow_1p08V_125C, typ_1p20V_25C, fast_1p32V_m40C) is checked in both modes.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Domain
   * - ``core_clk``
     - ``core_clk``
     - 7.407 ns
     - ingress, crossbar, lane bus, fitter, evaluator, capture read side, every lane datapath, skew FIFO write side
   * - ``dac_clk``
     - ``dac_clk``
     - 7.407 ns
     - ``align_sync``, skew FIFO read side and DAC output register of each lane
   * - ``fb_clk``
     - ``fb_clk``
     - 7.407 ns
     - feedback input stage, capture write side
   * - ``hclk``
     - ``hclk``
     - 20 ns
     - AHB-Lite slave and its half of the register bridge
   * - ``scan_clk``
     - every clock port
     - 40 ns
     - shift mode only

The four functional clocks are asynchronous to each other. ``dac_clk`` is the synthesizer clock returned by the DAC interface, so it has the frequency of ``core_clk`` and an unknown phase. A small frequency error shows as a slow drift of the skew FIFO level, which the lane reports as a slip. In ``shift`` the tester drives one 25 MHz clock onto every clock port, so the shift SDC creates ``scan_clk`` on ``core_clk``, ``dac_clk``, ``fb_clk`` and ``hclk`` (on the lane, on ``core_clk`` and ``dac_clk``). There is no clock mux, and the trees are the same in both modes.

Clock gates (``clock_gate`` around ``sg13g2_slgcp_1``, test enable on ``scan_en``) sit on the configuration and coefficient registers and on the fitter's datapath while it is idle. Every clock gate is also open while the reset of its registers is asserted, so that those registers see clock edges during reset. Their reset is asynchronous and needs no edge in the circuit, but a simulator applies it only on its falling edge: a reset that is already low when simulation starts, which a reset synchronizer that starts at 0 gives, would otherwise leave them at their start value.

Resets
------

Each domain has its own active-low reset port. The reset is asserted asynchronously and released through ``reset_sync`` (two flops) in its own domain. Each lane synchronizes ``core_rst_n`` and ``dac_rst_n`` itself, so no synchronized reset crosses the level boundary.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - What it does alone
   * - ``core_rst_n``
     - ``core_clk``
     - Clears the ingress buffers, the crossbar, the lane bus, every register of the top and the lanes, the fitter, the evaluator and the capture core side. The encoder ports and the lane inputs stop accepting beats. A fit or a table update in progress is abandoned. Each lane's write pointer restarts, and its read side sees the core reset through a synchronized status bit and drops to unaligned. ``align_sync`` cancels a count in progress. The capture feedback side sees the request fall and returns to idle. The bridge sees the core domain in reset and answers with ERROR.
   * - ``dac_rst_n``
     - ``dac_clk``
     - Clears ``align_sync`` and each lane's read side and DAC output register, so the DAC ports show zero with ``dac_valid`` low until an ALIGN written after the release. The write side keeps writing and the carriers keep consuming symbols. STATUS of each lane shows the lane unaligned.
   * - ``fb_rst_n``
     - ``fb_clk``
     - Clears the feedback input stage and the capture write side. A capture in progress ends with error 1, because the core side sees the feedback side in reset through a synchronized status bit. The fit that asked for it keeps the old tables.
   * - ``hresetn``
     - ``hclk``
     - Clears the AHB-Lite slave and its half of the bridge. A request in flight is dropped. The core side completes what it had started, sees the request fall and returns to idle. Core registers keep their values. ``irq`` is low until its synchronizer refills.

SRAM contents are never cleared by a reset. The gain tables, the skew FIFO, the capture buffers and the P matrix keep whatever they held.

Every reset must be held for at least 16 ``core_clk`` periods (119 ns). The length is set by the slowest observer. A reset clears its own flops at once because assertion is asynchronous, but every other domain learns of it through a two-stage synchronizer, which can take three periods of its own clock to take a level. The slowest clock that watches a reset is ``hclk`` (three periods are 60 ns), so 119 ns leaves a factor of two. It is also more than four ``hclk`` periods and more than four periods of every 135 MHz clock, so every request and acknowledge that a reset drops is seen low on the other side before the reset ends. The clock of every domain that watches a reset must run while the reset is held.

Lane pipeline
-------------

A lane emits one 12-bit I/Q sample per ``core_clk`` cycle, which is two samples per symbol at 67.5 Msym/s. The stages below are counted in ``core_clk`` cycles.

.. list-table::
   :header-rows: 1

   * - Stage
     - Function
     - Cycles (plan)
   * - ingress
     - four-word input FIFO, unpacker
     - outside the count
   * - mapper
     - 16-entry constellation register file, 12-bit I and Q
     - 1
   * - shaper
     - polyphase root-raised-cosine, two phases of ``TAPS`` taps, 2 x ``TAPS`` multipliers of 12 by 16 bits per rail
     - 5
   * - predistorter
     - index, two table reads, two complex multiplies, sum, round
     - 8
   * - skew FIFO and DAC stage
     - write every ``core_clk`` cycle, Gray pointers across, aligned read on ``dac_clk``, output register
     - 7 plus the skew
   * - total
     -
     - 21 plus the skew, against 28 allowed

Latency is counted from the ``core_clk`` cycle in which the unpacker hands a symbol to the mapper to the first ``dac_clk`` cycle in which ``dac_data`` shows a sample that the symbol changes, less the programmed skew, in ``core_clk`` cycles. The limit is 28 cycles (Erubescite-DPD: Statement of Work, Requirements). Waiting in the input FIFO is flow control and is not counted. A word waits there at most 4 x 16 x 2 = 128 cycles in QPSK, 80 cycles in 8PSK and 64 cycles in 16APSK.

Ingress and unpacker
~~~~~~~~~~~~~~~~~~~~

``in_ready`` is high when the lane is enabled (CTRL bit 2), the four-word FIFO is not full and the lane is out of reset. ``in_last`` is not used inside the lane, because framing is the crossbar's job. The unpacker takes ``b`` bits per symbol (2 for QPSK, 3 for 8PSK, 4 for 16APSK), least significant first, so symbol ``j`` of a word is ``word[b*j +: b]``. A word carries 16, 10 or 8 symbols, and bits 31:30 are unused in 8PSK.

A symbol phase bit toggles every ``core_clk`` cycle. A symbol is handed to the mapper in every cycle of phase 0. ``align_start`` forces the phase so that the cycle after ``align_start`` has phase 0, in every lane at once. This removes the half-symbol offset between lanes whose resets were released a cycle apart. If no symbol is available in a phase-0 cycle (FIFO empty or lane disabled), the mapper gets a zero symbol (I = Q = 0, not the table entry) and both samples of that symbol are marked as underflow. STATUS bit 0 is set only while the lane is enabled.

Mapper and shaper
~~~~~~~~~~~~~~~~~

The mapper reads CONST[symbol] in one cycle. The shaper is polyphase at two samples per symbol. With the symbol history ``s[k]``, ``s[k-1]`` and so on (``s[k]`` the newest) and the sample phase ``p`` (0 in the cycle in which the symbol arrives, 1 in the next), each rail computes::

    acc = sum over t = 0 .. TAPS-1 of COEF[2t + p] * s[k - t]
    out = saturate12((acc + 2^14) >>> 15)

Predistorter
~~~~~~~~~~~~

The table index of a sample is ``min(255, (I^2 + Q^2) >> INDEX_SHIFT)``. Table 0 is read at the index of ``x[n]`` and table 1 at the index of ``x[n-1]``. With gains ``G = gr + j*gi`` in Q2.14::

    sum = x[n] * G0 + x[n-1] * G1
    out = saturate12((sum + 2^13) >>> 14)

With predistortion disabled (CTRL bit 3 low) the output is ``x[n]`` with the same latency. Both tables are read every cycle on port B, and the lane register bus writes them on port A. The two-port macro has no collision handling, so the predistorter compares each read address with the pending write of the same table and takes the write data when they match. The output is the predistorter tap (``pd_data``, ``pd_valid``). ``pd_valid`` is low for both samples of an underflow symbol and while the lane is in reset.

Skew FIFO and DAC stage
~~~~~~~~~~~~~~~~~~~~~~~

The FIFO word is ``{7'b0, valid, I[11:0], Q[11:0]}``. The write pointer advances by one every ``core_clk`` cycle and never jumps, so its Gray code never changes by more than one bit. When the input runs dry the lane writes zero samples, so the FIFO depth and the carrier's timing are kept. The read side runs on ``dac_clk`` and starts only at alignment. ``dac_valid`` is high from the first read sample on, and ``dac_data`` is the read sample through an output register. Before alignment both are zero.

The read side computes the level, the number of samples written and not yet read, from the synchronized Gray write pointer with the two synchronizer stages added back. It latches SKEW at alignment, and from a few cycles after each alignment a level outside ``[SKEW + 3, SKEW + 10]`` sets the slip flag, which is sticky in STATUS. The level itself is copied to STATUS every 16 ``dac_clk`` cycles.

The macro has no conflict handling, so no level inside the window may let the read meet the write of the same word. At a level of 1 the read takes the word written at the last ``core_clk`` edge, and at 256 the write goes to the word being read. The level is exact to within one sample of the synchronizer, so the window must lie inside [3, 253], which leaves a whole word between the ports at both ends. The read starts two samples early (step 3 below), so the level settles at about SKEW + 4 to SKEW + 6 with ``align_sync``'s spacing, and SKEW is limited to 243 so that the top of the window is 253.

Carrier alignment
-----------------

The lanes must leave on one shared ``dac_clk`` edge with offsets equal to their programmed skews. A synchronizer in each lane would not do this, because a ``dac_clk`` edge near a pointer change resolves differently in each lane, and a lane would then be a sample late. We use one synchronizer at the top.

1. A write of 1 to ALIGN issues ``align_start`` to every lane in one ``core_clk`` cycle and flips an align toggle in the same cycle. Each lane's write side records the address written in that cycle as W0 and holds it until the next ``align_start``. The symbol phase of every lane is set in the same cycle.
2. ``align_sync`` synchronizes the toggle into ``dac_clk`` (``sync_2ff``), detects the change, counts C = 8 ``dac_clk`` cycles and pulses ``align_dac`` to every lane in one ``dac_clk`` cycle.
3. Each lane's read pointer is loaded with ``W0 + 6 - SKEW`` and then advances every ``dac_clk`` cycle. W0 has been stable for at least C cycles when it is read.

A second ALIGN within 16 core cycles of the first is ignored. ``align_dac`` is issued only for an ALIGN written after the last release of both ``core_rst_n`` and ``dac_rst_n``. A count in progress is cancelled when ``align_sync`` sees the core domain in reset. The write pointer has to have run for at least 256 cycles after ``core_rst_n`` before an ALIGN, or the first samples may come from FIFO entries that were never written.

Crossbar
--------

Each encoder interleaves the beats of its carriers by ``tdest``, as AXI4-Stream allows, in proportion to their bit rates. A route held for a whole frame would tie a port to one lane for 507 words at one word per 16 cycles in 16APSK, and the other lanes would starve.

* Each lane is assigned to one port by XBAR_MAP. A beat is routed by its own ``tdest``.
* A beat whose lane is assigned to the other port is accepted, discarded and flagged in XBAR_STATUS. This keeps a port from waiting on a lane that it does not own, so interleaved frames from both ports cannot deadlock.
* A map change for a lane takes effect once no frame is open on the lane and the old port holds no beat for it, in its skid buffer or accepted in that cycle. Until then the old port owns the lane, so every beat that it accepted for the lane is delivered in order. The ingress reports the lanes of the beats that it holds or accepts to the crossbar for this.
* A port stalls only on its own lanes, head of line. A beat for a disabled lane waits at the head of its port.
* One ``xbar_slice`` (a full register slice with registered ready) per lane carries the stream to the band above that lane.

One encoder port carries a 32-bit word per cycle, 4.32 Gbit/s. Four carriers in 16APSK need 4 x 270 Mbit/s = 1.08 Gbit/s, one word per four cycles, so either port can feed all four lanes.

Lane register bus
-----------------

The lane register bus reaches the gain tables and the configuration registers of each lane. ``lane_bus`` places one register stage out to each lane and one back, so the top sees read data 5 cycles after it issues a request (1 out, 3 in the lane, 1 back). The evaluator has priority. A bridge access waits in any cycle in which the evaluator requests. Every read is answered on the fixed round trip. ``align_start`` is sent through the same outbound stage, so it reaches all four lanes in one cycle.

Capture
-------

``capture`` records 256 feedback samples in ``u_fbcap`` (written on ``fb_clk``) and the 256 matching predistorter outputs of the selected lane in ``u_pdcap`` (``core_clk``). The request and acknowledge are levels that carry a one-bit capture number. A reset only drops a level, never raises one.

* The core side starts a new capture only when the acknowledge is low. It flips the number two cycles before it raises the request, then writes the selected lane's tap into ``u_pdcap`` for 256 cycles.
* The feedback side waits ``cap_delay`` samples (FIT_CTRL bits 15:8, a coarse setting) after it sees the request and then writes 256 consecutive ``fb_clk`` samples. A sample with ``fb_valid`` low is written as zero. It raises the acknowledge with the request's number at the edge at which the macro takes the write of address 255, so a reset that drops that write drops the acknowledge too, and it drops the acknowledge when the request falls.
* The core side accepts only an acknowledge whose number matches its request. It ends the capture with error 1 after 1,024 cycles, or as soon as it sees the feedback side in reset. If any recorded tap sample had ``pd_valid`` low, it ends with error 2.

Fitter
------

The fitter works on the indirect learning architecture. For each captured sample it forms the regressor of ten terms ``phi_(k,m) = y[n-m] * q[n-m]^k`` with orders ``k = 0`` to 4, memory taps ``m = 0`` and 1 and ``q = 2|y|^2``, from the feedback ``y``. It fits the weights ``w`` that map the regressor onto the captured predistorter output ``z``. The fixed-point formats are defined in the fitter reference model (``model/fitter.py``). Weights are 32-bit Q12.20, index ``2k + m``.

A fit runs these steps, and a failed check keeps the old tables and reports the error in FIT_STATUS and ``irq``:

1. Capture (errors 1 and 2 above).
2. Lag search. The fitter correlates ``|y|^2`` with ``|z|^2`` over lags -4 to +4 (positive when the feedback is late) and takes the first largest value. The synchronizer of the capture request and the loop through the DAC and the amplifier move the window by a sample from one capture to the next, and a window one sample off turns the fit into a prediction filter.
3. Energy check, in the same scan of the window. The fitter sums ``|y|^2 / 2`` and ``|z|^2 / 2`` (each halved with truncation, in LSB squared) over the 248 window positions c = 4 to 251 and shifts each sum right by 7, which gives 248/256 of the mean power. Both results must reach ENERGY_MIN, or the fit ends with error 3. A constant-envelope carrier of mean power 180,000 therefore passes ENERGY_MIN = 174,375 and fails 174,376.
4. Fine delay. For a best lag in -3 to +3 the fitter searches the feedback's delay to 1/256 sample within one sample of the lag, and takes the predistorter output interpolated to that delay as the target (see Fine delay below). At the lags -4 and +4 the delay is the lag itself.
5. Recursive least squares over 248 aligned pairs, starting at the second usable one because tap ``m = 1`` needs the sample before it. The regressor is formed from ``y[n + W]`` and the target ``z[n]`` in the update below is the interpolated ``z``. The pairs start at n = 4, or at n = 5 when W is -4. P starts at 64 times the identity and w at zero.
6. Overflow check. If any value of the pass saturated in its format (see Overflow below), the fit ends with error 4.
7. Evaluation into the lane's tables when FIT_CTRL bit 16 is set.

Per sample the update is::

    pi = P * phi
    d  = lambda + phi^H * pi            (real, positive)
    g  = pi / d
    e  = z[n] - w^T * phi
    w  = w + conj(g) * e
    P  = (P - g * pi^H) / lambda

The conjugate in the weight update matters. With ``w + g*e`` the weights rotate by twice the sample phase at each step and never converge, which real-valued test data does not show. ``lambda = 1 - 2^-s`` with ``s`` from FIT_CTRL (7 to 12), and the division by ``lambda`` is the shift and add ``t + (t >> s) + (t >> 2s)``.

Fine delay
~~~~~~~~~~

The feedback ADC samples the amplifier output between DAC samples at a phase that no clock relation fixes, so the feedback is late by a whole lag and a fraction. A fit with the wrong fraction builds the error into its memory taps. The fitter therefore estimates the delay ``d`` in 1/256 sample (29 ps) and fits ``y[n + W]`` against ``z`` interpolated at ``n + f/256``, with ``W = ceil(d / 256)`` and ``f = 256 W - d`` (0 to 255). The reference is ``FixedFitter`` in the fitter reference model, to which the fitter is exact, and the model study of the method is in ``runs/fine_delay_study.rst``.

* Window sums. With the best lag L, the fitter forms over the window n = L + 5 to L + 250 (246 positions) the cross sums ``C(k) = sum y[n] conj(z[n - L + 4 - k])`` and the auto sums ``S(a, b) = sum conj(z[n - L + 4 - a]) z[n - L + 4 - b]`` for k, a and b from 0 to 9, exactly. Only the row ``S(0, b)`` is summed, and ``S(a, b) = S(a - 1, b - 1) + conj(z[9 - a]) z[9 - b] - conj(z[255 - a]) z[255 - b]`` gives the rest.
* Normalization. The cross sums are shifted left until their largest part reaches 2^30 (the shift is 30 less the leading one of the OR of the parts' one's complement magnitudes). The auto sums are shifted left by 28 less the leading one of the energy sum of ``z`` of step 3, at least 0, and saturated to 32 bits. They are kept in the P macros, which are free until P is initialized, the auto sums at the addresses of P and ``C(k)`` at address 64 + k.
* Objective. For a point d, the taps ``t_j`` of the fraction f (below) form ``tau0[W - L + 7 - j] = t_j`` and ``tau1[W - L + 8 - j] = t_j`` over the ten lags. With ``p_i = tau_i . C`` and ``r_ij = tau_i^T S tau_j``, the energy of y that ``a z(n - d) + b z(n - d - 1)`` explains is ``(r11 |p0|^2 + r00 |p1|^2 - 2 Re(conj(p0) r01 p1)) / (r00 r11 - |r01|^2)``. The second regressor takes up the amplifier's memory, which pulls the plain correlation peak late by up to 13/256.
* Search. The start is ``256 L + 16 frac``, with the 1/16 fraction of the parabola through the ``|y|^2 |z|^2`` correlation at the best lag. Three rounds with steps of 64, 16 and 4 each evaluate the objective J at ``d - step``, ``d`` and ``d + step``. With ``num = J+ - J-`` and ``bend = 2 Jc - J- - J+``, d moves by ``floor((step |num| + bend) / (2 bend))``, at most the step, in the sign of num when bend is positive, and by a whole step toward the larger end otherwise. Every point and every result is held to ``256 (L - 1) + 1`` to ``256 (L + 1)``.
* Taps. The eight taps for the positions n - 3 to n + 4 follow a Hann-windowed sinc of half-width 5 through a cubic Farrow structure. The constants are Q2.13, row k for f^k (taps n - 3 to n + 4)::

      f^0:      0      0      0   8192      0      0      0      0
      f^1:  -1042   3020  -8002    533   7251  -2769    998   -164
      f^2:   1906  -4939  13053 -18303  10739  -2680   1149   -734
      f^3:   -864   1904  -5026   9572  -9827   5490  -2170    904

  Starting from ``g = c3 * 256``, each of k = 2, 1, 0 forms ``g = round(g * 16 f / 2^12) + c_k * 256``, and the tap is ``g`` rounded at bit 7 to Q2.14. The f^0 row is the unit pulse, so the taps at f = 0 pass ``z`` unchanged. The largest tap error against the windowed sinc is 5.0e-3.
* Interpolation. The target is ``sum t_j z[n + j - 3]`` rounded at bit 14 and limited to 12 bits. Reads past index 255 take index 255, where the taps are zero.

FIT_STATUS bits 25:16 report ``d - 256 L`` as a signed fraction in 1/256 sample (-255 to +256).

P is Hermitian, so only its upper triangle of 55 complex words is stored, row by row, with entry (i, j), i <= j, at address ``9i - i(i-1)/2 + j``. The real parts are in ``u_pmat_re`` and the imaginary parts in ``u_pmat_im`` at the same address. The update pass reads one entry per cycle on port A and writes one on port B. Address sequencing never reads and writes one address in the same cycle, and an assertion checks it.

Datapath
~~~~~~~~

The fitter has two complex multipliers (``u_cmul_first`` and ``u_cmul_second``), each followed by its own pair of 48-bit accumulate adders for the real and imaginary parts. Every product carries a tag with its kind and its target, so the passes of a sample follow each other through one pipeline.

* Accumulation runs. Each multiplier owns half of the ten accumulators, the first the even ones and the second the odd ones. Every accumulation is one run of consecutive products into one accumulator, which starts from zero and keeps its sum in the adder's loop. No accumulator is read back into an adder or cleared. The denominator and error sums run through the same adders under indexes 10 and 11, which no accumulator decodes. Assertions check that no run is split and that no accumulator is hit by the multiplier that does not own it. The Horner steps of the table update also use the adders, each as a run of one product into ``acc[0]`` or ``acc[1]`` (see Evaluator).
* Product pass. ``pi = P * phi`` is formed over whole rows of P, ten entries each. The first multiplier takes rows 0, 2, 4, 6 and 8 through port A of both P macros, and the second takes rows 1, 3, 5, 7 and 9 through port B, which has no write in this pass (asserted). An entry below the diagonal is read from its mirror above it and conjugated in the multiplier. Matrix row i accumulates into ``acc[i]``, and the pass takes 50 read cycles.
* Shared reads. One read of the regressor feeds both multipliers in the product and error passes. One read of the weights serves the error sum and the weight update, each in a state of its own, and an assertion checks that only one of them uses it in a cycle. The table update takes its weights straight from the weight registers, which no longer change then.
* pi operand. The error, gain and update passes take an entry of pi through one multiplexer over the ten accumulators, which is saturated into a register ahead of the operand multiplexer. Its select is therefore decoded two cycles before the product is issued. Every pass that uses pi is entered after a fixed count, and the reciprocal answers 25 cycles after its start (asserted), so the sequencer's counters are enough for the decode.
* Gain denominator. lambda is held in a register that follows the shift a cycle after it is latched, and d, clamped at zero, plus lambda goes through a 48-bit prefix adder into the reciprocal. Table words are judged for saturation before their rounding, which leaves only a short increment in series, and the interpolator's taps round in a prefix adder.
* Gains. The gains form a shift register that is read only at ``g[0]``. The gain pass shifts them in in index order, and the update pass rotates them by one at the end of every row, so ``g[0]`` holds the gain of the row in use. The weight update of ``w[r]`` is issued at the diagonal entry of row r.
* Lag search. The scan makes three passes over the capture, one index per cycle and 260 cycles per pass. In each pass each multiplier accumulates one pair of lags, as the real and imaginary parts of one product of ``|z|^2`` with two values of ``|y|^2``. The last pass gives lag +4 on the first multiplier and the two energy sums on the second (products with a unit operand). PICK then reads the nine correlations in order through one multiplexer and keeps the values before and after the first maximum. The read is registered and each compare takes the value read in the cycle before, so PICK takes ten cycles. The energy compare is registered in every cycle and read in ENERGY, since the sums are final by then. The fractional start of the search uses one 49-bit adder, first for the setup of the parabola (one operation per cycle over five cycles) and then for up to nine steps of the division.
* Window sums (SUMS). Ten passes over the capture, five for the cross sums and five for the auto row, each multiplier one lag per pass. The predistorter output enters a ten-entry window register, and the operands are staged one cycle ahead into registers that are zero outside the passes. Each auto pass goes on with the edge terms of its two diagonals in the same accumulation run (the leaving terms with ``-z``, the second multiplier one cycle behind a product with zero), and every partial sum is written into the P macros through a shifter in the cycle in which it is final. The cross sums wait in the accumulators and are written in STORE_CROSS once their shift is known.
* Search points. Per point, TAPS runs the Farrow constants through the table update's Horner loop (taps 0 to 3 on the first multiplier, 4 to 7 on the second, u = 16 f). CROSS_PRODUCT forms ``p1`` and ``p0``, and SEARCH_PRODUCT forms ``S tau1`` and then ``S tau0`` as the product pass does over whole rows. ENERGY_TERM forms ``r11`` and ``r01``, and then ``r00`` and ``r10`` (``r10`` in place of ``conj(r01)``), reading the products through pi. Every accumulator value reaches an operand through pi, with tau times 8 or 64 as operand b to set the scale, and each result is kept in a 32-bit register. OBJECTIVE forms ``|p0|^2``, ``|p1|^2`` and ``conj(p0) p1`` on the first multiplier, the denominator on the second (``Re(r01 r10)`` enters negated as the product of the swapped parts), and the numerator with ``-2 r01`` from its own register. The reciprocal divides, and the gain shifter takes the objective with 12 more bits than a gain into a 32-bit register.
* Vertex (VERTEX, 19 cycles). A 44-bit adder takes the differences, the dividend and seven restoring steps of two cycles each. The operands come through one-hot selects decoded from the present step, the magnitude of the numerator is folded into the dividend, and the offset is registered with the last quotient bit and added and limited in the last step.
* Squares. Each of the four 12-bit squares of the energy sums is formed by Booth rows and a carry-save tree and registered as a sum and a carry word. The next cycle compresses the four words of a magnitude and adds them in a prefix adder, so the latency into the sums is unchanged.
* Interpolation. In FETCH the second multiplier reads ``z[n - 3]`` to ``z[n + 4]`` and accumulates them with the taps under index 11. The sum is captured like the error sum and rounded into the target before the error subtraction.

Several paths are narrower than the 48-bit accumulators, because the ranges of their operands allow it. Where the range is not given by the widths alone, an assertion checks it in simulation.

.. list-table::
   :header-rows: 1

   * - Path
     - Width
     - Range
   * - gain shift
     - a fixed shift of 22 bits, then a barrel shifter of 0 to 22 bits
     - d is at least lambda, above 2^25, so the leading one of d is at bit 25 or higher (asserted)
   * - gain rounding
     - 25 bits and two range flags
     - a shifted value in [-2^24, 2^24 - 2] rounds into range, and the flags saturate the rest
   * - weight sum
     - 40 bits
     - a 32-bit weight plus a 39-bit update, exact
   * - P update difference ``t = 64 P - product / 2^12``
     - 45 bits
     - each part of ``g_i * conj(pi_j)`` lies within 2^55 (asserted), so t lies within 2^44
   * - P update scaled and rounded, ``t + (t >> s) + (t >> 2s) + 32``
     - 46 bits
     - within 2^45 for every s from 4 to 12

Overflow
~~~~~~~~

The values of the pass are held in these formats, and each saturates at its limit:

.. list-table::
   :header-rows: 1

   * - Value
     - Format
     - Limit of each part
   * - regressor ``phi``
     - Q6.18, 24 bits
     - 32
   * - ``pi = P * phi``, a-priori error ``e``, weights ``w``, P
     - Q12.20, 32 bits
     - 2,048
   * - gain ``g``
     - Q6.18, 24 bits
     - 32

We keep P inside its format by the choice of lambda. With P(0) = 64 I, the largest eigenvalue of P grows by at most ``1/lambda`` per sample, and it grows that fast only in a direction that the carrier does not excite. After 248 samples it is therefore below ``64 (1 - 2^-s)^-248``:

.. list-table::
   :header-rows: 1

   * - s
     - 4
     - 5
     - 6
     - 7
     - 8
     - 12
   * - bound on the largest eigenvalue of P
     - 5.7e8
     - 168,141
     - 3,179
     - 448
     - 169
     - 68

We require a margin of two against the limit of 2,048, so s must be at least 7, and FIT_CTRL stores a smaller value as 7. The gain is then bounded as well, since ``|g|^2 <= lambda_max(P) / (4 lambda)`` gives ``|g| < 11``. The fitter's own clamp of the shift remains 4 to 12, which is the range its datapath is built for, so that the unit testbench can drive P out of range.

The regressor cannot be kept in range for every sample. Its largest term ``16 |y|^9`` reaches 32 for ``|y|^2`` above 1.17, which a feedback sample near a corner of the 12-bit range can exceed.

The fitter therefore checks for saturation. A flag is formed and registered where each of these values saturates, and the flags are ORed into one sticky flag that is cleared in PMAT_INIT:

* a regressor power, as it leaves the first multiplier
* an entry of pi, as it is saturated into the pi register
* the a-priori error, after its subtraction
* the gain, from the two range flags of its rounding (which also mark -2^24 - 1 before the last rounding bit, although that value rounds to the limit)
* a weight, as it is written
* a P entry, as it is written (the imaginary part of a diagonal entry is written as zero and not checked)

After the last sample the sequencer waits in CHECK for two cycles, until the flags of the last P and weight writes have reached the sticky flag (asserted). With the flag set, the fit ends with error 4. Otherwise the working weights are copied into the readback copy and the evaluation starts. The WEIGHT registers read the copy, so a failed fit leaves them and the tables as they were. The copy costs 640 flops and one clock gate. The reference model marks the same saturations and returns error 4 for them, and the unit testbench checks the set of flags that fired against the model.

Cycle budget
~~~~~~~~~~~~

The fitter must take one captured sample per 256 cycles or fewer (Erubescite-DPD: Statement of Work, Function). The sequencer spends a fixed number of cycles in each state, so every sample takes the same time.

.. list-table::
   :header-rows: 1

   * - Step
     - State
     - Cycles per sample
   * - feedback reads, interpolation and the four regressor powers
     - FETCH
     - 31
   * - ``pi = P * phi`` over whole rows (50 read cycles, the multiplier and the adder)
     - PRODUCT
     - 57
   * - sums for d and the a-priori error (ten products each)
     - ERROR_TERM
     - 15
   * - error subtraction, start of the reciprocal
     - DENOMINATOR
     - 1
   * - reciprocal of d (normalization and 23 restoring steps)
     - RECIPROCAL
     - 25
   * - ``g = pi / d`` (ten products and the rounding)
     - GAIN
     - 17
   * - weight update and P update (55 entries and the loop)
     - UPDATE
     - 63
   * - total
     -
     - 209 of 256

The fitter unit testbench measures FIT_CYCLES = 51,832 for 248 samples, which is 209.0 per sample (384 us for the pass). The lag search is not part of that count. It takes 780 scan cycles and about 30 more for the pick and the start of the fine delay, the P initialization another 55, and the overflow check two. The fine delay takes 5,050 cycles:

.. list-table::
   :header-rows: 1

   * - Part
     - Cycles
   * - window sums, ten passes of 283 cycles, and the store of the cross sums
     - 2,842
   * - nine points of 236 cycles (taps 23, p 20, two passes over S of 57 and two of r of 18, objective 43), two of them 237 because the point after a vertex takes two cycles
     - 2,126
   * - three vertices of 19 cycles, the start and the taps of the result
     - 82

With the capture (about 520 cycles) and the table update (1,053 cycles), a whole fit takes about 59,100 cycles (438 us). The top testbench measures 59,128 cycles, 231 per captured sample. The top testbench counts a whole fit from the FIT_CMD write to the fit-done interrupt, which follows the table update, and prints that count divided by the 256 captured samples and rounded up as ``FIGURE fit_cycles``, which must be at most 256.

Loop budget
~~~~~~~~~~~

The P update reads ``P_ij``, subtracts ``g_i * conj(pi_j)``, scales by ``1/lambda``, rounds and writes back. The read, the multiply-accumulate and the write-back must fit in 8 cycles, with the accumulate in one (Erubescite-DPD: Statement of Work, Requirements). The loop uses five. The product is issued three cycles ahead of the read, so that the read data and the product reach the subtraction together. Assertions in the RTL track every read address and check that it is written back exactly five cycles later, and in any case within eight. The operand selects and registers in front of the multiplier do not depend on the read, so they are not part of the loop.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - 0
     - read address and enable to port A of both P macros
   * - 1
     - read data into a register with no logic in front (clock-to-output is 5.25 to 5.4 ns at slow), while the product ``g_i * conj(pi_j)`` leaves the multiplier
   * - 2
     - subtraction ``t = 64 P - product / 2^12``, 45 bits, then the shifts ``t >> s`` and ``t >> 2s`` and the first carry-save level into a sum and a carry register
   * - 3
     - the second carry-save level of ``t + (t >> s) + (t >> 2s) + 32`` and one 46-bit prefix adder, with bits 45:6 kept
   * - 4
     - saturation to 32 bits into the write register beside the macro
   * - 5
     - write into port B at the address that was read

The shift ``s`` is constant through a fit but selects in four 46-bit shifters. Each shifter has its own registered copy of it, which keeps the path from the configuration register out of the loop, and an assertion checks that the copies agree.

Multipliers and adders
~~~~~~~~~~~~~~~~~~~~~~

The accumulate (the subtraction in the loop and the running sum of every accumulation run) is a single-cycle add of 45 or 48 bits. A carry-select adder as in "A High-Speed Parallel Architecture for Ripple Carry Adder with Fault Detection and Localization" (section 2) was tried there and was slower after synthesis than a parallel-prefix adder. The wide adds of the fitter therefore use ``fit_adder`` with ``GROUP = 4``. It forms a prefix tree over groups of four bits and keeps the group prefixes, the tree levels and the carries through synthesis, because the mapper otherwise folds the tree into a ripple carry. It takes about half the cells of the Kogge-Stone form (``GROUP = 1``). The loop registers are placed as one cluster under the P macros.

``fit_cmul`` multiplies a 32-bit operand a by a 24-bit operand b, either of them optionally conjugated, into a 57-bit complex product in four stages. With x = a (or conj a) and y = b (or conj b) it forms three real products::

    k1 = y_re * (x_re + x_im)
    k2 = x_re * (y_im - y_re)
    k3 = x_im * (y_re + y_im)
    x * y = (k1 - k3) + j (k1 + k2)

* Stage 1 forms the pre-adds. Each is split into two halves added side by side, at bit 17 for a and at bit 13 for b, and the carry between the halves is registered rather than added. The Booth rows multiply the value without that carry, and the carry times the other operand joins the sum as one more term (a 34-bit multiplicand for k1). Both sums of b are formed too, and ``conj_a`` and ``conj_b`` only select between them. ``conj_a`` is applied to the digit signs of k3 before their register, so it does not fan out through stage 2.
* Stage 2 codes the multipliers in radix-4 Booth digits (``fit_booth``), with the sign extension of every row replaced by a constant folded into spare bits, and reduces each real product in a carry-save tree (``fit_carry_save``) to a sum and a carry word. The carry of every full adder is written as ``(a ^ b) ? c : a``, which shares the first exclusive-or with the sum. The rounding constant ``2^ROUND_BIT`` joins stage 3.
* Stage 3 combines the words of k1 with those of k3 (real part) and of k2 (imaginary part) in a carry-save level of six terms, with the pre-add carry terms, the +1 of the negations and the rounding bit. It adds the result in three 19-bit blocks with no carry in and notes whether a carry would pass through the middle block.
* Stage 4 joins the blocks with one carry gate and two 19-bit increments.

The product is exact. ``ROUND_BIT`` is 19 on the first multiplier, which rounds the regressor powers, and 17 on the second, which rounds the weight update.

Evaluator
---------

After a successful fit the gain tables are evaluated from the weights, ``G_m(u) = sum over k of w_(k,m) * u^k`` for each table ``m`` at the 256 index values, by Horner's rule. ``u = 2|x|^2`` is taken at the middle of each index bin in the units of the regressor, ``u = (2i + 1) * 2^(INDEX_SHIFT - 10)`` in Q6.12, limited to 2^18 - 1. Each step rounds the product at bit 12 and saturates the sum to 32 bits::

    G = saturate32(round(G * u / 2^12) + w_(k,m))     for k = 3, 2, 1, 0, starting from G = w_(4,m)

Table words are Q2.14 with the real part in bits 31:16, rounded at bit 6 and saturated from the Q12.20 value. The work is shared by two units. The fitter computes the words on its two complex multipliers, which are idle once the weights are final, and the evaluator reads the lane's INDEX_SHIFT once at the start and writes the words over the lane bus.

* Horner steps. The first multiplier evaluates table 0 and the second table 1, each step as the product of G by the real operand u. The sum runs through the multiplier's own accumulate adders. Their operand register takes the weight of the step straight from the weight registers, and their carry in takes bit 11 of the product, which rounds it. The sum lands in ``acc[0]`` (first) or ``acc[1]`` (second) and is saturated into the operand register of the next step.
* Groups. From one issue to the next step of the same index the loop takes six cycles (four in the multiplier, one in the adder and one through the saturation), so six indexes circulate as a group, one issue per cycle. A round of six issues is one step of the whole group. The first round takes ``w_(4,m)`` as G, and the round of k = 0 gives the table words. The 43rd group holds indexes 252 to 257, and the words of 256 and 257 are dropped.
* Word buffer. The words of the last round are rounded straight from ``acc[0]`` and ``acc[1]`` into a register pair, and the evaluator keeps them in a buffer of six pairs with the head in a fixed register. It writes table 0 and then table 1 at each index, in index order and back to back, so the two tables disagree for at most two cycles per index when the lane bus grants each write at once.
* Flow control. The last round of a group is issued only into an empty buffer. Otherwise the group runs a hold round with u = 1.0 and no weight, which leaves every value as it is, and asks again. The top's lane bus grants the evaluator in every cycle, so there the group before has been written long before and no hold round occurs. The fitter unit testbench's lane-bus stalls exercise them.

.. list-table::
   :header-rows: 1

   * - Part of the update
     - Cycles
   * - read of INDEX_SHIFT, from the evaluator's start
     - 8
   * - 43 groups of four rounds of six issues
     - 1,032
   * - last words through the buffer and the lane bus
     - 13
   * - total, as the fitter unit testbench measures it
     - 1,053

The update takes 7.8 us. Since the buffer is written in bursts of six pairs, the evaluator requests the lane bus in runs of up to 12 cycles, once every 24 cycles.

Memories
--------

All 16 macros are kit SRAMs behind wrappers that tie the BIST inputs low and ``A_DLY`` and ``B_DLY`` high. Reads are synchronous, and read data goes straight into a register.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Port A
     - Port B
   * - ``u_laneN/u_tbl0``, ``u_tbl1``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - lane register bus write and read, ``core_clk``
     - predistorter read, ``core_clk``
   * - ``u_laneN/u_sfifo``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - FIFO write, ``core_clk``
     - FIFO read, ``dac_clk``
   * - ``u_fbcap``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - capture write, ``fb_clk``
     - fitter read, ``core_clk``
   * - ``u_pdcap``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - capture write and fitter read, ``core_clk``
     -
   * - ``u_pmat_re``, ``u_pmat_im``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - P read, ``core_clk``
     - P write, and P read for the second multiplier in the product pass, ``core_clk``

A two-port macro is 702.83 by 136.97 um and the single-port one 416.64 by 118.78 um. Every signal pin lies on one long edge, with data bits spread over the whole width and address and control near the middle, so the logic that uses a macro lies along that edge.

Crossings
---------

There are three asynchronous crossings, all behind wrappers, plus the reset status bits that let each side see the other's reset.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
     - Method
   * - ``core_clk``
     - ``dac_clk``
     - skew FIFO data, Gray write pointer, lane core status
     - two-port macro, ``sync_2ff`` on pointer and status
   * - ``core_clk``
     - ``dac_clk``
     - align toggle, core status to ``align_sync``
     - ``sync_2ff``, W0 held stable while it is read
   * - ``dac_clk``
     - ``core_clk``
     - FIFO level, slip and aligned status
     - ``sync_2ff`` of stable or sticky values
   * - ``core_clk``
     - ``fb_clk``
     - capture request and number, coarse delay
     - ``sync_2ff`` on request and number, delay held while the request is up
   * - ``fb_clk``
     - ``core_clk``
     - capture data, acknowledge and number, feedback reset status
     - two-port macro ``u_fbcap``, read only after a matching acknowledge, ``sync_2ff`` on the rest
   * - ``hclk``
     - ``core_clk``
     - bridge request, address, write data
     - ``sync_2ff`` on the request, address and data held while it is up
   * - ``core_clk``
     - ``hclk``
     - acknowledge, read data, core status, interrupt
     - ``sync_2ff`` on acknowledge, status and interrupt, read data held while the acknowledge is up

Every crossing path carries ``set_max_delay -ignore_clock_latency`` of one ``core_clk`` period (7.4 ns) and ``set_false_path -hold``. The delay limit keeps a held bus younger than the synchronizer that qualifies it.

Floorplan
---------

Lane
~~~~

The lane outline follows from 56% utilization counted with macros and halos and an aspect of 1:1.2 (width to height). The plan sized it for 18,000 cells. The first placement at ``TAPS`` = 4 held 459,758 um2 of cells, and the outline was set from that area (``runs/lane_routing.rst``).

.. list-table::
   :header-rows: 1

   * - Item
     - Plan
     - Placed
   * - three two-port macros with 10 um halos, 3 x 722.83 x 156.97 um
     - 340,400 um2
     - 340,387 um2
   * - standard cells
     - 400,000 um2 (18,000 cells)
     - 459,758 um2 (33,123 cells)
   * - core at 56%, (macros + cells) / 0.56
     - 1,322,000 um2
     - 1,428,830 um2
   * - die, with a 10 um core margin and the height 1.2 times the width, on the track and row grids
     - 1,050 x 1,260 um
     - 1,109.76 x 1,330.56 um

The outline is fixed at RTL freeze from the placed area and snapped to the placement grid. Data flows from north to south.

* The core area sits 10 um inside the outline, which is also the macros' halo. The three macros stand in one column flush with the west edge of the core. From the south they are ``u_sfifo`` (flipped, pins north), a 65 um band for the FIFO write side, ``u_tbl1`` (flipped, pins north), a 130 um predistorter band, and ``u_tbl0`` (pins south). The two tables thus face each other across the predistorter band. The bands are sized for 75% of the routing tracks at their east ends.
* The macros block Metal1 to Metal4 and the lane routes no higher than Metal5, so each band opens only at its east end. The bands are grouped fences that hold only their own logic, and before global routing any cell whose net would cross a macro moves to the macro's open side.
* The macro column with halos ends 722.83 um from the west edge, which leaves an east column of about 380 um for the overflow of the bands, the path from the predistorter to the FIFO and the DAC output stage.
* The macros with halos and the two bands take 3 x 156.97 + 65 + 130 = 666 um of the core height of 1,310 um, which leaves a north band of about 640 um for the ingress, mapper and shaper.
* ``dac_clk``, ``dac_rst_n``, ``align_dac`` and the DAC pins are on the south edge in the east column. Every other pin is on the north edge, with ``core_clk`` at its middle.
* The lane routes signals on Metal2 to Metal5 and has its power grid on Metal1, Metal5 and TopMetal1.

Top
~~~

The lanes stand abreast along the south edge in order 0 to 3 from the west, all in R0. The top logic is placed in a band to the north. The plan's die of 4,300 by 1,650 um assumed lanes of 1,050 um and a top of 16,000 cells in a 340 um band. The width now follows from the placed lane, and the band height from the top's synthesized area, because the fitter alone synthesized to about 105,000 cells when the band was sized (``runs/fitter_timing.rst``). The floorplan script computes the band from the synthesized cells in every run, so the next top run will take in the fitter's reduction to about 57,000 cells (``runs/fitter_area.rst``).

.. list-table::
   :header-rows: 1

   * - Direction
     - Sum
     - Plan
   * - width
     - edge margins, four lanes and three 20 um channels
     - 20 + 4 x 1,050 + 3 x 20 + 20 = 4,300 um
   * - height
     - south strip, lanes, channel and a band of (cells x 1.2 / 0.5 + macros with halos) over the core width
     - 30 + 1,260 + 20 + 340 = 1,650 um

The floorplan script reports the sizes it derives in ``build/dpd_top/floorplan_size.txt``. As built at commit 0d20667, the top cells take 1,059,795 um2 after the scan swap, the band is 570.78 um tall over a core width of 4,550 um, and the die is 4,570 by 1,988.28 um (``runs/top_closure.rst``). A region that fenced the fitter alone under its macros grew the band to 982.8 um and did not place in reasonable time, so the fitter is placed freely in the band, where it misses setup by 0.918 ns at slow. The band is sized for a utilization of 0.50 of the synthesized cells with their growth, since with the fine delay's datapath a band at 0.58 overflowed in global routing over the fitter (``runs/fine_delay_layout.rst``).

* The 20 um channels between lanes and between the lanes and the top band are plain channels. They carry TopMetal2 power and a few routes and hold no logic, which the limit of 30 um for plain channels allows.
* The 30 um strip below the lanes carries the ``dac_clk`` trunk and the DAC nets to the die pins.
* The four top macros stand along the north edge in R0 with their pins facing south. ``u_pmat_re`` and ``u_pmat_im`` are west of the center line (x = 654 to 2,100 um with halos) and ``u_pdcap`` east of it, above the fitter. ``u_fbcap`` is at the east end beside the feedback pins. The gap of 100 um on the center line holds the ``core_clk`` pin and trunk.
* The encoder pins are on the west edge of the top band, with ingress and crossbar beside them. The AHB pins, the resets and the test pins are on the north edge west of the macros. The feedback pins are on the east edge.
* ``align_sync`` sits by the ``dac_clk`` pin at the south middle, in the channel between lanes 1 and 2.
* Each lane's register slice, lane bus stage and tap register sit in the band right above that lane.
* The top routes signals up to TopMetal1 and uses TopMetal2 for power.

Clock trees
-----------

``core_clk`` enters at the middle of the north edge, in the gap between the macros. A balanced trunk of about 2.1 mm to the outer lanes (1,605 um across and 360 um down, plus detours) feeds the four lane pins and the top's own registers. The top's registers are balanced to the lane flops, so that the table writes, the stream and the taps between the levels need little hold repair.

``dac_clk`` enters at the middle of the south edge and runs along the south strip to the lanes' pins, at most about 2.0 mm (to lane 3). Its insertion counts against the DAC output budget. ``fb_clk`` feeds a small tree at the east end beside the feedback pins. ``hclk`` feeds the register block.

Insertion plan
~~~~~~~~~~~~~~

In ``shift`` every clock port carries ``scan_clk``, so the top's registers on port paths of all four domains form one group, and sign-off holds each of them within 1.2 ns (3% of 40 ns, macros present) of the group's mean arrival. Trees built only for their own domain fail this, because ``core_clk`` reaches the top's registers about 3.5 ns after its pin at slow, while a local ``hclk`` tree takes 0.5 ns, a local ``fb_clk`` tree 1.4 ns and the ``dac_clk`` branch to ``align_sync`` 2.1 ns (routed top of ``runs/top_routed.rst``). The lanes are timed at the top through their timing models, so their own registers do not join this group.

Every tree is therefore built to a planned insertion at slow, taken as the mean arrival at its registers:

.. list-table::
   :header-rows: 1

   * - Tree
     - Planned insertion (slow)
     - Reason
   * - ``core_clk``, lane pins
     - about 1.9 ns, the trunk alone
     - set by the trunk to the outer lanes
   * - ``core_clk``, top registers
     - the lane pin plus the middle of the lanes' internal range, about 3.5 ns
     - table writes, the stream and the taps between levels
   * - ``dac_clk``, lane pins
     - worst DAC setup slack of 0.25 ns, 1.69 to 1.71 ns on the top of ``runs/top_signoff.rst``
     - DAC pin window below
   * - ``dac_clk``, ``align_sync``
     - 0.2 ns after the lanes' ``dac_clk`` registers, and at least the ``core_clk`` mean less 1.0 ns
     - domain skew and shift window
   * - ``hclk`` and ``fb_clk``
     - 0.5 ns before the mean of the top's ``core_clk`` registers, about 3.0 ns
     - shift window

The DAC outputs leave 7.407 - 3.0 - 0.22 = 4.19 ns at slow for the ``dac_clk`` trunk to the lane pin, the lane's own clock-to-output path and the route to the die pin. In ``shift`` the same pins are timed against the mean ``scan_clk`` arrival of all registers, about 3.5 ns at slow and set by ``core_clk``, and must change at least 0.05 ns after it. With 5% OCV on both sides, every DAC path must therefore land between about 3.55 and 4.19 ns at slow, a window of about 0.6 ns. The lane's DAC paths differ by about 0.2 ns in its timing model, so one delay at the lanes' taps serves all four lanes. The flow delays the four ``dac_clk`` taps equally until the worst DAC setup slack at slow is 0.25 ns, and hold repair then pads the shorter pins inside their own setup slack. On the top of commit 0d20667 the taps stood as early as the trunk allows (about 1.1 to 1.3 ns), the DAC pins missed hold in ``shift`` by up to 0.49 ns, and the pins that hold repair had padded kept only 0.149 ns of setup.

The lane's own shift-mode output hold, against the lane's mean arrival, also pads its DAC paths, since the lane's ``dac_clk`` registers run ahead of its ``core_clk`` registers. A delay cell there that is longer than the hold needs narrows the top's window, so the ECO shortens any delay cell that sits on a setup miss while every path through it keeps the hold margin (lane ``dac_valid``: 0.81 ns replaced by a buffer, 0.05 ns of hold left at fast).

``align_sync`` and the DAC reset synchronizer are padded to 0.2 ns after the lanes' ``dac_clk`` registers, which keeps the domain within its skew of 0.6 ns, but to no earlier than 1.0 ns before the ``core_clk`` mean, which keeps them inside the shift window.

The ``hclk`` and ``fb_clk`` registers then lie about 0.5 ns before the group's mean and the ``core_clk`` registers within about 0.2 ns after it. The flow builds each tree, then pads the root of each branch with buffers until its mean arrival at slow meets the plan (``flow/dpd_top/clock_tree.tcl``). Delaying ``fb_clk`` costs the feedback inputs their hold, which delay cells on ``fb_data`` and ``fb_valid`` restore (see the port budgets). Delaying ``hclk`` brings the bridge's ``hclk`` registers within 0.5 ns of the ``core_clk`` registers that they meet in shift.

The tree stage balances the lanes' ``core_clk`` pins on placement estimates, and the routed H-tree brings them in up to 0.14 ns apart. After the ECO, the lane-tap stage (``flow/dpd_top/lane_taps.tcl``) reads the extracted arrivals and takes out the fewest lane tap pads (one ``sg13g2_buf_4`` ahead of each lane's ``sg13g2_buf_16`` tap) that bring ``core_clk``'s skew over top and lanes within 0.01 ns of the least it can reach. Moving a lane's registers moves the mean ``scan_clk`` arrival that the shift-mode budgets count from, so the same stage makes the DAC valid outputs' port buffers ``sg13g2_dlygate4sd1_1``, which adds about 0.06 ns of hold at fast for 0.15 ns of their 0.31 ns of setup to spare at slow.

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion (slow corner)
     - Skew
   * - ``core_clk`` inside a lane
     - at most 2.7 ns (plan 2.0 ns)
     - 0.35 ns within the lane
   * - ``core_clk`` pin to lane pin
     - at most 1.9 ns (4.6 - 2.7)
     - 0.10 ns across the four lane pins
   * - ``core_clk`` pin to lane flop
     - at most 4.6 ns
     - 0.6 ns over the whole domain, both levels
   * - ``core_clk`` top registers
     - matched to the lane flops
     - within 0.15 ns of the lane flops' range
   * - ``dac_clk`` pin to DAC output register
     - set by the DAC pin window, 2.47 to 2.55 ns on the top of ``runs/top_signoff.rst``
     - 0.6 ns, with ``align_sync``
   * - ``fb_clk`` pin to input stage
     - planned 3.0 ns (insertion plan)
     - 0.6 ns
   * - ``hclk``
     - planned 3.0 ns (insertion plan)
     - 0.6 ns

The skew budget of ``core_clk`` adds up as 0.35 ns inside a lane, 0.10 ns between the lane pins and 0.15 ns for the top's registers, 0.6 ns in all. The insertion limit of 4.6 ns from pin to lane flop matches the encoders, whose clock the chip balances with ours.

Power grid
----------

Inside a lane, Metal1 rails join TopMetal1 straps (2.2 um wide at a pitch of 75.6 um) through via stacks, and the TopMetal1 straps are the lane's supply pins. Metal5 carries supply only over the macros, where its straps cross the SRAMs' Metal4 supply pins and lift them to TopMetal1. Over the rows Metal5 runs parallel to the rails, so a strap there would cut the via stacks of the other net. At the top, TopMetal2 straps join the lanes' TopMetal1 pins, and the top band has the same structure under TopMetal2.

Static IR drop may be at most 3% per rail (Erubescite-DPD: Statement of Work, Requirements). Because the drops of the two levels add, we split it evenly:

.. list-table::
   :header-rows: 1

   * - Level
     - Share per rail
     - At 1.2 V
   * - lane, from its TopMetal1 pins to the cells
     - 1.5%
     - 18 mV
   * - top, from the pads to the lane pins and its own cells
     - 1.5%
     - 18 mV

Scan
----

Scan flops replace every flop except the reset synchronizers. The top has eight chains. Chain ``c`` runs through a top segment of about 1,070 flops (the top's 8,522 scan flops of the current RTL in eight parts), then through chain ``c mod 2`` of lane ``c/2``, and then to ``scan_out[c]``. A lane has two chains of 1,351 flops each, so a chain is about 2,420 flops long and a load takes 97 us at 25 MHz.

* A lockup latch sits wherever a chain changes clock domain or crosses a level boundary.
* Inside a lane the ``core_clk`` flops come first and the ``dac_clk`` flops last, with one lockup latch between them.
* At the top every chain starts on ``core_clk``. The ``hclk``, ``fb_clk`` and ``dac_clk`` flops each join one chain in its middle, after the ``core_clk`` flop of that chain nearest to them, between two lockup latches; so every change of domain goes to or from ``core_clk``.
* No chain ends on the first stage of a synchronizer.
* In shift mode ``scan_en`` is 1 and every reset input is held inactive.

In the RTL, ``scan_in[2N+1:2N]`` goes to ``u_laneN.scan_in`` and ``scan_out[2N+1:2N]`` comes from ``u_laneN.scan_out``. The lane drives ``scan_out`` to zero, and the chains are stitched after synthesis.

Hold plan
---------

Hold exposure concentrates in five places (Erubescite-DPD: Statement of Work, Known risks), and each has a plan.

* Table writes into the lanes at up to 4.6 ns insertion. The top's launching registers are balanced with the lane flops.
* Macro pins. The kit's Liberty gives the SRAM inputs their largest hold at the slow corner (about 1 ns on ``A_DIN`` against 0.4 ns clock-to-output of a flop), so we budget one delay cell (``sg13g2_dlygate4sd3_1``, 16.3 um2) per macro input pin that logic drives. The registers that drive a macro stand beside its pin edge. The kit ships the SRAMs' fast view at -55 C only, so macro figures at fast_1p32V_m40C rest on that view and are estimates.
* Asynchronous crossings. Hold is cut by ``set_false_path -hold`` on the bounded crossing paths.
* Scan across lanes and domains. Lockup latches.
* The fitter loop. Its registers are placed as one cluster under the P macros.

Hold buffers must stay under 10% of the standard-cell area of each level. Hold buffers are the cells that hold repair names ``holdN`` and every delay cell outside a clock tree. The hold report gives their count and area for each level, corner and mode, split by path class.

A buffer takes the class of the timed path with the least hold slack through it, because that path is the first to fail without the buffer. Each buffer therefore has one class in each corner and mode. Where two paths have the same slack, the first matching row of the table below decides. A register's clock domain is the clock port that its clock pin traces back to, so a path between ``core_clk`` and ``dac_clk`` registers is a crossing in shift mode too, where one scan clock drives both. A path that starts or ends at a port is never a crossing. The crossings have no hold check in func mode, so a buffer with no timed path in one mode takes its class from the other mode. A buffer with no timed path in either mode can't be classified, and the report fails.

.. list-table::
   :header-rows: 1

   * - Class
     - The path
   * - scan
     - ends at a scan input (``SCD``, ``SCE``), a lane's scan pin or ``scan_out``, starts at ``scan_in`` or ``scan_en``, or starts or ends at a lockup latch
   * - crossing
     - ends at the first stage of a synchronizer, or runs between registers of two clock domains
   * - macro pin
     - ends at an input of an SRAM or, at the top, of a lane
   * - functional
     - every other path

.. list-table::
   :header-rows: 1

   * - Class
     - Lane (plan)
     - Top (plan)
   * - macro pin
     - 154 pins, 2,510 um2
     - 201 pins, 3,280 um2
   * - crossing
     - 0
     - 0
   * - scan
     - 1,600 um2
     - 1,600 um2
   * - functional
     - 3,300 um2
     - 4,650 um2, of which 81 port inputs are 1,320 um2
   * - total
     - 7,410 um2 (1.9%)
     - 9,530 um2 (2.7%)
   * - limit, 10% of standard cells
     - 40,000 um2
     - 35,500 um2

Macro pins are counted from the wrapper connections in the RTL as the inputs that logic drives (enable, write enable, read enable, 8 address bits and 32 data bits), leaving out those tied to a constant. In a lane, each gain table has 43 on its bus port and 8 on its predistorter port, and the skew FIFO 42 on its write port and 10 on its read port, 154 in all. In the top, each P macro has 10 on port A and 43 on port B, which also reads in the product pass, ``u_fbcap`` has 42 and 10, and ``u_pdcap`` 43, 201 in all. The port inputs are the 56 AHB inputs and the 25 feedback inputs, whose minimum input delays are small.

Port budgets
------------

The port budgets are those of Erubescite-DPD: Statement of Work, Requirements. The encoder and AHB budgets count from the mean clock arrival, because the chip balances those clocks with ours. The DAC and feedback budgets count from the clock pin. The DAC interface captures on the clock that it returns to us, the ADC launches with the clock that it sends, and the DAC registers sit inside the lanes, where the top has no register of its own to take a mean from. So the ``dac_clk`` insertion counts against the 3.0 ns output budget, and the ``fb_clk`` insertion against the 0.5 ns input hold. Each row below leaves the uncertainty (0.22 ns setup, 0.05 ns hold) and the derate of 5% to the path.

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget
     - Reference
     - What is left inside
   * - encoder inputs
     - 3.3 ns, min 0.4 ns
     - mean ``core_clk`` arrival
     - 7.407 - 3.3 - 0.22 - 0.15 (skew to the mean) = 3.7 ns, before derate and setup, from the west pins to ``enc_ingress``. Hold margin 0.4 - 0.15 - 0.05 = 0.2 ns.
   * - ``encN_tready``
     - 3.0 ns
     - mean ``core_clk`` arrival
     - 7.407 - 3.0 - 0.22 - 0.15 = 4.0 ns for clock-to-output and route. ``tready`` comes straight from a flop.
   * - DAC outputs
     - 3.0 ns, hold 0.3 ns
     - ``dac_clk`` pin
     - 7.407 - 3.0 - 0.22 = 4.19 ns, 3.99 ns after derate, for the trunk to the lane pin (about 1.3 ns), the lane's path from its pin (at most 2.5 ns) and the route to the die pin (0.3 ns, with the pins right below each lane's DAC column). Hold needs 0.35 ns from the pin edge, which the insertion alone gives at fast.
   * - feedback inputs
     - 3.7 ns, min 0.5 ns
     - ``fb_clk`` pin
     - Setup leaves 7.407 - 3.7 - 0.22 = 3.5 ns plus the insertion, about 6.5 ns. Hold needs insertion + 0.05 ns < 0.5 ns + route, with the 5% derate on both. The fixed 0.5 ns does not scale with the corner, so slow binds: with the planned 3.0 ns of insertion each of the 25 inputs needs about 2.8 ns of delay at slow, four to five ``sg13g2_dlygate4sd3_1`` (about 125 cells, 2,040 um2) that the flow's hold repair inserts and the hold report counts as functional.
   * - AHB inputs
     - 8 ns, min 0 ns
     - mean ``hclk`` arrival
     - 20 - 8 - 0.22 = 11.8 ns. Hold with a zero minimum is met with delay cells, one per input budgeted.
   * - AHB outputs and ``irq``
     - 9 ns
     - mean ``hclk`` arrival
     - 20 - 9 - 0.22 = 10.8 ns. Every output comes from a flop.
   * - test ports, shift mode
     - 8 ns in and out
     - ``scan_clk``
     - 40 - 8 - 0.22 = 31.8 ns.

The lane's own budgets follow from these. Its ``core_clk`` inputs are launched, and its outputs captured, by the register stage that the top places right above it, which needs about 1.5 ns for clock-to-output and the short route. So every ``core_clk`` port of the lane gets 1.5 ns against the mean clock arrival (minimum -0.1 ns on inputs and -0.2 ns on outputs), which leaves the lane about 5.5 ns. ``align_dac`` comes from the one synchronizer at the middle of the south edge, up to 1.9 mm away, and gets 2.5 ns against the mean ``dac_clk`` arrival. The DAC outputs get 4.3 ns against the lane's own ``dac_clk`` pin, which is the top's 3.0 ns plus 1.3 ns for the trunk insertion to that pin and the route to the die pin, and keep the top's hold of 0.3 ns. With the DAC pin window the top now delays its lane taps to about 1.7 ns at slow, and the route to the die pin takes about 0.15 ns, so the budget that the top leaves a lane is about 4.85 ns. The lane's paths of 1.72 to 1.93 ns at slow in its model fit within the 2.34 ns that this leaves, and the top's sign-off times the DAC pins through the lane's model in any case. The lane's constraints keep 4.3 ns, which is looser than the top allows by about 0.55 ns, until a lane run from its floorplan.

Verification figures
--------------------

The testbenches print two figures that the limits hold. ``FIGURE fit_cycles`` (top) is the number of ``core_clk`` cycles per captured sample over a whole fit, from the FIT_CMD write to the end of the table update, at most 256. ``FIGURE lane_latency_cycles`` (lane) is the largest latency seen under a sustained stream in each modulation, at most 28.
