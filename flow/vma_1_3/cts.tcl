# -----------------------------------------------------------------------------
# cts.tcl : vma clock trees, timing repair and legalization
# -----------------------------------------------------------------------------

source flow/vma/common.tcl
source flow/vma/clock_report.tcl
source flow/vma/clock_nets.tcl
source flow/vma/branch_check.tcl

load_stage 5_1_scan_chains

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

set block        [ord::get_db_block]
set dbu_per_um   [$block getDbUnitsPerMicron]
set clock_fanout 8

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[$block findBTerm [get_full_name $source]] ne "NULL"} {
      lappend clock_ports [get_full_name $source]
    }
  }
}

# Clock gates that a net reaches through buffers
proc gates_reached {net} {
  set gates {}
  foreach iterm [load_iterms $net] {
    set inst [$iterm getInst]
    if {[is_clock_gate $inst]} {
      lappend gates $inst
    } elseif {[is_buffer $inst] && [set output [output_net $inst]] ne "NULL"} {
      lappend gates {*}[gates_reached $output]
    }
  }
  return $gates
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A new buffer on a clock net, at (x, y), drives the given loads
proc add_clock_buffer {net loads master name output_name x y} {
  set block  [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block $output_name]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# =============================================================================
# Branch clock gates
# =============================================================================

# A gate whose gated clock reaches other gates heads a branch. Built with the
# branch gates in place, the tree builder balanced every other sink to the
# deepest branch with delay chains of up to 17 buffers (3.2 ns insertion at
# the slow corner). Each branch gate is therefore taken off the clock before
# the tree is built, and its loads hang on its input clock net. The gate
# returns below, at the top of every subtree of the built tree that feeds
# that branch alone.
set branch_sink_pins [branch_sinks $block]
set branch_gates {}
foreach inst [$block getInsts] {
  if {[is_clock_gate $inst] && [output_net $inst] ne "NULL" && [llength [gates_reached [output_net $inst]]] > 0} {
    lappend branch_gates $inst
  }
}

set branch_of  [dict create]
set branch_net [dict create]
foreach gate $branch_gates {
  set clock_net [[$gate findITerm CLK] getNet]
  set gated_net [[$gate findITerm GCLK] getNet]
  set loads     [load_iterms $gated_net]
  foreach iterm $loads {
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      utl::error FLW 53 "branch clock [$gated_net getName] is buffered ([$inst getName]) before the tree is built"
    }
    dict set branch_of [$inst getName] [$gate getName]
    $iterm disconnect
    $iterm connect $clock_net
  }
  [$gate findITerm CLK] disconnect
  [$gate findITerm GCLK] disconnect
  dict set branch_net [$gate getName] [$gated_net getName]
  puts [format "branch gate %s: %d loads moved onto %s" [$gate getName] [llength $loads] [$clock_net getName]]
}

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
# The tree builder runs without -repair_clock_nets. That repair made the
# resizer list every driver vertex, and the resizer kept the list through the
# cells that this script destroys below, so repair_design later walked
# vertices of destroyed pins (signal 11 in RepairDesign::repairDriver, in some
# runs only). With the option off, the list is first made by repair_design,
# after the last edit. The repair found no long clock wire here.
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}

clock_tree_synthesis \
  -root_buf                      sg13g2_buf_8 \
  -buf_list                      $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size          8 \
  -sink_clustering_max_diameter  60 \
  -distance_between_buffers      300 \
  -macro_clustering_size         8 \
  -macro_clustering_max_diameter 150

# =============================================================================
# Clock fanout and far sinks
# =============================================================================

# The tree builder leaves the root of a small gated subtree driving all of
# its cluster buffers (up to 32), over the fanout limit of 8, and a leaf of the
# sparse ungated tree can sit 800 um from its flops. Such loads are split by
# bisection and driven by new buffers beside them.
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
  lassign [centroid $points] x y
  add_clock_buffer $net [lmap point $points {lindex $point 2}] $split_buffer \
    "clkbuf_split_[incr ::split_buffers]" "[$net getName]_split_$index" $x $y
}

# Nets are taken in the order of their names. Sorted as Tcl handles, they
# came in the order of their memory addresses, which differ from run to run,
# and the split buffers were numbered differently in every run.
set ::split_buffers 0
set clock_net_names {}
foreach pin [get_pins -hierarchical */X] {
  if {[string match sg13g2_buf_* [get_property [get_cells -of_objects $pin] ref_name]]
      && [llength [get_property $pin clocks]] > 0 && [llength [get_nets -of_objects $pin]] == 1} {
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {$net ne "NULL"} {
      lappend clock_net_names [$net getName]
    }
  }
}

