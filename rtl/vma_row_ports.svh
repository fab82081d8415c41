// -----------------------------------------------------------------------------
// vma_row_ports.svh : clocks, resets, APB and frame start of the row
// -----------------------------------------------------------------------------

  // core clock and reset
  input  logic         core_clk,
  input  logic         core_rst_n,

  // APB clock and reset
  input  logic         apb_pclk,
  input  logic         apb_presetn,

  // APB request from the west
  input  logic [11:0]  w_apb_paddr,
  input  logic         w_apb_psel,
  input  logic         w_apb_penable,
  input  logic         w_apb_pwrite,
  input  logic [31:0]  w_apb_pwdata,
  input  logic [3:0]   w_apb_pstrb,
  input  logic [2:0]   w_apb_pprot,
  output logic [31:0]  w_apb_prdata,
  output logic         w_apb_pready,
  output logic         w_apb_pslverr,

  // APB request to the east
  output logic [11:0]  e_apb_paddr,
  output logic         e_apb_psel,
  output logic         e_apb_penable,
  output logic         e_apb_pwrite,
  output logic [31:0]  e_apb_pwdata,
  output logic [3:0]   e_apb_pstrb,
  output logic [2:0]   e_apb_pprot,
  input  logic [31:0]  e_apb_prdata,
  input  logic         e_apb_pready,
  input  logic         e_apb_pslverr,

  // frame-start chain
  input  logic         w_frame_start,
  output logic         e_frame_start,
