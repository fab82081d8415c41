# -----------------------------------------------------------------------------
# check_common.tcl : inputs, loading and verdicts of the own checks
# -----------------------------------------------------------------------------

# The checks judge the fixed layout, and read from the release layout only
# the stages that the fix does not repeat.
if {![info exists ::env(VMA_BUILD_DIR)]} {
  set ::env(VMA_BUILD_DIR) build/vma_rev1
}
set base_dir [file normalize [expr {[info exists ::env(VMA_BASE_DIR)] ? $::env(VMA_BASE_DIR) : "build/vma"}]]

source flow/vma/common.tcl

set check_failures 0

proc check_line {name figure limit verdict} {
  global check_failures
  puts "CHECK $name $figure $limit $verdict"
  if {$verdict ne "PASS"} {
    incr check_failures
  }
}

# The check stops with a FAIL line and a non-zero exit, so that a missing
# input or a tool error can never read as a pass.
proc check_abort {name message} {
  puts "CHECK $name - - FAIL"
  puts "$name: $message"
  exit 1
}

proc check_exit {} {
  global check_failures
  exit [expr {$check_failures > 0 ? 1 : 0}]
}

proc require_file {name file} {
  if {![file readable $file]} {
    check_abort $name "cannot read $file"
  }
}

# =============================================================================
# Database of the latest stage
# =============================================================================

# CHECK_DB names a database outright. Otherwise the latest stage is taken,
# but never one that is older than the stage before it, which a run of the
# flow in progress would leave behind.
proc latest_database {name {stages {6_final 5_4_route 5_3_grt 5_2_cts}}} {
  global build_dir
  if {[info exists ::env(CHECK_DB)]} {
    require_file $name $::env(CHECK_DB)
    return [file normalize $::env(CHECK_DB)]
  }
  set order [lreverse $stages]
  set chosen ""
  set previous 0
  foreach stage $order {
    set file $build_dir/$stage.odb
    if {![file exists $file]} {
      continue
    }
    set time [file mtime $file]
    if {$time >= $previous} {
      set chosen $file
      set previous $time
    }
  }
  if {$chosen eq ""} {
    check_abort $name "no database of the stages $stages in $build_dir"
  }
  return $chosen
}

proc is_routed {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# A built tree leaves the clock port with a few buffer loads, a netlist
# before the tree has the port on every register.
proc has_clock_tree {} {
  set port [[ord::get_db_block] findBTerm core_clk]
  return [expr {[llength [[$port getNet] getITerms]] < 8}]
}

# Libraries of the given corners, the database, the functional constraints
# as sign-off reads them, and parasitics. A routed database is extracted with
# the kit's rules. An unrouted one is estimated from placement.
proc load_database {database corners} {
  global sdc_func platform_dir
  read_libraries $corners
  read_db $database

  set ::clock_tree_built  [has_clock_tree]
  set ::flow_scan_en_free 0
  read_sdc $sdc_func

  # Extraction fills the database, not the timer, which timed the wires as
  # absent until the parasitics were read back from a SPEF. Each corner gets
  # sign-off's capacitance scaling.
  if {[is_routed]} {
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    array set cap_factor {slow 1.12 typ 1.00 fast 0.88}
    file mkdir build/checks/spef
    foreach corner $corners {
      set factor $cap_factor($corner)
      set spef build/checks/spef/[pid]_$corner.spef
      adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
      write_spef $spef
      adjust_rc -res_factor 1.0 -cc_factor [expr {1.0 / $factor}] -gndc_factor [expr {1.0 / $factor}]
      read_spef -corner $corner $spef
      file delete $spef
    }
    set ::check_parasitics "extracted, read back per corner"
  } else {
    set_wire_parasitics
    estimate_parasitics -placement
    set ::check_parasitics "estimated from placement"
  }
  puts "database $database, clock tree [expr {$::clock_tree_built ? "built" : "not built"}], parasitics $::check_parasitics"
}

# =============================================================================
# One session for each corner
# =============================================================================

# The script runs itself once per corner with CHECK_CORNER set. Figures come
# back as RESULT lines and notes as DETAIL lines. Loading one corner at a
# time keeps the arrivals of each corner exact.
proc per_corner_results {name script corners} {
  set results {}
  file mkdir build/checks
  foreach corner $corners {
    set ::env(CHECK_CORNER) $corner
    set log build/checks/[file rootname [file tail $script]]_$corner.log
    set failed [catch {exec openroad -exit -no_init -threads 3 -log $log $script > /dev/null 2>@ stderr} message]
    unset ::env(CHECK_CORNER)
    if {$failed} {
      check_abort $name "the $corner session failed ($message), see $log"
    }
    set handle [open $log]
    set lines [split [read $handle] "\n"]
    close $handle
    set found 0
    foreach line $lines {
      if {[regexp {^DETAIL (.*)$} $line -> text]} {
        puts $text
      }
      if {[regexp {^RESULT (.*)$} $line -> values]} {
        dict set results $corner [lindex $values 0] [lrange $values 1 end]
        incr found
      }
    }
    if {$found == 0} {
      check_abort $name "the $corner session gave no result, see $log"
    }
  }
  return $results
}
