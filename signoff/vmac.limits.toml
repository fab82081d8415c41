# manila-vma compact derivative (vmac): limits from the specification
# The function, clocks, modes, ports and budgets of vma; only the outline differs.
kind = "block"
kit = "ihp-sg13g2"
cells = 64000                      # ceiling: twice the planned 32,000 standard cells

[limits]
ir_drop_pct = 2.0                  # the macro's share of the 3% static drop; the row above it has 1.0

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # grid on Metal5 and TopMetal1; TopMetal2 is the chip's

# ---------------------------------------------------------------- clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.333                  # 120 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "apb_pclk"
modes = ["func"]
period_ns = 20.0                   # 50 MHz, asynchronous to core_clk
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0                   # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "apb_pclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# ---------------------------------------------------------------- ports, functional mode
[[timing.port]]
name = "sensor_*"
modes = ["func"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = "dac_*"
modes = ["func"]
output_ns = [0.0, 3.8]

[[timing.port]]
name = "axis_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "*_frame_start"
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

[[timing.port]]
name = ["w_apb_*", "e_apb_*"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "*"                         # straps and scan ports in functional mode
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# ---------------------------------------------------------------- ports, scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# ---------------------------------------------------------------- drive and load
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# ---------------------------------------------------------------- throughput, from the sustained run
[[goal]]
figure = "bench_mac_lanes"
min = 4
max = 8

[[goal]]
figure = "dac_update_lane_cycles"  # a DAC update takes 64 / lanes cycles
value = "bench_dac_update_cycles * bench_mac_lanes"
max = 64

[[goal]]
figure = "bench_dac_latency_cycles"
max = 24

[[goal]]
figure = "bench_binned_sample_pct" # one sample every core cycle, no stall
min = 100

# ---------------------------------------------------------------- outline of the derivative
[[goal]]
figure = "die_area_um2"            # at most 80% of the vma die (3,369,967 um2), about 3:2, wider than tall
max = 2696000
