The ID register reads revision 2, and STATUS[2] shows that the last loop update of the shift was clamped.

--- a/rtl/bct_pkg.sv
+++ b/rtl/bct_pkg.sv
@@ -55,7 +55,7 @@
   localparam logic [7:0] REG_DROPPED = 8'h0D;
   localparam logic [7:0] REG_FRAMES = 8'h0E;
 
-  localparam logic [31:0] ID_VALUE = {16'hBC70, 8'd1, 4'd0, 4'(LANES)};
+  localparam logic [31:0] ID_VALUE = {16'hBC70, 8'd2, 4'd0, 4'(LANES)};
 
   // RESET VALUES OF THE CONFIGURATION
   localparam logic [8*THRESHOLD_BITS-1:0] THRESHOLD_RESET = {
--- a/rtl/bct_result.sv
+++ b/rtl/bct_result.sv
@@ -33,6 +33,7 @@
   output logic [1:0]                   update_index,
   output logic [SHIFT_BITS-1:0]        update_shift_x,
   output logic [SHIFT_BITS-1:0]        update_shift_y,
+  output logic                         shift_clamped,
 
   output logic [3:0]                   results_filled,
   output logic [2:0]                   results_taken,
@@ -263,6 +264,27 @@
   assign update_shift_x = clamp_shift(r3_update_x_q);
   assign update_shift_y = clamp_shift(r3_update_y_q);
 
+  // CLAMP FLAG
+
+  logic update_clamped;
+  logic shift_clamped_q;
+
+  assign update_clamped = (r3_update_x_q[UPDATE_BITS-1] ^ r3_update_x_q[UPDATE_BITS-2])
+                        | (r3_update_y_q[UPDATE_BITS-1] ^ r3_update_y_q[UPDATE_BITS-2]);
+
+  // The flag takes every loop update as it is produced, also one that the
+  // shift register later drops. It has no clock gate, because the metal
+  // revision builds it from a spare flop on the core clock.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      shift_clamped_q <= 1'b0;
+    end else if (update_valid) begin
+      shift_clamped_q <= update_clamped;
+    end
+  end
+
+  assign shift_clamped = shift_clamped_q;
+
   // ENTRIES
 
   logic [CENTER_BITS-1:0]       entry_center_x [4];
--- a/rtl/bct_reg_block.sv
+++ b/rtl/bct_reg_block.sv
@@ -15,6 +15,7 @@
   output logic [31:0]                     read_data,
 
   input  logic                            input_up,
+  input  logic                            shift_clamped,
   input  logic [SHIFT_BITS-1:0]           shift_x,
   input  logic [SHIFT_BITS-1:0]           shift_y,
   input  logic [31:0]                     dropped,
@@ -328,7 +329,7 @@
   always_comb begin
     read_value = '0;
     read_value |= {32{select_read_q[4'(REG_ID)]}} & ID_VALUE;
-    read_value |= {32{select_read_q[4'(REG_STATUS)]}} & {30'd0, active_loop_q, input_up};
+    read_value |= {32{select_read_q[4'(REG_STATUS)]}} & {29'd0, shift_clamped, active_loop_q, input_up};
     read_value |= {32{select_read_q[4'(REG_THRESHOLD01)]}} & staging_threshold[31:0];
     read_value |= {32{select_read_q[4'(REG_THRESHOLD23)]}} & staging_threshold[63:32];
     read_value |= {32{select_read_q[4'(REG_THRESHOLD45)]}} & staging_threshold[95:64];
--- a/rtl/bct.sv
+++ b/rtl/bct.sv
@@ -153,6 +153,7 @@
   logic [31:0]                     read_data;
   logic [SHIFT_BITS-1:0]           shift_x;
   logic [SHIFT_BITS-1:0]           shift_y;
+  logic                            shift_clamped;
   logic [ZONES*THRESHOLD_BITS-1:0] active_threshold;
   logic [ZONES*WEIGHT_BITS-1:0]    active_weight;
   logic [2:0]                      active_step;
@@ -192,6 +193,7 @@
     .acknowledge      (acknowledge),
     .read_data        (read_data),
     .input_up         (input_up),
+    .shift_clamped    (shift_clamped),
     .shift_x          (shift_x),
     .shift_y          (shift_y),
     .dropped          (dropped),
@@ -323,6 +325,7 @@
     .update_index   (update_index),
     .update_shift_x (update_shift_x),
     .update_shift_y (update_shift_y),
+    .shift_clamped  (shift_clamped),
     .results_filled (results_filled),
     .results_taken  (results_taken),
     .res_valid      (res_valid),
