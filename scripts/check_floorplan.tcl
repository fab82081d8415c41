# -----------------------------------------------------------------------------
# check_floorplan.tcl : floorplan, pin and scan targets of vma
# -----------------------------------------------------------------------------

source flow/vma/common.tcl

set placed_db    [expr {[info exists ::env(VMA_CHECK_DB)] ? $::env(VMA_CHECK_DB) : "build/vma/5_place.odb"}]
set floorplan_db [expr {[info exists ::env(VMA_CHECK_FLOORPLAN_DB)] ? $::env(VMA_CHECK_FLOORPLAN_DB) : "[file dirname $placed_db]/2_floorplan.odb"}]

set die_um      {2234.40 1508.22}
set core_um     {20.16 22.68 2214.24 1485.54}
set utilization {51.0 55.0}
set aspect      {1.45 1.55}
set channel     {60.0 80.0}
set stack_limit 1100.0
set halo        5.0
set orient_west {lower R180 upper MY}
set orient_east {lower MX upper R0}
set spare_share {2.0 2.5}
set spare_reach 155.0
set spare_roles {
  flop_0 scan flop_1 scan nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 aoi21 sg13g2_a21oi_1
  oai21 sg13g2_o21ai_1 mux2 sg13g2_mux2_1 xor2 sg13g2_xor2_1 inverter_0 sg13g2_inv_1
  inverter_1 sg13g2_inv_1 buffer sg13g2_buf_4 delay_0 sg13g2_dlygate4sd3_1
  delay_1 sg13g2_dlygate4sd3_1 tie_high sg13g2_tiehi tie_low sg13g2_tielo
}

# A derivative on an outline of its own is held to a largest die area
# (VMA_CHECK_DIE_AREA_MAX, um2) with the aspect ratio taken of the die, to
# the margins of the fixed outline, and to the utilization band of its plan
# (VMA_CHECK_UTILIZATION and VMA_CHECK_ASPECT, each "low high").
set die_area_max ""
foreach {variable setting count} {VMA_CHECK_UTILIZATION utilization 2 VMA_CHECK_ASPECT aspect 2 VMA_CHECK_DIE_AREA_MAX die_area_max 1} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    continue
  }
  set value $::env($variable)
  if {[llength $value] != $count || [llength [lsearch -all -not -regexp $value {^[0-9]+(\.[0-9]*)?$}]] > 0} {
    puts "FAIL  $variable is '$value', not $count numbers"
    exit 1
  }
  set $setting $value
}

set failures 0
proc fail {message} {
  global failures
  puts "FAIL  $message"
  incr failures
}
proc pass {message} {
  puts "pass  $message"
}

foreach file [list $placed_db $floorplan_db] {
  if {![file readable $file]} {
    puts "FAIL  cannot read $file"
    exit 1
  }
}

# =============================================================================
# Utilization at the floorplan
# =============================================================================

