# -----------------------------------------------------------------------------
# power_breakdown.tcl : standard-cell power of one window by clock group
# -----------------------------------------------------------------------------

# CHECK_DB names the database and CHECK_ACTIVITY the window's SAIF file, as
# check-power-idle writes it (build/checks/power/idle.saif).
source scripts/check_common.tcl

proc breakdown_abort {message} {
  puts "power_breakdown: $message"
  exit 1
}

foreach name {CHECK_DB CHECK_ACTIVITY} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    breakdown_abort "$name does not name a readable file"
  }
}

load_database $::env(CHECK_DB) {typ}
read_saif -scope dut $::env(CHECK_ACTIVITY)

utl::redirectStringBegin
report_activity_annotation
set annotation [utl::redirectStringEnd]
if {![regexp -line {^unannotated\s+(\d+)} $annotation -> unannotated] || $unannotated > 0} {
  breakdown_abort "pins without activity from $::env(CHECK_ACTIVITY)"
}

set scene [sta::parse_scene keys]

# =============================================================================
# Clock tree walk
# =============================================================================

# Every load of a clock net is a buffer or inverter of the tree, a clock gate,
# a register, an SRAM or an antenna diode. Anything else stops the script, so
# that no cell is filed under the wrong group.
# A tree buffer left without loads has no output net, which STA returns as
# the string NULL.
proc output_net {cell} {
  set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
  return [expr {$net eq "NULL" ? "" : $net}]
}

proc walk {net tree_group register_group domain} {
  global group
  if {$net eq ""} {
    return
  }
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
    set cell     [get_cells -of_objects $pin]
    set name     [get_full_name $cell]
    set lib_cell [get_lib_cells -of_objects $cell]
    set ref      [get_property $cell ref_name]
    if {[string match sg13g2_*lgcp_* $ref]} {
      set group($name) gate
      set below [expr {$domain eq "apb" ? "apb" : "gated:$name"}]
      walk [output_net $cell] $below $below $domain
    } elseif {[string match RM_IHPSG13_* $ref]} {
      set group($name) macro
    } elseif {[string match sg13g2_antenna* $ref]} {
      set group($name) $tree_group
    } elseif {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
      set group($name) $tree_group
      walk [output_net $cell] $tree_group $register_group $domain
    } elseif {[get_property $pin is_register_clock]} {
      set group($name) $register_group
    } else {
      breakdown_abort "clock load $name ($ref) is neither tree, gate nor register"
    }
  }
}

walk [get_nets core_clk] trunk ungated core
walk [get_nets apb_pclk] apb apb apb

# =============================================================================
# Power by group
# =============================================================================

proc add {key values} {
  global sum
  lassign $values internal switching leakage
  foreach {part value} [list dynamic [expr {$internal + $switching}] leakage $leakage] {
    if {![info exists sum($key,$part)]} {
      set sum($key,$part) 0.0
    }
    set sum($key,$part) [expr {$sum($key,$part) + $value}]
  }
}

proc density {pin_name} {
  return [lindex [get_property [get_pins $pin_name] activity] 0]
}

set clock_pin     [lindex [get_pins -of_objects [get_nets core_clk] -filter "direction==input"] 0]
set clock_density [density [get_full_name $clock_pin]]

# A gate is open in the window when its output toggles at all.
proc gate_open {name} {
  return [expr {[density $name/GCLK] > 0.0}]
}

foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set values [sta::instance_power $cell $scene]
  if {[info exists group($name)] && $group($name) eq "macro"} {
    continue
  }
  set key other
  if {[info exists group($name)]} {
    set key $group($name)
  }
  if {[string match gated:* $key]} {
    set gate [string range $key 6 end]
    set key [expr {[gate_open $gate] ? "gated_open" : "gated_closed"}]
    add "unit:[lindex [split $gate .] 0]" $values
  } elseif {$key eq "gate"} {
    add "unit:[lindex [split $name .] 0]" $values
  }
  add $key $values
  add total $values
}

