# -----------------------------------------------------------------------------
# cts.tcl : vma clock trees, timing repair and legalization
# -----------------------------------------------------------------------------

source flow/vma/common.tcl
source flow/vma/clock_report.tcl

load_stage 5_1_scan_chains

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# =============================================================================
# Clock trees
# =============================================================================

# The Liberty fanout limit of 8 binds the tree too, so a leaf buffer drives at
# most 8 sinks. The core tree starts at the south-centre pin and its trunk
# spans the whole core, with repeaters every 300 um. The clock gates are
# sinks of the trunk and roots of their own subtrees, and the trunk is
# balanced to the subtrees' insertion delay. The tree builder takes the
# gates for macros: they are clustered by eight within 150 um, and every SRAM
# has a gate of its own.
# Most of the ungated tree toggles in idle too, so its buffers stay small:
# sg13g2_buf_16 draws about 40 uW each at 120 MHz.
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}

clock_tree_synthesis \
  -root_buf                      sg13g2_buf_8 \
  -buf_list                      $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size          8 \
  -sink_clustering_max_diameter  60 \
  -distance_between_buffers      300 \
  -macro_clustering_size         8 \
  -macro_clustering_max_diameter 150 \
  -repair_clock_nets

# =============================================================================
# Clock fanout and far sinks
# =============================================================================

# The tree builder leaves the root of a small gated subtree driving all of
# its cluster buffers (up to 32), over the fanout limit of 8, and a leaf of the
# sparse ungated tree can sit 800 um from its flops. Such loads are split by
# bisection and driven by new buffers beside them.
set dbu_per_um     [[ord::get_db_block] getDbUnitsPerMicron]
set clock_fanout   8
set far_load       [expr {250 * $dbu_per_um}]
set group_diameter [expr {100 * $dbu_per_um}]
set split_buffer   [[ord::get_db] findMaster sg13g2_buf_4]

proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
}

# Halves a group of load points along its longer side until each part has
# at most max_count points and a half-perimeter of at most max_size.
proc bisect {points max_count max_size} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] <= $max_count && $width + $height <= $max_size} {
    return [list $points]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set half   [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $max_count $max_size] \
                 [bisect [lrange $sorted $half end] $max_count $max_size]]
}

proc centroid {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc drive_group {net points index} {
  global split_buffer
  set block  [ord::get_db_block]
  set name   "[$net getName]_split_$index"
  set buffer [odb::dbInst_create $block $split_buffer "clkbuf_split_[incr ::split_buffers]"]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  foreach point $points {
    set iterm [lindex $point 2]
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  lassign [centroid $points] x y
  $buffer setLocation [expr {$x - [$split_buffer getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
}

set ::split_buffers 0
set clock_nets {}
foreach pin [get_pins -hierarchical */X] {
  if {[string match sg13g2_buf_* [get_property [get_cells -of_objects $pin] ref_name]]
      && [llength [get_property $pin clocks]] > 0 && [llength [get_nets -of_objects $pin]] == 1} {
    lappend clock_nets [sta::sta_to_db_net [get_nets -of_objects $pin]]
  }
}

set split_nets 0
foreach net [lsort -unique $clock_nets] {
  if {$net eq "NULL"} {
    continue
  }
  set driver ""
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [pin_point $iterm]
    } else {
      lappend points [pin_point $iterm]
    }
  }
  if {$driver eq ""} {
    continue
  }
  # Far loads are split only on leaf nets, since trunk repeaters stand far
  # apart by design.
  set leaf 1
  foreach point $points {
    if {[string match sg13g2_buf_* [[[[lindex $point 2] getInst] getMaster] getName]]} {
      set leaf 0
    }
  }
  set farthest 0
  foreach point $points {
    set distance [expr {abs([lindex $point 0] - [lindex $driver 0]) + abs([lindex $point 1] - [lindex $driver 1])}]
    set farthest [expr {max($farthest, $distance)}]
  }

  if {[llength $points] > $clock_fanout} {
    set index 0
    foreach group [bisect $points $clock_fanout [expr {1 << 30}]] {
      drive_group $net $group [incr index]
    }
    incr split_nets
  } elseif {$leaf && $farthest > $far_load} {
    set index 0
    foreach group [bisect $points $clock_fanout $group_diameter] {
      lassign [centroid $group] x y
      if {abs($x - [lindex $driver 0]) + abs($y - [lindex $driver 1]) > $far_load / 2} {
        drive_group $net $group [incr index]
      }
    }
    incr split_nets
  }
}
puts "clock nets split for fanout or far sinks: $split_nets, $::split_buffers buffers"

# =============================================================================
# Propagated clocks
# =============================================================================

# The SDC is read again with the tree built, so that clocks are propagated
# and port delays count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# =============================================================================
# SRAM clock pins
# =============================================================================

# An SRAM clock pin that the tree builder puts behind a chain of delay
# buffers moves up the chain while the arrival there stays above the mean
# sink arrival less 0.1 ns. The read path from A_CLK to the read registers
# gains that time, and so does the hold of the SRAM inputs (up to 1.38 ns
# needed). With each SRAM behind a gate of its own, no pin has such a chain.
lassign [clock_tree_figures core_clk] sinks earliest mean_arrival
set earliest_sram [expr {$mean_arrival - 0.1}]

proc chain_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[string match delaybuf_* [$inst getName]]} {
        return $inst
      }
    }
  }
  return ""
}

