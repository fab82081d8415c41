# -----------------------------------------------------------------------------
# eco_trim.tcl : clock arrivals trimmed on the extracted clock ECO
# -----------------------------------------------------------------------------

# The clock ECO changes clock nets, and a changed clock net carries neither
# its extraction nor a placement estimate there: the frame-start tap's net,
# 418 um of new wire, read 8 fF in that stage against 113 fF in the views of
# run release-1.1. This stage extracts the clock ECO's result and trims the
# clock arrivals by resizing cells only, which keeps every net as routed, so
# the extracted figures hold for each choice. The cells that change are
# legalized and their nets routed again.

source flow/vma/common.tcl
source flow/vma/clock_report.tcl
source flow/vma/clock_nets.tcl

set ::clock_tree_built 1
load_stage 5_6_eco_clock

set report_dir $build_dir/reports
set dbu        [[ord::get_db_block] getDbUnitsPerMicron]
file mkdir $report_dir

# Extraction on a copy in a session of its own, as in the ECO stage
set copy $build_dir/5_7_eco_trim_extract.odb
write_db $copy
exec env VMA_EXTRACT_DB=$copy \
  VMA_EXTRACT_SPEF=$build_dir/5_7_eco_trim_max.spef \
  VMA_EXTRACT_SPEF_NOMINAL=$build_dir/5_7_eco_trim_nom.spef \
  openroad -exit -no_init -threads 1 -log $build_dir/5_7_eco_trim_extract.log flow/vma/extract.tcl
file delete $copy
read_spef -corner slow $build_dir/5_7_eco_trim_max.spef
read_spef -corner fast $build_dir/5_7_eco_trim_nom.spef

set changed [dict create]
proc touch {net} {
  dict set ::touched_nets [$net getName] 1
}
set touched_nets [dict create]

lassign [clock_tree_figures core_clk] sinks earliest mean latest skew
puts [format "extracted: core_clk %.3f to %.3f ns at slow, mean %.3f ns, skew %.3f ns; setup WNS %.3f ns (slow), hold WNS %.3f ns (fast) %.3f ns (slow)" \
  $earliest $latest $mean $skew [sta::worst_slack -max -corner slow] \
  [sta::worst_slack -min -corner fast] [sta::worst_slack -min -corner slow]]

# =============================================================================
# Late subtrees
# =============================================================================