set rows {
  trunk        "core_clk trunk, port to first gate or register"
  gate         "clock-gate latches"
  gated_open   "gated registers and subtrees, gate open"
  gated_closed "gated registers and subtrees, gate closed"
  ungated      "ungated core_clk registers"
  apb          "apb_pclk tree and registers"
  other        "everything else"
}

puts ""
puts [format "%-46s %10s %7s" "Group (dynamic power)" "uW" "share"]
set total [expr {$sum(total,dynamic) + $sum(total,leakage)}]
foreach {key label} $rows {
  if {![info exists sum($key,dynamic)]} {
    set sum($key,dynamic) 0.0
  }
  puts [format "%-46s %10.2f %6.1f%%" $label [expr {1e6 * $sum($key,dynamic)}] [expr {100.0 * $sum($key,dynamic) / $total}]]
}
puts [format "%-46s %10.2f %6.1f%%" "leakage of every standard cell" [expr {1e6 * $sum(total,leakage)}] [expr {100.0 * $sum(total,leakage) / $total}]]
puts [format "%-46s %10.2f" "total" [expr {1e6 * $total}]]

# =============================================================================
# Cell counts and units
# =============================================================================

foreach {key label} $rows {
  set count($key) 0
}
foreach name [array names group] {
  set key $group($name)
  if {[string match gated:* $key]} {
    set key [expr {[gate_open [string range $key 6 end]] ? "gated_open" : "gated_closed"}]
  }
  if {[info exists count($key)]} {
    incr count($key)
  }
}
puts ""
foreach key {trunk gate gated_open gated_closed ungated apb} {
  puts [format "cells in %-14s %6d" $key $count($key)]
}

puts ""
puts [format "%-16s %6s %6s %14s" "Unit" "gates" "open" "gated uW"]
set gates [lsort [lmap name [array names group] {expr {$group($name) eq "gate" ? $name : [continue]}}]]
foreach gate $gates {
  dict lappend by_unit [lindex [split $gate .] 0] $gate
}
dict for {unit members} $by_unit {
  set open [llength [lmap gate $members {expr {[gate_open $gate] ? $gate : [continue]}}]]
  puts [format "%-16s %6d %6d %14.2f" $unit [llength $members] $open [expr {1e6 * $sum(unit:$unit,dynamic)}]]
}

# =============================================================================
# Gates open in the window
# =============================================================================

puts ""
puts "Clock gates open in the window (share of core_clk edges), [llength $gates] gates:"
foreach gate $gates {
  set share [expr {[density $gate/GCLK] / $clock_density}]
  if {$share > 0.0} {
    puts [format "  %-50s %6.3f" $gate $share]
  }
}

# =============================================================================
# Trunk by the units it feeds
# =============================================================================

# A trunk buffer whose gates and registers all lie in the units behind one
# branch gate stops with that gate.
proc sinks_below {cell} {
  global group
  set units {}
  set net [output_net $cell]
  if {$net eq ""} {
    return {}
  }
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
    set load [get_cells -of_objects $pin]
    set name [get_full_name $load]
    if {[string match sg13g2_antenna* [get_property $load ref_name]]} {
      continue
    } elseif {[info exists group($name)] && $group($name) eq "trunk"} {
      lappend units {*}[sinks_below $load]
    } else {
      lappend units [lindex [split $name .] 0]
    }
  }
  return [lsort -unique $units]
}

puts ""
puts "Trunk dynamic power by the units that each buffer feeds:"
foreach name [array names group] {
  set cell [get_cells $name]
  if {$group($name) ne "trunk" || [string match sg13g2_antenna* [get_property $cell ref_name]]} {
    continue
  }
  set key [join [sinks_below $cell] +]
  if {$key eq ""} {
    set key "(no load)"
  }
  lassign [sta::instance_power $cell $scene] internal switching
  if {![info exists trunk_of($key)]} {
    set trunk_of($key) 0.0
    set trunk_cells($key) 0
  }
  set trunk_of($key) [expr {$trunk_of($key) + $internal + $switching}]
  incr trunk_cells($key)
}
foreach key [lsort [array names trunk_of]] {
  puts [format "  %-60s %4d cells %10.2f uW" $key $trunk_cells($key) [expr {1e6 * $trunk_of($key)}]]
}
exit 0
