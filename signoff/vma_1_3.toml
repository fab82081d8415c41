# ----------------------------------------------------------------------------
# vma_1_3.toml : sign-off configuration of the release 1.3 layout
# ----------------------------------------------------------------------------

include = ["signoff/vma.limits.toml", "signoff/vma_common.toml"]
design  = "designs/vma.json"
name    = "vma-1_3"

# The release 1.2.1 function laid out anew in every layer
[vars]
build = "build/vma_1_3"

[files]
synth = "$build/1_synth.v"
odb   = "$build/6_final.odb"
gds   = "$build/6_final.gds"

# ---------------------------------------------------------------- released views
# The committed views of release 1.3 equal the ones just built by
# make views-1.3 and spare-map-1.3 (make release-views-1.3 copies them).
[[rebuilt]]
committed = "views_1_3/vma.lef"
built     = "$build/views/vma.lef"

[[rebuilt]]
committed = "views_1_3/*.lib"
built     = "$build/views/*.lib"

[[rebuilt]]
committed = "views_1_3/*.sdc"
built     = "$build/views/*.sdc"

[[rebuilt]]
committed = "views_1_3/vma_pins.txt"
built     = "$build/views/vma_pins.txt"

[[rebuilt]]
committed = "views_1_3/vma_spare_map.txt"
built     = "$build/views/vma_spare_map.txt"

# ---------------------------------------------------------------- held request
# The held request is cleared by the APB reset, so a reset that starts while
# the core side captures it can hand the core an access that was never
# issued. Release 1.3.1 takes the reset off.
[[crossing]]
scheme = "qualified"
from   = ["u_bridge.held_addr", "u_bridge.held_write", "u_bridge.held_wdata", "u_bridge.held_strb",
          "u_bridge.apb_rdata", "u_bridge.apb_error"]
reason = "held request and read data are captured only on the synchronized toggle's edge; the held request is cleared by an APB reset, which may fall while the core captures it (fixed in release 1.3.1)"