set database [odb::dbDatabase_create]
odb::read_db $database $floorplan_db
set block [[$database getChip] getBlock]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set used  0.0
set spare_used 0.0
set cell_used  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {double([$master getWidth]) * [$master getHeight]}]
  set used   [expr {$used + $area}]
  if {[string match spare_* [$inst getName]]} {
    set spare_used [expr {$spare_used + $area}]
    set planned([$inst getName]) [concat [$inst getLocation] [$inst getOrient]]
  } elseif {![$master isBlock]} {
    set cell_used [expr {$cell_used + $area}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set percent   [expr {100.0 * $used / $core_area}]
lassign $utilization low high
if {$percent < $low || $percent > $high} {
  fail [format "utilization at the floorplan %.1f %% is outside %.0f to %.0f %%" $percent $low $high]
} else {
  pass [format "utilization at the floorplan %.1f %%" $percent]
}
odb::dbDatabase_destroy $database

# =============================================================================
# Outline and layers
# =============================================================================

read_libraries
read_db $placed_db
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

set outline [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]] \
                 [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
if {$die_area_max eq ""} {
  set fixed   [concat 0 0 $die_um $core_um]
  set differs 0
  foreach value $outline wanted $fixed {
    if {abs($value - $wanted) > 0.001} {
      set differs 1
    }
  }
  if {$differs} {
    fail "die and core ($outline um) are not the fixed outline ($fixed um)"
  } else {
    pass [format "fixed outline, die %.2f x %.2f um" {*}$die_um]
  }

  set ratio [expr {double([$core dx]) / [$core dy]}]
  lassign $aspect low high
  if {$ratio < $low || $ratio > $high} {
    fail [format "core aspect ratio %.3f is outside %.2f to %.2f" $ratio $low $high]
  } else {
    pass [format "core %.1f x %.1f um, aspect ratio %.3f" [um [$core dx]] [um [$core dy]] $ratio]
  }
} else {
  lassign $outline die_x0 die_y0 die_x1 die_y1 core_x0 core_y0 core_x1 core_y1
  set die_width  [expr {$die_x1 - $die_x0}]
  set die_height [expr {$die_y1 - $die_y0}]
  set die_area   [expr {$die_width * $die_height}]
  if {$die_x0 != 0 || $die_y0 != 0} {
    fail "die starts at ($die_x0, $die_y0) um, not at the origin"
  }
  if {$die_area > $die_area_max} {
    fail [format "die %.2f x %.2f um, %.0f um2, is above %.0f um2" $die_width $die_height $die_area $die_area_max]
  } else {
    pass [format "die %.2f x %.2f um, %.0f um2 of at most %.0f um2" $die_width $die_height $die_area $die_area_max]
  }

  set margins [list $core_x0 $core_y0 [expr {$die_x1 - $core_x1}] [expr {$die_y1 - $core_y1}]]
  set fixed   [list [lindex $core_um 0] [lindex $core_um 1] \
    [expr {[lindex $die_um 0] - [lindex $core_um 2]}] [expr {[lindex $die_um 1] - [lindex $core_um 3]}]]
  set differs 0
  foreach value $margins wanted $fixed {
    if {abs($value - $wanted) > 0.001} {
      set differs 1
    }
  }
  if {$differs} {
    fail [format "core margins (%.2f %.2f %.2f %.2f um) are not those of the fixed outline (%.2f %.2f %.2f %.2f um)" \
      {*}$margins {*}$fixed]
  }

  set ratio [expr {$die_width / $die_height}]
  lassign $aspect low high
  if {$ratio < $low || $ratio > $high} {
    fail [format "die aspect ratio %.3f is outside %.2f to %.2f" $ratio $low $high]
  } else {
    pass [format "core %.1f x %.1f um, die aspect ratio %.3f" [um [$core dx]] [um [$core dy]] $ratio]
  }
}

set metal5      [[$tech findLayer Metal5] getRoutingLevel]
set top_routing [$block getMaxRoutingLayer]
if {$top_routing == 0} {
  fail "the database sets no signal routing layers"
} elseif {$top_routing > $metal5} {
  fail "signal routing reaches [[$tech findRoutingLayer $top_routing] getName], above Metal5"
} else {
  pass "signal routing from [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName] to [[$tech findRoutingLayer $top_routing] getName]"
}

set topmetal2 [$tech findLayer TopMetal2]
set decoder   [odb::dbWireDecoder]
set shapes    0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $topmetal2} {
        incr shapes
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
      if {[$decoder getLayer] eq $topmetal2} {
        incr shapes
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box getTechLayer] eq $topmetal2} {
        incr shapes
      }
    }
  }
}
if {$shapes > 0} {
  fail "$shapes shapes on TopMetal2"
} else {
  pass "TopMetal2 is empty"
}

# =============================================================================
# SRAM stacks
# =============================================================================

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_name} {
    continue
  }
  if {![regexp {\[(\d+)\\?\]} [$inst getName] -> index]} {
    fail "no bank index in [$inst getName]"
    continue
  }
  lappend srams [list $index $inst]
}
set srams [lsort -integer -index 0 $srams]
if {[llength $srams] != 8} {
  fail "[llength $srams] SRAMs instead of 8"
}

