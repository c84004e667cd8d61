# Copper-TNR sign-off limits, from the specification
kind = "block"
kit  = "asap7"
cells = 100000                          # ceiling: twice the planned 50,000 cells

[limits]
ir_drop_pct = 3                         # static drop, each rail

# Clocks: core 1.10 GHz, APB 200 MHz asynchronous, scan shift 100 MHz
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = ["pclk"]
modes          = ["func"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name           = ["clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = ["pclk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.150]

# Port budgets: pixel and block-motion ports abut their neighbours
[[timing.port]]
name      = ["pix_*", "mv_*"]
modes     = ["func"]
input_ns  = [0.0, 0.360]
output_ns = [0.0, 0.360]
load_ff   = 5.0

# Reference stream and fetch requests cross the ISP to the DMA
[[timing.port]]
name      = ["ref_*", "fetch_*"]
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name      = ["gyro_*"]
modes     = ["func"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name      = ["apb_*"]
modes     = ["func"]
input_ns  = [0.0, 2.250]
output_ns = [0.0, 2.250]

[[timing.port]]
name      = ["scan_*"]
modes     = ["shift"]
input_ns  = [0.0, 2.000]
output_ns = [0.0, 2.000]

[[timing.port]]
name       = ["*"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 10.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Macro power at full load, for static IR analysis. The check adds these to
# the macro's Liberty power, so the project names fakeram views without power.
[power]
macro_mw.fakeram_256x64  = 0.9
macro_mw.fakeram7_128x64 = 0.6

# Throughput: fill cycles of a 2160-row stripe
[[goal]]
figure = "bench_stripe_fill_cycles"
max    = 6000

# Outline, fixed at RTL freeze: a 3:2 rectangle whose area left by the macros,
# their halos and the keep-out holds the routed block's standard cells at 54%.
# The routed block of run clean-1 has 8,644.5 um2 of cells, which gives about
# 24,960 um2; the bound leaves room for about 2% more cell area from closure.
[[goal]]
figure = "die_area_um2"
max    = 25300
