diff --git a/design.json b/design.json
index 47aabb5..652cd33 100644
--- a/design.json
+++ b/design.json
@@ -76,7 +76,8 @@
       "+test=reset_mgmt",
       "+test=lookup",
       "+test=tx_control",
-      "+test=rings"
+      "+test=rings",
+      "+test=moderation"
     ],
     "timescale": "1ns/1ps"
   },
diff --git a/tb/axi_host_model.sv b/tb/axi_host_model.sv
index cea9549..d90dc62 100644
--- a/tb/axi_host_model.sv
+++ b/tb/axi_host_model.sv
@@ -55,6 +55,8 @@ module axi_host_model (
   typedef struct packed {
     logic [1:0] response;
     longint ready_cycle;
+    logic [31:0] address;
+    logic done_entry;
   } response_t;
 
   typedef struct packed {
@@ -113,6 +115,7 @@ module axi_host_model (
     for (int i = 0; i < 3; i++)
       r_beat[i] = 0;
     sar_link::axi_burst_in_progress = 0;
+    sar_link::axi_done_waiting = 0;
     prev_arvalid = 1'b0;
     prev_arready = 1'b0;
     prev_ar = '0;
@@ -156,6 +159,12 @@ module axi_host_model (
       sar_model::fail($sformatf("axi %s: burst at %08h of %0d beats crosses a 4 KB boundary", channel, address, length + 1));
   endfunction
 
+  // a write to either done ring, whose response the tests may hold
+  function automatic bit done_ring_write(input logic [31:0] address);
+    return (address >= TXDONE_BASE && address < TXDONE_BASE + 32'h1_0000) ||
+           (address >= RXDONE_BASE && address < RXDONE_BASE + 32'h1_0000);
+  endfunction
+
   // complete writes whose beats have all arrived
   function automatic void retire_writes();
     address_t request;
@@ -179,6 +188,8 @@ module axi_host_model (
       end
       response.response = fault;
       response.ready_cycle = cycle + 2;
+      response.address = request.address;
+      response.done_entry = done_ring_write(request.address);
       b_queue.push_back(response);
     end
   endfunction
@@ -283,7 +294,19 @@ module axi_host_model (
 
       // write response
       if (bvalid && bready === 1'b1) begin
-        void'(b_queue.pop_front());
+        response_t given;
+        given = b_queue.pop_front();
+        if (given.done_entry) begin
+          sar_link::done_responses++;
+          sar_link::done_response_time = $realtime;
+          sar_link::done_response_address = given.address;
+          if (sar_link::axi_done_credit > 0)
+            sar_link::axi_done_credit--;
+        end
+        if (given.response[1]) begin
+          sar_link::error_responses++;
+          sar_link::error_response_time = $realtime;
+        end
       end
 
       // read data
@@ -311,7 +334,10 @@ module axi_host_model (
       arready <= #1 !sar_link::axi_read_stall && outstanding < sar_link::axi_max_outstanding && chance(sar_link::axi_ready_percent);
       awready <= #1 !sar_link::axi_write_stall && chance(sar_link::axi_ready_percent);
       wready <= #1 !sar_link::axi_write_stall && chance(sar_link::axi_ready_percent);
-      if (b_queue.size() > 0 && b_queue[0].ready_cycle <= cycle) begin
+      sar_link::axi_done_waiting = b_queue.size() > 0 && b_queue[0].ready_cycle <= cycle && b_queue[0].done_entry &&
+                                   sar_link::axi_done_credit == 0;
+      if (b_queue.size() > 0 && b_queue[0].ready_cycle <= cycle &&
+          (sar_link::axi_done_credit != 0 || !b_queue[0].done_entry)) begin
         bvalid <= #1 1'b1;
         bid <= #1 4'd0;
         bresp <= #1 b_queue[0].response;
diff --git a/tb/dubhe_sar_tb.sv b/tb/dubhe_sar_tb.sv
index 46bc0ba..e6a17ac 100644
--- a/tb/dubhe_sar_tb.sv
+++ b/tb/dubhe_sar_tb.sv
@@ -390,6 +390,23 @@ module dubhe_sar_tb;
   always @(posedge utp_clk)
     sar_link::utp_rises++;
 
+  // irq and register handshake edges at the time they happen
+  always @(irq) begin
+    if (irq === 1'b1) begin
+      sar_link::irq_rises++;
+      sar_link::irq_rise_time = $realtime;
+    end else if (irq === 1'b0 && sar_link::irq_rises > sar_link::irq_falls) begin
+      sar_link::irq_falls++;
+      sar_link::irq_fall_time = $realtime;
+    end
+  end
+
+  always @(posedge reg_req)
+    sar_link::reg_request_time = $realtime;
+
+  always @(posedge reg_ack)
+    sar_link::reg_ack_rise_time = $realtime;
+
   // top sequence
   initial begin
     real period;
diff --git a/tb/runs.txt b/tb/runs.txt
index 0a98697..a8e8b2f 100644
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -7,3 +7,4 @@
 +test=lookup
 +test=tx_control
 +test=rings
++test=moderation
diff --git a/tb/sar_ref_model.sv b/tb/sar_ref_model.sv
index 1e7ebf1..e6dda9b 100644
--- a/tb/sar_ref_model.sv
+++ b/tb/sar_ref_model.sv
@@ -47,6 +47,7 @@ package sar_ref_model;
   localparam logic [11:0] REG_STATUS       = 12'h008;
   localparam logic [11:0] REG_IRQ_STATUS   = 12'h00C;
   localparam logic [11:0] REG_IRQ_ENABLE   = 12'h010;
+  localparam logic [11:0] REG_IRQ_MODERATION = 12'h014;
   localparam logic [11:0] REG_TXREQ_BASE   = 12'h020;
   localparam logic [11:0] REG_TXREQ_SIZE   = 12'h024;
   localparam logic [11:0] REG_TXREQ_PROD   = 12'h028;
@@ -300,6 +301,49 @@ package sar_ref_model;
     static logic [3:0] irq_expected;
     static logic [3:0] irq_care;
 
+    // moderation of tx_done and rx_done
+    // Entries are counted as the host finds them. While a group with a time limit is open the model
+    // can't tell when it ends, so the bit is not judged until the test reports that the limit passed.
+    static logic [15:0] irq_moderation;
+    static int irq_counted[2];
+
+    static function automatic void irq_moderated_set(input int index);
+      irq_expected[index] = 1'b1;
+      irq_care[index] = 1'b1;
+      irq_counted[index] = 0;
+    endfunction
+
+    static function automatic void irq_done_entry(input int index);
+      int count_limit;
+      int time_limit;
+      count_limit = irq_moderation[7:0];
+      time_limit = irq_moderation[15:8];
+      if (irq_counted[index] < 255)
+        irq_counted[index]++;
+      if (count_limit == 1 || (count_limit == 0 && time_limit == 0) ||
+          (count_limit >= 2 && irq_counted[index] >= count_limit))
+        irq_moderated_set(index);
+      else if (time_limit != 0)
+        irq_care[index] = 1'b0;
+    endfunction
+
+    static function automatic void irq_time_out(input int index);
+      if (irq_counted[index] > 0)
+        irq_moderated_set(index);
+    endfunction
+
+    // the counted entries stay counted across a write, which may end their group at once
+    static function automatic void irq_moderation_write(input logic [31:0] value);
+      irq_moderation = value[15:0];
+      for (int index = 0; index < 2; index++)
+        if (irq_counted[index] > 0) begin
+          if ((value[7:0] != 0 && irq_counted[index] >= value[7:0]) || value[15:0] == 16'h0)
+            irq_moderated_set(index);
+          else if (value[15:8] != 0)
+            irq_care[index] = 1'b0;
+        end
+    endfunction
+
     // transmit model
 
     static tx_expect_t tx_expect[int][$];
@@ -948,6 +992,9 @@ package sar_ref_model;
       sar_model::tx_cells_total[1] = 0;
       sar_model::irq_expected = 4'h0;
       sar_model::irq_care = 4'hF;
+      sar_model::irq_moderation = 16'h0;
+      sar_model::irq_counted[0] = 0;
+      sar_model::irq_counted[1] = 0;
       for (int c = 0; c < 256; c++) begin
         tx_jobs[c].delete();
         tx_want_request[c] = 0;
@@ -1027,6 +1074,14 @@ package sar_ref_model;
     static int utp_pulses;
     static int utp_rises;
 
+    // irq and register handshake edges, and when the last came
+    static int irq_rises;
+    static int irq_falls;
+    static realtime irq_rise_time;
+    static realtime irq_fall_time;
+    static realtime reg_request_time;
+    static realtime reg_ack_rise_time;
+
     // clock gate checks, with tb/clock_gate_check.sv bound in (+gate_checks)
     static bit gate_checks;
 
@@ -1055,6 +1110,16 @@ package sar_ref_model;
     static longint axi_last_read_address[3];
     static bit axi_burst_in_progress;
 
+    // Responses to done entry writes that the host model may still give, -1 for no limit. A response
+    // held at the head of the queue also holds those behind it.
+    static int axi_done_credit;
+    static bit axi_done_waiting;
+    static int done_responses;
+    static realtime done_response_time;
+    static logic [31:0] done_response_address;
+    static int error_responses;
+    static realtime error_response_time;
+
     // phy settings and measurements per port
     static longint line_cycle[2];
     static bit tx_loopback[2];
@@ -1119,6 +1184,19 @@ package sar_ref_model;
       axi_reorder = 0;
       axi_write_stall = 0;
       axi_read_stall = 0;
+      axi_done_credit = -1;
+      axi_done_waiting = 0;
+      done_responses = 0;
+      done_response_time = 0;
+      done_response_address = 32'h0;
+      error_responses = 0;
+      error_response_time = 0;
+      irq_rises = 0;
+      irq_falls = 0;
+      irq_rise_time = 0;
+      irq_fall_time = 0;
+      reg_request_time = 0;
+      reg_ack_rise_time = 0;
       axi_burst_in_progress = 0;
       for (int port = 0; port < 2; port++) begin
         line_cycle[port] = 0;
diff --git a/tb/sar_tests.sv b/tb/sar_tests.sv
index 24b72e1..0b0eda4 100644
--- a/tb/sar_tests.sv
+++ b/tb/sar_tests.sv
@@ -5,6 +5,10 @@ package sar_tests;
 
   event host_done;
 
+  // connections of the moderation test
+  localparam int MODERATED_TX = 20;
+  localparam int MODERATED_RX = 310;
+
   class sar_bench;
 
     // register access helpers
@@ -308,7 +312,7 @@ package sar_tests;
           words[i] = sar_model::host_read32(entry + 4 * i);
         sar_model::tx_done_seen(words[0], words[1], words[2], words[3]);
         sar_traffic::tx_completed[words[0][7:0]]++;
-        sar_model::irq_expected[0] = 1;
+        sar_model::irq_done_entry(0);
         txdone_cons++;
         changed = 1;
         entry = TXDONE_BASE + 16 * (txdone_cons % (1 << txdone_log));
@@ -327,7 +331,7 @@ package sar_tests;
         sar_model::rx_done_seen(words[0], words[1], words[2], words[3]);
         rx_pool.push_back(words[1]);
         rxfree_returned++;
-        sar_model::irq_expected[1] = 1;
+        sar_model::irq_done_entry(1);
         rxdone_cons++;
         changed = 1;
         entry = RXDONE_BASE + 16 * (rxdone_cons % (1 << rxdone_log));
@@ -493,6 +497,7 @@ package sar_tests;
         "lengths":  return 6000.0;
         "workload": return 3000.0;
         "lookup":   return 3500.0;
+        "moderation": return 1500.0;
         default:    return 2500.0;
       endcase
     endfunction
@@ -1655,6 +1660,649 @@ package sar_tests;
       end
     endtask
 
+    // interrupt moderation
+    // Done responses are held by the host model and handed out one at a time at chosen clk_core edges,
+    // and irq is judged to the edge against them. Only the bits under test are enabled on irq.
+    static int irq_rises_judged;
+    static realtime error_set_delay;
+    static realtime clear_delay;
+    static realtime clear_phase;
+
+    static function automatic realtime cycles(input real count);
+      return count * sar_link::period_ns;
+    endfunction
+
+    static function automatic bit same_time(input realtime seen, input realtime expected);
+      return seen > expected - 0.01 && seen < expected + 0.01;
+    endfunction
+
+    static task automatic wait_until(input realtime at);
+      if (at > $realtime)
+        #(at - $realtime);
+    endtask
+
+    // clk_core rises half a period after time 0 and then once a period
+    static function automatic realtime core_edge_after(input realtime at);
+      real count;
+      count = $ceil((at - 0.5 * sar_link::period_ns) / sar_link::period_ns - 0.0001);
+      return (0.5 + count) * sar_link::period_ns;
+    endfunction
+
+    static task automatic set_moderation(input int count, input int time_units);
+      reg_write(REG_IRQ_MODERATION, {16'h0, 8'(time_units), 8'(count)});
+      sar_model::irq_moderation_write({16'h0, 8'(time_units), 8'(count)});
+    endtask
+
+    static task automatic clear_irq_status(input logic [3:0] mask);
+      reg_write(REG_IRQ_STATUS, {28'h0, mask});
+      sar_model::irq_expected = sar_model::irq_expected & ~mask;
+    endtask
+
+    static task automatic check_irq_status(input string what);
+      logic [31:0] status;
+      reg_read(REG_IRQ_STATUS, status);
+      if ((status[3:0] & sar_model::irq_care) !== (sar_model::irq_expected & sar_model::irq_care))
+        sar_model::fail($sformatf("%s: IRQ_STATUS %01h, expected %01h under mask %01h", what, status[3:0],
+                                  sar_model::irq_expected, sar_model::irq_care));
+    endtask
+
+    // the host posts without taking done entries, so that the model counts entries only once they are signalled
+    static task automatic post_tx_entries(input int count);
+      for (int i = 0; i < count; i++)
+        sar_traffic::tx_job(MODERATED_TX, sar_model::random_range(1, 40), -1, 0, 0);
+      host_hold_txdone = 1;
+      host_hold_rxdone = 1;
+      host_kick();
+      host_hold_txdone = 0;
+      host_hold_rxdone = 0;
+    endtask
+
+    // rx_pdu also predicts rx_done as the pdu is queued, which moderation makes wrong
+    static task automatic post_rx_entries(input int count, input bit write_error);
+      logic expected;
+      int last;
+      expected = sar_model::irq_expected[1];
+      for (int i = 0; i < count; i++)
+        sar_traffic::rx_pdu(MODERATED_RX, sar_model::random_range(1, 40), GOOD, 0, -1);
+      if (write_error) begin
+        sar_model::axi_fault_add(rx_posted_order[rxfree_returned], 48, 1, 1, 2'b10);
+        last = sar_model::rx_pdu_expect[MODERATED_RX].size() - 1;
+        sar_model::rx_pdu_expect[MODERATED_RX][last].status = RX_AXI;
+        sar_model::rx_pdu_expect[MODERATED_RX][last].content_care = 1'b0;
+      end
+      sar_model::irq_expected[1] = expected;
+      sar_traffic::rx_flush_lanes(1);
+    endtask
+
+    static task automatic take_entries();
+      host_kick();
+    endtask
+
+    static task automatic wait_done_waiting(input string what);
+      for (int i = 0; i < 4000 && !sar_link::axi_done_waiting; i++)
+        @(core_edge);
+      #1.0;
+      if (!sar_link::axi_done_waiting)
+        sar_model::fail($sformatf("%s: no done entry written within 50 us", what));
+    endtask
+
+    // one held done response, handed out so that its handshake completes at a chosen clk_core edge
+    static task automatic release_done(input realtime at, input bit receive, input string what);
+      int given;
+      if ($realtime > at - cycles(2) + 1.0)
+        sar_model::fail($sformatf("%s: response wanted at %t, too late to release", what, at));
+      wait_until(at - cycles(2) + 1.0);
+      if (!sar_link::axi_done_waiting) begin
+        sar_model::fail($sformatf("%s: no done entry waits for its response at %t", what, $realtime));
+        return;
+      end
+      given = sar_link::done_responses;
+      sar_link::axi_done_credit = 1;
+      wait_until(at + 1.0);
+      if (sar_link::done_responses != given + 1 || !same_time(sar_link::done_response_time, at))
+        sar_model::fail($sformatf("%s: done response at %t, wanted at %t", what, sar_link::done_response_time, at));
+      if ((sar_link::done_response_address >= RXDONE_BASE) != receive)
+        sar_model::fail($sformatf("%s: the response went to a %s done entry", what,
+                                  receive ? "transmit" : "receive"));
+    endtask
+
+    static task automatic release_next(input bit receive, input string what, output realtime at);
+      wait_done_waiting(what);
+      at = core_edge_after($realtime + cycles(3));
+      release_done(at, receive, what);
+    endtask
+
+    static task automatic expect_rise(input realtime at, input string what);
+      wait_until(at + 1.0);
+      if (sar_link::irq_rises != irq_rises_judged + 1 || !same_time(sar_link::irq_rise_time, at))
+        sar_model::fail($sformatf("%s: irq rose %0d times, the last at %t, expected once at %t", what,
+                                  sar_link::irq_rises - irq_rises_judged, sar_link::irq_rise_time, at));
+      irq_rises_judged = sar_link::irq_rises;
+    endtask
+
+    static task automatic expect_quiet(input realtime limit, input string what);
+      wait_until(limit);
+      if (sar_link::irq_rises != irq_rises_judged)
+        sar_model::fail($sformatf("%s: irq rose at %t, expected no rise", what, sar_link::irq_rise_time));
+      irq_rises_judged = sar_link::irq_rises;
+    endtask
+
+    // a write that ends the groups of the bits in mask at once, before reg_ack rises
+    static task automatic write_ends_groups(input int count, input int time_units, input logic [1:0] mask,
+                                           input string what);
+      set_moderation(count, time_units);
+      if (sar_link::irq_rises != irq_rises_judged + 1)
+        sar_model::fail($sformatf("%s: irq rose %0d times during the write, expected once", what,
+                                  sar_link::irq_rises - irq_rises_judged));
+      else if (!(sar_link::irq_rise_time > sar_link::reg_request_time &&
+                 sar_link::irq_rise_time < sar_link::reg_ack_rise_time + cycles(1)))
+        sar_model::fail($sformatf("%s: irq rose at %t, reg_req at %t and reg_ack at %t", what,
+                                  sar_link::irq_rise_time, sar_link::reg_request_time, sar_link::reg_ack_rise_time));
+      irq_rises_judged = sar_link::irq_rises;
+      for (int index = 0; index < 2; index++)
+        if (mask[index])
+          sar_model::irq_time_out(index);
+    endtask
+
+    // irq falls a fixed time after reg_req of a clearing write, for one phase of clk_mgmt to clk_core
+    static task automatic measure_clear();
+      int falls;
+      @(mgmt_edge);
+      #1.0;
+      falls = sar_link::irq_falls;
+      clear_irq_status(4'h1);
+      if (sar_link::irq_falls != falls + 1)
+        sar_model::fail("clearing write: irq did not fall");
+      clear_phase = sar_link::reg_request_time;
+      clear_delay = sar_link::irq_fall_time - clear_phase;
+    endtask
+
+    // clk_mgmt (40 ns) and clk_core come back to one phase after this time, 200 ns at 12.5 ns
+    static function automatic realtime phase_repeat();
+      real ratio;
+      for (int n = 1; n <= 64; n++) begin
+        ratio = 40.0 * n / sar_link::period_ns;
+        if (ratio - $floor(ratio + 0.5) < 0.000001 && $floor(ratio + 0.5) - ratio < 0.000001)
+          return 40.0 * n;
+      end
+      return 0.0;
+    endfunction
+
+    // A clearing write meets a set by the time limit (C 0, T 1). The clocks repeat their phases, so a
+    // write launched at the calibrated phase clears in a known cycle, and the entry's response is
+    // placed so that its group ends offset cycles after that.
+    static task automatic clear_meets_set(input int offset, input bit set_before);
+      string what;
+      realtime request;
+      realtime fall;
+      realtime first;
+      int rises;
+      int falls;
+      bit right;
+      what = $sformatf("clearing write %0d cycles from a moderated set, bit %0s before", offset,
+                       set_before ? "set" : "clear");
+      if (phase_repeat() == 0.0) begin
+        sar_model::fail($sformatf("%s: clk_mgmt and clk_core never come back to one phase", what));
+        return;
+      end
+      post_tx_entries(1);
+      wait_done_waiting(what);
+      request = clear_phase + phase_repeat() * $ceil(($realtime + cycles(180) - clear_phase) / phase_repeat());
+      fall = request + clear_delay;
+      first = fall + cycles(offset - 5 - 128);
+      release_done(first, 0, what);
+      wait_until(request - 20.0);
+      rises = sar_link::irq_rises;
+      falls = sar_link::irq_falls;
+      reg_write(REG_IRQ_STATUS, 32'h1);
+      wait_until(fall + cycles(4));
+      if (!same_time(sar_link::reg_request_time, request))
+        sar_model::fail($sformatf("%s: reg_req rose at %t, wanted at %t", what, sar_link::reg_request_time, request));
+      rises = sar_link::irq_rises - rises;
+      falls = sar_link::irq_falls - falls;
+      // a set a cycle ahead is cleared, and one in the write's cycle or after it stays
+      if (set_before)
+        right = rises == 0 && falls == 0;
+      else if (offset < 0)
+        right = rises == 1 && falls == 1 && same_time(sar_link::irq_rise_time, fall + cycles(offset)) &&
+                same_time(sar_link::irq_fall_time, fall);
+      else
+        right = rises == 1 && falls == 0 && same_time(sar_link::irq_rise_time, fall + cycles(offset));
+      if (!right)
+        sar_model::fail($sformatf("%s: %0d rises (last %t) and %0d falls (last %t) of irq, clearing edge %t", what,
+                                  rises, sar_link::irq_rise_time, falls, sar_link::irq_fall_time, fall));
+      irq_rises_judged = sar_link::irq_rises;
+      take_entries();
+      sar_model::irq_time_out(0);
+      if (offset < 0)
+        sar_model::irq_expected[0] = 1'b0;
+      check_irq_status(what);
+    endtask
+
+    static task automatic moderation_setup();
+      configure(4, 5, 1, 16'hFFFF, 2'b00, 24);
+      tx_connect(MODERATED_TX, 0, 0, sar_traffic::tx_header_for(MODERATED_TX, 0), 1);
+      rx_connect(MODERATED_RX, sar_traffic::new_key(1));
+      enable(1, 1);
+      reg_write(REG_IRQ_ENABLE, 32'h1);
+      take_entries();
+    endtask
+
+    static task automatic mgmt_reset_pulse();
+      drive_mgmt_rst_n = 1'b0;
+      repeat (5) @(mgmt_edge);
+      #3.0;
+      drive_mgmt_rst_n = 1'b1;
+      @(mgmt_edge);
+    endtask
+
+    static task automatic test_moderation();
+      logic [31:0] patterns[4];
+      realtime at;
+      realtime first;
+      int errors;
+      patterns = '{32'hFFFF_FFFF, 32'h1234_A55A, 32'hEDCB_5AA5, 32'h0000_0000};
+      apply_reset();
+
+      // reset value, fields and reserved bits
+      reg_expect(REG_IRQ_MODERATION, 32'h0, 32'hFFFF_FFFF);
+      foreach (patterns[n]) begin
+        reg_write(REG_IRQ_MODERATION, patterns[n]);
+        reg_expect(REG_IRQ_MODERATION, patterns[n] & 32'hFFFF, 32'hFFFF_FFFF);
+      end
+      moderation_setup();
+      set_latency(100.0, 100.0, 100.0);
+      sar_link::axi_done_credit = 0;
+      irq_rises_judged = sar_link::irq_rises;
+
+      // unmoderated: the bit four edges after the response, irq one edge later
+      post_tx_entries(2);
+      release_next(0, "unmoderated transmit entry", at);
+      expect_rise(at + cycles(5), "unmoderated transmit entry");
+      take_entries();
+      measure_clear();
+      release_next(0, "second unmoderated transmit entry", at);
+      expect_rise(at + cycles(5), "second unmoderated transmit entry");
+      take_entries();
+      clear_irq_status(4'h1);
+      reg_write(REG_IRQ_ENABLE, 32'h2);
+      post_rx_entries(1, 0);
+      release_next(1, "unmoderated receive entry", at);
+      expect_rise(at + cycles(5), "unmoderated receive entry");
+      take_entries();
+      clear_irq_status(4'h2);
+
+      // axi_error has no moderation; its delay is measured here and compared when moderated
+      reg_write(REG_IRQ_ENABLE, 32'h4);
+      errors = sar_link::error_responses;
+      post_rx_entries(1, 1);
+      for (int i = 0; i < 4000 && sar_link::error_responses == errors; i++)
+        @(core_edge);
+      wait_core(20);
+      if (sar_link::error_responses != errors + 1 || sar_link::irq_rises != irq_rises_judged + 1)
+        sar_model::fail("unmoderated payload write error: no error response, or irq did not rise once");
+      error_set_delay = sar_link::irq_rise_time - sar_link::error_response_time;
+      irq_rises_judged = sar_link::irq_rises;
+      release_next(1, "receive entry after a payload write error", at);
+      take_entries();
+      sar_model::irq_expected[2] = 1'b1;
+      check_irq_status("unmoderated entries");
+      clear_irq_status(4'h6);
+      reg_write(REG_IRQ_ENABLE, 32'h1);
+      $display("moderation: clearing write acts %0.1f ns after reg_req, axi_error rises %0.1f cycles after its response",
+               clear_delay, error_set_delay / sar_link::period_ns);
+
+      // count only: every third entry, and leftovers wait
+      set_moderation(3, 0);
+      post_tx_entries(3);
+      for (int i = 0; i < 3; i++) begin
+        release_next(0, $sformatf("entry %0d of a count of three", i + 1), at);
+        if (i < 2)
+          expect_quiet(at + cycles(12), $sformatf("entry %0d of a count of three", i + 1));
+        else
+          expect_rise(at + cycles(5), "third entry of a count of three");
+      end
+      take_entries();
+      check_irq_status("count of three");
+      clear_irq_status(4'h1);
+      post_tx_entries(2);
+      for (int i = 0; i < 2; i++)
+        release_next(0, "entries left over from a count of three", at);
+      take_entries();
+      expect_quiet(at + 40000.0, "two entries waiting for a count of three");
+      check_irq_status("two entries waiting for a count of three");
+      post_tx_entries(1);
+      release_next(0, "entry completing a count of three", at);
+      expect_rise(at + cycles(5), "entry completing a count of three");
+      take_entries();
+      check_irq_status("count of three completed");
+      clear_irq_status(4'h1);
+
+      // time only: the group ends 128 x T cycles after its first entry
+      set_moderation(0, 1);
+      post_tx_entries(3);
+      wait_done_waiting("time limit of one");
+      wait_us(8.0);
+      release_next(0, "first entry of a timed group", first);
+      release_done(first + cycles(30), 0, "second entry of a timed group");
+      release_done(first + cycles(70), 0, "third entry of a timed group");
+      expect_quiet(first + cycles(5 + 127) + 1.0, "timed group before its limit");
+      expect_rise(first + cycles(5 + 128), "timed group of three entries");
+      take_entries();
+      sar_model::irq_time_out(0);
+      check_irq_status("timed group");
+      clear_irq_status(4'h1);
+      expect_quiet(first + cycles(5 + 128 + 128 + 20), "entries that followed the first of a timed group");
+      post_tx_entries(1);
+      release_next(0, "single entry of a timed group", at);
+      expect_quiet(at + cycles(5 + 127) + 1.0, "single entry before its time limit");
+      expect_rise(at + cycles(5 + 128), "single entry of a timed group");
+      take_entries();
+      sar_model::irq_time_out(0);
+      clear_irq_status(4'h1);
+
+      // a count of one acts at once and leaves no timed group behind
+      set_moderation(1, 5);
+      post_tx_entries(2);
+      for (int i = 0; i < 2; i++) begin
+        release_next(0, "count of one with a time limit", at);
+        expect_rise(at + cycles(5), "count of one with a time limit");
+        take_entries();
+        clear_irq_status(4'h1);
+      end
+      expect_quiet(at + cycles(5 + 640 + 20), "time limit after a count of one");
+      check_irq_status("count of one");
+
+      // an entry in the cycle in which the time runs out belongs to the group that ends
+      set_moderation(3, 1);
+      post_tx_entries(2);
+      wait_done_waiting("entry at the time limit");
+      wait_us(4.0);
+      release_next(0, "first entry, limit met by the second", first);
+      release_done(first + cycles(128), 0, "entry at the time limit");
+      expect_rise(first + cycles(5 + 128), "entry at the time limit");
+      take_entries();
+      sar_model::irq_time_out(0);
+      check_irq_status("entry at the time limit");
+      clear_irq_status(4'h1);
+      expect_quiet(first + cycles(5 + 128 + 128 + 20), "entry at the time limit started a group");
+      post_tx_entries(1);
+      release_next(0, "entry after the time limit", at);
+      expect_quiet(at + cycles(5 + 127) + 1.0, "entry after the time limit");
+      expect_rise(at + cycles(5 + 128), "entry after the time limit");
+      take_entries();
+      sar_model::irq_time_out(0);
+      clear_irq_status(4'h1);
+
+      // one cycle later it starts the next group
+      post_tx_entries(2);
+      wait_done_waiting("entry a cycle after the time limit");
+      wait_us(4.0);
+      release_next(0, "first entry, limit a cycle before the second", first);
+      release_done(first + cycles(129), 0, "entry a cycle after the time limit");
+      expect_rise(first + cycles(5 + 128), "group before an entry a cycle after its limit");
+      clear_irq_status(4'h1);
+      expect_rise(first + cycles(129 + 5 + 128), "group of the entry a cycle after the limit");
+      take_entries();
+      sar_model::irq_time_out(0);
+      clear_irq_status(4'h1);
+
+      // count and time reached in one cycle: one set, and both start again
+      set_moderation(2, 1);
+      post_tx_entries(2);
+      wait_done_waiting("count and time in one cycle");
+      wait_us(4.0);
+      release_next(0, "first entry, count and time met together", first);
+      release_done(first + cycles(128), 0, "second entry at the time limit");
+      expect_rise(first + cycles(5 + 128), "count and time in one cycle");
+      take_entries();
+      check_irq_status("count and time in one cycle");
+      clear_irq_status(4'h1);
+      expect_quiet(first + cycles(5 + 128 + 128 + 20), "after count and time in one cycle");
+      post_tx_entries(1);
+      release_next(0, "entry after count and time in one cycle", at);
+      expect_quiet(at + cycles(5 + 127) + 1.0, "entry after count and time in one cycle");
+      expect_rise(at + cycles(5 + 128), "entry after count and time in one cycle");
+      take_entries();
+      sar_model::irq_time_out(0);
+      clear_irq_status(4'h1);
+
+      // writes while entries are counted
+      set_moderation(4, 0);
+      post_tx_entries(2);
+      release_next(0, "entry counted before a write of C", at);
+      expect_quiet(at + cycles(12), "entry counted before a write of C");
+      take_entries();
+      set_moderation(3, 0);
+      expect_quiet($realtime + cycles(12), "write of a C that the count does not meet");
+      release_next(0, "entry counted after a write of C", at);
+      expect_quiet(at + cycles(12), "entry counted after a write of C");
+      take_entries();
+      write_ends_groups(2, 0, 2'b01, "write of a C that the count meets");
+      check_irq_status("write of a C that the count meets");
+      clear_irq_status(4'h1);
+      post_tx_entries(2);
+      release_next(0, "first entry after a moderated set by a write", at);
+      expect_quiet(at + cycles(12), "first entry after a moderated set by a write");
+      release_next(0, "second entry after a moderated set by a write", at);
+      expect_rise(at + cycles(5), "second entry after a moderated set by a write");
+      take_entries();
+      clear_irq_status(4'h1);
+      set_moderation(4, 0);
+      post_tx_entries(2);
+      release_next(0, "entry counted before a write of 0", at);
+      take_entries();
+      write_ends_groups(0, 0, 2'b01, "write of 0 with an entry counted");
+      clear_irq_status(4'h1);
+      release_next(0, "entry after a write of 0", at);
+      expect_rise(at + cycles(5), "entry after a write of 0");
+      take_entries();
+      clear_irq_status(4'h1);
+
+      // a longer time limit written while the timer runs; the timer keeps its start
+      set_moderation(0, 4);
+      post_tx_entries(1);
+      release_next(0, "entry before a longer time limit", first);
+      take_entries();
+      wait_until(first + cycles(300));
+      set_moderation(0, 8);
+      expect_quiet(first + cycles(5 + 1023) + 1.0, "timer under a longer time limit");
+      expect_rise(first + cycles(5 + 1024), "timer under a longer time limit");
+      sar_model::irq_time_out(0);
+      clear_irq_status(4'h1);
+
+      // a shorter one that the timer has passed ends the group at once
+      post_tx_entries(1);
+      release_next(0, "entry before a shorter time limit", first);
+      take_entries();
+      wait_until(first + cycles(400));
+      write_ends_groups(0, 2, 2'b01, "time limit written below the time run");
+      clear_irq_status(4'h1);
+
+      // a clearing write in the cycle of a moderated set
+      set_moderation(0, 1);
+      clear_meets_set(-1, 0);
+      clear_meets_set(0, 0);
+      clear_meets_set(0, 1);
+      clear_irq_status(4'h1);
+      clear_meets_set(1, 0);
+      clear_irq_status(4'h1);
+
+      // a count above 1 without a time limit waits past the longest time, and the timer holds
+      set_moderation(2, 0);
+      post_tx_entries(1);
+      release_next(0, "entry of a count of two", first);
+      take_entries();
+      expect_quiet(first + cycles(33000), "one entry of a count of two without a time limit");
+      check_irq_status("one entry of a count of two without a time limit");
+      write_ends_groups(2, 255, 2'b01, "time limit of 255 written after 33000 cycles");
+      clear_irq_status(4'h1);
+
+      // mgmt_rst_n leaves the count, the timer and the register alone
+      set_moderation(3, 0);
+      post_tx_entries(3);
+      for (int i = 0; i < 2; i++) begin
+        release_next(0, "entry counted before mgmt_rst_n", at);
+        expect_quiet(at + cycles(12), "entry counted before mgmt_rst_n");
+      end
+      take_entries();
+      mgmt_reset_pulse();
+      reg_expect(REG_IRQ_MODERATION, 32'h0000_0003, 32'hFFFF_FFFF);
+      release_next(0, "entry completing a count across mgmt_rst_n", at);
+      expect_rise(at + cycles(5), "entry completing a count across mgmt_rst_n");
+      take_entries();
+      check_irq_status("count across mgmt_rst_n");
+      clear_irq_status(4'h1);
+      set_moderation(0, 4);
+      post_tx_entries(1);
+      release_next(0, "entry timed across mgmt_rst_n", first);
+      take_entries();
+      mgmt_reset_pulse();
+      reg_write(REG_IRQ_MODERATION, 32'h0000_0405);
+      sar_model::irq_moderation_write(32'h0000_0405);
+      reg_expect(REG_IRQ_MODERATION, 32'h0000_0405, 32'hFFFF_FFFF);
+      expect_quiet(first + cycles(5 + 511) + 1.0, "timer across mgmt_rst_n");
+      expect_rise(first + cycles(5 + 512), "timer across mgmt_rst_n");
+      sar_model::irq_time_out(0);
+      clear_irq_status(4'h1);
+
+      // rst_n with an entry counted: the register reads 0 and the next entry acts unmoderated
+      set_moderation(2, 0);
+      post_tx_entries(1);
+      release_next(0, "entry counted before rst_n", at);
+      take_entries();
+      wait_us(4.0);
+      reset_pulse(7);
+      @(mgmt_edge);
+      reg_expect(REG_IRQ_MODERATION, 32'h0, 32'hFFFF_FFFF);
+      sar_traffic::model_reset();
+      moderation_setup();
+      irq_rises_judged = sar_link::irq_rises;
+      check_irq_status("after rst_n with an entry counted");
+      post_tx_entries(1);
+      release_next(0, "entry after rst_n", at);
+      expect_rise(at + cycles(5), "entry after rst_n");
+      take_entries();
+      clear_irq_status(4'h1);
+
+      // rst_n with a timed group: no stale count or timer once moderation is set again
+      set_moderation(3, 20);
+      post_tx_entries(2);
+      release_next(0, "first entry counted before rst_n", first);
+      release_next(0, "second entry counted before rst_n", at);
+      take_entries();
+      wait_us(3.0);
+      reset_pulse(7);
+      @(mgmt_edge);
+      reg_write(REG_IRQ_MODERATION, 32'h0000_1403);
+      sar_traffic::model_reset();
+      sar_model::irq_moderation_write(32'h0000_1403);
+      reg_expect(REG_IRQ_MODERATION, 32'h0000_1403, 32'hFFFF_FFFF);
+      moderation_setup();
+      irq_rises_judged = sar_link::irq_rises;
+      expect_quiet(first + cycles(5 + 2560 + 200), "timer of a group counted before rst_n");
+      check_irq_status("after rst_n with a timed group");
+      post_tx_entries(3);
+      for (int i = 0; i < 3; i++) begin
+        release_next(0, $sformatf("entry %0d of a count of three after rst_n", i + 1), at);
+        if (i < 2)
+          expect_quiet(at + cycles(12), $sformatf("entry %0d of a count of three after rst_n", i + 1));
+        else
+          expect_rise(at + cycles(5), "third entry of a count of three after rst_n");
+      end
+      take_entries();
+      check_irq_status("count of three after rst_n");
+      clear_irq_status(4'h1);
+
+      // transmit and receive counted apart
+      reg_write(REG_IRQ_ENABLE, 32'h3);
+      set_moderation(2, 0);
+      post_tx_entries(1);
+      release_next(0, "transmit entry next to receive", at);
+      post_rx_entries(1, 0);
+      release_next(1, "receive entry next to transmit", at);
+      expect_quiet(at + cycles(12), "one transmit and one receive entry, count of two");
+      take_entries();
+      check_irq_status("one transmit and one receive entry, count of two");
+      post_tx_entries(1);
+      release_next(0, "second transmit entry", at);
+      expect_rise(at + cycles(5), "second transmit entry");
+      take_entries();
+      check_irq_status("second transmit entry");
+      clear_irq_status(4'h1);
+      post_rx_entries(1, 0);
+      release_next(1, "second receive entry", at);
+      expect_rise(at + cycles(5), "second receive entry");
+      take_entries();
+      check_irq_status("second receive entry");
+      clear_irq_status(4'h2);
+
+      // timed apart: each group runs from its own first entry
+      set_moderation(0, 1);
+      reg_write(REG_IRQ_ENABLE, 32'h2);
+      post_tx_entries(1);
+      wait_done_waiting("transmit group ahead of a receive group");
+      post_rx_entries(1, 0);
+      wait_us(6.0);
+      release_next(0, "transmit group ahead of a receive group", first);
+      release_done(first + cycles(50), 1, "receive group behind a transmit group");
+      expect_rise(first + cycles(50 + 5 + 128), "receive group behind a transmit group");
+      take_entries();
+      sar_model::irq_time_out(0);
+      sar_model::irq_time_out(1);
+      check_irq_status("transmit and receive groups");
+      clear_irq_status(4'h3);
+      reg_write(REG_IRQ_ENABLE, 32'h1);
+      post_rx_entries(1, 0);
+      wait_done_waiting("receive group ahead of a transmit group");
+      post_tx_entries(1);
+      wait_us(6.0);
+      release_next(1, "receive group ahead of a transmit group", first);
+      release_done(first + cycles(50), 0, "transmit group behind a receive group");
+      expect_rise(first + cycles(50 + 5 + 128), "transmit group behind a receive group");
+      take_entries();
+      sar_model::irq_time_out(0);
+      sar_model::irq_time_out(1);
+      check_irq_status("receive and transmit groups");
+      clear_irq_status(4'h3);
+
+      // axi_error and rx_drop at once while both done bits count
+      set_moderation(2, 255);
+      reg_write(REG_IRQ_ENABLE, 32'h4);
+      post_tx_entries(1);
+      release_next(0, "transmit entry counted before an error", at);
+      errors = sar_link::error_responses;
+      post_rx_entries(1, 1);
+      for (int i = 0; i < 4000 && sar_link::error_responses == errors; i++)
+        @(core_edge);
+      #1.0;
+      if (sar_link::error_responses != errors + 1)
+        sar_model::fail("moderated payload write error: no error response");
+      expect_rise(sar_link::error_response_time + error_set_delay, "axi_error while done bits count");
+      release_next(1, "receive entry after a moderated write error", at);
+      reg_write(REG_IRQ_ENABLE, 32'h8);
+      sar_traffic::rx_stray_cell(sar_traffic::new_key(1), 0);
+      sar_traffic::rx_flush_lanes(1);
+      at = $realtime;
+      for (int i = 0; i < 800 && sar_link::irq_rises == irq_rises_judged; i++)
+        @(core_edge);
+      #1.0;
+      if (sar_link::irq_rises != irq_rises_judged + 1 || sar_link::irq_rise_time - at > 8000.0)
+        sar_model::fail("rx_drop while done bits count: irq did not rise within 8 us of the cell");
+      irq_rises_judged = sar_link::irq_rises;
+      take_entries();
+      sar_model::irq_expected[2] = 1'b1;
+      check_irq_status("axi_error and rx_drop while done bits count");
+      reg_write(REG_IRQ_ENABLE, 32'h3);
+      write_ends_groups(0, 0, 2'b11, "write of 0 with transmit and receive entries counted");
+      check_irq_status("write of 0 with transmit and receive entries counted");
+      clear_irq_status(4'h3);
+
+      sar_link::axi_done_credit = -1;
+      host_enable = 1;
+      finish_run("moderation", 300.0);
+    endtask
+
     static task automatic report();
       $display("%0d tx cells on port 0, %0d on port 1, %0d tx done entries, %0d rx cells taken, %0d rx done entries",
                sar_model::tx_cells_total[0], sar_model::tx_cells_total[1], sar_model::tx_done_count,
@@ -1718,6 +2366,7 @@ package sar_tests;
         "lookup":     test_lookup();
         "tx_control": test_tx_control();
         "rings":      test_rings();
+        "moderation": test_moderation();
         default:      sar_model::fail($sformatf("unknown test %s", name));
       endcase
       report();
