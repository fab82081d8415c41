# -----------------------------------------------------------------------------
# floorplan.tcl : vma_pair outline, abutted macros, ring rows and pins
# -----------------------------------------------------------------------------

source flow/vma_pair/common.tcl

read_libraries
read_verilog $build_dir/1_synth.v
link_design vma_pair
read_constraints
set_wire_parasitics

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# =============================================================================
# Outline
# =============================================================================

# The ring around the macros holds the power ring in its outer margin and
# the cell rows inside it. Both are a whole number of sites and rows, so the
# macros land on the routing tracks and the rows on the die's grid.
set vma_master [[ord::get_db] findMaster vma]
set vma_width  [expr {double([$vma_master getWidth]) / $dbu}]
set vma_height [expr {double([$vma_master getHeight]) / $dbu}]

set site_width 0.48
set row_height 3.78
set margin     30.24
set band       30.24
set ring       [expr {$margin + $band}]

set die_width  [expr {2 * $vma_width + 2 * $ring}]
set die_height [expr {$vma_height + 2 * $ring}]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
  -site      CoreSite

make_tracks Metal1    -x_offset 0.0  -x_pitch 0.48 -y_offset 0.0  -y_pitch 0.42
make_tracks Metal2    -x_offset 0.0  -x_pitch 0.48 -y_offset 0.0  -y_pitch 0.42
make_tracks Metal3    -x_offset 0.0  -x_pitch 0.48 -y_offset 0.0  -y_pitch 0.42
make_tracks Metal4    -x_offset 0.0  -x_pitch 0.48 -y_offset 0.0  -y_pitch 0.42
make_tracks Metal5    -x_offset 0.0  -x_pitch 0.48 -y_offset 0.0  -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

set_routing_layers -signal Metal2-Metal5

# =============================================================================
# Macros
# =============================================================================

# Instance 0 at the west end, instance 1 abutted to its east edge, both R0,
# so that every east pin of u_vma0 meets its west twin on u_vma1.
place_macro -macro_name u_vma0 -location [list $ring $ring] -orientation R0 -exact
place_macro -macro_name u_vma1 -location [list [expr {$ring + $vma_width}] $ring] \
  -orientation R0 -exact
foreach inst [macro_instances] {
  $inst setPlacementStatus FIRM
}

# The rows that meet the macros' north and south edges are cut, since their
# outer Metal1 rail would lie half over the macro's blockage.
cut_rows -halo_width_x 0 -halo_width_y 0.5

puts [format "die                   %8.2f x %8.2f um" $die_width $die_height]
puts [format "ring                  %8.2f um (margin %.2f, rows %.2f)" $ring $margin $band]
foreach inst [macro_instances] {
  set box [$inst getBBox]
  puts [format "macro %-6s          %8.2f %8.2f  %s" [$inst getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [$inst getOrient]]
}

# =============================================================================
# Instance ID straps
# =============================================================================

# One tie cell for each strap pin, beside it in the south rows
insert_tiecells sg13g2_tielo/L_LO -prefix tie_lo_
insert_tiecells sg13g2_tiehi/L_HI -prefix tie_hi_
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI

# =============================================================================
# Pins
# =============================================================================

# A port that reaches one macro pin sits on the die edge straight out from
# it, with the same layer and size, so the row's pin map is the macro's. The
# ports shared by both macros are placed by hand below.
set die_box [$block getDieArea]

proc edge_of {pin_box inst_box} {
  if {[$pin_box xMin] == [$inst_box xMin]} { return west }
  if {[$pin_box xMax] == [$inst_box xMax]} { return east }
  if {[$pin_box yMax] == [$inst_box yMax]} { return north }
  if {[$pin_box yMin] == [$inst_box yMin]} { return south }
  return inside
}

proc place_at_edge {name layer edge position size} {
  global die_width die_height
  switch $edge {
    north { set location [list $position $die_height] }
    south { set location [list $position 0] }
    west  { set location [list 0 $position] }
    east  { set location [list $die_width $position] }
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
    -force_to_die_boundary
}

proc macro_pin {inst_name pin_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  return [$inst findITerm $pin_name]
}

proc place_facing {name iterm} {
  global dbu
  set inst [$iterm getInst]
  set inst_box [$inst getBBox]
  set mpin [lindex [[$iterm getMTerm] getMPins] 0]
  set geometry [lindex [$mpin getGeometry] 0]
  set layer [[$geometry getTechLayer] getName]
  set pin_box [$iterm getBBox]
  set edge [edge_of $pin_box $inst_box]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
  set width  [expr {double([$pin_box dx]) / $dbu}]
  set height [expr {double([$pin_box dy]) / $dbu}]
  switch $edge {
    north - south { place_at_edge $name $layer $edge $x [list $width $height] }
    west - east   { place_at_edge $name $layer $edge $y [list $width $height] }
    default       { utl::error PAIR 10 "macro pin [$inst getName]/[[$iterm getMTerm] getName] is not on an edge" }
  }
}

set shared {}
set facing 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] == 1} {
    place_facing [$bterm getName] [lindex $sinks 0]
    incr facing
  } else {
    lappend shared [$bterm getName]
  }
}

# APB clock and reset over those of u_vma0, at the north-west
place_facing apb_pclk    [macro_pin u_vma0 apb_pclk]
place_facing apb_presetn [macro_pin u_vma0 apb_presetn]

# Core clock at the south centre, on the line where the macros meet, so its
# two branches are alike; reset and scan controls beside it
set centre [expr {$die_width / 2}]
set south_size {0.2 1.0}
place_at_edge core_clk   Metal4 south $centre                 $south_size
place_at_edge core_rst_n Metal4 south [expr {$centre - 4.8}]  $south_size
place_at_edge scan_en    Metal4 south [expr {$centre - 9.6}]  $south_size
place_at_edge scan_mode  Metal4 south [expr {$centre - 14.4}] $south_size

puts "pins facing one macro pin: $facing, shared: [lsort $shared]"

set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    puts "unplaced pin [$bterm getName]"
    incr unplaced
  }
}
if {$unplaced > 0} {
  utl::error PAIR 11 "$unplaced pins have no place"
}

# =============================================================================
# Checks and database
# =============================================================================

connect_supplies
check_constraints
save_stage 2_floorplan
