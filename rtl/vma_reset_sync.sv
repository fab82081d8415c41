// -----------------------------------------------------------------------------
// vma_reset_sync.sv : asynchronous-assert, synchronous-deassert reset
// -----------------------------------------------------------------------------

module vma_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic meta;
  logic sync;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      meta <= 1'b0;
      sync <= 1'b0;
    end else begin
      meta <= 1'b1;
      sync <= meta;
    end
  end

  // Scan takes the port reset directly, so the reset stays controllable.
  assign rst_n_out = scan_mode ? rst_n_in : sync;

endmodule
