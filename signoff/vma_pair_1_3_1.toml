# ----------------------------------------------------------------------------
# vma_pair_1_3_1.toml : sign-off configuration of the top on release 1.3.1
# ----------------------------------------------------------------------------

include = ["signoff/vma_pair.limits.toml", "signoff/vma_pair_common.toml"]
design  = "designs/vma_pair_1_3_1.json"
name    = "vma_pair-1_3_1"

# The row rebuilt on the views of release 1.3.1
[vars]
views = "build/vma_1_3_1/views"

[files]
synth = "build/vma_pair_1_3_1/1_synth.v"
odb   = "build/vma_pair_1_3_1/6_final.odb"
gds   = "build/vma_pair_1_3_1/6_final.gds"

# The hardened macro, by the views of release 1.3.1, clean by its
# own sign-off as vma-1_3_1
[[macro]]
name   = "vma"
lef    = "$views/vma.lef"
gds    = "$views/vma.gds"
lib    = { slow = "$views/vma_slow.lib", typical = "$views/vma_typ.lib", fast = "$views/vma_fast.lib" }
report = "build/signoff/vma-1_3_1/report.json"