proc chain_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  return $loads
}

set moved_pins 0
foreach sram [macro_instances] {
  foreach pin_name {A_CLK B_CLK} {
    set pin    [$sram findITerm $pin_name]
    set net    [$pin getNet]
    set target $net
    while {[set driver [chain_driver $target]] ne ""} {
      set upstream [[$driver findITerm A] getNet]
      set arrival  [get_property [get_pins [$driver getName]/A] arrival_max_rise]
      if {$arrival < $earliest_sram || [chain_loads $upstream] > $clock_fanout - 2} {
        break
      }
      set target $upstream
    }
    if {$target ne $net} {
      $pin disconnect
      $pin connect $target
      incr moved_pins
    }
  }
}

puts "SRAM clock pins moved up their delay chains: $moved_pins"

# =============================================================================
# Ungated registers
# =============================================================================

# The few ungated registers (synchronizers, the frame-start register at the
# east pin) get a sparse tree of their own, which the tree builder delays to
# the gated subtrees with a chain of sg13g2_buf_8 and which reaches single far
# registers 0.5 ns late. Instead, each group of them within 100 um hangs on
# the nearest leaf net of the clock gates' tree, through a chain of
# sg13g2_buf_2 that brings it to the mean sink arrival. The old tree is left
# without loads and removed below.
set ungated {}
foreach entry [clock_buffers core_clk] {
  lassign $entry inst part
  set output [[$inst findITerm X] getNet]
  if {$part ne "free" || $output eq "NULL"} {
    continue
  }
  foreach iterm [$output getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isOutputSignal] && [$master isSequential] && ![$master isBlock]
        && ![string match sg13g2_*lgcp_* [$master getName]]} {
      lappend ungated [pin_point $iterm]
    }
  }
}

# Leaf nets of the gates' tree, with their spare fanout
set taps {}
foreach entry [clock_buffers core_clk] {
  lassign $entry inst part
  set output [[$inst findITerm X] getNet]
  if {$part ne "free" || $output eq "NULL"} {
    continue
  }
  set gates 0
  foreach iterm [$output getITerms] {
    if {![$iterm isOutputSignal] && [string match sg13g2_*lgcp_* [[[$iterm getInst] getMaster] getName]]} {
      incr gates
    }
  }
  if {$gates > 0 && [chain_loads $output] < $clock_fanout} {
    lassign [pin_point [$inst findITerm X]] x y
    dict set taps [$output getName] [list $x $y $output [expr {$clock_fanout - [chain_loads $output]}]]
  }
}

