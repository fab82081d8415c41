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

detailed_route {*}$route_args

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# A diode added now costs another routing pass, which reuses the routes.
set rounds 0
while {[check_antennas] > 0 && $rounds < 3} {
  repair_antennas sg13g2_antennanp -ratio_margin 30
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $report_dir/5_4_route_antennas.rpt

if {![design_is_routed]} {
  utl::error FLW 41 "the design has unrouted nets"
}

# =============================================================================
# Checks and database
# =============================================================================

global_connect
save_stage 5_4_route
