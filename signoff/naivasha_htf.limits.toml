# Naivasha-HTF top level: targets from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 84000                      # ceiling: twice the top's own estimate of 42,000 cells, corrected from 14,000 at the first full synthesis

[limits]
ir_drop_pct = 1.5                  # the top's share of 3% per rail; the partition holds the other 1.5%

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 8.0                 # bound on every crossing and asynchronous input

# core clock: 115 MHz in functional and memory BIST modes
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

# APB clock: 50 MHz, asynchronous to clk
[[timing.clock]]
name = "pclk"
modes = ["func", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.26]

# scan shift: 25 MHz on the core clock pin
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# data buses: the link block abuts the south edge
[[timing.port]]
name = ["cand_*", "hit_*", "seed_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 10

# APB and BIST status, on the APB clock
[[timing.port]]
name = ["apb_*", "bist_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

# scan ports in shift
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 20

# a seed with 48 x-window hits completes within 120 cycles
[[goal]]
figure = "bench_seed_cycles"
max = 120

# the same bound on the worst seed of every bench run, each of which prints its own worst seed_cycles
[[goal]]
figure = "bench_max_seed_cycles"
max = 120

# one vote per cycle in all twelve lanes during every seed's hit stream
[[goal]]
figure = "bench_vote_rate_pct"
min = 100

# memory BIST of all 16 macros within 12,000 core cycles
[[goal]]
figure = "bench_bist_cycles"
max = 12000

# a seed whose 48 x-window hits lie in partly covered index regions also completes within 120 cycles
[[goal]]
figure = "bench_wide_region_seed_cycles"
max = 120

# the 2:1 outline fixed at RTL freeze: 3,640 x 1,820 um
[[goal]]
figure = "die_area_um2"
max = 6625000
