# Azores-MV limits, from the specification

kind = "block"
kit = "ihp-sg13g2"

# planned size about 32,000 cells; ceiling twice that
cells = 64000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 10.0

# core clock, base revision 86.5 MHz, setup uncertainty 3% of the period
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 11.561
uncertainty_ns = [0.05, 0.3468]

# register clock 50 MHz
[[timing.clock]]
name = ["clk_reg"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# scan shift 25 MHz on every clock
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# input link, receive engine abuts the block
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# output link, encoder input register across a channel
[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

# register port, on its own clock
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# sustained input rate, two pixels per cycle
[[goal]]
figure = "bench_in_px_per_cycle"
min = 2.0

# twelve 2048x64 tile banks and three 1024x32 accumulator SRAMs
[[goal]]
figure = "macro_area_um2"
min = 6690000.0

# outline at RTL freeze: 52% starting utilization of the frozen cell area
# and the macros, 7898.88 x 1840.86 um die
[[goal]]
figure = "die_area_um2"
max = 14541000.0
