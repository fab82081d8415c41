# -----------------------------------------------------------------------------
# vma_pair_shift.sdc : two-instance row, scan shift mode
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

# Every crossing between core_clk and apb_pclk lies inside a macro and is
# bounded by the macro's own constraints. The macros' Liberty models hold
# no arc from one clock to the other, so this level sets no bound.

# =============================================================================
# Ports
# =============================================================================

# The row has no register of its own, and the mean clock arrival leaves the
# hardened macros out, so port delays count from the clock ports.
set core {-clock core_clk}
set apb  {-clock apb_pclk}

# Chains 0 to 6 of each macro (scan_in[0:6] and [8:14]) run on core_clk,
# chain 7 (scan_in[7] and [15]) on apb_pclk.
set core_inputs  [get_ports {core_rst_n scan_en scan_mode w_frame_start
                             sensor*_data[*] sensor*_valid axis*_tready
                             scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
                             scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_outputs [get_ports {e_frame_start dac*_data[*] dac*_update
                             axis*_tdata[*] axis*_tvalid axis*_tlast axis*_tuser
                             scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
                             scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set apb_inputs   [get_ports {apb_presetn scan_in[7] scan_in[15]
                             w_apb_paddr[*] w_apb_psel w_apb_penable w_apb_pwrite
                             w_apb_pwdata[*] w_apb_pstrb[*] w_apb_pprot[*]
                             e_apb_prdata[*] e_apb_pready e_apb_pslverr}]
set apb_outputs  [get_ports {scan_out[7] scan_out[15]
                             e_apb_paddr[*] e_apb_psel e_apb_penable e_apb_pwrite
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
