# -----------------------------------------------------------------------------
# vma_pair_func.sdc : two-instance row, functional mode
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

# Functional mode: scan shift and the reset bypass are off.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# =============================================================================
# On-chip variation, drive and load
# =============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load         0.020                         [all_outputs]

# =============================================================================
# Clock-domain crossings
# =============================================================================

# Every crossing between core_clk and apb_pclk lies inside a macro and is
# bounded by the macro's own constraints. The macros' Liberty models hold
# no arc from one clock to the other, so this level sets no bound.

# =============================================================================
# Ports, core_clk
# =============================================================================

# The row has no register of its own, and the mean clock arrival leaves the
# hardened macros out, so port delays count from the clock ports. Timing
# tools that would count the macros' registers (a flat netlist, or a session
# without the database) then keep the same reference.
set core {-clock core_clk}
set apb  {-clock apb_pclk}

set sensors  [get_ports {sensor0_data[*] sensor0_valid sensor1_data[*] sensor1_valid}]
set dacs     [get_ports {dac0_data[*] dac0_update dac1_data[*] dac1_update}]
set readies [get_ports {axis0_tready axis1_tready}]
set streams  [get_ports {axis0_tdata[*] axis0_tvalid axis0_tlast axis0_tuser
                         axis1_tdata[*] axis1_tvalid axis1_tlast axis1_tuser}]

set_input_delay  {*}$core -max 3.3 $sensors
set_input_delay  {*}$core -min 0.0 $sensors
set_output_delay {*}$core -max 3.8 $dacs
set_output_delay {*}$core -min 0.0 $dacs
set_input_delay  {*}$core -max 3.3 $readies
set_input_delay  {*}$core -min 0.0 $readies
set_output_delay {*}$core -max 3.3 $streams
set_output_delay {*}$core -min 0.0 $streams

# frame-start chain
set_input_delay  {*}$core -max 4.2 [get_ports w_frame_start]
set_input_delay  {*}$core -min 0.0 [get_ports w_frame_start]
set_output_delay {*}$core -max 4.2 [get_ports e_frame_start]
set_output_delay {*}$core -min 0.0 [get_ports e_frame_start]

# reset and scan, half a period
# Chains 0 to 6 of each macro (scan_in[0:6] and [8:14]) run on core_clk,
# chain 7 (scan_in[7] and [15]) on apb_pclk.
set core_half      [expr {$core_period / 2.0}]
set core_scan_in   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
                               scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
                               scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set core_controls  [get_ports {core_rst_n scan_en scan_mode}]
set_input_delay  {*}$core -max $core_half $core_controls
set_input_delay  {*}$core -min 0.0        $core_controls
set_input_delay  {*}$core -max $core_half $core_scan_in
set_input_delay  {*}$core -min 0.0        $core_scan_in
set_output_delay {*}$core -max $core_half $core_scan_out
set_output_delay {*}$core -min 0.0        $core_scan_out

# =============================================================================
# Ports, apb_pclk
# =============================================================================

set apb_inputs  [get_ports {w_apb_paddr[*] w_apb_psel w_apb_penable w_apb_pwrite
                            w_apb_pwdata[*] w_apb_pstrb[*] w_apb_pprot[*]
                            e_apb_prdata[*] e_apb_pready e_apb_pslverr}]
set apb_outputs [get_ports {e_apb_paddr[*] e_apb_psel e_apb_penable e_apb_pwrite
                            e_apb_pwdata[*] e_apb_pstrb[*] e_apb_pprot[*]
                            w_apb_prdata[*] w_apb_pready w_apb_pslverr}]

set_input_delay  {*}$apb -max 8.0 $apb_inputs
set_input_delay  {*}$apb -min 0.0 $apb_inputs
set_output_delay {*}$apb -max 8.0 $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs

# reset and the APB scan chains, half a period
set apb_half [expr {$apb_period / 2.0}]
set_input_delay  {*}$apb -max $apb_half [get_ports {apb_presetn scan_in[7] scan_in[15]}]
set_input_delay  {*}$apb -min 0.0       [get_ports {apb_presetn scan_in[7] scan_in[15]}]
set_output_delay {*}$apb -max $apb_half [get_ports {scan_out[7] scan_out[15]}]
set_output_delay {*}$apb -min 0.0       [get_ports {scan_out[7] scan_out[15]}]
