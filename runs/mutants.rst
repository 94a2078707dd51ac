Mutant survivors and the top testbench time
===========================================

The mutants check draws 30 mutants over all modules and 20 in control logic at each level, and runs the
level's testbench against each. The draw was left as it is (default seed, counts and settings). The draw follows
the netlist, so the fitter's register stages of commit 69cdbc2 changed the top's sample. The lane's whole run on
commit 2cb7d4e and ``signoff run --only mutants,coverage`` on the top's RTL of 69cdbc2 left these survivors::

  note: survivor 9 (all): rtl/lane/lane_skew_write.sv:42: u_skew_write.write_enable stuck at 1
  note: survivor 14 (all): rtl/lane/lane_predistorter.sv:208: u_predistorter.round_lo_im is never reset
  note: survivor 98 (control): rtl/lane/lane_skew_write.sv:114: 'toggle_sync != toggle_seen' inverted ...
  note: survivor 11 (all): rtl/top/fit_brent_kung_adder.sv:59: u_fitter.u_cmul_second.u_add_re.half_sum[28] stuck at 1 ...
  note: survivor 18 (all): rtl/top/capture_core_side.sv:67: u_capture.u_core_side.selected is never reset
  note: survivor 91 (control): rtl/top/capture_core_side.sv:102: u_capture.u_core_side.request_number is never reset
  note: survivor 102 (control): rtl/top/capture_core_side.sv:150: the case match for 'ARM: begin' inverted ...
  note: survivor 108 (control): rtl/top/top_registers.sv:140: u_top_registers.access_write is never reset

Lane 91 (``toggle_seen`` stuck at 1) of the earlier draw is caught by the lane testbench and is no survivor now.
The top's earlier 17, 24, 103 and 109 are the present 18, the multiplier survivor of the earlier draw, 102 and
108, with the same mutations under new numbers except the multiplier's, which is now in the second multiplier's
high add.

Survivors
---------

Lane 91 of the earlier draw is now caught by the lane testbench. Lane 98 and top 11, and top 24 of the earlier
draw, are caught only by unit testbenches, and the other six change nothing that the specification fixes at a
port or register.

.. list-table::
   :header-rows: 1

   * - Level, number
     - Place
     - Mutation
     - Outcome
   * - lane 91
     - ``lane_skew_write`` line 105
     - ``toggle_seen`` stuck at 1
     - caught by the lane testbench, ``skew_max`` run (level copies), and by ``skew_status_tb``
   * - lane 98
     - ``lane_skew_write`` line 114
     - condition of the level copy inverted
     - caught by ``skew_status_tb`` only
   * - top 11
     - ``fit_brent_kung_adder`` line 59
     - bit 28 of the half sum stuck at 1 in the real high add of ``u_cmul_second``
     - caught by ``cmul_tb`` only
   * - top 24 (earlier draw)
     - ``fit_cmul`` line 244
     - bit 3 of the real carry-save sum stuck at 1 in the low add of ``u_cmul_first``
     - caught by ``cmul_tb`` only
   * - lane 9
     - ``lane_skew_write`` line 42
     - ``write_enable`` stuck at 1
     - cannot be caught
   * - lane 14
     - ``lane_predistorter`` line 208
     - ``round_lo_im`` without reset
     - cannot be caught
   * - top 18
     - ``capture_core_side`` line 67
     - ``selected`` without reset
     - cannot be caught
   * - top 91
     - ``capture_core_side`` line 102
     - ``request_number`` without reset
     - cannot be caught
   * - top 102
     - ``capture_core_side`` line 150
     - ARM case match of ``underflow`` inverted
     - cannot be caught, proved equivalent by ``underflow_proof.sh``
   * - top 108
     - ``top_registers`` line 140
     - ``access_write`` without reset
     - cannot be caught

Level copies (lane 91 and 98)
-----------------------------

STATUS bits 15:8 are copied from the ``dac_clk`` side every 16 ``dac_clk`` cycles, and the core side takes the
held level one cycle after the synchronized toggle. Mutant 91 takes it while the synchronized toggle is low,
which is two cycles early after every rising toggle and on time after every falling one. Mutant 98 takes it in
almost every cycle, two cycles early. Neither shows a value that the original never shows, and the interface
specification gives the lag only as a few cycles, so a port-level test can only see the unequal spacing of 91.

