--- a/rtl/irq_moderation.sv
+++ b/rtl/irq_moderation.sv
@@ -13,6 +13,7 @@
   logic [8:0]  count_sum;
   logic [7:0]  count_next;
   logic [14:0] timer;
+  logic [7:0]  time_bound;
   logic        count_reached;
   logic        time_reached;
   logic        unmoderated;
@@ -22,7 +23,9 @@
 
   // the timer holds the cycles since the first counted entry
   assign count_reached = (count_limit != 8'd0) && (count_next >= count_limit);
-  assign time_reached = (time_limit != 8'd0) && (count != 8'd0) && (timer >= {time_limit, 7'd0});
+  // a count of 2 or more with the time at 0 waits no longer than the longest time
+  assign time_bound = ((time_limit == 8'd0) && (count_limit > 8'd1)) ? 8'hff : time_limit;
+  assign time_reached = (time_bound != 8'd0) && (count != 8'd0) && (timer >= {time_bound, 7'd0});
   assign unmoderated = (count_limit == 8'd0) && (time_limit == 8'd0);
 
   assign done_set = (count_next != 8'd0) && (count_reached || time_reached || unmoderated);
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -119,6 +119,7 @@
   localparam logic [9:0] ADDR_IRQ_STATUS = 10'h003;
   localparam logic [9:0] ADDR_IRQ_ENABLE = 10'h004;
   localparam logic [9:0] ADDR_IRQ_MODERATION = 10'h005;
+  localparam logic [9:0] ADDR_REVISION = 10'h006;
   localparam logic [9:0] ADDR_TXREQ_BASE = 10'h008;
   localparam logic [9:0] ADDR_TXREQ_SIZE = 10'h009;
   localparam logic [9:0] ADDR_TXREQ_PROD = 10'h00a;
@@ -378,6 +379,7 @@
       ADDR_IRQ_STATUS[5:0]: local_data = {28'd0, irq_status};
       ADDR_IRQ_ENABLE[5:0]: local_data = {28'd0, irq_enable};
       ADDR_IRQ_MODERATION[5:0]: local_data = {16'd0, moderation};
+      ADDR_REVISION[5:0]: local_data = 32'h0000_0102;
       ADDR_TXREQ_BASE[5:0]: local_data = {txreq_base_value, 3'd0};
       ADDR_TXREQ_SIZE[5:0]: local_data = {28'd0, txreq_size};
       ADDR_TXREQ_PROD[5:0]: local_data = {20'd0, txreq_prod};
