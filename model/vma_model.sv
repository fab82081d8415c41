// -----------------------------------------------------------------------------
// vma_model.sv : cycle-exact reference model of one vma instance
// -----------------------------------------------------------------------------

package vma_model_pkg;

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam int REG_CTRL         = 'h000;
  localparam int REG_STATUS       = 'h004;
  localparam int REG_FRAME_COUNT  = 'h008;
  localparam int REG_START_DELAY  = 'h00C;
  localparam int REG_X_START      = 'h010;
  localparam int REG_X_STEP       = 'h014;
  localparam int REG_X_COUNT      = 'h018;
  localparam int REG_Y_START      = 'h020;
  localparam int REG_Y_STEP       = 'h024;
  localparam int REG_Y_COUNT      = 'h028;
  localparam int REG_SETTLE_PIXEL = 'h030;
  localparam int REG_SETTLE_LINE  = 'h034;
  localparam int REG_SAMPLES      = 'h038;
  localparam int REG_INFO         = 'h03C;
  localparam int REG_STATIC       = 'h040;
  localparam int REG_OFFSET       = 'h060;
  localparam int REG_MATRIX       = 'h100;

  localparam int CTRL_ENABLE   = 0;
  localparam int CTRL_FREE_RUN = 1;
  localparam int CTRL_BIN      = 2;
  localparam int CTRL_X_TRI    = 3;
  localparam int CTRL_Y_TRI    = 4;

  localparam int ST_FRAME_BUSY  = 0;
  localparam int ST_MAC_BUSY    = 1;
  localparam int ST_SWAP_WAIT   = 2;
  localparam int ST_DRAIN_BUSY  = 3;
  localparam int ST_INIT_BUSY   = 4;
  localparam int ST_START_MISSED = 8;
  localparam int ST_CFG_ERR     = 9;
  localparam int ST_DAC_SAT     = 10;

  localparam int METAL_REV = 1;

  // ---------------------------------------------------------------------------
  // Timing allowances
  // ---------------------------------------------------------------------------

  // PIPE_SLACK covers the accumulation pipeline after a frame's end. The swap
  // comes at most SWAP_BOUND cycles after the later of the frame's end and
  // the previous drain's last beat, and a free-running frame steps within
  // FREE_BOUND cycles of the swap, of a DAC-only frame's end, or of the write
  // that enables it.
  localparam int PIPE_SLACK    = 8;
  localparam int SWAP_BOUND    = 8;
  localparam int FREE_BOUND    = 4;
  localparam longint NOT_YET   = 64'sd1 << 40;
  localparam int STATUS_SLACK  = 3;
  localparam int INIT_CYCLES   = 512;
  localparam int SETTLE_FIXED  = 24;
  localparam int MAX_LATENCY   = 24;
  localparam int HISTORY       = 16384;
  localparam int MAX_PRINTS    = 30;

  // ---------------------------------------------------------------------------
  // Arithmetic
  // ---------------------------------------------------------------------------

  function automatic int sat16(longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return int'(value);
  endfunction

  function automatic int signed16(bit [31:0] value);
    return int'($signed(value[15:0]));
  endfunction

  function automatic int sample_hash(longint cycle);
    bit [31:0] h;
    h = cycle[31:0] * 32'h9E3779B1;
    h = h ^ (h >> 15);
    h = h * 32'h85EBCA6B;
    h = h ^ (h >> 13);
    return int'($signed(h[15:0]));
  endfunction

  // xorshift generator, so that runs repeat whatever the simulator's seed
  class bench_rng;
    bit [31:0] state;

    function new(int seed);
      state = 32'h2545F491 ^ (seed * 32'h9E3779B9);
      if (state == 0)
        state = 1;
    endfunction

    function bit [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int range(int low, int high);
      bit [31:0] r;
      r = next();
      return low + int'(r % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Frame records
  // ---------------------------------------------------------------------------

  typedef struct {
    bit bin;
    bit x_tri;
    bit y_down;
    int x_start;
    int x_step;
    int x_count;
    int y_start;
    int y_step;
    int y_count;
    int settle_pixel;
    int settle_line;
    int samples;
    int pixels;
  } frame_cfg_t;

  typedef struct {
    longint cycle;
    longint step;
    logic [127:0] words_a;
    logic [127:0] words_b;
    bit clamp_a;
    bit clamp_b;
    bit two;
    int serial;
  } update_t;

  class frame_result;
    int     pixels;
    int     samples;
    int     sums[];
    int     next;
    longint ended;
  endclass

  // ---------------------------------------------------------------------------
  // Model of one instance
  // ---------------------------------------------------------------------------

  class vma_model;

    string  name;
    int     id;
    int     lanes;
    bit     lanes_known;
    int     latency;
    int     mac_cycles;
    int     errors;
    bit     trace;
    int     prints;
    bit     active;
    longint cycle;

    // register file, indexed by paddr[9:2]
    bit [31:0] regs[256];
    bit [31:0] reg_mask[256];
    bit        reg_rw[256];
    bit        maybe_valid;
    int        maybe_index;
    bit [31:0] maybe_value;
    int        frame_count;
    bit        start_missed;
    bit        cfg_err;

    // DAC_SAT, with the cycles of the clamped updates that set it
    bit        dac_sat;
    bit        dac_sat_unknown;
    longint    sat_cycles[$];

    // Register-file cycle of the access that ends next, when the bench can
    // place it (interface specification, section 3.2); -1 otherwise
    longint    access_cycle;

    // static coordinate write in flight
    bit        static_window;
    int        static_index;
    int        static_new;
    longint    static_from;
    longint    static_to;

    // core reset
    bit        in_reset;
    longint    release_cycle;
    longint    works_from;
    bit        works_exact;
    realtime   reset_assert_ns;
    realtime   reset_release_ns;

    // frame-start requests
    longint    requests[$];
    bit        strobe_last;
    int        frames_since_enable;

    // raster
    typedef enum { IDLE, RUN, WAIT } raster_state_t;
    raster_state_t state;
    frame_cfg_t cfg;
    frame_result acc;
    int         pixel;
    int         pixel_addr;
    longint     next_step;
    longint     open_cycle;
    int         count;
    longint     end_cycle;
    longint     last_step;
    longint     frame_end;
    bit         swap_known;
    longint     swap_earliest;
    longint     swap_latest;

    // free-running start window
    bit         free_pending;
    longint     free_low;
    longint     free_high;
    bit         free_after_swap;
    bit         free_optional;
    bit         free_by_write;
    longint     free_floor;
    int         free_write_index;
    bit [31:0]  free_write_value;
    longint     free_checked;
    bit         ctrl_pending;
    bit [31:0]  ctrl_pending_value;

    // DAC output
    update_t    updates[$];
    logic [127:0] dac_now;
    int         max_latency;
    longint     last_update;
    int         last_serial;
    int         spacing_serial;
    int         serial;
    int         max_spacing;
    int         min_spacing;
    bit         spacing_on;

    // readout
    frame_result stream[$];
    longint     drain_done;
    bit         beat_hold;
    logic [34:0] beat_last;
    longint     beats;

    // figures
    longint     offered;
    longint     verified;
    longint     binned_frames;
    longint     dac_frames;
    longint     updates_seen;
    longint     clamped_updates;
    longint     first_sample_gap;

    // status history
    bit [10:0]  hist_value[HISTORY];
    bit [10:0]  hist_unknown[HISTORY];
    int         hist_count[HISTORY];
    bit         hist_count_unknown[HISTORY];

    function new(string name, int id);
      this.name = name;
      this.id = id;
      lanes = 8;
      lanes_known = 0;
      latency = 15;
      mac_cycles = 8;
      errors = 0;
      trace = 0;
      prints = 0;
      active = 0;
      cycle = 0;
      in_reset = 1;
      release_cycle = -100000;
      works_from = -100000;
      works_exact = 1;
      free_checked = 0;
      reset_assert_ns = 0;
      reset_release_ns = 0;
      max_latency = 0;
      max_spacing = 0;
      min_spacing = 1 << 30;
      spacing_on = 0;
      last_update = -1;
      offered = 0;
      verified = 0;
      binned_frames = 0;
      dac_frames = 0;
      updates_seen = 0;
      clamped_updates = 0;
      access_cycle = -1;
      beats = 0;
      first_sample_gap = 1 << 30;
      serial = 0;
      spacing_serial = 0;
      build_map();
      reset_core_state();
      for (int i = 0; i < HISTORY; i++) begin
        hist_value[i] = 0;
        hist_unknown[i] = '1;
        hist_count[i] = 0;
        hist_count_unknown[i] = 1;
      end
    endfunction

    // -------------------------------------------------------------- reporting

    function void fail(string message);
      errors++;
      if (prints < MAX_PRINTS) begin
        prints++;
        $display("BENCH FAIL %s cycle %0d: %s", name, cycle, message);
      end
    endfunction

    function void set_lanes(int value);
      lanes = value;
      lanes_known = 1;
      mac_cycles = 64 / value;
      latency = 7 + mac_cycles;
    endfunction

    // -------------------------------------------------------------- registers

    function void build_map();
      for (int i = 0; i < 256; i++) begin
        reg_mask[i] = 0;
        reg_rw[i] = 0;
      end
      define_rw(REG_CTRL, 32'h1F);
      define_rw(REG_START_DELAY, 32'h7);
      define_rw(REG_X_START, 32'hFFFF);
      define_rw(REG_X_STEP, 32'hFFFF);
      define_rw(REG_X_COUNT, 32'h7FF);
      define_rw(REG_Y_START, 32'hFFFF);
      define_rw(REG_Y_STEP, 32'hFFFF);
      define_rw(REG_Y_COUNT, 32'h7FF);
      define_rw(REG_SETTLE_PIXEL, 32'hFFFF);
      define_rw(REG_SETTLE_LINE, 32'hFFFF);
      define_rw(REG_SAMPLES, 32'hFFFF);
      for (int i = 0; i < 6; i++)
        define_rw(REG_STATIC + 4 * i, 32'hFFFF);
      for (int i = 0; i < 8; i++)
        define_rw(REG_OFFSET + 4 * i, 32'hFFFF);
      for (int i = 0; i < 64; i++)
        define_rw(REG_MATRIX + 4 * i, 32'hFFFF);
    endfunction

    function void define_rw(int address, bit [31:0] mask);
      reg_mask[address >> 2] = mask;
      reg_rw[address >> 2] = 1;
    endfunction

    function bit [31:0] reg_value(int address);
      return regs[(address >> 2) & 255];
    endfunction

    function bit ctrl_bit(int position);
      return regs[REG_CTRL >> 2][position];
    endfunction

    function int frame_pixels();
      return (int'(regs[REG_X_COUNT >> 2]) + 1) * (int'(regs[REG_Y_COUNT >> 2]) + 1);
    endfunction

    function int static_now(int index);
      return signed16(regs[(REG_STATIC >> 2) + index]);
    endfunction

    function void reset_registers();
      for (int i = 0; i < 256; i++)
        regs[i] = 0;
      frame_count = 0;
      start_missed = 0;
      cfg_err = 0;
      dac_sat = 0;
      dac_sat_unknown = 0;
      sat_cycles.delete();
      maybe_valid = 0;
      static_window = 0;
      frames_since_enable = 0;
    endfunction

    function void reset_core_state();
      reset_registers();
      requests.delete();
      strobe_last = 0;
      state = IDLE;
      pixel = -1;
      pixel_addr = -1;
      next_step = -1;
      end_cycle = -1;
      last_step = -100000;
      frame_end = -1;
      swap_known = 0;
      swap_earliest = 0;
      swap_latest = 0;
      free_pending = 0;
      free_after_swap = 0;
      free_optional = 0;
      free_by_write = 0;
      free_floor = -1;
      ctrl_pending = 0;
      updates.delete();
      dac_now = '0;
      stream.delete();
      drain_done = -100000;
      beat_hold = 0;
      beat_last = '0;
      spacing_on = 0;
      last_update = -1;
      last_serial = -1;
    endfunction

    // -------------------------------------------------------------- core state queries

    function bit init_busy_certain(longint c);
      return !in_reset && c >= release_cycle + 4 && c < release_cycle + INIT_CYCLES - 2;
    endfunction

    function bit init_done_certain(longint c);
      return !in_reset && c >= release_cycle + INIT_CYCLES + 12;
    endfunction

    function bit mac_idle_certain(longint c);
      return state == IDLE && !free_pending && updates.size() == 0 && c > last_step + latency + 8;
    endfunction

    // an update in flight, clear of the cycles next to its step and its strobe
    function bit mac_busy_certain(longint c);
      foreach (updates[i])
        if (c >= updates[i].step + 2 && c <= updates[i].cycle - 3)
          return 1;
      return 0;
    endfunction

    function bit idle();
      return !in_reset && state == IDLE && !free_pending && requests.size() == 0 && updates.size() == 0;
    endfunction

    function bit waiting();
      return state == WAIT;
    endfunction

    function bit running();
      return state == RUN;
    endfunction

    function bit stepping();
      return state == RUN && pixel >= 0;
    endfunction

    function bit quiet();
      return idle() && stream.size() == 0;
    endfunction

    // -------------------------------------------------------------- geometry

    function void pixel_place(const ref frame_cfg_t f, input int k, output int x, output int y,
                              output bit first);
      int width;
      int line;
      int pos;
      width = f.x_count + 1;
      line = k / width;
      pos = k % width;
      y = f.y_down ? f.y_count - line : line;
      x = (f.x_tri && line[0]) ? f.x_count - pos : pos;
      first = pos == 0;
    endfunction

    function logic [127:0] vector_for(const ref frame_cfg_t f, input int x, input int y, input bit use_new);
      logic [127:0] v;
      v[15:0] = 16'(sat16(longint'(f.x_start) + longint'(x) * longint'(f.x_step)));
      v[31:16] = 16'(sat16(longint'(f.y_start) + longint'(y) * longint'(f.y_step)));
      for (int i = 0; i < 6; i++) begin
        int value;
        value = static_now(i);
        if (use_new && static_window && static_index == i)
          value = static_new;
        v[32 + 16 * i +: 16] = 16'(value);
      end
      return v;
    endfunction

    // clamped: some gate's rounded word lay outside the 16-bit range
    function logic [127:0] dac_words(logic [127:0] v, output bit clamped);
      logic [127:0] w;
      clamped = 0;
      for (int g = 0; g < 8; g++) begin
        longint acc;
        longint rounded;
        acc = 0;
        for (int j = 0; j < 8; j++)
          acc += longint'(signed16(regs[(REG_MATRIX >> 2) + 8 * g + j])) * longint'($signed(v[16 * j +: 16]));
        acc += longint'(signed16(regs[(REG_OFFSET >> 2) + g])) * 16384 + 8192;
        rounded = acc >>> 14;
        if (rounded > 32767 || rounded < -32768)
          clamped = 1;
        w[16 * g +: 16] = 16'(sat16(rounded));
      end
      return w;
    endfunction

    function frame_cfg_t latch_config();
      frame_cfg_t f;
      f.bin = ctrl_bit(CTRL_BIN);
      f.x_tri = ctrl_bit(CTRL_X_TRI);
      f.y_down = ctrl_bit(CTRL_Y_TRI) && frames_since_enable[0];
      f.x_start = signed16(regs[REG_X_START >> 2]);
      f.x_step = signed16(regs[REG_X_STEP >> 2]);
      f.x_count = int'(regs[REG_X_COUNT >> 2]);
      f.y_start = signed16(regs[REG_Y_START >> 2]);
      f.y_step = signed16(regs[REG_Y_STEP >> 2]);
      f.y_count = int'(regs[REG_Y_COUNT >> 2]);
      f.settle_pixel = int'(regs[REG_SETTLE_PIXEL >> 2]);
      f.settle_line = int'(regs[REG_SETTLE_LINE >> 2]);
      f.samples = int'(regs[REG_SAMPLES >> 2]) + 1;
      f.pixels = (f.x_count + 1) * (f.y_count + 1);
      return f;
    endfunction

    // -------------------------------------------------------------- frame sequencing

    function void begin_frame(longint first_step);
      cfg = latch_config();
      frames_since_enable++;
      serial++;
      if (trace)
        $display("trace %0d: frame %0d starts, first step %0d, %0d pixels, bin %0d", cycle, serial, first_step,
                 cfg.pixels, cfg.bin);
      state = RUN;
      pixel = -1;
      pixel_addr = -1;
      next_step = first_step;
      end_cycle = -1;
      count = 0;
      if (cfg.bin) begin
        acc = new();
        acc.pixels = cfg.pixels;
        acc.samples = cfg.samples;
        acc.sums = new[cfg.pixels];
        foreach (acc.sums[i])
          acc.sums[i] = 0;
        acc.next = 0;
      end
    endfunction

    function void request(longint c);
      if (!ctrl_bit(CTRL_ENABLE))
        return;
      if ((state == WAIT && swap_known) || (!init_busy_certain(c) && !init_done_certain(c))) begin
        fail("stimulus: frame-start request in a window whose outcome the interface leaves open");
        return;
      end
      if (state != IDLE || init_busy_certain(c)) begin
        start_missed = 1;
        return;
      end
      if (frame_pixels() > 2048) begin
        cfg_err = 1;
        return;
      end
      begin_frame(c + 2);
    endfunction

    function void step_pixel(longint c);
      int x;
      int y;
      bit first;
      int settle;
      logic [127:0] v;
      update_t u;
      pixel++;
      pixel_place(cfg, pixel, x, y, first);
      pixel_addr = y * (cfg.x_count + 1) + x;
      settle = first ? cfg.settle_line : cfg.settle_pixel;
      last_step = c;
      v = vector_for(cfg, x, y, 0);
      u.cycle = c + latency;
      u.step = c;
      u.words_a = dac_words(v, u.clamp_a);
      u.two = 0;
      u.serial = serial;
      u.words_b = u.words_a;
      u.clamp_b = u.clamp_a;
      if (static_window && c >= static_from && c <= static_to) begin
        u.words_b = dac_words(vector_for(cfg, x, y, 1), u.clamp_b);
        u.two = 1;
      end
      updates.push_back(u);
      if (cfg.bin) begin
        open_cycle = c + SETTLE_FIXED + settle;
        count = 0;
        next_step = -1;
      end
      else begin
        next_step = c + ((settle > mac_cycles) ? settle : mac_cycles);
        if (pixel == cfg.pixels - 1) begin
          end_cycle = next_step;
          next_step = -1;
        end
      end
    endfunction

    function void finish_frame(longint c);
      frame_count = (frame_count + 1) & 16'hFFFF;
      frame_end = c;
      if (trace)
        $display("trace %0d: frame %0d ends", c, serial);
      pixel_addr = -1;
      if (cfg.bin) begin
        acc.ended = c;
        stream.push_back(acc);
        binned_frames++;
        state = WAIT;
        swap_known = 0;
      end
      else begin
        dac_frames++;
        state = IDLE;
      end
      begin
        bit now_free;
        bit new_free;
        now_free = ctrl_bit(CTRL_ENABLE) && ctrl_bit(CTRL_FREE_RUN) && frame_pixels() <= 2048;
        new_free = now_free;
        // a CTRL write in flight makes the follow-on start optional
        if (ctrl_pending)
          new_free = ctrl_pending_value[CTRL_ENABLE] && ctrl_pending_value[CTRL_FREE_RUN] && frame_pixels() <= 2048;
        if (now_free || new_free) begin
          free_pending = 1;
          free_optional = now_free != new_free;
          free_by_write = 0;
          free_floor = -1;
          free_low = c;
          free_after_swap = cfg.bin;
          free_high = cfg.bin ? NOT_YET : c + FREE_BOUND;
        end
      end
    endfunction

    // one core cycle of the raster and binner, with the inputs of that cycle
    function void raster_tick(longint c, bit valid, int data);
      if (state == RUN && end_cycle == c)
        finish_frame(c);

      if (state == WAIT) begin
        if (!swap_known && stream.size() <= 1) begin
          swap_known = 1;
          swap_earliest = (drain_done + 1 > frame_end) ? drain_done + 1 : frame_end;
          swap_latest = ((drain_done > frame_end) ? drain_done : frame_end) + SWAP_BOUND;
          if (free_pending && free_after_swap)
            free_window();
        end
        // a request in the swap cycle is refused, one in any later cycle taken
        if (swap_known && c > swap_latest)
          state = IDLE;
      end

      // While a free-running start is pending, a strobe is held until its
      // dac_update shows the step cycle, unless the previous drain still runs.
      while (requests.size() > 0 && requests[0] <= c) begin
        if (free_pending && !(state == WAIT && !swap_known))
          break;
        if (requests[0] == c)
          request(c);
        void'(requests.pop_front());
      end

      // until an enabling write lands, the raster still sees the old settings
      if (state == IDLE && (!free_pending || free_by_write) && !in_reset && init_done_certain(c) &&
          free_enabled(regs[REG_CTRL >> 2])) begin
        if (!size_legal(regs[REG_X_COUNT >> 2], regs[REG_Y_COUNT >> 2]))
          cfg_err = 1;
        else if (!free_pending && c > free_checked && !ctrl_pending)
          fail("model: raster idle with ENABLE and FREE_RUN set and no start expected");
      end

      if (state != RUN)
        return;

      if (next_step == c)
        step_pixel(c);

      if (cfg.bin && pixel >= 0 && next_step == -1 && end_cycle == -1 && c >= open_cycle && valid) begin
        if (count == 0 && c - last_step < first_sample_gap)
          first_sample_gap = c - last_step;
        if (count == 0 && updates.size() > 0 && updates[updates.size() - 1].step == last_step)
          fail($sformatf("model: first sample of pixel %0d binned before its dac_update", pixel_addr));
        acc.sums[pixel_addr] += data;
        count++;
        offered++;
        if (count == cfg.samples) begin
          if (pixel == cfg.pixels - 1)
            end_cycle = c + 1;
          else
            next_step = c + 1;
        end
      end
    endfunction

    function bit free_enabled(bit [31:0] control);
      return control[CTRL_ENABLE] && control[CTRL_FREE_RUN];
    endfunction

    function bit size_legal(bit [31:0] x_count, bit [31:0] y_count);
      return (int'(x_count) + 1) * (int'(y_count) + 1) <= 2048;
    endfunction

    // step window of a free-running start that follows a swap
    function void free_window();
      if (!free_after_swap || !swap_known)
        return;
      free_low = swap_earliest + 3;
      free_high = swap_latest + FREE_BOUND;
      if (free_floor > free_high)
        free_high = free_floor;
    endfunction

    function void write_register(int index, bit [31:0] value);
      bit old_enable;
      old_enable = ctrl_bit(CTRL_ENABLE);
      regs[index] = value & reg_mask[index];
      if (index == (REG_CTRL >> 2) && !old_enable && ctrl_bit(CTRL_ENABLE))
        frames_since_enable = 0;
    endfunction

    function void start_free_frame(longint c);
      longint s;
      s = c - latency;
      free_pending = 0;
      if (free_after_swap && !swap_known)
        fail($sformatf("free-running frame stepped at %0d before its swap could happen (previous drain still running)", s));
      else if (s < free_low || s > free_high)
        fail($sformatf("free-running frame stepped at %0d, outside %0d..%0d (frame end %0d, last beat %0d)", s,
                       free_low, free_high, frame_end, drain_done));

      // the write that enabled the start has landed
      if (free_by_write)
        write_register(free_write_index, free_write_value);
      else if (ctrl_pending && free_enabled(ctrl_pending_value) && !free_enabled(regs[REG_CTRL >> 2]))
        write_register(REG_CTRL >> 2, ctrl_pending_value);

      // A strobe taken two cycles before the step may be the one that started
      // the frame. Any other held strobe met a frame or a swap wait.
      while (requests.size() > 0 && requests[0] < s) begin
        longint r;
        r = requests.pop_front();
        if (!ctrl_bit(CTRL_ENABLE))
          continue;
        if (free_by_write)
          fail("stimulus: frame-start strobe while a register write enables free running");
        else if (r != s - 2) begin
          start_missed = 1;
          blur_sticky(r, c, ST_START_MISSED);
        end
      end
      foreach (requests[i])
        if (requests[i] <= c)
          blur_sticky(requests[i], c, ST_START_MISSED);
      free_by_write = 0;

      if (state == WAIT)
        state = IDLE;
      begin_frame(s);
      for (longint t = s; t <= c; t++)
        raster_tick(t, 0, 0);
    endfunction

    // -------------------------------------------------------------- per-cycle check

    function void core_cycle(longint c, bit rst_n, bit strobe, bit valid, int data, bit update,
                             logic [127:0] dac_data, bit e_frame_start, bit tvalid, logic [31:0] tdata,
                             bit tuser, bit tlast, bit tready);
      cycle = c;
      // the domain leaves reset at the second rising edge after core_rst_n
      // rises, and works from the cycle that follows
      if (!rst_n || c < works_from) begin
        if (!in_reset)
          reset_core_state();
        in_reset = 1;
        active = 1;
        // Cell models take an asynchronous reset on its edge alone, so a
        // netlist started from an arbitrary state rests only once the first
        // core_clk edge has met the reset. Cycle 0 comes before that edge.
        if (c > 0 && (update !== 1'b0 || dac_data !== '0 || tvalid !== 1'b0 || e_frame_start !== 1'b0))
          fail($sformatf("output not at rest during core reset: update %b tvalid %b e_frame_start %b dac_data %h",
                         update, tvalid, e_frame_start, dac_data));
        record_status(c);
        return;
      end
      if (!active)
        return;
      if (in_reset) begin
        in_reset = 0;
        release_cycle = c;
      end

      // frame-start chain
      if (e_frame_start !== strobe_last && (works_exact || c != works_from))
        fail($sformatf("e_frame_start %b, expected %b (w_frame_start one cycle earlier)", e_frame_start,
                       strobe_last));
      if (strobe)
        requests.push_back(c + 1 + int'(regs[REG_START_DELAY >> 2]));
      strobe_last = strobe;

      raster_tick(c, valid, data);

      if (free_pending && c > free_high + latency) begin
        if (!free_optional)
          fail($sformatf("free-running frame did not step by cycle %0d (frame end %0d, last beat %0d)", free_high,
                         frame_end, drain_done));
        free_pending = 0;
        free_checked = c + 8;
        if (requests.size() > 0 && requests[0] <= c)
          fail("stimulus: frame-start strobe in a free-running window that ended without a start");
        while (requests.size() > 0 && requests[0] <= c)
          void'(requests.pop_front());
      end

      if (update === 1'b1 && (updates.size() == 0 || updates[0].cycle != c) && free_pending)
        start_free_frame(c);

      check_dac(c, update, dac_data);
      check_stream(c, tvalid, tdata, tuser, tlast, tready);
      record_status(c);
    endfunction

    function void check_dac(longint c, bit update, logic [127:0] dac_data);
      while (updates.size() > 0 && updates[0].cycle < c) begin
        fail($sformatf("missing dac_update for step %0d (expected in cycle %0d)", updates[0].step, updates[0].cycle));
        void'(updates.pop_front());
      end
      if (updates.size() > 0 && updates[0].cycle == c) begin
        update_t u;
        u = updates.pop_front();
        if (update !== 1'b1)
          fail($sformatf("dac_update missing, step %0d, expected in cycle %0d (s + L)", u.step, c));
        else if (c - u.step > MAX_LATENCY)
          fail($sformatf("dac_update %0d cycles after its step", c - u.step));
        if (c - u.step > max_latency)
          max_latency = int'(c - u.step);
        if (dac_data !== u.words_a && !(u.two && dac_data === u.words_b))
          fail($sformatf("dac_data for step %0d: expected %h, seen %h", u.step, u.words_a, dac_data));
        dac_now = dac_data;
        updates_seen++;
        saturation_set(c, u, dac_data);
        if (spacing_on && last_update >= 0 && last_serial == u.serial && u.serial >= spacing_serial) begin
          if (c - last_update > max_spacing)
            max_spacing = int'(c - last_update);
          if (c - last_update < min_spacing)
            min_spacing = int'(c - last_update);
        end
        last_update = c;
        last_serial = u.serial;
        return;
      end
      if (update !== 1'b0)
        fail("dac_update with no raster step L cycles earlier");
      if (dac_data !== dac_now) begin
        fail($sformatf("dac_data changed without an update: expected %h, seen %h", dac_now, dac_data));
        dac_now = dac_data;
      end
    endfunction

    function void check_stream(longint c, bit tvalid, logic [31:0] tdata, bit tuser, bit tlast, bit tready);
      if (beat_hold && tvalid !== 1'b1)
        fail("axis_tvalid dropped before the beat was accepted");
      if (beat_hold && tvalid === 1'b1 && {tdata, tuser, tlast} !== beat_last[33:0])
        fail("axis beat changed before it was accepted");
      beat_hold = 0;
      if (tvalid === 1'b0)
        return;
      if (tvalid !== 1'b1) begin
        fail("axis_tvalid unknown");
        return;
      end
      if (stream.size() == 0 || (state == WAIT && stream.size() == 1 && !swap_known)) begin
        fail($sformatf("axis beat with no frame to drain (tdata %h)", tdata));
        return;
      end
      begin
        frame_result f;
        int k;
        bit want_user;
        bit want_last;
        f = stream[0];
        k = f.next;
        want_user = k == 0;
        want_last = k == f.pixels - 1;
        if (tdata !== f.sums[k] || tuser !== want_user || tlast !== want_last)
          fail($sformatf("beat %0d of %0d: expected sum %0d tuser %b tlast %b, seen %0d tuser %b tlast %b", k,
                         f.pixels, f.sums[k], want_user, want_last, $signed(tdata), tuser, tlast));
        else if (tready)
          verified += f.samples;
        if (trace && (want_user || want_last))
          $display("trace %0d: beat %0d of %0d, tready %b", c, k, f.pixels, tready);
        if (tready === 1'b1) begin
          beats++;
          f.next++;
          if (f.next == f.pixels) begin
            void'(stream.pop_front());
            drain_done = c;
          end
        end
        else begin
          beat_hold = 1;
          beat_last = {1'b0, tdata, tuser, tlast};
        end
      end
    endfunction

    // -------------------------------------------------------------- status

    function void record_status(longint c);
      int slot;
      bit [10:0] value;
      bit [10:0] unknown;
      slot = int'(c % HISTORY);
      value = 0;
      unknown = 0;
      if (in_reset) begin
        unknown = '1;
      end
      else begin
        value[ST_FRAME_BUSY] = state == RUN;
        unknown[ST_FRAME_BUSY] = free_pending || (state == RUN && pixel < 0);
        value[ST_MAC_BUSY] = mac_busy_certain(c);
        unknown[ST_MAC_BUSY] = !mac_idle_certain(c) && !mac_busy_certain(c);
        if (state == WAIT) begin
          value[ST_SWAP_WAIT] = 1;
          unknown[ST_SWAP_WAIT] = swap_known;
        end
        value[ST_DRAIN_BUSY] = stream.size() > ((state == WAIT) ? 1 : 0);
        unknown[ST_DRAIN_BUSY] = state == WAIT && swap_known;
        if (stream.size() > 0 && state == IDLE && stream[stream.size() - 1].next == 0 &&
            c < stream[stream.size() - 1].ended + PIPE_SLACK + 2)
          unknown[ST_DRAIN_BUSY] = 1;
        value[ST_INIT_BUSY] = init_busy_certain(c);
        unknown[ST_INIT_BUSY] = !init_busy_certain(c) && !init_done_certain(c);
        value[ST_START_MISSED] = start_missed;
        value[ST_CFG_ERR] = cfg_err;
        value[ST_DAC_SAT] = dac_sat;
        unknown[ST_DAC_SAT] = dac_sat_unknown;
      end
      hist_value[slot] = value;
      hist_unknown[slot] = unknown;
      hist_count[slot] = frame_count;
      hist_count_unknown[slot] = in_reset || free_pending || state == WAIT;
    endfunction

    function void blur_sticky(longint from, longint to, int bit_index);
      for (longint c = from; c <= to && c <= cycle; c++)
        hist_unknown[int'(c % HISTORY)][bit_index] = 1;
    endfunction

    function bit status_seen(longint from, longint to, bit [31:0] data, output string why);
      bit [10:0] need;
      need = 11'b111_0001_1111;
      if ((data & ~32'h71F) != 0) begin
        why = "undefined STATUS bits set";
        return 0;
      end
      if (to > cycle)
        to = cycle;
      if (from < to - HISTORY + 1)
        from = to - HISTORY + 1;
      foreach (need[b]) begin
        bit found;
        if (!need[b])
          continue;
        found = 0;
        for (longint c = from - STATUS_SLACK; c <= to + STATUS_SLACK && c <= cycle; c++) begin
          int slot;
          slot = int'(c % HISTORY);
          if (hist_unknown[slot][b] || hist_value[slot][b] == data[b])
            found = 1;
        end
        if (!found) begin
          why = $sformatf("STATUS bit %0d read %b, model holds %b over the access", b, data[b],
                          hist_value[int'(to % HISTORY)][b]);
          return 0;
        end
      end
      why = "";
      return 1;
    endfunction

    // -------------------------------------------------------------- DAC_SAT

    // A clamped update sets the flag at the edge at which its words appear,
    // so that it reads 1 from the update's own cycle on.
    function void saturation_set(longint c, update_t u, logic [127:0] dac_data);
      bit clamped;
      clamped = u.clamp_a;
      if (u.two && u.clamp_a != u.clamp_b) begin
        if (dac_data === u.words_b && dac_data !== u.words_a)
          clamped = u.clamp_b;
        else if (dac_data === u.words_a && dac_data === u.words_b) begin
          if (!dac_sat)
            dac_sat_unknown = 1;
          return;
        end
      end
      if (!clamped)
        return;
      dac_sat = 1;
      dac_sat_unknown = 0;
      clamped_updates++;
      sat_cycles.push_back(c);
      while (sat_cycles.size() > 0 && sat_cycles[0] < c - HISTORY)
        void'(sat_cycles.pop_front());
    endfunction

    function bit sat_in(longint from, longint to);
      foreach (sat_cycles[i])
        if (sat_cycles[i] >= from && sat_cycles[i] <= to)
          return 1;
      return 0;
    endfunction

    // A clearing write performed in cycle a takes effect at the edge that
    // starts cycle a + 1, and a set at that same edge wins. Without a placed
    // cycle, a set during the access leaves the outcome open.
    function void saturation_clear(longint setup_c, longint done_c, longint placed);
      if (placed >= 0) begin
        bit value;
        if (placed < setup_c || placed > done_c)
          fail($sformatf("bench: access cycle %0d placed outside the access, cycles %0d..%0d", placed, setup_c,
                         done_c));
        value = 0;
        for (longint t = placed + 1; t <= cycle; t++) begin
          int slot;
          if (sat_in(t, t))
            value = 1;
          slot = int'(t % HISTORY);
          hist_value[slot][ST_DAC_SAT] = value;
          hist_unknown[slot][ST_DAC_SAT] = 0;
        end
        dac_sat = value;
        dac_sat_unknown = 0;
        return;
      end
      blur_sticky(setup_c, cycle, ST_DAC_SAT);
      dac_sat = sat_in(done_c + 1, cycle);
      dac_sat_unknown = !dac_sat && sat_in(setup_c, done_c);
    endfunction

    // A read registers STATUS as it stands in its access cycle. One whose
    // access is taken in the cycle of a set may return either value.
    function bit saturation_read(bit seen, longint placed, output string why);
      int slot;
      why = "";
      if (placed < 0)
        return 1;
      if (placed > cycle) begin
        why = $sformatf("bench: access cycle %0d placed after the access ended", placed);
        return 0;
      end
      slot = int'(placed % HISTORY);
      if (hist_unknown[slot][ST_DAC_SAT] || seen == hist_value[slot][ST_DAC_SAT])
        return 1;
      if (sat_in(placed, placed) && seen == hist_value[int'((placed - 1) % HISTORY)][ST_DAC_SAT])
        return 1;
      why = $sformatf("DAC_SAT read %b with the access in cycle %0d, model holds %b", seen, placed,
                      hist_value[slot][ST_DAC_SAT]);
      return 0;
    endfunction

    function bit count_seen(longint from, longint to, bit [31:0] data);
      if (data > 32'hFFFF)
        return 0;
      if (to > cycle)
        to = cycle;
      for (longint c = from - STATUS_SLACK; c <= to + STATUS_SLACK && c <= cycle; c++) begin
        int slot;
        slot = int'(c % HISTORY);
        if (hist_count_unknown[slot] || hist_count[slot] == int'(data))
          return 1;
      end
      return 0;
    endfunction

    // -------------------------------------------------------------- APB side

    // rise_cycle is the cycle in which core_rst_n rose; close to a clock edge
    // the synchronizer may take one cycle more. In scan mode the port reset
    // bypasses the synchronizer, so the domain works in the cycle of the
    // rise, which the bench places before its falling-edge sample.
    function void core_reset_edge(bit level, realtime now, longint rise_cycle, bit exact, bit bypass = 0);
      if (!level)
        reset_assert_ns = now;
      else begin
        reset_release_ns = now;
        works_from = bypass ? rise_cycle : rise_cycle + (exact ? 2 : 3);
        works_exact = exact || bypass;
      end
    endfunction

    // 0: the access must complete normally, 1: it must end with pslverr and
    // at once, 2: either, because a core reset edge falls close to it
    function int reset_class(realtime setup_ns, realtime done_ns, bit rst_n_now);
      realtime assert_ns;
      realtime release_ns;
      assert_ns = reset_assert_ns;
      release_ns = (rst_n_now && reset_release_ns >= reset_assert_ns) ? reset_release_ns : 1.0e18;
      if (done_ns < assert_ns || setup_ns > release_ns + 300.0)
        return 0;
      if (setup_ns >= assert_ns + 80.0 && done_ns <= release_ns)
        return 1;
      return 2;
    endfunction

    function bit matrix_locked();
      return ctrl_bit(CTRL_ENABLE) || state != IDLE || free_pending;
    endfunction

    // called at the setup phase of an owned access
    function void access_begin(int address, bit write, bit [31:0] wdata, bit [3:0] strb, longint c,
                               output int refused);
      int index;
      index = (address >> 2) & 255;
      refused = 0;
      if (write && (index >= (REG_OFFSET >> 2) && index < (REG_OFFSET >> 2) + 8 ||
                    index >= (REG_MATRIX >> 2) && index < (REG_MATRIX >> 2) + 64)) begin
        if (matrix_locked())
          refused = 1;
        else if (!mac_idle_certain(c))
          refused = 2;
      end
      if (write && index == (REG_CTRL >> 2)) begin
        ctrl_pending = 1;
        ctrl_pending_value = ((regs[index] & ~{{8{strb[3]}}, {8{strb[2]}}, {8{strb[1]}}, {8{strb[0]}}}) |
                              (wdata & {{8{strb[3]}}, {8{strb[2]}}, {8{strb[1]}}, {8{strb[0]}}})) & 32'h1F;
      end
      // a write that enables free running while the raster is idle or waits
      // for its swap starts a frame without a strobe
      if (write && (index == (REG_CTRL >> 2) || index == (REG_X_COUNT >> 2) || index == (REG_Y_COUNT >> 2)) &&
          !free_pending && state != RUN && init_done_certain(c)) begin
        bit [31:0] after[3];
        bit [31:0] value;
        after[0] = regs[REG_CTRL >> 2];
        after[1] = regs[REG_X_COUNT >> 2];
        after[2] = regs[REG_Y_COUNT >> 2];
        value = ((regs[index] & ~{{8{strb[3]}}, {8{strb[2]}}, {8{strb[1]}}, {8{strb[0]}}}) |
                 (wdata & {{8{strb[3]}}, {8{strb[2]}}, {8{strb[1]}}, {8{strb[0]}}})) & reg_mask[index];
        after[(index == (REG_CTRL >> 2)) ? 0 : ((index == (REG_X_COUNT >> 2)) ? 1 : 2)] = value;
        if (free_enabled(after[0]) && size_legal(after[1], after[2]) &&
            !(free_enabled(regs[REG_CTRL >> 2]) && size_legal(regs[REG_X_COUNT >> 2], regs[REG_Y_COUNT >> 2]))) begin
          free_pending = 1;
          free_by_write = 1;
          free_optional = 0;
          free_write_index = index;
          free_write_value = value;
          free_after_swap = state == WAIT;
          free_low = c + 2;
          free_floor = NOT_YET;
          free_high = NOT_YET;
          free_window();
        end
      end
      if (write && index >= (REG_STATIC >> 2) && index < (REG_STATIC >> 2) + 6) begin
        static_window = 1;
        static_index = index - (REG_STATIC >> 2);
        static_new = signed16(((regs[index] & ~{{8{strb[3]}}, {8{strb[2]}}, {8{strb[1]}}, {8{strb[0]}}}) |
                               (wdata & {{8{strb[3]}}, {8{strb[2]}}, {8{strb[1]}}, {8{strb[0]}}})));
        static_from = c;
        static_to = 1 << 40;
      end
    endfunction

    // called when an owned access completes; returns the expected pslverr
    // class checked by the caller
    function void access_end(int address, bit write, bit [31:0] wdata, bit [3:0] strb, bit [31:0] rdata,
                             bit err, longint setup_c, longint done_c, int refused_at_setup, int reset_kind,
                             int wait_states, realtime setup_ns);
      int index;
      int refused;
      bit [31:0] mask;
      string why;
      longint placed;
      index = (address >> 2) & 255;
      mask = {{8{strb[3]}}, {8{strb[2]}}, {8{strb[1]}}, {8{strb[0]}}};
      placed = access_cycle;
      access_cycle = -1;

      if (static_window && static_to == (1 << 40))
        static_to = done_c;
      if (index == (REG_CTRL >> 2))
        ctrl_pending = 0;
      if (free_pending && free_by_write && write && index == free_write_index) begin
        if (err === 1'b1) begin
          fail("stimulus: a write that enables free running ended with pslverr");
          free_pending = 0;
          free_by_write = 0;
        end
        else begin
          free_floor = done_c + FREE_BOUND;
          if (free_after_swap)
            free_window();
          else
            free_high = free_floor;
        end
      end

      if (reset_kind == 1) begin
        if (err !== 1'b1)
          fail($sformatf("access to %03h during core reset ended without pslverr", address));
        if (wait_states > 3)
          fail($sformatf("access to %03h during core reset took %0d wait states", address, wait_states));
        if (write && err === 1'b1)
          undo_static(index);
        return;
      end
      if (reset_kind == 2 && err === 1'b1) begin
        if (write)
          undo_static(index);
        return;
      end

      // register rules
      refused = refused_at_setup;
      if (write && refused == 0 && (index >= (REG_OFFSET >> 2) && index < (REG_OFFSET >> 2) + 8 ||
                                    index >= (REG_MATRIX >> 2) && index < (REG_MATRIX >> 2) + 64)) begin
        if (matrix_locked())
          refused = 2;
      end
      if (refused == 1 && err !== 1'b1)
        fail($sformatf("MATRIX/OFFSET write to %03h accepted while enabled or busy", address));
      if (refused == 0 && err !== 1'b0)
        fail($sformatf("access to %03h (%s) ended with pslverr %b", address, write ? "write" : "read", err));
      if (err === 1'b1) begin
        if (write)
          undo_static(index);
        return;
      end
      // a core reset after the setup phase clears whatever the access wrote
      if (in_reset || reset_assert_ns >= setup_ns)
        return;

      if (write) begin
        if (reg_rw[index]) begin
          write_register(index, (regs[index] & ~mask) | (wdata & mask));
          if (maybe_valid && maybe_index == index)
            maybe_valid = 0;
        end
        else if (index == (REG_STATUS >> 2)) begin
          if (strb[1] && wdata[8]) begin
            start_missed = 0;
            blur_sticky(setup_c, done_c, ST_START_MISSED);
          end
          if (strb[1] && wdata[9]) begin
            cfg_err = 0;
            blur_sticky(setup_c, done_c, ST_CFG_ERR);
          end
          if (strb[1] && wdata[10])
            saturation_clear(setup_c, done_c, placed);
        end
        return;
      end

      // read data
      if (maybe_valid && maybe_index == index && (rdata === maybe_value || rdata === regs[index])) begin
        regs[index] = rdata;
        maybe_valid = 0;
        if (static_window && static_to == (1 << 40))
          static_to = done_c;
        return;
      end
      if (reg_rw[index]) begin
        if (rdata !== regs[index])
          fail($sformatf("read of %03h returned %h, expected %h", address, rdata, regs[index]));
      end
      else if (index == (REG_STATUS >> 2)) begin
        if (!status_seen(setup_c, done_c, rdata, why))
          fail($sformatf("read of STATUS returned %h: %s", rdata, why));
        else if (!saturation_read(rdata[ST_DAC_SAT], placed, why))
          fail($sformatf("read of STATUS returned %h: %s", rdata, why));
      end
      else if (index == (REG_FRAME_COUNT >> 2)) begin
        if (!count_seen(setup_c, done_c, rdata))
          fail($sformatf("read of FRAME_COUNT returned %0d, model count %0d", rdata, frame_count));
      end
      else if (index == (REG_INFO >> 2)) begin
        if (rdata[31:16] != 0 || rdata[15:12] != 4'(METAL_REV) || rdata[7:2] != 0 || rdata[1:0] != 2'(id) ||
            (lanes_known && rdata[11:8] != 4'(lanes)))
          fail($sformatf("read of INFO returned %h (ID %0d, LANES %0d, METAL_REV %0d)", rdata, id, lanes,
                         METAL_REV));
      end
      else if (rdata !== 32'h0) begin
        fail($sformatf("read of unmapped address %03h returned %h", address, rdata));
      end
    endfunction

    function void undo_static(int index);
      if (static_window && index == (REG_STATIC >> 2) + static_index && static_to != (1 << 40))
        static_window = 0;
    endfunction

    // an APB reset abandoned a write: the register may hold either value
    function void access_abandoned(int address, bit write, bit [31:0] wdata, bit [3:0] strb, realtime setup_ns);
      int index;
      bit [31:0] mask;
      index = (address >> 2) & 255;
      if (index == (REG_CTRL >> 2))
        ctrl_pending = 0;
      if (!write || !reg_rw[index] || in_reset || reset_assert_ns >= setup_ns)
        return;
      if (index >= (REG_OFFSET >> 2))
        return;
      mask = {{8{strb[3]}}, {8{strb[2]}}, {8{strb[1]}}, {8{strb[0]}}};
      maybe_valid = 1;
      maybe_index = index;
      maybe_value = ((regs[index] & ~mask) | (wdata & mask)) & reg_mask[index];
    endfunction

  endclass

endpackage
