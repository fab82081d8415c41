# -----------------------------------------------------------------------------
# route.tcl : vma_pair antennas, fill, global and detailed routing
# -----------------------------------------------------------------------------

source flow/vma_pair/common.tcl

# The first pass routes the clock-tree database; the second routes again
# after hold repair on the extracted layout (hold.tcl).
set route_from [expr {[info exists ::env(PAIR_ROUTE_FROM)] ? $::env(PAIR_ROUTE_FROM) : "5_cts"}]
set route_to   [expr {[info exists ::env(PAIR_ROUTE_TO)]   ? $::env(PAIR_ROUTE_TO)   : "6_route"}]

load_stage $route_from

set threads [expr {[info exists ::env(PAIR_THREADS)] ? $::env(PAIR_THREADS) : 4}]
set_thread_count $threads

# =============================================================================
# Global routing
# =============================================================================

# Signals stay on Metal2 to Metal5, under the grid's TopMetal1 and TopMetal2.
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2-Metal5 0.3

global_route -congestion_iterations 50 -congestion_report_file $build_dir/6_congestion.rpt -verbose

# =============================================================================
# Antennas
# =============================================================================

repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 30
check_antennas

# =============================================================================
# Fill
# =============================================================================

# Fill cells alone: the kit's decap cells break M1.b next to some cells.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# =============================================================================
# Detailed routing
# =============================================================================

detailed_route \
  -output_drc           $build_dir/6_route_drc.rpt \
  -droute_end_iter      64 \
  -verbose              1

check_antennas

# =============================================================================
# Checks and database
# =============================================================================

global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}
save_stage $route_to

# =============================================================================
# Edges at the macro pins
# =============================================================================

# Extracted after the database is written, which keeps the router's wires
# as they are.
read_extracted_parasitics $route_to
report_macro_pin_edges $route_to
