# ----------------------------------------------------------------------------
# vma.toml : sign-off configuration of the vma macro
# ----------------------------------------------------------------------------

include = ["signoff/vma.limits.toml", "signoff/vma_common.toml"]
design  = "designs/vma.json"

# The release 1.2.1 layout, fixed in metal on the release 1.2 one
[vars]
build = "build/vma_rev1"

[files]
synth = "$build/1_synth.v"
odb   = "$build/6_final.odb"
gds   = "$build/6_final.gds"

# ---------------------------------------------------------------- released views
# The committed views equal the ones just built by make fix-views.
[[rebuilt]]
committed = "views/vma.lef"
built     = "$build/views/vma.lef"

[[rebuilt]]
committed = "views/*.lib"
built     = "$build/views/*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built     = "$build/views/*.sdc"

[[rebuilt]]
committed = "views/vma_pins.txt"
built     = "$build/views/vma_pins.txt"

[[rebuilt]]
committed = "views/vma_spare_map.txt"
built     = "$build/views/vma_spare_map.txt"

# ---------------------------------------------------------------- metal revision 1
# The fix is made in metal and via layers on the release-1.2 layout.
[frozen]
start  = "build/vma/6_final.odb"
keep   = ["base_layers", "placement", "pins", "pin_order", "outline", "ports", "clock_tree"]
except = ["spare_centre_9_flop_0"]
reason = "STATUS.DAC_SAT is the spare flip-flop nearest the sticky-status gate, and its clock pin moves without a buffer from the binner's dwell branch (clkbuf_2_0__f_u_binner.dwell_clk) to the sticky-status branch (clkbuf_1_0__f_u_regs.sticky_clk); no other clock-tree cell, place or sink changes"

# ---------------------------------------------------------------- held request
# The held request is cleared by the APB reset, so a reset that starts while
# the core side captures it can hand the core an access that was never
# issued. Release 1.3.1 takes the reset off.
[[crossing]]
scheme = "qualified"
from   = ["u_bridge.held_addr", "u_bridge.held_write", "u_bridge.held_wdata", "u_bridge.held_strb",
          "u_bridge.apb_rdata", "u_bridge.apb_error"]
reason = "held request and read data are captured only on the synchronized toggle's edge; the held request is cleared by an APB reset, which may fall while the core captures it (fixed in release 1.3.1)"
