// -----------------------------------------------------------------------------
// vma.sv : raster generator and stability-map accumulator
// -----------------------------------------------------------------------------

`ifndef VMA_LANES
`define VMA_LANES 8
`endif

module vma #(
  parameter int LANES = `VMA_LANES
) (
  // signals passed along the row
  `include "vma_row_ports.svh"

  // DAC words
  output logic [127:0] dac_data,
  output logic         dac_update,

  // sensor samples
  input  logic [15:0]  sensor_data,
  input  logic         sensor_valid,

  // frame readout
  output logic [31:0]  axis_tdata,
  output logic         axis_tvalid,
  output logic         axis_tlast,
  output logic         axis_tuser,
  input  logic         axis_tready,

  // instance ID
  input  logic [1:0]   id_strap,

  // scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  // Each synchronized reset also feeds a synchronizer in the other clock
  // domain, where it blocks the register bridge.
  /* verilator lint_off SYNCASYNCNET */
  logic core_rst_n_sync;
  logic apb_rst_n_sync;
  /* verilator lint_on SYNCASYNCNET */

  vma_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n_sync)
  );

  vma_reset_sync u_apb_reset (
    .clk       (apb_pclk),
    .rst_n_in  (apb_presetn),
    .scan_mode (scan_mode),
    .rst_n_out (apb_rst_n_sync)
  );

  // ---------------------------------------------------------------------------
  // APB port and register bridge
  // ---------------------------------------------------------------------------

  logic        bridge_request;
  logic [7:0]  bridge_addr;
  logic        bridge_write;
  logic [15:0] bridge_wdata;
  logic [1:0]  bridge_strb;
  logic        bridge_known;
  logic        bridge_blocked;
  logic        bridge_ack;
  logic [15:0] bridge_rdata;
  logic        bridge_error;

  logic        reg_access;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [15:0] reg_wdata;
  logic [1:0]  reg_strb;
  logic [15:0] reg_rdata;
  logic        reg_error;

  vma_apb_port u_apb_port (
    .clk            (apb_pclk),
    .rst_n          (apb_rst_n_sync),
    .w_apb_paddr    (w_apb_paddr),
    .w_apb_psel     (w_apb_psel),
    .w_apb_penable  (w_apb_penable),
    .w_apb_pwrite   (w_apb_pwrite),
    .w_apb_pwdata   (w_apb_pwdata),
    .w_apb_pstrb    (w_apb_pstrb),
    .w_apb_pprot    (w_apb_pprot),
    .w_apb_prdata   (w_apb_prdata),
    .w_apb_pready   (w_apb_pready),
    .w_apb_pslverr  (w_apb_pslverr),
    .e_apb_paddr    (e_apb_paddr),
    .e_apb_psel     (e_apb_psel),
    .e_apb_penable  (e_apb_penable),
    .e_apb_pwrite   (e_apb_pwrite),
    .e_apb_pwdata   (e_apb_pwdata),
    .e_apb_pstrb    (e_apb_pstrb),
    .e_apb_pprot    (e_apb_pprot),
    .e_apb_prdata   (e_apb_prdata),
    .e_apb_pready   (e_apb_pready),
    .e_apb_pslverr  (e_apb_pslverr),
    .id_strap       (id_strap),
    .bridge_request (bridge_request),
    .bridge_addr    (bridge_addr),
    .bridge_write   (bridge_write),
    .bridge_wdata   (bridge_wdata),
    .bridge_strb    (bridge_strb),
    .bridge_known   (bridge_known),
    .bridge_blocked (bridge_blocked),
    .bridge_ack     (bridge_ack),
    .bridge_rdata   (bridge_rdata),
    .bridge_error   (bridge_error)
  );

  vma_reg_bridge u_bridge (
    .scan_en     (scan_en),
    .apb_clk     (apb_pclk),
    .apb_rst_n   (apb_rst_n_sync),
    .apb_request (bridge_request),
    .apb_addr    (bridge_addr),
    .apb_write   (bridge_write),
    .apb_wdata   (bridge_wdata),
    .apb_strb    (bridge_strb),
    .apb_known   (bridge_known),
    .apb_blocked (bridge_blocked),
    .apb_ack     (bridge_ack),
    .apb_rdata   (bridge_rdata),
    .apb_error   (bridge_error),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n_sync),
    .reg_access  (reg_access),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_strb    (reg_strb),
    .reg_rdata   (reg_rdata),
    .reg_error   (reg_error)
  );

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  logic          ctrl_enable;
  logic          ctrl_free_run;
  logic          ctrl_bin;
  logic          ctrl_x_tri;
  logic          ctrl_y_tri;
  logic [2:0]    start_delay;
  logic [15:0]   x_start;
  logic [15:0]   x_step;
  logic [10:0]   x_count;
  logic [15:0]   y_start;
  logic [15:0]   y_step;
  logic [10:0]   y_count;
  logic [15:0]   settle_pixel;
  logic [15:0]   settle_line;
  logic [15:0]   samples;
  logic [95:0]   coord_static;
  logic [127:0]  offset;
  logic [1023:0] matrix;

  logic          frame_busy;
  logic          mac_busy;
  logic          dac_saturated;
  logic          swap_wait;
  logic          drain_busy;
  logic          init_busy;
  logic [15:0]   frame_count;
  logic          start_missed;
  logic          config_error;

  vma_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk           (core_clk),
    .rst_n         (core_rst_n_sync),
    .scan_en       (scan_en),
    .reg_access    (reg_access),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_strb      (reg_strb),
    .reg_rdata     (reg_rdata),
    .reg_error     (reg_error),
    .id_strap      (id_strap),
    .frame_busy    (frame_busy),
    .mac_busy      (mac_busy),
    .swap_wait     (swap_wait),
    .drain_busy    (drain_busy),
    .init_busy     (init_busy),
    .frame_count   (frame_count),
    .start_missed  (start_missed),
    .config_error  (config_error),
    .dac_saturated (dac_saturated),
    .ctrl_enable   (ctrl_enable),
    .ctrl_free_run (ctrl_free_run),
    .ctrl_bin      (ctrl_bin),
    .ctrl_x_tri    (ctrl_x_tri),
    .ctrl_y_tri    (ctrl_y_tri),
    .start_delay   (start_delay),
    .x_start       (x_start),
    .x_step        (x_step),
    .x_count       (x_count),
    .y_start       (y_start),
    .y_step        (y_step),
    .y_count       (y_count),
    .settle_pixel  (settle_pixel),
    .settle_line   (settle_line),
    .samples       (samples),
    .coord_static  (coord_static),
    .offset        (offset),
    .matrix        (matrix)
  );

  // ---------------------------------------------------------------------------
  // Frame start and raster
  // ---------------------------------------------------------------------------

  logic        start_request;
  logic        pixel_done;
  logic        binner_busy;
  logic        frame_bin;
  logic [15:0] frame_samples;
  logic [15:0] frame_settle_pixel;
  logic [15:0] frame_settle_line;
  logic        line_start;
  logic [10:0] pixel_addr;
  logic        step;
  logic [15:0] coord_x;
  logic [15:0] coord_y;
  logic        accum_busy;
  logic        active_frame;
  logic        swap;
  logic [11:0] drain_pixels;

  vma_frame_start u_frame_start (
    .clk           (core_clk),
    .rst_n         (core_rst_n_sync),
    .scan_en       (scan_en),
    .w_frame_start (w_frame_start),
    .e_frame_start (e_frame_start),
    .start_delay   (start_delay),
    .start_request (start_request)
  );

  vma_raster u_raster (
    .clk                (core_clk),
    .rst_n              (core_rst_n_sync),
    .scan_en            (scan_en),
    .ctrl_enable        (ctrl_enable),
    .ctrl_free_run      (ctrl_free_run),
    .ctrl_bin           (ctrl_bin),
    .ctrl_x_tri         (ctrl_x_tri),
    .ctrl_y_tri         (ctrl_y_tri),
    .x_start            (x_start),
    .x_step             (x_step),
    .x_count            (x_count),
    .y_start            (y_start),
    .y_step             (y_step),
    .y_count            (y_count),
    .settle_pixel       (settle_pixel),
    .settle_line        (settle_line),
    .samples            (samples),
    .start_request      (start_request),
    .init_busy          (init_busy),
    .pixel_done         (pixel_done),
    .binner_busy        (binner_busy),
    .frame_bin          (frame_bin),
    .frame_samples      (frame_samples),
    .frame_settle_pixel (frame_settle_pixel),
    .frame_settle_line  (frame_settle_line),
    .line_start         (line_start),
    .pixel_addr         (pixel_addr),
    .step               (step),
    .coord_x            (coord_x),
    .coord_y            (coord_y),
    .accum_busy         (accum_busy),
    .drain_busy         (drain_busy),
    .active_frame       (active_frame),
    .swap               (swap),
    .drain_pixels       (drain_pixels),
    .frame_busy         (frame_busy),
    .swap_wait          (swap_wait),
    .frame_count        (frame_count),
    .start_missed       (start_missed),
    .config_error       (config_error)
  );

  // ---------------------------------------------------------------------------
  // Multiplier
  // ---------------------------------------------------------------------------

  vma_mac #(
    .LANES (LANES)
  ) u_mac (
    .clk          (core_clk),
    .rst_n        (core_rst_n_sync),
    .scan_en      (scan_en),
    .step         (step),
    .coord_x      (coord_x),
    .coord_y      (coord_y),
    .coord_static (coord_static),
    .matrix       (matrix),
    .offset       (offset),
    .mac_busy     (mac_busy),
    .dac_data     (dac_data),
    .dac_update   (dac_update),
    .dac_saturated (dac_saturated)
  );

  // ---------------------------------------------------------------------------
  // Binner and accumulator
  // ---------------------------------------------------------------------------

  logic        sample_valid;
  logic [10:0] sample_addr;
  logic [15:0] sample_data;
  logic        accum_rd_en;
  logic [10:0] accum_rd_addr;
  logic [31:0] accum_rd_data;
  logic        accum_wr_en;
  logic [10:0] accum_wr_addr;
  logic [31:0] accum_wr_data;

  vma_binner #(
    .LANES (LANES)
  ) u_binner (
    .clk                (core_clk),
    .rst_n              (core_rst_n_sync),
    .scan_en            (scan_en),
    .sensor_data        (sensor_data),
    .sensor_valid       (sensor_valid),
    .step               (step),
    .line_start         (line_start),
    .frame_bin          (frame_bin),
    .frame_samples      (frame_samples),
    .frame_settle_pixel (frame_settle_pixel),
    .frame_settle_line  (frame_settle_line),
    .pixel_addr         (pixel_addr),
    .pixel_done         (pixel_done),
    .binner_busy        (binner_busy),
    .sample_valid       (sample_valid),
    .sample_addr        (sample_addr),
    .sample_data        (sample_data)
  );

  vma_accum u_accum (
    .clk          (core_clk),
    .rst_n        (core_rst_n_sync),
    .scan_en      (scan_en),
    .sample_valid (sample_valid),
    .sample_addr  (sample_addr),
    .sample_data  (sample_data),
    .swap         (swap),
    .accum_busy   (accum_busy),
    .rd_en        (accum_rd_en),
    .rd_addr      (accum_rd_addr),
    .rd_data      (accum_rd_data),
    .wr_en        (accum_wr_en),
    .wr_addr      (accum_wr_addr),
    .wr_data      (accum_wr_data)
  );

  // ---------------------------------------------------------------------------
  // Frame memory and readout
  // ---------------------------------------------------------------------------

  logic        drain_rd_en;
  logic [10:0] drain_rd_addr;
  logic [31:0] drain_rd_data;
  logic        drain_clear_en;
  logic [10:0] drain_clear_addr;

  vma_frame_mem u_frame_mem (
    .clk              (core_clk),
    .rst_n            (core_rst_n_sync),
    .scan_en          (scan_en),
    .active_frame     (active_frame),
    .init_busy        (init_busy),
    .accum_rd_en      (accum_rd_en),
    .accum_rd_addr    (accum_rd_addr),
    .accum_rd_data    (accum_rd_data),
    .accum_wr_en      (accum_wr_en),
    .accum_wr_addr    (accum_wr_addr),
    .accum_wr_data    (accum_wr_data),
    .drain_rd_en      (drain_rd_en),
    .drain_rd_addr    (drain_rd_addr),
    .drain_rd_data    (drain_rd_data),
    .drain_clear_en   (drain_clear_en),
    .drain_clear_addr (drain_clear_addr)
  );

  vma_readout u_readout (
    .clk          (core_clk),
    .rst_n        (core_rst_n_sync),
    .scan_en      (scan_en),
    .swap         (swap),
    .drain_pixels (drain_pixels),
    .drain_busy   (drain_busy),
    .rd_en        (drain_rd_en),
    .rd_addr      (drain_rd_addr),
    .rd_data      (drain_rd_data),
    .clear_en     (drain_clear_en),
    .clear_addr   (drain_clear_addr),
    .axis_tdata   (axis_tdata),
    .axis_tvalid  (axis_tvalid),
    .axis_tlast   (axis_tlast),
    .axis_tuser   (axis_tuser),
    .axis_tready  (axis_tready)
  );

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------

  // Chains are stitched in the layout, so scan_in has no load in the RTL.
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in;
  assign scan_out       = '0;

endmodule
