# -----------------------------------------------------------------------------
# route.tcl : vma detailed routing and antenna check
# -----------------------------------------------------------------------------

source flow/vma/common.tcl

set ::clock_tree_built 1
load_stage 5_3_grt

set report_dir $build_dir/reports
file mkdir $report_dir

if {![grt::have_routes]} {
  utl::error FLW 40 "5_3_grt.odb holds no global routes"
}

# =============================================================================
# Detailed routing
# =============================================================================

# The router follows the global routes on Metal2 to Metal5 and reaches the
# cells' Metal1 pins by vias only.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

set route_args [list \
  -output_drc           $report_dir/5_4_route_drc.rpt \
  -drc_report_iter_step 10 \
  -verbose              1]

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
route_with_antennas $route_args $report_dir/5_4_route_antennas.rpt

if {![design_is_routed]} {
  utl::error FLW 41 "the design has unrouted nets"
}

# =============================================================================
# Checks and database
# =============================================================================

global_connect
save_stage 5_4_route
