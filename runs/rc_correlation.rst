Wire resistance and capacitance: the flow's estimate against extraction
=======================================================================

The routed top of ``top_routed.rst`` failed setup at sign-off by 1.320 ns on nets that its flow had estimated at
about 60% of the extracted capacitance, so neither repair saw the worst paths. We compared the flow's estimates
with extraction net by net, fitted the estimate's layer values to extraction, and routed the top again with them.

Cause
-----

Sign-off extracts with the kit's rules for OpenRCX, sets the cut resistances of the tech LEF (20 ohm on Via1 to
Via4), and scales capacitance by 1.12 at slow and 0.88 at fast with the resistance unchanged. The flow estimated
with the platform's ``setRC.tcl``, which differs in three ways.

* Capacitance on Metal5 is 0.086 fF/um, half of what extraction gives, and the top's long nets run mostly there.
* Resistance is 2.5 ohm/um on Metal2 and 1.5 on Metal3, against the rules' 0.44 on Metal2 to Metal5, and vias
  get 2 ohm rather than 20.
* No value changes with the corner, so slow sees nominal capacitance.

The flow's own extraction in the ECO and the views scaled resistance, coupling and ground capacitance by 1.11
and 0.89, and the final stage's report read no extraction at all.

Fit
---

``scripts/rc_fit.py`` reads the routed DEF for each net's length per layer and the nominal (typical) SPEF of
sign-off for its total capacitance, and fits one capacitance per micron per layer over the nets of 100 um or
more that stay on Metal2 to Metal5, each weighted by its relative error::

    python3 scripts/rc_fit.py build/dpd_top/final.def build/signoff/dpd_top/parasitics/typ_1p20V_25C.spef
    nets fitted: 15667 of 77819 (100 um or more on Metal2 to Metal5 alone)
      Metal2   0.1518 fF/um  (475363 um in the fit)
      Metal3   0.1643 fF/um  (1138421 um in the fit)
      Metal4   0.1496 fF/um  (824384 um in the fit)
      Metal5   0.1862 fF/um  (2104871 um in the fit)
      mean over routed length 0.1704 fF/um
      relative error: median 10.8%, 90th percentile 24.4%, median bias -5.9%

The lane's routed database gives 0.147, 0.159, 0.137 and 0.140 fF/um with a mean of 0.146. The fit ran on the
routed top of ``top_routed.rst`` and the lane of ``lane_rebuild.rst``. A fit of resistance to the same SPEFs gave
0.43 to 0.44 ohm/um on every layer and 20.1 ohm per via, the rules' values.

Fix
---

``wire_rc`` in ``flow/load.tcl`` sets, for the top and per corner, the fitted capacitance (times 1.12 at slow and
0.88 at fast), the rules' resistance and the LEF's via resistance, and the placement estimate takes the mean of
0.170 fF/um. The ECO, the final stage and the views extract as sign-off does, and the final stage reads its own
extraction per corner, so that its report is the one sign-off will see.

The lane keeps the platform's values. With its own fit (0.147 to 0.159 fF/um) the lane placed at -0.015 ns and
its tree at +0.006 ns, but global routing ended with 57 overflowed edges on Metal4 over ``u_tbl1``, on three nets
between the predistorter band and the FIFO band (``u_predistorter.bypass0_data[3]``, ``[4]`` and
``table1_word[4]``) that the macro-shadow pass had not moved (GRT-0116). The lane's ECO rounds work from
extraction in any case, so its signed-off figures do not depend on the estimate. This part of the change is open.

Before and after
----------------

Wire capacitance at slow of the twenty longest nets that placement already had, from ``scripts/rc_table.py``:
the placement estimate (``place.odb``), the global-route estimate (``route_global.odb`` routed globally again)
and extraction of the final database. Nets that repair named ``netN`` are left out, since a later session may
give the name to another net. Before is the routed top of ``top_routed.rst`` against sign-off's SPEF; after is
the top routed with the fitted values (row 44 of the runs table) against the final stage's extraction.

Before:

=================================  ======  ======  ======  =======  =====  ======
net                                routed  place   groute  extract  place  groute
                                   um      fF      fF      fF       /ext   /ext
