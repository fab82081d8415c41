# ----------------------------------------------------------------------------
# vma_1_3_1.toml : sign-off configuration of release 1.3.1
# ----------------------------------------------------------------------------

include = ["signoff/vma.limits.toml", "signoff/vma_common.toml"]
design  = "designs/vma_1_3_1.json"
name    = "vma-1_3_1"

# The release 1.3 layout with the held request off the APB reset, in metal
[vars]
build = "build/vma_1_3_1"

[files]
synth = "$build/1_synth.v"
odb   = "$build/6_final.odb"
gds   = "$build/6_final.gds"

# ---------------------------------------------------------------- released views
# The committed views equal the ones just built by make views-1.3.1 and
# spare-map-1.3.1 (make release-views-1.3.1 copies them).
[[rebuilt]]
committed = "views_1_3_1/vma.lef"
built     = "$build/views/vma.lef"

[[rebuilt]]
committed = "views_1_3_1/*.lib"
built     = "$build/views/*.lib"

[[rebuilt]]
committed = "views_1_3_1/*.sdc"
built     = "$build/views/*.sdc"

[[rebuilt]]
committed = "views_1_3_1/vma_pins.txt"
built     = "$build/views/vma_pins.txt"

[[rebuilt]]
committed = "views_1_3_1/vma_spare_map.txt"
built     = "$build/views/vma_spare_map.txt"

# ---------------------------------------------------------------- metal fix
# The fix is made in metal and via layers on the release 1.3 layout.
[frozen]
start  = "build/vma_1_3/6_final.odb"
keep   = ["base_layers", "placement", "pins", "pin_order", "outline", "ports", "clock_tree"]
reason = "the 27 flops of the held request take their reset pins from the nearest tie-high nets instead of the APB reset: those of five tie cells of the bridge, and that of the free tie-high cell of spare group north_9, which had no connection in release 1.3 and is counted as added; no cell is removed, moved or resized"

# ---------------------------------------------------------------- held request
[[crossing]]
scheme = "qualified"
from   = ["u_bridge.held_addr", "u_bridge.held_write", "u_bridge.held_wdata", "u_bridge.held_strb",
          "u_bridge.apb_rdata", "u_bridge.apb_error"]
reason = "held request and reply have no reset and are loaded only when an access is launched or answered, so they stay stable under a reset of either domain while the toggle crosses, and are captured only on the synchronized toggle's edge"
