include = "signoff/fxc_top.limits.toml"
design = "designs/fxc_top.json"

[files]
synth = "build/fxc_top/synth/fxc_top.v"
def = "build/fxc_top/final/fxc_top.def"
gds = "build/fxc_top/final/fxc_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/fxc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fxc_top_shift.sdc"]

# Hardened tile, placed twelve times
[[macro]]
name = "fxc_tile"
lef = "build/fxc_tile/views/fxc_tile.lef"
gds = "build/fxc_tile/final/fxc_tile.gds"
lib = { slow = "build/fxc_tile/views/fxc_tile_slow.lib", typical = "build/fxc_tile/views/fxc_tile_typical.lib", fast = "build/fxc_tile/views/fxc_tile_fast.lib" }

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top segments of chains 0 to 15 and all of chain 16 are stitched after placement, while the RTL carries the tile chains only and ties scan_out[16] low"

# Port budgets beyond the specification's
# Scan pins carry nothing at speed. They take no time outside, which only
# keeps their paths timed.
[[timing.port]]
name = ["scan_en", "scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]

# Drivers and loads of the clocks, resets and scan pins
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Scan shift, 30% of the period each way
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Asynchronous resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "mgmt_rst_n"]
modes = ["func"]
reason = "outside pins, asserted at any time, each feeding only its own two-flop synchronizer (u_reset.u_rst_sync, u_packet_port.u_mgmt_rst_sync)"

# Packet FIFOs
[[crossing]]
scheme = "synchroniser"
from = ["u_packet_port.u_in_fifo.wr_gray_q*", "u_packet_port.u_in_fifo.rd_gray_q*", "u_packet_port.u_out_fifo.wr_gray_q*", "u_packet_port.u_out_fifo.rd_gray_q*"]
reason = "Gray-coded FIFO pointers, one bit changing per push or pop, each bit into its own two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_packet_port.u_in_fifo.storage*", "u_packet_port.u_out_fifo.storage*"]
reason = "FIFO words are read only after the write pointer that covers them has passed the read side's synchronizer"

# Packet port reset handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_packet_port.core_request_q*", "u_packet_port.close_m_q*", "u_packet_port.ack_c_q*"]
reason = "level handshake of the packet port reset (request, close, acknowledge), each held until the other side answers"
