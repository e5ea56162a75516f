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
@@ -270,13 +286,19 @@
     .gated_clk (reply_clk)
   );
 
+  // The floor joins the reply by an OR, since its address is neither a tap
+  // nor a correlation word and reads as zero from register_word
+  logic [31:0] floor_word;
+
+  assign floor_word = (config_address == ADDRESS_PENALTY_FLOOR) ? {16'd0, penalty_floor} : 32'd0;
+
   always_ff @(posedge reply_clk) begin
     if (tap_req) begin
-      reply_word <= tap_rdata;
+      reply_word <= tap_rdata | floor_word;
     end else if (corr_req) begin
-      reply_word <= corr_rdata;
+      reply_word <= corr_rdata | floor_word;
     end else begin
-      reply_word <= register_word;
+      reply_word <= register_word | floor_word;
     end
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
+// the penalty floor of its symbol on both rails is marked when it is written,
+// and its operand is not selected, so that its penalty products are zero.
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
@@ -113,71 +116,82 @@
   logic [5:0] first_select;
   logic [5:0] second_select;
 
+  logic [4:0] factor_next;
+  logic [4:0] floored;
+
+  always_comb begin
+    case (step_next)
+      4'd2, 4'd3: factor_next = 5'b01000;
+      4'd4, 4'd5: factor_next = 5'b00100;
+      4'd6, 4'd7: factor_next = 5'b00010;
+      4'd8, 4'd9: factor_next = 5'b00001;
+      default: factor_next = 5'b10000;
+    endcase
+  end
+
+  // A lag below the floor gives no operand at all, so its products are zero
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      symbol_select <= 9'b000000001;
       factor_select <= 5'b10000;
+    end else begin
+      factor_select <= factor_next & ~floored;
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      symbol_select <= 9'b000000001;
       first_select <= 6'b000001;
       second_select <= 6'b000001;
     end else begin
       case (step_next)
         4'd1: begin
           symbol_select <= 9'b000000010;
-          factor_select <= 5'b10000;
           first_select <= 6'b000010;
           second_select <= 6'b000010;
         end
         4'd2: begin
           symbol_select <= 9'b000000001;
-          factor_select <= 5'b01000;
           first_select <= 6'b000001;
           second_select <= 6'b000100;
         end
         4'd3: begin
           symbol_select <= 9'b000000100;
-          factor_select <= 5'b01000;
           first_select <= 6'b000010;
           second_select <= 6'b001000;
         end
         4'd4: begin
           symbol_select <= 9'b000001000;
-          factor_select <= 5'b00100;
           first_select <= 6'b000001;
           second_select <= 6'b010000;
         end
         4'd5: begin
           symbol_select <= 9'b000010000;
-          factor_select <= 5'b00100;
           first_select <= 6'b000010;
           second_select <= 6'b100000;
         end
         4'd6: begin
           symbol_select <= 9'b000100000;
-          factor_select <= 5'b00010;
           first_select <= 6'b000100;
           second_select <= 6'b010000;
         end
         4'd7: begin
           symbol_select <= 9'b001000000;
-          factor_select <= 5'b00010;
           first_select <= 6'b001000;
           second_select <= 6'b100000;
         end
         4'd8: begin
           symbol_select <= 9'b010000000;
-          factor_select <= 5'b00001;
           first_select <= 6'b010000;
           second_select <= 6'b010000;
         end
         4'd9: begin
           symbol_select <= 9'b100000000;
-          factor_select <= 5'b00001;
           first_select <= 6'b100000;
           second_select <= 6'b100000;
         end
         default: begin
           symbol_select <= 9'b000000001;
-          factor_select <= 5'b10000;
           first_select <= 6'b000001;
           second_select <= 6'b000001;
         end
@@ -648,6 +662,68 @@
   assign written_re = round_sum(correlation_word[31:15]);
   assign written_im = round_sum(correlation_word[63:47]);
 
+  // Penalty floors of symbols k and k-1, loaded at y_valid on the data side.
+  // Slot k writes the rounded sums that the penalty of symbol k-1 reads, so
+  // they are judged against the floor of k-1.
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
+  // A written word is judged in the clock after its write, long before the
+  // next slot's products select it, so the compare stays off both the
+  // rounding and the multiplier paths. The magnitude of a rounded value is its
+  // bits XOR its sign, plus one when it is negative (it never holds -32768).
+  logic        [4:0]  written_word;
+  logic signed [15:0] judged_re;
+  logic signed [15:0] judged_im;
+  logic        [15:0] floor_less;
+  logic               below_floor;
+
+  function automatic logic below(input logic signed [15:0] value, input logic [15:0] floor,
+                                 input logic [15:0] less);
+    logic [15:0] folded;
+    folded = value ^ {16{value[15]}};
+    if (value[15]) begin
+      return (floor != 16'd0) & (folded < less);
+    end else begin
+      return folded < floor;
+    end
+  endfunction
+
+  always_comb begin
+    judged_re = '0;
+    judged_im = '0;
+    for (int word = 0; word < 5; word++) begin
+      judged_re = judged_re | ({16{written_word[word]}} & rounded_re[word]);
+      judged_im = judged_im | ({16{written_word[word]}} & rounded_im[word]);
+    end
+  end
+
+  assign floor_less = floor_held[1] - 16'd1;
+  assign below_floor = below(judged_re, floor_held[1], floor_less) & below(judged_im, floor_held[1], floor_less);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      written_word <= '0;
+      floored <= '0;
+    end else begin
+      for (int word = 0; word < 5; word++) begin
+        written_word[word] <= update_write & (update_address == 3'(word));
+        if (written_word[word]) begin
+          floored[word] <= below_floor;
+        end
+      end
+    end
+  end
+
   for (genvar word = 0; word < 5; word++) begin : gen_rounded
     logic               rounded_clk;
     logic               due_clk;
@@ -779,4 +855,11 @@
   assert property (@(posedge clk)
     corr_req |-> corr_address < 4'd10);
 
+  // No product selects a word between its write and its judgement
+  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+    ((factor_next & written_word) == 5'd0) & ((factor_select & written_word) == 5'd0));
+
+  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+    update_write |-> (factor_next[update_address] == 1'b0) & (factor_select[update_address] == 1'b0));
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
