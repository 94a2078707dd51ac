Release 1.0: make signoff from a clean checkout
===============================================

Commit f388377 was cloned into a fresh folder, with ``build/`` a link to an empty folder outside the checkout,
and ``make signoff`` ran there (both levels from synthesis, then the whole sign-off runs of both levels and the
project's own checks), with the flow's pinned thread counts (6 for the lane, 8 for the top). Other runs shared
the machine for part of the time. The ``--release`` runs ran in the same checkout, the lane's beside the top's
build and the top's beside the top's whole run. ``make signoff`` ran from 21:30 to 02:09 (4 h 39 min).

Build
-----

======================  ===========  ======================================================================
stage                   time         figures
======================  ===========  ======================================================================
lane, synthesis to      21:30-22:01  every database and view equal byte for byte to those of the working
views                                tree (``final.odb``, ``eco.odb``, ``route.odb``, LEF, Liberty, netlist)
top, synthesis          22:01-22:02  130,263 cells, 60,967 without buffers
top, floorplan to tree  22:02-22:25  tree: 77,687 cells, setup -0.028 ns, TNS -0.037 ns, hold +0.113 ns
                                     (the same figures as the tree of 810b976, runs row 57)
top, routing            22:25-23:12  78,936 cells, 0 routing markers, 0 antenna violations
top, ECO rounds 1 to 4  23:12-00:06  below
top, final and views    00:06-00:11  79,288 cells
======================  ===========  ======================================================================

The top's synthesis differs from the working tree's netlist in buffer numbering only (``synth.v`` first differs
at line 703,331), as ``top_round4.rst`` found.

ECO rounds at the top (``build/dpd_top/eco_N.rpt``, each on its own extraction)
---------------------------------------------------------------------------------

=====  ================  ==========  ==========  ==========  ==========  ======================================
round  input             setup slow  TNS slow    hold slow   hold fast   what it did
=====  ================  ==========  ==========  ==========  ==========  ======================================
1      route.odb         -0.313      -2.368      +0.244      +0.012      4 clock drivers sized, 2 SRAM outputs
                                                                         buffered, 216 hold buffers; 681 nets
2      eco_1.odb         -0.313      -2.092      +0.244      +0.067      49 cells sized up, 24 hold buffers;
                                                                         192 nets
3      eco_2.odb         -0.307      -0.677      +0.244      +0.050      9 cells sized up, 19 hold buffers;
                                                                         92 nets
4      eco_3.odb         -0.096      -0.166      +0.244      +0.067      3 weak drivers buffered, 4 hold
                                                                         buffers; 14 nets
=====  ================  ==========  ==========  ==========  ==========  ======================================

Every round routed with 0 markers. The -0.313 ns of rounds 1 and 2 was ``u_lane3/scan_out[1]`` to the top's
``scan_out[7]`` in func, under its 7.4 ns bound, through two ``sg13g2_buf_2`` wire repeaters driving 0.198 and
0.223 pF at 0.63 and 0.71 ns of slew; round 3's repair sized both to ``sg13g2_buf_4`` (+0.187 ns). Round 4's input
missed on ``u_fitter.recip_msb[0]``, whose ``sg13g2_a22oi_1`` drove 0.062 pF at 0.844 ns of slew, the same path as
in ``top_round4.rst``; the fourth round buffered it and two more weak drivers::

    weak driver: _233172_/Y buffered at its pin
    weak driver: _233112_/Y buffered at its pin
    weak driver: _232955_/X buffered at its pin

Sign-off
--------

``make signoff`` ran ``signoff run`` on each level and then ``make check-own``:

* Lane: ``SIGNOFF PASS dpd_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults``. Setup +0.052 ns,
  hold +0.003 ns, 65.07 mW, as before.
* Top: ``SIGNOFF PASS dpd_top: 31 passed; not applicable: frozen, rebuilt, faults``, the kit's DRC with its
  extra rules in 5,046 s and LVS among them. Setup +0.015 ns at slow (``u_fitter.u_reciprocal.above[46]_reg`` to
  ``u_fitter.recip_msb[2]_reg``), hold +0.040 ns (``u_lane3/dac_valid`` to ``dac3_valid`` in shift at fast),
  340.56 mW at typical. The ``levels`` check read the lane's whole run of the same checkout. The ``record`` check
  compared the figures with ``runs/signoff.csv``, which holds those of the superseded top of 1ba873a: all within
  2%.
* Own checks (``make check-own``): four-state, scan shift (2 of 2 and 8 of 8 chains), hold report (lane 373
  buffers, 1.25%; top 1,532 buffers, 1.85%; ``hold_report.txt``), flat timing (setup +0.015 ns, hold +0.067 ns),
  clock slew and utilization pass. The clock-tree check fails: ``core_clk`` skew over top and lanes 0.634 ns at
  slow against 0.6 (lane pins at 1.791, 1.855, 1.731 and 1.714 ns; across lanes 0.594 ns), and 43 of 45 figures
  pass. ``make signoff`` therefore ended with exit status 2 after both sign-off runs had passed::

      OWN CHECKS FAIL: check-clock-tree

The verdict lines of these runs are in ``release_signoff.txt``.

``signoff run --release`` in the same checkout:

* Lane: ``SIGNOFF PASS dpd_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults``.
* Top: ``SIGNOFF PASS dpd_top: 31 passed; not applicable: frozen, rebuilt, faults`` (590 rules of the kit's DRC in
  1,157 s; mutants 28 of 30 and 17 of 20; coverage 98.68% of lines and 97.07% of branches).

Commits after f388377 add records and the lane-tap stage outside make's chain (``top_lane_taps.rst``); no file
that a stage of the chain reads has changed, so ``make signoff`` at a later commit runs the same stages.