set delay_master [[ord::get_db] findMaster sg13g2_buf_2]
set block        [ord::get_db_block]
set chains       0
set chain_cells  0
foreach group [bisect $ungated $clock_fanout $group_diameter] {
  lassign [centroid $group] gx gy
  set best ""
  dict for {name tap} $taps {
    lassign $tap x y net spare
    set distance [expr {abs($x - $gx) + abs($y - $gy)}]
    if {$spare > 0 && ($best eq "" || $distance < [lindex $best 0])} {
      set best [list $distance $name $net]
    }
  }
  if {$best eq ""} {
    utl::error FLW 51 "no clock-gate leaf net with a spare load for [llength $group] ungated registers"
  }
  lassign $best distance tap_name net
  dict set taps $tap_name [lreplace [dict get $taps $tap_name] 3 3 [expr {[lindex [dict get $taps $tap_name] 3] - 1}]]

  # Delay buffers are added at the group until it reaches the mean arrival.
  # After the first, the count is estimated from 0.09 ns a stage and then
  # corrected one at a time.
  incr chains
  set stage 0
  set add   1
  while {1} {
    for {set count 0} {$count < $add} {incr count} {
      set buffer [odb::dbInst_create $block $delay_master "clkbuf_ungated_${chains}_[incr stage]"]
      set output [odb::dbNet_create $block "clknet_ungated_${chains}_$stage"]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $output
      $buffer setLocation [expr {$gx - $stage * [$delay_master getWidth]}] $gy
      $buffer setPlacementStatus PLACED
      incr chain_cells
      foreach point $group {
        set iterm [lindex $point 2]
        $iterm disconnect
        $iterm connect $output
      }
      set net $output
    }
    estimate_parasitics -placement
    set arrival 0.0
    foreach point $group {
      set iterm [lindex $point 2]
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set arrival [expr {max($arrival, [get_property $pin arrival_max_rise])}]
    }
    if {$arrival >= $mean_arrival - 0.1 || $stage >= 10} {
      break
    }
    set add [expr {$stage == 1 ? max(1, int(($mean_arrival - 0.1 - $arrival) / 0.09)) : 1}]
  }
  puts [format "ungated group %2d: %d registers on %s at %.0f um, %d delay buffers, arrival %.3f ns" \
    $chains [llength $group] $tap_name [expr {double($distance) / $dbu_per_um}] $stage $arrival]
}
puts [format "ungated registers: %d in %d groups, %d delay buffers, mean sink arrival %.3f ns" \
  [llength $ungated] $chains $chain_cells $mean_arrival]

# Buffers left without a load, on the tree or on its long wires, are removed
set removed 1
while {$removed} {
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL" || ([chain_loads $output] == 0 && [llength [$output getBTerms]] == 0)} {
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      odb::dbInst_destroy $inst
      set removed 1
    }
  }
}

# Inside a chain of delay buffers each drives only the next one, which
# sg13g2_buf_2 does at about the same delay and a fifth of the power.
set downsized 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match delaybuf_* [$inst getName]]} {
    continue
  }
  set output [[$inst findITerm X] getNet]
  set loads  {}
  foreach iterm [$output getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] == 1 && [string match delaybuf_* [[lindex $loads 0] getName]]} {
    $inst swapMaster $delay_master
    incr downsized
  }
}
puts "delay buffers inside chains set to [$delay_master getName]: $downsized"
estimate_parasitics -placement

report_clock_trees "slow+fast" $build_dir/reports/5_2_cts_clock_estimate.rpt

detailed_placement

# =============================================================================
# Timing repair
# =============================================================================

# Hold is repaired at the slow and the fast corner together. The SRAM address
# and data inputs need up to 1.38 ns of hold at the slow corner.
apb_targets set
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.1 -skip_last_gasp
repair_timing -hold  -hold_margin  0.1 -max_buffer_percent 30

detailed_placement
check_placement -verbose

estimate_parasitics -placement
apb_targets reset

set report_stage 5_2_cts
source flow/vma/place_reports.tcl
report_clock_buffers $build_dir/reports/5_2_cts_clock_buffers.rpt

# =============================================================================
# Checks and database
# =============================================================================

global_connect
check_constraints
save_stage 5_2_cts
