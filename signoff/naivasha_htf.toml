# Top-level sign-off configuration
include = "signoff/naivasha_htf.limits.toml"
design = "designs/naivasha_htf.json"
patience = 3

[files]
synth = "build/top/synth/naivasha_htf.v"
def = "build/top/7_eco.def"
gds = "build/top/eco.gds"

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
hold = { scan_en = 0, "htf_part/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis; the stitching feeds each partition's scan inputs from a top segment, so they are held with scan_en"

# IR drop feed points
# The chip's core ring joins the TopMetal2 straps at both die edges, so the
# grid is fed there and not over every strap.
[power]
sources.VDD = [["TopMetal2", 2.00, 72.68], ["TopMetal2", 3638.00, 72.68], ["TopMetal2", 2.00, 132.68], ["TopMetal2", 3638.00, 132.68], ["TopMetal2", 2.00, 192.68], ["TopMetal2", 3638.00, 192.68], ["TopMetal2", 2.00, 252.68], ["TopMetal2", 3638.00, 252.68], ["TopMetal2", 2.00, 312.68], ["TopMetal2", 3638.00, 312.68], ["TopMetal2", 2.00, 372.68], ["TopMetal2", 3638.00, 372.68], ["TopMetal2", 2.00, 432.68], ["TopMetal2", 3638.00, 432.68], ["TopMetal2", 2.00, 492.68], ["TopMetal2", 3638.00, 492.68], ["TopMetal2", 2.00, 552.68], ["TopMetal2", 3638.00, 552.68], ["TopMetal2", 2.00, 612.68], ["TopMetal2", 3638.00, 612.68], ["TopMetal2", 2.00, 672.68], ["TopMetal2", 3638.00, 672.68], ["TopMetal2", 2.00, 732.68], ["TopMetal2", 3638.00, 732.68], ["TopMetal2", 2.00, 792.68], ["TopMetal2", 3638.00, 792.68], ["TopMetal2", 2.00, 852.68], ["TopMetal2", 3638.00, 852.68], ["TopMetal2", 2.00, 912.68], ["TopMetal2", 3638.00, 912.68], ["TopMetal2", 2.00, 972.68], ["TopMetal2", 3638.00, 972.68], ["TopMetal2", 2.00, 1032.68], ["TopMetal2", 3638.00, 1032.68], ["TopMetal2", 2.00, 1092.68], ["TopMetal2", 3638.00, 1092.68], ["TopMetal2", 2.00, 1152.68], ["TopMetal2", 3638.00, 1152.68], ["TopMetal2", 2.00, 1212.68], ["TopMetal2", 3638.00, 1212.68], ["TopMetal2", 2.00, 1272.68], ["TopMetal2", 3638.00, 1272.68], ["TopMetal2", 2.00, 1332.68], ["TopMetal2", 3638.00, 1332.68], ["TopMetal2", 2.00, 1392.68], ["TopMetal2", 3638.00, 1392.68], ["TopMetal2", 2.00, 1452.68], ["TopMetal2", 3638.00, 1452.68], ["TopMetal2", 2.00, 1512.68], ["TopMetal2", 3638.00, 1512.68], ["TopMetal2", 2.00, 1572.68], ["TopMetal2", 3638.00, 1572.68], ["TopMetal2", 2.00, 1632.68], ["TopMetal2", 3638.00, 1632.68], ["TopMetal2", 2.00, 1692.68], ["TopMetal2", 3638.00, 1692.68], ["TopMetal2", 2.00, 1752.68], ["TopMetal2", 3638.00, 1752.68]]
sources.VSS = [["TopMetal2", 2.00, 42.68], ["TopMetal2", 3638.00, 42.68], ["TopMetal2", 2.00, 102.68], ["TopMetal2", 3638.00, 102.68], ["TopMetal2", 2.00, 162.68], ["TopMetal2", 3638.00, 162.68], ["TopMetal2", 2.00, 222.68], ["TopMetal2", 3638.00, 222.68], ["TopMetal2", 2.00, 282.68], ["TopMetal2", 3638.00, 282.68], ["TopMetal2", 2.00, 342.68], ["TopMetal2", 3638.00, 342.68], ["TopMetal2", 2.00, 402.68], ["TopMetal2", 3638.00, 402.68], ["TopMetal2", 2.00, 462.68], ["TopMetal2", 3638.00, 462.68], ["TopMetal2", 2.00, 522.68], ["TopMetal2", 3638.00, 522.68], ["TopMetal2", 2.00, 582.68], ["TopMetal2", 3638.00, 582.68], ["TopMetal2", 2.00, 642.68], ["TopMetal2", 3638.00, 642.68], ["TopMetal2", 2.00, 702.68], ["TopMetal2", 3638.00, 702.68], ["TopMetal2", 2.00, 762.68], ["TopMetal2", 3638.00, 762.68], ["TopMetal2", 2.00, 822.68], ["TopMetal2", 3638.00, 822.68], ["TopMetal2", 2.00, 882.68], ["TopMetal2", 3638.00, 882.68], ["TopMetal2", 2.00, 942.68], ["TopMetal2", 3638.00, 942.68], ["TopMetal2", 2.00, 1002.68], ["TopMetal2", 3638.00, 1002.68], ["TopMetal2", 2.00, 1062.68], ["TopMetal2", 3638.00, 1062.68], ["TopMetal2", 2.00, 1122.68], ["TopMetal2", 3638.00, 1122.68], ["TopMetal2", 2.00, 1182.68], ["TopMetal2", 3638.00, 1182.68], ["TopMetal2", 2.00, 1242.68], ["TopMetal2", 3638.00, 1242.68], ["TopMetal2", 2.00, 1302.68], ["TopMetal2", 3638.00, 1302.68], ["TopMetal2", 2.00, 1362.68], ["TopMetal2", 3638.00, 1362.68], ["TopMetal2", 2.00, 1422.68], ["TopMetal2", 3638.00, 1422.68], ["TopMetal2", 2.00, 1482.68], ["TopMetal2", 3638.00, 1482.68], ["TopMetal2", 2.00, 1542.68], ["TopMetal2", 3638.00, 1542.68], ["TopMetal2", 2.00, 1602.68], ["TopMetal2", 3638.00, 1602.68], ["TopMetal2", 2.00, 1662.68], ["TopMetal2", 3638.00, 1662.68], ["TopMetal2", 2.00, 1722.68], ["TopMetal2", 3638.00, 1722.68], ["TopMetal2", 2.00, 1782.68], ["TopMetal2", 3638.00, 1782.68]]

# Fixed zeros of the record word (bits 7 and 63:58)
[[allow]]
what = "constant_output"
names = ["cand_data[7]", "cand_data[58]", "cand_data[59]", "cand_data[60]", "cand_data[61]", "cand_data[62]", "cand_data[63]"]
reason = "the record word's bits 7 and 63:58 are defined as 0"

# Reserved bits of the input words and APB data bits above every register
[[allow]]
what = "unread_input"
names = ["apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]", "hit_data[20]", "hit_data[21]", "hit_data[22]", "hit_data[23]", "hit_data[24]", "hit_data[25]", "hit_data[26]", "hit_data[27]", "hit_data[28]", "hit_data[29]", "hit_data[30]", "seed_data[56]", "seed_data[57]", "seed_data[58]", "seed_data[59]", "seed_data[60]", "seed_data[61]", "seed_data[62]"]
reason = "no register is wider than 16 bits, and hit bits 30:20 and seed bits 62:56 are reserved zeros"

# Clock-domain crossings
# In shift the reset synchronizers are bypassed from the pins, so the resets
# reach the registers directly; the tester drives them in step with clk.
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["presetn", "rst_n"]
reason = "scan_mode bypasses the reset synchronizers, and the tester holds the resets static while it shifts"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.acknowledge", "u_apb_bridge.request", "u_bist_ctrl.done"]
reason = "the bridge's four-phase request and acknowledge, and the BIST done level for the status pins"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_ctrl.u_core_reset_sync.stage1_q", "u_reset_ctrl.u_core_reset_sync.stage2_q"]
reason = "outside pin, asserted asynchronously and released through its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_reset_ctrl.u_apb_reset_sync.stage1_q", "u_reset_ctrl.u_apb_reset_sync.stage2_q"]
reason = "outside pin, asserted asynchronously and released through its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_reset_ctrl.u_core_reset_sync.stage2_q"]
to = ["u_apb_bridge.u_handshake_reset_sync.stage1_q", "u_apb_bridge.u_handshake_reset_sync.stage2_q"]
reason = "the core reset reaches the APB side only through the bridge's own reset synchronizer, asserted at once and released at an apb_clk edge; it clears the whole handshake, the answer and apb_pready together"

[[crossing]]
scheme = "qualified"
from = ["u_bist_ctrl.fail"]
to = ["u_apb_bridge.bist_fail"]
reason = "fail is held while done is high, and the pin samples it when the synchronized done rises"

[[crossing]]
scheme = "qualified"
from = ["u_regs.acc_error", "u_regs.acc_rdata"]
to = ["u_apb_bridge.apb_pslverr", "u_apb_bridge.apb_prdata"]
reason = "the answer is held from the acknowledge until the request falls, and the APB side takes it when the synchronized acknowledge rises; a core reset that clears the answer clears the APB side's copy and apb_pready at once too, so a partly cleared answer is never presented"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.request_write", "u_apb_bridge.request_wdata", "u_apb_bridge.request_addr"]
to = ["u_apb_bridge.acc_write", "u_apb_bridge.acc_wdata", "u_apb_bridge.acc_addr"]
reason = "address and data have no reset and load only in the APB side's idle state, while the request is low, so they hold while the request is high under either reset; the core side takes them when the synchronized request rises"