set split_nets 0
foreach name [lsort -unique $clock_net_names] {
  set net [$block findNet $name]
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
# Branch gates on the built tree
# =============================================================================

# Every buffer of the core_clk tree is labelled with the branches of the
# sinks below it, or "trunk" for a sink outside the branches. Dummy loads
# count for nothing. Release 1.2 put a branch gate wherever a subtree fed
# one branch alone, which left 1,076 uW of shared trunk running in idle (run
# idle-breakdown-1.2.1). Here each branch is split off at the root instead:
# every load of the root net that reaches a branch gets a gate of that
# branch beside it, and every tree buffer that feeds that branch and others
# gets a copy on the branch's side, so that the branch has a tree of its own
# on the same places as the built one (run cts-idle-trials).

proc load_branches {iterm} {
  global branch_of branch_labels
  set inst [$iterm getInst]
  set name [$inst getName]
  if {[dict exists $branch_labels $name]} {
    return [dict get $branch_labels $name]
  }
  if {[is_buffer $inst]} {
    set labels {}
    set output [output_net $inst]
    if {$output ne "NULL"} {
      foreach load [load_iterms $output] {
        lappend labels {*}[load_branches $load]
      }
    }
    set labels [lsort -unique $labels]
  } elseif {[is_dummy_load $inst]} {
    set labels {}
  } elseif {[dict exists $branch_of $name]} {
    set labels [list [dict get $branch_of $name]]
  } else {
    set labels trunk
  }
  dict set branch_labels $name $labels
  return $labels
}

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
set free_before [clock_free_load core_clk]

set branch_labels [dict create]
set branch_points [dict create]

# A load that feeds the branch alone moves to the copy's net as it is, and a
# buffer that also feeds other branches is copied in its place. The trunk
# left running reaches only the gates outside the branches and the ungated
# registers.
proc split_branch {net gate_name copy_net tag} {
  global block
  foreach iterm [load_iterms $net] {
    set labels [load_branches $iterm]
    if {[lsearch -exact $labels $gate_name] < 0} {
      continue
    }
    if {[llength $labels] == 1} {
      $iterm disconnect
      $iterm connect $copy_net
      continue
    }
    set inst [$iterm getInst]
    if {![is_buffer $inst]} {
      utl::error FLW 55 "mixed clock load [$inst getName] of branch $gate_name is not a buffer"
    }
    set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_$tag"]
    set output [odb::dbNet_create $block "[[output_net $inst] getName]_$tag"]
    $output setSigType CLOCK
    [$copy findITerm A] connect $copy_net
    [$copy findITerm X] connect $output
    $copy setLocation {*}[$inst getLocation]
    $copy setPlacementStatus PLACED
    incr ::split_copies
    split_branch [output_net $inst] $gate_name $output $tag
  }
}

set root_net [[$block findBTerm core_clk] getNet]
set root_loads [load_iterms $root_net]
foreach iterm $root_loads {
  load_branches $iterm
}

# Each load of the root net that reaches a branch gets a gate of that
# branch beside it: the original gate for the first, copies on the same
# enable and scan enable for the others.
set split_copies 0
foreach gate $branch_gates {
  set name [$gate getName]
  set tag  [lindex [split $name .] 0]
  set count 0
  foreach iterm $root_loads {
    if {[lsearch -exact [load_branches $iterm] $name] < 0} {
      continue
    }
    incr count
    if {$count == 1} {
      set inst $gate
      set gated [$block findNet [dict get $branch_net $name]]
      if {$gated eq "NULL"} {
        set gated [odb::dbNet_create $block [dict get $branch_net $name]]
      }
    } else {
      set inst [odb::dbInst_create $block [$gate getMaster] "${name}_$count"]
      foreach pin_iterm [$gate getITerms] {
        set pin [[$pin_iterm getMTerm] getName]
        if {[$pin_iterm isInputSignal] && $pin ne "CLK" && [$pin_iterm getNet] ne "NULL"} {
          [$inst findITerm $pin] connect [$pin_iterm getNet]
        }
      }
      set gated [odb::dbNet_create $block "[dict get $branch_net $name]_$count"]
    }
    $gated setSigType CLOCK
    [$inst findITerm CLK] connect $root_net
    [$inst findITerm GCLK] connect $gated
    lassign [pin_point $iterm] x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
    set labels [load_branches $iterm]
    if {[llength $labels] == 1} {
      $iterm disconnect
      $iterm connect $gated
    } else {
      set load [$iterm getInst]
      set copy [odb::dbInst_create $block [$load getMaster] "[$load getName]_branch_${tag}"]
      set output [odb::dbNet_create $block "[[output_net $load] getName]_branch_${tag}"]
      $output setSigType CLOCK
      [$copy findITerm A] connect $gated
      [$copy findITerm X] connect $output
      $copy setLocation {*}[$load getLocation]
      $copy setPlacementStatus PLACED
      incr split_copies
      split_branch [output_net $load] $name $output branch_$tag
    }
  }
  dict set branch_points $name $count
  puts [format "branch gate %s: %d gates at the root" $name $count]
}
puts "tree buffers copied for the branches: $split_copies"

estimate_parasitics -placement
set free_after [clock_free_load core_clk]
# Switched power is C V^2 f at 1.2 V and 120 MHz, so 1 pF is 0.173 mW.
foreach figures [list $free_before $free_after] when {before after} {
  lassign $figures buffers latches load
  puts [format "free-running core_clk tree %-6s the branch gates: %3d buffers, %3d gate latches, %.3f pF (%.3f mW)" \
    $when $buffers $latches $load [expr {$load * 1.2 * 1.2 * 0.120}]]
}

# =============================================================================
# Clock gates above their delay chains
# =============================================================================

# The tree builder balances the shallow subtrees with chains of delay
# buffers ahead of their clock gates, where the chains toggle in idle. Each
# gate moves up its chain, one stage at a time, while the buffer ahead of it
# drives that gate alone. The buffer then follows the gate and delays the
# same sinks, so every arrival stays as built.
set free_before $free_after

proc lone_driver {gate} {
  set input [[$gate findITerm CLK] getNet]
  set driver [driver_iterm $input]
  if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
    return ""
  }
  set loads [load_iterms $input]
  if {[llength $loads] != 1} {
    return ""
  }
  return [$driver getInst]
}

