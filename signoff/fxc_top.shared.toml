# fxc_top sign-off settings

[[mode]]
name = "func"
sdc = ["constraints/fxc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fxc_top_shift.sdc"]

# Supply bumps
# Static drop is judged from the bumps alone, four feed points on the M9
# strap under each 16 um pad, as the floorplan's bump script places them
# (build/fxc_top/floorplan/bumps.toml). A new floorplan needs this list
# copied again.
[power]
sources.VDD = [
  ["M9", 15.200, 15.420],
  ["M9", 15.200, 19.420],
  ["M9", 15.200, 23.420],
  ["M9", 15.200, 27.420],
  ["M9", 65.200, 15.420],
  ["M9", 65.200, 19.420],
  ["M9", 65.200, 23.420],
  ["M9", 65.200, 27.420],
  ["M9", 115.200, 15.420],
  ["M9", 115.200, 19.420],
  ["M9", 115.200, 23.420],
  ["M9", 115.200, 27.420],
  ["M9", 165.200, 15.420],
  ["M9", 165.200, 19.420],
  ["M9", 165.200, 23.420],
  ["M9", 165.200, 27.420],
  ["M9", 215.200, 15.420],
  ["M9", 215.200, 19.420],
  ["M9", 215.200, 23.420],
  ["M9", 215.200, 27.420],
  ["M9", 265.200, 15.420],
  ["M9", 265.200, 19.420],
  ["M9", 265.200, 23.420],
  ["M9", 265.200, 27.420],
  ["M9", 315.200, 15.420],
  ["M9", 315.200, 19.420],
  ["M9", 315.200, 23.420],
  ["M9", 315.200, 27.420],
  ["M9", 365.200, 15.420],
  ["M9", 365.200, 19.420],
  ["M9", 365.200, 23.420],
  ["M9", 365.200, 27.420],
  ["M9", 415.200, 15.420],
  ["M9", 415.200, 19.420],
  ["M9", 415.200, 23.420],
  ["M9", 415.200, 27.420],
  ["M9", 15.200, 65.420],
  ["M9", 15.200, 69.420],
  ["M9", 15.200, 73.420],
  ["M9", 15.200, 77.420],
  ["M9", 65.200, 65.420],
  ["M9", 65.200, 69.420],
  ["M9", 65.200, 73.420],
  ["M9", 65.200, 77.420],
  ["M9", 115.200, 65.420],
  ["M9", 115.200, 69.420],
  ["M9", 115.200, 73.420],
  ["M9", 115.200, 77.420],
  ["M9", 165.200, 65.420],
  ["M9", 165.200, 69.420],
  ["M9", 165.200, 73.420],
  ["M9", 165.200, 77.420],
  ["M9", 215.200, 65.420],
  ["M9", 215.200, 69.420],
  ["M9", 215.200, 73.420],
  ["M9", 215.200, 77.420],
  ["M9", 265.200, 65.420],
  ["M9", 265.200, 69.420],
  ["M9", 265.200, 73.420],
  ["M9", 265.200, 77.420],
  ["M9", 315.200, 65.420],
  ["M9", 315.200, 69.420],
  ["M9", 315.200, 73.420],
  ["M9", 315.200, 77.420],
  ["M9", 365.200, 65.420],
  ["M9", 365.200, 69.420],
  ["M9", 365.200, 73.420],
  ["M9", 365.200, 77.420],
  ["M9", 415.200, 65.420],
  ["M9", 415.200, 69.420],
  ["M9", 415.200, 73.420],
  ["M9", 415.200, 77.420],
  ["M9", 15.200, 115.420],
  ["M9", 15.200, 119.420],
  ["M9", 15.200, 123.420],
  ["M9", 15.200, 127.420],
  ["M9", 65.200, 115.420],
  ["M9", 65.200, 119.420],
  ["M9", 65.200, 123.420],
  ["M9", 65.200, 127.420],
  ["M9", 115.200, 115.420],
  ["M9", 115.200, 119.420],
  ["M9", 115.200, 123.420],
  ["M9", 115.200, 127.420],
  ["M9", 165.200, 115.420],
  ["M9", 165.200, 119.420],
  ["M9", 165.200, 123.420],
  ["M9", 165.200, 127.420],
  ["M9", 215.200, 115.420],
  ["M9", 215.200, 119.420],
  ["M9", 215.200, 123.420],
  ["M9", 215.200, 127.420],
  ["M9", 265.200, 115.420],
  ["M9", 265.200, 119.420],
  ["M9", 265.200, 123.420],
  ["M9", 265.200, 127.420],
  ["M9", 315.200, 115.420],
  ["M9", 315.200, 119.420],
  ["M9", 315.200, 123.420],
  ["M9", 315.200, 127.420],
  ["M9", 365.200, 115.420],
  ["M9", 365.200, 119.420],
  ["M9", 365.200, 123.420],
  ["M9", 365.200, 127.420],
  ["M9", 415.200, 115.420],
  ["M9", 415.200, 119.420],
  ["M9", 415.200, 123.420],
  ["M9", 415.200, 127.420],
  ["M9", 15.200, 165.420],
  ["M9", 15.200, 169.420],
  ["M9", 15.200, 173.420],
  ["M9", 15.200, 177.420],
  ["M9", 65.200, 165.420],
  ["M9", 65.200, 169.420],
  ["M9", 65.200, 173.420],
  ["M9", 65.200, 177.420],
  ["M9", 115.200, 165.420],
  ["M9", 115.200, 169.420],
  ["M9", 115.200, 173.420],
  ["M9", 115.200, 177.420],
  ["M9", 165.200, 165.420],
  ["M9", 165.200, 169.420],
  ["M9", 165.200, 173.420],
  ["M9", 165.200, 177.420],
  ["M9", 215.200, 165.420],
  ["M9", 215.200, 169.420],
  ["M9", 215.200, 173.420],
  ["M9", 215.200, 177.420],
  ["M9", 265.200, 165.420],
  ["M9", 265.200, 169.420],
  ["M9", 265.200, 173.420],
  ["M9", 265.200, 177.420],
  ["M9", 315.200, 165.420],
  ["M9", 315.200, 169.420],
  ["M9", 315.200, 173.420],
  ["M9", 315.200, 177.420],
  ["M9", 365.200, 165.420],
  ["M9", 365.200, 169.420],
  ["M9", 365.200, 173.420],
  ["M9", 365.200, 177.420],
  ["M9", 415.200, 165.420],
  ["M9", 415.200, 169.420],
  ["M9", 415.200, 173.420],
  ["M9", 415.200, 177.420],
  ["M9", 15.200, 215.420],
  ["M9", 15.200, 219.420],
  ["M9", 15.200, 223.420],
  ["M9", 15.200, 227.420],
  ["M9", 65.200, 215.420],
  ["M9", 65.200, 219.420],
  ["M9", 65.200, 223.420],
  ["M9", 65.200, 227.420],
  ["M9", 115.200, 215.420],
  ["M9", 115.200, 219.420],
  ["M9", 115.200, 223.420],
  ["M9", 115.200, 227.420],
  ["M9", 165.200, 215.420],
  ["M9", 165.200, 219.420],
  ["M9", 165.200, 223.420],
  ["M9", 165.200, 227.420],
  ["M9", 215.200, 215.420],
  ["M9", 215.200, 219.420],
  ["M9", 215.200, 223.420],
  ["M9", 215.200, 227.420],
  ["M9", 265.200, 215.420],
  ["M9", 265.200, 219.420],
  ["M9", 265.200, 223.420],
  ["M9", 265.200, 227.420],
  ["M9", 315.200, 215.420],
  ["M9", 315.200, 219.420],
  ["M9", 315.200, 223.420],
  ["M9", 315.200, 227.420],
  ["M9", 365.200, 215.420],
  ["M9", 365.200, 219.420],
  ["M9", 365.200, 223.420],
  ["M9", 365.200, 227.420],
  ["M9", 415.200, 215.420],
  ["M9", 415.200, 219.420],
  ["M9", 415.200, 223.420],
  ["M9", 415.200, 227.420],
]
sources.VSS = [
  ["M9", 40.200, 40.420],
  ["M9", 40.200, 44.420],
  ["M9", 40.200, 48.420],
  ["M9", 40.200, 52.420],
  ["M9", 90.200, 40.420],
  ["M9", 90.200, 44.420],
  ["M9", 90.200, 48.420],
  ["M9", 90.200, 52.420],
  ["M9", 140.200, 40.420],
  ["M9", 140.200, 44.420],
  ["M9", 140.200, 48.420],
  ["M9", 140.200, 52.420],
  ["M9", 190.200, 40.420],
  ["M9", 190.200, 44.420],
  ["M9", 190.200, 48.420],
  ["M9", 190.200, 52.420],
  ["M9", 240.200, 40.420],
  ["M9", 240.200, 44.420],
  ["M9", 240.200, 48.420],
  ["M9", 240.200, 52.420],
  ["M9", 290.200, 40.420],
  ["M9", 290.200, 44.420],
  ["M9", 290.200, 48.420],
  ["M9", 290.200, 52.420],
  ["M9", 340.200, 40.420],
  ["M9", 340.200, 44.420],
  ["M9", 340.200, 48.420],
  ["M9", 340.200, 52.420],
  ["M9", 390.200, 40.420],
  ["M9", 390.200, 44.420],
  ["M9", 390.200, 48.420],
  ["M9", 390.200, 52.420],
  ["M9", 40.200, 90.420],
  ["M9", 40.200, 94.420],
  ["M9", 40.200, 98.420],
  ["M9", 40.200, 102.420],
  ["M9", 90.200, 90.420],
  ["M9", 90.200, 94.420],
  ["M9", 90.200, 98.420],
  ["M9", 90.200, 102.420],
  ["M9", 140.200, 90.420],
  ["M9", 140.200, 94.420],
  ["M9", 140.200, 98.420],
  ["M9", 140.200, 102.420],
  ["M9", 190.200, 90.420],
  ["M9", 190.200, 94.420],
  ["M9", 190.200, 98.420],
  ["M9", 190.200, 102.420],
  ["M9", 240.200, 90.420],
  ["M9", 240.200, 94.420],
  ["M9", 240.200, 98.420],
  ["M9", 240.200, 102.420],
  ["M9", 290.200, 90.420],
  ["M9", 290.200, 94.420],
  ["M9", 290.200, 98.420],
  ["M9", 290.200, 102.420],
  ["M9", 340.200, 90.420],
  ["M9", 340.200, 94.420],
  ["M9", 340.200, 98.420],
  ["M9", 340.200, 102.420],
  ["M9", 390.200, 90.420],
  ["M9", 390.200, 94.420],
  ["M9", 390.200, 98.420],
  ["M9", 390.200, 102.420],
  ["M9", 40.200, 140.420],
  ["M9", 40.200, 144.420],
  ["M9", 40.200, 148.420],
  ["M9", 40.200, 152.420],
  ["M9", 90.200, 140.420],
  ["M9", 90.200, 144.420],
  ["M9", 90.200, 148.420],
  ["M9", 90.200, 152.420],
  ["M9", 140.200, 140.420],
  ["M9", 140.200, 144.420],
  ["M9", 140.200, 148.420],
  ["M9", 140.200, 152.420],
  ["M9", 190.200, 140.420],
  ["M9", 190.200, 144.420],
  ["M9", 190.200, 148.420],
  ["M9", 190.200, 152.420],
  ["M9", 240.200, 140.420],
  ["M9", 240.200, 144.420],
  ["M9", 240.200, 148.420],
  ["M9", 240.200, 152.420],
  ["M9", 290.200, 140.420],
  ["M9", 290.200, 144.420],
  ["M9", 290.200, 148.420],
  ["M9", 290.200, 152.420],
  ["M9", 340.200, 140.420],
  ["M9", 340.200, 144.420],
  ["M9", 340.200, 148.420],
  ["M9", 340.200, 152.420],
  ["M9", 390.200, 140.420],
  ["M9", 390.200, 144.420],
  ["M9", 390.200, 148.420],
  ["M9", 390.200, 152.420],
  ["M9", 40.200, 190.420],
  ["M9", 40.200, 194.420],
  ["M9", 40.200, 198.420],
  ["M9", 40.200, 202.420],
  ["M9", 90.200, 190.420],
  ["M9", 90.200, 194.420],
  ["M9", 90.200, 198.420],
  ["M9", 90.200, 202.420],
  ["M9", 140.200, 190.420],
  ["M9", 140.200, 194.420],
  ["M9", 140.200, 198.420],
  ["M9", 140.200, 202.420],
  ["M9", 190.200, 190.420],
  ["M9", 190.200, 194.420],
  ["M9", 190.200, 198.420],
  ["M9", 190.200, 202.420],
  ["M9", 240.200, 190.420],
  ["M9", 240.200, 194.420],
  ["M9", 240.200, 198.420],
  ["M9", 240.200, 202.420],
  ["M9", 290.200, 190.420],
  ["M9", 290.200, 194.420],
  ["M9", 290.200, 198.420],
  ["M9", 290.200, 202.420],
  ["M9", 340.200, 190.420],
  ["M9", 340.200, 194.420],
  ["M9", 340.200, 198.420],
  ["M9", 340.200, 202.420],
  ["M9", 390.200, 190.420],
  ["M9", 390.200, 194.420],
  ["M9", 390.200, 198.420],
  ["M9", 390.200, 202.420],
  ["M9", 40.200, 240.420],
  ["M9", 40.200, 244.420],
  ["M9", 40.200, 248.420],
  ["M9", 40.200, 252.420],
  ["M9", 90.200, 240.420],
  ["M9", 90.200, 244.420],
  ["M9", 90.200, 248.420],
  ["M9", 90.200, 252.420],
  ["M9", 140.200, 240.420],
  ["M9", 140.200, 244.420],
  ["M9", 140.200, 248.420],
  ["M9", 140.200, 252.420],
  ["M9", 190.200, 240.420],
  ["M9", 190.200, 244.420],
  ["M9", 190.200, 248.420],
  ["M9", 190.200, 252.420],
  ["M9", 240.200, 240.420],
  ["M9", 240.200, 244.420],
  ["M9", 240.200, 248.420],
  ["M9", 240.200, 252.420],
  ["M9", 290.200, 240.420],
  ["M9", 290.200, 244.420],
  ["M9", 290.200, 248.420],
  ["M9", 290.200, 252.420],
  ["M9", 340.200, 240.420],
  ["M9", 340.200, 244.420],
  ["M9", 340.200, 248.420],
  ["M9", 340.200, 252.420],
  ["M9", 390.200, 240.420],
  ["M9", 390.200, 244.420],
  ["M9", 390.200, 248.420],
  ["M9", 390.200, 252.420],
]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top segments of chains 0 to 15 and all of chain 16 are stitched after placement in front of each scan_out port, behind the last tile chain of chains 0 to 15 and behind scan_in[16] on chain 16, while the RTL wires the tile chains straight to the ports and ties scan_out[16] low"

# Port budgets beyond the specification's
# Scan pins carry nothing at speed. The chain ends take 200 ps outside, which
# only keeps their paths timed. scan_en is held at 0 in this mode.
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.0]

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
