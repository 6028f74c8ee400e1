// One correlation lane: sums the streamed bins into eight radial zones around one candidate center per pass.
module bct_lane #(
  parameter int LANE = 0
) (
  input  logic                                                 clk,
  input  logic                                                 reset,
  input  logic                                                 scan_en,
  input  logic                                                 word_valid,
  input  logic                                                 word_first,
  input  logic                                                 word_last,
  input  logic [4:0]                                           stage_row,
  input  logic [3:0]                                           stage_column,
  input  logic                                                 word_flag,
  input  logic [63:0]                                          counts,
  input  logic [1:0]                                           tile_id,
  input  logic [2:0]                                           step,
  input  logic [6:0]                                           reference_x,
  input  logic [6:0]                                           reference_y,
  input  logic [bct_pkg::ZONES*bct_pkg::THRESHOLD_BITS-1:0]    thresholds,
  output logic [bct_pkg::ZONE_SUM_BITS-1:0]                    sums [bct_pkg::ZONES]
);

  localparam int LANES = bct_pkg::LANES;
  localparam int PASSES = bct_pkg::PASSES;
  localparam int CANDIDATES = bct_pkg::CANDIDATES;
  localparam int ZONES = bct_pkg::ZONES;
  localparam int THRESHOLD_BITS = bct_pkg::THRESHOLD_BITS;
  localparam int ZONE_SUM_BITS = bct_pkg::ZONE_SUM_BITS;

  localparam int PASS_BITS = $clog2(PASSES);
  localparam int BINS = 8;

  // CENTER
  logic                 center_clk;
  logic [PASS_BITS-1:0] next_pass;
  logic [5:0]           next_candidate;
  logic [2:0]           next_column;
  logic [2:0]           next_row;
  logic signed [3:0]    next_offset_x;
  logic signed [3:0]    next_offset_y;
  logic signed [3:0]    step_signed;
  logic signed [7:0]    next_shift_x;
  logic signed [7:0]    next_shift_y;
  logic signed [8:0]    next_center_x;
  logic signed [8:0]    next_center_y;
  logic                 next_active;
  logic signed [8:0]    center_x;
  logic signed [8:0]    center_y;
  logic signed [9:0]    center_x_wide;
  logic signed [9:0]    center_y_wide;
  logic                 active;
  logic                 load_center;
  logic                 word_active;

  // PIPELINE
  logic [5:1]           stage_clk;
  logic                 sum_clk;
  logic [5:0]           stage_valid;                       // bit s: stage s holds a word
  logic [5:0]           stage_last;
  logic                 flag_first;
  logic [5:1]           stage_flag;                        // bit s: stage s holds a word with a non-zero bin
  logic [4:0]           flagged;                           // the same for stages 0 to 4
  logic [7:0]           distance_x [BINS];
  logic [7:0]           distance_y;
  logic [13:0]          square_x [BINS];                   // square without bit 1
  logic [13:0]          square_y;
  logic [15:0]          radius [BINS];                     // squared distance
  logic [ZONES-1:0]     zone_hot [BINS];
  logic [10:0]          partial [ZONES];
  logic                 fresh;

  // NEXT CANDIDATE
  // The pass number changes only at a pass's first word, and the grid only at
  // the swap before the frame's first word, so the next center is settled
  // long before the first word of a pass loads it.
  assign next_candidate = 6'(next_pass * LANES + LANE);
  assign next_column = 3'(next_candidate % 7);
  assign next_row = 3'(next_candidate / 7);
  assign next_active = next_candidate < 6'(CANDIDATES);
  assign next_offset_x = signed'({1'b0, next_column}) - 4'sd3;
  assign next_offset_y = signed'({1'b0, next_row}) - 4'sd3;
  assign step_signed = signed'({1'b0, step});
  assign next_shift_x = next_offset_x * step_signed;
  assign next_shift_y = next_offset_y * step_signed;
  assign next_center_x = signed'({2'b00, reference_x}) + next_shift_x;
  assign next_center_y = signed'({2'b00, reference_y}) + next_shift_y;

  assign load_center = word_valid && word_first;
  assign word_active = load_center ? next_active : active;

  bct_clock_gate u_center_gate (
    .clk       (clk),
    .enable    (reset || load_center),
    .scan_en   (scan_en),
    .gated_clk (center_clk)
  );

  always_ff @(posedge center_clk) begin
    if (reset) begin
      next_pass <= '0;
      active <= 1'b0;
    end else begin
      next_pass <= next_pass == PASS_BITS'(PASSES - 1) ? '0 : next_pass + 1'b1;
      active <= next_active;
    end
    center_x <= next_center_x;
    center_y <= next_center_y;
  end

  // STAGE VALIDS
  // Every word of an active lane takes stage 0 and its valid and last bits
  // travel on, so the pass end is seen as before. Only a flagged word takes
  // stages 1 to 5, because an all-zero word adds nothing to a zone. The flag
  // comes from the stream a cycle after the word's tag.
  assign flag_first = stage_valid[0] && word_flag;
  assign flagged = {stage_flag[4:1], flag_first};

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
      stage_last <= '0;
      stage_flag <= '0;
    end else begin
      stage_valid <= {stage_valid[4:0], word_valid && word_active};
      stage_last <= {stage_last[4:0], word_last};
      stage_flag <= {stage_flag[4:1], flag_first};
    end
  end

  // Stage s loads only when stage s-1 holds a flagged word, so a stage that is
  // passed an unflagged word keeps the flagged word before it.
  for (genvar s = 1; s <= 5; s++) begin : g_stage
    bct_clock_gate u_gate (
      .clk       (clk),
      .enable    (flagged[s-1]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[s])
    );
  end

  // STAGE 1: DISTANCES
  assign center_x_wide = {center_x[8], center_x};
  assign center_y_wide = {center_y[8], center_y};

  always_ff @(posedge stage_clk[1]) begin
    logic signed [9:0] bin_y;
    logic signed [9:0] forward_y;
    logic signed [9:0] backward_y;
    bin_y = signed'({3'b000, stage_row, tile_id});
    forward_y = bin_y - center_y_wide;
    backward_y = center_y_wide - bin_y;
    distance_y <= forward_y[9] ? backward_y[7:0] : forward_y[7:0];
    for (int b = 0; b < BINS; b++) begin
      logic signed [9:0] bin_x;
      logic signed [9:0] forward_x;
      logic signed [9:0] backward_x;
      bin_x = signed'({3'b000, stage_column, 3'(b)});
      forward_x = bin_x - center_x_wide;
      backward_x = center_x_wide - bin_x;
      distance_x[b] <= forward_x[9] ? backward_x[7:0] : forward_x[7:0];
    end
  end

  // STAGE 2: SQUARES
  // A distance is at most 148 bins, so a square fits 15 bits and a sum 16.
  // Bit 1 of a square is always 0 and is not stored.
  always_ff @(posedge stage_clk[2]) begin
    logic [15:0] product;
    product = {8'd0, distance_y} * {8'd0, distance_y};
    square_y <= {product[14:2], product[0]};
    for (int b = 0; b < BINS; b++) begin
      product = {8'd0, distance_x[b]} * {8'd0, distance_x[b]};
      square_x[b] <= {product[14:2], product[0]};
    end
  end

  // STAGE 3: SQUARED RADIUS
  always_ff @(posedge stage_clk[3]) begin
    for (int b = 0; b < BINS; b++) begin
      radius[b] <= {1'b0, square_x[b][13:1], 1'b0, square_x[b][0]} + {1'b0, square_y[13:1], 1'b0, square_y[0]};
    end
  end

  // STAGE 4: ZONE
  always_ff @(posedge stage_clk[4]) begin
    for (int b = 0; b < BINS; b++) begin
      logic [ZONES-1:0] below;
      logic             taken;
      for (int z = 0; z < ZONES; z++) begin
        below[z] = radius[b] < thresholds[THRESHOLD_BITS*z +: THRESHOLD_BITS];
      end
      taken = 1'b0;
      for (int z = 0; z < ZONES; z++) begin
        zone_hot[b][z] <= below[z] && !taken;
        taken = taken || below[z];
      end
    end
  end

  // STAGE 5: ZONE ADDER TREES
  always_ff @(posedge stage_clk[5]) begin
    for (int z = 0; z < ZONES; z++) begin
      logic [10:0] total;
      total = '0;
      for (int b = 0; b < BINS; b++) begin
        total = total + (zone_hot[b][z] ? 11'(counts[8*b +: 8]) : 11'd0);
      end
      partial[z] <= total;
    end
  end

  // STAGE 6: ZONE SUMS
  // A sum restarts with the first word after a pass end, so it holds the
  // finished pass for the shadow until then, also while the lane is idle. The
  // stream flags a pass's first word whatever its bins, so the sums load only
  // for flagged words and still restart.
  bct_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (stage_flag[5]),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    for (int z = 0; z < ZONES; z++) begin
      sums[z] <= (fresh ? '0 : sums[z]) + ZONE_SUM_BITS'(partial[z]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fresh <= 1'b1;
    end else if (stage_valid[5]) begin
      fresh <= stage_last[5];
    end
  end

endmodule
