# -----------------------------------------------------------------------------
# eco.tcl : timing and load repair on the routed database
# -----------------------------------------------------------------------------

# Both misses of the routed macro showed only on extracted parasitics: the
# bridge's read path (u_bridge.reg_addr to u_bridge.apb_rdata) at -0.505 ns,
# after -0.011 ns at global route, and 312.7 fF on one SRAM read register
# output against 300 fF (run final-pass). They are repaired here.

source flow/vma/common.tcl

set ::clock_tree_built 1
load_stage 5_4_route

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set report_dir $build_dir/reports
file mkdir $report_dir

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set route_args [list \
  -output_drc           $report_dir/5_5_eco_drc.rpt \
  -drc_report_iter_step 10 \
  -verbose              1]

# =============================================================================
# Helpers
# =============================================================================

# Extraction runs on a copy of the database in a session of its own, since it
# rewrites the wires. The slow corner reads the maximum RC, the fast corner
# the nominal one.
proc extract_routed {tag} {
  global build_dir
  set copy $build_dir/5_5_eco_extract.odb
  write_db $copy
  exec env VMA_EXTRACT_DB=$copy \
    VMA_EXTRACT_SPEF=$build_dir/5_5_eco_${tag}_max.spef \
    VMA_EXTRACT_SPEF_NOMINAL=$build_dir/5_5_eco_${tag}_nom.spef \
    openroad -exit -no_init -threads 1 -log $build_dir/5_5_eco_extract_$tag.log flow/vma/extract.tcl
  file delete $copy
  read_spef -corner slow $build_dir/5_5_eco_${tag}_max.spef
  read_spef -corner fast $build_dir/5_5_eco_${tag}_nom.spef
  # Nets that the repair changes are estimated from placement. Estimates
  # from the routed database's guides fail (RSZ-0074: a guide reaches fewer
  # pins than its net has).
  est::set_parasitics_src placement
}

# Place and cell of every instance, so that new, moved and resized ones are
# found
proc snapshot {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $state
}

proc changed_instances {before} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now  [list [$inst getLocation] [[$inst getMaster] getName]]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
      lappend changed $inst
    }
  }
  return $changed
}

# Extracted timing, the worst setup paths and the pins over a Liberty slew or
# capacitance limit at any loaded corner
proc report_extracted {tag label} {
  global report_dir
  extract_routed $tag
  puts [format "%s: setup WNS %.3f ns TNS %.3f ns (slow), hold WNS %.3f ns (fast) %.3f ns (slow)" \
    $label [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
    [sta::worst_slack -min -corner fast] [sta::worst_slack -min -corner slow]]

  utl::redirectFileBegin $report_dir/5_5_eco_setup_$tag.rpt
  report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3
  utl::redirectFileEnd

  utl::redirectStringBegin
  report_check_types -max_slew -max_capacitance -violators
  set limits [utl::redirectStringEnd]
  utl::redirectFileBegin $report_dir/5_5_eco_electrical_$tag.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  utl::redirectFileEnd
  puts "$label: [regexp -all {\(VIOLATED\)} $limits] electrical violations"
}

# Signal nets with two or more pins and no wire
proc unrouted_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      lappend names [$net getName]
    }
  }
  return $names
}

# =============================================================================
# Extracted timing before the repair
# =============================================================================

report_extracted before "before the repair"

# =============================================================================
# Repair
# =============================================================================

# The snapshot has a name of its own, since clock_power.tcl, which is sourced
# here, sets a variable named before.
set routed_cells [snapshot]
global_route -start_incremental

# Free-running clock tree sized for idle power
source flow/vma/clock_power.tcl

# -----------------------------------------------------------------------------
# Clock balance
# -----------------------------------------------------------------------------

# The tree was balanced on placement estimates. On the extracted layout the
# register file's byte gates arrive last and the accumulator and readout
# leaves up to 0.9 ns earlier at the slow corner. Each gated subtree that is
# early gets delay cells right behind its clock gate, where they stop with
# the gate in idle, until its earliest sink is within the goal of the
# latest sink of the tree, and never beyond it. Ungated registers get them
# ahead of their leaf buffer.
set balance_goal  0.45
set balance_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}

