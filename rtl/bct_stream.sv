// Streams the filled buffer to the lanes word by word, clears it on the last pass, and clears both buffers after reset.
module bct_stream (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        start,
  output logic        window,
  output logic        running,
  output logic        word_valid,
  output logic        word_first,
  output logic        word_last,
  output logic [4:0]  word_row,
  output logic [3:0]  word_column,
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
  localparam int READ_STAGE = 3;                          // the read lines the word up with the zone masks
  localparam int DATA_STAGE = 4;

  logic                 start_delayed;
  logic [PASS_BITS-1:0] pass;
  logic [8:0]           word;
  logic                 last_pass;

  logic                 stage_valid [1:STAGES];
  logic [10:0]          stage_tag [1:DATA_STAGE];         // {last pass, last word, row, column}
  logic                 stage_last [DATA_STAGE+1:STAGES];
  logic                 tag_clk;
  logic                 counts_clk;

  logic [1:0]           read_bank;
  logic [1:0]           data_bank;
  logic                 init_busy;
  logic [6:0]           init_address;

  // WORD ORDER
  // The first word goes out a cycle after the swap register, once the lanes
  // have their centers from the new configuration.
  always_ff @(posedge clk) begin
    if (reset) begin
      start_delayed <= 1'b0;
      word_valid <= 1'b0;
      pass <= '0;
      word <= '0;
    end else begin
      start_delayed <= start;
      if (start_delayed) begin
        word_valid <= 1'b1;
        pass <= '0;
        word <= '0;
      end else if (word_valid) begin
        word <= word + 9'd1;
        if (word == 9'd511 && last_pass) begin
          word_valid <= 1'b0;
        end else if (word == 9'd511) begin
          pass <= pass + 1'b1;
        end
      end
    end
  end

  assign last_pass = pass == PASS_BITS'(PASSES - 1);
  assign word_first = word == 9'd0;
  assign word_last = word == 9'd511;
  assign word_row = word[8:4];
  assign word_column = word[3:0];
  assign window = start_delayed || word_valid;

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
    running = start || start_delayed || word_valid;
    for (int d = 1; d <= STAGES; d++) begin
      running = running || stage_valid[d];
    end
  end

  // STAGE TAGS
  bct_clock_gate u_tag_gate (
    .clk       (clk),
    .enable    (running),
    .scan_en   (scan_en),
    .gated_clk (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    stage_tag[1] <= {last_pass, word_last, word_row, word_column};
    for (int d = 2; d <= DATA_STAGE; d++) begin
      stage_tag[d] <= stage_tag[d-1];
    end
    stage_last[DATA_STAGE+1] <= stage_tag[DATA_STAGE][9];
    for (int d = DATA_STAGE + 2; d <= STAGES; d++) begin
      stage_last[d] <= stage_last[d-1];
    end
  end

  assign pass_done = stage_valid[STAGES] && stage_last[STAGES];

  // READ
  assign read_bank = stage_tag[READ_STAGE][5:4] + stage_tag[READ_STAGE][1:0];
  assign read_address = {stage_tag[READ_STAGE][8:4], stage_tag[READ_STAGE][3:2]};

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      read_enable[q] = stage_valid[READ_STAGE] && read_bank == 2'(q);
    end
  end

  // BANK SELECT
  assign data_bank = stage_tag[DATA_STAGE][5:4] + stage_tag[DATA_STAGE][1:0];

  bct_clock_gate u_counts_gate (
    .clk       (clk),
    .enable    (stage_valid[DATA_STAGE]),
    .scan_en   (scan_en),
    .gated_clk (counts_clk)
  );

  always_ff @(posedge counts_clk) begin
    counts <= read_data[data_bank];
  end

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
  assign clear_address = init_busy ? init_address : {stage_tag[DATA_STAGE][8:4], stage_tag[DATA_STAGE][3:2]};

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      clear_enable[q] = stage_valid[DATA_STAGE] && stage_tag[DATA_STAGE][10] && data_bank == 2'(q);
    end
  end

endmodule
