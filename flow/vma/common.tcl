# -----------------------------------------------------------------------------
# common.tcl : libraries, constraints, stage checks and port buffers for vma
# -----------------------------------------------------------------------------

set flow_root  [pwd]
# A trial can run in a folder of its own (VMA_BUILD_DIR), beside the flow's
if {[info exists ::env(VMA_BUILD_DIR)]} {
  set build_dir [file normalize $::env(VMA_BUILD_DIR)]
} else {
  set build_dir $flow_root/build/vma
}
set sdc_func   $flow_root/constraints/vma_func.sdc

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_name    RM_IHPSG13_2P_512x32_c2_bm_bist

source flow/common_procs.tcl

# =============================================================================
# Libraries
# =============================================================================

# Corner names follow the kit's Liberty files. The flow repairs at the slow
# and the fast corner; reports and views can load any of the three.
set corner_names(slow) {slow_1p08V_125C slow_1p08V_125C}
set corner_names(typ)  {typ_1p20V_25C   typ_1p20V_25C}
set corner_names(fast) {fast_1p32V_m40C fast_1p32V_m55C}

proc read_libraries {{corners {slow fast}}} {
  global platform_dir sram_dir sram_name corner_names

  define_corners {*}$corners
  foreach corner $corners {
    lassign $corner_names($corner) cell_corner sram_corner
    read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_$cell_corner.lib
    read_liberty -corner $corner $sram_dir/lib/${sram_name}_$sram_corner.lib
  }

  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  read_lef $sram_dir/lef/$sram_name.lef
}

# =============================================================================
# Stage input and output
# =============================================================================

proc load_stage {stage {corners {slow fast}}} {
  global build_dir
  read_libraries $corners
  read_db $build_dir/$stage.odb
  read_constraints
  set_wire_parasitics
}

proc save_stage {stage} {
  global build_dir
  check_supplies
  check_macros
  write_db $build_dir/$stage.odb
  puts "saved $build_dir/$stage.odb"
}

# =============================================================================
# Constraints
# =============================================================================

# The flow leaves scan_en free, so that shift paths are timed and repaired.
proc read_constraints {} {
  global sdc_func
  set ::flow_scan_en_free 1
  read_checked_sdc $sdc_func FLW
}

# Scan data inputs are open until the chains are stitched after placement.
# check_setup lists them as unconstrained endpoints, and they alone are let
# pass while they have no net.
proc check_constraints {} {
  set open_pins 0
  foreach inst [[ord::get_db_block] getInsts] {
    set scan_data [$inst findITerm SCD]
    if {$scan_data ne "NULL" && [$scan_data getNet] eq "NULL"} {
      incr open_pins
    }
  }

  utl::redirectStringBegin
  check_setup -verbose
  set log [utl::redirectStringEnd]
  set findings  0
  set open_scan 0
  set heading   ""
  foreach line [split $log "\n"] {
    if {[regexp {^Warning: (.*)} $line -> heading]} {
      continue
    }
    if {$heading eq "" || ![regexp {^\s+(\S+)} $line -> item]} {
      continue
    }
    if {[string match "*unconstrained endpoints*" $heading] && [string match */SCD $item]} {
      incr open_scan
      continue
    }
    puts "check_setup: $heading $item"
    incr findings
  }
  if {$open_scan > $open_pins} {
    utl::error FLW 6 "check_setup lists [expr {$open_scan - $open_pins}] connected scan data inputs as unconstrained"
  }
  if {$findings > 0} {
    utl::error FLW 3 "check_setup reports $findings problems (unconstrained endpoints, unclocked registers or loops)"
  }
  puts "check_setup: clean ($open_scan scan data inputs wait for stitching)"
}

# =============================================================================
# Supplies and macros
# =============================================================================

proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$}       -power
  add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
  add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
  add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
  global_connect
}

proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      if {[$iterm getNet] eq "NULL"} {
        if {$open < 10} {
          puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
        incr open
      }
    }
  }
  if {$open > 0} {
    utl::error FLW 4 "$open supply pins are unconnected"
  }
}

# Every macro is fixed inside the core, on the manufacturing grid and clear
# of every other macro.
proc check_macros {} {
  set block [ord::get_db_block]
  set grid  [[ord::get_db_tech] getManufacturingGrid]
  set core  [$block getCoreArea]
  set boxes {}
  set faults 0
  foreach inst [macro_instances] {
    set name [$inst getName]
    set box  [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    if {![$inst isFixed]} {
      puts "macro $name is not fixed ([$inst getPlacementStatus])"
      incr faults
    }
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      puts "macro $name lies outside the core"
      incr faults
    }
    lassign [$inst getOrigin] ox oy
    if {$ox % $grid != 0 || $oy % $grid != 0} {
      puts "macro $name is off the manufacturing grid"
      incr faults
    }
    foreach other $boxes {
      lassign $other other_name a0 b0 a1 b1
      if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
        puts "macros $name and $other_name overlap"
        incr faults
      }
    }
    lappend boxes [list $name $x0 $y0 $x1 $y1]
  }
  if {$faults > 0} {
    utl::error FLW 5 "$faults macro placement faults"
  }
}

