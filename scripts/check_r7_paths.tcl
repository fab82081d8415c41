# -----------------------------------------------------------------------------
# check_r7_paths.tcl : read register to sum register, slow corner
# -----------------------------------------------------------------------------

source scripts/check_common.tcl

set database [latest_database r7_paths {6_final 5_4_route 5_3_grt 5_2_cts 5_place}]
load_database $database {slow}

# =============================================================================
# Registers
# =============================================================================

# Synthesis names the sum register after the write data it drives, so every
# register of the accumulator is an endpoint. Only the sum register lies
# behind the read registers.
set banks 8
set accumulator {}
foreach cell [all_registers -edge_triggered -cells] {
  set name [get_full_name $cell]
  if {[regexp {^u_frame_mem\.g_bank\[(\d+)\]\.data_q} $name -> bank]} {
    lappend read_registers($bank) $cell
  } elseif {[string match u_accum.* $name]} {
    lappend accumulator $cell
  }
}

# =============================================================================
# Worst path of each bank
# =============================================================================

# The path delay runs from the launch clock at the read register to the data
# at the sum register.
for {set bank 0} {$bank < $banks} {incr bank} {
  set name r7_bank${bank}_slack_ns
  if {![info exists read_registers($bank)] || [llength $read_registers($bank)] != 32} {
    check_line $name - 0.0 FAIL
    puts "$name: bank $bank has no 32 read registers"
    continue
  }
  set path_end [lindex [find_timing_paths -from $read_registers($bank) -to $accumulator \
    -path_delay max -corner slow -sort_by_slack] 0]
  if {$path_end eq ""} {
    check_line $name - 0.0 FAIL
    puts "$name: no timed path"
    continue
  }
  # A pin's arrival starts a new search, which ends the life of the path
  # end, so its figures are taken first.
  set slack  [get_property $path_end slack]
  set start  [get_property $path_end startpoint]
  set end    [get_full_name [get_property $path_end endpoint]]
  set points [get_property $path_end points]
  set data   [get_property [lindex $points end] arrival]
  set clock  [get_pins -of_objects [get_cells -of_objects $start] -filter "is_clock==1"]
  set delay  [expr {$data - [get_property $clock arrival_max_rise]}]
  puts [format "bank %d: path delay %.3f ns, slack %.3f ns, %s to %s" $bank $delay $slack \
    [get_full_name $start] $end]
  check_line $name [format %.3f $slack] 0.0 [expr {$slack >= 0.0 ? "PASS" : "FAIL"}]
  puts [format "REPORT r7_bank%d_delay_ns %.3f" $bank $delay]
}

check_exit
