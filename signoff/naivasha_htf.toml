# Top-level sign-off configuration
include = "signoff/naivasha_htf.limits.toml"
design = "designs/naivasha_htf.json"
patience = 3

[files]
synth = "build/top/synth/naivasha_htf.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_512x32_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_256x16_c2_bm_bist.sv"]

[[macro]]
name = "htf_part"
lef = "build/part/views/htf_part.lef"
gds = "build/part/final.gds"
lib = { slow = "build/part/views/htf_part_slow.lib", typical = "build/part/views/htf_part_typ.lib", fast = "build/part/views/htf_part_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/naivasha_htf.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/naivasha_htf.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/naivasha_htf.sdc"]

# scan ports outside shift carry no data and take the data buses' budget
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "mbist"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 20

# in shift the buses keep their budgets against the shift clock
[[timing.port]]
name = ["cand_*", "hit_*", "seed_*"]
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 10

# in shift the APB side runs from clk through the clock multiplexer
[[timing.port]]
name = ["apb_*", "bist_*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

# in shift the tester drives the resets in step with clk, past the bypassed synchronizers
[[timing.port]]
name = ["rst_n", "presetn"]
modes = ["shift"]
input_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"

# clocks, resets and static test inputs have a driver and no budget
[[timing.port]]
name = ["clk", "pclk", "rst_n", "presetn", "scan_mode", "scan_en"]
driver = "sg13g2_buf_4"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"
