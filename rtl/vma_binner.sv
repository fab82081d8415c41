// -----------------------------------------------------------------------------
// vma_binner.sv : sensor input, settling discard and pixel tagging
// -----------------------------------------------------------------------------

module vma_binner #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // sensor
  input  logic [15:0] sensor_data,
  input  logic        sensor_valid,

  // raster
  input  logic        step,
  input  logic        line_start,
  input  logic        frame_bin,
  input  logic [15:0] frame_samples,
  input  logic [15:0] frame_settle_pixel,
  input  logic [15:0] frame_settle_line,
  input  logic [10:0] pixel_addr,
  output logic        pixel_done,
  output logic        binner_busy,

  // tagged sample, stage S0
  output logic        sample_valid,
  output logic [10:0] sample_addr,
  output logic [15:0] sample_data
);

  // The raster may not step faster than one DAC update.
  localparam logic [16:0] MIN_DWELL = 17'(64 / LANES);

  // Fixed discard ahead of the settling time, the DAC latency bound.
  localparam logic [16:0] DISCARD = 17'd24;

  logic [15:0] sensor_data_q;
  logic        take;
  logic        take_q;
  logic [16:0] settle;
  logic [16:0] dwell;
  logic [16:0] load_value;
  logic [16:0] count;
  logic        count_zero;
  logic        settling;
  logic        window;
  logic        dwell_enable;
  logic        dwell_clk;
  logic        sample_enable;
  logic        sample_clk;

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------

  // sensor_valid also feeds the pixel-done decision unregistered, because the
  // next step has to be visible in the cycle after the last sample.
  assign take = window & sensor_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sensor_data_q <= '0;
      take_q        <= 1'b0;
    end else begin
      sensor_data_q <= sensor_data;
      take_q        <= take;
    end
  end

  // ---------------------------------------------------------------------------
  // Dwell
  // ---------------------------------------------------------------------------

  // The counter is loaded in the cycle after the step cycle s. A binning pixel
  // discards through s + 23 + S and then counts N - 1 down to 0 on valid
  // samples. A DAC-only pixel ends in s + max(S, 64/LANES) - 1.
  assign settle     = {1'b0, line_start ? frame_settle_line : frame_settle_pixel};
  assign dwell      = (settle > MIN_DWELL) ? settle : MIN_DWELL;
  assign load_value = frame_bin ? settle + DISCARD - 17'd2 : dwell - 17'd2;
  assign count_zero = (count == 17'd0);

  assign pixel_done = frame_bin ? (take & count_zero) : (settling & count_zero);

  assign dwell_enable = step | settling | take;

  vma_clock_gate u_dwell_gate (
    .clk     (clk),
    .enable  (dwell_enable),
    .scan_en (scan_en),
    .gclk    (dwell_clk)
  );

  always_ff @(posedge dwell_clk or negedge rst_n) begin
    if (!rst_n) begin
      count    <= '0;
      settling <= 1'b0;
      window   <= 1'b0;
    end else if (step) begin
      count    <= load_value;
      settling <= 1'b1;
      window   <= 1'b0;
    end else if (settling) begin
      if (!count_zero) begin
        count <= count - 17'd1;
      end else begin
        settling <= 1'b0;
        window   <= frame_bin;
        count    <= {1'b0, frame_samples};
      end
    end else if (!count_zero) begin
      count <= count - 17'd1;
    end else begin
      window <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage S0
  // ---------------------------------------------------------------------------

  assign sample_enable = take_q | sample_valid;

  vma_clock_gate u_sample_gate (
    .clk     (clk),
    .enable  (sample_enable),
    .scan_en (scan_en),
    .gclk    (sample_clk)
  );

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_addr  <= '0;
      sample_data  <= '0;
    end else begin
      sample_valid <= take_q;
      sample_addr  <= pixel_addr;
      sample_data  <= sensor_data_q;
    end
  end

  assign binner_busy = take_q | sample_valid;

endmodule
