Lane: first whole sign-off run
==============================

``signoff run signoff/dpd_lane.toml -j 10 --record`` on the lane's ECO database (``make LEVEL=dpd_lane views
ECO_ROUNDS=1``), at commit 7d15d9d. It took about 15 minutes,
most of it in DRC.

::

    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    11 of 11 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          10 of 10 items passed
    PASS  rtl          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    FAIL  slack        40 of 42 items passed
    FAIL  clocks       11 of 13 items passed
    FAIL  electrical   12 of 19 items passed
    SIGNOFF FAIL dpd_lane (not signed off): 26 passed; failed: slack, clocks, electrical

Figures written to ``runs/signoff.csv``: 35,762 cells at synthesis, 492,710 um2 of cells, 66.6 mW, setup slack
-0.171 ns, hold slack -0.025 ns, 1.97 m of signal wire.

The three failing checks are the ones ``runs/lane_eco.rst`` describes, and each stands in ``signoff/pending``:

* slack: setup in ``func`` at slow -0.171 ns on three predistorter endpoints, and output hold in ``shift`` at
  fast -0.025 ns on twelve ``dac_data`` outputs;
* clocks: clock-pin slew of 474.87 ps at typical on 23 DAC-stage registers under one misplaced ``dac_clk``
  buffer;
* electrical: one SRAM data pin at 0.650 ns of slew against 0.595 ns, and 28 ports without a buffer.

An earlier run on the same database also failed crossings. The dac side's copy of the core reset status had
become a reset synchronizer (so that a dac reset alone does not restart it), which left
``core_reset_n_reg`` unlisted and W0 without a listed qualifier. The crossing entries now list the status as a
reset crossing and W0 and the skew as held data selected by ``align_dac``, whose synchronizer is at the top.

Not run: the top. It has no routed database yet.
