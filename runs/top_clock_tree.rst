Top: clock tree
===============

The stock tree at the top missed every clock target. It put the SRAM clock pins on a macro tree of their own
(4.71 to 4.91 ns), spread the top registers from 1.63 to 4.5 ns and left 3.0 ns of skew on ``core_clk`` and
1.77 ns on ``dac_clk``. The top now builds its own trunks in ``flow/dpd_top/clock_tree.tcl``, called from the
level's own ``flow/dpd_top/cts.tcl``. The Makefile's ``cts`` rule takes ``flow/$(LEVEL)/cts.tcl`` where it exists.

Tree
----

``core_clk`` enters at the middle of the north edge. A root buffer under the pin drives a spine down the gap
between the P matrix macros and the predistorter buffer, to two rows above the band's bottom edge. There a
two-level H-tree of ``sg13g2_buf_16`` repeaters (one every 300 um at most) reaches a leaf above each lane's
``core_clk`` pin, so the four leaves are equally far from the root. Each leaf drives three taps:

- the lane tap, right above the lane's pin
- a column register tap at the centroid of the top registers in the band column above that lane
- a column gate tap at the centroid of the clock gates in that column

The tree builder then builds only the tap nets and the clock gate outputs (``clock_tree_synthesis -clk_nets``,
cluster size 8, 100 um between buffers), so the trunk stays as placed. ``dac_clk`` runs from a root buffer at the
south middle along the strip under the lanes, one run of repeaters to each lane's ``dac_clk`` pin and a fifth
tap for ``align_sync`` and the reset synchronizer. ``fb_clk`` and ``hclk`` are plain trees from their pins.

Three steps were needed beyond the trunk.

- Clock gates. The fitter's datapath gate drove 1,763 flops across the band through a tree 15 to 16 buffers
  deep, 1.9 ns after the rest of the domain, and padding every other group up to it put the lane flops at
  5.1 ns. Every gate now moves to the centroid of its registers, and a gate whose registers lie in several
  columns gets a copy per further column.
- Balance. The lane's Liberty view gives its internal latency as min and max clock tree paths. Every group
  (a lane pin plus the middle of that range, a column, a gated branch) is measured at the slow corner after
  legalization and padded with ``sg13g2_buf_4`` in front of its tap to the latest group's mean. The first
  pass takes 0.2 ns a stage and the second uses the stage delay that each group showed.
- SRAM clock pins. They are disconnected before the tree is built and joined afterwards to the nearest
  ungated leaf of their clock that has room under the fanout limit of 8.

Runs
----

We ran the tree twice. The trial took the first placed top (old fitter RTL, early lane views of the
1,050 by 1,260 um lane) through the tree and hold repair in a scratch run. The rerun went from synthesis
with ``make LEVEL=dpd_top LANE_VIEWS=build/top_cts/lane_views cts`` on the current RTL. Its lane views are a
copy of the lane's routed views of the 1,109.76 by 1,330.56 um outline, taken before the lane's present rebuild,
so every top figure below is still an estimate against the final lane. All arrivals are slow corner, late, with
placement parasitics. Lane flops are the lane pin plus the view's internal range (1.347 to 1.668 ns in the early
view, 1.368 to 2.131 ns in the routed one).

==============================  =========  ==========  ==========  =========  ==========  =========
figure                          stock      trial,      trial,      rerun      rerun       limit
                                tree       no copies   copies      place      cts
==============================  =========  ==========  ==========  =========  ==========  =========
top registers, core_clk (ns)    1.63-4.5   4.24-5.12   3.56-3.93   ideal      3.44-3.80
lane pins, core_clk (ns)        n/a        2.87-2.91   2.21-2.24   ideal      1.86-1.86
lane flops, core_clk (ns)       n/a        4.22-4.58   3.56-3.91   ideal      3.22-4.00   4.6
skew, core_clk (ns)             3.0        0.90        0.37        ideal      0.77        0.6
SRAM clock pins, core_clk (ns)  4.71-4.91  n/a         3.72-3.84   ideal      3.59-3.75
skew, dac_clk (ns)              1.77       0.27        0.27        ideal      0.42        0.6
skew, fb_clk (ns)               n/a        0.19        0.19        ideal      0.29        0.6
skew, hclk (ns)                 n/a        0.02        0.02        ideal      0.01        0.6
setup WNS (ns)                  n/a        n/a         -5.886      -3.092     -4.103
setup TNS (ns)                  n/a        n/a         -7,829      -1,361     -2,284
hold WNS after repair (ns)      n/a        n/a         -0.300      n/a        -0.492
hold cells                      n/a        n/a         970         n/a        878
cells                           n/a        n/a         n/a         121,602    126,873
utilization                     n/a        n/a         n/a         81.8%      82.9%
==============================  =========  ==========  ==========  =========  ==========  =========

Without gate copies the trial padded every group to the datapath gate's 4.91 ns, and after legalization the top's registers ran from 4.24 to 5.12 ns. With the copies every group
started between 2.6 and 3.6 ns and the padding settled at about 3.6 ns.

