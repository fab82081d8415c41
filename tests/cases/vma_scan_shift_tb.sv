// -----------------------------------------------------------------------------
// vma_scan_shift_tb.sv : scan shift bench for check_scan_shift.sh
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module vma_scan_shift_tb;

  localparam int  CHAINS    = 8;
  localparam int  PATTERN   = 64;
  localparam int  MAX_SHIFT = 8192;
  localparam real HALF_NS   = 20.0;

  logic shift_clk;

  `include "tb/vma_nets.svh"

  vma dut (.*);

  // Shift mode: both clocks at 25 MHz, resets inactive, functional inputs held.
  assign core_clk      = shift_clk;
  assign apb_pclk      = shift_clk;
  assign core_rst_n    = 1'b1;
  assign apb_presetn   = 1'b1;
  assign w_apb_paddr   = 12'd0;
  assign w_apb_psel    = 1'b0;
  assign w_apb_penable = 1'b0;
  assign w_apb_pwrite  = 1'b0;
  assign w_apb_pwdata  = 32'd0;
  assign w_apb_pstrb   = 4'd0;
  assign w_apb_pprot   = 3'd0;
  assign e_apb_prdata  = 32'd0;
  assign e_apb_pready  = 1'b1;
  assign e_apb_pslverr = 1'b1;
  assign w_frame_start = 1'b0;
  assign sensor_data   = 16'd0;
  assign sensor_valid  = 1'b0;
  assign axis_tready   = 1'b1;
  assign id_strap      = 2'd0;
  assign scan_en       = 1'b1;
  assign scan_mode     = 1'b1;

  initial begin
    shift_clk = 1'b0;
    forever #(HALF_NS) shift_clk = !shift_clk;
  end

  // ---------------------------------------------------------------------------
  // Chain lengths from the netlist trace
  // ---------------------------------------------------------------------------

  int          length [CHAINS];
  int          parity [CHAINS];
  int          window;
  logic [PATTERN-1:0] pattern [CHAINS];
  logic        observed [CHAINS][MAX_SHIFT];

  // One pattern a chain, from a 16-bit Fibonacci LFSR with its own seed. Bit 0
  // is 1, so the first 1 after the flush marks the exact length.
  function automatic logic [PATTERN-1:0] make_pattern(input int chain);
    logic [15:0] lfsr;
    logic [PATTERN-1:0] bits;

    lfsr = 16'hACE1 ^ (16'h1357 * (chain + 1));
    for (int i = 0; i < PATTERN; i++) begin
      bits[i] = lfsr[0];
      lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
    end
    bits[0] = 1'b1;
    return bits;
  endfunction

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------

  int shifts;
  int value;
  int failures;
  int errors;
  int first_one;
  logic expected;

  initial begin
    window = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), value)) begin
        $display("SCAN FAIL no +length%0d", k);
        $finish;
      end
      length[k] = value;
      value = 0;
      void'($value$plusargs($sformatf("parity%0d=%%d", k), value));
      parity[k] = value;
      pattern[k] = make_pattern(k);
      if (length[k] > window) begin
        window = length[k];
      end
    end
    // A chain that was not traced is searched over the whole window.
    shifts = window;
    for (int k = 0; k < CHAINS; k++) begin
      if (length[k] == 0 && $value$plusargs("window=%d", value) && value > shifts) begin
        shifts = value;
      end
    end
    shifts = shifts + PATTERN;
    if (shifts > MAX_SHIFT) begin
      $display("SCAN FAIL %0d shifts exceed the bench limit of %0d", shifts, MAX_SHIFT);
      $finish;
    end

    // Inputs change and outputs are read at the falling edge.
    scan_in = 8'd0;
    repeat (shifts + 16) @(negedge shift_clk);

    for (int edge_count = 1; edge_count <= shifts; edge_count++) begin
      for (int k = 0; k < CHAINS; k++) begin
        scan_in[k] = (edge_count - 1 < PATTERN) ? pattern[k][edge_count - 1] : 1'b0;
      end
      @(negedge shift_clk);
      for (int k = 0; k < CHAINS; k++) begin
        observed[k][edge_count] = scan_out[k];
      end
    end

    // -------------------------------------------------------------------------
    // Compare
    // -------------------------------------------------------------------------

    failures = 0;
    for (int k = 0; k < CHAINS; k++) begin
      first_one = 0;
      for (int e = 1; e <= shifts; e++) begin
        if (first_one == 0 && observed[k][e] === (1'b1 ^ parity[k][0])) begin
          first_one = e;
        end
      end

      if (length[k] == 0) begin
        if (first_one == 0) begin
          $display("SCAN chain %0d: not traced, no 1 at scan_out in %0d shifts", k, shifts);
        end else begin
          $display("SCAN chain %0d: not traced, first 1 at scan_out after %0d shifts",
                   k, first_one);
        end
        failures++;
        continue;
      end

      errors = 0;
      for (int e = 1; e <= length[k] + PATTERN - 1; e++) begin
        expected = (e < length[k]) ? 1'b0 : pattern[k][e - length[k]];
        expected = expected ^ parity[k][0];
        if (observed[k][e] !== expected) begin
          if (errors < 4) begin
            $display("SCAN chain %0d: after %0d shifts scan_out is %b, expected %b",
                     k, e, observed[k][e], expected);
          end
          errors++;
        end
      end
      if (errors == 0) begin
        $display("SCAN chain %0d: %0d flops, pattern out after exactly %0d shifts",
                 k, length[k], length[k]);
      end else begin
        $display("SCAN chain %0d: %0d flops, %0d of %0d bits wrong, first 1 after %0d shifts",
                 k, length[k], errors, length[k] + PATTERN - 1, first_one);
        failures++;
      end
    end

    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL %0d chains", failures);
    end
    $finish;
  end

endmodule
