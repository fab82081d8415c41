# -----------------------------------------------------------------------------
# common_procs.tcl : procs shared by the vma and vma_pair flows
# -----------------------------------------------------------------------------

# Wire parasitics for placement estimates, the platform's correlated values
proc set_wire_parasitics {} {
  global platform_dir
  source $platform_dir/setRC.tcl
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

# A constraint that matches no object stops the stage, where STA would only
# warn. Messages carry the calling flow's tool name.
proc read_checked_sdc {sdc_file tool} {
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc_file} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    utl::error $tool 1 "reading $sdc_file failed: $message"
  }
  set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*not found} $log]
  if {$unmatched > 0} {
    utl::error $tool 2 "$unmatched constraints in $sdc_file match no object"
  }
}
