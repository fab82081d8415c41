# -----------------------------------------------------------------------------
# extract_redirect.tcl : ECO extraction sessions run the derivative's script
# -----------------------------------------------------------------------------

# The ECO stages of the releases start their extraction as a session of its
# own (exec openroad ... flow/vma/extract.tcl), which the stage's source
# redirect does not reach. Such a session runs flow/vmac/extract.tcl here.
if {[info commands exec_unchanged] eq ""} {
  rename exec exec_unchanged
  proc exec {args} {
    set index [lsearch -exact $args flow/vma/extract.tcl]
    if {$index >= 0} {
      set args [lreplace $args $index $index flow/vmac/extract.tcl]
      puts "VMAC extraction session runs flow/vmac/extract.tcl in place of flow/vma/extract.tcl"
    }
    uplevel 1 [list exec_unchanged {*}$args]
  }
}