set hoisted_gates  0
set hoisted_stages 0
foreach gate [$block getInsts] {
  if {![is_clock_gate $gate] || [[$gate findITerm CLK] getNet] eq "NULL"} {
    continue
  }
  set stages 0
  while {[set buffer [lone_driver $gate]] ne ""} {
    set upper  [[$buffer findITerm A] getNet]
    set middle [[$gate findITerm CLK] getNet]
    set lower  [[$gate findITerm GCLK] getNet]
    foreach iterm [list [$buffer findITerm A] [$buffer findITerm X] [$gate findITerm CLK] [$gate findITerm GCLK]] {
      $iterm disconnect
    }
    [$gate findITerm CLK] connect $upper
    [$gate findITerm GCLK] connect $middle
    [$buffer findITerm A] connect $middle
    [$buffer findITerm X] connect $lower
    set gate_location [$gate getLocation]
    $gate setLocation {*}[$buffer getLocation]
    $buffer setLocation {*}$gate_location
    incr stages
  }
  if {$stages > 0} {
    incr hoisted_gates
    incr hoisted_stages $stages
  }
}
puts "clock gates moved above their delay chains: $hoisted_gates, by $hoisted_stages stages"

estimate_parasitics -placement
set free_after [clock_free_load core_clk]
# Switched power is C V^2 f at 1.2 V and 120 MHz, so 1 pF is 0.173 mW.
foreach figures [list $free_before $free_after] when {before after} {
  lassign $figures buffers latches load
  puts [format "free-running core_clk tree %-6s the gates moved: %3d buffers, %3d gate latches, %.3f pF (%.3f mW)" \
    $when $buffers $latches $load [expr {$load * 1.2 * 1.2 * 0.120}]]
}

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
  return [llength [load_iterms $net]]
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

set delay_master        [[ord::get_db] findMaster sg13g2_buf_2]
set ungated_delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}

