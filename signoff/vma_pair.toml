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

# The hardened macro, by the views written from its fixed layout. Until
# they exist, -D views=build/flow_pair/views names the interim abstract of
# an unrouted vma database, which has no GDS.
[[macro]]
name = "vma"
lef  = "$views/vma.lef"
gds  = "$views/vma.gds"
lib  = { slow = "$views/vma_slow.lib", typical = "$views/vma_typ.lib", fast = "$views/vma_fast.lib" }
