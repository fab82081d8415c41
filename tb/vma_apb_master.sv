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

  // ---------------------------------------------------------------------------
  // Access length
  // ---------------------------------------------------------------------------

  // An owned access that meets no reset takes from floor(ACCESS_CORE_MIN *
  // T_core / T_apb) + ACCESS_APB to floor(ACCESS_CORE_MAX * T_core / T_apb) +
  // ACCESS_APB apb_pclk cycles in RTL simulation, counted from the setup
  // phase to the cycle in which pready is 1 (interface specification,
  // section 3.2). The bench sets the periods before its first access, and
  // until it does, every access fails the check.
  parameter int ACCESS_CORE_MIN = 7;
  parameter int ACCESS_CORE_MAX = 8;
  parameter int ACCESS_APB      = 8;

  int access_min;
  int access_max;
  int shortest_access;
  int longest_access;

  function automatic void set_clocks(real core_ns, real apb_ns);
    access_min = int'($floor(ACCESS_CORE_MIN * core_ns / apb_ns)) + ACCESS_APB;
    access_max = int'($floor(ACCESS_CORE_MAX * core_ns / apb_ns)) + ACCESS_APB;
    $display("vma_apb_master: owned access of %0d to %0d apb_pclk cycles", access_min, access_max);
  endfunction

  // reset_kind follows the model: 0 for an access clear of any core reset,
  // 1 for one that starts and ends inside a core reset, 2 for one that meets
  // a core reset's start or end. The first access after an APB reset may
  // wait up to two cycles more for the core domain's state. One inside a
  // core reset ends after exactly one wait state, and one that meets a reset
  // edge ends after one wait state at the earliest and never later than a
  // normal access.
  function automatic string length_error(int waits, bit after_apb_reset, int reset_kind);
    int length;
    int low;
    int high;
    string condition;
    length = waits + 2;
    low = (reset_kind == 0) ? access_min : 3;
    high = (reset_kind == 1) ? 3 : (after_apb_reset ? access_max + 2 : access_max);
    if (reset_kind == 0 && !after_apb_reset) begin
      shortest_access = (shortest_access == 0 || length < shortest_access) ? length : shortest_access;
      longest_access = (length > longest_access) ? length : longest_access;
    end
    if (length >= low && length <= high)
      return "";
    if (reset_kind == 1)
      condition = " inside a core reset";
    else if (reset_kind == 2)
      condition = " across a core reset edge";
    else if (after_apb_reset)
      condition = " as the first after an APB reset";
    return $sformatf("owned access took %0d apb_pclk cycles, specified %0d to %0d%s", length, low, high, condition);
  endfunction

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
    shortest_access = 0;
    longest_access = 0;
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
