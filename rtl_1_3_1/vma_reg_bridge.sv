// -----------------------------------------------------------------------------
// vma_reg_bridge.sv : register access from apb_pclk to core_clk
// -----------------------------------------------------------------------------

module vma_reg_bridge (
  input  logic        scan_en,

  // APB side
  // Each reset is also synchronized into the other domain.
  /* verilator lint_off SYNCASYNCNET */
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        apb_request,
  input  logic [7:0]  apb_addr,
  input  logic        apb_write,
  input  logic [15:0] apb_wdata,
  input  logic [1:0]  apb_strb,
  output logic        apb_known,
  output logic        apb_blocked,
  output logic        apb_ack,
  output logic [15:0] apb_rdata,
  output logic        apb_error,

  // core side
  /* verilator lint_off SYNCASYNCNET */
  input  logic        core_clk,
  input  logic        core_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  output logic        reg_access,
  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [15:0] reg_wdata,
  output logic [1:0]  reg_strb,
  input  logic [15:0] reg_rdata,
  input  logic        reg_error
);

  // APB side
  logic [1:0]  core_state_age;
  logic        core_running;
  logic        request_toggle;
  logic        ack_sync;
  logic [1:0]  ack_delay;
  logic        ack_seen;
  logic        held_clk;
  logic [7:0]  held_addr;
  logic        held_write;
  logic [15:0] held_wdata;
  logic [1:0]  held_strb;

  // core side
  logic        apb_running;
  logic        core_blocked;
  logic        request_sync;
  logic [1:0]  request_delay;
  logic        request_seen;
  logic        request_edge;
  logic        access_q;
  logic        reply_wait;
  logic        reply_valid;
  logic        ack_toggle;
  logic        capture_clk;
  logic        reply_clk;
  logic [15:0] reply_data;
  logic        reply_error;

  // ===========================================================================
  // APB side
  // ===========================================================================

  // core reset as seen here
  vma_sync #(
    .RESET_VALUE (1'b0)
  ) u_core_state_sync (
    .clk   (apb_clk),
    .rst_n (apb_rst_n),
    .d     (core_rst_n),
    .q     (core_running)
  );

  assign apb_blocked = !core_running;

  // The synchronizer holds its reset value for two cycles after an APB reset.
  // Until it shows the core state, accesses wait rather than fail, so that an
  // access right after the APB reset completes and none is sent to a core
  // that is still in reset.
  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      core_state_age <= '0;
    end else begin
      core_state_age <= {core_state_age[0], 1'b1};
    end
  end

  assign apb_known = core_state_age[1];

  // The acknowledge runs through two stages more than the reset indication,
  // so a toggle cleared by a core reset always arrives while blocked.
  vma_sync #(
    .RESET_VALUE (1'b0)
  ) u_ack_sync (
    .clk   (apb_clk),
    .rst_n (apb_rst_n),
    .d     (ack_toggle),
    .q     (ack_sync)
  );

  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      ack_delay <= '0;
      ack_seen  <= 1'b0;
    end else begin
      ack_delay <= {ack_delay[0], ack_sync};
      ack_seen  <= ack_delay[1];
    end
  end

  assign apb_ack = (ack_delay[1] ^ ack_seen) & !apb_blocked;

  // request toggle
  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      request_toggle <= 1'b0;
    end else if (apb_blocked) begin
      request_toggle <= 1'b0;
    end else begin
      request_toggle <= request_toggle ^ apb_request;
    end
  end

  // held request
  vma_clock_gate u_held_gate (
    .clk     (apb_clk),
    .enable  (apb_request),
    .scan_en (scan_en),
    .gclk    (held_clk)
  );

  // The held request has no reset. The core side may be capturing it when an
  // APB reset starts, and a reset that reached its bits at different times
  // would hand the core an access that was never issued. It is loaded only
  // on a launch, and none happens while the APB domain is in reset.
  always_ff @(posedge held_clk) begin
    held_addr  <= apb_addr;
    held_write <= apb_write;
    held_wdata <= apb_wdata;
    held_strb  <= apb_strb;
  end

  // ===========================================================================
  // Core side
  // ===========================================================================

  // APB reset as seen here
  vma_sync #(
    .RESET_VALUE (1'b0)
  ) u_apb_state_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (apb_rst_n),
    .q     (apb_running)
  );

  assign core_blocked = !apb_running;

  vma_sync #(
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (request_toggle),
    .q     (request_sync)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_delay <= '0;
      request_seen  <= 1'b0;
      access_q      <= 1'b0;
      reply_wait    <= 1'b0;
      reply_valid   <= 1'b0;
    end else begin
      request_delay <= {request_delay[0], request_sync};
      request_seen  <= request_delay[1];
      access_q      <= request_edge;
      reply_wait    <= reg_access;
      reply_valid   <= reply_wait;
    end
  end

  assign request_edge = (request_delay[1] ^ request_seen) & !core_blocked;

  // captured request
  vma_clock_gate u_capture_gate (
    .clk     (core_clk),
    .enable  (request_edge),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reg_addr  <= '0;
      reg_write <= 1'b0;
      reg_wdata <= '0;
      reg_strb  <= '0;
    end else begin
      reg_addr  <= held_addr;
      reg_write <= held_write;
      reg_wdata <= held_wdata;
      reg_strb  <= held_strb;
    end
  end

  // An APB reset seen between the capture and the access drops the access.
  assign reg_access = access_q & !core_blocked;

  // held reply
  // The register file answers two cycles after the access, from the second
  // stage of its read multiplexer, so the reply and the acknowledge follow
  // reply_valid.
  vma_clock_gate u_reply_gate (
    .clk     (core_clk),
    .enable  (reply_valid),
    .scan_en (scan_en),
    .gclk    (reply_clk)
  );

  // The reply has no reset. A core reset that starts while the acknowledge
  // is crossing must not change the data that the APB side is about to take.
  always_ff @(posedge reply_clk) begin
    reply_data  <= reg_rdata;
    reply_error <= reg_error;
  end

  assign apb_rdata = reply_data;
  assign apb_error = reply_error;

  // acknowledge toggle
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ack_toggle <= 1'b0;
    end else if (core_blocked) begin
      ack_toggle <= 1'b0;
    end else begin
      ack_toggle <= ack_toggle ^ reply_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  no_write_while_blocked : assert property (
    @(posedge core_clk) !(reg_access && reg_write && core_blocked)
  );

endmodule
