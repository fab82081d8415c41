# -----------------------------------------------------------------------------
# view_corner.tcl : vma parasitics and Liberty model at one corner
# -----------------------------------------------------------------------------

source flow/vma/common.tcl

# One corner a session, so that the model holds only that corner's delays
set corner    $::env(VMA_CORNER)
set views_dir $build_dir/views
file mkdir $views_dir

read_libraries [list $corner]
read_db $build_dir/6_final.odb
set_wire_parasitics

# =============================================================================
# Parasitics
# =============================================================================

# The kit's flow has one set of extraction rules, so every corner carries the
# same nominal RC.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views_dir/vma_$corner.spef
read_spef $views_dir/vma_$corner.spef

# =============================================================================
# Functional constraints without the input driver
# =============================================================================

set ::clock_tree_built      1
set ::flow_scan_en_free     0
set ::views_without_driver  1
read_sdc $sdc_func

# =============================================================================
# Liberty model
# =============================================================================

puts [format "%s: setup WNS %.3f ns, hold WNS %.3f ns" $corner \
  [sta::worst_slack -max] [sta::worst_slack -min]]
write_timing_model -library_name vma_$corner -cell_name vma $views_dir/vma_$corner.lib
