// -----------------------------------------------------------------------------
// vma_readout_miter.sv : readout against its unreset-entry mutant
// -----------------------------------------------------------------------------

// The mutant keeps its skid buffer entries through a reset. The stream's
// tdata, tuser and tlast are defined only while tvalid is 1, so they are
// compared only then. Every other output is compared in every step.
module vma_readout_miter (
  input  logic                rst_n,
  input  logic                swap,
  input  logic [11:0]         drain_pixels,
  input  logic [31:0]         rd_data,
  input  logic                axis_tready
);

  // the RTL's default, which the macro uses
  localparam int PIXEL_BITS = 11;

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

  logic                  drain_busy  [2];
  logic                  rd_en       [2];
  logic [PIXEL_BITS-1:0] rd_addr     [2];
  logic                  clear_en    [2];
  logic [PIXEL_BITS-1:0] clear_addr  [2];
  logic [31:0]           axis_tdata  [2];
  logic                  axis_tvalid [2];
  logic                  axis_tlast  [2];
  logic                  axis_tuser  [2];

  vma_readout u_original (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .swap         (swap),
    .drain_pixels (drain_pixels),
    .drain_busy   (drain_busy[0]),
    .rd_en        (rd_en[0]),
    .rd_addr      (rd_addr[0]),
    .rd_data      (rd_data),
    .clear_en     (clear_en[0]),
    .clear_addr   (clear_addr[0]),
    .axis_tdata   (axis_tdata[0]),
    .axis_tvalid  (axis_tvalid[0]),
    .axis_tlast   (axis_tlast[0]),
    .axis_tuser   (axis_tuser[0]),
    .axis_tready  (axis_tready)
  );

  vma_readout_mutant u_mutant (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .swap         (swap),
    .drain_pixels (drain_pixels),
    .drain_busy   (drain_busy[1]),
    .rd_en        (rd_en[1]),
    .rd_addr      (rd_addr[1]),
    .rd_data      (rd_data),
    .clear_en     (clear_en[1]),
    .clear_addr   (clear_addr[1]),
    .axis_tdata   (axis_tdata[1]),
    .axis_tvalid  (axis_tvalid[1]),
    .axis_tlast   (axis_tlast[1]),
    .axis_tuser   (axis_tuser[1]),
    .axis_tready  (axis_tready)
  );

  // ---------------------------------------------------------------------------
  // Properties
  // ---------------------------------------------------------------------------

  always @(*) begin
    assert (drain_busy[0] == drain_busy[1]);
    assert (rd_en[0] == rd_en[1]);
    assert (rd_addr[0] == rd_addr[1]);
    assert (clear_en[0] == clear_en[1]);
    assert (clear_addr[0] == clear_addr[1]);
    assert (axis_tvalid[0] == axis_tvalid[1]);
    if (axis_tvalid[0]) begin
      assert (axis_tdata[0] == axis_tdata[1]);
      assert (axis_tlast[0] == axis_tlast[1]);
      assert (axis_tuser[0] == axis_tuser[1]);
    end
  end

  // ---------------------------------------------------------------------------
  // Reachability
  // ---------------------------------------------------------------------------

  // A reset in mid-drain leaves a beat that was shown before it in the
  // mutant's buffer, and the next drain must overwrite it before it is shown
  // again. These registers have no reset, because they follow a reset.
  logic [31:0] last_beat;
  logic        beat_seen;
  logic        reset_after_beat;
  logic        stale;
  logic        stale_seen;
  logic        stale_passed;

  initial begin
    last_beat        = '0;
    beat_seen        = 1'b0;
    reset_after_beat = 1'b0;
    stale_seen       = 1'b0;
  end

  assign stale = reset_after_beat && !axis_tvalid[0] && (axis_tdata[1] == last_beat)
                 && (axis_tdata[0] != last_beat);

  assign stale_passed = stale_seen && axis_tvalid[0] && axis_tready && axis_tlast[0];

  always @(posedge formal_step) begin
    if (axis_tvalid[0] && axis_tready && clk) begin
      last_beat <= axis_tdata[0];
      beat_seen <= 1'b1;
    end
    if (beat_seen && !rst_n) begin
      reset_after_beat <= 1'b1;
    end
    if (stale) begin
      stale_seen <= 1'b1;
    end
  end

  always @(*) begin
    if (rst_n) begin
      cover (stale);
      cover (stale_passed);
    end
  end

endmodule