# Latest clock arrival over a group of register clock pins. A new cell
# needs its nets estimated first, while a swapped master does not.
proc group_arrival {group} {
  set arrival 0.0
  foreach point $group {
    set iterm [lindex $point 2]
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set arrival [expr {max($arrival, [get_property $pin arrival_max_rise])}]
  }
  return $arrival
}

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

  # The group hangs on one sg13g2_buf_2, and delay cells go in ahead of it
  # until the group reaches the mean arrival. A delay cell gives about four
  # times the delay of a buffer stage for less switched load, and these
  # chains toggle in idle. Each new stage takes the slowest cell that keeps
  # the group at or before the mean arrival.
  incr chains
  set stage 0
  set buffer [odb::dbInst_create $block $delay_master "clkbuf_ungated_${chains}_[incr stage]"]
  set output [odb::dbNet_create $block "clknet_ungated_${chains}_$stage"]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $buffer setLocation [expr {$gx - [$delay_master getWidth]}] $gy
  $buffer setPlacementStatus PLACED
  incr chain_cells
  foreach point $group {
    set iterm [lindex $point 2]
    $iterm disconnect
    $iterm connect $output
  }
  set chain_top $buffer
  estimate_parasitics -placement
  set arrival [group_arrival $group]
  while {$arrival < $mean_arrival - 0.1 && $stage < 10} {
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $ungated_delay_cells 0]] \
      "clkbuf_ungated_${chains}_[incr stage]"]
    set stage_net [odb::dbNet_create $block "clknet_ungated_${chains}_$stage"]
    $stage_net setSigType CLOCK
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $stage_net
    [$chain_top findITerm A] disconnect
    [$chain_top findITerm A] connect $stage_net
    $cell setLocation [expr {$gx - $stage * [$delay_master getWidth]}] $gy
    $cell setPlacementStatus PLACED
    estimate_parasitics -placement
    set kept 0
    foreach master $ungated_delay_cells {
      $cell swapMaster [[ord::get_db] findMaster $master]
      set trial [group_arrival $group]
      if {$trial <= $mean_arrival} {
        set kept 1
        break
      }
    }
    if {!$kept} {
      [$chain_top findITerm A] disconnect
      [$chain_top findITerm A] connect $net
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $stage_net
      incr stage -1
      break
    }
    set arrival $trial
    set chain_top $cell
    incr chain_cells
  }
  puts [format "ungated group %2d: %d registers on %s at %.0f um, %d delay buffers, arrival %.3f ns" \
    $chains [llength $group] $tap_name [expr {double($distance) / $dbu_per_um}] $stage $arrival]
}
puts [format "ungated registers: %d in %d groups, %d delay buffers, mean sink arrival %.3f ns" \
  [llength $ungated] $chains $chain_cells $mean_arrival]

# =============================================================================
# Branches without sinks
# =============================================================================

# Buffers whose loads are gone, or are dummy loads alone, are removed with
# those loads, from the leaves up. This takes out the old ungated tree and
# the long wires of the split nets.
set removed_cells 0
set removed 1
while {$removed} {
  set removed 0
  set doomed {}
  foreach inst [$block getInsts] {
    if {![is_buffer $inst] || [$inst isDoNotTouch]} {
      continue
    }
    # A buffer with an open output is a dummy load and goes with its driver
    # only. Destroyed on its own, it left a stale driver in the resizer, and
    # repair_design crashed (signal 11 in RepairDesign::repairDriver).
    set output [output_net $inst]
    if {$output eq "NULL" || [llength [$output getBTerms]] > 0} {
      continue
    }
    set loads {}
    set live  0
    if {$output ne "NULL"} {
      foreach iterm [load_iterms $output] {
        lappend loads [$iterm getInst]
        if {![is_dummy_load [$iterm getInst]] || [[$iterm getInst] isDoNotTouch]} {
          incr live
        }
      }
    }
    if {$live == 0} {
      lappend doomed [list $inst $output $loads]
    }
  }
  # A buffer without an output net is doomed itself and may also be the
  # dummy load of the buffer in front of it. It is destroyed once only.
  set doomed_names [lmap entry $doomed {[lindex $entry 0] getName}]
  foreach entry $doomed {
    lassign $entry inst output loads
    foreach load $loads {
      if {[lsearch -exact $doomed_names [$load getName]] >= 0} {
        continue
      }
      odb::dbInst_destroy $load
      incr removed_cells
    }
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    odb::dbInst_destroy $inst
    incr removed_cells
    set removed 1
  }
}
puts "cells removed from branches without sinks: $removed_cells"

