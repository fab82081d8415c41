// -----------------------------------------------------------------------------
// vma_pair_tb.sv : testbench of the two-instance row
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module vma_pair_tb;

  import vma_model_pkg::*;

  // ---------------------------------------------------------------------------
  // Run options
  // ---------------------------------------------------------------------------

  string    test;
  int       seed;
  real      core_period;
  bench_rng rng;
  vma_model model[2];
  realtime  watchdog_ns;

  // ---------------------------------------------------------------------------
  // Clocks, resets and core cycle count
  // ---------------------------------------------------------------------------

  logic        core_clk;
  logic        apb_pclk;
  logic        core_rst_n;
  logic        apb_presetn;
  logic [63:0] cycle;
  bit          clocks_on;

  initial begin
    core_clk = 0;
    apb_pclk = 0;
    cycle = 0;
    clocks_on = 0;
    wait (clocks_on);
    fork
      forever begin
        #(core_period / 2.0);
        core_clk = ~core_clk;
      end
      begin
        #(4.7);
        forever begin
          #(10.0);
          apb_pclk = ~apb_pclk;
        end
      end
    join
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------

  logic [11:0]  w_apb_paddr;
  logic         w_apb_psel;
  logic         w_apb_penable;
  logic         w_apb_pwrite;
  logic [31:0]  w_apb_pwdata;
  logic [3:0]   w_apb_pstrb;
  logic [2:0]   w_apb_pprot;
  logic [31:0]  w_apb_prdata;
  logic         w_apb_pready;
  logic         w_apb_pslverr;
  logic [11:0]  e_apb_paddr;
  logic         e_apb_psel;
  logic         e_apb_penable;
  logic         e_apb_pwrite;
  logic [31:0]  e_apb_pwdata;
  logic [3:0]   e_apb_pstrb;
  logic [2:0]   e_apb_pprot;
  logic         w_frame_start;
  logic         e_frame_start;
  logic [127:0] dac_data[2];
  logic         dac_update[2];
  logic [15:0]  sensor_data[2];
  logic         sensor_valid[2];
  logic [31:0]  axis_tdata[2];
  logic         axis_tvalid[2];
  logic         axis_tlast[2];
  logic         axis_tuser[2];
  logic         axis_tready[2];
  logic [15:0]  scan_out;

  // east end of the row: the chip's tie-off
  vma_pair dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .apb_pclk      (apb_pclk),
    .apb_presetn   (apb_presetn),
    .w_apb_paddr   (w_apb_paddr),
    .w_apb_psel    (w_apb_psel),
    .w_apb_penable (w_apb_penable),
    .w_apb_pwrite  (w_apb_pwrite),
    .w_apb_pwdata  (w_apb_pwdata),
    .w_apb_pstrb   (w_apb_pstrb),
    .w_apb_pprot   (w_apb_pprot),
    .w_apb_prdata  (w_apb_prdata),
    .w_apb_pready  (w_apb_pready),
    .w_apb_pslverr (w_apb_pslverr),
    .e_apb_paddr   (e_apb_paddr),
    .e_apb_psel    (e_apb_psel),
    .e_apb_penable (e_apb_penable),
    .e_apb_pwrite  (e_apb_pwrite),
    .e_apb_pwdata  (e_apb_pwdata),
    .e_apb_pstrb   (e_apb_pstrb),
    .e_apb_pprot   (e_apb_pprot),
    .e_apb_prdata  (32'h0),
    .e_apb_pready  (1'b1),
    .e_apb_pslverr (1'b1),
    .w_frame_start (w_frame_start),
    .e_frame_start (e_frame_start),
    .dac0_data     (dac_data[0]),
    .dac0_update   (dac_update[0]),
    .sensor0_data  (sensor_data[0]),
    .sensor0_valid (sensor_valid[0]),
    .axis0_tdata   (axis_tdata[0]),
    .axis0_tvalid  (axis_tvalid[0]),
    .axis0_tlast   (axis_tlast[0]),
    .axis0_tuser   (axis_tuser[0]),
    .axis0_tready  (axis_tready[0]),
    .dac1_data     (dac_data[1]),
    .dac1_update   (dac_update[1]),
    .sensor1_data  (sensor_data[1]),
    .sensor1_valid (sensor_valid[1]),
    .axis1_tdata   (axis_tdata[1]),
    .axis1_tvalid  (axis_tvalid[1]),
    .axis1_tlast   (axis_tlast[1]),
    .axis1_tuser   (axis_tuser[1]),
    .axis1_tready  (axis_tready[1]),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out)
  );

  vma_apb_master apb (
    .pclk       (apb_pclk),
    .presetn    (apb_presetn),
    .core_cycle (cycle),
    .paddr      (w_apb_paddr),
    .psel       (w_apb_psel),
    .penable    (w_apb_penable),
    .pwrite     (w_apb_pwrite),
    .pwdata     (w_apb_pwdata),
    .pstrb      (w_apb_pstrb),
    .pprot      (w_apb_pprot),
    .prdata     (w_apb_prdata),
    .pready     (w_apb_pready),
    .pslverr    (w_apb_pslverr)
  );

  // ---------------------------------------------------------------------------
  // APB pass-through and response monitor
  // ---------------------------------------------------------------------------

  int apb_errors;

  initial
    apb_errors = 0;

  task automatic apb_fail(string message);
    apb_errors++;
    if (apb_errors < 20)
      $display("BENCH FAIL apb at %0.1f ns: %s", $realtime, message);
  endtask

  always @(negedge apb_pclk) begin
    #1;
    if ({e_apb_paddr, e_apb_psel, e_apb_penable, e_apb_pwrite, e_apb_pwdata, e_apb_pstrb, e_apb_pprot} !==
        {w_apb_paddr, w_apb_psel, w_apb_penable, w_apb_pwrite, w_apb_pwdata, w_apb_pstrb, w_apb_pprot})
      apb_fail("east request outputs of the row differ from its west inputs");
    if (apb_presetn === 1'b1 && model[0] != null && model[0].active) begin
      bit own;
      own = apb.in_access && apb.access_addr[11] == 1'b0;
      if (!own && {w_apb_pready, w_apb_pslverr} !== 2'b11)
        apb_fail("row response outside an owned access is not the east tie-off");
      if (!(own && !apb.access_write && w_apb_pready === 1'b1) && w_apb_prdata !== 32'h0)
        apb_fail($sformatf("row read data %h outside an owned read's ready cycle", w_apb_prdata));
    end
  end

  // ---------------------------------------------------------------------------
  // Core-side stimulus and models
  // ---------------------------------------------------------------------------

  bit     strobe_request;
  bit     strobe_mid;
  bit     sense_on;
  event   cycle_done;
  longint first_update[2];

  initial begin
    strobe_request = 0;
    strobe_mid = 0;
    sense_on = 0;
    w_frame_start = 0;
    first_update[0] = -1;
    first_update[1] = -1;
    for (int i = 0; i < 2; i++) begin
      sensor_data[i] = 0;
      sensor_valid[i] = 0;
      axis_tready[i] = 0;
    end
  end

  // The strobe reaches instance 1 one cycle later, through instance 0's
  // register, and leaves the row after a second one.
  always @(negedge core_clk) begin
    bit strobe_now;
    strobe_now = strobe_request;
    strobe_request = 0;
    w_frame_start = strobe_now;
    for (int i = 0; i < 2; i++) begin
      sensor_valid[i] = sense_on && rng.chance(85);
      sensor_data[i] = 16'(sample_hash(cycle + 1000 * i));
      axis_tready[i] = rng.chance(70);
    end
    model[0].core_cycle(longint'(cycle), core_rst_n, strobe_now, sensor_valid[0], $signed(sensor_data[0]),
                        dac_update[0], dac_data[0], strobe_mid, axis_tvalid[0], axis_tdata[0], axis_tuser[0],
                        axis_tlast[0], axis_tready[0]);
    model[1].core_cycle(longint'(cycle), core_rst_n, strobe_mid, sensor_valid[1], $signed(sensor_data[1]),
                        dac_update[1], dac_data[1], e_frame_start, axis_tvalid[1], axis_tdata[1], axis_tuser[1],
                        axis_tlast[1], axis_tready[1]);
    for (int i = 0; i < 2; i++)
      if (dac_update[i] === 1'b1 && first_update[i] < 0)
        first_update[i] = longint'(cycle);
    strobe_mid = strobe_now && core_rst_n;
    -> cycle_done;
  end

  realtime core_edge_ns;

  always @(posedge core_clk)
    core_edge_ns = $realtime;

  always @(core_rst_n)
    for (int i = 0; i < 2; i++)
      if (model[i] != null)
        model[i].core_reset_edge(core_rst_n, $realtime, longint'(cycle),
                                 $realtime - core_edge_ns > 0.05 && core_edge_ns + core_period - $realtime > 0.05);

  // ---------------------------------------------------------------------------
  // Accesses
  // ---------------------------------------------------------------------------

  bit [11:0] server_address;
  bit        server_write;
  bit [31:0] server_wdata;
  bit [3:0]  server_strb;
  bit [31:0] server_rdata;
  bit        server_err;
  bit        server_go;
  event      server_done;

  initial begin
    server_go = 0;
    server_address = 0;
    server_write = 0;
    server_wdata = 0;
    server_strb = 0;
    server_rdata = 0;
    server_err = 0;
    forever begin
      wait (server_go);
      serve();
      server_go = 0;
      -> server_done;
    end
  end

  task automatic serve();
    int refused;
    bit aborted;
    longint setup_cycle;
    longint done_cycle;
    realtime setup_ns;
    realtime done_ns;
    int waits;
    int target;
    bit [31:0] rdata;
    bit err;
    target = int'(server_address[11:10]);
    refused = 0;
    if (target < 2)
      model[target].access_begin(int'(server_address[9:0]), server_write, server_wdata, server_strb,
                                 longint'(cycle), refused);
    apb.access(server_address, server_write, server_wdata, server_strb, rdata, err, aborted, setup_cycle, done_cycle,
               setup_ns, done_ns, waits);
    server_rdata = rdata;
    server_err = err;
    if (aborted)
      apb_fail("access abandoned");
    else if (target < 2)
      model[target].access_end(int'(server_address[9:0]), server_write, server_wdata, server_strb, rdata, err,
                               setup_cycle, done_cycle, refused,
                               model[target].reset_class(setup_ns, done_ns, core_rst_n), waits, setup_ns);
    else if (err !== 1'b1 || rdata !== 32'h0 || waits != 0)
      apb_fail($sformatf("access to unpopulated ID %0d: pslverr %b data %h after %0d wait states", target, err,
                         rdata, waits));
  endtask

  task automatic access(bit [11:0] address, bit write, bit [31:0] wdata, bit [3:0] strb,
                        output bit [31:0] rdata, output bit err);
    server_address = address;
    server_write = write;
    server_wdata = wdata;
    server_strb = strb;
    server_go = 1;
    @(server_done);
    rdata = server_rdata;
    err = server_err;
  endtask

  task automatic write(int id, int offset, bit [31:0] data);
    bit [31:0] rdata;
    bit err;
    access({2'(id), 10'(offset)}, 1, data, 4'hF, rdata, err);
  endtask

  task automatic check_read(int id, int offset);
    bit [31:0] rdata;
    bit err;
    access({2'(id), 10'(offset)}, 0, 0, 0, rdata, err);
  endtask

  task automatic cycles(int count);
    repeat (count) @(cycle_done);
  endtask

  task automatic wait_quiet(int limit);
    int waited;
    waited = 0;
    while (!(model[0].quiet() && model[1].quiet()) && waited < limit) begin
      @(cycle_done);
      waited++;
    end
    if (!(model[0].quiet() && model[1].quiet()))
      model[0].fail($sformatf("frames still running or draining after %0d cycles", limit));
    cycles(PIPE_SLACK + 4);
  endtask

  task automatic configure(int id);
    write(id, REG_CTRL, 0);
    for (int g = 0; g < 8; g++)
      for (int j = 0; j < 8; j++)
        write(id, REG_MATRIX + 32 * g + 4 * j, 32'(rng.range(-16384, 16384)));
    for (int g = 0; g < 8; g++)
      write(id, REG_OFFSET + 4 * g, 32'(rng.range(-2000, 2000)));
    for (int i = 0; i < 6; i++)
      write(id, REG_STATIC + 4 * i, 32'(rng.range(-9000, 9000)));
    write(id, REG_X_START, 32'(-300 + 100 * id));
    write(id, REG_X_STEP, 32'(35 - 70 * id));
    write(id, REG_X_COUNT, 5);
    write(id, REG_Y_START, 32'(700));
    write(id, REG_Y_STEP, 32'(-90));
    write(id, REG_Y_COUNT, 3);
    write(id, REG_SETTLE_PIXEL, 2);
    write(id, REG_SETTLE_LINE, 5);
    write(id, REG_SAMPLES, 2);
  endtask

  // ---------------------------------------------------------------------------
  // Test
  // ---------------------------------------------------------------------------

  task automatic test_apb();
    bit [31:0] rdata;
    bit err;

    // both IDs answer, each with its own registers
    for (int id = 0; id < 2; id++) begin
      check_read(id, REG_INFO);
      check_read(id, REG_CTRL);
      check_read(id, REG_X_COUNT);
      check_read(id, REG_MATRIX + 4 * 17);
    end
    write(0, REG_X_START, 32'h1111);
    write(1, REG_X_START, 32'h2222);
    write(0, REG_MATRIX + 4 * 5, 32'h0123);
    check_read(1, REG_MATRIX + 4 * 5);
    check_read(0, REG_X_START);
    check_read(1, REG_X_START);
    check_read(0, REG_MATRIX + 4 * 5);
    check_read(0, 'h200);

    // unpopulated IDs end at the east tie-off
    for (int id = 2; id < 4; id++) begin
      access({2'(id), 10'(rng.next())}, 0, 0, 0, rdata, err);
      access({2'(id), 10'(rng.next())}, 1, rng.next(), 4'hF, rdata, err);
    end
    check_read(0, REG_X_START);
    check_read(1, REG_X_START);

    // START_DELAY = R - 1 - ID aligns the first steps of the row
    configure(0);
    configure(1);
    write(0, REG_START_DELAY, 1);
    write(1, REG_START_DELAY, 0);
    write(0, REG_CTRL, 32'h5);
    write(1, REG_CTRL, 32'h5);
    sense_on = 1;
    cycles(10);
    first_update[0] = -1;
    first_update[1] = -1;
    @(cycle_done);
    strobe_request = 1;
    cycles(40);
    if (first_update[0] < 0 || first_update[0] != first_update[1])
      model[0].fail($sformatf("first dac_update of ID0 in cycle %0d and of ID1 in cycle %0d, expected the same cycle",
                              first_update[0], first_update[1]));
    wait_quiet(20000);
    for (int id = 0; id < 2; id++) begin
      check_read(id, REG_FRAME_COUNT);
      check_read(id, REG_STATUS);
    end

    // a second frame with the delays swapped moves ID0 one cycle later
    write(0, REG_START_DELAY, 3);
    write(1, REG_START_DELAY, 1);
    first_update[0] = -1;
    first_update[1] = -1;
    @(cycle_done);
    strobe_request = 1;
    cycles(40);
    if (first_update[0] < 0 || first_update[0] != first_update[1] + 1)
      model[0].fail($sformatf("first dac_update of ID0 in cycle %0d and of ID1 in cycle %0d, expected one cycle later",
                              first_update[0], first_update[1]));
    wait_quiet(20000);
  endtask

  // ---------------------------------------------------------------------------
  // Run control
  // ---------------------------------------------------------------------------

  initial begin
    core_rst_n = 0;
    apb_presetn = 0;
    test = "apb";
    seed = 1;
    core_period = 8.333;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    rng = new(seed);
    model[0] = new("vma_pair ID0", 0);
    model[1] = new("vma_pair ID1", 1);
    model[0].trace = $test$plusargs("trace");
    model[1].trace = model[0].trace;
    watchdog_ns = 1.0e6;
    clocks_on = 1;
    $display("vma_pair_tb: test %s seed %0d core period %.3f ns", test, seed, core_period);

    #(200.0);
    core_rst_n = 1;
    apb_presetn = 1;
    #(600.0);
    begin
      bit [31:0] info;
      bit err;
      for (int id = 0; id < 2; id++) begin
        access({2'(id), 10'(REG_INFO)}, 0, 0, 0, info, err);
        if (err !== 1'b0 || (info[11:8] != 4 && info[11:8] != 8))
          model[id].fail($sformatf("INFO read %h pslverr %b", info, err));
        else
          model[id].set_lanes(int'(info[11:8]));
      end
    end
    $display("FIGURE mac_lanes %0d", model[0].lanes);
    while (!model[0].init_done_certain(longint'(cycle)))
      @(cycle_done);

    case (test)
      "apb":   test_apb();
      default: model[0].fail($sformatf("unknown test %s", test));
    endcase

    wait_quiet(20000);
    finish();
  end

  task automatic finish();
    int errors;
    errors = model[0].errors + model[1].errors + apb_errors;
    if (model[0].updates_seen == 0 || model[1].updates_seen == 0)
      model[0].fail("an instance made no DAC update");
    errors = model[0].errors + model[1].errors + apb_errors;
    $display("vma_pair_tb: %0d and %0d DAC updates, %0d and %0d beats", model[0].updates_seen, model[1].updates_seen,
             model[0].beats, model[1].beats);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  initial begin
    #1;
    while ($realtime < watchdog_ns)
      #(10000.0);
    $display("BENCH FAIL watchdog at %0t in test %s", $realtime, test);
    $finish;
  end

endmodule