* The lane testbench's ``skew_max`` run now reads STATUS in every cycle while the lane is realigned twelve times
  between skews 4 and 12 at random moments, and checks that each change of the level lands on one 16-cycle grid
  within one cycle. Against mutant 91 it fails::

    ERROR at 47207.490 ns: level copies: STATUS level changed in cycle 5576, -2 cycles off the 16-cycle grid of cycle 5306

* ``tests/unit/lane/skew_status_tb.sv`` (``skew_status_run.sh``) drives ``lane_skew_write`` with a level that
  changes every 16 ``dac_clk`` cycles, with ``dac_clk`` 0.2% fast so that the phase slides. Every bit of the
  level and the toggle arrives up to 7 ns late, as the crossing's one-period delay limit allows. STATUS may show
  only a level that was sent, and must show each within 6 cycles. The original passes 2,001 copies. Copies of
  the RTL file with each mutation fail::

    mutant 98: FAIL skew_status_tb: 1141 errors
    mutant 91: FAIL skew_status_tb: 579 errors

Mutant 98 stays a survivor of the lane's check, because only the crossing delays, which a zero-delay simulation
of the whole lane does not have, make its early capture wrong.

First multiplier (top 24)
-------------------------

The mutant adds 8 to the real product of ``u_cmul_first`` whenever bit 3 of the carry-save sum is 0. The fitter
uses that product only from bit 12 up (accumulation runs), bit 20 (regressor powers) and bit 22 (gains), so the
error reaches a used bit only through a carry out of the low 12 bits. The fitter unit testbench, which compares
all 20 weight words and both tables with the reference model bit for bit, passes all six of its cases with the
mutant built in. The multiplier's own testbench, which compares whole products, fails::

  FAIL fit_cmul: 346488 mismatches in 603084 products

No top-level check can see this, since the top testbench reaches only the weights and the tables.

Second multiplier (top 11)
--------------------------

The mutant sets bit 28 of the half sum in the 31-bit high add of ``u_cmul_second``'s real part, so the real
product is wrong by 2^54 whenever that bit is 0 and the carry into it does not mask it. The top testbench never
drives products that large through the second multiplier. A copy of ``fit_cmul`` whose real high add uses a
copy of the adder with that bit stuck at 1 (``CMUL_RTL`` of ``tests/unit/fitter/cmul_run.sh``) fails the
multiplier's own testbench::

  MISMATCH ROUND_BIT=17 got (18014398509481984, 0) expected (0, 0)
  FAIL fit_cmul: 195330 mismatches in 603084 products

Reasons for the rest
--------------------

* Lane 9. With ``write_enable`` held high the FIFO is also written at address 0 during a core reset, and after
  the release every write lands one address higher. W0 is taken from the same pointer, so the read pointer, the
  level and every sample at ``dac_data`` keep their relation to the writes. Address 0 is rewritten in the first
  cycle after the release. What differs is only which stale entry is read when an ALIGN comes within 256 cycles
  of a core reset, which the specification leaves free (Erubescite-DPD specification, Carrier alignment), and
  the sample read in the cycles in which the DAC port drops after a core reset.
* Lane 14 and top 18. Each register is clocked during reset without being cleared, but its inputs (``lo_ri0``
  and the other low products, ``tap`` and ``lane_hold``) are held at zero by the same reset, and
  ``reset_sync`` holds that reset for at least two clock edges after the port rises. So ``selected`` is 0 at the
  release, as in the original. ``round_lo_im`` is 32 there instead of 0, but the one output that reads it before
  the first edge after the release reloads it is ``saturate_12((0 + 32) >>> 6)``, which is 0 as in the
  original.
* Top 91. The capture number is only ever compared with copies of itself. The feedback side latches it when the
  request rises and drops a capture whose number then changes, and the core side accepts only an acknowledge
  that carries its own number. Nothing compares it with a constant, and the core side flips it before every
  request, so a number kept through a core reset works as well as a cleared one. The reset's 16 cycles drop the
  request and the acknowledge before it ends.