# Clock gate behind a sink, found through the buffers of the tree. A sink
# without a gate reaches the clock port, and its group is then the leaf
# buffer that drives it.
proc sink_group {pin} {
  set leaf ""
  while {1} {
    set net    [get_nets -of_objects $pin]
    set driver [get_pins -of_objects $net -filter "direction==output"]
    if {[llength $driver] == 0} {
      return [list leaf $leaf]
    }
    if {[llength $driver] != 1} {
      return {}
    }
    set cell   [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {$master eq "sg13g2_slgcp_1"} {
      return [list gate $cell]
    }
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
      return {}
    }
    if {$leaf eq ""} {
      set leaf $cell
    }
    set pin [get_pins -of_objects $cell -filter "direction==input"]
  }
}

proc sink_arrivals {pins} {
  set arrivals {}
  foreach pin $pins {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  return [lsort -real $arrivals]
}

set sinks [all_registers -clock core_clk -clock_pins -edge_triggered]
set latest [lindex [sink_arrivals $sinks] end]
set subtrees [dict create]
foreach pin $sinks {
  set group [sink_group $pin]
  if {[llength $group] == 2 && [lindex $group 1] ne ""} {
    dict lappend subtrees $group $pin
  }
}
puts [format "clock balance: %d sinks, latest %.3f ns, %d gated subtrees and ungated leaves" \
  [llength $sinks] $latest [dict size $subtrees]]

# A cell that would push the subtree past the latest sink is swapped for the
# next smaller one. No cell goes in where less than 0.15 ns is left, about
# the smallest one's delay.
set balance_count 0
dict for {group pins} $subtrees {
  lassign $group kind anchor
  set arrivals [sink_arrivals $pins]
  set early [lindex $arrivals 0]
  set added 0.0
  while {$early < $latest - $balance_goal && [lindex $arrivals end] < $latest - 0.15} {
    if {$kind eq "gate"} {
      set gclk [get_nets -of_objects [get_pins -of_objects $anchor -filter "direction==output"]]
      set inst [insert_buffer -buffer_cell [lindex $balance_cells 0] -net $gclk \
        -buffer_name clock_balance_$balance_count -net_name clock_balance_net_$balance_count]
    } else {
      set input [get_pins -of_objects $anchor -filter "direction==input"]
      set inst [insert_buffer -buffer_cell [lindex $balance_cells 0] -net [get_nets -of_objects $input] \
        -load_pins $input -buffer_name clock_balance_$balance_count -net_name clock_balance_net_$balance_count]
    }
    foreach cell $balance_cells {
      if {$cell ne [lindex $balance_cells 0]} {
        replace_cell $inst $cell
      }
      set arrivals [sink_arrivals $pins]
      if {[lindex $arrivals end] <= $latest} {
        break
      }
    }
    set added [expr {$added + [lindex $arrivals 0] - $early}]
    set early [lindex $arrivals 0]
    incr balance_count
  }
  if {$added > 0} {
    puts [format "clock balance: %-48s %4d sinks, earliest %.3f ns, latest %.3f ns, %.3f ns added" \
      [get_full_name $anchor] [llength $pins] $early [lindex $arrivals end] $added]
  }
}
set arrivals [sink_arrivals $sinks]
puts [format "clock balance: %d cells, sinks from %.3f to %.3f ns at the slow corner" \
  $balance_count [lindex $arrivals 0] [lindex $arrivals end]]

# -----------------------------------------------------------------------------
# SRAM inputs
# -----------------------------------------------------------------------------

# A net that reaches two or more SRAMs of a stack runs along the stack, and
# placement estimates read it well below the routed slew (0.71 ns at the far
# B_DIN pins against the 0.595 ns limit). Each such net, and each SRAM input
# net whose extracted slew exceeds 0.45 ns, therefore gets a buffer at every
# SRAM's pins. The smallest buffer whose Liberty maximum capacitance is
# twenty times the load is used, the load being the SRAM pins and about
# 20 um of wire.
set sram_slew_limit 0.45
set sram_wire_load  0.004
set sram_buffers    {sg13g2_buf_1 0.3 sg13g2_buf_2 0.6 sg13g2_buf_4 1.2}

set sram_loads [dict create]
set sram_nets  [dict create]
foreach sram [get_cells -filter "ref_name == $sram_name"] {
  foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [string match *CLK [get_property $pin lib_pin_name]]} {
      continue
    }
    dict lappend sram_loads [get_full_name $net] [list $sram $pin]
    dict set sram_nets [get_full_name $net] $net
  }
}

