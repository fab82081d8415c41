# ----------------------------------------------------------------------------
# vmac_pair.toml : sign-off configuration of the top on the derivative
# ----------------------------------------------------------------------------

include = ["signoff/vmac_pair.limits.toml", "signoff/vma_pair_common.toml"]
design  = "designs/vma_pair_1_3_1.json"
name    = "vmac_pair"

# The row rebuilt on the views of the compact derivative
[vars]
views = "build/vmac/views"

[files]
synth = "build/vmac_pair/1_synth.v"
odb   = "build/vmac_pair/6_final.odb"
gds   = "build/vmac_pair/6_final.gds"

# The hardened macro, by the views of the derivative, clean by its own
# sign-off as vmac
[[macro]]
name   = "vma"
lef    = "$views/vma.lef"
gds    = "$views/vma.gds"
lib    = { slow = "$views/vma_slow.lib", typical = "$views/vma_typ.lib", fast = "$views/vma_fast.lib" }
report = "build/signoff/vmac/report.json"
