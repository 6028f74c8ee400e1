// Event ingress: input buffer, release of one frame segment a cycle, de-scan shift, binning and routing to the tiles.
module bct_ingress
  import bct_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  rst_sync_n,
  input  logic                  scan_en,

  input  logic                  ev_valid,
  output logic                  ev_ready,
  input  logic [127:0]          ev_data,

  input  logic [3:0]            tile_permit,
  output logic                  input_up,

  input  logic [2:0]            results_taken,
  input  logic [3:0]            results_filled,
  output logic                  alloc_valid,
  output logic                  alloc_window,
  output logic [1:0]            alloc_index,
  output logic [SHIFT_BITS-1:0] alloc_shift_x,
  output logic [SHIFT_BITS-1:0] alloc_shift_y,
  output logic                  empty_valid,
  output logic [1:0]            empty_index,
  output logic                  marker_valid,
  output logic [1:0]            marker_index,

  input  logic [SHIFT_BITS-1:0] start_shift_x,
  input  logic [SHIFT_BITS-1:0] start_shift_y,
  output logic                  frame_start,
  output logic                  frame_open,
  output logic [FRAME_BITS-1:0] frames_ended,
  output logic [31:0]           dropped,

  output logic [3:0]            tile_valid,
  output logic                  tile_mark,
  output logic [19:0]           tile_row,
  output logic [27:0]           tile_col,
  output logic [3:0][7:0]       tile_mult
);

  localparam int KEEP_BITS = SLOT_EOF_BIT + 1;           // slot bits below the reserved field
  localparam int BEAT_BITS = 4 * KEEP_BITS;

  // Gated registers with a reset value load it from the second cycle of a
  // reset to the first cycle after it, through this flop, to keep the
  // reset net off the gate enables.
  logic reset_load_q;

  always_ff @(posedge clk) begin
    reset_load_q <= ~rst_n;
  end

  // INPUT BUFFER

  logic [BEAT_BITS-1:0] beat_in;
  logic [BEAT_BITS-1:0] beat_q [2];
  logic [BEAT_BITS-1:0] head_q;
  logic [1:0]           count_q;
  logic [1:0]           count_d;
  logic                 write_slot_q;
  logic                 read_slot_q;
  logic                 ev_ready_q;
  logic                 input_up_q;
  logic                 take;
  logic                 pop;

  for (genvar slot = 0; slot < 4; slot++) begin : g_keep
    assign beat_in[KEEP_BITS*slot +: KEEP_BITS] = ev_data[SLOT_BITS*slot +: KEEP_BITS];
  end

  assign take = ev_valid & ev_ready_q;
  assign count_d = count_q + 2'(take) - 2'(pop);

  for (genvar entry = 0; entry < 2; entry++) begin : g_beat
    logic [BEAT_BITS-1:0] data_q;
    logic                 beat_clk;

    bct_clock_gate u_gate (
      .clk       (clk),
      .enable    (take & (write_slot_q == 1'(entry))),
      .scan_en   (scan_en),
      .gated_clk (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      data_q <= beat_in;
    end

    assign beat_q[entry] = data_q;
  end

  assign head_q = beat_q[read_slot_q];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= 2'd0;
      write_slot_q <= 1'b0;
      read_slot_q <= 1'b0;
      input_up_q <= 1'b0;
    end else begin
      count_q <= count_d;
      write_slot_q <= write_slot_q ^ take;
      read_slot_q <= read_slot_q ^ pop;
      input_up_q <= input_up_q | (&tile_permit);
    end
  end

  // ev_ready falls on the first edge of a core reset, one edge ahead of the
  // rest of the logic.
  always_ff @(posedge clk) begin
    if (!rst_sync_n || !rst_n) begin
      ev_ready_q <= 1'b0;
    end else begin
      ev_ready_q <= input_up_q & (count_d != 2'd2);
    end
  end

  assign ev_ready = ev_ready_q;
  assign input_up = input_up_q;

  // SEGMENT RELEASE

  logic [3:0]            slot_eof;
  logic [3:0]            from_slot;
  logic [3:0]            in_segment;
  logic [1:0]            slot_q;
  logic [1:0]            segment_last;
  logic                  segment_eof;
  logic                  frame_open_q;
  logic [FRAME_BITS-1:0] frames_ended_q;
  logic                  release_segment;
  logic [SHIFT_BITS-1:0] frame_shift_x_q;
  logic [SHIFT_BITS-1:0] frame_shift_y_q;
  logic                  shift_clk;

  for (genvar slot = 0; slot < 4; slot++) begin : g_eof
    assign slot_eof[slot] = head_q[KEEP_BITS*slot + SLOT_EOF_BIT];
  end

  assign from_slot = 4'b1111 << slot_q;

  always_comb begin
    segment_last = 2'd3;
    for (int slot = 2; slot >= 0; slot--) begin
      if (from_slot[slot] && slot_eof[slot]) begin
        segment_last = 2'(slot);
      end
    end
  end

  assign in_segment = from_slot & (4'b1111 >> (2'd3 - segment_last));

  assign segment_eof = |(slot_eof & in_segment);

  // Frame f may start only once frame f-2 has its result, because its shift
  // depends on that result. The entry index is the frame number modulo 4.
  // Both holds are registered for the frame count after this cycle, and see
  // the result FIFO one cycle late, which only ever holds a segment longer.
  function automatic logic older_frame_done(input logic [2:0] ended, input logic [2:0] taken, input logic [3:0] filled);
    logic [2:0] outstanding;
    outstanding = ended - taken;
    return (outstanding < 3'd2) | filled[ended[1:0] - 2'd2];
  endfunction

  function automatic logic fifo_full(input logic [2:0] ended, input logic [2:0] taken);
    return (ended - taken) == 3'd4;
  endfunction

  logic       older_done_q;
  logic       fifo_full_q;
  logic [2:0] ended_next;

  assign ended_next = frames_ended_q[2:0] + 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      older_done_q <= 1'b1;
      fifo_full_q <= 1'b0;
    end else if (alloc_valid) begin
      older_done_q <= older_frame_done(ended_next, results_taken, results_filled);
      fifo_full_q <= fifo_full(ended_next, results_taken);
    end else begin
      older_done_q <= older_frame_done(frames_ended_q[2:0], results_taken, results_filled);
      fifo_full_q <= fifo_full(frames_ended_q[2:0], results_taken);
    end
  end

  assign release_segment = (count_q != 2'd0)
                         & (&tile_permit)
                         & (frame_open_q | older_done_q)
                         & ~(segment_eof & fifo_full_q);
  assign pop = release_segment & (segment_last == 2'd3);
  assign frame_start = release_segment & ~frame_open_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_q <= 2'd0;
      frame_open_q <= 1'b0;
      frames_ended_q <= '0;
    end else if (release_segment) begin
      slot_q <= segment_last + 2'd1;
      frame_open_q <= ~segment_eof;
      if (segment_eof) begin
        frames_ended_q <= frames_ended_q + 1'b1;
      end
    end
  end

  // Between frames the shift register follows the value a starting frame
  // would take, so that its gate does not wait for the release decision.
  bct_clock_gate u_shift_gate (
    .clk       (clk),
    .enable    (~frame_open_q & (count_q != 2'd0)),
    .scan_en   (scan_en),
    .gated_clk (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    frame_shift_x_q <= start_shift_x;
    frame_shift_y_q <= start_shift_y;
  end

  // The next entry is free until it is allocated, so its shift may be
  // written in every cycle in which an end of frame waits at the head.
  assign alloc_valid = release_segment & segment_eof;
  assign alloc_window = (count_q != 2'd0) & segment_eof & ~fifo_full_q;
  assign alloc_index = frames_ended_q[1:0];
  assign alloc_shift_x = frame_open_q ? frame_shift_x_q : start_shift_x;
  assign alloc_shift_y = frame_open_q ? frame_shift_y_q : start_shift_y;
  assign frame_open = frame_open_q;
  assign frames_ended = frames_ended_q;

  // SHIFT AND RANGE

  logic                     b_valid_q;
  logic [3:0][8:0]          b_column_q;
  logic [3:0][8:0]          b_row_q;
  logic [3:0][1:0]          b_mult_q;
  logic                     b_eof_q;
  logic [1:0]               b_index_q;
  logic                     b_clk;
  logic [3:0][SHIFT_BITS:0] column_offset;
  logic [3:0][SHIFT_BITS:0] row_offset;
  logic [3:0]               counted;
  logic [3:0]               lost;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid_q <= 1'b0;
    end else begin
      b_valid_q <= release_segment;
    end
  end

  bct_clock_gate u_b_gate (
    .clk       (clk),
    .enable    (count_q != 2'd0),
    .scan_en   (scan_en),
    .gated_clk (b_clk)
  );

  always_ff @(posedge b_clk) begin
    for (int slot = 0; slot < 4; slot++) begin
      b_column_q[slot] <= head_q[KEEP_BITS*slot + SLOT_COLUMN_LSB +: 9];
      b_row_q[slot] <= head_q[KEEP_BITS*slot + SLOT_ROW_LSB +: 9];
      b_mult_q[slot] <= in_segment[slot] ? head_q[KEEP_BITS*slot + SLOT_MULT_LSB +: 2] : 2'd0;
    end
    b_eof_q <= segment_eof;
    b_index_q <= frames_ended_q[1:0];
  end

  // An offset is in range when it lies in 0 to 511, so its two top bits are zero.
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      column_offset[slot] = {2'b00, b_column_q[slot]} - {frame_shift_x_q[SHIFT_BITS-1], frame_shift_x_q};
      row_offset[slot] = {2'b00, b_row_q[slot]} - {frame_shift_y_q[SHIFT_BITS-1], frame_shift_y_q};
      counted[slot] = (b_mult_q[slot] != 2'd0)
                    & (column_offset[slot][SHIFT_BITS:SHIFT_BITS-1] == 2'd0)
                    & (row_offset[slot][SHIFT_BITS:SHIFT_BITS-1] == 2'd0);
      lost[slot] = (b_mult_q[slot] != 2'd0) & ~counted[slot];
    end
  end


  // BINNING AND ROUTING

  logic                 c_valid_q;
  logic [3:0]           c_counted_q;
  logic [3:0][6:0]      c_bin_column_q;
  logic [3:0][6:0]      c_bin_row_q;
  logic [3:0][1:0]      c_mult_q;
  logic [3:0]           c_lost_q;
  logic                 c_eof_q;
  logic [1:0]           c_index_q;
  logic                 c_clk;
  logic                 frame_counted_q;
  logic                 frame_counted;
  logic                 segment_marker;
  logic [3:0][3:0]      slot_for_tile;
  logic [3:0]           tile_valid_d;
  logic [3:0]           tile_valid_q;
  logic                 tile_mark_q;
  logic [19:0]          tile_row_q;
  logic [27:0]          tile_col_q;
  logic [3:0][7:0]      tile_mult_q;
  logic                 tile_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid_q <= 1'b0;
    end else begin
      c_valid_q <= b_valid_q;
    end
  end

  bct_clock_gate u_c_gate (
    .clk       (clk),
    .enable    (b_valid_q),
    .scan_en   (scan_en),
    .gated_clk (c_clk)
  );

  always_ff @(posedge c_clk) begin
    for (int slot = 0; slot < 4; slot++) begin
      c_bin_column_q[slot] <= column_offset[slot][8:2];
      c_bin_row_q[slot] <= row_offset[slot][8:2];
      c_mult_q[slot] <= b_mult_q[slot];
    end
    c_counted_q <= counted;
    c_lost_q <= lost;
    c_eof_q <= b_eof_q;
    c_index_q <= b_index_q;
  end

  assign frame_counted = frame_counted_q | (|c_counted_q);
  assign segment_marker = c_valid_q & c_eof_q & frame_counted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_counted_q <= 1'b0;
    end else if (c_valid_q) begin
      frame_counted_q <= frame_counted & ~c_eof_q;
    end
  end

  // Bin row r goes to tile r % 4 as local row r / 4.
  always_comb begin
    for (int tile = 0; tile < 4; tile++) begin
      for (int slot = 0; slot < 4; slot++) begin
        slot_for_tile[tile][slot] = c_counted_q[slot] & (c_bin_row_q[slot][1:0] == 2'(tile));
      end
      tile_valid_d[tile] = c_valid_q & ((|slot_for_tile[tile]) | segment_marker);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_valid_q <= 4'd0;
    end else begin
      tile_valid_q <= tile_valid_d;
    end
  end

  bct_clock_gate u_tile_gate (
    .clk       (clk),
    .enable    (c_valid_q),
    .scan_en   (scan_en),
    .gated_clk (tile_clk)
  );

  always_ff @(posedge tile_clk) begin
    tile_mark_q <= segment_marker;
    for (int slot = 0; slot < 4; slot++) begin
      tile_row_q[5*slot +: 5] <= c_bin_row_q[slot][6:2];
      tile_col_q[7*slot +: 7] <= c_bin_column_q[slot];
      for (int tile = 0; tile < 4; tile++) begin
        tile_mult_q[tile][2*slot +: 2] <= slot_for_tile[tile][slot] ? c_mult_q[slot] : 2'd0;
      end
    end
  end

  assign tile_valid = tile_valid_q;
  assign tile_mark = tile_mark_q;
  assign tile_row = tile_row_q;
  assign tile_col = tile_col_q;
  assign tile_mult = tile_mult_q;

  assign marker_valid = segment_marker;
  assign marker_index = c_index_q;
  assign empty_valid = c_valid_q & c_eof_q & ~frame_counted;
  assign empty_index = c_index_q;

  // DROPPED EVENTS

  logic [31:0] dropped_q;
  logic [2:0]  lost_count;
  logic [32:0] dropped_sum;
  logic        dropped_clk;

  assign lost_count = 3'(c_lost_q[0]) + 3'(c_lost_q[1]) + 3'(c_lost_q[2]) + 3'(c_lost_q[3]);
  assign dropped_sum = {1'b0, dropped_q} + 33'(lost_count);

  bct_clock_gate u_dropped_gate (
    .clk       (clk),
    .enable    ((c_valid_q & (|c_lost_q)) | reset_load_q),
    .scan_en   (scan_en),
    .gated_clk (dropped_clk)
  );

  always_ff @(posedge dropped_clk) begin
    if (reset_load_q) begin
      dropped_q <= '0;
    end else begin
      dropped_q <= dropped_sum[32] ? '1 : dropped_sum[31:0];
    end
  end

  assign dropped = dropped_q;

endmodule
