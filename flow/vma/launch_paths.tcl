# -----------------------------------------------------------------------------
# launch_paths.tcl : register launch paths to the APB response outputs
# -----------------------------------------------------------------------------

# Procedures of the ECO's delay-cell pass (pad_launch.tcl) and of the clock
# ECO's trim of those cells on the extracted layout (launch_trim.tcl).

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
