// De-scan shift register with the loop update and the committed shift.
module bct_shift
  import bct_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  commit_shift,
  input  logic [SHIFT_BITS-1:0] staging_shift_x,
  input  logic [SHIFT_BITS-1:0] staging_shift_y,

  input  logic                  frame_start,
  input  logic                  frame_open,
  input  logic [1:0]            frames_ended,

  input  logic                  update_valid,
  input  logic [1:0]            update_index,
  input  logic [SHIFT_BITS-1:0] update_shift_x,
  input  logic [SHIFT_BITS-1:0] update_shift_y,

  output logic [SHIFT_BITS-1:0] shift_x,
  output logic [SHIFT_BITS-1:0] shift_y,
  output logic [SHIFT_BITS-1:0] start_shift_x,
  output logic [SHIFT_BITS-1:0] start_shift_y
);

  // Gated registers with a reset value load it from the second cycle of a
  // reset to the first cycle after it, through this flop, to keep the
  // reset net off the gate enables.
  logic reset_load_q;

  always_ff @(posedge clk) begin
    reset_load_q <= ~rst_n;
  end

  logic [SHIFT_BITS-1:0] shift_x_q;
  logic [SHIFT_BITS-1:0] shift_y_q;
  logic [SHIFT_BITS-1:0] pending_x_q;
  logic [SHIFT_BITS-1:0] pending_y_q;
  logic                  pending_q;
  logic                  override_q;
  logic                  next_started;
  logic                  update_now;
  logic                  update_later;
  logic                  pending_now;
  logic                  shift_clk;
  logic                  pending_clk;

  // Frame n's update waits until frame n+1 has started. The index is frame n
  // modulo 4, and at most frame n+1 has ended when the update arrives.
  assign next_started = (frames_ended - update_index == 2'd2) | frame_open | frame_start;

  // A committed shift holds until the next frame start and drops every loop
  // update that would be written before it.
  assign update_now = update_valid & ~override_q & ~commit_shift & next_started;
  assign update_later = update_valid & ~override_q & ~commit_shift & ~next_started;
  assign pending_now = pending_q & frame_start & ~commit_shift;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
      override_q <= 1'b0;
    end else begin
      pending_q <= update_later | (pending_q & ~frame_start & ~commit_shift);
      override_q <= commit_shift ? ~frame_start : (override_q & ~frame_start);
    end
  end

  bct_clock_gate u_shift_gate (
    .clk       (clk),
    .enable    (commit_shift | update_now | pending_now | reset_load_q),
    .scan_en   (scan_en),
    .gated_clk (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    if (reset_load_q) begin
      shift_x_q <= '0;
      shift_y_q <= '0;
    end else if (commit_shift) begin
      shift_x_q <= staging_shift_x;
      shift_y_q <= staging_shift_y;
    end else if (update_now) begin
      shift_x_q <= update_shift_x;
      shift_y_q <= update_shift_y;
    end else begin
      shift_x_q <= pending_x_q;
      shift_y_q <= pending_y_q;
    end
  end

  bct_clock_gate u_pending_gate (
    .clk       (clk),
    .enable    (update_later),
    .scan_en   (scan_en),
    .gated_clk (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_x_q <= update_shift_x;
    pending_y_q <= update_shift_y;
  end

  // A commit in the cycle of a frame start is applied first.
  assign start_shift_x = commit_shift ? staging_shift_x : shift_x_q;
  assign start_shift_y = commit_shift ? staging_shift_y : shift_y_q;
  assign shift_x = shift_x_q;
  assign shift_y = shift_y_q;

endmodule
