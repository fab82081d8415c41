# -----------------------------------------------------------------------------
# abstract.tcl : interim vma views from an unrouted database
# -----------------------------------------------------------------------------

source flow/vma_pair/common.tcl

set view     $::env(PAIR_ABSTRACT)
set out_dir  $scratch/views
set source   $scratch/vma_source.odb
file mkdir $out_dir

# The marker names its source by checksum rather than by date, so that a
# repeated run writes the same file.
set source_sha256 [lindex [exec sha256sum $source] 0]
set marker [open $out_dir/interim w]
puts $marker "abstract of an unrouted vma database, sha256 $source_sha256"
close $marker

# =============================================================================
# Abstract LEF
# =============================================================================

# Every layer from Metal1 to TopMetal1 holds cells, SRAM blockages, pins or
# the grid, so each is blocked over the whole macro, as the routed macro
# will be.
if {$view eq "lef"} {
  read_db $source
  write_abstract_lef -bloat_occupied_layers $out_dir/vma.lef
  puts "wrote $out_dir/vma.lef"
  exit
}

# =============================================================================
# Timing model, one corner a session
# =============================================================================

# The macro's own constraints, without the input driver that the model
# would otherwise count into every arc. scan_en is left free, so that the
# arcs of both modes are in the model.
set ::views_without_driver 1
set ::flow_scan_en_free    1

array set sram_lib {
  slow RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C
  typ  RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C
  fast RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C
}

read_liberty $platform_dir/lib/$stdcell_lib($view).lib
read_liberty $sram_dir/lib/$sram_lib($view).lib
read_db $source
# Clocks are propagated once the macro has its tree, which the core_clk
# port then drives alone; before the tree they stay ideal.
set clock_loads [llength [[[[ord::get_db_block] findBTerm core_clk] getNet] getITerms]]
set ::clock_tree_built [expr {$clock_loads < 8}]
puts "core_clk port net has $clock_loads loads, clock tree built: $::clock_tree_built"
read_sdc $flow_root/constraints/vma_func.sdc
set_wire_parasitics
estimate_parasitics -placement

write_timing_model -library_name vma_$view -cell_name vma $out_dir/vma_$view.lib
puts "wrote $out_dir/vma_$view.lib"