set stack_top 0
foreach entry $srams {
  lassign $entry index inst
  set frame [expr {$index / 4}]
  set bank  [expr {$index % 4}]
  set side  [expr {$bank % 2 ? "upper" : "lower"}]
  set box   [$inst getBBox]
  set stack_top [expr {max($stack_top, [$box yMax])}]
  set box_of($index) $box

  set expected [dict get [expr {$frame == 0 ? $orient_west : $orient_east}] $side]
  if {[$inst getOrient] ne $expected} {
    fail "SRAM $index (frame $frame, bank $bank) is [$inst getOrient], not $expected"
  }
  if {$frame == 0 && [$box xMin] != [$core xMin]} {
    fail "SRAM $index is not against the west edge of the core"
  }
  if {$frame == 1 && [$core xMax] - [$box xMax] >= 0.48 * $dbu} {
    fail "SRAM $index is not against the east edge of the core"
  }
}
if {[um [expr {$stack_top - [$core yMin]}]] > $stack_limit} {
  fail [format "SRAM stacks reach %.1f um above the core's bottom edge" [um [expr {$stack_top - [$core yMin]}]]]
}

lassign $channel low high
foreach {lower upper} {0 1 2 3 4 5 6 7} {
  if {![info exists box_of($lower)] || ![info exists box_of($upper)]} {
    continue
  }
  set gap [um [expr {[$box_of($upper) yMin] - [$box_of($lower) yMax]}]]
  if {$gap < $low || $gap > $high} {
    fail [format "pin channel between SRAMs %d and %d is %.1f um" $lower $upper $gap]
  }
}
if {$failures == 0} {
  pass [format "SRAM stacks and channels, stacks end %.1f um above the core's bottom edge" \
    [um [expr {$stack_top - [$core yMin]}]]]
}

# =============================================================================
# Keep-outs
# =============================================================================

set keepouts {}
foreach entry $srams {
  set box [lindex $entry 1]
  set box [[lindex $entry 1] getBBox]
  set margin [expr {round($halo * $dbu)}]
  lappend keepouts [list "halo of SRAM [lindex $entry 0]" \
    [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] == 0 && ![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend keepouts [list "placement blockage" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout label x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      if {$intruders < 5} {
        puts "      [$inst getName] lies in the $label"
      }
      incr intruders
      break
    }
  }
}
if {$intruders > 0} {
  fail "$intruders standard cells in keep-outs"
} else {
  pass "[llength $keepouts] keep-outs free of standard cells"
}

# =============================================================================
# Pins
# =============================================================================

proc pin_shape {bterm} {
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    return {}
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc pin_edge {shape} {
  global die
  lassign $shape layer x0 y0 x1 y1
  if {$x0 == [$die xMin]} { return west }
  if {$x1 == [$die xMax]} { return east }
  if {$y0 == [$die yMin]} { return south }
  if {$y1 == [$die yMax]} { return north }
  return inside
}

set rules {
  {^dac_}                          north
  {^(apb_pclk|apb_presetn)$}       north
  {^scan_(in|out)\[7\]$}           north
  {^(sensor_|axis_|id_strap|scan_)} south
  {^(core_clk|core_rst_n)$}        south
  {^(w_apb_|w_frame_start$)}       west
  {^(e_apb_|e_frame_start$)}       east
}

set misplaced 0
set layers_ok 1
set supply_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "TopMetal1"} {
          fail "supply pin $name has a shape on [[$box getTechLayer] getName]"
        }
        incr supply_pins
      }
    }
    continue
  }
  set shape [pin_shape $bterm]
  if {$shape eq ""} {
    fail "pin $name has no single shape"
    continue
  }
  set edge [pin_edge $shape]
  set routing [[$tech findLayer [lindex $shape 0]] getRoutingLevel]
  if {$routing == 0 || $routing > $metal5} {
    fail "pin $name is on [lindex $shape 0]"
  }
  set wanted ""
  foreach {pattern side} $rules {
    if {[regexp $pattern $name]} {
      set wanted $side
      break
    }
  }
  if {$wanted eq ""} {
    fail "pin $name belongs to no edge"
  } elseif {$edge ne $wanted} {
    fail "pin $name is on the $edge edge, not the $wanted edge"
    incr misplaced
  }
  set shape_of($name) $shape
}

