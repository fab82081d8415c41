# -----------------------------------------------------------------------------
# pad_launch.tcl : response branches matched to the owner flag's branch
# -----------------------------------------------------------------------------

# w_apb_pready and w_apb_pslverr are each the east input under the forward
# flag (the inverted owner flag) ORed with one response register, so every
# register path to them is unate and enters the OR gate at an input of its
# own. A timing model keeps one clock-to-output table for each output edge,
# written from the latest register path, and the top reads that table for
# the earliest launch as well. The owner flag's path passes the gate that
# forwards the east input before the OR gate, the response register's only
# the OR gate, so the response register launches earlier. Delay cells go on
# the earlier branch, at the gate input where it meets the latest one, while
# they narrow the spread between the latest and the earliest launch of
# either edge, slow corner, without derates, as the model is written.

# The forwarding gate before the OR input drives the wire between the two
# when the placer keeps them apart (74 um and 25 fF on the routed layout of
# run apb-response-arc), and its rising output is then 58 ps slower than its
# falling one, while the response register's branch has no such stage. The
# gate therefore moves beside the OR cell first. The delay cells are
# buffers, whose rise and fall delays are alike; a delay gate's fall is
# about 30 ps slower than its rise and would widen the gap between the edges.
set pad_goal  0.020
set pad_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}
set pad_limit 6

# The register launch path through a pin to a port, for one analysis and
# one output edge, at the slow corner unless another is named
proc pad_path {through port delay edge {corner slow}} {
  set paths [find_timing_paths -through [get_pins $through] -${edge}_to [get_ports $port] \
               -path_delay $delay -corner $corner]
  if {[llength $paths] != 1} {
    utl::error FLW 61 "no $delay $edge path from $through to $port"
  }
  return [lindex $paths 0]
}

proc pad_arrival {path} {
  return [get_property [lindex [get_property $path points] end] arrival]
}

# The registers whose output reaches the port
proc pad_registers {port} {
  set registers [dict create]
  foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
  }
  set found {}
  foreach cell [get_fanin -to [get_ports $port] -flat -only_cells] {
    if {[dict exists $registers [get_full_name $cell]]} {
      lappend found [get_full_name $cell]
    }
  }
  if {[llength $found] < 2} {
    utl::error FLW 62 "$port has [llength $found] launch registers, not an AND-OR of two or more"
  }
  return $found
}

# Earliest and latest launch of each register for each edge, and the spread
# of each edge: latest launch of any register less earliest launch of any
proc pad_launches {port registers {corner slow}} {
  set launches [dict create]
  foreach edge {rise fall} {
    set latest   ""
    set earliest ""
    foreach register $registers {
      set min [pad_arrival [pad_path $register/Q $port min $edge $corner]]
      set max [pad_arrival [pad_path $register/Q $port max $edge $corner]]
      dict set launches $register $edge [list $min $max]
      if {$latest eq "" || $max > $latest} {
        set latest $max
      }
      if {$earliest eq "" || $min < $earliest} {
        set earliest $min
      }
    }
    dict set launches spread $edge [expr {$latest - $earliest}]
    dict set launches latest $edge $latest
  }
  return $launches
}

proc pad_spread {launches} {
  return [expr {max([dict get $launches spread rise], [dict get $launches spread fall])}]
}

# The register that launches earliest against the latest launch of its edge
proc pad_earliest {launches registers} {
  set worst    ""
  set deficit  ""
  foreach register $registers {
    foreach edge {rise fall} {
      set gap [expr {[dict get $launches latest $edge] - [lindex [dict get $launches $register $edge] 0]}]
      if {$deficit eq "" || $gap > $deficit} {
        set deficit $gap
        set worst   $register
      }
    }
  }
  return [list $worst $deficit]
}

# The cell in front of the merge pin on the latest register's path, when it
# drives that pin alone, moves beside the cell of the merge pin.
proc pad_gather {latest register port} {
  set merge [pad_branch_pin $register $latest $port]
  set previous ""
  foreach point [get_property [pad_path $latest/Q $port max rise] points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "input" && [get_cells -of_objects $pin] eq [get_cells -of_objects $merge]} {
      break
    }
    if {[get_property $pin direction] eq "output"} {
      set previous $pin
    }
  }
  if {$previous eq "" || [llength [get_pins -of_objects [get_nets -of_objects $previous] -filter "direction == input"]] != 1} {
    return
  }
  set mover  [sta::sta_to_db_inst [get_cells -of_objects $previous]]
  set target [sta::sta_to_db_inst [get_cells -of_objects $merge]]
  if {[$mover isFixed] || [$mover getName] eq [$target getName]} {
    return
  }
  lassign [$mover getLocation] x0 y0
  lassign [$target getLocation] x y
  set width [[$target getMaster] getWidth]
  $mover setLocation [expr {$x + $width}] $y
  estimate_parasitics -placement
  puts [format "launch gather %s (%s) moved %.1f um to the side of %s" [$mover getName] \
    [[$mover getMaster] getName] [expr {(abs($x + $width - $x0) + abs($y - $y0)) / double([[ord::get_db_tech] getDbUnitsPerMicron])}] \
    [$target getName]]
}

