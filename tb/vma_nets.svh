// -----------------------------------------------------------------------------
// vma_nets.svh : bench nets for every port of the vma macro
// -----------------------------------------------------------------------------

  `include "tb/vma_row_nets.svh"

  // APB responses at the east edge
  logic [31:0]  e_apb_prdata;
  logic         e_apb_pready;
  logic         e_apb_pslverr;

  // DAC words and sensor samples
  logic [127:0] dac_data;
  logic         dac_update;
  logic [15:0]  sensor_data;
  logic         sensor_valid;

  // readout stream
  logic [31:0]  axis_tdata;
  logic         axis_tvalid;
  logic         axis_tlast;
  logic         axis_tuser;
  logic         axis_tready;

  // ID straps and scan
  logic [1:0]   id_strap;
  logic         scan_en;
  logic         scan_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
