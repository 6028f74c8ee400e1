// Running peak of a frame's candidate scores, with the scores of its four grid neighbours.
module bct_fit_peak
  import bct_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         complete,
  input  logic signed [SCORE_BITS-1:0] score,
  input  logic [2:0]                   column,
  input  logic [2:0]                   row,
  input  logic                         frame_end,
  output logic                         done,        // the peak and its neighbours are final
  output logic signed [SCORE_BITS-1:0] peak_score,
  output logic [2:0]                   peak_column,
  output logic [2:0]                   peak_row,
  output logic signed [SCORE_BITS-1:0] minus_x,
  output logic signed [SCORE_BITS-1:0] plus_x,
  output logic signed [SCORE_BITS-1:0] minus_y,
  output logic signed [SCORE_BITS-1:0] plus_y
);

  // Candidates arrive in index order, so the neighbours at c-1 and c-7 are taken
  // from the last seven scores when the peak moves, and those at c+1 and c+7 as
  // they arrive. A neighbour that lies off the grid is never used.
  logic                         history_clk;
  logic signed [SCORE_BITS-1:0] history [7];   // newest first
  logic                         higher;
  logic                         take_peak;
  logic                         take_plus_x;
  logic                         take_plus_y;
  logic                         peak_clk;
  logic                         plus_x_clk;
  logic                         plus_y_clk;

  // LAST SEVEN SCORES
  bct_clock_gate u_history_gate (
    .clk       (clk),
    .enable    (complete),
    .scan_en   (scan_en),
    .gated_clk (history_clk)
  );

  always_ff @(posedge history_clk) begin
    history[0] <= score;
    for (int k = 1; k < 7; k++)
      history[k] <= history[k-1];
  end

  // PEAK
  // Only a strictly higher score moves the peak, so the lowest index wins a tie.
  assign higher = score > peak_score;
  assign take_peak = complete && (higher || (column == 3'd0 && row == 3'd0));

  bct_clock_gate u_peak_gate (
    .clk       (clk),
    .enable    (take_peak),
    .scan_en   (scan_en),
    .gated_clk (peak_clk)
  );

  always_ff @(posedge peak_clk) begin
    peak_score <= score;
    peak_column <= column;
    peak_row <= row;
    minus_x <= history[0];
    minus_y <= history[6];
  end

  // LATER NEIGHBOURS
  assign take_plus_x = complete && row == peak_row && column == peak_column + 3'd1;
  assign take_plus_y = complete && column == peak_column && row == peak_row + 3'd1;

  bct_clock_gate u_plus_x_gate (
    .clk       (clk),
    .enable    (take_plus_x),
    .scan_en   (scan_en),
    .gated_clk (plus_x_clk)
  );

  always_ff @(posedge plus_x_clk)
    plus_x <= score;

  bct_clock_gate u_plus_y_gate (
    .clk       (clk),
    .enable    (take_plus_y),
    .scan_en   (scan_en),
    .gated_clk (plus_y_clk)
  );

  always_ff @(posedge plus_y_clk)
    plus_y <= score;

  // FRAME DONE
  always_ff @(posedge clk) begin
    if (!rst_n)
      done <= 1'b0;
    else
      done <= complete && frame_end;
  end

endmodule
