// -----------------------------------------------------------------------------
// vma_mac_lane.sv : one multiply-accumulate lane of the gate matrix
// -----------------------------------------------------------------------------

module vma_mac_lane #(
  parameter int GATES      = 1,
  parameter int INDEX_BITS = 3,
  parameter int GATE_BITS  = 1
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    work,

  // coefficients and offsets of this lane's gates, product k at bits 16k
  input  logic [GATES*128-1:0]    rows,
  input  logic [GATES*16-1:0]     offsets,

  // sequence, one control per pipeline stage
  input  logic [INDEX_BITS-1:0]   issue_index,
  input  logic [15:0]             coordinate,
  input  logic                    accumulate_first,
  input  logic [GATE_BITS-1:0]    round_gate,
  input  logic                    result_load,
  input  logic [GATE_BITS-1:0]    result_gate,
  input  logic                    output_load,

  output logic [GATES*16-1:0]     dac_words,
  output logic                    lane_clk,
  output logic                    clamping
);

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------

  logic gclk;

  vma_clock_gate u_gate (
    .clk     (clk),
    .enable  (work),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  assign lane_clk = gclk;

  // ---------------------------------------------------------------------------
  // Coefficient select
  // ---------------------------------------------------------------------------

  logic signed [15:0] coefficient;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      coefficient <= '0;
    end else begin
      coefficient <= rows[16*issue_index +: 16];
    end
  end

  // ---------------------------------------------------------------------------
  // Multiplier, two stages
  // ---------------------------------------------------------------------------

  // The coordinate is split into a signed high byte and an unsigned low byte,
  // and the two partial products are added in the second stage.
  logic signed [24:0] partial_low;
  logic signed [23:0] partial_high;
  logic signed [31:0] product;
  logic signed [8:0]  coordinate_low;
  logic signed [7:0]  coordinate_high;

  assign coordinate_low  = $signed({1'b0, coordinate[7:0]});
  assign coordinate_high = $signed(coordinate[15:8]);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      partial_low  <= '0;
      partial_high <= '0;
      product      <= '0;
    end else begin
      partial_low  <= coefficient * coordinate_low;
      partial_high <= coefficient * coordinate_high;
      product      <= (32'(partial_high) <<< 8) + 32'(partial_low);
    end
  end

  // ---------------------------------------------------------------------------
  // Accumulate, round and saturate
  // ---------------------------------------------------------------------------

  logic signed [35:0] sum;
  logic signed [35:0] round_term;
  logic signed [21:0] rounded_next;
  logic signed [21:0] rounded;
  logic signed [15:0] offset;

  assign offset     = offsets[16*round_gate +: 16];
  assign round_term = {{6{offset[15]}}, offset, 1'b1, 13'd0};

  assign rounded_next = 22'((sum + round_term) >>> 14);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      sum     <= '0;
      rounded <= '0;
    end else begin
      sum     <= accumulate_first ? 36'(product) : sum + 36'(product);
      rounded <= rounded_next;
    end
  end

  logic signed [15:0] saturated;

  assign clamping = (rounded > 22'sd32767) || (rounded < -22'sd32768);

  always_comb begin
    if (rounded > 22'sd32767) begin
      saturated = 16'sh7fff;
    end else if (rounded < -22'sd32768) begin
      saturated = 16'sh8000;
    end else begin
      saturated = rounded[15:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Gate results and output registers
  // ---------------------------------------------------------------------------

  logic [15:0] result [GATES];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < GATES; i++) begin
        result[i] <= '0;
      end
      dac_words <= '0;
    end else begin
      for (int i = 0; i < GATES; i++) begin
        if (result_load && (result_gate == GATE_BITS'(i))) begin
          result[i] <= saturated;
        end
        if (output_load) begin
          dac_words[16*i +: 16] <= result[i];
        end
      end
    end
  end

endmodule
