Closure of the repaired RTL's layout
=====================================

The repaired RTL's first layout (``repair_layout.rst``) left the lane with three slack misses and a clock slew
miss, and the top with a setup miss, DAC output hold misses in shift, one clock buffer over its fanout limit and
untimed scan outputs. Each had one cause that the flow could reach, so we changed the flow and not the design.

Lane: closure round
-------------------

The lane's ECO rounds had ended on ``eco_1.odb``, because the third round's input was no better than the
second's. Its misses were not in the clock tree but behind weak drivers, as sign-off's paths show::

    4   75.1598    0.4797    0.4376    2.8191 ^ fanout2177/X (sg13g2_buf_1)
    8  187.5164    1.1766    1.0936    3.9127 ^ fanout2173/X (sg13g2_buf_1)
    8  208.8872    1.3177    1.2712    5.1839 ^ fanout2172/X (sg13g2_buf_1)
    ...                                        -0.2134   slack (VIOLATED)   (to lrb_rdata[0])

    4  221.0093    1.3909    1.2763    3.4336 ^ u_predistorter.gain0[4]_reg/Q (sg13g2_sdfrbpq_1)
    ...                                        -0.0518   slack (VIOLATED)   (to u_predistorter.lo_ri0[19]_reg)

The placement stage's repair had built the fanout chains from ``sg13g2_buf_1``, which the ECO rounds bar for new
cells but never resize, and the ECO's weak-driver sizing runs only in the top's fourth round. The clock slew miss
was on registers that the first round's clock balance had left on upper-level nets
(``u_sfifo.a_addr[0]_reg`` on ``clknet_6_4_0_core_clk_regs``, 491 ps at typ).

A closure round now follows the ECO at the lane (``make LEVEL=dpd_lane closure``, ``flow/dpd_lane/closure.tcl``),
on its own extraction and without moving any clock branch. It buffers the clock pins over 0.20 ns at slow with a
``sg13g2_buf_8`` amid each group within 40 um, sizes the drivers on setup misses whose slew is over 0.5 ns (up to
three passes), repairs setup with a margin of 0.03 ns and hold, and reroutes the touched nets. The final stage
reads its database.

From ``build/dpd_lane/closure.rpt`` (the round's own extraction, slow capacitance 12% above nominal)::

    closure, extracted from eco.odb
      setup_slow   -0.226  tns -0.287  hold 0.133
      setup_fast   1.820  tns 0.000  hold -0.041
      clock pins over 0.20 ns at slow: 19
    after 12 clock pin buffers and 9 weak driver changes
      setup_slow   0.067  tns 0.000  hold 0.046
    after repair, on the extracted wires of the old cells
      setup_slow   0.045  tns 0.000  hold 0.133
      setup_fast   1.820  tns 0.000  hold 0.051
    closure: 97 nets rerouted, 0 routing markers

The first lane built with the round had its final stage still reading ``eco.odb``, so its sign-off figures equalled
the old lane's to the last digit. ``flow/final.tcl`` now reads ``closure.odb`` at the lane.

=============================  ==================  ==================
sign-off, slow unless named    before (eco_1.odb)  after (closure.odb)
=============================  ==================  ==================
setup, func                    -0.052              +0.049
output setup, ``lrb_rdata``    -0.213              pass
hold, func, fast               -0.032              +0.038
clock slew, typ (limit 150)    491 ps              145 ps
=============================  ==================  ==================

Lane views with the scan arcs
-----------------------------

The lane's views are now written from ``constraints/dpd_lane.views.sdc`` with ``scan_en`` free, so that the AND
gates on the lanes' ``scan_out`` keep an arc in the model: ``scan_out[0]`` from ``core_clk`` and ``scan_out[1]``
from ``dac_clk``, and ``scan_in`` and ``scan_en`` have setup and hold arcs. The top's crossing waiver for
``scan_out`` in func now covers the ``dac_clk`` chains' path to a port timed against ``core_clk``.
