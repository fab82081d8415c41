# -----------------------------------------------------------------------------
# stage.tcl : one flow stage of the compact derivative vmac (release 1.4)
# -----------------------------------------------------------------------------

# VMA_STAGE names a script of flow/vma. The derivative takes each script of
# a stage from the first folder that holds it: its own (flow/vmac), then
# release 1.3's (flow/vma_1_3, whose clock-tree, ECO-clock and clock-power
# stages carry the idle-power tree), then release 1.2's (flow/vma). The
# folders of the releases stay as they were recorded. Every script that the
# stage sources is named in its log with the folder it came from, so that a
# stage that fell back to release 1.2's clock tree shows it. A trial names a
# folder of its own in VMAC_TRIAL_DIR, which goes ahead of the derivative's.
set ::vmac_script_dirs {flow/vmac flow/vma_1_3}
if {[info exists ::env(VMAC_TRIAL_DIR)] && $::env(VMAC_TRIAL_DIR) ne ""} {
  set ::vmac_script_dirs [linsert $::vmac_script_dirs 0 $::env(VMAC_TRIAL_DIR)]
}

rename source source_unchanged

proc source {args} {
  set file [lindex $args end]
  set taken $file
  if {[file dirname $file] eq "flow/vma"} {
    foreach dir $::vmac_script_dirs {
      if {[file exists $dir/[file tail $file]]} {
        set taken $dir/[file tail $file]
        break
      }
    }
  }
  puts "VMAC sourced $taken[expr {$taken ne $file ? " in place of $file" : ""}]"
  uplevel 1 [list source_unchanged {*}[lreplace $args end end $taken]]
}

source flow/vma/$::env(VMA_STAGE).tcl
