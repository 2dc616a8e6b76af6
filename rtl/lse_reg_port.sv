// Register port, register-clock side
module lse_reg_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        core_rst_n,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        xreq,
  output logic        x_write,
  output logic [9:0]  x_addr,
  output logic [31:0] x_wdata,
  input  logic        xack,
  input  logic [31:0] x_rdata
);

  logic        request;
  logic        request_write;
  logic [9:0]  request_addr;
  logic [31:0] request_wdata;
  logic        ack_seen;
  logic        take;
  logic        answer;

  // register the port inputs
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request <= 1'b0;
    end else begin
      request <= reg_req;
    end
  end

  always_ff @(posedge reg_clk) begin
    request_write <= reg_write;
    request_addr <= reg_addr;
    request_wdata <= reg_wdata;
  end

  // bring the core acknowledge over
  lse_sync u_sync_ack (
    .clk(reg_clk),
    .rst_n(reg_rst_n),
    .d(xack),
    .q(ack_seen)
  );

  // A request is taken only once the core has dropped the previous acknowledge,
  // because the core lowers it a few cycles after reg_ack may already have fallen.
  assign take = request & ~reg_ack & ~xreq & ~ack_seen;

  // An acknowledge seen after the core reset asserted may belong to an access
  // that the reset undid. The request then stays up and is answered only once
  // the reset has ended, so the core serves it again after the reset.
  assign answer = xreq & ack_seen & core_rst_n;

  // hold the access while it crosses
  always_ff @(posedge reg_clk) begin
    if (take) begin
      x_write <= request_write;
      x_addr <= request_addr;
      x_wdata <= request_wdata;
    end
  end

  // four-phase state
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      xreq <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      // reg_ack also clears xreq, so that a core reset that asserts at the
      // acknowledging edge cannot leave both high
      if (take) begin
        xreq <= 1'b1;
      end else if (answer || reg_ack) begin
        xreq <= 1'b0;
      end

      if (answer) begin
        reg_ack <= 1'b1;
      end else if (!request) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // capture read data behind the synchronized acknowledge
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_rdata <= '0;
    end else if (answer) begin
      reg_rdata <= x_rdata;
    end
  end

endmodule
