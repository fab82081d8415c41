// -----------------------------------------------------------------------------
// vma_binner_miter.sv : binner against its count mutant
// -----------------------------------------------------------------------------

// The mutant reloads count with N - 1 after the last sample of a pixel. Both
// copies get the same free inputs, including resets at any time, and every
// output must match in every step.
module vma_binner_miter (
  input  logic        rst_n,
  input  logic [15:0] sensor_data,
  input  logic        sensor_valid,
  input  logic        step,
  input  logic        line_start,
  input  logic        frame_bin,
  input  logic [15:0] frame_samples,
  input  logic [15:0] frame_settle_pixel,
  input  logic [15:0] frame_settle_line,
  input  logic [10:0] pixel_addr
);

  // ---------------------------------------------------------------------------
  // Clock
  // ---------------------------------------------------------------------------

  (* gclk *) logic formal_step;

  logic clk = 1'b0;

  always @(posedge formal_step) begin
    clk <= !clk;
  end

  initial assume (!rst_n);

  // ---------------------------------------------------------------------------
  // Both copies
  // ---------------------------------------------------------------------------

  logic        pixel_done   [2];
  logic        binner_busy  [2];
  logic        sample_valid [2];
  logic [10:0] sample_addr  [2];
  logic [15:0] sample_data  [2];

  vma_binner u_original (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .sensor_data        (sensor_data),
    .sensor_valid       (sensor_valid),
    .step               (step),
    .line_start         (line_start),
    .frame_bin          (frame_bin),
    .frame_samples      (frame_samples),
    .frame_settle_pixel (frame_settle_pixel),
    .frame_settle_line  (frame_settle_line),
    .pixel_addr         (pixel_addr),
    .pixel_done         (pixel_done[0]),
    .binner_busy        (binner_busy[0]),
    .sample_valid       (sample_valid[0]),
    .sample_addr        (sample_addr[0]),
    .sample_data        (sample_data[0])
  );

  vma_binner_mutant u_mutant (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .sensor_data        (sensor_data),
    .sensor_valid       (sensor_valid),
    .step               (step),
    .line_start         (line_start),
    .frame_bin          (frame_bin),
    .frame_samples      (frame_samples),
    .frame_settle_pixel (frame_settle_pixel),
    .frame_settle_line  (frame_settle_line),
    .pixel_addr         (pixel_addr),
    .pixel_done         (pixel_done[1]),
    .binner_busy        (binner_busy[1]),
    .sample_valid       (sample_valid[1]),
    .sample_addr        (sample_addr[1]),
    .sample_data        (sample_data[1])
  );

  // ---------------------------------------------------------------------------
  // Properties
  // ---------------------------------------------------------------------------

  always @(*) begin
    assert (pixel_done[0] == pixel_done[1]);
    assert (binner_busy[0] == binner_busy[1]);
    assert (sample_valid[0] == sample_valid[1]);
    assert (sample_addr[0] == sample_addr[1]);
    assert (sample_data[0] == sample_data[1]);
  end

  // ---------------------------------------------------------------------------
  // Reachability
  // ---------------------------------------------------------------------------

  // The copies part after a binned pixel's last sample with no step in the
  // same cycle, and the next step must find them equal again.
  logic parted;
  logic parted_then_step;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parted           <= 1'b0;
      parted_then_step <= 1'b0;
    end else begin
      if (pixel_done[0] && frame_bin && !step && (frame_samples != 16'd0)) begin
        parted <= 1'b1;
      end
      if (parted && step) begin
        parted_then_step <= 1'b1;
      end
    end
  end

  always @(*) begin
    if (rst_n) begin
      cover (parted);
      cover (parted_then_step && pixel_done[0]);
    end
  end

endmodule