set pin_capacitance [dict create]
proc sram_pin_capacitance {pin} {
  global pin_capacitance sram_name
  set name [get_property $pin lib_pin_name]
  if {![dict exists $pin_capacitance $name]} {
    set largest 0.0
    foreach lib_pin [get_lib_pins */$sram_name/$name] {
      set largest [expr {max($largest, [get_property $lib_pin capacitance])}]
    }
    dict set pin_capacitance $name $largest
  }
  return [dict get $pin_capacitance $name]
}

# A point about 3 um outside the SRAM edge nearest to the pins, in um
proc sram_pin_site {sram pins} {
  set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
  set inst [sta::sta_to_db_inst $sram]
  set box  [$inst getBBox]
  set x 0.0
  set y 0.0
  foreach pin $pins {
    set pin_box [[$inst findITerm [get_property $pin lib_pin_name]] getBBox]
    set x [expr {$x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0 / [llength $pins]}]
    set y [expr {$y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0 / [llength $pins]}]
  }
  set outside [expr {3.0 * $dbu}]
  set edges [list \
    [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - $outside}]] \
    [expr {[$box yMax] - $y}] [list $x [expr {[$box yMax] + $outside}]] \
    [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $outside}] $y] \
    [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + $outside}] $y]]
  set nearest ""
  foreach {distance point} $edges {
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set site $point
    }
  }
  lassign $site x y
  return [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
}

set sram_buffer_count 0
set sram_buffer_nets  0
dict for {net_name loads} $sram_loads {
  set net    [dict get $sram_nets $net_name]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1 || [string match sg13g2_tie* [get_property [get_cells -of_objects $driver] ref_name]]} {
    continue
  }
  set by_sram [dict create]
  set slew 0.0
  foreach load $loads {
    lassign $load sram pin
    dict lappend by_sram $sram $pin
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  if {[dict size $by_sram] < 2 && $slew <= $sram_slew_limit} {
    continue
  }

  dict for {sram pins} $by_sram {
    set load $sram_wire_load
    foreach pin $pins {
      set load [expr {$load + [sram_pin_capacitance $pin]}]
    }
    foreach {cell limit} $sram_buffers {
      if {20 * $load <= $limit} {
        break
      }
    }
    set site [sram_pin_site $sram $pins]
    set net_argument [expr {[llength $pins] > 1 ? [list -net $net] : {}}]
    insert_buffer -buffer_cell $cell {*}$net_argument -load_pins $pins -location $site \
      -buffer_name sram_input -net_name sram_input_net
    incr sram_buffer_count
  }
  incr sram_buffer_nets
  puts [format "SRAM inputs: %-40s %d SRAMs, %.3f ns extracted slew" $net_name [dict size $by_sram] $slew]
}
puts "SRAM inputs: $sram_buffer_count buffers on $sram_buffer_nets nets"

# -----------------------------------------------------------------------------
# Long extracted nets
# -----------------------------------------------------------------------------

# Each net above 80% of its driver's capacitance limit on the extracted
# layout, as sign-off scales it at the slow corner, gets a buffer beside its
# driver for its far loads: the load repair below sees placement estimates
# only, and every net is routed again afterwards.
source flow/vma/extracted_loads.tcl
buffer_extracted_loads 0.80 eco

# -----------------------------------------------------------------------------
# DAC output delay cells
# -----------------------------------------------------------------------------

