// -----------------------------------------------------------------------------
// sg13g2_or2_1.sv : behavioural two-input OR for the own bench build
// -----------------------------------------------------------------------------

module sg13g2_or2_1 (
  output logic X,
  input  logic A,
  input  logic B
);

  assign X = A | B;

endmodule
