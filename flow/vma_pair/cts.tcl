# -----------------------------------------------------------------------------
# cts.tcl : vma_pair clock roots into the macros' clock pins
# -----------------------------------------------------------------------------

source flow/vma_pair/common.tcl

load_stage 4_place

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

set block [ord::get_db_block]

# =============================================================================
# Clock roots
# =============================================================================

# The only sinks are the four macro clock pins, two on each clock, so each
# clock gets one root buffer at its pin and no balanced tree. core_clk
# enters on the line where the macros meet, and its two branches mirror each
# other, as the frame-start hop between the macros needs. apb_pclk enters
# above u_vma0's pin. No path runs between registers of the two macros on
# apb_pclk, so its far branch to u_vma1 is not balanced: a balanced tree
# would delay u_vma0's clock by the 2.2 mm branch and cost as much hold
# margin at u_vma0's APB inputs.
set core        [$block getCoreArea]
set row_height  [[[lindex [$block getRows] 0] getSite] getHeight]
set root_master [[ord::get_db] findMaster sg13g2_buf_16]
set root_width  [$root_master getWidth]
set dbu         [$block getDbUnitsPerMicron]

# The core_clk root sits in the outer south row at its port. The apb_pclk
# root is placed beside u_vma0's pin, where it serves as that pin's buffer.
# Another stage there would delay u_vma0's APB clock and cost hold margin at
# its APB inputs, whose pass-through has no setup to spare.
set box [[$block findBTerm core_clk] getBBox]
set roots(core_clk) [list [expr {([$box xMin] + [$box xMax]) / 2 - $root_width / 2}] [$core yMin]]
set roots(apb_pclk) [beside_macro_pin [[$block findInst u_vma0] findITerm apb_pclk] $root_master]

foreach clock {core_clk apb_pclk} {
  lassign $roots($clock) x y
  insert_buffer -buffer_cell sg13g2_buf_16 -net $clock \
    -buffer_name ${clock}_root -net_name ${clock}_root \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# The far branch of apb_pclk gets a buffer of its own beside the root, so
# that the root drives u_vma0's pin alone.
set root_net [[[$block findInst u_vma1] findITerm apb_pclk] getNet]
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} {
    lassign [[$iterm getInst] getLocation] x y
  }
}
insert_buffer -buffer_cell sg13g2_buf_16 -net [$root_net getName] -load_pins [get_pins u_vma1/apb_pclk] \
  -buffer_name apb_pclk_east -net_name apb_pclk_east \
  -location [list [expr {double($x + $root_width) / $dbu}] [expr {double($y) / $dbu}]]

# Each core_clk branch gets a buffer halfway to its macro pin, in the outer
# south row. A single root driving both 1.1 mm branches left 0.57 ns of slew
# at the macro pins, which lengthens every clock-to-output arc of the macro.
set root_net [[[$block findInst u_vma0] findITerm core_clk] getNet]
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} {
    lassign [[$iterm getInst] getLocation] root_x root_y
  }
}
foreach inst [macro_instances] {
  set pin [[$inst findITerm core_clk] getBBox]
  set x   [expr {($root_x + ([$pin xMin] + [$pin xMax]) / 2) / 2}]
  set name [$inst getName]
  insert_buffer -buffer_cell sg13g2_buf_16 -net [$root_net getName] -load_pins [get_pins $name/core_clk] \
    -buffer_name core_clk_$name -net_name core_clk_$name \
    -location [list [expr {double($x) / $dbu}] [expr {double($root_y) / $dbu}]]
}

# Every other macro clock pin gets a buffer just outside it, so that the
# edge at the pin stays sharp whatever branch runs up to it. The macro's
# models are written at an ideal clock edge, and a slow one delays every
# register behind the pin. The core_clk pair stays alike.
set near_driver_um 10.0
foreach inst [macro_instances] {
  foreach clock {core_clk apb_pclk} {
    set iterm [$inst findITerm $clock]
    if {[driver_distance $iterm [pin_driver $iterm]] > $near_driver_um} {
      buffer_macro_pin $iterm sg13g2_buf_16 clock_pin
    }
  }
}

set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints

# Repeaters on branches longer than 1,500 um, the longest that the
# resizer finds free of extra wire delay. The core_clk branches stay whole
# and alike.
estimate_parasitics -placement
repair_clock_nets -max_wire_length 1500

# =============================================================================
# Antenna diodes at the clock pins
# =============================================================================

# The clock nets had no driver in the ring before the roots, so their macro
# pins get the diode that place.tcl gives every other macro input, in the
# first row that is not cut beside the macro.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set clock_diodes 0
foreach inst [macro_instances] {
  foreach pin {core_clk apb_pclk} {
    set iterm [$inst findITerm $pin]
    set box   [$iterm getBBox]
    set diode [odb::dbInst_create $block $diode_master "clock_diode_[$inst getName]_$pin"]
    [$diode findITerm A] connect [$iterm getNet]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set macro_box [$inst getBBox]
    if {[$box yMin] <= [$macro_box yMin]} {
      set y [expr {[$macro_box yMin] - 2 * $row_height}]
    } else {
      set y [expr {[$macro_box yMax] + $row_height}]
    }
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr clock_diodes
  }
}
puts "clock pin diodes: $clock_diodes"
global_connect

detailed_placement

# =============================================================================
# Design repair
# =============================================================================

# Setup and hold are repaired on the extracted first routing (hold.tcl).
# The placement estimate puts several times the routed delay on the last
# clock stage into a macro pin, and hold buffers sized to it cost setup at
# the macros' inputs.
estimate_parasitics -placement
repair_design

detailed_placement
check_placement -verbose

# =============================================================================
# Reports
# =============================================================================

estimate_parasitics -placement
report_clock_latency -clocks {core_clk apb_pclk}
report_clock_skew
report_macro_pin_edges 5_cts
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# =============================================================================
# Checks and database
# =============================================================================

global_connect
check_constraints
save_stage 5_cts
