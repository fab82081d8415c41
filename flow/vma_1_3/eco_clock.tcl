# -----------------------------------------------------------------------------
# eco_clock.tcl : frame-start clock tap and long clock nets, routed
# -----------------------------------------------------------------------------

source flow/vma/common.tcl
source flow/vma/clock_report.tcl
source flow/vma/clock_nets.tcl

set ::clock_tree_built 1
load_stage 5_5_eco

set report_dir $build_dir/reports
set dbu        [[ord::get_db_block] getDbUnitsPerMicron]
file mkdir $report_dir

# The ECO stage's last extraction is of this database.
read_spef -corner slow $build_dir/5_5_eco_after_max.spef
read_spef -corner fast $build_dir/5_5_eco_after_nom.spef
est::set_parasitics_src placement

set routed_cells [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set routed_cells [$inst getName] 1
}
set touched_nets [dict create]
global_route -start_incremental

proc centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_arrival {iterm} {
  return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

proc touch {net} {
  dict set ::touched_nets [$net getName] 1
}

# =============================================================================
# Long nets and the response branches' delay cells, on the extracted layout
# =============================================================================

# Every net carries the extraction of the ECO stage's result here. A net
# above 90% of its driver's capacitance limit, as sign-off scales it at the
# slow corner, gets a buffer beside its driver (extracted_loads.tcl), and the
# response branches' delay cells are set on the extracted launches
# (launch_trim.tcl).
source flow/vma/extracted_loads.tcl
source flow/vma/launch_trim.tcl
foreach net [buffer_extracted_loads 0.90 eco_clock] {
  touch $net
}
foreach net [trim_launch_pads] {
  touch $net
}

# =============================================================================
# Frame-start register
# =============================================================================

# The frame-start register drives e_frame_start, whose budget counts from
# the mean clock arrival. The tree left it on the register tree behind a
# seven-buffer delay chain and a far-sink repeater, 0.4 ns after the mean
# sink, and the row missed setup at its output by 0.165 ns (run
# signoff-second). The register sits at its east pin, more than 400 um from
# any free-running tree net with a spare load, so its repeater moves instead:
# to the free-running net within 500 um of the repeater whose arrival, with
# 0.05 ns for each 100 um of wire, brings the register nearest the mean sink
# arrival less 0.1 ns. The repeater takes sg13g2_buf_8 for the longer wire.
lassign [clock_tree_figures core_clk] sinks earliest mean_arrival latest
set target [expr {$mean_arrival - 0.1}]
set reach  [expr {500 * $dbu}]

set register  [sta::sta_to_db_inst [get_cells {u_frame_start.e_frame_start*}]]
set clock_pin [$register findITerm CLK]
set before    [pin_arrival $clock_pin]
set repeater  [[driver_iterm [$clock_pin getNet]] getInst]
if {![is_buffer $repeater] || [llength [load_iterms [$clock_pin getNet]]] != 1} {
  utl::error FLW 64 "[$register getName] has no repeater of its own"
}
set input   [$repeater findITerm A]
set old_net [$input getNet]
set own     [expr {$before - [pin_arrival $input]}]
lassign [centre $input] rx ry

set best ""
foreach entry [clock_buffers core_clk] {
  lassign $entry inst part
  set net [output_net $inst]
  if {$part ne "free" || $net eq "NULL" || $net eq $old_net || $inst eq $repeater
      || [llength [load_iterms $net]] >= 8} {
    continue
  }
  lassign [centre [$inst findITerm X]] x y
  set distance [expr {abs($x - $rx) + abs($y - $ry)}]
  if {$distance > $reach} {
    continue
  }
  set arrival [expr {[pin_arrival [$inst findITerm X]] + 0.05 * $distance / (100.0 * $dbu) + $own}]
  puts [format "frame start: candidate %s, %.0f um, register at about %.3f ns" \
    [$inst getName] [expr {double($distance) / $dbu}] $arrival]
  if {$best eq "" || abs($arrival - $target) < [lindex $best 0]} {
    set best [list [expr {abs($arrival - $target)}] $net $inst $distance]
  }
}
# In release 1.3 the branches leave no free-running net near the east pin,
# and the clock-tree stage has already brought the register to the mean
# arrival through its chain of delay cells, so it stays on its tap.
if {$best eq ""} {
  puts [format "frame start: no free-running net within 500 um, register stays at %.3f ns, mean sink %.3f ns" \
    $before $mean_arrival]
} else {
  lassign $best error new_net tap distance
  touch $old_net
  touch $new_net
  touch [$clock_pin getNet]
  $input disconnect
  $input connect $new_net
  $repeater swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
  dict unset routed_cells [$repeater getName]
  puts [format "frame start: repeater %s on %s (%.0f um), register arrival %.3f -> %.3f ns, mean sink %.3f ns" \
    [$repeater getName] [$tap getName] [expr {double($distance) / $dbu}] $before [pin_arrival $clock_pin] $mean_arrival]
}

# Sign-off holds every port register within 0.5 ns of the mean sink. Where
# the nearest tap clocks the register well before the target (1.26 ns
# against a mean of 2.27 ns at slow on the layout of run apb-response-arc),
# delay cells go in front of the repeater until it is within 0.25 ns. Each
# step takes the delay cell that brings the register nearest the target:
# two sg13g2_dlygate4sd3_1 overshot by 0.30 ns on the layout of run
# release-1.1, and the row's e_frame_start output then missed its budget by
# 0.27 ns in flat timing at slow.
set delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
set chain 0
while {$chain < 6 && [pin_arrival $clock_pin] < $target - 0.25} {
  set cell [insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins [get_pins [$repeater getName]/A] \
    -location [list [expr {double($rx) / $dbu}] [expr {double($ry) / $dbu}]] \
    -buffer_name frame_start_delay -net_name frame_start_delay_net]
  set best ""
  foreach master $delay_cells {
    replace_cell $cell $master
    set error [expr {abs([pin_arrival $clock_pin] - $target)}]
    puts [format "frame start: %s gives %.3f ns" $master [pin_arrival $clock_pin]]
    if {$best eq "" || $error < [lindex $best 1]} {
      set best [list $master $error]
    }
  }
  replace_cell $cell [lindex $best 0]
  incr chain
  if {[pin_arrival $clock_pin] >= $target - 0.05} {
    break
  }
}
puts [format "frame start: %d delay cells, register arrival %.3f ns, target %.3f ns" $chain [pin_arrival $clock_pin] $target]

# =============================================================================
# Long clock nets
# =============================================================================

# Sign-off holds the clock pins to 150 ps at the typical corner, and the own
# check every pin of the tree. A net read above 0.22 ns at the slow corner
# (about 140 ps at typical) gets one repeater for its loads farther than
# 200 um from the driver, halfway along the wire. insert_buffer places a
# buffer where it sees fit, whatever location it is given, so the repeater's
# place is set by hand before legalization, which must not move it more than
# 40 um.
#
# Where the straight line from the driver to those loads crosses SRAMs, the
# router goes round them: clknet_gate_3 ran 1,160 um round the east stack on
# Metal2 and Metal3 (853 ohm, 175 fF at typical), from the channel above bank
# 6 to the one below bank 5, and read 164.9 ps at typical with a repeater
# beside its driver (run closure-third). The repeater then stands at the side
# of the crossed SRAMs that lies inside the core, level with the middle of
# the line. A second repeater beside the driver made that subtree the latest
# of the tree, 0.622 ns of skew at slow (run clock-detour).
set slew_goal 0.22
set far       [expr {200 * $dbu}]
set repeaters 0
set placed_repeaters {}
foreach entry [clock_buffers core_clk] {
  set inst [lindex $entry 0]
  set net  [output_net $inst]
  if {$net eq "NULL"} {
    continue
  }
  set slew 0.0
  foreach load [load_iterms $net] {
    set pin  [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  if {$slew <= $slew_goal} {
    continue
  }
  lassign [centre [$inst findITerm X]] dx dy
  set loads {}
  set sx 0
  set sy 0
  foreach load [load_iterms $net] {
    lassign [centre $load] x y
    if {abs($x - $dx) + abs($y - $dy) > $far} {
      lappend loads [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
      incr sx $x
      incr sy $y
    }
  }
  if {[llength $loads] == 0} {
    continue
  }
  set lx [expr {double($sx) / [llength $loads]}]
  set ly [expr {double($sy) / [llength $loads]}]

  # SRAMs that the line from the driver to the loads' centre crosses
  set crossed {}
  foreach macro [macro_instances] {
    set box [$macro getBBox]
    for {set step 1} {$step < 100} {incr step} {
      set px [expr {$dx + ($lx - $dx) * $step / 100.0}]
      set py [expr {$dy + ($ly - $dy) * $step / 100.0}]
      if {$px > [$box xMin] && $px < [$box xMax] && $py > [$box yMin] && $py < [$box yMax]} {
        lappend crossed $box
        break
      }
    }
  }

  set px [expr {($dx + $lx) / 2}]
  set py [expr {($dy + $ly) / 2}]
  if {[llength $crossed] > 0} {
    set west [tcl::mathfunc::min {*}[lmap box $crossed {$box xMin}]]
    set east [tcl::mathfunc::max {*}[lmap box $crossed {$box xMax}]]
    set core [[ord::get_db_block] getCoreArea]
    set side [expr {20 * $dbu}]
    if {$east + $side < [$core xMax] - 10 * $dbu} {
      set px [expr {$east + $side}]
    } elseif {$west - $side > [$core xMin] + 10 * $dbu} {
      set px [expr {$west - $side}]
    } else {
      utl::error FLW 65 "no side of the SRAMs that [$net getName] crosses lies inside the core"
    }
  }
  set px [expr {int($px)}]
  set py [expr {int($py)}]

  set name [$net getName]
  touch $net
  set repeater [insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets $name] -load_pins $loads \
                  -buffer_name clock_repeater_eco_$repeaters -net_name clock_repeater_eco_net_$repeaters]
  incr repeaters
  set placed [sta::sta_to_db_inst $repeater]
  $placed setLocation $px $py
  $placed setPlacementStatus PLACED
  lappend placed_repeaters [list $placed $px $py]
  puts [format "long clock net %s: %.3f ns at slow, %d loads, %d SRAMs crossed, repeater %s at (%.0f, %.0f) um" \
    $name $slew [llength $loads] [llength $crossed] [get_full_name $repeater] \
    [expr {double($px) / $dbu}] [expr {double($py) / $dbu}]]
}
puts "long clock nets: $repeaters repeaters"

# =============================================================================
# Hold on the moved tap
# =============================================================================

# The ECO stage repaired hold before the tap moved. Where no free-running
# net near the target has a spare load, the tap can clock the frame-start
# register well ahead of the registers it feeds (1.1 ns before the mean sink
# on the layout of run apb-response-arc, -0.19 ns hold at e_frame_start), so
# hold is repaired again on the moved tap.
repair_timing -hold -hold_margin 0.03 -max_buffer_percent 1 -skip_buffer_removal

# One SRAM read register output came out of the ECO stage's reroute at
# 305.5 fF at the slow corner in sign-off, which scales the extracted
# capacitance by 1.12 there, against 300 fF (run apb-response-arc). Loads are
# repaired again on the extracted layout with a margin above that scale.
set before_repair [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set before_repair [$inst getName] 1
}

# A hold buffer inserted above leaves the resizer estimating from the global
# routes, and the load repair then stopped on an untouched net whose guides
# reach one of its seven pins (RSZ-0074, run spare-cells), so the estimates
# are taken from placement again.
est::set_parasitics_src placement
repair_design -cap_margin 15 -slew_margin 5

# The load repair sees placement estimates on the nets that it changes. On
# the layout of run release-1.1 it split a fanout of nine (an antenna diode
# that the ECO's reroute had added to a buffer's net on a MAC path) with an
# sg13g2_buf_1 for eight loads, 127 fF extracted, which read 0.80 ns of slew
# and 0.67 ns of delay in the views, and the path missed setup by 4 ps. Its
# buffers therefore take sg13g2_buf_4 at least.
set repair_master [[ord::get_db] findMaster sg13g2_buf_4]
foreach inst [[ord::get_db_block] getInsts] {
  if {[dict exists $before_repair [$inst getName]]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {$master in {sg13g2_buf_1 sg13g2_buf_2}} {
    $inst swapMaster $repair_master
    puts "load repair: [$inst getName] $master -> sg13g2_buf_4"
  }
}

# The repair leaves a scan data input that the register reaches through
# the scan chain (u_mac lane sum, -0.023 ns) and inserts nothing there, so
# such a pin gets a delay gate of its own.
foreach corner {fast slow} {
  foreach path [find_timing_paths -path_delay min -corner $corner -slack_max 0.03 -group_path_count 20 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property $pin lib_pin_name] ne "SCD" || [get_property $path slack] >= 0.03} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name scan_hold -net_name scan_hold_net
    puts [format "frame start: delay gate at %s, hold slack %.3f ns (%s)" [get_full_name $pin] [get_property $path slack] $corner]
  }
}
puts [format "frame start: hold WNS %.3f ns (fast) %.3f ns (slow) after the repair" \
  [sta::worst_slack -min -corner fast] [sta::worst_slack -min -corner slow]]

# =============================================================================
# Placement and routing
# =============================================================================

set added {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![dict exists $routed_cells [$inst getName]]} {
    lappend added $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        touch [$iterm getNet]
      }
    }
  }
}
legalize_only $added
hold_port_buffers
check_placement -verbose
foreach entry $placed_repeaters {
  lassign $entry inst px py
  set moved [expr {(abs([lindex [$inst getLocation] 0] - $px) + abs([lindex [$inst getLocation] 1] - $py)) / double($dbu)}]
  puts [format "repeater %s: %.1f um from its place" [$inst getName] $moved]
  if {$moved > 40} {
    utl::error FLW 66 "[$inst getName] was legalized [format %.0f $moved] um from its place"
  }
}

set nets {}
foreach name [dict keys $touched_nets] {
  set net [[ord::get_db_block] findNet $name]
  if {$net ne "NULL"} {
    lappend nets $net
  }
}
set cleared [clear_wires $nets]
puts "clock ECO: [llength $added] new cells, wires of $cleared nets cleared"
global_route -end_incremental -congestion_report_file $report_dir/5_6_eco_clock_congestion.rpt

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
route_with_antennas [list -output_drc $report_dir/5_6_eco_clock_drc.rpt -drc_report_iter_step 10 -verbose 1] \
  $report_dir/5_6_eco_clock_antennas.rpt

global_connect
save_stage 5_6_eco_clock
