include = "signoff/dpd_top.limits.toml"
design = "design.json"
patience = 3

[vars]
lane_views = "build/dpd_lane/views"

[files]
synth = "build/dpd_top/synth.v"
odb = "build/dpd_top/final.odb"
gds = "build/dpd_top/final.gds"

# MACROS
[[macro]]
name = "dpd_lane"
lef = "$lane_views/dpd_lane.lef"
gds = "$lane_views/dpd_lane.gds"
lib = { slow = "$lane_views/dpd_lane_slow.lib", typical = "$lane_views/dpd_lane_typ.lib", fast = "$lane_views/dpd_lane_fast.lib" }

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/dpd_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpd_top.shift.sdc"]

# PORT BUDGETS
# In func the scan ports only reach scan inputs that scan_en deselects. They keep the encoder budget so that nothing is left untimed.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.4, 3.3]
output_ns = [0.0, 3.0]

# AHB-Lite releases hresetn on an hclk edge, so it takes the bus inputs' budget.
[[timing.port]]
name = ["hresetn"]
modes = ["func"]
input_ns = [0.0, 8.0]

# CROSSINGS
[[crossing]]
scheme = "static"
from = ["core_rst_n", "dac_rst_n", "fb_rst_n", "hresetn"]
modes = ["shift"]
reason = "the tester holds every reset inactive while it shifts"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "dac_rst_n"]
to = ["u_lane*.core_rst_n", "u_lane*.dac_rst_n"]
modes = ["func"]
reason = "each lane synchronizes both resets itself, and its own sign-off checks those synchronizers"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "dac_rst_n", "fb_rst_n", "hresetn"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a reset synchronizer in its own domain"

# Synthesis names a register after the net that it drives.
[[crossing]]
scheme = "synchroniser"
from = ["align_toggle_reg"]
reason = "the align toggle flips once per align_start and is synchronized once into dac_clk beside the dac_clk pin"

[[crossing]]
scheme = "synchroniser"
from = ["u_capture.request_reg", "u_capture.request_number_reg", "u_capture.acknowledge_reg", "u_capture.acknowledge_number_reg"]
reason = "capture request and acknowledge are levels with a capture number, and a reset may only drop them"

[[crossing]]
scheme = "qualified"
from = ["u_capture.delay_hold[*]_reg"]
reason = "the coarse delay is held stable while the capture request is up"

[[crossing]]
scheme = "synchroniser"
from = ["bridge_request_reg", "bridge_acknowledge_reg", "core_irq_reg"]
reason = "bridge request and acknowledge are levels held until the other side answers, and irq is a level"

[[crossing]]
scheme = "qualified"
from = ["bridge_write_reg", "bridge_address[*]_reg", "bridge_wdata[*]_reg", "bridge_rdata[*]_reg"]
reason = "bridge address and write data are held while the request is up, and read data while the acknowledge is up"

[[crossing]]
scheme = "synchroniser"
from = ["core_reset_n_reg", "fb_reset_n_reg"]
reason = "each side of a crossing sees the other side's reset through a synchronized status bit and goes idle"

[[crossing]]
scheme = "static"
from = ["*"]
to = ["scan_out"]
modes = ["func"]
reason = "each scan_out comes from a lane chain that reaches it through an AND with scan_en inside the lane, so it is low while scan_en is low; the lane's timing views are written with scan_en free, so the chains that end on a dac_clk register reach the port from that clock"

# TEST
[[inserted]]
hold = { scan_en = 0, "u_lane*/scan_in[0]" = 0, "u_lane*/scan_in[1]" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and chains are stitched after global placement; each lane's scan inputs then come from the top segment's last lockup latch, not from the scan_in port, and a lane reads them only while scan_en is high"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "lockup latches where a scan chain changes clock domain or enters a lane"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "AHB-Lite: the register slave answers a sequential and a non-sequential transfer alike, so only htrans[1] (a transfer, not idle or busy) is read; the port keeps the bus's full width"
