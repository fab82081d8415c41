# -----------------------------------------------------------------------------
# place.tcl : vmac placement, design repair and setup report
# -----------------------------------------------------------------------------

source flow/vma/common.tcl

load_stage 4_pdn

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
apb_targets set

# =============================================================================
# Global placement
# =============================================================================

# Every switching port gets a buffer at its pin, held there through global
# placement. buffer_ports leaves out a port wired straight to another port
# and an input under case analysis, and hold_port_buffers adds those. Left
# free, a buffer on a pin-to-pin path settles halfway across the macro, and
# the port itself drives a millimetre of wire.
buffer_ports -buffer_cell sg13g2_buf_4
set port_buffers [hold_port_buffers 0]
foreach buffer $port_buffers {
  $buffer setPlacementStatus FIRM
}

set block      [ord::get_db_block]
set core       [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# =============================================================================
# Read registers and APB corner
# =============================================================================

# Cells held in place through global placement, like the port buffers, and
# legalized with the rest afterwards
set anchored $port_buffers
set dbu      [$block getDbUnitsPerMicron]
set site     [[[lindex [$block getRows] 0] getSite] getWidth]

proc row_at {y} {
  global core row_height
  return [expr {[$core yMin] + $row_height * (($y - [$core yMin]) / $row_height)}]
}

proc anchor {inst x y} {
  global anchored site
  $inst setLocation [expr {$site * ($x / $site)}] [row_at $y]
  $inst setPlacementStatus FIRM
  lappend anchored $inst
}

# Each read register goes to the first row beside its A_DOUT pin, in the
# channel that the pin faces. The SRAM's clock-to-output time leaves 0.9 ns
# for the wire and the clock skew.
set halo        5.0
set read_regs   0
foreach sram [macro_instances] {
  set box [$sram getBBox]
  foreach iterm [$sram getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [$iterm getBBox]
    set x   [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y   [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {$y - [$box yMin] < [$box yMax] - $y} {
      set row_y [expr {[$box yMin] - int($halo * $dbu) - $row_height}]
    } else {
      set row_y [expr {[$box yMax] + int($halo * $dbu) + $row_height}]
    }
    foreach load [[$iterm getNet] getITerms] {
      set flop [$load getInst]
      if {$flop ne $sram && [[$load getMTerm] getName] eq "D" && [[$flop getMaster] isSequential]} {
        anchor $flop [expr {$x - [[$flop getMaster] getWidth] / 2}] $row_y
        incr read_regs
      }
    }
  }
}
puts "read registers at their A_DOUT pins: $read_regs"

# The apb_pclk registers, their clock gate and the response logic in front
# of the w_apb_ outputs are packed into the north-west corner, at the height
# of the w_apb_ response pins and beside the APB clock pin. The APB tree then
# stays short, and the owner's response reaches the west pins within 2.4 ns
# including the clock insertion.
set response_out [get_ports {w_apb_prdata[*] w_apb_pready w_apb_pslverr}]
set corner_cells [concat [all_registers -clock apb_pclk] [get_fanin -to $response_out -flat -only_cells]]
foreach cell [all_registers -clock apb_pclk -clock_pins] {
  foreach driver [get_pins -of_objects [get_nets -of_objects $cell] -filter "direction==output"] {
    lappend corner_cells [get_cells -of_objects $driver]
  }
}

set corner_insts {}
foreach cell $corner_cells {
  set inst [sta::sta_to_db_inst $cell]
  if {$inst eq "NULL" || [$inst getPlacementStatus] eq "FIRM"} {
    continue
  }
  dict set corner_insts [$inst getName] $inst
}

# Every other row from the top of the response pins down, 150 um wide and
# clear of the west port buffers
set response_top 0
foreach port $response_out {
  set box [[$block findBTerm [get_full_name $port]] getBBox]
  set response_top [expr {max($response_top, [$box yMax])}]
}
set corner_x0 [expr {[$core xMin] + int(15.0 * $dbu)}]
set corner_x1 [expr {$corner_x0 + int(150.0 * $dbu)}]
set x $corner_x0
set y [row_at [expr {$response_top + 4 * $row_height}]]
foreach name [lsort -dictionary [dict keys $corner_insts]] {
  set inst  [dict get $corner_insts $name]
  set width [[$inst getMaster] getWidth]
  if {$x + $width > $corner_x1} {
    set x $corner_x0
    set y [expr {$y - 2 * $row_height}]
  }
  anchor $inst $x $y
  set x [expr {$x + $width + 2 * $site}]
}
puts [format "APB corner: %d cells down to %.1f um" [dict size $corner_insts] [expr {double($y) / $dbu}]]

# =============================================================================
# Frame-start register
# =============================================================================

# The strobe register drives e_frame_start directly. At the top level the
# output budget counts from the clock port, so the register sits in the row of
# the east pin, beside its port buffer. Its input path from w_frame_start has
# the clock insertion to spare.
set strobe_port [$block findBTerm e_frame_start]
set strobe_box  [$strobe_port getBBox]
set strobe_y    [expr {([$strobe_box yMin] + [$strobe_box yMax]) / 2}]
set strobe_x    [expr {[$core xMax] - int(12.0 * $dbu)}]
set strobe_regs {}
foreach cell [get_fanin -to [get_ports e_frame_start] -startpoints_only -only_cells -flat] {
  set inst [sta::sta_to_db_inst $cell]
  if {$inst ne "NULL" && [[$inst getMaster] isSequential]} {
    lappend strobe_regs $inst
  }
}
if {[llength $strobe_regs] != 1} {
  utl::error FLW 14 "e_frame_start has [llength $strobe_regs] registers in its fan-in, expected one"
}
set strobe_reg [lindex $strobe_regs 0]
anchor $strobe_reg [expr {$strobe_x - [[$strobe_reg getMaster] getWidth]}] $strobe_y
puts "frame-start register [$strobe_reg getName] beside e_frame_start"

# =============================================================================
# Sum register
# =============================================================================

# The sum register drives the write data of all eight SRAMs, and with the
# centre full the placer followed those pins into the east lower channel,
# which cost the R7 paths 1 to 1.5 ns (runs vmac-outline-d and -e). Its 32
# flops are held in the middle of the centre column, at mid-height between
# the two channel levels, 8 flops a row on every other row.
set west_boxes {}
set stack_x0 [$core xMin]
set stack_x1 [$core xMax]
foreach sram [macro_instances] {
  set box [$sram getBBox]
  if {[$box xMax] < ([$core xMin] + [$core xMax]) / 2} {
    lappend west_boxes [list [$box yMin] [$box yMax]]
    set stack_x0 [expr {max($stack_x0, [$box xMax])}]
  } else {
    set stack_x1 [expr {min($stack_x1, [$box xMin])}]
  }
}
set west_boxes [lsort -integer -index 0 $west_boxes]
set lower_channel [expr {([lindex $west_boxes 0 1] + [lindex $west_boxes 1 0]) / 2}]
set upper_channel [expr {([lindex $west_boxes 2 1] + [lindex $west_boxes 3 0]) / 2}]
set sum_y [expr {($lower_channel + $upper_channel) / 2}]

set sum_regs {}
foreach inst [$block getInsts] {
  if {[string match {u_accum.wr_data*} [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend sum_regs $inst
  }
}
if {[llength $sum_regs] != 32} {
  utl::error FLW 17 "found [llength $sum_regs] sum register flops, expected 32"
}
set sum_x [expr {($stack_x0 + $stack_x1) / 2 - int(40.0 * $dbu)}]
set index 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $sum_regs] {
  anchor $inst [expr {$sum_x + ($index % 8) * int(10.0 * $dbu)}] [expr {$sum_y + 2 * ($index / 8) * $row_height}]
  incr index
}
puts [format "sum register: %d flops from (%.1f, %.1f) um" [llength $sum_regs] \
  [expr {double($sum_x) / $dbu}] [expr {double($sum_y) / $dbu}]]

global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1

foreach inst $anchored {
  $inst setPlacementStatus PLACED
}

# The placer's own buffering rebuilds the nets between two ports and takes
# their port buffers off. They are put back before the repair.
hold_port_buffers 0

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
repair_timing -setup -setup_margin 0.1 -skip_last_gasp -skip_buffer_removal

# Timing repair can leave a few slews just over the limit at SRAM inputs.
repair_design

detailed_placement
hold_port_buffers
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
