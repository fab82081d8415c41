# ----------------------------------------------------------------------------
# vma.toml : sign-off configuration of the vma macro
# ----------------------------------------------------------------------------

include = "signoff/vma.limits.toml"
design  = "designs/vma.json"

# The release 1.2.1 layout, fixed in metal on the release 1.2 one
[vars]
build = "build/vma_rev1"

[files]
synth = "$build/1_synth.v"
odb   = "$build/6_final.odb"
gds   = "$build/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/vma_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vma_shift.sdc"]

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after synthesis; the RTL ties scan_out low"

# ---------------------------------------------------------------- crossings
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "apb_presetn"]
modes  = ["func"]
reason = "each port reset enters its own asynchronous-assert, synchronous-deassert synchronizer"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "apb_presetn"]
modes  = ["shift"]
reason = "in scan mode the port resets bypass the synchronizers and the tester holds them inactive while shifting"

[[crossing]]
scheme = "synchroniser"
from   = ["u_bridge.request_toggle", "u_bridge.ack_toggle", "u_core_reset.sync", "u_apb_reset.sync"]
reason = "request and acknowledge toggles of the register bridge, and each domain's synchronized reset as seen by the other domain"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge.held_addr", "u_bridge.held_write", "u_bridge.held_wdata", "u_bridge.held_strb",
          "u_bridge.apb_rdata", "u_bridge.apb_error"]
reason = "held request and read data stay stable while the toggle crosses, and are captured only on the synchronized toggle's edge"

[[crossing]]
scheme = "static"
from   = ["id_strap"]
reason = "the instance ID is strapped in the row and never changes while the clocks run"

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
