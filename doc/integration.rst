Erubescite-DPD integration notes
================================

Erubescite-DPD sits in the modulator ASIC between the LDPC encoders and the DAC interface. It is one hard block (``dpd_top``) with four hardened lanes inside, planned at about 4,300 by 1,650 um and built at 4,570 by 1,988.28 um (see the specification's floorplan), with the encoder pins on the west edge, the DAC pins on the south edge, the feedback ADC on the east edge, and the AHB, reset, test and ``core_clk`` pins on the north edge. The port and register details are in the interface specification.

Pins
----

Signal pins sit on Metal3 on the west and east edges and on Metal4 on the north and south edges, at least 2 um
apart. ``core_clk`` is a Metal4 pin at the middle of the north edge and ``dac_clk`` one at the middle of the south
edge, each 0.4 by 2.0 um. The DAC pins of lane N lie on the south edge right below that lane's DAC column, and
the encoder and feedback pins within the height of the top band. Supplies come in on the TopMetal2 straps.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Pin
   * - ``core_clk``
     - 135 MHz
     - transmitter synthesizer
     - north edge, middle
   * - ``dac_clk``
     - 135 MHz
     - returned by the DAC interface
     - south edge, middle
   * - ``fb_clk``
     - 135 MHz
     - feedback ADC
     - east edge
   * - ``hclk``
     - 50 MHz
     - fabric
     - north edge
   * - scan clock
     - 25 MHz
     - tester, on every clock pin
     - shift mode only

The four functional clocks are treated as asynchronous. ``dac_clk`` must have the frequency of ``core_clk``, because the skew FIFO is written on one and read on the other. A frequency offset makes the FIFO level drift and shows as a slip in the lane STATUS. A phase offset of any size is fine.

The encoders and our ``core_clk`` flops must be balanced by the chip's tree. Our insertion is at most 4.6 ns from the ``core_clk`` pin to a lane flop, with 0.6 ns of skew over the domain, and the encoder and AHB budgets count from the mean arrival of our flops.

Each tree is built to a planned insertion (specification, Insertion plan), so that in shift mode, where the tester drives every clock pin, the registers on port paths of all four domains lie within 1.2 ns of their mean, and the DAC pins land inside their window in both modes. The arrivals below run from the earliest to the latest register, from the pin, on the hand-off build (the release build of commit f388377 with the lane-tap stage of commit f5985ca, ``make check-clock-tree``, ``runs/top_lane_taps.rst``):

.. list-table::
   :header-rows: 1

   * - Registers
     - slow_1p08V_125C
     - typ_1p20V_25C
     - fast_1p32V_m40C
   * - ``core_clk``, lane pins
     - 1.71 to 1.79 ns
     - 1.07 to 1.11 ns
     - 0.76 to 0.80 ns
   * - ``core_clk``, every flop of the domain, top and lanes
     - 2.93 to 3.50 ns
     - 1.82 to 2.15 ns
     - 1.27 to 1.53 ns
   * - ``dac_clk``, every register, lanes and ``align_sync``
     - 2.33 to 2.51 ns
     - 1.47 to 1.55 ns
     - 1.03 to 1.06 ns
   * - ``fb_clk``
     - 2.17 to 2.44 ns
     - 1.29 to 1.46 ns
     - 0.87 to 1.00 ns
   * - ``hclk``
     - 2.54 to 2.56 ns
     - 1.56 to 1.57 ns
     - 1.06 to 1.07 ns

The ``core_clk`` skew over the whole domain is 0.569 ns at slow, 0.330 ns at typical and 0.256 ns at fast, against 0.6 ns. On the release build it was 0.634 ns at slow, because the routed H-tree brought the lanes' pins in 0.14 ns apart; the lane-tap stage takes out the latest lane's tap pad.

Inside a lane, ``core_clk`` reaches the flops 1.711 ns after the lane's pin at slow, 1.031 ns at typical and 0.731 ns at fast, with 0.453, 0.254 and 0.193 ns of skew (``make check-clock-tree``, read flat at the top).

Resets
------

The four resets ``core_rst_n``, ``dac_rst_n``, ``fb_rst_n`` and ``hresetn`` are independent. Each is asserted asynchronously, must be held for at least 119 ns (16 ``core_clk`` periods), and is released on its own clock inside the block. The clocks must run while any reset is held. They can be released in any order. Each domain leaves its reset two edges of its own clock after the port rises. A transfer started in the first cycle after ``hresetn`` rises waits and then completes normally, and AHB transfers may be answered with ERROR for up to four ``hclk`` cycles after ``core_rst_n`` rises.

After every power-up, and after a reset of the ``core_clk`` or ``dac_clk`` domain, the carriers must be aligned again. The ALIGN write must come at least 256 ``core_clk`` cycles after ``core_rst_n`` is released, so that every skew FIFO entry has been written once.

A reset of one domain alone leaves the others running. For the chip this means that the DAC outputs stop (``dacN_valid`` low) on a ``core_rst_n`` or ``dac_rst_n``, the encoder ports stop accepting (``encN_tready`` low) on a ``core_rst_n``, and every AHB access answers ERROR while ``core_rst_n`` is held.

Pin timing
----------

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Budget at our pins
     - Counted from
   * - encoder data inputs
     - west
     - valid 3.3 ns after the clock, held 0.4 ns
     - mean ``core_clk`` arrival at our flops
   * - ``encN_tready``
     - west
     - valid 3.0 ns before the next clock
     - mean ``core_clk`` arrival at our flops
   * - DAC outputs
     - south
     - valid 3.0 ns before the next edge, held 0.3 ns after
     - ``dac_clk`` at our pin
   * - feedback inputs
     - east
     - valid 3.7 ns after the edge, held 0.5 ns
     - ``fb_clk`` at our pin
   * - AHB inputs
     - north
     - valid 8 ns after the clock
     - mean ``hclk`` arrival
   * - AHB outputs and ``irq``
     - north
     - valid 9 ns after the clock
     - mean ``hclk`` arrival

In shift mode every port has the tester's budget of 8 ns in and out, with 0 ns minimum, counted from the mean ``scan_clk`` arrival at our registers.

The DAC outputs are launched by ``dac_clk`` as it arrives at our pin, and the DAC interface captures them on the clock that it returned to us. The routes between the DAC interface and our pins, and between the ADC and our pins, are the chip's and come out of these budgets. Every output is driven from a flop.

The budgets hold with 20 fF on each output (``set_load`` in the mode SDC). Each output pin is driven by an ``sg13g2_buf_4``, except the four DAC valid outputs, whose pin drivers are ``sg13g2_dlygate4sd1_1`` delay cells for their hold in shift mode (specification, Insertion plan). Their drive is weak, so the chip should buffer them close to the pin if its route to the DAC interface is long.

Encoder streams
---------------

Each encoder port carries the beats of several carriers interleaved by ``tdest`` (the lane number). An encoder should interleave its carriers in proportion to their bit rates (135, 202.5 and 270 Mbit/s for QPSK, 8PSK and 16APSK), because a lane takes words at the carrier's pace and a beat that waits for its lane holds up every beat behind it on that port. A frame must not be sent to one lane at full speed while the other lanes of the port wait.

Each lane listens to one port, set by XBAR_MAP (after reset, lanes 0 and 1 on port 0, lanes 2 and 3 on port 1). A beat for a lane that belongs to the other port is thrown away and reported in XBAR_STATUS. To move a lane to the other port, stop its encoder on the old port at the end of a frame, wait until the port has accepted the encoder's last beat for the lane, write XBAR_MAP, and start the lane on the new port's encoder 1 us later. The change takes effect once the lane has taken every beat that the old port accepted for it, which is within 1 us when every lane of the old port is enabled. Beats that the new port sends for the lane before then are discarded and flagged. Beats that the old port holds for a disabled lane wait until the lane is enabled. The lane runs dry in the gap between the two encoders and sends underflow symbols there (up to 36 in QPSK in the top testbench's moves), so a move should fall in a pause of the carrier.

A lane that runs dry sends zero symbols, keeps its timing and sets its underflow flag. A beat for a lane that is not enabled waits at the head of its port, so the lanes must be enabled before the encoders start.

Software sequences
------------------

Bring up a lane:

1. Write the 16 CONST entries for the constellation and the shaper coefficients COEF (2 x TAPS words).
2. Write INDEX_SHIFT if the default of 15 does not suit the drive level.
3. Write both gain tables. Table 0 all 0x40000000 and table 1 all zero pass the carrier unchanged.
4. Write SKEW.
5. Write CTRL with the modulation, the enable bit and, once the tables hold valid gains, the predistortion enable.

Align the carriers:

1. Bring up every lane and wait at least 256 ``core_clk`` cycles after ``core_rst_n``.
2. Write 1 to ALIGN.
3. Poll STATUS of each lane until bit 2 (aligned) is set, then clear the underflow and slip bits by writing 3 to STATUS.
4. Check later that slip stays clear. A slip means the DAC clock has drifted against ``core_clk``, and the lanes must be aligned again.

Run a fit:

1. Write FIT_CTRL with the lane, the lambda shift (8 is lambda = 1 - 1/256), the coarse capture delay and the load bit.
2. Set ENERGY_MIN for the lowest feedback level at which a fit is accurate enough. The default of 256 (about 16 LSB rms) only rejects an idle carrier. P starts at 64 I, so a fit on weak feedback pulls the weights toward zero. On a 16APSK carrier through a linear amplifier at ``s`` = 8, the reference model puts the fitted ``w_(0,0)`` at 0.55 of the right value with 16 LSB rms of feedback, 0.975 with 100 LSB rms and 0.990 with 160 LSB rms, and a double-precision RLS with the same P(0) agrees (``model/fit_level.py``). ENERGY_MIN should sit at a level whose shrink the system accepts. It compares 248/256 of the mean power, so 100 LSB rms is 9,687.
3. Enable the fit interrupts in IRQ_ENABLE and write 1 to FIT_CMD.
4. Wait for ``irq`` (or until FIT_STATUS bit 0 falls). A fit takes about 440 us, of which the fine delay search is about 37 us and the table update about 8 us.
5. Read FIT_STATUS. Bit 1 means the fit passed, and the tables were loaded if FIT_CTRL bit 16 was set. Bit 2 with the code in bits 6:4 means the old tables and weights were kept: 1 is a capture that failed, 2 a carrier that ran dry in the window, 3 too little power, 4 an overflow in the least-squares pass (feedback near full scale, for example).
6. Clear IRQ_STATUS by writing the bits that were read.

``fb_clk`` is asynchronous, so the feedback ADC samples at any phase between DAC samples. The fitter finds the feedback's delay to 1/256 sample and interpolates the predistorter output to it, and FIT_STATUS bits 25:16 report the fraction. In the top testbench's closed loop two fits take the carrier error at the DAC instants from about -26 dB to -45.4, -42.4, -41.1 and -40.6 dB with the feedback sampled 0, 0.25, 0.5 and 0.7 of a sample after the DAC sample. Between DAC samples a predistorter at two samples per symbol does not set the amplifier's input, so the error seen at the feedback's own sampling instants stays near -31 dB at half a sample with any fit. A monitor that judges the fit from the feedback samples should allow for that. The best lag in FIT_STATUS should stay near zero. If it sits at -4 or +4, the coarse capture delay is wrong by more than the search covers and should be moved by the lag. A fit loads the tables whether or not predistortion is enabled, so the first fit can run with predistortion off and CTRL bit 3 can be set once it has succeeded. A fit should run only on a carrier that is on the air, since the capture checks reject an idle one.

Read the status:

* Lane STATUS: underflow, slip, aligned and the FIFO level.
* XBAR_STATUS: beats discarded per port.
* FIT_STATUS, FIT_CYCLES, FIT_SAMPLES and WEIGHT: the last fit.
* IRQ_STATUS: fit done, fit error and crossbar discard.

Hand-off views
--------------

``make lane`` builds the lane and ``make top`` builds the lane and then the top, each from RTL to GDS, and both leave their views in ``build/NAME/views/`` (NAME is ``dpd_lane`` or ``dpd_top``).

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - layout
     - ``NAME.gds``
   * - abstract
     - ``NAME.lef``
   * - timing model, per corner (slow, typ, fast)
     - ``NAME_CORNER.lib``
   * - netlist
     - ``NAME.v``
   * - parasitics, per corner
     - ``NAME_CORNER.spef``
   * - constraints written by the flow
     - ``NAME.sdc``

The constraints of each mode are kept in the repository as ``constraints/NAME.func.sdc`` and ``constraints/NAME.shift.sdc``. The top's views include the four lanes. The macros' figures at the fast corner rest on the kit's -55 C SRAM view and are estimates.

The hold report (``make check-hold-report``) gives, for each level, corner and mode, the hold buffers by path class (crossing, macro pin, scan, functional) with their count and area, and the total against 10% of the standard-cell area. Each buffer takes the class of the worst hold path through it, by the rule in the specification's hold plan. The report of the delivered databases is excerpted in ``runs/hold_report.txt``.

Each timing model is written in a session of its own with one corner loaded, since a model written with several corners loaded can carry the slow corner's clock-to-output delays into the fast one. The lane's models are written with ``scan_en`` free, so that they keep the arcs of ``scan_in``, ``scan_en`` and ``scan_out`` in both modes. A user who reads them in functional mode sees the scan paths as well, and ``scan_out[1]`` as launched by ``dac_clk``.

The abstract carries no antenna areas, so the antenna repair of a design that places the block cannot see the gates behind the block's inputs. The top therefore puts an antenna diode beside each lane input and beside each top gate that a lane output drives (``flow/dpd_top/lane_antennas.tcl``); the chip that places ``dpd_top`` needs the same at the top's edge. The kit's antenna deck counts a gate as protected by a diode that only a higher metal joins, so those diodes were not judged by a stricter deck.