set die_width [um [$die dx]]
foreach name {core_clk core_rst_n} {
  if {[info exists shape_of($name)]} {
    set x [um [expr {([lindex $shape_of($name) 1] + [lindex $shape_of($name) 3]) / 2}]]
    if {abs($x - $die_width / 2) > 0.1 * $die_width} {
      fail [format "pin %s at x = %.1f um is not at the south centre" $name $x]
    }
  }
}
foreach name {apb_pclk apb_presetn} {
  if {[info exists shape_of($name)]} {
    set x [um [lindex $shape_of($name) 1]]
    if {$x > 0.1 * $die_width} {
      fail [format "pin %s at x = %.1f um is not at the west end" $name $x]
    }
  }
}

set twins 0
foreach name [array names shape_of] {
  if {![regexp {^w_(apb_.*|frame_start)$} $name -> field]} {
    continue
  }
  set twin "e_$field"
  if {![info exists shape_of($twin)]} {
    fail "pin $name has no east twin"
    continue
  }
  lassign $shape_of($name) west_layer wx0 wy0 wx1 wy1
  lassign $shape_of($twin) east_layer ex0 ey0 ex1 ey1
  if {$west_layer ne $east_layer || $wy0 != $ey0 || $wy1 != $ey1 || ($wx1 - $wx0) != ($ex1 - $ex0)} {
    fail "pins $name and $twin differ in height, layer or size"
    continue
  }
  if {$wy0 < $stack_top} {
    fail "pin $name lies beside the SRAM stacks"
    continue
  }
  incr twins
}
if {$supply_pins == 0} {
  fail "no VDD or VSS pins"
}
if {$misplaced == 0} {
  pass "[llength [array names shape_of]] signal pins on their edges, $twins west/east twins matched, $supply_pins supply pin shapes on TopMetal1"
}

# =============================================================================
# Port buffers
# =============================================================================

# Every switching signal port reaches exactly one cell, antenna diodes aside:
# a buffer within 15 um of the pin, counted from the core edge. Clock ports
# count once the tree is built, which leaves each with a few loads.
set ::clock_tree_built 0
read_constraints
set tree_built 1
foreach name [clock_ports] {
  if {[llength [[[$block findBTerm $name] getNet] getITerms]] > 8} {
    set tree_built 0
  }
}
set ::clock_tree_built $tree_built

set faults [port_buffer_faults 15.0]
foreach fault $faults {
  fail "port [[lindex $fault 0] getName] [lindex $fault 2]"
}
if {[llength $faults] == 0} {
  pass "[llength [switching_ports]] switching ports each reach one buffer within 15 um[expr {$tree_built ? "" : ", clock ports left until the tree is built"}]"
}

# =============================================================================
# Scan flip-flops
# =============================================================================

set flops   0
set scanned 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match sg13g2_*lgcp_* [$master getName]]} {
    continue
  }
  incr flops
  if {[$master findMTerm SCE] ne "NULL"} {
    incr scanned
  }
}
if {$scanned == 0} {
  puts "note  no scan flip-flops yet, scan not judged"
} elseif {$scanned != $flops} {
  fail "[expr {$flops - $scanned}] of $flops flip-flops are not scan flip-flops"
} else {
  pass "all $flops flip-flops are scan flip-flops"
}

# =============================================================================
# Spare cells
# =============================================================================

# Groups are found by name (spare_<group>_<role>). Each holds the planned
# cells, fixed where the floorplan put them, with its inputs on tie cells of
# its own and a tie-high and a tie-low cell with free fanout.
set spare_groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_([a-z]+_\d+)_(.+)$} [$inst getName] -> group role]} {
    dict set spare_groups $group $role $inst
  }
}

