# -----------------------------------------------------------------------------
# pad_launch.tcl : owner response branches padded to the owner-flag branch
# -----------------------------------------------------------------------------

# w_apb_pready and w_apb_pslverr leave through a mux whose select comes from
# the owner flag and whose data comes from the response registers. A timing
# model keeps one clock-to-output table for each edge, written from the longer
# branch, so the response branch would leave up to 160 ps earlier than its
# model says (run liberty-capture-diagnosis). Delay cells go on the response
# register's net to the mux until that branch is within the tolerance of the
# owner-flag branch at the slow corner, minimum against minimum.
set pad_tolerance 0.030
set pad_cells     {sg13g2_dlygate4sd1_1 sg13g2_buf_1}

# Minimum arrival at a port through one pin, at the slow corner
proc pad_arrival {through port} {
  utl::redirectStringBegin
  report_checks -path_delay min -corner slow -through [get_pins $through] -to [get_ports $port] \
    -format end -digits 4
  set text [utl::redirectStringEnd]
  foreach line [split $text "\n"] {
    set fields [regexp -inline -all {\S+} $line]
    if {[lindex $fields 0] eq $port && [lindex $fields 1] eq "(output)" && [string is double -strict [lindex $fields 3]]} {
      return [lindex $fields 3]
    }
  }
  utl::error FLW 61 "no minimum path from $through to $port"
}

# The load pin of a register's output net on the path to a port
proc pad_load_pin {register port} {
  set q [get_pins $register/Q]
  foreach load [get_pins -of_objects [get_nets -of_objects $q] -filter "direction == input"] {
    utl::redirectStringBegin
    report_checks -path_delay min -corner slow -through $load -to [get_ports $port] -format end
    set text [utl::redirectStringEnd]
    if {[string first $port $text] >= 0} {
      return $load
    }
  }
  utl::error FLW 62 "no load of $register/Q reaches $port"
}

set pad_count 0
foreach {port response} {w_apb_pready u_apb_port.pready_q w_apb_pslverr u_apb_port.pslverr_q} {
  set register [get_full_name [get_cells "${response}*"]]
  set owner    [get_full_name [get_cells "u_apb_port.owner*"]]
  set target   [expr {[pad_arrival $owner/Q $port] - $pad_tolerance}]
  set before   [pad_arrival $register/Q $port]
  set load     [pad_load_pin $register $port]
  set added    0
  while {[pad_arrival $register/Q $port] < $target && $added < 6} {
    set net  [get_nets -of_objects $load]
    set inst [insert_buffer -buffer_cell [lindex $pad_cells 0] -net $net -load_pins $load \
      -buffer_name launch_pad_$pad_count -net_name launch_pad_net_$pad_count]
    incr pad_count
    incr added
    # The smaller cell serves where the larger one overshoots the target by more
    # than the tolerance.
    if {[pad_arrival $register/Q $port] > $target + 2 * $pad_tolerance} {
      replace_cell $inst [lindex $pad_cells 1]
    }
  }
  puts [format "launch pad %-14s owner branch %.3f ns, response branch %.3f -> %.3f ns, %d cells" \
    $port [expr {$target + $pad_tolerance}] $before [pad_arrival $register/Q $port] $added]
}
