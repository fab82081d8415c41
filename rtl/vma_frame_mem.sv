// -----------------------------------------------------------------------------
// vma_frame_mem.sv : two frame buffers of four SRAM banks
// -----------------------------------------------------------------------------

module vma_frame_mem #(
  parameter int WORD_BITS = 9
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   active_frame,
  output logic                   init_busy,

  // accumulator, active frame
  input  logic                   accum_rd_en,
  input  logic [WORD_BITS+1:0]   accum_rd_addr,
  output logic [31:0]            accum_rd_data,
  input  logic                   accum_wr_en,
  input  logic [WORD_BITS+1:0]   accum_wr_addr,
  input  logic [31:0]            accum_wr_data,

  // readout, idle frame
  input  logic                   drain_rd_en,
  input  logic [WORD_BITS+1:0]   drain_rd_addr,
  output logic [31:0]            drain_rd_data,
  input  logic                   drain_clear_en,
  input  logic [WORD_BITS+1:0]   drain_clear_addr
);

  localparam int WORDS = 1 << WORD_BITS;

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
  // Initial clear
  // ---------------------------------------------------------------------------

  logic                 init_gclk;
  logic [WORD_BITS-1:0] init_word;

  vma_clock_gate u_init_gate (
    .clk     (branch_clk),
    .enable  (init_busy),
    .scan_en (scan_en),
    .gclk    (init_gclk)
  );

  always_ff @(posedge init_gclk or negedge rst_n) begin
    if (!rst_n) begin
      init_busy <= 1'b1;
      init_word <= '0;
    end else begin
      init_word <= init_word + 1'b1;
      if (init_word == WORD_BITS'(WORDS - 1)) begin
        init_busy <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Port requests by frame and bank
  // ---------------------------------------------------------------------------

  // SRAM i belongs to frame i/4 and bank i%4. Port A and port B of the active
  // frame serve the accumulator, those of the idle frame the readout.
  logic [7:0]           sram_rd_en;
  logic [7:0]           sram_wr_en;
  logic [WORD_BITS-1:0] frame_rd_word  [2];
  logic [WORD_BITS-1:0] frame_wr_word  [2];
  logic [31:0]          frame_wr_data  [2];
  logic [1:0]           frame_active;

  assign frame_active = {active_frame, !active_frame};

  always_comb begin
    for (int f = 0; f < 2; f++) begin
      if (frame_active[f]) begin
        frame_rd_word[f] = accum_rd_addr[WORD_BITS+1:2];
        frame_wr_word[f] = init_busy ? init_word : accum_wr_addr[WORD_BITS+1:2];
        frame_wr_data[f] = init_busy ? 32'd0 : accum_wr_data;
      end else begin
        frame_rd_word[f] = drain_rd_addr[WORD_BITS+1:2];
        frame_wr_word[f] = init_busy ? init_word : drain_clear_addr[WORD_BITS+1:2];
        frame_wr_data[f] = 32'd0;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      if (frame_active[i / 4]) begin
        sram_rd_en[i] = accum_rd_en && (accum_rd_addr[1:0] == 2'(i % 4));
        sram_wr_en[i] = init_busy
                      || (accum_wr_en && (accum_wr_addr[1:0] == 2'(i % 4)));
      end else begin
        sram_rd_en[i] = drain_rd_en && (drain_rd_addr[1:0] == 2'(i % 4));
        sram_wr_en[i] = init_busy
                      || (drain_clear_en && (drain_clear_addr[1:0] == 2'(i % 4)));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read register enables and data selects
  // ---------------------------------------------------------------------------

  // dout_valid marks the cycle in which a macro drives new data on its DOUT
  // pins, and opens the gate of that macro's read register. The selects mark
  // the cycle after, when the read register holds it.
  logic       control_gclk;
  logic [7:0] dout_valid;
  logic [7:0] dout_for_accum;
  logic [7:0] accum_select;
  logic [7:0] drain_select;
  logic       control_active;

  assign control_active = accum_rd_en
                        | drain_rd_en
                        | (|dout_valid)
                        | (|accum_select)
                        | (|drain_select);

  vma_clock_gate u_control_gate (
    .clk     (branch_clk),
    .enable  (control_active),
    .scan_en (scan_en),
    .gclk    (control_gclk)
  );

  // The read register enables are part of control_active.
  assign branch_enable = init_busy
                       | control_active
                       | (|sram_rd_en)
                       | (|sram_wr_en);

  always_ff @(posedge control_gclk or negedge rst_n) begin
    if (!rst_n) begin
      dout_valid     <= '0;
      dout_for_accum <= '0;
      accum_select   <= '0;
      drain_select   <= '0;
    end else begin
      dout_valid     <= sram_rd_en;
      dout_for_accum <= sram_rd_en & {{4{active_frame}}, {4{!active_frame}}};
      accum_select   <= dout_valid & dout_for_accum;
      drain_select   <= dout_valid & ~dout_for_accum;
    end
  end

  // ---------------------------------------------------------------------------
  // SRAM macros and read registers
  // ---------------------------------------------------------------------------

  logic [31:0] read_q [8];

  for (genvar i = 0; i < 8; i++) begin : g_bank
    logic [31:0] dout;
    logic        read_gclk;
    logic        sram_gclk;

    // The macro's clock runs only in cycles with an access on either port,
    // so an idle frame buffer adds no load to the free-running clock tree.
    vma_clock_gate u_sram_gate (
      .clk     (branch_clk),
      .enable  (sram_rd_en[i] | sram_wr_en[i]),
      .scan_en (scan_en),
      .gclk    (sram_gclk)
    );

    vma_sram u_sram (
      .clk     (sram_gclk),
      .rd_en   (sram_rd_en[i]),
      .rd_addr (9'(frame_rd_word[i / 4])),
      .rd_data (dout),
      .wr_en   (sram_wr_en[i]),
      .wr_addr (9'(frame_wr_word[i / 4])),
      .wr_data (frame_wr_data[i / 4])
    );

    vma_clock_gate u_read_gate (
      .clk     (branch_clk),
      .enable  (dout_valid[i]),
      .scan_en (scan_en),
      .gclk    (read_gclk)
    );

    logic [31:0] data_q;

    always_ff @(posedge read_gclk or negedge rst_n) begin
      if (!rst_n) begin
        data_q <= '0;
      end else begin
        data_q <= dout;
      end
    end

    assign read_q[i] = data_q;
  end

  // ---------------------------------------------------------------------------
  // Frame and bank select
  // ---------------------------------------------------------------------------

  always_comb begin
    accum_rd_data = '0;
    drain_rd_data = '0;
    for (int i = 0; i < 8; i++) begin
      accum_rd_data = accum_rd_data | ({32{accum_select[i]}} & read_q[i]);
      drain_rd_data = drain_rd_data | ({32{drain_select[i]}} & read_q[i]);
    end
  end

endmodule
