# ----------------------------------------------------------------------------
# vma_pair_common.toml : macros, modes and scan of every two-instance top
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/vma_pair_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vma_pair_shift.sdc"]

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan chains of both macros are stitched in their layouts; the RTL ties scan_out low"
