// -----------------------------------------------------------------------------
// vma_apb_port.sv : APB pass-through, ownership and owner response
// -----------------------------------------------------------------------------

module vma_apb_port (
  input  logic        clk,
  input  logic        rst_n,

  // request from the west
  input  logic [11:0] w_apb_paddr,
  input  logic        w_apb_psel,
  input  logic        w_apb_penable,
  input  logic        w_apb_pwrite,
  input  logic [31:0] w_apb_pwdata,
  input  logic [3:0]  w_apb_pstrb,
  input  logic [2:0]  w_apb_pprot,
  output logic [31:0] w_apb_prdata,
  output logic        w_apb_pready,
  output logic        w_apb_pslverr,

  // request to the east
  output logic [11:0] e_apb_paddr,
  output logic        e_apb_psel,
  output logic        e_apb_penable,
  output logic        e_apb_pwrite,
  output logic [31:0] e_apb_pwdata,
  output logic [3:0]  e_apb_pstrb,
  output logic [2:0]  e_apb_pprot,
  input  logic [31:0] e_apb_prdata,
  input  logic        e_apb_pready,
  input  logic        e_apb_pslverr,

  input  logic [1:0]  id_strap,

  // register bridge, APB side
  output logic        bridge_request,
  output logic [7:0]  bridge_addr,
  output logic        bridge_write,
  output logic [15:0] bridge_wdata,
  output logic [1:0]  bridge_strb,
  input  logic        bridge_known,
  input  logic        bridge_blocked,
  input  logic        bridge_ack,
  input  logic [15:0] bridge_rdata,
  input  logic        bridge_error
);

  logic        setup;
  logic        claim;
  logic        owner;
  logic        launch;
  logic        waiting;
  logic        respond;
  logic        respond_error;
  logic [15:0] respond_data;
  logic        owner_next;
  logic        forward;
  logic        pass_ready;
  logic        pass_error;
  logic        ready_q;
  logic        error_q;
  logic [15:0] prdata_q;

  // ---------------------------------------------------------------------------
  // Pass-through
  // ---------------------------------------------------------------------------

  assign e_apb_paddr   = w_apb_paddr;
  assign e_apb_psel    = w_apb_psel;
  assign e_apb_penable = w_apb_penable;
  assign e_apb_pwrite  = w_apb_pwrite;
  assign e_apb_pwdata  = w_apb_pwdata;
  assign e_apb_pstrb   = w_apb_pstrb;
  assign e_apb_pprot   = w_apb_pprot;

  // ---------------------------------------------------------------------------
  // Ownership
  // ---------------------------------------------------------------------------

  assign setup = w_apb_psel & !w_apb_penable;
  assign claim = setup & (w_apb_paddr[11:10] == id_strap);

  // The owner flag is set at the end of the setup phase and cleared after the
  // response cycle. launch marks the first access cycle, which is always a
  // wait state, so the request is taken from the pins that the master holds.
  // Right after an APB reset, launch holds until the core state is known.
  always_comb begin
    owner_next = owner;
    if (setup) begin
      owner_next = claim;
    end else if (ready_q) begin
      owner_next = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owner  <= 1'b0;
      launch <= 1'b0;
    end else begin
      if (claim) begin
        launch <= 1'b1;
      end else if (bridge_known) begin
        launch <= 1'b0;
      end

      owner <= owner_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Bridge handshake
  // ---------------------------------------------------------------------------

  assign bridge_request = launch & bridge_known & !bridge_blocked;
  assign bridge_addr    = w_apb_paddr[9:2];
  assign bridge_write   = w_apb_pwrite;
  assign bridge_wdata   = w_apb_pwdata[15:0];
  assign bridge_strb    = w_apb_pstrb[1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= 1'b0;
    end else if (bridge_request) begin
      waiting <= 1'b1;
    end else if (bridge_ack | bridge_blocked) begin
      waiting <= 1'b0;
    end
  end

  // An access with the core domain seen in reset ends at once with an error,
  // and so does one in flight when the core domain enters reset.
  assign respond       = (launch & bridge_known & bridge_blocked) | (waiting & (bridge_ack | bridge_blocked));
  assign respond_error = bridge_blocked | bridge_error;
  assign respond_data  = bridge_blocked ? 16'd0 : bridge_rdata;

  // ---------------------------------------------------------------------------
  // Owner response
  // ---------------------------------------------------------------------------

  // ready_q and error_q hold the owner's pready and pslverr, already cleared
  // in any cycle in which this instance does not own the access, so each
  // response output is the east input under the forward flag ORed with one
  // response register. Every register path to these outputs is unate through
  // a gate input of its own, and none passes a select.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q  <= 1'b0;
      error_q  <= 1'b0;
      prdata_q <= '0;
    end else if (respond) begin
      ready_q  <= owner_next;
      error_q  <= owner_next & respond_error;
      prdata_q <= respond_data;
    end else begin
      ready_q  <= 1'b0;
      error_q  <= 1'b0;
      prdata_q <= '0;
    end
  end

  assign forward       = !owner;
  assign w_apb_prdata  = e_apb_prdata | {16'd0, prdata_q};
  assign pass_ready    = forward & e_apb_pready;
  assign pass_error    = forward & e_apb_pslverr;

  vma_response_gate u_ready_gate (
    .response  (ready_q),
    .forwarded (pass_ready),
    .out       (w_apb_pready)
  );

  vma_response_gate u_error_gate (
    .response  (error_q),
    .forwarded (pass_error),
    .out       (w_apb_pslverr)
  );

endmodule
