# -----------------------------------------------------------------------------
# remove_instances.tcl : damaged database with instances of one cell removed
# -----------------------------------------------------------------------------

# DAMAGE_SOURCE   database to copy
# DAMAGE_OUTPUT   damaged database
# DAMAGE_MASTER   cell whose instances are removed
# DAMAGE_COUNT    number of instances to remove

set database [odb::dbDatabase_create]
odb::read_db $database $::env(DAMAGE_SOURCE)
set block [[$database getChip] getBlock]

set removed 0
foreach inst [$block getInsts] {
  if {$removed < $::env(DAMAGE_COUNT) && [[$inst getMaster] getName] eq $::env(DAMAGE_MASTER)} {
    puts "remove_instances: [$inst getName]"
    odb::dbInst_destroy $inst
    incr removed
  }
}
if {$removed != $::env(DAMAGE_COUNT)} {
  puts "remove_instances: found $removed of $::env(DAMAGE_COUNT) instances of $::env(DAMAGE_MASTER)"
  exit 1
}

odb::write_db $database $::env(DAMAGE_OUTPUT)