# =============================================================================
# APB targets of the row
# =============================================================================

# The SDC gives the APB ports the specification's 8 ns outside. Inside, a row
# of four needs 1.5 ns for each pass-through direction and 2.4 ns from a
# request port to its first register and from the owner's response register
# to the west port. The flow adds these bounds to steer repair and removes
# them before any report, so that reports show the SDC alone. The timer
# takes the clock uncertainty off a max_delay bound too, so it is added back.
# Once the tree is built, the input delays count from the mean apb_pclk
# arrival, which the timer adds to the start of a max_delay bound from an
# input port. A bound to a register gets the register's own arrival back,
# but a bound between two ports does not, so that one is widened by it.
proc apb_targets {action} {
  set request_in    [get_ports {w_apb_paddr[*] w_apb_psel w_apb_penable w_apb_pwrite w_apb_pwdata[*] w_apb_pstrb[*] w_apb_pprot[*]}]
  set request_out   [get_ports {e_apb_paddr[*] e_apb_psel e_apb_penable e_apb_pwrite e_apb_pwdata[*] e_apb_pstrb[*] e_apb_pprot[*]}]
  set response_in   [get_ports {e_apb_prdata[*] e_apb_pready e_apb_pslverr}]
  set response_out  [get_ports {w_apb_prdata[*] w_apb_pready w_apb_pslverr}]
  set apb_registers [all_registers -clock apb_pclk]

  set outside     8.0
  set uncertainty 0.6
  set arrival     [mean_clock_arrival apb_pclk slow]
  set targets [list \
    $request_in    $request_out   [expr {2 * $outside + $arrival + 1.5 + $uncertainty}] \
    $response_in   $response_out  [expr {2 * $outside + $arrival + 1.5 + $uncertainty}] \
    $request_in    $apb_registers [expr {$outside + 2.4 + $uncertainty}] \
    $apb_registers $response_out  [expr {$outside + 2.4 + $uncertainty}]]

  foreach {from to limit} $targets {
    if {$action eq "set"} {
      set_max_delay $limit -from $from -to $to
    } else {
      unset_path_exceptions -setup -from $from -to $to
    }
  }
}

# =============================================================================
# Legalization and routing
# =============================================================================

# Legalizes the given cells with every other placed cell locked, so that
# only they move
# Detailed wires of the nets given are destroyed, their global routes kept
proc clear_wires {nets} {
  set cleared 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  return $cleared
}

proc legalize_only {insts} {
  set moving [dict create]
  foreach inst $insts {
    dict set moving $inst 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $moving $inst] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  return [llength $locked]
}

# Each round of diodes costs another detailed routing pass, which reuses the
# routes.
proc route_with_antennas {route_args report_file} {
  detailed_route {*}$route_args
  set rounds 0
  while {[check_antennas] > 0 && $rounds < 3} {
    repair_antennas sg13g2_antennanp -ratio_margin 30
    detailed_route {*}$route_args
    incr rounds
  }
  check_antennas -report_file $report_file
}

# =============================================================================
# Port buffers
# =============================================================================

# A tie cell has an output and no input.
proc is_tie_cell {master} {
  if {[$master isBlock]} {
    return 0
  }
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      return 0
    }
    incr outputs
  }
  return [expr {$outputs > 0}]
}

proc is_buffer_cell {master} {
  set cells [get_lib_cells -quiet */[$master getName]]
  return [expr {[llength $cells] > 0 && [get_property [lindex $cells 0] is_buffer]}]
}

proc is_antenna_cell {master} {
  return [expr {[$master getType] eq "CORE_ANTENNACELL"}]
}

proc clock_ports {} {
  set names {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend names [get_full_name $source]
    }
  }
  return $names
}

# Signal ports that switch: an input with a load, an output with a driver
# other than a tie cell. Clock ports count once the tree is built, since
# before that they drive every sink directly.
proc switching_ports {} {
  set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
  set clocks     [clock_ports]
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] in {POWER GROUND} || $net eq "NULL"} {
      continue
    }
    if {!$tree_built && [$bterm getName] in $clocks} {
      continue
    }
    set connections [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    if {$connections == 0} {
      continue
    }
    set constant 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [is_tie_cell [[$iterm getInst] getMaster]]} {
        set constant 1
      }
    }
    if {!$constant} {
      lappend ports $bterm
    }
  }
  return $ports
}

# Core row site next to a pin, for a cell of the given master
proc pin_site {bterm master} {
  set block  [ord::get_db_block]
  set core   [$block getCoreArea]
  set site   [[lindex [$block getRows] 0] getSite]
  set row    [$site getHeight]
  set column [$site getWidth]
  set width  [$master getWidth]
  set box    [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - $width / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - $row)}]
  set x [expr {[$core xMin] + $column * (($x - [$core xMin]) / $column)}]
  set y [expr {[$core yMin] + $row * (($y - [$core yMin]) / $row)}]
  return [list $x $y]
}

