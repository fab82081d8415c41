// -----------------------------------------------------------------------------
// vma_pair.sv : two abutted vma instances
// -----------------------------------------------------------------------------

module vma_pair (
  // signals passed along the row, at its west and east ends
  `include "vma_row_ports.svh"

  // instance 0
  output logic [127:0] dac0_data,
  output logic         dac0_update,
  input  logic [15:0]  sensor0_data,
  input  logic         sensor0_valid,
  output logic [31:0]  axis0_tdata,
  output logic         axis0_tvalid,
  output logic         axis0_tlast,
  output logic         axis0_tuser,
  input  logic         axis0_tready,

  // instance 1
  output logic [127:0] dac1_data,
  output logic         dac1_update,
  input  logic [15:0]  sensor1_data,
  input  logic         sensor1_valid,
  output logic [31:0]  axis1_tdata,
  output logic         axis1_tvalid,
  output logic         axis1_tlast,
  output logic         axis1_tuser,
  input  logic         axis1_tready,

  // scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // ---------------------------------------------------------------------------
  // Abutment between the instances
  // ---------------------------------------------------------------------------

  logic [11:0] mid_paddr;
  logic        mid_psel;
  logic        mid_penable;
  logic        mid_pwrite;
  logic [31:0] mid_pwdata;
  logic [3:0]  mid_pstrb;
  logic [2:0]  mid_pprot;
  logic [31:0] mid_prdata;
  logic        mid_pready;
  logic        mid_pslverr;
  logic        mid_frame_start;

  // ---------------------------------------------------------------------------
  // West instance, ID 0
  // ---------------------------------------------------------------------------

  vma u_vma0 (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .apb_pclk      (apb_pclk),
    .apb_presetn   (apb_presetn),
    .w_apb_paddr   (w_apb_paddr),
    .w_apb_psel    (w_apb_psel),
    .w_apb_penable (w_apb_penable),
    .w_apb_pwrite  (w_apb_pwrite),
    .w_apb_pwdata  (w_apb_pwdata),
    .w_apb_pstrb   (w_apb_pstrb),
    .w_apb_pprot   (w_apb_pprot),
    .w_apb_prdata  (w_apb_prdata),
    .w_apb_pready  (w_apb_pready),
    .w_apb_pslverr (w_apb_pslverr),
    .e_apb_paddr   (mid_paddr),
    .e_apb_psel    (mid_psel),
    .e_apb_penable (mid_penable),
    .e_apb_pwrite  (mid_pwrite),
    .e_apb_pwdata  (mid_pwdata),
    .e_apb_pstrb   (mid_pstrb),
    .e_apb_pprot   (mid_pprot),
    .e_apb_prdata  (mid_prdata),
    .e_apb_pready  (mid_pready),
    .e_apb_pslverr (mid_pslverr),
    .w_frame_start (w_frame_start),
    .e_frame_start (mid_frame_start),
    .dac_data      (dac0_data),
    .dac_update    (dac0_update),
    .sensor_data   (sensor0_data),
    .sensor_valid  (sensor0_valid),
    .axis_tdata    (axis0_tdata),
    .axis_tvalid   (axis0_tvalid),
    .axis_tlast    (axis0_tlast),
    .axis_tuser    (axis0_tuser),
    .axis_tready   (axis0_tready),
    .id_strap      (2'd0),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[7:0]),
    .scan_out      (scan_out[7:0])
  );

  // ---------------------------------------------------------------------------
  // East instance, ID 1
  // ---------------------------------------------------------------------------

  vma u_vma1 (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .apb_pclk      (apb_pclk),
    .apb_presetn   (apb_presetn),
    .w_apb_paddr   (mid_paddr),
    .w_apb_psel    (mid_psel),
    .w_apb_penable (mid_penable),
    .w_apb_pwrite  (mid_pwrite),
    .w_apb_pwdata  (mid_pwdata),
    .w_apb_pstrb   (mid_pstrb),
    .w_apb_pprot   (mid_pprot),
    .w_apb_prdata  (mid_prdata),
    .w_apb_pready  (mid_pready),
    .w_apb_pslverr (mid_pslverr),
    .e_apb_paddr   (e_apb_paddr),
    .e_apb_psel    (e_apb_psel),
    .e_apb_penable (e_apb_penable),
    .e_apb_pwrite  (e_apb_pwrite),
    .e_apb_pwdata  (e_apb_pwdata),
    .e_apb_pstrb   (e_apb_pstrb),
    .e_apb_pprot   (e_apb_pprot),
    .e_apb_prdata  (e_apb_prdata),
    .e_apb_pready  (e_apb_pready),
    .e_apb_pslverr (e_apb_pslverr),
    .w_frame_start (mid_frame_start),
    .e_frame_start (e_frame_start),
    .dac_data      (dac1_data),
    .dac_update    (dac1_update),
    .sensor_data   (sensor1_data),
    .sensor_valid  (sensor1_valid),
    .axis_tdata    (axis1_tdata),
    .axis_tvalid   (axis1_tvalid),
    .axis_tlast    (axis1_tlast),
    .axis_tuser    (axis1_tuser),
    .axis_tready   (axis1_tready),
    .id_strap      (2'd1),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[15:8]),
    .scan_out      (scan_out[15:8])
  );

endmodule
