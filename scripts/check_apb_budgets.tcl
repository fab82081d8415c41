# -----------------------------------------------------------------------------
# check_apb_budgets.tcl : APB pass-through and register budgets of vma
# -----------------------------------------------------------------------------

source scripts/check_common.tcl

set database [latest_database apb_budgets {6_final 5_4_route 5_3_grt 5_2_cts 5_place}]
load_database $database {slow}

set request_in   [get_ports {w_apb_paddr[*] w_apb_psel w_apb_penable w_apb_pwrite w_apb_pwdata[*] w_apb_pstrb[*] w_apb_pprot[*]}]
set request_out  [get_ports {e_apb_paddr[*] e_apb_psel e_apb_penable e_apb_pwrite e_apb_pwdata[*] e_apb_pstrb[*] e_apb_pprot[*]}]
set response_in  [get_ports {e_apb_prdata[*] e_apb_pready e_apb_pslverr}]
set response_out [get_ports {w_apb_prdata[*] w_apb_pready w_apb_pslverr}]
set registers    [all_registers -clock apb_pclk]

# =============================================================================
# Path figures
# =============================================================================

# Between two ports: the arrival at the output less the arrival at the input.
# Port to register: the arrival at the register less the outside delay and
# the capture clock's arrival, plus the setup time. The SDC counts the
# outside delay from the mean clock arrival, so the capture register's offset
# from that mean, OCV included, is in the figure.
# Register to port: the arrival at the output from the clock edge at the
# apb_pclk port, so that the clock insertion is in.
set outside 8.0

proc path_figure {kind path_end} {
  global outside
  set points [get_property $path_end points]
  set start  [get_property [lindex $points 0] arrival]
  set end    [get_property [lindex $points end] arrival]
  switch $kind {
    ports    { return [expr {$end - $start}] }
    input    { return [expr {$end - $outside - [sta::time_sta_ui [$path_end target_clk_delay]] \
                                + [sta::time_sta_ui [$path_end margin]]}] }
    register { return $end }
  }
}

# A path end is valid only until the next search, so every figure is taken
# inside the loop.
proc worst_figure {name kind from to limit} {
  set ends [find_timing_paths -from $from -to $to -path_delay max -corner slow \
    -group_path_count 10000 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    check_line $name - $limit FAIL
    puts "$name: no timed path"
    return
  }
  set worst ""
  foreach path_end $ends {
    set figure [path_figure $kind $path_end]
    if {$worst eq "" || $figure > $worst} {
      set worst $figure
      set from_name [get_full_name [get_property $path_end startpoint]]
      set to_name   [get_full_name [get_property $path_end endpoint]]
      set slack     [get_property $path_end slack]
    }
  }
  puts [format "%s: %d paths, worst %.3f ns from %s to %s (slack %.3f ns)" \
    $name [llength $ends] $worst $from_name $to_name $slack]
  check_line $name [format %.3f $worst] $limit [expr {$worst <= $limit ? "PASS" : "FAIL"}]
}

# =============================================================================
# Budgets at the slow corner
# =============================================================================

worst_figure apb_pass_request_ns   ports    $request_in                      $request_out  1.5
worst_figure apb_pass_response_ns  ports    $response_in                     $response_out 1.5
worst_figure apb_input_register_ns input    [concat $request_in $response_in] $registers    2.4
worst_figure apb_register_output_ns register $registers                      $response_out 2.4

check_exit
