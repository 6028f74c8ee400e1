// Register block on clk_core: staging and active configuration, status, and the core end of the register crossing.
module bct_reg_block
  import bct_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  input  logic                            port_rst_n,
  input  logic                            request,
  input  logic                            request_write,
  input  logic [7:0]                      request_address,
  input  logic [31:0]                     request_wdata,
  output logic                            acknowledge,
  output logic [31:0]                     read_data,

  input  logic                            input_up,
  input  logic [SHIFT_BITS-1:0]           shift_x,
  input  logic [SHIFT_BITS-1:0]           shift_y,
  input  logic [31:0]                     dropped,
  input  logic [FRAME_BITS-1:0]           frames,

  output logic [ZONES*THRESHOLD_BITS-1:0] active_threshold,
  output logic [ZONES*WEIGHT_BITS-1:0]    active_weight,
  output logic [2:0]                      active_step,
  output logic [6:0]                      active_ref_x,
  output logic [6:0]                      active_ref_y,
  output logic                            active_loop,
  output logic                            commit_shift,
  output logic [SHIFT_BITS-1:0]           staging_shift_x,
  output logic [SHIFT_BITS-1:0]           staging_shift_y
);

  // Gated registers with a reset value load it from the second cycle of a
  // reset to the first cycle after it, through this flop, to keep the
  // reset net off the gate enables.
  logic reset_load_q;

  always_ff @(posedge clk) begin
    reset_load_q <= ~rst_n;
  end

  // CROSSING

  logic        request_sync;
  logic        port_up;
  logic        access_enable;
  logic        capture;
  logic        perform;
  logic        capturing_q;
  logic        decoded_q;
  logic        request_done_q;
  logic        acknowledge_q;
  logic        capture_write_q;
  logic [7:0]  capture_address_q;
  logic [31:0] capture_wdata_q;
  logic [31:0] read_data_q;
  logic [31:0] read_value;
  logic        capture_clk;
  logic        read_clk;

  bct_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  bct_sync u_port_sync (
    .clk (clk),
    .d   (port_rst_n),
    .q   (port_up)
  );

  // No access is done while either side is in reset. A request that is
  // still high after a core reset and was already served before it is
  // recognised by request_done_q, which the core reset leaves alone, so a
  // transfer is never performed twice.
  assign access_enable = rst_n & port_up;
  assign capture = request_sync & ~request_done_q & ~capturing_q & ~decoded_q & access_enable;
  // A core reset in the cycle of an access overrides its write, because the
  // registers give their reset priority, so the access itself needs no gate.
  assign perform = decoded_q;

  always_ff @(posedge clk) begin
    request_done_q <= request_sync & (request_done_q | perform);
  end

  always_ff @(posedge clk) begin
    if (!access_enable) begin
      capturing_q <= 1'b0;
      decoded_q <= 1'b0;
      acknowledge_q <= 1'b0;
    end else begin
      capturing_q <= capture;
      decoded_q <= capturing_q;
      acknowledge_q <= request_done_q;
    end
  end

  bct_clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_write_q <= request_write;
    capture_address_q <= request_address;
    capture_wdata_q <= request_wdata;
  end

  bct_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (perform),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data_q <= read_value;
  end

  assign acknowledge = acknowledge_q;
  assign read_data = read_data_q;

  // ADDRESS DECODE

  logic       decode_clk;
  logic [3:0] select_threshold_q;
  logic [1:0] select_weight_q;
  logic       select_grid_q;
  logic       select_shift_q;
  logic       select_commit_q;
  logic [14:0] select_read_q;                            // one-hot read address, decoded a cycle ahead
  logic [3:0] write_threshold;
  logic [1:0] write_weight;
  logic       write_grid;
  logic       write_shift;
  logic       commit;

  bct_clock_gate u_decode_gate (
    .clk       (clk),
    .enable    (capturing_q),
    .scan_en   (scan_en),
    .gated_clk (decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    for (int pair = 0; pair < 4; pair++) begin
      select_threshold_q[pair] <= capture_write_q & (capture_address_q == REG_THRESHOLD01 + 8'(pair));
    end
    select_weight_q[0] <= capture_write_q & (capture_address_q == REG_WEIGHT03);
    select_weight_q[1] <= capture_write_q & (capture_address_q == REG_WEIGHT47);
    select_grid_q <= capture_write_q & (capture_address_q == REG_GRID);
    select_shift_q <= capture_write_q & (capture_address_q == REG_SHIFT);
    select_commit_q <= capture_write_q & (capture_address_q == REG_COMMIT);
    for (int address = 0; address <= int'(REG_FRAMES); address++) begin
      select_read_q[address] <= capture_address_q == 8'(address);
    end
  end

  assign write_threshold = {4{perform}} & select_threshold_q;
  assign write_weight = {2{perform}} & select_weight_q;
  assign write_grid = perform & select_grid_q;
  assign write_shift = perform & select_shift_q;
  assign commit = perform & select_commit_q;

  // STAGING SET

  logic [ZONES*THRESHOLD_BITS-1:0] staging_threshold;
  logic [ZONES*WEIGHT_BITS-1:0]    staging_weight;
  logic [2:0]                      staging_step_q;
  logic [6:0]                      staging_ref_x_q;
  logic [6:0]                      staging_ref_y_q;
  logic                            staging_loop_q;
  logic [SHIFT_BITS-1:0]           staging_shift_x_q;
  logic [SHIFT_BITS-1:0]           staging_shift_y_q;
  logic                            shift_written_q;

  for (genvar pair = 0; pair < 4; pair++) begin : g_threshold
    logic [31:0] threshold_q;
    logic        threshold_clk;

    bct_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_threshold[pair] | reset_load_q),
      .scan_en   (scan_en),
      .gated_clk (threshold_clk)
    );

    always_ff @(posedge threshold_clk) begin
      if (reset_load_q) begin
        threshold_q <= THRESHOLD_RESET[32*pair +: 32];
      end else begin
        threshold_q <= capture_wdata_q;
      end
    end

    assign staging_threshold[32*pair +: 32] = threshold_q;
  end

  for (genvar word = 0; word < 2; word++) begin : g_weight
    logic [31:0] weight_q;
    logic        weight_clk;

    bct_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_weight[word] | reset_load_q),
      .scan_en   (scan_en),
      .gated_clk (weight_clk)
    );

    always_ff @(posedge weight_clk) begin
      if (reset_load_q) begin
        weight_q <= WEIGHT_RESET[32*word +: 32];
      end else begin
        weight_q <= capture_wdata_q;
      end
    end

    assign staging_weight[32*word +: 32] = weight_q;
  end

  logic grid_clk;
  logic shift_clk;

  bct_clock_gate u_grid_gate (
    .clk       (clk),
    .enable    (write_grid | reset_load_q),
    .scan_en   (scan_en),
    .gated_clk (grid_clk)
  );

  always_ff @(posedge grid_clk) begin
    if (reset_load_q) begin
      staging_step_q <= STEP_RESET;
      staging_ref_x_q <= REF_RESET;
      staging_ref_y_q <= REF_RESET;
      staging_loop_q <= 1'b0;
    end else begin
      staging_step_q <= capture_wdata_q[2:0];
      staging_ref_x_q <= capture_wdata_q[14:8];
      staging_ref_y_q <= capture_wdata_q[22:16];
      staging_loop_q <= capture_wdata_q[31];
    end
  end

  bct_clock_gate u_shift_gate (
    .clk       (clk),
    .enable    (write_shift | reset_load_q),
    .scan_en   (scan_en),
    .gated_clk (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    if (reset_load_q) begin
      staging_shift_x_q <= '0;
      staging_shift_y_q <= '0;
    end else begin
      staging_shift_x_q <= capture_wdata_q[SHIFT_BITS-1:0];
      staging_shift_y_q <= capture_wdata_q[16 +: SHIFT_BITS];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift_written_q <= 1'b0;
    end else if (write_shift) begin
      shift_written_q <= 1'b1;
    end else if (commit) begin
      shift_written_q <= 1'b0;
    end
  end

  assign commit_shift = commit & shift_written_q;
  assign staging_shift_x = staging_shift_x_q;
  assign staging_shift_y = staging_shift_y_q;

  // ACTIVE SET

  logic [ZONES*THRESHOLD_BITS-1:0] active_threshold_q;
  logic [ZONES*WEIGHT_BITS-1:0]    active_weight_q;
  logic [2:0]                      active_step_q;
  logic [6:0]                      active_ref_x_q;
  logic [6:0]                      active_ref_y_q;
  logic                            active_loop_q;
  logic                            active_clk;

  bct_clock_gate u_active_gate (
    .clk       (clk),
    .enable    (commit | reset_load_q),
    .scan_en   (scan_en),
    .gated_clk (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (reset_load_q) begin
      active_threshold_q <= THRESHOLD_RESET;
      active_weight_q <= WEIGHT_RESET;
      active_step_q <= STEP_RESET;
      active_ref_x_q <= REF_RESET;
      active_ref_y_q <= REF_RESET;
      active_loop_q <= 1'b0;
    end else begin
      active_threshold_q <= staging_threshold;
      active_weight_q <= staging_weight;
      active_step_q <= staging_step_q;
      active_ref_x_q <= staging_ref_x_q;
      active_ref_y_q <= staging_ref_y_q;
      active_loop_q <= staging_loop_q;
    end
  end

  // The sequencer takes the set as it stands after this cycle, so that a
  // commit in the cycle of a swap reaches the swapping frame.
  assign active_threshold = commit ? staging_threshold : active_threshold_q;
  assign active_weight = commit ? staging_weight : active_weight_q;
  assign active_step = commit ? staging_step_q : active_step_q;
  assign active_ref_x = commit ? staging_ref_x_q : active_ref_x_q;
  assign active_ref_y = commit ? staging_ref_y_q : active_ref_y_q;
  assign active_loop = commit ? staging_loop_q : active_loop_q;

  // READ MUX

  // The read address is decoded in the cycle before the access, so that the
  // mux from the staging set, shift and counters starts from flops.
  always_comb begin
    read_value = '0;
    read_value |= {32{select_read_q[4'(REG_ID)]}} & ID_VALUE;
    read_value |= {32{select_read_q[4'(REG_STATUS)]}} & {30'd0, active_loop_q, input_up};
    read_value |= {32{select_read_q[4'(REG_THRESHOLD01)]}} & staging_threshold[31:0];
    read_value |= {32{select_read_q[4'(REG_THRESHOLD23)]}} & staging_threshold[63:32];
    read_value |= {32{select_read_q[4'(REG_THRESHOLD45)]}} & staging_threshold[95:64];
    read_value |= {32{select_read_q[4'(REG_THRESHOLD67)]}} & staging_threshold[127:96];
    read_value |= {32{select_read_q[4'(REG_WEIGHT03)]}} & staging_weight[31:0];
    read_value |= {32{select_read_q[4'(REG_WEIGHT47)]}} & staging_weight[63:32];
    read_value |= {32{select_read_q[4'(REG_GRID)]}} & {staging_loop_q, 8'd0, staging_ref_y_q, 1'b0, staging_ref_x_q, 5'd0, staging_step_q};
    read_value |= {32{select_read_q[4'(REG_SHIFT)]}} & {6'd0, staging_shift_y_q, 6'd0, staging_shift_x_q};
    read_value |= {32{select_read_q[4'(REG_SHIFT_NOW)]}} & {6'd0, shift_y, 6'd0, shift_x};
    read_value |= {32{select_read_q[4'(REG_DROPPED)]}} & dropped;
    read_value |= {32{select_read_q[4'(REG_FRAMES)]}} & {16'd0, frames};
  end

endmodule
