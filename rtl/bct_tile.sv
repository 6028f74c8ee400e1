// Tile partition: accumulates the binned pattern of its rows and correlates it with the candidate centers.
module bct_tile (
  input  logic                                              clk_core,
  input  logic                                              rst_n,
  input  logic                                              scan_en,
  input  logic [bct_pkg::TILE_SCAN_CHAINS-1:0]              scan_in,
  output logic [bct_pkg::TILE_SCAN_CHAINS-1:0]              scan_out,
  input  logic                                              ev_valid,
  input  logic                                              ev_mark,
  input  logic [19:0]                                       ev_row,
  input  logic [27:0]                                       ev_col,
  input  logic [7:0]                                        ev_mult,
  output logic                                              ev_ready,
  input  logic [bct_pkg::ZONES*bct_pkg::THRESHOLD_BITS-1:0] cfg_threshold,
  input  logic [2:0]                                        cfg_step,
  input  logic [6:0]                                        cfg_ref_x,
  input  logic [6:0]                                        cfg_ref_y,
  input  logic [1:0]                                        cfg_tile_id,
  input  logic                                              ctl_swap,
  output logic                                              ctl_ready,
  output logic                                              zs_valid,
  output logic [bct_pkg::ZONE_SUM_BITS-1:0]                 zs_sum,
  output logic                                              zs_first,
  output logic                                              zs_last
);

  localparam int LANES = bct_pkg::LANES;
  localparam int ZONES = bct_pkg::ZONES;
  localparam int THRESHOLD_BITS = bct_pkg::THRESHOLD_BITS;
  localparam int ZONE_SUM_BITS = bct_pkg::ZONE_SUM_BITS;

  localparam int FIFO_DEPTH = 16;
  localparam int QUEUE_DEPTH = 16;
  // Beats keep arriving for 8 cycles after the permit falls, one more can be
  // in the port register, and one entry is kept spare, so 12 must be free.
  localparam int READY_LIMIT = FIFO_DEPTH - 12;

  // PORT REGISTERS
  logic                                rst_n_port;
  logic                                reset;
  logic                                ev_valid_port;
  logic                                ev_mark_port;
  logic [19:0]                         ev_row_port;
  logic [27:0]                         ev_col_port;
  logic [7:0]                          ev_mult_port;
  logic [ZONES*THRESHOLD_BITS-1:0]     threshold_port;
  logic [2:0]                          step_port;
  logic [6:0]                          ref_x_port;
  logic [6:0]                          ref_y_port;
  logic [1:0]                          tile_id_port;
  logic                                swap_port;

  always_ff @(posedge clk_core) begin
    rst_n_port <= rst_n;
  end

  assign reset = !rst_n_port;

  always_ff @(posedge clk_core) begin
    if (reset) begin
      ev_valid_port <= 1'b0;
      swap_port <= 1'b0;
    end else begin
      ev_valid_port <= ev_valid;
      swap_port <= ctl_swap;
    end
  end

  always_ff @(posedge clk_core) begin
    ev_mark_port <= ev_mark;
    ev_row_port <= ev_row;
    ev_col_port <= ev_col;
    ev_mult_port <= ev_mult;
    threshold_port <= cfg_threshold;
    step_port <= cfg_step;
    ref_x_port <= cfg_ref_x;
    ref_y_port <= cfg_ref_y;
    tile_id_port <= cfg_tile_id;
  end

  assign scan_out = '0;

  // FRAME CONFIGURATION
  logic                                config_clk;
  logic [ZONES*THRESHOLD_BITS-1:0]     thresholds;
  logic [2:0]                          step;
  logic [6:0]                          reference_x;
  logic [6:0]                          reference_y;

  bct_clock_gate u_config_gate (
    .clk       (clk_core),
    .enable    (swap_port),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk) begin
    thresholds <= threshold_port;
    step <= step_port;
    reference_x <= ref_x_port;
    reference_y <= ref_y_port;
  end

  // BANK MAPPING
  // Row r and word column k go to bank (r + k) % 4 at address 4r + k/4.
  logic [56:0]                         beat;

  always_comb begin
    beat[56] = ev_mark_port;
    for (int s = 0; s < 4; s++) begin
      logic [4:0] row;
      logic [6:0] column;
      row = ev_row_port[5*s +: 5];
      column = ev_col_port[7*s +: 7];
      beat[14*s +: 14] = {row[1:0] + column[4:3], row, column[6:5], column[2:0], ev_mult_port[2*s +: 2]};
    end
  end

  // BEAT FIFO
  logic                                fifo_pop;
  logic                                fifo_valid;
  logic [56:0]                         fifo_head;
  logic [$clog2(FIFO_DEPTH):0]         fifo_count;
  logic                                init_busy;

  bct_tile_beat_fifo #(
    .WIDTH (57),
    .DEPTH (FIFO_DEPTH)
  ) u_fifo (
    .clk        (clk_core),
    .reset      (reset),
    .scan_en    (scan_en),
    .push       (ev_valid_port),
    .push_data  (beat),
    .pop        (fifo_pop),
    .head_valid (fifo_valid),
    .head_data  (fifo_head),
    .count      (fifo_count)
  );

  always_ff @(posedge clk_core) begin
    if (reset) begin
      ev_ready <= 1'b0;
    end else begin
      ev_ready <= !init_busy && 6'(fifo_count) + 6'(ev_valid_port) <= 6'(READY_LIMIT);
    end
  end

  // SPLIT AND BANK QUEUES
  // Beats that come in during the clear after reset wait in the FIFO.
  logic                                split_valid;
  logic [4:0]                          queue_count [4];
  logic [2:0]                          write_count [4];
  logic [12:0]                         write_entry [4][4];
  logic                                queue_valid [4];
  logic [12:0]                         queue_head [4];
  logic                                queue_pop [4];

  assign split_valid = fifo_valid && !init_busy;

  bct_tile_split #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_split (
    .clk         (clk_core),
    .reset       (reset),
    .scan_en     (scan_en),
    .head_valid  (split_valid),
    .head_data   (fifo_head),
    .queue_count (queue_count),
    .pop         (fifo_pop),
    .write_count (write_count),
    .write_entry (write_entry)
  );

  // ACCUMULATE UNITS
  logic                                accumulate_b;       // buffer B accumulates, A streams
  logic [3:0]                          at_marker;
  logic [3:0]                          accumulate_busy;
  logic                                acc_read_enable [4];
  logic [6:0]                          acc_read_address [4];
  logic [63:0]                         acc_read_data [4];
  logic                                acc_write_enable [4];
  logic [6:0]                          acc_write_address [4];
  logic [63:0]                         acc_write_data [4];
  logic [63:0]                         acc_write_mask [4];

  for (genvar q = 0; q < 4; q++) begin : g_bank
    bct_bank_queue #(
      .DEPTH (QUEUE_DEPTH)
    ) u_queue (
      .clk         (clk_core),
      .reset       (reset),
      .scan_en     (scan_en),
      .write_count (write_count[q]),
      .write_entry (write_entry[q]),
      .pop         (queue_pop[q]),
      .head_valid  (queue_valid[q]),
      .head_entry  (queue_head[q]),
      .count       (queue_count[q])
    );

    bct_accumulate u_accumulate (
      .clk            (clk_core),
      .reset          (reset),
      .scan_en        (scan_en),
      .head_valid     (queue_valid[q]),
      .head_entry     (queue_head[q]),
      .pop            (queue_pop[q]),
      .release_marker (swap_port),
      .at_marker      (at_marker[q]),
      .busy           (accumulate_busy[q]),
      .read_enable    (acc_read_enable[q]),
      .read_address   (acc_read_address[q]),
      .read_data      (acc_read_data[q]),
      .write_enable   (acc_write_enable[q]),
      .write_address  (acc_write_address[q]),
      .write_data     (acc_write_data[q]),
      .write_mask     (acc_write_mask[q])
    );
  end

  // BUFFER ROLE AND FRAME HANDSHAKE
  logic                                stream_running;

  always_ff @(posedge clk_core) begin
    if (reset) begin
      accumulate_b <= 1'b0;
      ctl_ready <= 1'b0;
    end else begin
      if (swap_port) begin
        accumulate_b <= !accumulate_b;
      end
      ctl_ready <= !init_busy && (&at_marker) && !(|accumulate_busy) && !stream_running;
    end
  end

  // STREAM
  logic                                word_valid;
  logic                                word_first;
  logic                                word_last;
  logic [4:0]                          word_row;
  logic [3:0]                          word_column;
  logic [4:0]                          stage_row;
  logic [3:0]                          stage_column;
  logic                                word_flag;
  logic [3:0]                          stream_read_enable;
  logic [6:0]                          stream_read_address;
  logic [63:0]                         stream_read_data [4];
  logic                                clear_all;
  logic [3:0]                          clear_enable;
  logic [6:0]                          clear_address;
  logic [63:0]                         counts;
  logic                                pass_done;

  bct_stream u_stream (
    .clk           (clk_core),
    .reset         (reset),
    .scan_en       (scan_en),
    .start         (swap_port),
    .running       (stream_running),
    .word_valid    (word_valid),
    .word_first    (word_first),
    .word_last     (word_last),
    .word_row      (word_row),
    .word_column   (word_column),
    .stage_row     (stage_row),
    .stage_column  (stage_column),
    .word_flag     (word_flag),
    .read_enable   (stream_read_enable),
    .read_address  (stream_read_address),
    .read_data     (stream_read_data),
    .clear_all     (clear_all),
    .clear_enable  (clear_enable),
    .clear_address (clear_address),
    .counts        (counts),
    .pass_done     (pass_done)
  );

  assign init_busy = clear_all;

  // MACRO PORTS
  // Index 0 is buffer A and 1 is buffer B. The accumulating buffer takes the
  // accumulate unit's ports, the other one the stream's, and both take the
  // clear after reset.
  logic                                sram_read_enable [2][4];
  logic [6:0]                          sram_read_address [2][4];
  logic [63:0]                         sram_read_data [2][4];
  logic                                sram_write_enable [2][4];
  logic [6:0]                          sram_write_address [2][4];
  logic [63:0]                         sram_write_data [2][4];
  logic [63:0]                         sram_write_mask [2][4];

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      acc_read_data[q] = accumulate_b ? sram_read_data[1][q] : sram_read_data[0][q];
      stream_read_data[q] = accumulate_b ? sram_read_data[0][q] : sram_read_data[1][q];
      for (int m = 0; m < 2; m++) begin
        logic accumulating;
        logic accumulate_write;
        accumulating = accumulate_b == 1'(m);
        accumulate_write = accumulating && !clear_all;
        sram_read_enable[m][q] = accumulating ? acc_read_enable[q] : stream_read_enable[q];
        sram_read_address[m][q] = accumulating ? acc_read_address[q] : stream_read_address;
        sram_write_enable[m][q] = clear_all || (accumulating ? acc_write_enable[q] : clear_enable[q]);
        sram_write_address[m][q] = accumulate_write ? acc_write_address[q] : clear_address;
        sram_write_data[m][q] = accumulate_write ? acc_write_data[q] : '0;
        sram_write_mask[m][q] = accumulate_write ? acc_write_mask[q] : '1;
      end
    end
  end

  // FRAME BUFFERS
  bct_sram u_bank0_a (
    .clk           (clk_core),
    .read_enable   (sram_read_enable[0][0]),
    .read_address  (sram_read_address[0][0]),
    .read_data     (sram_read_data[0][0]),
    .write_enable  (sram_write_enable[0][0]),
    .write_address (sram_write_address[0][0]),
    .write_data    (sram_write_data[0][0]),
    .write_mask    (sram_write_mask[0][0])
  );

  bct_sram u_bank1_a (
    .clk           (clk_core),
    .read_enable   (sram_read_enable[0][1]),
    .read_address  (sram_read_address[0][1]),
    .read_data     (sram_read_data[0][1]),
    .write_enable  (sram_write_enable[0][1]),
    .write_address (sram_write_address[0][1]),
    .write_data    (sram_write_data[0][1]),
    .write_mask    (sram_write_mask[0][1])
  );

  bct_sram u_bank2_a (
    .clk           (clk_core),
    .read_enable   (sram_read_enable[0][2]),
    .read_address  (sram_read_address[0][2]),
    .read_data     (sram_read_data[0][2]),
    .write_enable  (sram_write_enable[0][2]),
    .write_address (sram_write_address[0][2]),
    .write_data    (sram_write_data[0][2]),
    .write_mask    (sram_write_mask[0][2])
  );

  bct_sram u_bank3_a (
    .clk           (clk_core),
    .read_enable   (sram_read_enable[0][3]),
    .read_address  (sram_read_address[0][3]),
    .read_data     (sram_read_data[0][3]),
    .write_enable  (sram_write_enable[0][3]),
    .write_address (sram_write_address[0][3]),
    .write_data    (sram_write_data[0][3]),
    .write_mask    (sram_write_mask[0][3])
  );

  bct_sram u_bank0_b (
    .clk           (clk_core),
    .read_enable   (sram_read_enable[1][0]),
    .read_address  (sram_read_address[1][0]),
    .read_data     (sram_read_data[1][0]),
    .write_enable  (sram_write_enable[1][0]),
    .write_address (sram_write_address[1][0]),
    .write_data    (sram_write_data[1][0]),
    .write_mask    (sram_write_mask[1][0])
  );

  bct_sram u_bank1_b (
    .clk           (clk_core),
    .read_enable   (sram_read_enable[1][1]),
    .read_address  (sram_read_address[1][1]),
    .read_data     (sram_read_data[1][1]),
    .write_enable  (sram_write_enable[1][1]),
    .write_address (sram_write_address[1][1]),
    .write_data    (sram_write_data[1][1]),
    .write_mask    (sram_write_mask[1][1])
  );

  bct_sram u_bank2_b (
    .clk           (clk_core),
    .read_enable   (sram_read_enable[1][2]),
    .read_address  (sram_read_address[1][2]),
    .read_data     (sram_read_data[1][2]),
    .write_enable  (sram_write_enable[1][2]),
    .write_address (sram_write_address[1][2]),
    .write_data    (sram_write_data[1][2]),
    .write_mask    (sram_write_mask[1][2])
  );

  bct_sram u_bank3_b (
    .clk           (clk_core),
    .read_enable   (sram_read_enable[1][3]),
    .read_address  (sram_read_address[1][3]),
    .read_data     (sram_read_data[1][3]),
    .write_enable  (sram_write_enable[1][3]),
    .write_address (sram_write_address[1][3]),
    .write_data    (sram_write_data[1][3]),
    .write_mask    (sram_write_mask[1][3])
  );

  // LANES
  logic [ZONE_SUM_BITS-1:0]            lane_sums [LANES][ZONES];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    bct_lane #(
      .LANE (l)
    ) u_lane (
      .clk          (clk_core),
      .reset        (reset),
      .scan_en      (scan_en),
      .word_valid   (word_valid),
      .word_first   (word_first),
      .word_last    (word_last),
      .stage_row    (stage_row),
      .stage_column (stage_column),
      .word_flag    (word_flag),
      .counts       (counts),
      .tile_id      (tile_id_port),
      .step         (step),
      .reference_x  (reference_x),
      .reference_y  (reference_y),
      .thresholds   (thresholds),
      .sums         (lane_sums[l])
    );
  end

  // ZONE-SUM OUTPUT
  bct_zone_shadow u_shadow (
    .clk       (clk_core),
    .reset     (reset),
    .scan_en   (scan_en),
    .pass_done (pass_done),
    .sums      (lane_sums),
    .zs_valid  (zs_valid),
    .zs_sum    (zs_sum),
    .zs_first  (zs_first),
    .zs_last   (zs_last)
  );

endmodule
