// Channel pipeline for level flags between partitions, cleared in reset.
module bct_pipe_flag #(
  parameter int WIDTH = 1,
  parameter int STAGES = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] flag_in,
  output logic [WIDTH-1:0] flag_out
);

  logic [WIDTH-1:0] stage_q [STAGES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < STAGES; stage++) begin
        stage_q[stage] <= '0;
      end
    end else begin
      stage_q[0] <= flag_in;
      for (int stage = 1; stage < STAGES; stage++) begin
        stage_q[stage] <= stage_q[stage-1];
      end
    end
  end

  assign flag_out = stage_q[STAGES-1];

endmodule
