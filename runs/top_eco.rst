Top: an ECO round on the routed top that made it worse
======================================================

The routed top of commit 2ab66a8 (``runs/top_route.rst``) was given the lane's ECO rounds (``flow/eco.tcl``, two
rounds, a repair limit of 95%), at commit 3a5fb4d, with 4 threads. The first attempt stopped at the legality
check after placement: 1,352 cells that routing's repair had placed without padding failed the padding check
(DPL-0033). The check now runs without padding, and the second attempt ran both rounds in 55 minutes.

Round 1
-------

From ``build/dpd_top/eco_1.rpt`` and ``eco_2.rpt`` (extracted, at slow unless named; the flow's constraints):

=====================  =========================  =========================
figure                 routed top (route.odb)     after round 1 (eco_1.odb)
=====================  =========================  =========================
setup slow (ns)        -1.670                     -4.786
setup TNS slow (ns)    -326.7                     -233.2
hold slow / fast (ns)  -0.024 / -0.195            -2.575 / -1.471
slew misses            127                        99
capacitance misses     120                        31
core_clk skew (ns)     0.607                      3.245
=====================  =========================  =========================

The round moved 33 clock-tree branches, sized 116 drivers, and its repair inserted 710 buffers, resized 859 cells
and added 52 hold buffers; the setup repair read -1.172 ns before and -0.760 ns after on its own wire estimates.
It touched 4,275 nets, destroyed 3,456 wires, and detailed routing went from 25,717 markers to 0, with 177
antenna diodes in two more routing passes.

The extraction after it shows why it lost: rerouted nets run far beyond their pins. The worst setup path now
passes a ``sg13g2_nand2_2`` that drives 1.247 pF; its net joins two pins 513 um apart and is 5,545 um long, and
its global-route guide in ``eco_1.guide`` already climbs 400 um north and back. The clock pins of some fitter
registers see 5.6 ns of slew. The ECO's rule kept the better database, which was ``route.odb``, so the round
changed nothing that was delivered.

The cause of the detours is not found. The routing layers (Metal2 to TopMetal1) are stored in the database and
were in force; the layer adjustments of the routing stage are not, so the incremental global route had more
room, not less. The top's final stage reads its routed database again, and the ECO stays with the lane.
