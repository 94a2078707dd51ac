Lane: port buffers, clock-pin slew and the DAC output in the ECO
================================================================

The lane of ``lane_rebuild.rst`` left three rows open at sign-off: 15 switching ports met logic with no buffer,
one clock pin (``u_sfifo.a_addr[0]_reg/CLK``) saw 156.33 ps of slew at typical against 150, and ``dac_valid``
missed its output hold in shift by 0.060 ns. All three were left by stages that never look at them, so we added
them to the lane's ECO rounds, which already work on extracted parasitics.

Changes
-------

* Port buffers (``flow/eco.tcl``). A port whose net meets anything but buffers, delay cells or antenna diodes gets
  an ``sg13g2_buf_4`` at its pin, clock ports aside. The first round found 42 such ports on the routed lane,
  counted the way sign-off counts them. An output keeps its name on the net between the buffer and the pin, since
  the netlist writer names the port's net after the port.
* Clock-pin slew. Slews at typical run at about two thirds of slow's (0.156 against 0.236 ns on the pin above), so
  the ECO holds every register clock pin to 0.20 ns at slow, 12% inside the limit. A clock buffer over it is
  sized to ``sg13g2_buf_16``, or split if it is one already. The first round sized
  ``clkbuf_6_1_0_core_clk_regs``, which drove 256 fF to eight pins, and no pin was over afterwards.
* Extraction as sign-off does it: capacitance 12% up at slow and 12% down at fast, resistance unchanged
  (``rc_correlation.rst``). The final stage reads its own extraction, so ``final.rpt`` gives sign-off's figures.
* The final stage renames any net that has an instance's name, because Verilog has one name space for both.

Runs
----

Every run started from the same routed database, which the committed flow rebuilt from an empty folder figure for
figure (placement -0.009 ns, tree +0.009 ns, as in ``lane_rebuild.rst``). A first lane run with the fitted wire
values of ``rc_correlation.rst`` placed at -0.015 ns but stopped in global routing (GRT-0116, 57 edges over
``u_tbl1``), and the lane went back to the platform's values.

===  ======================================  =================  =================  ==========================
run  ECO setting                              kept round         flow, extracted    sign-off
===  ======================================  =================  =================  ==========================
1    as committed at 2315db7, margin 0.05     2 of 3             +0.092 / +0.022    setup -0.011 ns (two
                                                                                    clock-gate enables behind
                                                                                    a port buffer), rtl and
                                                                                    gatesim failed on names
2    setup margin 0.15                        1 (round 2 worse)  -0.048 / +0.023    setup -0.048 ns on
                                                                                    ``dac_valid``
3    margin 0.15, no balancing under 0.5 ns   1 (round 2 worse)  -0.048 / +0.023    not run
4    margin 0.05, names kept (0d20667)        1 (round 2 worse)  -0.053 / +0.024    see below
===  ======================================  =================  =================  ==========================

