# -----------------------------------------------------------------------------
# pair_interim_inputs.tcl : vma_pair timing inputs before the routed views
# -----------------------------------------------------------------------------

# The macro's netlist and estimated parasitics come from the database that
# the interim abstract was written from, so that flat and model agree in
# their source. The top's parasitics are extracted from its final database.
source flow/vma/common.tcl

set output  $::env(INTERIM_DIR)
set part    $::env(INTERIM_PART)
file mkdir $output

if {$part eq "vma"} {
  read_libraries {slow}
  read_db $::env(INTERIM_VMA_DB)
  write_verilog -remove_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} $output/vma.v
  set_wire_parasitics
  estimate_parasitics -placement -spef_file $output/vma.spef
} else {
  define_corners slow
  read_liberty -corner slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty -corner slow $::env(INTERIM_VMA_LIB)
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  read_lef $::env(INTERIM_VMA_LEF)
  read_db $::env(INTERIM_PAIR_DB)
  extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
  write_spef $output/vma_pair.spef
}
