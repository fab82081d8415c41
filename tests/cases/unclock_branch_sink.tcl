# -----------------------------------------------------------------------------
# unclock_branch_sink.tcl : damaged database with a branch sink on core_clk
# -----------------------------------------------------------------------------

# DAMAGE_SOURCE   database to copy
# DAMAGE_OUTPUT   damaged database
# DAMAGE_INST     instance whose CLK pin moves onto the core_clk port net,
#                 by regular expression (the first match in sorted order)

read_db $::env(DAMAGE_SOURCE)
set block [ord::get_db_block]

set names [lsort [lmap inst [$block getInsts] {$inst getName}]]
set name  [lindex [lsearch -all -inline -regexp $names $::env(DAMAGE_INST)] 0]
if {$name eq ""} {
  puts "no instance matches $::env(DAMAGE_INST)"
  exit 1
}

set clock [$block findInst $name]
set pin   [$clock findITerm CLK]
$pin disconnect
$pin connect [[$block findBTerm core_clk] getNet]
puts "$name/CLK moved onto the core_clk port net"

write_db $::env(DAMAGE_OUTPUT)
