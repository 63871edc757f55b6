# Fluorite-DSP cluster, IHP SG13G2, one flat level
kind = "block"
kit = "ihp-sg13g2"

# planned 100,000 cells at three cores, with room for synthesis settings
cells = 200000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# core clock, 130 MHz
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.692
uncertainty_ns = [0.05, 0.23]

# stream input clock, 54 MHz, asynchronous to core_clk
[[timing.clock]]
name = "stream_clk"
modes = ["func"]
period_ns = 18.518
uncertainty_ns = [0.05, 0.5]

# scan shift, 25 MHz on both clock ports
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = "stream_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.5]

# stream input, north edge
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 7.4]
output_ns = [0.0, 7.4]

# stream output, south edge
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]

# halt and status sideband, south edge
[[timing.port]]
name = "sb_*"
modes = ["func"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.8]

# scan ports, west edge, a quarter of the period in either mode
[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# every other port during shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# drive and load of every port, clocks and resets included
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "sg13g2_buf_4"
load_ff = 20

# sustained FIR throughput, 64 taps at two 16x16 MACs a cycle
[[goal]]
figure = "bench_fir_cycles_per_sample"
max = 32.0

# outline fixed at RTL freeze: the frozen netlist's cells with scan flops (1.297 mm2) and the twelve
# memories (1.806 mm2) at 62% starting utilization make a 4:1 core of 4475.5 x 1118.9 um, with its margin
[[goal]]
figure = "die_area_um2"
max = 5090000
