deliberate test bug: REVISION reads 0x0000_0103
--- a/build/dubhe_sar_rev12/src/rtl/register_file.sv
+++ b/build/dubhe_sar_rev12/src/rtl/register_file.sv
@@ -380,5 +380,5 @@
       ADDR_IRQ_ENABLE[5:0]: local_data = {28'd0, irq_enable};
       ADDR_IRQ_MODERATION[5:0]: local_data = {16'd0, moderation};
-      ADDR_REVISION[5:0]: local_data = 32'h0000_0102;
+      ADDR_REVISION[5:0]: local_data = 32'h0000_0103;
       ADDR_TXREQ_BASE[5:0]: local_data = {txreq_base_value, 3'd0};
       ADDR_TXREQ_SIZE[5:0]: local_data = {28'd0, txreq_size};
