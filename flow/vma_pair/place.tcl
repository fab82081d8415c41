# -----------------------------------------------------------------------------
# place.tcl : vma_pair port buffers, antenna diodes and ring placement
# -----------------------------------------------------------------------------

source flow/vma_pair/common.tcl

load_stage 3_pdn

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set core       [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# =============================================================================
# Port buffers
# =============================================================================

# buffer_ports leaves out the clocks, whose roots cts.tcl adds, and
# the scan controls, which are under case analysis. Those two get their
# buffer here, because they switch in the other mode.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2

foreach name {scan_en scan_mode} {
  set net [[$block findBTerm $name] getNet]
  insert_buffer -buffer_cell sg13g2_buf_2 -net [$net getName] \
    -buffer_name ${name}_port_buffer -net_name ${name}_buffered
}

# Each port buffer sits in the outer row straight in from its pin.
proc row_at {y} {
  global core row_height
  set offset [expr {($y - [$core yMin]) / $row_height}]
  return [expr {[$core yMin] + $row_height * $offset}]
}

proc port_buffer {bterm} {
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    return ""
  }
  set inst [[lindex $iterms 0] getInst]
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    return ""
  }
  return $inst
}

set port_buffers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set buffer [port_buffer $bterm]
  if {$buffer eq ""} {
    continue
  }
  set box   [$bterm getBBox]
  set px    [expr {([$box xMin] + [$box xMax]) / 2}]
  set py    [expr {([$box yMin] + [$box yMax]) / 2}]
  set width [[$buffer getMaster] getWidth]
  if {$px <= [$core xMin]} {
    set location [list [$core xMin] [row_at $py]]
  } elseif {$px >= [$core xMax]} {
    set location [list [expr {[$core xMax] - $width}] [row_at $py]]
  } elseif {$py <= [$core yMin]} {
    set location [list [expr {$px - $width / 2}] [$core yMin]]
  } else {
    set location [list [expr {$px - $width / 2}] [expr {[$core yMax] - $row_height}]]
  }
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  incr port_buffers
}
puts "port buffers at their pins: $port_buffers"

# =============================================================================
# Macro pin buffers
# =============================================================================

# The resets and scan controls reach both macros from one port buffer, so
# each of their macro pins gets a buffer of its own. Design repair below
# then buffers the wire up to it.
set pin_buffers 0
foreach iterm [far_driven_macro_inputs] {
  buffer_macro_pin $iterm sg13g2_buf_8 pin_drive
  incr pin_buffers
}
puts "buffers at shared or far-driven macro inputs: $pin_buffers"

# =============================================================================
# Antenna diodes
# =============================================================================

# The macro abstract states no antenna areas, so the router cannot see a
# gate behind a macro input, nor that a gate driven by a macro output hangs
# on the top's wire until the macro's own metal joins it. A diode is put
# beside each such pin. Nets between the macros are joined by abutment and
# need none.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0

proc add_diode {net x y} {
  global block diode_master diodes
  set diode [odb::dbInst_create $block $diode_master "antenna_diode_$diodes"]
  [$diode findITerm A] connect $net
  $diode setLocation [expr {int($x)}] [expr {int($y)}]
  $diode setPlacementStatus PLACED
  incr diodes
}

# A macro pin lies on one edge of its macro; its diode goes just outside
# that edge, in the first row that is not cut beside the macro.
proc beside_macro {iterm} {
  global row_height diode_master
  lassign [pin_centre $iterm] x y
  set pin [$iterm getBBox]
  set box [[$iterm getInst] getBBox]
  if {[$pin xMin] == [$box xMin]} {
    return [list [expr {[$box xMin] - [$diode_master getWidth]}] [row_at $y]]
  } elseif {[$pin xMax] == [$box xMax]} {
    return [list [$box xMax] [row_at $y]]
  } elseif {[$pin yMin] == [$box yMin]} {
    return [list $x [expr {[$box yMin] - 2 * $row_height}]]
  }
  return [list $x [expr {[$box yMax] + $row_height}]]
}

foreach inst [macro_instances] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set cells {}
    foreach other [$net getITerms] {
      if {![[[$other getInst] getMaster] isBlock]} {
        lappend cells $other
      }
    }
    if {[llength $cells] == 0} {
      continue
    }
    if {[$iterm isInputSignal]} {
      add_diode $net {*}[beside_macro $iterm]
    } else {
      foreach load $cells {
        if {[$load isInputSignal]} {
          add_diode $net {*}[pin_centre $load]
        }
      }
    }
  }
}
puts "antenna diodes: $diodes"

# =============================================================================
# Legalization and design repair
# =============================================================================

global_connect
detailed_placement

# The scan controls are constant in the functional constraints, and the
# resizer passes constant nets by. Their case analysis is lifted for design
# repair, because each drives both macros, over a millimetre of wire.
set scan_controls [get_ports {scan_en scan_mode}]
unset_case_analysis $scan_controls

# The wires from the reset and scan ports to the macro pin buffers run up to
# 2.2 mm, and the library's slew limit leaves them unbuffered. A 0.4 ns limit
# gives them repeaters, so that the edge into each pin buffer, and with it
# the buffer's own, stays short.
set_max_transition 0.4 [current_design]
estimate_parasitics -placement
repair_design
set_case_analysis 0 $scan_controls

detailed_placement

# =============================================================================
# Setup repair
# =============================================================================

estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1 -skip_last_gasp

detailed_placement
check_placement -verbose

# =============================================================================
# Reports
# =============================================================================

estimate_parasitics -placement
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_macro_pin_edges 4_place

# =============================================================================
# Checks and database
# =============================================================================

global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

check_constraints
save_stage 4_place
