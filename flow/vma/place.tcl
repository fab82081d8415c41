# -----------------------------------------------------------------------------
# place.tcl : vma placement, design repair and setup report
# -----------------------------------------------------------------------------

source flow/vma/common.tcl

load_stage 4_pdn

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
apb_targets set

# =============================================================================
# Global placement
# =============================================================================

buffer_ports

# Port buffers are put at their pins and held there through global
# placement. Left free, a buffer on a pin-to-pin path settles halfway across
# the macro, and the port itself drives a millimetre of wire.
set block      [ord::get_db_block]
set core       [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set buffer [[lindex $iterms 0] getInst]
  if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
    continue
  }
  set box [$bterm getBBox]
  set px  [expr {([$box xMin] + [$box xMax]) / 2}]
  set py  [expr {([$box yMin] + [$box yMax]) / 2}]
  set width [[$buffer getMaster] getWidth]
  set row_y [expr {[$core yMin] + $row_height * (($py - [$core yMin]) / $row_height)}]
  if {$px <= [$core xMin]} {
    set location [list [$core xMin] $row_y]
  } elseif {$px >= [$core xMax]} {
    set location [list [expr {[$core xMax] - $width}] $row_y]
  } elseif {$py <= [$core yMin]} {
    set location [list [expr {$px - $width / 2}] [$core yMin]]
  } else {
    set location [list [expr {$px - $width / 2}] [expr {[$core yMax] - $row_height}]]
  }
  $buffer setLocation {*}$location
  $buffer setPlacementStatus FIRM
  lappend port_buffers $buffer
}
puts "port buffers at their pins: [llength $port_buffers]"

global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1

foreach buffer $port_buffers {
  $buffer setPlacementStatus PLACED
}

# The detailed placer takes a partial blockage for a full one and cannot
# legalize the SRAM tie cells in the pin channels. The channel density
# limits have served global placement and are removed here.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# =============================================================================
# Design repair and legalization
# =============================================================================

estimate_parasitics -placement
repair_design

detailed_placement

# =============================================================================
# Setup repair
# =============================================================================

estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1 -skip_last_gasp

# Timing repair can leave a few slews just over the limit at SRAM inputs.
repair_design

detailed_placement
check_placement -verbose

estimate_parasitics -placement
apb_targets reset

source flow/vma/place_reports.tcl

# =============================================================================
# Checks and database
# =============================================================================

global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

check_constraints
save_stage 5_place
