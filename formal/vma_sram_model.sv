// -----------------------------------------------------------------------------
// vma_sram_model.sv : two-port SRAM model with undefined collisions
// -----------------------------------------------------------------------------

module vma_sram_model #(
  parameter int ADDR_BITS = 2
) (
  input  logic                 clk,

  // port A reads
  input  logic                 rd_en,
  input  logic [ADDR_BITS-1:0] rd_addr,
  output logic [31:0]          rd_data,

  // port B writes
  input  logic                 wr_en,
  input  logic [ADDR_BITS-1:0] wr_addr,
  input  logic [31:0]          wr_data,

  // contents of one word, for the properties
  input  logic [ADDR_BITS-1:0] probe_addr,
  output logic [31:0]          probe_data
);

  logic [31:0] memory [1 << ADDR_BITS];

  // A read and a write of one word on the same edge return any value.
  (* anyseq *) logic [31:0] collision_data;

  always_ff @(posedge clk) begin
    if (wr_en) begin
      memory[wr_addr] <= wr_data;
    end
    if (rd_en) begin
      if (wr_en && (wr_addr == rd_addr)) begin
        rd_data <= collision_data;
      end else begin
        rd_data <= memory[rd_addr];
      end
    end
  end

  assign probe_data = memory[probe_addr];

endmodule
