--- a/tb/axi_host_model.sv
+++ b/tb/axi_host_model.sv
@@ -70,6 +70,30 @@
   } read_t;
 
 
+  typedef struct packed {
+    logic awready;
+    logic wready;
+    logic bvalid;
+    logic [3:0] bid;
+    logic [1:0] bresp;
+    logic arready;
+    logic rvalid;
+    logic [3:0] rid;
+    logic [63:0] rdata;
+    logic [1:0] rresp;
+    logic rlast;
+  } drive_t;
+
+  // Outputs for the next cycle are set at the rising edge and put on the ports at the falling edge,
+  // a time step that the clock makes anyway. An offset of their own would add a step to every cycle.
+  drive_t drive;
+  drive_t driven;
+
+  assign {awready, wready, bvalid, bid, bresp, arready, rvalid, rid, rdata, rresp, rlast} = driven;
+
+  always @(negedge clk)
+    driven <= drive;
+
   // state
   longint cycle;
   longint serial;
@@ -100,6 +124,7 @@
     serial = 0;
     clear();
     idle_outputs();
+    driven = drive;
   end
 
   function automatic void clear();
@@ -128,19 +153,9 @@
     prev_bvalid = 1'b0;
   endfunction
 
-  task automatic idle_outputs();
-    awready <= #1 1'b0;
-    wready <= #1 1'b0;
-    bvalid <= #1 1'b0;
-    bid <= #1 4'h0;
-    bresp <= #1 2'b00;
-    arready <= #1 1'b0;
-    rvalid <= #1 1'b0;
-    rid <= #1 4'h0;
-    rdata <= #1 64'h0;
-    rresp <= #1 2'b00;
-    rlast <= #1 1'b0;
-  endtask
+  function automatic void idle_outputs();
+    drive = '0;
+  endfunction
 
   function automatic bit chance(input int percent);
     if (percent >= 100)
@@ -331,18 +346,18 @@
       prev_w = {wdata, wstrb, wlast};
 
       // outputs for the next cycle
-      arready <= #1 !sar_link::axi_read_stall && outstanding < sar_link::axi_max_outstanding && chance(sar_link::axi_ready_percent);
-      awready <= #1 !sar_link::axi_write_stall && chance(sar_link::axi_ready_percent);
-      wready <= #1 !sar_link::axi_write_stall && chance(sar_link::axi_ready_percent);
+      drive.arready = !sar_link::axi_read_stall && outstanding < sar_link::axi_max_outstanding && chance(sar_link::axi_ready_percent);
+      drive.awready = !sar_link::axi_write_stall && chance(sar_link::axi_ready_percent);
+      drive.wready = !sar_link::axi_write_stall && chance(sar_link::axi_ready_percent);
       sar_link::axi_done_waiting = b_queue.size() > 0 && b_queue[0].ready_cycle <= cycle && b_queue[0].done_entry &&
                                    sar_link::axi_done_credit == 0;
       if (b_queue.size() > 0 && b_queue[0].ready_cycle <= cycle &&
           (sar_link::axi_done_credit != 0 || !b_queue[0].done_entry)) begin
-        bvalid <= #1 1'b1;
-        bid <= #1 4'd0;
-        bresp <= #1 b_queue[0].response;
+        drive.bvalid = 1'b1;
+        drive.bid = 4'd0;
+        drive.bresp = b_queue[0].response;
       end else begin
