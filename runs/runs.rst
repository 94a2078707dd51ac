Table of runs
=============

Every run that decided something, failed ones too. Timing is the worst setup slack at slow_1p08V_125C; hold is
the worst hold slack over the corners that the run loaded. Placement and global-route figures use estimated
parasitics; "extracted" rows use the router's wires. The record named in the last column has the detail.

====  ===========================================  =====  =========  =========  ==========  ========  =====  ===========  ==============================
no.   run                                          level  stage      WNS (ns)   TNS (ns)    hold      ovfl   DRC          cells (um2), record
====  ===========================================  =====  =========  =========  ==========  ========  =====  ===========  ==============================
1     first synthesis at TAPS 4, 6, 8              lane   synth      +0.94      n/a         n/a       n/a    n/a          384,000 at 4, lane_taps
2     first RTL, 170 um table band                 lane   place      -1.605     -147.4      n/a       n/a    n/a          524,616, lane_first_layout
3     gain select registered                       lane   place      -0.050     -0.064      n/a       n/a    n/a          529,966, lane_first_layout
4     TAPS 4, bands fenced (no group)              lane   cts        -0.127     -0.226      +0.035    2,823  n/a          484,182, lane_first_layout
5     outline 1,109.76 x 1,330.56, bands 65/130    lane   cts        -0.008     -0.008      +0.026    818    n/a          484,877, lane_routing
6     bands with groups                            lane   cts        +0.002     0           -0.014    285    n/a          473,704, lane_routing
7     groups and shadow moves                      lane   route      -1.004     n/a         -0.011    0      0            483,891, lane_routing
8     same, extracted                              lane   final      -3.120     -34.57      -0.379    0      0            483,891, lane_routing
9     repair on routed wires, ECO round 1          lane   eco        -0.171     -0.17       -0.025    0      0            492,708, lane_eco
10    whole sign-off run on the ECO database       lane   signoff    -0.171     -0.17       -0.025    0      0 (deck)     492,708, lane_signoff
11    top, no fence groups                         top    place      -19.206    -24,434     n/a       n/a    n/a          n/a, top_first_placement
12    top, fences and second pass                  top    place      -5.484     -6,707      -0.601    n/a    n/a          1,360,784, top_first_placement
13    rerun on current RTL, own clock tree         top    cts        -4.103     -2,284      -0.492    n/a    n/a          126,873 cells, top_clock_tree
14    same, global route                           top    grt        -4.633     -1,264      -0.514    2,478  n/a          126,873 cells, top_clock_tree
15    fitter alone, smaller core and multipliers   top    place      0.000      0           n/a       n/a    n/a          56,886 cells, fitter_area
16    lane from placement with port buffers        lane   route      -0.481     n/a         -0.128    0      0            31,699 cells, lane_rerun
17    top on the reworked fitter                   top    place      -0.489     -4.63       -0.619    n/a    n/a          71,680 cells, top_route
18    same, own clock tree                         top    cts        -1.300     -11.8       +0.007    n/a    n/a          75,553 cells, top_route
19    same, routed                                 top    route      -2.155     -12.2       -0.113    0      0            76,259 cells, top_route
20    squares ahead of the select                  top    grt        -2.804     -22.9       +0.007    stop   n/a          76,769 cells, top_route
21    whole sign-off run on the routed top         top    signoff    -1.712     -344.9      -0.198    0      see record   76,259 cells, top_route
22    ECO round 1 on the routed top, extracted     top    eco        -4.786     -233.2      -2.575    0      0            n/a, top_eco
23    lane rebuilt on the reset-gate RTL           lane   place      -0.009     -0.009      -0.363    n/a    n/a          31,547 cells, lane_rebuild
24    same, ECO round 3, extracted                 lane   eco        +0.087     0           -0.049    0      0            33,722 cells, lane_rebuild
25    whole sign-off run on the rebuilt lane       lane   signoff    +0.144     0           -0.060    0      0 (deck)     487,985, lane_rebuild
26    top rebuilt on the new lane, 8 threads       top    place      -0.414     -2.16       -0.585    n/a    n/a          71,424 cells, top_rebuild
27    same, own clock tree                         top    cts        -1.537     -6.44       +0.014    n/a    n/a          75,242 cells, top_rebuild
28    same, global route                           top    grt        -12.293    n/a         -1.440    79     n/a          stopped in repair, top_rebuild
29    channels 30 um with rows, band at 60%/58%    top    place      n/a        n/a         n/a       n/a    n/a          DPL-0036, top_rebuild
30    channels 30 um without rows, band at 58%     top    place      -0.944     -1.35       -0.628    n/a    n/a          71,461 cells, top_rebuild
31    same, own clock tree                         top    cts        -1.606     -15.4       -0.026    n/a    n/a          75,754 cells, top_rebuild
32    same, global route and repair                top    grt        -1.706     -29.7       -0.039    0      n/a          GRT-0228 after repair, top_rebuild
33    same, full global route after repair         top    grt        -1.702     -29.6       -0.039    stop   n/a          ODB-0269, top_rebuild
34    lane rebuilt on a new machine, same flow     lane   signoff    +0.144     0           -0.060    0      0 (deck)     487,985, top_routed
35    top on the lane's tree views, exploratory    top    place      -0.039     -0.09       -0.600    n/a    n/a          71,554 cells, top_routed
36    same, routed                                 top    route      -0.314     n/a         -0.193    0      0            76,620 cells, top_routed
37    top on the routed lane, second setup repair  top    place      -0.501     n/a         -0.628    n/a    n/a          stopped, top_routed
38    same, slew limit 1.2 ns from placement       top    place      -0.019     -0.03       -0.628    n/a    n/a          73,303 cells, top_routed
39    same, own clock tree                         top    cts        -0.062     -0.29       -0.021    n/a    n/a          77,250 cells, top_routed
40    same, routed                                 top    route      -0.080     -0.25       -0.322    0      0            78,317 cells, top_routed
41    whole sign-off run on the routed top         top    signoff    -1.320     -132.2      -0.213    0      0 (deck)     1,328,703, top_routed
42    lane, wire RC fitted to extraction           lane   route      n/a        n/a         n/a       57     n/a          stopped (GRT-0116), rc_correlation
43    lane, ECO with port buffers and clock slew   lane   eco        +0.092     0           +0.022    0      0            488,544, lane_closure
44    top, fitted RC and first clock plan          top    final      -1.002     -27.24      -0.271    0      0            78,141 cells, top_closure
45    top with the fitter fenced, 2,400 um die     top    place      n/a        n/a         n/a       n/a    n/a          stopped after 52 min, top_closure
46    lane ECO, setup margin 0.15 (two runs)       lane   eco        -0.048     -0.048      +0.023    0      0            lane_closure
47    lane ECO, margin 0.05, names kept            lane   eco        -0.053     -0.053      +0.024    0      0            488,544, lane_closure
48    whole sign-off run, lane of 0d20667          lane   signoff    -0.053     -0.053      +0.017    0      0 (deck)     488,544, lane_closure
49    top of 0d20667, placed                       top    place      -0.077     -0.371      -0.622    n/a    n/a          73,276 cells, top_closure
50    same, tree with the insertion plan           top    cts        -0.152     -0.391      -0.207    n/a    n/a          78,617 cells, top_closure
51    same, routed and extracted                   top    final      -0.918     -34.51      -0.503    0      0            79,915 cells, top_closure
52    sign-off of the top of 0d20667, drc apart    top    signoff    -0.918     -34.51      -0.492    0      not run      1,352,570, top_closure
53    top ECO, one round by hand, hold and cap     top    eco        -0.768     -23.53      -0.076    0      0            not delivered, top_closure
54    lane ECO, delay cells shortened              lane   eco        +0.052     0           +0.015    0      0            488,320, lane_closure
55    whole sign-off run, lane of 7a3a8c8          lane   signoff    +0.052     0           +0.003    0      0 (deck)     488,320, lane_closure
56    top, fitter stages and DAC pin window        top    place      -0.064     -0.125      -0.581    n/a    n/a          73,575 cells, top_signoff
57    same, tree                                   top    cts        -0.028     -0.037      +0.113    n/a    n/a          77,687 cells, top_signoff
58    same, routed and extracted                   top    route      -0.309     -2.293      +0.007    0      0            78,938 cells, top_signoff
59    same, ECO rounds 1 to 3, final               top    final      -0.030     -0.056      +0.060    0      0            79,274 cells, top_signoff
60    ECO round 4 on a copy                        top    eco        n/a        n/a         n/a       n/a    n/a          stopped (RSZ-0074), top_signoff
61    whole sign-off run, top of 810b976           top    signoff    -0.030     -0.056      +0.038    0      0 (deck)     1,350,403, top_signoff
62    top rebuild, reciprocal register stage       top    cts        -0.169     -0.850      -0.063    n/a    n/a          withdrawn, top_round4
63    same, routed and extracted                   top    route      -0.330     -12.595     -0.294    0      0            withdrawn, top_round4
64    same, ECO round 1 (hold, electrical)         top    eco        -1.103     -11.619     -0.299    0      0            kept route.odb, top_round4
65    lane, make lane from a clean checkout        lane   final      +0.052     0           +0.003    0      0            byte for byte, top_round4
66    same, whole sign-off run in the checkout     lane   signoff    +0.052     0           +0.003    0      0 (deck)     SIGNOFF PASS, top_round4
67    top of 810b976, ECO round 4 (weak drivers)   top    final      0.000      0           +0.060    0      0            79,279 cells, top_round4
68    same, sign-off slack alone                   top    signoff    +0.000149  0           +0.038    n/a    n/a          top_round4
69    whole sign-off run, top of round 4           top    signoff    +0.000149  0           +0.038    0      0 (deck)     SIGNOFF PASS, top_round4
70    release run, same top                        top    signoff    +0.000149  0           +0.038    0      0 (deck)     SIGNOFF PASS, top_round4
71    release run, lane, commit 147be42            lane   signoff    +0.052     0           +0.003    0      0 (deck)     SIGNOFF PASS, top_round4
72    lane-tap ECO round, pads of lanes 0 and 1    top    eco        -0.0107    -0.013      +0.037    0      0            skew 0.535, top_lane_taps
73    same, tap buffers out in place of pads       top    eco        n/a        n/a         n/a       0      0            not timed, top_lane_taps
74    lane-tap stage, lane 1's pad                 top    final      +0.00133   0           +0.038    0      0            skew 0.562, flat -0.024, top_lane_taps
75    clean checkout of f388377, make signoff      lane   signoff    +0.052     0           +0.003    0      0 (deck)     byte for byte, SIGNOFF PASS, release
76    same, top routed and extracted               top    route      -0.313     -2.368      +0.012    0      0            78,936 cells, release
77    same, ECO round 4's input                    top    eco        -0.096     -0.166      +0.067    0      0            release
78    same, top whole sign-off run                 top    signoff    +0.015     0           +0.040    0      0 (deck)     79,288 cells, SIGNOFF PASS, release
79    same, release runs of both levels            both   signoff    +0.015     0           +0.003    0      0 (deck)     SIGNOFF PASS 30 and 31, release
80    lane-tap stage on the release top            top    final      +0.016     0           -0.024    0      0            skew 0.569, flat, top_lane_taps
81    shortened scripts, lane ECO, release build   lane   eco        +0.052     0           +0.003    0      0            byte for byte, flow_scripts
82    same, top tree stage, two runs               top    cts        n/a        n/a         n/a       n/a    n/a          one of two byte for byte, flow_scripts
83    same, top ECO rounds 1 to 4                  top    eco        n/a        n/a         n/a       0      0            byte for byte, flow_scripts
84    lane-tap stage in chain, DAC valid cells     top    final      +0.016     0           +0.009    0      0            79,287 cells, flat, top_lane_taps
85    same, top --release before the lane's run    top    signoff    n/a        n/a         n/a       n/a    n/a          stopped, LVS error, top_lane_taps
86    same, release runs of both levels            both   signoff    +0.016     0           +0.003    0      0 (deck)     SIGNOFF PASS 30 and 31, top_lane_taps
87    same, whole runs of both levels              both   signoff    +0.016     0           +0.003    0      0 (deck)     SIGNOFF PASS 30 and 31, top_lane_taps
88    repaired RTL, release shadow search          lane   route      n/a        n/a         n/a       57     n/a          GRT-0116, repair_layout
89    shadow search variants, 8 runs               lane   route      n/a        n/a         n/a       0-133  n/a          one routed, repair_layout
90    four passes, band mouths, strip reserve      lane   route      n/a        n/a         n/a       0      0            8edcc9b, repair_layout
91    ECO rounds 1 to 3 (eco_1.odb kept)           lane   eco        -0.226     -0.287      -0.041    0      0            skew 0.511, repair_layout
92    whole sign-off run of that lane              lane   signoff    -0.052     n/a         -0.032    0      0 (deck)     SIGNOFF OPEN 27, repair_layout
93    repaired RTL on that lane                    top    cts        -0.022     n/a         -0.072    n/a    n/a          repair_layout
94    ECO rounds 1 to 4                            top    eco        -0.068     -0.214      -0.290    0      0            repair_layout
95    lane-tap stage, sign-off without DRC         top    signoff    -0.008     n/a         -0.034    0      not run      SIGNOFF FAIL 24, repair_layout
96    closure round, final still on eco.odb        lane   signoff    -0.052     n/a         -0.032    0      n/a          stopped, closure_layout
97    closure round on eco_1.odb                   lane   closure    +0.045     0           +0.051    0      0            97 nets, closure_layout
98    whole sign-off run of that lane              lane   signoff    +0.049     0           +0.038    0      0 (deck)     SIGNOFF PASS 29, closure_layout
99    top on the closed lane                       top    cts        -0.185     -1.025      -0.063    n/a    n/a          closure_layout
100   same, routing                                top    route      n/a        n/a         n/a       0      0            closure_layout
101   ECO rounds 1 to 4, round 3 RSZ-0074          top    eco        +0.008     0           -0.296    0      0            eco_2.odb kept, closure_layout
102   lane-tap stage, first sign-off run           top    signoff    -0.024     n/a         +0.012    0      not ended    fef329e, stopped, closure_layout
103   lane-tap stage, SRAM pin buffers             top    taps       -0.105     n/a         n/a       n/a    n/a          stopped, closure_layout
104   lane-tap stage rebuilt, sign-off run         top    signoff    -0.017     n/a         n/a       0      0 (deck)     FAIL 29, 49643a5, closure_layout
105   two passes, same-width cells kept in place   top    taps       +0.009     0           n/a       0      0            864f0c8, taps_two_pass
106   same, signoff --only slack,electrical,...    top    signoff    +0.008     n/a         +0.011    n/a    n/a          DAC +0.044, taps_two_pass
107   corners scaled by C_UNIT in the stage        top    taps       +0.009     0           n/a       0      0            d122124, taps_two_pass
108   same, signoff --only slack,electrical,...    top    signoff    +0.008     n/a         +0.011    n/a    n/a          DAC +0.026, taps_two_pass
109   whole sign-off run of the lane               lane   signoff    +0.049     0           +0.038    0      0 (deck)     SIGNOFF PASS 29, 429a4b2
110   whole sign-off run, two-pass lane taps       top    signoff    +0.008     n/a         +0.011    0      0 (deck)     SIGNOFF PASS 30, 25ea20a
111   release run of the lane                      lane   signoff    +0.049     0           +0.038    0      0            SIGNOFF PASS 30, 26ca7c8
112   release run of the top                       top    signoff    +0.008     n/a         +0.011    0      0            SIGNOFF PASS 31, 26ca7c8
113   bench with the fraction check                top    bench      n/a        n/a         n/a       n/a    n/a          PARTIAL, 4 passed, 1647dad
114   same, align_dac probes at the lanes          top    bench      n/a        n/a         n/a       n/a    n/a          did not build, 3612507, mutants
115   same, settled-level check instead            top    bench      n/a        n/a         n/a       n/a    n/a          PARTIAL, 4 passed, 88ad7cd
116   fine delay in, rerun                         top    place      -2.563     -486.5      -0.606    n/a    n/a          90,960 cells, fine_delay_layout
117   divider and vertex at two cycles a step      top    place      -0.014     -0.020      -0.600    n/a    n/a          91,681 cells, fine_delay_layout
118   same, shallower selects and adds             top    place      -0.863     -11.7       -0.599    n/a    n/a          92,749 cells, fine_delay_layout
119   same, placement density 0.70                 top    place      -0.601     -7.28       -0.601    n/a    n/a          91,061 cells, fine_delay_layout
120   run 117, clock tree                          top    cts        -0.060     -0.139      +0.014    n/a    n/a          97,975 cells, fine_delay_layout
121   same, global route                           top    grt        -8.045     n/a         -0.168    7      n/a          stopped in repair, fine_delay_layout
122   band at 0.50 of the area                     top    place      -0.500     -2.44       -0.597    n/a    n/a          90,783 cells, fine_delay_layout
123   same, clock tree                             top    cts        -0.724     -2.90       -0.135    n/a    n/a          97,285 cells, fine_delay_layout
124   same, global route and repair                top    grt        -1.187     -48.2       -0.268    0      n/a          fine_delay_layout
125   same, routed                                 top    route      -0.637     -2.17       -0.097    0      0            98,768 cells, fine_delay_layout
126   same, extracted, ECO round 1                 top    eco        -1.050     -27.0       -0.198    0      n/a          fine_delay_layout
127   run 123 with Metal3 at 0.3                   top    grt        -1.006     -44.5       -0.174    0      207 (pass)   stopped, fine_delay_layout
128   run 126, ECO round 2                         top    eco        -1.050     -21.2       -0.199    0      n/a          stopped, fine_delay_layout
129   register stages, band at 0.50                top    place      -0.296     -0.643      -0.599    n/a    n/a          93,725 cells, fine_delay_layout
130   same, clock tree                             top    cts        -0.186     -0.290      -0.173    n/a    n/a          100,838 cells, fine_delay_layout
131   same, global route, electrical repair        top    grt        -1.190     -106.8      -0.258    0      n/a          707 endpoints, fine_delay_layout
132   lane rebuilt from an empty folder            lane   signoff    +0.049     0           +0.038    0      0            SIGNOFF PASS 30, ae6b6ba, capture_layout
133   capture repair, band at 0.58                 top    place      -0.081     -0.178      -0.581    n/a    n/a          74,502 cells, capture_layout
134   same, clock tree                             top    cts        -0.263     -0.912      -0.034    n/a    n/a          79,840 cells, capture_layout
135   same, global route and repair                top    grt        -0.440     -4.8        -0.164    0      n/a          stopped in routing, capture_layout
136   fine delay with the capture repair, 0.50     top    place      -1.546     -699.9      -0.593    n/a    n/a          91,899 cells, capture_layout
137   fitter stages, band at 0.50                  top    place      -0.033     -0.210      -0.611    n/a    n/a          94,684 cells, fitter_stages
138   same, clock tree                             top    cts        -0.011     -0.011      +0.002    n/a    n/a          100,611 cells, fitter_stages
139   same, global route before repair             top    grt        -0.822     n/a         -0.109    0      n/a          fitter_stages
140   same, routed and extracted                   top    route      -0.665     -43.46      -0.305    0      n/a          fitter_stages
141   same, after ECO round 1, extracted           top    eco        -0.542     -38.57      -0.283    0      n/a          fitter_stages
142   same, after ECO round 2, extracted (kept)    top    eco        -0.423     -22.09      -0.283    0      n/a          fitter_stages
143   same, after ECO round 3, extracted           top    eco        -0.429     -22.53      -0.283    0      n/a          fitter_stages
144   same, lane taps, final stage                 top    final      -0.169     -0.261      +0.074    0      0            102,311 cells, fitter_stages
145   same, sign-off timing checks at 216ff48      top    signoff    -0.169     -0.261      +0.048    n/a    n/a          SRAM output 64.63 fF, fitter_stages
146   closure round 1, final stage                 top    final      -0.000     -0.000      +0.050    0      0            102,367 cells, fitter_stages
147   closure round 2, final stage                 top    final      -0.005     -0.005      +0.050    0      0            102,386 cells, fitter_stages
148   closure round 3, lone buffer loads skipped   top    final      -0.026     -0.026      +0.050    0      0            rerun, fitter_stages
149   closure round 3, weak-buffer guard narrowed  top    final      +0.049     0           +0.050    0      0            102,393 cells, fitter_stages
150   lane final and views by the new final stage  lane   signoff    +0.049     0           +0.038    0      0            SIGNOFF PASS 30, 869ab7a, fitter_stages
151   top whole run at 3c07f8b, rtl fails          top    signoff    +0.049     0           +0.022    0      n/a          rtl 128 bits, fitter_stages
152   selects held once, rtl on floorplan db       top    rtl        n/a        n/a         n/a       n/a    n/a          12,018 of 12,019, select_registers
153   lane from an empty folder, whole run         lane   signoff    +0.049     0           +0.038    0      0            SIGNOFF PASS 29, dce03e5, select_registers
154   top of dce03e5, from an empty folder         top    place      -1.188     -33.6       n/a       n/a    n/a          166,544 synth cells, select_registers
155   same, clock tree                             top    cts        -0.689     -25.4       -0.005    n/a    n/a          100,439 cells, select_registers
156   same, routed                                 top    route      -0.747     -26.25      -0.001    0      n/a          ECO rounds running, select_registers
====  ===========================================  =====  =========  =========  ==========  ========  =====  ===========  ==============================

The fitter's own timing runs (the fitter synthesized and placed alone) are summarized in ``fitter_timing.rst``, and
its area rework in ``fitter_area.rst``.
