# ----------------------------------------------------------------------------
# vma_common.toml : modes, scan and crossings of every vma layout
# ----------------------------------------------------------------------------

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

# Each configuration gives the crossing of the bridge's held request, whose
# reset differs between releases.

[[crossing]]
scheme = "static"
from   = ["id_strap"]
reason = "the instance ID is strapped in the row and never changes while the clocks run"