# Inside a chain of delay buffers each drives only the next one, which
# sg13g2_buf_2 does at about the same delay and a fifth of the power.
set downsized 0
foreach inst [$block getInsts] {
  if {![string match delaybuf_* [$inst getName]]} {
    continue
  }
  set loads [lmap iterm [load_iterms [output_net $inst]] {$iterm getInst}]
  if {[llength $loads] == 1 && [string match delaybuf_* [[lindex $loads 0] getName]]} {
    $inst swapMaster $delay_master
    incr downsized
  }
}
puts "delay buffers inside chains set to [$delay_master getName]: $downsized"

# =============================================================================
# Clock port buffers
# =============================================================================

# Each clock port drives one buffer at its pin, which drives the wire to the
# tree's root. A macro clock pin of the row then sees one cell input, and the
# core_clk root no longer hangs on 0.8 mm of wire from the port's driver.
set port_buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set port_reach         [expr {15 * $dbu_per_um}]
set core               [$block getCoreArea]
set row_height         [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width         [[[lindex [$block getRows] 0] getSite] getWidth]

# Pin centre, taken onto the core's edge
proc port_point {bterm} {
  global core
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
  return [list $x $y]
}

proc port_distance {bterm inst} {
  lassign [port_point $bterm] x y
  set box [$inst getBBox]
  return [expr {max(0, [$box xMin] - $x, $x - [$box xMax]) + max(0, [$box yMin] - $y, $y - [$box yMax])}]
}

set port_buffers {}
foreach name $clock_ports {
  set bterm [$block findBTerm $name]
  set net   [$bterm getNet]
  lassign [port_point $bterm] x y
  set x [expr {min(max($x, [$core xMin] + [$port_buffer_master getWidth]), [$core xMax] - [$port_buffer_master getWidth])}]
  set y [expr {[$core yMin] + $row_height * ((min($y, [$core yMax] - $row_height) - [$core yMin]) / $row_height)}]
  set x [expr {[$core xMin] + $site_width * (($x - [$core xMin]) / $site_width)}]
  lappend port_buffers [add_clock_buffer $net [load_iterms $net] $port_buffer_master \
    clkbuf_port_$name clknet_port_$name $x $y]
}
puts "clock port buffers: [llength $port_buffers]"
estimate_parasitics -placement

# =============================================================================
# Clock slew
# =============================================================================

# Sign-off holds the clock pins to 150 ps at the typical corner. On a short
# net the slew follows the driver, and the slow corner reads 1.6 times the
# typical figure. On a long net it follows the wire, and all three corners
# read about the same. Every net of the trees is therefore held to 0.13 ns
# at both loaded corners, on placement estimates.
# A buffer over the target takes the next size up, up to sg13g2_buf_8 on a
# net that reaches farther than 300 um and sg13g2_buf_16 on a shorter one.
# Past that, the loads within 100 um of the farthest one get a repeater
# halfway to them. A clock gate has one size only, so a gate over the target
# gets a buffer beside it.
set clock_slew_target 0.13
set clock_sizes       {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set long_net_size     [lsearch -exact $clock_sizes sg13g2_buf_8]
set long_net          [expr {300 * $dbu_per_um}]
set gate_driver       [[ord::get_db] findMaster sg13g2_buf_8]
set repeater          [[ord::get_db] findMaster sg13g2_buf_8]
set repeater_group    [expr {100 * $dbu_per_um}]

proc net_slew {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    foreach edge {rise fall} {
      set worst [expr {max($worst, [get_property $pin slew_max_$edge])}]
    }
  }
  return $worst
}

# Buffers and gates of every clock tree, from the ports down
proc tree_drivers {} {
  global block clock_ports
  set drivers {}
  set nets [lmap name $clock_ports {[$block findBTerm $name] getNet}]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [load_iterms $net] {
      set inst [$iterm getInst]
      if {([is_buffer $inst] || [is_clock_gate $inst]) && [set output [output_net $inst]] ne "NULL"} {
        lappend drivers $inst
        lappend nets $output
      }
    }
  }
  return $drivers
}

