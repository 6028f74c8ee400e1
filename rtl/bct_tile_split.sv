// Splits one beat per cycle into the four bank queues, each bank's events packed in slot order.
module bct_tile_split #(
  parameter int QUEUE_DEPTH = 16
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        head_valid,
  input  logic [56:0] head_data,                          // mark, then slots 3..0 of {bank, address, byte, mult}
  input  logic [4:0]  queue_count [4],
  output logic        pop,
  output logic [2:0]  write_count [4],
  output logic [12:0] write_entry [4][4]                  // {address, byte, mult, mark}
);

  localparam int ROOM = QUEUE_DEPTH - 4;

  logic [1:0]  slot_bank [4];
  logic [6:0]  slot_address [4];
  logic [2:0]  slot_byte [4];
  logic [1:0]  slot_mult [4];
  logic        beat_mark;
  logic [2:0]  packed_count [4];
  logic [12:0] packed_entry [4][4];
  logic [3:0]  bank_room;
  logic        split_clk;

  // BEAT FIELDS
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      slot_mult[s] = head_data[14*s +: 2];
      slot_byte[s] = head_data[14*s + 2 +: 3];
      slot_address[s] = head_data[14*s + 5 +: 7];
      slot_bank[s] = head_data[14*s + 12 +: 2];
    end
  end

  assign beat_mark = head_data[56];

  // PACKING PER BANK
  // A marked beat sets the mark on the last entry it gives a bank, or gives
  // the bank a marker entry with no event, so a bank never takes more than 4.
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      logic [2:0] position;
      position = '0;
      for (int j = 0; j < 4; j++) begin
        packed_entry[q][j] = '0;
      end
      for (int s = 0; s < 4; s++) begin
        if (slot_bank[s] == 2'(q) && slot_mult[s] != 2'd0) begin
          packed_entry[q][position[1:0]] = {slot_address[s], slot_byte[s], slot_mult[s], 1'b0};
          position = position + 3'd1;
        end
      end
      if (beat_mark && position == 3'd0) begin
        packed_entry[q][0] = 13'd1;
        position = 3'd1;
      end else if (beat_mark) begin
        packed_entry[q][2'(position - 3'd1)][0] = 1'b1;
      end
      packed_count[q] = position;
    end
  end

  // FLOW CONTROL
  // The beat in the split register is written next cycle, so its entries are
  // counted against the room that this beat needs the cycle after.
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      bank_room[q] = 6'(queue_count[q]) + 6'(write_count[q]) <= 6'(ROOM);
    end
  end

  assign pop = head_valid && (&bank_room);

  // SPLIT REGISTER
  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      if (reset || !pop) begin
        write_count[q] <= '0;
      end else begin
        write_count[q] <= packed_count[q];
      end
    end
  end

  bct_clock_gate u_gate (
    .clk       (clk),
    .enable    (pop),
    .scan_en   (scan_en),
    .gated_clk (split_clk)
  );

  always_ff @(posedge split_clk) begin
    write_entry <= packed_entry;
  end

endmodule
