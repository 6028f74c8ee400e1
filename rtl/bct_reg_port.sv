// Register port on clk_reg: four-phase handshake at the pins and the clk_reg end of the crossing.
module bct_reg_port (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        request,
  output logic        request_write,
  output logic [7:0]  request_address,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] read_data
);

  logic        reg_req_q;
  logic        request_q;
  logic        reg_ack_q;
  logic [31:0] reg_rdata_q;
  logic        request_write_q;
  logic [7:0]  request_address_q;
  logic [31:0] request_wdata_q;
  logic        acknowledge_sync;
  logic        start;
  logic        finish;

  bct_sync u_acknowledge_sync (
    .clk (clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // A new request waits until the core has dropped the previous acknowledge.
  // The internal request falls as soon as the acknowledge is seen, which
  // keeps the window short in which a core reset meets a served request.
  assign start = reg_req_q & ~request_q & ~reg_ack_q & ~acknowledge_sync;
  assign finish = request_q & acknowledge_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_req_q <= 1'b0;
      request_q <= 1'b0;
      reg_ack_q <= 1'b0;
      reg_rdata_q <= '0;
    end else begin
      reg_req_q <= reg_req;
      if (start) begin
        request_q <= 1'b1;
      end else if (finish) begin
        request_q <= 1'b0;
      end
      if (finish) begin
        reg_ack_q <= 1'b1;
        reg_rdata_q <= read_data;
      end else if (reg_ack_q && !reg_req_q && !acknowledge_sync) begin
        reg_ack_q <= 1'b0;
      end
    end
  end

  // The held request fields load only when a transfer starts and have no
  // reset, so that they stay still whenever the core may sample them, also
  // across a register-port reset.
  always_ff @(posedge clk) begin
    if (start) begin
      request_write_q <= reg_write;
      request_address_q <= reg_addr;
      request_wdata_q <= reg_wdata;
    end
  end

  assign reg_ack = reg_ack_q;
  assign reg_rdata = reg_rdata_q;
  assign request = request_q;
  assign request_write = request_write_q;
  assign request_address = request_address_q;
  assign request_wdata = request_wdata_q;

endmodule
