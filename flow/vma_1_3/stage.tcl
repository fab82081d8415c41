# -----------------------------------------------------------------------------
# stage.tcl : one flow stage of the release 1.3 layout
# -----------------------------------------------------------------------------

# VMA_STAGE names a script of flow/vma. Release 1.3 runs the release 1.2
# scripts unchanged, except those that this folder holds under the same
# name, which replace their namesakes wherever a script sources them. The
# release 1.2 scripts stay as they were recorded, so that build/vma and the
# metal fix on it still rebuild byte for byte. A trial names a folder of its
# own in VMA_REVISION_DIR.
set revision_dir flow/vma_1_3
if {[info exists ::env(VMA_REVISION_DIR)]} {
  set revision_dir $::env(VMA_REVISION_DIR)
}

rename source source_unchanged

proc source {args} {
  set file [lindex $args end]
  set replacement $::revision_dir/[file tail $file]
  if {[file dirname $file] eq "flow/vma" && [file exists $replacement]} {
    set args [lreplace $args end end $replacement]
  }
  uplevel 1 [list source_unchanged {*}$args]
}

source flow/vma/$::env(VMA_STAGE).tcl
