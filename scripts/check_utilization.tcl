# -----------------------------------------------------------------------------
# check_utilization.tcl : cell and macro area over the core area
# -----------------------------------------------------------------------------

source scripts/check_common.tcl

set band {50.0 56.0}

# Filler cells are left out. Every other instance counts, SRAMs included.
proc utilization {file} {
  set database [odb::dbDatabase_create]
  odb::read_db $database $file
  set block [[$database getChip] getBlock]
  set used  0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    incr cells
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set dbu [$block getDbUnitsPerMicron]
  puts [format "%s: %d instances, %.0f um2 of %.0f um2" $file $cells \
    [expr {$used / $dbu / $dbu}] [expr {$core_area / $dbu / $dbu}]]
  odb::dbDatabase_destroy $database
  if {$core_area <= 0} {
    check_abort utilization "$file has no core area"
  }
  return [expr {100.0 * $used / $core_area}]
}

# =============================================================================
# Floorplan, against the band
# =============================================================================

set floorplan [expr {[info exists ::env(CHECK_FLOORPLAN_DB)] ? $::env(CHECK_FLOORPLAN_DB) : "$build_dir/2_floorplan.odb"}]
require_file utilization_floorplan_pct $floorplan
set percent [utilization $floorplan]
lassign $band low high
check_line utilization_floorplan_pct [format %.1f $percent] $low-$high \
  [expr {$percent >= $low && $percent <= $high ? "PASS" : "FAIL"}]

# =============================================================================
# Latest stage, reported only
# =============================================================================

set latest [latest_database utilization_final_pct {6_final 5_4_route 5_3_grt 5_2_cts 5_place}]
puts [format "REPORT utilization_final_pct %.1f (%s)" [utilization $latest] [file tail $latest]]

check_exit
