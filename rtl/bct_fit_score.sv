// Score pipeline: adds the tiles' zone sums, weights them and accumulates each candidate's score.
module bct_fit_score
  import bct_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic                                  pop,
  input  logic [3:0][ZONE_SUM_BITS-1:0]         tile_sum,
  input  logic                                  first,
  input  logic                                  last,
  input  logic [ZONES*WEIGHT_BITS-1:0]          weight,
  output logic                                  complete,     // score holds a whole candidate
  output logic signed [SCORE_BITS-1:0]          score,
  output logic [2:0]                            column,
  output logic [2:0]                            row,
  output logic                                  frame_end
);

  localparam int TOTAL_BITS = ZONE_SUM_BITS + 2;
  localparam int HALF_BITS = TOTAL_BITS / 2;
  localparam int PRODUCT_BITS = HALF_BITS + WEIGHT_BITS;       // the half is never negative

  // POPPED SUMS
  logic                          popped_valid;
  logic                          popped_clk;
  logic [3:0][ZONE_SUM_BITS-1:0] popped_sum;
  logic                          popped_first;
  logic                          popped_last;

  always_ff @(posedge clk) begin
    if (!rst_n)
      popped_valid <= 1'b0;
    else
      popped_valid <= pop;
  end

  bct_clock_gate u_popped_gate (
    .clk       (clk),
    .enable    (pop),
    .scan_en   (scan_en),
    .gated_clk (popped_clk)
  );

  always_ff @(posedge popped_clk) begin
    popped_sum <= tile_sum;
    popped_first <= first;
    popped_last <= last;
  end

  // POSITION IN THE FRAME
  logic [2:0] next_zone;
  logic [2:0] next_column;
  logic [2:0] next_row;
  logic [2:0] zone;
  logic [2:0] popped_column;
  logic [2:0] popped_row;

  assign zone = popped_first ? 3'd0 : next_zone;
  assign popped_column = popped_first ? 3'd0 : next_column;
  assign popped_row = popped_first ? 3'd0 : next_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_zone <= '0;
      next_column <= '0;
      next_row <= '0;
    end else if (popped_valid) begin
      next_zone <= zone + 3'd1;
      next_column <= popped_column;
      next_row <= popped_row;
      if (zone == 3'd7 && popped_column == 3'd6) begin
        next_column <= 3'd0;
        next_row <= popped_row + 3'd1;
      end else if (zone == 3'd7) begin
        next_column <= popped_column + 3'd1;
      end
    end
  end

  // TILE TOTAL AND WEIGHT
  logic                          total_valid;
  logic                          total_clk;
  logic [TOTAL_BITS-1:0]         total;
  logic signed [WEIGHT_BITS-1:0] total_weight;
  logic                          total_start;
  logic                          total_end;
  logic [2:0]                    total_column;
  logic [2:0]                    total_row;
  logic                          total_last;

  always_ff @(posedge clk) begin
    if (!rst_n)
      total_valid <= 1'b0;
    else
      total_valid <= popped_valid;
  end

  bct_clock_gate u_total_gate (
    .clk       (clk),
    .enable    (popped_valid),
    .scan_en   (scan_en),
    .gated_clk (total_clk)
  );

  always_ff @(posedge total_clk) begin
    total <= TOTAL_BITS'(popped_sum[0]) + TOTAL_BITS'(popped_sum[1])
           + TOTAL_BITS'(popped_sum[2]) + TOTAL_BITS'(popped_sum[3]);
    total_weight <= weight[WEIGHT_BITS*zone +: WEIGHT_BITS];
    total_start <= zone == 3'd0;
    total_end <= zone == 3'd7;
    total_column <= popped_column;
    total_row <= popped_row;
    total_last <= popped_last;
  end

  // PARTIAL PRODUCTS
  // The 22 x 8 product is split into two 11-bit halves of the total, so that the
  // multiply and the accumulate each fit one cycle.
  logic                           product_valid;
  logic                           product_clk;
  logic signed [HALF_BITS:0]      low_half;
  logic signed [HALF_BITS:0]      high_half;
  logic signed [PRODUCT_BITS-1:0] low_product;
  logic signed [PRODUCT_BITS-1:0] high_product;
  logic                           product_start;
  logic                           product_end;
  logic [2:0]                     product_column;
  logic [2:0]                     product_row;
  logic                           product_last;

  assign low_half = {1'b0, total[HALF_BITS-1:0]};
  assign high_half = {1'b0, total[TOTAL_BITS-1:HALF_BITS]};

  always_ff @(posedge clk) begin
    if (!rst_n)
      product_valid <= 1'b0;
    else
      product_valid <= total_valid;
  end

  bct_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (total_valid),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk) begin
    low_product <= low_half * total_weight;
    high_product <= high_half * total_weight;
    product_start <= total_start;
    product_end <= total_end;
    product_column <= total_column;
    product_row <= total_row;
    product_last <= total_last;
  end

  // ACCUMULATE
  logic                         accumulate_clk;
  logic signed [SCORE_BITS-1:0] base;

  assign base = product_start ? '0 : score;

  always_ff @(posedge clk) begin
    if (!rst_n)
      complete <= 1'b0;
    else
      complete <= product_valid && product_end;
  end

  bct_clock_gate u_accumulate_gate (
    .clk       (clk),
    .enable    (product_valid),
    .scan_en   (scan_en),
    .gated_clk (accumulate_clk)
  );

  always_ff @(posedge accumulate_clk) begin
    score <= base + (SCORE_BITS'(high_product) <<< HALF_BITS) + SCORE_BITS'(low_product);
    column <= product_column;
    row <= product_row;
    frame_end <= product_last;
  end

endmodule
