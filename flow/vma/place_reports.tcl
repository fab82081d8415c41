# -----------------------------------------------------------------------------
# place_reports.tcl : setup, hold and APB budget reports of a stage
# -----------------------------------------------------------------------------

set report_dir $build_dir/reports
file mkdir $report_dir
if {![info exists report_stage]} {
  set report_stage 5_place
}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set clock_label "propagated clocks"
} else {
  set clock_label "ideal clocks"
}

proc report_to {file script} {
  utl::redirectFileBegin $file
  uplevel 1 $script
  utl::redirectFileEnd
}

set setup_wns [sta::worst_slack -max -corner slow]
set setup_tns [sta::total_negative_slack -max -corner slow]
set hold_wns  [sta::worst_slack -min -corner fast]
puts [format "setup at slow corner  WNS %.3f ns  TNS %.3f ns" $setup_wns $setup_tns]
set hold_slow [sta::worst_slack -min -corner slow]
puts [format "hold at fast corner   WNS %.3f ns (%s)" $hold_wns $clock_label]
puts [format "hold at slow corner   WNS %.3f ns (%s)" $hold_slow $clock_label]

# The 20 worst endpoints over all path groups, as one line each with the
# number of cells on the path, and in full. A path end lives only until the
# next search, so its figures are taken before any report.
proc path_cells {path} {
  set cells 0
  foreach point [get_property $path points] {
    if {[get_property [get_property $point pin] direction] eq "output"} {
      incr cells
    }
  }
  if {[get_property [get_property $path startpoint] direction] ne "input"} {
    incr cells -1
  }
  return $cells
}

proc report_path {from to} {
  report_checks -from $from -to $to -path_delay max -corner slow -format full_clock_expanded \
    -fields {input_pin slew cap fanout} -digits 3
}

set worst {}
foreach path [lrange [find_timing_paths -path_delay max -corner slow -group_path_count 20 \
    -endpoint_path_count 1 -sort_by_slack] 0 19] {
  lappend worst [list [get_property $path slack] [path_cells $path] \
    [get_property $path startpoint] [get_property $path endpoint]]
}

report_to $report_dir/${report_stage}_worst.rpt {
  puts [format "%8s %5s  %-60s %s" slack cells startpoint endpoint]
  foreach entry $worst {
    lassign $entry slack cells from to
    puts [format "%8.3f %5d  %-60s %s" $slack $cells [get_full_name $from] [get_full_name $to]]
  }
}
puts [exec cat $report_dir/${report_stage}_worst.rpt]

report_to $report_dir/${report_stage}_setup.rpt {
  foreach entry $worst {
    report_path [lindex $entry 2] [lindex $entry 3]
  }
}

report_to $report_dir/${report_stage}_summary.rpt {
  puts [format "setup WNS %.3f ns, TNS %.3f ns at the slow corner" $setup_wns $setup_tns]
  puts [format "hold WNS %.3f ns at the fast corner, %.3f ns at the slow corner, %s" $hold_wns $hold_slow $clock_label]
  report_design_area
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# APB budgets inside the macro at the slow corner. A path between two ports
# counts from the input port to the output port. A path from an input port to
# a register counts as the APB period less its uncertainty, the outside delay
# and the slack, so that the setup time is in. A path from a register to an
# output port counts from the clock edge at the apb_pclk pin, so that the
# clock insertion is in.
set apb_period      20.0
set apb_uncertainty 0.6

proc worst_path {from to} {
  return [lindex [find_timing_paths -from $from -to $to -path_delay max -corner slow -sort_by_slack] 0]
}

proc port_to_port {path} {
  set points [get_property $path points]
  return [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
}

proc to_register {path outside} {
  global apb_period apb_uncertainty
  return [expr {$apb_period - $apb_uncertainty - $outside - [get_property $path slack]}]
}

proc from_register {path} {
  return [get_property [lindex [get_property $path points] end] arrival]
}

set request_in    [get_ports {w_apb_paddr[*] w_apb_psel w_apb_penable w_apb_pwrite w_apb_pwdata[*] w_apb_pstrb[*] w_apb_pprot[*]}]
set request_out   [get_ports {e_apb_paddr[*] e_apb_psel e_apb_penable e_apb_pwrite e_apb_pwdata[*] e_apb_pstrb[*] e_apb_pprot[*]}]
set response_in   [get_ports {e_apb_prdata[*] e_apb_pready e_apb_pslverr}]
set response_out  [get_ports {w_apb_prdata[*] w_apb_pready w_apb_pslverr}]
set apb_registers [all_registers -clock apb_pclk]

# A path end lives until the next search, so each is measured and reported
# before the next is found.
set budgets {}
set ends    {}
foreach {label limit from to kind} [list \
  "pass-through, request"     1.5 $request_in    $request_out   ports \
  "pass-through, response"    1.5 $response_in   $response_out  ports \
  "request to first register" 2.4 $request_in    $apb_registers input \
  "owner register to w_apb_"  2.4 $apb_registers $response_out  output] {
  set path [worst_path $from $to]
  switch $kind {
    ports  { set used [port_to_port $path] }
    input  { set used [to_register $path 8.0] }
    output { set used [from_register $path] }
  }
  set start [get_property $path startpoint]
  set end   [get_property $path endpoint]
  lappend budgets [format "%-26s %6.3f ns  budget %3.1f ns  %s -> %s" $label $used $limit \
    [get_full_name $start] [get_full_name $end]]
  lappend ends $label $start $end
}

set details {}
foreach {label start end} $ends {
  utl::redirectStringBegin
  report_path $start $end
  lappend details "\n$label\n[utl::redirectStringEnd]"
}

report_to $report_dir/${report_stage}_apb.rpt {
  puts [join $budgets "\n"]
  puts [join $details "\n"]
}
puts [join $budgets "\n"]
