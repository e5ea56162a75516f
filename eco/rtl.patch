diff -ruN a/rtl/config_regs.sv b/rtl/config_regs.sv
--- a/rtl/config_regs.sv
+++ b/rtl/config_regs.sv
@@ -23,6 +23,7 @@
   output logic [4:0]  cma_shift,
   output logic [4:0]  dd_shift,
   output logic [4:0]  penalty_shift,
+  output logic [15:0] penalty_floor,
   output logic [15:0] modulus,
   output logic [19:0] conv_threshold,
   output logic [19:0] loss_threshold,
@@ -70,6 +71,7 @@
   localparam logic [7:0] ADDRESS_WINDOW_ERROR1 = 8'h08;
   localparam logic [7:0] ADDRESS_WINDOW_ERROR2 = 8'h09;
   localparam logic [7:0] ADDRESS_SYMBOL_COUNT = 8'h0A;
+  localparam logic [7:0] ADDRESS_PENALTY_FLOOR = 8'h0C;
   localparam logic [3:0] CORRELATION_WORDS = 4'd10;
 
   // Reset values
@@ -211,6 +213,20 @@
     end
   end
 
+  // Penalty floor. Its load enable is on the data side, so the register holds
+  // its value through every other beat that the configuration bus carries.
+  logic load_floor;
+
+  assign load_floor = register_write & (config_address == ADDRESS_PENALTY_FLOOR);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      penalty_floor <= '0;
+    end else if (load_floor) begin
+      penalty_floor <= config_data[15:0];
+    end
+  end
+
   // Commands
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -256,6 +272,7 @@
       ADDRESS_WINDOW_ERROR1: register_word = {12'd0, window_error1};
       ADDRESS_WINDOW_ERROR2: register_word = {12'd0, window_error2};
       ADDRESS_SYMBOL_COUNT: register_word = symbol_count;
+      ADDRESS_PENALTY_FLOOR: register_word = {16'd0, penalty_floor};
       default: register_word = 32'd0;
     endcase
   end
diff -ruN a/rtl/decorrelator.sv b/rtl/decorrelator.sv
--- a/rtl/decorrelator.sv
+++ b/rtl/decorrelator.sv
@@ -5,7 +5,9 @@
 // multiplier the leaving and entering product of each lag, while every sum is
 // read, updated and written back in its own pair of bank cycles. The rounded
 // top halves of the sums are kept in flops as they are written, so the
-// penalties never wait for a bank read.
+// penalties never wait for a bank read. A lag whose rounded sum lies below
+// the penalty floor of its symbol on both rails is kept as zero, so that its
+// penalty products are zero.
 module decorrelator (
   input  logic        clk,
   input  logic        rst_n,
@@ -22,6 +24,7 @@
   // Register fields
   input  logic        decorr_en,
   input  logic [4:0]  penalty_shift,
+  input  logic [15:0] penalty_floor,
 
   // Indirect correlation access
   input  logic        corr_req,
@@ -648,6 +651,75 @@
   assign written_re = round_sum(correlation_word[31:15]);
   assign written_im = round_sum(correlation_word[63:47]);
 
+  // Penalty floors of symbols k and k-1, loaded at y_valid on the data side.
+  // Slot k writes the rounded sums that the penalty of symbol k-1 reads, so
+  // its writes take the floor of k-1.
+  logic [15:0] floor_held [2];
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      floor_held[0] <= '0;
+      floor_held[1] <= '0;
+    end else if (y_valid) begin
+      floor_held[0] <= penalty_floor;
+      floor_held[1] <= floor_held[0];
+    end
+  end
+
+  // The due rails of the word that the next step writes are taken a step
+  // ahead, so that the floor compare follows the rounding directly. Nothing
+  // else writes them in between, because configuration accesses start only
+  // at step 0.
+  logic signed [15:0] due_re [5];
+  logic signed [15:0] due_im [5];
+  logic        [2:0]  ahead_address;
+  logic        [1:0]  ahead_rails;
+  logic signed [15:0] ahead_re;
+  logic signed [15:0] ahead_im;
+
+  always_comb begin
+    case (step)
+      4'd2: ahead_address = 3'd4;
+      4'd4: ahead_address = 3'd3;
+      4'd6: ahead_address = 3'd2;
+      4'd8: ahead_address = 3'd1;
+      default: ahead_address = 3'd0;
+    endcase
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      ahead_rails <= '0;
+      ahead_re <= '0;
+      ahead_im <= '0;
+    end else begin
+      ahead_rails <= due_rails[ahead_address];
+      ahead_re <= due_re[ahead_address];
+      ahead_im <= due_im[ahead_address];
+    end
+  end
+
+  // The value that an update write gives its word: the rounded sum or a due
+  // rail's written value, and zero on both rails when neither rail reaches
+  // the floor. A floor of zero passes every value.
+  function automatic logic below(input logic signed [15:0] value, input logic [15:0] floor);
+    logic [16:0] magnitude;
+    magnitude = 17'(value[15] ? ~value : value) + 17'(value[15]);
+    return magnitude < {1'b0, floor};
+  endfunction
+
+  logic signed [15:0] next_re;
+  logic signed [15:0] next_im;
+  logic               below_floor;
+  logic signed [15:0] kept_re;
+  logic signed [15:0] kept_im;
+
+  assign next_re = ahead_rails[0] ? ahead_re : written_re;
+  assign next_im = ahead_rails[1] ? ahead_im : written_im;
+  assign below_floor = below(next_re, floor_held[1]) & below(next_im, floor_held[1]);
+  assign kept_re = below_floor ? 16'sd0 : next_re;
+  assign kept_im = below_floor ? 16'sd0 : next_im;
+
   for (genvar word = 0; word < 5; word++) begin : gen_rounded
     logic               rounded_clk;
     logic               due_clk;
@@ -659,6 +731,8 @@
 
     assign rounded_re[word] = stored_re;
     assign rounded_im[word] = stored_im;
+    assign due_re[word] = due_value[0];
+    assign due_im[word] = due_value[1];
 
     clock_gate u_gate (
       .clk       (clk),
@@ -672,8 +746,8 @@
         stored_re <= '0;
         stored_im <= '0;
       end else begin
-        stored_re <= due_rails[word][0] ? due_value[0] : written_re;
-        stored_im <= due_rails[word][1] ? due_value[1] : written_im;
+        stored_re <= kept_re;
+        stored_im <= kept_im;
       end
     end
 
@@ -779,4 +853,9 @@
   assert property (@(posedge clk)
     corr_req |-> corr_address < 4'd10);
 
+  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+    update_write |-> ahead_rails == due_rails[update_address]
+                     & (~ahead_rails[0] | (ahead_re == due_re[update_address]))
+                     & (~ahead_rails[1] | (ahead_im == due_im[update_address])));
+
 endmodule
diff -ruN a/rtl/grundy_xpic.sv b/rtl/grundy_xpic.sv
--- a/rtl/grundy_xpic.sv
+++ b/rtl/grundy_xpic.sv
@@ -76,6 +76,7 @@
   logic [4:0]  cma_shift;
   logic [4:0]  dd_shift;
   logic [4:0]  penalty_shift;
+  logic [15:0] penalty_floor;
   logic [15:0] modulus;
   logic [19:0] conv_threshold;
   logic [19:0] loss_threshold;
@@ -199,6 +200,7 @@
     .cma_shift      (cma_shift),
     .dd_shift       (dd_shift),
     .penalty_shift  (penalty_shift),
+    .penalty_floor  (penalty_floor),
     .modulus        (modulus),
     .conv_threshold (conv_threshold),
     .loss_threshold (loss_threshold),
@@ -386,6 +388,7 @@
     .symbol_position  (symbol_position),
     .decorr_en        (decorr_en),
     .penalty_shift    (penalty_shift),
+    .penalty_floor    (penalty_floor),
     .corr_req         (corr_req),
     .corr_write       (corr_write),
     .corr_address     (corr_address),
