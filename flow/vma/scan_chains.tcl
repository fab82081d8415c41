# -----------------------------------------------------------------------------
# scan_chains.tcl : vma scan chains stitched by placement
# -----------------------------------------------------------------------------

source flow/vma/common.tcl

load_stage 5_place

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# =============================================================================
# Spare flip-flops
# =============================================================================

# The floorplan clocks the spare flops from core_clk. Each group's flops now
# move behind the clock gate whose registers lie nearest the group, since
# every register-group gate is closed in idle and opens with scan_en in
# shift. The spare flops are then timed, shift with their domain's chain and
# draw no idle power. Gates that clock other gates or SRAMs are left out,
# because the tree stage takes the branch gates apart and the SRAM clock pins
# are macro sinks.
proc is_gate {inst} {
  return [string match sg13g2_*lgcp_* [[$inst getMaster] getName]]
}

proc gate_sinks {gate} {
  set output [[$gate findITerm GCLK] getNet]
  if {$output eq "NULL"} {
    return {}
  }
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {![$master isSequential] || [$master isBlock] || [is_gate [$iterm getInst]]} {
      return {}
    }
    lappend sinks [$iterm getInst]
  }
  return $sinks
}

proc inst_point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set gate_points {}
foreach inst [$block getInsts] {
  if {![is_gate $inst]} {
    continue
  }
  foreach sink [gate_sinks $inst] {
    if {![string match spare_* [$sink getName]]} {
      lappend gate_points [concat [inst_point $sink] [list $inst]]
    }
  }
}

set spare_groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(.+)_flop_\d+$} [$inst getName] -> group]} {
    dict lappend spare_groups $group $inst
  }
}

dict for {group flops} $spare_groups {
  set x 0
  set y 0
  foreach flop $flops {
    lassign [inst_point $flop] fx fy
    incr x $fx
    incr y $fy
  }
  set x [expr {$x / [llength $flops]}]
  set y [expr {$y / [llength $flops]}]
  set best ""
  foreach point $gate_points {
    set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance [lindex $point 2]]
    }
  }
  if {$best eq ""} {
    utl::error FLW 34 "no register-group clock gate for spare group $group"
  }
  lassign $best distance gate
  foreach flop $flops {
    set clock_pin [$flop findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect [[$gate findITerm GCLK] getNet]
  }
  puts [format "spare group %-10s %d flops behind %s, its nearest register %.0f um away" \
    $group [llength $flops] [$gate getName] [expr {double($distance) / $dbu}]]
}

# =============================================================================
# Scan flip-flops by clock domain
# =============================================================================

# Chains 0 to 6 take the core_clk flops and chain 7 the apb_pclk flops. The
# domain is the clock that reaches the flop's clock pin, through any clock gate.
set core_chains 7
set apb_chain   7

proc scan_flops {clock} {
  set flops {}
  foreach cell [all_registers -clock $clock -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm SCD] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

set core_flops [scan_flops core_clk]
set apb_flops  [scan_flops apb_pclk]

set scan_total 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_total
  }
}
if {[llength $core_flops] + [llength $apb_flops] != $scan_total} {
  utl::error FLW 30 "[llength $core_flops] core and [llength $apb_flops] APB scan flops, of $scan_total in the design"
}

# The first stage of a synchronizer may hold a metastable value, so no chain
# ends on one. Both synchronizer wrappers name that register meta.
proc first_stage {inst} {
  return [regexp {(^|\.)u_[a-z_]*(_sync|_reset)\.meta\$} [$inst getName]]
}

set first_stages 0
foreach inst [concat $core_flops $apb_flops] {
  incr first_stages [first_stage $inst]
}
puts "synchronizer first stages: $first_stages"
if {$first_stages != 6} {
  utl::error FLW 31 "expected 6 synchronizer first stages (4 vma_sync, 2 vma_reset_sync), found $first_stages"
}

