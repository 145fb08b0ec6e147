# fxc_tile sign-off settings

[[mode]]
name = "func"
sdc = ["constraints/fxc_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fxc_tile_shift.sdc"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the four chains stitched after placement, while the RTL leaves scan_in unread and ties scan_out low"

# Port budgets
# The tile's own, derived in constraints/fxc_tile_flow.sdc so that one hop
# along a row fits the cycle. The first entry that names a port binds.

# East edge, chain outputs
[[timing.port]]
name = ["tres_out*", "fres_out*", "err_out*"]
modes = ["func"]
output_ns = [0.0, 0.65]

# South edge inputs
[[timing.port]]
name = ["tdec_*", "fdec_*", "cfg_*", "rdbk_tap", "rst", "scan_en", "scan_in"]
modes = ["func"]
input_ns = [0.0, 0.5]

# West edge chain inputs, and the south outputs rdbk_coef and scan_out
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.6]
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
