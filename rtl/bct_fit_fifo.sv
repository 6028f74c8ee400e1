// Sixteen-entry FIFO for the zone sums of one tile.
module bct_fit_fifo
  import bct_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     push,
  input  logic [ZONE_SUM_BITS+1:0] push_data,  // {last, first, sum}
  input  logic                     pop,
  output logic [ZONE_SUM_BITS+1:0] pop_data,
  output logic                     not_empty
);

  localparam int DEPTH = 16;

  logic [4:0]               write_pointer;     // top bit tells a full FIFO from an empty one
  logic [4:0]               read_pointer;
  logic [DEPTH-1:0]         entry_clk;
  logic [ZONE_SUM_BITS+1:0] entry [DEPTH];

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 5'd1;
      if (pop)
        read_pointer <= read_pointer + 5'd1;
    end
  end

  assign not_empty = write_pointer != read_pointer;

  // STORAGE
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    bct_clock_gate u_gate (
      .clk       (clk),
      .enable    (push && write_pointer[3:0] == 4'(k)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[k])
    );

    logic [ZONE_SUM_BITS+1:0] value;

    always_ff @(posedge entry_clk[k])
      value <= push_data;

    assign entry[k] = value;
  end

  assign pop_data = entry[read_pointer[3:0]];

endmodule
