# -----------------------------------------------------------------------------
# floorplan.tcl : vmac outline, tie cells, SRAM stacks, keep-outs and pins
# -----------------------------------------------------------------------------

source flow/vma/common.tcl

read_libraries
read_verilog $build_dir/1_synth.v
link_design vma
read_constraints
set_wire_parasitics

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# =============================================================================
# Netlist clean-up
# =============================================================================

# ABC's buffers are sized for a wire model that placement replaces.
remove_buffers

# =============================================================================
# Tie cells
# =============================================================================

# Synthesis drives every constant from one tie cell of each kind. Most
# constant pins are SRAM inputs (bit masks, BIST inputs, the unused write side
# of port A), which lie along the pin edge. One tie cell serves up to 8
# neighbouring pins of one SRAM within 40 um, since the Liberty fanout limit of
# 8 binds tie cells too. Any other constant load, such as a scan output before
# stitching, keeps a tie cell of its own.
set tie_fanout 8
set tie_span   [expr {40 * $dbu}]

set tie_loads [dict create]
set tie_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_tie_cell $master]} {
    continue
  }
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  set net [$output getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {$iterm eq $output} {
        continue
      }
      set load [$iterm getInst]
      if {[[$load getMaster] isBlock]} {
        set box [[$iterm getMTerm] getBBox]
        dict lappend tie_loads [list $master [$output getMTerm] [$load getName]] \
          [list [$box xMin] [$box yMin] $iterm]
      } else {
        dict lappend tie_loads [list $master [$output getMTerm] [$load getName]/[[$iterm getMTerm] getName]] \
          [list 0 0 $iterm]
      }
    }
    # A port is taken off the net first, since the net takes its ports along
    # when it is destroyed.
    foreach bterm [$net getBTerms] {
      dict lappend tie_loads [list $master [$output getMTerm] [$bterm getName]] [list 0 0 $bterm]
      $bterm disconnect
    }
    odb::dbNet_destroy $net
  }
  odb::dbInst_destroy $inst
  incr tie_cells
}

set tie_index 0
set tie_pins  0
dict for {key loads} $tie_loads {
  lassign $key master output
  set loads [lsort -integer -index 0 [lsort -integer -index 1 $loads]]
  set group {}
  foreach load [concat $loads [list {}]] {
    if {[llength $group] > 0 && ($load eq "" || [llength $group] == $tie_fanout
        || [lindex $load 0] - [lindex $group 0 0] > $tie_span)} {
      set tie [odb::dbInst_create $block $master tie_$tie_index]
      set net [odb::dbNet_create $block tie_net_$tie_index]
      [$tie getITerm $output] connect $net
      foreach entry $group {
        [lindex $entry 2] connect $net
        incr tie_pins
      }
      incr tie_index
      set group {}
    }
    if {$load ne ""} {
      lappend group $load
    }
  }
}
puts [format "tie cells             %8d for %d constant pins, in place of %d" $tie_index $tie_pins $tie_cells]

# =============================================================================
# Outline
# =============================================================================

set cell_area  0.0
set cell_count 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}

# The derivative's outline takes at most the locked area goal of
# 2,696,000 um2 (80% of release 1.3's die) at a width-to-height ratio of
# outline_ratio (1.4 to 1.6), with the die a whole number of rows high and of
# sites wide, since the margins are whole rows (6 x 3.78 um) and sites
# (42 x 0.48 um). The height is rounded down to a row and the width then
# taken as the widest that keeps the area within the goal. The margins hold
# the power ring as in release 1.3. The derivation of the outline from each
# region's cell area is in the specification, section 4.7.
set area_goal     2696000.0
set outline_ratio 1.4
set margin_x      20.16
set margin_y      22.68
set site_width    0.48
set row_height    3.78
set die_height  [expr {$row_height * floor(sqrt($area_goal / $outline_ratio) / $row_height)}]
set die_width   [expr {$site_width * floor($area_goal / $die_height / $site_width)}]
if {$die_width / $die_height > 1.6} {
  set die_height [expr {$die_height + $row_height}]
  set die_width  [expr {$site_width * floor($area_goal / $die_height / $site_width)}]
}
set die_height  [format %.2f $die_height]
set die_width   [format %.2f $die_width]
set core_width  [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$die_height - 2 * $margin_y}]
puts [format "outline ratio         %8.3f (planned %.2f), area %.0f um2 of at most %.0f" \
  [expr {$die_width / $die_height}] $outline_ratio [expr {$die_width * $die_height}] $area_goal]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
  -site      CoreSite