* Top 102. Synthesis gives the RECORD branch priority, so the mutation makes the ARM branch act in every other
  state and hold ``underflow`` in ARM. ``underflow`` is read only in RECORD, and RECORD is entered only through
  ARM from WAIT_LOW. At the edge that leaves WAIT_LOW the acknowledge is low and ``arm_count`` is still high
  from the last capture, so the mutant clears ``underflow`` there, where the original clears it on leaving ARM.
  Before the first capture after a reset it is 0 in both. The ``idle_fit`` run already fits a window with a gap
  only in its middle and gets error 2 from both. ``tests/unit/top/underflow_proof.sh`` proves this by
  k-induction (SBY, smtbmc with z3). It adds a shadow of ``underflow`` with the mutated next state to a copy of
  ``capture_core_side`` and shows that the two agree in every RECORD cycle. With the ARM branch ahead of RECORD
  instead, which is not the netlist's order, the same script fails at step 6::

    summary:   failed assertion capture_core_side._witness_.check_141 at capture_core_side.sv:244.7-244.65 step 6

* Top 108. ``access_write`` is loaded with every request in the cycle that leaves IDLE, before DECODE, the lane
  issue or the answer read it. While idle it reaches only ``lrb_we`` of the lanes, which every lane register
  qualifies with ``lrb_en``, and through ``table_write`` the write-enable pin of a gain table whose enable is
  low. The check's rule that sets aside RAM pins while idle does not finish on the top.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - All, before
     - All, after
     - Control, before
     - Control, after
   * - lane
     - 28 of 30
     - 28 of 30
     - 18 of 20
     - 19 of 20
   * - top
     - 28 of 30
     - 28 of 30
     - 17 of 20
     - 17 of 20

Present draw
------------

The closure build's netlists give another sample. The lane's whole run at commit 429a4b2 leaves lane 9, 15 and 97,
which are lane 9, 14 and 98 above under new numbers. The top's whole run at commit 25ea20a left these::

  note: survivor 11 (all): rtl/top/fit_brent_kung_adder.sv:59: u_fitter.u_cmul_second.u_add_re.half_sum[28] stuck at 1 ...
  note: survivor 18 (all): rtl/top/capture_core_side.sv:67: u_capture.u_core_side.selected is never reset
  note: survivor 25 (all): rtl/top/align_sync.sv:54: 'count == ALIGN_DELAY - 4'd2' inverted in 'end else if (counting) begin', in the logic of u_align_sync.align_dac
  note: survivor 91 (control): rtl/top/capture_core_side.sv:102: u_capture.u_core_side.request_number is never reset
  note: survivor 93 (control): rtl/top/fitter.sv:647: '!divide_borrow[48] && divide_count != 4'd8' stuck at 0 ...
  note: survivor 103 (control): rtl/top/capture_core_side.sv:150: the case match for 'ARM: begin' inverted ...
  note: survivor 109 (control): rtl/top/top_registers.sv:140: u_top_registers.access_write is never reset

11, 18, 91, 103 and 109 are top 11, 18, 91, 102 and 108 above. Two are new, and the top bench now catches both:

* Top 93. The fraction division's loop condition stuck at 0 ends the division in its first cycle, so every fit
  reports a fractional delay of 0. The sign-off runs feed back held DAC samples or sample on the DAC sample, where
  0 is right. ``frac_delay`` now checks that the fraction of a fit moves by -16 f sixteenths (modulo 16, within
  3) when the feedback is sampled f of a sample later, and with ``+phases=1`` it makes one fit at half a sample
  for that check alone (commit 1647dad). The RTL reports -7 against 1 at the whole-sample phase. A copy of
  ``fitter.sv`` with the mutation fails::

    ERROR: 1569890000 at phase 0.50 the fractional delay is 0/16 and 0/16 at the whole-sample phase, 8/16 from a change of -8

* Top 25. ``align_dac`` then pulses in six cycles of the count, and the last pulse starts the aligned read one
  cycle early in every lane alike. The carriers and their skews stay as the bench checks them, and the level, one
  lower, stays inside the slip window. The RTL's single-pulse assertion catches it in a source copy, but the
  check's netlist mutant has no assertion. The specification has the level settle at SKEW + 4 to SKEW + 6, and
  the ``align`` run now checks that after each of its nine alignments (commit 88ad7cd). The RTL reads SKEW + 4 in
  all 36, and a copy of ``align_sync.sv`` with the mutation and without the assertion fails::

    ERROR: 35310000 alignment 0: lane 0 level 3 with skew 0, expected to settle at 4 to 6

  A first try read ``align_dac`` and ``align_start`` at the lanes' ports by hierarchical names. The check builds
  its gate-level and mutant benches on a flattened netlist, where those names do not exist, so that bench did
  not build, and it was taken out (commit 23f5e8c).

