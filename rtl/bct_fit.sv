// Fit partition: scores the 49 candidates from the four tiles' zone sums and fits the beam center.
module bct_fit
  import bct_pkg::*;
(
  input  logic                                clk_core,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic [FIT_SCAN_CHAINS-1:0]          scan_in,
  output logic [FIT_SCAN_CHAINS-1:0]          scan_out,
  input  logic                                zs0_valid,
  input  logic [ZONE_SUM_BITS-1:0]            zs0_sum,
  input  logic                                zs0_first,
  input  logic                                zs0_last,
  input  logic                                zs1_valid,
  input  logic [ZONE_SUM_BITS-1:0]            zs1_sum,
  input  logic                                zs1_first,
  input  logic                                zs1_last,
  input  logic                                zs2_valid,
  input  logic [ZONE_SUM_BITS-1:0]            zs2_sum,
  input  logic                                zs2_first,
  input  logic                                zs2_last,
  input  logic                                zs3_valid,
  input  logic [ZONE_SUM_BITS-1:0]            zs3_sum,
  input  logic                                zs3_first,
  input  logic                                zs3_last,
  input  logic [ZONES*WEIGHT_BITS-1:0]        cfg_weight,
  input  logic [2:0]                          cfg_step,
  output logic                                ctl_idle,
  output logic                                ctr_valid,
  output logic [DISPLACEMENT_BITS-1:0]        ctr_dx,
  output logic [DISPLACEMENT_BITS-1:0]        ctr_dy,
  output logic [RESULT_SCORE_BITS-1:0]        ctr_score,
  output logic                                ctr_edge
);

  localparam int ENTRY_BITS = ZONE_SUM_BITS + 2;
  localparam int FIRST_BIT = ZONE_SUM_BITS;
  localparam int LAST_BIT = ZONE_SUM_BITS + 1;

  // Scan chains are stitched after placement.
  assign scan_out = '0;

  // RESET
  logic reset_n;

  always_ff @(posedge clk_core)
    reset_n <= rst_n;

  // PORT REGISTERS
  logic [3:0]                 arrived;
  logic [3:0][ENTRY_BITS-1:0] arrival;

  always_ff @(posedge clk_core) begin
    if (!reset_n)
      arrived <= '0;
    else
      arrived <= {zs3_valid, zs2_valid, zs1_valid, zs0_valid};
  end

  always_ff @(posedge clk_core) begin
    arrival[0] <= {zs0_last, zs0_first, zs0_sum};
    arrival[1] <= {zs1_last, zs1_first, zs1_sum};
    arrival[2] <= {zs2_last, zs2_first, zs2_sum};
    arrival[3] <= {zs3_last, zs3_first, zs3_sum};
  end

  // FRAME CONFIGURATION
  // The copy is taken a cycle after tile 0's first sum arrives, straight from
  // the ports, and holds until the next frame's first sum.
  logic                         config_clk;
  logic [ZONES*WEIGHT_BITS-1:0] weight;
  logic [2:0]                   step;

  bct_clock_gate u_config_gate (
    .clk       (clk_core),
    .enable    (arrived[0] && arrival[0][FIRST_BIT]),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk) begin
    weight <= cfg_weight;
    step <= cfg_step;
  end

  // INPUT FIFOS
  logic [3:0]                    not_empty;
  logic [3:0][ENTRY_BITS-1:0]    head;
  logic                          pop;
  logic [3:0][ZONE_SUM_BITS-1:0] head_sum;
  logic [3:0]                    head_first;
  logic [3:0]                    head_last;

  for (genvar k = 0; k < 4; k++) begin : g_fifo
    bct_fit_fifo u_fifo (
      .clk       (clk_core),
      .rst_n     (reset_n),
      .scan_en   (scan_en),
      .push      (arrived[k]),
      .push_data (arrival[k]),
      .pop       (pop),
      .pop_data  (head[k]),
      .not_empty (not_empty[k])
    );

    assign head_sum[k] = head[k][ZONE_SUM_BITS-1:0];
    assign head_first[k] = head[k][FIRST_BIT];
    assign head_last[k] = head[k][LAST_BIT];
  end

  assign pop = &not_empty;

  always_ff @(posedge clk_core) begin
    if (!reset_n)
      ctl_idle <= 1'b0;
    else
      ctl_idle <= !(|arrived) && !(|not_empty);
  end

  // SCORES
  logic                         complete;
  logic signed [SCORE_BITS-1:0] score;
  logic [2:0]                   column;
  logic [2:0]                   row;
  logic                         frame_end;

  bct_fit_score u_score (
    .clk       (clk_core),
    .rst_n     (reset_n),
    .scan_en   (scan_en),
    .pop       (pop),
    .tile_sum  (head_sum),
    .first     (&head_first),
    .last      (&head_last),
    .weight    (weight),
    .complete  (complete),
    .score     (score),
    .column    (column),
    .row       (row),
    .frame_end (frame_end)
  );

  // PEAK
  logic                         done;
  logic signed [SCORE_BITS-1:0] peak_score;
  logic [2:0]                   peak_column;
  logic [2:0]                   peak_row;
  logic signed [SCORE_BITS-1:0] minus_x;
  logic signed [SCORE_BITS-1:0] plus_x;
  logic signed [SCORE_BITS-1:0] minus_y;
  logic signed [SCORE_BITS-1:0] plus_y;

  bct_fit_peak u_peak (
    .clk         (clk_core),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .complete    (complete),
    .score       (score),
    .column      (column),
    .row         (row),
    .frame_end   (frame_end),
    .done        (done),
    .peak_score  (peak_score),
    .peak_column (peak_column),
    .peak_row    (peak_row),
    .minus_x     (minus_x),
    .plus_x      (plus_x),
    .minus_y     (minus_y),
    .plus_y      (plus_y)
  );

  // CENTER
  bct_fit_center u_center (
    .clk         (clk_core),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .done        (done),
    .step        (step),
    .peak_score  (peak_score),
    .peak_column (peak_column),
    .peak_row    (peak_row),
    .minus_x     (minus_x),
    .plus_x      (plus_x),
    .minus_y     (minus_y),
    .plus_y      (plus_y),
    .ctr_valid   (ctr_valid),
    .ctr_dx      (ctr_dx),
    .ctr_dy      (ctr_dy),
    .ctr_score   (ctr_score),
    .ctr_edge    (ctr_edge)
  );

endmodule
