# -----------------------------------------------------------------------------
# spare_cells.tcl : spare-cell groups planned and fixed at the floorplan
# -----------------------------------------------------------------------------

# Sourced by floorplan.tcl once the rows are cut and the keep-outs are in
# place. Every spare instance is named spare_<region>_<index>_<role>, which
# the scan stitching, the checks and the spare-cell map rely on.

# =============================================================================
# Group contents
# =============================================================================

# Cells of one group, in the two rows that it takes. The tie_high and tie_low
# cells keep a free fanout for a fix. Every other spare input is tied through
# the *_inputs cells, up to 8 pins each, since the Liberty fanout limit of 8
# binds tie cells too. One antenna diode serves a fix's longest new net.
set spare_flop_master sg13g2_sdfrbpq_1
set spare_rows {
  {flop_0            sg13g2_sdfrbpq_1
   tie_high_inputs_0 sg13g2_tiehi
   flop_1            sg13g2_sdfrbpq_1
   tie_low_inputs_0  sg13g2_tielo
   tie_low_inputs_1  sg13g2_tielo
   antenna           sg13g2_antennanp}
  {nand2             sg13g2_nand2_1
   nor2              sg13g2_nor2_1
   aoi21             sg13g2_a21oi_1
   oai21             sg13g2_o21ai_1
   mux2              sg13g2_mux2_1
   xor2              sg13g2_xor2_1
   inverter_0        sg13g2_inv_1
   inverter_1        sg13g2_inv_1
   buffer            sg13g2_buf_4
   delay_0           sg13g2_dlygate4sd3_1
   delay_1           sg13g2_dlygate4sd3_1
   tie_high          sg13g2_tiehi
   tie_low           sg13g2_tielo}
}
set spare_tie_fanout 8
set spare_cell_gap   1

# =============================================================================
# Regions
# =============================================================================

# Groups stand on a regular grid in each region of standard-cell rows: the
# northern band (MAC lanes, raster, register file and APB corner), the centre
# between the SRAM stacks, and each SRAM pin channel. The counts keep every
# row within about 150 um of a group's cells at 41 groups, about 2.4% of the
# standard-cell area. Channels are left out of the centre's grid, since their
# read registers and drivers get groups of their own.
set centre_x0 [expr {$stack_x(0) + $sram_width + $halo}]
set centre_x1 [expr {$stack_x(1) - $halo}]
set north_y0  [expr {$stack_top + $halo}]

set spare_regions [list \
  [list north  $core_x0   $north_y0 $core_x1   $core_y1  9 2] \
  [list centre $centre_x0 $core_y0  $centre_x1 $north_y0 3 5]]
foreach frame {0 1} {
  set x0 [expr {$frame == 0 ? $core_x0 : $stack_x(1)}]
  set x1 [expr {$frame == 0 ? $stack_x(0) + $sram_width : $core_x1}]
  foreach {lower upper} {0 1 2 3} {
    lappend spare_regions [list channel $x0 [expr {[sram_edge $frame $lower top] + $halo}] \
      $x1 [expr {[sram_edge $frame $upper bottom] - $halo}] 2 1]
  }
}

# =============================================================================
# Placement
# =============================================================================

proc row_at_point {x y} {
  global block
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      return $row
    }
  }
  return NULL
}

# The group's two rows are centred on (x, y) in um. Each cell is fixed on its
# site with the row's orientation, one site apart from the next.
proc place_spare_group {group x y} {
  global block dbu spare_rows spare_cell_gap site_width row_height core_y0
  set site   [expr {round($site_width * $dbu)}]
  set row_y  [expr {round(($core_y0 + $row_height * floor(($y - $core_y0) / $row_height)) * $dbu)}]
  set insts  {}
  foreach cells $spare_rows {
    set width 0
    foreach {role master_name} $cells {
      set width [expr {$width + [[[ord::get_db] findMaster $master_name] getWidth] + $spare_cell_gap * $site}]
    }
    set x0 [expr {$site * round(($x * $dbu - $width / 2.0) / $site)}]
    set row [row_at_point $x0 $row_y]
    if {$row eq "NULL" || [row_at_point [expr {$x0 + $width}] $row_y] ne $row} {
      utl::error FLW 15 [format "spare group %s has no row for %.1f um at (%.1f, %.1f) um" \
        $group [expr {double($width) / $dbu}] [expr {double($x0) / $dbu}] [expr {double($row_y) / $dbu}]]
    }
    foreach {role master_name} $cells {
      set master [[ord::get_db] findMaster $master_name]
      set inst   [odb::dbInst_create $block $master spare_${group}_$role]
      $inst setOrient [$row getOrient]
      $inst setLocation $x0 $row_y
      $inst setPlacementStatus FIRM
      lappend insts $inst
      set x0 [expr {$x0 + [$master getWidth] + $spare_cell_gap * $site}]
    }
    set row_y [expr {$row_y + round($row_height * $dbu)}]
  }
  return $insts
}

