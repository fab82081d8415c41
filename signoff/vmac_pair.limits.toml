# manila-vma two-instance abutted test top of the compact derivative (vmac_pair): limits from the specification
# Those of vma_pair; the row is built on the vmac views.
kind = "block"
kit = "ihp-sg13g2"
cells = 2000                       # ceiling: twice the planned 1,000 cells of the top's own (port buffers, clock roots, ties)

[limits]
ir_drop_pct = 1.0                  # the row's share of the 3% static drop; each macro has 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"     # the row's grid stands in for the chip's

# ---------------------------------------------------------------- clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "apb_pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "apb_pclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# ---------------------------------------------------------------- ports, functional mode
[[timing.port]]
name = "sensor*"
modes = ["func"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = "dac*"
modes = ["func"]
output_ns = [0.0, 3.8]

[[timing.port]]
name = "axis*"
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
name = "*"                         # scan ports in functional mode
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
