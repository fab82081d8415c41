# -----------------------------------------------------------------------------
# check_clock_tree.tcl : clock insertion delay and skew at every sink
# -----------------------------------------------------------------------------

source scripts/check_common.tcl

set insertion_limit 2.7
set skew_limit      0.6
set corners         {slow typ fast}

# =============================================================================
# One corner
# =============================================================================

# Every sink is a flop clock pin or an SRAM clock pin. Clock gates are no
# sinks. The arrival is the late one, under the SDC's derates.
if {[info exists ::env(CHECK_CORNER)]} {
  set corner $::env(CHECK_CORNER)
  load_database [latest_database clock_tree] [list $corner]

  foreach clock {core_clk apb_pclk} {
    set arrivals {}
    set sram_pins 0
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
      set name [get_full_name $pin]
      if {[get_property [get_cells -of_objects $pin] ref_name] eq $sram_name} {
        incr sram_pins
      }
      lappend arrivals [list [get_property $pin arrival_max_rise] $name]
    }
    set arrivals [lsort -real -index 0 $arrivals]
    lassign [lindex $arrivals 0] earliest early_pin
    lassign [lindex $arrivals end] latest late_pin
    puts [format "DETAIL %s %s: %d sinks (%d SRAM clock pins), earliest %.3f ns at %s, latest %.3f ns at %s" \
      $clock $corner [llength $arrivals] $sram_pins $earliest $early_pin $latest $late_pin]
    puts "RESULT $clock [llength $arrivals] $sram_pins $earliest $latest"
  }
  exit 0
}

# =============================================================================
# All corners
# =============================================================================

set ::env(CHECK_DB) [latest_database clock_tree]
set results [per_corner_results clock_tree [info script] $corners]

# Two clock pins on each SRAM must be among the core_clk sinks.
set srams 0
read_db $::env(CHECK_DB)
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $sram_name} {
    incr srams
  }
}

foreach corner $corners {
  lassign [dict get $results $corner core_clk] sinks sram_pins earliest latest
  if {$srams == 0 || $sram_pins != 2 * $srams} {
    check_line core_clk_sram_sinks_$corner $sram_pins [expr {2 * $srams}] FAIL
  }
  set skew [expr {$latest - $earliest}]
  check_line core_clk_insertion_${corner}_ns [format %.3f $latest] $insertion_limit \
    [expr {$latest <= $insertion_limit ? "PASS" : "FAIL"}]
  check_line core_clk_skew_${corner}_ns [format %.3f $skew] $skew_limit \
    [expr {$skew <= $skew_limit ? "PASS" : "FAIL"}]

  lassign [dict get $results $corner apb_pclk] sinks sram_pins earliest latest
  puts [format "REPORT apb_pclk_insertion_%s_ns %.3f" $corner $latest]
  puts [format "REPORT apb_pclk_skew_%s_ns %.3f" $corner [expr {$latest - $earliest}]]
}
check_exit
