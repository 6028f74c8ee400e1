// Channel pipeline for a valid-qualified bus between partitions.
module bct_pipe #(
  parameter int WIDTH = 1,
  parameter int STAGES = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             valid_in,
  input  logic [WIDTH-1:0] data_in,
  output logic             valid_out,
  output logic [WIDTH-1:0] data_out
);

  // The data also loads from the second cycle of a reset to the first cycle
  // after it, so that a bus that changes only with its valid (the frame
  // configuration) leaves reset with its reset value. The gates see this
  // flop, not the reset net.
  logic reset_load_q;

  always_ff @(posedge clk) begin
    reset_load_q <= ~rst_n;
  end

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    logic             valid_d;
    logic [WIDTH-1:0] data_d;
    logic             valid_q;
    logic [WIDTH-1:0] data_q;
    logic             data_clk;

    if (stage == 0) begin : g_source
      assign valid_d = valid_in;
      assign data_d = data_in;
    end else begin : g_chain
      assign valid_d = g_stage[stage-1].valid_q;
      assign data_d = g_stage[stage-1].data_q;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= valid_d;
      end
    end

    bct_clock_gate u_data_gate (
      .clk       (clk),
      .enable    (valid_d | reset_load_q),
      .scan_en   (scan_en),
      .gated_clk (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data_q <= data_d;
    end
  end

  assign valid_out = g_stage[STAGES-1].valid_q;
  assign data_out = g_stage[STAGES-1].data_q;

endmodule
