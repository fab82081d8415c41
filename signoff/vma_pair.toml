# ----------------------------------------------------------------------------
# vma_pair.toml : sign-off configuration of the two-instance test top
# ----------------------------------------------------------------------------

include = "signoff/vma_pair.limits.toml"
design  = "designs/vma_pair.json"

[files]
synth = "build/vma_pair/1_synth.v"
odb   = "build/vma_pair/6_final.odb"
gds   = "build/vma_pair/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# The hardened macro. Its views are written from its routed layout, which
# does not exist yet, so early runs see its RTL ports alone.
[[macro]]
name = "vma"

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
