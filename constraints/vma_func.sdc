# -----------------------------------------------------------------------------
# vma_func.sdc : vma constraints, functional mode
# -----------------------------------------------------------------------------

set core_period 8.333
set apb_period  20.0

# =============================================================================
# Clocks
# =============================================================================

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name apb_pclk -period $apb_period  [get_ports apb_pclk]

set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -setup 0.6  [get_clocks apb_pclk]
set_clock_uncertainty -hold  0.05 [get_clocks {core_clk apb_pclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# =============================================================================
# Mode
# =============================================================================

# Functional mode: scan paths and the reset bypass are off.
set_case_analysis 0 [get_ports scan_mode]

# Sign-off holds scan_en at 0. The implementation flow sets
# ::flow_scan_en_free to leave it toggling, so that the shift paths between
# scan flops get hold repair along with the functional ones.
if {![info exists ::flow_scan_en_free] || !$::flow_scan_en_free} {
  set_case_analysis 0 [get_ports scan_en]
}

# =============================================================================
# On-chip variation
# =============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# =============================================================================
# Drive and load
# =============================================================================

# The timing views are written without the input driver, which the
# Liberty writer would otherwise count into every arc. The integrator's own
# constraints give the driver.
if {![info exists ::views_without_driver] || !$::views_without_driver} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load         0.020                         [all_outputs]

# =============================================================================
# Clock-domain crossings
# =============================================================================

# The register bridge and the reset of the other domain cross by toggle
# handshake and two-flop synchronizers. Each crossing is held to one core
# period, so that data settles before the synchronized toggle samples it.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks apb_pclk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_pclk]

# id_strap is tied at the chip and never changes while the clocks run. Its
# paths into the APB domain run from the south edge to the north-west corner
# and are held to one APB period instead of the core period.
set_max_delay -ignore_clock_latency $apb_period -from [get_ports {id_strap[*]}] -to [get_clocks apb_pclk]

# =============================================================================
# Port delay reference
# =============================================================================

# Port delays count from the mean clock arrival at the registers once the
# tree is built, and from the clock edge before.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set apb  [at_mean_arrival apb_pclk]

# =============================================================================
# Ports, core_clk
# =============================================================================

# sensor samples
set_input_delay  {*}$core -max 3.3 [get_ports {sensor_data[*] sensor_valid}]
set_input_delay  {*}$core -min 0.0 [get_ports {sensor_data[*] sensor_valid}]

# DAC words
set_output_delay {*}$core -max 3.8 [get_ports {dac_data[*] dac_update}]
set_output_delay {*}$core -min 0.0 [get_ports {dac_data[*] dac_update}]

# readout stream
set_input_delay  {*}$core -max 3.3 [get_ports axis_tready]
set_input_delay  {*}$core -min 0.0 [get_ports axis_tready]
set_output_delay {*}$core -max 3.3 [get_ports {axis_tdata[*] axis_tvalid axis_tlast axis_tuser}]
set_output_delay {*}$core -min 0.0 [get_ports {axis_tdata[*] axis_tvalid axis_tlast axis_tuser}]

# frame-start chain
set_input_delay  {*}$core -max 4.2 [get_ports w_frame_start]
set_input_delay  {*}$core -min 0.0 [get_ports w_frame_start]
set_output_delay {*}$core -max 4.2 [get_ports e_frame_start]
set_output_delay {*}$core -min 0.0 [get_ports e_frame_start]

# reset, scan and instance ID, half a period
# id_strap is static and read in both domains. It is timed against core_clk,
# and the crossing bound above covers its paths into the APB domain.
set core_half [expr {$core_period / 2.0}]
set_input_delay  {*}$core -max $core_half [get_ports {core_rst_n scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] id_strap[*]}]
set_input_delay  {*}$core -min 0.0        [get_ports {core_rst_n scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] id_strap[*]}]
set_output_delay {*}$core -max $core_half [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -min 0.0        [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

# scan_en switches between shift and capture with the clocks slow or stopped.
# The flow leaves it free only to give the shift paths hold repair, so its own
# setup paths, into every scan flop of both domains, are not repaired.
if {[info exists ::flow_scan_en_free] && $::flow_scan_en_free} {
  set_false_path -setup -from [get_ports scan_en]
}

# =============================================================================
# Ports, apb_pclk
# =============================================================================

set apb_inputs  [get_ports {w_apb_paddr[*] w_apb_psel w_apb_penable w_apb_pwrite
                            w_apb_pwdata[*] w_apb_pstrb[*] w_apb_pprot[*]
                            e_apb_prdata[*] e_apb_pready e_apb_pslverr}]
set apb_outputs [get_ports {e_apb_paddr[*] e_apb_psel e_apb_penable e_apb_pwrite
                            e_apb_pwdata[*] e_apb_pstrb[*] e_apb_pprot[*]
                            w_apb_prdata[*] w_apb_pready w_apb_pslverr}]

# request and response buses, both edges
set_input_delay  {*}$apb -max 8.0 $apb_inputs
set_input_delay  {*}$apb -min 0.0 $apb_inputs
set_output_delay {*}$apb -max 8.0 $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs

# reset and the APB scan chain, half a period
set apb_half [expr {$apb_period / 2.0}]
set_input_delay  {*}$apb -max $apb_half [get_ports {apb_presetn scan_in[7]}]
set_input_delay  {*}$apb -min 0.0       [get_ports {apb_presetn scan_in[7]}]
set_output_delay {*}$apb -max $apb_half [get_ports {scan_out[7]}]
set_output_delay {*}$apb -min 0.0       [get_ports {scan_out[7]}]
