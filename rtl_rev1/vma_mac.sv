// -----------------------------------------------------------------------------
// vma_mac.sv : virtual-gate matrix multiplier and DAC registers
// -----------------------------------------------------------------------------

module vma_mac #(
  parameter int LANES = 8
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,

  // raster step and coordinates
  input  logic           step,
  input  logic [15:0]    coord_x,
  input  logic [15:0]    coord_y,
  input  logic [95:0]    coord_static,

  // coefficients, M[g][j] at bits 16*(8g+j)
  input  logic [1023:0]  matrix,
  input  logic [127:0]   offset,

  output logic           mac_busy,
  output logic [127:0]   dac_data,
  output logic           dac_update,
  output logic           dac_saturated
);

  localparam int PRODUCTS   = 64 / LANES;
  localparam int GATES      = 8 / LANES;
  localparam int INDEX_BITS = $clog2(PRODUCTS);
  localparam int GATE_BITS  = (GATES > 1) ? $clog2(GATES) : 1;
  localparam int STAGES     = 6;

  // ---------------------------------------------------------------------------
  // Branch clock gate
  // ---------------------------------------------------------------------------

  // The sequencer, the broadcast and the update strobe run on the branch
  // clock itself, whose enable is also a superset of the vector and lane
  // enables. It is therefore the exact OR of every enable in the multiplier.
  logic lanes_work;
  logic branch_enable;
  logic branch_clk;

  assign branch_enable = step | lanes_work | dac_update;

  vma_clock_gate u_branch_gate (
    .clk     (clk),
    .enable  (branch_enable),
    .scan_en (scan_en),
    .gclk    (branch_clk)
  );

  // ---------------------------------------------------------------------------
  // Vector latch
  // ---------------------------------------------------------------------------

  logic         vector_gclk;
  logic [127:0] vector;

  vma_clock_gate u_vector_gate (
    .clk     (branch_clk),
    .enable  (step),
    .scan_en (scan_en),
    .gclk    (vector_gclk)
  );

  always_ff @(posedge vector_gclk or negedge rst_n) begin
    if (!rst_n) begin
      vector <= '0;
    end else begin
      vector <= {coord_static, coord_y, coord_x};
    end
  end

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------

  // Stage 0 is the issue cycle, in which the coordinate and each lane's
  // coefficient are selected. Stages 1 to 6 follow the products through the
  // multiplier, the accumulator, the rounding, the gate result and the
  // output register.
  logic                  issue_valid;
  logic [INDEX_BITS-1:0] issue_index;
  logic                  stage_valid       [1:STAGES];
  logic                  stage_first       [1:STAGES];
  logic                  stage_gate_last   [1:STAGES];
  logic                  stage_update_last [1:STAGES];
  logic [GATE_BITS-1:0]  stage_gate        [1:STAGES];
  logic [GATE_BITS-1:0]  issue_gate;

  always_comb begin
    lanes_work = issue_valid;
    for (int n = 1; n <= STAGES; n++) begin
      lanes_work = lanes_work | stage_valid[n];
    end
  end

  if (GATES > 1) begin : g_gate_index
    assign issue_gate = issue_index[INDEX_BITS-1:3];
  end else begin : g_single_gate
    assign issue_gate = 1'b0;
  end

  always_ff @(posedge branch_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_index <= '0;
    end else begin
      if (step) begin
        issue_valid <= 1'b1;
        issue_index <= '0;
      end else if (issue_index == INDEX_BITS'(PRODUCTS - 1)) begin
        issue_valid <= 1'b0;
        issue_index <= '0;
      end else if (issue_valid) begin
        issue_index <= issue_index + 1'b1;
      end
    end
  end

  always_ff @(posedge branch_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 1; n <= STAGES; n++) begin
        stage_valid[n]       <= 1'b0;
        stage_first[n]       <= 1'b0;
        stage_gate_last[n]   <= 1'b0;
        stage_update_last[n] <= 1'b0;
        stage_gate[n]        <= '0;
      end
    end else begin
      stage_valid[1]       <= issue_valid;
      stage_first[1]       <= issue_valid && (issue_index[2:0] == 3'd0);
      stage_gate_last[1]   <= issue_valid && (issue_index[2:0] == 3'd7);
      stage_update_last[1] <= issue_valid && (issue_index == INDEX_BITS'(PRODUCTS - 1));
      stage_gate[1]        <= issue_gate;
      for (int n = 2; n <= STAGES; n++) begin
        stage_valid[n]       <= stage_valid[n-1];
        stage_first[n]       <= stage_first[n-1];
        stage_gate_last[n]   <= stage_gate_last[n-1];
        stage_update_last[n] <= stage_update_last[n-1];
        stage_gate[n]        <= stage_gate[n-1];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Coordinate broadcast
  // ---------------------------------------------------------------------------

  logic [15:0] coordinate;

  always_ff @(posedge branch_clk or negedge rst_n) begin
    if (!rst_n) begin
      coordinate <= '0;
    end else begin
      coordinate <= vector[16*issue_index[2:0] +: 16];
    end
  end

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------

  // Lane l serves gates l, l + LANES and so on.
  logic [LANES-1:0] lane_clk;
  logic [LANES-1:0] lane_clamping;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [GATES*128-1:0] rows;
    logic [GATES*16-1:0]  offsets;
    logic [GATES*16-1:0]  words;

    for (genvar i = 0; i < GATES; i++) begin : g_gate
      assign rows[128*i +: 128]  = matrix[128*(l + LANES*i) +: 128];
      assign offsets[16*i +: 16] = offset[16*(l + LANES*i) +: 16];
      assign dac_data[16*(l + LANES*i) +: 16] = words[16*i +: 16];
    end

    vma_mac_lane #(
      .GATES      (GATES),
      .INDEX_BITS (INDEX_BITS),
      .GATE_BITS  (GATE_BITS)
    ) u_lane (
      .clk              (branch_clk),
      .rst_n            (rst_n),
      .scan_en          (scan_en),
      .work             (lanes_work),
      .rows             (rows),
      .offsets          (offsets),
      .issue_index      (issue_index),
      .coordinate       (coordinate),
      .accumulate_first (stage_first[3]),
      .round_gate       (stage_gate[4]),
      .result_load      (stage_gate_last[5]),
      .result_gate      (stage_gate[5]),
      .output_load      (stage_update_last[6]),
      .dac_words        (words),
      .lane_clk         (lane_clk[l]),
      .clamping         (lane_clamping[l])
    );
  end

  // ---------------------------------------------------------------------------
  // Saturation
  // ---------------------------------------------------------------------------

  // A lane's rounded word is valid only in its result-load cycle, so the
  // clamp is taken there and held to the output load. The register runs on
  // lane 3's clock, which has a spare flip-flop in the release-1.2 layout.
  // With two gates a lane, the second load of an update adds to the first.
  localparam int CAPTURE_LANE = 3;

  logic clamp_seen;

  if (GATES == 1) begin : g_clamp_single
    always_ff @(posedge lane_clk[CAPTURE_LANE] or negedge rst_n) begin
      if (!rst_n) begin
        clamp_seen <= 1'b0;
      end else begin
        clamp_seen <= stage_gate_last[5] & (|lane_clamping);
      end
    end
  end else begin : g_clamp_gates
    always_ff @(posedge lane_clk[CAPTURE_LANE] or negedge rst_n) begin
      if (!rst_n) begin
        clamp_seen <= 1'b0;
      end else if (stage_gate_last[5]) begin
        clamp_seen <= (|lane_clamping) | (clamp_seen & (stage_gate[5] != '0));
      end
    end
  end

  assign dac_saturated = clamp_seen & stage_update_last[6];

  // ---------------------------------------------------------------------------
  // Update strobe and status
  // ---------------------------------------------------------------------------

  always_ff @(posedge branch_clk or negedge rst_n) begin
    if (!rst_n) begin
      dac_update <= 1'b0;
      mac_busy   <= 1'b0;
    end else begin
      dac_update <= stage_update_last[6];
      mac_busy   <= step | lanes_work;
    end
  end

endmodule
