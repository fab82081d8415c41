// -----------------------------------------------------------------------------
// vma_accum_formal.sv : pixel-sum properties of the accumulator
// -----------------------------------------------------------------------------

// Four pixels a frame are enough, because forwarding depends only on whether
// two addresses are equal. The proof follows one pixel chosen freely.
module vma_accum_formal #(
  parameter int PIXEL_BITS = 2
) (
  input  logic                  sample_valid,
  input  logic [PIXEL_BITS-1:0] sample_addr,
  input  logic [15:0]           sample_data,
  input  logic                  swap_request,
  input  logic [PIXEL_BITS:0]   next_frame_pixels,
  input  logic                  drain_step
);

  localparam int PIXELS = 1 << PIXEL_BITS;

  // ---------------------------------------------------------------------------
  // Clock and reset
  // ---------------------------------------------------------------------------

  (* gclk *) logic formal_step;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always @(posedge formal_step) begin
    clk <= !clk;
  end

  always @(posedge clk) begin
    rst_n <= 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------

  logic                  swap;
  logic                  accum_busy;
  logic                  rd_en;
  logic [PIXEL_BITS-1:0] rd_addr;
  logic [31:0]           rd_data;
  logic                  wr_en;
  logic [PIXEL_BITS-1:0] wr_addr;
  logic [31:0]           wr_data;

  vma_accum #(
    .PIXEL_BITS (PIXEL_BITS)
  ) u_accum (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .sample_valid (sample_valid),
    .sample_addr  (sample_addr),
    .sample_data  (sample_data),
    .swap         (swap),
    .accum_busy   (accum_busy),
    .rd_en        (rd_en),
    .rd_addr      (rd_addr),
    .rd_data      (rd_data),
    .wr_en        (wr_en),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data)
  );

  // ---------------------------------------------------------------------------
  // Frame sequencing, initial clear and drain
  // ---------------------------------------------------------------------------

  // The drain is reduced to its clear writes, one word per cycle in which
  // drain_step is 1, over the pixels of the frame that ended.
  logic                  active_frame;
  logic                  init_busy;
  logic [PIXEL_BITS-1:0] init_word;
  logic [PIXEL_BITS:0]   frame_pixels;
  logic                  drain_busy;
  logic [PIXEL_BITS:0]   drain_pixels;
  logic [PIXEL_BITS:0]   drain_next;
  logic                  drain_clear;

  assign swap        = swap_request && !accum_busy && !drain_busy && !init_busy && rst_n;
  assign drain_clear = drain_busy && drain_step;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_frame <= 1'b0;
      init_busy    <= 1'b1;
      init_word    <= '0;
      frame_pixels <= (PIXEL_BITS+1)'(1);
      drain_busy   <= 1'b0;
      drain_pixels <= '0;
      drain_next   <= '0;
    end else begin
      if (init_busy) begin
        init_word <= init_word + 1'b1;
        init_busy <= (init_word != PIXEL_BITS'(PIXELS - 1));
      end
      if (swap) begin
        active_frame <= !active_frame;
        frame_pixels <= next_frame_pixels;
        drain_busy   <= 1'b1;
        drain_pixels <= frame_pixels;
        drain_next   <= '0;
      end else if (drain_clear) begin
        drain_next <= drain_next + 1'b1;
        drain_busy <= (drain_next + 1'b1 != drain_pixels);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Frame memory
  // ---------------------------------------------------------------------------

  (* anyconst *) logic [PIXEL_BITS-1:0] tracked;

  logic [31:0] dout       [2];
  logic [31:0] probe_data [2];
  logic        dout_valid;
  logic        read_frame;

  for (genvar f = 0; f < 2; f++) begin : g_frame
    logic                  is_active;
    logic                  write;
    logic [PIXEL_BITS-1:0] write_addr;
    logic [31:0]           write_data;

    assign is_active  = (active_frame == f[0]);
    assign write      = init_busy || (is_active ? wr_en : drain_clear);
    assign write_addr = init_busy ? init_word : (is_active ? wr_addr : drain_next[PIXEL_BITS-1:0]);
    assign write_data = (is_active && !init_busy) ? wr_data : 32'd0;

    vma_sram_model #(
      .ADDR_BITS (PIXEL_BITS)
    ) u_sram (
      .clk        (clk),
      .rd_en      (rd_en && is_active),
      .rd_addr    (rd_addr),
      .rd_data    (dout[f]),
      .wr_en      (write),
      .wr_addr    (write_addr),
      .wr_data    (write_data),
      .probe_addr (tracked),
      .probe_data (probe_data[f])
    );
  end

  // read register beside the macros
  always @(posedge clk) begin
    dout_valid <= rd_en;
    read_frame <= active_frame;
    if (dout_valid) begin
      rd_data <= dout[read_frame];
    end
  end

  // ---------------------------------------------------------------------------
  // Reference sum of the tracked pixel
  // ---------------------------------------------------------------------------

  // running is the sum of every tracked sample taken this frame, committed the
  // sum of those already written, and expected[n] the sum that the tracked
  // sample now in stage n must write.
  logic [31:0] running;
  logic [31:0] committed;
  logic        in_flight [1:4];
  logic [31:0] expected  [1:4];
  logic        take;
  logic [31:0] sum_after;

  assign take      = sample_valid && (sample_addr == tracked);
  assign sum_after = running + {{16{sample_data[15]}}, sample_data};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running   <= '0;
      committed <= '0;
      for (int n = 1; n <= 4; n++) begin
        in_flight[n] <= 1'b0;
        expected[n]  <= '0;
      end
    end else begin
      in_flight[1] <= take;
      expected[1]  <= sum_after;
      for (int n = 2; n <= 4; n++) begin
        in_flight[n] <= in_flight[n-1];
        expected[n]  <= expected[n-1];
      end
      if (swap) begin
        running   <= '0;
        committed <= '0;
      end else begin
        if (take) begin
          running <= sum_after;
        end
        if (in_flight[4]) begin
          committed <= expected[4];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Environment
  // ---------------------------------------------------------------------------

  always @(*) begin
    if (sample_valid) begin
      assume (rst_n && !init_busy);
      assume ({1'b0, sample_addr} < frame_pixels);
    end
    assume (next_frame_pixels != '0);
    assume (next_frame_pixels <= (PIXEL_BITS+1)'(PIXELS));
  end

  // ---------------------------------------------------------------------------
  // Properties
  // ---------------------------------------------------------------------------

  logic [31:0] youngest;

  always @(*) begin
    youngest = committed;
    for (int n = 4; n >= 1; n--) begin
      if (in_flight[n]) begin
        youngest = expected[n];
      end
    end
  end

  always @(*) begin
    if (rst_n) begin
      // every write of the tracked pixel carries its reference sum
      if (wr_en && (wr_addr == tracked)) begin
        assert (in_flight[4]);
        assert (wr_data == expected[4]);
      end
      if (in_flight[4]) begin
        assert (wr_en && (wr_addr == tracked));
      end
      if (in_flight[1]) begin
        assert (rd_en && (rd_addr == tracked));
      end

      // reference bookkeeping
      assert (running == youngest);
      if ({1'b0, tracked} >= frame_pixels) begin
        assert (running == 32'd0);
        assert (committed == 32'd0);
      end

      // memory contents after the initial clear
      if (!init_busy) begin
        assert (probe_data[active_frame] == committed);
        if (!drain_busy
            || ({1'b0, tracked} < drain_next)
            || ({1'b0, tracked} >= drain_pixels)) begin
          assert (probe_data[!active_frame] == 32'd0);
        end
      end
      assert (frame_pixels != '0);
      assert (!drain_busy || (drain_next < drain_pixels));
    end
  end

  // ---------------------------------------------------------------------------
  // Reachability
  // ---------------------------------------------------------------------------

  logic [3:0] frames;
  logic       gap1;
  logic       gap2;
  logic       gap3;

  assign gap1 = take && in_flight[1];
  assign gap2 = take && in_flight[2] && !in_flight[1];
  assign gap3 = take && in_flight[3] && !in_flight[2] && !in_flight[1];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frames <= '0;
    end else if (swap && (frames != 4'hf)) begin
      frames <= frames + 1'b1;
    end
  end

  always @(*) begin
    if (rst_n) begin
      cover (gap1);
      cover (gap2);
      cover (gap3);
      cover ((frames == 4'd3) && in_flight[4] && (expected[4] != 32'd0));
    end
  end

endmodule
