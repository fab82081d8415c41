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

# =============================================================================
# Macro views
# =============================================================================

# The routed views of vma are used once the macro flow has written them. Until
# then the abstract written from its placed database stands in (views.tcl).
set vma_views $flow_root/build/vma/views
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

proc set_wire_parasitics {} {
  global platform_dir
  source $platform_dir/setRC.tcl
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

# A constraint that matches no object stops the stage, where STA would only
# warn.
proc read_constraints {} {
  global sdc_func
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc_func} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    utl::error PAIR 1 "reading $sdc_func failed: $message"
  }
  set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*not found} $log]
  if {$unmatched > 0} {
    utl::error PAIR 2 "$unmatched constraints in $sdc_func match no object"
  }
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

proc macro_instances {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}
