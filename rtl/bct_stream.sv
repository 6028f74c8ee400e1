// Streams the filled buffer to the lanes word by word, clears it on the last pass, and clears both buffers after reset.
module bct_stream (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        start,
  output logic        running,
  output logic        word_valid,
  output logic        word_first,
  output logic        word_last,
  output logic [4:0]  word_row,
  output logic [3:0]  word_column,
  output logic [4:0]  stage_row,
  output logic [3:0]  stage_column,
  output logic        word_flag,
  output logic [3:0]  read_enable,
  output logic [6:0]  read_address,
  input  logic [63:0] read_data [4],
  output logic        clear_all,
  output logic [3:0]  clear_enable,
  output logic [6:0]  clear_address,
  output logic [63:0] counts,
  output logic        pass_done
);

  localparam int PASSES = bct_pkg::PASSES;
  localparam int PASS_BITS = $clog2(PASSES);
  localparam int STAGES = 7;                              // word order to pass end, as in the lanes
  localparam int DELAYS = 4;                              // counts registers after the first, up to the lanes' adders

  logic                 read_valid;
  logic [PASS_BITS-1:0] read_pass;
  logic [8:0]           read_word;
  logic                 read_last_pass;
  logic                 word_last_pass;

  logic                 stage_valid [1:STAGES];
  logic                 stage_last [1:STAGES];
  logic                 tag_clk;

  logic [1:0]           read_bank;
  logic [1:0]           data_bank;
  logic [63:0]          data_word;
  logic [63:0]          word_counts;
  logic                 counts_clk;
  logic                 delay_flag [0:DELAYS-1];       // the delay register holds a flagged word
  logic                 init_busy;
  logic [6:0]           init_address;

  // READ ORDER
  // The read runs one cycle ahead of the word that the lanes see, so that a
  // word's flag is known when its first lane stage is loaded. The buffer roles
  // have changed by the first read.
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      read_pass <= '0;
      read_word <= '0;
    end else begin
      if (start) begin
        read_valid <= 1'b1;
        read_pass <= '0;
        read_word <= '0;
      end else if (read_valid) begin
        read_word <= read_word + 9'd1;
        if (read_word == 9'd511 && read_last_pass) begin
          read_valid <= 1'b0;
        end else if (read_word == 9'd511) begin
          read_pass <= read_pass + 1'b1;
        end
      end
    end
  end

  assign read_last_pass = read_pass == PASS_BITS'(PASSES - 1);

  // READ
  assign read_bank = read_word[5:4] + read_word[1:0];
  assign read_address = {read_word[8:4], read_word[3:2]};

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      read_enable[q] = read_valid && read_bank == 2'(q);
    end
  end

  // WORD TAG
  // The lanes share one copy of the tag for their first stage, a cycle behind
  // the word.
  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= read_valid;
    end
  end

  bct_clock_gate u_tag_gate (
    .clk       (clk),
    .enable    (running),
    .scan_en   (scan_en),
    .gated_clk (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    word_first <= read_word == 9'd0;
    word_last <= read_word == 9'd511;
    word_row <= read_word[8:4];
    word_column <= read_word[3:0];
    word_last_pass <= read_last_pass;
    stage_row <= word_row;
    stage_column <= word_column;
    stage_last[1] <= word_last;
    for (int d = 2; d <= STAGES; d++) begin
      stage_last[d] <= stage_last[d-1];
    end
  end

  // STAGE VALIDS
  always_ff @(posedge clk) begin
    for (int d = 1; d <= STAGES; d++) begin
      if (reset) begin
        stage_valid[d] <= 1'b0;
      end else if (d == 1) begin
        stage_valid[d] <= word_valid;
      end else begin
        stage_valid[d] <= stage_valid[d-1];
      end
    end
  end

  always_comb begin
    running = start || read_valid || word_valid;
    for (int d = 1; d <= STAGES; d++) begin
      running = running || stage_valid[d];
    end
  end

  assign pass_done = stage_valid[STAGES] && stage_last[STAGES];

  // BANK SELECT
  assign data_bank = word_row[1:0] + word_column[1:0];
  assign data_word = read_data[data_bank];

  bct_clock_gate u_counts_gate (
    .clk       (clk),
    .enable    (word_valid),
    .scan_en   (scan_en),
    .gated_clk (counts_clk)
  );

  always_ff @(posedge counts_clk) begin
    word_counts <= data_word;
  end

  // COUNTS DELAY
  // A word goes on towards the lanes' adders only if it has a non-zero bin,
  // because the lanes skip the all-zero words. A delay register that is passed
  // an all-zero word keeps the word before it. The first word of a pass always
  // goes on, because the lanes' zone sums restart with it.
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int d = 0; d < DELAYS; d++) begin
        delay_flag[d] <= 1'b0;
      end
    end else begin
      delay_flag[0] <= word_valid && (word_first || (|data_word));
      for (int d = 1; d < DELAYS; d++) begin
        delay_flag[d] <= delay_flag[d-1];
      end
    end
  end

  for (genvar d = 1; d <= DELAYS; d++) begin : g_delay
    logic [63:0] counts_d;
    logic [63:0] counts_q;
    logic        delay_clk;

    if (d == 1) begin : g_first
      assign counts_d = word_counts;
    end else begin : g_next
      assign counts_d = g_delay[d-1].counts_q;
    end

    bct_clock_gate u_gate (
      .clk       (clk),
      .enable    (delay_flag[d-1]),
      .scan_en   (scan_en),
      .gated_clk (delay_clk)
    );

    always_ff @(posedge delay_clk) begin
      counts_q <= counts_d;
    end
  end

  assign word_flag = delay_flag[0];
  assign counts = g_delay[DELAYS].counts_q;

  // CLEAR
  // The last pass clears each word one cycle behind its read. After reset all
  // 128 words of every bank are cleared in both buffers.
  always_ff @(posedge clk) begin
    if (reset) begin
      init_busy <= 1'b1;
      init_address <= '0;
    end else if (init_busy) begin
      init_address <= init_address + 7'd1;
      if (init_address == 7'd127) begin
        init_busy <= 1'b0;
      end
    end
  end

  assign clear_all = init_busy;
  assign clear_address = init_busy ? init_address : {word_row, word_column[3:2]};

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      clear_enable[q] = word_valid && word_last_pass && data_bank == 2'(q);
    end
  end

endmodule