# Distance from a pin, taken at the core edge, to the nearest point of a cell
proc pin_distance {bterm inst} {
  set core [[ord::get_db_block] getCoreArea]
  set pin  [$bterm getBBox]
  set cell [$inst getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax])}]
  set dx [expr {max(0, [$cell xMin] - $x, $x - [$cell xMax])}]
  set dy [expr {max(0, [$cell yMin] - $y, $y - [$cell yMax])}]
  return [expr {$dx + $dy}]
}

# The one buffer that a port reaches, or the reason why there is none.
# Antenna diodes on the port net are left out.
proc port_buffer {bterm} {
  set net [$bterm getNet]
  if {[llength [$net getBTerms]] > 1} {
    return [list "" "shares its net with another port"]
  }
  set cells {}
  foreach iterm [$net getITerms] {
    if {![is_antenna_cell [[$iterm getInst] getMaster]]} {
      lappend cells $iterm
    }
  }
  if {[llength $cells] != 1} {
    return [list "" "connects to [llength $cells] cells"]
  }
  set iterm  [lindex $cells 0]
  set inst   [$iterm getInst]
  set facing [expr {[$bterm getIoType] eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
  if {![is_buffer_cell [$inst getMaster]] || !$facing} {
    return [list "" "connects to [$inst getName] ([[$inst getMaster] getName]), not a buffer"]
  }
  return [list $inst ""]
}

# Ports that break the rule, each with its buffer (if any) and the reason
proc port_buffer_faults {reach} {
  set faults {}
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach bterm [switching_ports] {
    lassign [port_buffer $bterm] inst reason
    if {$inst ne "" && ![$inst isPlaced]} {
      set reason "has its buffer [$inst getName] unplaced"
    } elseif {$inst ne "" && [pin_distance $bterm $inst] > $reach * $dbu} {
      set reason [format "has its buffer [$inst getName] %.1f um away" \
        [expr {double([pin_distance $bterm $inst]) / $dbu}]]
    }
    if {$reason ne ""} {
      lappend faults [list $bterm $inst $reason]
    }
  }
  return $faults
}

proc new_name {kind base} {
  set block [ord::get_db_block]
  set index 0
  while {[$block find$kind ${base}_$index] ne "NULL"} {
    incr index
  }
  return ${base}_$index
}

# A new buffer at the pin takes the port's place on its net. An input port
# keeps the buffer and its antenna diodes, and the buffer drives the rest. An
# output port keeps the buffer's output and its diodes.
proc insert_port_buffer {bterm master} {
  set block  [ord::get_db_block]
  set net    [$bterm getNet]
  set buffer [odb::dbInst_create $block $master [new_name Inst port_buffer]]
  set inside [odb::dbNet_create $block [new_name Net port_buffer_net]]
  foreach iterm [$net getITerms] {
    if {![is_antenna_cell [[$iterm getInst] getMaster]]} {
      $iterm disconnect
      $iterm connect $inside
    }
  }
  foreach other [$net getBTerms] {
    if {$other ne $bterm} {
      $other disconnect
      $other connect $inside
    }
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inside
  } else {
    [$buffer findITerm A] connect $inside
    [$buffer findITerm X] connect $net
  }
  $buffer setLocation {*}[pin_site $bterm $master]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Call after every repair and legalization, at any stage: every switching
# port keeps exactly one buffer within 15 um of its pin. A buffer up to 60 um
# away goes back to the pin, and a port whose buffer was removed gets a new
# one. Clock ports are only checked, since their first buffer belongs to the
# tree. Before the first legalization, pass 0 to leave the cells unlegalized.
proc hold_port_buffers {{legalize 1}} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set reach  15.0
  set nudged 60.0
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  set clocks [clock_ports]
  set moved  {}
  set added  {}
  foreach fault [port_buffer_faults $reach] {
    set bterm [lindex $fault 0]
    if {[$bterm getName] in $clocks} {
      continue
    }
    # An earlier port of the loop may have changed this one's net.
    set inst [lindex [port_buffer $bterm] 0]
    if {$inst ne "" && (![$inst isPlaced] || [pin_distance $bterm $inst] <= $nudged * $dbu)} {
      $inst setLocation {*}[pin_site $bterm [$inst getMaster]]
      $inst setPlacementStatus PLACED
      lappend moved $inst
    } else {
      lappend added [insert_port_buffer $bterm $master]
    }
  }
  if {$legalize && [llength $moved] + [llength $added] > 0} {
    legalize_only [concat $moved $added]
  }

  set faults [port_buffer_faults $reach]
  foreach fault [lrange $faults 0 9] {
    puts "port [[lindex $fault 0] getName] [lindex $fault 2]"
  }
  if {[llength $faults] > 0} {
    utl::error FLW 60 "[llength $faults] ports have no buffer of their own within $reach um of the pin"
  }

  set buffers  {}
  set farthest 0
  foreach bterm [switching_ports] {
    set inst [lindex [port_buffer $bterm] 0]
    lappend buffers $inst
    set farthest [expr {max($farthest, [pin_distance $bterm $inst])}]
  }
  puts [format "port buffers: %d within %.1f um of their pins, %d put back, %d added" \
    [llength $buffers] [expr {double($farthest) / $dbu}] [llength $moved] [llength $added]]
  return $buffers
}
