# -----------------------------------------------------------------------------
# check_power_idle.tcl : standard-cell power of one activity window
# -----------------------------------------------------------------------------

# CHECK_DB or CHECK_NETLIST names the design, CHECK_ACTIVITY the window's
# SAIF file, whose top instance is the design under test.
source scripts/check_common.tcl

set activity $::env(CHECK_ACTIVITY)
require_file power_idle_pct $activity

# CHECK_TYP_LIB stands in for the kit's standard-cell Liberty file.
if {[info exists ::env(CHECK_TYP_LIB)]} {
  require_file power_idle_pct $::env(CHECK_TYP_LIB)
  proc read_libraries {corners} {
    global platform_dir sram_dir sram_name
    define_corners typ
    read_liberty -corner typ $::env(CHECK_TYP_LIB)
    read_liberty -corner typ $sram_dir/lib/${sram_name}_typ_1p20V_25C.lib
    read_lef $platform_dir/lef/sg13g2_tech.lef
    read_lef $platform_dir/lef/sg13g2_stdcell.lef
    read_lef $sram_dir/lef/$sram_name.lef
  }
}

if {[info exists ::env(CHECK_NETLIST)]} {
  require_file power_idle_pct $::env(CHECK_NETLIST)
  read_libraries {typ}
  read_verilog $::env(CHECK_NETLIST)
  link_design vma
  set ::clock_tree_built  [has_clock_tree]
  set ::flow_scan_en_free 0
  read_sdc $sdc_func
  puts "netlist $::env(CHECK_NETLIST), no parasitics"
} else {
  require_file power_idle_pct $::env(CHECK_DB)
  load_database $::env(CHECK_DB) {typ}
}

# =============================================================================
# Activity
# =============================================================================

read_saif -scope dut $activity

# Every pin must have its activity from the run, none a default.
utl::redirectStringBegin
report_activity_annotation
set annotation [utl::redirectStringEnd]
puts $annotation
if {![regexp -line {^unannotated\s+(\d+)} $annotation -> unannotated]} {
  check_abort power_idle_pct "no activity annotation report"
}
if {$unannotated > 0} {
  check_abort power_idle_pct "$unannotated pins have no activity from $activity"
}

# =============================================================================
# Power by group
# =============================================================================

utl::redirectStringBegin
report_power -digits 6
set report [utl::redirectStringEnd]
puts $report
foreach group {Total Macro Pad} {
  if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $report -> power($group)]} {
    check_abort power_idle_pct "no $group line in the power report"
  }
}

puts "RESULT [expr {$power(Total) - $power(Macro) - $power(Pad)}] $power(Total) $power(Macro)"
exit 0
