# ----------------------------------------------------------------------------
# vma.toml : sign-off configuration of the vma macro
# ----------------------------------------------------------------------------

include = "signoff/vma.limits.toml"
design  = "designs/vma.json"

[files]
synth = "build/vma/1_synth.v"
odb   = "build/vma/6_final.odb"
gds   = "build/vma/6_final.gds"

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
