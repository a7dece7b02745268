diff --git a/design.json b/design.json
index 47aabb5..d54b40f 100644
--- a/design.json
+++ b/design.json
@@ -25,6 +25,7 @@
     "rtl/dma_engine.sv",
     "rtl/config_register.sv",
     "rtl/event_counter.sv",
+    "rtl/irq_moderation.sv",
     "rtl/register_file.sv",
     "rtl/dubhe_sar.sv"
   ],
diff --git a/rtl/irq_moderation.sv b/rtl/irq_moderation.sv
new file mode 100644
index 0000000..5766eca
--- /dev/null
+++ b/rtl/irq_moderation.sv
@@ -0,0 +1,54 @@
+module irq_moderation (
+  input  logic       clk_core,
+  input  logic       rst_core_n,
+  input  logic       scan_en,
+  input  logic [7:0] count_limit,
+  input  logic [7:0] time_limit,
+  input  logic       done_event,
+  output logic       done_set
+);
+
+  logic        count_clk;
+  logic [7:0]  count;
+  logic [8:0]  count_sum;
+  logic [7:0]  count_next;
+  logic [14:0] timer;
+  logic        count_reached;
+  logic        time_reached;
+  logic        unmoderated;
+
+  assign count_sum = {1'b0, count} + {8'd0, done_event};
+  assign count_next = count_sum[8] ? 8'hff : count_sum[7:0];
+
+  // the timer holds the cycles since the first counted entry
+  assign count_reached = (count_limit != 8'd0) && (count_next >= count_limit);
+  assign time_reached = (time_limit != 8'd0) && (count != 8'd0) && (timer >= {time_limit, 7'd0});
+  assign unmoderated = (count_limit == 8'd0) && (time_limit == 8'd0);
+
+  assign done_set = (count_next != 8'd0) && (count_reached || time_reached || unmoderated);
+
+  clock_gate u_gate (
+    .clk         (clk_core),
+    .enable      ((count != 8'd0) || done_event),
+    .test_enable (scan_en),
+    .gclk        (count_clk)
+  );
+
+  always_ff @(posedge count_clk or negedge rst_core_n) begin
+    if (!rst_core_n) begin
+      count <= '0;
+      timer <= '0;
+    end else if (done_set) begin
+      count <= '0;
+      timer <= '0;
+    end else begin
+      count <= count_next;
+      if (count == 8'd0) begin
+        timer <= 15'd1;
+      end else if (timer != 15'h7fff) begin
+        timer <= timer + 15'd1;
+      end
+    end
+  end
+
+endmodule
diff --git a/rtl/register_file.sv b/rtl/register_file.sv
index ffcadb0..c1c1772 100644
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -118,6 +118,7 @@ module register_file (
   localparam logic [9:0] ADDR_STATUS = 10'h002;
   localparam logic [9:0] ADDR_IRQ_STATUS = 10'h003;
   localparam logic [9:0] ADDR_IRQ_ENABLE = 10'h004;
+  localparam logic [9:0] ADDR_IRQ_MODERATION = 10'h005;
   localparam logic [9:0] ADDR_TXREQ_BASE = 10'h008;
   localparam logic [9:0] ADDR_TXREQ_SIZE = 10'h009;
   localparam logic [9:0] ADDR_TXREQ_PROD = 10'h00a;
@@ -180,6 +181,9 @@ module register_file (
   logic [3:0]   irq_status;
   logic [3:0]   irq_enable;
   logic [3:0]   irq_events;
+  logic [15:0]  moderation;
+  logic         tx_done_set;
+  logic         rx_done_set;
   logic [28:0]  txreq_base_value;
   logic [28:0]  txdone_base_value;
   logic [28:0]  rxfree_base_value;
@@ -373,6 +377,7 @@ module register_file (
       ADDR_STATUS[5:0]: local_data = {30'd0, cmd_busy, 1'b1};
       ADDR_IRQ_STATUS[5:0]: local_data = {28'd0, irq_status};
       ADDR_IRQ_ENABLE[5:0]: local_data = {28'd0, irq_enable};
+      ADDR_IRQ_MODERATION[5:0]: local_data = {16'd0, moderation};
       ADDR_TXREQ_BASE[5:0]: local_data = {txreq_base_value, 3'd0};
       ADDR_TXREQ_SIZE[5:0]: local_data = {28'd0, txreq_size};
       ADDR_TXREQ_PROD[5:0]: local_data = {20'd0, txreq_prod};
@@ -439,6 +444,38 @@ module register_file (
     end
   end
 
+  // interrupt moderation of the done events
+  config_register #(
+    .WIDTH (16)
+  ) u_moderation (
+    .clk_core   (clk_core),
+    .rst_core_n (rst_core_n),
+    .scan_en    (scan_en),
+    .write      (written(ADDR_IRQ_MODERATION)),
+    .wdata      (access_wdata[15:0]),
+    .value      (moderation)
+  );
+
+  irq_moderation u_tx_moderation (
+    .clk_core    (clk_core),
+    .rst_core_n  (rst_core_n),
+    .scan_en     (scan_en),
+    .count_limit (moderation[7:0]),
+    .time_limit  (moderation[15:8]),
+    .done_event  (event_tx_done),
+    .done_set    (tx_done_set)
+  );
+
+  irq_moderation u_rx_moderation (
+    .clk_core    (clk_core),
+    .rst_core_n  (rst_core_n),
+    .scan_en     (scan_en),
+    .count_limit (moderation[7:0]),
+    .time_limit  (moderation[15:8]),
+    .done_event  (event_rx_done),
+    .done_set    (rx_done_set)
+  );
+
   assign tx_enable = control[0];
   assign rx_enable = control[1];
   assign port_nni = control[3:2];
@@ -729,7 +766,7 @@ module register_file (
       increment[12] <= {1'b0, count_tx_abort};
       increment[13] <= {1'b0, event_axi_error};
       increment[14] <= 2'(line_edge_next && line_rx_cut0) + 2'(line_edge_next && line_rx_cut1);
-      irq_events <= {rx_drop, event_axi_error, event_rx_done, event_tx_done};
+      irq_events <= {rx_drop, event_axi_error, rx_done_set, tx_done_set};
     end
   end
 
