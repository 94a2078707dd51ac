Capture repair and fine delay: layout of both levels
====================================================

The capture repair (commit 74bcc16) moves the rise of the feedback side's acknowledge to the ``fb_clk`` edge at
which ``u_fbcap`` takes the write of address 255. It changes one register's next state in
``rtl/top/capture_fb_side.sv`` and nothing in the lane, so the lane's layout stays that of the last finished
build (d122124), and the top must be laid out again. Both levels were built by ``make`` in a build folder that
started empty, with the lane from the checkout at ae6b6ba and the top from the RTL of e180569.

RTL checks
----------

The top testbench's ``capture_resets`` run now puts ``fb_rst_n`` between the ``core_clk`` edge that takes the
acknowledge and the macro's write (commit 6f9d8c1). On the RTL before the repair it fails::

    fb_rst_n 288 fb_clk edges after FIT_CMD: error 3
    ERROR: 371640176 fb_rst_n 288 fb_clk edges after FIT_CMD: FIT_STATUS 00000431, address 255 keeps a word of the prime
    BENCH FAIL

and with the repair it passes::

    fb_rst_n 288 fb_clk edges after FIT_CMD: error 1
    fb_rst_n 288 fb_clk edges after FIT_CMD cuts the capture, 289 leaves it complete with best lag -4
    BENCH PASS

``signoff run signoff/dpd_top.toml --only bench,coverage,mutants -j 4`` on the RTL of e180569:

============ ======================================================================================
check        result
============ ======================================================================================
bench        18 of 18 items, FIGURE fit_cycles 252; the runs took 48 s in all on a loaded machine
coverage     3 of 3 items
mutants      all and control pass; survivors 11, 18, 91, 103 and 109, the same as at 25ea20a
============ ======================================================================================

Lane
----

The lane's flow repeats byte for byte, and this build gives the figures of the signed-off lane. Its release run
from the checkout at ae6b6ba (``signoff run signoff/dpd_lane.toml --release -j 3``, with the lock compared)::

    SIGNOFF PASS dpd_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

with setup +0.049 ns, hold +0.038 ns, 37,362 cells at synthesis and 67.57 mW, as in ``runs/signoff.csv``. The lane
took 90 minutes on 6 threads, from synthesis to its views.

Top
---

The top of the capture repair alone (RTL of e180569, band at 0.58, die 4,570 by 2,010.96 um) was laid out by
``make LEVEL=dpd_top views`` on 8 threads. Setup at slow:

=============================== ======== ======== ========= ====================================
stage                           WNS (ns) TNS (ns) endpoints worst endpoint
=============================== ======== ======== ========= ====================================
placement                       -0.081   -0.178   n/a       n/a
clock tree                      -0.263   -0.912   n/a       n/a
global route, before repair     -0.876   -112.4   502       ``u_fitter.recip_value[0]``
global route, after repair      -0.440   -4.8     19        ``u_fitter.square_y_i[21]``
=============================== ======== ======== ========= ====================================

The main line's build of d122124 read -0.185 ns after its tree and -0.707 ns at global routing, and closed after
its ECO rounds at +0.008 ns. Hold after the repair at global routing was -0.164 ns at ``dac3_data[21]``, which the
lane-tap stage sets. The run was stopped in the second pass of detailed routing (3,559 router violations after the
first), once the fine delay had joined the RTL, since its layout replaces this one.

Fine delay
----------

The fine delay (commits a181c90 to c109a73, merged at e3717a8) replaces the fitter's fraction and linear
interpolation with a least-squares delay search in 1/256 sample and an 8-tap interpolator of ``z``, and moves the
table update onto the fitter's two multipliers. ``signoff run signoff/dpd_top.toml --only bench,coverage,mutants
-j 4`` on its RTL (commit 277696c, the capture repair included):

============ ======================================================================================
check        result
============ ======================================================================================
bench        18 of 18 items, FIGURE fit_cycles 231; the runs took 59 s in all beside a top layout run
coverage     98.73% of lines, 97.20% of branches
mutants      30 of 30 and 16 of 20; survivors 91, 96, 105 and 111
============ ======================================================================================

Survivors 91, 105 and 111 are 91, 103 and 109 of the draw before, under new numbers. Survivor 96, in the
sequencer's CHECK state, is new.

The top synthesizes to 159,744 cells (75,005 without buffers, 10,915 flops), against 131,691 before. The
floorplan sizes the band at a utilization of 0.50 of the cells with their growth (commit 277696c), which gives a
band of 782.46 um and a die of 4,570 by 2,199.96 um.

The top of that RTL was started from synthesis (``make LEVEL=dpd_top views``, 8 threads) on the lane of this
build. It misses setup at placement by far more than the earlier trials of the same method did (-0.296 ns with
their register stages, ``runs/fine_delay_layout.rst``). At slow, with placement parasitics (``place.log``):

=========================================== ======== ========= ========= ===================================
placement step                              WNS (ns) TNS (ns)  endpoints worst endpoint
=========================================== ======== ========= ========= ===================================
first setup repair, start                   -9.157   -3,719    1,564     ``u_fitter.vertex_num[42]``
first setup repair, end                     -1.896   -990      1,312     ``u_fitter.stage_b_second[24]``
second setup repair, end                    -1.546   -700      1,122     ``u_fitter.pmat_wr_im[24]``
report after detailed placement             -1.982   -710      n/a       ``u_fitter.divide_step[17]``
=========================================== ======== ========= ========= ===================================

The last row's path runs through a chain of over 40 ``rebuffer`` cells (1,238 lines of the placed DEF name one), which the top's tree
stage removes, so the repair's own figures are the ones to judge. The worst groups are the vertex division
(``vertex_num``), the fraction division (``divide_remainder``, ``divide_step``), the interpolator's second stage
(``stage_b_second``), the table update's word path (``eval_word1``) and the P write register (``pmat_wr_im``). The
vertex division's path read -9.157 ns before any repair. These groups need shallower steps or register stages, as
the earlier trials found for their own worst groups, before this layout can close. The tree stage
had started when this record was written. Not run on this RTL: a sign-off run of any layout, gate-level
simulation, and the project's own checks on a build.
