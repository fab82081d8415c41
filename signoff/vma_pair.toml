# ----------------------------------------------------------------------------
# vma_pair.toml : sign-off configuration of the two-instance test top
# ----------------------------------------------------------------------------

include = ["signoff/vma_pair.limits.toml", "signoff/vma_pair_common.toml"]
design  = "designs/vma_pair.json"

[vars]
views = "build/vma_rev1/views"

[files]
synth = "build/vma_pair/1_synth.v"
odb   = "build/vma_pair/6_final.odb"
gds   = "build/vma_pair/6_final.gds"
