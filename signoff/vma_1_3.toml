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
