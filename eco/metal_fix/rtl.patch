--- a/rtl/register_bank.sv
+++ b/rtl/register_bank.sv
@@ -98,6 +98,8 @@
         read_value[0] = status_walk_running;
         read_value[1] = status_load_open;
         read_value[3:2] = status_frame_busy;
+        // metal-fix revision: REFUSED_SEEN, 1 while REFUSED is not 0
+        read_value[4] = (counter[1] != 16'd0);
       end
       UPDATES_ADDRESS: begin
         writable = 1'b1;
