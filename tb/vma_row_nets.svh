// -----------------------------------------------------------------------------
// vma_row_nets.svh : bench nets of the row's shared edge signals
// -----------------------------------------------------------------------------

  // clocks and resets
  logic         core_clk;
  logic         core_rst_n;
  logic         apb_pclk;
  logic         apb_presetn;

  // APB at the west edge
  logic [11:0]  w_apb_paddr;
  logic         w_apb_psel;
  logic         w_apb_penable;
  logic         w_apb_pwrite;
  logic [31:0]  w_apb_pwdata;
  logic [3:0]   w_apb_pstrb;
  logic [2:0]   w_apb_pprot;
  logic [31:0]  w_apb_prdata;
  logic         w_apb_pready;
  logic         w_apb_pslverr;

  // APB requests at the east edge
  logic [11:0]  e_apb_paddr;
  logic         e_apb_psel;
  logic         e_apb_penable;
  logic         e_apb_pwrite;
  logic [31:0]  e_apb_pwdata;
  logic [3:0]   e_apb_pstrb;
  logic [2:0]   e_apb_pprot;

  // frame-start strobe
  logic         w_frame_start;
  logic         e_frame_start;
