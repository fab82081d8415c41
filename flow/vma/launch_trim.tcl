# -----------------------------------------------------------------------------
# launch_trim.tcl : the response branches' delay cells, set on the extracted layout
# -----------------------------------------------------------------------------

# The ECO's delay-cell pass (pad_launch.tcl) chooses its cells on placement
# estimates, which came within about 30 ps of the extracted layout, and the
# ECO then routes every net again. On the layout of run apb-response-arc the
# response register's branch of w_apb_pready came out about 0.09 ns later
# than the owner flag's branch, one sg13g2_buf_1 too many, and the timing
# model missed the layout's earliest launch by up to 36.4 ps. Here every net
# carries the extraction of the ECO's result, and a delay cell comes out
# where that narrows the spread between the latest and the earliest launch
# of either edge at the slow corner, without derates, as the model is
# written. A cell's share is its own delay from input to output on the
# extracted layout; taking it out moves the launches of the registers whose
# earliest path passes it by as much. Nothing is added here.
#
# The nets that change are returned, for the reroute.

source flow/vma/launch_paths.tcl

# The delay cells of the pass on the fanin of a port
proc trim_pads {port} {
  set pads {}
  foreach cell [get_fanin -to [get_ports $port] -flat -only_cells] {
    if {[string match launch_pad* [get_full_name $cell]]} {
      lappend pads [get_full_name $cell]
    }
  }
  return $pads
}

# A delay cell's input-to-output delay for each output edge of the port, read
# on the earliest register path through it (the cells and the OR gate are
# positive unate, so the port's edge is the cell's edge)
proc trim_delay {pad port edge} {
  set path [lindex [find_timing_paths -through [get_pins $pad/A] -${edge}_to [get_ports $port] \
                      -path_delay min -corner slow] 0]
  if {$path eq ""} {
    utl::error FLW 82 "no path through $pad/A to $port"
  }
  set at_a ""
  set at_x ""
  foreach point [get_property $path points] {
    set name [get_full_name [get_property $point pin]]
    if {$name eq "$pad/A"} {
      set at_a [get_property $point arrival]
    } elseif {$name eq "$pad/X"} {
      set at_x [get_property $point arrival]
    }
  }
  if {$at_a eq "" || $at_x eq ""} {
    utl::error FLW 83 "the path through $pad to $port has no arrival at its pins"
  }
  return [expr {$at_x - $at_a}]
}

# The launches with the given delay taken off the registers whose earliest
# path passes the cell
proc trim_shift {launches registers through delays} {
  foreach edge {rise fall} {
    foreach register $through {
      lassign [dict get $launches $register $edge] min max
      dict set launches $register $edge [list [expr {$min - [dict get $delays $edge]}] \
                                              [expr {$max - [dict get $delays $edge]}]]
    }
  }
  return $launches
}

# The wider spread of the two edges: latest launch of any register less the
# earliest launch of any
proc trim_spread {launches registers} {
  set worst 0.0
  foreach edge {rise fall} {
    set latest   ""
    set earliest ""
    foreach register $registers {
      lassign [dict get $launches $register $edge] min max
      if {$latest eq "" || $max > $latest} {
        set latest $max
      }
      if {$earliest eq "" || $min < $earliest} {
        set earliest $min
      }
    }
    set worst [expr {max($worst, $latest - $earliest)}]
  }
  return $worst
}

proc trim_launch_pads {} {
  unset_timing_derate
  set changed {}
  foreach port {w_apb_pready w_apb_pslverr} {
    set registers [pad_registers $port]
    set launches  [pad_launches $port $registers]
    set before    [trim_spread $launches $registers]
    set current   $before
    set removed   0
    while 1 {
      set best ""
      foreach pad [trim_pads $port] {
        set through {}
        foreach register $registers {
          if {[llength [find_timing_paths -from [get_pins $register/Q] -through [get_pins $pad/A] \
                          -to [get_ports $port] -path_delay min -corner slow]] > 0} {
            lappend through $register
          }
        }
        set delays [dict create rise [trim_delay $pad $port rise] fall [trim_delay $pad $port fall]]
        set shifted [trim_shift $launches $registers $through $delays]
        set trial  [trim_spread $shifted $registers]
        puts [format "launch trim %-14s %-16s (%s) %.3f / %.3f ns: spread %.3f -> %.3f ns without it" \
          $port $pad [get_property [get_cells $pad] ref_name] [dict get $delays rise] [dict get $delays fall] \
          $current $trial]
        if {$trial < $current - 0.005 && ($best eq "" || $trial < [lindex $best 1])} {
          set best [list $pad $trial $shifted]
        }
      }
      if {$best eq ""} {
        break
      }
      lassign $best pad trial shifted
      set load       [get_pins -of_objects [get_nets -of_objects [get_pins $pad/X]] -filter "direction == input"]
      set branch_net [get_full_name [get_nets -of_objects [get_pins $pad/A]]]
      if {[llength $load] != 1} {
        utl::error FLW 84 "$pad drives [llength $load] pins, not one"
      }
      lappend changed [sta::sta_to_db_net [get_nets $branch_net]]
      pad_remove [get_cells $pad] $load $branch_net
      incr removed
      # The changed net now carries a placement estimate, so the launches
      # follow from the extracted figures less the cell's delay.
      set launches $shifted
      set current  $trial
    }
    puts [format "launch trim %-14s spread %.3f -> %.3f ns expected (slow, both edges), %d cells out" \
      $port $before $current $removed]
  }
  read_constraints
  return $changed
}
