Lane: rerun with port buffers
=============================

The lane's sign-off run left five items open (``lane_signoff.rst``), and two of them pointed at placement: 28
ports with no buffer, and output hold in shift on ``dac_data``. We reran the lane from placement with
``buffer_ports`` on every input and output and with ``sg13g2_buf_1`` barred from placement repair, to see whether
the routed lane would close them. It did not reach a new database, and the lane stays at the ECO round 1 database
of commit 35add1e. The attempt is recorded here because it changed the flow.

What happened
-------------

* Placement inserted 84 input and 86 output buffers (``sg13g2_buf_4``) and ended at 31,699 cells, 52.3%
  utilization, -0.031 ns of setup and -0.508 ns of hold on placement wires.
* The first global route overflowed by 57 (38 on Metal2, 19 on Metal4) in a strip at x = 367 to 374 um beside the
  macro column, on ``clknet_leaf_6_core_clk`` and ``u_predistorter.bypass0_data[7]``. The shadow search moved 19
  cells east of the column and still left three nets across it. Repeating the search three times cleared the
  overflow before repair.
* After repair on global wires the incremental route again ended with overflow (GRT-0116), on nets that repair had
  buffered across the column. A full route after another shadow search was clean, and detailed routing ended at 0
  markers and 0 antenna violations, with -0.481 ns of setup and -0.128 ns of hold on global-route wires.
* The tree builder, fed the new netlist, put a chain of 20 delay buffers (``delaybuf_0`` to ``delaybuf_19``) at
  the ``core_clk`` root to balance the macro tree against the registers. On extracted wires the registers' clock
  arrivals spread from 1.881 to 3.284 ns at slow, against 0.496 ns of skew and 2.455 ns of insertion in the
  delivered lane. The ECO's tree walk then stopped on a delay buffer that it does not know
  (``eco.tcl, 248 key "delaybuf_19_core_clk" not known in dictionary``).

Decision
--------

==========================  ===================  ===================
figure                      delivered (35add1e)  rerun
==========================  ===================  ===================
port buffers                all but 28 ports     every port
cells after placement       n/a                  31,699
global route overflow       0                    57, then 0 after three shadow searches
setup, global route wires   -2.956 ns            -0.481 ns
core_clk spread, extracted  0.496 ns (ECO)       1.403 ns (routed)
reached                     ECO, GDS, sign-off   detailed route
==========================  ===================  ===================

The rerun would need a tree built without the root delay chain and an ECO that knows delay buffers, so at least
two more lane runs. We kept the delivered lane so that the top could be routed against its views. Port buffering
and the ``sg13g2_buf_1`` bar now apply at the top only, and the lane's place and route settings are the ones
that built the delivered lane. The repeated shadow search was taken back out. The lane's port buffers and shift
hold stay open in ``signoff/pending``.

Not checked: whether the delay chain comes from the port buffers or from the barred cell, since the two changes
were made together.
