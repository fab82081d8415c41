// -----------------------------------------------------------------------------
// vma_accum.sv : pixel-sum read-modify-write pipeline with forwarding
// -----------------------------------------------------------------------------

module vma_accum #(
  parameter int PIXEL_BITS = 11
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // tagged sample, stage S0
  input  logic                  sample_valid,
  input  logic [PIXEL_BITS-1:0] sample_addr,
  input  logic [15:0]           sample_data,

  input  logic                  swap,
  output logic                  accum_busy,

  // frame memory read, S1 request and S3 data
  output logic                  rd_en,
  output logic [PIXEL_BITS-1:0] rd_addr,
  input  logic [31:0]           rd_data,

  // frame memory write, S4
  output logic                  wr_en,
  output logic [PIXEL_BITS-1:0] wr_addr,
  output logic [31:0]           wr_data
);

  // ---------------------------------------------------------------------------
  // Pipeline registers
  // ---------------------------------------------------------------------------

  logic                  s1_valid;
  logic [PIXEL_BITS-1:0] s1_addr;
  logic [15:0]           s1_data;

  logic                  s2_valid;
  logic [PIXEL_BITS-1:0] s2_addr;
  logic [15:0]           s2_data;

  logic                  s3_valid;
  logic [PIXEL_BITS-1:0] s3_addr;
  logic [15:0]           s3_data;
  logic                  s3_from_sum;
  logic                  s3_from_history1;
  logic                  s3_from_history2;
  logic                  s3_from_memory;

  // forwarding entries, youngest first
  logic                  sum_valid;
  logic [PIXEL_BITS-1:0] sum_addr;
  logic [31:0]           sum_q;

  logic                  history1_valid;
  logic [PIXEL_BITS-1:0] history1_addr;
  logic [31:0]           history1_sum;

  logic [31:0]           history2_sum;

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------

  logic active;
  logic gclk;

  assign active = sample_valid
                | s1_valid
                | s2_valid
                | s3_valid
                | sum_valid
                | history1_valid;

  vma_clock_gate u_gate (
    .clk     (clk),
    .enable  (active),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // ---------------------------------------------------------------------------
  // S1 read request and S2
  // ---------------------------------------------------------------------------

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_addr  <= '0;
      s1_data  <= '0;
      s2_valid <= 1'b0;
      s2_addr  <= '0;
      s2_data  <= '0;
    end else begin
      s1_valid <= sample_valid;
      s1_addr  <= sample_addr;
      s1_data  <= sample_data;
      s2_valid <= s1_valid;
      s2_addr  <= s1_addr;
      s2_data  <= s1_data;
    end
  end

  assign rd_en   = s1_valid;
  assign rd_addr = s1_addr;

  // ---------------------------------------------------------------------------
  // Forward match, resolved in S2
  // ---------------------------------------------------------------------------

  // The entries that S3 will see next cycle are the S3 sample (then in the
  // sum register), the sum register (then history 1) and history 1 (then
  // history 2). Comparing against them here leaves S3 with muxes and the add,
  // and history 2 needs no address or valid bit of its own.
  logic match_sum;
  logic match_history1;
  logic match_history2;

  assign match_sum      = s3_valid       && !swap && (s3_addr       == s2_addr);
  assign match_history1 = sum_valid      && !swap && (sum_addr      == s2_addr);
  assign match_history2 = history1_valid && !swap && (history1_addr == s2_addr);

  // ---------------------------------------------------------------------------
  // S3 forward select, add and sum register
  // ---------------------------------------------------------------------------

  logic [31:0] operand;
  logic [31:0] sample_wide;

  assign operand = ({32{s3_from_sum}}      & sum_q)
                 | ({32{s3_from_history1}} & history1_sum)
                 | ({32{s3_from_history2}} & history2_sum)
                 | ({32{s3_from_memory}}   & rd_data);

  assign sample_wide = {{16{s3_data[15]}}, s3_data};

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid         <= 1'b0;
      s3_addr          <= '0;
      s3_data          <= '0;
      s3_from_sum      <= 1'b0;
      s3_from_history1 <= 1'b0;
      s3_from_history2 <= 1'b0;
      s3_from_memory   <= 1'b0;
    end else begin
      s3_valid         <= s2_valid;
      s3_addr          <= s2_addr;
      s3_data          <= s2_data;
      s3_from_sum      <= match_sum;
      s3_from_history1 <= !match_sum && match_history1;
      s3_from_history2 <= !match_sum && !match_history1 && match_history2;
      s3_from_memory   <= !match_sum && !match_history1 && !match_history2;
    end
  end

  // Every entry is invalidated on swap, so no sum of the frame that ends can
  // be forwarded into the frame that starts.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid      <= 1'b0;
      sum_addr       <= '0;
      sum_q          <= '0;
      history1_valid <= 1'b0;
      history1_addr  <= '0;
      history1_sum   <= '0;
      history2_sum   <= '0;
    end else begin
      sum_valid      <= s3_valid && !swap;
      sum_addr       <= s3_addr;
      sum_q          <= operand + sample_wide;
      history1_valid <= sum_valid && !swap;
      history1_addr  <= sum_addr;
      history1_sum   <= sum_q;
      history2_sum   <= history1_sum;
    end
  end

  // ---------------------------------------------------------------------------
  // S4 write and status
  // ---------------------------------------------------------------------------

  assign wr_en   = sum_valid;
  assign wr_addr = sum_addr;
  assign wr_data = sum_q;

  assign accum_busy = sample_valid
                    | s1_valid
                    | s2_valid
                    | s3_valid
                    | sum_valid;

endmodule
