--- a/rtl/register_bank.sv
+++ b/rtl/register_bank.sv
@@ -48,6 +48,7 @@
   logic [COUNTERS-1:0]          counter_event;
   logic [COUNTERS-1:0]          counter_clear;
   logic [COUNTERS-1:0][15:0]    counter;
+  logic                         refused_seen;
 
   // request from the ring domain
 
@@ -98,6 +99,7 @@
         read_value[0] = status_walk_running;
         read_value[1] = status_load_open;
         read_value[3:2] = status_frame_busy;
+        read_value[4] = refused_seen;
       end
       UPDATES_ADDRESS: begin
         writable = 1'b1;
@@ -184,4 +186,15 @@
     end
   end
 
+  // REFUSED_SEEN as a register of its own. A refusal in the cycle of a clearing write keeps it set, as it keeps REFUSED at 1.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      refused_seen <= 1'b0;
+    end else if (counter_clear[1]) begin
+      refused_seen <= event_strobe_refused;
+    end else if (event_strobe_refused) begin
+      refused_seen <= 1'b1;
+    end
+  end
+
 endmodule