# The input pin at which a register's path meets the latest register's path
proc pad_branch_pin {register latest port} {
  set latest_pins [dict create]
  foreach point [get_property [pad_path $latest/Q $port max rise] points] {
    dict set latest_pins [get_full_name [get_property $point pin]] 1
  }
  set previous ""
  foreach point [get_property [pad_path $register/Q $port min rise] points] {
    set pin [get_property $point pin]
    if {[dict exists $latest_pins [get_full_name $pin]] && [get_property $pin direction] eq "output"} {
      return $previous
    }
    if {[get_property $pin direction] eq "input"} {
      set previous $pin
    }
  }
  utl::error FLW 63 "the paths from $register and $latest to $port do not meet"
}

proc pad_latest_register {launches registers} {
  set latest ""
  set value  ""
  foreach register $registers {
    set max [lindex [dict get $launches $register rise] 1]
    if {$value eq "" || $max > $value} {
      set value  $max
      set latest $register
    }
  }
  return $latest
}

# The model is written without the timing derates, so the launches are
# compared without them, and the constraints are read again at the end.
unset_timing_derate

# The routed nets carry extracted parasitics here and the nets that the
# repair or a delay cell changes carry placement estimates. Mixed, they put
# the delay cells' share at a third of what the extracted layout then showed,
# and the pads overshot by up to 0.2 ns (run apb-response-arc). Every net is
# therefore estimated from placement for this pass, which on the routed
# layouts of that run came within 32 ps of the extracted spread.
estimate_parasitics -placement

# A delay cell that narrows nothing is taken out again, and the gate input
# goes back on the net it came from.
proc pad_remove {pad load branch_net} {
  set pad_name [get_full_name $pad]
  set pad_net  [get_full_name [get_nets -of_objects [get_pins $pad_name/X]]]
  disconnect_pin $pad_net $load
  disconnect_pin $branch_net [get_pins $pad_name/A]
  connect_pin $branch_net $load
  delete_instance $pad
  delete_net $pad_net
  puts "launch pad $pad_name taken out"
}

set pad_count 0
foreach port {w_apb_pready w_apb_pslverr} {
  set registers [pad_registers $port]
  set launches  [pad_launches $port $registers]
  set before    [pad_spread $launches]
  set latest    [pad_latest_register $launches $registers]
  foreach register $registers {
    if {$register ne $latest} {
      pad_gather $latest $register $port
      set launches [pad_launches $port $registers]
      break
    }
  }
  set added     0
  while {$added < $pad_limit} {
    lassign [pad_earliest $launches $registers] register deficit
    if {$deficit <= $pad_goal} {
      break
    }
    set latest [pad_latest_register $launches $registers]
    if {$register eq $latest} {
      break
    }
    set load [pad_branch_pin $register $latest $port]
    set branch_net [get_full_name [get_nets -of_objects $load]]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $load]]
    set dbu  [[ord::get_db_tech] getDbUnitsPerMicron]
    lassign [$inst getLocation] x y
    set pad [insert_buffer -buffer_cell [lindex $pad_cells 0] -load_pins $load -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
               -buffer_name launch_pad -net_name launch_pad_net]
    set current [pad_spread $launches]
    set best_cell ""
    set best      $current
    foreach cell $pad_cells {
      replace_cell $pad $cell
      estimate_parasitics -placement
      set trial [pad_spread [pad_launches $port $registers]]
      puts [format "launch pad %-14s %-22s at %-28s %s: spread %.3f -> %.3f ns" \
        $port $register [get_full_name $load] $cell $current $trial]
      if {$trial < $best} {
        set best      $trial
        set best_cell $cell
      }
    }
    if {$best_cell eq ""} {
      pad_remove $pad $load $branch_net
      estimate_parasitics -placement
      set launches [pad_launches $port $registers]
      break
    }
    replace_cell $pad $best_cell
    estimate_parasitics -placement
    set launches [pad_launches $port $registers]
    incr added
    incr pad_count
  }
  foreach edge {rise fall} {
    foreach register $registers {
      lassign [dict get $launches $register $edge] min max
      puts [format "launch %-14s %-4s %-28s %.3f to %.3f ns" $port $edge $register $min $max]
    }
  }
  puts [format "launch pad %-14s spread %.3f -> %.3f ns (slow, both edges), %d cells; fast corner %.3f ns" \
    $port $before [pad_spread $launches] $added [pad_spread [pad_launches $port $registers fast]]]
}
puts "launch pads: $pad_count cells"
read_constraints