# The specification holds core_clk insertion to 2.7 ns and skew to 0.6 ns at
# the slow corner, and the own check reads them as the latest and earliest
# derated arrival at any register. On the layout of run release-1.1 the
# register file's byte gates arrived last, 2.701 ns in the views, behind a
# chain of three delay buffers that the tree builder had put in for balance
# (sg13g2_buf_1, sg13g2_buf_4, sg13g2_buf_4, 0.73 ns together), and the
# skew to the earliest MAC lane was 0.632 ns. The clock ECO had seen 2.632
# ns there, since the net that it hung the frame-start tap on carried no
# wire in its estimates. While the latest sink is above 2.63 ns, a delay
# buffer on its path whose sinks all arrive after the mean sink takes the
# next larger size, the smallest first.
set insertion_goal 2.63
set buffer_sizes   {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# The register clock pins below a cell's output, through buffers and gates
proc subtree_sinks {inst} {
  set sinks {}
  set nets [list [output_net $inst]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [load_iterms $net] {
      set load [$iterm getInst]
      if {[is_buffer $load] || [is_clock_gate $load]} {
        lappend nets [output_net $load]
      } elseif {[[$load getMaster] isSequential]} {
        lappend sinks [get_pins "[$load getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $sinks
}

# The latest register clock pin of core_clk, its arrival and the mean
proc latest_sink {} {
  set latest ""
  set sum    0.0
  set count  0
  foreach pin [all_registers -clock core_clk -clock_pins -edge_triggered] {
    set arrival [get_property $pin arrival_max_rise]
    set sum [expr {$sum + $arrival}]
    incr count
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
      set latest [list $arrival $pin]
    }
  }
  return [list {*}$latest [expr {$sum / $count}]]
}

set resized 0
while {$resized < 8} {
  lassign [latest_sink] latest late_pin mean
  if {$latest <= $insertion_goal} {
    break
  }
  set late_name [get_full_name $late_pin]
  # Delay buffers on the latest sink's path, from the sink up to the root
  set candidates {}
  set net [[sta::sta_to_db_pin $late_pin] getNet]
  while {$net ne "NULL"} {
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[string match delaybuf_* [$inst getName]] && [is_buffer $inst]} {
      lappend candidates $inst
    }
    if {![is_buffer $inst] && ![is_clock_gate $inst]} {
      break
    }
    set input [expr {[is_clock_gate $inst] ? [$inst findITerm CLK] : [$inst findITerm A]}]
    set net [$input getNet]
  }
  set chosen ""
  foreach inst $candidates {
    set master [[$inst getMaster] getName]
    set index  [lsearch -exact $buffer_sizes $master]
    if {$index < 0 || $index == [llength $buffer_sizes] - 1} {
      continue
    }
    set early 1e9
    foreach pin [subtree_sinks $inst] {
      set early [expr {min($early, [get_property $pin arrival_max_rise])}]
    }
    if {$early <= $mean} {
      continue
    }
    if {$chosen eq "" || $index < [lindex $chosen 1]} {
      set chosen [list $inst $index]
    }
  }
  if {$chosen eq ""} {
    puts [format "late subtree: latest %.3f ns at %s, no delay buffer to resize" $latest $late_name]
    break
  }
  lassign $chosen inst index
  set master [lindex $buffer_sizes [expr {$index + 1}]]
  puts [format "late subtree: latest %.3f ns at %s, %s %s -> %s" $latest $late_name \
    [$inst getName] [[$inst getMaster] getName] $master]
  $inst swapMaster [[ord::get_db] findMaster $master]
  dict set changed [$inst getName] $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      touch [$iterm getNet]
    }
  }
  incr resized
}
lassign [clock_tree_figures core_clk] sinks earliest mean latest skew
puts [format "late subtree: %d buffers resized, core_clk %.3f to %.3f ns at slow, skew %.3f ns" \
  $resized $earliest $latest $skew]

# =============================================================================
# Clock slew
# =============================================================================

# The clock ECO judges its long nets on estimates that carry no wire for the
# nets it changed. On the layout of run release-1.2 it hung the frame-start
# register's delay cell 437 um east of delaybuf_8_core_clk, an sg13g2_buf_4,
# and five loads of that net read 158.5 ps at the typical corner, over the
# 150 ps that the specification allows (263.3 ps at slow, extracted). Here
# the parasitics are extracted, so every clock buffer of core_clk whose
# loads read more than the clock ECO's goal of 0.22 ns at slow (about 140 ps
# at typical) takes the next larger size until none does. On that layout
# sg13g2_buf_8 there gave 93.9 ps at typical and 148.7 ps at slow, 0.118 ns
# less insertion at slow and unchanged hold at fast (run clock-slew-trim).
set slew_goal 0.22
proc load_slew {net} {
  set slew 0.0
  foreach load [load_iterms $net] {
    set pin  [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  return $slew
}
set upsized 0
set round   0
while {$round < 4} {
  incr round
  set slow_nets {}
  foreach entry [clock_buffers core_clk] {
    set inst [lindex $entry 0]
    set net  [output_net $inst]
    if {$net eq "NULL"} {
      continue
    }
    set slew [load_slew $net]
    if {$slew > $slew_goal} {
      lappend slow_nets [list [$inst getName] $slew]
    }
  }
  if {[llength $slow_nets] == 0} {
    break
  }
  foreach entry [lsort -dictionary -index 0 $slow_nets] {
    lassign $entry name slew
    set inst   [[ord::get_db_block] findInst $name]
    set master [[$inst getMaster] getName]
    set index  [lsearch -exact $buffer_sizes $master]
    if {$index < 0 || $index == [llength $buffer_sizes] - 1} {
      puts [format "clock slew: %s (%s) drives %.3f ns at slow and has no larger size" $name $master $slew]
      continue
    }
    set larger [lindex $buffer_sizes [expr {$index + 1}]]
    $inst swapMaster [[ord::get_db] findMaster $larger]
    puts [format "clock slew: %s %s -> %s, loads %.3f -> %.3f ns at slow" \
      $name $master $larger $slew [load_slew [output_net $inst]]]
    dict set changed $name $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        touch [$iterm getNet]
      }
    }
    incr upsized
  }
}
set worst 0.0
foreach entry [clock_buffers core_clk] {
  set net [output_net [lindex $entry 0]]
  if {$net ne "NULL"} {
    set worst [expr {max($worst, [load_slew $net])}]
  }
}
lassign [clock_tree_figures core_clk] sinks earliest mean latest skew
puts [format "clock slew: %d buffers upsized, worst buffer load %.3f ns at slow, core_clk %.3f to %.3f ns, skew %.3f ns" \
  $upsized $worst $earliest $latest $skew]

# =============================================================================
# Frame-start register
# =============================================================================

# The clock ECO chose the frame-start register's delay cells on its own
# figures, without the tap's wire. Each delay cell now takes the size that
# brings the register latest while not after the mean sink less 0.1 ns (or,
# where every size is after it, the earliest), in the order in which the
# clock ECO put them in, which their numbered names keep. Sorted as handles,
# which are addresses, they came in an order that could change from run to
# run. The row adds its own clock root and the macro's output buffer to the
# e_frame_start path, about 0.6 ns at slow, so a register after the target
# costs the row that much of its output budget: the size nearest the target,
# 0.118 ns after it, gave the row -0.082 ns at e_frame_start (run
# rebuild-1.2, first pass), where the next smaller size, 0.198 ns before it,
# leaves about +0.23 ns.
set delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
set register  [get_cells {u_frame_start.e_frame_start*}]
set clock_pin [get_pins -of_objects $register -filter "lib_pin_name == CLK"]
lassign [clock_tree_figures core_clk] sinks earliest mean latest skew
set target [expr {$mean - 0.1}]
puts [format "frame start: register at %.3f ns, target %.3f ns" [get_property $clock_pin arrival_max_rise] $target]
foreach name [lsort -dictionary [lmap cell [get_cells frame_start_delay*] {get_full_name $cell}]] {
  set inst [[ord::get_db_block] findInst $name]
  set first [[$inst getMaster] getName]
  set best     ""
  set earliest ""
  foreach master $delay_cells {
    $inst swapMaster [[ord::get_db] findMaster $master]
    set arrival [get_property $clock_pin arrival_max_rise]
    puts [format "frame start: %s as %s gives %.3f ns" [$inst getName] $master $arrival]
    if {$arrival <= $target && ($best eq "" || $arrival > [lindex $best 1])} {
      set best [list $master $arrival]
    }
    if {$earliest eq "" || $arrival < [lindex $earliest 1]} {
      set earliest [list $master $arrival]
    }
  }
  if {$best eq ""} {
    set best $earliest
  }
  $inst swapMaster [[ord::get_db] findMaster [lindex $best 0]]
  if {[lindex $best 0] ne $first} {
    dict set changed [$inst getName] $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        touch [$iterm getNet]
      }
    }
  }
}
lassign [clock_tree_figures core_clk] sinks earliest mean latest skew
puts [format "frame start: register at %.3f ns, mean sink %.3f ns" [get_property $clock_pin arrival_max_rise] $mean]

puts [format "trimmed: core_clk %.3f to %.3f ns at slow, skew %.3f ns; setup WNS %.3f ns (slow), hold WNS %.3f ns (fast) %.3f ns (slow)" \
  $earliest $latest $skew [sta::worst_slack -max -corner slow] \
  [sta::worst_slack -min -corner fast] [sta::worst_slack -min -corner slow]]

# =============================================================================
# Placement and routing
# =============================================================================

if {[dict size $changed] > 0} {
  global_route -start_incremental
  legalize_only [dict values $changed]
  hold_port_buffers
  check_placement -verbose
  foreach inst [dict values $changed] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        touch [$iterm getNet]
      }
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
  puts "clock trim: [dict size $changed] cells resized, wires of $cleared nets cleared"
  global_route -end_incremental -congestion_report_file $report_dir/5_7_eco_trim_congestion.rpt
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  route_with_antennas [list -output_drc $report_dir/5_7_eco_trim_drc.rpt -drc_report_iter_step 10 -verbose 1] \
    $report_dir/5_7_eco_trim_antennas.rpt
} else {
  puts "clock trim: nothing resized"
}

global_connect
save_stage 5_7_eco_trim
