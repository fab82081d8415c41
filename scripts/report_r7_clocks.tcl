# -----------------------------------------------------------------------------
# report_r7_clocks.tcl : worst R7 path split into clock and data
# -----------------------------------------------------------------------------

source scripts/check_common.tcl

# Parasitics: sign-off's extraction where R7_SPEF names it, else the
# database's own (extracted when routed, estimated when placed)
set database [latest_database r7_clocks {6_final 5_4_route 5_3_grt 5_2_cts 5_place}]
if {[info exists ::env(R7_SPEF)]} {
  require_file r7_clocks $::env(R7_SPEF)
  read_libraries {slow}
  read_db $database
  set ::clock_tree_built  1
  set ::flow_scan_en_free 0
  read_sdc $sdc_func
  read_spef -corner slow $::env(R7_SPEF)
  set parasitics "sign-off's extraction"
} else {
  load_database $database {slow}
  set parasitics $::check_parasitics
}

# =============================================================================
# Worst path from any read register to the sum register
# =============================================================================

set read_registers {}
set accumulator {}
foreach cell [all_registers -edge_triggered -cells] {
  set name [get_full_name $cell]
  if {[regexp {^u_frame_mem\.g_bank\[\d+\]\.data_q} $name]} {
    lappend read_registers $cell
  } elseif {[string match u_accum.* $name]} {
    lappend accumulator $cell
  }
}
if {[llength $read_registers] != 256} {
  check_abort r7_clocks "found [llength $read_registers] read registers, expected 256"
}

set path_end [lindex [find_timing_paths -from $read_registers -to $accumulator -path_delay max -corner slow -sort_by_slack] 0]
if {$path_end eq ""} {
  check_abort r7_clocks "no timed path from the read registers to the sum register"
}
set slack   [get_property $path_end slack]
set start   [get_property $path_end startpoint]
set end     [get_property $path_end endpoint]
set data    [get_property [lindex [get_property $path_end points] end] arrival]
set launch  [get_pins -of_objects [get_cells -of_objects $start] -filter "is_clock==1"]
set capture [get_pins -of_objects [get_cells -of_objects $end] -filter "is_clock==1"]
set launch_arrival  [get_property $launch arrival_max_rise]
set capture_arrival [get_property $capture arrival_min_rise]

# =============================================================================
# Report
# =============================================================================

set stage [file rootname [file tail $database]]
puts "R7 worst path at $stage, slow corner, $parasitics"
puts [format "R7 %-14s launch clock %.3f ns  capture clock %.3f ns  data %.3f ns  slack %.3f ns" \
  $stage $launch_arrival $capture_arrival [expr {$data - $launch_arrival}] $slack]
puts "R7 $stage from [get_full_name $start] to [get_full_name $end]"
