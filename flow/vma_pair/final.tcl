# -----------------------------------------------------------------------------
# final.tcl : vma_pair final database, DEF, netlist and timing report
# -----------------------------------------------------------------------------

source flow/vma_pair/common.tcl

read_libraries
read_db $build_dir/6_hold.odb
set ::clock_tree_built 1
read_constraints

# =============================================================================
# Abutment patches
# =============================================================================

# The nets between the macros join where u_vma0's east pins touch u_vma1's
# west pins, so the router draws nothing for them and extraction finds no
# wire. A patch the size of the two pins together is drawn on each, which
# adds no metal to the merged layout.
set block   [ord::get_db_block]
set patches 0
foreach net [$block getNets] {
  set iterms [$net getITerms]
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0 || [llength $iterms] != 2} {
    continue
  }
  lassign $iterms first second
  if {![[[$first getInst] getMaster] isBlock] || ![[[$second getInst] getMaster] isBlock]} {
    continue
  }
  set a [$first getBBox]
  set b [$second getBBox]
  if {[$a xMax] != [$b xMin] && [$b xMax] != [$a xMin]} {
    continue
  }
  set mpin  [lindex [[$first getMTerm] getMPins] 0]
  set layer [[lindex [$mpin getGeometry] 0] getTechLayer]
  set y  [expr {([$a yMin] + [$a yMax]) / 2}]
  set x0 [expr {min([$a xMin], [$b xMin]) + [$layer getWidth] / 2}]
  set x1 [expr {max([$a xMax], [$b xMax]) - [$layer getWidth] / 2}]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath $layer ROUTED
  $encoder addPoint $x0 $y
  $encoder addPoint $x1 $y
  $encoder end
  incr patches
}


# =============================================================================
# Database, DEF and netlist
# =============================================================================

# Written ahead of extraction, which drops the router's patches.
write_db      $build_dir/6_final.odb
write_def     $build_dir/6_final.def
write_verilog $build_dir/6_final.v
puts "saved $build_dir/6_final.odb"

# =============================================================================
# Timing with extracted parasitics
# =============================================================================

read_extracted_parasitics 6_final

foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 3 -format end
  report_checks -path_delay min -scenes $corner -group_path_count 3 -format end
}
report_tns
report_clock_latency -clocks {core_clk apb_pclk}
report_macro_pin_edges 6_final
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
