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
      if {$domain eq "apb"} {
        set group($name) apb
      } elseif {$tree_group eq "trunk"} {
        set group($name) gate
      } else {
        set group($name) gate_gated
      }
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

proc unit_of {name} {
  return [lindex [split $name .] 0]
}

# Branch of a load of the free-running tree: the unit of a register-group
# gate or branch gate, or "ungated" for a register clocked from the trunk
proc branch_of {name} {
  global group
  if {[info exists group($name)] && $group($name) eq "ungated"} {
    return ungated
  }
  return [unit_of $name]
}

# Kind of a trunk cell, from the stage that put it in
proc trunk_kind {name} {
  foreach {pattern kind} {
    clock_balance_* "clock balance" clkbuf_ungated_* "ungated-register delay" delaybuf_* "tree delay"
    clkload* "dummy load" clock_repeater_* repeater
  } {
    if {[string match $pattern $name]} {
      return $kind
    }
  }
  return tree
}

# Spare cells form a group of their own, whatever clocks them.
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set values [sta::instance_power $cell $scene]
  if {[info exists group($name)] && $group($name) eq "macro"} {
    continue
  }
  set key other
  if {[string match spare_* $name]} {
    set key spare
  } elseif {[info exists group($name)]} {
    set key $group($name)
  }
  if {[string match gated:* $key]} {
    set key [expr {[gate_open [string range $key 6 end]] ? "gated_open" : "gated_closed"}]
  }
  if {$key eq "gate"} {
    add "latch:[unit_of $name]" $values
  } elseif {$key eq "ungated"} {
    add "ungated:[unit_of $name]" $values
  }
  add $key $values
  add total $values
}

set rows {
  trunk        "free-running core_clk tree, port to first gate or register"
  gate         "clock-gate latches on free-running nets"
  gate_gated   "clock-gate latches behind another gate"
  gated_open   "gated registers and subtrees, gate open"
  gated_closed "gated registers and subtrees, gate closed"
  ungated      "ungated core_clk registers"
  apb          "apb_pclk tree, gates and registers"
  spare        "spare cells"
  other        "everything else"
}

proc micro {key part} {
  global sum
  return [expr {[info exists sum($key,$part)] ? 1e6 * $sum($key,$part) : 0.0}]
}

puts ""
puts [format "%-60s %10s %7s" "Group (dynamic power)" "uW" "share"]
set total [expr {$sum(total,dynamic) + $sum(total,leakage)}]
foreach {key label} $rows {
  puts [format "%-60s %10.2f %6.1f%%" $label [micro $key dynamic] [expr {1e-4 * [micro $key dynamic] / $total}]]
}
puts [format "%-60s %10.2f %6.1f%%" "leakage of every standard cell" [micro total leakage] [expr {1e-4 * [micro total leakage] / $total}]]
puts [format "%-60s %10.2f" "total" [expr {1e6 * $total}]]
puts "RESULT [format %.9f $total]"

# =============================================================================
# Cell counts
# =============================================================================

foreach {key label} $rows {
  set count($key) 0
}
foreach name [array names group] {
  set key $group($name)
  if {[string match spare_* $name]} {
    set key spare
  } elseif {[string match gated:* $key]} {
    set key [expr {[gate_open [string range $key 6 end]] ? "gated_open" : "gated_closed"}]
  }
  if {[info exists count($key)]} {
    incr count($key)
  }
}
puts ""
foreach key {trunk gate gate_gated gated_open gated_closed ungated apb spare} {
  puts [format "cells in %-14s %6d" $key $count($key)]
}

# =============================================================================
# Gate latches and ungated registers by unit
# =============================================================================

puts ""
puts [format "%-16s %18s %10s %18s %10s" "Unit" "free-net latches" "uW" "ungated registers" "uW"]
set units {}
foreach name [array names group] {
  if {$group($name) in {gate ungated}} {
    lappend units [unit_of $name]
  }
}
foreach unit [lsort -unique $units] {
  set latches 0
  set registers 0
  foreach name [array names group] {
    if {[unit_of $name] ne $unit} {
      continue
    }
    incr latches   [expr {$group($name) eq "gate"}]
    incr registers [expr {$group($name) eq "ungated"}]
  }
  puts [format "%-16s %18d %10.2f %18d %10.2f" $unit $latches [micro latch:$unit dynamic] $registers [micro ungated:$unit dynamic]]
}

# =============================================================================
# Gates open in the window
# =============================================================================

set gates [lsort [lmap name [array names group] {expr {$group($name) in {gate gate_gated} ? $name : [continue]}}]]
puts ""
puts "Clock gates open in the window (share of core_clk edges), [llength $gates] gates:"
foreach gate $gates {
  set share [expr {[density $gate/GCLK] / $clock_density}]
  if {$share > 0.0} {
    puts [format "  %-50s %6.3f" $gate $share]
  }
}

# =============================================================================
# Trunk by branch and by kind
# =============================================================================

# The branches below a trunk cell: the units of the gates it reaches, and
# "ungated" for registers that it clocks directly
proc branches_below {cell} {
  global group
  set branches {}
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
      lappend branches {*}[branches_below $load]
    } else {
      lappend branches [branch_of $name]
    }
  }
  return [lsort -unique $branches]
}

set by_branch [dict create]
set by_kind   [dict create]
set by_set    [dict create]
foreach name [array names group] {
  set cell [get_cells $name]
  if {$group($name) ne "trunk" || [string match sg13g2_antenna* [get_property $cell ref_name]]} {
    continue
  }
  set branches [branches_below $cell]
  set key [expr {[llength $branches] == 0 ? "(no load)" : [llength $branches] == 1 ? [lindex $branches 0] : "shared"}]
  lassign [sta::instance_power $cell $scene] internal switching
  set power [expr {$internal + $switching}]
  foreach {table entry} [list by_branch $key by_kind [trunk_kind $name] by_set [join $branches +]] {
    set figures {0 0.0}
    if {[dict exists [set $table] $entry]} {
      set figures [dict get [set $table] $entry]
    }
    dict set $table $entry [list [expr {[lindex $figures 0] + 1}] [expr {[lindex $figures 1] + $power}]]
  }
}

foreach {table title} {
  by_branch "Trunk by branch (one branch below, or shared by several):"
  by_kind   "Trunk by the kind of cell:"
  by_set    "Trunk by the set of branches below each cell:"
} {
  puts ""
  puts $title
  foreach entry [lsort [dict keys [set $table]]] {
    lassign [dict get [set $table] $entry] cells power
    puts [format "  %-70s %4d cells %10.2f uW" $entry $cells [expr {1e6 * $power}]]
  }
}
exit 0