# The clock-tree stage repairs hold on placement estimates and put a delay
# cell of about 0.69 ns at slow on 48 DAC bits, which the extracted layout does
# not need: without them fast hold stays above 0.15 ns, and the row's DAC setup
# gains 0.6 ns (run row-dac-margin). Each such cell between a DAC register and
# its port becomes an sg13g2_buf_1 here, and the hold repair below adds what
# the extracted timing still asks for. The cells are resized, not removed,
# because removing a buffer inside the incremental global route left the
# merged net without a route to its new pin (GRT-0703, run release-1.2).
proc dac_delay_cells {} {
  set cells {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match dac_* [$bterm getName]]} {
      continue
    }
    set net [$bterm getNet]
    while {$net ne "NULL"} {
      set drivers {}
      set loads   [llength [$net getBTerms]]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend drivers $iterm
        } elseif {![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
          incr loads
        }
      }
      if {[llength $drivers] != 1 || $loads != 1} {
        break
      }
      set inst   [[lindex $drivers 0] getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_dlygate* $master]} {
        lappend cells [$inst getName]
      } elseif {![string match sg13g2_buf_* $master]} {
        break
      }
      set net [[$inst findITerm A] getNet]
    }
  }
  return [lsort -unique $cells]
}

proc dac_hold_slack {corner} {
  set paths [find_timing_paths -to [get_ports {dac_data[*] dac_update}] -path_delay min -corner $corner]
  return [get_property [lindex $paths 0] slack]
}

set dac_cells [dac_delay_cells]
puts [format "DAC outputs: %d delay cells, hold %.3f ns (fast) %.3f ns (slow)" \
  [llength $dac_cells] [dac_hold_slack fast] [dac_hold_slack slow]]
set dac_buffer [[ord::get_db] findMaster sg13g2_buf_1]
foreach name $dac_cells {
  [[ord::get_db_block] findInst $name] swapMaster $dac_buffer
}
puts [format "DAC outputs: delay cells resized, hold %.3f ns (fast) %.3f ns (slow)" \
  [dac_hold_slack fast] [dac_hold_slack slow]]

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

apb_targets set
# Every net is routed again below, which moved extracted SRAM input slews by
# up to 17% and setup by up to 0.15 ns in the closure rebuild, so the repair
# keeps margins above that. A second load repair catches nets that the hold
# buffers changed.
repair_design -slew_margin 25 -cap_margin 25
repair_timing -setup -setup_margin 0.2 -skip_gate_cloning -skip_buffer_removal
repair_timing -hold  -hold_margin  0.03 -max_buffer_percent 5 -skip_buffer_removal
repair_design -slew_margin 25 -cap_margin 25
apb_targets reset

# Response branches matched to the owner flag's branch for the timing model
source flow/vma/pad_launch.tcl

# Only the new and resized cells move.
set changed [changed_instances $routed_cells]
set locked  [legalize_only $changed]
puts "ECO: [llength $changed] new or resized cells legalized, $locked locked"
hold_port_buffers
check_placement -verbose

# Every signal net loses its detailed wires and keeps its global route. An
# incremental detailed route on the routed database stopped on pins of
# untouched nets that found no access point beside the old wires (DRT-1231),
# and each retry left more violations.
set signal_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    lappend signal_nets $net
  }
}
set cleared [clear_wires $signal_nets]
puts "ECO: [llength [changed_instances $routed_cells]] cells changed, wires of $cleared nets cleared"
global_route -end_incremental -congestion_report_file $report_dir/5_5_eco_congestion.rpt

# Diodes go in on the global routes, before the detailed router's pass.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose

route_with_antennas $route_args $report_dir/5_5_eco_antennas.rpt

set open [unrouted_nets]
if {[llength $open] > 0} {
  puts "unrouted nets: [lrange $open 0 49]"
  utl::error FLW 42 "the ECO left [llength $open] nets unrouted"
}

# =============================================================================
# Extracted timing after the repair
# =============================================================================

report_extracted after "after the repair"

global_connect
save_stage 5_5_eco
