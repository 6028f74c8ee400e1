// Parabola through the peak on each axis, one axis after the other through one restoring divider.
module bct_fit_center
  import bct_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                done,
  input  logic [2:0]                          step,
  input  logic signed [SCORE_BITS-1:0]        peak_score,
  input  logic [2:0]                          peak_column,
  input  logic [2:0]                          peak_row,
  input  logic signed [SCORE_BITS-1:0]        minus_x,
  input  logic signed [SCORE_BITS-1:0]        plus_x,
  input  logic signed [SCORE_BITS-1:0]        minus_y,
  input  logic signed [SCORE_BITS-1:0]        plus_y,
  output logic                                ctr_valid,
  output logic signed [DISPLACEMENT_BITS-1:0] ctr_dx,
  output logic signed [DISPLACEMENT_BITS-1:0] ctr_dy,
  output logic signed [RESULT_SCORE_BITS-1:0] ctr_score,
  output logic                                ctr_edge
);

  // |N| is below 2^34 and is scaled by up to 32 * 7, and D is below 2^35 and is
  // aligned to the top quotient bit by 2^7, so both fit 42 bits.
  localparam int REMAINDER_BITS = SCORE_BITS + 8;
  localparam int CURVATURE_BITS = SCORE_BITS + 2;
  localparam int QUOTIENT_BITS = 8;

  localparam logic [3:0] PHASE_DIFFERENCE = 4'd0;
  localparam logic [3:0] PHASE_MAGNITUDE = 4'd1;
  localparam logic [3:0] PHASE_SCALE = 4'd2;
  localparam logic [3:0] PHASE_OFFSET = 4'd11;   // phases 3 to 10 divide

  // SEQUENCE
  logic       busy;
  logic       axis;                              // 0 for x, 1 for y
  logic [3:0] phase;
  logic       finish;

  assign finish = busy && axis && phase == PHASE_OFFSET;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      axis <= 1'b0;
      phase <= PHASE_DIFFERENCE;
    end else if (done) begin
      busy <= 1'b1;
      axis <= 1'b0;
      phase <= PHASE_DIFFERENCE;
    end else if (busy && phase == PHASE_OFFSET) begin
      busy <= !axis;
      axis <= !axis;
      phase <= PHASE_DIFFERENCE;
    end else if (busy) begin
      phase <= phase + 4'd1;
    end
  end

  // AXIS SELECT
  logic signed [SCORE_BITS-1:0] minus;
  logic signed [SCORE_BITS-1:0] plus;
  logic [2:0]                   position;
  logic                         on_edge;

  assign minus = axis ? minus_y : minus_x;
  assign plus = axis ? plus_y : plus_x;
  assign position = axis ? peak_row : peak_column;
  assign on_edge = position == 3'd0 || position == 3'd6;

  // DIVIDER
  logic                             divider_clk;
  logic [REMAINDER_BITS-1:0]        remainder;
  logic [REMAINDER_BITS-1:0]        divisor;
  logic [QUOTIENT_BITS-1:0]         quotient;
  logic                             negative;
  logic signed [CURVATURE_BITS-1:0] curvature;
  logic [REMAINDER_BITS-1:0]        difference;
  logic [REMAINDER_BITS-1:0]        magnitude;
  logic [SCORE_BITS+2:0]            scaled;
  logic [REMAINDER_BITS:0]          trial;
  logic                             quotient_bit;

  assign difference = REMAINDER_BITS'(plus) - REMAINDER_BITS'(minus);
  assign curvature = CURVATURE_BITS'(peak_score) + CURVATURE_BITS'(peak_score)
                   - CURVATURE_BITS'(minus) - CURVATURE_BITS'(plus);
  assign magnitude = remainder[REMAINDER_BITS-1] ? -remainder : remainder;
  assign scaled = remainder[SCORE_BITS-1:0] * step;
  assign trial = {1'b0, remainder} - {1'b0, divisor};
  assign quotient_bit = !trial[REMAINDER_BITS];

  bct_clock_gate u_divider_gate (
    .clk       (clk),
    .enable    (busy && phase != PHASE_OFFSET),
    .scan_en   (scan_en),
    .gated_clk (divider_clk)
  );

  always_ff @(posedge divider_clk) begin
    case (phase)
      PHASE_DIFFERENCE: begin
        remainder <= difference;
        divisor <= {curvature[SCORE_BITS:0], 7'd0};
      end
      PHASE_MAGNITUDE: begin
        remainder <= magnitude;
        negative <= remainder[REMAINDER_BITS-1];
      end
      PHASE_SCALE: begin
        remainder <= {scaled, 5'd0};
      end
      default: begin
        if (quotient_bit)
          remainder <= trial[REMAINDER_BITS-1:0];
        divisor <= divisor >> 1;
        quotient <= {quotient[QUOTIENT_BITS-2:0], quotient_bit};
      end
    endcase
  end

  // DISPLACEMENT
  logic signed [QUOTIENT_BITS:0]       offset;
  logic signed [3:0]                   grid;
  logic signed [7:0]                   coarse;
  logic signed [DISPLACEMENT_BITS-1:0] displacement;

  assign offset = on_edge ? '0 : negative ? -{1'b0, quotient} : {1'b0, quotient};
  assign grid = {1'b0, position} - 4'sd3;
  assign coarse = grid * signed'({1'b0, step});
  assign displacement = (DISPLACEMENT_BITS'(coarse) <<< 6) + DISPLACEMENT_BITS'(offset);

  // X RESULT
  logic                                x_clk;
  logic signed [DISPLACEMENT_BITS-1:0] x_displacement;
  logic                                x_edge;

  bct_clock_gate u_x_gate (
    .clk       (clk),
    .enable    (busy && !axis && phase == PHASE_OFFSET),
    .scan_en   (scan_en),
    .gated_clk (x_clk)
  );

  always_ff @(posedge x_clk) begin
    x_displacement <= displacement;
    x_edge <= on_edge;
  end

  // OUTPUT
  logic                                output_clk;
  logic                                score_fits;
  logic signed [RESULT_SCORE_BITS-1:0] saturated;

  assign score_fits = &peak_score[SCORE_BITS-1:RESULT_SCORE_BITS-1]
                   || !(|peak_score[SCORE_BITS-1:RESULT_SCORE_BITS-1]);
  assign saturated = score_fits ? peak_score[RESULT_SCORE_BITS-1:0]
                   : peak_score[SCORE_BITS-1] ? {1'b1, {(RESULT_SCORE_BITS-1){1'b0}}}
                   : {1'b0, {(RESULT_SCORE_BITS-1){1'b1}}};

  always_ff @(posedge clk) begin
    if (!rst_n)
      ctr_valid <= 1'b0;
    else
      ctr_valid <= finish;
  end

  bct_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (finish),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    ctr_dx <= x_displacement;
    ctr_dy <= displacement;
    ctr_score <= saturated;
    ctr_edge <= x_edge || on_edge;
  end

  // The peak registers and the step copy are read in place while the divider
  // runs. The next frame's first zone sum comes at least one pass later, so it
  // cannot reach them before the center is out.

endmodule
