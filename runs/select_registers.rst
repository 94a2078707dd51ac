Fitter select registers and the rtl check
=========================================

The top's whole sign-off run of the build of 3c07f8b (``runs/fitter_stages.rst``) failed ``rtl`` on 128 register
bits, and this record follows that miss to its mend and to the layout of the mended RTL.

Cause
-----

The failing bits were the fitter's multiplier operand registers ``m2_a_re`` (32 bits, found to differ) and
``m1_b_re``, ``m1_b_im``, ``m2_b_re`` and ``m2_b_im`` (96 bits, not matched). Each reads the objective's operand
selects, and in the RTL of 284bc88 several of those held the same next state:

=========================== =========================================== ======================================
register kept by synthesis  RTL registers with the same next state      next state
=========================== =========================================== ======================================
``a1_square_p[0]``          ``a2_object[0]``, ``b2_object[0]``          objective, next step 0
``a2_object[1]``            ``b2_object[1]``, ``b1_object[0]``          objective, next step 1
``search_start``            ``b1_object[2]``                            objective, next step 8
=========================== =========================================== ======================================

``a2_object`` and ``b2_object`` were assigned one expression, and the others are the same function written two
ways (``search_start`` from the present state and step, ``b1_object[2]`` from the next). Synthesis kept one flop
for each group (which of its passes merged the second kind was not traced), so four registers of the RTL (``b2_object[1]``, ``b1_object[0]`` and two dead bits of ``update_level``) had no partner in the netlist,
and the check could not pair the operands' next states. The behaviour was the same: ``equiv`` proved the final
netlist equal to the synthesized one, and the testbench passed on both netlists (``gatesim``, 24 of 24). A partial
equivalence of the merged operands was also tried in a scratch folder; its scripts were not kept, and no figure
here rests on it.

Mend
----

Commit dce03e5 holds each objective select once: ``a1_square_p[0]`` also selects r00 and r11 into the second
multiplier at step 0, ``b1_object[0]`` selects r01 and r10 swapped into it at step 1, and ``search_start`` selects
r11 into the first multiplier at step 8. ``a2_object`` and ``b2_object`` are gone and ``b1_object`` has two bits.
The assertion that ``search_start`` equals objective step 8 already stands in the RTL. The netlist is the one that
synthesis made before, with one name for each merged flop: the top synthesizes to 166,544 cells and 11,214 flops
(167,057 and 11,215 at 3c07f8b).

* Top bench on the mended RTL (``signoff run signoff/dpd_top.toml --only bench`` at dce03e5): 18 of 18 items,
  ``bench_fit_cycles`` 231.
* ``signoff run --only rtl`` on the floorplan database of the build of dce03e5 (the synthesized netlist with its
  scan flops), from a copy of the top's configuration that names that database in ``files.odb``::

      FAIL  rtl          7 of 8 items passed, 588 s
              fail pending/registers: nothing fails under the pending row dpd_top:rtl:registers: remove the row
              note: not a full proof: 1 of 36660 compare points rest on 20000 random cycles (bridge_address[13])

  Registers: 12,018 of 12,019 next states proved equal to the RTL, the last over 64 random runs of 20,000 cycles;
  ports, 137 of 137 outputs, clocks and resets of 11,535 registers and 1,434 macro inputs proved. The only failure
  was the pending row, which commit cb49dcc removed. No register of the RTL is left without a partner.

So the miss was the register correspondence, not a reachable difference, and the rtl check itself is the test that
failed before the mend and passes after it.

Layout of the mended RTL
------------------------

The machine that held the build of 3c07f8b was replaced, so both levels were built by ``make`` in a build folder
that started empty, from the RTL of dce03e5: the lane (``make lane``, 6 threads, 98 minutes while the top's
synthesis and bench shared the machine) and then the top (``make top``, 8 threads).
