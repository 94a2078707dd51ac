Fitter: area and timing
=======================

The fitter was synthesized with the flow's settings and placed alone (global placement at about 50%
utilization, ``repair_design``, ``repair_timing``), then timed at slow_1p08V_125C with 0.42 ns of setup
uncertainty (0.22 ns plus 0.2 ns for the scan multiplexer) and a 5% late derate, with ideal clocks. Each RTL
change below kept the fitter bit-exact against ``model/fitter.py`` on the nine runs of ``tests/unit/fitter``.

=============================================  =======  =======  ==========  ==========  =========  =======
RTL                                            cells    flops    unplaced    placed      TNS        cycles
=============================================  =======  =======  ==========  ==========  =========  =======
first RTL, one datapath per array entry        96,079   6,539    -1.54 ns    not run     n/a        203
leading-one search and multiplier last stage   96,079   6,539    -0.33 ns    not run     n/a        203
shared datapaths, three-product multiplier     76,615   6,246    -0.64 ns    -2.77 ns    -5,872 ns  203
selects decoded early, one copy per group      75,729   7,076    +0.08 ns    -1.79 ns    -1,759 ns  203
fourth multiplier stage, kept prefix adders    105,531  n/a      -0.11 ns    -0.79 ns    -12.9 ns   213
=============================================  =======  =======  ==========  ==========  =========  =======

Cells are after synthesis, with ABC's buffering limited to a fanout of 16 in the measurement script (the flow's
own script buffers by wire load and built over 80,000 ``buf_1`` in the first fitter).

Causes and fixes
----------------

* The reciprocal's leading-one search was a 48-stage priority chain. It became a one-hot select at no cost in
  cycles.
* Twenty saturators, ten gain roundings and twenty 48-bit accumulate adders, one per array entry, became one
  shared datapath per multiplier. This took the fitter from 96,079 to 76,615 cells.
* After placement, ``repair_design`` turned the clears and selects of the arrays into long ``buf_1`` chains
  (``acc_clear`` drove 960 bits through 7,194 buffers). Every high-fanout select is now a registered one-hot
  signal decoded a cycle early, with one copy per group of 24 to 64 loads.
* The remaining misses were wide carry-propagate adds. Synthesis maps them as near-ripple chains, which cost 0.10
  to 0.15 ns a bit once placed, so every stage with an add wider than about 35 bits failed. The complex
  multiplier gained a fourth stage (carry-save compression, then the final add), and the wide adds use a
  Kogge-Stone adder whose prefix levels are kept through synthesis (a 57-bit add: 1.86 ns against 3.45 ns). A
  carry-select adder as in "A High-Speed Parallel Architecture for Ripple Carry Adder with Fault Detection and
  Localization" (section 2) was tried first on the accumulate and was slower after synthesis.

Open
----

The last row still misses by 0.79 ns placed, in the lag search's divider setup and a few partial products, and
the kept adders cost about 30,000 cells. The top's own cells are far over the plan's 16,000 (about 118,000 at
synthesis), almost all of it the fitter, whose two complex multipliers of 32 by 24 bits alone take about
30,000 cells. Narrower operands would change the fixed-point model and were not tried.
