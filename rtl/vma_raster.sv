// -----------------------------------------------------------------------------
// vma_raster.sv : swept axes, frame sequencing and swap
// -----------------------------------------------------------------------------

module vma_raster (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // control and settings
  input  logic        ctrl_enable,
  input  logic        ctrl_free_run,
  input  logic        ctrl_bin,
  input  logic        ctrl_x_tri,
  input  logic        ctrl_y_tri,
  input  logic [15:0] x_start,
  input  logic [15:0] x_step,
  input  logic [10:0] x_count,
  input  logic [15:0] y_start,
  input  logic [15:0] y_step,
  input  logic [10:0] y_count,
  input  logic [15:0] settle_pixel,
  input  logic [15:0] settle_line,
  input  logic [15:0] samples,

  // start
  input  logic        start_request,
  input  logic        init_busy,

  // binner
  input  logic        pixel_done,
  input  logic        binner_busy,
  output logic        frame_bin,
  output logic [15:0] frame_samples,
  output logic [15:0] frame_settle_pixel,
  output logic [15:0] frame_settle_line,
  output logic        line_start,
  output logic [10:0] pixel_addr,

  // multiplier
  output logic        step,
  output logic [15:0] coord_x,
  output logic [15:0] coord_y,

  // accumulator and readout
  input  logic        accum_busy,
  input  logic        drain_busy,
  output logic        active_frame,
  output logic        swap,
  output logic [11:0] drain_pixels,

  // status
  output logic        frame_busy,
  output logic        swap_wait,
  output logic [15:0] frame_count,
  output logic        start_missed,
  output logic        config_error
);

  // Exact coordinates: |2047 * step| + |start| stays within 2^26.
  localparam int ACC_BITS = 27;

  function automatic logic [15:0] saturate(input logic [ACC_BITS-1:0] value);
    if (value[ACC_BITS-1:15] == {(ACC_BITS - 15){value[ACC_BITS-1]}}) begin
      return value[15:0];
    end else if (value[ACC_BITS-1]) begin
      return 16'h8000;
    end else begin
      return 16'h7FFF;
    end
  endfunction

  function automatic logic [ACC_BITS-1:0] extend(input logic [15:0] value);
    return {{(ACC_BITS - 16){value[15]}}, value};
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
  // Pixel count of the live settings
  // ---------------------------------------------------------------------------

  // The count is registered off the acceptance path. The copies of X_COUNT and
  // Y_COUNT move with it, so a frame always latches a size and a count that
  // belong together, even when a write lands in the cycle of its start.
  logic [10:0] count_x_q;
  logic [10:0] count_y_q;
  logic [11:0] pixels_q;
  logic        oversize_q;
  logic [23:0] pixel_product;
  logic        count_enable;
  logic        count_clk;

  assign pixel_product = (24'(x_count) + 24'd1) * (24'(y_count) + 24'd1);
  assign count_enable  = (x_count != count_x_q) | (y_count != count_y_q);

  vma_clock_gate u_count_gate (
    .clk     (branch_clk),
    .enable  (count_enable),
    .scan_en (scan_en),
    .gclk    (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      count_x_q  <= '0;
      count_y_q  <= '0;
      pixels_q   <= 12'd1;
      oversize_q <= 1'b0;
    end else begin
      count_x_q  <= x_count;
      count_y_q  <= y_count;
      pixels_q   <= pixel_product[11:0];
      oversize_q <= (pixel_product > 24'd2048);
    end
  end

  // ---------------------------------------------------------------------------
  // Start acceptance
  // ---------------------------------------------------------------------------

  logic running;
  logic starting;
  logic request;
  logic idle;
  logic accept;

  assign request = start_request | ctrl_free_run;
  assign idle    = !running & !swap_wait & !init_busy;
  assign accept  = request & ctrl_enable & idle & !oversize_q;

  assign config_error = request & ctrl_enable & idle & oversize_q;
  assign start_missed = start_request & ctrl_enable & !idle;

  // ---------------------------------------------------------------------------
  // Frame settings
  // ---------------------------------------------------------------------------

  logic                settings_clk;
  logic                frame_odd;
  logic [15:0]         frame_x_start;
  logic [15:0]         frame_x_step;
  logic [10:0]         frame_x_count;
  logic [15:0]         frame_y_step;
  logic [10:0]         frame_y_count;
  logic                frame_x_tri;
  logic                frame_y_desc;
  logic [11:0]         frame_pixels;
  logic [ACC_BITS-1:0] y_span;
  logic [ACC_BITS-1:0] y_span_product;

  // Y_COUNT * Y_STEP gives the first line of a descending frame.
  assign y_span_product = $signed({1'b0, count_y_q}) * $signed(y_step);

  vma_clock_gate u_settings_gate (
    .clk     (branch_clk),
    .enable  (accept),
    .scan_en (scan_en),
    .gclk    (settings_clk)
  );

  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_x_start      <= '0;
      frame_x_step       <= '0;
      frame_x_count      <= '0;
      frame_y_step       <= '0;
      frame_y_count      <= '0;
      frame_settle_pixel <= '0;
      frame_settle_line  <= '0;
      frame_samples      <= '0;
      frame_bin          <= 1'b0;
      frame_x_tri        <= 1'b0;
      frame_y_desc       <= 1'b0;
      frame_pixels       <= 12'd1;
      y_span             <= '0;
    end else begin
      frame_x_start      <= x_start;
      frame_x_step       <= x_step;
      frame_x_count      <= count_x_q;
      frame_y_step       <= y_step;
      frame_y_count      <= count_y_q;
      frame_settle_pixel <= settle_pixel;
      frame_settle_line  <= settle_line;
      frame_samples      <= samples;
      frame_bin          <= ctrl_bin;
      frame_x_tri        <= ctrl_x_tri;
      frame_y_desc       <= ctrl_y_tri & frame_odd;
      frame_pixels       <= pixels_q;
      y_span             <= y_span_product;
    end
  end

  assign drain_pixels = frame_pixels;

  // ---------------------------------------------------------------------------
  // Frame sequencing
  // ---------------------------------------------------------------------------

  logic        x_desc;
  logic [10:0] x_index;
  logic [10:0] y_index;
  logic        last_x;
  logic        last_y;
  logic        advance;
  logic        frame_end;
  logic        next_pixel;
  logic        line_step;
  logic        control_enable;
  logic        control_clk;

  assign last_x     = x_desc ? (x_index == 11'd0) : (x_index == frame_x_count);
  assign last_y     = frame_y_desc ? (y_index == 11'd0) : (y_index == frame_y_count);
  assign advance    = pixel_done & running & !starting;
  assign frame_end  = advance & last_x & last_y;
  assign next_pixel = advance & !(last_x & last_y);
  assign line_step  = next_pixel & last_x;

  assign control_enable = accept
                        | starting
                        | advance
                        | step
                        | swap_wait
                        | swap
                        | (frame_odd & !ctrl_enable);

  vma_clock_gate u_control_gate (
    .clk     (branch_clk),
    .enable  (control_enable),
    .scan_en (scan_en),
    .gclk    (control_clk)
  );

  // The control enable covers every other gate on branch_clk but the count
  // gate, so the branch opens on the exact OR of the fine enables.
  assign branch_enable = count_enable | control_enable;

  branch_covers_gates : assert property (
    @(posedge clk) !((accept | starting | next_pixel | line_step | step) & !control_enable)
  );

  // A binning frame swaps once the binner and the accumulator are empty and
  // the previous drain has ended. In free-running mode the raster requests a
  // start in every idle cycle, so the next frame follows the swap, or the end
  // of a DAC-only frame, by one cycle.
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      running      <= 1'b0;
      starting     <= 1'b0;
      step         <= 1'b0;
      swap_wait    <= 1'b0;
      swap         <= 1'b0;
      active_frame <= 1'b0;
      frame_odd    <= 1'b0;
      frame_count  <= '0;
    end else begin
      if (accept) begin
        running <= 1'b1;
      end else if (frame_end) begin
        running <= 1'b0;
      end

      starting <= accept;
      step     <= starting | next_pixel;

      if (frame_end & frame_bin) begin
        swap_wait <= 1'b1;
      end else if (swap) begin
        swap_wait <= 1'b0;
      end

      swap         <= swap_wait & !swap & !binner_busy & !accum_busy & !drain_busy;
      active_frame <= active_frame ^ swap;
      frame_odd    <= ctrl_enable & (frame_odd ^ accept);
      frame_count  <= frame_count + 16'(frame_end);
    end
  end

  assign frame_busy = running;

  // ---------------------------------------------------------------------------
  // X position
  // ---------------------------------------------------------------------------

  logic [ACC_BITS-1:0] x_acc;
  logic [ACC_BITS-1:0] x_acc_step;
  logic [10:0]         x_index_step;
  logic                x_clk;

  assign x_index_step = x_desc ? x_index - 11'd1 : x_index + 11'd1;
  assign x_acc_step   = x_desc ? x_acc - extend(frame_x_step) : x_acc + extend(frame_x_step);

  vma_clock_gate u_x_gate (
    .clk     (branch_clk),
    .enable  (starting | next_pixel),
    .scan_en (scan_en),
    .gclk    (x_clk)
  );

  always_ff @(posedge x_clk or negedge rst_n) begin
    if (!rst_n) begin
      x_index    <= '0;
      x_desc     <= 1'b0;
      x_acc      <= '0;
      coord_x    <= '0;
      line_start <= 1'b0;
    end else if (starting) begin
      x_index    <= '0;
      x_desc     <= 1'b0;
      x_acc      <= extend(frame_x_start);
      coord_x    <= frame_x_start;
      line_start <= 1'b1;
    end else if (!last_x) begin
      x_index    <= x_index_step;
      x_acc      <= x_acc_step;
      coord_x    <= saturate(x_acc_step);
      line_start <= 1'b0;
    end else if (frame_x_tri) begin
      x_desc     <= !x_desc;
      line_start <= 1'b1;
    end else begin
      x_index    <= '0;
      x_acc      <= extend(frame_x_start);
      coord_x    <= frame_x_start;
      line_start <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Y position
  // ---------------------------------------------------------------------------

  logic [ACC_BITS-1:0] y_acc;
  logic [ACC_BITS-1:0] y_acc_step;
  logic [ACC_BITS-1:0] y_first;
  logic [10:0]         y_index_step;
  logic [10:0]         line_base;
  logic [10:0]         line_stride;
  logic [10:0]         line_base_step;
  logic [10:0]         line_base_first;
  logic                y_acc_clk;
  logic                y_clk;

  assign y_index_step    = frame_y_desc ? y_index - 11'd1 : y_index + 11'd1;
  assign y_acc_step      = frame_y_desc ? y_acc - extend(frame_y_step) : y_acc + extend(frame_y_step);
  assign y_first         = frame_y_desc ? y_acc + y_span : y_acc;
  // Line addresses are taken modulo 2048. A stride of 2048 only occurs in a
  // one-line frame, whose base is 0 either way.
  assign line_stride     = frame_x_count + 11'd1;
  assign line_base_step  = frame_y_desc ? line_base - line_stride : line_base + line_stride;
  assign line_base_first = frame_y_desc ? frame_pixels[10:0] - line_stride : 11'd0;

  // Y_START is taken at acceptance, and the span is added in the next cycle.
  vma_clock_gate u_y_acc_gate (
    .clk     (branch_clk),
    .enable  (accept | starting | line_step),
    .scan_en (scan_en),
    .gclk    (y_acc_clk)
  );

  always_ff @(posedge y_acc_clk or negedge rst_n) begin
    if (!rst_n) begin
      y_acc <= '0;
    end else if (accept) begin
      y_acc <= extend(y_start);
    end else if (starting) begin
      y_acc <= y_first;
    end else begin
      y_acc <= y_acc_step;
    end
  end

  vma_clock_gate u_y_gate (
    .clk     (branch_clk),
    .enable  (starting | line_step),
    .scan_en (scan_en),
    .gclk    (y_clk)
  );

  always_ff @(posedge y_clk or negedge rst_n) begin
    if (!rst_n) begin
      y_index   <= '0;
      coord_y   <= '0;
      line_base <= '0;
    end else if (starting) begin
      y_index   <= frame_y_desc ? frame_y_count : 11'd0;
      coord_y   <= saturate(y_first);
      line_base <= line_base_first;
    end else begin
      y_index   <= y_index_step;
      coord_y   <= saturate(y_acc_step);
      line_base <= line_base_step;
    end
  end

  // ---------------------------------------------------------------------------
  // Pixel address
  // ---------------------------------------------------------------------------

  logic address_clk;

  // Loaded in the cycle after the step. The last sample of the previous pixel
  // is still in the binner's input register in the step cycle.
  vma_clock_gate u_address_gate (
    .clk     (branch_clk),
    .enable  (step),
    .scan_en (scan_en),
    .gclk    (address_clk)
  );

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_addr <= '0;
    end else begin
      pixel_addr <= line_base + x_index;
    end
  end

endmodule
