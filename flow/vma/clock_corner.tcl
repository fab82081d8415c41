# -----------------------------------------------------------------------------
# clock_corner.tcl : clock insertion and skew of a stage at one corner
# -----------------------------------------------------------------------------

source flow/vma/common.tcl
source flow/vma/clock_report.tcl

set stage  $::env(VMA_STAGE)
set corner $::env(VMA_CORNER)

set ::clock_tree_built 1
load_stage $stage [list $corner]

# Routed stages are extracted, globally routed ones estimated from their
# routes, earlier ones from placement
if {[string match 5_4_* $stage] || [string match 6_* $stage]} {
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
} elseif {[string match 5_3_* $stage]} {
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

report_clock_trees $corner $build_dir/reports/${stage}_clock_$corner.rpt