``signoff run signoff/dpd_top.toml --only bench,mutants,coverage,gatesim`` at commit 88ad7cd::

    PASS  bench        18 of 18 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      all 28 of 30 caught (1 others proved equivalent), control 17 of 20 caught (2 others proved equivalent)

The survivors left are top 11, 18, 91, 103 and 109, as above. The check counted 34.2 s for the twelve runs
(``rtl_simulation_s``).

Top testbench time
------------------

The top testbench's ten runs took 54 s in the check's own count (``note: the runs took 54 s in all``), and 43 s
one after the other on an idle machine, against a budget of 40 s. A profile of the ``idle_fit`` run (gprof on a
build with the same options) put about half the time in the simulator's trigger scheduling: 468 million calls of
``VlTriggerScheduler::moveToResumeQueue`` in 1.95 million evaluations. The simulator inlines every call of a
task, and the AHB master and the encoders each waited on ``served == ticket`` with the caller's own ticket. That
gave 402 triggers for the AHB calls and 54 for the encoder calls, and every one of them was evaluated at every
event of the run (482,839 time slots in ``idle_fit``).

Both now loop on ``@(served)`` until their ticket is served, which leaves one trigger each and the same timing.
Every run prints the same lines before and after, and stops at the same simulated time. Nothing else changed in
the stimulus, so no check was dropped. The check now counts 17.3 s for the ten runs (``rtl_simulation_s``, run
with ``-j 4`` beside other jobs) and prints no note. Coverage stays at 98.65% of lines and 96.98% of branches
at the top and 100% in the lane. The times below were taken one run after the other on the same machine.

.. list-table::
   :header-rows: 1

   * - Run
     - Before (s)
     - After (s)
   * - workload
     - 7.07
     - 2.39
   * - fit
     - 10.24
     - 2.32
   * - frac_delay
     - 8.72
     - 1.80
   * - align
     - 1.20
     - 0.32
   * - resets
     - 2.11
     - 0.56
   * - resets, seed 2
     - 2.40
     - 0.72
   * - capture_resets
     - 3.45
     - 1.22
   * - idle_fit
     - 6.77
     - 1.96
   * - xbar
     - 0.33
     - 0.09
   * - registers
     - 0.71
     - 0.17
   * - total
     - 43.0
     - 11.5

The lane testbench takes under a second for its eleven runs. It still prints ``FIGURE lane_latency_cycles 21``
and the top ``FIGURE fit_cycles 209``.

Draw of the fitter stages
-------------------------

At 277696c the top's check left survivors 91, 96, 105 and 111. Survivor 96 (the sequencer's CHECK match, which
delays ``eval_start_next``) is now caught by the top testbench's evaluator run (08a3bfe): a fit with the load bit
that fails its energy check on lane 1 keeps lane 1's tables, and the next fit loads lane 0. The run fails on a
hand-made copy of the mutant and passes on the RTL.

The fitter stages change the RTL, and with it the draw. ``signoff run signoff/dpd_top.toml --only
coverage,mutants -j 4`` at b878156 passes 29 of 30 in all and 18 of 20 in control logic, with one mutant of each
proved equivalent, and coverage of 98.62% of lines and 96.77% of branches. The survivors are new, all three in
``capture_core_side``:

* 17 (all): ``u_capture.u_core_side.selected`` never reset
* 91 (control): ``u_capture.u_core_side.request_number`` never reset
* 107 (control): the case match of ``ARM`` inverted in the logic of ``u_capture.u_core_side.underflow``

They have not been examined yet, and no check has been added for them.

Not done
--------

* Lane 98 and top 24 are caught only by unit testbenches, which the mutants check does not run.
* Apart from top 102, the reasons for the mutants that cannot be caught are worked out by hand from the RTL.
  For lane 14 and top 18 a proof would have to model the reset synchronizer's asynchronous assertion, which the
  formal flow turns into a synchronous one.
* The unit testbenches and the proof are run by hand and are not part of CI.
* The gate-level runs of the testbenches were not repeated after these changes.
