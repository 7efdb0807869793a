# Sign-off settings shared by release 1.0, its ECO and the 1.2 GHz grade

# Environment of every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# SRAM macros: the kit's abstracts and typical-only timing, the project's own models
[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib"
model = ["model/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
model = ["model/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib"
model = ["model/macros/fakeram_256x64.v"]

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Resets
[[crossing]]
scheme = "reset"
from = ["mc_rst_n", "lane0_rst_n", "lane1_rst_n", "hresetn"]
reason = "each reset is asserted at its pin and released through its own synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset.u_sync_mc.hold2_q", "u_reset.u_sync_h.hold2_q"]
reason = "the mc reset reaches the lane and register sides, and the hclk reset the mc side, through two-flop synchronizers"

# Lane FIFOs
[[crossing]]
scheme = "synchroniser"
from = ["u_lane0.write_gray_q*", "u_lane1.write_gray_q*"]
reason = "Gray write pointer of the lane FIFO"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane0.lane_state_q*", "u_lane1.lane_state_q*", "u_lane0.read_state_q*", "u_lane1.read_state_q*"]
reason = "FIFO clear handshake between the lane and mc sides"

[[crossing]]
scheme = "qualified"
from = ["u_lane0.g_entry*", "u_lane1.g_entry*"]
reason = "FIFO words, read only after the synchronized write pointer shows them"

# Lane capture registers
[[timing.offset]]
name = ["u_lane0.capture_*", "u_lane1.capture_*"]
reason = "each lane's capture registers have their own clock net from the lane clock pin, apart from the FIFO gates, so that the pin budget holds at the pins"

# Register transfers between hclk and mc_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_handshake.send_state_q*", "u_regs.u_handshake.acknowledge_q", "u_regs.u_flush.state_q*", "u_regs.u_mc_regs.ecc_pending_q", "u_regs.u_mc_regs.enable_q", "u_regs.u_mc_regs.sweep_busy_q"]
reason = "request and acknowledge of the register transfer, and the status bits read on hclk, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_ahb.enable_q", "u_regs.u_ahb.throttle_level_q*", "u_regs.u_ahb.throttle_shift_q*", "u_regs.u_ahb.region_base_q*", "u_regs.u_ahb.region_size_q*", "u_regs.u_ahb.ecc_bit_a_q*", "u_regs.u_ahb.ecc_bit_b_q*", "u_regs.u_ahb.sent_load_q", "u_regs.u_ahb.sent_flush_q", "u_regs.u_ahb.sent_ecc_q", "u_regs.u_ahb.sent_snapshot_q", "u_regs.u_ahb.sent_ctrl_q", "u_regs.u_ahb.sent_throttle_q", "u_regs.u_ahb.sent_region_q*", "u_regs.u_ahb.sent_flip_a_q", "u_regs.u_ahb.sent_flip_both_q"]
reason = "register values, which have no reset and change only while no transfer is out, and the request's events and flags, kept without reset from the edge where the request rises, so both hold on hclk for the whole transfer, hresetn included; the mc side takes them only on the synchronized request"

[[crossing]]
scheme = "other"
from = ["u_regs.u_counters.snapshot_q*"]
to = ["hrdata*"]
reason = "the snapshot registers change only while a SNAPSHOT write holds hreadyout low, so a counter read never samples them while they change"

# AHB-Lite transfer type
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the subordinate treats NONSEQ and SEQ transfers alike, so only htrans[1] tells a transfer from IDLE or BUSY"
