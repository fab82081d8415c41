# -----------------------------------------------------------------------------
# check_gated_flops.tcl : share of flops clocked through a clock gate
# -----------------------------------------------------------------------------

source scripts/check_common.tcl

set limit 90.0

# =============================================================================
# Netlist
# =============================================================================

# CHECK_NETLIST names a Verilog netlist. Otherwise the final netlist is read,
# or else the latest database.
read_libraries {typ}
if {[info exists ::env(CHECK_NETLIST)]} {
  set source $::env(CHECK_NETLIST)
} elseif {[file exists $build_dir/6_final.v]} {
  set source $build_dir/6_final.v
} else {
  set source [latest_database gated_flops_pct {6_final 5_4_route 5_3_grt 5_2_cts 5_place 2_floorplan}]
}
require_file gated_flops_pct $source
if {[file extension $source] eq ".odb"} {
  read_db $source
} else {
  read_verilog $source
  link_design vma
}
puts "netlist $source"

# =============================================================================
# Clock source of each flop
# =============================================================================

# The clock pin is traced back through buffers and inverters, which is all a
# clock tree adds. A clock gate ends the trace as gated, a port or any other
# cell as ungated.
proc is_clock_gate {cell} {
  return [string match sg13g2_*lgcp_* [get_property $cell ref_name]]
}

proc clock_source {pin} {
  global source_of
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return open
  }
  set key [get_full_name $net]
  if {[info exists source_of($key)]} {
    return $source_of($key)
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {$driver eq ""} {
    set found port
  } else {
    set cell     [get_cells -of_objects [lindex $driver 0]]
    set lib_cell [get_lib_cells -of_objects $cell]
    if {[is_clock_gate $cell]} {
      set found gate
    } elseif {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
      set found [clock_source [get_pins -of_objects $cell -filter "direction==input"]]
    } else {
      set found "cell [get_property $cell ref_name]"
    }
  }
  set source_of($key) $found
  return $found
}

# Spare flops count with the rest and are listed apart. Each must sit behind
# a gate, since a free-running spare costs idle power.
set flops   0
set gated   0
set sources {}
set spares  {}
foreach cell [all_registers -edge_triggered -cells] {
  if {[get_property $cell ref_name] eq $sram_name || [is_clock_gate $cell]} {
    continue
  }
  incr flops
  set found [clock_source [get_pins -of_objects $cell -filter "is_clock==1"]]
  dict incr sources $found
  if {$found eq "gate"} {
    incr gated
  }
  if {[string match spare_* [get_full_name $cell]]} {
    dict incr spares $found
  }
}

if {$flops == 0} {
  check_abort gated_flops_pct "no flop in $source"
}
dict for {found count} $sources {
  puts [format "%6d flops clocked from %s" $count $found]
}
dict for {found count} $spares {
  puts [format "%6d spare flops clocked from %s" $count $found]
}
set percent [expr {100.0 * $gated / $flops}]
set spare_free [expr {[tcl::mathop::+ 0 {*}[dict values $spares]] - ([dict exists $spares gate] ? [dict get $spares gate] : 0)}]
check_line gated_flops_pct [format %.1f $percent] $limit \
  [expr {$percent >= $limit && $spare_free == 0 ? "PASS" : "FAIL"}]
check_exit