(Flow figures are setup at slow and hold at fast on the ECO's own extraction of the kept database.) In runs 2 to
4 the second round's repair read +0.150 ns on its estimated wires and -0.104 to -0.163 ns once rerouted and
extracted again, so the rounds kept the first. Run 1's first round ended on an edit of ``flow/eco.tcl`` made while
it ran; OpenROAD reads its script as it goes, and rounds 2 and 3 were run by hand with the same commands. Since
then no flow script is edited while a stage runs.

Sign-off of run 4
-----------------

``signoff run signoff/dpd_lane.toml -j 6 --record`` on the lane of commit 0d20667 ends SIGNOFF OPEN with 28
checks passed, among them bench, mutants, coverage, gatesim, equiv, rtl, crossings, routing, antenna, LVS, the
kit's DRC, power (65.36 mW) and IR drop, and one open row:

* electrical passes: every switching port has its buffer (the row is removed from ``signoff/pending``);
* clocks passes: clock-pin slew within 150 ps at typical (row removed);
* output hold in shift passes on ``dac_valid`` (row removed), with 0.81 ns of delay cell on its path;
* slack fails on one endpoint, ``output_setup/func/slow_1p08V_125C``, -0.053 ns from ``dac_valid_reg/Q`` to the
  port::

       2    0.085    0.545    0.691    1.956 ^ dac_valid_reg/Q (sg13g2_sdfrbpq_1)
       1    0.004    0.064    0.812    2.769 ^ hold4844/X (sg13g2_dlygate4sd3_1)
       1    0.022    0.059    0.170    2.938 ^ port_buffer_4/X (sg13g2_buf_4)
                                      -0.053   slack (VIOLATED)

  The same figure came from the ECO's own extraction, so flow and sign-off now agree on it.

Cause and what is open
----------------------

``dac_valid`` is timed against two references. In ``func`` it has 4.3 ns against the lane's ``dac_clk`` pin. In
``shift`` it must hold 0 ns against the mean ``scan_clk`` arrival of all the lane's registers, which the
``core_clk`` tree sets, and the ``dac_valid`` register is clocked 0.375 ns before that mean, so hold repair puts
0.81 ns of delay cell on its path. Its register also drives 85 fF of the lane's own logic. The two budgets leave
no room for the ECO's noise of about 0.1 ns between rounds. The cure is in the lane's clock plan, a ``dac_clk``
tree built to the ``core_clk`` mean at the port registers, which needs a lane run from the tree onwards and, at
the top, a matching trunk (specification, Insertion plan). The miss stays in ``signoff/pending`` with this cause.

Not run: a whole sign-off run on runs 1 to 3 (run 1 was judged on the checks that failed, run 3 not at all).

Run 5: delay cells shortened, fanout of antenna diodes left alone
-------------------------------------------------------------------

A probe on the lane of run 4 swapped ``hold4844`` for smaller cells while the hold of every path through it stayed
above the 0.05 ns margin at both corners. It went down to ``sg13g2_buf_2`` with 0.052 ns of hold left at fast, and
setup at slow went from -0.053 to +0.015 ns. Hold repair had chosen the 0.81 ns cell on the first round's
estimated wires, where the new port buffer's net had no wire yet. The ECO now shortens every delay cell that sits on
a setup miss in this way, before its repair on the extracted wires and again after hold repair
(``flow/eco.tcl``, hold cell sizing).

The first round runs before the cell exists, so the shortening happens in the second round, and that round had
always come out worse. Its report named the cause::

    21    0.453    1.428    0.849    4.359 ^ lrb_addr[1] (in)
     8    0.337    1.073    0.751    4.276 ^ fanout4828/X (sg13g2_buf_2)
     8    0.319    1.019    0.812    5.658 ^ fanout4866/X (sg13g2_buf_2)
                                    -0.101   slack (VIOLATED)

OpenSTA counts antenna diodes into a net's fanout, and sign-off does not (its electrical note says so). Six port
nets of ``lrb_addr`` were over the limit of 8 by their diodes alone (``port_buffer_10/X``: 16 loads, 5 of them
logic), and ``repair_design`` split them with ``sg13g2_buf_2`` cells whose real wires it could not see. Nets over
the limit only by their diodes are now kept from ``repair_design``. A trial that only raised the balance trigger to
0.5 ns still ended its second round at -0.101 ns, so the clock balance was not the cause.

=====  ============================  =========  =========  ========  ========  ==========
round  extracted from                setup      TNS        hold      hold      core_clk
                                     slow (ns)  slow (ns)  slow      fast      skew
=====  ============================  =========  =========  ========  ========  ==========
1      ``route.odb``                 -0.482     -0.679     -0.117    -0.079    0.557
2      ``eco_1.odb``                 -0.092     -0.311     +0.107    +0.001    0.478
3      ``eco_2.odb``, clean, kept    +0.052     0          +0.183    +0.015    0.476
=====  ============================  =========  =========  ========  ========  ==========

The second round shortened ``hold4844`` (``dac_valid``) and ``hold4804`` (``lrb_addr[1]``) to ``sg13g2_buf_2``.
The rounds ran in a folder of their own with the committed ``flow/eco.tcl`` of 7a3a8c8, and their databases were
moved into ``build/dpd_lane`` with the ECO's stamp renewed, since make runs the same rounds on the same inputs.

``signoff run signoff/dpd_lane.toml`` on this lane: every check passes, setup +0.052 ns and hold +0.003 ns, power
65.07 mW. The first run failed only because the pending row of ``dac_valid`` no longer had a miss under it. The
row was removed and the run repeated with ``--record`` (see ``runs.rst``).

