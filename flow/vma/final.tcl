# -----------------------------------------------------------------------------
# final.tcl : vma filler cells, final database, DEF and netlist
# -----------------------------------------------------------------------------

source flow/vma/common.tcl

set ::clock_tree_built 1
load_stage 5_7_eco_trim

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

# The input buffer of a pin-to-pin path takes its port onto a new net and
# leaves the old net, named after that port, on the output side. A Verilog
# netlist written from the database then joins the two ports by that name
# and leaves the new net unconnected. Nets named after a port they do not
# reach are renamed first, then every port's net takes the port's name.
set block [ord::get_db_block]

proc rename_port_nets {block foreign} {
  set renamed 0
  foreach bterm [$block getBTerms] {
    set net  [$bterm getNet]
    set name [$bterm getName]
    if {$net eq "NULL" || [$net getName] eq $name || [llength [$net getBTerms]] != 1} {
      continue
    }
    if {$foreign && [$block findBTerm [$net getName]] eq "NULL"} {
      continue
    }
    if {[$block findNet $name] ne "NULL"} {
      utl::error FLW 70 "net [$net getName] on port $name cannot take the port's name"
    }
    $net rename $name
    incr renamed
  }
  return $renamed
}

puts "nets named after another port, renamed: [rename_port_nets $block 1]"
puts "port nets renamed after their port: [rename_port_nets $block 0]"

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
