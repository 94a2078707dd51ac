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

Setup at slow on the top of dce03e5, against the same stages of the build of 3c07f8b (``fitter_stages.rst``):

=============================== ======== ======== ========== ===============================================
stage                           WNS (ns) TNS (ns) 3c07f8b    worst endpoint
=============================== ======== ======== ========== ===============================================
synthesis                       n/a      n/a      n/a        166,544 cells (167,057 at 3c07f8b)
placement, first repair, end    -1.122   -95.3    -0.029     ``u_fitter.update_level_im[80]``
placement, report               -1.188   -33.6    -0.033     ``u_fitter.divide_remainder[39]``
clock tree                      -0.689   -25.4    -0.011     ``u_fitter.setup_hot[2]``
global route, before repair     -1.127   n/a      -0.822     n/a
routing stage report            -0.747   -26.3    n/a        hold -0.001 ns
=============================== ======== ======== ========== ===============================================

The netlist is not the one that 3c07f8b placed. Its flops differ only by the merged selects' names, but the top's
synthesis does not repeat byte for byte (a known weakness), and this one has 513 cells fewer; the placement that
follows differs throughout.

The placement's report is led by a chain that its second setup repair strung after the chains were removed: 40
``sg13g2_buf_2`` (``rebuffer18251`` to ``rebuffer18290``) one after another within 25 um of each other, 4.9 ns of
delay on the path from ``u_fitter.divide_hot`` into ``divide_remainder[39]``. ``flow/place.tcl`` removes chains of
three or more after the first repair only; the clock-tree stage removes them after each of its repairs (307 and
82 buffers here), so the chain does not reach the tree's result.

What the tree leaves is genuine wire. Its worst path runs from ``divide_hot`` through the divider's operand select
and 49-bit adder, whose cells lie near x = 430 to 600 um, to logic of the sequencer near x = 2,200 to 2,400 um
(``_158362_``, ``_264395_``) and into ``setup_hot[2]``: two buffered wires of 0.374 and 0.291 pF carry it across
1.8 mm of the fitter, whose cells span x = 590 to 3,900 um (5% to 95%) in a band from y = 1,450 to 2,060 um. The
build of 3c07f8b placed the same family at -0.029 ns. The flow as it stands makes no effort to keep the divider
and the sequencer together, so which of the two placements a synthesis gets is left to chance; this was not
changed in this build.

The build was still in its second ECO round when this was written (the first had asked for another), so its
lane-tap and closure stages, its final stage and any sign-off run of it are still to come, and none of its figures
past the routing stage's report is known. With the routing stage 0.75 ns short, against the -0.665 ns from which
the build of 3c07f8b closed, it may not close by the flow as it stands.
