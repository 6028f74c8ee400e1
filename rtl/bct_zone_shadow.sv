// Holds the zone sums of a finished pass and sends them one per cycle, lane by lane.
module bct_zone_shadow (
  input  logic                               clk,
  input  logic                               reset,
  input  logic                               scan_en,
  input  logic                               pass_done,
  input  logic [bct_pkg::ZONE_SUM_BITS-1:0]  sums [bct_pkg::LANES][bct_pkg::ZONES],
  output logic                               zs_valid,
  output logic [bct_pkg::ZONE_SUM_BITS-1:0]  zs_sum,
  output logic                               zs_first,
  output logic                               zs_last
);

  localparam int LANES = bct_pkg::LANES;
  localparam int PASSES = bct_pkg::PASSES;
  localparam int CANDIDATES = bct_pkg::CANDIDATES;
  localparam int ZONES = bct_pkg::ZONES;
  localparam int ZONE_SUM_BITS = bct_pkg::ZONE_SUM_BITS;

  localparam int PASS_BITS = $clog2(PASSES);
  localparam int ENTRIES = LANES * ZONES;
  localparam int INDEX_BITS = $clog2(ENTRIES + 1);

  logic [PASS_BITS-1:0]     pass;
  logic [INDEX_BITS-1:0]    pass_entries;
  logic [INDEX_BITS-1:0]    pointer;
  logic [INDEX_BITS-1:0]    remaining;
  logic                     first_pass;
  logic                     final_pass;
  logic                     sending;
  logic [ZONE_SUM_BITS-1:0] shadow [ENTRIES];
  logic [ZONE_SUM_BITS-1:0] selected;
  logic                     shadow_clk;
  logic                     output_clk;

  // SUMS PER PASS
  // Only candidates below 49 are sent, so the last pass can be short.
  always_comb begin
    if (int'(pass) * LANES + LANES > CANDIDATES) begin
      pass_entries = INDEX_BITS'((CANDIDATES - int'(pass) * LANES) * ZONES);
    end else begin
      pass_entries = INDEX_BITS'(ENTRIES);
    end
  end

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (reset) begin
      pass <= '0;
      pointer <= '0;
      remaining <= '0;
      first_pass <= 1'b0;
      final_pass <= 1'b0;
    end else if (pass_done) begin
      pass <= pass == PASS_BITS'(PASSES - 1) ? '0 : pass + 1'b1;
      pointer <= '0;
      remaining <= pass_entries;
      first_pass <= pass == '0;
      final_pass <= pass == PASS_BITS'(PASSES - 1);
    end else if (sending) begin
      pointer <= pointer + 1'b1;
      remaining <= remaining - 1'b1;
    end
  end

  assign sending = remaining != '0;

  // SHADOW
  bct_clock_gate u_shadow_gate (
    .clk       (clk),
    .enable    (pass_done),
    .scan_en   (scan_en),
    .gated_clk (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    for (int l = 0; l < LANES; l++) begin
      for (int z = 0; z < ZONES; z++) begin
        shadow[l*ZONES + z] <= sums[l][z];
      end
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      zs_valid <= 1'b0;
      zs_first <= 1'b0;
      zs_last <= 1'b0;
    end else begin
      zs_valid <= sending;
      zs_first <= sending && first_pass && pointer == '0;
      zs_last <= sending && final_pass && remaining == INDEX_BITS'(1);
    end
  end

  bct_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (sending),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_comb begin
    selected = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (pointer == INDEX_BITS'(i)) begin
        selected = shadow[i];
      end
    end
  end

  always_ff @(posedge output_clk) begin
    zs_sum <= selected;
  end

endmodule
