# ----------------------------------------------------------------------------
# vma_pair_common.toml : macros, modes and scan of every two-instance top
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# The hardened macro, by the views written from its fixed layout. Until
# they exist, -D views=build/flow_pair/views names the interim abstract of
# an unrouted vma database, which has no GDS.
[[macro]]
name = "vma"
lef  = "$views/vma.lef"
gds  = "$views/vma.gds"
lib  = { slow = "$views/vma_slow.lib", typical = "$views/vma_typ.lib", fast = "$views/vma_fast.lib" }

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
