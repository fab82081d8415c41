# -----------------------------------------------------------------------------
# clock_corner.tcl : clock insertion, skew and slew of a stage at one corner
# -----------------------------------------------------------------------------

source flow/vma/common.tcl
source flow/vma/clock_report.tcl

set stage  $::env(VMA_STAGE)
set corner $::env(VMA_CORNER)

set ::clock_tree_built 1

# Routed stages are extracted and read back as the own checks read them,
# since the timer sees no wires until the parasitics come back from a SPEF.
# Globally routed stages are estimated from their routes, earlier ones from
# placement.
if {[string match 5_4_* $stage] || [string match 5_5_* $stage] || [string match 6_* $stage]} {
  source scripts/check_common.tcl
  load_database $build_dir/$stage.odb [list $corner]
} elseif {[string match 5_3_* $stage]} {
  load_stage $stage [list $corner]
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  estimate_parasitics -global_routing
} else {
  load_stage $stage [list $corner]
  estimate_parasitics -placement
}

report_clock_trees $corner $build_dir/reports/${stage}_clock_$corner.rpt
