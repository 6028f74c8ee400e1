// Top level of the diffraction-center tracker: own logic, four tiles and the fit.
module bct
  import bct_pkg::*;
(
  input  logic                       clk_core,
  input  logic                       clk_reg,
  input  logic                       rst_core_n,
  input  logic                       rst_reg_n,
  input  logic                       scan_en,
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  output logic [TOP_SCAN_CHAINS-1:0] scan_out,

  input  logic                       ev_valid,
  output logic                       ev_ready,
  input  logic [127:0]               ev_data,

  output logic                       res_valid,
  input  logic                       res_ready,
  output logic [63:0]                res_data,

  input  logic                       reg_req,
  input  logic                       reg_write,
  input  logic [7:0]                 reg_addr,
  input  logic [31:0]                reg_wdata,
  output logic                       reg_ack,
  output logic [31:0]                reg_rdata
);

  // Channel register stages on each inter-partition bus. The tile beats
  // reach a tile at most PERMIT_STAGES + EV_STAGES + 2 cycles after it
  // lowers ev_ready (5 of the 8 it allows).
  localparam int EV_STAGES = 1;
  localparam int PERMIT_STAGES = 2;
  localparam int CTL_STAGES = 1;
  localparam int READY_STAGES = 2;
  localparam int IDLE_STAGES = 1;
  localparam int ZS_STAGES = 2;
  localparam int CTR_STAGES = 1;

  // swap out, two cycles in the tile, ready back, and two to spare
  localparam int GUARD_CYCLES = CTL_STAGES + 2 + READY_STAGES + 2;

  localparam int TILE_BEAT_BITS = 1 + 20 + 28 + 8;
  localparam int TILE_CFG_BITS = ZONES * THRESHOLD_BITS + 3 + 7 + 7;
  localparam int ZS_BITS = ZONE_SUM_BITS + 2;
  localparam int CTR_BITS = 2 * DISPLACEMENT_BITS + RESULT_SCORE_BITS + 1;
  localparam int TILE_SCAN_BASE = OWN_SCAN_CHAINS;
  localparam int FIT_SCAN_BASE = OWN_SCAN_CHAINS + 4 * TILE_SCAN_CHAINS;

  // RESETS

  logic       core_rst_n;
  logic       reg_rst_n;
  logic       logic_rst_q;
  logic       partition_rst_q;
  logic [3:0] tile_rst_q;
  logic       fit_rst_q;

  bct_reset_sync u_core_reset_sync (
    .clk         (clk_core),
    .rst_async_n (rst_core_n),
    .rst_sync_n  (core_rst_n)
  );

  bct_reset_sync u_reg_reset_sync (
    .clk         (clk_reg),
    .rst_async_n (rst_reg_n),
    .rst_sync_n  (reg_rst_n)
  );

  // The top's own logic and the partitions take the synchronized reset
  // through registers, which carry its large fanout. Only ev_ready and
  // res_valid see the synchronizer directly.
  always_ff @(posedge clk_core) begin
    logic_rst_q <= core_rst_n;
    partition_rst_q <= core_rst_n;
    tile_rst_q <= {4{partition_rst_q}};
    fit_rst_q <= partition_rst_q;
  end

  // SCAN

  assign scan_out[OWN_SCAN_CHAINS-1:0] = '0;

  // INGRESS

  logic                  input_up;
  logic [3:0]            tile_permit;
  logic [2:0]            results_taken;
  logic [3:0]            results_filled;
  logic                  alloc_valid;
  logic                  alloc_window;
  logic [1:0]            alloc_index;
  logic [SHIFT_BITS-1:0] alloc_shift_x;
  logic [SHIFT_BITS-1:0] alloc_shift_y;
  logic                  empty_valid;
  logic [1:0]            empty_index;
  logic                  marker_valid;
  logic [1:0]            marker_index;
  logic [SHIFT_BITS-1:0] start_shift_x;
  logic [SHIFT_BITS-1:0] start_shift_y;
  logic                  frame_start;
  logic                  frame_open;
  logic [FRAME_BITS-1:0] frames_ended;
  logic [31:0]           dropped;
  logic [3:0]            beat_valid;
  logic                  beat_mark;
  logic [19:0]           beat_row;
  logic [27:0]           beat_col;
  logic [3:0][7:0]       beat_mult;

  bct_ingress u_ingress (
    .clk            (clk_core),
    .rst_n          (logic_rst_q),
    .rst_sync_n     (core_rst_n),
    .scan_en        (scan_en),
    .ev_valid       (ev_valid),
    .ev_ready       (ev_ready),
    .ev_data        (ev_data),
    .tile_permit    (tile_permit),
    .input_up       (input_up),
    .results_taken  (results_taken),
    .results_filled (results_filled),
    .alloc_valid    (alloc_valid),
    .alloc_window   (alloc_window),
    .alloc_index    (alloc_index),
    .alloc_shift_x  (alloc_shift_x),
    .alloc_shift_y  (alloc_shift_y),
    .empty_valid    (empty_valid),
    .empty_index    (empty_index),
    .marker_valid   (marker_valid),
    .marker_index   (marker_index),
    .start_shift_x  (start_shift_x),
    .start_shift_y  (start_shift_y),
    .frame_start    (frame_start),
    .frame_open     (frame_open),
    .frames_ended   (frames_ended),
    .dropped        (dropped),
    .tile_valid     (beat_valid),
    .tile_mark      (beat_mark),
    .tile_row       (beat_row),
    .tile_col       (beat_col),
    .tile_mult      (beat_mult)
  );

  // REGISTER PORT

  logic                            request;
  logic                            request_write;
  logic [7:0]                      request_address;
  logic [31:0]                     request_wdata;
  logic                            acknowledge;
  logic [31:0]                     read_data;
  logic [SHIFT_BITS-1:0]           shift_x;
  logic [SHIFT_BITS-1:0]           shift_y;
  logic [ZONES*THRESHOLD_BITS-1:0] active_threshold;
  logic [ZONES*WEIGHT_BITS-1:0]    active_weight;
  logic [2:0]                      active_step;
  logic [6:0]                      active_ref_x;
  logic [6:0]                      active_ref_y;
  logic                            active_loop;
  logic                            commit_shift;
  logic [SHIFT_BITS-1:0]           staging_shift_x;
  logic [SHIFT_BITS-1:0]           staging_shift_y;

  bct_reg_port u_reg_port (
    .clk             (clk_reg),
    .rst_n           (reg_rst_n),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .acknowledge     (acknowledge),
    .read_data       (read_data)
  );

  bct_reg_block u_reg_block (
    .clk              (clk_core),
    .rst_n            (logic_rst_q),
    .scan_en          (scan_en),
    .port_rst_n       (reg_rst_n),
    .request          (request),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_wdata    (request_wdata),
    .acknowledge      (acknowledge),
    .read_data        (read_data),
    .input_up         (input_up),
    .shift_x          (shift_x),
    .shift_y          (shift_y),
    .dropped          (dropped),
    .frames           (frames_ended),
    .active_threshold (active_threshold),
    .active_weight    (active_weight),
    .active_step      (active_step),
    .active_ref_x     (active_ref_x),
    .active_ref_y     (active_ref_y),
    .active_loop      (active_loop),
    .commit_shift     (commit_shift),
    .staging_shift_x  (staging_shift_x),
    .staging_shift_y  (staging_shift_y)
  );

  // SHIFT

  logic                  update_valid;
  logic [1:0]            update_index;
  logic [SHIFT_BITS-1:0] update_shift_x;
  logic [SHIFT_BITS-1:0] update_shift_y;

  bct_shift u_shift (
    .clk             (clk_core),
    .rst_n           (logic_rst_q),
    .scan_en         (scan_en),
    .commit_shift    (commit_shift),
    .staging_shift_x (staging_shift_x),
    .staging_shift_y (staging_shift_y),
    .frame_start     (frame_start),
    .frame_open      (frame_open),
    .frames_ended    (frames_ended[1:0]),
    .update_valid    (update_valid),
    .update_index    (update_index),
    .update_shift_x  (update_shift_x),
    .update_shift_y  (update_shift_y),
    .shift_x         (shift_x),
    .shift_y         (shift_y),
    .start_shift_x   (start_shift_x),
    .start_shift_y   (start_shift_y)
  );

  // FRAME SEQUENCER

  logic [3:0]                      tile_ready;
  logic                            fit_idle;
  logic                            frame_waiting;
  logic                            swap;
  logic [ZONES*THRESHOLD_BITS-1:0] frame_threshold;
  logic [ZONES*WEIGHT_BITS-1:0]    frame_weight;
  logic [2:0]                      frame_step;
  logic [6:0]                      frame_ref_x;
  logic [6:0]                      frame_ref_y;
  logic                            frame_loop;

  bct_sequencer #(
    .GUARD_CYCLES (GUARD_CYCLES)
  ) u_sequencer (
    .clk              (clk_core),
    .rst_n            (logic_rst_q),
    .scan_en          (scan_en),
    .tile_ready       (tile_ready),
    .fit_idle         (fit_idle),
    .frame_waiting    (frame_waiting),
    .marker_valid     (marker_valid),
    .active_threshold (active_threshold),
    .active_weight    (active_weight),
    .active_step      (active_step),
    .active_ref_x     (active_ref_x),
    .active_ref_y     (active_ref_y),
    .active_loop      (active_loop),
    .swap             (swap),
    .frame_threshold  (frame_threshold),
    .frame_weight     (frame_weight),
    .frame_step       (frame_step),
    .frame_ref_x      (frame_ref_x),
    .frame_ref_y      (frame_ref_y),
    .frame_loop       (frame_loop)
  );

  // RESULT FIFO

  logic                         center_valid;
  logic [CTR_BITS-1:0]          center_bus;
  logic [DISPLACEMENT_BITS-1:0] fit_dx;
  logic [DISPLACEMENT_BITS-1:0] fit_dy;
  logic [RESULT_SCORE_BITS-1:0] fit_score;
  logic                         fit_edge;
  logic                         fit_valid;

  bct_pipe #(
    .WIDTH  (CTR_BITS),
    .STAGES (CTR_STAGES)
  ) u_ctr_pipe (
    .clk       (clk_core),
    .rst_n     (logic_rst_q),
    .scan_en   (scan_en),
    .valid_in  (fit_valid),
    .data_in   ({fit_edge, fit_score, fit_dy, fit_dx}),
    .valid_out (center_valid),
    .data_out  (center_bus)
  );

  bct_result u_result (
    .clk            (clk_core),
    .rst_n          (logic_rst_q),
    .rst_sync_n     (core_rst_n),
    .scan_en        (scan_en),
    .alloc_valid    (alloc_valid),
    .alloc_window   (alloc_window),
    .alloc_index    (alloc_index),
    .alloc_shift_x  (alloc_shift_x),
    .alloc_shift_y  (alloc_shift_y),
    .empty_valid    (empty_valid),
    .empty_index    (empty_index),
    .marker_valid   (marker_valid),
    .marker_index   (marker_index),
    .frame_waiting  (frame_waiting),
    .swap_valid     (swap),
    .swap_ref_x     (frame_ref_x),
    .swap_ref_y     (frame_ref_y),
    .swap_loop      (frame_loop),
    .center_valid   (center_valid),
    .center_dx      (center_bus[0 +: DISPLACEMENT_BITS]),
    .center_dy      (center_bus[DISPLACEMENT_BITS +: DISPLACEMENT_BITS]),
    .center_score   (center_bus[2*DISPLACEMENT_BITS +: RESULT_SCORE_BITS]),
    .center_edge    (center_bus[CTR_BITS-1]),
    .update_valid   (update_valid),
    .update_index   (update_index),
    .update_shift_x (update_shift_x),
    .update_shift_y (update_shift_y),
    .results_filled (results_filled),
    .results_taken  (results_taken),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data)
  );

  // TILE CHANNELS

  logic [3:0]                      tile_ev_valid;
  logic [3:0][TILE_BEAT_BITS-1:0]  tile_beat;
  logic [3:0]                      tile_ev_ready;
  logic [3:0]                      tile_swap;
  logic [3:0][TILE_CFG_BITS-1:0]   tile_cfg;
  logic [3:0]                      tile_ctl_ready;
  logic [3:0]                      tile_zs_valid;
  logic [3:0][ZS_BITS-1:0]         tile_zs;
  logic [3:0]                      fit_zs_valid;
  logic [3:0][ZS_BITS-1:0]         fit_zs;
  logic                            fit_ctl_idle;

  for (genvar tile = 0; tile < 4; tile++) begin : g_channel
    bct_pipe #(
      .WIDTH  (TILE_BEAT_BITS),
      .STAGES (EV_STAGES)
    ) u_ev_pipe (
      .clk       (clk_core),
      .rst_n     (logic_rst_q),
      .scan_en   (scan_en),
      .valid_in  (beat_valid[tile]),
      .data_in   ({beat_mark, beat_row, beat_col, beat_mult[tile]}),
      .valid_out (tile_ev_valid[tile]),
      .data_out  (tile_beat[tile])
    );

    bct_pipe #(
      .WIDTH  (TILE_CFG_BITS),
      .STAGES (CTL_STAGES)
    ) u_ctl_pipe (
      .clk       (clk_core),
      .rst_n     (logic_rst_q),
      .scan_en   (scan_en),
      .valid_in  (swap),
      .data_in   ({frame_threshold, frame_step, frame_ref_x, frame_ref_y}),
      .valid_out (tile_swap[tile]),
      .data_out  (tile_cfg[tile])
    );

    bct_pipe #(
      .WIDTH  (ZS_BITS),
      .STAGES (ZS_STAGES)
    ) u_zs_pipe (
      .clk       (clk_core),
      .rst_n     (logic_rst_q),
      .scan_en   (scan_en),
      .valid_in  (tile_zs_valid[tile]),
      .data_in   (tile_zs[tile]),
      .valid_out (fit_zs_valid[tile]),
      .data_out  (fit_zs[tile])
    );
  end

  bct_pipe_flag #(
    .WIDTH  (4),
    .STAGES (PERMIT_STAGES)
  ) u_permit_pipe (
    .clk      (clk_core),
    .rst_n    (logic_rst_q),
    .flag_in  (tile_ev_ready),
    .flag_out (tile_permit)
  );

  bct_pipe_flag #(
    .WIDTH  (4),
    .STAGES (READY_STAGES)
  ) u_ready_pipe (
    .clk      (clk_core),
    .rst_n    (logic_rst_q),
    .flag_in  (tile_ctl_ready),
    .flag_out (tile_ready)
  );

  bct_pipe_flag #(
    .WIDTH  (1),
    .STAGES (IDLE_STAGES)
  ) u_idle_pipe (
    .clk      (clk_core),
    .rst_n    (logic_rst_q),
    .flag_in  (fit_ctl_idle),
    .flag_out (fit_idle)
  );

  // PARTITIONS

  bct_tile u_tile0 (
    .clk_core      (clk_core),
    .rst_n         (tile_rst_q[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[TILE_SCAN_BASE + 0*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out      (scan_out[TILE_SCAN_BASE + 0*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .ev_valid      (tile_ev_valid[0]),
    .ev_mark       (tile_beat[0][56]),
    .ev_row        (tile_beat[0][55:36]),
    .ev_col        (tile_beat[0][35:8]),
    .ev_mult       (tile_beat[0][7:0]),
    .ev_ready      (tile_ev_ready[0]),
    .cfg_threshold (tile_cfg[0][144:17]),
    .cfg_step      (tile_cfg[0][16:14]),
    .cfg_ref_x     (tile_cfg[0][13:7]),
    .cfg_ref_y     (tile_cfg[0][6:0]),
    .cfg_tile_id   (2'd0),
    .ctl_swap      (tile_swap[0]),
    .ctl_ready     (tile_ctl_ready[0]),
    .zs_valid      (tile_zs_valid[0]),
    .zs_sum        (tile_zs[0][ZONE_SUM_BITS-1:0]),
    .zs_first      (tile_zs[0][ZS_BITS-1]),
    .zs_last       (tile_zs[0][ZS_BITS-2])
  );

  bct_tile u_tile1 (
    .clk_core      (clk_core),
    .rst_n         (tile_rst_q[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[TILE_SCAN_BASE + 1*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out      (scan_out[TILE_SCAN_BASE + 1*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .ev_valid      (tile_ev_valid[1]),
    .ev_mark       (tile_beat[1][56]),
    .ev_row        (tile_beat[1][55:36]),
    .ev_col        (tile_beat[1][35:8]),
    .ev_mult       (tile_beat[1][7:0]),
    .ev_ready      (tile_ev_ready[1]),
    .cfg_threshold (tile_cfg[1][144:17]),
    .cfg_step      (tile_cfg[1][16:14]),
    .cfg_ref_x     (tile_cfg[1][13:7]),
    .cfg_ref_y     (tile_cfg[1][6:0]),
    .cfg_tile_id   (2'd1),
    .ctl_swap      (tile_swap[1]),
    .ctl_ready     (tile_ctl_ready[1]),
    .zs_valid      (tile_zs_valid[1]),
    .zs_sum        (tile_zs[1][ZONE_SUM_BITS-1:0]),
    .zs_first      (tile_zs[1][ZS_BITS-1]),
    .zs_last       (tile_zs[1][ZS_BITS-2])
  );

  bct_tile u_tile2 (
    .clk_core      (clk_core),
    .rst_n         (tile_rst_q[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[TILE_SCAN_BASE + 2*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out      (scan_out[TILE_SCAN_BASE + 2*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .ev_valid      (tile_ev_valid[2]),
    .ev_mark       (tile_beat[2][56]),
    .ev_row        (tile_beat[2][55:36]),
    .ev_col        (tile_beat[2][35:8]),
    .ev_mult       (tile_beat[2][7:0]),
    .ev_ready      (tile_ev_ready[2]),
    .cfg_threshold (tile_cfg[2][144:17]),
    .cfg_step      (tile_cfg[2][16:14]),
    .cfg_ref_x     (tile_cfg[2][13:7]),
    .cfg_ref_y     (tile_cfg[2][6:0]),
    .cfg_tile_id   (2'd2),
    .ctl_swap      (tile_swap[2]),
    .ctl_ready     (tile_ctl_ready[2]),
    .zs_valid      (tile_zs_valid[2]),
    .zs_sum        (tile_zs[2][ZONE_SUM_BITS-1:0]),
    .zs_first      (tile_zs[2][ZS_BITS-1]),
    .zs_last       (tile_zs[2][ZS_BITS-2])
  );

  bct_tile u_tile3 (
    .clk_core      (clk_core),
    .rst_n         (tile_rst_q[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[TILE_SCAN_BASE + 3*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out      (scan_out[TILE_SCAN_BASE + 3*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .ev_valid      (tile_ev_valid[3]),
    .ev_mark       (tile_beat[3][56]),
    .ev_row        (tile_beat[3][55:36]),
    .ev_col        (tile_beat[3][35:8]),
    .ev_mult       (tile_beat[3][7:0]),
    .ev_ready      (tile_ev_ready[3]),
    .cfg_threshold (tile_cfg[3][144:17]),
    .cfg_step      (tile_cfg[3][16:14]),
    .cfg_ref_x     (tile_cfg[3][13:7]),
    .cfg_ref_y     (tile_cfg[3][6:0]),
    .cfg_tile_id   (2'd3),
    .ctl_swap      (tile_swap[3]),
    .ctl_ready     (tile_ctl_ready[3]),
    .zs_valid      (tile_zs_valid[3]),
    .zs_sum        (tile_zs[3][ZONE_SUM_BITS-1:0]),
    .zs_first      (tile_zs[3][ZS_BITS-1]),
    .zs_last       (tile_zs[3][ZS_BITS-2])
  );

  bct_fit u_fit (
    .clk_core   (clk_core),
    .rst_n      (fit_rst_q),
    .scan_en    (scan_en),
    .scan_in    (scan_in[FIT_SCAN_BASE +: FIT_SCAN_CHAINS]),
    .scan_out   (scan_out[FIT_SCAN_BASE +: FIT_SCAN_CHAINS]),
    .zs0_valid  (fit_zs_valid[0]),
    .zs0_sum    (fit_zs[0][ZONE_SUM_BITS-1:0]),
    .zs0_first  (fit_zs[0][ZS_BITS-1]),
    .zs0_last   (fit_zs[0][ZS_BITS-2]),
    .zs1_valid  (fit_zs_valid[1]),
    .zs1_sum    (fit_zs[1][ZONE_SUM_BITS-1:0]),
    .zs1_first  (fit_zs[1][ZS_BITS-1]),
    .zs1_last   (fit_zs[1][ZS_BITS-2]),
    .zs2_valid  (fit_zs_valid[2]),
    .zs2_sum    (fit_zs[2][ZONE_SUM_BITS-1:0]),
    .zs2_first  (fit_zs[2][ZS_BITS-1]),
    .zs2_last   (fit_zs[2][ZS_BITS-2]),
    .zs3_valid  (fit_zs_valid[3]),
    .zs3_sum    (fit_zs[3][ZONE_SUM_BITS-1:0]),
    .zs3_first  (fit_zs[3][ZS_BITS-1]),
    .zs3_last   (fit_zs[3][ZS_BITS-2]),
    .cfg_weight (frame_weight),
    .cfg_step   (frame_step),
    .ctl_idle   (fit_ctl_idle),
    .ctr_valid  (fit_valid),
    .ctr_dx     (fit_dx),
    .ctr_dy     (fit_dy),
    .ctr_score  (fit_score),
    .ctr_edge   (fit_edge)
  );

endmodule
