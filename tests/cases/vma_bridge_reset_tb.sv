// -----------------------------------------------------------------------------
// vma_bridge_reset_tb.sv : register bridge accesses across each reset
// -----------------------------------------------------------------------------

`timescale 1ns/100fs

module vma_bridge_reset_tb;

  localparam real CORE_HALF_NS   = 4.1665;
  localparam real APB_HALF_NS    = 10.0;
  localparam real APB_PHASE_NS   = 3.7;
  localparam real RESET_NS       = 100.0;
  localparam int  TIMEOUT_CYCLES = 100;
  localparam int  RECORDS        = 8;
  localparam int  TRIES          = 20;

  // Reset times are given from the capture edge (c5) of the reference point.
  // They sit 50 ps off whole tenths of a nanosecond, and each is checked to
  // miss the rising clock edges by 1 ps at least, since the order of two
  // events in one time step would be the simulator's choice.
  localparam real APB_FIRST_NS  = -40.05;
  localparam real APB_STEP_NS   = 0.2;
  localparam int  APB_POINTS    = 401;
  localparam real CORE_FIRST_NS = -40.05;
  localparam real CORE_STEP_NS  = 0.5;
  localparam int  CORE_POINTS   = 161;

  localparam int NO_RESET   = 0;
  localparam int APB_RESET  = 1;
  localparam int CORE_RESET = 2;

  typedef struct packed {
    logic        write;
    logic [7:0]  addr;
    logic [15:0] wdata;
    logic [1:0]  strb;
  } request_t;

  // STATIC0 write, then a read of it once the reset is over
  localparam request_t    SWEPT          = {1'b1, 8'h10, 16'h0003, 2'b11};
  localparam request_t    RECOVERY       = {1'b0, 8'h10, 16'h0000, 2'b00};
  localparam logic [15:0] RECOVERY_RDATA = 16'hA510;

  // ===========================================================================
  // Bridge
  // ===========================================================================

  logic        scan_en;
  logic        apb_clk;
  logic        apb_rst_n;
  logic        apb_request;
  logic [7:0]  apb_addr;
  logic        apb_write;
  logic [15:0] apb_wdata;
  logic [1:0]  apb_strb;
  logic        apb_known;
  logic        apb_blocked;
  logic        apb_ack;
  logic [15:0] apb_rdata;
  logic        apb_error;
  logic        core_clk;
  logic        core_rst_n;
  logic        reg_access;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [15:0] reg_wdata;
  logic [1:0]  reg_strb;
  logic [15:0] reg_rdata;
  logic        reg_error;

  vma_reg_bridge dut (.*);

  // ===========================================================================
  // APB port model
  // ===========================================================================

  // As in vma_apb_port, the launch waits until the core state is known, and
  // a launch that finds the core in reset is refused.
  logic     claim;
  logic     launch;
  logic     waiting;
  request_t pins;

  assign apb_request = launch & apb_known & !apb_blocked;
  assign apb_addr    = pins.addr;
  assign apb_write   = pins.write;
  assign apb_wdata   = pins.wdata;
  assign apb_strb    = pins.strb;

  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      launch  <= 1'b0;
      waiting <= 1'b0;
    end else begin
      if (claim) begin
        launch <= 1'b1;
      end else if (apb_known) begin
        launch <= 1'b0;
      end

      if (apb_request) begin
        waiting <= 1'b1;
      end else if (apb_ack | apb_blocked) begin
        waiting <= 1'b0;
      end
    end
  end

  // ===========================================================================
  // Register file stand-in
  // ===========================================================================

  // Read data leaves the second stage, two cycles after the access.
  logic [15:0] read_stage;

  always_ff @(posedge core_clk) begin
    read_stage <= {8'hA5, reg_addr};
    reg_rdata  <= read_stage;
  end

  assign reg_error = 1'b0;

  // ===========================================================================
  // Records
  // ===========================================================================

  request_t    issued [RECORDS];
  real         issued_time [RECORDS];
  bit          issued_used [RECORDS];
  int          issued_count;
  request_t    performed [RECORDS];
  real         performed_time [RECORDS];
  int          performed_count;
  int          acks;
  logic        ack_error;
  logic [15:0] ack_rdata;
  int          strays;
  real         point_start;
  real         first_access_ns;

  // issued requests
  always @(posedge apb_clk) begin
    if (apb_rst_n === 1'b1 && apb_request === 1'b1) begin
      if (issued_count < RECORDS) begin
        issued[issued_count]      = pins;
        issued_time[issued_count] = $realtime;
        issued_used[issued_count] = 1'b0;
      end
      issued_count++;
    end
  end

  // performed accesses, unknown ones included
  always @(posedge core_clk) begin
    if (reg_access !== 1'b0) begin
      if (performed_count < RECORDS) begin
        performed[performed_count]      = {reg_write, reg_addr, reg_wdata, reg_strb};
        performed_time[performed_count] = $realtime;
      end
      performed_count++;
    end
  end

  always @(posedge reg_access) begin
    if (first_access_ns < 0.0) begin
      first_access_ns = $realtime - point_start;
    end
  end

  // acknowledges
  always @(posedge apb_clk) begin
    if (apb_rst_n === 1'b1 && apb_ack !== 1'b0) begin
      if (waiting === 1'b1) begin
        acks++;
        ack_error = apb_error;
        ack_rdata = apb_rdata;
      end else begin
        strays++;
      end
    end
  end

  // ===========================================================================
  // Access
  // ===========================================================================

  // Pins and the claim change after the rising edge and hold for the access,
  // as the APB master holds them.
  task automatic apb_access(input request_t request, output bit sent);
    int issued_before;

    issued_before = issued_count;
    @(posedge apb_clk);
    pins  <= request;
    claim <= 1'b1;
    @(posedge apb_clk);
    claim <= 1'b0;
    @(negedge apb_clk);
    while (launch) begin
      @(negedge apb_clk);
    end
    sent = (issued_count > issued_before);
  endtask

  task automatic wait_idle(output bit idle);
    int cycles;

    cycles = 0;
    while (waiting !== 1'b0 && cycles < TIMEOUT_CYCLES) begin
      @(negedge apb_clk);
      cycles++;
    end
    idle = (waiting === 1'b0);
  endtask

  function automatic string show(input request_t request);
    return $sformatf("write %0d addr %02h wdata %04h strb %02b",
                     request.write, request.addr, request.wdata, request.strb);
  endfunction

  function automatic real edge_distance(input real time_ns, input real first_ns, input real period_ns);
    real phase;

    phase = time_ns - first_ns - period_ns * $floor((time_ns - first_ns) / period_ns);
    return (phase < period_ns - phase) ? phase : period_ns - phase;
  endfunction

  function automatic string from_c5(input real value);
    if (value < 0.0) begin
      return $sformatf("c5%.2f", value);
    end
    return $sformatf("c5+%.2f", value);
  endfunction

  // ===========================================================================
  // One point
  // ===========================================================================

  real c5_ns;
  bit  reset_over;

  // Values that cross: the held request may change only at a launch (a
  // rising edge of its gated clock) and the held reply only at a reply, so
  // that neither moves while the other domain may capture it, whatever
  // either reset does. Watched from the end of each point's start-up reset.
  bit    watching;
  int    unstable;
  string unstable_text;
  real   held_edge_ns;
  real   reply_edge_ns;

  always @(posedge dut.held_clk) begin
    held_edge_ns = $realtime;
  end

  always @(posedge dut.reply_clk) begin
    reply_edge_ns = $realtime;
  end

  always @(dut.held_addr or dut.held_write or dut.held_wdata or dut.held_strb) begin
    if (watching && $realtime != held_edge_ns) begin
      if (unstable == 0) begin
        unstable_text = $sformatf(" [held request changed outside a launch at %s ns, to %s]",
                                  from_c5($realtime - point_start - c5_ns),
                                  show({dut.held_write, dut.held_addr, dut.held_wdata, dut.held_strb}));
      end
      unstable++;
    end
  end

  always @(dut.reply_data or dut.reply_error) begin
    if (watching && $realtime != reply_edge_ns) begin
      if (unstable == 0) begin
        unstable_text = $sformatf(" [held reply changed outside a reply at %s ns]",
                                  from_c5($realtime - point_start - c5_ns));
      end
      unstable++;
    end
  end

  // outcome of the last point
  bit    swept_sent;
  bit    swept_done;
  int    wrong;
  string wrong_text;
  int    refusals;
  bit    recovered;
  string recovery_text;

  // Each point restarts both clocks at the same phase, so that its capture
  // edge falls at the same time as the reference point's.
  task automatic run_point(input int kind, input real reset_at_ns);
    bit sent;
    bit idle;
    int acks_before;
    int cycles;
    bit found;

    watching        = 1'b0;
    unstable        = 0;
    unstable_text   = "";
    held_edge_ns    = -1.0;
    reply_edge_ns   = -1.0;
    issued_count    = 0;
    performed_count = 0;
    acks            = 0;
    strays          = 0;
    first_access_ns = -1.0;
    reset_over      = (kind == NO_RESET);
    claim           = 1'b0;
    pins            = '0;
    core_clk        = 1'b0;
    apb_clk         = 1'b0;
    core_rst_n      = 1'b0;
    apb_rst_n       = 1'b0;
    point_start     = $realtime;

    fork
      forever begin
        #(CORE_HALF_NS) core_clk = !core_clk;
      end
      begin
        #(APB_PHASE_NS);
        forever begin
          #(APB_HALF_NS) apb_clk = !apb_clk;
        end
      end
      if (kind != NO_RESET) begin
        #(reset_at_ns);
        if (kind == APB_RESET) begin
          apb_rst_n = 1'b0;
          #(RESET_NS);
          @(negedge apb_clk);
          apb_rst_n = 1'b1;
        end else begin
          core_rst_n = 1'b0;
          #(RESET_NS);
          @(negedge core_clk);
          core_rst_n = 1'b1;
        end
        reset_over = 1'b1;
      end
    join_none

    // both resets released, then the swept access
    #(RESET_NS);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
    watching  = 1'b1;
    repeat (4) begin
      @(posedge apb_clk);
    end
    apb_access(SWEPT, swept_sent);

    // The recovery access is claimed in the first cycle after the reset, and
    // claimed again while the bridge refuses it.
    wait (reset_over);
    wait_idle(idle);
    refusals = 0;
    sent     = 1'b0;
    while (!sent && refusals < TRIES) begin
      acks_before = acks;
      apb_access(RECOVERY, sent);
      if (!sent) begin
        refusals++;
      end
    end
    cycles = 0;
    while (acks == acks_before && cycles < TIMEOUT_CYCLES) begin
      @(posedge apb_clk);
      cycles++;
    end
    repeat (8) begin
      @(posedge apb_clk);
    end

    watching = 1'b0;
    disable fork;
    core_clk = 1'b0;
    apb_clk  = 1'b0;

    // match each performed access to one issued request
    wrong      = 0;
    wrong_text = "";
    for (int p = 0; p < performed_count && p < RECORDS; p++) begin
      found = 1'b0;
      for (int i = 0; i < issued_count && i < RECORDS && !found; i++) begin
        if (!issued_used[i] && issued[i] === performed[p] && issued_time[i] < performed_time[p]) begin
          issued_used[i] = 1'b1;
          found          = 1'b1;
        end
      end
      if (!found) begin
        wrong++;
        wrong_text = {wrong_text, $sformatf(" [core access: %s, performed at %s ns]", show(performed[p]),
                                            from_c5(performed_time[p] - point_start - c5_ns))};
      end
    end
    if (performed_count > RECORDS || issued_count > RECORDS) begin
      wrong++;
      wrong_text = {wrong_text, $sformatf(" [%0d accesses for %0d requests]", performed_count, issued_count)};
    end
    swept_done = swept_sent && issued_used[0];

    // recovery
    recovered = 1'b0;
    if (!sent) begin
      recovery_text = $sformatf("recovery refused %0d times", refusals);
    end else if (!issued_used[issued_count - 1]) begin
      recovery_text = "recovery not performed";
    end else if (acks == acks_before) begin
      recovery_text = "recovery not acknowledged";
    end else if (ack_error !== 1'b0 || ack_rdata !== RECOVERY_RDATA) begin
      recovery_text = $sformatf("recovery acknowledged with error %b data %04h", ack_error, ack_rdata);
    end else if (strays != 0) begin
      recovery_text = $sformatf("%0d stray acknowledges", strays);
    end else begin
      recovered     = 1'b1;
      recovery_text = $sformatf("recovery as issued after %0d refusals", refusals);
    end

    #(5.0);
  endtask

  // ===========================================================================
  // Sweeps
  // ===========================================================================

  int    failed_points;
  int    not_issued;
  int    dropped;
  int    as_issued;
  int    wrong_points;
  int    unstable_points;
  int    recovery_failures;
  real   wrong_first;
  real   wrong_last;
  string outcome;

  function automatic string outcome_text();
    string held;

    held = "";
    if (unstable != 0) begin
      held = {", UNSTABLE", unstable_text};
    end
    if (wrong != 0) begin
      return {"WRONG", wrong_text, held};
    end else if (!swept_sent) begin
      return {"not issued", held};
    end else if (swept_done) begin
      return {"performed as issued", held};
    end
    return {"dropped", held};
  endfunction

  task automatic sweep(input int kind, input string name, input real first_ns, input real step_ns,
                       input int points);
    real offset;

    not_issued        = 0;
    dropped           = 0;
    as_issued         = 0;
    wrong_points      = 0;
    unstable_points   = 0;
    recovery_failures = 0;
    for (int point = 0; point < points; point++) begin
      offset = first_ns + point * step_ns;
      if (edge_distance(c5_ns + offset, CORE_HALF_NS, 2.0 * CORE_HALF_NS) < 0.001
          || edge_distance(c5_ns + offset, APB_PHASE_NS + APB_HALF_NS, 2.0 * APB_HALF_NS) < 0.001) begin
        $display("%-10s %s ns: FAIL, the reset meets a clock edge", name, from_c5(offset));
        failed_points++;
        continue;
      end
      run_point(kind, c5_ns + offset);
      outcome = outcome_text();
      $display("%-10s %s ns: %s, %s", name, from_c5(offset), outcome, recovery_text);

      if (wrong != 0) begin
        if (wrong_points == 0) begin
          wrong_first = offset;
        end
        wrong_last = offset;
        wrong_points++;
      end else if (!swept_sent) begin
        not_issued++;
      end else if (swept_done) begin
        as_issued++;
      end else begin
        dropped++;
      end
      if (unstable != 0) begin
        unstable_points++;
      end
      if (!recovered) begin
        recovery_failures++;
      end
      if (wrong != 0 || unstable != 0 || !recovered) begin
        failed_points++;
      end
    end

    $display("bridge_reset: %s %0d points from %s to %s ns: %0d not issued, %0d dropped, %0d performed as issued, %0d wrong, %0d recovery failures, %0d with a held value changed outside its launch",
             name, points, from_c5(first_ns), from_c5(first_ns + (points - 1) * step_ns),
             not_issued, dropped, as_issued, wrong_points, recovery_failures, unstable_points);
    if (wrong_points != 0) begin
      $display("bridge_reset: %s wrong accesses for reset times %s to %s ns", name,
               from_c5(wrong_first), from_c5(wrong_last));
    end
  endtask

  initial begin
    scan_en       = 1'b0;
    failed_points = 0;

    // reference point, no reset after the start
    c5_ns = 0.0;
    run_point(NO_RESET, 0.0);
    c5_ns = first_access_ns;
    $display("bridge_reset: reference issued at %.3f ns, capture edge c5 at %.3f ns (core edge %0d), %s, %s",
             issued_time[0] - point_start, c5_ns, $rtoi((c5_ns - CORE_HALF_NS) / (2.0 * CORE_HALF_NS) + 0.5),
             outcome_text(), recovery_text);
    if (!swept_done || !recovered || wrong != 0 || unstable != 0 || c5_ns < 0.0) begin
      $display("bridge_reset: FAIL reference point");
      $finish;
    end
    if (c5_ns + APB_FIRST_NS < 2.0 * RESET_NS || c5_ns + CORE_FIRST_NS < 2.0 * RESET_NS) begin
      $display("bridge_reset: FAIL sweep starts before the start-up reset is over");
      $finish;
    end

    sweep(APB_RESET, "apb_reset", APB_FIRST_NS, APB_STEP_NS, APB_POINTS);
    sweep(CORE_RESET, "core_reset", CORE_FIRST_NS, CORE_STEP_NS, CORE_POINTS);

    if (failed_points == 0) begin
      $display("bridge_reset: PASS");
    end else begin
      $display("bridge_reset: FAIL %0d points", failed_points);
    end
    $finish;
  end

  initial begin
    #(2000000.0);
    $display("bridge_reset: FAIL time-out");
    $finish;
  end

endmodule
