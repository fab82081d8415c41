# -----------------------------------------------------------------------------
# views.tcl : vma abstract, netlist and pin map
# -----------------------------------------------------------------------------

source flow/vma/common.tcl

set views_dir $build_dir/views
file mkdir $views_dir

read_libraries
read_db $build_dir/6_final.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# =============================================================================
# Abstract and netlist
# =============================================================================

# The constraints of both modes are written by view_sdc.tcl.
write_abstract_lef -bloat_occupied_layers $views_dir/vma.lef
write_verilog -remove_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} $views_dir/vma.v

# =============================================================================
# Pin map
# =============================================================================

set die [$block getDieArea]
set lines [list [format "%-22s %-6s %-10s %10s %10s" pin edge layer x_um y_um]]
set pins {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set distances [list \
        west  [expr {$x - [$die xMin]}] east  [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
      set edge  ""
      set least ""
      foreach {side distance} $distances {
        if {$least eq "" || $distance < $least} {
          set edge  $side
          set least $distance
        }
      }
      lappend pins [list [$bterm getName] $edge [[$box getTechLayer] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
  }
}
foreach entry [lsort -dictionary -index 0 $pins] {
  lappend lines [format "%-22s %-6s %-10s %10.3f %10.3f" {*}$entry]
}
set file [open $views_dir/vma_pins.txt w]
puts $file [join $lines "\n"]
close $file
puts "pin map: [llength $pins] pin shapes"
