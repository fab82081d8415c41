# -----------------------------------------------------------------------------
# patch_timing.tcl : setup slack through the metal-revision patch
# -----------------------------------------------------------------------------

source scripts/check_common.tcl

set patch_report  [expr {[info exists ::env(PATCH_REPORT)] ? $::env(PATCH_REPORT) : "$build_dir/reports/fix_patch.rpt"}]
set timing_report [expr {[info exists ::env(PATCH_TIMING_REPORT)] ? $::env(PATCH_TIMING_REPORT) : "$build_dir/reports/fix_patch_timing.rpt"}]
if {[info exists ::env(CHECK_FUNC_SDC)]} {
  set sdc_func [file normalize $::env(CHECK_FUNC_SDC)]
}
require_file patch_gate_enable_ends $patch_report
require_file patch_gate_enable_ends $sdc_func

set database [latest_database patch_gate_enable_ends {6_final}]
load_database $database {slow}

# Sign-off enables the inferred gating checks as well. The kit's clock gate
# carries its own setup arc on GATE, and both kinds count as endpoints here.
sta::set_gated_clk_checks_enabled 1

# =============================================================================
# Cells and nets of the patch
# =============================================================================

set spare_cells {}
set patch_nets  {}
set channel [open $patch_report r]
set section ""
while {[gets $channel line] >= 0} {
  if {[string match "Spare cells used*" $line]} {
    set section cells
    continue
  } elseif {[string match "Nets routed again*" $line]} {
    set section nets
    continue
  } elseif {[string match "Groups left untouched*" $line] || [string trim $line] eq ""} {
    set section ""
    continue
  }
  set fields [regexp -all -inline {\S+} $line]
  if {$section eq "cells" && [lindex $fields 0] ne "group"} {
    lappend spare_cells [lindex $fields 2]
  } elseif {$section eq "nets" && [lindex $fields 0] ne "net"} {
    lappend patch_nets [list [lindex $fields 0] [lindex $fields 1] [lindex $fields 3]]
  }
}
close $channel
if {[llength $spare_cells] == 0 || [llength $patch_nets] == 0} {
  check_abort patch_gate_enable_ends "$patch_report lists no spare cells or no nets"
}

# Release cells whose pins the patch moved sit on the new nets
set block [ord::get_db_block]
set moved_cells {}
foreach entry $patch_nets {
  lassign $entry name kind
  set net [$block findNet $name]
  if {$kind ne "new" || $net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set cell [[$iterm getInst] getName]
    if {$cell ni $spare_cells && $cell ni $moved_cells} {
      lappend moved_cells $cell
    }
  }
}

# =============================================================================
# Worst path through each object
# =============================================================================

proc gate_enable {pin} {
  if {[$pin is_top_level_port]} {
    return 0
  }
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  return [expr {[string match sg13g2_slgcp_* $cell] && [get_property $pin lib_pin_name] eq "GATE"}]
}

# The clock pin of a flop is left out, since its Q carries the same paths.
proc signal_pins {cell} {
  set pins {}
  foreach pin [get_pins -of_objects [get_cells $cell]] {
    if {[get_property $pin direction] in {input output} && ![get_property $pin is_register_clock]} {
      lappend pins $pin
    }
  }
  return $pins
}

# A path end lives until the next search, so its figures are read at once.
proc worst_through {through} {
  set worst {}
  foreach path_end [find_timing_paths -through $through -path_delay max -corner slow \
                      -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if {[llength $worst] == 0 || $slack < [lindex $worst 0]} {
      set end_pin [get_property $path_end endpoint]
      set worst [list $slack [get_full_name [get_property $path_end startpoint]] \
        [get_full_name $end_pin] [expr {[gate_enable $end_pin] ? "gate" : "data"}]]
    }
  }
  return $worst
}

set rows {}
foreach cell [concat $spare_cells $moved_cells] {
  set kind [expr {$cell in $spare_cells ? "spare" : "moved"}]
  lappend rows [list cell $cell $kind - [worst_through [signal_pins $cell]]]
}
foreach entry $patch_nets {
  lassign $entry name kind patch_slack
  set net [get_nets -quiet $name]
  set worst [expr {$net eq "" ? {} : [worst_through $net]}]
  lappend rows [list net $name $kind $patch_slack $worst]
}

# =============================================================================
# Report
# =============================================================================

# Inputs are named from the checkout. The build folder can be a link, so
# its target is matched as well.
proc project_path {file} {
  set file [file normalize $file]
  set build [file dirname [file normalize $::flow_root/build/x]]
  foreach {root label} [list $build build/ $::flow_root/build build/ $::flow_root ""] {
    if {[string first $root/ $file] == 0} {
      return $label[string range $file [string length $root/] end]
    }
  }
  return $file
}

set channel [open $timing_report w]
puts $channel "Setup slack through the patch of metal revision 1"
puts $channel [format "%-12s %s" database [project_path $database]]
puts $channel [format "%-12s %s" constraints [project_path $sdc_func]]
puts $channel [format "%-12s %s" corner "slow, parasitics $check_parasitics"]
puts $channel [format "%-12s %s" patch [project_path $patch_report]]
puts $channel ""

# The end column tells a clock gate enable (gate) from other endpoints (data)
set worst_row ""
set gate_rows 0
foreach object {cell net} title {{Cells used or moved by the patch} {Nets routed again by the patch}} {
  puts $channel $title
  puts $channel [format "%-6s %-44s %6s %9s %9s %-5s %s" object name kind fix_rpt slack_ns end endpoint]
  foreach row $rows {
    lassign $row row_object name kind patch_slack worst
    if {$row_object ne $object} {
      continue
    }
    if {[llength $worst] == 0} {
      puts $channel [format "%-6s %-44s %6s %9s %9s %-5s %s" $object $name $kind $patch_slack - - "no timed path"]
      continue
    }
    lassign $worst slack start end end_kind
    puts $channel [format "%-6s %-44s %6s %9s %9.3f %-5s %s" $object $name $kind $patch_slack $slack $end_kind $end]
    if {$end_kind eq "gate"} {
      incr gate_rows
    }
    if {$worst_row eq "" || $slack < [lindex $worst_row 0]} {
      set worst_row [list $slack $object $name $start $end $end_kind]
    }
  }
  puts $channel ""
}

if {$worst_row eq ""} {
  close $channel
  check_abort patch_setup_slack_ns "no timed path through the patch"
}
lassign $worst_row slack object name start end end_kind
set summary [format "worst %.3f ns through %s %s, from %s to %s (%s)" $slack $object $name $start $end \
  [expr {$end_kind eq "gate" ? "clock gate enable" : "data endpoint"}]]
set sharing 0
foreach row $rows {
  set worst [lindex $row 4]
  if {[llength $worst] > 0 && [lindex $worst 0] < $slack + 0.0005} {
    incr sharing
  }
}
puts $channel $summary
puts $channel [format "%d objects lie on a path of this slack" $sharing]
puts $channel [format "%d of %d objects end their worst path at a clock gate enable" $gate_rows [llength $rows]]
puts $channel ""
puts $channel "Worst path through the patch"
close $channel

set through [expr {$object eq "net" ? [get_nets $name] : [signal_pins $name]}]
report_checks -through $through -to $end -path_delay max -corner slow \
  -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $timing_report

puts "patch timing report $timing_report"
puts $summary
check_line patch_setup_slack_ns [format %.3f $slack] 0.0 [expr {$slack >= 0.0 ? "PASS" : "FAIL"}]
check_line patch_gate_enable_ends $gate_rows 1 [expr {$gate_rows >= 1 ? "PASS" : "FAIL"}]
check_exit