set incomplete 0
set moved      0
set untied     0
set boxes      {}
dict for {group cells} $spare_groups {
  foreach {role wanted} $spare_roles {
    if {![dict exists $cells $role]} {
      fail "spare group $group has no $role"
      incr incomplete
      continue
    }
    set master [[dict get $cells $role] getMaster]
    if {$wanted eq "scan" ? [$master findMTerm SCE] eq "NULL" : [$master getName] ne $wanted} {
      fail "spare group $group has [$master getName] as $role"
      incr incomplete
    }
  }
  foreach role {tie_high tie_low} {
    if {[dict exists $cells $role]} {
      foreach iterm [[dict get $cells $role] getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          fail "spare group $group has its $role cell in use"
          incr incomplete
        }
      }
    }
  }

  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  dict for {role inst} $cells {
    set name [$inst getName]
    if {![info exists planned($name)] || [concat [$inst getLocation] [$inst getOrient]] ne $planned($name)
        || [$inst getPlacementStatus] ni {FIRM LOCKED}} {
      if {$moved < 5} {
        puts "      $name ([$inst getPlacementStatus]) is not fixed where the floorplan put it"
      }
      incr moved
    }
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]

    # Inputs on tie cells, except the scan and clock pins of the flops
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {SCD SCE CLK}} {
        continue
      }
      set net [$iterm getNet]
      set tied 0
      if {$net ne "NULL"} {
        foreach driver [$net getITerms] {
          if {[$driver isOutputSignal] && [is_tie_cell [[$driver getInst] getMaster]]
              && [llength [$net getITerms]] <= 9} {
            set tied 1
          }
        }
      }
      if {!$tied && ![is_antenna_cell [$inst getMaster]]} {
        if {$untied < 5} {
          puts "      [$inst getName]/[[$iterm getMTerm] getName] is not on a tie cell of at most 8 loads"
        }
        incr untied
      }
    }
  }
  lappend boxes [list $x0 $y0 $x1 $y1]
}

if {[dict size $spare_groups] == 0} {
  fail "no spare-cell groups"
} else {
  if {$moved > 0} {
    fail "$moved spare cells are not fixed where the floorplan put them"
  }
  if {$untied > 0} {
    fail "$untied spare inputs are not tied"
  }

  # Every row within reach of a group, points every 10 um along each row
  set step     [expr {round(10.0 * $dbu)}]
  set farthest 0.0
  set far_at   {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y   [expr {([$box yMin] + [$box yMax]) / 2}]
    for {set x [$box xMin]} {$x <= [$box xMax]} {incr x $step} {
      set nearest 1e12
      foreach group_box $boxes {
        lassign $group_box x0 y0 x1 y1
        set nearest [expr {min($nearest, hypot(max(0, $x0 - $x, $x - $x1), max(0, $y0 - $y, $y - $y1)))}]
      }
      if {$nearest > $farthest} {
        set farthest $nearest
        set far_at   [list [um $x] [um $y]]
      }
    }
  }
  set farthest [um $farthest]
  if {$farthest > $spare_reach} {
    fail [format "row point (%.1f, %.1f) um lies %.1f um from the nearest spare group" {*}$far_at $farthest]
  }

  # Groups of their own in each SRAM pin channel and in the northern band
  set channels 0
  foreach {lower upper} {0 1 2 3 4 5 6 7} {
    if {![info exists box_of($lower)] || ![info exists box_of($upper)]} {
      continue
    }
    set cy0 [$box_of($lower) yMax]
    set cy1 [$box_of($upper) yMin]
    set found 0
    foreach group_box $boxes {
      lassign $group_box x0 y0 x1 y1
      if {$y0 >= $cy0 && $y1 <= $cy1 && $x0 >= [$box_of($lower) xMin] && $x1 <= [$box_of($lower) xMax]} {
        incr found
      }
    }
    if {$found == 0} {
      fail "no spare group in the pin channel between SRAMs $lower and $upper"
    } else {
      incr channels
    }
  }
  set north 0
  foreach group_box $boxes {
    if {[lindex $group_box 1] >= $stack_top} {
      incr north
    }
  }
  if {$north == 0} {
    fail "no spare group in the northern band"
  }

  set share [expr {100.0 * $spare_used / $cell_used}]
  lassign $spare_share low high
  if {$share < $low || $share > $high} {
    fail [format "spare cells take %.2f %% of the standard-cell area, outside %.1f to %.1f %%" $share $low $high]
  }
  if {$moved == 0 && $untied == 0 && $incomplete == 0 && $farthest <= $spare_reach && $share >= $low && $share <= $high} {
    pass [format "%d spare groups, %d in the northern band and some in each of the %d pin channels, %.2f %% of the standard-cell area, every row within %.1f um" \
      [dict size $spare_groups] $north $channels $share $farthest]
  }
}

# =============================================================================
# Verdict
# =============================================================================

if {$failures > 0} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: pass"
