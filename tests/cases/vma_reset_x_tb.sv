// -----------------------------------------------------------------------------
// vma_reset_x_tb.sv : four-state reset bench for check_reset_x.sh
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module vma_reset_x_tb;

  localparam real CORE_HALF_NS = 4.1665;
  localparam real APB_HALF_NS  = 10.0;
  localparam int  APB_TIMEOUT  = 200;

  // Owned accesses go to this instance, and 2'd3 names an ID with no instance.
  localparam logic [1:0] OWN_ID   = 2'd2;
  localparam logic [1:0] OTHER_ID = 2'd3;

  `include "tb/vma_nets.svh"

  vma dut (.*);

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  initial begin
    core_clk = 1'b0;
    forever #(CORE_HALF_NS) core_clk = !core_clk;
  end

  // The APB clock starts off the core edges, so the two never align.
  initial begin
    apb_pclk = 1'b0;
    #3.7;
    forever #(APB_HALF_NS) apb_pclk = !apb_pclk;
  end

  // ---------------------------------------------------------------------------
  // Unknown-value monitor
  // ---------------------------------------------------------------------------

  bit     armed;
  int     checks;
  int     failures;
  int     data_unknown;
  int     updates;
  int     beats;
  int     first_beats;
  int     last_beats;

  wire [54:0] pass_through = {e_apb_paddr, e_apb_psel, e_apb_penable, e_apb_pwrite,
                              e_apb_pwdata, e_apb_pstrb, e_apb_pprot};

  task automatic report_unknown(input string name, input logic value);
    if ($isunknown(value)) begin
      failures++;
      if (failures <= 8) begin
        $display("RESET-X unknown %s = %b at %0t ps", name, value, $time);
      end
    end
  endtask

  // Sampled every nanosecond, so a value that is unknown between clock edges
  // is caught as well.
  always #1 begin
    if (armed) begin
      checks++;
      report_unknown("dac_update", dac_update);
      report_unknown("axis_tvalid", axis_tvalid);
      report_unknown("axis_tlast", axis_tlast);
      report_unknown("axis_tuser", axis_tuser);
      report_unknown("w_apb_pready", w_apb_pready);
      report_unknown("w_apb_pslverr", w_apb_pslverr);
      report_unknown("e_frame_start", e_frame_start);
      if ($isunknown(pass_through)) begin
        failures++;
        if (failures <= 8) begin
          $display("RESET-X unknown e_apb_ pass-through %h at %0t ps", pass_through, $time);
        end
      end
      if ($isunknown({dac_data, axis_tdata, w_apb_prdata})) begin
        data_unknown++;
      end
    end
  end

  always @(posedge core_clk) begin
    if (armed) begin
      updates     += (dac_update === 1'b1);
      beats       += (axis_tvalid === 1'b1 && axis_tready);
      first_beats += (axis_tvalid === 1'b1 && axis_tready && axis_tuser === 1'b1);
      last_beats  += (axis_tvalid === 1'b1 && axis_tready && axis_tlast === 1'b1);
    end
  end

  // ---------------------------------------------------------------------------
  // APB master
  // ---------------------------------------------------------------------------

  // Inputs change at the falling edge, so the design samples them without a
  // race at the rising edge.
  task automatic apb_access(input logic [11:0] address, input logic write,
                            input logic [31:0] wdata, output logic [31:0] rdata,
                            output logic error);
    int waits;

    @(negedge apb_pclk);
    w_apb_paddr   = address;
    w_apb_pwrite  = write;
    w_apb_pwdata  = wdata;
    w_apb_pstrb   = write ? 4'hF : 4'h0;
    w_apb_psel    = 1'b1;
    w_apb_penable = 1'b0;
    @(negedge apb_pclk);
    w_apb_penable = 1'b1;
    waits = 0;
    while (w_apb_pready !== 1'b1) begin
      waits++;
      if (waits > APB_TIMEOUT) begin
        $display("RESET-X FAIL APB access to %03h got no pready", address);
        $finish;
      end
      @(negedge apb_pclk);
    end
    rdata = w_apb_prdata;
    error = w_apb_pslverr;
    @(negedge apb_pclk);
    w_apb_psel    = 1'b0;
    w_apb_penable = 1'b0;
    w_apb_pwrite  = 1'b0;
    w_apb_pwdata  = 32'd0;
    w_apb_paddr   = 12'd0;
  endtask

  task automatic write_register(input logic [9:0] offset, input logic [15:0] value);
    logic [31:0] rdata;
    logic        error;

    apb_access({OWN_ID, offset}, 1'b1, {16'd0, value}, rdata, error);
    if (error !== 1'b0) begin
      $display("RESET-X note write to %03h ended with pslverr %b", offset, error);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  logic [31:0] rdata;
  logic        error;
  int          polls;

  initial begin
    // every input driven from time 0, both resets still high
    core_rst_n    = 1'b1;
    apb_presetn   = 1'b1;
    w_apb_paddr   = 12'd0;
    w_apb_psel    = 1'b0;
    w_apb_penable = 1'b0;
    w_apb_pwrite  = 1'b0;
    w_apb_pwdata  = 32'd0;
    w_apb_pstrb   = 4'd0;
    w_apb_pprot   = 3'd0;
    e_apb_prdata  = 32'd0;
    e_apb_pready  = 1'b1;
    e_apb_pslverr = 1'b1;
    w_frame_start = 1'b0;
    sensor_data   = 16'd0;
    sensor_valid  = 1'b0;
    axis_tready   = 1'b1;
    id_strap      = OWN_ID;
    scan_en       = 1'b0;
    scan_mode     = 1'b0;
    scan_in       = 8'd0;
    armed         = 1'b0;
    checks        = 0;
    failures      = 0;
    data_unknown  = 0;
    updates       = 0;
    beats         = 0;
    first_beats   = 0;
    last_beats    = 0;

    // both resets, longer than the 100 ns minimum, released off the edges
    #61.3  core_rst_n  = 1'b0;
    #17.9  apb_presetn = 1'b0;
    #223.1 apb_presetn = 1'b1;
    #31.7  core_rst_n  = 1'b1;
    armed = 1'b1;
    $display("RESET-X both resets released at %0t ps", $time);

    // accesses to the own ID, then to an ID with no instance
    apb_access({OWN_ID, 10'h03C}, 1'b0, 32'd0, rdata, error);
    $display("RESET-X INFO read %h, pslverr %b", rdata, error);
    apb_access({OTHER_ID, 10'h03C}, 1'b0, 32'd0, rdata, error);
    $display("RESET-X unpopulated ID read pslverr %b", error);

    // a two-pixel binning frame, one sample a pixel, no settling
    write_register(10'h018, 16'd1);
    write_register(10'h028, 16'd0);
    write_register(10'h038, 16'd0);
    write_register(10'h030, 16'd0);
    write_register(10'h034, 16'd0);
    write_register(10'h000, 16'h0005);

    // wait for the initial clear to end
    polls = 0;
    do begin
      apb_access({OWN_ID, 10'h004}, 1'b0, 32'd0, rdata, error);
      polls++;
      if (polls > 100) begin
        $display("RESET-X FAIL STATUS.INIT_BUSY never cleared (STATUS %h)", rdata);
        $finish;
      end
    end while (rdata[4] !== 1'b0 || error !== 1'b0);

    @(negedge core_clk);
    sensor_valid  = 1'b1;
    sensor_data   = 16'h0123;
    w_frame_start = 1'b1;
    @(negedge core_clk);
    w_frame_start = 1'b0;
    repeat (300) begin
      @(negedge core_clk);
      sensor_data = sensor_data + 16'h0101;
    end

    // a second access while the stream is idle
    apb_access({OWN_ID, 10'h008}, 1'b0, 32'd0, rdata, error);
    $display("RESET-X FRAME_COUNT read %h, pslverr %b", rdata, error);
    repeat (20) @(negedge core_clk);

    $display("RESET-X %0d samples, dac_update %0d, beats %0d (tuser %0d, tlast %0d)",
             checks, updates, beats, first_beats, last_beats);
    if (data_unknown > 0) begin
      $display("RESET-X note data outputs unknown in %0d samples", data_unknown);
    end
    if (failures > 0) begin
      $display("RESET-X FAIL %0d unknown control values", failures);
    end else if (updates == 0 || beats != 2 || first_beats != 1 || last_beats != 1) begin
      $display("RESET-X FAIL the frame after reset did not reach the outputs");
    end else begin
      $display("RESET-X PASS");
    end
    $finish;
  end

  // watchdog
  initial begin
    #200000;
    $display("RESET-X FAIL watchdog at %0t ps", $time);
    $finish;
  end

endmodule
