// -----------------------------------------------------------------------------
// vma_readout.sv : idle-frame drain with clear-on-read to AXI4-Stream
// -----------------------------------------------------------------------------

module vma_readout #(
  parameter int PIXEL_BITS = 11
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  swap,
  input  logic [PIXEL_BITS:0]   drain_pixels,
  output logic                  drain_busy,

  // frame memory, idle frame
  output logic                  rd_en,
  output logic [PIXEL_BITS-1:0] rd_addr,
  input  logic [31:0]           rd_data,
  output logic                  clear_en,
  output logic [PIXEL_BITS-1:0] clear_addr,

  // stream
  output logic [31:0]           axis_tdata,
  output logic                  axis_tvalid,
  output logic                  axis_tlast,
  output logic                  axis_tuser,
  input  logic                  axis_tready
);

  // The buffer holds every read in flight plus the beats that wait, so reads
  // can be issued from registered state alone and still reach one beat a
  // cycle: a read occupies a slot for the two cycles to the read register
  // and at least one as a beat.
  localparam int DEPTH = 4;

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------

  logic gclk;

  vma_clock_gate u_gate (
    .clk     (clk),
    .enable  (drain_busy | swap),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // ---------------------------------------------------------------------------
  // Read issue
  // ---------------------------------------------------------------------------

  logic [PIXEL_BITS:0]   remaining;
  logic [PIXEL_BITS-1:0] next_pixel;
  logic [2:0]            reserved;
  logic                  issue;
  logic                  pop;

  assign issue = (remaining != '0) && (reserved < 3'(DEPTH));
  assign pop   = axis_tvalid && axis_tready;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      remaining  <= '0;
      next_pixel <= '0;
      reserved   <= '0;
    end else begin
      if (swap) begin
        remaining  <= drain_pixels;
        next_pixel <= '0;
      end else if (issue) begin
        remaining  <= remaining - 1'b1;
        next_pixel <= next_pixel + 1'b1;
      end
      reserved <= reserved + 3'(issue) - 3'(pop);
    end
  end

  assign rd_en   = issue;
  assign rd_addr = next_pixel;

  // ---------------------------------------------------------------------------
  // Reads in flight
  // ---------------------------------------------------------------------------

  logic                  dout_valid;
  logic [PIXEL_BITS-1:0] dout_pixel;
  logic                  dout_first;
  logic                  dout_last;
  logic                  read_valid;
  logic [PIXEL_BITS-1:0] read_pixel;
  logic                  read_first;
  logic                  read_last;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      dout_valid <= 1'b0;
      dout_pixel <= '0;
      dout_first <= 1'b0;
      dout_last  <= 1'b0;
      read_valid <= 1'b0;
      read_pixel <= '0;
      read_first <= 1'b0;
      read_last  <= 1'b0;
    end else begin
      dout_valid <= issue;
      dout_pixel <= next_pixel;
      dout_first <= (next_pixel == '0);
      dout_last  <= (remaining == (PIXEL_BITS+1)'(1));
      read_valid <= dout_valid;
      read_pixel <= dout_pixel;
      read_first <= dout_first;
      read_last  <= dout_last;
    end
  end

  // The word is cleared in the cycle its data sits in the read register, so
  // a stalled stream never holds up the clear.
  assign clear_en   = read_valid;
  assign clear_addr = read_pixel;

  // ---------------------------------------------------------------------------
  // Skid buffer
  // ---------------------------------------------------------------------------

  // Entry 0 drives the stream outputs. A pop shifts every entry down by one,
  // and a push fills the first free entry after that shift.
  logic [33:0] entry       [DEPTH];
  logic [2:0]  count;
  logic [2:0]  count_after_pop;
  logic [2:0]  count_next;
  logic [33:0] push_entry;
  logic        valid_q;

  assign count_after_pop = count - 3'(pop);
  assign count_next      = count_after_pop + 3'(read_valid);
  assign push_entry      = {read_first, read_last, rd_data};

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        entry[i] <= '0;
      end
      count   <= '0;
      valid_q <= 1'b0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (read_valid && (count_after_pop == 3'(i))) begin
          entry[i] <= push_entry;
        end else if (pop && (i < DEPTH - 1)) begin
          entry[i] <= entry[(i + 1) % DEPTH];
        end
      end
      count   <= count_next;
      valid_q <= (count_next != '0);
    end
  end

  assign axis_tvalid = valid_q;
  assign axis_tuser  = entry[0][33];
  assign axis_tlast  = entry[0][32];
  assign axis_tdata  = entry[0][31:0];

  // ---------------------------------------------------------------------------
  // Drain status
  // ---------------------------------------------------------------------------

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      drain_busy <= 1'b0;
    end else if (swap) begin
      drain_busy <= 1'b1;
    end else if (pop && axis_tlast) begin
      drain_busy <= 1'b0;
    end
  end

endmodule
