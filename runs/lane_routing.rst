Lane: routing around the macro column
=====================================

The lane's first global routes overflowed by 2,045 to 3,594 in every arrangement (``lane_first_layout.rst``).
These runs found the cause, set the outline from the placed area, and routed the lane clean, at commit ae9c3a5. Figures are at
slow_1p08V_125C.

Cause
-----

The SRAM's LEF obstructs Metal1 to Metal4 over the whole macro, and the lane routes no higher than Metal5, whose
tracks run east and west. A macro is therefore a wall for every vertical wire, and the bands between the macros
open only at their east ends. In the hand-over run 3,496 of the 3,594 overflowing gcells had a capacity of zero
and lay over ``u_tbl0`` and ``u_tbl1``. The placer does not see the wall, and the band fences had been created
as regions without a group, which global placement ignores: the table band held 1,753 cells unrelated to the
tables, and 359 nets left it, 213 of them straight across ``u_tbl0``. The router does not detour 700 um round
the east end of the column and accepts the overflow instead.

.. image:: dpd_lane_congestion_before.png
   :width: 45%
.. image:: dpd_lane_congestion_after.png
   :width: 45%

Fix
---

* The outline follows the placed area, as the statement of work asks: 459,758 um2 of cells and 340,387 um2 of
  macros with their 10 um halos, over 0.56, give 1,428,830 um2 of core. With a height of 1.2 times the width
  this is a die of 1,109.76 by 1,330.56 um on the track and row grids (56.1%).
* The bands are 130 um (tables) and 65 um (FIFO), sized for 75% of the tracks at their mouths, and each band's
  region now has a group, so only the band's own logic is placed in it.
* Before global routing, clock and repair buffers that the legalizer left in a band move to the side of their
  pins, and the cells of any net that still crosses a macro in a first global route move just east of the
  column (17 and 21 cells in the final run).

==================================  ==========  ================  ==============  ========  =====
run                                 stage       WNS / TNS (ns)    hold (ns)       overflow  DRC
==================================  ==========  ================  ==============  ========  =====
hand-over, 1,050 x 1,260 um         cts         -0.127 / -0.226   +0.035          3,594     
new outline, bands 65 and 130 um    cts         -0.008 / -0.008   +0.026          818       
bands with groups                   cts         +0.002 / 0        -0.014          285       
placement density 0.55              place       -0.013            +0.036          703       
groups and shadow moves             route       -1.004            -0.011          0         0
same, extracted                     final       -3.120 / -34.57   -0.379          0         0
==================================  ==========  ================  ==============  ========  =====

Lowering the placement density made the crossings worse (9 to 37 nets), so it was dropped.

Routed result
-------------

Detailed routing ends at 0 markers after three iterations, with 0 antenna violations. signoff's layout checks
pass on the final database (``--only placement,macros,grid,routing,antenna``)::

    PASS  placement    3 of 3 items passed, 8 s
    PASS  antenna      1 of 1 items passed, 20 s
    PASS  grid         7 of 7 items passed, 24 s
    PASS  macros       7 of 7 items passed, 26 s
    PASS  routing      6 of 6 items passed, 79 s

``core_clk`` insertion is at most 2.24 ns (limit 2.7 ns), but the skew is 0.94 ns against 0.6 ns, because the
gated coefficient branch arrives at 1.30 ns.

Open
----

Timing fails after extraction: -3.12 ns of setup at the slow corner in ``func`` and -0.379 ns of hold (-0.291 ns
at the fast corner). The worst paths run through ``sg13g2_buf_1`` fanout trees on reset and control nets that
drive 0.2 to 0.4 pF of wire, with slews up to 2.6 ns, and through long wires from the cells moved east of the
column. Timing repair on routed parasitics and an ECO stage follow. DRC and LVS decks were not run on this GDS.