# =============================================================================
# Ordering
# =============================================================================

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine through horizontal bands. The band height balances the wire
# across a band against the wire between bands for the flops' density.
proc serpentine {flops upward} {
  global dbu
  if {[llength $flops] == 0} {
    return {}
  }
  set points {}
  foreach inst $flops {
    lappend points [concat [centre $inst] [list $inst]]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set area [expr {double([lindex $xs end] - [lindex $xs 0] + $dbu) * ([lindex $ys end] - [lindex $ys 0] + $dbu)}]
  set row  [expr {3.78 * $dbu}]
  set band [expr {max($row, $row * round(sqrt(3.0 * $area / [llength $flops]) / $row))}]

  set bands {}
  foreach point $points {
    dict lappend bands [expr {int(([lindex $point 1] - [lindex $ys 0]) / $band)}] $point
  }
  set keys [lsort -integer [dict keys $bands]]
  if {!$upward} {
    set keys [lreverse $keys]
  }
  set order {}
  set eastward 1
  foreach key $keys {
    set sorted [lsort -integer -index 0 [dict get $bands $key]]
    if {!$eastward} {
      set sorted [lreverse $sorted]
    }
    foreach point $sorted {
      lappend order [lindex $point 2]
    }
    set eastward [expr {!$eastward}]
  }
  return $order
}

proc pin_centre {name} {
  global block
  set box [[$block findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc nearest {flops point skip_first_stages} {
  lassign $point px py
  set best ""
  set best_distance 0
  foreach inst $flops {
    if {$skip_first_stages && [first_stage $inst]} {
      continue
    }
    lassign [centre $inst] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# A chain runs north through the west half of its area and back south
# through the east half, so it starts and ends near the south-edge scan pins.
# The flop nearest the scan_in pin then moves to the start.
proc order_chain {flops chain} {
  set by_x [lsort -integer -index 0 [lmap inst $flops {list [lindex [centre $inst] 0] $inst}]]
  set half [expr {[llength $by_x] / 2}]
  set west [lmap entry [lrange $by_x 0 [expr {$half - 1}]] {lindex $entry 1}]
  set east [lmap entry [lrange $by_x $half end] {lindex $entry 1}]
  set order [concat [serpentine $west 1] [serpentine $east 0]]

  set first [nearest $order [pin_centre "scan_in\[$chain\]"] 0]
  set order [lsearch -all -inline -not -exact $order $first]
  return [concat [list $first] $order]
}

# At the top level the scan_out budget counts from the clock port, so no
# chain may end on a long wire. Each chain ends on the flop of its domain
# nearest its scan_out pin, taken out of the pool before the strips are cut,
# and the long hop to it lies on a shift path instead. No chain ends on a
# synchronizer first stage.
set chain_ends {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set last [nearest $core_flops [pin_centre "scan_out\[$chain\]"] 1]
  set core_flops [lsearch -all -inline -not -exact $core_flops $last]
  dict set chain_ends $chain $last
}
set last [nearest $apb_flops [pin_centre "scan_out\[$apb_chain\]"] 1]
set apb_flops [lsearch -all -inline -not -exact $apb_flops $last]
dict set chain_ends $apb_chain $last

# The core flops are cut into vertical strips of equal count, west to east.
set chains {}
set by_x [lsort -integer -index 0 [lmap inst $core_flops {list [lindex [centre $inst] 0] $inst}]]
set count [llength $by_x]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last  [expr {($chain + 1) * $count / $core_chains - 1}]
  set strip [lmap entry [lrange $by_x $first $last] {lindex $entry 1}]
  dict set chains $chain [list core_clk [concat [order_chain $strip $chain] [list [dict get $chain_ends $chain]]]]
}
dict set chains $apb_chain [list apb_pclk [concat [order_chain $apb_flops $apb_chain] [list [dict get $chain_ends $apb_chain]]]]

# =============================================================================
# Stitching
# =============================================================================

# Each scan port gets a buffer at its pin. The RTL ties scan_out low, and
# those tie cells are removed.
set port_buffer [[ord::get_db] findMaster sg13g2_buf_2]
set core        [$block getCoreArea]
set row_height  [[[lindex [$block getRows] 0] getSite] getHeight]

proc place_at_pin {inst bterm} {
  global core
  set box   [$bterm getBBox]
  set x     [expr {([$box xMin] + [$box xMax]) / 2 - [[$inst getMaster] getWidth] / 2}]
  $inst setLocation $x [$core yMin]
  $inst setPlacementStatus PLACED
}

proc output_net {inst} {
  global block
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

set wire_total 0
dict for {chain entry} $chains {
  lassign $entry clock flops

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set buffer  [odb::dbInst_create $block $port_buffer "scan_in_buffer_$chain"]
  set net     [odb::dbNet_create $block "scan_chain_${chain}_in"]
  [$buffer findITerm A] connect [$scan_in getNet]
  [$buffer findITerm X] connect $net
  place_at_pin $buffer $scan_in

  set previous $buffer
  set wire 0
  foreach inst $flops {
    [$inst findITerm SCD] connect $net
    lassign [centre $previous] x0 y0
    lassign [centre $inst] x1 y1
    incr wire [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set net [output_net $inst]
    set previous $inst
  }

  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set out_net  [$scan_out getNet]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    if {![string match sg13g2_tie* [[$tie getMaster] getName]]} {
      utl::error FLW 32 "scan_out\[$chain\] is driven by [$tie getName], not a tie cell"
    }
    $iterm disconnect
    odb::dbInst_destroy $tie
  }
  set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $out_net
  place_at_pin $buffer $scan_out

  dict set chains $chain [list $clock $flops [expr {double($wire) / $dbu}]]
  incr wire_total $wire
}

# =============================================================================
# Repair and legalization
# =============================================================================

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# =============================================================================
# Chains report
# =============================================================================

set report_dir $build_dir/reports
file mkdir $report_dir
set lines [list [format "%-5s %-8s %6s %9s %7s  %-48s %s" chain clock length "wire um" "end um" "first flop" "last flop"]]
dict for {chain entry} $chains {
  lassign $entry clock flops wire
  lassign [pin_centre "scan_out\[$chain\]"] px py
  lassign [centre [lindex $flops end]] x y
  lappend lines [format "%-5d %-8s %6d %9.0f %7.0f  %-48s %s" $chain $clock [llength $flops] $wire \
    [expr {double(abs($x - $px) + abs($y - $py)) / $dbu}] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  if {[first_stage [lindex $flops end]]} {
    utl::error FLW 33 "chain $chain ends on the synchronizer first stage [[lindex $flops end] getName]"
  }
}
lappend lines [format "scan wire, flop to flop, %.0f um" [expr {double($wire_total) / $dbu}]]
set file [open $report_dir/5_1_scan_chains.rpt w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]

# Chain order, one line a flop, for the shift simulation
set file [open $report_dir/5_1_scan_chains.txt w]
dict for {chain entry} $chains {
  foreach inst [lindex $entry 1] {
    puts $file "$chain [lindex $entry 0] [$inst getName]"
  }
}
close $file

# =============================================================================
# Checks and database
# =============================================================================

global_connect
check_constraints
save_stage 5_1_scan_chains
