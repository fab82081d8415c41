// -----------------------------------------------------------------------------
// sg13g2_clock_gates.v : behavioural models of the kit's clock gates
// -----------------------------------------------------------------------------

// The Liberty files describe these cells by a state table, which a model
// read from Liberty leaves out.
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input  GATE;
  input  CLK;
  input  SCE;

  reg enable;

  always @(CLK or GATE or SCE)
    if (!CLK)
      enable <= GATE | SCE;

  assign GCLK = CLK & enable;
endmodule

module sg13g2_lgcp_1 (GCLK, GATE, CLK);
  output GCLK;
  input  GATE;
  input  CLK;

  reg enable;

  always @(CLK or GATE)
    if (!CLK)
      enable <= GATE;

  assign GCLK = CLK & enable;
endmodule
