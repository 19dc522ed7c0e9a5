# Naivasha-HTF partition: targets from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 32000                      # ceiling: twice the partition estimate of 16,000 cells

[limits]
ir_drop_pct = 1.5                  # the partition's share of 3% per rail; the top holds the other 1.5%

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# core clock: 115 MHz in functional and memory BIST modes
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

# scan shift: 25 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# the outline that 52% utilization gives at the routed cell area, at the row's partition width of 784.8 um
[[goal]]
figure = "die_area_um2"
max = 870000
