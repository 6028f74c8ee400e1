// Read-modify-write of one bank's bin counts, with forwarding of the two writes a read cannot see.
module bct_accumulate (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        head_valid,
  input  logic [12:0] head_entry,                         // {address, byte, mult, mark}
  output logic        pop,
  input  logic        release_marker,
  output logic        at_marker,
  output logic        busy,
  output logic        read_enable,
  output logic [6:0]  read_address,
  input  logic [63:0] read_data,
  output logic        write_enable,
  output logic [6:0]  write_address,
  output logic [63:0] write_data,
  output logic [63:0] write_mask
);

  logic [9:0] head_bin;                                   // word address and byte
  logic [1:0] head_mult;
  logic       head_mark;
  logic       issue;
  logic       stage_clk;

  logic       add_valid;
  logic [9:0] add_bin;
  logic       add_hit_write;
  logic       add_hit_delayed;
  logic [1:0] addend;
  logic [7:0] read_byte;
  logic [7:0] from_memory;
  logic [7:0] from_write;
  logic [7:0] from_delayed;
  logic [7:0] new_count;

  logic       write_valid;
  logic [9:0] write_bin;
  logic [7:0] write_count;
  logic [7:0] write_byte_mask;

  logic [7:0] delayed_count;

  function automatic logic [7:0] saturating_add(input logic [7:0] count, input logic [1:0] increment);
    logic [8:0] sum;
    sum = {1'b0, count} + {7'b0, increment};
    return sum[8] ? 8'hFF : sum[7:0];
  endfunction

  // ISSUE
  assign head_bin = head_entry[12:3];
  assign head_mult = head_entry[2:1];
  assign head_mark = head_entry[0];

  assign pop = head_valid && !at_marker;
  assign issue = pop && head_mult != 2'd0;
  assign read_enable = issue;
  assign read_address = head_bin[9:3];

  always_ff @(posedge clk) begin
    if (reset || release_marker) begin
      at_marker <= 1'b0;
    end else if (pop && head_mark) begin
      at_marker <= 1'b1;
    end
  end

  // STAGE VALIDS
  always_ff @(posedge clk) begin
    if (reset) begin
      add_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      add_valid <= issue;
      write_valid <= add_valid;
    end
  end

  assign busy = add_valid || write_valid;

  bct_clock_gate u_gate (
    .clk       (clk),
    .enable    (issue || add_valid || write_valid),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  // ADD STAGE INPUT
  // The forwarding matches are found a cycle early, against the writes that
  // will sit in the write and delayed registers when this event is added.
  always_ff @(posedge stage_clk) begin
    add_bin <= head_bin;
    add_hit_write <= add_valid && add_bin == head_bin;
    add_hit_delayed <= write_valid && write_bin == head_bin;
  end

  // ADD
  // The bypass counts are incremented beside the memory byte, so that only the
  // final select follows the read data.
  assign addend = 2'd1;
  assign read_byte = read_data[8*add_bin[2:0] +: 8];
  assign from_memory = saturating_add(read_byte, addend);
  assign from_write = saturating_add(write_count, addend);
  assign from_delayed = saturating_add(delayed_count, addend);

  always_comb begin
    if (add_hit_write) begin
      new_count = from_write;
    end else if (add_hit_delayed) begin
      new_count = from_delayed;
    end else begin
      new_count = from_memory;
    end
  end

  // WRITE PORT REGISTER AND ITS DELAYED COPY
  always_ff @(posedge stage_clk) begin
    write_bin <= add_bin;
    write_count <= new_count;
    write_byte_mask <= 8'b1 << add_bin[2:0];
    delayed_count <= write_count;
  end

  assign write_enable = write_valid;
  assign write_address = write_bin[9:3];
  assign write_data = {8{write_count}};

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      write_mask[8*b +: 8] = {8{write_byte_mask[b]}};
    end
  end

endmodule