proc distance {point x y} {
  return [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
}

proc farthest_load {net} {
  lassign [pin_point [driver_iterm $net]] driver_x driver_y
  set points [lmap iterm [load_iterms $net] {pin_point $iterm}]
  set far [lindex $points 0]
  foreach point $points {
    if {[distance $point $driver_x $driver_y] > [distance $far $driver_x $driver_y]} {
      set far $point
    }
  }
  return [list $far [distance $far $driver_x $driver_y]]
}

proc add_repeater {net} {
  global repeater repeater_group
  lassign [pin_point [driver_iterm $net]] driver_x driver_y
  set points [lmap iterm [load_iterms $net] {pin_point $iterm}]
  set far [lindex [farthest_load $net] 0]
  set group {}
  foreach point $points {
    if {[distance $point {*}[lrange $far 0 1]] <= $repeater_group} {
      lappend group $point
    }
  }
  lassign [centroid $group] x y
  set index [incr ::repeaters]
  add_clock_buffer $net [lmap point $group {lindex $point 2}] $repeater "clkbuf_repeater_$index" \
    "clknet_repeater_$index" [expr {($x + $driver_x) / 2}] [expr {($y + $driver_y) / 2}]
}

proc repair_clock_slew {} {
  global clock_slew_target clock_sizes gate_driver long_net_size long_net
  set upsized 0
  set gates   0
  set added   0
  estimate_parasitics -placement
  for {set pass 1} {$pass <= 6} {incr pass} {
    set changed 0
    foreach inst [tree_drivers] {
      set output [output_net $inst]
      if {[llength [load_iterms $output]] == 0 || [net_slew $output] <= $clock_slew_target} {
        continue
      }
      set size    [lsearch -exact $clock_sizes [[$inst getMaster] getName]]
      set largest [expr {[lindex [farthest_load $output] 1] > $long_net ? $long_net_size : [llength $clock_sizes] - 1}]
      if {[is_clock_gate $inst]} {
        lassign [inst_centre $inst] x y
        set index [incr ::gate_drivers]
        add_clock_buffer $output [load_iterms $output] $gate_driver "clkbuf_gate_$index" "clknet_gate_$index" $x $y
        incr gates
      } elseif {$size >= 0 && $size < $largest} {
        $inst swapMaster [[ord::get_db] findMaster [lindex $clock_sizes [expr {$size + 1}]]]
        incr upsized
      } else {
        add_repeater $output
        incr added
      }
      incr changed
    }
    estimate_parasitics -placement
    if {$changed == 0} {
      break
    }
  }

  set worst_net  ""
  set worst_slew 0.0
  foreach inst [tree_drivers] {
    set slew [net_slew [output_net $inst]]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_net  [[output_net $inst] getName]
    }
  }
  puts [format "clock slew: %d buffers upsized, %d gates buffered, %d repeaters, worst %.3f ns on %s" \
    $upsized $gates $added $worst_slew $worst_net]
}

set ::repeaters    0
set ::gate_drivers 0
repair_clock_slew

# =============================================================================
# Insertion delay
# =============================================================================

# The tree builder pads shallow branches with chains of delay buffers to the
# deepest one and overshoots on some: the register file bytes arrived 0.2 ns
# after the MAC lanes at the slow corner, and behind nested clock gates the
# chains grew to 15 buffers. In the core_clk tree, whose insertion the
# specification bounds, a delay buffer goes when every sink behind it stays
# within 0.40 ns of the latest sink without it. Each round takes out,
# on every branch, the buffer nearest the root that may go, and is undone if
# the latest sink ends later or the skew wider than the goal. The ECO stage
# balances the early subtrees on the extracted layout. The nets that lost a
# buffer are held to the slew target again.
set trim_skew 0.40

proc arrival {iterm} {
  return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

# Delay buffers between a sink and its clock port, nearest the root first:
# the tree builder's and those of the ungated registers' chains
proc path_delay_buffers {iterm} {
  set buffers {}
  set net [$iterm getNet]
  while {[set driver [driver_iterm $net]] ne "NULL"} {
    set inst [$driver getInst]
    if {[is_buffer $inst]} {
      if {[string match delaybuf_* [$inst getName]]} {
        set buffers [linsert $buffers 0 $inst]
      }
      set net [[$inst findITerm A] getNet]
    } elseif {[is_clock_gate $inst]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      break
    }
  }
  return $buffers
}

proc bypass {inst} {
  set input  [[$inst findITerm A] getNet]
  set output [output_net $inst]
  set loads  [load_iterms $output]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  [$inst findITerm A] disconnect
  return [list $inst $input $output $loads]
}

proc restore {entry} {
  lassign $entry inst input output loads
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$inst findITerm A] connect $input
}

