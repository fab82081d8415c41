# -----------------------------------------------------------------------------
# move_instance.tcl : damaged database with one cell moved by sites
# -----------------------------------------------------------------------------

# DAMAGE_SOURCE   database to copy
# DAMAGE_OUTPUT   damaged database, which must not exist yet
# DAMAGE_INST     regular expression of the instance to move
# DAMAGE_SITES    number of sites to move it east

# The output may sit in a folder of links to a build, so an existing file is
# never written over.
if {[file exists $::env(DAMAGE_OUTPUT)] || [file type [file dirname $::env(DAMAGE_OUTPUT)]] ne "directory"} {
  puts "move_instance: $::env(DAMAGE_OUTPUT) exists or has no folder"
  exit 1
}

set database [odb::dbDatabase_create]
odb::read_db $database $::env(DAMAGE_SOURCE)
set block [[$database getChip] getBlock]

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set moved ""
foreach inst [$block getInsts] {
  if {[regexp $::env(DAMAGE_INST) [$inst getName]]} {
    set moved $inst
    break
  }
}
if {$moved eq ""} {
  puts "move_instance: no instance matches $::env(DAMAGE_INST)"
  exit 1
}

# A FIRM or LOCKED cell keeps its place, so the status is lowered first
set status [$moved getPlacementStatus]
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + $::env(DAMAGE_SITES) * $site_width}] $y
$moved setPlacementStatus $status
puts "move_instance: [$moved getName] ([[$moved getMaster] getName]) from $x $y to [$moved getLocation], $::env(DAMAGE_SITES) sites of $site_width"

odb::write_db $database $::env(DAMAGE_OUTPUT)
