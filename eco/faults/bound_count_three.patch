deliberate test bug: the bound only with a count field of 3 or more
--- a/build/dubhe_sar_rev12/src/rtl/irq_moderation.sv
+++ b/build/dubhe_sar_rev12/src/rtl/irq_moderation.sv
@@ -25,5 +25,5 @@
   assign count_reached = (count_limit != 8'd0) && (count_next >= count_limit);
   // a count of 2 or more with the time at 0 waits no longer than the longest time
-  assign time_bound = ((time_limit == 8'd0) && (count_limit > 8'd1)) ? 8'hff : time_limit;
+  assign time_bound = ((time_limit == 8'd0) && (count_limit > 8'd2)) ? 8'hff : time_limit;
   assign time_reached = (time_bound != 8'd0) && (count != 8'd0) && (timer >= {time_bound, 7'd0});
   assign unmoderated = (count_limit == 8'd0) && (time_limit == 8'd0);
