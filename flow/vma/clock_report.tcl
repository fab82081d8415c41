# -----------------------------------------------------------------------------
# clock_report.tcl : clock insertion and skew from sink arrivals
# -----------------------------------------------------------------------------

# Insertion is the latest rising arrival at a sink, from the clock port. Skew
# is the spread of those arrivals over every sink of the clock: flop clock
# pins and SRAM clock pins, not the clock gates. Each line holds one corner,
# so the session loads one corner for exact figures.
proc clock_tree_figures {clock} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    lappend arrivals [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
  }
  set arrivals [lsort -real -index 0 $arrivals]
  set sum 0.0
  foreach entry $arrivals {
    set sum [expr {$sum + [lindex $entry 0]}]
  }
  set first [lindex $arrivals 0]
  set last  [lindex $arrivals end]
  return [list [llength $arrivals] [lindex $first 0] [expr {$sum / [llength $arrivals]}] [lindex $last 0] \
    [expr {[lindex $last 0] - [lindex $first 0]}] [lindex $first 1] [lindex $last 1]]
}

# Worst slew, rising or falling, over the pins of a clock's tree: the port's
# loads and every pin on the nets of its buffers and clock gates
proc clock_tree_slew {clock} {
  set block [ord::get_db_block]
  set worst 0.0
  set worst_pin ""
  set nets [list [[$block findBTerm $clock] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      foreach edge {rise fall} {
        set slew [get_property $pin slew_max_$edge]
        if {$slew > $worst} {
          set worst     $slew
          set worst_pin [get_full_name $pin]
        }
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
        set output [[$inst findITerm X] getNet]
      } elseif {[string match sg13g2_*lgcp_* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set output [[$inst findITerm GCLK] getNet]
      } else {
        continue
      }
      if {$output ne "NULL"} {
        lappend nets $output
      }
    }
  }
  return [list $worst $worst_pin]
}

proc report_clock_trees {corner file} {
  set lines {}
  foreach clock {core_clk apb_pclk} {
    lassign [clock_tree_figures $clock] sinks earliest mean latest skew early_pin late_pin
    lassign [clock_tree_slew $clock] slew slew_pin
    lappend lines [format "%-8s %-5s sinks %5d  earliest %6.3f  mean %6.3f  insertion %6.3f  skew %6.3f ns" \
      $clock $corner $sinks $earliest $mean $latest $skew]
    lappend lines [format "         earliest %s" $early_pin]
    lappend lines [format "         latest   %s" $late_pin]
    lappend lines [format "         slew     %.3f ns at %s" $slew $slew_pin]
  }
  set handle [open $file w]
  puts $handle [join $lines "\n"]
  close $handle
  puts [join $lines "\n"]
}

# Buffers of a clock's tree, each with the part it belongs to: free-running
# between the clock port and the first clock gate, or gated
proc clock_buffers {clock} {
  set block   [ord::get_db_block]
  set buffers {}
  set nets    [list [list [[$block findBTerm $clock] getNet] free]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets entry]
    lassign $entry net part
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master]} {
        lappend buffers [list $inst $part]
        set output [list [[$inst findITerm X] getNet] $part]
      } elseif {[string match sg13g2_*lgcp_* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set output [list [[$inst findITerm GCLK] getNet] gated]
      } else {
        continue
      }
      if {[lindex $output 0] ne "NULL"} {
        lappend nets $output
      }
    }
  }
  return $buffers
}

proc clock_buffer_mix {clock} {
  set counts [dict create]
  foreach entry [clock_buffers $clock] {
    lassign $entry inst part
    dict incr counts "$part [[$inst getMaster] getName]"
  }
  return $counts
}

proc report_clock_buffers {file} {
  set lines [list [format "%-8s %-6s %-16s %6s" clock part cell count]]
  foreach clock {core_clk apb_pclk} {
    set counts [clock_buffer_mix $clock]
    foreach part {free gated} {
      set total 0
      foreach key [lsort [dict keys $counts "$part *"]] {
        lappend lines [format "%-8s %-6s %-16s %6d" $clock $part [lindex $key 1] [dict get $counts $key]]
        incr total [dict get $counts $key]
      }
      lappend lines [format "%-8s %-6s %-16s %6d" $clock $part total $total]
    }
  }
  set handle [open $file w]
  puts $handle [join $lines "\n"]
  close $handle
  puts [join $lines "\n"]
}

# Free-running part of a clock's tree: buffers, the clock gates whose latches
# it clocks, and the capacitance that it switches (port net included)
proc clock_free_load {clock} {
  set block [ord::get_db_block]
  set nets  [list [[$block findBTerm $clock] getNet]]
  set count 0
  foreach entry [clock_buffers $clock] {
    lassign $entry inst part
    if {$part eq "free"} {
      incr count
      if {[set output [[$inst findITerm X] getNet]] ne "NULL"} {
        lappend nets $output
      }
    }
  }
  set latches 0
  set load    0.0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [string match sg13g2_*lgcp_* [[[$iterm getInst] getMaster] getName]]} {
        incr latches
      }
    }
    utl::redirectStringBegin
    report_net -digits 4 [$net getName]
    set report [utl::redirectStringEnd]
    if {![regexp {Total capacitance: (?:\S+-)?(\S+)} $report -> capacitance]} {
      utl::error FLW 55 "no capacitance in the report of clock net [$net getName]"
    }
    set load [expr {$load + $capacitance}]
  }
  return [list $count $latches $load]
}
