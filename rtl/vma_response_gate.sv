// -----------------------------------------------------------------------------
// vma_response_gate.sv : two-input OR cell that drives one APB response output
// -----------------------------------------------------------------------------

// A timing model of the macro keeps one clock-to-output table for each edge
// of an output, so every register path to w_apb_pready and w_apb_pslverr has
// to leave through arcs that have one delay each. A two-input OR cell has one
// arc per input and edge. Synthesis left to itself merges the OR with the
// forwarding AND into one AND-OR cell, whose OR input's delay changes by up
// to 50 ps with the state of its AND inputs at the slow corner.
module vma_response_gate (
  input  logic response,
  input  logic forwarded,
  output logic out
);

  sg13g2_or2_1 u_or (
    .A (response),
    .B (forwarded),
    .X (out)
  );

endmodule