proc sink_times {sinks} {
  set times [lmap iterm $sinks {arrival $iterm}]
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $times]
}

set sinks    [lmap pin [all_registers -clock core_clk -clock_pins -edge_triggered] {sta::sta_to_db_pin $pin}]
set trimmed  0
set rejected [dict create]
estimate_parasitics -placement
lassign [sink_times $sinks] earliest latest times
set before $latest
for {set round 0} {$round < 40} {incr round} {
  # Earliest and latest sink behind each delay buffer
  set floor  [expr {$latest - $trim_skew}]
  set early  [dict create]
  set late   [dict create]
  set paths  {}
  foreach iterm $sinks time $times {
    set path [path_delay_buffers $iterm]
    lappend paths $path
    foreach inst $path {
      if {![dict exists $early $inst] || $time < [dict get $early $inst]} {
        dict set early $inst $time
      }
      if {![dict exists $late $inst] || $time > [dict get $late $inst]} {
        dict set late $inst $time
      }
    }
  }

  set chosen {}
  set taken  [dict create]
  foreach path $paths {
    foreach inst $path {
      if {[dict exists $taken $inst]} {
        break
      }
      if {[dict exists $rejected $inst] || [$inst isDoNotTouch]} {
        continue
      }
      set delay [expr {[arrival [$inst findITerm X]] - [arrival [$inst findITerm A]]}]
      set input [[$inst findITerm A] getNet]
      if {[dict get $early $inst] - $delay >= $floor
          && [chain_loads $input] - 1 + [chain_loads [output_net $inst]] <= $clock_fanout} {
        dict set taken $inst 1
        lappend chosen [list [dict get $late $inst] $inst]
        break
      }
    }
  }

  # Buffers on one net are taken out one at a time, since each adds its
  # loads to the fanout of that net. Those in front of the latest sinks go
  # first. A batch that fails is halved, and a single buffer that fails is
  # left in.
  set batch {}
  set nets  [dict create]
  foreach entry [lsort -real -decreasing -index 0 $chosen] {
    set inst  [lindex $entry 1]
    set input [[$inst findITerm A] getNet]
    if {![dict exists $nets $input]} {
      dict set nets $input 1
      lappend batch $inst
    }
  }
  if {[llength $batch] == 0} {
    break
  }
  while {[llength $batch] > 0} {
    set entries [lmap inst $batch {bypass $inst}]
    estimate_parasitics -placement
    lassign [sink_times $sinks] new_earliest new_latest new_times
    if {$new_latest <= $latest + 0.002
        && $new_latest - $new_earliest <= max($trim_skew, $latest - $earliest) + 0.002} {
      foreach entry $entries {
        lassign $entry inst input output loads
        odb::dbNet_destroy $output
        odb::dbInst_destroy $inst
        incr trimmed
      }
      lassign [list $new_earliest $new_latest $new_times] earliest latest times
      puts [format "insertion: round %d, %d delay buffers out, sinks %.3f to %.3f ns" \
        [expr {$round + 1}] [llength $entries] $earliest $latest]
      break
    }
    foreach entry [lreverse $entries] {
      restore $entry
    }
    if {[llength $batch] == 1} {
      dict set rejected [lindex $batch 0] 1
    }
    set batch [lrange $batch 0 [expr {[llength $batch] / 2 - 1}]]
  }
}
estimate_parasitics -placement
lassign [sink_times $sinks] earliest latest times
puts [format "insertion: latest sink %.3f ns before and %.3f ns after, skew %.3f ns" \
  $before $latest [expr {$latest - $earliest}]]
puts "delay buffers taken out for insertion: $trimmed"
repair_clock_slew

