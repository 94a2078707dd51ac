RTL change: clock gates open during reset
=========================================

Failing test
------------

``signoff``'s gate-level simulation of the top failed its ``registers`` run from each of its three random start
states, on the synthesized and on the final netlist (whole run at commit cc0f7fc, ``runs/top_route.rst``)::

  ERROR: 10870000 CONST after reset at 485c reads 06330b79, expected 00000000 (mask ffffffff)
  ERROR: 11070000 COEF after reset at 488c reads 000073d9, expected 00000000 (mask ffffffff)

The same bench on the RTL of both levels, built with Verilator with every register at a random start value
(``tests/random_start/run.sh``, the RTL of commit 2ab66a8 with the old ``clock_gate``), failed from nine seeds of
ten: seeds 1 to 5 and 8 to 10 read a lane's CONST and COEF words, and seed 6 the fitter's WEIGHT words.

Cause
-----

The registers behind a clock gate (a lane's constellation and coefficient words, the fitter's weights, P
products and gains, the evaluator's multiplier) reset asynchronously from their reset synchronizer, and their
gate stays closed until a write. A simulator applies an asynchronous reset on its falling edge. A synchronizer
that starts at 0 holds its output low from the first instant, so there is no falling edge; the registers on the
free clock are still reset by the clock edges during reset, but those behind a closed gate see none and keep their
start value. The circuit itself resets them by level; the simulations, ours and any user's, do not.

Fix
---

``clock_gate`` has a reset input, and its gate is open while that reset is asserted (``GATE = enable | ~rst_n``,
one gate more before the latch). The registers behind it then see clock edges during reset in any simulator. Every
instance takes the reset of its registers. The change costs one gate per clock gate: 24 in a lane and 33 at the top.

The same commit names one register for the first multiplier's third window select: ``b1_window[2]`` had the same
next state as ``a2_unit``, synthesis merged the two, and the rtl check then reported ``m1_b_re[0]`` to ``[22]``,
the only register that read it, as different from the RTL. Whether the merge is the cause is not proved: the
recomputed reciprocal is the other operand of those 23 bits. The next whole run shows it.

Results
-------

* ``tests/random_start/run.sh``: seeds 1 to 10 pass on the new RTL; the old clock gate
  (``tests/cases/random_start_bad/clock_gate.sv``) fails seeds 1 to 6 and 8 to 10. Both run in CI.
* ``signoff run --only lock,design,bench`` passes at both levels on the new RTL (lane latency 21 cycles, fit
  cycles 209).
