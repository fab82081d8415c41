# -----------------------------------------------------------------------------
# common.tcl : libraries, views and stage checks for vma_pair
# -----------------------------------------------------------------------------

set flow_root  [pwd]
set sdc_func   $flow_root/constraints/vma_pair_func.sdc

# A trial runs in folders of its own (PAIR_BUILD_DIR, PAIR_SCRATCH_DIR)
set build_dir  $flow_root/build/vma_pair
set scratch    $flow_root/build/flow_pair
if {[info exists ::env(PAIR_BUILD_DIR)]} {
  set build_dir [file normalize $::env(PAIR_BUILD_DIR)]
}
if {[info exists ::env(PAIR_SCRATCH_DIR)]} {
  set scratch [file normalize $::env(PAIR_SCRATCH_DIR)]
}

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_name    RM_IHPSG13_2P_512x32_c2_bm_bist

source flow/common_procs.tcl

# =============================================================================
# Macro views
# =============================================================================

# The routed views of the fixed vma are used once the macro flow has written
# them. Until then the abstract written from a placed database stands in
# (views.tcl).
set vma_views $flow_root/build/vma_rev1/views
if {[info exists ::env(PAIR_VIEWS)]} {
  set vma_views $::env(PAIR_VIEWS)
}

array set stdcell_lib {
  slow sg13g2_stdcell_slow_1p08V_125C
  typ  sg13g2_stdcell_typ_1p20V_25C
  fast sg13g2_stdcell_fast_1p32V_m40C
}

proc vma_lef {} {
  global vma_views
  return $vma_views/vma.lef
}

proc vma_lib {corner} {
  global vma_views
  return $vma_views/vma_$corner.lib
}

# =============================================================================
# Libraries
# =============================================================================

proc read_libraries {} {
  global platform_dir stdcell_lib

  define_corners slow fast
  foreach corner {slow fast} {
    read_liberty -corner $corner $platform_dir/lib/$stdcell_lib($corner).lib
    read_liberty -corner $corner [vma_lib $corner]
  }

  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  read_lef [vma_lef]
}

# Each corner reads the extracted parasitics from a SPEF of its own. Taken
# straight from extract_parasitics, the timer left the wires out.
proc read_extracted_parasitics {name} {
  global platform_dir scratch
  extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
  file mkdir $scratch
  write_spef $scratch/$name.spef

  # The date line is emptied, so that a repeated run writes the same file.
  set channel [open $scratch/$name.spef r]
  set text [read $channel]
  close $channel
  regsub {\*DATE "[^"]*"} $text {*DATE ""} text
  set channel [open $scratch/$name.spef w]
  puts -nonewline $channel $text
  close $channel

  foreach corner {slow fast} {
    read_spef -corner $corner $scratch/$name.spef
  }
}

# =============================================================================
# Stage input and output
# =============================================================================

proc load_stage {stage} {
  global build_dir
  read_libraries
  read_db $build_dir/$stage.odb
  read_constraints
  set_wire_parasitics
}

proc save_stage {stage} {
  global build_dir
  check_supplies
  write_db $build_dir/$stage.odb
  puts "saved $build_dir/$stage.odb"
}

proc read_constraints {} {
  global sdc_func
  read_checked_sdc $sdc_func PAIR
}

# The interim abstract comes from a database whose scan chains are not yet
# stitched, so its scan_out pins have no arcs. Those ports alone are let
# pass, and only with that abstract.
proc check_constraints {} {
  global vma_views
  set interim [file exists $vma_views/interim]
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
    if {$interim && [string match "*unconstrained endpoints*" $heading] && [string match {scan_out\[*\]} $item]} {
      incr open_scan
      continue
    }
    puts "check_setup: $heading $item"
    incr findings
  }
  if {$findings > 0} {
    utl::error PAIR 3 "check_setup reports $findings problems (unconstrained endpoints, unclocked registers or loops)"
  }
  if {$open_scan > 0} {
    puts "check_setup: clean but for $open_scan scan_out ports of the interim abstract"
  } else {
    puts "check_setup: clean"
  }
}

# =============================================================================
# Supplies
# =============================================================================

proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr open
      }
    }
  }
  if {$open > 0} {
    utl::error PAIR 4 "$open supply pins are unconnected"
  }
}

# =============================================================================
# Macro pin drivers
# =============================================================================

# The macro's models are written at an ideal input edge, so a pin whose
# driver is far away or shared with the other macro times slower flat than
# by model. Such a pin gets a buffer of its own just outside the macro edge
# that the pin lies on.
set far_driver_um 50.0

proc pin_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return $other
    }
  }
  return ""
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc beside_macro_pin {iterm master} {
  set block      [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set macro_box  [[$iterm getInst] getBBox]
  set pin        [$iterm getBBox]
  lassign [pin_centre $iterm] x y
  set x [expr {$x - [$master getWidth] / 2}]
  if {[$pin xMin] == [$macro_box xMin]} {
    set x [expr {[$macro_box xMin] - [$master getWidth]}]
  } elseif {[$pin xMax] == [$macro_box xMax]} {
    set x [$macro_box xMax]
  } elseif {[$pin yMin] == [$macro_box yMin]} {
    set y [expr {[$macro_box yMin] - 2 * $row_height}]
  } else {
    set y [expr {[$macro_box yMax] + $row_height}]
  }
  return [list $x $y]
}

# Manhattan distance in um from the driving cell to the pin
proc driver_distance {iterm driver} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [[$driver getInst] getBBox]
  lassign [pin_centre $iterm] x y
  set dx [expr {max([$box xMin] - $x, $x - [$box xMax], 0)}]
  set dy [expr {max([$box yMin] - $y, $y - [$box yMax], 0)}]
  return [expr {double($dx + $dy) / $dbu}]
}

# Macro inputs driven by a standard cell more than far_driver_um away, or
# on a net that also reaches the other macro. Tie cells are left out.
proc far_driven_macro_inputs {} {
  global far_driver_um
  set pins {}
  foreach inst [macro_instances] {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set driver [pin_driver $iterm]
      if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]
          || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      set macro_loads 0
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isInputSignal] && [[[$other getInst] getMaster] isBlock]} {
          incr macro_loads
        }
      }
      if {$macro_loads > 1 || [driver_distance $iterm $driver] > $far_driver_um} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

proc buffer_macro_pin {iterm cell prefix} {
  set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $cell]
  lassign [beside_macro_pin $iterm $master] x y
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set tag  [regsub -all {[^A-Za-z0-9_]} $name _]
  insert_buffer -buffer_cell $cell -load_pins [get_pins $name] \
    -buffer_name ${prefix}_$tag -net_name ${prefix}_$tag \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  return [[pin_driver $iterm] getInst]
}

# Worst slew of both corners at the macros' clock and reset pins, and at
# their other inputs driven from the row
proc report_macro_pin_edges {stage} {
  set groups {
    clock {core_clk apb_pclk}
    reset {core_rst_n apb_presetn}
  }
  set named {}
  foreach {group pins} $groups {
    set worst -1.0
    set where ""
    foreach inst [macro_instances] {
      foreach pin $pins {
        set name  [$inst getName]/$pin
        set slew  [get_property [get_pins $name] slew_max]
        puts [format "macro pin edge  %-22s %-18s %6.3f ns" $stage $name $slew]
        if {$slew > $worst} {
          set worst $slew
          set where $name
        }
        lappend named $name
      }
    }
    puts [format "worst %s edge at macro pins, %s: %.3f ns (%s)" $group $stage $worst $where]
  }
  set worst -1.0
  set where ""
  foreach inst [macro_instances] {
    foreach iterm [$inst getITerms] {
      set name [$inst getName]/[[$iterm getMTerm] getName]
      set driver [pin_driver $iterm]
      if {![$iterm isInputSignal] || $driver eq "" || [[[$driver getInst] getMaster] isBlock]
          || [lsearch -exact $named $name] >= 0} {
        continue
      }
      set slew [get_property [get_pins $name] slew_max]
      if {$slew > $worst} {
        set worst $slew
        set where $name
      }
    }
  }
  puts [format "worst other input edge at macro pins, %s: %.3f ns (%s)" $stage $worst $where]
}
