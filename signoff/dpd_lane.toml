include = "signoff/dpd_lane.limits.toml"
design = "designs/dpd_lane.json"

[files]
synth = "build/dpd_lane/synth.v"
odb = "build/dpd_lane/final.odb"
gds = "build/dpd_lane/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/dpd_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpd_lane.shift.sdc"]

# PORT BUDGETS
# The core_clk ports face the top's register stage above the lane. The DAC budget is the top's 3.0 ns plus its dac_clk trunk and port wiring.
[[timing.port]]
name = ["in_*", "lrb_*", "align_start", "pd_*", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [-0.1, 1.5]
output_ns = [-0.2, 1.5]

[[timing.port]]
name = ["align_dac"]
modes = ["func"]
input_ns = [-0.1, 2.5]

[[timing.port]]
name = ["dac_data*", "dac_valid"]
modes = ["func"]
output_ns = [-0.3, 4.3]
against = "pin"

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 20.0

# CROSSINGS
[[crossing]]
scheme = "static"
from = ["core_rst_n", "dac_rst_n"]
modes = ["shift"]
reason = "the tester holds both resets inactive while it shifts"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "dac_rst_n"]
modes = ["func"]
reason = "asserted asynchronously, released through the lane's own reset synchronizer in each domain"

# Synthesis names a register after the net that it drives, and merges the Gray pointer's top bit with the
# binary write address, whose top bits are equal.
[[crossing]]
scheme = "synchroniser"
from = ["u_skew_read.u_write_pointer_sync.d[*]_reg", "u_sfifo.a_addr[7]_reg"]
reason = "Gray-coded write pointer of the skew FIFO, which moves by one every core_clk cycle and never jumps"

[[crossing]]
scheme = "synchroniser"
from = ["read_enable_reg", "read_level_toggle_reg", "read_slip_reg"]
reason = "aligned, level toggle and slip are levels of the read side, synchronized into core_clk for STATUS"

[[crossing]]
scheme = "synchroniser"
from = ["dac_reset_n_reg"]
reason = "the core side sees the dac side's reset through a synchronized status bit and goes idle"

[[crossing]]
scheme = "reset"
from = ["core_reset_n_reg"]
reason = "the dac side sees the core side's reset through a reset synchronizer of its own, so that a dac reset alone does not restart it"

[[crossing]]
scheme = "qualified"
from = ["read_level[*]_reg"]
reason = "the level is held for 16 dac_clk cycles after each toggle, and core_clk takes it only after the toggle is synchronized"

[[crossing]]
scheme = "other"
from = ["start_addr[*]_reg", "skew[*]_reg"]
reason = "W0 and the skew are held from align_start on, at least eight dac_clk cycles before align_dac samples them; align_dac comes from the top's one synchronizer, outside the lane, and the lane testbench's align_phase, dac_phase and skew_max runs check the offsets"

# TEST
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and chains are stitched after global placement"

[[allow]]
what = "unread_input"
names = ["in_last"]
reason = "framing is the crossbar's job, so the lane takes in_last only to keep the stream's port complete"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "lockup latches where a scan chain passes from core_clk to dac_clk flops"
