# -----------------------------------------------------------------------------
# check_utilization.tcl : cell and macro area over the core area
# -----------------------------------------------------------------------------

source scripts/check_common.tcl

# CHECK_UTILIZATION_BAND gives an outline of another plan its own band.
set band {50.0 56.0}
if {[info exists ::env(CHECK_UTILIZATION_BAND)] && $::env(CHECK_UTILIZATION_BAND) ne ""} {
  set band $::env(CHECK_UTILIZATION_BAND)
  if {[llength $band] != 2 || ![string is double -strict [lindex $band 0]] || ![string is double -strict [lindex $band 1]]} {
    check_abort utilization_floorplan_pct "CHECK_UTILIZATION_BAND is '$band', not two percentages"
  }
}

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

set floorplan [expr {[info exists ::env(CHECK_FLOORPLAN_DB)] ? $::env(CHECK_FLOORPLAN_DB) : "$base_dir/2_floorplan.odb"}]
require_file utilization_floorplan_pct $floorplan
set percent [utilization $floorplan]
lassign $band low high
check_line utilization_floorplan_pct [format %.1f $percent] $low-$high \
  [expr {$percent >= $low && $percent <= $high ? "PASS" : "FAIL"}]

# =============================================================================
# Later stages, reported only
# =============================================================================

# The outline is fixed, so utilization grows with each stage's cells (port,
# repair, tree, hold and antenna cells). A stage older than the one before it
# is left from an earlier run and not reported. The final stage is the fix's.
set previous [file mtime $floorplan]
foreach stage {5_place 5_2_cts 5_3_grt 5_4_route 5_5_eco 6_final} {
  set file [expr {$stage eq "6_final" ? $build_dir : $base_dir}]/$stage.odb
  if {![file exists $file] || [file mtime $file] < $previous} {
    continue
  }
  set previous [file mtime $file]
  puts [format "REPORT utilization_%s_pct %.1f" $stage [utilization $file]]
}

check_exit
