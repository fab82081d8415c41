# -----------------------------------------------------------------------------
# extract.tcl : routed parasitics at maximum RC, in a session of its own
# -----------------------------------------------------------------------------

source flow/vma/common.tcl

# Extraction rewrites the database's wires, which the detailed router then
# rejects (DRT-1010), so it runs on a copy in its own session.
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/$sram_name.lef
read_db $::env(VMA_EXTRACT_DB)

# The writer stamps the run's date in the header (*DATE), and the date is
# emptied, so that the same layout gives the same bytes.
proc write_spef_undated {file_name} {
  write_spef $file_name
  set channel [open $file_name r]
  set text [read $channel]
  close $channel
  if {![regsub -line {^\*DATE ".*"$} $text {*DATE ""} text]} {
    utl::error FLW 150 "$file_name has no *DATE line"
  }
  set channel [open $file_name w]
  puts -nonewline $channel $text
  close $channel
}

# Sign-off times the slow corner with the kit's maximum RC, about 11% above
# the nominal rules, so the extracted values are scaled up by as much. The
# nominal values can be written first, for the fast corner.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
if {[info exists ::env(VMA_EXTRACT_SPEF_NOMINAL)]} {
  write_spef_undated $::env(VMA_EXTRACT_SPEF_NOMINAL)
}
adjust_rc -res_factor 1.11 -cc_factor 1.11 -gndc_factor 1.11
write_spef_undated $::env(VMA_EXTRACT_SPEF)
