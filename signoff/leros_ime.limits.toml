# Leros-IME block limits, from the specification

kind = "block"
kit  = "ihp-sg13g2"

# Planned size 32,000 cells; ceiling twice that
cells = 64000

[limits]
# 2% at 1.25 times peak power is 1.6% at the peak workload's power
ir_drop_pct = 1.6

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 7.5

# Clocks by mode
[[timing.clock]]
name           = ["clk"]
modes          = ["func", "mbist"]
period_ns      = 7.5
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = ["lite_clk", "axil_aclk"]
modes          = ["func", "mbist"]
period_ns      = 15.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = ["tck"]
modes          = ["func", "mbist", "shift"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.25]

# Port budgets by interface
[[timing.port]]
name      = ["fv_*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 1.9]

[[timing.port]]
name      = ["cur_*", "ref_*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name      = ["res_*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name      = ["axil_*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 7.5]
output_ns = [0.0, 7.5]

[[timing.port]]
name      = ["tms", "tdi", "tdo", "trst_n"]
modes     = ["func", "mbist", "shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 20.0

# Throughput and correction latency from the bench's FIGURE lines
[[goal]]
figure = "bench_cycles_per_mb"
max    = 1100

[[goal]]
figure = "bench_max_correction_latency"
max    = 17

# Outline at the specification's 53% starting utilization, fixed at RTL freeze
# (die 2,697 x 1,652 um, 4.455 mm2); the ceiling leaves about 1% for repair
[[goal]]
figure = "die_area_um2"
max    = 4500000