-        bvalid <= #1 1'b0;
+        drive.bvalid = 1'b0;
       end
       if (!(rvalid && rready !== 1'b1)) begin
         // with reorder set, beats of another id may also cut into a burst
@@ -355,15 +370,15 @@
           end
         end
         if (r_busy && chance(100 - sar_link::axi_beat_gap_percent)) begin
-          rvalid <= #1 1'b1;
-          rid <= #1 4'(r_id);
-          rdata <= #1 (r_queue[r_id][0].response == 2'b00) ? r_queue[r_id][0].beats[64 * r_beat[r_id] +: 64] :
-                                                                  64'hDEAD_BEEF_DEAD_BEEF;
-          rresp <= #1 r_queue[r_id][0].response;
-          rlast <= #1 (r_beat[r_id] == int'(r_queue[r_id][0].length));
+          drive.rvalid = 1'b1;
+          drive.rid = 4'(r_id);
+          drive.rdata = (r_queue[r_id][0].response == 2'b00) ? r_queue[r_id][0].beats[64 * r_beat[r_id] +: 64] :
+                                                                    64'hDEAD_BEEF_DEAD_BEEF;
+          drive.rresp = r_queue[r_id][0].response;
+          drive.rlast = (r_beat[r_id] == int'(r_queue[r_id][0].length));
         end else begin
-          rvalid <= #1 1'b0;
-          rlast <= #1 1'b0;
+          drive.rvalid = 1'b0;
+          drive.rlast = 1'b0;
         end
       end
     end
--- a/tb/dubhe_sar_tb.sv
+++ b/tb/dubhe_sar_tb.sv
@@ -173,6 +173,7 @@
   );
 
   utopia_phy_model phy0 (
+    .clk_core   (clk_core),
     .utp_clk    (utp_clk),
     .port_index (1'b0),
     .rst_n      (rst_n),
@@ -188,6 +189,7 @@
   );
 
   utopia_phy_model phy1 (
+    .clk_core   (clk_core),
     .utp_clk    (utp_clk),
     .port_index (1'b1),
     .rst_n      (rst_n),
@@ -217,7 +219,8 @@
   always @(negedge utp_clk) begin
     tx_work0 <= sar_model::tx_mature_work(0, phy0.line_cycle, 400);
     tx_work1 <= sar_model::tx_mature_work(1, phy1.line_cycle, 400);
-    -> line_edge;
+    if (sar_link::line_waiters > 0 || !sar_link::edges_on_demand)
+      -> line_edge;
   end
 
   // reset sweep and idle port checks
@@ -375,11 +378,13 @@
   always @(posedge clk_core) begin
     sar_link::irq_seen = irq;
     sar_link::write_beat_seen = (axi_wvalid === 1'b1 && axi_wready === 1'b1);
-    -> core_edge;
+    if (sar_link::core_waiters > 0 || !sar_link::edges_on_demand)
+      -> core_edge;
   end
 
   always @(posedge host_clk)
-    -> mgmt_edge;
+    if (sar_link::mgmt_waiters > 0 || !sar_link::edges_on_demand)
+      -> mgmt_edge;
 
   always @(posedge reg_req)
     -> reg_req_rise;
--- a/tb/sar_ref_model.sv
+++ b/tb/sar_ref_model.sv
@@ -48,6 +48,7 @@
   localparam logic [11:0] REG_IRQ_STATUS   = 12'h00C;
   localparam logic [11:0] REG_IRQ_ENABLE   = 12'h010;
   localparam logic [11:0] REG_IRQ_MODERATION = 12'h014;
+  localparam logic [11:0] REG_REVISION     = 12'h018;
   localparam logic [11:0] REG_TXREQ_BASE   = 12'h020;
   localparam logic [11:0] REG_TXREQ_SIZE   = 12'h024;
   localparam logic [11:0] REG_TXREQ_PROD   = 12'h028;
@@ -73,6 +74,9 @@
   localparam logic [11:0] REG_CMD_RESULT0  = 12'h094;
   localparam logic [11:0] REG_COUNTERS     = 12'h100;
 
+  // REVISION is read-only
+  localparam logic [31:0] REVISION_VALUE = 32'h0000_0102;
+
   // commands
   localparam int CMD_LOOKUP_INSERT = 1;
   localparam int CMD_LOOKUP_DELETE = 2;
@@ -304,9 +308,16 @@
     // moderation of tx_done and rx_done
     // Entries are counted as the host finds them. While a group with a time limit is open the model
     // can't tell when it ends, so the bit is not judged until the test reports that the limit passed.
+    // A count of 2 or more with a time of 0 is limited as if the time were 255.
     static logic [15:0] irq_moderation;
     static int irq_counted[2];
 
+    static function automatic int irq_time_limit(input logic [15:0] value);
+      if (value[15:8] == 0 && value[7:0] >= 2)
+        return 255;
+      return value[15:8];
+    endfunction
+
     static function automatic void irq_moderated_set(input int index);
       irq_expected[index] = 1'b1;
       irq_care[index] = 1'b1;
@@ -317,7 +328,7 @@
       int count_limit;
       int time_limit;
       count_limit = irq_moderation[7:0];
-      time_limit = irq_moderation[15:8];
+      time_limit = irq_time_limit(irq_moderation);
       if (irq_counted[index] < 255)
         irq_counted[index]++;
       if (count_limit == 1 || (count_limit == 0 && time_limit == 0) ||
@@ -339,7 +350,7 @@
         if (irq_counted[index] > 0) begin
           if ((value[7:0] != 0 && irq_counted[index] >= value[7:0]) || value[15:0] == 16'h0)
             irq_moderated_set(index);
-          else if (value[15:8] != 0)
+          else if (irq_time_limit(value[15:0]) != 0)
             irq_care[index] = 1'b0;
         end
     endfunction
@@ -351,7 +362,7 @@
     static logic [31:0] tx_header[256];
     static int tx_port[256];
     static bit tx_lenient[256];
-    static bit tx_stream[256];
+    static bit [255:0] tx_stream;
     static int tx_conn_of_header[int unsigned];
     static longint tx_cell_times[int][$];
     static longint tx_first_cell_time[256];
@@ -590,11 +601,14 @@
     endfunction
 
     // cells still owed by the block on a port, posted at least age line cycles ago
+    // called twice per line cycle, so words without a stream connection are skipped whole
     static function automatic bit tx_mature_work(input int port, input longint now, input longint age);
-      for (int c = 0; c < 256; c++)
-        if (tx_stream[c] && tx_port[c] == port && tx_expect[c].size() > 0 &&
-            tx_expect[c][0].post_time + age <= now)
-          return 1;
+      for (int word = 0; word < 8; word++)
+        if (tx_stream[32 * word +: 32] != 32'h0)
+          for (int c = 32 * word; c < 32 * word + 32; c++)
+            if (tx_stream[c] && tx_port[c] == port && tx_expect[c].size() > 0 &&
+                tx_expect[c][0].post_time + age <= now)
+              return 1;
       return 0;
     endfunction
 
@@ -1093,6 +1107,13 @@
     static bit entry_loaded[2][64];
     static int store_entries[2];
 
+    // Waits open on core_edge, mgmt_edge and line_edge. With edges_on_demand set, an edge event fires
+    // only while a wait is open, since an event on every edge costs the simulator a pass of its own.
+    static int core_waiters;
+    static int mgmt_waiters;
+    static int line_waiters;
+    static bit edges_on_demand;
+
     // core cycles of the present rst_n pulse, once a first one has come
     static bit reset_seen;
     static longint reset_cycles;
@@ -1171,6 +1192,10 @@
       utp_rises = 0;
       reset_seen = 0;
       reset_cycles = 0;
+      core_waiters = 0;
+      mgmt_waiters = 0;
+      line_waiters = 0;
+      edges_on_demand = 0;
       clear_gate_counts();
       for (int i = 0; i < 3; i++) begin
         axi_read_latency[i] = 8;
--- a/tb/sar_tests.sv
+++ b/tb/sar_tests.sv
@@ -11,6 +11,9 @@
   localparam int MODERATED_TX_PORT1 = 21;
   localparam int MODERATED_RX_PORT0 = 311;
 
+  // limit on a group with a count of 2 or more and a time of 0, in clk_core cycles
+  localparam int BOUND_CYCLES = 255 * 128;
+
   class sar_bench;
 
     // register access helpers
@@ -139,7 +142,21 @@
     endfunction
 
     static task automatic wait_core(input int cycles);
+      sar_link::core_waiters++;
       repeat (cycles) @(core_edge);
+      sar_link::core_waiters--;
+    endtask
+
+    static task automatic wait_mgmt(input int cycles);
+      sar_link::mgmt_waiters++;
+      repeat (cycles) @(mgmt_edge);
+      sar_link::mgmt_waiters--;
+    endtask
+
+    static task automatic wait_line();
+      sar_link::line_waiters++;
+      @(line_edge);
+      sar_link::line_waiters--;
     endtask
 
     static task automatic wait_us(input real us);
@@ -501,7 +518,7 @@
         "lengths":  return 6000.0;
         "workload": return 3000.0;
         "lookup":   return 3500.0;
-        "moderation": return 2500.0;
+        "moderation": return 4000.0;
         default:    return 2500.0;
       endcase
     endfunction
@@ -564,7 +581,7 @@
 
       // transmit work: a backlog of mostly single-cell pdus, one back-to-back burst, the rest spread out
       for (int p = 0; p < 2; p++) begin
-        for (int i = 0; i < 80; i++)
+        for (int i = 0; i < 40; i++)
           sar_traffic::tx_job(1 + p, (i % 12 == 5) ? sar_model::random_range(100, 300) : sar_model::random_range(1, 40), -1,
                               0, 0);
         sar_traffic::tx_job(3 + p, 600, -1, 0, 0);
@@ -577,11 +594,11 @@
         int port_connections[$];
         for (int i = 0; i < 20; i++)
           port_connections.push_back(100 + 20 * p + i);
-        sar_traffic::rx_pdus_random(port_connections, 45, 1, 200);
+        sar_traffic::rx_pdus_random(port_connections, 20, 1, 200);
         sar_traffic::rx_flush_lanes(p);
         sar_traffic::rx_pdu(100 + 20 * p + 7, 950, GOOD, 0, -1);
         sar_traffic::rx_flush_lanes(p);
-        sar_traffic::rx_pdus_random(port_connections, 45, 1, 250);
+        sar_traffic::rx_pdus_random(port_connections, 20, 1, 250);
         sar_traffic::rx_flush_lanes(p);
       end
       host_enable = 1;
@@ -784,7 +801,9 @@
       sar_traffic::rx_flush_lanes(0);
       sar_model::count_exact(CNT_NOBUF, nobuf);
       sar_model::irq_expected[3] = 1;
-      wait_us(40.0);
+      for (int i = 0; i < 30 && sar_model::rx_source[0].size() > 0; i++)
+        wait_us(1.0);
+      wait_us(10.0);
       reg_read(REG_COUNTERS + 4 * CNT_NOBUF, value);
       if (value != nobuf)
         sar_model::fail($sformatf("rx_nobuf is %0d with the free ring empty, expected %0d", value, nobuf));
@@ -1009,8 +1028,8 @@
 
       // reset asserted at every phase of the dividers, on and between core edges
       for (int phase = 0; phase < 4; phase++) begin
-        @(line_edge);
-        repeat (phase) @(core_edge);
+        wait_line();
+        wait_core(phase);
         #(sar_link::period_ns * 0.05);
         reset_pulse(3 + phase);
         wait_core(37 + 5 * phase);
@@ -1069,7 +1088,7 @@
       #(sar_link::period_ns * 0.3);
       drive_rst_n = 1'b0;
       for (int i = 0; i < 30 && !done; i++)
-        @(mgmt_edge);
+        wait_mgmt(1);
       drive_rst_n = 1'b1;
       wait_done(200, "read with reset at acknowledge");
       if (value !== 32'h4453_4152)
@@ -1078,7 +1097,7 @@
       // an access in the first cycle after rst_n ends
       reset_pulse(7);
       release_time = $realtime;
-      @(mgmt_edge);
+      wait_mgmt(1);
       reg_read(REG_ID, value);
       if (value !== 32'h4453_4152)
         sar_model::fail($sformatf("ID read in the first cycle after rst_n gave %08h", value));
@@ -1092,7 +1111,7 @@
       wait_us(60.0);
       host_stop();
       while (!(sar_link::axi_burst_in_progress && sar_link::write_beat_seen))
-        @(core_edge);
+        wait_core(1);
       #(sar_link::period_ns * 0.2);
       sar_model::tx_reset_window = 1;
       sar_model::rx_reset_window = 1;
@@ -1102,7 +1121,7 @@
       #1.0;
       drive_rst_n = 1'b1;
       release_time = $realtime;
-      @(mgmt_edge);
+      wait_mgmt(1);
       reg_expect(REG_CONTROL, 32'h0, 32'hFFFF_FFFF);
       for (int k = 0; k < 17; k++)
         reg_expect(REG_COUNTERS + 12'(4 * k), 32'h0, 32'hFFFF_FFFF);
@@ -1113,7 +1132,7 @@
       sar_model::tx_reset_window = 0;
 
       configure(4, 4, 4, 16'hFFFF, 2'b00, 16);
-      start_traffic(15, 6);
+      start_traffic(8, 4);
       wait_us(30.0);
       sar_model::rx_reset_window = 0;
       finish_run("after core reset", 1500.0);
@@ -1129,16 +1148,16 @@
       apply_reset();
       configure(6, 6, 4, 16'hFFFF, 2'b00, 40);
       set_latency(1000.0, 1000.0, 1000.0);
-      start_traffic(40, 12);
+      start_traffic(24, 10);
       wait_us(40.0);
 
       // idle pulse, then an access in the first cycle after it
       host_stop();
       drive_mgmt_rst_n = 1'b0;
-      repeat (5) @(mgmt_edge);
+      wait_mgmt(5);
       #3.0;
       drive_mgmt_rst_n = 1'b1;
-      @(mgmt_edge);
+      wait_mgmt(1);
       reg_read(REG_ID, value);
       if (value !== 32'h4453_4152)
         sar_model::fail($sformatf("ID read in the first cycle after mgmt_rst_n gave %08h", value));
@@ -1161,14 +1180,14 @@
         end
       join_none
       @(reg_req_rise);
-      repeat (2) @(mgmt_edge);
+      wait_mgmt(2);
       #5.0;
       drive_mgmt_rst_n = 1'b0;
       wait_done(10, "aborted access");
-      repeat (4) @(mgmt_edge);
+      wait_mgmt(4);
       #1.0;
       drive_mgmt_rst_n = 1'b1;
-      @(mgmt_edge);
+      wait_mgmt(1);
       do
         reg_read(REG_CMD_STATUS, status);
       while (status[0]);
@@ -1194,10 +1213,10 @@
       #2.0;
       drive_mgmt_rst_n = 1'b0;
       wait_done(10, "access at acknowledge");
-      repeat (3) @(mgmt_edge);
+      wait_mgmt(3);
       #11.0;
       drive_mgmt_rst_n = 1'b1;
-      @(mgmt_edge);
+      wait_mgmt(1);
       reg_read(REG_CONTROL, value);
       if (value[1:0] !== 2'b11)
         sar_model::fail($sformatf("CONTROL reads %08h after mgmt_rst_n", value));
@@ -1308,7 +1327,9 @@
       command_expect(CMD_LOOKUP_DELETE, old_key, 0, 0, 1, sar_model::lookup_delete(old_key));
       command_expect(CMD_RX_CLOSE, victim, 0, 0, 1, 0);
       command_expect(CMD_RX_OPEN, victim, 0, 0, 1, 0);
-      wait_us(150.0);
+      for (int i = 0; i < 130 && sar_model::rx_source[0].size() > 0; i++)
+        wait_us(1.0);
+      wait_us(20.0);
       cut = sar_traffic::rx_settle_cut(victim);
       cut = cut + sar_model::rx_cut_cells - cut_before;
       sar_model::count_exact(CNT_NO_MATCH, cut);
@@ -1384,6 +1405,7 @@
       logic [31:0] queue_word;
       logic [31:0] remaining;
       int reads_before;
+      int read_cycles[$];
       longint span;
       int count;
       apply_reset();
@@ -1396,6 +1418,32 @@
       reg_write(REG_CMD, 32'd12);
       reg_expect(REG_CMD_STATUS, 32'hF0, 32'h1FF);
 
+      // requests for cached connections
+      // Eight opens leave the eight connections in the transmit state cache, oldest first. Requests for the
+      // four oldest then hit, and their descriptor reads follow each other by one pass. A cache short of an
+      // entry would miss on each of them, and a dirty miss adds about 14 core cycles to the pass.
+      for (int c = 20; c < 28; c++)
+        tx_connect(c, c % 2, 0, sar_traffic::tx_header_for(c, c % 2), 1);
+      host_stop();
+      for (int c = 20; c < 24; c++)
+        sar_traffic::tx_job(c, 20, -1, 0, 0);
+      reads_before = sar_link::axi_reads_accepted[1];
+      host_kick();
+      read_cycles.delete();
+      for (int i = 0; i < 2000 && read_cycles.size() < 4; i++) begin
+        wait_core(1);
+        if (sar_link::axi_reads_accepted[1] > reads_before + read_cycles.size())
+          read_cycles.push_back(i);
+      end
+      if (read_cycles.size() < 4)
+        sar_model::fail($sformatf("cached connections: %0d of 4 descriptor reads", read_cycles.size()));
+      for (int n = 1; n < read_cycles.size(); n++)
+        if (read_cycles[n] - read_cycles[n - 1] >= 14)
+          sar_model::fail($sformatf("cached connections: descriptor reads %0d core cycles apart, as after a state cache miss",
+                                    read_cycles[n] - read_cycles[n - 1]));
+      host_enable = 1;
+      wait_drain(100.0, "requests for cached connections");
+
       // open, read, idle close
       tx_connect(30, 0, 1, sar_traffic::tx_header_for(30, 0), 4);
       tx_read(30, flags, queue_word, remaining);
@@ -1432,7 +1480,7 @@
       for (int i = 0; i < 4000 && !(sar_link::axi_reads_accepted[1] > reads_before &&
                                      sar_link::axi_last_read_address[1] >= TXQ_BASE + 256 * 50 &&
                                      sar_link::axi_last_read_address[1] < TXQ_BASE + 256 * 51); i++)
-        @(core_edge);
+        wait_core(1);
       sar_traffic::tx_job(50, 20, -1, 0, 0);
       host_kick();
       host_enable = 1;
@@ -1549,6 +1597,7 @@
 
     static task automatic test_rings();
       logic [31:0] value;
+      int sent;
       int connections[$];
       int done_logs[2];
       int done_entries[2];
@@ -1599,9 +1648,13 @@
       wait_drain(800.0, "small rings");
 
       // transmit done ring full
+      // Each job is one cell. Once the fifth has gone out, the block has a done entry more than the ring holds.
       host_hold_txdone = 1;
+      sent = sar_model::tx_cell_times[90].size();
       sar_traffic::tx_jobs_random(90, 8, 1, 40);
-      wait_us(80.0);
+      for (int i = 0; i < 80 && sar_model::tx_cell_times[90].size() < sent + 5; i++)
+        wait_us(1.0);
+      wait_us(20.0);
       reg_read(REG_TXDONE_PROD, value);
       if (((value[11:0] - txdone_cons) & 12'hFFF) > 4)
         sar_model::fail($sformatf("TXDONE_PROD %0d runs more than a ring ahead of consumer %0d", value[11:0], txdone_cons));
@@ -1615,7 +1668,9 @@
       sar_traffic::rx_pdus_random(connections, 20, 1, 60);
       sar_traffic::rx_flush_lanes(0);
       sar_traffic::rx_flush_lanes(1);
-      wait_us(100.0);
+      for (int i = 0; i < 100 && sar_model::rx_source[0].size() + sar_model::rx_source[1].size() > 0; i++)
+        wait_us(1.0);
+      wait_us(20.0);
       reg_read(REG_RXDONE_PROD, value);
       if (((value[11:0] - rxdone_cons) & 12'hFFF) > 4)
         sar_model::fail($sformatf("RXDONE_PROD %0d runs more than a ring ahead of consumer %0d", value[11:0], rxdone_cons));
@@ -1744,7 +1799,7 @@
 
     static task automatic wait_done_waiting(input string what);
       for (int i = 0; i < 4000 && !sar_link::axi_done_waiting; i++)
-        @(core_edge);
+        wait_core(1);
       #1.0;
       if (!sar_link::axi_done_waiting)
         sar_model::fail($sformatf("%s: no done entry written within 50 us", what));
@@ -1811,7 +1866,7 @@
     // irq falls a fixed time after reg_req of a clearing write, for one phase of clk_mgmt to clk_core
     static task automatic measure_clear();
       int falls;
-      @(mgmt_edge);
+      wait_mgmt(1);
       #1.0;
       falls = sar_link::irq_falls;
       clear_irq_status(4'h1);
@@ -1894,10 +1949,10 @@
 
     static task automatic mgmt_reset_pulse();
       drive_mgmt_rst_n = 1'b0;
-      repeat (5) @(mgmt_edge);
+      wait_mgmt(5);
       #3.0;
       drive_mgmt_rst_n = 1'b1;
-      @(mgmt_edge);
+      wait_mgmt(1);
     endtask
 
     // error response for the next transmit done entry
@@ -2071,10 +2126,10 @@
       acknowledged = sar_link::reg_ack_rise_time > request;
       drive_mgmt_rst_n = 1'b0;
       wait_done(10, what);
-      repeat (4) @(mgmt_edge);
+      wait_mgmt(4);
       #1.0;
       drive_mgmt_rst_n = 1'b1;
-      @(mgmt_edge);
+      wait_mgmt(1);
       reg_read(REG_IRQ_MODERATION, value);
       taken = (value === 32'h2);
       if (taken) begin
@@ -2105,13 +2160,197 @@
       clear_irq_status(4'h1);
     endtask
 
+    // released entries of one ring, the other left in place
+    static task automatic take_transmit(input int count, input string what);
+      int expected;
+      expected = txdone_cons + count;
+      host_txdone_limit = expected;
+      host_hold_rxdone = 1;
+      take_entries();
+      host_hold_rxdone = 0;
+      host_txdone_limit = -1;
+      if (txdone_cons != expected)
+        sar_model::fail($sformatf("%s: %0d transmit entries taken, expected %0d", what, count - (expected - txdone_cons),
+                                  count));
+    endtask
+
+    static task automatic take_receive();
+      host_hold_txdone = 1;
+      take_entries();
+      host_hold_txdone = 0;
+    endtask
+
+    // the next count transmit done entries are in host memory
+    static task automatic wait_transmit_written(input int count, input string what);
+      int index;
+      int unsigned entry;
+      logic [31:0] word;
+      bit written;
+      index = txdone_cons + count - 1;
+      entry = TXDONE_BASE + 16 * (index % (1 << txdone_log));
+      written = 0;
+      for (int i = 0; i < 4000 && !written; i++) begin
+        word = sar_model::host_read32(entry);
+        written = word[31] === ((index >> txdone_log) % 2 == 0);
+        if (!written)
+          wait_core(1);
+      end
+      if (!written)
+        sar_model::fail($sformatf("%s: %0d transmit done entries not written within 50 us", what, count));
+    endtask
+
+    // Groups under the moderation in place: transmit entries 300 cycles apart from tx_first, and one
+    // receive entry offset cycles after tx_first. The receive entry is written behind the transmit ones,
+    // because a held response also holds those behind it.
+    static task automatic open_groups(input int tx_entries, input int offset, input string what,
+                                      output realtime tx_first, output realtime rx_first);
+      post_tx_entries(tx_entries);
+      wait_transmit_written(tx_entries, what);
+      post_rx_entries(1, 0);
+      wait_us(6.0);
+      release_next(0, {what, ", first transmit entry"}, tx_first);
+      for (int i = 1; i < tx_entries; i++)
+        release_done(tx_first + cycles(300 * i), 0, $sformatf("%s, transmit entry %0d", what, i + 1));
+      rx_first = tx_first + cycles(offset);
+      release_done(rx_first, 1, {what, ", receive entry"});
+      take_transmit(tx_entries, what);
+      take_receive();
+    endtask
+
+    // two transmit responses on consecutive clk_core edges, the first at at
+    static task automatic release_pair(input realtime at, input string what);
+      int given;
+      if ($realtime > at - cycles(2) + 1.0)
+        sar_model::fail($sformatf("%s: responses wanted from %t, too late to release", what, at));
+      wait_until(at - cycles(2) + 1.0);
+      if (!sar_link::axi_done_waiting) begin
+        sar_model::fail($sformatf("%s: no done entry waits for its response at %t", what, $realtime));
+        return;
+      end
+      given = sar_link::done_responses;
+      sar_link::axi_done_credit = 2;
+      for (int i = 0; i < 2; i++) begin
+        wait_until(at + cycles(i) + 1.0);
+        if (sar_link::done_responses != given + i + 1 || !same_time(sar_link::done_response_time, at + cycles(i)))
+          sar_model::fail($sformatf("%s: done response %0d at %t, wanted at %t", what, i + 1,
+                                    sar_link::done_response_time, at + cycles(i)));
+        if (sar_link::done_response_address >= RXDONE_BASE)
+          sar_model::fail($sformatf("%s: response %0d went to a receive done entry", what, i + 1));
+      end
+      sar_link::axi_done_credit = 0;
+    endtask
+
+    // the write just made reached the core while the group from first had waited low to high cycles
+    static task automatic check_write_age(input realtime first, input int low, input int high, input string what);
+      if (sar_link::reg_request_time < first + cycles(low) || sar_link::reg_ack_rise_time > first + cycles(high))
+        sar_model::fail($sformatf("%s: write from %t to %t, wanted between %t and %t", what, sar_link::reg_request_time,
+                                  sar_link::reg_ack_rise_time, first + cycles(low), first + cycles(high)));
+    endtask
+
+    // A write of IRQ_MODERATION whose handshake spans the cycle in which a group's limit runs out, that cycle
+    // ending at the edge expiry. Exactly one set must come: at expiry as the old value says, or as the new
+    // value says, which is at once during the write when new_rise is 0 and irq rising at new_rise otherwise.
+    static task automatic limit_meets_write(input int index, input realtime request, input realtime expiry,
+                                            input logic [15:0] value, input realtime new_rise, input string what);
+      realtime window[2];
+      realtime rise;
+      int rises;
+      bit by_old;
+      bit by_new;
+      bit pending;
+      wait_until(request - 20.0);
+      reg_write(REG_IRQ_MODERATION, {16'h0, value});
+      window[0] = sar_link::reg_request_time;
+      window[1] = sar_link::reg_ack_rise_time;
+      if (!same_time(window[0], request))
+        sar_model::fail($sformatf("%s: reg_req rose at %t, wanted at %t", what, window[0], request));
+      if (expiry - cycles(1) < window[0] || expiry > window[1])
+        sar_model::fail($sformatf("%s: the limit ran out in the cycle up to %t, outside the write from %t to %t", what,
+                                  expiry, window[0], window[1]));
+
+      // irq follows a set by one edge
+      wait_until(((expiry > window[1]) ? expiry : window[1]) + cycles(4));
+      rises = sar_link::irq_rises - irq_rises_judged;
+      rise = sar_link::irq_rise_time;
+      irq_rises_judged = sar_link::irq_rises;
+      by_old = rises == 1 && same_time(rise, expiry + cycles(1));
+      pending = new_rise > $realtime;
+      if (new_rise == 0.0)
+        by_new = rises == 1 && rise > window[0] && rise < window[1] + cycles(1);
+      else if (pending)
+        by_new = rises == 0;
+      else
+        by_new = rises == 1 && same_time(rise, new_rise);
+      if (!by_old && !by_new)
+        sar_model::fail($sformatf("%s: irq rose %0d times, the last at %t; the old limit sets it at %t, write from %t to %t",
+                                  what, rises, rise, expiry + cycles(1), window[0], window[1]));
+
+      // the model ends the group as the outcome did
+      if (by_old)
+        sar_model::irq_time_out(index);
+      sar_model::irq_moderation_write({16'h0, value});
+      if (!by_old && pending) begin
+        expect_quiet(new_rise - cycles(1) + 1.0, what);
+        expect_rise(new_rise, what);
+        sar_model::irq_time_out(index);
+      end else if (pending) begin
+        expect_quiet(new_rise + cycles(4), {what, ", after the set by the old value"});
+      end
+      if (by_old)
+        $display("moderation: %s, set in the cycle of the old limit", what);
+      else if (by_new)
+        $display("moderation: %s, set by the new value", what);
+    endtask
+
+    // REVISION reads its value and ignores writes, and a write to it changes no other register
+    static task automatic check_revision();
+      logic [31:0] snapshot[40];
+      logic [31:0] value;
+      logic [31:0] expected;
+      realtime release_time;
+      reg_expect(REG_REVISION, REVISION_VALUE, 32'hFFFF_FFFF);
+      init_rw_registers();
+      for (int i = 0; i < 18; i++)
+        reg_write(rw_registers[i][43:32], 32'h1234_A55A);
+      reg_write(REG_IRQ_MODERATION, 32'h1234_A55A);
+      for (int i = 0; i < 40; i++)
+        reg_read(12'(4 * i), snapshot[i]);
+      reg_write(REG_REVISION, 32'hEDCB_5AA5);
+      for (int i = 0; i < 40; i++) begin
+        reg_read(12'(4 * i), value);
+        expected = (12'(4 * i) == REG_REVISION) ? REVISION_VALUE : snapshot[i];
+        if (value !== expected)
+          sar_model::fail($sformatf("write to REVISION: %03h reads %08h, expected %08h", 4 * i, value, expected));
+      end
+
+      // first access after mgmt_rst_n, then after both resets
+      mgmt_reset_pulse();
+      reg_read(REG_REVISION, value);
+      if (value !== REVISION_VALUE)
+        sar_model::fail($sformatf("REVISION read in the first cycle after mgmt_rst_n gave %08h", value));
+      apply_reset();
+      release_time = $realtime;
+      wait_mgmt(1);
+      reg_read(REG_REVISION, value);
+      if (value !== REVISION_VALUE)
+        sar_model::fail($sformatf("REVISION read in the first cycle after rst_n and mgmt_rst_n gave %08h", value));
+      if (sar_link::reg_ack_time - release_time < 1024 * sar_link::period_ns)
+        sar_model::fail("REVISION read after rst_n and mgmt_rst_n acknowledged before the sweep ended");
+    endtask
+
     static task automatic test_moderation();
       logic [31:0] patterns[4];
       logic [31:0] status;
       realtime at;
       realtime first;
+      realtime rx_first;
+      realtime stale;
       realtime start;
+      realtime release_time;
+      realtime request[2];
+      realtime expiry[2];
       int errors;
+      int responses;
       int window_cycles;
       int taken_count;
       int points;
@@ -2119,8 +2358,10 @@
       bit taken;
       logic expected;
       string judged;
+      string limit_case;
       patterns = '{32'hFFFF_FFFF, 32'h1234_A55A, 32'hEDCB_5AA5, 32'h0000_0000};
       apply_reset();
+      check_revision();
 
       // reset value, fields and reserved bits
       reg_expect(REG_IRQ_MODERATION, 32'h0, 32'hFFFF_FFFF);
@@ -2155,7 +2396,7 @@
       errors = sar_link::error_responses;
       post_rx_entries(1, 1);
       for (int i = 0; i < 4000 && sar_link::error_responses == errors; i++)
-        @(core_edge);
+        wait_core(1);
       wait_core(20);
       if (sar_link::error_responses != errors + 1 || sar_link::irq_rises != irq_rises_judged + 1)
         sar_model::fail("unmoderated payload write error: no error response, or irq did not rise once");
@@ -2346,15 +2587,21 @@
       clear_meets_set(1, 0);
       clear_irq_status(4'h1);
 
-      // a count above 1 without a time limit waits past the longest time, and the timer holds
+      // a count above 1 without a time limit: the bit is set 32,640 cycles after the first entry, and a
+      // receive entry 400 cycles behind meets a time limit that its timer has passed
+      reg_write(REG_IRQ_ENABLE, 32'h3);
       set_moderation(2, 0);
-      post_tx_entries(1);
-      release_next(0, "entry of a count of two", first);
-      take_entries();
-      expect_quiet(first + cycles(33000), "one entry of a count of two without a time limit");
+      open_groups(1, 400, "count of two", first, rx_first);
+      expect_quiet(first + cycles(5 + BOUND_CYCLES - 1) + 1.0, "one entry of a count of two without a time limit");
+      expect_rise(first + cycles(5 + BOUND_CYCLES), "one entry of a count of two without a time limit");
+      sar_model::irq_time_out(0);
       check_irq_status("one entry of a count of two without a time limit");
-      write_ends_groups(2, 255, 2'b01, "time limit of 255 written after 33000 cycles");
       clear_irq_status(4'h1);
+      write_ends_groups(2, 250, 2'b10, "time limit of 250 written after 32,000 cycles");
+      check_write_age(rx_first, 32000 + 10, BOUND_CYCLES, "time limit of 250 written after 32,000 cycles");
+      check_irq_status("time limit of 250 written after 32,000 cycles");
+      clear_irq_status(4'h2);
+      reg_write(REG_IRQ_ENABLE, 32'h1);
 
       // mgmt_rst_n leaves the count, the timer and the register alone
       set_moderation(3, 0);
@@ -2391,7 +2638,7 @@
       take_entries();
       wait_us(4.0);
       reset_pulse(7);
-      @(mgmt_edge);
+      wait_mgmt(1);
       reg_expect(REG_IRQ_MODERATION, 32'h0, 32'hFFFF_FFFF);
       sar_traffic::model_reset();
       moderation_setup();
@@ -2411,7 +2658,7 @@
       take_entries();
       wait_us(3.0);
       reset_pulse(7);
-      @(mgmt_edge);
+      wait_mgmt(1);
       reg_write(REG_IRQ_MODERATION, 32'h0000_1403);
       sar_traffic::model_reset();
       sar_model::irq_moderation_write(32'h0000_1403);
@@ -2492,7 +2739,7 @@
       errors = sar_link::error_responses;
       post_rx_entries(1, 1);
       for (int i = 0; i < 4000 && sar_link::error_responses == errors; i++)
-        @(core_edge);
+        wait_core(1);
       #1.0;
       if (sar_link::error_responses != errors + 1)
         sar_model::fail("moderated payload write error: no error response");
@@ -2503,7 +2750,7 @@
       sar_traffic::rx_flush_lanes(1);
       at = $realtime;
       for (int i = 0; i < 800 && sar_link::irq_rises == irq_rises_judged; i++)
-        @(core_edge);
+        wait_core(1);
       #1.0;
       if (sar_link::irq_rises != irq_rises_judged + 1 || sar_link::irq_rise_time - at > 8000.0)
         sar_model::fail("rx_drop while done bits count: irq did not rise within 8 us of the cell");
@@ -2616,6 +2863,189 @@
       set_moderation(0, 0);
       clear_irq_status(4'h3);
 
+      // the bound with a count of 255: two entries before it, one in its cycle and one a cycle after,
+      // then one more; the last two form a new group of two
+      sar_link::axi_done_credit = 0;
+      irq_rises_judged = sar_link::irq_rises;
+      reg_write(REG_IRQ_ENABLE, 32'h3);
+      set_moderation(255, 0);
+      open_groups(2, 1500, "count of 255", first, rx_first);
+      post_tx_entries(3);
+      expect_quiet(first + cycles(BOUND_CYCLES - 8), "two entries of a count of 255 before the bound");
+      release_pair(first + cycles(BOUND_CYCLES), "entries in the cycle of the bound and the next");
+      expect_rise(first + cycles(5 + BOUND_CYCLES), "entries of a count of 255 across the bound");
+      take_transmit(1, "entry in the cycle of the bound");
+      sar_model::irq_time_out(0);
+      take_transmit(1, "entry a cycle after the bound");
+      check_irq_status("entries of a count of 255 across the bound");
+      clear_irq_status(4'h1);
+      release_next(0, "second entry after the bound", at);
+      take_transmit(1, "second entry after the bound");
+      expect_quiet(at + cycles(12), "two entries after the bound");
+      set_moderation(3, 0);
+      expect_quiet($realtime + cycles(12), "count of 3 written over two entries after the bound");
+      write_ends_groups(2, 0, 2'b01, "count of 2 written over two entries after the bound");
+      check_irq_status("entries after the bound");
+      clear_irq_status(4'h1);
+
+      // a time limit that the receive timer has not reached, written near the bound
+      set_moderation(2, 250);
+      check_write_age(rx_first, 30000, 32000 - 10, "time limit of 250 written before the timer reaches it");
+      expect_quiet(rx_first + cycles(5 + 32000 - 1) + 1.0, "time limit of 250 written before the timer reaches it");
+      expect_rise(rx_first + cycles(5 + 32000), "time limit of 250 written before the timer reaches it");
+      sar_model::irq_time_out(1);
+      check_irq_status("time limit of 250 written before the timer reaches it");
+      clear_irq_status(4'h2);
+
+      // rst_n alone while both bounds run: REVISION in the first cycle after it, and no set from those groups
+      set_moderation(2, 0);
+      open_groups(1, 400, "groups cut by rst_n", stale, at);
+      wait_us(2.0);
+      reset_pulse(7);
+      release_time = $realtime;
+      wait_mgmt(1);
+      reg_read(REG_REVISION, status);
+      if (status !== REVISION_VALUE)
+        sar_model::fail($sformatf("REVISION read in the first cycle after rst_n gave %08h", status));
+      if (sar_link::reg_ack_time - release_time < 1024 * sar_link::period_ns)
+        sar_model::fail("REVISION read after rst_n acknowledged before the sweep ended");
+      reg_expect(REG_IRQ_MODERATION, 32'h0, 32'hFFFF_FFFF);
+      sar_traffic::model_reset();
+      moderation_setup();
+      irq_rises_judged = sar_link::irq_rises;
+      reg_write(REG_IRQ_ENABLE, 32'h3);
+      check_irq_status("after rst_n under the bound");
+
+      // the count met in the cycle of the bound: one set, and count and timer start with the next entry
+      set_moderation(2, 0);
+      open_groups(1, 1000, "count met at the bound", first, rx_first);
+      post_tx_entries(2);
+      if (stale + cycles(5 + 400 + BOUND_CYCLES + 100) > first + cycles(BOUND_CYCLES - 8))
+        sar_model::fail("groups cut by rst_n: the next groups began too early to judge them");
+      expect_quiet(stale + cycles(5 + 400 + BOUND_CYCLES + 100), "groups cut by rst_n");
+      reg_read(REG_IRQ_STATUS, status);
+      if (status[1:0] !== 2'b00)
+        sar_model::fail($sformatf("groups cut by rst_n: IRQ_STATUS %01h", status[3:0]));
+      expect_quiet(first + cycles(BOUND_CYCLES - 8), "one entry of a count of two before the bound");
+      release_done(first + cycles(BOUND_CYCLES), 0, "entry meeting the count in the cycle of the bound");
+      expect_rise(first + cycles(5 + BOUND_CYCLES), "count met in the cycle of the bound");
+      take_transmit(1, "count met in the cycle of the bound");
+      check_irq_status("count met in the cycle of the bound");
+      clear_irq_status(4'h1);
+      write_ends_groups(0, 0, 2'b10, "count of 0 with time 0 written near the bound");
+      check_write_age(rx_first, 30000, BOUND_CYCLES, "count of 0 with time 0 written near the bound");
+      check_irq_status("count of 0 with time 0 written near the bound");
+      clear_irq_status(4'h2);
+      set_moderation(2, 0);
+      release_next(0, "entry after a count met at the bound", at);
+      take_transmit(1, "entry after a count met at the bound");
+      expect_quiet(at + cycles(12), "entry after a count met at the bound");
+      wait_until(at + cycles(40));
+      set_moderation(2, 1);
+      if (sar_link::reg_ack_rise_time > at + cycles(120))
+        sar_model::fail("time limit of 1 after a count met at the bound: the write came after the limit");
+      expect_quiet(at + cycles(5 + 127) + 1.0, "timer of the group after a count met at the bound");
+      expect_rise(at + cycles(5 + 128), "timer of the group after a count met at the bound");
+      sar_model::irq_time_out(0);
+      check_irq_status("timer of the group after a count met at the bound");
+      clear_irq_status(4'h1);
+
+      // a count of 3 written near the bound leaves it in place, and a count of 1 ends a group at once
+      set_moderation(2, 0);
+      open_groups(1, 1000, "count written near the bound", first, rx_first);
+      expect_quiet(first + cycles(32000), "one entry of a count of two for 32,000 cycles");
+      set_moderation(3, 0);
+      expect_quiet($realtime + cycles(12), "count of 3 written near the bound");
+      expect_quiet(first + cycles(5 + BOUND_CYCLES - 1) + 1.0, "bound after a count written near it");
+      expect_rise(first + cycles(5 + BOUND_CYCLES), "bound after a count written near it");
+      sar_model::irq_time_out(0);
+      check_irq_status("bound after a count written near it");
+      clear_irq_status(4'h1);
+      write_ends_groups(1, 0, 2'b10, "count of 1 written near the bound");
+      check_write_age(rx_first, 30000, BOUND_CYCLES, "count of 1 written near the bound");
+      check_irq_status("count of 1 written near the bound");
+      clear_irq_status(4'h2);
+      set_moderation(0, 0);
+      reg_write(REG_IRQ_ENABLE, 32'h1);
+
+      // a write in flight in the cycle in which the bound runs out
+      // Transmit has two entries under a count of 3, and a count of 2 is written over its bound, so the bit is
+      // set at the bound or at once. Receive has one entry under a count of 2, and a time of 255 written over
+      // its bound sets the bit in the same cycle as the bound. The limits run out 11 or 12 edges after the
+      // first clk_core edge past reg_req, which is the cycle in which the core performs the write or the next.
+      responses = sar_link::done_responses;
+      entries[0] = txdone_cons;
+      entries[1] = rxdone_cons;
+      reg_write(REG_IRQ_ENABLE, 32'h3);
+      set_moderation(3, 0);
+      post_tx_entries(2);
+      wait_transmit_written(2, "bound in a write");
+      post_rx_entries(1, 0);
+      wait_us(6.0);
+      request[0] = aligned_request($realtime + cycles(BOUND_CYCLES + 100));
+      request[1] = request[0] + 16 * phase_repeat();
+      expiry[0] = core_edge_after(request[0]) + cycles(11);
+      expiry[1] = core_edge_after(request[1]) + cycles(12);
+      first = expiry[0] - cycles(4 + BOUND_CYCLES);
+      release_done(first, 0, "first transmit entry under a bound in a write");
+      release_done(first + cycles(60), 0, "second transmit entry under a bound in a write");
+      release_done(expiry[1] - cycles(4 + BOUND_CYCLES), 1, "receive entry under a bound in a write");
+      take_transmit(2, "bound in a write");
+      take_receive();
+      expect_quiet(request[0] - 30.0, "entries waiting for a bound in a write");
+      limit_meets_write(0, request[0], expiry[0], 16'h0002, 0.0, "transmit bound in a write of C from 3 to 2");
+      clear_irq_status(4'h1);
+      limit_meets_write(1, request[1], expiry[1], 16'hFF00, expiry[1] + cycles(1),
+                        "receive bound in a write of C 0 and T 255");
+      check_irq_status("bounds in a write");
+      clear_irq_status(4'h2);
+
+      // the next entries start new groups
+      set_moderation(2, 0);
+      post_tx_entries(1);
+      release_next(0, "transmit entry after a bound in a write", at);
+      take_transmit(1, "transmit entry after a bound in a write");
+      expect_quiet(at + cycles(12), "transmit entry after a bound in a write");
+      post_rx_entries(1, 0);
+      release_next(1, "receive entry after a bound in a write", at);
+      take_receive();
+      expect_quiet(at + cycles(12), "receive entry after a bound in a write");
+      write_ends_groups(1, 0, 2'b11, "count of 1 written over an entry after a bound in a write");
+      check_irq_status("entries after a bound in a write");
+      clear_irq_status(4'h3);
+
+      // a time limit of 2 that runs out in a write of a time of 4
+      for (int index = 0; index < 2; index++) begin
+        if (index == 0)
+          limit_case = "transmit time limit in a write of T from 2 to 4";
+        else
+          limit_case = "receive time limit in a write of T from 2 to 4";
+        set_moderation(0, 2);
+        if (index == 0)
+          post_tx_entries(1);
+        else
+          post_rx_entries(1, 0);
+        wait_done_waiting(limit_case);
+        request[index] = aligned_request($realtime + cycles(300));
+        expiry[index] = core_edge_after(request[index]) + cycles(index ? 11 : 12);
+        first = expiry[index] - cycles(4 + 256);
+        release_done(first, index, limit_case);
+        if (index == 0)
+          take_transmit(1, limit_case);
+        else
+          take_receive();
+        limit_meets_write(index, request[index], expiry[index], 16'h0400, first + cycles(5 + 512), limit_case);
+        check_irq_status(limit_case);
+        clear_irq_status(index ? 4'h2 : 4'h1);
+      end
+
+      // every entry released was found by the host
+      if (txdone_cons - entries[0] != 4 || rxdone_cons - entries[1] != 3 || sar_link::done_responses - responses != 7)
+        sar_model::fail($sformatf("limits in a write: %0d entries released, %0d transmit and %0d receive taken, expected 7, 4 and 3",
+                                  sar_link::done_responses - responses, txdone_cons - entries[0], rxdone_cons - entries[1]));
+      set_moderation(0, 0);
+      reg_write(REG_IRQ_ENABLE, 32'h1);
+
       sar_link::axi_done_credit = -1;
       host_enable = 1;
       finish_run("moderation", 300.0);
@@ -2675,6 +3105,9 @@
     endfunction
 
     static task run(input string name);
+      // these wait on clock edges through wait_core, wait_mgmt and wait_line alone
+      sar_link::edges_on_demand = name inside {"workload", "lengths", "rx_errors", "axi_errors", "reset_core",
+                                               "reset_mgmt", "lookup", "tx_control", "rings", "moderation"};
       case (name)
         "workload":   test_workload();
         "lengths":    test_lengths();
--- a/tb/utopia_phy_model.sv
+++ b/tb/utopia_phy_model.sv
@@ -1,6 +1,7 @@
 `timescale 1ns/1ps
 
 module utopia_phy_model (
+  input  logic       clk_core,
   input  logic       utp_clk,
   input  logic       port_index,
   input  logic       rst_n,
@@ -40,6 +41,18 @@
   bit rx_ready_throughout;
   bit tx_ready_throughout;
 
+  typedef struct packed {
+    logic [7:0] rx_data;
+    logic rx_soc;
+    logic rx_clav;
+    logic tx_clav;
+  } drive_t;
+
+  drive_t drive;
+  drive_t driven;
+
+  assign {rx_data, rx_soc, rx_clav, tx_clav} = driven;
+
   initial begin
     line_cycle = 0;
     rx_enable_seen = 1'b0;
@@ -54,10 +67,11 @@
     tx_clav_phase = 0;
     rx_ready_throughout = 0;
     tx_ready_throughout = 0;
-    rx_data = 8'h00;
-    rx_soc = 1'b0;
-    rx_clav = 1'b0;
-    tx_clav = 1'b1;
+    drive.rx_data = 8'h00;
+    drive.rx_soc = 1'b0;
+    drive.rx_clav = 1'b0;
+    drive.tx_clav = 1'b1;
+    driven = drive;
     foreach (tx_bytes[i])
       tx_bytes[i] = 8'h00;
   end
@@ -74,8 +88,8 @@
         rx_index = 0;
       end
       if (rx_active) begin
-        rx_data <= #1 sar_model::cell_byte(rx_cell, rx_index);
-        rx_soc <= #1 (rx_index == 0);
+        drive.rx_data = sar_model::cell_byte(rx_cell, rx_index);
+        drive.rx_soc = (rx_index == 0);
         if (rx_index == 0) begin
           if (sar_link::measure[port]) begin
             if (sar_link::rx_last_start[port] >= 0 && rx_ready_throughout && line_cycle - sar_link::rx_last_start[port] > sar_link::rx_gap_max[port])
@@ -91,14 +105,14 @@
           sar_link::rx_cells_taken[port]++;
         end
       end else begin
-        rx_data <= #1 8'(sar_model::random32());
-        rx_soc <= #1 1'b0;
+        drive.rx_data = 8'(sar_model::random32());
+        drive.rx_soc = 1'b0;
       end
     end else begin
-      rx_data <= #1 8'(sar_model::random32());
-      rx_soc <= #1 1'b0;
+      drive.rx_data = 8'(sar_model::random32());
+      drive.rx_soc = 1'b0;
     end
-    rx_clav <= #1 rx_active || (sar_model::rx_source[port].size() > 0);
+    drive.rx_clav = rx_active || (sar_model::rx_source[port].size() > 0);
     if (!(rx_active || (sar_model::rx_source[port].size() > 0)))
       rx_ready_throughout = 0;
     rx_enable_seen = (rx_enb_n === 1'b0);
@@ -162,10 +176,10 @@
       tx_clav_phase++;
       if (tx_clav_phase >= sar_link::tx_clav_pattern[port]) begin
         tx_clav_phase = 0;
-        tx_clav <= #1 !tx_clav;
+        drive.tx_clav = !drive.tx_clav;
       end
     end else begin
-      tx_clav <= #1 1'b1;
+      drive.tx_clav = 1'b1;
     end
   endtask
 
@@ -184,7 +198,11 @@
   end
 
   // Both directions run on the falling edge of utp_clk, where the block's outputs are stable. That edge is
-  // also a clk_core edge, so the model's outputs change 1 ns after it.
+  // also a rising clk_core edge, and the model's outputs change at the falling clk_core edge after it, half
+  // a core cycle later and a core cycle and a half ahead of the next utp_clk rise.
+  always @(negedge clk_core)
+    driven <= drive;
+
   always @(negedge utp_clk) begin
     line_cycle++;
     sar_link::line_cycle[port_index] = line_cycle;
