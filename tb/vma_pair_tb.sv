// -----------------------------------------------------------------------------
// vma_pair_tb.sv : testbench of the two-instance row
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module vma_pair_tb;

  import vma_model_pkg::*;

  vma_model model[2];

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------

  `include "tb/vma_row_nets.svh"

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
    .*,
    .e_apb_prdata  (32'h0),
    .e_apb_pready  (1'b1),
    .e_apb_pslverr (1'b1),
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
    .scan_in       (16'h0000)
  );

  `include "tb/vma_bench_common.svh"

  // ---------------------------------------------------------------------------
  // APB pass-through check
  // ---------------------------------------------------------------------------

  // Outside an access owned by ID0 or ID1 the row answers with the east
  // tie-off, and read data is 0 except in an owned read's ready cycle.
  always @(negedge apb_pclk) begin
    #1;
    if ({e_apb_paddr, e_apb_psel, e_apb_penable, e_apb_pwrite, e_apb_pwdata, e_apb_pstrb, e_apb_pprot} !==
        {w_apb_paddr, w_apb_psel, w_apb_penable, w_apb_pwrite, w_apb_pwdata, w_apb_pstrb, w_apb_pprot})
      apb_fail("east request outputs of the row differ from its west inputs");
    if (apb_reset_seen) begin
      bit own;
      own = apb.in_access && apb.access_addr[11] == 1'b0 && apb_presetn === 1'b1;
      if (!own && {w_apb_pready, w_apb_pslverr} !== 2'b11)
        apb_fail($sformatf("pready/pslverr %b%b outside an owned access, expected the east tie-off", w_apb_pready,
                           w_apb_pslverr));
      if (!(own && !apb.access_write && w_apb_pready === 1'b1) && w_apb_prdata !== 32'h0)
        apb_fail($sformatf("row read data %h outside an owned read's ready cycle", w_apb_prdata));
    end
  end

  // ---------------------------------------------------------------------------
  // Core-side stimulus and models
  // ---------------------------------------------------------------------------

  sense_mode_t sense_mode[2];
  int          sense_percent[2];
  int          sense_gap[2];
  int          sense_value[2];
  int          sense_idle[2];
  ready_mode_t ready_mode[2];
  int          ready_percent[2];
  bit          mid_strobe_next;
  longint      first_update[2];

  initial begin
    for (int i = 0; i < 2; i++) begin
      sense_mode[i] = SENSE_OFF;
      sense_percent[i] = 70;
      sense_gap[i] = 0;
      sense_value[i] = 0;
      sense_idle[i] = 0;
      ready_mode[i] = READY_HIGH;
      ready_percent[i] = 50;
      first_update[i] = -1;
      sensor_data[i] = 0;
      sensor_valid[i] = 0;
      axis_tready[i] = 0;
    end
    mid_strobe_next = 0;
  end

  // The strobe reaches ID1 through ID0's input register, so ID1 sees it one
  // cycle later, and not at all from a cycle in which ID0 was in reset. That
  // register's output lies inside the row, so ID0's model is given the same
  // expectation, and ID1's model checks the row's e_frame_start.
  always @(negedge core_clk) begin
    bit mid_strobe;
    for (int i = 0; i < 2; i++) begin
      bit valid;
      int data;
      sense_cycle(sense_mode[i], sense_percent[i], sense_gap[i], sense_value[i], sample_hash(2 * longint'(cycle) + i),
                  sense_idle[i], sense_idle[i], valid, data);
      sensor_valid[i] = valid;
      sensor_data[i] = 16'(data);
      axis_tready[i] = ready_cycle(ready_mode[i], ready_percent[i], 2'(3 - i));
    end

    w_frame_start = strobe_request | strobe_hold;
    strobe_request = 0;
    mid_strobe = mid_strobe_next && core_rst_n === 1'b1;

    model[0].core_cycle(longint'(cycle), core_rst_n, w_frame_start, sensor_valid[0], $signed(sensor_data[0]),
                        dac_update[0], dac_data[0], mid_strobe, axis_tvalid[0], axis_tdata[0], axis_tuser[0],
                        axis_tlast[0], axis_tready[0]);
    model[1].core_cycle(longint'(cycle), core_rst_n, mid_strobe, sensor_valid[1], $signed(sensor_data[1]),
                        dac_update[1], dac_data[1], e_frame_start, axis_tvalid[1], axis_tdata[1], axis_tuser[1],
                        axis_tlast[1], axis_tready[1]);
    mid_strobe_next = w_frame_start && !model[0].in_reset;

    for (int i = 0; i < 2; i++)
      if (dac_update[i] === 1'b1 && first_update[i] < 0)
        first_update[i] = longint'(cycle);
    -> cycle_done;
  end

  // The value that core_rst_n settles to at time 0 is not a release.
  bit powered;

  always @(core_rst_n)
    for (int i = 0; i < 2; i++)
      if (model[i] != null && powered)
        model[i].core_reset_edge(core_rst_n, $realtime, longint'(cycle), clear_of_core_edge());

  // ---------------------------------------------------------------------------
  // Waiting
  // ---------------------------------------------------------------------------

  function automatic bit row_idle();
    return model[0].idle() && model[1].idle();
  endfunction

  function automatic bit row_quiet();
    return model[0].quiet() && model[1].quiet();
  endfunction

  task automatic wait_idle(int limit);
    `VMA_WAIT_CYCLES(row_idle(), limit)
    if (!row_idle())
      model[model[0].idle() ? 1 : 0].fail($sformatf("raster still busy after %0d cycles", limit));
  endtask

  task automatic wait_quiet(int limit);
    `VMA_WAIT_CYCLES(row_quiet(), limit)
    if (!row_quiet())
      model[model[0].quiet() ? 1 : 0].fail($sformatf("frames still running or draining after %0d cycles", limit));
    cycles(PIPE_SLACK + 4);
  endtask

  task automatic wait_init();
    while (!model[0].init_done_certain(longint'(cycle)) || !model[1].init_done_certain(longint'(cycle)))
      @(cycle_done);
  endtask

  // ---------------------------------------------------------------------------
  // Accesses
  // ---------------------------------------------------------------------------

  // Each owned access that crosses the bridge flips the instance's request
  // toggle, and either reset clears it.
  int owned_count[2];

  initial begin
    owned_count[0] = 0;
    owned_count[1] = 0;
  end

  always @(negedge core_rst_n or negedge apb_presetn) begin
    owned_count[0] = 0;
    owned_count[1] = 0;
  end

  task automatic serve();
    int target;
    int refused;
    int reset_kind;
    bit aborted;
    bit fresh;
    longint setup_cycle;
    longint done_cycle;
    realtime setup_ns;
    realtime done_ns;
    int waits;
    bit [31:0] rdata;
    bit err;
    target = int'(server_address[11:10]);
    refused = 0;
    fresh = apb_fresh;
    apb_fresh = 0;

    if (early_access) begin
      serve_early();
      return;
    end

    if (target < 2)
      model[target].access_begin(int'(server_address[9:0]), server_write, server_wdata, server_strb,
                                 longint'(cycle), refused);
    apb.access(server_address, server_write, server_wdata, server_strb, rdata, err, aborted, setup_cycle, done_cycle,
               setup_ns, done_ns, waits);
    if (model[0].trace)
      trace_access(rdata, err, aborted, setup_cycle, done_cycle);
    server_rdata = rdata;
    server_err = err;
    if (aborted) begin
      if (target < 2)
        model[target].access_abandoned(int'(server_address[9:0]), server_write, server_wdata, server_strb, setup_ns);
      return;
    end

    if (target < 2) begin
      if (err === 1'b0 || refused != 0)
        owned_count[target]++;
      reset_kind = model[target].reset_class(setup_ns, done_ns, core_rst_n);
      model[target].access_end(int'(server_address[9:0]), server_write, server_wdata, server_strb, rdata, err,
                               setup_cycle, done_cycle, refused, reset_kind, waits, setup_ns);
      check_waits(waits, fresh, reset_kind, err);
    end
    else if (err !== 1'b1 || rdata !== 32'h0 || waits != 0)
      apb_fail($sformatf("access to unpopulated ID %0d: pslverr %b data %h after %0d wait states", target, err,
                         rdata, waits));
  endtask

  // ---------------------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------------------

  // two coefficients a gate, for the short reloads after a core reset
  task automatic load_sparse(int id);
    for (int g = 0; g < 8; g++) begin
      write(id, REG_MATRIX + 32 * g + 4 * g, 32'(rng.range(-16384, 16384)));
      write(id, REG_MATRIX + 32 * g + 4 * ((g + 3) % 8), 32'(rng.range(-16384, 16384)));
      write(id, REG_OFFSET + 4 * g, 32'(rng.range(-1000, 1000)));
    end
  endtask

  task automatic read_short(int id);
    check_read(id, REG_STATUS);
    check_read(id, REG_CTRL);
    check_read(id, REG_FRAME_COUNT);
    check_read(id, REG_START_DELAY);
    for (int a = REG_X_START; a <= REG_INFO; a += 4)
      check_read(id, a);
    check_read(id, REG_STATIC + 4 * rng.range(0, 5));
    check_read(id, REG_OFFSET + 4 * rng.range(0, 7));
    check_read(id, REG_MATRIX + 4 * rng.range(0, 63));
  endtask

  // ---------------------------------------------------------------------------
  // Frames
  // ---------------------------------------------------------------------------

  task automatic frame_cycles_bound(output int bound);
    bound = 20000;
    for (int id = 0; id < 2; id++) begin
      int cycles_needed;
      cycles_needed = 4 * model[id].frame_pixels() * (int'(model[id].reg_value(REG_SAMPLES)) + 30 +
                                                      int'(model[id].reg_value(REG_SETTLE_PIXEL)) +
                                                      int'(model[id].reg_value(REG_SETTLE_LINE))) + 20000;
      if (cycles_needed > bound)
        bound = cycles_needed;
    end
  endtask

  // frames of both instances from one strobe, run to the end of their drains
  task automatic run_frame();
    int bound;
    frame_cycles_bound(bound);
    wait_idle(bound);
    strobe();
    cycles(4);
    wait_quiet(bound);
  endtask

  // FREE_RUN set on both idle rasters, then cleared in the middle of a frame
  // once each instance has started the given number of frames
  task automatic run_frames_free(int frames);
    int bound;
    longint target[2];
    bit [31:0] control[2];
    frame_cycles_bound(bound);
    wait_idle(bound);
    for (int id = 0; id < 2; id++) begin
      control[id] = model[id].reg_value(REG_CTRL) & ~32'h2;
      target[id] = model[id].binned_frames + model[id].dac_frames + frames;
      write(id, REG_CTRL, control[id] | 32'h3);
    end
    for (int id = 0; id < 2; id++) begin
      while (model[id].binned_frames + model[id].dac_frames < target[id] - 1)
        @(cycle_done);
      while (!model[id].stepping())
        @(cycle_done);
      write(id, REG_CTRL, control[id] | 32'h1);
    end
    wait_quiet(bound);
  endtask

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------

  // ------------------------------------------------------------ apb
  task automatic test_apb();
    bit [31:0] rdata;
    bit err;
    offset_list_t settings;
    int unmapped[] = '{'h01C, 'h02C, 'h058, 'h05C, 'h080, 'h09C, 'h0FC, 'h200, 'h2A4, 'h3FC};
    int sampled[] = '{REG_START_DELAY, REG_X_START, REG_X_STEP, REG_X_COUNT, REG_Y_START, REG_Y_STEP, REG_Y_COUNT,
                      REG_SETTLE_PIXEL, REG_SETTLE_LINE, REG_SAMPLES, REG_STATIC + 12, REG_OFFSET + 20,
                      REG_MATRIX + 4 * 9, REG_MATRIX + 4 * 58};
    watchdog_ns = 1.5e6;

    settings = setting_registers();

    // reset values
    read_all(0);
    read_all(1);

    // every data bit of every register at both values, one instance holding
    // the complement of the other
    for (int pass = 0; pass < 3; pass++) begin
      for (int id = 0; id < 2; id++)
        foreach (settings[i]) begin
          bit [31:0] value;
          case (pass)
            0:       value = rng.next();
            1:       value = (id == 0) ? 32'hFFFF_FFFF : 32'h0;
            default: value = (id == 0) ? 32'h0 : 32'hFFFF_FFFF;
          endcase
          write(id, settings[i], value);
        end
      for (int id = 0; id < 2; id++)
        foreach (settings[i])
          check_read(id, settings[i]);
    end

    // each byte lane of every register written alone, with the other lane's
    // data the complement of what that lane holds
    for (int lane = 0; lane < 2; lane++) begin
      for (int id = 0; id < 2; id++)
        foreach (settings[i])
          write_strb(id, settings[i], ~model[id].reg_value(settings[i]), 4'(1 << lane));
      for (int id = 0; id < 2; id++)
        foreach (settings[i])
          check_read(id, settings[i]);
    end

    for (int id = 0; id < 2; id++) begin
      write(id, REG_CTRL, 32'hFFFF_FFFE);
      check_read(id, REG_CTRL);
      write(id, REG_CTRL, 32'hFFFF_FFE1);
      check_read(id, REG_CTRL);
      write_strb(id, REG_CTRL, 32'hFFFF_FFFE, 4'h1);
      check_read(id, REG_CTRL);
      write_strb(id, REG_CTRL, 32'h0, 4'hE);
      check_read(id, REG_CTRL);
      write(id, REG_CTRL, 32'h0);
      check_read(id, REG_CTRL);
    end

    // byte strobes and paddr[1:0]
    for (int id = 0; id < 2; id++)
      foreach (sampled[i]) begin
        write(id, sampled[i], rng.next());
        write_strb(id, sampled[i], rng.next(), 4'(rng.range(0, 15)));
        check_read(id, sampled[i]);
        write_strb(id, sampled[i] + rng.range(1, 3), rng.next(), 4'hF);
        check_read(id, sampled[i] + rng.range(0, 3));
        check_read(1 - id, sampled[i]);
      end

    // unmapped addresses and read-only registers
    for (int id = 0; id < 2; id++) begin
      foreach (unmapped[i]) begin
        write(id, unmapped[i], rng.next());
        check_read(id, unmapped[i]);
      end
      write(id, REG_FRAME_COUNT, 32'hFFFF);
      write(id, REG_INFO, 32'hFFFF_FFFF);
      write(id, REG_STATUS, 32'hFFFF_FCFF);
      check_read(id, REG_FRAME_COUNT);
      check_read(id, REG_INFO);
      check_read(id, REG_STATUS);
    end

    // unpopulated IDs end at the east tie-off and change nothing
    for (int id = 2; id < 4; id++)
      foreach (sampled[i]) begin
        access({2'(id), 10'(sampled[i])}, 1, rng.next(), 4'hF, rdata, err);
        access({2'(id), 10'(rng.next())}, 0, 0, 0, rdata, err);
      end
    for (int id = 0; id < 2; id++)
      foreach (sampled[i])
        check_read(id, sampled[i]);

    // MATRIX and OFFSET refused in the enabled instance only
    for (int id = 0; id < 2; id++) begin
      load_matrix(id, 16384, 1500);
      set_statics(id, 6000);
      set_raster(id, -100 + 60 * id, 40, 7 - id, 100, -40, 3 + id);
      set_dwell(id, 6, 11, 1);
      write(id, REG_START_DELAY, 0);
    end
    set_ctrl(0, 1, 0, 0, 0, 0);
    for (int id = 0; id < 2; id++) begin
      write(id, REG_MATRIX + 4 * 18, 32'h3000 + id);
      write(id, REG_OFFSET + 4 * 2, 32'hFF00 + id);
      check_read(id, REG_MATRIX + 4 * 18);
      check_read(id, REG_OFFSET + 4 * 2);
    end

    // a second strobe into running frames sets START_MISSED in both
    set_ctrl(1, 1, 0, 0, 0, 0);
    write(0, REG_START_DELAY, 5);
    strobe();
    cycles(30);
    write(1, REG_MATRIX + 4 * 40, 32'h0F0F);
    strobe();
    cycles(20);
    for (int id = 0; id < 2; id++)
      check_read(id, REG_STATUS);

    // bits 8 and 9 written to other registers, or without pstrb[1], clear nothing
    write(1, REG_X_START, 32'h0000_0300);
    write(0, REG_STATIC + 8, 32'h0000_0300);
    for (int id = 0; id < 2; id++) begin
      write_strb(id, REG_STATUS, 32'h300, 4'hD);
      write(id, REG_STATUS, 32'h0);
      check_read(id, REG_STATUS);
      write(id, REG_STATUS, 32'h100);
      check_read(id, REG_STATUS);
    end
    wait_quiet(8000);

    // CFG_ERR in ID1 alone, while ID0 takes the same strobe
    write(1, REG_X_COUNT, 63);
    write(1, REG_Y_COUNT, 63);
    write(1, REG_START_DELAY, 7);
    strobe();
    cycles(30);
    for (int id = 0; id < 2; id++)
      check_read(id, REG_STATUS);
    write(1, REG_Y_START, 32'h0000_0200);
    check_read(1, REG_STATUS);
    write(1, REG_STATUS, 32'h200);
    check_read(1, REG_STATUS);
    wait_quiet(8000);
    for (int id = 0; id < 2; id++) begin
      check_read(id, REG_FRAME_COUNT);
      check_read(id, REG_STATUS);
    end

    // binning frames in both, then FRAME_COUNT
    write(1, REG_X_COUNT, 3);
    write(1, REG_Y_COUNT, 2);
    sense_mode[0] = SENSE_RANDOM;
    sense_mode[1] = SENSE_FULL;
    for (int id = 0; id < 2; id++) begin
      set_dwell(id, 2, 4, 2 + id);
      set_ctrl(id, 1, 0, 1, 0, 0);
    end
    for (int frame = 0; frame < 2; frame++) begin
      run_frame();
      for (int id = 0; id < 2; id++)
        check_read(id, REG_FRAME_COUNT);
    end

    // START_DELAY = R - 1 - ID aligns the first steps of the row
    for (int id = 0; id < 2; id++)
      set_ctrl(id, 1, 0, 0, 0, 0);
    write(0, REG_START_DELAY, 1);
    write(1, REG_START_DELAY, 0);
    check_alignment(0);

    // other delays move each instance by its own START_DELAY
    for (int delay = 0; delay < 8; delay++) begin
      write(0, REG_START_DELAY, delay);
      write(1, REG_START_DELAY, 7 - delay);
      check_alignment(2 * delay - 8);
    end

    // the strobe passes a disabled instance and starts only the other one
    for (int id = 0; id < 2; id++) begin
      set_ctrl(id, 0, 0, 0, 0, 0);
      check_alignment(0, id);
      check_read(id, REG_STATUS);
      check_read(id, REG_FRAME_COUNT);
      set_ctrl(id, 1, 0, 0, 0, 0);
    end
    for (int id = 0; id < 2; id++)
      check_read(id, REG_FRAME_COUNT);
  endtask

  // Strobe both instances and compare their first DAC updates: ID0's should
  // come offset cycles after ID1's. A disabled instance makes none.
  task automatic check_alignment(int offset, int disabled = -1);
    first_update[0] = -1;
    first_update[1] = -1;
    wait_idle(20000);
    strobe();
    cycles(60);
    for (int id = 0; id < 2; id++)
      if ((first_update[id] < 0) != (id == disabled))
        model[id].fail($sformatf("first DAC update in cycle %0d after the strobe, %s", first_update[id],
                                 (id == disabled) ? "expected none while disabled" : "expected one"));
    if (disabled < 0 && first_update[0] - first_update[1] != offset)
      model[0].fail($sformatf("first dac_update of ID0 in cycle %0d and of ID1 in cycle %0d, expected %0d apart",
                              first_update[0], first_update[1], offset));
    wait_quiet(20000);
  endtask

  // ------------------------------------------------------------ frames
  task automatic test_frames();
    longint mark;
    watchdog_ns = 2.5e6;
    for (int id = 0; id < 2; id++) begin
      load_matrix(id, 12000 + 4000 * id, 800);
      set_statics(id, 9000);
      write(id, REG_STATUS, 32'h300);
    end

    // free-running binning frames, sawtooth in ID0 and triangle in ID1
    sense_mode[0] = SENSE_RANDOM;
    sense_percent[0] = 80;
    sense_mode[1] = SENSE_RANDOM;
    sense_percent[1] = 65;
    ready_mode[0] = READY_RANDOM;
    ready_percent[0] = 50;
    ready_mode[1] = READY_HIGH;
    set_raster(0, -300, 40, 7, 200, -25, 3);
    set_dwell(0, 1, 3, 2);
    set_raster(1, 500, -60, 5, -100, 30, 4);
    set_dwell(1, 2, 5, 3);
    set_ctrl(0, 1, 0, 1, 0, 0);
    set_ctrl(1, 1, 0, 1, 1, 1);
    run_frames_free(3);
    for (int id = 0; id < 2; id++) begin
      check_read(id, REG_STATUS);
      check_read(id, REG_FRAME_COUNT);
    end

    // strobed frames, aligned across the row
    write(0, REG_START_DELAY, 1);
    write(1, REG_START_DELAY, 0);
    ready_mode[0] = READY_HIGH;
    ready_mode[1] = READY_RANDOM;
    ready_percent[1] = 40;
    set_ctrl(0, 1, 0, 1, 1, 1);
    set_ctrl(1, 1, 0, 1, 0, 0);
    run_frame();
    run_frame();

    // tready low in ID1 for longer than a frame: its swap waits, a strobe in
    // the wait sets START_MISSED, and no sum is lost
    set_raster(1, 10, 10, 7, -10, 10, 3);
    set_dwell(1, 0, 0, 2);
    ready_mode[1] = READY_LOW;
    strobe();
    wait_idle(10000);
    strobe();
    while (!model[1].waiting() || !model[0].idle())
      @(cycle_done);
    cycles(20);
    check_read(1, REG_STATUS);
    strobe();
    cycles(20);
    for (int id = 0; id < 2; id++)
      check_read(id, REG_STATUS);
    cycles(1500);
    check_read(1, REG_STATUS);
    mark = model[1].drain_done;
    ready_mode[1] = READY_HIGH;
    while (model[1].drain_done == mark)
      @(cycle_done);
    wait_quiet(10000);
    for (int id = 0; id < 2; id++) begin
      check_read(id, REG_STATUS);
      write(id, REG_STATUS, 32'h100);
      check_read(id, REG_STATUS);
      check_read(id, REG_FRAME_COUNT);
    end

    // Clear-on-read: a 144-pixel frame drains against back-pressure, a
    // 1-pixel frame takes the other buffer, and the next 144-pixel frame
    // lands in the drained one, where any word left uncleared would show.
    sense_mode[0] = SENSE_FULL;
    sense_mode[1] = SENSE_RANDOM;
    sense_percent[1] = 90;
    ready_mode[0] = READY_SLOW;
    ready_mode[1] = READY_RANDOM;
    ready_percent[1] = 30;
    for (int id = 0; id < 2; id++) begin
      set_raster(id, -1200 + 100 * id, 100, 11, 1100, -100, 11);
      set_dwell(id, 0, 0, 1);
      set_ctrl(id, 1, 0, 1, id, 0);
    end
    strobe();
    wait_idle(20000);
    for (int id = 0; id < 2; id++)
      set_raster(id, 5, 0, 0, 5, 0, 0);
    strobe();
    wait_idle(20000);
    ready_mode[0] = READY_HIGH;
    ready_mode[1] = READY_HIGH;
    for (int id = 0; id < 2; id++)
      set_raster(id, -1200, 100, 11, 1100, -100, 11);
    run_frame();
    for (int id = 0; id < 2; id++)
      check_read(id, REG_FRAME_COUNT);
  endtask

  // ------------------------------------------------------------ forward
  task automatic test_forward();
    watchdog_ns = 2.0e6;
    for (int id = 0; id < 2; id++) begin
      load_matrix(id, 16384, 500);
      set_statics(id, 3000);
    end

    // same-pixel samples 1 to 5 cycles apart
    set_raster(0, 100, -3, 3, -50, 7, 1);
    set_raster(1, -40, 9, 2, 60, -5, 2);
    for (int id = 0; id < 2; id++) begin
      set_dwell(id, 1, 2, 6);
      set_ctrl(id, 1, 0, 1, 0, 0);
      sense_mode[id] = SENSE_GAP;
    end
    for (int gap = 0; gap <= 4; gap++) begin
      sense_gap[0] = gap;
      sense_gap[1] = (gap + 2) % 5;
      run_frame();
    end
    for (int id = 0; id < 2; id++) begin
      sense_mode[id] = SENSE_RANDOM_GAP;
      set_raster(id, 0, 11 + id, 7, 0, -13, 3 - id);
      set_dwell(id, 0, 1, 16);
    end
    run_frame();

    // 1-, 2- and 3-pixel frames back to back, every sample constant
    sense_mode[0] = SENSE_CONSTANT;
    sense_value[0] = 100;
    sense_mode[1] = SENSE_CONSTANT;
    sense_value[1] = -77;
    for (int pixels = 1; pixels <= 3; pixels++) begin
      for (int id = 0; id < 2; id++) begin
        set_dwell(id, 0, 0, 4 - id);
        set_raster(id, -5, 5, pixels - 1, 9, 0, 0);
      end
      run_frames_free(4);
    end

    // strobes as soon as each swap has happened
    for (int id = 0; id < 2; id++) begin
      sense_mode[id] = SENSE_FULL;
      set_raster(id, 0, 1, id, 0, 0, 0);
    end
    for (int i = 0; i < 3; i++) begin
      wait_idle(2000);
      strobe();
    end
    wait_quiet(5000);
  endtask

  // ------------------------------------------------------------ sweeps
  task automatic test_sweeps();
    watchdog_ns = 2.5e6;
    for (int id = 0; id < 2; id++) begin
      load_matrix(id, 16384, 2000);
      set_statics(id, 5000);
      sense_mode[id] = SENSE_RANDOM;
      sense_percent[id] = 75;
      ready_mode[id] = READY_RANDOM;
      ready_percent[id] = 60;
    end

    // both axes in both modes; ID1 takes the opposite modes of ID0
    for (int mode = 0; mode < 4; mode++) begin
      for (int id = 0; id < 2; id++) begin
        int modes;
        modes = (id == 0) ? mode : 3 - mode;
        set_ctrl(id, 0, 0, 0, 0, 0);
        set_raster(id, -2000 + 300 * mode, 450 - 100 * id, 4, 1500, -333, 3 + id);
        set_dwell(id, 2, 5, 2);
        set_ctrl(id, 1, 0, 1, modes % 2, modes / 2);
      end
      run_frames_free(2);
      for (int id = 0; id < 2; id++) begin
        int modes;
        modes = (id == 0) ? mode : 3 - mode;
        set_ctrl(id, 0, 0, 0, 0, 0);
        set_raster(id, 20000, -3001, 6, -25000, 9000, 4);
        set_dwell(id, 0, 9, 1);
        set_ctrl(id, 1, 0, 0, modes % 2, modes / 2);
      end
      run_frames_free(2);
    end

    // Y direction by the parity of frames of any kind accepted since
    // ENABLE rose, Y_TRI frames or not
    for (int id = 0; id < 2; id++) begin
      set_ctrl(id, 0, 0, 0, 0, 0);
      set_raster(id, -1500, 400, 3, 2000, -700, 4 - id);
      set_dwell(id, 1, 4, 2);
      set_ctrl(id, 1, 0, 0, 0, 0);
    end
    run_frame();
    for (int id = 0; id < 2; id++)
      set_ctrl(id, 1, 0, 1, 0, 1);
    run_frame();
    run_frame();
    for (int id = 0; id < 2; id++)
      set_ctrl(id, 1, 0, 0, 1, 1);
    run_frame();
    for (int id = 0; id < 2; id++)
      set_ctrl(id, 1, 0, 1, 1, 0);
    run_frame();
    for (int id = 0; id < 2; id++)
      set_ctrl(id, 0, 0, 1, 0, 1);
    for (int id = 0; id < 2; id++)
      set_ctrl(id, 1, 0, 1, 0, 1);
    run_frame();

    // tall descending columns step y_index across 512
    for (int id = 0; id < 2; id++) begin
      set_ctrl(id, 0, 0, 0, 0, 0);
      set_raster(id, 1000 * id, 0, 0, -30000, 100 + 7 * id, 520 + 60 * id);
      set_dwell(id, 0, 0, 1);
      set_ctrl(id, 1, 0, 0, 0, 1);
    end
    run_frame();
    run_frame();

    // settling and sample counts past 512, then a binning descending column
    sense_mode[0] = SENSE_FULL;
    for (int id = 0; id < 2; id++) begin
      set_raster(id, 0, 100, 1, 0, 100, 0);
      set_dwell(id, 3 + 600 * id, 530 - 500 * id, 520 + 30 * id);
      set_ctrl(id, 1, 0, 1, 0, 0);
    end
    run_frame();
    for (int id = 0; id < 2; id++) begin
      set_dwell(id, 600 - 590 * id, 2 + 560 * id, 1);
      set_ctrl(id, 1, 0, 0, 0, 0);
    end
    run_frame();
    for (int id = 0; id < 2; id++) begin
      set_ctrl(id, 0, 0, 0, 0, 0);
      set_raster(id, 300, -20, 1 + id, 700, -50, 9 + 4 * id);
      set_dwell(id, 0, 1, 1);
      set_ctrl(id, 1, 0, 1, 1, 1);
    end
    run_frame();
    run_frame();

    // DAC words at both limits
    for (int id = 0; id < 2; id++) begin
      set_ctrl(id, 0, 0, 0, 0, 0);
      for (int g = 0; g < 8; g++)
        for (int j = 0; j < 8; j++)
          write(id, REG_MATRIX + 32 * g + 4 * j,
                32'(((g + j + id) % 3 == 0) ? -32768 : (((g + j + id) % 3 == 1) ? 32767 : rng.range(-32768, 32767))));
      for (int g = 0; g < 8; g++)
        write(id, REG_OFFSET + 4 * g, 32'((g[0] ^ id[0]) ? -32768 : 32767));
      for (int i = 0; i < 6; i++)
        write(id, REG_STATIC + 4 * i, 32'(i[0] ? -32768 : 32767));
      set_raster(id, 30000, 9000, 7, -32768, -20000, 3);
      set_dwell(id, 0, 0, 1);
      set_ctrl(id, 1, 0, 0, 0, 0);
    end
    run_frame();
    for (int id = 0; id < 2; id++) begin
      set_ctrl(id, 0, 0, 0, 0, 0);
      for (int g = 0; g < 8; g++)
        for (int j = 0; j < 8; j++)
          write(id, REG_MATRIX + 32 * g + 4 * j, (j != id) ? 32'h0 : ((g[0] ^ id[0]) ? 32'h8000 : 32'h7FFF));
      for (int g = 0; g < 8; g++)
        write(id, REG_OFFSET + 4 * g, 32'h0);
      set_raster(id, -32768, 16384, 4, -32768, 16384, 4);
      set_ctrl(id, 1, 0, 0, 0, 0);
    end
    run_frame();
  endtask

  // ------------------------------------------------------------ workload
  // DAC-only frames at the minimum dwell, binning frames with a sample in
  // every cycle and both readouts draining, then an idle window
  task automatic test_workload();
    watchdog_ns = 2.0e6;
    for (int id = 0; id < 2; id++) begin
      load_matrix(id, 20000, 3000);
      set_statics(id, 20000);
      sense_mode[id] = SENSE_FULL;
      ready_mode[id] = READY_HIGH;
      set_raster(id, -20000, 700, 15, 15000, -900, 7);
      set_dwell(id, 0, 0, 1);
      set_ctrl(id, 1, 0, 0, 0, 0);
      model[id].spacing_on = 1;
      model[id].spacing_serial = model[id].serial + 2;
    end
    run_frames_free(3);
    for (int id = 0; id < 2; id++) begin
      model[id].spacing_on = 0;
      set_raster(id, -16000, 1000, 15, -8000, 1000, 7);
      set_dwell(id, 0, 0, 8);
      set_ctrl(id, 1, 0, 1, 0, 0);
    end
    run_frames_free(3);

    for (int id = 0; id < 2; id++)
      set_ctrl(id, 0, 0, 0, 0, 0);
    sense_mode[0] = SENSE_OFF;
    sense_mode[1] = SENSE_OFF;
    cycles(2000);

    for (int id = 0; id < 2; id++) begin
      if (model[id].max_spacing != model[id].mac_cycles || model[id].min_spacing != model[id].mac_cycles)
        model[id].fail($sformatf("DAC updates %0d to %0d cycles apart at the minimum dwell, expected %0d",
                                 model[id].min_spacing, model[id].max_spacing, model[id].mac_cycles));
      if (model[id].offered == 0)
        model[id].fail("no sample was binned");
    end
    $display("FIGURE dac_update_cycles %0d", model[0].max_spacing > model[1].max_spacing ? model[0].max_spacing :
                                                                                          model[1].max_spacing);
    $display("FIGURE dac_latency_cycles %0d", model[0].max_latency > model[1].max_latency ? model[0].max_latency :
                                                                                           model[1].max_latency);
    $display("FIGURE binned_sample_pct %0d",
             (model[0].offered + model[1].offered == 0) ? 0 :
             (model[0].verified + model[1].verified) * 100 / (model[0].offered + model[1].offered));
  endtask

  // ------------------------------------------------------------ resets
  task automatic configure_after_core_reset();
    for (int id = 0; id < 2; id++) begin
      load_sparse(id);
      set_statics(id, 3000);
      set_raster(id, -40, 20, 1 + id, 40, -20, 1);
      set_dwell(id, 1, 2, 4 - id);
    end
  endtask

  // Each seed takes every other phase and transfer cycle, so the two seeds
  // together place the resets in each of them.
  task automatic test_resets();
    int length;
    int first;
    bit [31:0] rdata;
    bit err;
    watchdog_ns = 3.0e6;
    first = seed % 2;
    for (int id = 0; id < 2; id++) begin
      ready_mode[id] = READY_HIGH;
      sense_mode[id] = SENSE_FULL;
    end
    configure_after_core_reset();

    // APB reset alone while both cores run, in every phase of core_clk, with
    // both request toggles at 1; the last access of each instance is a W1C
    // that a replayed transfer would repeat
    for (int id = 0; id < 2; id++)
      set_raster(id, -1000, 37, 15, 500, -11, 7 + 8 * id);
    for (int id = 0; id < 2; id++)
      set_dwell(id, 5, 9, 1);
    for (int phase = first; phase < 8; phase += 2) begin
      for (int id = 0; id < 2; id++)
        write(id, REG_CTRL, 32'h1);
      wait_idle(8000);
      strobe();
      cycles(20);
      for (int id = 0; id < 2; id++) begin
        write(id, REG_Y_STEP, rng.next());
        if (owned_count[id] % 2 == 1)
          check_read(id, REG_INFO);
        write(id, REG_STATUS, 32'h100);
      end
      strobe();
      cycles(10);
      apb_reset_at_phase(phase);
      if (phase[0] && clear_of_apb_edge()) begin
        @(posedge apb_pclk);
        early_access = 1;
        write(phase / 4, REG_X_STEP, rng.next());
      end
      else
        after_apb_release();
      read_short(phase / 4);
      read_short(1 - phase / 4);
      if (phase < 2)
        read_all(1);
      wait_quiet(8000);
    end

    // an APB reset abandons an access in flight, which may or may not land
    for (int id = 0; id < 2; id++) begin
      fork
        write(id, REG_X_START, rng.next());
        begin
          @(posedge w_apb_penable);
          repeat (2 + id)
            @(posedge core_clk);
          apb_presetn = 0;
          #(reset_min);
          apb_presetn = 1;
        end
      join
      after_apb_release();
      check_read(id, REG_X_START);
      read_short(1 - id);
    end

    // minimum-length resets, alone and together, in each cycle of a bridge
    // transfer, from an idle, running or stalled start
    begin
      longint setup_cycle;
      longint done_cycle;
      realtime setup_ns;
      realtime done_ns;
      int waits;
      bit aborted;
      apb.access(address_of(0, REG_X_START), 1, 32'h55, 4'hF, rdata, err, aborted, setup_cycle, done_cycle,
                 setup_ns, done_ns, waits);
      if (err === 1'b0)
        owned_count[0]++;
      model[0].access_end(REG_X_START, 1, 32'h55, 4'hF, rdata, err, setup_cycle, done_cycle, 0, 0, waits, setup_ns);
      length = int'(done_cycle - setup_cycle) + 4;
    end
    for (int kind = 0; kind < 3; kind++) begin
      for (int k = (first + kind) % 2; k < length; k += 2) begin
        int start;
        int target;
        int id;
        bit core_hit;
        core_hit = kind != 1;
        id = rng.range(0, 1);
        start = rng.range(0, 2);
        target = reset_target();
        for (int i = 0; i < 2; i++)
          ready_mode[i] = READY_HIGH;
        if (start != 0 && model[0].init_done_certain(longint'(cycle))) begin
          for (int i = 0; i < 2; i++)
            write(i, REG_CTRL, (start == 1) ? 32'h1 : 32'h5);
          ready_mode[id] = (start == 2) ? READY_LOW : READY_HIGH;
          strobe();
          cycles(rng.range(10, 80));
        end
        if (model[0].trace)
          $display("trace %0d: reset kind %0d in transfer cycle %0d, start state %0d, write to %0d:%03h", cycle,
                   kind, k, start, id, target);
        fork
          write(id, target, rng.next());
          reset_in_transfer(kind, k);
        join
        wait (core_rst_n === 1'b1 && apb_presetn === 1'b1);
        if (kind != 0)
          after_apb_release();
        else
          @(negedge apb_pclk);
        // first access after the reset; after a core reset it may end with
        // pslverr until the reset's end has crossed
        check_read(id, target);
        if (core_hit) begin
          for (int i = 0; i < 2; i++)
            ready_mode[i] = READY_HIGH;
          for (int tries = 0; tries < 6; tries++)
            write(id, REG_CTRL, 32'h0);
        end
        read_short(id);
        if (core_hit) begin
          wait_init();
          configure_after_core_reset();
          for (int i = 0; i < 2; i++)
            write(i, REG_CTRL, 32'h5);
          strobe();
        end
        for (int i = 0; i < 2; i++)
          ready_mode[i] = READY_HIGH;
        wait_quiet(20000);
        for (int i = 0; i < 2; i++)
          write(i, REG_CTRL, 32'h0);
      end
    end

    // A core reset clears the sticky bits, an undrained frame and a frame
    // waiting for its swap, in both instances. The frames are larger than
    // the readout's read-ahead, so both buffers hold sums at the reset.
    for (int id = 0; id < 2; id++) begin
      ready_mode[id] = READY_LOW;
      write(id, REG_X_COUNT, 63);
      write(id, REG_Y_COUNT, 32);
      write(id, REG_CTRL, 32'h5);
    end
    strobe();
    cycles(10);
    for (int id = 0; id < 2; id++) begin
      write(id, REG_X_COUNT, 3 + id);
      write(id, REG_Y_COUNT, 3);
    end
    strobe();
    wait_idle(20000);
    strobe();
    while (!model[0].waiting() || !model[1].waiting())
      @(cycle_done);
    cycles(10);
    strobe();
    cycles(10);
    for (int id = 0; id < 2; id++)
      check_read(id, REG_STATUS);

    // an access that starts well inside a core reset ends at once with pslverr
    core_rst_n = 0;
    #(150.0);
    for (int i = 0; i < 4; i++)
      write(i % 2, REG_X_STEP, 32'h1111);
    #(100.0);
    core_rst_n = 1;
    for (int i = 0; i < 4; i++)
      write(i % 2, REG_X_STEP, 32'h2222);
    read_short(0);
    read_short(1);

    // A strobe held across the end of a core reset reaches ID1 and the
    // row's output only from the cycles after the row has left reset.
    strobe_across_core_reset();

    // a strobe during the initial clear starts nothing and sets START_MISSED
    for (int tries = 0; tries < 3; tries++)
      for (int id = 0; id < 2; id++)
        write(id, REG_CTRL, 32'h1);
    strobe();
    cycles(10);
    for (int id = 0; id < 2; id++) begin
      check_read(id, REG_STATUS);
      write(id, REG_CTRL, 32'h0);
    end
    wait_init();
    for (int id = 0; id < 2; id++) begin
      check_read(id, REG_STATUS);
      write(id, REG_STATUS, 32'h100);
    end

    // every word reads back as 0 before the first frame adds into it
    configure_after_core_reset();
    for (int id = 0; id < 2; id++) begin
      ready_mode[id] = READY_HIGH;
      set_raster(id, -40, 20, 3 + id, 40, -20, 3);
      write(id, REG_CTRL, 32'h5);
    end
    run_frame();

    // both resets together at the minimum length
    reset_both(reset_min);
    after_apb_release();
    for (int tries = 0; tries < 6; tries++)
      check_read(tries % 2, REG_STATUS);
    read_short(0);
    read_short(1);
    wait_init();
  endtask

  // ------------------------------------------------------------ reset_access
  // The core reset falls every 4 ns from the setup phase to past the
  // response, on a read of INFO and on a MATRIX write that ENABLE refuses,
  // in either instance.
  task automatic test_reset_access();
    bit [31:0] info;
    bit write_access;
    int id;
    string what;
    watchdog_ns = 1.0e6;
    for (int i = 0; i < 2; i++) begin
      ready_mode[i] = READY_HIGH;
      sense_mode[i] = SENSE_OFF;
    end

    for (int step = 0; step < 248; step++) begin
      write_access = step[0];
      id = step[1];
      info = {16'h0, 4'(METAL_REV), 4'(model[id].lanes), 6'h0, 2'(id)};
      what = write_access ? "refused MATRIX write" : "read of INFO";
      access_in_core_reset(id, write_access, step % 64, 4.0 * (step / 4), $sformatf("%s in ID%0d", what, id), info);
    end

    wait_init();
    configure_after_core_reset();
    for (int i = 0; i < 2; i++) begin
      sense_mode[i] = SENSE_FULL;
      set_ctrl(i, 1, 0, 1, 0, 0);
    end
    run_frame();
  endtask

  // ---------------------------------------------------------------------------
  // Run control
  // ---------------------------------------------------------------------------

  initial begin
    powered = 0;
    core_rst_n = 1;
    apb_presetn = 1;
    read_options("apb");
    apb_offset = (test == "resets") ? 1.0 + real'(rng.range(0, 1900)) / 100.0 : 4.7;
    model[0] = new("vma_pair ID0", 0);
    model[1] = new("vma_pair ID1", 1);
    model[0].trace = $test$plusargs("trace");
    model[1].trace = model[0].trace;
    reset_min = 100.0;
    watchdog_ns = 1.0e6;
    apb.set_clocks(core_period, apb_period);
    clocks_on = 1;
    $display("vma_pair_tb: test %s seed %0d core period %.3f ns APB offset %.2f ns", test, seed, core_period,
             apb_offset);

    // Both resets start high and fall once each clock has run two edges, so
    // that each synchronized reset falls as well. An RTL flop behind a closed
    // clock gate takes its asynchronous reset only on that edge, and from a
    // random start it would otherwise keep its start value.
    #(80.0);
    powered = 1;
    reset_both((test == "resets") ? reset_min : 200.0);
    after_apb_release();
    for (int id = 0; id < 2; id++)
      read_lanes(id, model[id]);
    $display("FIGURE mac_lanes %0d", model[0].lanes);
    wait_init();

    case (test)
      "apb":          test_apb();
      "frames":       test_frames();
      "forward":      test_forward();
      "sweeps":       test_sweeps();
      "workload":     test_workload();
      "resets":       test_resets();
      "reset_access": test_reset_access();
      default:        model[0].fail($sformatf("unknown test %s", test));
    endcase

    wait_quiet(200000);
    cycles(20);
    finish();
  end

  function automatic int model_errors();
    return model[0].errors + model[1].errors;
  endfunction

  task automatic finish();
    int errors;
    for (int id = 0; id < 2; id++)
      if (model[id].updates_seen == 0)
        model[id].fail("no DAC update was seen in the run");
    errors = model[0].errors + model[1].errors + apb_errors;
    $display("FIGURE apb_access_min_cycles %0d", apb.shortest_access);
    $display("FIGURE apb_access_max_cycles %0d", apb.longest_access);
    $display("vma_pair_tb: %0d and %0d DAC updates, %0d and %0d beats, %0d and %0d binning frames",
             model[0].updates_seen, model[1].updates_seen, model[0].beats, model[1].beats, model[0].binned_frames,
             model[1].binned_frames);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

endmodule
