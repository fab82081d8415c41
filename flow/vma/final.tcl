# -----------------------------------------------------------------------------
# final.tcl : vma filler cells, final database, DEF and netlist
# -----------------------------------------------------------------------------

source flow/vma/common.tcl

set ::clock_tree_built 1
load_stage 5_5_eco

# =============================================================================
# Filler cells
# =============================================================================

# Plain fill only: the kit's decap cells break Metal1 spacing (M1.b) in the
# sign-off deck.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
check_placement -verbose

# =============================================================================
# Net names
# =============================================================================

# A pin-to-pin net keeps the name of its input port after the input buffer
# takes that port onto a new net, and a Verilog netlist then joins the two
# ports by that name. Such a net takes the name of the port that it reaches.
set block   [ord::get_db_block]
set renamed 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getName] eq [$bterm getName]} {
    continue
  }
  if {[$block findBTerm [$net getName]] eq "NULL"} {
    continue
  }
  if {[$block findNet [$bterm getName]] ne "NULL"} {
    utl::error FLW 70 "net [$net getName] on port [$bterm getName] cannot take the port's name"
  }
  $net rename [$bterm getName]
  incr renamed
}
puts "nets renamed after their own port: $renamed"

# =============================================================================
# Supplies
# =============================================================================

global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# =============================================================================
# Database, DEF and netlist
# =============================================================================

# The database and the DEF are written before any extraction, which would
# drop the router's patches.
save_stage 6_final
write_def $build_dir/6_final.def
write_verilog -remove_cells $fill_cells $build_dir/6_final.v
write_sdc -no_timestamp $build_dir/6_final.sdc
