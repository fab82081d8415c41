// -----------------------------------------------------------------------------
// vma_bench_common.svh : clocks, APB accesses and set-up tasks of the benches
// -----------------------------------------------------------------------------

  // ---------------------------------------------------------------------------
  // Run options
  // ---------------------------------------------------------------------------

  string    test;
  int       seed;
  real      core_period;
  real      apb_period;
  real      apb_offset;
  realtime  reset_min;
  realtime  watchdog_ns;
  realtime  watchdog_base;
  bench_rng rng;

  task automatic read_options(string default_test);
    test = default_test;
    seed = 1;
    core_period = 8.333;
    apb_period = 20.0;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    rng = new(seed);
  endtask

  // ---------------------------------------------------------------------------
  // Clocks and core cycle count
  // ---------------------------------------------------------------------------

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
        #(apb_offset);
        forever begin
          #(apb_period / 2.0);
          apb_pclk = ~apb_pclk;
        end
      end
    join
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  realtime core_edge_ns;
  realtime core_edge_prev_ns;
  realtime apb_edge_ns;
  longint  core_edges;

  initial begin
    core_edge_ns = 0;
    core_edge_prev_ns = 0;
    core_edges = 0;
  end

  // core_edges numbers the cycle that each edge starts, as cycle does once
  // its update has landed
  always @(posedge core_clk) begin
    core_edge_prev_ns = core_edge_ns;
    core_edge_ns = $realtime;
    core_edges++;
  end

  always @(posedge apb_pclk)
    apb_edge_ns = $realtime;

  // A reset edge within 50 ps of a clock edge may take the synchronizer a
  // cycle more, so the models are told whether the edge is clear of both.
  function automatic bit clear_of_core_edge();
    return $realtime - core_edge_ns > 0.05 && core_edge_ns + core_period - $realtime > 0.05;
  endfunction

  function automatic bit clear_of_apb_edge();
    return $realtime - apb_edge_ns > 0.05 && apb_edge_ns + apb_period - $realtime > 0.05;
  endfunction

  // Core cycle in which the register file performs an owned access whose
  // setup phase starts at setup_ns, for an access that meets no reset. The
  // request toggle flips at the apb_pclk edge that ends the first
  // access-phase cycle. Counted from the first core_clk edge after it, the
  // access is performed in the fifth cycle, three cycles before the
  // acknowledge toggle flips. The result is -1 where that edge falls within
  // 50 ps of the toggle.
  function automatic longint access_cycle_of(realtime setup_ns);
    realtime toggle_ns;
    realtime period;
    realtime first_ns;
    longint edges;
    toggle_ns = setup_ns + 1.5 * apb_period;
    period = core_edge_ns - core_edge_prev_ns;
    edges = longint'($floor((toggle_ns - core_edge_ns) / period)) + 1;
    first_ns = core_edge_ns + edges * period;
    if (first_ns - toggle_ns < 0.05 || toggle_ns - (first_ns - period) < 0.05)
      return -1;
    return core_edges + edges + 4;
  endfunction

  // ---------------------------------------------------------------------------
  // APB master and response errors
  // ---------------------------------------------------------------------------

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

  bit apb_reset_seen;
  int apb_errors;

  initial begin
    apb_reset_seen = 0;
    apb_errors = 0;
  end

  // Cell models take an asynchronous reset on its edge alone, so responses
  // are judged only once an apb_pclk edge has met the reset.
  always @(posedge apb_pclk)
    if (apb_presetn === 1'b0)
      apb_reset_seen = 1;

  task automatic apb_fail(string message);
    apb_errors++;
    if (apb_errors < 20)
      $display("BENCH FAIL apb at %0.1f ns: %s", $realtime, message);
  endtask

  // ---------------------------------------------------------------------------
  // Core-side stimulus
  // ---------------------------------------------------------------------------

  typedef enum int { SENSE_OFF, SENSE_FULL, SENSE_RANDOM, SENSE_GAP, SENSE_RANDOM_GAP, SENSE_CONSTANT,
                     SENSE_PIXEL } sense_mode_t;
  typedef enum int { READY_HIGH, READY_RANDOM, READY_LOW, READY_SLOW } ready_mode_t;

  bit   strobe_request;
  bit   strobe_hold;
  event cycle_done;

  initial begin
    strobe_request = 0;
    strobe_hold = 0;
    w_frame_start = 0;
  end

  // SENSE_CONSTANT and SENSE_PIXEL send level, the other modes the hash.
  // The idle count goes in and out by separate arguments, because an inout
  // argument here read 0 on every call under Verilator 5.046.
  function automatic void sense_cycle(input sense_mode_t mode, input int percent, input int gap, input int level,
                                      input int hash, input int idle_in, output int idle, output bit valid,
                                      output int data);
    valid = 0;
    data = hash;
    idle = idle_in;
    case (mode)
      SENSE_OFF:      data = 0;
      SENSE_FULL:     valid = 1;
      SENSE_RANDOM:   valid = rng.chance(percent);
      SENSE_GAP: begin
        valid = idle == 0;
        idle = valid ? gap : idle - 1;
      end
      SENSE_RANDOM_GAP: begin
        valid = idle == 0;
        idle = valid ? rng.range(0, 4) : idle - 1;
      end
      SENSE_CONSTANT,
      SENSE_PIXEL: begin
        valid = 1;
        data = level;
      end
      default: valid = 0;
    endcase
  endfunction

  function automatic bit ready_cycle(ready_mode_t mode, int percent, bit [1:0] slow_phase);
    case (mode)
      READY_HIGH:   return 1;
      READY_RANDOM: return rng.chance(percent);
      READY_LOW:    return 0;
      READY_SLOW:   return cycle[1:0] == slow_phase;
      default:      return 1;
    endcase
  endfunction

  task automatic cycles(int count);
    repeat (count) @(cycle_done);
  endtask

  task automatic strobe();
    @(cycle_done);
    strobe_request = 1;
    @(cycle_done);
  endtask

  // ---------------------------------------------------------------------------
  // Accesses
  // ---------------------------------------------------------------------------

  // One process makes every access, so that the access code is built once.
  // Each bench has its own serve(), which checks the access against its
  // models.
  bit [11:0] server_address;
  bit        server_write;
  bit [31:0] server_wdata;
  bit [3:0]  server_strb;
  bit [31:0] server_rdata;
  bit        server_err;
  bit        server_go;
  event      server_done;

  // apb_fresh marks an access set up in the first cycle after the APB domain
  // left reset, early_access one set up in the cycle before
  bit apb_fresh;
  bit early_access;
  int normal_waits;

  initial begin
    server_go = 0;
    server_address = 0;
    server_write = 0;
    server_wdata = 0;
    server_strb = 0;
    server_rdata = 0;
    server_err = 0;
    apb_fresh = 0;
    early_access = 0;
    normal_waits = 0;
    forever begin
      wait (server_go);
      serve();
      server_go = 0;
      -> server_done;
    end
  end

  // The owner flags are still in reset when this setup phase is sampled, so
  // the access meets the east tie-off at once and writes nothing.
  task automatic serve_early();
    bit [31:0] rdata;
    bit err;
    bit aborted;
    longint setup_cycle;
    longint done_cycle;
    realtime setup_ns;
    realtime done_ns;
    int waits;
    early_access = 0;
    apb.access(server_address, server_write, server_wdata, server_strb, rdata, err, aborted, setup_cycle, done_cycle,
               setup_ns, done_ns, waits);
    server_rdata = rdata;
    server_err = err;
    if (aborted || err !== 1'b1 || waits != 0)
      apb_fail($sformatf("access set up before the APB domain left reset: pslverr %b after %0d wait states, %s",
                         err, waits, "expected the east tie-off at once"));
  endtask

  task automatic trace_access(bit [31:0] rdata, bit err, bit aborted, longint setup_cycle, longint done_cycle);
    $display("trace %0d: APB %s %03h data %h %h pslverr %b%s, cycles %0d..%0d", cycle, server_write ? "write" : "read",
             server_address, server_wdata, rdata, err, aborted ? " abandoned" : "", setup_cycle, done_cycle);
  endtask

  // wait states of an owned access that has ended
  task automatic check_waits(int waits, bit fresh, int reset_kind, bit err);
    string message;
    message = apb.length_error(waits, fresh, reset_kind);
    if (message != "")
      apb_fail(message);
    // the first access after an APB reset waits for the core state, by
    // one or two wait states more than usual
    if (reset_kind == 0 && fresh && waits > normal_waits + 2)
      apb_fail($sformatf("first access after the APB reset took %0d wait states, usual at most %0d", waits,
                         normal_waits));
    if (reset_kind == 0 && !fresh && err === 1'b0 && waits > normal_waits)
      normal_waits = waits;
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

  function automatic bit [11:0] address_of(int id, int offset);
    return {2'(id), 10'(offset)};
  endfunction

  task automatic write(int id, int offset, bit [31:0] data);
    bit [31:0] rdata;
    bit err;
    access(address_of(id, offset), 1, data, 4'hF, rdata, err);
  endtask

  task automatic write_strb(int id, int offset, bit [31:0] data, bit [3:0] strb);
    bit [31:0] rdata;
    bit err;
    access(address_of(id, offset), 1, data, strb, rdata, err);
  endtask

  task automatic check_read(int id, int offset);
    bit [31:0] rdata;
    bit err;
    access(address_of(id, offset), 0, 32'h0, 4'h0, rdata, err);
  endtask

  // ---------------------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------------------

  task automatic set_ctrl(int id, bit enable, bit free_run, bit bin, bit x_tri, bit y_tri);
    write(id, REG_CTRL, {27'h0, y_tri, x_tri, bin, free_run, enable});
  endtask

  task automatic set_raster(int id, int x_start, int x_step, int x_count, int y_start, int y_step, int y_count);
    write(id, REG_X_START, 32'(x_start));
    write(id, REG_X_STEP, 32'(x_step));
    write(id, REG_X_COUNT, 32'(x_count));
    write(id, REG_Y_START, 32'(y_start));
    write(id, REG_Y_STEP, 32'(y_step));
    write(id, REG_Y_COUNT, 32'(y_count));
  endtask

  task automatic set_dwell(int id, int settle_pixel, int settle_line, int samples);
    write(id, REG_SETTLE_PIXEL, 32'(settle_pixel));
    write(id, REG_SETTLE_LINE, 32'(settle_line));
    write(id, REG_SAMPLES, 32'(samples - 1));
  endtask

  task automatic set_statics(int id, int spread);
    for (int i = 0; i < 6; i++)
      write(id, REG_STATIC + 4 * i, 32'(rng.range(-spread, spread)));
  endtask

  // coefficients within +-limit, offsets within +-offset_limit
  task automatic load_matrix(int id, int limit, int offset_limit);
    for (int g = 0; g < 8; g++)
      for (int j = 0; j < 8; j++)
        write(id, REG_MATRIX + 32 * g + 4 * j, 32'(rng.range(-limit, limit)));
    for (int g = 0; g < 8; g++)
      write(id, REG_OFFSET + 4 * g, 32'(rng.range(-offset_limit, offset_limit)));
  endtask

  task automatic read_all(int id);
    check_read(id, REG_CTRL);
    check_read(id, REG_STATUS);
    check_read(id, REG_FRAME_COUNT);
    check_read(id, REG_START_DELAY);
    for (int a = REG_X_START; a <= REG_INFO; a += 4)
      check_read(id, a);
    for (int i = 0; i < 6; i++)
      check_read(id, REG_STATIC + 4 * i);
    for (int i = 0; i < 8; i++)
      check_read(id, REG_OFFSET + 4 * i);
    for (int i = 0; i < 64; i++)
      check_read(id, REG_MATRIX + 4 * i);
  endtask

  typedef int offset_list_t[$];

  // every read-write register but CTRL
  function automatic offset_list_t setting_registers();
    offset_list_t settings;
    settings = '{REG_START_DELAY, REG_X_START, REG_X_STEP, REG_X_COUNT, REG_Y_START, REG_Y_STEP, REG_Y_COUNT,
                 REG_SETTLE_PIXEL, REG_SETTLE_LINE, REG_SAMPLES};
    for (int i = 0; i < 6; i++)
      settings.push_back(REG_STATIC + 4 * i);
    for (int i = 0; i < 8; i++)
      settings.push_back(REG_OFFSET + 4 * i);
    for (int i = 0; i < 64; i++)
      settings.push_back(REG_MATRIX + 4 * i);
    return settings;
  endfunction

  // lane count from INFO, retried while the core side is still in reset
  task automatic read_lanes(int id, vma_model owner);
    bit [31:0] info;
    bit err;
    err = 1;
    for (int tries = 0; tries < 20 && err; tries++) begin
      access(address_of(id, REG_INFO), 0, 0, 0, info, err);
      if (!err) begin
        if (info[11:8] != 4 && info[11:8] != 8)
          owner.fail($sformatf("INFO.LANES %0d is not a supported lane count", info[11:8]));
        else
          owner.set_lanes(int'(info[11:8]));
      end
    end
    if (err)
      owner.fail("INFO could not be read after reset");
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  task automatic reset_both(realtime length);
    core_rst_n = 0;
    apb_presetn = 0;
    #(length);
    core_rst_n = 1;
    apb_presetn = 1;
  endtask

  // first apb_pclk cycle in which the synchronized APB reset has ended
  task automatic after_apb_release();
    @(posedge apb_pclk);
    @(posedge apb_pclk);
    apb_fresh = 1;
  endtask

  // APB reset alone, falling phase eighths of a core cycle after a core edge
  task automatic apb_reset_at_phase(int phase);
    @(posedge core_clk);
    #(core_period * phase / 8.0 + 0.01);
    apb_presetn = 0;
    #(reset_min + real'(rng.range(0, 1999)) / 100.0);
    apb_presetn = 1;
  endtask

  // Minimum-length resets that fall at a random point of core cycle k of
  // the next access: the core reset for kind 0, the APB reset for kind 1,
  // both for kind 2.
  task automatic reset_in_transfer(int kind, int k);
    @(posedge w_apb_psel);
    repeat (k)
      @(posedge core_clk);
    #(real'(rng.range(0, 800)) / 100.0);
    if (kind != 1)
      core_rst_n = 0;
    if (kind != 0)
      apb_presetn = 0;
    #(reset_min);
    core_rst_n = 1;
    apb_presetn = 1;
  endtask

  // register written while the resets of reset_in_transfer() fall
  function automatic int reset_target();
    case (rng.range(0, 4))
      0:       return REG_X_START;
      1:       return REG_X_STEP;
      2:       return REG_Y_START;
      3:       return REG_Y_STEP;
      default: return REG_STATIC + 4 * rng.range(0, 5);
    endcase
  endfunction

  // strobe held high across the end of a minimum-length core reset
  task automatic strobe_across_core_reset();
    core_rst_n = 0;
    strobe_hold = 1;
    #(reset_min);
    @(posedge core_clk);
    #(core_period / 4.0);
    core_rst_n = 1;
    cycles(6);
    strobe_hold = 0;
  endtask

  // ---------------------------------------------------------------------------
  // Waiting
  // ---------------------------------------------------------------------------

  // Polls a model condition once a core cycle, for at most limit cycles. A
  // macro, because a task cannot take the condition as an argument.
  `define VMA_WAIT_CYCLES(condition, limit) \
    for (int waited = 0; !(condition) && waited < (limit); waited++) \
      @(cycle_done);

  // ---------------------------------------------------------------------------
  // Core reset in an access
  // ---------------------------------------------------------------------------

  // minimum-length core reset, delay after the setup phase of the next access
  task automatic core_reset_in_access(realtime delay, output realtime reset_ns);
    @(posedge w_apb_psel);
    #(delay);
    core_rst_n = 0;
    reset_ns = $realtime;
    #(reset_min);
    core_rst_n = 1;
  endtask

  // A core reset that starts while an owned access is in flight ends it with
  // pslverr 1 and read data 0. Within the last four apb_pclk cycles before
  // the edge that samples pready, the access may instead end as if no reset
  // had come.
  task automatic check_reset_access(string what, bit write_access, bit [31:0] info, bit [31:0] rdata, bit err,
                                    bit aborted, realtime done_ns, realtime reset_ns, int waits);
    realtime sample_ns;
    bit error_end;
    bit normal_end;
    string message;

    // The master sees pready at the falling edge, half a cycle before the
    // rising edge that samples it.
    sample_ns = done_ns + apb_period / 2.0;
    if (aborted)
      apb_fail($sformatf("%s abandoned without an APB reset", what));
    else if (reset_ns > sample_ns + 0.5) begin
      if (err !== write_access || (!write_access && rdata !== info))
        apb_fail($sformatf("%s before the core reset returned %h with pslverr %b", what, rdata, err));
    end
    else if (reset_ns < sample_ns - 0.5) begin
      error_end = err === 1'b1 && (write_access || rdata === 32'h0);
      normal_end = !write_access && err === 1'b0 && rdata === info;
      if (normal_end && reset_ns < sample_ns - 4.0 * apb_period - 0.5)
        apb_fail($sformatf("%s ended normally although the core reset started %0.1f ns before pready was sampled",
                           what, sample_ns - reset_ns));
      if (!error_end && !normal_end)
        apb_fail($sformatf("%s met by the core reset %0.1f ns before pready was sampled returned %h with pslverr %b",
                           what, sample_ns - reset_ns, rdata, err));
    end
    message = apb.length_error(waits, 0, 2);
    if (message != "")
      apb_fail(message);
  endtask

  // One access of instance id met by a minimum-length core reset delay ns
  // after its setup phase: a MATRIX write that ENABLE refuses, else a read of
  // INFO, which returns info
  task automatic access_in_core_reset(int id, bit write_access, int matrix_word, realtime delay, string what,
                                      bit [31:0] info);
    bit [31:0] rdata;
    bit err;
    bit aborted;
    longint setup_cycle;
    longint done_cycle;
    realtime setup_ns;
    realtime done_ns;
    realtime reset_ns;
    int waits;
    if (write_access) begin
      err = 1;
      for (int tries = 0; tries < 6 && err; tries++)
        access(address_of(id, REG_CTRL), 1, 32'h1, 4'hF, rdata, err);
    end

    fork
      apb.access(address_of(id, write_access ? REG_MATRIX + 4 * matrix_word : REG_INFO), write_access, 32'h1234, 4'hF,
                 rdata, err, aborted, setup_cycle, done_cycle, setup_ns, done_ns, waits);
      core_reset_in_access(delay, reset_ns);
    join

    check_reset_access(what, write_access, info, rdata, err, aborted, done_ns, reset_ns, waits);
    cycles(40);
  endtask

  // ---------------------------------------------------------------------------
  // Watchdog and error limit
  // ---------------------------------------------------------------------------

  // A run of several tests restarts the count at each test.
  initial begin
    watchdog_base = 0;
    #1;
    while ($realtime - watchdog_base < watchdog_ns)
      #(10000.0);
    $display("BENCH FAIL watchdog at %0t ns in test %s", $realtime, test);
    $finish;
  end

  // model_errors() is the bench's own sum over its models
  always @(cycle_done)
    if (model_errors() > 200 || apb_errors > 200) begin
      $display("BENCH FAIL too many errors, stopping");
      $finish;
    end
