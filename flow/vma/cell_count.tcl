# -----------------------------------------------------------------------------
# cell_count.tcl : cells of a synthesized netlist without ABC buffers
# -----------------------------------------------------------------------------

source flow/vma/common.tcl

read_libraries
read_verilog $::env(VMA_NETLIST)
link_design vma

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set before [llength [$block getInsts]]

remove_buffers

# Spare cells, which only a placed netlist holds, are counted apart.
set cells  0
set spares 0
set macros 0
set flops  0
set gates  0
set area   0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    incr spares
    continue
  }
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[string match sg13g2_slgcp_* [$master getName]]} {
    incr gates
  } elseif {[$master isSequential]} {
    incr flops
  }
}

puts [format "LANES=%s  cells %d (with ABC buffers %d)  macros %d  flip-flops %d  clock gates %d  cell area %.0f um2  spare cells %d" \
  $::env(VMA_LANES) $cells [expr {$before - $macros - $spares}] $macros $flops $gates $area $spares]
