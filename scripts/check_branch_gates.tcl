# -----------------------------------------------------------------------------
# check_branch_gates.tcl : branch sinks clocked from their branch gates
# -----------------------------------------------------------------------------

source flow/vma/branch_check.tcl

foreach name {VMA_REFERENCE_DB VMA_CHECK_DB} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "CHECK branch_gate_faults - 0 FAIL ($name is not set or missing)"
    exit 1
  }
}

# Sinks from the database before the tree is built, gates from the checked one
set reference [odb::dbDatabase_create]
odb::read_db $reference $::env(VMA_REFERENCE_DB)
set sinks [branch_sinks [[$reference getChip] getBlock]]

set checked [odb::dbDatabase_create]
odb::read_db $checked $::env(VMA_CHECK_DB)
set faults [branch_gate_faults [[$checked getChip] getBlock] $sinks]

puts "branch sinks: [llength $sinks] in $::env(VMA_REFERENCE_DB)"
foreach fault [lrange $faults 0 29] {
  puts "  $fault"
}
if {[llength $sinks] == 0} {
  puts "CHECK branch_gate_faults - 0 FAIL (no branch sinks found)"
  exit 1
}
puts "CHECK branch_gate_faults [llength $faults] 0 [expr {[llength $faults] == 0 ? "PASS" : "FAIL"}]"
exit [expr {[llength $faults] > 0}]
