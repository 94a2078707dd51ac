Erubescite-DPD interface
========================

``dpd_top`` takes symbol words from two AXI4-Stream encoder ports, sends one predistorted carrier to each of four DAC ports, reads a feedback ADC and is controlled over AHB-Lite. This document gives what is seen at every port and register of ``dpd_top`` and of the hardened lane ``dpd_lane``, and the outcome wherever two requests can meet on one address or resource. Samples are two's complement, with I in bits 23:12 and Q in bits 11:0 of a 24-bit word.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     -
     - 135 MHz core clock, from the transmitter synthesizer
   * - ``core_rst_n``
     - in
     - async
     - reset of the ``core_clk`` domain, active low
   * - ``dac_clk``
     - in
     -
     - 135 MHz clock returned by the DAC interface, asynchronous to ``core_clk``
   * - ``dac_rst_n``
     - in
     - async
     - reset of the ``dac_clk`` domain, active low
   * - ``fb_clk``
     - in
     -
     - 135 MHz clock from the feedback ADC, asynchronous
   * - ``fb_rst_n``
     - in
     - async
     - reset of the ``fb_clk`` domain, active low
   * - ``hclk``
     - in
     -
     - 50 MHz AHB clock, asynchronous
   * - ``hresetn``
     - in
     - async
     - reset of the ``hclk`` domain, active low
   * - ``encN_tdata[31:0]``
     - in
     - ``core_clk``
     - symbol word of encoder port N (N = 0, 1)
   * - ``encN_tvalid``
     - in
     - ``core_clk``
     - beat valid
   * - ``encN_tlast``
     - in
     - ``core_clk``
     - last beat of a frame for the lane named by ``tdest``
   * - ``encN_tdest[1:0]``
     - in
     - ``core_clk``
     - lane (carrier) of the beat
   * - ``encN_tready``
     - out
     - ``core_clk``
     - beat accepted when high with ``tvalid``
   * - ``dacN_data[23:0]``
     - out
     - ``dac_clk``
     - sample of lane N (N = 0 to 3)
   * - ``dacN_valid``
     - out
     - ``dac_clk``
     - lane N aligned and sending
   * - ``fb_data[23:0]``
     - in
     - ``fb_clk``
     - feedback sample
   * - ``fb_valid``
     - in
     - ``fb_clk``
     - feedback sample valid
   * - ``ahb_hsel``
     - in
     - ``hclk``
     - slave select
   * - ``ahb_haddr[15:0]``
     - in
     - ``hclk``
     - byte address
   * - ``ahb_htrans[1:0]``
     - in
     - ``hclk``
     - transfer type
   * - ``ahb_hwrite``
     - in
     - ``hclk``
     - write when high
   * - ``ahb_hsize[2:0]``
     - in
     - ``hclk``
     - transfer size, only word (``3'b010``) is allowed
   * - ``ahb_hwdata[31:0]``
     - in
     - ``hclk``
     - write data, in the data phase
   * - ``ahb_hready``
     - in
     - ``hclk``
     - previous transfer complete
   * - ``ahb_hrdata[31:0]``
     - out
     - ``hclk``
     - read data
   * - ``ahb_hreadyout``
     - out
     - ``hclk``
     - transfer complete, low for wait states
   * - ``ahb_hresp``
     - out
     - ``hclk``
     - ERROR response when high
   * - ``irq``
     - out
     - ``hclk``
     - interrupt, high while any enabled IRQ_STATUS bit is set
   * - ``scan_en``
     - in
     - ``scan_clk``
     - scan shift enable, also the test enable of every clock gate, 0 in functional mode
   * - ``scan_in[7:0]``
     - in
     - ``scan_clk``
     - scan chain inputs
   * - ``scan_out[7:0]``
     - out
     - ``scan_clk``
     - scan chain outputs

Encoder ports
-------------

Each port is an AXI4-Stream slave with a two-entry skid buffer, so ``encN_tready`` comes from a flop. A beat is transferred in a cycle in which ``tvalid`` and ``tready`` are both high. The beat goes to the lane named by ``tdest``. An encoder interleaves the beats of its lanes freely, and the beats of one lane are delivered to it in the order in which they were accepted.

Each lane is assigned to one port by XBAR_MAP.

* A beat for a lane assigned to its own port waits until that lane can take it. A port whose head beat waits stalls, so a port is blocked only by its own lanes. A beat for a lane whose CTRL enable bit is 0 waits at the head of its port.
* A beat for a lane assigned to the other port is accepted in the cycle in which it reaches the head of the buffer, discarded, and sets the port's bit in XBAR_STATUS and IRQ_STATUS bit 2.
* A frame of a lane runs from its first beat to its ``tlast`` beat. A change of XBAR_MAP for a lane takes effect in the first cycle in which no frame is open on the lane and the old port holds no beat for it, in its skid buffer or accepted in that cycle. Every beat that the old port accepted for the lane is therefore delivered, in order. Until the change takes effect, beats of the new port for that lane are discarded and flagged.
* The old port must have accepted the encoder's last beat for the lane before XBAR_MAP is written. Beats of the lane that it accepts after the change has taken effect are discarded and flagged. With that encoder stopped at the end of a frame and every lane of the old port enabled, the change takes effect within 128 ``core_clk`` cycles of the write, so the new port's encoder may start on the lane 1 us after the write.
* A beat that the old port holds for a disabled lane waits at the head of the port until the lane is enabled and takes it, and the change waits with it.

Inside the lane ``tlast`` has no effect. A word carries symbols least significant first: symbol ``j`` is ``tdata[b*j +: b]`` with ``b`` = 2 (QPSK, 16 symbols), 3 (8PSK, 10 symbols, bits 31:30 unused) or 4 (16APSK, 8 symbols), as set in the lane's CTRL. At 67.5 Msym/s a lane takes one word every 32, 20 or 16 cycles.

DAC ports
---------

``dacN_data`` carries one sample of lane N per ``dac_clk`` cycle from an output register. Before the lane is aligned, and during ``dac_rst_n``, ``dacN_data`` is zero and ``dacN_valid`` is low. ``dacN_valid`` rises with the first sample after alignment and stays high until a reset of either the ``core_clk`` or the ``dac_clk`` domain.

After one ALIGN, every lane starts reading on the same ``dac_clk`` edge. A sample that lanes A and B wrote into their skew FIFOs in the same ``core_clk`` cycle appears on ``dacB_data`` exactly SKEW_B - SKEW_A ``dac_clk`` cycles after it appears on ``dacA_data``, and the symbol phase is the same in every lane. An underflow puts a zero symbol into the carrier, and ``dacN_valid`` stays high.

Feedback port
-------------

``fb_data`` and ``fb_valid`` are registered on ``fb_clk`` at the pin and are used only during a capture. A sample with ``fb_valid`` low is captured as zero. ``fb_clk`` must run without a stop while a capture is in progress. A stop after which the capture still ends within the time-out of error 1 is not detected.

AHB-Lite slave
--------------

The slave takes a transfer in a cycle in which ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high (NONSEQ or SEQ, which are treated alike). IDLE and BUSY transfers get a zero-wait OKAY. Bursts work as a series of single transfers. Every register is 32 bits wide and is accessed as a word.

Every transfer that is taken goes to a ``core_clk`` register through the bridge and is answered with wait states (``ahb_hreadyout`` low). The bridge raises a level request, which the core side synchronizes, serves and answers with a level acknowledge, and the next request waits until the acknowledge of the last one is low. There are at least three wait states. Their number depends on the phases of the clocks and, for a lane address, on the lane bus, so a testbench must not rely on it. ``ahb_hrdata`` is valid in the cycle in which ``ahb_hreadyout`` rises after a read with OKAY. The write data is taken in the first data-phase cycle.

A transfer is answered with ERROR in these cases, and then has no effect:

* ``ahb_hsize`` is not a word, or ``ahb_haddr[1:0]`` is not zero.
* The address is outside the map below.
* The core domain is in reset, as seen through the bridge's synchronized status bit, when the transfer is taken or while it waits.

An ERROR takes two cycles, the first with ``ahb_hreadyout`` low and ``ahb_hresp`` high and the second with both high. ``ahb_hrdata`` is not defined with ERROR. A transfer presented in the second cycle of an ERROR is taken as usual.

.. list-table::
   :header-rows: 1

   * - Byte address
     - Target
   * - 0x0000 to 0x00FF
     - top registers (unassigned words read 0, writes are ignored)
   * - 0x0100 to 0x0FFF
     - ERROR
   * - 0x1000 to 0x1FFF
     - lane 0, lane register bus word address = ``haddr[11:2]``
   * - 0x2000 to 0x2FFF
     - lane 1
   * - 0x3000 to 0x3FFF
     - lane 2
   * - 0x4000 to 0x4FFF
     - lane 3
   * - 0x5000 to 0xFFFF
     - ERROR

Top registers
-------------

W1C bits are cleared by writing 1. When a clear and a new event meet in one cycle, the bit stays set. Writes to read-only registers are ignored. Unused bits read 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - R
     - 0x44504431
     - block identifier
   * - 0x004
     - XBAR_MAP
     - RW
     - 0x0000000C
     - bit N: encoder port of lane N (0 or 1). Lanes 0 and 1 are on port 0 and lanes 2 and 3 on port 1 after reset.
   * - 0x008
     - XBAR_STATUS
     - R/W1C
     - 0
     - [0] port 0 discarded a beat, [1] port 1 discarded a beat
   * - 0x00C
     - ALIGN
     - W
     - 0
     - writing bit 0 = 1 aligns all lanes. Reads 0. A second write of 1 within 16 ``core_clk`` cycles is ignored.
   * - 0x010
     - FIT_CTRL
     - RW
     - 0x00010080
     - [1:0] lane to fit, [7:4] lambda shift ``s`` (lambda = 1 - 2^-s, 7 to 12, reset 8), [15:8] coarse capture delay in ``fb_clk`` samples (reset 0), [16] load the tables after a successful fit (reset 1)
   * - 0x014
     - FIT_CMD
     - W
     - 0
     - writing bit 0 = 1 starts a fit with the FIT_CTRL of that moment. Ignored while a fit is busy. Reads 0.
   * - 0x018
     - FIT_STATUS
     - R
     - 0
     - [0] busy, [1] last fit ok, [2] last fit error, [6:4] error code, [11:8] best lag (signed, -4 to +4), [25:16] fractional delay (signed, 1/256 sample, -255 to +256)
   * - 0x01C
     - IRQ_STATUS
     - R/W1C
     - 0
     - [0] fit done, [1] fit error, [2] crossbar discard
   * - 0x020
     - IRQ_ENABLE
     - RW
     - 0
     - [2:0] enable of each IRQ_STATUS bit
   * - 0x024
     - ENERGY_MIN
     - RW
     - 0x00000100
     - [31:0] minimum power of the captured feedback and of the captured predistorter output, in LSB squared of the 12-bit samples. Each is compared as the window's power as the fitter sums it, 248/256 of the mean power.
   * - 0x028
     - FIT_CYCLES
     - R
     - 0
     - ``core_clk`` cycles of the last recursive least-squares pass, from the start of the first fitted sample to the end of the last
   * - 0x02C
     - FIT_SAMPLES
     - R
     - 0
     - [15:0] samples fitted by the last recursive least-squares pass (248)
   * - 0x040 to 0x08C
     - WEIGHT
     - R
     - 0
     - weight ``w_(k,m)``, signed Q12.20, real part at 0x040 + 8 x (2k + m), imaginary part 4 bytes above

Error codes are 1 (capture failed, by time-out after 1,024 ``core_clk`` cycles or because the feedback domain was reset), 2 (a predistorter sample in the capture window came from an underflow), 3 (the mean power of the feedback or of the predistorter output is below ENERGY_MIN) and 4 (arithmetic overflow in the recursive least-squares pass, where a regressor term, an entry of P or of pi, the a-priori error, a gain or a weight saturated in its fixed-point format). A failed fit leaves the tables and the weights as they were.

FIT_STATUS bits 1 and 2 are cleared when a fit starts and show its result when it ends. Bits 6:4 keep the code of the last failed fit. Bits 11:8 and 25:16 hold the lag and the fractional delay of the last fit that passed its capture and energy checks. The feedback's delay found by the fit is the lag plus the fraction / 256 samples, so a feedback sampled a fraction f of a sample later reads about 256 f less, modulo 256, since the lag takes the whole samples. The fractional delay is zero when the best lag is -4 or +4, and bits 15:12 read 0. A lambda shift written below 7 is stored as 7 and one above 12 as 12. IRQ_STATUS bit 0 is set when a fit ends without error (after the table update when FIT_CTRL bit 16 is set), and bit 1 when it ends with an error. Bit 2 is set by every discarded beat. ``irq`` follows IRQ_STATUS and IRQ_ENABLE through a synchronizer on ``hclk``, a few ``hclk`` cycles late.

Lane registers
--------------

The AHB address of a lane register is the lane's base (0x1000, 0x2000, 0x3000, 0x4000) plus four times its word address. CTRL of lane 2 is at 0x3800, for example.

.. list-table::
   :header-rows: 1

   * - Word address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000 to 0x0FF
     - TABLE0
     - RW
     - none (SRAM)
     - gain table 0 at index ``i``: [31:16] real, [15:0] imaginary, signed Q2.14 (0x4000 is 1.0)
   * - 0x100 to 0x1FF
     - TABLE1
     - RW
     - none (SRAM)
     - gain table 1, same format
   * - 0x200
     - CTRL
     - RW
     - 0
     - [1:0] modulation (0 QPSK, 1 8PSK, 2 16APSK, 3 is taken as QPSK), [2] lane enable, [3] predistortion enable (0 passes ``x[n]`` with the same latency). A new modulation applies from the first word that the unpacker starts after the write takes effect, and the word being unpacked keeps its width.
   * - 0x201
     - SKEW
     - RW
     - 0
     - [7:0] skew in samples, 0 to 243. A written word above 243 stores 243.
   * - 0x202
     - INDEX_SHIFT
     - RW
     - 15
     - [4:0] right shift of ``I^2 + Q^2`` that forms the 8-bit table index
   * - 0x203
     - STATUS
     - R, W1C on [1:0]
     - 0
     - [0] underflow (sticky), [1] slip (sticky), [2] aligned (read side running), [15:8] FIFO level last seen on the ``dac_clk`` side
   * - 0x210 to 0x21F
     - CONST
     - RW
     - 0
     - constellation point of symbol value 0 to 15: [27:16] I, [11:0] Q, signed 12-bit
   * - 0x220 to 0x22F
     - COEF
     - RW
     - 0
     - shaper coefficient ``k``: [15:0] signed Q1.15, for ``k`` = 0 to 2 x TAPS - 1. Higher ``k`` read 0 and ignore writes.

Other word addresses read 0 and ignore writes, and unused bits of a register read 0. The gain tables are not cleared by any reset, so they must be written (or loaded by a fit) before CTRL bit 3 is set. Table 0 at 0x40000000 and table 1 at zero pass the carrier unchanged.

STATUS bit 0 is set when a symbol slot finds no symbol while the lane is enabled. Bit 1 is set when, after alignment, the FIFO level leaves ``[SKEW + 3, SKEW + 10]``. A full FIFO (256) reads 0 in bits 15:8. Bit 2 and bits 15:8 are copies from the ``dac_clk`` side and lag it by a few cycles.

Lane ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Meaning
   * - ``core_clk``, ``core_rst_n``
     - in
     -
     - core clock and its reset
   * - ``dac_clk``, ``dac_rst_n``
     - in
     -
     - DAC clock and its reset
   * - ``in_data[31:0]``
     - in
     - ``core_clk``
     - symbol word from the crossbar
   * - ``in_valid``
     - in
     - ``core_clk``
     - word valid
   * - ``in_last``
     - in
     - ``core_clk``
     - last word of a frame, not used inside the lane
   * - ``in_ready``
     - out
     - ``core_clk``
     - high when the lane is enabled, its input FIFO is not full and it is out of reset. A word leaves the four-word FIFO when the unpacker starts it, so a lane holds up to five words.
   * - ``lrb_en``
     - in
     - ``core_clk``
     - register bus request
   * - ``lrb_we``
     - in
     - ``core_clk``
     - write when high
   * - ``lrb_addr[9:0]``
     - in
     - ``core_clk``
     - word address
   * - ``lrb_wdata[31:0]``
     - in
     - ``core_clk``
     - write data
   * - ``lrb_rdata[31:0]``
     - out
     - ``core_clk``
     - read data, zero when ``lrb_rvalid`` is low
   * - ``lrb_rvalid``
     - out
     - ``core_clk``
     - read data valid
   * - ``align_start``
     - in
     - ``core_clk``
     - one-cycle pulse that records W0 and sets the symbol phase
   * - ``align_dac``
     - in
     - ``dac_clk``
     - one-cycle pulse that starts the aligned read, 8 to 15 ``dac_clk`` cycles after ``align_start``, with no ``align_start`` between them, so that the level settles inside the slip window
   * - ``pd_data[23:0]``
     - out
     - ``core_clk``
     - predistorter output, the samples written into the skew FIFO
   * - ``pd_valid``
     - out
     - ``core_clk``
     - low for both samples of an underflow symbol and in reset
   * - ``dac_data[23:0]``
     - out
     - ``dac_clk``
     - DAC sample
   * - ``dac_valid``
     - out
     - ``dac_clk``
     - aligned and sending
   * - ``scan_en``
     - in
     - ``scan_clk``
     - test enable of the clock gates
   * - ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, out
     - ``scan_clk``
     - scan chains, stitched after synthesis (``scan_out`` is zero in the RTL)

Lane register bus
-----------------

A request is made in any ``core_clk`` cycle with ``lrb_en`` high, and ``lrb_we``, ``lrb_addr`` and ``lrb_wdata`` are valid in that cycle. A request can be made in every cycle.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Write
     - Read
   * - t
     - request, the write takes effect at the end of the cycle
     - request
   * - t + 1, t + 2
     -
     -
   * - t + 3
     -
     - ``lrb_rvalid`` high with ``lrb_rdata``

A read in cycle t returns every write made before cycle t. From the top's side the ``lane_bus`` adds one register stage each way, so read data reaches the top 5 cycles after the top issues the request. While the lane's core reset is asserted, requests are ignored, and the top sends none.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - table write and predistorter read of the same table at the same index in one cycle
     - the predistorter uses the written word
   * - register bus read of a table entry after a write to it
     - the written word is returned
   * - table update by the evaluator while the carrier runs
     - table 0 and table 1 are written at the same index back to back, so they disagree for at most two cycles per index, and the update takes at least 512 cycles
   * - beats of both encoder ports for one lane
     - the port assigned by XBAR_MAP feeds the lane. Beats of the other port are accepted, discarded and flagged in XBAR_STATUS and IRQ_STATUS bit 2.
   * - XBAR_MAP change while a frame is open on the lane or the old port holds beats for it
     - takes effect once the frame's ``tlast`` beat and every beat that the old port accepted for the lane have been delivered. Until then beats of the new port for that lane are discarded and flagged.
   * - AHB access to a lane while the evaluator uses the lane bus
     - the evaluator has priority, and the access waits (wait states) until a cycle in which the evaluator makes no request, which is at most 12 cycles during a table update. It then completes normally.
   * - AHB read of a table entry during a table update
     - returns the entry as it is in the cycle in which the read reaches the lane, old or new. The order is free.
   * - AHB write of a table entry of the lane being fitted, during the fit
     - the order against the evaluator's write of that entry is free, and the evaluator's write may replace it
   * - AHB read of WEIGHT during a fit
     - returns the weight of the last successful fit. The weights of a new fit replace all of them in one cycle at its end, before the table update, so a real and an imaginary word read across that cycle can belong to different fits.
   * - FIT_CTRL or ENERGY_MIN written during a fit
     - used by the next fit only
   * - FIT_CMD while a fit is busy
     - ignored
   * - ALIGN within 16 ``core_clk`` cycles of the last one
     - ignored
   * - SKEW written while the lane is aligned
     - used at the next alignment. The running read side and its slip window keep the skew of the last alignment. A write between an ALIGN and the ``align_dac`` that follows it has a free outcome.
   * - W1C clear and a new event on the same bit in one cycle
     - the bit stays set

Resets
------

Each of ``core_rst_n``, ``dac_rst_n``, ``fb_rst_n`` and ``hresetn`` is asserted asynchronously and released through a two-flop synchronizer on its own clock, so the reset of a domain ends two edges of its clock after the port rises. Each must be held for at least 16 ``core_clk`` periods (119 ns), and the clocks must run while it is held. A reset of one domain leaves every other domain running, and no port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - What is seen at the ports and registers
   * - ``core_rst_n``
     - ``encN_tready`` and every lane's ``in_ready`` are low. Beats held in the skid buffers, the slices and the lane FIFOs are lost. Every AHB transfer completes with ERROR. Every top and lane register returns to its reset value and ``irq`` falls. A fit or table update in progress is abandoned, and the tables keep what was written. The DAC ports drop to zero with ``dacN_valid`` low within a few ``dac_clk`` cycles and stay so until an ALIGN after the release.
   * - ``dac_rst_n``
     - The DAC ports show zero with ``dacN_valid`` low until an ALIGN written after the release. An alignment in flight is lost. The encoder ports, the registers and the fitter keep working, and STATUS bit 2 of every lane reads 0.
   * - ``fb_rst_n``
     - Feedback samples are ignored. A capture in progress ends with error 1, its fit keeps the old tables and sets IRQ_STATUS bit 1. Everything else keeps working.
   * - ``hresetn``
     - ``ahb_hreadyout`` is high and ``ahb_hresp`` low, and no transfer is taken until the reset has ended. A transfer in flight is dropped, and a write in flight may or may not take effect. Registers keep their values. ``irq`` is low until the reset has ended and follows IRQ_STATUS a few cycles later.

The first access after each reset:

* After ``hresetn`` alone, ``ahb_hreadyout`` is held low for the two ``hclk`` cycles in which the slave's synchronizer still holds it in reset, so a transfer started in the first cycle after ``hresetn`` rises waits and then completes normally.
* After ``core_rst_n``, a transfer taken within 4 ``hclk`` cycles after the port rises may complete with ERROR, because the bridge learns of the release through a synchronizer. A write answered with ERROR has no effect. From the fourth ``hclk`` cycle on every transfer completes normally, and a request that reaches the core side in its first cycle out of reset is served.
* After ``dac_rst_n`` or ``fb_rst_n`` alone, every transfer completes normally, and a FIT_CMD or an ALIGN in the first cycle after the reset has ended works as usual.
* After ``core_rst_n``, a beat presented in the first cycle in which ``encN_tready`` is high is accepted.
