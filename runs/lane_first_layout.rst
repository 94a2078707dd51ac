Lane: first placement, clock tree and global route
==================================================

These runs took the lane from its first synthesis to global routing in the planned outline of about 1,050 by
1,260 um, with the three macros in one column on the west edge, ``u_tbl0`` and ``u_tbl1`` facing each other across
the predistorter band and ``u_sfifo`` at the south. All figures are at slow_1p08V_125C with the placement's
estimated parasitics. The RTL changed between the first rows, so those rows are not the same netlist.

==========================================  =========  ========  =======  =======  ============  ========
run                                         stage      WNS (ns)  TNS      util.    cells (um2)   overflow
==========================================  =========  ========  =======  =======  ============  ========
first RTL, 170 um table band                place      -1.605    -147.4   63.9%    524,616       not run
second RTL (gain select registered)         place      -0.050    -0.064   64.3%    529,966       not run
TAPS = 4, 170 um band                       cts        -0.023    -0.054   60.3%    479,002       2,545
TAPS = 4, 40 and 30 um bands                place      -0.030    -0.039   58.3%    453,364       2,052
TAPS = 4, bands fenced to the table logic   place      -0.011    -0.032   58.8%    459,758       not run
same                                        cts        -0.127    -0.226   60.7%    484,182       2,823
==========================================  =========  ========  =======  =======  ============  ========

Utilization here counts cells and macros over the core. With the macros' 10 um halos the same placement reads
64.8%, against the plan's 56%.

Timing
------

On the first RTL the worst paths ran from the gain-table read data through the predistorter's complex multiply.
Each gain bit fed 24 partial products, and ``repair_timing`` strung about eleven rebuffer cells in series on one
side path; removing the chain recovered 0.22 ns, which showed that the logic depth and not the repair was at
fault. The gain select was given its own register stage in the RTL (the predistorter grew from 8 to 9 cycles),
and placement then came within 0.05 ns of the period.

The tree holds ``core_clk`` insertion to at most 2.14 ns, against 2.7 ns, with 179 hold buffers. The tree builder
stopped at first with CTS-0114 because ``scan_clk`` shares its ports with the functional clocks, so the clock
tree stage removes a clock that shares a port with an earlier one and reads the constraints again once the tree
is built.

Routing
-------

Global routing ended with GRT-0116 in every arrangement::

    Metal2           92177         59325           64.36%             0 /  2 / 622
    Metal3          158421         89067           56.22%             3 /  1 / 201
    Metal4          227805         68251           29.96%             1 /  3 / 1680
    Metal5          275797         35889           13.01%             4 /  0 / 320
    Total           754200        252532           33.48%             8 /  6 / 2823
    [ERROR GRT-0116] Global routing finished with congestion.

Most overflowing gcells have a capacity of zero and lie at the macros' east ends and pin edges (x from 580 to
713 um, y from 220 to 460 um), on nets of the table band and the FIFO macro. The macros block Metal1 to Metal4
and the lane routes no higher than Metal5, so the band between the tables reaches the rest of the lane only
around the macros' east ends. Narrowing the bands, fencing them and the CUGR router (which crashed with
GRT-0228) did not clear it. The cause and the fix are recorded with the routed runs.
