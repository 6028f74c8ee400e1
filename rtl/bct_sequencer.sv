// Frame sequencer: starts the stream phase of all tiles at once and holds that frame's configuration.
module bct_sequencer
  import bct_pkg::*;
#(
  parameter int GUARD_CYCLES = 8
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  input  logic [3:0]                         tile_ready,
  input  logic                               fit_idle,
  input  logic                               frame_waiting,
  input  logic                               marker_valid,

  input  logic [ZONES*THRESHOLD_BITS-1:0]    active_threshold,
  input  logic [ZONES*WEIGHT_BITS-1:0]       active_weight,
  input  logic [2:0]                         active_step,
  input  logic [6:0]                         active_ref_x,
  input  logic [6:0]                         active_ref_y,
  input  logic                               active_loop,

  output logic                               swap,
  output logic [ZONES*THRESHOLD_BITS-1:0]    frame_threshold,
  output logic [ZONES*WEIGHT_BITS-1:0]       frame_weight,
  output logic [2:0]                         frame_step,
  output logic [6:0]                         frame_ref_x,
  output logic [6:0]                         frame_ref_y,
  output logic                               frame_loop
);

  // Gated registers with a reset value load it from the second cycle of a
  // reset to the first cycle after it, through this flop, to keep the
  // reset net off the gate enables.
  logic reset_load_q;

  always_ff @(posedge clk) begin
    reset_load_q <= ~rst_n;
  end

  localparam int GUARD_BITS = $clog2(GUARD_CYCLES + 1);

  logic [GUARD_BITS-1:0] guard_q;
  logic                  swap_d;
  logic                  swap_q;
  logic                  frame_clk;

  // The ready and idle flags arrive through channel registers and are stale
  // for a few cycles after a swap or a marker, so they are ignored then.
  assign swap_d = frame_waiting & (&tile_ready) & fit_idle & (guard_q == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      guard_q <= '0;
      swap_q <= 1'b0;
    end else begin
      swap_q <= swap_d;
      if (swap_d || marker_valid) begin
        guard_q <= GUARD_BITS'(GUARD_CYCLES);
      end else if (guard_q != '0) begin
        guard_q <= guard_q - 1'b1;
      end
    end
  end

  // FRAME CONFIGURATION

  bct_clock_gate u_frame_gate (
    .clk       (clk),
    .enable    (swap_d | reset_load_q),
    .scan_en   (scan_en),
    .gated_clk (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    if (reset_load_q) begin
      frame_threshold <= THRESHOLD_RESET;
      frame_weight <= WEIGHT_RESET;
      frame_step <= STEP_RESET;
      frame_ref_x <= REF_RESET;
      frame_ref_y <= REF_RESET;
      frame_loop <= 1'b0;
    end else begin
      frame_threshold <= active_threshold;
      frame_weight <= active_weight;
      frame_step <= active_step;
      frame_ref_x <= active_ref_x;
      frame_ref_y <= active_ref_y;
      frame_loop <= active_loop;
    end
  end

  assign swap = swap_q;

endmodule
