// Event queue of one bank: up to four packed writes and one read per cycle.
module bct_bank_queue #(
  parameter int DEPTH = 16
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic [2:0]  write_count,
  input  logic [12:0] write_entry [4],
  input  logic        pop,
  output logic        head_valid,
  output logic [12:0] head_entry,
  output logic [4:0]  count
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [12:0]             entries [DEPTH];

  // POINTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(write_count);
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + 5'(write_count) - 5'(pop);
    end
  end

  // STORAGE
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [POINTER_BITS-1:0] offset;
    logic                    entry_clk;
    logic [12:0]             stored;

    assign offset = POINTER_BITS'(i) - write_pointer;

    bct_clock_gate u_gate (
      .clk       (clk),
      .enable    (offset < POINTER_BITS'(write_count)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= write_entry[offset[1:0]];
    end

    assign entries[i] = stored;
  end

  // HEAD
  assign head_valid = count != '0;
  assign head_entry = entries[read_pointer];

endmodule