puts [format "standard cells        %8d  %12.0f um2" $cell_count $cell_area]
puts [format "macros                %8d  %12.0f um2" [llength [macro_instances]] $macro_area]
puts [format "core                  %8.2f x %8.2f um  %12.0f um2" $core_width $core_height [expr {$core_width * $core_height}]]
puts [format "die                   %8.2f x %8.2f um  %12.0f um2" $die_width $die_height [expr {$die_width * $die_height}]]
puts [format "utilization           %8.1f %%" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Routing tracks on the cells' own grid; the platform's are offset from it.
make_tracks Metal1    -x_offset 0.0  -x_pitch 0.48 -y_offset 0.0  -y_pitch 0.42
make_tracks Metal2    -x_offset 0.0  -x_pitch 0.48 -y_offset 0.0  -y_pitch 0.42
make_tracks Metal3    -x_offset 0.0  -x_pitch 0.48 -y_offset 0.0  -y_pitch 0.42
make_tracks Metal4    -x_offset 0.0  -x_pitch 0.48 -y_offset 0.0  -y_pitch 0.42
make_tracks Metal5    -x_offset 0.0  -x_pitch 0.48 -y_offset 0.0  -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

# Signals route on Metal2 to Metal5 over the cells' own Metal1, so that
# TopMetal1 carries only the grid and TopMetal2 stays free.
set_routing_layers -signal Metal2-Metal5

# =============================================================================
# SRAM stacks
# =============================================================================

# Frame 0 (SRAMs 0 to 3) is stacked against the west edge and frame 1 (4 to 7)
# against the east edge, bank 0 at the bottom. Banks 0 and 2 turn their pin
# edge up, banks 1 and 3 down, so each pair faces a shared channel. The west
# stack is mirrored, so that bit 0 of every SRAM lies toward the centre.
set channel       70.0
set back_gap      15.0
set track_pitch_y 0.42

set srams {}
foreach inst [macro_instances] {
  if {[[$inst getMaster] getName] ne $sram_name} {
    continue
  }
  if {![regexp {\[(\d+)\\?\]} [$inst getName] -> index]} {
    utl::error FLW 10 "no bank index in SRAM instance [$inst getName]"
  }
  lappend srams [list $index $inst]
}
set srams [lsort -integer -index 0 $srams]
if {[llength $srams] != 8 || [lindex $srams 0 0] != 0 || [lindex $srams end 0] != 7} {
  utl::error FLW 11 "expected SRAMs 0 to 7, found [llength $srams]"
}

set sram_master [[lindex $srams 0 1] getMaster]
set sram_width  [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]

set core    [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

set stack_x(0) $core_x0
set stack_x(1) [expr {$core_x0 + $site_width * floor(($core_width - $sram_width) / $site_width)}]

set orient(0,lower) R180
set orient(0,upper) MY
set orient(1,lower) MX
set orient(1,upper) R0

set sram_box {}
foreach entry $srams {
  lassign $entry index inst
  set frame [expr {$index / 4}]
  set bank  [expr {$index % 4}]
  set pair  [expr {$bank / 2}]
  set side  [expr {$bank % 2 ? "upper" : "lower"}]

  set y [expr {$core_y0 + $pair * (2 * $sram_height + $channel + $back_gap)}]
  if {$side eq "upper"} {
    set y [expr {$y + $sram_height + $channel}]
  }

  # Top edge on a horizontal track, never below the nominal position
  set top [expr {$track_pitch_y * ceil(($y + $sram_height) / $track_pitch_y - 1e-6)}]
  set y   [expr {$top - $sram_height}]

  place_macro -macro_name [$inst getName] -location [list $stack_x($frame) $y] \
    -orientation $orient($frame,$side) -exact
  $inst setPlacementStatus FIRM

  set box [$inst getBBox]
  puts [format "SRAM %d  frame %d bank %d  %-5s %8.3f %8.3f  %s" $index $frame $bank \
    [$inst getOrient] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [$inst getName]]
  lappend sram_box [list $frame $bank [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set stack_top [expr {double([lindex [lsort -integer -index 5 $sram_box] end 5]) / $dbu}]
puts [format "SRAM stacks end at    %8.2f um, northern band %.2f um" $stack_top [expr {$core_y1 - $stack_top}]]

# =============================================================================
# Keep-outs
# =============================================================================

# Rows are cut 5 um around each SRAM. The gap between the backs of two pairs
# is closed, and each pin channel is held at 35% density, which leaves room
# for the SRAM pins' wiring and keeps the MAC lanes and the accumulator out
# of it (runs vmac-outline-b to -g). The centre in
# front of each channel mouth is held at 30% over 40 um, where the channel's
# buses turn toward the accumulator; at 60% and with the centre full, global
# routing overflowed at the four mouths (run vmac-outline-a).
set halo 5.0
cut_rows -halo_width_x $halo -halo_width_y $halo

proc sram_edge {frame bank side} {
  global sram_box dbu
  foreach entry $sram_box {
    lassign $entry box_frame box_bank x0 y0 x1 y1
    if {$box_frame == $frame && $box_bank == $bank} {
      return [expr {double($side eq "bottom" ? $y0 : $y1) / $dbu}]
    }
  }
}

set mouth_depth  40.0
set mouth_margin 20.0
foreach frame {0 1} {
  set x0 [expr {$frame == 0 ? $core_x0 : $stack_x(1) - $halo}]
  set x1 [expr {$frame == 0 ? $stack_x(0) + $sram_width + $halo : $core_x1}]
  create_blockage -region [list $x0 [sram_edge $frame 1 top] $x1 [sram_edge $frame 2 bottom]]
  create_blockage -region [list $x0 [sram_edge $frame 0 top] $x1 [sram_edge $frame 1 bottom]] -max_density 35
  create_blockage -region [list $x0 [sram_edge $frame 2 top] $x1 [sram_edge $frame 3 bottom]] -max_density 35

  set mouth_x0 [expr {$frame == 0 ? $x1 : $x0 - $mouth_depth}]
  set mouth_x1 [expr {$frame == 0 ? $x1 + $mouth_depth : $x0}]
  foreach {lower upper} {0 1 2 3} {
    create_blockage -region [list $mouth_x0 [expr {[sram_edge $frame $lower top] - $mouth_margin}] \
      $mouth_x1 [expr {[sram_edge $frame $upper bottom] + $mouth_margin}]] -max_density 30
  }
}

# =============================================================================
# Pins
# =============================================================================

# Pins sit on the routing tracks. West and east twins share height, layer and
# size, so that abutted instances join pin to pin.
set pin_layer_ns Metal4
set pin_layer_we Metal3
set pin_size_ns  {0.2 1.0}
set pin_size_we  {1.0 0.2}
set pitch_x      0.48
set pitch_y      0.42

proc snap {value pitch} {
  return [expr {$pitch * round($value / $pitch)}]
}

proc pin_bits {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  if {[llength $names] == 0} {
    utl::error FLW 12 "no port matches $pattern"
  }
  return [lsort -dictionary $names]
}

proc place_edge_pin {name edge position} {
  global die_width die_height pin_layer_ns pin_layer_we pin_size_ns pin_size_we pitch_x pitch_y
  switch $edge {
    north { set location [list [snap $position $pitch_x] $die_height] }
    south { set location [list [snap $position $pitch_x] 0] }
    west  { set location [list 0 [snap $position $pitch_y]] }
    east  { set location [list $die_width [snap $position $pitch_y]] }
  }
  if {$edge eq "north" || $edge eq "south"} {
    place_pin -pin_name $name -layer $pin_layer_ns -location $location \
      -pin_size $pin_size_ns -force_to_die_boundary
  } else {
    place_pin -pin_name $name -layer $pin_layer_we -location $location \
      -pin_size $pin_size_we -force_to_die_boundary
  }
}

# North: APB clock and reset at the west end, then the DAC words, word g
# above MAC lane g. Scan chain 7 holds only the apb_pclk flops in the
# north-west corner, so its ports sit beside the APB clock.
place_edge_pin apb_pclk     north 40.0
place_edge_pin apb_presetn  north 45.0
place_edge_pin {scan_in[7]}  north 50.0
place_edge_pin {scan_out[7]} north 55.0

set dac_pitch  4.8
set dac_span   [expr {$die_width - 240.0}]
for {set word 0} {$word < 8} {incr word} {
  set centre [expr {120.0 + ($word + 0.5) * $dac_span / 8}]
  for {set bit 0} {$bit < 16} {incr bit} {
    place_edge_pin "dac_data\[[expr {16 * $word + $bit}]\]" north \
      [expr {$centre + ($bit - 7.5) * $dac_pitch}]
  }
}
place_edge_pin dac_update north [expr {120.0 + $dac_span / 2}]

# South: the core clock and reset at the centre, sensor samples to the west
# of them and the readout stream to the east, scan and straps outside
set south_pitch 4.8
set south_west  [concat [lrange [pin_bits {scan_in[*]}] 0 6] scan_en scan_mode [pin_bits {id_strap[*]}] \
                        [pin_bits {sensor_data[*]}] sensor_valid core_rst_n]
set south_east  [concat axis_tready axis_tvalid axis_tlast axis_tuser [pin_bits {axis_tdata[*]}] \
                        [lrange [pin_bits {scan_out[*]}] 0 6]]
set centre [expr {$die_width / 2}]
place_edge_pin core_clk south $centre
set position $centre
foreach name [lreverse $south_west] {
  set position [expr {$position - $south_pitch}]
  place_edge_pin $name south $position
}
set position $centre
foreach name $south_east {
  set position [expr {$position + $south_pitch}]
  place_edge_pin $name south $position
}

# West and east: the APB request, the response and the frame-start strobe,
# from the top of the northern band down
set twins {}
foreach field {psel penable pwrite} {
  lappend twins [list w_apb_$field e_apb_$field]
}
foreach bus {paddr pstrb pprot pwdata} {
  foreach name [pin_bits "w_apb_${bus}\[*\]"] {
    lappend twins [list $name [string replace $name 0 0 e]]
  }
}
foreach field {pready pslverr} {
  lappend twins [list w_apb_$field e_apb_$field]
}
foreach name [pin_bits {w_apb_prdata[*]}] {
  lappend twins [list $name [string replace $name 0 0 e]]
}
lappend twins {w_frame_start e_frame_start}

# The twins fill the northern band from 30 um below the top of the core
# down to 20 um above the SRAM stacks at the widest pitch of whole Metal3
# tracks that fits, at most release 1.3's 2.52 um, so that the pass-through
# never crosses an SRAM.
set twin_top   [expr {$die_height - $margin_y - 30.0}]
set twin_floor [expr {$stack_top + 20.0}]
set twin_pitch [expr {min(2.52, $pitch_y * floor(($twin_top - $twin_floor) / ([llength $twins] - 1) / $pitch_y))}]
if {$twin_pitch < 2 * $pitch_y} {
  utl::error FLW 16 [format "the %d west/east twins need %.1f um of band, which has %.1f" \
    [llength $twins] [expr {2 * $pitch_y * ([llength $twins] - 1)}] [expr {$twin_top - $twin_floor}]]
}
set position   $twin_top
foreach pair $twins {
  lassign $pair west east
  place_edge_pin $west west $position
  place_edge_pin $east east $position
  set position [expr {$position - $twin_pitch}]
}
puts [format "west/east twins       %8d  from %.2f to %.2f um at a pitch of %.2f um" [llength $twins] \
  $twin_top [expr {$position + $twin_pitch}] $twin_pitch]

# Room for the port buffers
# Each switching port keeps its buffer within 15 um of the pin through every
# stage. With the centre and the band this full, legalization after the tree
# pushed one south buffer 15.8 um away (run vmac-outline-b), so global
# placement leaves the strips along the pin rows at 40%.
set strip_depth 15.0
set south_first [expr {$centre - $south_pitch * ([llength $south_west] + 2)}]
set south_last  [expr {$centre + $south_pitch * ([llength $south_east] + 2)}]
create_blockage -region [list $south_first $core_y0 $south_last [expr {$core_y0 + $strip_depth}]] -max_density 40
foreach x0 [list $core_x0 [expr {$core_x1 - $strip_depth}]] {
  create_blockage -region [list $x0 [expr {$position - $row_height}] [expr {$x0 + $strip_depth}] \
    [expr {$twin_top + $row_height}]] -max_density 40
}

set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    puts "unplaced pin [$bterm getName]"
    incr unplaced
  }
}
if {$unplaced > 0} {
  utl::error FLW 13 "$unplaced pins have no place"
}

# =============================================================================
# Spare cells
# =============================================================================

source flow/vma/spare_cells.tcl

# =============================================================================
# Checks and database
# =============================================================================

connect_supplies
check_constraints
save_stage 2_floorplan