# Clock arrival at the branch gates
foreach gate $branch_gates {
  set name     [$gate getName]
  set arrivals {}
  for {set index 1} {$index <= [dict get $branch_points $name]} {incr index} {
    set copy [expr {$index == 1 ? $name : "${name}_$index"}]
    if {[$block findInst $copy] ne "NULL"} {
      lappend arrivals [get_property [get_pins $copy/CLK] arrival_max_rise]
    }
  }
  puts [format "branch gate %s: %d gates, clock arrival %.3f to %.3f ns" $name [llength $arrivals] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

detailed_placement

# Legalization moves a few new tree buffers off blockages, by up to 180 um.
repair_clock_slew

# =============================================================================
# Late branches
# =============================================================================

# While the latest core_clk sink lies past 2.35 ns at the slow corner, the
# buffer behind a clock gate on its path whose next size up gains the most
# takes that size. A branch gate adds about 0.18 ns to the subtree that it
# heads, and this takes most of it back. Gated buffers stop with their gate
# in idle, so this costs no idle power, and the ECO stage speeds up the
# free-running tree itself.
set late_target 2.35

# Buffers between a sink and the highest clock gate above it, none if the
# sink has no gate. Behind a branch gate this takes in the branch's part of
# the trunk.
proc gated_buffers {iterm} {
  set buffers {}
  set gated   {}
  set net [$iterm getNet]
  while {[set driver [driver_iterm $net]] ne "NULL"} {
    set inst [$driver getInst]
    if {[is_clock_gate $inst]} {
      set gated $buffers
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    if {![is_buffer $inst]} {
      break
    }
    lappend buffers $inst
    set net [[$inst findITerm A] getNet]
  }
  return $gated
}

set upsized_late 0
for {set round 0} {$round < 40} {incr round} {
  estimate_parasitics -placement
  lassign [sink_times $sinks] earliest latest times
  if {$latest <= $late_target} {
    break
  }
  set late_sink [lindex $sinks [lsearch -exact -real $times $latest]]
  set best ""
  foreach inst [gated_buffers $late_sink] {
    set master [$inst getMaster]
    set size   [lsearch -exact $clock_sizes [$master getName]]
    if {$size < 0 || $size >= [llength $clock_sizes] - 1} {
      continue
    }
    set larger [lindex $clock_sizes [expr {$size + 1}]]
    $inst swapMaster [[ord::get_db] findMaster $larger]
    estimate_parasitics -placement
    lassign [sink_times $sinks] new_earliest new_latest
    $inst swapMaster $master
    set gain [expr {$latest - $new_latest}]
    if {$new_latest - $new_earliest <= max($trim_skew, $latest - $earliest) && ($best eq "" || $gain > [lindex $best 0])} {
      set best [list $gain $inst $larger]
    }
  }
  if {$best eq "" || [lindex $best 0] < 0.005} {
    break
  }
  [lindex $best 1] swapMaster [[ord::get_db] findMaster [lindex $best 2]]
  incr upsized_late
}
estimate_parasitics -placement
lassign [sink_times $sinks] earliest latest times
puts [format "late branches: %d gated buffers upsized, sinks %.3f to %.3f ns" $upsized_late $earliest $latest]

detailed_placement
estimate_parasitics -placement

file mkdir $build_dir/reports
report_clock_trees "slow+fast" $build_dir/reports/5_2_cts_clock_estimate.rpt

# =============================================================================
# Timing repair
# =============================================================================

# Hold is repaired at the slow and the fast corner together. The SRAM address
# and data inputs need up to 1.38 ns of hold at the slow corner.
apb_targets set
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.1 -skip_last_gasp -skip_buffer_removal
repair_timing -hold  -hold_margin  0.1 -max_buffer_percent 30 -skip_buffer_removal

detailed_placement
if {[llength [info procs hold_port_buffers]]} {
  hold_port_buffers
}
check_placement -verbose

estimate_parasitics -placement
apb_targets reset

# Every clock port buffer must stay at its pin through legalization
foreach buffer $port_buffers name $clock_ports {
  set distance [port_distance [$block findBTerm $name] $buffer]
  puts [format "clock port %s: buffer %s %.1f um from the pin" $name [$buffer getName] [expr {double($distance) / $dbu_per_um}]]
  if {$distance > $port_reach} {
    utl::error FLW 52 "the buffer of clock port $name is not within 15 um of its pin"
  }
}

set report_stage 5_2_cts
source flow/vma/place_reports.tcl
report_clock_buffers $build_dir/reports/5_2_cts_clock_buffers.rpt

# =============================================================================
# Checks and database
# =============================================================================

# Every sink of a branch must be clocked from a gate of that branch
set faults [branch_gate_faults $block $branch_sink_pins]
puts "branch sinks: [llength $branch_sink_pins], clocked from another gate: [llength $faults]"
foreach fault [lrange $faults 0 19] {
  puts "  $fault"
}
if {[llength $faults] > 0} {
  utl::error FLW 55 "[llength $faults] branch sinks are not clocked from their branch gate"
}

global_connect
check_constraints
save_stage 5_2_cts
write_def $build_dir/5_2_cts.def
