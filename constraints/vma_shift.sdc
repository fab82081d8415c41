# -----------------------------------------------------------------------------
# vma_shift.sdc : vma constraints, scan shift mode
# -----------------------------------------------------------------------------

set shift_period 40.0

# =============================================================================
# Clocks
# =============================================================================

create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name apb_pclk -period $shift_period [get_ports apb_pclk]

set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -setup 0.6  [get_clocks apb_pclk]
set_clock_uncertainty -hold  0.05 [get_clocks {core_clk apb_pclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# =============================================================================
# Mode
# =============================================================================

# Shift: every scan flop takes its scan input, every clock gate is open and
# the synchronized resets are bypassed by the port resets.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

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

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load         0.020                         [all_outputs]

# =============================================================================
# Clock-domain crossings
# =============================================================================

# Chains stay inside one domain, so only capture paths into the clock gates
# and the bridge cross. They keep the functional mode's bound of one core
# period, here the shift period.
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks apb_pclk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks core_clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_pclk]

# =============================================================================
# Ports
# =============================================================================

# Port delays count from the mean clock arrival at the registers once the
# tree is built, and from the clock edge before.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set apb  [at_mean_arrival apb_pclk]

# Chains 0 to 6 shift on core_clk and chain 7 on apb_pclk.
set core_inputs  [get_ports {core_rst_n scan_en scan_mode id_strap[*]
                             scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
                             sensor_data[*] sensor_valid axis_tready w_frame_start}]
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
                             dac_data[*] dac_update
                             axis_tdata[*] axis_tvalid axis_tlast axis_tuser e_frame_start}]
set apb_inputs   [get_ports {apb_presetn scan_in[7]
                             w_apb_paddr[*] w_apb_psel w_apb_penable w_apb_pwrite
                             w_apb_pwdata[*] w_apb_pstrb[*] w_apb_pprot[*]
                             e_apb_prdata[*] e_apb_pready e_apb_pslverr}]
set apb_outputs  [get_ports {scan_out[7] e_apb_paddr[*] e_apb_psel e_apb_penable e_apb_pwrite
                             e_apb_pwdata[*] e_apb_pstrb[*] e_apb_pprot[*]
                             w_apb_prdata[*] w_apb_pready w_apb_pslverr}]

# core_clk
set_input_delay  {*}$core -max 10.0 $core_inputs
set_input_delay  {*}$core -min 0.0  $core_inputs
set_output_delay {*}$core -max 10.0 $core_outputs
set_output_delay {*}$core -min 0.0  $core_outputs

# apb_pclk
set_input_delay  {*}$apb  -max 10.0 $apb_inputs
set_input_delay  {*}$apb  -min 0.0  $apb_inputs
set_output_delay {*}$apb  -max 10.0 $apb_outputs
set_output_delay {*}$apb  -min 0.0  $apb_outputs
