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
# balanced to the subtrees' insertion delay. An SRAM's two clock pins share a
# leaf buffer, and no leaf reaches across a channel to the facing SRAM.
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

clock_tree_synthesis \
  -root_buf                      sg13g2_buf_16 \
  -buf_list                      $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size          8 \
  -sink_clustering_max_diameter  60 \
  -distance_between_buffers      300 \
  -macro_clustering_size         2 \
  -macro_clustering_max_diameter 40 \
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
set split_buffer   [[ord::get_db] findMaster sg13g2_buf_16]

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

# The tree builder balances the ungated SRAM clock pins to the gated read
# registers with chains of delay buffers, and the SRAMs come out as the
# latest sinks. Each SRAM pin moves up its chain while the arrival there
# stays above the mean sink arrival less 0.1 ns. The read path from A_CLK to
# the read registers gains that time, and so does the hold of the SRAM inputs
# (up to 1.38 ns needed), whose setup has over 5 ns to spare.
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

# Delay buffers left without a load are removed
set removed 1
while {$removed} {
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match delaybuf_* [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL" || [chain_loads $output] == 0} {
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      odb::dbInst_destroy $inst
      set removed 1
    }
  }
}
puts "SRAM clock pins moved up their delay chains: $moved_pins"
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

# =============================================================================
# Checks and database
# =============================================================================

global_connect
check_constraints
save_stage 5_2_cts
