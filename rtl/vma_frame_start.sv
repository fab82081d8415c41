// -----------------------------------------------------------------------------
// vma_frame_start.sv : frame-start input register and start delay
// -----------------------------------------------------------------------------

module vma_frame_start (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic       w_frame_start,
  output logic       e_frame_start,

  input  logic [2:0] start_delay,
  output logic       start_request
);

  logic       strobe;
  logic [7:0] delay_slot;
  logic [7:1] pending;
  logic [7:1] pending_next;
  logic       delay_enable;
  logic       delay_clk;

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe <= 1'b0;
    end else begin
      strobe <= w_frame_start;
    end
  end

  assign e_frame_start = strobe;

  // ---------------------------------------------------------------------------
  // Delay line
  // ---------------------------------------------------------------------------

  // A strobe enters the line at the slot of the delay that stands when it is
  // sampled, so a START_DELAY write never moves or drops a strobe in flight.
  assign delay_slot   = 8'd1 << start_delay;
  assign pending_next = {1'b0, pending[7:2]} | ({7{strobe}} & delay_slot[7:1]);
  assign delay_enable = strobe | (|pending);

  vma_clock_gate u_delay_gate (
    .clk     (clk),
    .enable  (delay_enable),
    .scan_en (scan_en),
    .gclk    (delay_clk)
  );

  always_ff @(posedge delay_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= pending_next;
    end
  end

  assign start_request = (strobe & delay_slot[0]) | pending[1];

endmodule
