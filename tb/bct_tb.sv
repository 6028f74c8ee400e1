`timescale 1ns / 1ps

// Self-checking top-level testbench of the tracker, run from the images in tests/cases.
module bct_tb;

  // IMAGE LAYOUT
  localparam int IMAGE_WORDS = 1 << 18;
  localparam int MAX_HYPOTHESES = 4096;
  localparam int MAX_FRAMES = 8192;
  localparam logic [31:0] MAGIC = 32'hBC7C0001;
  localparam logic [31:0] NONE = 32'hFFFFFFFF;
  localparam logic [31:0] ID_VALUE = {16'hBC70, 8'd1, 4'd0, 4'(bct_pkg::LANES)};

  // EVENT PROGRAM
  localparam int EV_FRAME = 1;
  localparam int EV_HOLD = 2;
  localparam int EV_END = 3;
  localparam int EV_IDLE = 4;
  localparam int EV_SPACE = 5;
  localparam int EV_FLUSH = 6;
  localparam int EV_EMPTY_RUN = 7;

  localparam int KIND_LIST = 0;
  localparam int KIND_RANDOM = 1;
  localparam int KIND_BIN = 2;
  localparam int KIND_BANK = 3;
  localparam int KIND_SPREAD = 4;
  localparam int KIND_EMPTY = 5;

  // REGISTER PROGRAM
  localparam int R_WRITE = 1;
  localparam int R_READ = 2;
  localparam int R_WAIT_HOLD = 3;
  localparam int R_RELEASE = 4;
  localparam int R_WAIT_RESULTS = 5;
  localparam int R_WAIT_DRAIN = 6;
  localparam int R_WAIT_CORE = 7;
  localparam int R_READY = 8;
  localparam int R_CORE_RESET = 9;
  localparam int R_REG_RESET = 10;
  localparam int R_TXN_RESET = 11;
  localparam int R_FIGURE = 12;
  localparam int R_CHECK_STOP = 13;
  localparam int R_END = 14;
  localparam int R_WAIT_REG = 15;
  localparam int R_WAIT_BEATS = 16;
  localparam int R_BOTH_RESET = 17;
  localparam int R_COMMIT = 18;
  localparam int R_COMMIT_RELEASE = 19;
  localparam int R_READ_RELEASE = 20;

  localparam int RESET_CORE = 1;
  localparam int RESET_REG = 2;

  // LIMITS
  localparam int READY_AFTER_RESET = 200;                // clk_core cycles from release to ev_ready
  localparam int OUTSTANDING_FRAMES = 12;                // frame ends taken ahead of the results
  localparam longint RUN_CYCLES = 3_000_000;             // watchdog for the whole run
  localparam int WAIT_CYCLES = 40_000;                   // watchdog for one wait of the program
  localparam int ACK_CYCLES = 400;                       // clk_reg cycles for one handshake phase

  // CLOCKS AND RESETS
  real core_period = 0.7407;
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;
  int   reset_pulses = 0;                                // reset pulses still running in forked processes

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  // The register clock starts off phase so that the two clocks drift against each other.
  initial begin
    #3.217;
    forever #5.0 clk_reg = ~clk_reg;
  end

  // DEVICE UNDER TEST
  logic ev_valid = 1'b0;
  logic ev_ready;
  logic [127:0] ev_data = '0;
  logic res_valid;
  logic res_ready = 1'b1;
  logic [63:0] res_data;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic [bct_pkg::TOP_SCAN_CHAINS-1:0] scan_in = '0;
  logic [bct_pkg::TOP_SCAN_CHAINS-1:0] scan_out;

  bct dut (
    .clk_core   (clk_core),
    .clk_reg    (clk_reg),
    .rst_core_n (rst_core_n),
    .rst_reg_n  (rst_reg_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .ev_valid   (ev_valid),
    .ev_ready   (ev_ready),
    .ev_data    (ev_data),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata)
  );

  // RUN STATE
  logic [31:0] image [IMAGE_WORDS];
  string test_name = "workload";
  string revision = "base";                              // base, eco or metal, which picks the folder of cases
  int errors = 0;
  bit finishing = 1'b0;
  bit verbose = 1'b0;
  bit started = 1'b0;
  longint cycle = 0;

  int epoch = 0;                                         // advanced when the core reset is asserted
  int epoch_count = 0;
  int event_at = 0;
  int register_at = 0;
  int hypotheses = 0;
  int frames_expected = 0;
  int result_table = 0;
  int commit_table = 0;
  int read_table = 0;
  int implicit_from = 0;
  int implicit_count = 0;
  bit alive [MAX_HYPOTHESES];

  int results = 0;                                       // results taken in this epoch
  int frame_ends = 0;                                    // frame ends in beats taken in this epoch
  int beats = 0;                                         // beats taken in this epoch
  longint result_cycle [MAX_FRAMES];
  longint end_cycle [MAX_FRAMES];

  int hold_reached = 0;
  int hold_released = 0;
  bit events_done = 1'b0;
  int stall_run = 0;

  int ready_mode = 0;
  int ready_level = 0;
  logic [31:0] sink_state = 32'h1F2E3D4C;
  logic [31:0] idle_state = 32'h0BADF00D;

  function automatic logic [31:0] xorshift(logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  task automatic fail(string message);
    if (finishing) begin
      return;
    end
    errors++;
    $display("BENCH FAIL %s (run %s, epoch %0d, result %0d, cycle %0d, %0t)", message, test_name, epoch,
             results, cycle, $realtime);
    if (errors >= 8) begin
      finish_run();
    end
  endtask

  // Processes still run to the end of the time step after $finish, so later
  // messages are held back and the calling process waits here.
  task automatic finish_run();
    if (finishing) begin
      wait (1'b0);
    end
    finishing = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
    wait (1'b0);
  endtask

  function automatic string describe(logic [63:0] word);
    return $sformatf("%016h (frame %0d x %0d y %0d score %0d edge %0d empty %0d)", word, word[15:0],
                     word[28:16], word[41:29], $signed(word[61:42]), word[62], word[63]);
  endfunction

  task automatic start_epoch(int number);
    int header;
    header = int'(image[2 + number]);
    event_at = int'(image[header]);
    register_at = int'(image[header + 1]);
    hypotheses = int'(image[header + 2]);
    frames_expected = int'(image[header + 3]);
    result_table = int'(image[header + 4]);
    commit_table = int'(image[header + 6]);
    read_table = int'(image[header + 7]);
    implicit_from = int'(image[header + 9]);
    implicit_count = int'(image[header + 10]);
    if (hypotheses < 1 || hypotheses > MAX_HYPOTHESES || frames_expected - implicit_count > MAX_FRAMES) begin
      fail($sformatf("image %s has a bad epoch header", test_name));
      finish_run();
    end
    for (int h = 0; h < MAX_HYPOTHESES; h++) begin
      alive[h] = h < hypotheses;
    end
    results = 0;
    frame_ends = 0;
    beats = 0;
    hold_reached = 0;
    hold_released = 0;
    events_done = 1'b0;
    stall_run = 0;
    epoch = number;
  endtask

  function automatic int first_alive();
    for (int h = 0; h < hypotheses; h++) begin
      if (alive[h]) begin
        return h;
      end
    end
    return 0;
  endfunction

  // CYCLE COUNT AND RESET SAMPLING
  logic core_reset_at_edge = 1'b1;                       // rst_core_n low at the last clk_core edge
  logic reg_reset_at_edge = 1'b1;
  logic request_at_edge = 1'b0;
  int edges_since_release = 0;
  bit core_up = 1'b0;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    core_reset_at_edge <= !rst_core_n;
    if (!rst_core_n) begin
      edges_since_release <= 0;
    end else begin
      edges_since_release <= edges_since_release + 1;
    end
  end

  always @(posedge clk_reg) begin
    reg_reset_at_edge <= !rst_reg_n;
    request_at_edge <= reg_req;
  end

  initial begin
    wait (started);
    forever begin
      @(posedge clk_core);
      if (cycle > RUN_CYCLES) begin
        fail("watchdog: the run did not finish");
        finish_run();
      end
    end
  end

  // CORE-SIDE PORT CHECKS AND RESULT SINK
  logic previous_valid = 1'b0;
  logic previous_ready = 1'b0;
  logic [63:0] previous_data = '0;

  // Runs of empty frames have no rows in the result table.
  function automatic logic [63:0] expected_result(int frame, int h);
    int row;
    int base;
    if (frame >= implicit_from && frame < implicit_from + implicit_count) begin
      return {1'b1, 47'd0, 16'(frame)};
    end
    row = frame < implicit_from ? frame : frame - implicit_count;
    base = result_table + 2 * (row * hypotheses + h);
    return {image[base + 1], image[base]};
  endfunction

  task automatic take_result(logic [63:0] word);
    int keep;
    int first;
    if (results >= frames_expected) begin
      fail($sformatf("result beyond the %0d frames sent: %s", frames_expected, describe(word)));
      return;
    end
    first = first_alive();
    keep = 0;
    for (int h = 0; h < hypotheses; h++) begin
      if (alive[h]) begin
        if (expected_result(results, h) != word) begin
          alive[h] = 1'b0;
        end else begin
          keep++;
        end
      end
    end
    if (keep == 0) begin
      fail($sformatf("result %0d is %s, expected %s", results, describe(word),
                     describe(expected_result(results, first))));
      for (int h = 0; h < hypotheses; h++) begin
        alive[h] = h == first;
      end
    end
    if (verbose) begin
      $display("result %0d at cycle %0d: %s, %0d outcomes left", results, cycle + 1, describe(word), keep);
    end
    if (results < MAX_FRAMES) begin
      result_cycle[results] = cycle + 1;
    end
    results++;
  endtask

  initial begin
    wait (started);
    forever begin
      @(negedge clk_core);

      if (core_reset_at_edge) begin
        if (ev_ready !== 1'b0 || res_valid !== 1'b0) begin
          fail($sformatf("ev_ready %b res_valid %b while the core is in reset", ev_ready, res_valid));
        end
        core_up = 1'b0;
      end else if (!core_up) begin
        if (ev_ready === 1'b1) begin
          core_up = 1'b1;
        end else if (edges_since_release >= READY_AFTER_RESET) begin
          fail($sformatf("ev_ready still low %0d cycles after the core reset", edges_since_release));
          core_up = 1'b1;
        end
      end

      if (previous_valid && !previous_ready && !core_reset_at_edge) begin
        if (res_valid !== 1'b1) begin
          fail("res_valid fell before its result was taken");
        end else if (res_data !== previous_data) begin
          fail($sformatf("res_data changed from %016h to %016h while res_ready was low", previous_data,
                         res_data));
        end
      end

      case (ready_mode)
        1: res_ready = 1'b0;
        2: begin
          sink_state = xorshift(sink_state);
          res_ready = sink_state[7:0] < ready_level[7:0];
        end
        default: res_ready = 1'b1;
      endcase

      if (res_valid === 1'b1 && res_ready && !core_reset_at_edge && rst_core_n) begin
        take_result(res_data);
      end
      previous_valid = res_valid === 1'b1 && rst_core_n;
      previous_ready = res_ready;
      previous_data = res_data;
    end
  end

  // REGISTER-PORT CHECKS
  logic previous_ack = 1'b0;
  logic [31:0] held_rdata = '0;
  bit rdata_held = 1'b0;
  bit rdata_cleared = 1'b1;                              // no acknowledge since a register-port reset
  longint ack_eofs = 0;

  initial begin
    wait (started);
    forever begin
      @(negedge clk_reg);
      if (reg_reset_at_edge) begin
        if (reg_ack !== 1'b0) begin
          fail("reg_ack high while the register port is in reset");
        end
        rdata_held = 1'b0;
        rdata_cleared = 1'b1;
      end else begin
        if (!previous_ack && reg_ack === 1'b1) begin
          if (!request_at_edge) begin
            fail("reg_ack rose without a request");
          end
          held_rdata = reg_rdata;
          rdata_held = 1'b1;
          rdata_cleared = 1'b0;
        end else if (rdata_held && reg_rdata !== held_rdata) begin
          fail($sformatf("reg_rdata changed from %08h to %08h before the next acknowledge", held_rdata,
                         reg_rdata));
          held_rdata = reg_rdata;
        end
        if (previous_ack && reg_ack !== 1'b1 && request_at_edge) begin
          fail("reg_ack fell while reg_req was high");
        end
      end
      if (rdata_cleared && reg_rdata !== '0) begin
        fail($sformatf("reg_rdata %08h after a register-port reset, before any acknowledge", reg_rdata));
        rdata_cleared = 1'b0;
      end
      previous_ack = reg_ack === 1'b1;
    end
  end

  // FRAME GENERATOR
  logic [31:0] generator = 32'h1;
  logic [31:0] gaps = 32'h1;

  function automatic logic [31:0] draw();
    generator = xorshift(generator);
    return generator;
  endfunction

  function automatic int below(int limit);
    logic [31:0] value;
    value = draw();
    return int'(value % 32'(limit));
  endfunction

  function automatic int clamp(int value, int low, int high);
    return value < low ? low : (value > high ? high : value);
  endfunction

  function automatic logic [31:0] make_slot(int column, int row, int multiplicity, int reserved);
    return 32'(column) | (32'(row) << 9) | (32'(multiplicity) << 18) | (32'(reserved) << 21);
  endfunction

  task automatic disc(input int radius, output int offset_x, output int offset_y);
    int span;
    span = 2 * radius + 1;
    offset_x = below(span) - radius;
    offset_y = below(span) - radius;
    if (offset_x * offset_x + offset_y * offset_y > radius * radius) begin
      offset_x = offset_x >>> 1;
      offset_y = offset_y >>> 1;
    end
  endtask

  task automatic next_slot(input int kind, input int index, input logic [31:0] a, input logic [31:0] b,
                           input int list_at, output logic [31:0] slot);
    logic [31:0] x;
    int column;
    int row;
    int offset_x;
    int offset_y;
    int tile;
    int bank;
    int local_row;
    int word;
    int bin_x;
    int bin_y;
    int disc_x;
    int disc_y;
    slot = '0;
    case (kind)
      KIND_LIST: slot = image[list_at + index] & ~32'h0010_0000;
      KIND_RANDOM: begin
        x = draw();
        if (x[7:0] < b[15:8]) begin
          slot = b[24] ? (draw() & 32'hFFE3FFFF) : '0;
        end else begin
          if (x[15:8] < b[23:16]) begin
            column = below(512);
            row = below(512);
          end else begin
            disc(int'(b[7:0]), offset_x, offset_y);
            column = clamp(int'(a[15:0]) + offset_x, 0, 511);
            row = clamp(int'(a[31:16]) + offset_y, 0, 511);
          end
          slot = make_slot(column, row, 1 + int'((x >> 16) % 3), b[24] ? int'((x >> 21) & 32'h7FF) : 0);
        end
      end
      KIND_BIN: begin
        x = draw();
        slot = make_slot(int'(a[8:0]), int'(a[24:16]), 1 + int'(x % 3), 0);
        if (b[0] && x[8]) begin
          slot = '0;
        end
      end
      KIND_BANK: begin
        tile = int'(a[1:0]);
        bank = int'(a[9:8]);
        x = draw();
        local_row = below(32);
        word = 4 * below(4) + ((bank - local_row) & 3);
        bin_x = 8 * word + below(8);
        bin_y = 4 * local_row + tile;
        column = 4 * bin_x + below(4);
        row = 4 * bin_y + below(4);
        slot = make_slot(column, row, 1 + int'(x % 3), 0);
      end
      KIND_SPREAD: begin
        tile = index % 4;
        bank = ((b[9] ? index / 512 : index / 4) + (b[8] ? 0 : tile)) % 4;
        x = draw();
        disc(int'(b[7:0]), offset_x, offset_y);
        disc_x = clamp(int'(a[15:0]) + offset_x, 0, 127);
        disc_y = clamp(int'(a[31:16]) + offset_y, 0, 127);
        bin_y = (disc_y & ~3) | tile;
        local_row = bin_y >> 2;
        word = ((disc_x >> 3) & ~3) | ((bank - local_row) & 3);
        bin_x = 8 * word + (disc_x & 7);
        column = 4 * bin_x + below(4);
        row = 4 * bin_y + below(4);
        slot = make_slot(column, row, 1 + int'(x % 3), 0);
      end
      KIND_EMPTY: slot = b[0] ? (draw() & 32'hFFE3FFFF) : '0;
      default: fail($sformatf("unknown frame kind %0d in the image", kind));
    endcase
  endtask

  // EVENT SOURCE
  logic [31:0] beat_slots [4];
  int beat_fill = 0;
  int gap_level = 0;
  int gap_length = 1;
  bit strict_rate = 1'b0;
  bit space_armed = 1'b0;

  function automatic logic [127:0] idle_data();
    logic [127:0] data;
    for (int i = 0; i < 4; i++) begin
      idle_state = xorshift(idle_state);
      data[32*i+:32] = idle_state;
    end
    return data;
  endfunction

  // One clk_core cycle of the source; false once the epoch has moved on.
  task automatic source_cycle(input int number, output bit live);
    @(negedge clk_core);
    live = epoch == number;
  endtask

  task automatic idle_cycles(input int number, input longint count, output bit live);
    live = 1'b1;
    for (longint i = 0; i < count && live; i++) begin
      source_cycle(number, live);
      ev_valid = 1'b0;
      ev_data = idle_data();
      stall_run = 0;
    end
  endtask

  task automatic offer_beat(input int number, output bit live);
    logic [127:0] data;
    int ends;
    int waited;
    ends = 0;
    for (int i = 0; i < 4; i++) begin
      data[32*i+:32] = beat_slots[i];
      ends += int'(beat_slots[i][20]);
    end
    if (gap_level > 0) begin
      gaps = xorshift(gaps);
      if (gaps[7:0] < gap_level[7:0]) begin
        idle_cycles(number, 1 + longint'(gaps[31:8] % 32'(gap_length)), live);
        if (!live) begin
          return;
        end
      end
    end
    waited = 0;
    forever begin
      source_cycle(number, live);
      if (!live) begin
        ev_valid = 1'b0;
        return;
      end
      ev_valid = 1'b1;
      ev_data = data;
      if (ev_ready === 1'b1 && !core_reset_at_edge && rst_core_n) begin
        break;
      end
      stall_run++;
      waited++;
      if (strict_rate) begin
        fail("ev_ready fell inside a frame of full beats");
        strict_rate = 1'b0;
      end
      if (waited > WAIT_CYCLES) begin
        fail("ev_ready stayed low");
        finish_run();
      end
    end
    stall_run = 0;
    beats++;
    if (verbose && ends > 0) begin
      $display("beat %0d at cycle %0d: %032h, %0d frame ends", beats, cycle + 1, data, ends);
    end
    for (int i = 0; i < 4; i++) begin
      if (beat_slots[i][20]) begin
        if (frame_ends < MAX_FRAMES) begin
          end_cycle[frame_ends] = cycle + 1;
        end
        frame_ends++;
      end
    end
    if (frame_ends - results > OUTSTANDING_FRAMES) begin
      fail($sformatf("%0d frame ends taken ahead of their results", frame_ends - results));
    end
    beat_fill = 0;
  endtask

  task automatic push_slot(input int number, input logic [31:0] slot, output bit live);
    live = 1'b1;
    beat_slots[beat_fill] = slot;
    beat_fill++;
    if (beat_fill == 4) begin
      offer_beat(number, live);
    end
  endtask

  task automatic flush_beat(input int number, output bit live);
    live = 1'b1;
    if (beat_fill > 0) begin
      for (int i = beat_fill; i < 4; i++) begin
        beat_slots[i] = '0;
      end
      offer_beat(number, live);
    end
  endtask

  task automatic send_frame(input int number, input int at, output bit live);
    int kind;
    int count;
    bit part;
    bit full_rate;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] slot;
    logic [31:0] sum;
    kind = int'(image[at][15:8]);
    full_rate = image[at][16];
    part = image[at][17];
    generator = image[at + 1] == 0 ? 32'h2545F491 : image[at + 1];
    gaps = image[at + 1] ^ 32'hA5A5A5A5;
    count = int'(image[at + 2]);
    a = image[at + 3];
    b = image[at + 4];
    gap_level = int'(image[at + 6][7:0]);
    gap_length = image[at + 6][15:8] == 0 ? 1 : int'(image[at + 6][15:8]);
    sum = '0;
    live = 1'b1;
    for (int index = 0; index < count && live; index++) begin
      next_slot(kind, index, a, b, at + 8, slot);
      if (index == count - 1 && !part) begin
        slot = slot | 32'h0010_0000;
      end
      sum = {sum[26:0], sum[31:27]};
      sum = (sum ^ slot) + 1;
      strict_rate = full_rate && index >= 8 && index < count - 4;
      push_slot(number, slot, live);
    end
    strict_rate = 1'b0;
    gap_level = 0;
    if (live && sum != image[at + 7]) begin
      fail($sformatf("stimulus checksum %08h differs from the image's %08h", sum, image[at + 7]));
    end
  endtask

  task automatic run_events(input int number);
    int at;
    int op;
    bit live;
    at = event_at;
    beat_fill = 0;
    space_armed = 1'b0;
    live = 1'b1;
    while (live) begin
      op = int'(image[at][7:0]);
      case (op)
        EV_FRAME: begin
          send_frame(number, at, live);
          at += 8 + (int'(image[at][15:8]) == KIND_LIST ? int'(image[at + 2]) : 0);
        end
        EV_HOLD: begin
          flush_beat(number, live);
          hold_reached = int'(image[at][31:8]);
          while (live && hold_released < hold_reached) begin
            idle_cycles(number, 1, live);
          end
          at += 1;
        end
        EV_IDLE: begin
          flush_beat(number, live);
          if (live) begin
            idle_cycles(number, longint'(image[at][31:8]), live);
          end
          at += 1;
        end
        EV_SPACE: begin
          // Frame ends are spaced, so the wait allows for the next frame's length.
          flush_beat(number, live);
          if (space_armed && frame_ends > 0 && frame_ends <= MAX_FRAMES) begin
            longint next_beats;
            next_beats = image[at + 1][7:0] == EV_FRAME ? longint'((image[at + 3] + 3) / 4) : 0;
            while (live && cycle < end_cycle[frame_ends - 1] + longint'(image[at][31:8]) - next_beats) begin
              idle_cycles(number, 1, live);
            end
          end
          space_armed = 1'b1;
          at += 1;
        end
        EV_EMPTY_RUN: begin
          for (int index = 0; index < int'(image[at][31:8]) && live; index++) begin
            push_slot(number, 32'h0010_0000, live);
          end
          at += 1;
        end
        EV_FLUSH: begin
          flush_beat(number, live);
          at += 1;
        end
        EV_END: begin
          flush_beat(number, live);
          events_done = 1'b1;
          while (live) begin
            idle_cycles(number, 1, live);
          end
        end
        default: begin
          fail($sformatf("unknown event op %0d at %0d", op, at));
          finish_run();
        end
      endcase
    end
    beat_fill = 0;
  endtask

  initial begin
    wait (started);
    forever begin
      run_events(epoch);
    end
  end

  // REGISTER TRANSFERS
  logic [31:0] garbage = 32'h600DCAFE;

  task automatic scramble_request();
    garbage = xorshift(garbage);
    reg_addr = garbage[7:0];
    reg_wdata = xorshift(garbage);
    reg_write = garbage[8];
  endtask

  task automatic wait_ack(input logic level, input string phase, output bit timed_out);
    int waited;
    waited = 0;
    timed_out = 1'b0;
    while (!(reg_ack === level && !reg_reset_at_edge)) begin
      @(negedge clk_reg);
      waited++;
      if (waited > ACK_CYCLES) begin
        fail($sformatf("reg_ack did not go %b (%s)", level, phase));
        timed_out = 1'b1;
        return;
      end
    end
  endtask

  task automatic transfer(input bit write, input logic [7:0] address, input logic [31:0] data,
                          output logic [31:0] read_data);
    bit timed_out;
    @(negedge clk_reg);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    @(negedge clk_reg);
    wait_ack(1'b1, $sformatf("request to %02h", address), timed_out);
    read_data = reg_rdata;
    ack_eofs = frame_ends;
    reg_req = 1'b0;
    scramble_request();
    @(negedge clk_reg);
    wait_ack(1'b0, $sformatf("release of %02h", address), timed_out);
    if (timed_out) begin
      finish_run();
    end
  endtask

  // A write returns the value that a read of its address would have returned just before it.
  task automatic check_read(input logic [7:0] address, input logic [31:0] value, input int index,
                            input bit write);
    int base;
    int keep;
    int first;
    logic [31:0] option_a;
    logic [31:0] option_b;
    first = first_alive();
    keep = 0;
    for (int h = 0; h < hypotheses; h++) begin
      if (alive[h]) begin
        base = read_table + 2 * (index * hypotheses + h);
        if (value != image[base] && value != image[base + 1]) begin
          alive[h] = 1'b0;
        end else begin
          keep++;
        end
      end
    end
    if (keep == 0) begin
      base = read_table + 2 * (index * hypotheses + first);
      if (write) begin
        fail($sformatf("write to %02h returned %08h, expected %08h or %08h", address, value, image[base],
                       image[base + 1]));
      end else begin
        fail($sformatf("read of %02h gave %08h, expected %08h or %08h", address, value, image[base],
                       image[base + 1]));
      end
      for (int h = 0; h < hypotheses; h++) begin
        alive[h] = h == first;
      end
    end
  endtask

  // A commit is seen by the first frame that had not left before the request, at
  // the earliest, and by the first frame whose end was not yet taken at the
  // acknowledge, at the latest. The shift may land one frame later.
  task automatic commit_window(input int index, input int low, input int high);
    int base;
    int keep;
    keep = 0;
    for (int h = 0; h < hypotheses; h++) begin
      if (alive[h]) begin
        base = commit_table + 4 * (index * hypotheses + h);
        if (int'(image[base + 1]) < low || int'(image[base]) > clamp(high, 0, frames_expected)) begin
          alive[h] = 1'b0;
        end else if (image[base + 2] != NONE &&
                     (int'(image[base + 3]) < low || int'(image[base + 2]) > clamp(high + 1, 0, frames_expected))) begin
          alive[h] = 1'b0;
        end else begin
          keep++;
        end
      end
    end
    if (keep == 0) begin
      fail($sformatf("no allowed outcome of commit %0d fits frames %0d to %0d", index, low, high));
      finish_run();
    end
  endtask

  // The delay runs from the clk_reg edge on which transfer raises reg_req.
  task automatic release_after(input int hold, input int delay_ps);
    fork
      begin
        @(negedge clk_reg);
        #(delay_ps * 0.001);
        hold_released = hold;
      end
    join_none
  endtask

  localparam int COUNT_RESULTS = 0;
  localparam int COUNT_BEATS = 1;
  localparam int COUNT_HOLD = 2;
  localparam int COUNT_ENDS = 3;

  function automatic int counter(int which);
    case (which)
      COUNT_RESULTS: return results;
      COUNT_BEATS: return beats;
      COUNT_HOLD: return hold_reached;
      default: return frame_ends;
    endcase
  endfunction

  task automatic wait_counter(input string what, input int limit, input int which, input int target);
    int waited;
    waited = 0;
    while (counter(which) < target) begin
      @(negedge clk_core);
      waited++;
      if (waited > limit) begin
        fail($sformatf("timed out waiting for %s (%0d of %0d)", what, counter(which), target));
        report_state();
        finish_run();
      end
    end
  endtask

  task automatic report_state();
    logic [31:0] frames_now;
    logic [31:0] status_now;
    transfer(1'b0, 8'h0E, '0, frames_now);
    transfer(1'b0, 8'h01, '0, status_now);
    $display("BENCH state: %0d beats and %0d frame ends taken, %0d results, FRAMES %0d, STATUS %0h, ev_ready %b, res_valid %b",
             beats, frame_ends, results, frames_now, status_now, ev_ready, res_valid);
  endtask

  // RESETS
  task automatic assert_core_reset();
    rst_core_n = 1'b0;
    start_epoch(epoch + 1 < epoch_count ? epoch + 1 : epoch);
  endtask

  task automatic pulse_resets(input int which, input int core_cycles, input int reg_cycles, input bit drop);
    if (which & RESET_CORE) begin
      assert_core_reset();
    end
    if (which & RESET_REG) begin
      rst_reg_n = 1'b0;
      if (drop) begin
        reg_req = 1'b0;
        scramble_request();
      end
    end
    fork
      if (which & RESET_CORE) begin
        #(core_cycles * core_period + 0.011);
        rst_core_n = 1'b1;
      end
      if (which & RESET_REG) begin
        #(reg_cycles * 10.0 + 0.013);
        rst_reg_n = 1'b1;
      end
    join
  endtask

  task automatic transfer_reset(input int at);
    int which;
    bit drop;
    bit write;
    logic [7:0] address;
    logic [31:0] data;
    int delay_ps;
    int core_cycles;
    int reg_cycles;
    bit check;
    logic [31:0] read_data;
    bit got;
    bit timed_out;
    bit raised_in_reset;
    int waited;
    which = int'(image[at][15:8]);
    drop = image[at][16];
    write = image[at][24];
    address = image[at + 1][7:0];
    data = image[at + 2];
    delay_ps = int'($signed(image[at + 3]));
    core_cycles = int'(image[at + 4]);
    reg_cycles = int'(image[at + 5]);
    check = image[at + 6][0];
    got = 1'b0;
    raised_in_reset = 1'b0;
    read_data = '0;

    if (delay_ps < 0) begin
      @(negedge clk_reg);
      reset_pulses++;
      fork
        begin
          pulse_resets(which, core_cycles, reg_cycles, 1'b0);
          reset_pulses--;
        end
      join_none
      #(-delay_ps * 0.001);
      @(negedge clk_reg);
      raised_in_reset = !rst_core_n;
    end else begin
      @(negedge clk_reg);
    end
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    if (delay_ps >= 0) begin
      reset_pulses++;
      fork
        begin
          #(delay_ps * 0.001);
          pulse_resets(which, core_cycles, reg_cycles, drop);
          reset_pulses--;
        end
      join_none
    end

    // handshake, abandoned when the requester is reset with the port
    waited = 0;
    while (!got) begin
      @(negedge clk_reg);
      waited++;
      if (reg_req === 1'b0) begin
        break;
      end
      if (reg_ack === 1'b1 && !reg_reset_at_edge && rst_reg_n) begin
        if (raised_in_reset && !rst_core_n) begin
          fail("reg_ack rose while the core was in reset");
        end
        got = 1'b1;
        read_data = reg_rdata;
      end
      if (waited > 4 * ACK_CYCLES) begin
        fail($sformatf("transfer to %02h met by a reset was not acknowledged", address));
        finish_run();
      end
    end
    if (got) begin
      reg_req = 1'b0;
      scramble_request();
      @(negedge clk_reg);
      wait_ack(1'b0, "release after a reset", timed_out);
      if (check && read_data != image[at + 7] && read_data != image[at + 8]) begin
        if (write) begin
          fail($sformatf("write to %02h met by a reset returned %08h, expected %08h or %08h", address,
                         read_data, image[at + 7], image[at + 8]));
        end else begin
          fail($sformatf("read of %02h met by a reset gave %08h, expected %08h or %08h", address, read_data,
                         image[at + 7], image[at + 8]));
        end
      end
    end
    // The simulator's wait fork fails to build with split functions, so the pulses are counted.
    wait (reset_pulses == 0);
    while (!rst_core_n || !rst_reg_n) begin
      @(negedge clk_reg);
    end
  endtask

  // REGISTER PROGRAM
  task automatic run_registers(input int number, output bit finished);
    int at;
    int op;
    int argument;
    int low;
    logic [31:0] value;
    longint start;
    longint worst;
    int waited;
    at = register_at;
    finished = 1'b0;
    forever begin
      op = int'(image[at][7:0]);
      argument = int'(image[at][31:8]);
      case (op)
        R_WRITE: begin
          transfer(1'b1, image[at + 1][7:0], image[at + 2], value);
          if (image[at + 3] != NONE) begin
            check_read(image[at + 1][7:0], value, int'(image[at + 3]), 1'b1);
          end
          at += 4;
        end
        R_READ: begin
          transfer(1'b0, image[at + 1][7:0], '0, value);
          if (image[at + 2] != NONE) begin
            check_read(image[at + 1][7:0], value, int'(image[at + 2]), 1'b0);
          end
          at += 3;
        end
        R_COMMIT: begin
          low = results;
          transfer(1'b1, image[at + 1][7:0], image[at + 2], value);
          check_read(image[at + 1][7:0], value, int'(image[at + 4]), 1'b1);
          commit_window(int'(image[at + 3]), low, int'(ack_eofs));
          at += 5;
        end
        R_COMMIT_RELEASE: begin
          low = results;
          release_after(argument, int'(image[at + 4]));
          transfer(1'b1, image[at + 1][7:0], image[at + 2], value);
          check_read(image[at + 1][7:0], value, int'(image[at + 5]), 1'b1);
          commit_window(int'(image[at + 3]), low, int'(ack_eofs));
          at += 6;
        end
        R_READ_RELEASE: begin
          release_after(argument, int'(image[at + 3]));
          transfer(1'b0, image[at + 1][7:0], '0, value);
          check_read(image[at + 1][7:0], value, int'(image[at + 2]), 1'b0);
          at += 4;
        end
        R_WAIT_HOLD: begin
          wait_counter("the stream to reach its hold", 4 * WAIT_CYCLES, COUNT_HOLD, argument);
          at += 1;
        end
        R_RELEASE: begin
          hold_released = argument;
          at += 1;
        end
        R_WAIT_RESULTS: begin
          wait_counter("results", 4 * WAIT_CYCLES, COUNT_RESULTS, argument);
          at += 1;
        end
        R_WAIT_BEATS: begin
          wait_counter("beats", 4 * WAIT_CYCLES, COUNT_BEATS, argument);
          at += 1;
        end
        R_WAIT_DRAIN: begin
          wait_counter("the results of every frame sent", 4 * WAIT_CYCLES, COUNT_RESULTS, frame_ends);
          at += 1;
        end
        R_WAIT_CORE: begin
          repeat (argument) @(negedge clk_core);
          at += 1;
        end
        R_WAIT_REG: begin
          repeat (argument) @(negedge clk_reg);
          at += 1;
        end
        R_READY: begin
          ready_mode = argument & 8'hFF;
          ready_level = argument >> 8;
          at += 1;
        end
        R_CHECK_STOP: begin
          waited = 0;
          while (stall_run < argument) begin
            @(negedge clk_core);
            waited++;
            if (waited > WAIT_CYCLES) begin
              fail("the input did not stop behind a stalled output");
              finish_run();
            end
          end
          at += 1;
        end
        R_FIGURE: begin
          wait_counter("results for a figure", 8 * WAIT_CYCLES, COUNT_RESULTS, int'(image[at + 2]) + 1);
          if (argument == 1) begin
            $display("FIGURE frame_cycles %0d",
                     (result_cycle[image[at + 2]] - result_cycle[image[at + 1]] + longint'(image[at + 2] - image[at + 1]) - 1)
                     / longint'(image[at + 2] - image[at + 1]));
          end else begin
            // The shift update is written when the result enters the result FIFO, at
            // least a cycle before res_valid shows it, so this bounds the loop latency.
            worst = 0;
            for (int f = int'(image[at + 1]); f <= int'(image[at + 2]); f++) begin
              if (result_cycle[f] - end_cycle[f] > worst) begin
                worst = result_cycle[f] - end_cycle[f];
              end
            end
            $display("FIGURE shift_latency_cycles %0d", worst);
          end
          at += 3;
        end
        R_CORE_RESET: begin
          @(negedge clk_core);
          #(image[at + 2] * 0.001);
          pulse_resets(RESET_CORE, int'(image[at + 1]), 0, 1'b0);
          return;
        end
        R_REG_RESET: begin
          @(negedge clk_reg);
          #(image[at + 2] * 0.001);
          pulse_resets(RESET_REG, 0, int'(image[at + 1]), 1'b0);
          at += 3;
        end
        R_BOTH_RESET: begin
          @(negedge clk_core);
          #0.137;
          pulse_resets(RESET_CORE | RESET_REG, int'(image[at + 1]), int'(image[at + 2]), 1'b0);
          return;
        end
        R_TXN_RESET: begin
          transfer_reset(at);
          if (image[at][8]) begin
            return;
          end
          at += 9;
        end
        R_END: begin
          waited = 0;
          while (!events_done) begin
            @(negedge clk_core);
            waited++;
            if (waited > 8 * WAIT_CYCLES) begin
              fail("timed out waiting for the end of the event program");
              finish_run();
            end
          end
          wait_counter("the last results", 4 * WAIT_CYCLES, COUNT_RESULTS, frame_ends);
          repeat (64) @(negedge clk_core);
          if (results != frames_expected) begin
            fail($sformatf("%0d results for %0d frames", results, frames_expected));
          end
          finished = 1'b1;
          return;
        end
        default: begin
          fail($sformatf("unknown register op %0d at %0d", op, at));
          finish_run();
        end
      endcase
    end
  endtask

  // MAIN SEQUENCE
  initial begin
    string path;
    bit finished;
    int number;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("revision=%s", revision));
    verbose = $test$plusargs("verbose");
    if (revision == "base") begin
      path = {"tests/cases/", test_name, ".hex"};
    end else if (revision == "eco" || revision == "metal") begin
      path = {"tests/cases/", revision, "/", test_name, ".hex"};
    end else begin
      fail($sformatf("unknown revision %s", revision));
      finish_run();
    end
    for (int i = 0; i < IMAGE_WORDS; i++) begin
      image[i] = '0;
    end
    $readmemh(path, image);
    if (image[0] != MAGIC) begin
      fail($sformatf("no run image at %s", path));
      finish_run();
    end
    epoch_count = int'(image[1]);
    $display("bench: run %s, %0d epochs, clk_core period %0.4f ns", test_name, epoch_count, core_period);
    start_epoch(0);
    scramble_request();
    reg_req = 1'b0;

    // power-on reset of both domains
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    #45.11;
    rst_core_n = 1'b1;
    #0.12;
    rst_reg_n = 1'b1;
    started = 1'b1;

    number = 0;
    forever begin
      run_registers(number, finished);
      if (finished) begin
        if (number + 1 != epoch_count) begin
          fail("register program ended before the last epoch");
        end
        finish_run();
      end
      number++;
      if (number >= epoch_count || epoch != number) begin
        fail("reset at the end of the last epoch");
        finish_run();
      end
    end
  end

endmodule
