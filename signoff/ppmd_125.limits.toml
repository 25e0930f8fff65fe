# ppmd, flat, IHP SG13G2, the 125 MHz grade: the same block, outline and port budgets as at 115 MHz
kind = "block"
kit = "ihp-sg13g2"

# planned about 30,000 instances; twice that as the ceiling, since synthesis settings alone move the count by half
cells = 60000

[limits]
# 2% on each rail at 1.25 times the peak workload; the run's workload is the peak one, so 2 / 1.25
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# core clock

[[timing.clock]]
name = "clk_core"
modes = ["func", "pdoff"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# register clock, divided from clk_core at the top

[[timing.clock]]
name = "clk_cfg"
modes = ["func", "pdoff"]
period_ns = 16.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_cfg"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# count ingress

[[timing.port]]
name = "cnt_valid"
modes = ["func"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = "cnt_last"
modes = ["func"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = "cnt_data*"
modes = ["func"]
input_ns = [0.0, 3.5]

# feed-through, live with the datapath off

[[timing.port]]
name = "tag_in_*"
modes = ["func", "pdoff"]
input_ns = [0.0, 4.7]

[[timing.port]]
name = "tag_out_*"
modes = ["func", "pdoff"]
output_ns = [0.0, 4.3]

# LLR egress and posterior ingress

[[timing.port]]
name = "llr_*"
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name = "post_*"
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

# register interface on clk_cfg

[[timing.port]]
name = "axi_*"
modes = ["func", "pdoff"]
input_ns = [0.0, 7.0]
output_ns = [0.0, 7.0]

# drive and load of every port, clocks included

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20

# sustained throughput of the workload run: 125 MHz / 16 cycles a symbol

[[goal]]
figure = "bench_symbol_rate_msps"
min = 7.812

# latency from the last posterior of a batch to the first slot combined with the new weights, from
# the workload run; the count-to-LLR-written latency is taken at the LLR buffer's write port, which
# the bench cannot see, so the project's own harness holds it to 8 cycles
[[goal]]
figure = "bench_weight_latency_cycles"
max = 160

# outline after area recovery: 1.5:1, 15% under the outline of RTL freeze (3,240,881 um2), which
# held the cells and SRAMs of the first synthesis at 52% of the core
[[goal]]
figure = "die_area_um2"
max = 2755000

# power at the workload run, typical corner: the 115 MHz bound at the same energy per symbol
[[goal]]
figure = "power_mw"
max = 54.4
