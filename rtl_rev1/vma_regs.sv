// -----------------------------------------------------------------------------
// vma_regs.sv : control and coefficient register file
// -----------------------------------------------------------------------------

module vma_regs #(
  parameter int LANES = 8
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // register access from the bridge
  input  logic          reg_access,
  input  logic          reg_write,
  input  logic [7:0]    reg_addr,
  input  logic [15:0]   reg_wdata,
  input  logic [1:0]    reg_strb,
  output logic [15:0]   reg_rdata,
  output logic          reg_error,

  // status
  input  logic [1:0]    id_strap,
  input  logic          frame_busy,
  input  logic          mac_busy,
  input  logic          swap_wait,
  input  logic          drain_busy,
  input  logic          init_busy,
  input  logic [15:0]   frame_count,
  input  logic          start_missed,
  input  logic          config_error,
  input  logic          dac_saturated,

  // control
  output logic          ctrl_enable,
  output logic          ctrl_free_run,
  output logic          ctrl_bin,
  output logic          ctrl_x_tri,
  output logic          ctrl_y_tri,
  output logic [2:0]    start_delay,

  // raster and binner
  output logic [15:0]   x_start,
  output logic [15:0]   x_step,
  output logic [10:0]   x_count,
  output logic [15:0]   y_start,
  output logic [15:0]   y_step,
  output logic [10:0]   y_count,
  output logic [15:0]   settle_pixel,
  output logic [15:0]   settle_line,
  output logic [15:0]   samples,

  // multiplier
  output logic [95:0]   coord_static,
  output logic [127:0]  offset,
  output logic [1023:0] matrix
);

  // ---------------------------------------------------------------------------
  // Word addresses (paddr[9:2])
  // ---------------------------------------------------------------------------

  localparam logic [7:0] ADDR_CTRL        = 8'h00;
  localparam logic [7:0] ADDR_STATUS      = 8'h01;
  localparam logic [7:0] ADDR_FRAME_COUNT = 8'h02;
  localparam logic [7:0] ADDR_START_DELAY = 8'h03;
  localparam logic [7:0] ADDR_INFO        = 8'h0F;

  // The 16-bit registers share one array: the raster and binner settings,
  // then STATIC0-5, OFFSET0-7 and the 64 matrix coefficients.
  localparam int SETTING_WORDS = 9;
  localparam int STATIC_BASE   = 9;
  localparam int OFFSET_BASE   = 15;
  localparam int MATRIX_BASE   = 23;
  localparam int WORDS         = 87;

  localparam int X_START_WORD      = 0;
  localparam int X_STEP_WORD       = 1;
  localparam int X_COUNT_WORD      = 2;
  localparam int Y_START_WORD      = 3;
  localparam int Y_STEP_WORD       = 4;
  localparam int Y_COUNT_WORD      = 5;
  localparam int SETTLE_PIXEL_WORD = 6;
  localparam int SETTLE_LINE_WORD  = 7;
  localparam int SAMPLES_WORD      = 8;

  localparam logic [7:0] SETTING_ADDR [SETTING_WORDS] = '{
    8'h04, 8'h05, 8'h06, 8'h08, 8'h09, 8'h0A, 8'h0C, 8'h0D, 8'h0E
  };

  function automatic logic [7:0] word_address(input int index);
    if (index < STATIC_BASE) begin
      return SETTING_ADDR[index];
    end else if (index < OFFSET_BASE) begin
      return 8'h10 + 8'(index - STATIC_BASE);
    end else if (index < MATRIX_BASE) begin
      return 8'h18 + 8'(index - OFFSET_BASE);
    end else begin
      return 8'h40 + 8'(index - MATRIX_BASE);
    end
  endfunction

  function automatic logic [15:0] word_mask(input int index);
    if ((index == X_COUNT_WORD) || (index == Y_COUNT_WORD)) begin
      return 16'h07FF;
    end else begin
      return 16'hFFFF;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Branch clock gate
  // ---------------------------------------------------------------------------

  logic branch_enable;
  logic branch_clk;

  vma_clock_gate u_branch_gate (
    .clk     (clk),
    .enable  (branch_enable),
    .scan_en (scan_en),
    .gclk    (branch_clk)
  );

  // ---------------------------------------------------------------------------
  // Decode
  // ---------------------------------------------------------------------------

  logic write_access;
  logic matrix_hit;
  logic offset_hit;
  logic refused;
  logic write_ok;

  assign write_access = reg_access & reg_write;
  assign matrix_hit   = (reg_addr[7:6] == 2'b01);
  assign offset_hit   = (reg_addr[7:3] == 5'b00011);

  // Coefficients are refused while any update could still read them.
  assign refused  = (matrix_hit | offset_hit) & (ctrl_enable | frame_busy | swap_wait | mac_busy);
  assign write_ok = write_access & !refused;

  // ---------------------------------------------------------------------------
  // 16-bit registers, one clock gate a byte lane
  // ---------------------------------------------------------------------------

  logic [15:0]        word_q [WORDS];
  logic [2*WORDS-1:0] byte_write;

  for (genvar w = 0; w < WORDS; w++) begin : g_word
    localparam logic [15:0] MASK = word_mask(w);

    logic word_hit;

    assign word_hit = write_ok & (reg_addr == word_address(w));

    for (genvar b = 0; b < 2; b++) begin : g_byte
      logic       byte_clk;
      logic [7:0] byte_q;

      assign byte_write[2*w + b] = word_hit & reg_strb[b];

      vma_clock_gate u_gate (
        .clk     (branch_clk),
        .enable  (byte_write[2*w + b]),
        .scan_en (scan_en),
        .gclk    (byte_clk)
      );

      always_ff @(posedge byte_clk or negedge rst_n) begin
        if (!rst_n) begin
          byte_q <= '0;
        end else begin
          byte_q <= reg_wdata[8*b +: 8] & MASK[8*b +: 8];
        end
      end

      assign word_q[w][8*b +: 8] = byte_q;
    end
  end

  assign x_start      = word_q[X_START_WORD];
  assign x_step       = word_q[X_STEP_WORD];
  assign x_count      = word_q[X_COUNT_WORD][10:0];
  assign y_start      = word_q[Y_START_WORD];
  assign y_step       = word_q[Y_STEP_WORD];
  assign y_count      = word_q[Y_COUNT_WORD][10:0];
  assign settle_pixel = word_q[SETTLE_PIXEL_WORD];
  assign settle_line  = word_q[SETTLE_LINE_WORD];
  assign samples      = word_q[SAMPLES_WORD];

  for (genvar k = 0; k < 6; k++) begin : g_static
    assign coord_static[16*k +: 16] = word_q[STATIC_BASE + k];
  end

  for (genvar g = 0; g < 8; g++) begin : g_offset
    assign offset[16*g +: 16] = word_q[OFFSET_BASE + g];
  end

  for (genvar i = 0; i < 64; i++) begin : g_matrix
    assign matrix[16*i +: 16] = word_q[MATRIX_BASE + i];
  end

  // ---------------------------------------------------------------------------
  // CTRL and START_DELAY
  // ---------------------------------------------------------------------------

  logic       ctrl_write;
  logic       delay_write;
  logic       ctrl_clk;
  logic       delay_clk;
  logic [4:0] ctrl_q;
  logic [2:0] delay_q;

  assign ctrl_write  = write_ok & (reg_addr == ADDR_CTRL) & reg_strb[0];
  assign delay_write = write_ok & (reg_addr == ADDR_START_DELAY) & reg_strb[0];

  vma_clock_gate u_ctrl_gate (
    .clk     (branch_clk),
    .enable  (ctrl_write),
    .scan_en (scan_en),
    .gclk    (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_q <= '0;
    end else begin
      ctrl_q <= reg_wdata[4:0];
    end
  end

  vma_clock_gate u_delay_gate (
    .clk     (branch_clk),
    .enable  (delay_write),
    .scan_en (scan_en),
    .gclk    (delay_clk)
  );

  always_ff @(posedge delay_clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_q <= '0;
    end else begin
      delay_q <= reg_wdata[2:0];
    end
  end

  assign ctrl_enable   = ctrl_q[0];
  assign ctrl_free_run = ctrl_q[1];
  assign ctrl_bin      = ctrl_q[2];
  assign ctrl_x_tri    = ctrl_q[3];
  assign ctrl_y_tri    = ctrl_q[4];
  assign start_delay   = delay_q;

  // ---------------------------------------------------------------------------
  // Sticky status
  // ---------------------------------------------------------------------------

  logic status_write;
  logic clear_missed;
  logic clear_config;
  logic sticky_enable;
  logic clear_saturated;
  logic sticky_clk;
  logic start_missed_q;
  logic config_error_q;
  logic dac_saturated_q;

  assign status_write  = write_access & (reg_addr == ADDR_STATUS) & reg_strb[1];
  assign clear_missed  = status_write & reg_wdata[8];
  assign clear_config  = status_write & reg_wdata[9];
  assign clear_saturated = status_write & reg_wdata[10];
  assign sticky_enable = start_missed | config_error | dac_saturated | status_write;

  vma_clock_gate u_sticky_gate (
    .clk     (branch_clk),
    .enable  (sticky_enable),
    .scan_en (scan_en),
    .gclk    (sticky_clk)
  );

  // A set in the cycle of a clearing write wins.
  always_ff @(posedge sticky_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_missed_q  <= 1'b0;
      config_error_q  <= 1'b0;
      dac_saturated_q <= 1'b0;
    end else begin
      start_missed_q  <= start_missed | (start_missed_q & !clear_missed);
      config_error_q  <= config_error | (config_error_q & !clear_config);
      dac_saturated_q <= dac_saturated | (dac_saturated_q & !clear_saturated);
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  logic [15:0] status_word;
  logic [15:0] info_word;

  localparam logic [3:0] METAL_REV = 4'd1;

  assign status_word = {5'd0, dac_saturated_q, config_error_q, start_missed_q, 3'd0,
                        init_busy, drain_busy, swap_wait, mac_busy, frame_busy};
  assign info_word   = {METAL_REV, 4'(LANES), 6'd0, id_strap};

  // The read multiplexer takes two cycles. At the end of the access cycle
  // each group of 16 addresses registers its word, 0 unless addressed, and
  // one cycle later the groups are ORed into reg_rdata. A write replies 0.
  localparam int GROUPS = 6;

  function automatic int address_group(input logic [7:0] address);
    if (address[7:4] == 4'h0) begin
      return 0;
    end else if (address[7:4] == 4'h1) begin
      return 1;
    end else begin
      return 2 + int'(address[5:4]);
    end
  endfunction

  logic [15:0] group_word [GROUPS];
  logic [15:0] group_q    [GROUPS];
  logic        error_q;
  logic        read_pending;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_word[g] = '0;
    end
    case (reg_addr)
      ADDR_CTRL:        group_word[0] = {11'd0, ctrl_q};
      ADDR_STATUS:      group_word[0] = status_word;
      ADDR_FRAME_COUNT: group_word[0] = frame_count;
      ADDR_START_DELAY: group_word[0] = {13'd0, delay_q};
      ADDR_INFO:        group_word[0] = info_word;
      default:          ;
    endcase
    for (int w = 0; w < WORDS; w++) begin
      if (reg_addr == word_address(w)) begin
        group_word[address_group(word_address(w))] = word_q[w];
      end
    end
  end

  logic read_clk;

  vma_clock_gate u_read_gate (
    .clk     (branch_clk),
    .enable  (reg_access),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int g = 0; g < GROUPS; g++) begin
        group_q[g] <= '0;
      end
      error_q <= 1'b0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        group_q[g] <= reg_write ? 16'd0 : group_word[g];
      end
      error_q <= reg_write & refused;
    end
  end

  always_ff @(posedge branch_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= reg_access;
    end
  end

  logic reply_clk;

  vma_clock_gate u_reply_gate (
    .clk     (branch_clk),
    .enable  (read_pending),
    .scan_en (scan_en),
    .gclk    (reply_clk)
  );

  always_ff @(posedge reply_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= '0;
      reg_error <= 1'b0;
    end else begin
      reg_rdata <= group_q[0] | group_q[1] | group_q[2] | group_q[3] | group_q[4] | group_q[5];
      reg_error <= error_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Branch enable
  // ---------------------------------------------------------------------------

  // Every write enable and the group registers' enable contain reg_access, so
  // this is the exact OR of the enables of the gates on branch_clk and of
  // read_pending's own update.
  assign branch_enable = reg_access | read_pending | sticky_enable;

  branch_covers_gates : assert property (
    @(posedge clk) !((|byte_write | ctrl_write | delay_write) & !reg_access)
  );

endmodule