# =============================================================================
# Connections
# =============================================================================

proc signal_pins {inst io_type} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq $io_type} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Input pins of one value shared out over the group's tie cells for them
proc tie_spare_pins {group value pins} {
  global block spare_tie_fanout
  set index 0
  while {[llength $pins] > 0} {
    set tie [$block findInst spare_${group}_tie_${value}_inputs_$index]
    if {$tie eq "NULL"} {
      utl::error FLW 16 "spare group $group has [llength $pins] $value inputs left and no tie cell for them"
    }
    set net [odb::dbNet_create $block spare_${group}_tie_${value}_$index]
    [lindex [signal_pins $tie OUTPUT] 0] connect $net
    foreach iterm [lrange $pins 0 [expr {$spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
    set pins [lrange $pins $spare_tie_fanout end]
    incr index
  }
}

# Spare flops hold D low and reset inactive, and take scan_en on SCE. They
# are clocked from core_clk until the scan stitching after placement moves
# them behind the nearest register-group clock gate, closed in idle, so that
# they are timed, shift with their chain and cost no idle power. Other spare
# inputs are tied, high as far as the tie-high cell has room, and every
# output is open.
set clock_net  [[$block findBTerm core_clk] getNet]
set scan_net   [[$block findBTerm scan_en] getNet]
set groups     {}
set spare_area 0.0
foreach region $spare_regions {
  lassign $region name x0 y0 x1 y1 columns rows
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set group "${name}_[llength [lsearch -all -index 0 $groups $name]]"
      set x [expr {$x0 + ($x1 - $x0) * ($column + 0.5) / $columns}]
      set y [expr {$y0 + ($y1 - $y0) * ($row + 0.5) / $rows}]
      set insts [place_spare_group $group $x $y]

      set high_pins {}
      set low_pins  {}
      foreach inst $insts {
        set master [$inst getMaster]
        if {[$master getName] eq $spare_flop_master} {
          [$inst findITerm CLK] connect $clock_net
          [$inst findITerm SCE] connect $scan_net
          lappend high_pins [$inst findITerm RESET_B]
          lappend low_pins  [$inst findITerm D]
        } elseif {![is_tie_cell $master] && ![is_antenna_cell $master]} {
          lappend low_pins {*}[signal_pins $inst INPUT]
        }
      }
      set room [expr {$spare_tie_fanout - [llength $high_pins] % $spare_tie_fanout}]
      lappend high_pins {*}[lrange $low_pins end-[expr {$room - 1}] end]
      set low_pins [lrange $low_pins 0 end-$room]
      tie_spare_pins $group high $high_pins
      tie_spare_pins $group low  $low_pins

      foreach inst $insts {
        set spare_area [expr {$spare_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
      }
      lappend groups [list $name $group $insts]
    }
  }
}

# =============================================================================
# Reach and area
# =============================================================================

# Points every 10 um along the middle of every row, against the nearest
# group's bounding box
set spare_reach 155.0
set boxes {}
foreach entry $groups {
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  foreach inst [lindex $entry 2] {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  lappend boxes [list $x0 $y0 $x1 $y1]
}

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
      set dx [expr {max(0, $x0 - $x, $x - $x1)}]
      set dy [expr {max(0, $y0 - $y, $y - $y1)}]
      set nearest [expr {min($nearest, hypot($dx, $dy))}]
    }
    if {$nearest > $farthest} {
      set farthest $nearest
      set far_at   [list $x $y]
    }
  }
}
set farthest [expr {$farthest / $dbu}]

set spare_area [expr {$spare_area / ($dbu * $dbu)}]
set spare_share [expr {100.0 * $spare_area / $cell_area}]
set spare_cells [llength [concat {*}[lmap entry $groups {lindex $entry 2}]]]
foreach name {north centre channel} {
  puts [format "spare groups %-8s %4d" $name [llength [lsearch -all -index 0 $groups $name]]]
}
puts [format "spare cells           %8d in %d groups  %12.0f um2  %.2f %% of the standard-cell area" \
  $spare_cells [llength $groups] $spare_area $spare_share]
puts [format "spare reach           %8.1f um, farthest row point at (%.1f, %.1f) um" $farthest \
  [expr {double([lindex $far_at 0]) / $dbu}] [expr {double([lindex $far_at 1]) / $dbu}]]
if {$farthest > $spare_reach} {
  utl::error FLW 17 [format "a row point lies %.1f um from the nearest spare group" $farthest]
}
if {$spare_share < 2.0 || $spare_share > 2.5} {
  utl::error FLW 18 [format "spare cells take %.2f %% of the standard-cell area, outside 2.0 to 2.5 %%" $spare_share]
}