=================================  ======  ======  ======  =======  =====  ======
u_fitter.m2_a_re[27]                 1489   149.4    87.1    318.3   0.47    0.27
u_fitter.m2_a_re[22]                 1416   166.8   247.5    204.0   0.82    1.21
_021290_                             1368   179.3   137.6    296.1   0.61    0.46
u_fitter.m2_p_re[15]                 1283   161.8   120.6    291.0   0.56    0.41
_023411_                             1260   174.7   128.7    264.0   0.66    0.49
u_capture.u_core_side.tap[65]        1227   153.4    78.7    280.5   0.55    0.28
u_capture.u_core_side.tap[93]        1214   156.2   109.9    254.4   0.61    0.43
u_capture.u_core_side.tap[90]        1172   153.1   126.4    257.6   0.59    0.49
_016014_                             1170   154.1   118.2    258.8   0.60    0.46
_022884_                             1162   165.9    93.6    283.9   0.58    0.33
_023334_                             1160   175.4   126.7    272.5   0.64    0.47
u_capture.u_core_side.tap[10]        1147   175.9   110.2    306.0   0.57    0.36
_023516_                             1120   159.9   112.1    266.6   0.60    0.42
u_capture.u_core_side.tap[92]        1116   148.9   127.0    266.3   0.56    0.48
_087975_                             1110   139.2    72.8    219.9   0.63    0.33
lane_in_data[94]                     1110    95.0    57.4    238.5   0.40    0.24
u_xbar.g_slice[1].u_slice.ready      1110   158.5   102.4    223.8   0.71    0.46
_022178_                             1109   173.2   117.1    275.3   0.63    0.43
u_fitter.m2_a_re[30]                 1107   157.7    90.9    221.9   0.71    0.41
_037134_                             1093   174.8    94.3    292.0   0.60    0.32
=================================  ======  ======  ======  =======  =====  ======

placement: estimate over extraction, median 0.60, range 0.40 to 0.82; global_route: estimate over extraction, median 0.43, range 0.24 to 1.21.

After:

=================================  ======  ======  ======  =======  =====  ======
net                                routed  place   groute  extract  place  groute
                                   um      fF      fF      fF       /ext   /ext
=================================  ======  ======  ======  =======  =====  ======
_053403_                             2570   379.1   439.4    608.7   0.62    0.72
_058895_                             2452   385.3   426.5    553.4   0.70    0.77
_053489_                             2406   382.7   422.9    452.0   0.85    0.94
_053467_                             2326   358.6   442.0    333.0   1.08    1.33
_053483_                             2305   388.1   471.6    449.4   0.86    1.05
_053361_                             2293   362.7   479.0    350.9   1.03    1.37
_053472_                             2233   366.8   450.9    333.5   1.10    1.35
_053449_                             2214   368.6   492.9    452.0   0.82    1.09
_058883_                             2174   372.2   439.3    515.8   0.72    0.85
_053500_                             2161   383.6   498.7    484.4   0.79    1.03
_027715_                             2148   402.2   439.1    393.5   1.02    1.12
_037109_                             2089   388.1   418.7    481.5   0.81    0.87
_053493_                             2083   385.9   422.4    452.6   0.85    0.93
_053477_                             2032   381.2   412.9    511.6   0.75    0.81
u_capture.u_core_side.tap[83]        1717   211.4   236.1    366.3   0.58    0.64
u_fitter.m2_a_re[23]                 1587   209.3   227.5    383.2   0.55    0.59
_099834_                             1508   271.2   310.2    358.5   0.76    0.87
u_xbar.g_slice[1].u_slice.m_last     1463   231.6   270.2    309.6   0.75    0.87
u_capture.u_core_side.tap[76]        1385   212.7   302.1    308.9   0.69    0.98
_021556_                             1378   215.2   291.3    303.8   0.71    0.96
=================================  ======  ======  ======  =======  =====  ======

placement: estimate over extraction, median 0.79, range 0.55 to 1.10; global_route: estimate over extraction, median 0.94, range 0.59 to 1.37.

The global-route estimate went from 0.43 to 0.94 of extraction in the median. The placement estimate is still
low on the longest nets (0.55 to 0.62 on the fitter's operand and the capture taps), because the routes run 20 to
70% longer than the placer's Steiner estimate; no detour factor was added.

What this changed: the top on the fitted values read -0.434 ns after repair on global wires, -0.117 ns at the end
of routing on its own estimate, and -1.002 ns on the final stage's extraction, on
``u_fitter.u_cmul_second.a_sum[26]_reg``, whose last gate (``sg13g2_xor2_1``) drives 0.146 pF to the register at
1.88 ns of slew. The routing stage's closing report still estimates from placement, so it does not see that net.

Not checked: the lane's table with its own fit (the lane kept the platform's values); a fit per corner (one
nominal fit, scaled as sign-off scales).