The rerun's ``core_clk`` skew of 0.77 ns is almost all inside the lane: its view spreads its flops over 0.763
ns, which alone is above the 0.6 ns limit. The top's registers span 0.36 ns and sit inside the lane range, and
the four lane pins agree within 9 ps. Insertion to the last lane flop is 4.00 ns against 4.6.

From the rerun's ``cts_clocks.rpt``::

  clock      registers   first      2%    mean     98%    last   lane flops     skew  (ns, slow)
  core_clk        9814   3.438   3.593   3.689   3.761   3.799  3.223-3.995     0.772
  dac_clk           16   2.448   2.448   2.458   2.475   2.475  2.273-2.690     0.418
  fb_clk            79   1.876   1.877   1.926   2.160   2.162  -               0.286
  hclk              96   0.548   0.548   0.551   0.557   0.558  -               0.009

Tree cells in the rerun: 48 ``core_clk`` trunk buffers (2,177 um2), 23 ``dac_clk`` trunk buffers (1,043 um2),
276 padding buffers (4,006 um2), 2,603 tree buffers and 618 dummy loads from the tree builder, and three gate
copies. The 878 hold cells take 14,337 um2, 0.8% of the standard-cell area.

Setup at the rerun's tree stage fell from -3.600 to -3.237 ns in repair and read -4.103 ns after hold repair
and legalization. The worst paths are in the fitter RTL (``u_fitter.corr_minus`` to
``u_fitter.divide_remainder``), not in the tree.

Global route
------------

The rerun's ``cts.odb`` was routed globally in a scratch run with the flow's layer adjustments (Metal2 0.65,
Metal3 0.5, 0.15 above). With 50 congestion iterations the router spent over 25 of them, about a minute each,
without clearing the overflow, so we stopped it. A second run took the tree's non-default rules off the
clock nets (the router had started to drop them one net at a time) and ran two iterations with
``-allow_congestion``::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Metal2          317173        183546           57.87%             0 /  1 /  7
  Metal3          553767        340413           61.47%             4 /  0 / 1009
  Metal4          782572        218270           27.89%             1 /  1 / 197
  Metal5          983689        413173           42.00%             4 /  0 / 1263
  TopMetal1       143001          3146            2.20%             0 /  1 /  2
  Total          2780202       1158548           41.67%             9 /  3 / 2478

The overflow sits in the band, worst under the P matrix macros where the fitter is densest (band at 82.9%
with the lanes counted, see ``dpd_top_congestion.png``). On global-route parasitics setup reads
-4.633 ns (TNS -1,264 ns) and hold -0.514 ns. The tree holds: ``core_clk`` lane pins 1.85 to 1.93 ns, lane
flops 3.22 to 4.06 ns, top registers 3.49 to 3.94 ns, skew 0.85 ns, ``dac_clk`` 0.43 ns, ``fb_clk`` 0.09 ns,
``hclk`` 0.01 ns. Detailed routing was not run.

Pictures: ``dpd_top_clock_tree.png`` (trunks red, ``dac_clk`` green, padding yellow, ``fb_clk`` blue, ``hclk``
magenta, tree below the taps brown) and ``dpd_top_congestion.png``.

Open items
----------

- The lane's own ``core_clk`` spread (0.763 ns in its routed view) is above the domain limit before the top adds
  anything. The top balances to the middle of the range, so the lane must close its spread itself.
- ``fb_clk`` reaches its registers at 1.88 to 2.16 ns, because the feedback-side registers are placed up to 2 mm
  west of the feedback pins. Hold repair covers the 0.5 ns input hold with delay cells. A fence near the east
  pins in the floorplan would shorten the tree.
- Shift mode: the DAC outputs miss output hold by up to 0.49 ns, because they are judged against the mean
  ``scan_clk`` arrival (about 3.5 ns, set by ``core_clk``) while they launch from the 1.3 ns ``dac_clk`` tree.
  Hold repair leaves them. Either delay cells on the DAC nets or a later ``dac_clk`` tap would close it, at the
  cost of the functional DAC output budget (0.24 ns of setup slack left at the tree stage).
- Function mode: ``scan_in[3]`` to ``u_align_sync.core_ready_sync_reg`` misses its 7.4 ns crossing bound by
  1.97 ns, since the input delay now counts from the mean ``core_clk`` arrival (3.7 ns) while the bound ignores
  clock latency. This is a constraint matter and is not changed yet.
- Recovery from ``core_reset_n_reg`` into the fitter misses by 2.0 ns at the tree stage (reset buffer chains).
- The padding runs at the slow corner only. Fast-corner arrivals were not tabulated per group.
- The views are a copy of routed views that the lane is now rebuilding. The balance must be redone on the
  final views, which the script does by itself.
- The tree builder added 618 dummy loads (6,989 um2). ``-dont_use_dummy_load`` was not tried.
