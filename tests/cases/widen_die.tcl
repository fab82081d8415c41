# -----------------------------------------------------------------------------
# widen_die.tcl : damaged database with the die widened to the east
# -----------------------------------------------------------------------------

# DAMAGE_SOURCE   database to copy
# DAMAGE_OUTPUT   damaged database
# DAMAGE_WIDEN    um added to the die's east edge; core, rows and cells stay

set database [odb::dbDatabase_create]
odb::read_db $database $::env(DAMAGE_SOURCE)
set block [[$database getChip] getBlock]
set die   [$block getDieArea]
set widen [expr {round($::env(DAMAGE_WIDEN) * [$block getDbUnitsPerMicron])}]

$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + $widen}] [$die yMax]]
puts [format "widen_die: die %d to %d dbu wide" [$die dx] [[$block getDieArea] dx]]

odb::write_db $database $::env(DAMAGE_OUTPUT)
