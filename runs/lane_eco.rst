Lane: timing repair after routing
=================================

The lane routed clean but missed timing once its wires were extracted: -3.12 ns of setup at the slow corner
and -0.379 ns of hold (``lane_routing.rst``). Commit 35add1e holds the ECO stage and the repair changes
described here.

Cause
-----

Two kinds of path carried the miss. Reset and control nets were buffered during placement with
``sg13g2_buf_1`` trees that, once routed, drove 0.2 to 0.4 pF of wire (some detouring round the macro column)
with slews up to 2.6 ns. And cells moved east of the column before global routing to keep nets off the macros
were left with long wires (the ``gain0[3]`` path). Both are only visible on extracted wires, so they were
repaired there.

Fix
---

* Repair on global-route wires now bars ``sg13g2_buf_1``, sets a 1.2 ns slew limit for the flow only, and runs
  ``repair_design`` before ``repair_timing``.
* A post-route ECO stage (``flow/eco.tcl``, ``make LEVEL=dpd_lane eco``) extracts slow and fast parasitics in one
  session and repairs in another, since extraction beside the router breaks its wires (DRT-1010). The repair
  opens incremental global routing before any edit, balances the gated clock branches on routed wires, sizes up
  or buffers the drivers of slew and capacitance misses, repairs setup and hold with both corners loaded,
  splits any buffer with more than eight loads, reroutes the touched nets and fills. A round whose routing
  leaves markers, or that is no better than the one before, ends the ECO on its input.
* The first ECO inserted buffers before opening incremental routing, which left 33 nets without guides and
  without wires. Opening it first fixed that.

==============================  =================  =================  =============  ==========  =====
run                             setup slow (ns)    hold slow / fast   slew / cap     core skew   DRC
==============================  =================  =================  =============  ==========  =====
routed, extracted               -3.120 / -37.96    +0.029 / -0.099    106 / 64       0.798       0
route with the new repair       -2.956 / -7.20     +0.026 / -0.061    4 / 20         0.770       0
ECO round 1 (delivered)         -0.171 (signoff)   see below          1 / 0          0.496       0
==============================  =================  =================  =============  ==========  =====

A second round stalled in detailed routing at 26 markers past iteration 60 and was stopped, so the delivered
build is ``make LEVEL=dpd_lane views ECO_ROUNDS=1``. Cell area went from 483,891 to 492,708 um2.

Sign-off on the ECO database
----------------------------

``signoff run signoff/dpd_lane.toml --only timing`` and ``--only layout``:

* layout: placement 3/3, antenna 1/1, grid 7/7, routing 6/6 (0 opens, 0 markers), macros 7/7, all pass;
* timing passes: parasitics, corners, constrained, sdc, exceptions;
* slack fails: setup in ``func`` at slow -0.171 ns on 3 endpoints (``u_predistorter.gain1[11]_reg`` to
  ``hi_ri1[11]_reg/D``), and output hold in ``shift`` at fast -0.025 ns on 12 ``dac_data`` endpoints, whose
  registers are clocked about 0.2 ns before the scan clock's mean arrival;
* electrical fails: ``u_sfifo.u_mem/A_DIN[15]`` slew 0.650 ns against 0.595 ns, and 28 ports without a buffer
  (``align_dac``, ``core_rst_n``, ``dac_data[*]`` and others);
* clocks fails: clock-pin slew at typical 474.9 ps against 150 ps on 23 pins under one ``dac_clk`` buffer that
  sits at y = 790 um and drives the DAC-stage registers at y = 158 um.

Clock insertion and skew from ``signoff/scripts/clock_tree.py`` on the same database:

======  ===============  ==============  ===================
corner  core_clk skew    dac_clk skew    insertion (<= 2.7)
======  ===============  ==============  ===================
slow    0.496 ns         0.383 ns        2.455 ns
typ     0.319 ns         0.248 ns        1.499 ns
fast    0.248 ns         0.198 ns        1.045 ns
======  ===============  ==============  ===================

Open
----

* The split ``dac_clk`` buffer's placement in ``flow/eco.tcl`` was changed after the delivered build, to put the
  copy at the middle of its own loads; that change has not been run, and the next ``make`` reruns the ECO.
* The unbuffered ports need buffers at the ports in placement.
* A second ECO round must route clean to take the last setup, hold and slew misses.
