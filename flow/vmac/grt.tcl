# -----------------------------------------------------------------------------
# grt.tcl : vmac global routing, repair and antenna diodes
# -----------------------------------------------------------------------------

source flow/vma/common.tcl

set ::clock_tree_built 1
load_stage 5_2_cts

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set report_dir $build_dir/reports
file mkdir $report_dir

# =============================================================================
# Routing resources
# =============================================================================

# Signals and clocks route on Metal2 to Metal5 over the cells' own Metal1.
# The derivative's regions are about twice as dense as release 1.3's. With
# release 1.3's adjustments (0.65, 0.5, 0.15, 0.15) the router did not remove
# its overflow, and with 0.3, 0.15, 0.1 and 0.0 the incremental route after
# this stage's repair stopped with GRT-0232 (runs vmac-outline-a to -c and
# vmac-layout-a). The values below passed the stage (runs vmac-outline-d
# and -g). The grid's Metal5 straps are blockages already, so Metal5 gets
# no adjustment of its own.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

set_global_routing_layer_adjustment Metal2 0.2
set_global_routing_layer_adjustment Metal3 0.1
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.0

# =============================================================================
# Global routing
# =============================================================================

pin_access
global_route -congestion_iterations 50 -congestion_report_file $report_dir/5_3_grt_congestion.rpt -verbose

estimate_parasitics -global_routing
puts [format "at global route: setup WNS %.3f ns (slow), hold WNS %.3f ns (fast), %.3f ns (slow)" \
  [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast] [sta::worst_slack -min -corner slow]]

# =============================================================================
# Repair on routed parasitics
# =============================================================================

# Each repair is followed by legalization, and the nets that it moved are
# routed again incrementally.
# Extraction at the slow corner reads up to 50% more slew and capacitance
# than the global routes on long nets over the SRAM channels (the B_DIN
# write data and the read registers' outputs). Repair keeps 35% here, and
# the routing stage repairs what remains on extracted parasitics.
apb_targets set
global_route -start_incremental
repair_design -slew_margin 35 -cap_margin 35
detailed_placement
hold_port_buffers
global_route -end_incremental -congestion_report_file $report_dir/5_3_grt_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.1 -skip_buffer_removal
repair_timing -hold  -hold_margin  0.1 -max_buffer_percent 30 -skip_buffer_removal
global_route -start_incremental
detailed_placement
hold_port_buffers
global_route -end_incremental -congestion_report_file $report_dir/5_3_grt_congestion_timing.rpt
apb_targets reset

# =============================================================================
# Antennas
# =============================================================================

# Diodes are added with a margin on the ratio, so that the detailed router's
# own wiring stays under the limit.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $report_dir/5_3_grt_antennas.rpt

# =============================================================================
# Reports
# =============================================================================

estimate_parasitics -global_routing
set report_stage 5_3_grt
source flow/vma/place_reports.tcl

# =============================================================================
# Checks and database
# =============================================================================

global_connect
check_constraints

# Access points are dropped before the database is written. After each move,
# the incremental pin access appends the pins of the cells around it to the
# points' reference lists again, and how often it does so differs between two
# runs of the same input. The detailed router computes every point afresh.
foreach point [[ord::get_db_block] getAccessPoints] {
  odb::dbAccessPoint_destroy $point
}
save_stage 5_3_grt
