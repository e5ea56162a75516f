diff -ruN a/rtl/config_regs.sv b/rtl/config_regs.sv
--- a/rtl/config_regs.sv
+++ b/rtl/config_regs.sv
@@ -215,13 +215,18 @@
 
   // Penalty floor. Its load enable is on the data side, so the register holds
   // its value through every other beat that the configuration bus carries.
+  // A RESTART beat clears it as a write of 0 in its place would.
   logic load_floor;
+  logic restart_beat;
 
   assign load_floor = register_write & (config_address == ADDRESS_PENALTY_FLOOR);
+  assign restart_beat = register_write & (config_address == ADDRESS_COMMAND) & config_data[1];
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       penalty_floor <= '0;
+    end else if (restart_beat) begin
+      penalty_floor <= '0;
     end else if (load_floor) begin
       penalty_floor <= config_data[15:0];
     end
@@ -234,7 +239,7 @@
       restart_req <= 1'b0;
     end else begin
       restore_req <= register_write & (config_address == ADDRESS_COMMAND) & config_data[0];
-      restart_req <= register_write & (config_address == ADDRESS_COMMAND) & config_data[1];
+      restart_req <= restart_beat;
     end
   end
 
