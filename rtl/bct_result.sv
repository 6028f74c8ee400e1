// Result FIFO: four frame entries in frame order, center arithmetic and the result port.
module bct_result
  import bct_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         rst_sync_n,
  input  logic                         scan_en,

  input  logic                         alloc_valid,
  input  logic                         alloc_window,
  input  logic [1:0]                   alloc_index,
  input  logic [SHIFT_BITS-1:0]        alloc_shift_x,
  input  logic [SHIFT_BITS-1:0]        alloc_shift_y,
  input  logic                         empty_valid,
  input  logic [1:0]                   empty_index,
  input  logic                         marker_valid,
  input  logic [1:0]                   marker_index,
  output logic                         frame_waiting,

  input  logic                         swap_valid,
  input  logic [6:0]                   swap_ref_x,
  input  logic [6:0]                   swap_ref_y,
  input  logic                         swap_loop,

  input  logic                         center_valid,
  input  logic [DISPLACEMENT_BITS-1:0] center_dx,
  input  logic [DISPLACEMENT_BITS-1:0] center_dy,
  input  logic [RESULT_SCORE_BITS-1:0] center_score,
  input  logic                         center_edge,

  output logic                         update_valid,
  output logic [1:0]                   update_index,
  output logic [SHIFT_BITS-1:0]        update_shift_x,
  output logic [SHIFT_BITS-1:0]        update_shift_y,

  output logic [3:0]                   results_filled,
  output logic [2:0]                   results_taken,

  output logic                         res_valid,
  input  logic                         res_ready,
  output logic [63:0]                  res_data
);

  localparam int SUM_BITS = 16;                          // center sum before clamping, signed
  localparam int UPDATE_BITS = SHIFT_BITS + 1;           // shift update before clamping, signed

  // Gated registers with a reset value load it from the second cycle of a
  // reset to the first cycle after it, through this flop, to keep the
  // reset net off the gate enables.
  logic reset_load_q;

  always_ff @(posedge clk) begin
    reset_load_q <= ~rst_n;
  end

  // ORDER OF NON-EMPTY FRAMES

  logic [1:0] queue_q [4];
  logic [2:0] marker_count_q;
  logic [2:0] swap_count_q;
  logic [2:0] center_count_q;
  logic [1:0] swap_index;
  logic [1:0] center_index;

  always_ff @(posedge clk) begin
    if (marker_valid) begin
      queue_q[marker_count_q[1:0]] <= marker_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker_count_q <= '0;
      swap_count_q <= '0;
      center_count_q <= '0;
    end else begin
      marker_count_q <= marker_count_q + 3'(marker_valid);
      swap_count_q <= swap_count_q + 3'(swap_valid);
      center_count_q <= center_count_q + 3'(center_valid);
    end
  end

  assign swap_index = queue_q[swap_count_q[1:0]];
  assign center_index = queue_q[center_count_q[1:0]];
  assign frame_waiting = marker_count_q != swap_count_q;

  // CENTER OPERANDS

  logic                         r1_valid_q;
  logic [DISPLACEMENT_BITS-1:0] r1_dx_q;
  logic [DISPLACEMENT_BITS-1:0] r1_dy_q;
  logic [RESULT_SCORE_BITS-1:0] r1_score_q;
  logic                         r1_edge_q;
  logic [1:0]                   r1_index_q;
  logic [SHIFT_BITS-1:0]        r1_shift_x_q;
  logic [SHIFT_BITS-1:0]        r1_shift_y_q;
  logic [6:0]                   r1_ref_x_q;
  logic [6:0]                   r1_ref_y_q;
  logic                         r1_loop_q;
  logic                         r1_clk;

  logic [SHIFT_BITS-1:0]        entry_shift_x [4];
  logic [SHIFT_BITS-1:0]        entry_shift_y [4];
  logic [6:0]                   entry_ref_x [4];
  logic [6:0]                   entry_ref_y [4];
  logic                         entry_loop [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r1_valid_q <= 1'b0;
    end else begin
      r1_valid_q <= center_valid;
    end
  end

  bct_clock_gate u_r1_gate (
    .clk       (clk),
    .enable    (center_valid),
    .scan_en   (scan_en),
    .gated_clk (r1_clk)
  );

  always_ff @(posedge r1_clk) begin
    r1_dx_q <= center_dx;
    r1_dy_q <= center_dy;
    r1_score_q <= center_score;
    r1_edge_q <= center_edge;
    r1_index_q <= center_index;
    r1_shift_x_q <= entry_shift_x[center_index];
    r1_shift_y_q <= entry_shift_y[center_index];
    r1_ref_x_q <= entry_ref_x[center_index];
    r1_ref_y_q <= entry_ref_y[center_index];
    r1_loop_q <= entry_loop[center_index];
  end

  // CENTER AND SHIFT UPDATE SUMS

  logic [SUM_BITS-1:0]          center_x_base;
  logic [SUM_BITS-1:0]          center_y_base;
  logic [8:0]                   step_x;
  logic [8:0]                   step_y;
  logic                         r2_valid_q;
  logic [SUM_BITS-1:0]          r2_base_x_q;
  logic [SUM_BITS-1:0]          r2_base_y_q;
  logic [DISPLACEMENT_BITS-1:0] r2_dx_q;
  logic [DISPLACEMENT_BITS-1:0] r2_dy_q;
  logic [8:0]                   r2_step_x_q;
  logic [8:0]                   r2_step_y_q;
  logic [SHIFT_BITS-1:0]        r2_shift_x_q;
  logic [SHIFT_BITS-1:0]        r2_shift_y_q;
  logic [RESULT_SCORE_BITS-1:0] r2_score_q;
  logic                         r2_edge_q;
  logic [1:0]                   r2_index_q;
  logic                         r2_loop_q;
  logic                         r2_clk;

  // center = 16*shift + 64*ref + 24 + d, with 24 the middle of a 4-pixel bin
  assign center_x_base = {{2{r1_shift_x_q[SHIFT_BITS-1]}}, r1_shift_x_q, 4'd0} + {3'd0, r1_ref_x_q, 6'd0} + 16'd24;
  assign center_y_base = {{2{r1_shift_y_q[SHIFT_BITS-1]}}, r1_shift_y_q, 4'd0} + {3'd0, r1_ref_y_q, 6'd0} + 16'd24;

  // floor((d + 8) / 16) in whole pixels
  assign step_x = 9'(({r1_dx_q[DISPLACEMENT_BITS-1], r1_dx_q} + 13'd8) >>> 4);
  assign step_y = 9'(({r1_dy_q[DISPLACEMENT_BITS-1], r1_dy_q} + 13'd8) >>> 4);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r2_valid_q <= 1'b0;
    end else begin
      r2_valid_q <= r1_valid_q;
    end
  end

  bct_clock_gate u_r2_gate (
    .clk       (clk),
    .enable    (r1_valid_q),
    .scan_en   (scan_en),
    .gated_clk (r2_clk)
  );

  always_ff @(posedge r2_clk) begin
    r2_base_x_q <= center_x_base;
    r2_base_y_q <= center_y_base;
    r2_dx_q <= r1_dx_q;
    r2_dy_q <= r1_dy_q;
    r2_step_x_q <= step_x;
    r2_step_y_q <= step_y;
    r2_shift_x_q <= r1_shift_x_q;
    r2_shift_y_q <= r1_shift_y_q;
    r2_score_q <= r1_score_q;
    r2_edge_q <= r1_edge_q;
    r2_index_q <= r1_index_q;
    r2_loop_q <= r1_loop_q;
  end

  logic                         r3_valid_q;
  logic [SUM_BITS-1:0]          r3_center_x_q;
  logic [SUM_BITS-1:0]          r3_center_y_q;
  logic [UPDATE_BITS-1:0]       r3_update_x_q;
  logic [UPDATE_BITS-1:0]       r3_update_y_q;
  logic [RESULT_SCORE_BITS-1:0] r3_score_q;
  logic                         r3_edge_q;
  logic [1:0]                   r3_index_q;
  logic                         r3_loop_q;
  logic                         r3_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r3_valid_q <= 1'b0;
    end else begin
      r3_valid_q <= r2_valid_q;
    end
  end

  bct_clock_gate u_r3_gate (
    .clk       (clk),
    .enable    (r2_valid_q),
    .scan_en   (scan_en),
    .gated_clk (r3_clk)
  );

  always_ff @(posedge r3_clk) begin
    r3_center_x_q <= r2_base_x_q + {{4{r2_dx_q[DISPLACEMENT_BITS-1]}}, r2_dx_q};
    r3_center_y_q <= r2_base_y_q + {{4{r2_dy_q[DISPLACEMENT_BITS-1]}}, r2_dy_q};
    r3_update_x_q <= {r2_shift_x_q[SHIFT_BITS-1], r2_shift_x_q} + {{2{r2_step_x_q[8]}}, r2_step_x_q};
    r3_update_y_q <= {r2_shift_y_q[SHIFT_BITS-1], r2_shift_y_q} + {{2{r2_step_y_q[8]}}, r2_step_y_q};
    r3_score_q <= r2_score_q;
    r3_edge_q <= r2_edge_q;
    r3_index_q <= r2_index_q;
    r3_loop_q <= r2_loop_q;
  end

  // CLAMPING

  logic [CENTER_BITS-1:0] center_x;
  logic [CENTER_BITS-1:0] center_y;

  function automatic logic [CENTER_BITS-1:0] clamp_center(input logic [SUM_BITS-1:0] sum);
    if (sum[SUM_BITS-1]) begin
      return '0;
    end else if (sum[SUM_BITS-2:CENTER_BITS] != '0) begin
      return '1;
    end else begin
      return sum[CENTER_BITS-1:0];
    end
  endfunction

  function automatic logic [SHIFT_BITS-1:0] clamp_shift(input logic [UPDATE_BITS-1:0] sum);
    if (sum[UPDATE_BITS-1] && !sum[UPDATE_BITS-2]) begin
      return {1'b1, {(SHIFT_BITS-1){1'b0}}};
    end else if (!sum[UPDATE_BITS-1] && sum[UPDATE_BITS-2]) begin
      return {1'b0, {(SHIFT_BITS-1){1'b1}}};
    end else begin
      return sum[SHIFT_BITS-1:0];
    end
  endfunction

  assign center_x = clamp_center(r3_center_x_q);
  assign center_y = clamp_center(r3_center_y_q);

  assign update_valid = r3_valid_q & r3_loop_q;
  assign update_index = r3_index_q;
  assign update_shift_x = clamp_shift(r3_update_x_q);
  assign update_shift_y = clamp_shift(r3_update_y_q);

  // ENTRIES

  logic [CENTER_BITS-1:0]       entry_center_x [4];
  logic [CENTER_BITS-1:0]       entry_center_y [4];
  logic [RESULT_SCORE_BITS-1:0] entry_score [4];
  logic                         entry_edge [4];
  logic [3:0]                   entry_empty_q;
  logic [3:0]                   filled_q;
  logic [FRAME_BITS-1:0]        taken_q;
  logic                         take;

  for (genvar entry = 0; entry < 4; entry++) begin : g_entry
    logic [SHIFT_BITS-1:0]        shift_x_q;
    logic [SHIFT_BITS-1:0]        shift_y_q;
    logic [6:0]                   ref_x_q;
    logic [6:0]                   ref_y_q;
    logic                         loop_q;
    logic [CENTER_BITS-1:0]       center_x_q;
    logic [CENTER_BITS-1:0]       center_y_q;
    logic [RESULT_SCORE_BITS-1:0] score_q;
    logic                         edge_q;
    logic                         shift_clk;
    logic                         ref_clk;
    logic                         center_clk;

    bct_clock_gate u_shift_gate (
      .clk       (clk),
      .enable    (alloc_window & (alloc_index == 2'(entry))),
      .scan_en   (scan_en),
      .gated_clk (shift_clk)
    );

    always_ff @(posedge shift_clk) begin
      shift_x_q <= alloc_shift_x;
      shift_y_q <= alloc_shift_y;
    end

    bct_clock_gate u_ref_gate (
      .clk       (clk),
      .enable    (swap_valid & (swap_index == 2'(entry))),
      .scan_en   (scan_en),
      .gated_clk (ref_clk)
    );

    always_ff @(posedge ref_clk) begin
      ref_x_q <= swap_ref_x;
      ref_y_q <= swap_ref_y;
      loop_q <= swap_loop;
    end

    bct_clock_gate u_center_gate (
      .clk       (clk),
      .enable    (r3_valid_q & (r3_index_q == 2'(entry))),
      .scan_en   (scan_en),
      .gated_clk (center_clk)
    );

    always_ff @(posedge center_clk) begin
      center_x_q <= center_x;
      center_y_q <= center_y;
      score_q <= r3_score_q;
      edge_q <= r3_edge_q;
    end

    assign entry_shift_x[entry] = shift_x_q;
    assign entry_shift_y[entry] = shift_y_q;
    assign entry_ref_x[entry] = ref_x_q;
    assign entry_ref_y[entry] = ref_y_q;
    assign entry_loop[entry] = loop_q;
    assign entry_center_x[entry] = center_x_q;
    assign entry_center_y[entry] = center_y_q;
    assign entry_score[entry] = score_q;
    assign entry_edge[entry] = edge_q;
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 4; entry++) begin
      if (empty_valid && (empty_index == 2'(entry))) begin
        entry_empty_q[entry] <= 1'b1;
      end else if (alloc_valid && (alloc_index == 2'(entry))) begin
        entry_empty_q[entry] <= 1'b0;
      end
    end
  end

  // An entry is filled by an empty frame end or by its center, and freed when
  // the result port takes it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled_q <= '0;
    end else begin
      for (int entry = 0; entry < 4; entry++) begin
        if ((empty_valid && (empty_index == 2'(entry))) || (r3_valid_q && (r3_index_q == 2'(entry)))) begin
          filled_q[entry] <= 1'b1;
        end else if (take && (taken_q[1:0] == 2'(entry))) begin
          filled_q[entry] <= 1'b0;
        end
      end
    end
  end

  assign results_filled = filled_q;
  assign results_taken = taken_q[2:0];

  // RESULT PORT

  logic                  res_valid_q;
  logic                  res_valid_port_q;
  logic [63:0]           res_data_q;
  logic [FRAME_BITS-1:0] next_frame_q;
  logic [1:0]            head_index;
  logic [1:0]            next_index;
  logic [FRAME_BITS-1:0] next_frame;
  logic [63:0]           head_word;
  logic [63:0]           next_word;
  logic                  res_clk;

  function automatic logic [63:0] result_word(
    input logic [FRAME_BITS-1:0]        frame,
    input logic                         empty,
    input logic [CENTER_BITS-1:0]       word_x,
    input logic [CENTER_BITS-1:0]       word_y,
    input logic [RESULT_SCORE_BITS-1:0] score,
    input logic                         edge_flag
  );
    logic [63:0] word;
    word = '0;
    word[RES_FRAME_LSB +: FRAME_BITS] = frame;
    word[RES_EMPTY_BIT] = empty;
    if (!empty) begin
      word[RES_X_LSB +: CENTER_BITS] = word_x;
      word[RES_Y_LSB +: CENTER_BITS] = word_y;
      word[RES_SCORE_LSB +: RESULT_SCORE_BITS] = score;
      word[RES_EDGE_BIT] = edge_flag;
    end
    return word;
  endfunction

  assign take = res_valid_q & res_ready;
  assign head_index = taken_q[1:0];
  assign next_index = head_index + 2'd1;
  assign next_frame = next_frame_q;
  assign head_word = result_word(taken_q, entry_empty_q[head_index], entry_center_x[head_index],
                                 entry_center_y[head_index], entry_score[head_index], entry_edge[head_index]);
  assign next_word = result_word(next_frame, entry_empty_q[next_index], entry_center_x[next_index],
                                 entry_center_y[next_index], entry_score[next_index], entry_edge[next_index]);

  // res_valid falls on the first edge of a core reset, one edge ahead of
  // the rest of the logic.
  always_ff @(posedge clk) begin
    if (!rst_sync_n || !rst_n) begin
      res_valid_q <= 1'b0;
      res_valid_port_q <= 1'b0;
    end else begin
      res_valid_q <= take ? filled_q[next_index] : filled_q[head_index];
      res_valid_port_q <= take ? filled_q[next_index] : filled_q[head_index];
    end
  end

  // The frame counter is gated by the take, so that res_ready, which comes
  // late, only drives a clock-gate enable and not the increment.
  logic taken_clk;

  bct_clock_gate u_taken_gate (
    .clk       (clk),
    .enable    (take | reset_load_q),
    .scan_en   (scan_en),
    .gated_clk (taken_clk)
  );

  always_ff @(posedge taken_clk) begin
    if (reset_load_q) begin
      taken_q <= '0;
      next_frame_q <= 16'd1;
    end else begin
      taken_q <= next_frame_q;
      next_frame_q <= next_frame_q + 1'b1;
    end
  end

  bct_clock_gate u_res_gate (
    .clk       (clk),
    .enable    (take | ~res_valid_q),
    .scan_en   (scan_en),
    .gated_clk (res_clk)
  );

  // With the gate open, a valid word is being taken, so the word is chosen
  // by res_valid_q and res_ready reaches only the gate.
  always_ff @(posedge res_clk) begin
    res_data_q <= res_valid_q ? next_word : head_word;
  end

  // A copy of res_valid_q drives the port alone.
  assign res_valid = res_valid_port_q;
  assign res_data = res_data_q;

endmodule
