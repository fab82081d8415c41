# ----------------------------------------------------------------------------
# vmac.toml : sign-off configuration of the compact derivative
# ----------------------------------------------------------------------------

include = ["signoff/vmac.limits.toml", "signoff/vma_common.toml"]
design  = "designs/vma_1_3_1.json"
name    = "vmac"

# The release 1.3.1 function on a smaller outline, module and cell name vma
[vars]
build = "build/vmac"

[files]
synth = "$build/1_synth.v"
odb   = "$build/6_final.odb"
gds   = "$build/6_final.gds"

# ---------------------------------------------------------------- released views
# The committed views of the derivative equal the ones just built by
# make views-vmac and spare-map-vmac.
[[rebuilt]]
committed = "views_vmac/vma.lef"
built     = "$build/views/vma.lef"

[[rebuilt]]
committed = "views_vmac/*.lib"
built     = "$build/views/*.lib"

[[rebuilt]]
committed = "views_vmac/*.sdc"
built     = "$build/views/*.sdc"

[[rebuilt]]
committed = "views_vmac/vma_pins.txt"
built     = "$build/views/vma_pins.txt"

[[rebuilt]]
committed = "views_vmac/vma_spare_map.txt"
built     = "$build/views/vma_spare_map.txt"

# ---------------------------------------------------------------- held request
[[crossing]]
scheme = "qualified"
from   = ["u_bridge.held_addr", "u_bridge.held_write", "u_bridge.held_wdata", "u_bridge.held_strb",
          "u_bridge.apb_rdata", "u_bridge.apb_error"]
reason = "held request and reply have no reset and are loaded only when an access is launched or answered, so they stay stable under a reset of either domain while the toggle crosses, and are captured only on the synchronized toggle's edge"
