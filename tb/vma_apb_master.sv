// -----------------------------------------------------------------------------
// vma_apb_master.sv : APB4 master for the vma testbenches
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module vma_apb_master (
  input  logic        pclk,
  input  logic        presetn,
  input  logic [63:0] core_cycle,
  output logic [11:0] paddr,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [31:0] pwdata,
  output logic [3:0]  pstrb,
  output logic [2:0]  pprot,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  // state seen by the response monitor
  bit        in_access;
  bit [11:0] access_addr;
  bit        access_write;
  longint    pclk_count;
  bit [31:0] noise;

  initial begin
    paddr = 0;
    psel = 0;
    penable = 0;
    pwrite = 0;
    pwdata = 0;
    pstrb = 0;
    pprot = 0;
    in_access = 0;
    access_addr = 0;
    access_write = 0;
    pclk_count = 0;
    noise = 32'h1234_5678;
  end

  always @(posedge pclk)
    pclk_count <= pclk_count + 1;

  // a master in reset drops its select at once
  always @(negedge presetn) begin
    psel = 0;
    penable = 0;
    in_access = 0;
  end

  function bit [31:0] next_noise();
    noise = noise ^ (noise << 13);
    noise = noise ^ (noise >> 17);
    noise = noise ^ (noise << 5);
    return noise;
  endfunction

  // Signals change at the falling edge, so that the slave samples them at the
  // rising edge without a race. pready is read at the falling edge before the
  // rising edge that completes the access.
  task automatic access(input bit [11:0] address, input bit write, input bit [31:0] wdata,
                        input bit [3:0] strb, output bit [31:0] rdata, output bit err,
                        output bit aborted, output longint setup_cycle, output longint done_cycle,
                        output realtime setup_ns, output realtime done_ns, output int waits);
    rdata = 0;
    err = 0;
    aborted = 0;
    waits = 0;
    done_cycle = 0;
    done_ns = 0;
    @(negedge pclk);
    paddr = address;
    pwrite = write;
    pwdata = write ? wdata : next_noise();
    pstrb = write ? strb : 4'h0;
    pprot = 3'(next_noise());
    psel = presetn;
    penable = 0;
    setup_cycle = core_cycle;
    setup_ns = $realtime;
    access_addr = address;
    access_write = write;
    @(negedge pclk);
    if (!presetn) begin
      aborted = 1;
      return;
    end
    penable = 1;
    in_access = 1;
    while (1) begin
      if (!presetn) begin
        aborted = 1;
        return;
      end
      if (pready === 1'b1) begin
        rdata = prdata;
        err = pslverr;
        break;
      end
      waits++;
      if (waits > 400) begin
        $display("BENCH FAIL APB access to %03h hung without pready", address);
        aborted = 1;
        psel = 0;
        penable = 0;
        in_access = 0;
        return;
      end
      @(negedge pclk);
    end
    done_cycle = core_cycle;
    done_ns = $realtime;
    @(negedge pclk);
    in_access = 0;
    psel = 0;
    penable = 0;
    pwdata = next_noise();
    paddr = 12'(next_noise());
  endtask

endmodule
