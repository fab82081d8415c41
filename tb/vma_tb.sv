// -----------------------------------------------------------------------------
// vma_tb.sv : self-checking testbench of the vma macro
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module vma_tb;

  import vma_model_pkg::*;

  int       strap;
  vma_model model;

  typedef string string_list_t[$];

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------

  `include "tb/vma_nets.svh"

  vma dut (.*);

  assign scan_in = 8'h00;

  `include "tb/vma_bench_common.svh"

  // ---------------------------------------------------------------------------
  // East neighbour
  // ---------------------------------------------------------------------------

  // ID east_id answers after east_waits wait states with data from the
  // address. Any other ID meets the row's east tie-off.
  int          east_id;
  int          east_waits;
  bit          east_noise;
  bit          east_own;
  bit          east_ready;
  int          east_count;
  bit [31:0]   east_noise_word;

  function automatic bit [31:0] east_word(bit [11:0] address);
    return {address, 4'hA, address, 4'h5} ^ 32'h5A00_00A5;
  endfunction

  initial begin
    east_id = 2;
    east_waits = 1;
    east_noise = 0;
    east_own = 0;
    east_ready = 0;
    east_count = 0;
    east_noise_word = 0;
  end

  always @(posedge apb_pclk) begin
    east_noise_word <= east_noise ? rng.next() : 32'h0;
    if (e_apb_psel === 1'b1 && e_apb_penable === 1'b0 && int'(e_apb_paddr[11:10]) == east_id) begin
      east_own <= 1;
      east_ready <= 0;
      east_count <= east_waits;
    end
    else if (east_own && e_apb_psel === 1'b1 && e_apb_penable === 1'b1) begin
      if (east_ready) begin
        east_own <= 0;
        east_ready <= 0;
      end
      else if (east_count == 0)
        east_ready <= 1;
      else
        east_count <= east_count - 1;
    end
    else if (e_apb_psel !== 1'b1) begin
      east_own <= 0;
      east_ready <= 0;
    end
  end

  assign e_apb_pready  = east_own ? east_ready : 1'b1;
  assign e_apb_pslverr = east_own ? 1'b0 : 1'b1;
  assign e_apb_prdata  = (east_own && east_ready && !e_apb_pwrite) ? east_word(e_apb_paddr) :
                         (east_own ? 32'h0 : east_noise_word);

  // ---------------------------------------------------------------------------
  // APB pass-through check
  // ---------------------------------------------------------------------------

  always @(negedge apb_pclk) begin
    #1;
    if ({e_apb_paddr, e_apb_psel, e_apb_penable, e_apb_pwrite, e_apb_pwdata, e_apb_pstrb, e_apb_pprot} !==
        {w_apb_paddr, w_apb_psel, w_apb_penable, w_apb_pwrite, w_apb_pwdata, w_apb_pstrb, w_apb_pprot})
      apb_fail("e_apb_ request outputs differ from the w_apb_ inputs");
    if (apb_reset_seen) begin
      bit own;
      own = apb.in_access && int'(apb.access_addr[11:10]) == strap && apb_presetn === 1'b1;
      if (!own && {w_apb_pready, w_apb_pslverr} !== {e_apb_pready, e_apb_pslverr})
        apb_fail($sformatf("pready/pslverr %b%b not passed from the east (%b%b) outside an owned access",
                           w_apb_pready, w_apb_pslverr, e_apb_pready, e_apb_pslverr));
      if (!(own && !apb.access_write && w_apb_pready === 1'b1) && w_apb_prdata !== e_apb_prdata)
        apb_fail($sformatf("prdata %h differs from the east input %h outside an owned read's ready cycle",
                           w_apb_prdata, e_apb_prdata));
      if (apb_presetn === 1'b0 && w_apb_pready !== e_apb_pready)
        apb_fail("pready not passed from the east during APB reset");
    end
  end

  // ---------------------------------------------------------------------------
  // Core-side stimulus and model
  // ---------------------------------------------------------------------------

  sense_mode_t sense_mode;
  int          sense_percent;
  int          sense_gap;
  int          sense_value;
  int          sense_idle;
  ready_mode_t ready_mode;
  int          ready_percent;

  initial begin
    sense_mode = SENSE_OFF;
    sense_percent = 70;
    sense_gap = 0;
    sense_value = 0;
    sense_idle = 0;
    ready_mode = READY_HIGH;
    ready_percent = 50;
    sensor_data = 0;
    sensor_valid = 0;
    axis_tready = 0;
  end

  // SENSE_PIXEL sends full scale, negative in pixel 0 and positive elsewhere
  always @(negedge core_clk) begin
    bit valid;
    int data;
    int level;
    level = sense_value;
    if (sense_mode == SENSE_PIXEL)
      level = (model.pixel_addr == 0) ? -32768 : 32767;
    sense_cycle(sense_mode, sense_percent, sense_gap, level, sample_hash(cycle), sense_idle, sense_idle, valid, data);
    sensor_valid = valid;
    sensor_data = 16'(data);
    axis_tready = ready_cycle(ready_mode, ready_percent, 2'b11);

    w_frame_start = strobe_request | strobe_hold;
    strobe_request = 0;

    model.core_cycle(longint'(cycle), core_rst_n, w_frame_start, sensor_valid, $signed(sensor_data), dac_update,
                     dac_data, e_frame_start, axis_tvalid, axis_tdata, axis_tuser, axis_tlast, axis_tready);
    -> cycle_done;
  end

  // Edges are passed on only from power-on, because the value that
  // core_rst_n takes at time 0 is not a release.
  bit powered;

  always @(core_rst_n)
    if (model != null && powered)
      model.core_reset_edge(core_rst_n, $realtime, longint'(cycle), clear_of_core_edge(), scan_mode === 1'b1);

  // ---------------------------------------------------------------------------
  // Waiting
  // ---------------------------------------------------------------------------

  task automatic wait_idle(int limit);
    `VMA_WAIT_CYCLES(model.idle(), limit)
    if (!model.idle())
      model.fail($sformatf("raster still busy after %0d cycles", limit));
  endtask

  task automatic wait_quiet(int limit);
    `VMA_WAIT_CYCLES(model.quiet(), limit)
    if (!model.quiet())
      model.fail($sformatf("frames still running or draining after %0d cycles", limit));
    cycles(PIPE_SLACK + 4);
  endtask

  task automatic wait_stepping(int limit);
    `VMA_WAIT_CYCLES(model.stepping(), limit)
    if (!model.stepping())
      model.fail($sformatf("no frame stepped within %0d cycles", limit));
  endtask

  task automatic wait_init();
    while (!model.init_done_certain(longint'(cycle)))
      @(cycle_done);
  endtask

  // ---------------------------------------------------------------------------
  // Accesses
  // ---------------------------------------------------------------------------

  function automatic bit [11:0] own_address(int offset);
    return address_of(strap, offset);
  endfunction

  // With place_accesses set, the model is told the cycle in which the
  // register file performs each owned access.
  bit      place_accesses;
  realtime last_setup_ns;

  initial begin
    place_accesses = 0;
    last_setup_ns = 0;
  end

  // owned or foreign access, checked against the model or the east neighbour
  task automatic serve();
    int refused;
    bit aborted;
    longint setup_cycle;
    longint done_cycle;
    realtime setup_ns;
    realtime done_ns;
    int waits;
    bit own;
    bit [31:0] rdata;
    bit err;
    bit fresh;
    int reset_kind;
    own = int'(server_address[11:10]) == strap;
    refused = 0;
    fresh = apb_fresh;
    apb_fresh = 0;

    if (early_access) begin
      serve_early();
      return;
    end

    if (own)
      model.access_begin(int'(server_address[9:0]), server_write, server_wdata, server_strb, longint'(cycle), refused);
    apb.access(server_address, server_write, server_wdata, server_strb, rdata, err, aborted, setup_cycle, done_cycle,
               setup_ns, done_ns, waits);
    last_setup_ns = setup_ns;
    if (model.trace)
      trace_access(rdata, err, aborted, setup_cycle, done_cycle);
    server_rdata = rdata;
    server_err = err;
    if (aborted) begin
      if (own)
        model.access_abandoned(int'(server_address[9:0]), server_write, server_wdata, server_strb, setup_ns);
      return;
    end
    if (own) begin
      reset_kind = model.reset_class(setup_ns, done_ns, core_rst_n);
      if (place_accesses && reset_kind == 0 && !fresh)
        model.access_cycle = access_cycle_of(setup_ns);
      model.access_end(int'(server_address[9:0]), server_write, server_wdata, server_strb, rdata, err, setup_cycle,
                       done_cycle, refused, reset_kind, waits, setup_ns);
      check_waits(waits, fresh, reset_kind, err);
    end
    else if (int'(server_address[11:10]) == east_id) begin
      if (err !== 1'b0 || (!server_write && rdata !== east_word(server_address)))
        apb_fail($sformatf("access to neighbour ID %0d at %03h: pslverr %b data %h", east_id, server_address, err,
                           rdata));
    end
    else begin
      if (err !== 1'b1 || (!server_write && rdata !== 32'h0))
        apb_fail($sformatf("access to unpopulated ID %0d: pslverr %b data %h", server_address[11:10], err, rdata));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Frames
  // ---------------------------------------------------------------------------

  // frame with a strobe, run to the end of its drain
  task automatic run_frame(int limit);
    wait_idle(limit);
    strobe();
    cycles(4);
    wait_quiet(limit);
  endtask

  task automatic frame_cycles_bound(output int bound);
    bound = 4 * model.frame_pixels() * (int'(model.reg_value(REG_SAMPLES)) + 30 +
                                        int'(model.reg_value(REG_SETTLE_PIXEL)) +
                                        int'(model.reg_value(REG_SETTLE_LINE))) + 20000;
  endtask

  // FREE_RUN set on the idle raster starts the first frame at once. With
  // by_strobe the first frame comes from a strobe instead and runs with a
  // longer line settle, so that FREE_RUN is set while it runs.
  task automatic run_frames_free(int frames, bit by_strobe = 0);
    int bound;
    longint target;
    bit [31:0] settle_line;
    bit [31:0] control;
    control = model.reg_value(REG_CTRL) & ~32'h2;
    settle_line = model.reg_value(REG_SETTLE_LINE);
    frame_cycles_bound(bound);
    target = model.binned_frames + model.dac_frames + frames;
    if (by_strobe) begin
      write(strap, REG_SETTLE_LINE, settle_line + 300);
      write(strap, REG_CTRL, control | 32'h1);
      wait_idle(bound);
      strobe();
      wait_stepping(bound);
      write(strap, REG_SETTLE_LINE, settle_line);
      write(strap, REG_CTRL, control | 32'h3);
    end
    else begin
      wait_idle(bound);
      write(strap, REG_CTRL, control | 32'h3);
    end
    while (model.binned_frames + model.dac_frames < target - 1)
      @(cycle_done);
    // stop in the middle of the last frame
    while (!model.stepping())
      @(cycle_done);
    write(strap, REG_CTRL, control | 32'h1);
    wait_quiet(bound);
  endtask

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------

  // ------------------------------------------------------------ workload
  // DAC-only frames at the minimum dwell, binning frames with a sample in
  // every cycle and the readout draining, then an idle window
  task automatic test_workload();
    realtime busy_start;
    realtime busy_end;
    realtime idle_start;
    realtime idle_end;
    watchdog_ns = 2.0e6;
    sense_mode = SENSE_FULL;
    ready_mode = READY_HIGH;
    load_matrix(strap, 20000, 3000);
    set_statics(strap, 20000);

    set_raster(strap, -20000, 700, 15, 15000, -900, 7);
    set_dwell(strap, 0, 0, 1);
    set_ctrl(strap, 1, 0, 0, 0, 0);
    model.spacing_on = 1;
    model.spacing_serial = model.serial + 2;
    run_frames_free(3);
    model.spacing_on = 0;

    set_raster(strap, -16000, 1000, 31, -8000, 1000, 15);
    set_dwell(strap, 0, 0, 8);
    set_ctrl(strap, 1, 0, 1, 0, 0);
    busy_start = $realtime;
    run_frames_free(3);
    busy_end = $realtime;

    set_ctrl(strap, 0, 0, 0, 0, 0);
    sense_mode = SENSE_OFF;
    cycles(200);
    idle_start = $realtime;
    cycles(6000);
    idle_end = $realtime;

    if (model.max_spacing != model.mac_cycles || model.min_spacing != model.mac_cycles)
      model.fail($sformatf("DAC updates %0d to %0d cycles apart at the minimum dwell, expected %0d",
                           model.min_spacing, model.max_spacing, model.mac_cycles));
    if (model.offered == 0)
      model.fail("no sample was binned");
    $display("FIGURE dac_update_cycles %0d", model.max_spacing);
    $display("FIGURE dac_latency_cycles %0d", model.max_latency);
    $display("FIGURE binned_sample_pct %0d", (model.offered == 0) ? 0 : model.verified * 100 / model.offered);
    $display("FIGURE busy_start_ns %0d", longint'(busy_start));
    $display("FIGURE busy_end_ns %0d", longint'(busy_end));
    $display("FIGURE idle_start_ns %0d", longint'(idle_start));
    $display("FIGURE idle_end_ns %0d", longint'(idle_end));
  endtask

  // ------------------------------------------------------------ forward
  task automatic test_forward();
    int bound;
    watchdog_ns = 2.0e6;
    ready_mode = READY_HIGH;
    load_matrix(strap, 16384, 500);
    set_statics(strap, 3000);

    // same-pixel samples 1 to 5 cycles apart
    set_raster(strap, 100, -3, 3, -50, 7, 1);
    set_dwell(strap, 1, 2, 6);
    set_ctrl(strap, 1, 0, 1, 0, 0);
    sense_mode = SENSE_GAP;
    for (int gap = 0; gap <= 4; gap++) begin
      sense_gap = gap;
      frame_cycles_bound(bound);
      run_frame(bound);
    end
    sense_mode = SENSE_RANDOM_GAP;
    set_raster(strap, 0, 11, 7, 0, -13, 3);
    set_dwell(strap, 0, 1, 16);
    frame_cycles_bound(bound);
    run_frame(bound);

    // 1-, 2- and 3-pixel frames back to back, every sample 100
    sense_mode = SENSE_CONSTANT;
    sense_value = 100;
    set_dwell(strap, 0, 0, 4);
    for (int pixels = 1; pixels <= 3; pixels++) begin
      set_raster(strap, -5, 5, pixels - 1, 9, 0, 0);
      set_ctrl(strap, 1, 0, 1, 0, 0);
      run_frames_free(4, pixels == 2);
    end

    // the same pixels with strobes as soon as each swap has happened
    sense_mode = SENSE_FULL;
    set_raster(strap, 0, 1, 1, 0, 0, 0);
    set_ctrl(strap, 1, 0, 1, 0, 0);
    for (int i = 0; i < 3; i++) begin
      wait_idle(2000);
      strobe();
    end
    wait_quiet(5000);
  endtask

  // ------------------------------------------------------------ frames
  task automatic test_frames();
    int bound;
    longint first;
    longint mark;
    watchdog_ns = 2.0e6;
    load_matrix(strap, 12000, 800);
    set_statics(strap, 9000);
    write(strap, REG_STATUS, 32'h300);

    // free-running frames with tready high: no missed start
    ready_mode = READY_HIGH;
    sense_mode = SENSE_RANDOM;
    sense_percent = 80;
    set_raster(strap, -300, 40, 7, 200, -25, 3);
    set_dwell(strap, 1, 3, 2);
    set_ctrl(strap, 1, 0, 1, 0, 0);
    run_frames_free(6, 1);
    check_read(strap, REG_STATUS);
    check_read(strap, REG_FRAME_COUNT);

    // strobes into back-to-back free-running frames, in mid-frame and in
    // the swap wait, set START_MISSED
    write(strap, REG_CTRL, 32'h7);
    for (int i = 0; i < 3; i++) begin
      first = model.serial;
      while (model.serial == first || !model.stepping() || model.pixel < 5 + 8 * i)
        @(cycle_done);
      strobe();
      cycles(3);
      check_read(strap, REG_STATUS);
      write(strap, REG_STATUS, 32'h100);
      check_read(strap, REG_STATUS);
    end
    mark = model.frame_end;
    while (model.frame_end == mark)
      @(cycle_done);
    strobe();
    cycles(40);
    check_read(strap, REG_STATUS);
    write(strap, REG_STATUS, 32'h100);
    write(strap, REG_CTRL, 32'h5);
    frame_cycles_bound(bound);
    wait_quiet(bound);
    check_read(strap, REG_STATUS);

    // strobes while the previous drain still runs are accepted
    ready_mode = READY_RANDOM;
    ready_percent = 8;
    set_raster(strap, 0, 3, 15, 0, 5, 15);
    set_dwell(strap, 0, 0, 1);
    sense_mode = SENSE_FULL;
    for (int i = 0; i < 3; i++) begin
      wait_idle(40000);
      strobe();
      cycles(30);
    end
    wait_quiet(60000);
    check_read(strap, REG_STATUS);

    // tready low for longer than a frame: the swap waits, no sum is lost
    set_raster(strap, 10, 10, 7, -10, 10, 7);
    set_dwell(strap, 0, 0, 2);
    ready_mode = READY_LOW;
    strobe();
    wait_idle(10000);
    strobe();
    cycles(40);
    while (!model.waiting())
      @(cycle_done);
    cycles(20);
    check_read(strap, REG_STATUS);
    strobe();
    cycles(20);
    check_read(strap, REG_STATUS);
    cycles(2500);
    check_read(strap, REG_STATUS);

    // The swap comes at most 8 cycles after the drain's last beat, so a
    // strobe taken in the cycle after that bound starts a frame.
    mark = model.drain_done;
    ready_mode = READY_HIGH;
    while (model.drain_done == mark)
      @(cycle_done);
    cycles(SWAP_BOUND - 1);
    strobe_request = 1;
    cycles(2);
    if (!model.running())
      model.fail("strobe in the cycle after the swap bound was not accepted");
    wait_quiet(10000);
    check_read(strap, REG_STATUS);
    write(strap, REG_STATUS, 32'h100);
    check_read(strap, REG_STATUS);
    check_read(strap, REG_FRAME_COUNT);

    // the same bound counted from the frame's end, the drain being over
    strobe();
    wait_idle(10000);
    cycles(PIPE_SLACK + 4);
    strobe();
    mark = model.frame_end;
    while (model.frame_end == mark)
      @(cycle_done);
    cycles(SWAP_BOUND - 1);
    strobe_request = 1;
    cycles(2);
    if (!model.running())
      model.fail("strobe in the cycle after the swap bound was not accepted");
    wait_quiet(10000);
    check_read(strap, REG_STATUS);

    // the same with free-running frames, and a strobe during the swap wait
    ready_mode = READY_LOW;
    first = model.binned_frames;
    strobe();
    wait_stepping(100);
    write(strap, REG_CTRL, 32'h7);
    while (model.binned_frames < first + 2 || !model.waiting())
      @(cycle_done);
    cycles(20);
    strobe();
    cycles(20);
    check_read(strap, REG_STATUS);
    write(strap, REG_STATUS, 32'h100);
    check_read(strap, REG_STATUS);
    cycles(2500);
    ready_mode = READY_HIGH;
    while (!model.stepping())
      @(cycle_done);
    cycles(200);
    check_read(strap, REG_STATUS);
    write(strap, REG_CTRL, 32'h5);
    frame_cycles_bound(bound);
    wait_quiet(bound);
    check_read(strap, REG_STATUS);
    check_read(strap, REG_FRAME_COUNT);

    // FREE_RUN set on the idle raster starts a frame at once, a DAC-only
    // one as well
    write(strap, REG_CTRL, 32'h7);
    wait_stepping(100);
    write(strap, REG_CTRL, 32'h5);
    wait_quiet(bound);
    write(strap, REG_CTRL, 32'h3);
    wait_stepping(100);
    write(strap, REG_CTRL, 32'h1);
    wait_quiet(bound);

    // an oversize frame with FREE_RUN sets CFG_ERR but never START_MISSED,
    // and the frame starts once the size is legal
    write(strap, REG_STATUS, 32'h300);
    write(strap, REG_X_COUNT, 63);
    write(strap, REG_Y_COUNT, 32);
    write(strap, REG_CTRL, 32'h7);
    cycles(50);
    check_read(strap, REG_STATUS);
    write(strap, REG_STATUS, 32'h200);
    write(strap, REG_Y_COUNT, 1);
    wait_stepping(100);
    write(strap, REG_CTRL, 32'h5);
    check_read(strap, REG_STATUS);
    wait_quiet(bound);
    check_read(strap, REG_STATUS);
    check_read(strap, REG_FRAME_COUNT);
  endtask

  // ------------------------------------------------------------ extremes
  task automatic test_extremes();
    int bound;
    watchdog_ns = 3.5e6;
    ready_mode = READY_HIGH;
    load_matrix(strap, 16384, 100);

    // N = 65,536 at full scale, pixel 0 at -32,768 and pixel 1 at +32,767
    set_raster(strap, 0, 1, 1, 0, 0, 0);
    set_dwell(strap, 0, 0, 65536);
    set_ctrl(strap, 1, 0, 1, 0, 0);
    sense_mode = SENSE_PIXEL;
    run_frame(200000);

    // coordinate and DAC word saturation
    for (int g = 0; g < 8; g++)
      for (int j = 0; j < 8; j++)
        write(strap, REG_MATRIX + 32 * g + 4 * j, 32'((g + j) % 3 == 0 ? -32768 : ((g + j) % 3 == 1 ? 32767 : rng.range(-32768, 32767))));
    for (int g = 0; g < 8; g++)
      write(strap, REG_OFFSET + 4 * g, 32'(g[0] ? -32768 : 32767));
    for (int i = 0; i < 6; i++)
      write(strap, REG_STATIC + 4 * i, 32'(i[0] ? -32768 : 32767));
    set_raster(strap, 30000, 9000, 7, -32768, -20000, 3);
    set_dwell(strap, 0, 0, 1);
    set_ctrl(strap, 1, 0, 0, 0, 0);
    sense_mode = SENSE_FULL;
    run_frame(5000);
    set_ctrl(strap, 0, 0, 0, 0, 0);
    for (int g = 0; g < 8; g++)
      write(strap, REG_OFFSET + 4 * g, 32'(rng.range(-300, 300)));
    for (int i = 0; i < 6; i++)
      write(strap, REG_STATIC + 4 * i, 32'(rng.range(-2000, 2000)));
    set_raster(strap, -32768, 32767, 2047, 32767, -32768, 0);
    set_ctrl(strap, 1, 0, 0, 0, 0);
    run_frame(40000);

    // every gate through both DAC word limits
    set_ctrl(strap, 0, 0, 0, 0, 0);
    for (int g = 0; g < 8; g++)
      for (int j = 0; j < 8; j++)
        write(strap, REG_MATRIX + 32 * g + 4 * j, (j != 0) ? 32'h0 : (g[0] ? 32'h8000 : 32'h7FFF));
    for (int g = 0; g < 8; g++)
      write(strap, REG_OFFSET + 4 * g, 32'h0);
    set_raster(strap, -32768, 16384, 4, 0, 0, 0);
    set_ctrl(strap, 1, 0, 0, 0, 0);
    run_frame(4000);

    // 1-pixel frame and a 2,048-pixel binning frame
    set_ctrl(strap, 0, 0, 0, 0, 0);
    load_matrix(strap, 16384, 1000);
    set_raster(strap, 7, 0, 0, -7, 0, 0);
    set_dwell(strap, 3, 4, 3);
    set_ctrl(strap, 1, 0, 1, 0, 0);
    run_frame(2000);
    set_raster(strap, -6400, 200, 63, 3200, -200, 31);
    set_dwell(strap, 0, 0, 1);
    run_frame(80000);

    // oversize frames set CFG_ERR and start nothing
    write(strap, REG_STATUS, 32'h300);
    set_raster(strap, 0, 1, 63, 0, 1, 32);
    strobe();
    cycles(60);
    check_read(strap, REG_STATUS);
    write(strap, REG_STATUS, 32'h200);
    check_read(strap, REG_STATUS);
    set_raster(strap, 0, 1, 2047, 0, 1, 2047);
    strobe();
    cycles(60);
    check_read(strap, REG_STATUS);
    write(strap, REG_STATUS, 32'h200);
    check_read(strap, REG_STATUS);
  endtask

  // ------------------------------------------------------------ matrix
  task automatic test_matrix();
    watchdog_ns = 1.5e6;
    ready_mode = READY_HIGH;
    sense_mode = SENSE_FULL;
    set_statics(strap, 12000);
    set_raster(strap, -900, 150, 15, 800, -120, 15);
    set_dwell(strap, 20, 30, 1);

    // strobes are ignored while ENABLE is 0
    set_ctrl(strap, 0, 0, 0, 0, 0);
    strobe();
    cycles(60);
    write(strap, REG_START_DELAY, 3);
    strobe();
    cycles(60);
    check_read(strap, REG_STATUS);

    // full set loaded while disabled
    load_matrix(strap, 32767, 32767);
    for (int i = 0; i < 64; i += 5)
      check_read(strap, REG_MATRIX + 4 * i);

    // refused while enabled, even with the raster idle
    set_ctrl(strap, 1, 0, 0, 0, 0);
    write(strap, REG_MATRIX + 4 * 29, 32'h1234);
    write(strap, REG_OFFSET + 4 * 6, 32'h4321);
    check_read(strap, REG_MATRIX + 4 * 29);
    check_read(strap, REG_OFFSET + 4 * 6);
    run_frame(8000);

    // MAC_BUSY holds while a DAC-only frame steps at the minimum dwell
    set_dwell(strap, 0, 0, 1);
    strobe();
    cycles(60);
    check_read(strap, REG_STATUS);
    check_read(strap, REG_STATUS);
    wait_idle(8000);
    set_dwell(strap, 20, 30, 1);

    // refused during a scan, also after ENABLE has been cleared
    strobe();
    cycles(200);
    write(strap, REG_MATRIX + 4 * 3, 32'h7FFF);
    write(strap, REG_OFFSET + 4 * 1, 32'h8000);
    set_ctrl(strap, 0, 0, 0, 0, 0);
    strobe();
    cycles(20);
    write(strap, REG_MATRIX + 4 * 60, 32'h0001);
    write(strap, REG_OFFSET + 4 * 7, 32'h0001);
    write(strap, REG_STATIC + 4 * 2, 32'(rng.range(-30000, 30000)));
    check_read(strap, REG_MATRIX + 4 * 3);
    check_read(strap, REG_MATRIX + 4 * 60);
    check_read(strap, REG_STATUS);
    wait_idle(8000);
    cycles(40);

    // after the stop: a new set is taken at the next update
    write(strap, REG_MATRIX + 4 * 9, 32'h2000);
    load_matrix(strap, 16384, 4000);
    set_ctrl(strap, 1, 0, 0, 0, 0);
    run_frame(8000);
    set_ctrl(strap, 1, 0, 1, 0, 0);
    set_raster(strap, -900, 150, 5, 800, -120, 3);
    set_dwell(strap, 2, 3, 3);
    run_frame(8000);
  endtask

  // ------------------------------------------------------------ sweeps
  task automatic test_sweeps();
    watchdog_ns = 1.5e6;
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    sense_mode = SENSE_RANDOM;
    sense_percent = 75;
    load_matrix(strap, 16384, 2000);
    set_statics(strap, 5000);
    for (int mode = 0; mode < 4; mode++) begin
      bit x_tri;
      bit y_tri;
      x_tri = mode[0];
      y_tri = mode[1];
      set_ctrl(strap, 0, 0, 0, 0, 0);
      set_raster(strap, -2000 + 300 * mode, 450, 4, 1500, -333, 3);
      set_dwell(strap, 2, 5, 2);
      set_ctrl(strap, 1, 0, 1, x_tri, y_tri);
      run_frames_free(3);
      set_ctrl(strap, 0, 0, 0, 0, 0);
      set_raster(strap, 20000, -3001, 6, -25000, 9000, 4);
      set_dwell(strap, 0, 9, 1);
      set_ctrl(strap, 1, 0, 0, x_tri, y_tri);
      run_frames_free(3);
    end

    // Y direction by the parity of frames of any kind accepted since
    // ENABLE rose, Y_TRI frames or not
    set_ctrl(strap, 0, 0, 0, 0, 0);
    set_raster(strap, -1500, 400, 3, 2000, -700, 4);
    set_dwell(strap, 1, 4, 2);
    set_ctrl(strap, 1, 0, 0, 0, 0);
    run_frame(4000);
    set_ctrl(strap, 1, 0, 1, 0, 1);
    run_frame(8000);
    run_frame(8000);
    set_ctrl(strap, 1, 0, 0, 1, 1);
    run_frame(4000);
    set_ctrl(strap, 1, 0, 1, 1, 0);
    run_frame(8000);
    set_ctrl(strap, 1, 0, 1, 0, 1);
    run_frame(8000);
    set_ctrl(strap, 0, 0, 1, 0, 1);
    set_ctrl(strap, 1, 0, 1, 0, 1);
    run_frame(8000);
    set_ctrl(strap, 1, 0, 0, 0, 1);
    run_frames_free(2);
  endtask

  // ------------------------------------------------------------ settle
  task automatic test_settle();
    int bound;
    watchdog_ns = 1.5e6;
    ready_mode = READY_HIGH;
    load_matrix(strap, 16384, 1000);
    set_statics(strap, 4000);

    // settle 0 and N = 8 with a sample every cycle
    sense_mode = SENSE_FULL;
    set_raster(strap, -70, 10, 7, 40, -10, 3);
    set_dwell(strap, 0, 0, 8);
    set_ctrl(strap, 1, 0, 1, 0, 0);
    frame_cycles_bound(bound);
    run_frame(bound);
    if (model.first_sample_gap < SETTLE_FIXED)
      model.fail($sformatf("a sample %0d cycles after its step was binned", model.first_sample_gap));

    // SETTLE_PIXEL and SETTLE_LINE windows
    sense_mode = SENSE_RANDOM;
    sense_percent = 60;
    set_raster(strap, 0, 100, 5, 0, 100, 2);
    set_dwell(strap, 5, 37, 3);
    frame_cycles_bound(bound);
    run_frame(bound);
    set_raster(strap, 0, 100, 2, 0, 100, 2);
    set_dwell(strap, 0, 300, 2);
    frame_cycles_bound(bound);
    run_frame(bound);
    set_dwell(strap, 65535, 1, 1);
    set_raster(strap, 0, 100, 1, 0, 100, 0);
    frame_cycles_bound(bound);
    run_frame(bound);

    // DAC-only frames bin nothing
    sense_mode = SENSE_FULL;
    set_raster(strap, -500, 100, 5, 300, -100, 2);
    set_dwell(strap, 13, 29, 4);
    set_ctrl(strap, 1, 0, 0, 0, 0);
    run_frame(4000);
    set_dwell(strap, 3, 0, 4);
    run_frame(4000);
    set_ctrl(strap, 1, 0, 1, 0, 0);
    run_frame(4000);
  endtask

  // ------------------------------------------------------------ resize
  task automatic test_resize();
    watchdog_ns = 2.5e6;
    load_matrix(strap, 16384, 1000);
    set_statics(strap, 4000);
    sense_mode = SENSE_FULL;

    // a 64x32 frame drains against a slow tready while 16x16 frames start
    ready_mode = READY_SLOW;
    set_raster(strap, -3200, 100, 63, 1600, -100, 31);
    set_dwell(strap, 0, 0, 1);
    set_ctrl(strap, 1, 0, 1, 0, 0);
    strobe();
    cycles(3000);
    set_raster(strap, -800, 100, 15, 800, -100, 15);
    set_dwell(strap, 3, 5, 3);
    set_ctrl(strap, 1, 0, 1, 1, 0);
    check_read(strap, REG_STATUS);
    wait_idle(80000);
    cycles(30);
    check_read(strap, REG_STATUS);
    strobe();
    cycles(500);
    set_raster(strap, -100, 100, 3, 100, -100, 1);
    set_dwell(strap, 1, 1, 1);
    wait_idle(80000);
    check_read(strap, REG_STATUS);
    cycles(30);
    strobe();
    wait_quiet(80000);
    check_read(strap, REG_STATUS);

    // A 1-pixel frame takes the other buffer, so the next 2,048-pixel frame
    // lands in the one that drained slowly and shows any word left uncleared.
    ready_mode = READY_HIGH;
    set_raster(strap, 0, 0, 0, 0, 0, 0);
    run_frame(4000);
    set_raster(strap, -3200, 100, 63, 1600, -100, 31);
    set_dwell(strap, 0, 0, 1);
    set_ctrl(strap, 1, 0, 1, 0, 0);
    run_frame(80000);
  endtask

  // ------------------------------------------------------------ apb
  task automatic test_apb();
    bit [31:0] rdata;
    bit err;
    offset_list_t settings;
    int unmapped[] = '{'h01C, 'h02C, 'h058, 'h05C, 'h080, 'h09C, 'h0FC, 'h200, 'h2A4, 'h3FC};
    int mapped[] = '{REG_CTRL, REG_START_DELAY, REG_X_START, REG_X_STEP, REG_X_COUNT, REG_Y_START, REG_Y_STEP,
                     REG_Y_COUNT, REG_SETTLE_PIXEL, REG_SETTLE_LINE, REG_SAMPLES, REG_STATIC, REG_STATIC + 20,
                     REG_OFFSET, REG_OFFSET + 28, REG_MATRIX, REG_MATRIX + 4 * 37, REG_MATRIX + 4 * 63};
    watchdog_ns = 1.0e6;
    ready_mode = READY_HIGH;
    sense_mode = SENSE_RANDOM;

    // reset values
    read_all(strap);

    // read-back and byte strobes
    foreach (mapped[i]) begin
      if (mapped[i] == REG_CTRL)
        continue;
      write(strap, mapped[i], rng.next());
      check_read(strap, mapped[i]);
      write_strb(strap, mapped[i], rng.next(), 4'(rng.range(0, 15)));
      check_read(strap, mapped[i]);
      write_strb(strap, mapped[i] + rng.range(1, 3), rng.next(), 4'hF);
      check_read(strap, mapped[i] + rng.range(0, 3));
    end
    write_strb(strap, REG_CTRL, 32'hFFFF_FFFE, 4'h1);
    check_read(strap, REG_CTRL);
    write_strb(strap, REG_CTRL, 32'h0, 4'hE);
    check_read(strap, REG_CTRL);
    write(strap, REG_CTRL, 32'h0);

    // Each byte lane of every register is written alone, with the other
    // lane's data the complement of what that lane holds.
    settings = setting_registers();
    for (int lane = 0; lane < 2; lane++) begin
      foreach (settings[i])
        write_strb(strap, settings[i], ~model.reg_value(settings[i]), 4'(1 << lane));
      foreach (settings[i])
        check_read(strap, settings[i]);
    end

    // unmapped addresses and read-only registers
    foreach (unmapped[i]) begin
      write(strap, unmapped[i], rng.next());
      check_read(strap, unmapped[i]);
    end
    write(strap, REG_FRAME_COUNT, 32'hFFFF);
    write(strap, REG_INFO, 32'hFFFF_FFFF);
    write(strap, REG_STATUS, 32'hFFFF_FCFF);
    check_read(strap, REG_FRAME_COUNT);
    check_read(strap, REG_INFO);
    check_read(strap, REG_STATUS);
    foreach (mapped[i])
      check_read(strap, mapped[i]);

    // accesses for other IDs
    east_noise = 1;
    for (int waits = 0; waits < 4; waits++) begin
      east_waits = waits;
      access({2'(east_id), 10'(rng.next())}, 1, rng.next(), 4'hF, rdata, err);
      write(strap, REG_X_STEP, rng.next());
      for (int other = 0; other < 4; other++)
        if (other != strap && other != east_id)
          access({2'(other), 10'(rng.next())}, 1, rng.next(), 4'hF, rdata, err);
    end
    east_noise = 0;
    cycles(10);
    for (int waits = 0; waits < 4; waits++) begin
      east_waits = waits;
      access({2'(east_id), 10'(rng.next())}, 0, 0, 0, rdata, err);
      for (int other = 0; other < 4; other++)
        if (other != strap && other != east_id)
          access({2'(other), 10'(rng.next())}, 0, 0, 0, rdata, err);
      check_read(strap, REG_X_STEP);
    end

    // pslverr rules for MATRIX and OFFSET
    set_raster(strap, -100, 40, 7, 100, -40, 7);
    set_dwell(strap, 6, 11, 1);
    write(strap, REG_MATRIX + 4 * 18, 32'h3000);
    write(strap, REG_OFFSET + 4 * 2, 32'hFF00);
    set_ctrl(strap, 1, 0, 0, 0, 0);
    write(strap, REG_MATRIX + 4 * 18, 32'h1000);
    write(strap, REG_OFFSET + 4 * 2, 32'h0100);
    check_read(strap, REG_MATRIX + 4 * 18);
    check_read(strap, REG_OFFSET + 4 * 2);

    // sticky bits, byte strobes on W1C, and the start delay
    write(strap, REG_START_DELAY, 5);
    strobe();
    cycles(30);
    strobe();
    cycles(20);
    check_read(strap, REG_STATUS);
    write_strb(strap, REG_STATUS, 32'h300, 4'hD);
    write(strap, REG_STATUS, 32'h0);
    check_read(strap, REG_STATUS);
    write(strap, REG_STATUS, 32'h100);
    check_read(strap, REG_STATUS);
    wait_quiet(4000);
    write(strap, REG_START_DELAY, 7);
    write(strap, REG_X_COUNT, 63);
    write(strap, REG_Y_COUNT, 63);
    strobe();
    cycles(30);
    check_read(strap, REG_STATUS);
    write(strap, REG_STATUS, 32'h200);
    check_read(strap, REG_STATUS);
    write(strap, REG_X_COUNT, 3);
    write(strap, REG_Y_COUNT, 2);
    set_ctrl(strap, 1, 0, 1, 0, 0);
    run_frame(4000);
    check_read(strap, REG_FRAME_COUNT);
    write(strap, REG_START_DELAY, 0);
    run_frame(4000);
    check_read(strap, REG_FRAME_COUNT);
  endtask

  // ------------------------------------------------------------ resets
  int apb_owned_count;

  task automatic counted_write(int offset, bit [31:0] data);
    write(strap, offset, data);
    apb_owned_count++;
  endtask

  task automatic counted_read(int offset);
    check_read(strap, offset);
    apb_owned_count++;
  endtask

  task automatic read_short();
    counted_read(REG_STATUS);
    counted_read(REG_CTRL);
    counted_read(REG_FRAME_COUNT);
    counted_read(REG_START_DELAY);
    for (int a = REG_X_START; a <= REG_INFO; a += 4)
      counted_read(a);
    counted_read(REG_STATIC + 4 * rng.range(0, 5));
    counted_read(REG_OFFSET + 4 * rng.range(0, 7));
    counted_read(REG_MATRIX + 4 * rng.range(0, 63));
  endtask

  task automatic configure_after_core_reset();
    load_matrix(strap, 16384, 1000);
    set_statics(strap, 3000);
    set_raster(strap, -40, 20, 1, 40, -20, 1);
    set_dwell(strap, 1, 2, 4);
  endtask

  task automatic test_resets();
    int length;
    bit [31:0] rdata;
    bit err;
    watchdog_ns = 3.0e6;
    apb_owned_count = 1;
    ready_mode = READY_HIGH;
    sense_mode = SENSE_FULL;
    configure_after_core_reset();

    // APB reset alone while the core runs, in every phase of core_clk, with
    // the request toggle at 1; the last access is a W1C that a replayed
    // transfer would repeat
    set_raster(strap, -1000, 37, 15, 500, -11, 15);
    set_dwell(strap, 5, 9, 1);
    for (int phase = 0; phase < 8; phase++) begin
      counted_write(REG_CTRL, 32'h1);
      wait_idle(8000);
      strobe();
      cycles(20);
      counted_write(REG_Y_STEP, rng.next());
      if (apb_owned_count % 2 == 1)
        counted_read(REG_INFO);
      counted_write(REG_STATUS, 32'h100);
      strobe();
      cycles(10);
      apb_reset_at_phase(phase);
      apb_owned_count = 0;
      if (phase[0] && clear_of_apb_edge()) begin
        @(posedge apb_pclk);
        early_access = 1;
        write(strap, REG_X_STEP, rng.next());
      end
      else
        after_apb_release();
      read_short();
      if (phase == 0)
        read_all(strap);
      wait_quiet(8000);
    end

    // minimum-length resets, alone and together, in each cycle of a bridge
    // transfer, from a running or stalled start state
    begin
      longint setup_cycle;
      longint done_cycle;
      realtime setup_ns;
      realtime done_ns;
      int waits;
      bit aborted;
      apb.access(own_address(REG_X_START), 1, 32'h55, 4'hF, rdata, err, aborted, setup_cycle, done_cycle, setup_ns,
                 done_ns, waits);
      model.access_end(REG_X_START, 1, 32'h55, 4'hF, rdata, err, setup_cycle, done_cycle, 0, 0, waits, setup_ns);
      length = int'(done_cycle - setup_cycle) + 4;
    end
    for (int kind = 0; kind < 3; kind++) begin
      for (int k = 0; k < length; k++) begin
        int start;
        int target;
        bit core_hit;
        core_hit = kind != 1;
        start = rng.range(0, 2);
        target = reset_target();
        ready_mode = READY_HIGH;
        if (start != 0 && model.init_done_certain(longint'(cycle))) begin
          counted_write(REG_CTRL, start == 1 ? 32'h1 : 32'h5);
          ready_mode = start == 2 ? READY_LOW : READY_HIGH;
          strobe();
          cycles(rng.range(10, 80));
        end
        if (model.trace)
          $display("trace %0d: reset kind %0d in transfer cycle %0d, start state %0d, write to %03h", cycle, kind, k,
                   start, target);
        fork
          begin
            bit [31:0] wdata;
            wdata = rng.next();
            access(own_address(target), 1, wdata, 4'hF, rdata, err);
          end
          reset_in_transfer(kind, k);
        join
        wait (core_rst_n === 1'b1 && apb_presetn === 1'b1);
        if (kind != 0) begin
          apb_owned_count = 0;
          after_apb_release();
        end
        else
          @(negedge apb_pclk);
        // first access after the reset; after a core reset it may end with
        // pslverr until the reset's end has crossed
        counted_read(target);
        if (core_hit) begin
          ready_mode = READY_HIGH;
          for (int tries = 0; tries < 6; tries++)
            counted_write(REG_CTRL, 32'h0);
        end
        read_short();
        if (core_hit) begin
          wait_init();
          configure_after_core_reset();
          counted_write(REG_CTRL, 32'h5);
          strobe();
        end
        ready_mode = READY_HIGH;
        wait_quiet(20000);
        counted_write(REG_CTRL, 32'h0);
      end
    end

    // A core reset clears the sticky bits, an undrained frame and a frame
    // waiting for its swap. The frames are larger than the readout's
    // read-ahead, so both buffers hold sums when the reset comes.
    ready_mode = READY_LOW;
    counted_write(REG_X_COUNT, 63);
    counted_write(REG_Y_COUNT, 32);
    counted_write(REG_CTRL, 32'h5);
    strobe();
    cycles(10);
    counted_write(REG_X_COUNT, 3);
    counted_write(REG_Y_COUNT, 3);
    strobe();
    wait_idle(20000);
    strobe();
    while (!model.waiting())
      @(cycle_done);
    cycles(10);
    strobe();
    cycles(10);
    counted_read(REG_STATUS);

    // an access that starts well inside a core reset ends at once with pslverr
    core_rst_n = 0;
    #(150.0);
    for (int i = 0; i < 3; i++)
      counted_write(REG_X_STEP, 32'h1111);
    #(100.0);
    core_rst_n = 1;
    for (int i = 0; i < 4; i++)
      counted_write(REG_X_STEP, 32'h2222);
    read_short();

    // A strobe held across the end of a core reset reaches e_frame_start
    // only from the cycle after the domain has left reset.
    strobe_across_core_reset();

    // a strobe during the initial clear starts nothing and sets START_MISSED
    for (int tries = 0; tries < 3; tries++)
      counted_write(REG_CTRL, 32'h1);
    strobe();
    cycles(10);
    counted_read(REG_STATUS);
    counted_write(REG_CTRL, 32'h0);
    wait_init();
    counted_read(REG_STATUS);
    counted_write(REG_STATUS, 32'h100);

    // every word read back as 0 before the first frame adds into it
    ready_mode = READY_HIGH;
    configure_after_core_reset();
    set_raster(strap, -40, 20, 3, 40, -20, 3);
    counted_write(REG_CTRL, 32'h5);
    run_frame(4000);

    // In scan mode the port reset bypasses the synchronizer, so a strobe in
    // the cycle of the rise already reaches e_frame_start in the next cycle.
    sense_mode = SENSE_OFF;
    counted_write(REG_CTRL, 32'h0);
    cycles(20);
    scan_mode = 1;
    cycles(4);
    @(posedge core_clk);
    #(core_period * $ceil(reset_min / core_period) - reset_min + core_period / 4.0);
    core_rst_n = 0;
    strobe_hold = 1;
    #(reset_min);
    core_rst_n = 1;
    @(cycle_done);
    strobe_hold = 0;
    if (w_frame_start !== 1'b1 || e_frame_start !== 1'b0)
      model.fail($sformatf("scan mode: w_frame_start %b, e_frame_start %b in the cycle of the reset rise",
                           w_frame_start, e_frame_start));
    @(cycle_done);
    if (e_frame_start !== 1'b1)
      model.fail("scan mode: e_frame_start not 1 in the cycle after the reset rise");
    cycles(20);
    scan_mode = 0;
    cycles(4);

    // functional mode again, from both resets
    reset_both(reset_min);
    apb_owned_count = 0;
    after_apb_release();
    for (int tries = 0; tries < 6; tries++)
      counted_read(REG_STATUS);
    read_short();
    wait_init();
  endtask

  // ------------------------------------------------------------ reset_access
  // The core reset falls every 4 ns from the setup phase to past the
  // response, on a read of INFO and on a MATRIX write that ENABLE refuses.
  task automatic test_reset_access();
    bit [31:0] info;
    bit write_access;
    watchdog_ns = 1.0e6;
    ready_mode = READY_HIGH;
    sense_mode = SENSE_OFF;
    info = {16'h0, 4'(METAL_REV), 4'(model.lanes), 6'h0, 2'(strap)};

    for (int step = 0; step < 124; step++) begin
      write_access = step[0];
      access_in_core_reset(strap, write_access, step % 64, 4.0 * (step / 2),
                           write_access ? "refused MATRIX write" : "read of INFO", info);
    end

    wait_init();
    configure_after_core_reset();
    sense_mode = SENSE_FULL;
    set_ctrl(strap, 1, 0, 1, 0, 0);
    run_frame(4000);
  endtask

  // ---------------------------------------------------------------------------
  // DAC saturation flag
  // ---------------------------------------------------------------------------

  function automatic int latency_cycles();
    return model.latency;
  endfunction

  task automatic read_status(output bit [31:0] value);
    bit err;
    access(own_address(REG_STATUS), 0, 32'h0, 4'h0, value, err);
    if (err !== 1'b0)
      model.fail("read of STATUS ended with pslverr");
  endtask

  task automatic expect_status_bit(int position, bit want, string what);
    bit [31:0] value;
    read_status(value);
    if (value[position] !== want)
      model.fail($sformatf("%s: STATUS[%0d] read %b, expected %b", what, position, value[position], want));
  endtask

  task automatic expect_dac_sat(bit want, string what);
    expect_status_bit(ST_DAC_SAT, want, what);
  endtask

  // Sets CTRL to 0 and writes every coefficient, offset and static
  // coordinate that is not 0 to 0.
  task automatic zero_coefficients();
    set_ctrl(strap, 0, 0, 0, 0, 0);
    wait_idle(20000);
    for (int i = 0; i < 64; i++)
      if (model.reg_value(REG_MATRIX + 4 * i) != 0)
        write(strap, REG_MATRIX + 4 * i, 32'h0);
    for (int g = 0; g < 8; g++)
      if (model.reg_value(REG_OFFSET + 4 * g) != 0)
        write(strap, REG_OFFSET + 4 * g, 32'h0);
    for (int i = 0; i < 6; i++)
      if (model.reg_value(REG_STATIC + 4 * i) != 0)
        write(strap, REG_STATIC + 4 * i, 32'h0);
  endtask

  task automatic set_coefficient(int gate, int column, int value);
    write(strap, REG_MATRIX + 32 * gate + 4 * column, 32'(value));
  endtask

  task automatic set_offset(int gate, int value);
    write(strap, REG_OFFSET + 4 * gate, 32'(value));
  endtask

  task automatic set_static(int column, int value);
    write(strap, REG_STATIC + 4 * (column - 2), 32'(value));
  endtask

  // One DAC-only frame, started by a strobe. clamps is the number of
  // clamped updates that the stimulus is built to give, which the model
  // must agree with.
  task automatic dac_frame(int clamps, string what);
    longint clamped_start;
    clamped_start = model.clamped_updates;
    set_ctrl(strap, 1, 0, 0, 0, 0);
    run_frame(8000);
    set_ctrl(strap, 0, 0, 0, 0, 0);
    if (model.clamped_updates - clamped_start != clamps)
      model.fail($sformatf("stimulus: %s gave %0d clamped updates, built for %0d", what,
                           model.clamped_updates - clamped_start, clamps));
  endtask

  // ------------------------------------------------------------ sat_clamp
  // Each gate alone one LSB past each limit: 32,767 + 1/2 rounds up to
  // 32,768, and -32,768 - 1/2 - 2^-14 rounds to -32,769.
  task automatic test_sat_clamp();
    watchdog_ns = 1.5e6;
    place_accesses = 1;
    sense_mode = SENSE_OFF;
    expect_dac_sat(0, "after reset");
    zero_coefficients();
    set_dwell(strap, 0, 0, 1);
    for (int gate = 0; gate < 8; gate++) begin
      for (int negative = 0; negative < 2; negative++) begin
        string what;
        what = $sformatf("gate %0d %s", gate, negative ? "below -32,768" : "above +32,767");
        set_raster(strap, negative ? 8193 : 8192, 0, 0, 0, 0, 0);
        set_offset(gate, negative ? -32768 : 32767);
        set_coefficient(gate, 0, negative ? -1 : 1);
        dac_frame(1, what);
        expect_dac_sat(1, what);
        write(strap, REG_STATUS, 32'h400);
        expect_dac_sat(0, {what, ", cleared"});
        set_offset(gate, 0);
        set_coefficient(gate, 0, 0);
      end
    end

    // back-to-back updates at the minimum dwell, the clamped one last and
    // then first
    set_offset(5, 32767);
    set_coefficient(5, 0, 1);
    set_raster(strap, 8189, 1, 3, 0, 0, 0);
    dac_frame(1, "last of four updates clamped");
    expect_dac_sat(1, "last of four updates clamped");
    write(strap, REG_STATUS, 32'h400);
    set_raster(strap, 8192, -1, 3, 0, 0, 0);
    dac_frame(1, "first of four updates clamped");
    expect_dac_sat(1, "first of four updates clamped");
    write(strap, REG_STATUS, 32'h400);

    // every gate far past both limits
    for (int gate = 0; gate < 8; gate++) begin
      set_offset(gate, gate[0] ? -32768 : 32767);
      set_coefficient(gate, 1, gate[0] ? -32768 : 32767);
    end
    set_raster(strap, 0, 0, 0, 32767, -32767, 1);
    dac_frame(1, "every gate far past a limit");
    expect_dac_sat(1, "every gate far past a limit");
    write(strap, REG_STATUS, 32'h400);
    expect_dac_sat(0, "every gate far past a limit, cleared");
  endtask

  // ------------------------------------------------------------ sat_exact
  // Words at +32,767 and -32,768 that need no clamp, some of them from a
  // rounding that ends exactly at the limit, then each limit crossed by one
  // LSB. v0 is 8,191 and 8,192, v1 is 32,767, v2 is -32,768 and v3 8,191.
  task automatic test_sat_exact();
    watchdog_ns = 1.5e6;
    place_accesses = 1;
    sense_mode = SENSE_OFF;
    zero_coefficients();
    write(strap, REG_STATUS, 32'h400);
    set_dwell(strap, 0, 0, 1);
    set_raster(strap, 8191, 1, 1, 32767, 0, 0);
    set_static(2, -32768);
    set_static(3, 8191);
    set_offset(0, 32767);
    set_offset(1, -32768);
    set_offset(2, 32767);
    set_coefficient(2, 3, 1);
    set_offset(3, -32768);
    set_coefficient(3, 0, -1);
    set_coefficient(4, 1, 16384);
    set_coefficient(5, 2, 16384);
    set_offset(6, -32767);
    set_coefficient(6, 0, -2);
    set_offset(7, 32766);
    set_coefficient(7, 0, 2);
    dac_frame(0, "words at the limits");
    if (dac_data !== {16'h7FFF, 16'h8000, 16'h8000, 16'h7FFF, 16'h8000, 16'h7FFF, 16'h8000, 16'h7FFF})
      model.fail($sformatf("stimulus: words at the limits came out as %h", dac_data));
    expect_dac_sat(0, "words at +32,767 and -32,768 without a clamp");

    // gate 2 at 32,767 + 1/2
    set_static(3, 8192);
    dac_frame(2, "gate 2 at 32,767 + 1/2");
    expect_dac_sat(1, "gate 2 at 32,767 + 1/2");
    write(strap, REG_STATUS, 32'h400);
    set_static(3, 8191);

    // gate 3 at -32,768 - 1/2 - 2^-14
    set_raster(strap, 8193, 0, 0, 32767, 0, 0);
    dac_frame(1, "gate 3 at -32,768 - 1/2 - 2^-14");
    expect_dac_sat(1, "gate 3 at -32,768 - 1/2 - 2^-14");
    write(strap, REG_STATUS, 32'h400);

    // gate 4 at 32,767 + 1 and gate 5 at -32,768 - 1, alone
    set_raster(strap, 8192, 0, 0, 32767, 0, 0);
    dac_frame(0, "words at the limits, v0 8,192");
    expect_dac_sat(0, "words at the limits, v0 8,192");
    set_offset(4, 1);
    dac_frame(1, "gate 4 at 32,768");
    expect_dac_sat(1, "gate 4 at 32,768");
    write(strap, REG_STATUS, 32'h400);
    set_offset(4, 0);
    set_offset(5, -1);
    dac_frame(1, "gate 5 at -32,769");
    expect_dac_sat(1, "gate 5 at -32,769");
    write(strap, REG_STATUS, 32'h400);
    expect_dac_sat(0, "gate 5 at -32,769, cleared");
  endtask

  // ------------------------------------------------------------ sat_partial
  // Every gate sums products of about 2^16 LSB that cancel, so that any
  // partial sum lies outside the 16-bit range while the final word is in
  // range, at a limit for the gates with an offset.
  task automatic test_sat_partial();
    watchdog_ns = 1.5e6;
    place_accesses = 1;
    sense_mode = SENSE_OFF;
    zero_coefficients();
    write(strap, REG_STATUS, 32'h400);
    set_dwell(strap, 0, 0, 1);
    set_static(2, 32767);
    set_static(3, 32767);
    set_static(4, -32768);
    set_static(5, -32768);
    set_static(6, 32767);
    set_static(7, -32768);
    for (int gate = 0; gate < 8; gate++) begin
      case (gate % 4)
        0: begin
          set_coefficient(gate, 2, 32767);
          set_coefficient(gate, 3, -32767);
        end
        1: begin
          set_coefficient(gate, 4, 32767);
          set_coefficient(gate, 5, -32767);
        end
        2: begin
          set_coefficient(gate, 3, -32768);
          set_coefficient(gate, 6, 32767);
          set_coefficient(gate, 0, 16);
        end
        default: begin
          set_coefficient(gate, 7, 32767);
          set_coefficient(gate, 5, -32767);
          set_coefficient(gate, 1, 16);
        end
      endcase
      set_offset(gate, (gate < 4) ? 0 : (gate[0] ? -32768 : 32767));
    end
    set_raster(strap, -1024, 1024, 3, 512, 512, 1);
    dac_frame(0, "cancelling products");
    expect_dac_sat(0, "partial sums outside the range, final words inside");

    // the same with one gate's final word one LSB past its limit
    set_offset(6, 32767);
    set_coefficient(6, 0, 16384);
    set_raster(strap, 3, 0, 0, 0, 0, 0);
    dac_frame(1, "cancelling products, gate 6 at 32,768");
    expect_dac_sat(1, "cancelling products, gate 6 at 32,768");
    write(strap, REG_STATUS, 32'h400);
    expect_dac_sat(0, "cancelling products, cleared");
  endtask

  // ------------------------------------------------------------ sat_clear
  task automatic set_saturation();
    set_ctrl(strap, 0, 0, 0, 0, 0);
    set_raster(strap, 8192, 0, 0, 0, 0, 0);
    set_offset(0, 32767);
    set_coefficient(0, 0, 1);
    dac_frame(1, "one clamped update");
  endtask

  task automatic test_sat_clear();
    watchdog_ns = 1.5e6;
    place_accesses = 1;
    sense_mode = SENSE_OFF;
    zero_coefficients();
    set_dwell(strap, 0, 0, 1);
    write(strap, REG_STATUS, 32'h400);
    expect_dac_sat(0, "cleared while clear");
    set_saturation();
    expect_dac_sat(1, "set");

    // writes that must leave it set
    write(strap, REG_STATUS, 32'h0);
    expect_dac_sat(1, "after writing 0");
    write_strb(strap, REG_STATUS, 32'h400, 4'hD);
    expect_dac_sat(1, "after writing 1 with pstrb[1] 0");
    write(strap, REG_STATUS, 32'h300);
    expect_dac_sat(1, "after clearing START_MISSED and CFG_ERR");
    write(strap, REG_STATUS, 32'hFFFF_FBFF);
    expect_dac_sat(1, "after writing 1 to every other bit");
    write(strap, REG_STATUS + 2, 32'h0);
    expect_dac_sat(1, "after writing 0 at paddr[1:0] = 2");

    // writing 1 through byte lane 1 alone clears it
    write_strb(strap, REG_STATUS, 32'h400, 4'h2);
    expect_dac_sat(0, "after writing 1 with pstrb 0010");
    write(strap, REG_STATUS, 32'h400);
    expect_dac_sat(0, "after writing 1 while clear");

    // It clears alone, and clearing START_MISSED leaves it set. A strobe
    // into a running frame sets START_MISSED.
    set_raster(strap, 8192, 0, 0, 0, 0, 0);
    set_dwell(strap, 400, 400, 1);
    set_ctrl(strap, 1, 0, 0, 0, 0);
    strobe();
    cycles(40);
    strobe();
    wait_quiet(4000);
    set_dwell(strap, 0, 0, 1);
    expect_status_bit(ST_START_MISSED, 1, "strobe into a running frame");
    expect_dac_sat(1, "set again");
    write(strap, REG_STATUS, 32'h400);
    expect_status_bit(ST_START_MISSED, 1, "after clearing DAC_SAT alone");
    expect_dac_sat(0, "after clearing DAC_SAT alone");
    set_saturation();
    write(strap, REG_STATUS, 32'h100);
    expect_status_bit(ST_START_MISSED, 0, "after clearing START_MISSED alone");
    expect_dac_sat(1, "after clearing START_MISSED alone");
    write(strap, REG_STATUS, 32'h700);
    expect_dac_sat(0, "after clearing every sticky bit");
  endtask

  // ------------------------------------------------------------ sat_collide
  // A one-pixel frame, whose update clamps, is started so that the update
  // comes offset cycles after the edge at which a clearing STATUS write
  // takes effect, or offset cycles after the access cycle of a STATUS read.
  // The APB access is set up lead apb_pclk cycles ahead, so that the strobe
  // can go out clamped_start it.
  task automatic collide(bit clear, int offset);
    int lead;
    realtime plan_ns;
    longint performed;
    longint update_cycle;
    longint strobe_cycle;
    bit [31:0] rdata;
    bit err;
    string what;
    lead = 14;
    if (clear)
      what = $sformatf("clearing write, update offset %0d", offset);
    else
      what = $sformatf("read, update offset %0d", offset);

    wait_quiet(4000);
    if (!clear)
      write(strap, REG_STATUS, 32'h400);
    performed = -1;
    while (performed < 0) begin
      @(negedge apb_pclk);
      plan_ns = $realtime + lead * apb_period;
      performed = access_cycle_of(plan_ns);
    end
    update_cycle = clear ? performed + 1 + offset : performed + offset;
    strobe_cycle = update_cycle - latency_cycles() - 3;
    if (strobe_cycle <= core_edges + 2) begin
      model.fail($sformatf("stimulus: %s needs a strobe in cycle %0d, now %0d", what, strobe_cycle, core_edges));
      return;
    end

    fork
      begin
        while (cycle < strobe_cycle - 1)
          @(cycle_done);
        strobe_request = 1;
      end
      begin
        repeat (lead - 1)
          @(negedge apb_pclk);
        access(own_address(REG_STATUS), clear, clear ? 32'h400 : 32'h0, clear ? 4'hF : 4'h0, rdata, err);
      end
    join
    if (last_setup_ns < plan_ns - 0.01 || last_setup_ns > plan_ns + 0.01) begin
      model.fail($sformatf("stimulus: %s set up at %0.2f ns, planned at %0.2f ns", what, last_setup_ns, plan_ns));
      return;
    end
    wait_quiet(4000);
    if (model.sat_cycles.size() == 0 || model.sat_cycles[model.sat_cycles.size() - 1] != update_cycle) begin
      model.fail($sformatf("stimulus: %s, the clamped update was not in cycle %0d", what, update_cycle));
      return;
    end

    if (clear) begin
      // A set at the edge of the clear wins.
      expect_dac_sat(offset >= 0, what);
    end
    else begin
      // A read in the cycle of the set may return either value.
      if (offset < 0 && rdata[ST_DAC_SAT] !== 1'b1)
        model.fail($sformatf("%s: DAC_SAT read %b, expected 1", what, rdata[ST_DAC_SAT]));
      if (offset > 0 && rdata[ST_DAC_SAT] !== 1'b0)
        model.fail($sformatf("%s: DAC_SAT read %b, expected 0", what, rdata[ST_DAC_SAT]));
    end
  endtask

  // A write of 1 to DAC_SAT with pstrb[1] = 0 leaves the flag set, also in
  // the cycle in which a refused strobe sets START_MISSED. The strobe is
  // offset cycles from the write's access cycle, inside a running frame
  // whose own update has set DAC_SAT.
  task automatic masked_clear(int offset);
    int lead;
    realtime plan_ns;
    longint performed;
    longint strobe_cycle;
    bit [31:0] rdata;
    bit err;
    string what;
    lead = 14;
    what = $sformatf("write with pstrb[1] 0, strobe offset %0d", offset);

    wait_quiet(4000);
    strobe();
    wait_stepping(100);
    cycles(latency_cycles() + 2);
    performed = -1;
    while (performed < 0) begin
      @(negedge apb_pclk);
      plan_ns = $realtime + lead * apb_period;
      performed = access_cycle_of(plan_ns);
    end
    strobe_cycle = performed + offset;

    fork
      begin
        while (cycle < strobe_cycle - 1)
          @(cycle_done);
        strobe_request = 1;
      end
      begin
        repeat (lead - 1)
          @(negedge apb_pclk);
        access(own_address(REG_STATUS), 1, 32'h400, 4'hD, rdata, err);
      end
    join
    if (last_setup_ns < plan_ns - 0.01 || last_setup_ns > plan_ns + 0.01)
      model.fail($sformatf("stimulus: %s set up at %0.2f ns, planned at %0.2f ns", what, last_setup_ns, plan_ns));
    cycles(10);
    expect_status_bit(ST_START_MISSED, 1, what);
    expect_dac_sat(1, what);
    write(strap, REG_STATUS, 32'h100);
  endtask

  task automatic test_sat_collide();
    watchdog_ns = 1.5e6;
    place_accesses = 1;
    sense_mode = SENSE_OFF;
    zero_coefficients();
    set_dwell(strap, 0, 0, 1);
    write(strap, REG_START_DELAY, 0);
    set_raster(strap, 8192, 0, 0, 0, 0, 0);
    set_offset(0, 32767);
    set_coefficient(0, 0, 1);
    write(strap, REG_STATUS, 32'h400);
    set_ctrl(strap, 1, 0, 0, 0, 0);
    for (int pass = 0; pass < 2; pass++)
      for (int offset = -4; offset <= 4; offset++) begin
        collide(1, offset);
        collide(0, offset);
      end

    set_dwell(strap, 300, 300, 1);
    for (int offset = -6; offset <= 2; offset++)
      masked_clear(offset);
    set_dwell(strap, 0, 0, 1);
  endtask

  // ------------------------------------------------------------ sat_enable
  task automatic test_sat_enable();
    longint clamped_start;
    watchdog_ns = 1.5e6;
    place_accesses = 1;
    sense_mode = SENSE_OFF;
    zero_coefficients();
    set_dwell(strap, 0, 0, 1);
    set_saturation();
    set_ctrl(strap, 1, 0, 0, 0, 0);
    set_ctrl(strap, 0, 0, 0, 0, 0);
    expect_dac_sat(1, "after ENABLE fell");
    set_ctrl(strap, 1, 0, 1, 1, 1);
    set_ctrl(strap, 0, 0, 0, 0, 0);
    expect_dac_sat(1, "after ENABLE, BIN, X_TRI and Y_TRI rose and fell");

    // ENABLE cleared during a frame whose last two updates clamp: the frame
    // completes and sets the flag
    write(strap, REG_STATUS, 32'h400);
    set_raster(strap, 8188, 1, 5, 0, 0, 0);
    set_dwell(strap, 300, 300, 1);
    set_ctrl(strap, 1, 0, 0, 0, 0);
    clamped_start = model.clamped_updates;
    strobe();
    wait_stepping(100);
    set_ctrl(strap, 0, 0, 0, 0, 0);
    if (model.pixel > 1)
      model.fail("stimulus: ENABLE fell after the third pixel");
    expect_dac_sat(0, "ENABLE fell before the clamped updates");
    wait_quiet(8000);
    if (model.clamped_updates - clamped_start != 2)
      model.fail("stimulus: the frame did not end with two clamped updates");
    expect_dac_sat(1, "clamped updates after ENABLE fell");
    set_dwell(strap, 0, 0, 1);
  endtask

  // ------------------------------------------------------------ sat_reset
  task automatic test_sat_reset();
    bit [31:0] rdata;
    bit err;
    watchdog_ns = 1.5e6;
    place_accesses = 0;
    sense_mode = SENSE_OFF;
    zero_coefficients();
    set_dwell(strap, 0, 0, 1);
    set_saturation();
    expect_dac_sat(1, "set");

    // the APB reset alone leaves it
    @(negedge apb_pclk);
    apb_presetn = 0;
    #(reset_min);
    apb_presetn = 1;
    after_apb_release();
    expect_dac_sat(1, "after the APB reset alone");

    // the core reset clears it
    cycles(10);
    core_rst_n = 0;
    #(reset_min);
    core_rst_n = 1;
    err = 1;
    for (int tries = 0; tries < 6 && err; tries++)
      access(own_address(REG_STATUS), 0, 32'h0, 4'h0, rdata, err);
    if (err || rdata[ST_DAC_SAT] !== 1'b0)
      model.fail($sformatf("after the core reset: STATUS %h, pslverr %b", rdata, err));
    wait_init();
    expect_dac_sat(0, "after the core reset and the initial clear");

    // both resets at their minimum length
    set_saturation();
    expect_dac_sat(1, "set again");
    reset_both(reset_min);
    after_apb_release();
    err = 1;
    for (int tries = 0; tries < 6 && err; tries++)
      access(own_address(REG_STATUS), 0, 32'h0, 4'h0, rdata, err);
    if (err || rdata[ST_DAC_SAT] !== 1'b0)
      model.fail($sformatf("after both resets: STATUS %h, pslverr %b", rdata, err));
    wait_init();
  endtask

  // ------------------------------------------------------------ info_rev
  task automatic test_info_rev();
    bit [31:0] rdata;
    bit [31:0] expected;
    bit err;
    watchdog_ns = 0.5e6;
    expected = {16'h0, 4'(METAL_REV), 4'(model.lanes), 6'h0, 2'(strap)};
    for (int pass = 0; pass < 2; pass++) begin
      access(own_address(REG_INFO), 0, 32'h0, 4'h0, rdata, err);
      if (err !== 1'b0 || rdata !== expected)
        model.fail($sformatf("INFO read %h with pslverr %b, expected %h (METAL_REV %0d, LANES %0d, ID %0d)", rdata, err,
                             expected, METAL_REV, model.lanes, strap));
      write(strap, REG_INFO, 32'hFFFF_FFFF);
    end
  endtask

  // ------------------------------------------------------------ saturate
  // DAC-only frames at the minimum dwell and binning frames with a sample
  // in every cycle, with coefficients that clamp about half of the
  // updates, while DAC_SAT is cleared and read back throughout
  task automatic test_saturate();
    longint target;
    longint clamped_before;
    longint updates_before;
    int reads_set;
    int reads_clear;
    int bound;
    bit [31:0] rdata;
    watchdog_ns = 2.0e6;
    place_accesses = 1;
    ready_mode = READY_HIGH;
    sense_mode = SENSE_FULL;
    reads_set = 0;
    reads_clear = 0;

    // X over the whole range, gate g at about (g + 1) / 4 of X
    for (int gate = 0; gate < 8; gate++) begin
      set_coefficient(gate, 0, (gate == 7) ? 32767 : 4096 * (gate + 1));
      set_coefficient(gate, 1, rng.range(-3000, 3000));
      for (int column = 2; column < 8; column++)
        set_coefficient(gate, column, rng.range(-2000, 2000));
      set_offset(gate, rng.range(-2000, 2000));
    end
    set_statics(strap, 5000);
    clamped_before = model.clamped_updates;
    updates_before = model.updates_seen;

    for (int kind = 0; kind < 2; kind++) begin
      if (kind == 0) begin
        set_raster(strap, -32768, 4369, 15, 30000, -8571, 7);
        set_dwell(strap, 0, 0, 1);
        model.spacing_on = 1;
        model.spacing_serial = model.serial + 2;
      end
      else begin
        set_raster(strap, 32767, -4369, 15, -20000, 5000, 7);
        set_dwell(strap, 0, 0, 4);
      end
      frame_cycles_bound(bound);
      set_ctrl(strap, 1, 0, kind == 1, 0, 0);
      wait_idle(bound);
      target = model.binned_frames + model.dac_frames + 3;
      write(strap, REG_CTRL, (kind == 1) ? 32'h7 : 32'h3);
      while (model.binned_frames + model.dac_frames < target - 1) begin
        write(strap, REG_STATUS, 32'h400);
        read_status(rdata);
        if (rdata[ST_DAC_SAT])
          reads_set++;
        else
          reads_clear++;
      end
      while (!model.stepping())
        @(cycle_done);
      write(strap, REG_CTRL, (kind == 1) ? 32'h5 : 32'h1);
      wait_quiet(bound);
      model.spacing_on = 0;
    end

    write(strap, REG_STATUS, 32'h400);
    expect_dac_sat(0, "cleared after the run");
    if (model.max_spacing != model.mac_cycles || model.min_spacing != model.mac_cycles)
      model.fail($sformatf("DAC updates %0d to %0d cycles apart at the minimum dwell, expected %0d",
                           model.min_spacing, model.max_spacing, model.mac_cycles));
    $display("vma_tb: %0d of %0d updates clamped, DAC_SAT read 1 %0d times and 0 %0d times",
             model.clamped_updates - clamped_before, model.updates_seen - updates_before, reads_set, reads_clear);
    if ((model.clamped_updates - clamped_before) * 5 < model.updates_seen - updates_before ||
        (model.clamped_updates - clamped_before) * 5 > 4 * (model.updates_seen - updates_before) ||
        reads_set < 10 || reads_clear < 10)
      model.fail("stimulus: the run did not clamp a mixed share of the updates");
  endtask

  // ---------------------------------------------------------------------------
  // Run control
  // ---------------------------------------------------------------------------

  initial begin
    powered = 0;
    core_rst_n = 1;
    apb_presetn = 1;
    scan_en = 0;
    scan_mode = 0;
    read_options("workload");
    strap = 1;
    if (test == "resets")
      strap = seed % 4;
    apb_offset = (test == "resets") ? 1.0 + real'(rng.range(0, 1900)) / 100.0 : 3.1;
    id_strap = 2'(strap);
    east_id = (strap + 1) % 4;
    model = new("vma", strap);
    model.trace = $test$plusargs("trace");
    reset_min = 100.0;
    watchdog_ns = 4.0e6;
    apb.set_clocks(core_period, apb_period);
    clocks_on = 1;
    $display("vma_tb: test %s seed %0d core period %.3f ns APB period %.1f ns offset %.2f ns ID %0d", test, seed,
             core_period, apb_period, apb_offset, strap);

    // Both resets start high and fall once each clock has run two edges, so
    // that the synchronized resets fall too. From a zero or random start, an
    // RTL flop behind a closed clock gate (the initial clear) takes its
    // asynchronous reset only on that falling edge.
    #(80.0);
    powered = 1;
    reset_both((test == "resets") ? reset_min : 200.0);
    after_apb_release();
    read_lanes(strap, model);
    check_read(strap, REG_INFO);
    $display("FIGURE mac_lanes %0d", model.lanes);
    wait_init();

    begin
      string names[$];
      names = test_names(test);
      foreach (names[i]) begin
        if (i > 0) begin
          wait_quiet(200000);
          watchdog_base = $realtime;
        end
        run_test(names[i]);
      end
    end

    wait_quiet(200000);
    cycles(20);
    finish();
  end

  // A run takes a comma-separated list of tests, and dac_sat stands for
  // every directed test of the saturation flag.
  function automatic string_list_t test_names(string list);
    string_list_t names;
    int start;
    start = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        string name;
        name = list.substr(start, i - 1);
        if (name == "dac_sat")
          names = {names, '{"sat_clamp", "sat_exact", "sat_partial", "sat_clear", "sat_collide", "sat_enable",
                             "sat_reset", "info_rev"}};
        else
          names.push_back(name);
        start = i + 1;
      end
    return names;
  endfunction

  task automatic run_test(string name);
    case (name)
      "workload":     test_workload();
      "forward":      test_forward();
      "frames":       test_frames();
      "extremes":     test_extremes();
      "matrix":       test_matrix();
      "sweeps":       test_sweeps();
      "settle":       test_settle();
      "resize":       test_resize();
      "apb":          test_apb();
      "resets":       test_resets();
      "reset_access": test_reset_access();
      "sat_clamp":    test_sat_clamp();
      "sat_exact":    test_sat_exact();
      "sat_partial":  test_sat_partial();
      "sat_clear":    test_sat_clear();
      "sat_collide":  test_sat_collide();
      "sat_enable":   test_sat_enable();
      "sat_reset":    test_sat_reset();
      "info_rev":     test_info_rev();
      "saturate":     test_saturate();
      default:        model.fail($sformatf("unknown test %s", name));
    endcase
  endtask

  function automatic int model_errors();
    return model.errors;
  endfunction

  task automatic finish();
    if (model.updates_seen == 0 && test != "apb" && test != "info_rev")
      model.fail("no DAC update was seen in the run");
    $display("vma_tb: %0d DAC updates, %0d beats, %0d binning and %0d DAC-only frames, largest latency %0d",
             model.updates_seen, model.beats, model.binned_frames, model.dac_frames, model.max_latency);
    $display("FIGURE apb_access_min_cycles %0d", apb.shortest_access);
    $display("FIGURE apb_access_max_cycles %0d", apb.longest_access);
    if (model.errors == 0 && apb_errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d model and %0d APB errors", model.errors, apb_errors);
    $finish;
  endtask

endmodule
