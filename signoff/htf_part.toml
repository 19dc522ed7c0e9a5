# Partition sign-off configuration
include = "signoff/htf_part.limits.toml"
design = "designs/htf_part.json"
patience = 2

[files]
synth = "build/part/synth/htf_part.v"
def = "build/part/final.def"
gds = "build/part/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_256x16_c2_bm_bist.sv"]

# the top's bench also holds the hit-buffer banks
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_512x32_c2_bm_bist.sv"]

[[mode]]
name = "func"
sdc = ["constraints/htf_part.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/htf_part.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/htf_part.sdc"]

# Port budgets inside the top
# The first entry that matches a port binds, so the groups come before the
# default. In shift the scan segments are stitched to the top's chains and
# timed at the shift period.
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.3, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 20

# BIST levels are quasi-static and cross the top strip to the controller
[[timing.port]]
name = ["bist_*"]
modes = ["func", "mbist", "shift"]
input_ns = [0.3, 5.5]
output_ns = [0.0, 5.5]
driver = "sg13g2_buf_4"
load_ff = 20

# The broadcast and parameter buses leave a register at the top strip's
# centre and the reports are captured there, so each side of the partition
# edge gets 3.5 ns of the 8.000 ns period. Scan ports outside shift take the
# same budget.
[[timing.port]]
name = "*"
modes = ["func", "mbist", "shift"]
input_ns = [0.3, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"
