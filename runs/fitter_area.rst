Fitter: area of the core and the multipliers
============================================

The fitter was synthesized with the flow's settings and placed alone (global placement at about 50% utilization,
``repair_design``, ``repair_timing``), then timed at slow_1p08V_125C with 0.42 ns of setup uncertainty, a 5% late
derate and ideal clocks. Cell counts include buffers unless stated. Every RTL change below kept the fitter bit-exact
against ``model/fitter.py`` on the nine runs of ``tests/unit/fitter``.

============================================  ===================  ===================
Figure                                        before               after
============================================  ===================  ===================
``fit_cmul`` alone, cells (without buffers)   26,554 (25,136)      11,713 (11,319)
``fit_cmul`` alone, flops                     1,222                803
``fit_cmul`` alone, placed, after repair      met                  +0.07 ns
fitter without its two multipliers, cells     54,750               31,442
fitter without its two multipliers, flops     5,873                5,334
whole fitter, cells                           105,531              56,886
whole fitter, flops                           8,293                6,933
whole fitter, placed WNS                      -0.79 ns             0.000 ns
whole fitter, placed TNS                      -12.9 ns             0
evaluator, cells                              6,719                5,021
cycles per fitted sample                      213                  209
cycles per table update                       about 9,500          about 11,300
============================================  ===================  ===================

The whole-fitter run after the change combined the final multiplier with the fitter core as it stood before its last
five steps (the three scan passes, the narrower gain shift and weight sum, the 45- and 46-bit P update, the copies of
the lambda shift and the fraction register). Those steps took the core alone from 34,095 to 31,442 cells, so the
final RTL should be near 54,000 cells. It has not been placed as a whole. From the flow's reports of the two
whole-fitter runs, before::

       105531 1.26E+06 cells
       Chip area for module '\fitter': 1264536.252000
    cells after repair_timing: 114623
    worst slack after repair_timing -7.940861301847235e-10
    tns max -12.87

and after::

        56886  8.2E+05 cells
       Chip area for module '\fitter': 819708.762600
    cells after repair_timing: 62294
    worst slack after repair_timing 1.028954699222595e-12
    tns max 0.00

Cause
-----

The fitter's own logic was 54,750 cells with ``fit_cmul`` as a black box. Most of it was not arithmetic but read
multiplexers on the flop arrays, each a 10-way AND-OR of 24 to 48 bits (about 13 cells a bit), and 16 kept
Kogge-Stone adders of 48 bits. The two multipliers took about 26,500 cells each. Their partial products were four
products of operand halves left to synthesis, and every full adder of their trees mapped its carry as a majority
of three gates.

Fixes in the fitter core
------------------------

* ``fit_adder`` has a ``GROUP`` parameter. ``GROUP = 4`` forms one tree carry per four bits at about half the
  cells, and every adder of the fitter and the evaluator uses it.
* The product pass runs over whole rows of P, even rows on the first multiplier and odd rows on the second, which
  reads through port B of the P macros while no write happens. Each multiplier owns its accumulators, so the operand
  read ports shrank from ten entries to three and the pass went from 55 to 50 read cycles.
* Every accumulation is one run of consecutive products that starts from zero in the adder loop. The accumulators
  lost their read port into the adders, their clear and their write select.
* One regressor read serves both multipliers, and one weight read serves the error sum, the weight update and the
  evaluator. The gains form a shift register read only at ``g[0]``.
* The P update divides by lambda and rounds in one stage, so the loop from read to write-back is 5 cycles instead
  of 7. The gain keeps 25 bits and two range flags, the weight sum is 40 bits, and the P update path 45 and 46 bits,
  with the ranges asserted in simulation.
* The lag search makes three scan passes and reads the correlations through one multiplexer. The divider setup uses
  the divider's own adder over five cycles, which removed the old worst path.
* Each of the four shifters of the P update has its own registered copy of the lambda shift, and the fraction
  register follows the divide count in every cycle instead of waiting for the compare. These removed the last two
  misses of the core's own logic, at -0.12 ns each.
* The evaluator multiplies by u in two passes of nine bits. This costs 44 cycles per index instead of 37, about
  1,800 cycles more per table update, against 992 cycles saved in the fit.

Fixes in the multiplier
-----------------------

* The real products are coded in radix-4 Booth rows and reduced by carry-save trees, in four stages with three real
  products.
* The carry of every full adder is written as ``(a ^ b) ? c : a``, which shares the first exclusive-or with the sum
  and maps to one multiplexer. This alone saved about 1,600 cells per multiplier.
* A plain ``+`` in stage 4 missed by 1.29 ns inside the fitter, and in stage 1 by 0.40 ns, because the product and
  operand registers are placed near their loads, far from the multiplier. Both adds now use a Brent-Kung adder with
  kept prefix nodes.
* ``conj_a`` is folded into the digit signs of k3 in stage 1 instead of fanning out through stage 2. This cut the
  stand-alone miss before repair from -0.61 ns to -0.06 ns.

Not checked, and weak points
----------------------------

* The multiplier meets timing only after ``repair_timing``, and its endpoints inside the fitter end at 0.00 to
  0.02 ns. Each Booth select drives about 34 loads. Synthesis of the same stage-2 RTL gave between -0.06 and
  -1.55 ns before repair from run to run, so the margin depends on the repair.
* Only the slow corner was timed, with the fitter placed alone and ideal clocks. The fast corner and the fitter
  inside the top are not checked. The next top run will give the latter.
* The top's own cell count against the sign-off bound of 48,000 is not measured. We expect about 60,000 at the top
  synthesis, which is still a miss.
* ``tests/unit/fitter/cmul_run.sh`` checked 603,084 products on three instances (``ROUND_BIT`` 19, 17 and 0) with
  extreme operands and both conjugate flags, and failed on three deliberately broken copies (a dropped stage-4
  carry, a missing Booth one select, a missing prefix fill bit) with 231,467 to 276,210 mismatches. Its run under
  Icarus did not finish in 15 minutes, so only Verilator has run it.
* The top testbench passes with ``bench_fit_cycles=209``, but its runs took 48 s and 61 s on a loaded machine
  against the 40 s budget (a miss)::

      PASS  bench        16 of 16 items passed, 92 s
              note: the runs took 61 s in all; over 40 s makes gatesim and mutants slow
      figures: bench_fit_cycles=209
