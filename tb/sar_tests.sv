`timescale 1ns/1ps

package sar_tests;
  import sar_ref_model::*;

  event host_done;

  // connections of the moderation test
  localparam int MODERATED_TX = 20;
  localparam int MODERATED_RX = 310;
  localparam int MODERATED_TX_PORT1 = 21;
  localparam int MODERATED_RX_PORT0 = 311;

  // limit on a group with a count of 2 or more and a time of 0, in clk_core cycles
  localparam int BOUND_CYCLES = 255 * 128;

  class sar_bench;

    // register access helpers
    static logic [31:0] arg_shadow[3];
    static bit arg_known[3];

    static task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit completed);
      int ticket;
      ticket = sar_link::reg_submit(write, address, data, 0, 1, 0, 0);
      while (sar_link::reg_tickets_served < ticket)
        @(reg_served);
      read_data = sar_link::reg_response_data[ticket];
      completed = sar_link::reg_response_completed[ticket];
    endtask

    static task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
      int ticket;
      ticket = sar_link::reg_submit(1, address, data, 0, 0, 0, 0);
      while (sar_link::reg_tickets_served < ticket)
        @(reg_served);
    endtask

    static task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
      int ticket;
      ticket = sar_link::reg_submit(0, address, 0, 0, 0, 0, 0);
      while (sar_link::reg_tickets_served < ticket)
        @(reg_served);
      data = sar_link::reg_response_data[ticket];
    endtask

    static task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
      int ticket;
      ticket = sar_link::reg_submit(0, address, 0, 1, 0, expected, mask);
      while (sar_link::reg_tickets_served < ticket)
        @(reg_served);
    endtask

    // one command: arguments that changed, the code, then polls until it is no longer busy
    static task automatic command(input int code, input logic [31:0] arg0, input logic [31:0] arg1,
                                  input logic [31:0] arg2, input int used, input int results,
                                  output logic [3:0] status, output logic [31:0] result0,
                                  output logic [31:0] result1, output logic [31:0] result2);
      logic [31:0] args[3];
      logic [31:0] data;
      int polls;
      args[0] = arg0;
      args[1] = arg1;
      args[2] = arg2;
      for (int i = 0; i < 3; i++)
        if (used > i && (!arg_known[i] || arg_shadow[i] !== args[i])) begin
          reg_write(REG_CMD_ARG0 + 12'(4 * i), args[i]);
          arg_shadow[i] = args[i];
          arg_known[i] = 1;
        end
      reg_write(REG_CMD, 32'(code));
      polls = 0;
      reg_read(REG_CMD_STATUS, data);
      while (data[0] && polls <= 2000) begin
        polls++;
        reg_read(REG_CMD_STATUS, data);
      end
      if (data[0])
        sar_model::fail($sformatf("command %0d stays busy", code));
      if (data[8])
        sar_model::fail($sformatf("command %0d: overrun flag set", code));
      status = data[7:4];
      result0 = 0;
      result1 = 0;
      result2 = 0;
      if (results > 0)
        reg_read(REG_CMD_RESULT0, result0);
      if (results > 1)
        reg_read(REG_CMD_RESULT0 + 12'h4, result1);
      if (results > 2)
        reg_read(REG_CMD_RESULT0 + 12'h8, result2);
    endtask

    static task automatic command_expect(input int code, input logic [31:0] arg0, input logic [31:0] arg1,
                                         input logic [31:0] arg2, input int used, input int expected);
      logic [3:0] status;
      logic [31:0] unused[3];
      command(code, arg0, arg1, arg2, used, 0, status, unused[0], unused[1], unused[2]);
      if (status != expected)
        sar_model::fail($sformatf("command %0d (%08h %08h %08h): status %0d, expected %0d", code, arg0, arg1, arg2,
                                  status, expected));
    endtask

    static task automatic tx_read(input int connection, output logic [31:0] flags, output logic [31:0] queue_word,
                           output logic [31:0] remaining);
      logic [3:0] status;
      command(CMD_TX_READ, connection, 0, 0, 1, 3, status, flags, queue_word, remaining);
      if (status != 0)
        sar_model::fail($sformatf("TX_READ %0d: status %0d", connection, status));
    endtask

    // host state
    static int txreq_log;
    static int txdone_log;
    static int rxfree_log;
    static int rxdone_log;
    static int txreq_prod;
    static int txreq_cons_seen;
    static int txdone_cons;
    static int rxfree_prod;
    static int rxfree_returned;
    static int rxdone_cons;
    static bit host_enable;
    static bit host_busy;
    static bit host_hold_txdone;
    static bit host_hold_rxdone;
    static int host_txdone_limit;
    static bit host_post_free;

    // free places a descriptor queue needs before the host refills it, and the pdus it keeps queued at most
    static int host_refill_room;
    static int host_queue_limit;

    static int unsigned rx_pool[$];
    static int unsigned rx_posted_order[$];

    static longint tx_doorbell_line[256];

    // a ring holds 2^SIZE entries, 4095 at the largest size
    static function automatic int ring_room(input int size_log);
      return (size_log >= 12) ? 4095 : (1 << size_log);
    endfunction

    static function automatic longint line_now();
      return sar_link::line_cycle[0];
    endfunction

    static task automatic wait_core(input int cycles);
      sar_link::core_waiters++;
      repeat (cycles) @(core_edge);
      sar_link::core_waiters--;
    endtask

    static task automatic wait_mgmt(input int cycles);
      sar_link::mgmt_waiters++;
      repeat (cycles) @(mgmt_edge);
      sar_link::mgmt_waiters--;
    endtask

    static task automatic wait_line();
      sar_link::line_waiters++;
      @(line_edge);
      sar_link::line_waiters--;
    endtask

    static task automatic wait_us(input real us);
      #(us * 1000.0);
    endtask

    // register values after rst_n: address, value, mask
    static logic [75:0] reset_checks[7];

    static function void init_reset_checks();
      reset_checks[0] = {REG_ID, 32'h4453_4152, 32'hFFFF_FFFF};
      reset_checks[1] = {REG_STATUS, 32'h1, 32'h3};
      reset_checks[2] = {REG_CONTROL, 32'h0, 32'hFFFF_FFFF};
      reset_checks[3] = {REG_RX_MAX_PDU, 32'hFFFF, 32'hFFFF};
      reset_checks[4] = {REG_TXREQ_CONS, 32'h0, 32'hFFF};
      reset_checks[5] = {REG_CMD_STATUS, 32'h0, 32'h1FF};
      reset_checks[6] = {12'h0FC, 32'h0, 32'hFFFF_FFFF};
    endfunction

    static task automatic configure(input int ring_log, input int done_log, input int buffer_cells, input int max_pdu,
                             input logic [1:0] nni, input int buffers);
      int unsigned address;
      int stride;
      logic [43:0] setup[12];
      txreq_log = ring_log;
      txdone_log = done_log;
      rxfree_log = (ring_log < 5) ? 5 : ring_log;
      rxdone_log = done_log;
      txreq_prod = 0;
      txreq_cons_seen = 0;
      txdone_cons = 0;
      rxfree_prod = 0;
      rxfree_returned = 0;
      rxdone_cons = 0;
      sar_traffic::rx_max_pdu_set = max_pdu;
      sar_model::rx_buffer_cells = buffer_cells;
      sar_traffic::nni_ports = {2'b00, nni};
      for (int i = 0; i < 3; i++)
        arg_known[i] = 0;
      sar_model::host_clear(TXREQ_BASE, 8 << ring_log);
      sar_model::host_clear(TXDONE_BASE, 16 << done_log);
      sar_model::host_clear(RXFREE_BASE, 8 << rxfree_log);
      sar_model::host_clear(RXDONE_BASE, 16 << done_log);
      rx_pool.delete();
      rx_posted_order.delete();
      stride = ((48 * buffer_cells + 63) / 64) * 64 + 64;
      address = RX_DATA_BASE + 32'hF00;
      for (int i = 0; i < buffers; i++) begin
        rx_pool.push_back(address);
        address += stride + 64 * sar_model::random_range(0, 3);
      end
      sar_traffic::tx_next_address = TX_DATA_BASE + 32'hFC8;

      for (int i = 0; i < 7; i++)
        reg_expect(reset_checks[i][75:64], reset_checks[i][63:32], reset_checks[i][31:0]);
      setup[0] = {REG_TXREQ_BASE, TXREQ_BASE};
      setup[1] = {REG_TXREQ_SIZE, 32'(ring_log)};
      setup[2] = {REG_TXDONE_BASE, TXDONE_BASE};
      setup[3] = {REG_TXDONE_SIZE, 32'(done_log)};
      setup[4] = {REG_RXFREE_BASE, RXFREE_BASE};
      setup[5] = {REG_RXFREE_SIZE, 32'(rxfree_log)};
      setup[6] = {REG_RXDONE_BASE, RXDONE_BASE};
      setup[7] = {REG_RXDONE_SIZE, 32'(done_log)};
      setup[8] = {REG_TXQ_BASE, TXQ_BASE};
      setup[9] = {REG_RX_BUF_CELLS, 32'(buffer_cells)};
      setup[10] = {REG_RX_MAX_PDU, 32'(max_pdu)};
      setup[11] = {REG_IRQ_ENABLE, 32'hF};
      for (int i = 0; i < 12; i++)
        reg_write(setup[i][43:32], setup[i][31:0]);
      for (int i = 0; i < 12; i++)
        reg_expect(setup[i][43:32], setup[i][31:0], 32'hFFFF_FFFF);
    endtask

    static task automatic enable(input bit tx, input bit rx);
      reg_write(REG_CONTROL, {28'h0, sar_traffic::nni_ports[1:0], rx, tx});
    endtask

    // receive connections

    static task automatic rx_connect(input int connection, input logic [28:0] key);
      sar_traffic::rx_key_of[connection] = key;
      command_expect(CMD_RX_OPEN, connection, 0, 0, 1, 0);
      command_expect(CMD_LOOKUP_INSERT, key, connection, 0, 2, sar_model::lookup_insert(key, 9'(connection)));
    endtask

    // transmit connections
    static task automatic tx_connect(input int connection, input int port, input int priority_level,
                              input logic [31:0] header, input int interval);
      sar_model::host_clear(TXQ_BASE + 256 * connection, 256);
      sar_traffic::tx_posted[connection] = 0;
      sar_traffic::tx_completed[connection] = 0;
      sar_traffic::tx_jobs[connection].delete();
      sar_traffic::tx_want_request[connection] = 0;
      sar_traffic::tx_hold_posting[connection] = 0;
      command_expect(CMD_TX_OPEN, {20'h0, 2'(priority_level), 2'(port), 8'(connection)}, header, interval, 3, 0);
      sar_model::tx_define(connection, port, header, interval);
    endtask

    // descriptors and requests
    static task automatic host_post_tx();
      bit changed;
      bit full;
      int unsigned entry;
      logic [31:0] cons;
      tx_job_t job;
      byte_queue_t data;
      payload_t cells[$];
      logic [31:0] tag;
      int index;
      changed = 0;
      for (int c = 0; c < 256; c++) begin
        if (16 - (sar_traffic::tx_posted[c] - sar_traffic::tx_completed[c]) < host_refill_room)
          continue;
        while (sar_traffic::tx_hold_posting[c] == 0 && sar_traffic::tx_jobs[c].size() > 0 &&
               sar_traffic::tx_posted[c] - sar_traffic::tx_completed[c] < host_queue_limit) begin
          job = sar_traffic::tx_jobs[c].pop_front();
          index = sar_traffic::tx_posted[c] % 16;
          entry = TXQ_BASE + 256 * c + 16 * index;
          tag = {8'(c), 24'(sar_traffic::tx_posted[c] + 1) ^ 24'h5A5A00};
          data.delete();
          for (int i = 0; i < int'(job.length); i++)
            data.push_back(sar_model::host_read8(job.address + i));
          sar_model::tx_expect_pdu(c, data, job.uu, job.cpi, index, tag, int'($signed(job.error_cell)), line_now());
          if (sar_model::tx_lenient[c])
            sar_model::count_range(CNT_TX_PDUS, 0, 1);
          else if (int'($signed(job.error_cell)) < 0)
            sar_model::count_exact(CNT_TX_PDUS, 1);
          if (job.rx_echo) begin
            sar_model::aal5_build(data, job.uu, job.cpi, job.length, 0, cells);
            sar_model::rx_expect_pdu(job.rx_connection, cells, cells.size(), 8'h00, 8'hFF,
                                     {job.cpi, job.uu, job.length}, 1, 0);
            sar_model::count_exact(CNT_RX_PDUS, 1);
            sar_model::count_exact(CNT_RX_CELLS0 + sar_model::tx_port[c], cells.size());
            sar_model::irq_expected[1] = 1;
          end
          sar_model::host_write32(entry, job.address);
          sar_model::host_write32(entry + 4, {job.cpi, job.uu, job.length});
          sar_model::host_write32(entry + 12, tag);
          sar_model::host_write32(entry + 8, ((sar_traffic::tx_posted[c] / 16) % 2 == 0) ? 32'h1 : 32'h0);
          sar_traffic::tx_posted[c]++;
          sar_traffic::tx_want_request[c] = 1;
        end
      end
      full = 0;
      for (int c = 0; c < 256; c++) begin
        if (sar_traffic::tx_want_request[c] && !full && txreq_prod - txreq_cons_seen >= ring_room(txreq_log)) begin
          reg_read(REG_TXREQ_CONS, cons);
          txreq_cons_seen = txreq_prod - ((txreq_prod - int'(cons[11:0])) & 12'hFFF);
          full = (txreq_prod - txreq_cons_seen >= ring_room(txreq_log));
        end
        if (sar_traffic::tx_want_request[c] && !full) begin
          sar_model::host_write32(TXREQ_BASE + 8 * (txreq_prod % (1 << txreq_log)), c);
          sar_model::host_write32(TXREQ_BASE + 8 * (txreq_prod % (1 << txreq_log)) + 4, 32'h0);
          txreq_prod++;
          sar_traffic::tx_want_request[c] = 0;
          tx_doorbell_line[c] = line_now();
          changed = 1;
        end
      end
      if (changed)
        reg_write(REG_TXREQ_PROD, txreq_prod & 12'hFFF);
    endtask

    static task automatic host_take_done();
      int unsigned entry;
      logic [31:0] words[4];
      bit phase;
      bit changed;
      changed = 0;
      entry = TXDONE_BASE + 16 * (txdone_cons % (1 << txdone_log));
      phase = ((txdone_cons >> txdone_log) % 2 == 0);
      words[0] = sar_model::host_read32(entry);
      while (words[0][31] === phase && !host_hold_txdone &&
             (host_txdone_limit < 0 || txdone_cons < host_txdone_limit)) begin
        for (int i = 1; i < 4; i++)
          words[i] = sar_model::host_read32(entry + 4 * i);
        sar_model::tx_done_seen(words[0], words[1], words[2], words[3]);
        sar_traffic::tx_completed[words[0][7:0]]++;
        sar_model::irq_done_entry(0);
        txdone_cons++;
        changed = 1;
        entry = TXDONE_BASE + 16 * (txdone_cons % (1 << txdone_log));
        phase = ((txdone_cons >> txdone_log) % 2 == 0);
        words[0] = sar_model::host_read32(entry);
      end
      if (changed)
        reg_write(REG_TXDONE_CONS, txdone_cons & 12'hFFF);
      changed = 0;
      entry = RXDONE_BASE + 16 * (rxdone_cons % (1 << rxdone_log));
      phase = ((rxdone_cons >> rxdone_log) % 2 == 0);
      words[0] = sar_model::host_read32(entry);
      while (words[0][31] === phase && !host_hold_rxdone) begin
        for (int i = 1; i < 4; i++)
          words[i] = sar_model::host_read32(entry + 4 * i);
        sar_model::rx_done_seen(words[0], words[1], words[2], words[3]);
        rx_pool.push_back(words[1]);
        rxfree_returned++;
        sar_model::irq_done_entry(1);
        rxdone_cons++;
        changed = 1;
        entry = RXDONE_BASE + 16 * (rxdone_cons % (1 << rxdone_log));
        phase = ((rxdone_cons >> rxdone_log) % 2 == 0);
        words[0] = sar_model::host_read32(entry);
      end
      if (changed)
        reg_write(REG_RXDONE_CONS, rxdone_cons & 12'hFFF);
    endtask

    static task automatic host_post_buffers();
      bit changed;
      int unsigned address;
      changed = 0;
      while (host_post_free && rx_pool.size() > 0 && rxfree_prod - rxfree_returned < ring_room(rxfree_log)) begin
        address = rx_pool.pop_front();
        sar_model::host_write32(RXFREE_BASE + 8 * (rxfree_prod % (1 << rxfree_log)), address);
        sar_model::host_write32(RXFREE_BASE + 8 * (rxfree_prod % (1 << rxfree_log)) + 4, 32'h0);
        sar_model::rx_buffer_posted[address] = 1;
        rx_posted_order.push_back(address);
        rxfree_prod++;
        changed = 1;
      end
      if (changed)
        reg_write(REG_RXFREE_PROD, rxfree_prod & 12'hFFF);
    endtask

    static task automatic host_service();
      host_busy = 1;
      host_take_done();
      host_post_buffers();
      host_post_tx();
      host_busy = 0;
    endtask

    static bit host_request;

    static task host_thread();
      host_enable = 0;
      host_busy = 0;
      host_request = 0;
      forever begin
        for (int i = 0; i < 20 && !host_request; i++)
          #50.0;
        if ((host_enable || host_request) && drive_mgmt_rst_n === 1'b1 && drive_rst_n === 1'b1)
          host_service();
        host_request = 0;
        -> host_done;
      end
    endtask

    static task automatic host_stop();
      host_enable = 0;
      while (host_busy)
        #100.0;
    endtask

    // one pass of the host now, from the host's own process
    static task automatic host_kick();
      host_request = 1;
      while (host_request)
        @(host_done);
    endtask

    // ring indices of host and block, for a report after a stall
    static task automatic dump_rings();
      logic [31:0] value[4];
      reg_read(REG_TXREQ_CONS, value[0]);
      reg_read(REG_TXDONE_PROD, value[1]);
      reg_read(REG_RXFREE_CONS, value[2]);
      reg_read(REG_RXDONE_PROD, value[3]);
      $display("rings: request %0d/%0d, transmit done %0d/%0d, free %0d/%0d, receive done %0d/%0d (block/host)",
               value[0], txreq_prod & 12'hFFF, value[1], txdone_cons & 12'hFFF, value[2], rxfree_prod & 12'hFFF,
               value[3], rxdone_cons & 12'hFFF);
    endtask

    static task automatic wait_drain(input real limit_us, input string what);
      realtime start;
      bit drained;
      start = $realtime;
      drained = 0;
      while (!drained && $realtime - start <= limit_us * 1000.0) begin
        wait_us(2.0);
        drained = sar_model::rx_pending() == 0 && sar_model::tx_pending() == 0 && sar_model::rx_source[0].size() == 0 &&
                  sar_model::rx_source[1].size() == 0 && sar_traffic::jobs_left() == 0;
      end
      if (!drained) begin
        sar_model::fail($sformatf("%s: not drained after %0.0f us (%0d rx pdus, %0d tx cells and done entries, %0d jobs, %0d+%0d source cells)",
                                  what, limit_us, sar_model::rx_pending(), sar_model::tx_pending(), sar_traffic::jobs_left(),
                                  sar_model::rx_source[0].size(), sar_model::rx_source[1].size()));
        dump_rings();
      end
      // let late and extra output show up
      wait_us(8.0);
      if (host_enable) begin
        host_stop();
        host_kick();
        host_enable = 1;
      end
    endtask

    static task automatic check_counters();
      logic [31:0] value;
      logic [31:0] status;
      logic [31:0] enable_mask;
      int unsigned low;
      int unsigned high;
      int unsigned pulses;
      for (int k = 0; k < 17; k++) begin
        reg_read(REG_COUNTERS + 12'(4 * k), value);
        low = sar_model::counter_low[k];
        high = sar_model::counter_high[k];
        if (k == CNT_TX_CELLS0 || k == CNT_TX_CELLS0 + 1) begin
          low += sar_model::tx_cells_total[k - CNT_TX_CELLS0];
          high += sar_model::tx_cells_total[k - CNT_TX_CELLS0];
        end
        if (k == CNT_REASM_WRITEBACK || k == CNT_SEG_WRITEBACK) begin
          if (value > 8)
            sar_model::fail($sformatf("counter %0d: state write-back took %0d core cycles", k, value));
        end else if (value < low || value > high) begin
          sar_model::fail($sformatf("counter %0d is %0d, expected %0d..%0d", k, value, low, high));
        end

        // one gated clock pulse per event; counter 16 may take two events in one pulse
        if (sar_link::gate_checks && k != CNT_REASM_WRITEBACK && k != CNT_SEG_WRITEBACK) begin
          pulses = sar_link::counter_pulses[k];
          if ((k == CNT_SHORT) ? (pulses > value || value > 2 * pulses) : (pulses != value))
            sar_model::fail($sformatf("counter %0d: %0d pulses of its gated clock for a count of %0d", k, pulses, value));
        end
      end
      reg_read(REG_IRQ_STATUS, status);
      if ((status[3:0] & sar_model::irq_care) !== (sar_model::irq_expected & sar_model::irq_care))
        sar_model::fail($sformatf("IRQ_STATUS %01h, expected %01h under mask %01h", status[3:0], sar_model::irq_expected, sar_model::irq_care));
      reg_read(REG_IRQ_ENABLE, enable_mask);
      wait_core(8);
      if (sar_link::irq_seen !== |(status[3:0] & enable_mask[3:0]))
        sar_model::fail($sformatf("irq %b with IRQ_STATUS %01h and IRQ_ENABLE %01h", sar_link::irq_seen, status[3:0], enable_mask[3:0]));
    endtask

    static task automatic apply_reset();
      drive_rst_n = 1'b0;
      drive_mgmt_rst_n = 1'b0;
      wait_core(20);
      sar_traffic::model_reset();
      #(sar_link::period_ns * 0.37);
      drive_rst_n = 1'b1;
      #3.1;
      drive_mgmt_rst_n = 1'b1;
    endtask

    static function automatic int latency_cycles(input real ns);
      return int'(ns / sar_link::period_ns + 0.5);
    endfunction

    static task automatic set_latency(input real payload_ns, input real descriptor_ns, input real ring_ns);
      sar_link::axi_read_latency[0] = latency_cycles(payload_ns);
      sar_link::axi_read_latency[1] = latency_cycles(descriptor_ns);
      sar_link::axi_read_latency[2] = latency_cycles(ring_ns);
    endtask

    static function automatic real watchdog_us(input string name);
      case (name)
        "lengths":  return 6000.0;
        "workload": return 3000.0;
        "lookup":   return 3500.0;
        "moderation": return 4000.0;
        "tx_share": return 4000.0;
        "tx_rate":  return 24000.0;
        "commands": return 3000.0;
        default:    return 2500.0;
      endcase
    endfunction

    static bit done;

    static task automatic wait_done(input int limit_us, input string what);
      realtime start;
      start = $realtime;
      while (!done && $realtime - start <= limit_us * 1000.0)
        wait_us(0.5);
      if (!done)
        sar_model::fail($sformatf("timed out waiting for %s", what));
    endtask

    static task automatic finish_run(input string what, input real limit_us);
      wait_drain(limit_us, what);
      sar_model::count_exact(CNT_AXI_ERRORS, sar_model::axi_error_bursts);
      if (sar_model::axi_error_bursts > 0)
        sar_model::irq_expected[2] = 1;
      check_counters();
      if (sar_model::tx_pending() != 0 || sar_model::rx_pending() != 0)
        sar_model::fail($sformatf("%s: %0d transmit and %0d receive expectations left", what, sar_model::tx_pending(), sar_model::rx_pending()));
    endtask

    static task automatic test_workload();
      int rx_connections[$];
      int connection;
      bit started;
      logic [31:0] reasm;
      logic [31:0] seg;
      int gap;
      int cells;
      apply_reset();
      configure(8, 8, 4, 16'hFFFF, 2'b10, 220);
      set_latency(4000.0, 4000.0, 4000.0);
      sar_link::axi_read_jitter = latency_cycles(150.0);
      sar_link::axi_reorder = 1;

      // 40 receive and 40 transmit connections
      for (int p = 0; p < 2; p++)
        for (int i = 0; i < 20; i++) begin
          connection = 100 + 20 * p + i;
          rx_connect(connection, sar_traffic::new_key(p));
          rx_connections.push_back(connection);
        end
      // transmit connections alternate between the ports, so that both start together
      for (int i = 0; i < 40; i++) begin
        connection = i + 1;
        if (i < 2)
          tx_connect(connection, i % 2, 3, sar_traffic::tx_header_for(connection, i % 2), 1);
        else if (i < 4)
          tx_connect(connection, i % 2, 0, sar_traffic::tx_header_for(connection, i % 2), 1);
        else
          tx_connect(connection, i % 2, sar_model::random_range(1, 3), sar_traffic::tx_header_for(connection, i % 2),
                     sar_model::random_range(2, 8));
        sar_model::tx_stream[connection] = (i < 2);
      end
      enable(1, 1);

      // transmit work: a backlog of mostly single-cell pdus, one back-to-back burst, the rest spread out
      for (int p = 0; p < 2; p++) begin
        for (int i = 0; i < 40; i++)
          sar_traffic::tx_job(1 + p, (i % 12 == 5) ? sar_model::random_range(100, 300) : sar_model::random_range(1, 40), -1,
                              0, 0);
        sar_traffic::tx_job(3 + p, 600, -1, 0, 0);
      end
      for (int c = 5; c <= 40; c++)
        sar_traffic::tx_jobs_random(c, 2, 1, 120);

      // receive work at full rate, with a back-to-back pdu in the middle
      for (int p = 0; p < 2; p++) begin
        int port_connections[$];
        for (int i = 0; i < 20; i++)
          port_connections.push_back(100 + 20 * p + i);
        sar_traffic::rx_pdus_random(port_connections, 20, 1, 200);
        sar_traffic::rx_flush_lanes(p);
        sar_traffic::rx_pdu(100 + 20 * p + 7, 950, GOOD, 0, -1);
        sar_traffic::rx_flush_lanes(p);
        sar_traffic::rx_pdus_random(port_connections, 20, 1, 250);
        sar_traffic::rx_flush_lanes(p);
      end
      host_enable = 1;

      // measure once all four streams run
      started = 0;
      for (int i = 0; i < 4000 && !started; i++) begin
        wait_us(0.5);
        started = sar_link::rx_cells_taken[0] >= 4 && sar_link::rx_cells_taken[1] >= 4 && sar_model::tx_cells_total[0] >= 4 &&
                  sar_model::tx_cells_total[1] >= 4;
      end
      if (!started)
        sar_model::fail("workload: a stream never started");
      sar_link::start_measure(0);
      sar_link::start_measure(1);
      wait_us(150.0);
      sar_traffic::tx_job(3, 600, -1, 0, 0);
      sar_traffic::tx_job(4, 600, -1, 0, 0);
      finish_run("workload", 1500.0);

      gap = sar_link::rx_gap_max[0];
      if (sar_link::tx_gap_max[0] > gap) gap = sar_link::tx_gap_max[0];
      if (sar_link::rx_gap_max[1] > gap) gap = sar_link::rx_gap_max[1];
      if (sar_link::tx_gap_max[1] > gap) gap = sar_link::tx_gap_max[1];
      cells = sar_link::rx_cells_measured[0];
      if (sar_link::tx_cells_measured[0] < cells) cells = sar_link::tx_cells_measured[0];
      if (sar_link::rx_cells_measured[1] < cells) cells = sar_link::rx_cells_measured[1];
      if (sar_link::tx_cells_measured[1] < cells) cells = sar_link::tx_cells_measured[1];
      reg_read(REG_COUNTERS + 4 * CNT_REASM_WRITEBACK, reasm);
      reg_read(REG_COUNTERS + 4 * CNT_SEG_WRITEBACK, seg);
      $display("streams: rx0 %0d cells gap %0d, tx0 %0d gap %0d, rx1 %0d gap %0d, tx1 %0d gap %0d",
               sar_link::rx_cells_measured[0], sar_link::rx_gap_max[0], sar_link::tx_cells_measured[0], sar_link::tx_gap_max[0],
               sar_link::rx_cells_measured[1], sar_link::rx_gap_max[1], sar_link::tx_cells_measured[1], sar_link::tx_gap_max[1]);
      $display("FIGURE cell_gap_max_line_cycles %0d", gap);
      $display("FIGURE state_writeback_max_core_cycles %0d", (reasm > seg) ? reasm : seg);
      $display("FIGURE workload_cells_min_stream %0d", cells);
      if (reasm == 0 || seg == 0)
        sar_model::fail("workload: a state write-back counter stayed 0");
      if (sar_link::gate_checks)
        check_cache_entries();
    endtask

    // with more connections than cache entries, every entry of both state caches has been loaded
    static task automatic check_cache_entries();
      string names[2];
      int loaded;
      names = '{"receive", "transmit"};
      for (int store = 0; store < 2; store++) begin
        loaded = 0;
        for (int i = 0; i < sar_link::store_entries[store]; i++)
          loaded += int'(sar_link::entry_loaded[store][i]);
        $display("%s state cache: %0d of %0d entries loaded", names[store], loaded, sar_link::store_entries[store]);
        if (sar_link::store_entries[store] == 0 || loaded != sar_link::store_entries[store])
          sar_model::fail($sformatf("%s state cache: %0d of %0d entries loaded", names[store], loaded,
                                    sar_link::store_entries[store]));
      end
    endtask

    // transmit lengths checked by the model and by the block's own receive path through a loopback
    static task automatic test_lengths();
      int lengths[6];
      logic [31:0] header_long;
      logic [31:0] header_short;
      longint doorbell;
      lengths = '{1, 40, 41, 48, 88, 9180};
      apply_reset();
      configure(6, 6, 255, 16'hFFFF, 2'b00, 30);
      set_latency(1000.0, 1000.0, 1000.0);
      sar_link::tx_loopback[0] = 1;
      sar_link::tx_loopback[1] = 1;
      header_long = {4'hA, 8'h12, 16'h0345, 4'h0};
      header_short = {4'h5, 8'hE7, 16'hBEEF, 4'h0};
      tx_connect(3, 0, 0, header_long, 1);
      tx_connect(9, 1, 0, header_short, 1);
      sar_model::tx_stream[9] = 1;
      rx_connect(5, {1'b0, 4'h0, header_long[27:20], header_long[19:4]});
      rx_connect(6, {1'b1, 4'h0, header_short[27:20], header_short[19:4]});
      enable(1, 1);
      host_enable = 1;

      // two pdus queued on the long connection, then a request for the other port
      sar_traffic::tx_job(3, 65535, -1, 1, 5);
      sar_traffic::tx_job(3, 1, -1, 1, 5);
      wait_us(30.0);
      foreach (lengths[i])
        sar_traffic::tx_job(9, lengths[i], -1, 1, 6);
      wait_us(3.0);
      doorbell = tx_doorbell_line[9];
      for (int i = 0; i < 200 && sar_model::tx_first_cell_time[9] < 0; i++)
        wait_us(0.5);
      if (sar_model::tx_first_cell_time[9] < 0 || sar_model::tx_first_cell_time[9] - doorbell > 800)
        sar_model::fail($sformatf("lengths: first cell of port 1 came %0d line cycles after its request",
                       sar_model::tx_first_cell_time[9] - doorbell));
      sar_link::start_measure(1);
      finish_run("lengths", 5000.0);
      $display("port 1 transmit: %0d cells, longest gap %0d line cycles", sar_link::tx_cells_measured[1], sar_link::tx_gap_max[1]);
      if (sar_link::tx_gap_max[1] > 53)
        sar_model::fail($sformatf("lengths: port 1 gap of %0d line cycles behind the long connection", sar_link::tx_gap_max[1]));
    endtask

    // receive buffer full
    // With the free-ring read held, the first cell waits in reassembly for its buffer and nothing more
    // leaves the receive buffer, so the ports deliver 37 cells between them (36 in the buffer) and the
    // next one waits in the framer.
    static task automatic check_rx_capacity(input int connections[2][4]);
      int taken;
      int quiet;
      for (int p = 0; p < 2; p++) begin
        for (int i = 0; i < 4; i++)
          sar_traffic::rx_pdu(connections[p][i], 200, GOOD, i, -1);
        sar_traffic::rx_flush_lanes(p);
      end
      taken = -1;
      quiet = 0;
      for (int i = 0; i < 100 && quiet < 8; i++) begin
        wait_us(2.65);
        if (sar_link::rx_cells_taken[0] + sar_link::rx_cells_taken[1] == taken) begin
          quiet++;
        end else begin
          taken = sar_link::rx_cells_taken[0] + sar_link::rx_cells_taken[1];
          quiet = 0;
        end
      end
      $display("free-ring read held: %0d cells taken (%0d and %0d), %0d waiting in the framer", taken,
               sar_link::rx_cells_taken[0], sar_link::rx_cells_taken[1],
               sar_model::rx_source[0].size() + sar_model::rx_source[1].size());
      if (taken != 37)
        sar_model::fail($sformatf("%0d cells taken with the free-ring read held, expected 36 in the receive buffer and 1 in reassembly",
                                  taken));
      sar_link::axi_read_stall = 0;
      wait_drain(300.0, "full receive buffer");
    endtask

    static task automatic test_rx_errors();
      int connections[2][4];
      logic [28:0] closed_key;
      int available;
      int lane;
      payload_t cells[$];
      logic [31:0] value;
      int nobuf;
      apply_reset();
      configure(5, 5, 3, 200, 2'b10, 28);
      set_latency(1500.0, 1500.0, 1500.0);
      for (int p = 0; p < 2; p++)
        for (int i = 0; i < 4; i++) begin
          connections[p][i] = 200 + 10 * p + i;
          rx_connect(connections[p][i], sar_traffic::new_key(p));
        end
      closed_key = sar_traffic::new_key(0);
      command_expect(CMD_LOOKUP_INSERT, closed_key, 220, 0, 2, sar_model::lookup_insert(closed_key, 9'd220));
      sar_link::axi_read_stall = 1;
      enable(0, 1);
      host_enable = 1;
      check_rx_capacity(connections);

      // errors of every kind on both ports
      for (int p = 0; p < 2; p++) begin
        sar_traffic::rx_pdu(connections[p][0], 30, GOOD, 0, -1);
        sar_traffic::rx_pdu(connections[p][1], 100, CRC_ERROR, 1, -1);
        sar_traffic::rx_pdu(connections[p][2], 90, LENGTH_LONG, 2, -1);
        sar_traffic::rx_pdu(connections[p][3], 130, LENGTH_SHORT, 3, -1);
        sar_traffic::rx_pdu(connections[p][0], 20, LENGTH_ZERO, 0, -1);
        sar_traffic::rx_pdu(connections[p][1], 300, GOOD, 1, -1);
        sar_traffic::rx_pdu(connections[p][2], 200, GOOD, 2, 1);
        sar_traffic::rx_stray_cell(sar_traffic::new_key(p), 4);
        if (p == 0)
          sar_traffic::rx_stray_cell(closed_key, 4);
        sar_traffic::rx_short_cell(sar_traffic::rx_key_of[connections[p][3]], 3, 20 + 10 * p);
        sar_traffic::rx_pdu(connections[p][3], 60, GOOD, 3, -1);
        sar_traffic::rx_pdu(connections[p][0], 48, CRC_ERROR, 0, -1);
        sar_traffic::rx_pdu(connections[p][1], 95, GOOD, 1, 0);
        sar_traffic::rx_flush_lanes(p);
      end
      wait_drain(600.0, "receive errors");

      // empty free ring: the host stops posting, every buffer it gave is used up
      host_post_free = 0;
      wait_us(5.0);
      available = rxfree_prod - rxfree_returned;
      for (int i = 0; i < available; i++)
        sar_traffic::rx_pdu(connections[0][0], sar_model::random_range(1, 40), GOOD, 0, -1);
      sar_traffic::rx_flush_lanes(0);
      wait_drain(400.0, "free ring use");

      // with no buffer the whole pdu goes, and later cells and commands carry on
      nobuf = 0;
      for (int i = 0; i < 2; i++) begin
        sar_model::aal5_build(sar_model::random_bytes(10), 8'h0, 8'h0, 10, 0, cells);
        sar_traffic::rx_raw_cell(connections[0][1], cells[0], 1, 1);
        nobuf++;
      end
      sar_model::aal5_build(sar_model::random_bytes(120), 8'h1, 8'h2, 120, 0, cells);
      sar_traffic::rx_raw_cell(connections[0][2], cells[0], 0, 2);
      sar_traffic::rx_raw_cell(connections[0][2], cells[1], 0, 2);
      nobuf += 2;
      sar_model::aal5_build(sar_model::random_bytes(60), 8'h3, 8'h4, 60, 0, cells);
      sar_traffic::rx_raw_cell(connections[0][3], cells[0], 0, 3);
      nobuf++;
      sar_traffic::rx_flush_lanes(0);
      sar_model::count_exact(CNT_NOBUF, nobuf);
      sar_model::irq_expected[3] = 1;
      for (int i = 0; i < 30 && sar_model::rx_source[0].size() > 0; i++)
        wait_us(1.0);
      wait_us(10.0);
      reg_read(REG_COUNTERS + 4 * CNT_NOBUF, value);
      if (value != nobuf)
        sar_model::fail($sformatf("rx_nobuf is %0d with the free ring empty, expected %0d", value, nobuf));
      command_expect(CMD_LOOKUP_QUERY, sar_traffic::rx_key_of[connections[0][1]], 0, 0, 1, 0);

      // buffers again: the end of the discarded pdu is still dropped, the next pdu is whole
      host_post_free = 1;
      wait_us(15.0);
      sar_model::aal5_build(sar_model::random_bytes(120), 8'h1, 8'h2, 120, 0, cells);
      sar_traffic::rx_raw_cell(connections[0][2], cells[2], 1, 2);
      sar_model::count_exact(CNT_NOBUF, 1);
      sar_traffic::rx_pdu(connections[0][2], 70, GOOD, 2, -1);
      sar_traffic::rx_pdu(connections[0][1], 70, GOOD, 1, -1);

      // the connection left in discard recovers by close and open
      command_expect(CMD_RX_CLOSE, connections[0][3], 0, 0, 1, 0);
      command_expect(CMD_RX_OPEN, connections[0][3], 0, 0, 1, 0);
      sar_traffic::rx_pdu(connections[0][3], 70, GOOD, 3, -1);
      sar_traffic::rx_flush_lanes(0);
      finish_run("receive errors", 1500.0);
    endtask

    // the rise of axi_errors since the last call against the model's error bursts, at a quiet time
    static int axi_errors_seen;
    static int axi_bursts_seen;

    static task automatic expect_axi_errors(input string what);
      logic [31:0] value;
      reg_read(REG_COUNTERS + 12'(4 * CNT_AXI_ERRORS), value);
      if (int'(value) - axi_errors_seen != sar_model::axi_error_bursts - axi_bursts_seen)
        sar_model::fail($sformatf("%s: axi_errors rose by %0d, expected %0d", what, int'(value) - axi_errors_seen,
                                  sar_model::axi_error_bursts - axi_bursts_seen));
      axi_errors_seen = value;
      axi_bursts_seen = sar_model::axi_error_bursts;
    endtask

    static task automatic test_axi_errors();
      int buffer_index;
      logic [31:0] address;
      int cuts;
      apply_reset();
      axi_errors_seen = 0;
      axi_bursts_seen = 0;
      configure(4, 5, 8, 16'hFFFF, 2'b00, 24);
      set_latency(2000.0, 2000.0, 2000.0);
      sar_link::axi_reorder = 1;
      tx_connect(11, 0, 0, sar_traffic::tx_header_for(11, 0), 1);
      tx_connect(12, 1, 0, sar_traffic::tx_header_for(12, 1), 1);
      tx_connect(13, 0, 1, sar_traffic::tx_header_for(13, 0), 1);
      rx_connect(300, sar_traffic::new_key(1));
      rx_connect(301, sar_traffic::new_key(0));
      enable(1, 1);
      host_enable = 1;

      // payload read error on cell 3 of a 10-cell pdu, with later cells in flight; the next pdu is clean
      sar_traffic::tx_job(11, 470, 3, 0, 0);
      sar_traffic::tx_job(11, 100, -1, 0, 0);
      sar_model::count_exact(CNT_TX_ABORTS, 1);

      // descriptor read error: the connection waits for the next request
      sar_model::axi_fault_add(TXQ_BASE + 256 * 12, 16, 0, 1, 2'b11);
      sar_traffic::tx_job(12, 60, -1, 0, 0);
      wait_us(30.0);
      if (sar_model::tx_expect[12].size() == 0)
        sar_model::fail("axi errors: a pdu was sent from a descriptor read that failed");
      host_stop();
      sar_traffic::tx_want_request[12] = 1;
      host_kick();
      host_enable = 1;

      // request ring read error: read again from the same index after the next doorbell
      host_stop();
      sar_model::axi_fault_add(TXREQ_BASE + 8 * (txreq_prod % (1 << txreq_log)), 8, 0, 1, 2'b10);
      sar_traffic::tx_job(13, 100, -1, 0, 0);
      host_kick();
      wait_us(25.0);
      if (sar_model::tx_expect[13].size() == 0)
        sar_model::fail("axi errors: a request from a failed ring read was served");
      reg_write(REG_TXREQ_PROD, txreq_prod & 12'hFFF);
      host_enable = 1;
      wait_drain(400.0, "transmit errors");

      // free ring read error at a quiet time, then the doorbell again
      host_stop();
      for (int i = 0; i < 3; i++)
        sar_model::axi_fault_add(RXFREE_BASE + 8 * ((rxfree_prod + i) % (1 << rxfree_log)), 8, 0, 1, 2'b10);
      host_kick();
      wait_us(10.0);
      reg_write(REG_RXFREE_PROD, rxfree_prod & 12'hFFF);
      wait_us(10.0);
      reg_write(REG_RXFREE_PROD, rxfree_prod & 12'hFFF);
      host_enable = 1;
      wait_us(10.0);

      // payload write error on the buffer of the second of three pdus
      buffer_index = rxfree_returned + 1;
      address = rx_posted_order[buffer_index];
      sar_model::axi_fault_add(address, 48, 1, 1, 2'b10);
      sar_traffic::rx_pdu(300, 100, GOOD, 0, -1);
      sar_traffic::rx_pdu(300, 200, GOOD, 0, -1);
      sar_model::rx_pdu_expect[300][sar_model::rx_pdu_expect[300].size() - 1].status = RX_AXI;
      sar_model::rx_pdu_expect[300][sar_model::rx_pdu_expect[300].size() - 1].content_care = 1'b0;
      sar_traffic::rx_pdu(300, 150, GOOD, 0, -1);
      sar_traffic::rx_flush_lanes(1);
      wait_drain(300.0, "receive write error");
      sar_traffic::rx_pdu(301, 150, GOOD, 0, -1);
      sar_traffic::rx_flush_lanes(0);
      wait_drain(300.0, "receive after the write error");
      expect_axi_errors("axi errors before the beat errors");

      // A payload burst with the error on beat 2 only, so that its last beat is OKAY. The pdu starts a
      // 4 KB page, so each cell is one burst.
      sar_link::axi_beat_errors = 1;
      sar_traffic::tx_next_address = (sar_traffic::tx_next_address | 32'hFFF) + 1;
      cuts = sar_link::axi_error_cuts;
      sar_traffic::tx_job(11, 200, 2, 0, 0);
      sar_model::count_exact(CNT_TX_ABORTS, 1);
      wait_drain(100.0, "error on a middle beat");
      expect_axi_errors("error on a middle beat");
      if (sar_link::axi_error_cuts != cuts)
        sar_model::fail("axi errors: the burst with the error on a middle beat was cut by another id");

      // Errors on beats 2 to 5, and connection 12's request ring read given whole after beat 2. The last
      // beat fails too, so that an error counted for the clean burst shows as a second error rather than
      // taking the place of the first.
      sar_link::axi_error_cut = 1;
      cuts = sar_link::axi_error_cuts;
      sar_traffic::tx_job(11, 200, 1, 0, 0);
      sar_model::axi_fault_add(sar_traffic::tx_jobs[11][$].address + 48 + 24, 24, 0, 1, 2'b10);
      sar_model::count_exact(CNT_TX_ABORTS, 1);
      for (int i = 0; i < 200 && !sar_link::axi_error_held; i++)
        wait_us(0.1);
      sar_traffic::tx_job(12, 40, -1, 0, 0);
      wait_drain(100.0, "error burst cut by another id");
      expect_axi_errors("error burst cut by another id");
      $display("axi errors: %0d clean bursts ended inside the open error burst", sar_link::axi_error_cuts - cuts);
      if (sar_link::axi_error_cuts == cuts)
        sar_model::fail("axi errors: no burst of another id ended inside the open error burst");
      sar_link::axi_error_cut = 0;
      sar_link::axi_beat_errors = 0;
      finish_run("axi errors", 1500.0);
    endtask

    static task automatic start_traffic(input int rx_pdus, input int tx_pdus);
      int connections[$];
      for (int p = 0; p < 2; p++) begin
        connections.delete();
        for (int i = 0; i < 2; i++) begin
          rx_connect(400 + 2 * p + i, sar_traffic::new_key(p));
          connections.push_back(400 + 2 * p + i);
          tx_connect(100 + 2 * p + i, p, i, sar_traffic::tx_header_for(100 + 2 * p + i, p), 1 + i);
        end
        sar_traffic::rx_pdus_random(connections, rx_pdus, 1, 200);
        for (int i = 0; i < 2; i++)
          sar_traffic::tx_jobs_random(100 + 2 * p + i, tx_pdus, 1, 150);
      end
      enable(1, 1);
      sar_traffic::rx_flush_lanes(0);
      sar_traffic::rx_flush_lanes(1);
      host_enable = 1;
    endtask

    static task automatic reset_pulse(input int cycles);
      drive_rst_n = 1'b0;
      wait_core(cycles);
      #(sar_link::period_ns * 0.41);
      drive_rst_n = 1'b1;
    endtask

    // writable registers and the bits they hold: address, mask
    static logic [43:0] rw_registers[18];

    static function void init_rw_registers();
      rw_registers[0] = {REG_IRQ_ENABLE, 32'h0000_000F};
      rw_registers[1] = {REG_TXREQ_BASE, 32'hFFFF_FFF8};
      rw_registers[2] = {REG_TXREQ_SIZE, 32'h0000_000F};
      rw_registers[3] = {REG_TXREQ_PROD, 32'h0000_0FFF};
      rw_registers[4] = {REG_TXDONE_BASE, 32'hFFFF_FFF8};
      rw_registers[5] = {REG_TXDONE_SIZE, 32'h0000_000F};
      rw_registers[6] = {REG_TXDONE_CONS, 32'h0000_0FFF};
      rw_registers[7] = {REG_RXFREE_BASE, 32'hFFFF_FFF8};
      rw_registers[8] = {REG_RXFREE_SIZE, 32'h0000_000F};
      rw_registers[9] = {REG_RXFREE_PROD, 32'h0000_0FFF};
      rw_registers[10] = {REG_RXDONE_BASE, 32'hFFFF_FFF8};
      rw_registers[11] = {REG_RXDONE_SIZE, 32'h0000_000F};
      rw_registers[12] = {REG_RXDONE_CONS, 32'h0000_0FFF};
      rw_registers[13] = {REG_TXQ_BASE, 32'hFFFF_FF00};
      rw_registers[14] = {REG_RX_BUF_CELLS, 32'h0000_00FF};
      rw_registers[15] = {REG_RX_MAX_PDU, 32'h0000_FFFF};
      rw_registers[16] = {REG_CMD_ARG0, 32'hFFFF_FFFF};
      rw_registers[17] = {REG_CMD_ARG0 + 12'h4, 32'hFFFF_FFFF};
    endfunction

    // every writable register holds its fields and reads 0 elsewhere
    // CMD is left out, since a write to it starts a command.
    static task automatic check_register_patterns();
      logic [31:0] patterns[4];
      patterns = '{32'hFFFF_FFFF, 32'hAAAA_AAAA, 32'h5555_5555, 32'h0000_0000};
      init_rw_registers();
      foreach (patterns[n]) begin
        for (int i = 0; i < 18; i++)
          reg_write(rw_registers[i][43:32], patterns[n]);
        reg_write(REG_CMD_ARG0 + 12'h8, ~patterns[n]);
        for (int i = 0; i < 18; i++)
          reg_expect(rw_registers[i][43:32], patterns[n] & rw_registers[i][31:0], 32'hFFFF_FFFF);
        reg_expect(REG_CMD_ARG0 + 12'h8, ~patterns[n], 32'hFFFF_FFFF);
      end

      // control last, with both rings of each side empty
      foreach (patterns[n]) begin
        reg_write(REG_CONTROL, patterns[n]);
        reg_expect(REG_CONTROL, patterns[n] & 32'hF, 32'hFFFF_FFFF);
      end
      for (int i = 0; i < 3; i++)
        arg_known[i] = 0;
    endtask

    // in shift mode utp_clk follows clk_core, one rise per core rise
    // test_mode changes only while clk_core is low, because the select is static in use and a change
    // with clk_core high cuts a pulse short.
    static task automatic check_shift_clock();
      int rises;
      drive_rst_n = 1'b0;
      wait_core(8);
      #(sar_link::period_ns * 0.75);
      drive_test_mode = 1'b1;
      wait_core(4);
      rises = sar_link::utp_rises;
      wait_core(32);
      rises = sar_link::utp_rises - rises;
      if (rises < 31 || rises > 33)
        sar_model::fail($sformatf("shift mode: %0d utp_clk rises in 32 clk_core cycles", rises));
      #(sar_link::period_ns * 0.75);
      drive_test_mode = 1'b0;
      wait_core(8);
    endtask

    // registers in test mode, scan_en low, the clk_mgmt pin stopped
    // The shaper reads its wheel once per cell time and asserts that the data return on the clk_mem
    // schedule, which test mode breaks. The accesses therefore fit between its first two reads after
    // the sweep, whose end the first read waits for.
    static task automatic check_test_mode_registers();
      logic [31:0] value;
      realtime start;
      reg_expect(REG_ID, 32'h4453_4152, 32'hFFFF_FFFF);
      start = $realtime;
      drive_mgmt_from_core = 1'b1;
      @(mgmt_switched);
      drive_test_mode = 1'b1;
      reg_write(REG_IRQ_ENABLE, 32'hA);
      reg_write(REG_TXQ_BASE, 32'h5AC3_9600);
      reg_read(REG_ID, value);
      if (value !== 32'h4453_4152)
        sar_model::fail($sformatf("test mode: ID reads %08h", value));
      reg_expect(REG_IRQ_ENABLE, 32'hA, 32'hFFFF_FFFF);
      reg_expect(REG_TXQ_BASE, 32'h5AC3_9600, 32'hFFFF_FFFF);
      drive_mgmt_from_core = 1'b0;
      @(mgmt_switched);
      drive_test_mode = 1'b0;
      $display("test mode: entry, five register accesses and exit in %0.0f ns", $realtime - start);
    endtask

    static task automatic test_reset_core();
      logic [31:0] value;
      realtime release_time;
      apply_reset();
      check_test_mode_registers();
      check_register_patterns();
      check_shift_clock();
      apply_reset();
      configure(4, 4, 4, 16'hFFFF, 2'b00, 16);

      // reset asserted at every phase of the dividers, on and between core edges
      for (int phase = 0; phase < 4; phase++) begin
        wait_line();
        wait_core(phase);
        #(sar_link::period_ns * 0.05);
        reset_pulse(3 + phase);
        wait_core(37 + 5 * phase);
      end
      for (int i = 0; i < 4; i++) begin
        #(sar_link::period_ns * (0.23 + 0.19 * i));
        drive_rst_n = 1'b0;
        #(sar_link::period_ns * (1.3 + i));
        drive_rst_n = 1'b1;
        wait_core(11 + 3 * i);
      end

      // a write held across rst_n takes effect once the sweep ends
      reg_expect(REG_ID, 32'h4453_4152, 32'hFFFF_FFFF);
      done = 0;
      fork
        begin
          reg_write(REG_IRQ_ENABLE, 32'h5);
          done = 1;
        end
      join_none
      @(reg_req_rise);
      wait_core(3);
      reset_pulse(10);
      release_time = $realtime;
      wait_done(200, "write across reset");
      if (sar_link::reg_ack_time - release_time < 1024 * sar_link::period_ns)
        sar_model::fail($sformatf("reg_ack %0.0f ns after rst_n released, before the sweep ended", sar_link::reg_ack_time - release_time));
      reg_expect(REG_IRQ_ENABLE, 32'h5, 32'hF);

      // a read held across rst_n returns the reset value
      reg_write(REG_RX_MAX_PDU, 32'h1234);
      done = 0;
      fork
        begin
          reg_read(REG_RX_MAX_PDU, value);
          done = 1;
        end
      join_none
      @(reg_req_rise);
      wait_core(2);
      reset_pulse(6);
      wait_done(200, "read across reset");
      if (value[15:0] !== 16'hFFFF)
        sar_model::fail($sformatf("RX_MAX_PDU read across rst_n gave %08h, expected the reset value", value));

      // reset while reg_ack is high: the read ends at once or, when the block drops reg_ack, after the sweep
      done = 0;
      fork
        begin
          reg_read(REG_ID, value);
          done = 1;
        end
      join_none
      @(reg_ack_rise);
      #(sar_link::period_ns * 0.3);
      drive_rst_n = 1'b0;
      for (int i = 0; i < 30 && !done; i++)
        wait_mgmt(1);
      drive_rst_n = 1'b1;
      wait_done(200, "read with reset at acknowledge");
      if (value !== 32'h4453_4152)
        sar_model::fail($sformatf("ID read with rst_n at acknowledge gave %08h", value));

      // an access in the first cycle after rst_n ends
      reset_pulse(7);
      release_time = $realtime;
      wait_mgmt(1);
      reg_read(REG_ID, value);
      if (value !== 32'h4453_4152)
        sar_model::fail($sformatf("ID read in the first cycle after rst_n gave %08h", value));
      if (sar_link::reg_ack_time - release_time < 1024 * sar_link::period_ns)
        sar_model::fail("first access after rst_n acknowledged before the sweep ended");

      // traffic, then rst_n in the middle of a write burst
      sar_traffic::model_reset();
      configure(4, 4, 4, 16'hFFFF, 2'b00, 16);
      start_traffic(20, 8);
      wait_us(60.0);
      host_stop();
      while (!(sar_link::axi_burst_in_progress && sar_link::write_beat_seen))
        wait_core(1);
      #(sar_link::period_ns * 0.2);
      sar_model::tx_reset_window = 1;
      sar_model::rx_reset_window = 1;
      drive_rst_n = 1'b0;
      wait_core(30);
      sar_traffic::model_reset();
      #1.0;
      drive_rst_n = 1'b1;
      release_time = $realtime;
      wait_mgmt(1);
      reg_expect(REG_CONTROL, 32'h0, 32'hFFFF_FFFF);
      for (int k = 0; k < 17; k++)
        reg_expect(REG_COUNTERS + 12'(4 * k), 32'h0, 32'hFFFF_FFFF);
      reg_expect(REG_IRQ_STATUS, 32'h0, 32'hF);
      reg_expect(REG_TXDONE_PROD, 32'h0, 32'hFFF);
      reg_expect(REG_RXDONE_PROD, 32'h0, 32'hFFF);
      wait_us(10.0);
      sar_model::tx_reset_window = 0;

      configure(4, 4, 4, 16'hFFFF, 2'b00, 16);
      start_traffic(8, 4);
      wait_us(30.0);
      sar_model::rx_reset_window = 0;
      finish_run("after core reset", 1500.0);
    endtask

    static task automatic test_reset_mgmt();
      logic [31:0] value;
      logic [31:0] flags;
      logic [31:0] queue_word;
      logic [31:0] remaining;
      logic [31:0] status;
      bit completed;
      apply_reset();
      configure(6, 6, 4, 16'hFFFF, 2'b00, 40);
      set_latency(1000.0, 1000.0, 1000.0);
      start_traffic(24, 10);
      wait_us(40.0);

      // idle pulse, then an access in the first cycle after it
      host_stop();
      drive_mgmt_rst_n = 1'b0;
      wait_mgmt(5);
      #3.0;
      drive_mgmt_rst_n = 1'b1;
      wait_mgmt(1);
      reg_read(REG_ID, value);
      if (value !== 32'h4453_4152)
        sar_model::fail($sformatf("ID read in the first cycle after mgmt_rst_n gave %08h", value));
      host_enable = 1;
      wait_us(20.0);

      // a command write in flight takes effect once or not at all
      host_stop();
      reg_write(REG_CMD_ARG0, {20'h0, 2'd1, 2'd0, 8'd77});
      reg_write(REG_CMD_ARG0 + 12'h4, sar_traffic::tx_header_for(77, 0));
      reg_write(REG_CMD_ARG0 + 12'h8, 32'd3);
      arg_known[0] = 0;
      arg_known[1] = 0;
      arg_known[2] = 0;
      done = 0;
      fork
        begin
          reg_access(1, REG_CMD, CMD_TX_OPEN, value, completed);
          done = 1;
        end
      join_none
      @(reg_req_rise);
      wait_mgmt(2);
      #5.0;
      drive_mgmt_rst_n = 1'b0;
      wait_done(10, "aborted access");
      wait_mgmt(4);
      #1.0;
      drive_mgmt_rst_n = 1'b1;
      wait_mgmt(1);
      do
        reg_read(REG_CMD_STATUS, status);
      while (status[0]);
      tx_read(77, flags, queue_word, remaining);
      if (flags[0] && status[7:4] != 0)
        sar_model::fail($sformatf("command write cut by mgmt_rst_n ran more than once (status %0d)", status[7:4]));
      $display("command write cut by mgmt_rst_n: %s", flags[0] ? "taken" : "dropped");
      if (flags[0])
        command_expect(CMD_TX_CLOSE, 77, 0, 0, 1, 0);
      host_enable = 1;
      wait_us(20.0);

      // reset while reg_ack is high
      host_stop();
      done = 0;
      fork
        begin
          reg_access(0, REG_ID, 0, value, completed);
          done = 1;
        end
      join_none
      @(reg_ack_rise);
      #2.0;
      drive_mgmt_rst_n = 1'b0;
      wait_done(10, "access at acknowledge");
      wait_mgmt(3);
      #11.0;
      drive_mgmt_rst_n = 1'b1;
      wait_mgmt(1);
      reg_read(REG_CONTROL, value);
      if (value[1:0] !== 2'b11)
        sar_model::fail($sformatf("CONTROL reads %08h after mgmt_rst_n", value));
      host_enable = 1;

      // traffic ran on through every pulse
      finish_run("management reset", 1500.0);
    endtask

    static task automatic lookup_check(input logic [28:0] key);
      logic [3:0] status;
      logic [31:0] result;
      logic [31:0] unused[2];
      logic [31:0] expected;
      expected = sar_model::lookup_result(key);
      command(CMD_LOOKUP_QUERY, key, 0, 0, 1, 1, status, result, unused[0], unused[1]);
      if (status != 0 || result !== expected)
        sar_model::fail($sformatf("LOOKUP_QUERY of key %07h: status %0d result %08h, expected %08h", key, status, result,
                                  expected));
    endtask

    static task automatic test_lookup();
      int connections[$];
      logic [3:0] status;
      logic [31:0] result;
      logic [31:0] unused1;
      logic [31:0] unused2;
      logic [28:0] keys[$];
      logic [28:0] key;
      logic [28:0] failed_key;
      logic [28:0] old_key;
      int failed_at;
      int expected;
      logic [8:0] owner;
      logic [28:0] stash_keys[4];
      int stash_order[4];
      int victim;
      int cut;
      int cut_before;
      stash_order = '{2, 3, 0, 1};
      apply_reset();
      configure(5, 5, 4, 16'hFFFF, 2'b01, 28);
      set_latency(800.0, 800.0, 800.0);
      for (int p = 0; p < 2; p++)
        for (int i = 0; i < 4; i++) begin
          rx_connect(410 + 4 * p + i, sar_traffic::new_key(p));
          connections.push_back(410 + 4 * p + i);
        end

      // command statuses
      command_expect(CMD_RX_OPEN, 410, 0, 0, 1, 4);
      command_expect(CMD_RX_CLOSE, 450, 0, 0, 1, 5);
      command_expect(CMD_LOOKUP_INSERT, sar_traffic::rx_key_of[411], 300, 0, 2, sar_model::lookup_insert(sar_traffic::rx_key_of[411], 9'd300));
      key = sar_traffic::new_key(1);
      command_expect(CMD_LOOKUP_DELETE, key, 0, 0, 1, sar_model::lookup_delete(key));
      command(CMD_LOOKUP_QUERY, sar_traffic::rx_key_of[412], 0, 0, 1, 1, status, result, unused1, unused2);
      if (status != 0 || result[31] !== 1'b1 || result[8:0] != 412)
        sar_model::fail($sformatf("LOOKUP_QUERY of a known key: status %0d result %08h", status, result));
      command_expect(CMD_RX_READ, 413, 0, 0, 1, 0);
      enable(0, 1);
      host_enable = 1;

      // table commands while cells are looked up
      for (int p = 0; p < 2; p++) begin
        int port_connections[$];
        for (int i = 0; i < 4; i++)
          port_connections.push_back(410 + 4 * p + i);
        sar_traffic::rx_pdus_random(port_connections, 40, 1, 150);
        sar_traffic::rx_flush_lanes(p);
      end
      for (int i = 0; i < 20; i++) begin
        key = sar_traffic::new_key(i % 2);
        command_expect(CMD_LOOKUP_INSERT, key, 460 + i, 0, 2, sar_model::lookup_insert(key, 9'(460 + i)));
        command(CMD_LOOKUP_QUERY, sar_traffic::rx_key_of[connections[i % 8]], 0, 0, 1, 1, status, result, unused1, unused2);
        if (status != 0 || result[31] !== 1'b1 || result[8:0] != connections[i % 8])
          sar_model::fail($sformatf("LOOKUP_QUERY during traffic: status %0d result %08h", status, result));
        command_expect(CMD_LOOKUP_DELETE, key, 0, 0, 1, sar_model::lookup_delete(key));
        command(CMD_LOOKUP_QUERY, key, 0, 0, 1, 1, status, result, unused1, unused2);
        if (result[31] !== 1'b0)
          sar_model::fail($sformatf("LOOKUP_QUERY of a deleted key: result %08h", result));
      end
      wait_drain(800.0, "lookups under traffic");

      // delete, close and reopen a connection while its old cells fill the receive buffer
      victim = 410;
      cut_before = sar_model::rx_cut_cells;
      old_key = sar_traffic::rx_key_of[victim];
      sar_link::axi_write_stall = 1;
      begin
        byte_queue_t data;
        payload_t cells[$];
        data = sar_model::random_bytes(1900);
        sar_model::aal5_build(data, 8'h11, 8'h22, 1900, 0, cells);
        sar_model::rx_expect_pdu(victim, cells, cells.size(), 8'h00, 8'hFF, 0, 0, 1);
        foreach (cells[i])
          sar_traffic::rx_raw_cell(victim, cells[i], i == cells.size() - 1, 0);
        sar_traffic::rx_flush_lanes(0);
      end
      wait_us(120.0);
      if (sar_model::rx_source[0].size() == 0)
        sar_model::fail("lookup: the receive buffer took 40 cells while writes were stalled");
      fork
        begin
          wait_us(6.0);
          sar_link::axi_write_stall = 0;
        end
      join_none
      command_expect(CMD_LOOKUP_DELETE, old_key, 0, 0, 1, sar_model::lookup_delete(old_key));
      command_expect(CMD_RX_CLOSE, victim, 0, 0, 1, 0);
      command_expect(CMD_RX_OPEN, victim, 0, 0, 1, 0);
      for (int i = 0; i < 130 && sar_model::rx_source[0].size() > 0; i++)
        wait_us(1.0);
      wait_us(20.0);
      cut = sar_traffic::rx_settle_cut(victim);
      cut = cut + sar_model::rx_cut_cells - cut_before;
      sar_model::count_exact(CNT_NO_MATCH, cut);
      sar_model::count_range(CNT_RX_PDUS, 0, 1);
      if (cut > 0)
        sar_model::irq_expected[3] = 1;
      $display("reopened connection: %0d old cells were dropped as misses", cut);
      sar_traffic::rx_keys_used.delete(old_key);
      key = sar_traffic::new_key(0);
      command_expect(CMD_LOOKUP_INSERT, key, victim, 0, 2, sar_model::lookup_insert(key, 9'(victim)));
      sar_traffic::rx_key_of[victim] = key;
      sar_traffic::rx_pdu(victim, 500, GOOD, 0, -1);
      sar_traffic::rx_flush_lanes(0);
      wait_drain(400.0, "reopened connection");

      // fill both ways and the stash until an insert fails
      failed_at = -1;
      for (int i = 0; i < 1100 && failed_at < 0; i++) begin
        key = sar_traffic::new_key(i % 2);
        owner = 9'(256 + i % 256);
        expected = sar_model::lookup_insert(key, owner);
        command(CMD_LOOKUP_INSERT, key, owner, 0, 2, 0, status, result, unused1, unused2);
        if (status != expected)
          sar_model::fail($sformatf("LOOKUP_INSERT of key %07h: status %0d, expected %0d", key, status, expected));
        if (status == 0)
          keys.push_back(key);
        else if (status == 2) begin
          failed_at = i;
          failed_key = key;
        end
      end
      $display("lookup table: first insert failure after %0d keys", keys.size());
      if (failed_at < 0)
        sar_model::fail("lookup: 1100 inserts never filled the table");
      else begin
        command_expect(CMD_LOOKUP_INSERT, failed_key, 333, 0, 2, sar_model::lookup_insert(failed_key, 9'd333));
        lookup_check(failed_key);
      end
      command_expect(CMD_LOOKUP_INSERT, keys[3], 333, 0, 2, sar_model::lookup_insert(keys[3], 9'd333));

      // stash entries deleted out of order, then filled again in order
      for (int i = 0; i < 4; i++)
        if (sar_model::lookup_stash_valid[i])
          stash_keys[i] = sar_model::lookup_stash_key[i];
        else
          sar_model::fail($sformatf("lookup: stash entry %0d empty with a full table", i));
      foreach (stash_order[n]) begin
        command_expect(CMD_LOOKUP_DELETE, stash_keys[stash_order[n]], 0, 0, 1,
                       sar_model::lookup_delete(stash_keys[stash_order[n]]));
        foreach (stash_keys[i])
          lookup_check(stash_keys[i]);
      end
      foreach (stash_keys[i])
        command_expect(CMD_LOOKUP_INSERT, stash_keys[i], 9'(500 + i), 0, 2, sar_model::lookup_insert(stash_keys[i], 9'(500 + i)));
      foreach (stash_keys[i])
        lookup_check(stash_keys[i]);

      for (int i = 0; i < 8 && i < keys.size(); i++) begin
        lookup_check(keys[keys.size() - 1 - i]);
        command_expect(CMD_LOOKUP_DELETE, keys[keys.size() - 1 - i], 0, 0, 1, sar_model::lookup_delete(keys[keys.size() - 1 - i]));
        lookup_check(keys[keys.size() - 1 - i]);
      end

      // the connections still resolve with a full table
      sar_traffic::rx_pdus_random(connections, 16, 1, 100);
      sar_traffic::rx_flush_lanes(0);
      sar_traffic::rx_flush_lanes(1);
      finish_run("lookup", 1500.0);
    endtask

    static task automatic test_tx_control();
      logic [31:0] flags;
      logic [31:0] queue_word;
      logic [31:0] remaining;
      int reads_before;
      int read_cycles[$];
      longint span;
      int count;
      apply_reset();
      configure(5, 5, 4, 16'hFFFF, 2'b00, 16);
      set_latency(2000.0, 2000.0, 2000.0);
      enable(1, 0);
      host_enable = 1;

      // an undefined code ends at once with status 15
      reg_write(REG_CMD, 32'd12);
      reg_expect(REG_CMD_STATUS, 32'hF0, 32'h1FF);

      // requests for cached connections
      // Eight opens leave the eight connections in the transmit state cache, oldest first. Requests for the
      // four oldest then hit, and their descriptor reads follow each other by one pass. A cache short of an
      // entry would miss on each of them, and a dirty miss adds about 14 core cycles to the pass.
      for (int c = 20; c < 28; c++)
        tx_connect(c, c % 2, 0, sar_traffic::tx_header_for(c, c % 2), 1);
      host_stop();
      for (int c = 20; c < 24; c++)
        sar_traffic::tx_job(c, 20, -1, 0, 0);
      reads_before = sar_link::axi_reads_accepted[1];
      host_kick();
      read_cycles.delete();
      for (int i = 0; i < 2000 && read_cycles.size() < 4; i++) begin
        wait_core(1);
        if (sar_link::axi_reads_accepted[1] > reads_before + read_cycles.size())
          read_cycles.push_back(i);
      end
      if (read_cycles.size() < 4)
        sar_model::fail($sformatf("cached connections: %0d of 4 descriptor reads", read_cycles.size()));
      for (int n = 1; n < read_cycles.size(); n++)
        if (read_cycles[n] - read_cycles[n - 1] >= 14)
          sar_model::fail($sformatf("cached connections: descriptor reads %0d core cycles apart, as after a state cache miss",
                                    read_cycles[n] - read_cycles[n - 1]));
      host_enable = 1;
      wait_drain(100.0, "requests for cached connections");

      // open, read, idle close
      tx_connect(30, 0, 1, sar_traffic::tx_header_for(30, 0), 4);
      tx_read(30, flags, queue_word, remaining);
      if (flags[1:0] !== 2'b01 || queue_word[4:0] !== 5'h10)
        sar_model::fail($sformatf("TX_READ after open: flags %08h queue %08h", flags, queue_word));
      command_expect(CMD_TX_OPEN, {20'h0, 2'd1, 2'd0, 8'd30}, sar_traffic::tx_header_for(30, 0), 4, 3, 4);
      command_expect(CMD_TX_CLOSE, 30, 0, 0, 1, 0);
      tx_read(30, flags, queue_word, remaining);
      if (flags[1:0] !== 2'b00)
        sar_model::fail($sformatf("TX_READ after an idle close: flags %08h", flags));
      command_expect(CMD_TX_CLOSE, 30, 0, 0, 1, 5);

      // equal intervals on both ports land in one slot
      for (int c = 40; c < 44; c++) begin
        tx_connect(c, (c >= 42), 1, sar_traffic::tx_header_for(c, c >= 42), 3);
        sar_traffic::tx_job(c, 250, -1, 0, 0);
      end

      // a request arriving while a descriptor read that finds nothing is in flight
      wait_drain(300.0, "equal intervals");
      for (int c = 40; c < 44; c++) begin
        count = sar_model::tx_cell_times[c].size();
        span = sar_model::tx_cell_times[c][count - 1] - sar_model::tx_cell_times[c][0];
        if (count != 6 || span < (count - 1 - 2) * 3 * 53)
          sar_model::fail($sformatf("connection %0d at interval 3: %0d cells over %0d line cycles", c, count, span));
      end
      set_latency(1000.0, 4000.0, 250.0);
      sar_link::axi_reorder = 1;
      tx_connect(50, 1, 0, sar_traffic::tx_header_for(50, 1), 1);
      host_stop();
      reads_before = sar_link::axi_reads_accepted[1];
      sar_traffic::tx_job(50, 30, -1, 0, 0);
      host_kick();
      for (int i = 0; i < 4000 && !(sar_link::axi_reads_accepted[1] > reads_before &&
                                     sar_link::axi_last_read_address[1] >= TXQ_BASE + 256 * 50 &&
                                     sar_link::axi_last_read_address[1] < TXQ_BASE + 256 * 51); i++)
        wait_core(1);
      sar_traffic::tx_job(50, 20, -1, 0, 0);
      host_kick();
      host_enable = 1;
      wait_drain(200.0, "request during descriptor read");

      // stale phase bits after the queue wraps, with a slow host
      set_latency(4000.0, 4000.0, 4000.0);
      tx_connect(60, 0, 0, sar_traffic::tx_header_for(60, 0), 1);
      sar_traffic::tx_jobs_random(60, 16, 1, 40);
      wait_drain(300.0, "first pass of a queue");
      sar_traffic::tx_job(60, 10, -1, 0, 0);
      wait_us(25.0);
      sar_traffic::tx_job(60, 12, -1, 0, 0);
      wait_drain(200.0, "second pass of a queue");
      wait_us(30.0);
      tx_read(60, flags, queue_word, remaining);
      if (queue_word[4:0] !== 5'h02)
        sar_model::fail($sformatf("TX_READ after 18 descriptors: read index %0d phase %0d", queue_word[3:0], queue_word[4]));

      // close and reopen a connection that waits on a slot list
      set_latency(1000.0, 1000.0, 1000.0);
      tx_connect(70, 1, 2, sar_traffic::tx_header_for(70, 1), 20);
      tx_connect(71, 1, 2, sar_traffic::tx_header_for(71, 1), 20);
      tx_connect(72, 0, 2, sar_traffic::tx_header_for(72, 0), 20);
      sar_model::tx_lenient[70] = 1;
      for (int c = 70; c < 73; c++)
        sar_traffic::tx_job(c, 200, -1, 0, 0);
      while (sar_model::tx_cell_times[70].size() == 0)
        wait_us(1.0);
      wait_us(5.0);
      command_expect(CMD_TX_CLOSE, 70, 0, 0, 1, 0);
      tx_read(70, flags, queue_word, remaining);
      if (flags[1])
        command_expect(CMD_TX_OPEN, {20'h0, 2'd2, 2'd1, 8'd70}, sar_traffic::tx_header_for(70, 1), 20, 3, 6);
      else
        $display("connection 70 closed at once, busy status not exercised");
      for (int i = 0; i < 60 && flags[1:0] != 2'b00; i++) begin
        wait_us(4.0);
        tx_read(70, flags, queue_word, remaining);
      end
      if (flags[1:0] != 2'b00)
        sar_model::fail($sformatf("close of a scheduled connection never completed: flags %08h", flags));
      wait_us(20.0);
      sar_model::tx_expect[70].delete();
      sar_model::tx_done_expect[70].delete();
      tx_connect(70, 1, 2, sar_traffic::tx_header_for(70, 1), 2);
      sar_model::tx_lenient[70] = 0;
      sar_traffic::tx_job(70, 100, -1, 0, 0);

      // close with payload reads in flight
      set_latency(4000.0, 4000.0, 4000.0);
      tx_connect(80, 0, 0, sar_traffic::tx_header_for(80, 0), 1);
      sar_model::tx_lenient[80] = 1;
      sar_traffic::tx_job(80, 950, -1, 0, 0);
      while (sar_model::tx_cell_times[80].size() < 2)
        wait_us(0.5);
      command_expect(CMD_TX_CLOSE, 80, 0, 0, 1, 0);
      flags = 32'h3;
      for (int i = 0; i < 60 && flags[1:0] != 2'b00; i++) begin
        tx_read(80, flags, queue_word, remaining);
        if (flags[1:0] != 2'b00)
          wait_us(3.0);
      end
      if (flags[1:0] != 2'b00)
        sar_model::fail($sformatf("close with reads in flight never completed: flags %08h", flags));
      wait_us(20.0);
      sar_model::tx_expect[80].delete();
      sar_model::tx_done_expect[80].delete();
      tx_connect(80, 0, 0, sar_traffic::tx_header_for(80, 0), 1);
      sar_model::tx_lenient[80] = 0;
      sar_traffic::tx_job(80, 90, -1, 0, 0);

      // peak rate and a close above interval 2, side by side
      // Commands are not shared between processes, so the close case opens its connection only after the
      // four of the peak-rate case are open.
      set_latency(4000.0, 4000.0, 4000.0);
      peak_rate_start();
      fork
        peak_rate_check();
        close_unsent_case();
      join
      finish_run("transmit control", 1500.0);
    endtask

    // peak rate of connections above interval 2 that read a descriptor per pdu
    // A cell's first pass puts its connection back on the wheel its interval I after the current slot, so the
    // cell k places later is dispatched no sooner than kI - 1 cell times after it. A cell reaches the wire up
    // to four cell times after its dispatch, so two cells k apart are more than kI - 5 cell times apart on the
    // wire, and a window of W cell times holds at most ceil((W + 5) / I) cells of a connection. Each port
    // carries about half its rate and a read of about 4.5 us ends well before the next cell is due three or
    // more cell times on, so each cell should leave in its own slot. The lower bound, W / I - 1, allows one
    // cell for the window's ends and the wait behind another connection's cell in the FIFO.
    static int peak_intervals[4] = '{3, 5, 3, 7};
    static int peak_warm_up = 10;
    static int peak_window = 60;

    static task automatic peak_rate_start();
      int connection;
      int port;
      for (int i = 0; i < 4; i++) begin
        connection = 90 + i;
        port = i / 2;
        tx_connect(connection, port, 1, sar_traffic::tx_header_for(connection, port), peak_intervals[i]);
        sar_traffic::tx_jobs_random(connection, (peak_warm_up + peak_window + 5) / peak_intervals[i] + 4, 1, 40);
      end
    endtask

    // cells of a connection from start to before stop, and how far any of them runs ahead of the one k before
    // it plus k intervals
    static function automatic void cell_spacing(input int connection, input int interval, input longint start,
                                                input longint stop, output int count, output longint lead_max);
      longint times[$];
      longint lead;
      foreach (sar_model::tx_cell_times[connection][n])
        if (sar_model::tx_cell_times[connection][n] >= start && sar_model::tx_cell_times[connection][n] < stop)
          times.push_back(sar_model::tx_cell_times[connection][n]);
      count = times.size();
      lead_max = 0;
      for (int m = 0; m < count; m++)
        for (int n = m + 1; n < count; n++) begin
          lead = 53 * interval * (n - m) - (times[n] - times[m]);
          if (lead > lead_max)
            lead_max = lead;
        end
    endfunction

    static task automatic peak_rate_check();
      int connection;
      int port;
      int interval;
      int window;
      int most;
      int least;
      int count;
      longint lead_max;
      longint start[2];
      real cell_us;
      window = peak_window;
      cell_us = 212 * sar_link::period_ns / 1000.0;
      for (int i = 0; i < 200 && sar_model::tx_cell_times[90].size() * sar_model::tx_cell_times[91].size() *
                                  sar_model::tx_cell_times[92].size() * sar_model::tx_cell_times[93].size() == 0; i++)
        wait_us(0.5);
      for (int c = 90; c < 94; c++)
        if (sar_model::tx_cell_times[c].size() == 0)
          sar_model::fail($sformatf("peak rate: connection %0d sent no cell in 100 us", c));
      wait_us(peak_warm_up * cell_us);

      // window from a core cycle after a line edge
      wait_line();
      #(sar_link::period_ns);
      start = sar_link::line_cycle;
      wait_us(window * cell_us);
      for (int i = 0; i < 4; i++) begin
        connection = 90 + i;
        port = i / 2;
        interval = peak_intervals[i];
        most = (window + 5 + interval - 1) / interval;
        least = window / interval - 1;
        cell_spacing(connection, interval, start[port], start[port] + 53 * window, count, lead_max);
        $display("peak rate: connection %0d at interval %0d on port %0d sent %0d cells in %0d cell times (%0d to %0d allowed), lead %0d line cycles",
                 connection, interval, port, count, window, least, most, lead_max);
        if (count > most || lead_max >= 5 * 53)
          sar_model::fail($sformatf("peak rate: connection %0d at interval %0d sent %0d cells in %0d cell times with a lead of %0d line cycles, expected %0d at most and a lead under %0d",
                                    connection, interval, count, window, lead_max, most, 5 * 53));
        if (count < least)
          sar_model::fail($sformatf("peak rate: connection %0d at interval %0d sent %0d cells in %0d cell times, expected %0d at least",
                                    connection, interval, count, window, least));
        if (sar_model::tx_expect[connection].size() == 0)
          sar_model::fail($sformatf("peak rate: connection %0d had no pdu queued at the end of the window", connection));
      end
    endtask

    // TX_CLOSE of a pdu taken into the state before its first cell
    // Connection 95 at interval 100 queues three single-cell pdus. Its first cell's pass reads descriptor 1,
    // which has arrived five cell times after that cell has left, so pdu 1 is in progress with no cell sent.
    // The close must end it with an abort cell and status 2 at the connection's slot, within one interval
    // (a cell time more for the passes and the polling), and leave descriptor 2 at the read index.
    static task automatic close_unsent_case();
      int connection;
      int interval;
      int lengths[3];
      int entries[3];
      int statuses[3];
      int index;
      string outcome;
      string verdict;
      longint close_line;
      longint closed_line;
      real cell_us;
      logic [31:0] flags;
      logic [31:0] queue_word;
      logic [31:0] remaining;
      connection = 95;
      interval = 100;
      cell_us = 212 * sar_link::period_ns / 1000.0;
      tx_connect(connection, 1, 2, sar_traffic::tx_header_for(connection, 1), interval);
      sar_model::tx_lenient[connection] = 1;
      for (int i = 0; i < 3; i++) begin
        lengths[i] = sar_model::random_range(1, 40);
        sar_traffic::tx_job(connection, lengths[i], -1, 0, 0);
      end
      for (int i = 0; i < 200 && sar_model::tx_cell_times[connection].size() == 0; i++)
        wait_us(0.5);
      if (sar_model::tx_cell_times[connection].size() == 0)
        sar_model::fail($sformatf("close before a first cell: connection %0d sent no cell in 100 us", connection));
      wait_us(5 * cell_us);

      // pdu 1 started, none of its cells sent
      tx_read(connection, flags, queue_word, remaining);
      if (flags[2:0] !== 3'b101 || queue_word[4:0] !== 5'h12 || remaining !== lengths[1] ||
          sar_model::tx_cell_times[connection].size() != 1)
        sar_model::fail($sformatf("close before a first cell: before the close, connection %0d gave flags %08h queue %08h remaining %0d after %0d cells, expected active at read index 2 with %0d bytes of pdu 1 and one cell",
                                  connection, flags, queue_word, remaining, sar_model::tx_cell_times[connection].size(),
                                  lengths[1]));

      close_line = line_now();
      command_expect(CMD_TX_CLOSE, connection, 0, 0, 1, 0);
      flags = 32'h3;
      for (int i = 0; i < 2 * interval && flags[1:0] != 2'b00; i++) begin
        tx_read(connection, flags, queue_word, remaining);
        if (flags[1:0] != 2'b00)
          wait_us(1.0);
      end
      closed_line = line_now();
      if (flags[1:0] != 2'b00)
        sar_model::fail($sformatf("close before a first cell: close of connection %0d never completed: flags %08h",
                                  connection, flags));
      wait_us(10.0);

      // done entries per descriptor, and abort cells
      entries = '{0, 0, 0};
      statuses = '{-1, -1, -1};
      outcome = "";
      foreach (sar_model::tx_done_words[connection][i]) begin
        index = sar_model::tx_done_words[connection][i][11:8];
        outcome = {outcome, $sformatf(" %0d:%0d", index, sar_model::tx_done_words[connection][i][15:12])};
        if (index < 3) begin
          entries[index]++;
          statuses[index] = sar_model::tx_done_words[connection][i][15:12];
        end
      end
      verdict = "";
      if (closed_line - close_line > 53 * (interval + 1))
        verdict = {verdict, $sformatf(", the close took over %0d cell times", interval + 1)};
      if (queue_word[4:0] !== 5'h12)
        verdict = {verdict, $sformatf(", read index %0d phase %0d", queue_word[3:0], queue_word[4])};
      if (entries[0] != 1 || statuses[0] != 0)
        verdict = {verdict, ", descriptor 0 not one entry of status 0"};
      if (entries[1] != 1 || statuses[1] != 2)
        verdict = {verdict, ", descriptor 1 not one entry of status 2"};
      if (entries[2] != 0 || sar_model::tx_done_words[connection].size() != 2)
        verdict = {verdict, ", entries beyond descriptors 0 and 1"};
      if (sar_model::tx_cell_times[connection].size() != 2 || sar_model::tx_abort_cells[connection] != 1)
        verdict = {verdict, $sformatf(", %0d cells of which %0d abort cells", sar_model::tx_cell_times[connection].size(),
                                      sar_model::tx_abort_cells[connection])};
      $display("close before a first cell, connection %0d: closed %0d line cycles after TX_CLOSE, read index %0d, done entries (index:status)%s, %0d cells of which %0d abort cells%s",
               connection, closed_line - close_line, queue_word[3:0], outcome, sar_model::tx_cell_times[connection].size(),
               sar_model::tx_abort_cells[connection], (verdict == "") ? "" : {"; wrong:", verdict.substr(1, verdict.len() - 1)});
      if (verdict != "")
        sar_model::fail($sformatf("close before a first cell, connection %0d:%s", connection, verdict.substr(1, verdict.len() - 1)));
      sar_model::tx_expect[connection].delete();
      sar_model::tx_done_expect[connection].delete();
    endtask

    // unknown command codes
    // They reach no unit, so the arguments written next are stored even while segmentation holds its
    // commands behind the full transmit done ring. A TX_READ then shows that it was holding them.
    static task automatic check_unknown_codes();
      int codes[7];
      logic [31:0] pattern;
      logic [31:0] status;
      codes = '{0, 10, 11, 12, 13, 14, 15};
      foreach (codes[n]) begin
        pattern = sar_model::random32();
        reg_write(REG_CMD, 32'(codes[n]));
        reg_expect(REG_CMD_STATUS, 32'hF0, 32'h1FF);
        for (int i = 0; i < 3; i++)
          reg_write(REG_CMD_ARG0 + 12'(4 * i), pattern ^ 32'(i));
        for (int i = 0; i < 3; i++)
          reg_expect(REG_CMD_ARG0 + 12'(4 * i), pattern ^ 32'(i), 32'hFFFF_FFFF);
      end
      reg_write(REG_CMD_ARG0, 32'd90);
      arg_shadow[0] = 32'd90;
      arg_known[0] = 1;
      arg_known[1] = 0;
      arg_known[2] = 0;
      reg_write(REG_CMD, CMD_TX_READ);
      reg_read(REG_CMD_STATUS, status);
      if (!status[0])
        sar_model::fail("rings: TX_READ was not held behind the full transmit done ring, so no unit was busy for the unknown codes");
    endtask

    static task automatic wait_transmit_command();
      logic [31:0] status;
      int polls;
      polls = 0;
      do begin
        reg_read(REG_CMD_STATUS, status);
        polls++;
      end while (status[0] && polls < 2000);
      if (status[0] || status[8:4] != 0)
        sar_model::fail($sformatf("TX_READ behind the full transmit done ring: CMD_STATUS %03h", status[8:0]));
    endtask

    static task automatic test_rings();
      logic [31:0] value;
      int sent;
      int connections[$];
      int done_logs[2];
      int done_entries[2];
      done_logs = '{3, 9};
      done_entries = '{24, 264};
      apply_reset();
      configure(2, 2, 2, 16'hFFFF, 2'b00, 12);
      set_latency(600.0, 600.0, 600.0);
      sar_link::axi_ready_percent = 60;
      sar_link::axi_beat_gap_percent = 25;
      sar_link::tx_clav_pattern[0] = 37;
      tx_connect(90, 0, 0, sar_traffic::tx_header_for(90, 0), 1);
      tx_connect(91, 1, 1, sar_traffic::tx_header_for(91, 1), 1);
      for (int p = 0; p < 2; p++)
        for (int i = 0; i < 2; i++) begin
          rx_connect(420 + 2 * p + i, sar_traffic::new_key(p));
          connections.push_back(420 + 2 * p + i);
        end
      host_enable = 1;

      // with rx_enable clear the ports take no cell
      sar_traffic::rx_pdus_random(connections, 4, 1, 100);
      sar_traffic::rx_flush_lanes(0);
      sar_traffic::rx_flush_lanes(1);
      wait_us(20.0);
      if (sar_link::rx_cells_taken[0] + sar_link::rx_cells_taken[1] != 0)
        sar_model::fail("rings: cells taken while rx_enable was 0");
      enable(1, 1);

      // read-only registers ignore writes
      reg_write(REG_ID, 32'h0);
      reg_write(REG_COUNTERS + 4 * CNT_TX_ABORTS, 32'h1234);
      reg_expect(REG_ID, 32'h4453_4152, 32'hFFFF_FFFF);
      reg_expect(REG_COUNTERS + 4 * CNT_TX_ABORTS, 32'h0, 32'hFFFF_FFFF);

      // ring registers are locked while their enable is set
      reg_write(REG_TXREQ_BASE, TXREQ_BASE + 32'h100);
      reg_write(REG_RXDONE_SIZE, 32'h3);
      reg_expect(REG_TXREQ_BASE, TXREQ_BASE, 32'hFFFF_FFFF);
      reg_expect(REG_RXDONE_SIZE, 32'h2, 32'hFFFF_FFFF);

      // many wraps of four-entry rings
      sar_traffic::tx_jobs_random(90, 12, 1, 100);
      sar_traffic::tx_jobs_random(91, 12, 1, 100);
      sar_traffic::rx_pdus_random(connections, 30, 1, 150);
      sar_traffic::rx_flush_lanes(0);
      sar_traffic::rx_flush_lanes(1);
      wait_drain(800.0, "small rings");

      // transmit done ring full
      // Each job is one cell. Once the fifth has gone out, the block has a done entry more than the ring holds.
      host_hold_txdone = 1;
      sent = sar_model::tx_cell_times[90].size();
      sar_traffic::tx_jobs_random(90, 8, 1, 40);
      for (int i = 0; i < 80 && sar_model::tx_cell_times[90].size() < sent + 5; i++)
        wait_us(1.0);
      wait_us(20.0);
      reg_read(REG_TXDONE_PROD, value);
      if (((value[11:0] - txdone_cons) & 12'hFFF) > 4)
        sar_model::fail($sformatf("TXDONE_PROD %0d runs more than a ring ahead of consumer %0d", value[11:0], txdone_cons));
      check_unknown_codes();
      host_hold_txdone = 0;
      wait_transmit_command();
      wait_drain(300.0, "full transmit done ring");

      // receive done ring full: the block holds cells back, loses none
      host_hold_rxdone = 1;
      sar_traffic::rx_pdus_random(connections, 20, 1, 60);
      sar_traffic::rx_flush_lanes(0);
      sar_traffic::rx_flush_lanes(1);
      for (int i = 0; i < 100 && sar_model::rx_source[0].size() + sar_model::rx_source[1].size() > 0; i++)
        wait_us(1.0);
      wait_us(20.0);
      reg_read(REG_RXDONE_PROD, value);
      if (((value[11:0] - rxdone_cons) & 12'hFFF) > 4)
        sar_model::fail($sformatf("RXDONE_PROD %0d runs more than a ring ahead of consumer %0d", value[11:0], rxdone_cons));
      host_hold_rxdone = 0;
      wait_drain(400.0, "full receive done ring");

      // request ring filled to all four entries while the block can't read it
      host_stop();
      sar_link::axi_read_stall = 1;
      tx_connect(92, 0, 2, sar_traffic::tx_header_for(92, 0), 1);
      tx_connect(93, 1, 2, sar_traffic::tx_header_for(93, 1), 1);
      for (int c = 90; c < 94; c++)
        sar_traffic::tx_job(c, 30, -1, 0, 0);
      host_kick();
      wait_us(5.0);
      sar_link::axi_read_stall = 0;
      host_enable = 1;
      wait_drain(200.0, "full request ring");

      // interrupt status clears by writing ones
      sar_link::tx_clav_pattern[0] = 0;
      check_counters();
      reg_write(REG_IRQ_STATUS, 32'hF);
      sar_model::irq_expected = 4'h0;
      finish_run("rings", 1500.0);

      // a done ring of 8 entries wrapped three times, and one of 512 entries filled past its half
      foreach (done_logs[n]) begin
        host_stop();
        apply_reset();
        configure(2, done_logs[n], 2, 16'hFFFF, 2'b00, 32);
        sar_link::axi_ready_percent = 80;
        tx_connect(94, 0, 0, sar_traffic::tx_header_for(94, 0), 1);
        connections.delete();
        for (int p = 0; p < 2; p++) begin
          rx_connect(430 + p, sar_traffic::new_key(p));
          connections.push_back(430 + p);
        end
        enable(1, 1);
        host_enable = 1;
        sar_traffic::tx_jobs_random(94, 24, 1, 40);
        sar_traffic::rx_pdus_random(connections, done_entries[n], 1, 40);
        sar_traffic::rx_flush_lanes(0);
        sar_traffic::rx_flush_lanes(1);
        finish_run($sformatf("done rings of %0d entries", 1 << done_logs[n]), 1000.0);
      end
    endtask

    // interrupt moderation
    // Done responses are held by the host model and handed out one at a time at chosen clk_core edges,
    // and irq is judged to the edge against them. Only the bits under test are enabled on irq.
    static int irq_rises_judged;
    static realtime error_set_delay;
    static realtime clear_delay;
    static realtime clear_phase;

    static function automatic realtime cycles(input real count);
      return count * sar_link::period_ns;
    endfunction

    static function automatic bit same_time(input realtime seen, input realtime expected);
      return seen > expected - 0.01 && seen < expected + 0.01;
    endfunction

    static task automatic wait_until(input realtime at);
      if (at > $realtime)
        #(at - $realtime);
    endtask

    // clk_core rises half a period after time 0 and then once a period
    static function automatic realtime core_edge_after(input realtime at);
      real count;
      count = $ceil((at - 0.5 * sar_link::period_ns) / sar_link::period_ns - 0.0001);
      return (0.5 + count) * sar_link::period_ns;
    endfunction

    static task automatic set_moderation(input int count, input int time_units);
      reg_write(REG_IRQ_MODERATION, {16'h0, 8'(time_units), 8'(count)});
      sar_model::irq_moderation_write({16'h0, 8'(time_units), 8'(count)});
    endtask

    static task automatic clear_irq_status(input logic [3:0] mask);
      reg_write(REG_IRQ_STATUS, {28'h0, mask});
      sar_model::irq_expected = sar_model::irq_expected & ~mask;
    endtask

    static task automatic check_irq_status(input string what);
      logic [31:0] status;
      reg_read(REG_IRQ_STATUS, status);
      if ((status[3:0] & sar_model::irq_care) !== (sar_model::irq_expected & sar_model::irq_care))
        sar_model::fail($sformatf("%s: IRQ_STATUS %01h, expected %01h under mask %01h", what, status[3:0],
                                  sar_model::irq_expected, sar_model::irq_care));
    endtask

    // the host posts without taking done entries, so that the model counts entries only once they are signalled
    static task automatic post_tx_entries(input int count);
      for (int i = 0; i < count; i++)
        sar_traffic::tx_job(MODERATED_TX, sar_model::random_range(1, 40), -1, 0, 0);
      host_hold_txdone = 1;
      host_hold_rxdone = 1;
      host_kick();
      host_hold_txdone = 0;
      host_hold_rxdone = 0;
    endtask

    // rx_pdu also predicts rx_done as the pdu is queued, which moderation makes wrong
    static task automatic post_rx_entries(input int count, input bit write_error);
      logic expected;
      int last;
      expected = sar_model::irq_expected[1];
      for (int i = 0; i < count; i++)
        sar_traffic::rx_pdu(MODERATED_RX, sar_model::random_range(1, 40), GOOD, 0, -1);
      if (write_error) begin
        sar_model::axi_fault_add(rx_posted_order[rxfree_returned], 48, 1, 1, 2'b10);
        last = sar_model::rx_pdu_expect[MODERATED_RX].size() - 1;
        sar_model::rx_pdu_expect[MODERATED_RX][last].status = RX_AXI;
        sar_model::rx_pdu_expect[MODERATED_RX][last].content_care = 1'b0;
      end
      sar_model::irq_expected[1] = expected;
      sar_traffic::rx_flush_lanes(1);
    endtask

    static task automatic take_entries();
      host_kick();
    endtask

    static task automatic wait_done_waiting(input string what);
      for (int i = 0; i < 4000 && !sar_link::axi_done_waiting; i++)
        wait_core(1);
      #1.0;
      if (!sar_link::axi_done_waiting)
        sar_model::fail($sformatf("%s: no done entry written within 50 us", what));
    endtask

    // one held done response, handed out so that its handshake completes at a chosen clk_core edge
    static task automatic release_done(input realtime at, input bit receive, input string what);
      int given;
      if ($realtime > at - cycles(2) + 1.0)
        sar_model::fail($sformatf("%s: response wanted at %t, too late to release", what, at));
      wait_until(at - cycles(2) + 1.0);
      if (!sar_link::axi_done_waiting) begin
        sar_model::fail($sformatf("%s: no done entry waits for its response at %t", what, $realtime));
        return;
      end
      given = sar_link::done_responses;
      sar_link::axi_done_credit = 1;
      wait_until(at + 1.0);
      if (sar_link::done_responses != given + 1 || !same_time(sar_link::done_response_time, at))
        sar_model::fail($sformatf("%s: done response at %t, wanted at %t", what, sar_link::done_response_time, at));
      if ((sar_link::done_response_address >= RXDONE_BASE) != receive)
        sar_model::fail($sformatf("%s: the response went to a %s done entry", what,
                                  receive ? "transmit" : "receive"));
    endtask

    static task automatic release_next(input bit receive, input string what, output realtime at);
      wait_done_waiting(what);
      at = core_edge_after($realtime + cycles(3));
      release_done(at, receive, what);
    endtask

    static task automatic expect_rise(input realtime at, input string what);
      wait_until(at + 1.0);
      if (sar_link::irq_rises != irq_rises_judged + 1 || !same_time(sar_link::irq_rise_time, at))
        sar_model::fail($sformatf("%s: irq rose %0d times, the last at %t, expected once at %t", what,
                                  sar_link::irq_rises - irq_rises_judged, sar_link::irq_rise_time, at));
      irq_rises_judged = sar_link::irq_rises;
    endtask

    static task automatic expect_quiet(input realtime limit, input string what);
      wait_until(limit);
      if (sar_link::irq_rises != irq_rises_judged)
        sar_model::fail($sformatf("%s: irq rose at %t, expected no rise", what, sar_link::irq_rise_time));
      irq_rises_judged = sar_link::irq_rises;
    endtask

    // a write that ends the groups of the bits in mask at once, before reg_ack rises
    static task automatic write_ends_groups(input int count, input int time_units, input logic [1:0] mask,
                                           input string what);
      set_moderation(count, time_units);
      if (sar_link::irq_rises != irq_rises_judged + 1)
        sar_model::fail($sformatf("%s: irq rose %0d times during the write, expected once", what,
                                  sar_link::irq_rises - irq_rises_judged));
      else if (!(sar_link::irq_rise_time > sar_link::reg_request_time &&
                 sar_link::irq_rise_time < sar_link::reg_ack_rise_time + cycles(1)))
        sar_model::fail($sformatf("%s: irq rose at %t, reg_req at %t and reg_ack at %t", what,
                                  sar_link::irq_rise_time, sar_link::reg_request_time, sar_link::reg_ack_rise_time));
      irq_rises_judged = sar_link::irq_rises;
      for (int index = 0; index < 2; index++)
        if (mask[index])
          sar_model::irq_time_out(index);
    endtask

    // irq falls a fixed time after reg_req of a clearing write, for one phase of clk_mgmt to clk_core
    static task automatic measure_clear();
      int falls;
      wait_mgmt(1);
      #1.0;
      falls = sar_link::irq_falls;
      clear_irq_status(4'h1);
      if (sar_link::irq_falls != falls + 1)
        sar_model::fail("clearing write: irq did not fall");
      clear_phase = sar_link::reg_request_time;
      clear_delay = sar_link::irq_fall_time - clear_phase;
    endtask

    // clk_mgmt (40 ns) and clk_core come back to one phase after this time, 200 ns at 12.5 ns
    static function automatic realtime phase_repeat();
      real ratio;
      for (int n = 1; n <= 64; n++) begin
        ratio = 40.0 * n / sar_link::period_ns;
        if (ratio - $floor(ratio + 0.5) < 0.000001 && $floor(ratio + 0.5) - ratio < 0.000001)
          return 40.0 * n;
      end
      return 0.0;
    endfunction

    // A clearing write meets a set by the time limit (C 0, T 1). The clocks repeat their phases, so a
    // write launched at the calibrated phase clears in a known cycle, and the entry's response is
    // placed so that its group ends offset cycles after that.
    static task automatic clear_meets_set(input int offset, input bit set_before);
      string what;
      realtime request;
      realtime fall;
      realtime first;
      int rises;
      int falls;
      bit right;
      what = $sformatf("clearing write %0d cycles from a moderated set, bit %0s before", offset,
                       set_before ? "set" : "clear");
      if (phase_repeat() == 0.0) begin
        sar_model::fail($sformatf("%s: clk_mgmt and clk_core never come back to one phase", what));
        return;
      end
      post_tx_entries(1);
      wait_done_waiting(what);
      request = clear_phase + phase_repeat() * $ceil(($realtime + cycles(180) - clear_phase) / phase_repeat());
      fall = request + clear_delay;
      first = fall + cycles(offset - 5 - 128);
      release_done(first, 0, what);
      wait_until(request - 20.0);
      rises = sar_link::irq_rises;
      falls = sar_link::irq_falls;
      reg_write(REG_IRQ_STATUS, 32'h1);
      wait_until(fall + cycles(4));
      if (!same_time(sar_link::reg_request_time, request))
        sar_model::fail($sformatf("%s: reg_req rose at %t, wanted at %t", what, sar_link::reg_request_time, request));
      rises = sar_link::irq_rises - rises;
      falls = sar_link::irq_falls - falls;
      // a set a cycle ahead is cleared, and one in the write's cycle or after it stays
      if (set_before)
        right = rises == 0 && falls == 0;
      else if (offset < 0)
        right = rises == 1 && falls == 1 && same_time(sar_link::irq_rise_time, fall + cycles(offset)) &&
                same_time(sar_link::irq_fall_time, fall);
      else
        right = rises == 1 && falls == 0 && same_time(sar_link::irq_rise_time, fall + cycles(offset));
      if (!right)
        sar_model::fail($sformatf("%s: %0d rises (last %t) and %0d falls (last %t) of irq, clearing edge %t", what,
                                  rises, sar_link::irq_rise_time, falls, sar_link::irq_fall_time, fall));
      irq_rises_judged = sar_link::irq_rises;
      take_entries();
      sar_model::irq_time_out(0);
      if (offset < 0)
        sar_model::irq_expected[0] = 1'b0;
      check_irq_status(what);
    endtask

    static task automatic moderation_setup();
      configure(4, 5, 1, 16'hFFFF, 2'b00, 24);
      tx_connect(MODERATED_TX, 0, 0, sar_traffic::tx_header_for(MODERATED_TX, 0), 1);
      rx_connect(MODERATED_RX, sar_traffic::new_key(1));
      enable(1, 1);
      reg_write(REG_IRQ_ENABLE, 32'h1);
      take_entries();
    endtask

    static task automatic mgmt_reset_pulse();
      drive_mgmt_rst_n = 1'b0;
      wait_mgmt(5);
      #3.0;
      drive_mgmt_rst_n = 1'b1;
      wait_mgmt(1);
    endtask

    // error response for the next transmit done entry
    static task automatic fail_next_tx_done();
      sar_model::axi_fault_add(TXDONE_BASE + 16 * (txdone_cons % (1 << txdone_log)), 16, 1, 1, 2'b10);
    endtask

    // The failed entry is left unwritten and the producer index moves past it. The host passes over it
    // and marks the slot with this pass's phase, so that it does not look filled on the next pass.
    static task automatic skip_failed_tx_done(input string what);
      logic [31:0] producer;
      int unsigned entry;
      reg_read(REG_TXDONE_PROD, producer);
      if (producer[11:0] !== 12'(txdone_cons + 1))
        sar_model::fail($sformatf("%s: TXDONE_PROD %0d, expected %0d past the failed entry", what, producer[11:0],
                                  (txdone_cons + 1) & 12'hFFF));
      entry = TXDONE_BASE + 16 * (txdone_cons % (1 << txdone_log));
      sar_model::host_write32(entry, {((txdone_cons >> txdone_log) % 2 == 0), 31'h0});
      void'(sar_model::tx_done_expect[MODERATED_TX].pop_front());
      sar_traffic::tx_completed[MODERATED_TX]++;
      txdone_cons++;
      reg_write(REG_TXDONE_CONS, txdone_cons & 12'hFFF);
      sar_model::irq_expected[2] = 1'b1;
    endtask

    static task automatic release_failed(input string what, output realtime at);
      int errors;
      errors = sar_link::error_responses;
      release_next(0, what, at);
      if (sar_link::error_responses != errors + 1)
        sar_model::fail($sformatf("%s: the response was not an error", what));
    endtask

    // A pool of single-cell pdus on both ports, whose done entries wait for their release. The host takes
    // only the entries whose responses have been given, so the model counts nothing ahead of its signal.
    static int pool_responses;

    static task automatic fill_pool(input int count);
      for (int i = 0; i < count; i++)
        sar_traffic::tx_job((i % 2 == 0) ? MODERATED_TX : MODERATED_TX_PORT1, sar_model::random_range(1, 40), -1, 0,
                            0);
      pool_responses = sar_link::done_responses;
      post_tx_entries(0);
    endtask

    static task automatic take_released();
      host_txdone_limit = txdone_cons + sar_link::done_responses - pool_responses;
      pool_responses = sar_link::done_responses;
      take_entries();
      host_txdone_limit = -1;
    endtask

    // what is left in the pool is given out unmoderated
    static task automatic drain_pool(input string what);
      set_moderation(0, 0);
      sar_link::axi_done_credit = -1;
      for (int i = 0; i < 400 && (sar_traffic::jobs_left() > 0 || sar_model::tx_pending() > 0); i++) begin
        wait_us(1.0);
        take_entries();
      end
      if (sar_traffic::jobs_left() > 0 || sar_model::tx_pending() > 0)
        sar_model::fail($sformatf("%s: pool not drained", what));
      sar_link::axi_done_credit = 0;
      irq_rises_judged = sar_link::irq_rises;
      check_irq_status(what);
      clear_irq_status(4'h1);
    endtask

    // reg_req of a write rises at the same phase of both clocks each time
    static function automatic realtime aligned_request(input realtime after);
      return clear_phase + phase_repeat() * $ceil((after - clear_phase) / phase_repeat());
    endfunction

    static bit write_by_new[2][$];

    // An entry meets a write of IRQ_MODERATION that changes C, with one entry counted before, and a write
    // of 0 follows. The entry's set cycle ends offset edges after the first clk_core edge past reg_req.
    // Exactly one set must come: at the entry, or at once at one of the writes, as the value that judged
    // the entry says. A lower C can't end the group before the entry is counted.
    static task automatic entry_meets_write(input int first_count, input int second_count, input int offset);
      string what;
      int raised;
      realtime request;
      realtime at;
      realtime set_edge;
      realtime window[2][2];
      realtime rise;
      int rises;
      bit at_entry;
      bit at_write[2];
      bit by_new;
      raised = (second_count > first_count) ? 1 : 0;
      what = $sformatf("entry %0d cycles into a write of C from %0d to %0d", offset, first_count, second_count);
      set_moderation(first_count, 0);
      release_next(0, {what, ", entry counted before"}, at);
      expect_quiet(at + cycles(12), {what, ", entry counted before"});
      wait_done_waiting(what);
      request = aligned_request($realtime + cycles(30) + 40.0);
      set_edge = core_edge_after(request) + cycles(offset);
      at = set_edge - cycles(4);
      fork
        begin
          wait_until(request - 20.0);
          reg_write(REG_IRQ_MODERATION, 32'(second_count));
          window[0][0] = sar_link::reg_request_time;
          window[0][1] = sar_link::reg_ack_rise_time;
        end
        release_done(at, 0, what);
      join
      if (!same_time(window[0][0], request))
        sar_model::fail($sformatf("%s: reg_req rose at %t, wanted at %t", what, window[0][0], request));
      wait_until(at + cycles(8));
      reg_write(REG_IRQ_MODERATION, 32'h0);
      window[1][0] = sar_link::reg_request_time;
      window[1][1] = sar_link::reg_ack_rise_time;
      wait_core(4);
      rises = sar_link::irq_rises - irq_rises_judged;
      rise = sar_link::irq_rise_time;
      irq_rises_judged = sar_link::irq_rises;
      at_entry = same_time(rise, set_edge + cycles(1));
      for (int i = 0; i < 2; i++)
        at_write[i] = rise > window[i][0] && rise < window[i][1] + cycles(1);

      // a lower C sets the bit at the entry only when it judges it, a higher one only when it does not
      by_new = raised ? !at_entry : at_entry;
      if (rises != 1 || !(at_entry || at_write[raised]) || (!raised && rise < set_edge + cycles(1) - 0.01)) begin
        sar_model::fail($sformatf("%s: irq rose %0d times, the last at %t; entry set edge %t, writes %t to %t and %t to %t",
                                  what, rises, rise, set_edge, window[0][0], window[0][1], window[1][0], window[1][1]));
      end else begin
        if (set_edge <= request && by_new)
          sar_model::fail($sformatf("%s: judged by the new value, its set cycle ended before reg_req", what));
        if (set_edge - cycles(1) >= window[0][1] && !by_new)
          sar_model::fail($sformatf("%s: judged by the old value, its set cycle began after reg_ack", what));
        write_by_new[raised].push_back(by_new);
      end

      // the model takes both entries under the new value, then the write of 0
      sar_model::irq_moderation_write(32'(second_count));
      take_released();
      sar_model::irq_moderation_write(32'h0);
      clear_irq_status(4'h1);
    endtask

    // A write of IRQ_MODERATION from C 3 to 2 with two entries counted is cut by mgmt_rst_n delay ns
    // after reg_req. The new value must have set the bit, or the old one must still hold both entries.
    static task automatic write_meets_mgmt_reset(input realtime delay, input bit settle_by_write, output bit taken);
      string what;
      realtime request;
      realtime at;
      logic [31:0] value;
      logic [31:0] status;
      bit acknowledged;
      bit completed;
      what = $sformatf("write of C cut by mgmt_rst_n %0.1f ns after reg_req", delay);
      set_moderation(3, 0);
      for (int i = 0; i < 2; i++) begin
        release_next(0, {what, ", entry counted before"}, at);
        expect_quiet(at + cycles(12), {what, ", entry counted before"});
      end
      take_released();
      done = 0;
      fork
        begin
          reg_access(1, REG_IRQ_MODERATION, 32'h2, value, completed);
          done = 1;
        end
      join_none
      @(reg_req_rise);
      request = $realtime;
      #(delay);
      acknowledged = sar_link::reg_ack_rise_time > request;
      drive_mgmt_rst_n = 1'b0;
      wait_done(10, what);
      wait_mgmt(4);
      #1.0;
      drive_mgmt_rst_n = 1'b1;
      wait_mgmt(1);
      reg_read(REG_IRQ_MODERATION, value);
      taken = (value === 32'h2);
      if (taken) begin
        if (sar_link::irq_rises != irq_rises_judged + 1 || sar_link::irq_rise_time < request)
          sar_model::fail($sformatf("%s: new value read back, irq rose %0d times, the last at %t", what,
                                    sar_link::irq_rises - irq_rises_judged, sar_link::irq_rise_time));
        irq_rises_judged = sar_link::irq_rises;
        sar_model::irq_moderation_write(32'h2);
      end else if (value === 32'h3) begin
        if (acknowledged)
          sar_model::fail($sformatf("%s: reg_ack had risen, the old value read back", what));
        expect_quiet($realtime, what);
        reg_read(REG_IRQ_STATUS, status);
        if (status[0] !== 1'b0)
          sar_model::fail($sformatf("%s: old value read back, tx_done set", what));
        if (settle_by_write) begin
          write_ends_groups(2, 0, 2'b01, {what, ", then a write that meets the count"});
        end else begin
          release_next(0, {what, ", then the third entry"}, at);
          expect_rise(at + cycles(5), {what, ", then the third entry"});
          take_released();
        end
        reg_expect(REG_IRQ_MODERATION, settle_by_write ? 32'h2 : 32'h3, 32'hFFFF_FFFF);
      end else begin
        sar_model::fail($sformatf("%s: IRQ_MODERATION reads %08h", what, value));
      end
      check_irq_status(what);
      clear_irq_status(4'h1);
    endtask

    // released entries of one ring, the other left in place
    static task automatic take_transmit(input int count, input string what);
      int expected;
      expected = txdone_cons + count;
      host_txdone_limit = expected;
      host_hold_rxdone = 1;
      take_entries();
      host_hold_rxdone = 0;
      host_txdone_limit = -1;
      if (txdone_cons != expected)
        sar_model::fail($sformatf("%s: %0d transmit entries taken, expected %0d", what, count - (expected - txdone_cons),
                                  count));
    endtask

    static task automatic take_receive();
      host_hold_txdone = 1;
      take_entries();
      host_hold_txdone = 0;
    endtask

    // the next count transmit done entries are in host memory
    static task automatic wait_transmit_written(input int count, input string what);
      int index;
      int unsigned entry;
      logic [31:0] word;
      bit written;
      index = txdone_cons + count - 1;
      entry = TXDONE_BASE + 16 * (index % (1 << txdone_log));
      written = 0;
      for (int i = 0; i < 4000 && !written; i++) begin
        word = sar_model::host_read32(entry);
        written = word[31] === ((index >> txdone_log) % 2 == 0);
        if (!written)
          wait_core(1);
      end
      if (!written)
        sar_model::fail($sformatf("%s: %0d transmit done entries not written within 50 us", what, count));
    endtask

    // Groups under the moderation in place: transmit entries 300 cycles apart from tx_first, and one
    // receive entry offset cycles after tx_first. The receive entry is written behind the transmit ones,
    // because a held response also holds those behind it.
    static task automatic open_groups(input int tx_entries, input int offset, input string what,
                                      output realtime tx_first, output realtime rx_first);
      post_tx_entries(tx_entries);
      wait_transmit_written(tx_entries, what);
      post_rx_entries(1, 0);
      wait_us(6.0);
      release_next(0, {what, ", first transmit entry"}, tx_first);
      for (int i = 1; i < tx_entries; i++)
        release_done(tx_first + cycles(300 * i), 0, $sformatf("%s, transmit entry %0d", what, i + 1));
      rx_first = tx_first + cycles(offset);
      release_done(rx_first, 1, {what, ", receive entry"});
      take_transmit(tx_entries, what);
      take_receive();
    endtask

    // two transmit responses on consecutive clk_core edges, the first at at
    static task automatic release_pair(input realtime at, input string what);
      int given;
      if ($realtime > at - cycles(2) + 1.0)
        sar_model::fail($sformatf("%s: responses wanted from %t, too late to release", what, at));
      wait_until(at - cycles(2) + 1.0);
      if (!sar_link::axi_done_waiting) begin
        sar_model::fail($sformatf("%s: no done entry waits for its response at %t", what, $realtime));
        return;
      end
      given = sar_link::done_responses;
      sar_link::axi_done_credit = 2;
      for (int i = 0; i < 2; i++) begin
        wait_until(at + cycles(i) + 1.0);
        if (sar_link::done_responses != given + i + 1 || !same_time(sar_link::done_response_time, at + cycles(i)))
          sar_model::fail($sformatf("%s: done response %0d at %t, wanted at %t", what, i + 1,
                                    sar_link::done_response_time, at + cycles(i)));
        if (sar_link::done_response_address >= RXDONE_BASE)
          sar_model::fail($sformatf("%s: response %0d went to a receive done entry", what, i + 1));
      end
      sar_link::axi_done_credit = 0;
    endtask

    // the write just made reached the core while the group from first had waited low to high cycles
    static task automatic check_write_age(input realtime first, input int low, input int high, input string what);
      if (sar_link::reg_request_time < first + cycles(low) || sar_link::reg_ack_rise_time > first + cycles(high))
        sar_model::fail($sformatf("%s: write from %t to %t, wanted between %t and %t", what, sar_link::reg_request_time,
                                  sar_link::reg_ack_rise_time, first + cycles(low), first + cycles(high)));
    endtask

    // A write of IRQ_MODERATION whose handshake spans the cycle in which a group's limit runs out, that cycle
    // ending at the edge expiry. Exactly one set must come: at expiry as the old value says, or as the new
    // value says, which is at once during the write when new_rise is 0 and irq rising at new_rise otherwise.
    static task automatic limit_meets_write(input int index, input realtime request, input realtime expiry,
                                            input logic [15:0] value, input realtime new_rise, input string what);
      realtime window[2];
      realtime rise;
      int rises;
      bit by_old;
      bit by_new;
      bit pending;
      wait_until(request - 20.0);
      reg_write(REG_IRQ_MODERATION, {16'h0, value});
      window[0] = sar_link::reg_request_time;
      window[1] = sar_link::reg_ack_rise_time;
      if (!same_time(window[0], request))
        sar_model::fail($sformatf("%s: reg_req rose at %t, wanted at %t", what, window[0], request));
      if (expiry - cycles(1) < window[0] || expiry > window[1])
        sar_model::fail($sformatf("%s: the limit ran out in the cycle up to %t, outside the write from %t to %t", what,
                                  expiry, window[0], window[1]));

      // irq follows a set by one edge
      wait_until(((expiry > window[1]) ? expiry : window[1]) + cycles(4));
      rises = sar_link::irq_rises - irq_rises_judged;
      rise = sar_link::irq_rise_time;
      irq_rises_judged = sar_link::irq_rises;
      by_old = rises == 1 && same_time(rise, expiry + cycles(1));
      pending = new_rise > $realtime;
      if (new_rise == 0.0)
        by_new = rises == 1 && rise > window[0] && rise < window[1] + cycles(1);
      else if (pending)
        by_new = rises == 0;
      else
        by_new = rises == 1 && same_time(rise, new_rise);
      if (!by_old && !by_new)
        sar_model::fail($sformatf("%s: irq rose %0d times, the last at %t; the old limit sets it at %t, write from %t to %t",
                                  what, rises, rise, expiry + cycles(1), window[0], window[1]));

      // the model ends the group as the outcome did
      if (by_old)
        sar_model::irq_time_out(index);
      sar_model::irq_moderation_write({16'h0, value});
      if (!by_old && pending) begin
        expect_quiet(new_rise - cycles(1) + 1.0, what);
        expect_rise(new_rise, what);
        sar_model::irq_time_out(index);
      end else if (pending) begin
        expect_quiet(new_rise + cycles(4), {what, ", after the set by the old value"});
      end
      if (by_old)
        $display("moderation: %s, set in the cycle of the old limit", what);
      else if (by_new)
        $display("moderation: %s, set by the new value", what);
    endtask

    // REVISION reads its value and ignores writes, and a write to it changes no other register
    static task automatic check_revision();
      logic [31:0] snapshot[40];
      logic [31:0] value;
      logic [31:0] expected;
      realtime release_time;
      reg_expect(REG_REVISION, REVISION_VALUE, 32'hFFFF_FFFF);
      init_rw_registers();
      for (int i = 0; i < 18; i++)
        reg_write(rw_registers[i][43:32], 32'h1234_A55A);
      reg_write(REG_IRQ_MODERATION, 32'h1234_A55A);
      for (int i = 0; i < 40; i++)
        reg_read(12'(4 * i), snapshot[i]);
      reg_write(REG_REVISION, 32'hEDCB_5AA5);
      for (int i = 0; i < 40; i++) begin
        reg_read(12'(4 * i), value);
        expected = (12'(4 * i) == REG_REVISION) ? REVISION_VALUE : snapshot[i];
        if (value !== expected)
          sar_model::fail($sformatf("write to REVISION: %03h reads %08h, expected %08h", 4 * i, value, expected));
      end

      // first access after mgmt_rst_n, then after both resets
      mgmt_reset_pulse();
      reg_read(REG_REVISION, value);
      if (value !== REVISION_VALUE)
        sar_model::fail($sformatf("REVISION read in the first cycle after mgmt_rst_n gave %08h", value));
      apply_reset();
      release_time = $realtime;
      wait_mgmt(1);
      reg_read(REG_REVISION, value);
      if (value !== REVISION_VALUE)
        sar_model::fail($sformatf("REVISION read in the first cycle after rst_n and mgmt_rst_n gave %08h", value));
      if (sar_link::reg_ack_time - release_time < 1024 * sar_link::period_ns)
        sar_model::fail("REVISION read after rst_n and mgmt_rst_n acknowledged before the sweep ended");
    endtask

    static task automatic test_moderation();
      logic [31:0] patterns[4];
      logic [31:0] status;
      realtime at;
      realtime first;
      realtime rx_first;
      realtime stale;
      realtime start;
      realtime release_time;
      realtime request[2];
      realtime expiry[2];
      int errors;
      int responses;
      int window_cycles;
      int taken_count;
      int points;
      int entries[2];
      bit taken;
      logic expected;
      string judged;
      string limit_case;
      patterns = '{32'hFFFF_FFFF, 32'h1234_A55A, 32'hEDCB_5AA5, 32'h0000_0000};
      apply_reset();
      check_revision();

      // reset value, fields and reserved bits
      reg_expect(REG_IRQ_MODERATION, 32'h0, 32'hFFFF_FFFF);
      foreach (patterns[n]) begin
        reg_write(REG_IRQ_MODERATION, patterns[n]);
        reg_expect(REG_IRQ_MODERATION, patterns[n] & 32'hFFFF, 32'hFFFF_FFFF);
      end
      moderation_setup();
      set_latency(100.0, 100.0, 100.0);
      sar_link::axi_done_credit = 0;
      irq_rises_judged = sar_link::irq_rises;

      // unmoderated: the bit four edges after the response, irq one edge later
      post_tx_entries(2);
      release_next(0, "unmoderated transmit entry", at);
      expect_rise(at + cycles(5), "unmoderated transmit entry");
      take_entries();
      measure_clear();
      release_next(0, "second unmoderated transmit entry", at);
      expect_rise(at + cycles(5), "second unmoderated transmit entry");
      take_entries();
      clear_irq_status(4'h1);
      reg_write(REG_IRQ_ENABLE, 32'h2);
      post_rx_entries(1, 0);
      release_next(1, "unmoderated receive entry", at);
      expect_rise(at + cycles(5), "unmoderated receive entry");
      take_entries();
      clear_irq_status(4'h2);

      // axi_error has no moderation; its delay is measured here and compared when moderated
      reg_write(REG_IRQ_ENABLE, 32'h4);
      errors = sar_link::error_responses;
      post_rx_entries(1, 1);
      for (int i = 0; i < 4000 && sar_link::error_responses == errors; i++)
        wait_core(1);
      wait_core(20);
      if (sar_link::error_responses != errors + 1 || sar_link::irq_rises != irq_rises_judged + 1)
        sar_model::fail("unmoderated payload write error: no error response, or irq did not rise once");
      error_set_delay = sar_link::irq_rise_time - sar_link::error_response_time;
      irq_rises_judged = sar_link::irq_rises;
      release_next(1, "receive entry after a payload write error", at);
      take_entries();
      sar_model::irq_expected[2] = 1'b1;
      check_irq_status("unmoderated entries");
      clear_irq_status(4'h6);
      reg_write(REG_IRQ_ENABLE, 32'h1);
      $display("moderation: clearing write acts %0.1f ns after reg_req, axi_error rises %0.1f cycles after its response",
               clear_delay, error_set_delay / sar_link::period_ns);

      // count only: every third entry, and leftovers wait
      set_moderation(3, 0);
      post_tx_entries(3);
      for (int i = 0; i < 3; i++) begin
        release_next(0, $sformatf("entry %0d of a count of three", i + 1), at);
        if (i < 2)
          expect_quiet(at + cycles(12), $sformatf("entry %0d of a count of three", i + 1));
        else
          expect_rise(at + cycles(5), "third entry of a count of three");
      end
      take_entries();
      check_irq_status("count of three");
      clear_irq_status(4'h1);
      post_tx_entries(2);
      for (int i = 0; i < 2; i++)
        release_next(0, "entries left over from a count of three", at);
      take_entries();
      expect_quiet(at + 40000.0, "two entries waiting for a count of three");
      check_irq_status("two entries waiting for a count of three");
      post_tx_entries(1);
      release_next(0, "entry completing a count of three", at);
      expect_rise(at + cycles(5), "entry completing a count of three");
      take_entries();
      check_irq_status("count of three completed");
      clear_irq_status(4'h1);

      // time only: the group ends 128 x T cycles after its first entry
      set_moderation(0, 1);
      post_tx_entries(3);
      wait_done_waiting("time limit of one");
      wait_us(8.0);
      release_next(0, "first entry of a timed group", first);
      release_done(first + cycles(30), 0, "second entry of a timed group");
      release_done(first + cycles(70), 0, "third entry of a timed group");
      expect_quiet(first + cycles(5 + 127) + 1.0, "timed group before its limit");
      expect_rise(first + cycles(5 + 128), "timed group of three entries");
      take_entries();
      sar_model::irq_time_out(0);
      check_irq_status("timed group");
      clear_irq_status(4'h1);
      expect_quiet(first + cycles(5 + 128 + 128 + 20), "entries that followed the first of a timed group");
      post_tx_entries(1);
      release_next(0, "single entry of a timed group", at);
      expect_quiet(at + cycles(5 + 127) + 1.0, "single entry before its time limit");
      expect_rise(at + cycles(5 + 128), "single entry of a timed group");
      take_entries();
      sar_model::irq_time_out(0);
      clear_irq_status(4'h1);

      // a count of one acts at once and leaves no timed group behind
      set_moderation(1, 5);
      post_tx_entries(2);
      for (int i = 0; i < 2; i++) begin
        release_next(0, "count of one with a time limit", at);
        expect_rise(at + cycles(5), "count of one with a time limit");
        take_entries();
        clear_irq_status(4'h1);
      end
      expect_quiet(at + cycles(5 + 640 + 20), "time limit after a count of one");
      check_irq_status("count of one");

      // an entry in the cycle in which the time runs out belongs to the group that ends
      set_moderation(3, 1);
      post_tx_entries(2);
      wait_done_waiting("entry at the time limit");
      wait_us(4.0);
      release_next(0, "first entry, limit met by the second", first);
      release_done(first + cycles(128), 0, "entry at the time limit");
      expect_rise(first + cycles(5 + 128), "entry at the time limit");
      take_entries();
      sar_model::irq_time_out(0);
      check_irq_status("entry at the time limit");
      clear_irq_status(4'h1);
      expect_quiet(first + cycles(5 + 128 + 128 + 20), "entry at the time limit started a group");
      post_tx_entries(1);
      release_next(0, "entry after the time limit", at);
      expect_quiet(at + cycles(5 + 127) + 1.0, "entry after the time limit");
      expect_rise(at + cycles(5 + 128), "entry after the time limit");
      take_entries();
      sar_model::irq_time_out(0);
      clear_irq_status(4'h1);

      // one cycle later it starts the next group
      post_tx_entries(2);
      wait_done_waiting("entry a cycle after the time limit");
      wait_us(4.0);
      release_next(0, "first entry, limit a cycle before the second", first);
      release_done(first + cycles(129), 0, "entry a cycle after the time limit");
      expect_rise(first + cycles(5 + 128), "group before an entry a cycle after its limit");
      clear_irq_status(4'h1);
      expect_rise(first + cycles(129 + 5 + 128), "group of the entry a cycle after the limit");
      take_entries();
      sar_model::irq_time_out(0);
      clear_irq_status(4'h1);

      // count and time reached in one cycle: one set, and both start again
      set_moderation(2, 1);
      post_tx_entries(2);
      wait_done_waiting("count and time in one cycle");
      wait_us(4.0);
      release_next(0, "first entry, count and time met together", first);
      release_done(first + cycles(128), 0, "second entry at the time limit");
      expect_rise(first + cycles(5 + 128), "count and time in one cycle");
      take_entries();
      check_irq_status("count and time in one cycle");
      clear_irq_status(4'h1);
      expect_quiet(first + cycles(5 + 128 + 128 + 20), "after count and time in one cycle");
      post_tx_entries(1);
      release_next(0, "entry after count and time in one cycle", at);
      expect_quiet(at + cycles(5 + 127) + 1.0, "entry after count and time in one cycle");
      expect_rise(at + cycles(5 + 128), "entry after count and time in one cycle");
      take_entries();
      sar_model::irq_time_out(0);
      clear_irq_status(4'h1);

      // writes while entries are counted
      set_moderation(4, 0);
      post_tx_entries(2);
      release_next(0, "entry counted before a write of C", at);
      expect_quiet(at + cycles(12), "entry counted before a write of C");
      take_entries();
      set_moderation(3, 0);
      expect_quiet($realtime + cycles(12), "write of a C that the count does not meet");
      release_next(0, "entry counted after a write of C", at);
      expect_quiet(at + cycles(12), "entry counted after a write of C");
      take_entries();
      write_ends_groups(2, 0, 2'b01, "write of a C that the count meets");
      check_irq_status("write of a C that the count meets");
      clear_irq_status(4'h1);
      post_tx_entries(2);
      release_next(0, "first entry after a moderated set by a write", at);
      expect_quiet(at + cycles(12), "first entry after a moderated set by a write");
      release_next(0, "second entry after a moderated set by a write", at);
      expect_rise(at + cycles(5), "second entry after a moderated set by a write");
      take_entries();
      clear_irq_status(4'h1);
      set_moderation(4, 0);
      post_tx_entries(2);
      release_next(0, "entry counted before a write of 0", at);
      take_entries();
      write_ends_groups(0, 0, 2'b01, "write of 0 with an entry counted");
      clear_irq_status(4'h1);
      release_next(0, "entry after a write of 0", at);
      expect_rise(at + cycles(5), "entry after a write of 0");
      take_entries();
      clear_irq_status(4'h1);

      // a longer time limit written while the timer runs; the timer keeps its start
      set_moderation(0, 4);
      post_tx_entries(1);
      release_next(0, "entry before a longer time limit", first);
      take_entries();
      wait_until(first + cycles(300));
      set_moderation(0, 8);
      expect_quiet(first + cycles(5 + 1023) + 1.0, "timer under a longer time limit");
      expect_rise(first + cycles(5 + 1024), "timer under a longer time limit");
      sar_model::irq_time_out(0);
      clear_irq_status(4'h1);

      // a shorter one that the timer has passed ends the group at once
      post_tx_entries(1);
      release_next(0, "entry before a shorter time limit", first);
      take_entries();
      wait_until(first + cycles(400));
      write_ends_groups(0, 2, 2'b01, "time limit written below the time run");
      clear_irq_status(4'h1);

      // a clearing write in the cycle of a moderated set
      set_moderation(0, 1);
      clear_meets_set(-1, 0);
      clear_meets_set(0, 0);
      clear_meets_set(0, 1);
      clear_irq_status(4'h1);
      clear_meets_set(1, 0);
      clear_irq_status(4'h1);

      // a count above 1 without a time limit: the bit is set 32,640 cycles after the first entry, and a
      // receive entry 400 cycles behind meets a time limit that its timer has passed
      reg_write(REG_IRQ_ENABLE, 32'h3);
      set_moderation(2, 0);
      open_groups(1, 400, "count of two", first, rx_first);
      expect_quiet(first + cycles(5 + BOUND_CYCLES - 1) + 1.0, "one entry of a count of two without a time limit");
      expect_rise(first + cycles(5 + BOUND_CYCLES), "one entry of a count of two without a time limit");
      sar_model::irq_time_out(0);
      check_irq_status("one entry of a count of two without a time limit");
      clear_irq_status(4'h1);
      write_ends_groups(2, 250, 2'b10, "time limit of 250 written after 32,000 cycles");
      check_write_age(rx_first, 32000 + 10, BOUND_CYCLES, "time limit of 250 written after 32,000 cycles");
      check_irq_status("time limit of 250 written after 32,000 cycles");
      clear_irq_status(4'h2);
      reg_write(REG_IRQ_ENABLE, 32'h1);

      // mgmt_rst_n leaves the count, the timer and the register alone
      set_moderation(3, 0);
      post_tx_entries(3);
      for (int i = 0; i < 2; i++) begin
        release_next(0, "entry counted before mgmt_rst_n", at);
        expect_quiet(at + cycles(12), "entry counted before mgmt_rst_n");
      end
      take_entries();
      mgmt_reset_pulse();
      reg_expect(REG_IRQ_MODERATION, 32'h0000_0003, 32'hFFFF_FFFF);
      release_next(0, "entry completing a count across mgmt_rst_n", at);
      expect_rise(at + cycles(5), "entry completing a count across mgmt_rst_n");
      take_entries();
      check_irq_status("count across mgmt_rst_n");
      clear_irq_status(4'h1);
      set_moderation(0, 4);
      post_tx_entries(1);
      release_next(0, "entry timed across mgmt_rst_n", first);
      take_entries();
      mgmt_reset_pulse();
      reg_write(REG_IRQ_MODERATION, 32'h0000_0405);
      sar_model::irq_moderation_write(32'h0000_0405);
      reg_expect(REG_IRQ_MODERATION, 32'h0000_0405, 32'hFFFF_FFFF);
      expect_quiet(first + cycles(5 + 511) + 1.0, "timer across mgmt_rst_n");
      expect_rise(first + cycles(5 + 512), "timer across mgmt_rst_n");
      sar_model::irq_time_out(0);
      clear_irq_status(4'h1);

      // rst_n with an entry counted: the register reads 0 and the next entry acts unmoderated
      set_moderation(2, 0);
      post_tx_entries(1);
      release_next(0, "entry counted before rst_n", at);
      take_entries();
      wait_us(4.0);
      reset_pulse(7);
      wait_mgmt(1);
      reg_expect(REG_IRQ_MODERATION, 32'h0, 32'hFFFF_FFFF);
      sar_traffic::model_reset();
      moderation_setup();
      irq_rises_judged = sar_link::irq_rises;
      check_irq_status("after rst_n with an entry counted");
      post_tx_entries(1);
      release_next(0, "entry after rst_n", at);
      expect_rise(at + cycles(5), "entry after rst_n");
      take_entries();
      clear_irq_status(4'h1);

      // rst_n with a timed group: no stale count or timer once moderation is set again
      set_moderation(3, 20);
      post_tx_entries(2);
      release_next(0, "first entry counted before rst_n", first);
      release_next(0, "second entry counted before rst_n", at);
      take_entries();
      wait_us(3.0);
      reset_pulse(7);
      wait_mgmt(1);
      reg_write(REG_IRQ_MODERATION, 32'h0000_1403);
      sar_traffic::model_reset();
      sar_model::irq_moderation_write(32'h0000_1403);
      reg_expect(REG_IRQ_MODERATION, 32'h0000_1403, 32'hFFFF_FFFF);
      moderation_setup();
      irq_rises_judged = sar_link::irq_rises;
      expect_quiet(first + cycles(5 + 2560 + 200), "timer of a group counted before rst_n");
      check_irq_status("after rst_n with a timed group");
      post_tx_entries(3);
      for (int i = 0; i < 3; i++) begin
        release_next(0, $sformatf("entry %0d of a count of three after rst_n", i + 1), at);
        if (i < 2)
          expect_quiet(at + cycles(12), $sformatf("entry %0d of a count of three after rst_n", i + 1));
        else
          expect_rise(at + cycles(5), "third entry of a count of three after rst_n");
      end
      take_entries();
      check_irq_status("count of three after rst_n");
      clear_irq_status(4'h1);

      // transmit and receive counted apart
      reg_write(REG_IRQ_ENABLE, 32'h3);
      set_moderation(2, 0);
      post_tx_entries(1);
      release_next(0, "transmit entry next to receive", at);
      post_rx_entries(1, 0);
      release_next(1, "receive entry next to transmit", at);
      expect_quiet(at + cycles(12), "one transmit and one receive entry, count of two");
      take_entries();
      check_irq_status("one transmit and one receive entry, count of two");
      post_tx_entries(1);
      release_next(0, "second transmit entry", at);
      expect_rise(at + cycles(5), "second transmit entry");
      take_entries();
      check_irq_status("second transmit entry");
      clear_irq_status(4'h1);
      post_rx_entries(1, 0);
      release_next(1, "second receive entry", at);
      expect_rise(at + cycles(5), "second receive entry");
      take_entries();
      check_irq_status("second receive entry");
      clear_irq_status(4'h2);

      // timed apart: each group runs from its own first entry
      set_moderation(0, 1);
      reg_write(REG_IRQ_ENABLE, 32'h2);
      post_tx_entries(1);
      wait_done_waiting("transmit group ahead of a receive group");
      post_rx_entries(1, 0);
      wait_us(6.0);
      release_next(0, "transmit group ahead of a receive group", first);
      release_done(first + cycles(50), 1, "receive group behind a transmit group");
      expect_rise(first + cycles(50 + 5 + 128), "receive group behind a transmit group");
      take_entries();
      sar_model::irq_time_out(0);
      sar_model::irq_time_out(1);
      check_irq_status("transmit and receive groups");
      clear_irq_status(4'h3);
      reg_write(REG_IRQ_ENABLE, 32'h1);
      post_rx_entries(1, 0);
      wait_done_waiting("receive group ahead of a transmit group");
      post_tx_entries(1);
      wait_us(6.0);
      release_next(1, "receive group ahead of a transmit group", first);
      release_done(first + cycles(50), 0, "transmit group behind a receive group");
      expect_rise(first + cycles(50 + 5 + 128), "transmit group behind a receive group");
      take_entries();
      sar_model::irq_time_out(0);
      sar_model::irq_time_out(1);
      check_irq_status("receive and transmit groups");
      clear_irq_status(4'h3);

      // axi_error and rx_drop at once while both done bits count
      set_moderation(2, 255);
      reg_write(REG_IRQ_ENABLE, 32'h4);
      post_tx_entries(1);
      release_next(0, "transmit entry counted before an error", at);
      errors = sar_link::error_responses;
      post_rx_entries(1, 1);
      for (int i = 0; i < 4000 && sar_link::error_responses == errors; i++)
        wait_core(1);
      #1.0;
      if (sar_link::error_responses != errors + 1)
        sar_model::fail("moderated payload write error: no error response");
      expect_rise(sar_link::error_response_time + error_set_delay, "axi_error while done bits count");
      release_next(1, "receive entry after a moderated write error", at);
      reg_write(REG_IRQ_ENABLE, 32'h8);
      sar_traffic::rx_stray_cell(sar_traffic::new_key(1), 0);
      sar_traffic::rx_flush_lanes(1);
      at = $realtime;
      for (int i = 0; i < 800 && sar_link::irq_rises == irq_rises_judged; i++)
        wait_core(1);
      #1.0;
      if (sar_link::irq_rises != irq_rises_judged + 1 || sar_link::irq_rise_time - at > 8000.0)
        sar_model::fail("rx_drop while done bits count: irq did not rise within 8 us of the cell");
      irq_rises_judged = sar_link::irq_rises;
      take_entries();
      sar_model::irq_expected[2] = 1'b1;
      check_irq_status("axi_error and rx_drop while done bits count");
      reg_write(REG_IRQ_ENABLE, 32'h3);
      write_ends_groups(0, 0, 2'b11, "write of 0 with transmit and receive entries counted");
      check_irq_status("write of 0 with transmit and receive entries counted");
      clear_irq_status(4'h3);

      // a failed done entry write is not counted
      reg_write(REG_IRQ_ENABLE, 32'h1);
      set_moderation(2, 0);
      fail_next_tx_done();
      post_tx_entries(3);
      release_failed("failed entry under a count of two", at);
      expect_quiet(at + cycles(12), "failed entry under a count of two");
      skip_failed_tx_done("failed entry under a count of two");
      release_next(0, "entry after a failed one, count of two", at);
      expect_quiet(at + cycles(12), "entry after a failed one, count of two");
      release_next(0, "second entry after a failed one, count of two", at);
      expect_rise(at + cycles(5), "second entry after a failed one, count of two");
      take_entries();
      check_irq_status("failed entry under a count of two");
      clear_irq_status(4'h1);

      // nor does it start the timer of a group
      set_moderation(2, 1);
      fail_next_tx_done();
      post_tx_entries(2);
      release_failed("failed entry under a time limit", first);
      expect_quiet(first + cycles(5 + 128 + 20), "failed entry under a time limit");
      skip_failed_tx_done("failed entry under a time limit");
      release_next(0, "entry after a failed one, time limit", at);
      expect_quiet(at + cycles(5 + 127) + 1.0, "entry after a failed one, time limit");
      expect_rise(at + cycles(5 + 128), "entry after a failed one, time limit");
      take_entries();
      sar_model::irq_time_out(0);
      check_irq_status("failed entry under a time limit");
      clear_irq_status(4'h1);

      // entries whose set cycles sweep the window of a write of C, lowered and raised
      tx_connect(MODERATED_TX_PORT1, 1, 0, sar_traffic::tx_header_for(MODERATED_TX_PORT1, 1), 1);
      wait_until(aligned_request($realtime + 100.0) - 20.0);
      set_moderation(3, 0);
      window_cycles = $ceil((sar_link::reg_ack_rise_time - sar_link::reg_request_time) / sar_link::period_ns);
      fill_pool(4 * (window_cycles + 7));
      for (int raised = 0; raised < 2; raised++) begin
        write_by_new[raised].delete();
        for (int offset = -3; offset <= window_cycles + 3; offset++)
          entry_meets_write(raised ? 2 : 3, raised ? 3 : 2, offset);
      end
      for (int raised = 0; raised < 2; raised++) begin
        judged = "";
        foreach (write_by_new[raised][i])
          judged = {judged, write_by_new[raised][i] ? "n" : "o"};
        $display("moderation: entry in a write of C %s, offsets -3 to %0d, judged by %s (o old, n new)",
                 raised ? "from 2 to 3" : "from 3 to 2", window_cycles + 3, judged);
      end
      drain_pool("entries across a write of C");

      // a write of C cut by mgmt_rst_n every 13 ns of its handshake, up to 30 ns past reg_ack
      points = int'($ceil((window_cycles * sar_link::period_ns + 30.0) / 13.0));
      fill_pool(2 * points + points / 2);
      taken_count = 0;
      for (int point = 0; point < points; point++) begin
        write_meets_mgmt_reset(1.0 + 13.0 * point, point % 2 == 0, taken);
        taken_count += int'(taken);
      end
      $display("moderation: write of C cut by mgmt_rst_n taken at %0d of %0d points", taken_count, points);
      drain_pool("writes cut by mgmt_rst_n");

      // the count holds at 255: 260 entries of each bit in one timed group, then a count of 255 written
      rx_connect(MODERATED_RX_PORT0, sar_traffic::new_key(0));
      reg_write(REG_IRQ_ENABLE, 32'h3);
      set_moderation(0, 255);
      sar_link::axi_done_credit = -1;
      expected = sar_model::irq_expected[1];
      for (int i = 0; i < 130; i++) begin
        sar_traffic::tx_job(MODERATED_TX, sar_model::random_range(1, 40), -1, 0, 0);
        sar_traffic::tx_job(MODERATED_TX_PORT1, sar_model::random_range(1, 40), -1, 0, 0);
        sar_traffic::rx_pdu(MODERATED_RX, sar_model::random_range(1, 40), GOOD, 0, -1);
        sar_traffic::rx_pdu(MODERATED_RX_PORT0, sar_model::random_range(1, 40), GOOD, 0, -1);
      end
      sar_model::irq_expected[1] = expected;
      start = $realtime;
      entries[0] = txdone_cons;
      entries[1] = rxdone_cons;
      sar_traffic::rx_flush_lanes(0);
      sar_traffic::rx_flush_lanes(1);
      host_enable = 1;
      for (int i = 0; i < 300 && (txdone_cons - entries[0] < 260 || rxdone_cons - entries[1] < 260); i++)
        wait_us(2.0);
      host_stop();
      $display("moderation: 260 transmit and 260 receive entries in %0.1f us", ($realtime - start) / 1000.0);
      if (txdone_cons - entries[0] != 260 || rxdone_cons - entries[1] != 260)
        sar_model::fail($sformatf("count of 255: %0d transmit and %0d receive entries taken, expected 260 each",
                                  txdone_cons - entries[0], rxdone_cons - entries[1]));
      expect_quiet($realtime, "260 entries in a group with C 0 and T 255");
      reg_read(REG_IRQ_STATUS, status);
      if (status[1:0] !== 2'b00)
        sar_model::fail($sformatf("260 entries in a group with C 0 and T 255: IRQ_STATUS %01h", status[3:0]));
      reg_write(REG_IRQ_ENABLE, 32'h1);
      write_ends_groups(255, 255, 2'b11, "count of 255 written after 260 entries");
      if (sar_link::reg_ack_rise_time - start > cycles(128 * 255))
        sar_model::fail("count of 255: the write came after the time limit of the groups");
      check_irq_status("count of 255 written after 260 entries");
      set_moderation(0, 0);
      clear_irq_status(4'h3);

      // the bound with a count of 255: two entries before it, one in its cycle and one a cycle after,
      // then one more; the last two form a new group of two
      sar_link::axi_done_credit = 0;
      irq_rises_judged = sar_link::irq_rises;
      reg_write(REG_IRQ_ENABLE, 32'h3);
      set_moderation(255, 0);
      open_groups(2, 1500, "count of 255", first, rx_first);
      post_tx_entries(3);
      expect_quiet(first + cycles(BOUND_CYCLES - 8), "two entries of a count of 255 before the bound");
      release_pair(first + cycles(BOUND_CYCLES), "entries in the cycle of the bound and the next");
      expect_rise(first + cycles(5 + BOUND_CYCLES), "entries of a count of 255 across the bound");
      take_transmit(1, "entry in the cycle of the bound");
      sar_model::irq_time_out(0);
      take_transmit(1, "entry a cycle after the bound");
      check_irq_status("entries of a count of 255 across the bound");
      clear_irq_status(4'h1);
      release_next(0, "second entry after the bound", at);
      take_transmit(1, "second entry after the bound");
      expect_quiet(at + cycles(12), "two entries after the bound");
      set_moderation(3, 0);
      expect_quiet($realtime + cycles(12), "count of 3 written over two entries after the bound");
      write_ends_groups(2, 0, 2'b01, "count of 2 written over two entries after the bound");
      check_irq_status("entries after the bound");
      clear_irq_status(4'h1);

      // a time limit that the receive timer has not reached, written near the bound
      set_moderation(2, 250);
      check_write_age(rx_first, 30000, 32000 - 10, "time limit of 250 written before the timer reaches it");
      expect_quiet(rx_first + cycles(5 + 32000 - 1) + 1.0, "time limit of 250 written before the timer reaches it");
      expect_rise(rx_first + cycles(5 + 32000), "time limit of 250 written before the timer reaches it");
      sar_model::irq_time_out(1);
      check_irq_status("time limit of 250 written before the timer reaches it");
      clear_irq_status(4'h2);

      // rst_n alone while both bounds run: REVISION in the first cycle after it, and no set from those groups
      set_moderation(2, 0);
      open_groups(1, 400, "groups cut by rst_n", stale, at);
      wait_us(2.0);
      reset_pulse(7);
      release_time = $realtime;
      wait_mgmt(1);
      reg_read(REG_REVISION, status);
      if (status !== REVISION_VALUE)
        sar_model::fail($sformatf("REVISION read in the first cycle after rst_n gave %08h", status));
      if (sar_link::reg_ack_time - release_time < 1024 * sar_link::period_ns)
        sar_model::fail("REVISION read after rst_n acknowledged before the sweep ended");
      reg_expect(REG_IRQ_MODERATION, 32'h0, 32'hFFFF_FFFF);
      sar_traffic::model_reset();
      moderation_setup();
      irq_rises_judged = sar_link::irq_rises;
      reg_write(REG_IRQ_ENABLE, 32'h3);
      check_irq_status("after rst_n under the bound");

      // the count met in the cycle of the bound: one set, and count and timer start with the next entry
      set_moderation(2, 0);
      open_groups(1, 1000, "count met at the bound", first, rx_first);
      post_tx_entries(2);
      if (stale + cycles(5 + 400 + BOUND_CYCLES + 100) > first + cycles(BOUND_CYCLES - 8))
        sar_model::fail("groups cut by rst_n: the next groups began too early to judge them");
      expect_quiet(stale + cycles(5 + 400 + BOUND_CYCLES + 100), "groups cut by rst_n");
      reg_read(REG_IRQ_STATUS, status);
      if (status[1:0] !== 2'b00)
        sar_model::fail($sformatf("groups cut by rst_n: IRQ_STATUS %01h", status[3:0]));
      expect_quiet(first + cycles(BOUND_CYCLES - 8), "one entry of a count of two before the bound");
      release_done(first + cycles(BOUND_CYCLES), 0, "entry meeting the count in the cycle of the bound");
      expect_rise(first + cycles(5 + BOUND_CYCLES), "count met in the cycle of the bound");
      take_transmit(1, "count met in the cycle of the bound");
      check_irq_status("count met in the cycle of the bound");
      clear_irq_status(4'h1);
      write_ends_groups(0, 0, 2'b10, "count of 0 with time 0 written near the bound");
      check_write_age(rx_first, 30000, BOUND_CYCLES, "count of 0 with time 0 written near the bound");
      check_irq_status("count of 0 with time 0 written near the bound");
      clear_irq_status(4'h2);
      set_moderation(2, 0);
      release_next(0, "entry after a count met at the bound", at);
      take_transmit(1, "entry after a count met at the bound");
      expect_quiet(at + cycles(12), "entry after a count met at the bound");
      wait_until(at + cycles(40));
      set_moderation(2, 1);
      if (sar_link::reg_ack_rise_time > at + cycles(120))
        sar_model::fail("time limit of 1 after a count met at the bound: the write came after the limit");
      expect_quiet(at + cycles(5 + 127) + 1.0, "timer of the group after a count met at the bound");
      expect_rise(at + cycles(5 + 128), "timer of the group after a count met at the bound");
      sar_model::irq_time_out(0);
      check_irq_status("timer of the group after a count met at the bound");
      clear_irq_status(4'h1);

      // a count of 3 written near the bound leaves it in place, and a count of 1 ends a group at once
      set_moderation(2, 0);
      open_groups(1, 1000, "count written near the bound", first, rx_first);
      expect_quiet(first + cycles(32000), "one entry of a count of two for 32,000 cycles");
      set_moderation(3, 0);
      expect_quiet($realtime + cycles(12), "count of 3 written near the bound");
      expect_quiet(first + cycles(5 + BOUND_CYCLES - 1) + 1.0, "bound after a count written near it");
      expect_rise(first + cycles(5 + BOUND_CYCLES), "bound after a count written near it");
      sar_model::irq_time_out(0);
      check_irq_status("bound after a count written near it");
      clear_irq_status(4'h1);
      write_ends_groups(1, 0, 2'b10, "count of 1 written near the bound");
      check_write_age(rx_first, 30000, BOUND_CYCLES, "count of 1 written near the bound");
      check_irq_status("count of 1 written near the bound");
      clear_irq_status(4'h2);
      set_moderation(0, 0);
      reg_write(REG_IRQ_ENABLE, 32'h1);

      // a write in flight in the cycle in which the bound runs out
      // Transmit has two entries under a count of 3, and a count of 2 is written over its bound, so the bit is
      // set at the bound or at once. Receive has one entry under a count of 2, and a time of 255 written over
      // its bound sets the bit in the same cycle as the bound. The limits run out 11 or 12 edges after the
      // first clk_core edge past reg_req, which is the cycle in which the core performs the write or the next.
      responses = sar_link::done_responses;
      entries[0] = txdone_cons;
      entries[1] = rxdone_cons;
      reg_write(REG_IRQ_ENABLE, 32'h3);
      set_moderation(3, 0);
      post_tx_entries(2);
      wait_transmit_written(2, "bound in a write");
      post_rx_entries(1, 0);
      wait_us(6.0);
      request[0] = aligned_request($realtime + cycles(BOUND_CYCLES + 100));
      request[1] = request[0] + 16 * phase_repeat();
      expiry[0] = core_edge_after(request[0]) + cycles(11);
      expiry[1] = core_edge_after(request[1]) + cycles(12);
      first = expiry[0] - cycles(4 + BOUND_CYCLES);
      release_done(first, 0, "first transmit entry under a bound in a write");
      release_done(first + cycles(60), 0, "second transmit entry under a bound in a write");
      release_done(expiry[1] - cycles(4 + BOUND_CYCLES), 1, "receive entry under a bound in a write");
      take_transmit(2, "bound in a write");
      take_receive();
      expect_quiet(request[0] - 30.0, "entries waiting for a bound in a write");
      limit_meets_write(0, request[0], expiry[0], 16'h0002, 0.0, "transmit bound in a write of C from 3 to 2");
      clear_irq_status(4'h1);
      limit_meets_write(1, request[1], expiry[1], 16'hFF00, expiry[1] + cycles(1),
                        "receive bound in a write of C 0 and T 255");
      check_irq_status("bounds in a write");
      clear_irq_status(4'h2);

      // the next entries start new groups
      set_moderation(2, 0);
      post_tx_entries(1);
      release_next(0, "transmit entry after a bound in a write", at);
      take_transmit(1, "transmit entry after a bound in a write");
      expect_quiet(at + cycles(12), "transmit entry after a bound in a write");
      post_rx_entries(1, 0);
      release_next(1, "receive entry after a bound in a write", at);
      take_receive();
      expect_quiet(at + cycles(12), "receive entry after a bound in a write");
      write_ends_groups(1, 0, 2'b11, "count of 1 written over an entry after a bound in a write");
      check_irq_status("entries after a bound in a write");
      clear_irq_status(4'h3);

      // a time limit of 2 that runs out in a write of a time of 4
      for (int index = 0; index < 2; index++) begin
        if (index == 0)
          limit_case = "transmit time limit in a write of T from 2 to 4";
        else
          limit_case = "receive time limit in a write of T from 2 to 4";
        set_moderation(0, 2);
        if (index == 0)
          post_tx_entries(1);
        else
          post_rx_entries(1, 0);
        wait_done_waiting(limit_case);
        request[index] = aligned_request($realtime + cycles(300));
        expiry[index] = core_edge_after(request[index]) + cycles(index ? 11 : 12);
        first = expiry[index] - cycles(4 + 256);
        release_done(first, index, limit_case);
        if (index == 0)
          take_transmit(1, limit_case);
        else
          take_receive();
        limit_meets_write(index, request[index], expiry[index], 16'h0400, first + cycles(5 + 512), limit_case);
        check_irq_status(limit_case);
        clear_irq_status(index ? 4'h2 : 4'h1);
      end

      // every entry released was found by the host
      if (txdone_cons - entries[0] != 4 || rxdone_cons - entries[1] != 3 || sar_link::done_responses - responses != 7)
        sar_model::fail($sformatf("limits in a write: %0d entries released, %0d transmit and %0d receive taken, expected 7, 4 and 3",
                                  sar_link::done_responses - responses, txdone_cons - entries[0], rxdone_cons - entries[1]));
      set_moderation(0, 0);
      reg_write(REG_IRQ_ENABLE, 32'h1);

      sar_link::axi_done_credit = -1;
      host_enable = 1;
      finish_run("moderation", 300.0);
    endtask

    // end a case with traffic still in flight: the model forgets it, and cells cut by rst_n are not judged
    static task automatic cut_traffic();
      host_stop();
      sar_model::tx_reset_window = 1;
      sar_model::rx_reset_window = 1;
      apply_reset();
      wait_us(2.0);
      sar_model::tx_reset_window = 0;
      sar_model::rx_reset_window = 0;
    endtask

    // transmit service shared by more connections than prefetch slots
    // Four slow connections with queued descriptors take every slot first. A connection of priority 0
    // that comes after them is still eligible at once: its request, descriptor and payload reads take
    // 12 us at 4 us of latency, so 10 cell times bound its first cell.
    static task automatic share_priority();
      apply_reset();
      configure(4, 5, 4, 16'hFFFF, 2'b00, 8);
      set_latency(4000.0, 4000.0, 4000.0);
      for (int c = 10; c < 14; c++) begin
        tx_connect(c, 0, 3, sar_traffic::tx_header_for(c, 0), 511);
        for (int i = 0; i < 4; i++)
          sar_traffic::tx_job(c, 952, -1, 0, 0);
      end
      enable(1, 0);
      host_enable = 1;
      slow_started("");
      newcomer_cell(20, 1, 60, 10, "behind four slow connections on port 0",
                    "priority 0 behind four slow connections: first cell");
      cut_traffic();
    endtask

    // every slow connection has sent a cell
    static task automatic slow_started(input string setting);
      for (int i = 0; i < 200 && sar_model::tx_cell_times[10].size() * sar_model::tx_cell_times[11].size() *
                                  sar_model::tx_cell_times[12].size() * sar_model::tx_cell_times[13].size() == 0; i++)
        wait_us(0.5);
      for (int c = 10; c < 14; c++)
        if (sar_model::tx_cell_times[c].size() == 0)
          sar_model::fail($sformatf("tx_share: slow connection %0d sent no cell in 100 us%s", c, setting));
    endtask

    // one single-cell pdu of priority 0 and interval 1, its cell within bound cell times of its request
    static task automatic newcomer_cell(input int connection, input bit port, input int patience, input int bound,
                                        input string setting, input string label);
      longint doorbell;
      longint waited;
      tx_connect(connection, port, 0, sar_traffic::tx_header_for(connection, port), 1);
      tx_doorbell_line[connection] = -1;
      sar_traffic::tx_job(connection, 40, -1, 0, 0);
      while (tx_doorbell_line[connection] < 0)
        wait_us(0.5);
      doorbell = tx_doorbell_line[connection];
      while (sar_model::tx_first_cell_time[connection] < 0 && line_now() - doorbell < patience * 53)
        wait_us(0.5);
      if (sar_model::tx_first_cell_time[connection] < 0) begin
        waited = line_now() - doorbell;
        sar_model::fail($sformatf("tx_share: connection %0d (priority 0, port %0d) sent no cell in %0d line cycles after its request, %s",
                                  connection, port, waited, setting));
      end else begin
        waited = sar_model::tx_first_cell_time[connection] - doorbell;
        $display("%s %0d line cycles after the request", label, waited);
        if (waited > bound * 53)
          sar_model::fail($sformatf("tx_share: connection %0d (priority 0, port %0d) sent its cell %0d line cycles after its request, %s, expected %0d at most",
                                    connection, port, waited, setting, bound * 53));
      end
      for (int i = 0; i < 40 && sar_model::tx_done_expect[connection].size() > 0; i++)
        wait_us(0.5);
      if (sar_model::tx_expect[connection].size() != 0 || sar_model::tx_done_expect[connection].size() != 0)
        sar_model::fail($sformatf("tx_share: connection %0d's pdu was not sent and completed, %s", connection, setting));
    endtask

    // both ports at full rate
    // The first four requests are all for port 0 and the host keeps every queue supplied. After a
    // warm-up, each port must send a cell every cell time, one cell short at most over the window.
    static task automatic share_ports();
      int window;
      int start_count[2];
      int sent[2];
      window = 40;
      configure(6, 6, 4, 16'hFFFF, 2'b00, 8);
      set_latency(4000.0, 4000.0, 4000.0);
      for (int c = 40; c < 48; c++) begin
        tx_connect(c, (c >= 44), 0, sar_traffic::tx_header_for(c, c >= 44), 1);
        sar_traffic::tx_jobs_random(c, 20, 1, 40);
      end
      enable(1, 0);
      host_enable = 1;
      for (int i = 0; i < 200 && sar_model::tx_cells_total[0] + sar_model::tx_cells_total[1] == 0; i++)
        wait_us(0.5);
      wait_us(20 * 2.65);
      start_count = sar_model::tx_cells_total;
      wait_us(window * 2.65);
      for (int p = 0; p < 2; p++)
        sent[p] = sar_model::tx_cells_total[p] - start_count[p];
      $display("ports over %0d cell times: %0d cells on port 0, %0d on port 1", window, sent[0], sent[1]);
      for (int p = 0; p < 2; p++)
        if (sent[p] < window - 1)
          sar_model::fail($sformatf("tx_share: port %0d sent %0d cells in %0d cell times (port %0d sent %0d), expected full rate on both",
                                    p, sent[p], window, 1 - p, sent[1 - p]));
      finish_run("tx_share ports", 600.0);
    endtask

    // a newcomer on a port with slow connections
    // Connections 10 to 13 wait 511 slots between cells. Above interval 2 a connection holds a place only
    // while a descriptor is read, and at most a holder gives its place back 1536 core cycles after its last
    // PDU start, so with reads of 2 to 30 core cycles the newcomer's cell must be out within 12 cell times
    // of its request, whether the slow connections are requested together or one after another. Holders
    // that keep their places between PDUs are tried by share_aged_holder.
    static task automatic share_newcomer(input bit staggered);
      string order;
      order = staggered ? "requested one at a time" : "requested together";
      configure(4, 5, 4, 16'hFFFF, 2'b00, 8);
      for (int i = 0; i < 3; i++)
        sar_link::axi_read_latency[i] = 2;
      sar_link::axi_read_jitter = 28;
      for (int c = 10; c < 14; c++) begin
        tx_connect(c, 0, 3, sar_traffic::tx_header_for(c, 0), 511);
        if (!staggered)
          for (int i = 0; i < 4; i++)
            sar_traffic::tx_job(c, 952, -1, 0, 0);
      end
      enable(1, 0);
      host_enable = 1;
      if (staggered)
        for (int c = 10; c < 14; c++) begin
          for (int i = 0; i < 4; i++)
            sar_traffic::tx_job(c, 952, -1, 0, 0);
          for (int i = 0; i < 200 && sar_model::tx_cell_times[c].size() == 0; i++)
            wait_us(0.5);
        end
      slow_started($sformatf(" (%s)", order));
      newcomer_cell(40, 0, 40, 12, $sformatf("with four slow connections holding the places of port 0 (%s)", order),
                    $sformatf("newcomer behind four slow holders on port 0 (%s): cell", order));
      sar_link::axi_read_jitter = 0;
      cut_traffic();
    endtask

    // a newcomer behind holders in the middle of long pdus
    // Connections 10 to 12 at interval 2 keep their places between pdus and have two pdus of 20 cells
    // queued each, so none starts a pdu while connection 40 waits. A holder loses its place after three
    // ticks of the 512-cycle age timer without a pdu start, 1024 to 1536 core cycles. Connection 40's
    // descriptor read therefore comes at least 1024 core cycles after the holders' request ring read, which
    // precedes every slot fill, and at most 1536 after the first payload read, which follows the first pdu
    // start. AGE_SLACK covers the waiting set's search, a pass and the read's arbitration after the take.
    // Runs that enable at different delays start the first pdu at different phases of the timer.
    localparam int AGE_SLACK = 64;

    static task automatic share_aged_holder(input int delay);
      int payload_reads;
      int ring_reads;
      int descriptor_reads;
      realtime ring_time;
      realtime payload_time;
      realtime read_time;
      real after_ring;
      real after_payload;
      string setting;
      setting = $sformatf("enable %0d core cycles late", delay);
      configure(4, 5, 4, 16'hFFFF, 2'b00, 8);
      set_latency(100.0, 100.0, 100.0);
      for (int c = 10; c < 13; c++) begin
        tx_connect(c, 0, 3, sar_traffic::tx_header_for(c, 0), 2);
        for (int i = 0; i < 2; i++)
          sar_traffic::tx_job(c, 952, -1, 0, 0);
      end
      tx_connect(40, 0, 0, sar_traffic::tx_header_for(40, 0), 1);
      wait_core(delay);

      // first ring read and first payload read
      ring_reads = sar_link::axi_reads_accepted[2];
      payload_reads = sar_link::axi_reads_accepted[0];
      ring_time = -1;
      enable(1, 0);
      host_enable = 1;
      for (int i = 0; i < 4000 && sar_link::axi_reads_accepted[0] == payload_reads; i++) begin
        wait_core(1);
        if (ring_time < 0 && sar_link::axi_reads_accepted[2] != ring_reads)
          ring_time = $realtime;
      end
      payload_time = $realtime;
      if (ring_time < 0 || sar_link::axi_reads_accepted[0] == payload_reads)
        sar_model::fail($sformatf("tx_share: holders at interval 2 made no request ring read or no payload read in 4000 core cycles (%s)", setting));

      // every holder on the wire, then the newcomer's request
      for (int i = 0; i < 4000 && sar_model::tx_cell_times[10].size() * sar_model::tx_cell_times[11].size() *
                                  sar_model::tx_cell_times[12].size() == 0; i++)
        wait_core(1);
      for (int c = 10; c < 13; c++)
        if (sar_model::tx_cell_times[c].size() == 0)
          sar_model::fail($sformatf("tx_share: holder %0d at interval 2 sent no cell in 4000 core cycles (%s)", c, setting));
      descriptor_reads = sar_link::axi_reads_accepted[1];
      sar_traffic::tx_job(40, 40, -1, 0, 0);

      // the newcomer's descriptor read
      read_time = -1;
      while (read_time < 0 && $realtime - payload_time <= (1536 + AGE_SLACK + 200) * sar_link::period_ns) begin
        wait_core(1);
        if (sar_link::axi_reads_accepted[1] != descriptor_reads && sar_link::axi_last_read_address[1] >= TXQ_BASE + 256 * 40 &&
            sar_link::axi_last_read_address[1] < TXQ_BASE + 256 * 41)
          read_time = $realtime;
      end
      if (read_time < 0) begin
        sar_model::fail($sformatf("tx_share: newcomer 40 behind holders in mid-pdu (%s) had no descriptor read within %0d core cycles of the first payload read, expected %0d at most",
                                  setting, 1536 + AGE_SLACK + 200, 1536 + AGE_SLACK));
      end else begin
        after_ring = (read_time - ring_time) / sar_link::period_ns;
        after_payload = (read_time - payload_time) / sar_link::period_ns;
        $display("newcomer behind three holders in mid-pdu (%s): descriptor read %0.0f core cycles after the ring read, %0.0f after the first payload read",
                 setting, after_ring, after_payload);
        if (after_ring < 1024)
          sar_model::fail($sformatf("tx_share: newcomer 40 behind holders in mid-pdu (%s) read %0.0f core cycles after the holders' ring read, expected 1024 at least",
                                    setting, after_ring));
        if (after_payload > 1536 + AGE_SLACK)
          sar_model::fail($sformatf("tx_share: newcomer 40 behind holders in mid-pdu (%s) read %0.0f core cycles after the first payload read, expected %0d at most",
                                    setting, after_payload, 1536 + AGE_SLACK));
      end

      // its cell follows
      for (int i = 0; i < 80 && sar_model::tx_expect[40].size() + sar_model::tx_done_expect[40].size() > 0; i++)
        wait_us(0.5);
      if (sar_model::tx_expect[40].size() != 0 || sar_model::tx_done_expect[40].size() != 0)
        sar_model::fail($sformatf("tx_share: newcomer 40's pdu behind holders in mid-pdu was not sent and completed (%s)", setting));
      cut_traffic();
    endtask

    // a newcomer behind three holders at interval 1 that never run dry
    // Connections 20 to 22 send single-cell pdus in turn, so each starts a pdu every third cell time and none
    // ages out of its place. Once connection 41 enters the waiting set, port 0 counts as waiting until the set is
    // empty, so the first holder to reach 15 pdus from its place gives it back, 45 cell times after the request
    // at the latest. The reads of 30 core cycles at most and the passes take less than a cell time, and the cell
    // then waits behind the four cells of the FIFO, so 50 cell times bound it. The holders must fill the port
    // meanwhile, one cell time short at most. Each holder gets more pdus than it can send before the case ends,
    // because one that goes idle gives its place back anyway.
    static task automatic share_busy_holders();
      longint doorbell;
      longint finish;
      int sent[3];
      int total;
      int patience;
      patience = 60;
      configure(4, 5, 4, 16'hFFFF, 2'b00, 8);
      for (int i = 0; i < 3; i++)
        sar_link::axi_read_latency[i] = 2;
      sar_link::axi_read_jitter = 28;
      sar_link::axi_write_latency = 2;
      sar_link::axi_write_jitter = 28;
      host_refill_room = 4;
      for (int c = 20; c < 23; c++) begin
        tx_connect(c, 0, 3, sar_traffic::tx_header_for(c, 0), 1);
        sar_traffic::tx_jobs_random(c, 60, 1, 40);
      end
      enable(1, 1);
      host_enable = 1;
      for (int i = 0; i < 200 && sar_model::tx_cell_times[20].size() * sar_model::tx_cell_times[21].size() *
                                  sar_model::tx_cell_times[22].size() == 0; i++)
        wait_us(0.5);
      for (int c = 20; c < 23; c++)
        if (sar_model::tx_cell_times[c].size() == 0)
          sar_model::fail($sformatf("tx_share: holder %0d at interval 1 sent no cell in 100 us", c));
      newcomer_cell(41, 0, patience, 50, "behind three holders at interval 1 on port 0",
                    "newcomer behind three holders at interval 1 on port 0: cell");

      // holders' cells while the newcomer waited
      doorbell = tx_doorbell_line[41];
      finish = (sar_model::tx_first_cell_time[41] >= 0) ? sar_model::tx_first_cell_time[41] : doorbell + patience * 53;
      total = 0;
      for (int c = 20; c < 23; c++) begin
        sent[c - 20] = 0;
        foreach (sar_model::tx_cell_times[c][i])
          if (sar_model::tx_cell_times[c][i] >= doorbell && sar_model::tx_cell_times[c][i] < finish)
            sent[c - 20]++;
        total += sent[c - 20];
      end
      $display("holders at interval 1 while the newcomer waited %0d line cycles: %0d, %0d and %0d cells",
               finish - doorbell, sent[0], sent[1], sent[2]);
      for (int c = 20; c < 23; c++)
        if (sent[c - 20] == 0)
          sar_model::fail($sformatf("tx_share: holder %0d at interval 1 sent no cell in the %0d line cycles that newcomer 41 waited",
                                    c, finish - doorbell));
      if (total < (finish - doorbell) / 53 - 1)
        sar_model::fail($sformatf("tx_share: holders at interval 1 sent %0d cells in the %0d line cycles that newcomer 41 waited, expected %0d at least",
                                  total, finish - doorbell, (finish - doorbell) / 53 - 1));
      sar_link::axi_read_jitter = 0;
      sar_link::axi_write_jitter = 0;
      host_refill_room = 1;
      cut_traffic();
    endtask

    // transmit connections of a full-rate case, port by port
    static int rate_connections[2][$];

    // both ports at full rate from shaped connections, with both receive streams at full rate
    // Every read takes 4 us and every write response 1 us. The host refills a queue once refill_room of its
    // places are free, keeps at most queue_limit pdus queued and posts one request entry per refill. From
    // 60 cell times after the first cells on both ports, each port must send a cell in each of 115 cell
    // times. No connection may run five cell times ahead of its interval over the case, one for the slot
    // grid and four for the FIFO, nor send more than ceil((115 + 5) / interval) cells in the window.
    // With full queues each connection is given 200 / interval + 16 pdus, more than a full queue and one
    // cell per interval over the 175 cell times of warm-up and window. With one pdu queued a connection
    // waits for a request, a descriptor and a payload read of 4 us each between pdus, so 56 pdus are more
    // than it can send in that time. Either way the host still holds some at the end of the window.
    static task automatic rate_run(input string setting, input int interval, input int refill_room,
                                   input int queue_limit, input int receivers[2]);
      int connection;
      int most_per_port;
      int jobs;
      int rx_connections[2][$];
      int sent[2];
      int gap[2];
      int received[2];
      int count;
      int count_max;
      int most;
      int total;
      longint lead;
      longint lead_max;
      longint start[2];
      real cell_us;
      int warm_up;
      int window;
      warm_up = 60;
      window = 115;
      cell_us = 212 * sar_link::period_ns / 1000.0;
      most_per_port = (rate_connections[0].size() > rate_connections[1].size()) ? rate_connections[0].size()
                                                                                 : rate_connections[1].size();
      jobs = (queue_limit == 1) ? 56 : 200 / interval + 16;
      configure(8, 8, 4, 16'hFFFF, 2'b10, 220);
      set_latency(4000.0, 4000.0, 4000.0);
      sar_link::axi_read_jitter = 0;
      sar_link::axi_write_latency = latency_cycles(1000.0);
      host_refill_room = refill_room;
      host_queue_limit = queue_limit;
      for (int p = 0; p < 2; p++)
        for (int i = 0; i < receivers[p]; i++) begin
          connection = 100 + receivers[0] * p + i;
          rx_connect(connection, sar_traffic::new_key(p));
          rx_connections[p].push_back(connection);
        end

      // connections alternate between the ports, so that both start together
      for (int i = 0; i < most_per_port; i++)
        for (int p = 0; p < 2; p++) begin
          if (i >= rate_connections[p].size())
            continue;
          connection = rate_connections[p][i];
          tx_connect(connection, p, 0, sar_traffic::tx_header_for(connection, p), interval);
          sar_model::tx_stream[connection] = 1;
          sar_traffic::tx_jobs_random(connection, jobs, 1, 40);
        end
      enable(1, 1);
      for (int p = 0; p < 2; p++) begin
        sar_traffic::rx_pdus_random(rx_connections[p], 120, 1, 200);
        sar_traffic::rx_flush_lanes(p);
      end
      host_enable = 1;

      for (int i = 0; i < 200 && (sar_model::tx_cells_total[0] == 0 || sar_model::tx_cells_total[1] == 0); i++)
        wait_us(0.5);
      if (sar_model::tx_cells_total[0] == 0 || sar_model::tx_cells_total[1] == 0) begin
        sar_model::fail($sformatf("tx_rate: %s, no cell on port %0d in 100 us", setting,
                                  (sar_model::tx_cells_total[0] == 0) ? 0 : 1));
      end else begin
        wait_us(warm_up * cell_us);

        // the window starts a core cycle after a line edge, so no cell start falls on either end
        wait_line();
        #(sar_link::period_ns);
        sar_link::start_measure(0);
        sar_link::start_measure(1);
        start = sar_link::line_cycle;
        wait_us(window * cell_us);
        for (int p = 0; p < 2; p++) begin
          sar_link::measure[p] = 0;
          sent[p] = sar_link::tx_cells_measured[p];
          gap[p] = sar_link::tx_gap_max[p];
          received[p] = sar_link::rx_cells_measured[p];
        end
        $display("%s over %0d cell times: port 0 %0d cells longest gap %0d, port 1 %0d cells longest gap %0d (receive %0d and %0d cells)",
                 setting, window, sent[0], gap[0], sent[1], gap[1], received[0], received[1]);
        for (int p = 0; p < 2; p++)
          foreach (rate_connections[p][i])
            if (sar_traffic::tx_jobs[rate_connections[p][i]].size() == 0)
              sar_model::fail($sformatf("tx_rate: %s, the host ran out of pdus for connection %0d before the end of the window",
                                        setting, rate_connections[p][i]));
        for (int p = 0; p < 2; p++) begin
          if (sar_model::rx_source[p].size() == 0)
            sar_model::fail($sformatf("tx_rate: %s, the receive cells of port %0d ran out before the end of the window",
                                      setting, p));
          if (sent[p] < window)
            sar_model::fail($sformatf("tx_rate: %s, port %0d sent %0d cells in %0d cell times, expected %0d",
                                      setting, p, sent[p], window, window));
          if (gap[p] > 53)
            sar_model::fail($sformatf("tx_rate: %s, port %0d had a gap of %0d line cycles between cells, expected 53",
                                      setting, p, gap[p]));
        end

        // peak rate of each connection
        most = (window + 5 + interval - 1) / interval;
        count_max = 0;
        lead_max = 0;
        for (int p = 0; p < 2; p++)
          foreach (rate_connections[p][i]) begin
            connection = rate_connections[p][i];
            cell_spacing(connection, interval, start[p], start[p] + 53 * window, count, lead);
            if (count > count_max)
              count_max = count;
            if (count > most)
              sar_model::fail($sformatf("tx_rate: %s, connection %0d sent %0d cells in %0d cell times, expected %0d at most",
                                        setting, connection, count, window, most));
            cell_spacing(connection, interval, 0, line_now() + 1, total, lead);
            if (lead > lead_max)
              lead_max = lead;
            if (lead >= 5 * 53)
              sar_model::fail($sformatf("tx_rate: %s, connection %0d ran %0d line cycles ahead of its interval, expected under %0d",
                                        setting, connection, lead, 5 * 53));
          end
        $display("%s, peak rate: up to %0d cells of a connection in the window (%0d allowed), lead up to %0d line cycles",
                 setting, count_max, most, lead_max);
      end
      cut_traffic();
      host_refill_room = 1;
      host_queue_limit = 16;
    endtask

    // Connection numbers of a rate case, a block from each first number or the two ports interleaved. The
    // result names the numbering.
    static function automatic string rate_blocks(input int per_port, input int first0, input int first1);
      for (int p = 0; p < 2; p++)
        rate_connections[p].delete();
      for (int i = 0; i < per_port; i++) begin
        rate_connections[0].push_back(first0 + i);
        rate_connections[1].push_back(first1 + i);
      end
      return $sformatf("port 0 on %0d to %0d, port 1 on %0d to %0d", first0, first0 + per_port - 1, first1,
                       first1 + per_port - 1);
    endfunction

    static function automatic string rate_interleaved(input int per_port);
      for (int p = 0; p < 2; p++)
        rate_connections[p].delete();
      for (int i = 0; i < per_port; i++)
        for (int p = 0; p < 2; p++)
          rate_connections[p].push_back(2 * i + p);
      return $sformatf("port 0 on the even numbers 0 to %0d, port 1 on the odd", 2 * per_port - 2);
    endfunction

    // full queues refilled at four free places
    static task automatic rate_case(input int per_port, input int interval);
      for (int p = 0; p < 2; p++) begin
        rate_connections[p].delete();
        for (int i = 0; i < per_port; i++)
          rate_connections[p].push_back(10 + 20 * p + i);
      end
      rate_run($sformatf("%0d connections per port at interval %0d", per_port, interval), interval, 4, 16, '{20, 20});
    endtask

    // one pdu queued per connection, 48 connections per port
    // The host posts a connection's next pdu, with its request entry, only after it has taken the done entry
    // of the one before, so connections of both ports join and leave the waiting set all the time.
    static task automatic one_queued_case(input int interval, input string numbering);
      rate_run($sformatf("48 connections per port at interval %0d with one pdu queued, %s", interval, numbering),
               interval, 1, 1, '{48, 48});
    endtask

    // 16 connections per port at interval 2 with full queues, numbered as given
    static task automatic numbered_case(input string numbering);
      rate_run($sformatf("16 connections per port at interval 2, %s", numbering), 2, 4, 16, '{48, 48});
    endtask

    // one port crowded, numbered ahead of the other
    // Port 1's 96 connections at interval 4, one pdu queued each, take numbers 0 to 95, so they fill the
    // waiting set and come first in a search by number while port 0's places turn over. Port 0's
    // connections, from 128, each wait for a request, a descriptor and a payload read between pdus, and
    // 10 of them left port 0 short of full rate at CACHE_ENTRIES 8, so 14 are used.
    static task automatic crowded_port_case();
      for (int p = 0; p < 2; p++)
        rate_connections[p].delete();
      for (int i = 0; i < 14; i++)
        rate_connections[0].push_back(128 + i);
      for (int i = 0; i < 96; i++)
        rate_connections[1].push_back(i);

      // the shaping case leaves the host running, and a running host would post each connection's pdus
      // while the others are still being set up
      host_stop();
      apply_reset();
      rate_run("96 connections of port 1 on 0 to 95 and 14 of port 0 on 128 to 141 at interval 4 with one pdu queued",
               4, 1, 1, '{48, 48});
    endtask

    // a port of 48 connections against a crowded port
    // Port 0 has 48 connections on 0 to 47 and port 1 the given number from 64, each with one pdu queued, and
    // the receive side has 48 connections on port 0 and 96 on port 1. Port 1's connections fill most of the
    // waiting set, and both ports must still send at full rate.
    static task automatic crowded_pair_case(input int crowded, input int interval);
      for (int p = 0; p < 2; p++)
        rate_connections[p].delete();
      for (int i = 0; i < 48; i++)
        rate_connections[0].push_back(i);
      for (int i = 0; i < crowded; i++)
        rate_connections[1].push_back(64 + i);
      host_stop();
      apply_reset();
      rate_run($sformatf("48 connections of port 0 on 0 to 47 and %0d of port 1 on 64 to %0d at interval %0d with one pdu queued",
                         crowded, 63 + crowded, interval), interval, 1, 1, '{48, 96});
    endtask

    // spacing across a time without a pdu, at interval 400
    // Connection 150 sends a one-cell pdu, and the next is posted three cell times after that cell, with
    // the queue otherwise empty. The new pdu's first cell must still come an interval after the last cell,
    // less the cell time of the slot grid. A pdu posted more than an interval after the last cell is due at
    // once, and its request, descriptor and payload reads take 12 us at 4 us of latency, so 10 cell times
    // from its request bound its cell.
    static task automatic shaping_case();
      int connection;
      int interval;
      int bound;
      longint last;
      longint spacing;
      longint delay;
      connection = 150;
      interval = 400;
      bound = 10;
      configure(4, 5, 4, 16'hFFFF, 2'b00, 8);
      set_latency(4000.0, 4000.0, 4000.0);
      sar_link::axi_read_jitter = 0;
      sar_link::axi_write_latency = latency_cycles(1000.0);
      tx_connect(connection, 0, 0, sar_traffic::tx_header_for(connection, 0), interval);
      enable(1, 0);
      host_enable = 1;
      sar_traffic::tx_job(connection, sar_model::random_range(1, 40), -1, 0, 0);
      for (int i = 0; i < 200 && sar_model::tx_cell_times[connection].size() == 0; i++)
        wait_us(0.5);
      if (sar_model::tx_cell_times[connection].size() == 0) begin
        sar_model::fail($sformatf("tx_rate: shaping, connection %0d sent no cell in 100 us", connection));
        cut_traffic();
        return;
      end
      last = sar_model::tx_cell_times[connection][0];

      // next pdu three cell times after the cell
      while (line_now() < last + 3 * 53)
        wait_line();
      tx_doorbell_line[connection] = -1;
      sar_traffic::tx_job(connection, sar_model::random_range(1, 40), -1, 0, 0);
      host_kick();
      while (sar_model::tx_cell_times[connection].size() < 2 && line_now() < last + (interval + bound) * 53)
        wait_us(0.5);
      if (sar_model::tx_cell_times[connection].size() < 2) begin
        sar_model::fail($sformatf("tx_rate: shaping, connection %0d sent no cell of its second pdu in %0d cell times",
                                  connection, interval + bound));
        cut_traffic();
        return;
      end
      spacing = sar_model::tx_cell_times[connection][1] - last;
      $display("shaping: connection %0d at interval %0d, pdu posted %0d line cycles after the last cell, its cell %0d line cycles after it (over %0d)",
               connection, interval, tx_doorbell_line[connection] - last, spacing, 53 * (interval - 1));
      if (spacing <= 53 * (interval - 1))
        sar_model::fail($sformatf("tx_rate: shaping, connection %0d at interval %0d sent the cell of a pdu posted %0d line cycles after its last cell %0d line cycles after that cell, expected over %0d",
                                  connection, interval, tx_doorbell_line[connection] - last, spacing, 53 * (interval - 1)));

      // a pdu posted two cell times past the interval
      last = sar_model::tx_cell_times[connection][1];
      while (line_now() < last + (interval + 2) * 53)
        wait_us(0.5);
      tx_doorbell_line[connection] = -1;
      sar_traffic::tx_job(connection, sar_model::random_range(1, 40), -1, 0, 0);
      host_kick();
      while (sar_model::tx_cell_times[connection].size() < 3 && line_now() < tx_doorbell_line[connection] + 40 * 53)
        wait_us(0.5);
      if (sar_model::tx_cell_times[connection].size() < 3) begin
        sar_model::fail($sformatf("tx_rate: shaping, connection %0d sent no cell in 40 cell times after a request %0d line cycles after its last cell",
                                  connection, tx_doorbell_line[connection] - last));
        cut_traffic();
        return;
      end
      delay = sar_model::tx_cell_times[connection][2] - tx_doorbell_line[connection];
      $display("shaping: connection %0d at interval %0d, pdu posted %0d line cycles after the last cell, its cell %0d line cycles after the request (%0d at most)",
               connection, interval, tx_doorbell_line[connection] - last, delay, 53 * bound);
      if (delay > 53 * bound)
        sar_model::fail($sformatf("tx_rate: shaping, connection %0d at interval %0d sent the cell of a pdu posted %0d line cycles after its last cell %0d line cycles after the request, expected %0d at most",
                                  connection, interval, tx_doorbell_line[connection] - last, delay, 53 * bound));
      finish_run("tx_rate shaping", 200.0);
    endtask

    // full-rate cases of tx_share
    // At interval 4 each of eight connections may send a quarter of the line rate, and while the others
    // wait it gives its place back at every cell, so the three places of a port change hands all the time.
    static task automatic share_rates();
      apply_reset();
      rate_case(3, 2);
      rate_case(8, 2);
      rate_case(16, 1);
      rate_case(8, 4);
    endtask

    // cases of tx_rate named in +tx_rate_cases (comma-separated), every case without it
    static string rate_selection;
    static int rate_chosen_count;

    static function automatic bit rate_chosen(input string name);
      string list;
      string key;
      if (rate_selection == "")
        return 1;
      list = {",", rate_selection, ","};
      key = {",", name, ","};
      for (int i = 0; i + key.len() <= list.len(); i++)
        if (list.substr(i, i + key.len() - 1) == key) begin
          rate_chosen_count++;
          return 1;
        end
      return 0;
    endfunction

    // more connections than places at longer intervals, one pdu queued per connection, numberings that
    // spread the waiting set over both ports or crowd it with one, and the spacing across an idle time,
    // outside the sign-off
    static task automatic test_tx_rate();
      rate_selection = "";
      rate_chosen_count = 0;
      void'($value$plusargs("tx_rate_cases=%s", rate_selection));

      // a selection may skip share_rates, which makes the first reset
      if (rate_selection != "")
        apply_reset();
      if (rate_chosen("share_rates"))
        share_rates();
      if (rate_chosen("queues_8_3"))
        rate_case(8, 3);
      if (rate_chosen("queues_8_6"))
        rate_case(8, 6);
      if (rate_chosen("queues_16_8"))
        rate_case(16, 8);
      if (rate_chosen("one_queued_4_port0_first"))
        one_queued_case(4, rate_blocks(48, 0, 64));
      if (rate_chosen("one_queued_1_port0_first"))
        one_queued_case(1, rate_blocks(48, 0, 64));
      if (rate_chosen("one_queued_4_port1_first"))
        one_queued_case(4, rate_blocks(48, 64, 0));
      if (rate_chosen("one_queued_4_interleaved"))
        one_queued_case(4, rate_interleaved(48));
      if (rate_chosen("one_queued_1_interleaved"))
        one_queued_case(1, rate_interleaved(48));
      if (rate_chosen("numbered_port0_first"))
        numbered_case(rate_blocks(16, 0, 64));
      if (rate_chosen("numbered_port1_first"))
        numbered_case(rate_blocks(16, 64, 0));
      if (rate_chosen("numbered_interleaved"))
        numbered_case(rate_interleaved(16));
      if (rate_chosen("shaping"))
        shaping_case();
      if (rate_chosen("crowded_port"))
        crowded_port_case();
      if (rate_chosen("crowded_96_4"))
        crowded_pair_case(96, 4);
      if (rate_chosen("crowded_191_4"))
        crowded_pair_case(191, 4);
      if (rate_chosen("crowded_96_1"))
        crowded_pair_case(96, 1);
      if (rate_chosen("crowded_96_8"))
        crowded_pair_case(96, 8);
      if (rate_selection != "" && rate_chosen_count == 0)
        sar_model::fail($sformatf("tx_rate: no case named in +tx_rate_cases=%s", rate_selection));
    endtask

    static task automatic test_tx_share();
      share_priority();
      share_newcomer(0);
      share_newcomer(1);
      share_aged_holder(0);
      share_aged_holder(256);
      share_busy_holders();
      share_ports();
      share_rates();
    endtask

    // TX_CLOSE swept across a payload read error
    // Cell 0 of a 10-cell PDU fails its read, with a short PDU queued behind it. The CMD write of the
    // close starts from 60 core cycles before the error response to 90 after it, in steps of 10, one
    // connection per point. Descriptor 0 must get exactly one done entry, of status 1, and one abort cell.
    // Descriptor 1 is sent whole (status 0), cut (status 2, with its own abort cell) or not started (no
    // entry), depending on where the close lands.
    static task automatic test_close_abort();
      int connection;
      int offset;
      int latency;
      int reads;
      int unsigned address;
      logic [31:0] status;
      logic [31:0] flags;
      logic [31:0] queue_word;
      logic [31:0] remaining;
      realtime accepted;
      realtime close_time;
      int entries[2];
      int first_status[2];
      int aborts;
      int seen;
      string outcome;
      string verdict;
      int misses;
      string missed;
      apply_reset();
      configure(4, 6, 4, 16'hFFFF, 2'b00, 8);
      set_latency(1500.0, 1500.0, 1500.0);
      misses = 0;
      missed = "";
      latency = sar_link::axi_read_latency[0];
      enable(1, 0);
      host_enable = 1;
      for (int point = 0; point < 16; point++) begin
        offset = -60 + 10 * point;
        connection = 100 + point;
        tx_connect(connection, 0, 0, sar_traffic::tx_header_for(connection, 0), 1);
        sar_model::tx_lenient[connection] = 1;
        reg_write(REG_CMD_ARG0, connection);
        arg_shadow[0] = connection;
        arg_known[0] = 1;

        // the host stays off until the close is written, so that no access of its own delays the write
        host_stop();
        address = sar_traffic::tx_next_address;
        sar_traffic::tx_job(connection, 472, 0, 0, 0);
        sar_traffic::tx_job(connection, 20, -1, 0, 0);
        sar_model::count_exact(CNT_TX_ABORTS, 1);
        reads = sar_link::axi_reads_accepted[0];
        host_kick();
        for (int i = 0; i < 4000 && !(sar_link::axi_reads_accepted[0] > reads && sar_link::axi_last_read_address[0] == address); i++) begin
          reads = sar_link::axi_reads_accepted[0];
          wait_core(1);
        end
        accepted = $realtime;
        wait_core(latency + offset);
        reg_write(REG_CMD, CMD_TX_CLOSE);
        close_time = sar_link::reg_request_time;
        host_enable = 1;
        reg_read(REG_CMD_STATUS, status);
        for (int i = 0; i < 200 && status[0]; i++)
          reg_read(REG_CMD_STATUS, status);
        if (status[8:0] !== 9'h000)
          sar_model::fail($sformatf("close_abort: TX_CLOSE of connection %0d gave CMD_STATUS %03h", connection, status[8:0]));
        flags = 32'h3;
        for (int i = 0; i < 50 && flags[1:0] != 2'b00; i++) begin
          tx_read(connection, flags, queue_word, remaining);
          if (flags[1:0] != 2'b00)
            wait_us(2.0);
        end
        if (flags[1:0] != 2'b00)
          sar_model::fail($sformatf("close_abort: close of connection %0d never completed: flags %08h", connection, flags));
        wait_us(10.0);

        // done entries per descriptor, and abort cells
        entries = '{0, 0};
        first_status = '{-1, -1};
        outcome = "";
        foreach (sar_model::tx_done_words[connection][i]) begin
          seen = sar_model::tx_done_words[connection][i][11:8];
          outcome = {outcome, $sformatf(" %0d:%0d", seen, sar_model::tx_done_words[connection][i][15:12])};
          if (seen < 2) begin
            entries[seen]++;
            if (first_status[seen] < 0)
              first_status[seen] = sar_model::tx_done_words[connection][i][15:12];
          end
        end
        aborts = sar_model::tx_abort_cells[connection];
        verdict = "";
        if (sar_link::read_error_time < accepted)
          verdict = ", no error response";
        if (entries[0] != 1 || first_status[0] != 1)
          verdict = {verdict, $sformatf(", descriptor 0 has %0d done entries", entries[0])};
        if (entries[1] > 1 || (entries[1] == 1 && first_status[1] == 1))
          verdict = {verdict, $sformatf(", descriptor 1 has %0d done entries", entries[1])};
        if (aborts != 1 + int'(entries[1] == 1 && first_status[1] == 2))
          verdict = {verdict, $sformatf(", %0d abort cells", aborts)};
        $display("close %0d cycles from the error response (reg_req at %0.1f), connection %0d: done entries (index:status)%s, %0d abort cells%s",
                 offset, (close_time - sar_link::read_error_time) / sar_link::period_ns, connection, outcome, aborts,
                 (verdict == "") ? "" : {"; wrong:", verdict.substr(1, verdict.len() - 1)});
        if (verdict != "") begin
          misses++;
          missed = {missed, $sformatf(" %0d", offset)};
        end
        sar_model::tx_expect[connection].delete();
        sar_model::tx_done_expect[connection].delete();
      end
      if (misses > 0)
        sar_model::fail($sformatf("close_abort: %0d of 16 closes ended descriptor 0 wrongly, at%s cycles from the error response; expected one done entry of status 1 and one abort cell",
                                  misses, missed));
      finish_run("close_abort", 200.0);
    endtask

    // jobs, cells and done entries still to come for a connection
    static function automatic int tx_owed(input int connection);
      return sar_traffic::tx_jobs[connection].size() + sar_model::tx_expect[connection].size() +
             sar_model::tx_done_expect[connection].size();
    endfunction

    // close and reopen of a connection that went idle after n descriptors (n = 5 to 11)
    // TX_OPEN restarts the queue at index 0 with phase 1, so the first descriptor read after the reopen
    // is at descriptor 0 and the three new PDUs are sent.
    static task automatic test_reopen();
      int connection;
      int reads;
      int unsigned queue;
      longint first_read;
      logic [31:0] flags;
      logic [31:0] queue_word;
      logic [31:0] remaining;
      int sent;
      int misses;
      string missed;
      apply_reset();
      configure(4, 6, 4, 16'hFFFF, 2'b00, 8);
      set_latency(1000.0, 1000.0, 1000.0);
      enable(1, 0);
      host_enable = 1;
      misses = 0;
      missed = "";
      for (int n = 5; n <= 11; n++) begin
        connection = 126 + n;
        queue = TXQ_BASE + 256 * connection;
        tx_connect(connection, 0, 0, sar_traffic::tx_header_for(connection, 0), 1);
        sar_traffic::tx_jobs_random(connection, n, 1, 100);
        for (int i = 0; i < 100 && tx_owed(connection) > 0; i++)
          wait_us(1.0);
        flags = 32'h4;
        for (int i = 0; i < 20 && flags[2]; i++) begin
          wait_us(2.0);
          tx_read(connection, flags, queue_word, remaining);
        end
        if (tx_owed(connection) > 0 || flags[2:0] != 3'b001)
          sar_model::fail($sformatf("reopen: connection %0d did not send its %0d pdus and go idle: flags %08h", connection, n, flags));

        // idle close, queue cleared, reopen
        command_expect(CMD_TX_CLOSE, connection, 0, 0, 1, 0);
        tx_read(connection, flags, queue_word, remaining);
        if (flags[1:0] != 2'b00)
          sar_model::fail($sformatf("reopen: idle close of connection %0d left flags %08h", connection, flags));
        tx_connect(connection, 0, 0, sar_traffic::tx_header_for(connection, 0), 1);
        tx_read(connection, flags, queue_word, remaining);
        if (queue_word[4:0] !== 5'h10)
          sar_model::fail($sformatf("reopen: TX_READ after the reopen of connection %0d gives read index %0d phase %0d",
                                    connection, queue_word[3:0], queue_word[4]));

        // three pdus and one request; the first descriptor read names the index
        host_stop();
        sar_traffic::tx_jobs_random(connection, 3, 1, 100);
        reads = sar_link::axi_reads_accepted[1];
        host_kick();
        host_enable = 1;
        first_read = -1;
        for (int i = 0; i < 2000 && first_read < 0; i++) begin
          wait_core(1);
          if (sar_link::axi_reads_accepted[1] > reads) begin
            reads = sar_link::axi_reads_accepted[1];
            if (sar_link::axi_last_read_address[1] >= queue && sar_link::axi_last_read_address[1] < queue + 256)
              first_read = sar_link::axi_last_read_address[1];
          end
        end
        for (int i = 0; i < 60 && tx_owed(connection) > 0; i++)
          wait_us(1.0);
        sent = 3 - sar_model::tx_done_expect[connection].size();
        $display("reopen after %0d descriptors, connection %0d: first descriptor read at index %0d, %0d of 3 pdus sent", n,
                 connection, (first_read < 0) ? -1 : (first_read - queue) / 16, sent);
        if (first_read != queue || sent != 3 || sar_model::tx_expect[connection].size() != 0) begin
          misses++;
          missed = {missed, $sformatf(" %0d", n)};
        end

        // what was not sent is reported above; the counters then expect only what was
        sar_model::count_exact(CNT_TX_PDUS, sent - 3);
        sar_model::tx_expect[connection].delete();
        sar_model::tx_done_expect[connection].delete();
      end
      if (misses > 0)
        sar_model::fail($sformatf("reopen: after close and reopen, %0d of 7 connections did not read descriptor 0 first and send 3 pdus (after n =%s descriptors)",
                                  misses, missed));
      finish_run("reopen", 200.0);
    endtask

    // receive and lookup commands with rx_enable at 0 and a receive done entry waiting
    // Write responses come 1500 core cycles late, so the PDUs' done entries are still to be written when
    // rx_enable falls just after the last cell has left the port. 3000 cycles later every write issued
    // has its response, and the command waits for nothing but the cells ahead of it, at most the 36 of
    // the receive buffer at the 106 core cycles per cell that the block sustains. It must therefore end
    // within 4000 cycles of its CMD write with rx_enable still 0. Once rx_enable is 1 again, every PDU
    // must arrive whole.
    static task automatic test_rx_disabled();
      logic [28:0] key;
      int codes[2];
      string names[2];
      logic [31:0] arguments[2];
      int responses;
      int taken;
      int cells;
      int length;
      logic [31:0] status;
      logic [31:0] result;
      realtime start;
      codes = '{CMD_LOOKUP_QUERY, CMD_RX_READ};
      names = '{"LOOKUP_QUERY", "RX_READ"};
      key = {1'b0, 12'h001, 16'd100};
      arguments = '{32'(key), 32'd10};
      apply_reset();
      configure(4, 5, 8, 16'hFFFF, 2'b00, 16);
      rx_connect(10, key);
      sar_link::axi_write_latency = 1500;
      enable(0, 1);
      host_enable = 1;
      wait_us(10.0);
      for (int round = 0; round < 2; round++) begin
        responses = sar_link::done_responses;
        taken = sar_link::rx_cells_taken[0];
        cells = 0;
        for (int i = 0; i < 3; i++) begin
          length = sar_model::random_range(100, 300);
          sar_traffic::rx_pdu(10, length, GOOD, 0, -1);
          cells += sar_model::cells_for_length(length);
        end
        sar_traffic::rx_flush_lanes(0);
        for (int i = 0; i < 20000 && sar_link::rx_cells_taken[0] < taken + cells; i++)
          wait_core(1);
        enable(0, 0);
        if (sar_link::done_responses - responses >= 3)
          sar_model::fail($sformatf("rx_disabled: all three done entries were written before rx_enable fell (%s)", names[round]));
        wait_core(3000);

        reg_write(REG_CMD_ARG0, arguments[round]);
        arg_shadow[0] = arguments[round];
        arg_known[0] = 1;
        reg_write(REG_CMD, codes[round]);
        start = $realtime;
        do
          reg_read(REG_CMD_STATUS, status);
        while (status[0] && $realtime - start < cycles(4000));
        $display("%s with rx_enable 0: CMD_STATUS %03h after %0.0f core cycles, %0d of 3 done entries written", names[round],
                 status[8:0], ($realtime - start) / sar_link::period_ns, sar_link::done_responses - responses);
        if (status[0]) begin
          sar_model::fail($sformatf("rx_disabled: %s still busy 4000 core cycles after its CMD write, with rx_enable 0 and %0d of 3 receive done entries written",
                                    names[round], sar_link::done_responses - responses));
          enable(0, 1);
          start = $realtime;
          do
            reg_read(REG_CMD_STATUS, status);
          while (status[0] && $realtime - start < 100000.0);
          $display("%s ended %0.0f core cycles after rx_enable returned to 1", names[round], ($realtime - start) / sar_link::period_ns);
        end
        if (status[8:0] !== 9'h000)
          sar_model::fail($sformatf("rx_disabled: %s ended with CMD_STATUS %03h", names[round], status[8:0]));
        if (codes[round] == CMD_LOOKUP_QUERY) begin
          reg_read(REG_CMD_RESULT0, result);
          if (result !== sar_model::lookup_result(key))
            sar_model::fail($sformatf("rx_disabled: LOOKUP_QUERY of key %07h gave %08h, expected %08h", key, result,
                                      sar_model::lookup_result(key)));
        end

        // no later damage
        enable(0, 1);
        wait_drain(200.0, $sformatf("rx_disabled: pdus behind %s", names[round]));
      end
      sar_link::axi_write_latency = 2;
      finish_run("rx_disabled", 200.0);
    endtask

    // transmit commands and done entries with tx_enable at 0
    // Connection 170 on port 0 queues three PDUs of 1, 2 and 1 cells, which fill the port's four FIFO
    // places, so all four payload reads are issued at once and no further cell can be dispatched. tx_enable
    // falls as soon as the read of the last cell is seen. Payload reads take 1000 core cycles and write
    // responses 1500, so every done entry is still to be written then. 4000 cycles later every read
    // issued has returned and every done entry has its response, so the three entries must be in the ring
    // with status 0. The done ring has 64 entries and the host reads it, so it is never full. A command
    // then waits for no done entry and no read, only for its own pass and at most one ahead of it (under
    // 30 core cycles each with a state cache miss), while the status reads cross the register port in a
    // few clk_mgmt cycles each. Each command must therefore end within 400 core cycles of its CMD write
    // with tx_enable still 0, and no cell may start on either port until tx_enable is 1 again.
    static task automatic test_tx_disabled();
      int connection;
      int limit;
      int codes[3];
      string names[3];
      int lengths[3];
      int unsigned last_address;
      int reads;
      int responses;
      bit dispatched;
      bit stuck;
      longint fall_line;
      longint starts[2];
      longint held[2];
      logic [31:0] status;
      logic [31:0] results[3];
      logic [31:0] prod;
      string wrong;
      realtime start;
      connection = 170;
      limit = 400;
      codes = '{CMD_TX_READ, CMD_TX_CLOSE, CMD_TX_READ};
      names = '{"TX_READ", "TX_CLOSE", "TX_READ after the close"};
      lengths[0] = sar_model::random_range(1, 40);
      lengths[1] = sar_model::random_range(49, 88);
      lengths[2] = sar_model::random_range(1, 40);
      apply_reset();
      configure(4, 6, 4, 16'hFFFF, 2'b00, 8);
      set_latency(12500.0, 1000.0, 1000.0);
      sar_link::axi_write_latency = 1500;
      tx_connect(connection, 0, 0, sar_traffic::tx_header_for(connection, 0), 1);
      for (int i = 0; i < 3; i++) begin
        last_address = sar_traffic::tx_next_address;
        sar_traffic::tx_job(connection, lengths[i], -1, 0, 0);
      end

      // tx_enable falls once the last cell is dispatched
      responses = sar_link::done_responses;
      reads = sar_link::axi_reads_accepted[0];
      enable(1, 0);
      host_enable = 1;
      dispatched = 0;
      for (int i = 0; i < 20000 && !dispatched; i++) begin
        wait_core(1);
        dispatched = sar_link::axi_reads_accepted[0] > reads && sar_link::axi_last_read_address[0] == last_address;
        reads = sar_link::axi_reads_accepted[0];
      end
      enable(0, 0);
      fall_line = line_now();
      starts = sar_link::tx_last_start;
      if (!dispatched)
        sar_model::fail("tx_disabled: the payload read of the last pdu's cell was not seen in 20000 core cycles");
      if (sar_link::done_responses - responses >= 3)
        sar_model::fail("tx_disabled: all three done entries were written before tx_enable fell");
      wait_core(4000);

      // done entries of the pdus already dispatched
      reg_read(REG_TXDONE_PROD, prod);
      wrong = "";
      foreach (sar_model::tx_done_words[connection][i])
        if (sar_model::tx_done_words[connection][i][15:12] != 4'd0)
          wrong = {wrong, $sformatf(" %08h", sar_model::tx_done_words[connection][i])};
      $display("tx_enable 0 for 4000 core cycles: TXDONE_PROD %0d, %0d of 3 done entries seen by the host", prod[11:0],
               sar_model::tx_done_words[connection].size());
      if (prod[11:0] != 12'd3 || sar_model::tx_done_words[connection].size() != 3 || wrong != "")
        sar_model::fail($sformatf("tx_disabled: 4000 core cycles after tx_enable fell, TXDONE_PROD is %0d and the host has %0d done entries%s, expected 3 of status 0",
                                  prod[11:0], sar_model::tx_done_words[connection].size(),
                                  (wrong == "") ? "" : {" with word 0", wrong}));

      // commands
      stuck = 0;
      for (int round = 0; round < 3 && !stuck; round++) begin
        reg_write(REG_CMD_ARG0, connection);
        arg_shadow[0] = connection;
        arg_known[0] = 1;
        reg_write(REG_CMD, codes[round]);
        start = $realtime;
        do
          reg_read(REG_CMD_STATUS, status);
        while (status[0] && $realtime - start < cycles(limit));
        $display("%s of connection %0d with tx_enable 0: CMD_STATUS %03h after %0.0f core cycles", names[round], connection,
                 status[8:0], ($realtime - start) / sar_link::period_ns);
        if (status[0]) begin
          sar_model::fail($sformatf("tx_disabled: %s of connection %0d still busy %0d core cycles after its CMD write, with tx_enable 0 and %0d of 3 transmit done entries written",
                                    names[round], connection, limit, sar_link::done_responses - responses));
          stuck = 1;
          held = sar_link::tx_last_start;
          enable(1, 0);
          start = $realtime;
          do
            reg_read(REG_CMD_STATUS, status);
          while (status[0] && $realtime - start < 100000.0);
          $display("%s ended %0.0f core cycles after tx_enable returned to 1", names[round], ($realtime - start) / sar_link::period_ns);
        end
        if (status[8:0] !== 9'h000)
          sar_model::fail($sformatf("tx_disabled: %s of connection %0d ended with CMD_STATUS %03h", names[round], connection,
                                    status[8:0]));
        for (int i = 0; i < 3; i++)
          reg_read(REG_CMD_RESULT0 + 12'(4 * i), results[i]);
        if (round == 0 && (results[0][2:0] !== 3'b001 || results[1][4:0] !== 5'h13 || results[2] !== 32'h0))
          sar_model::fail($sformatf("tx_disabled: TX_READ of connection %0d gave %08h %08h %08h, expected open and idle at read index 3 with phase 1",
                                    connection, results[0], results[1], results[2]));
        if (round == 2 && results[0][2:0] !== 3'b000)
          sar_model::fail($sformatf("tx_disabled: TX_READ after the idle close of connection %0d gave flags %08h, expected closed",
                                    connection, results[0]));
      end

      // the cells wait in the fifos while tx_enable is 0
      if (!stuck) begin
        held = sar_link::tx_last_start;
        enable(1, 0);
      end
      for (int p = 0; p < 2; p++)
        if (held[p] != starts[p])
          sar_model::fail($sformatf("tx_disabled: port %0d started a cell %0d line cycles after tx_enable fell", p,
                                    held[p] - fall_line));

      sar_link::axi_write_latency = 2;
      finish_run("tx_disabled", 200.0);
    endtask

    // commands that meet traffic
    static task automatic test_commands();
      test_reopen();
      host_stop();
      test_rx_disabled();
      host_stop();
      test_close_abort();
      host_stop();
      test_tx_disabled();
    endtask

    static task automatic report();
      $display("%0d tx cells on port 0, %0d on port 1, %0d tx done entries, %0d rx cells taken, %0d rx done entries",
               sar_model::tx_cells_total[0], sar_model::tx_cells_total[1], sar_model::tx_done_count,
               sar_link::rx_cells_taken[0] + sar_link::rx_cells_taken[1], sar_model::rx_entries_seen);
      $display("host reads accepted: %0d payload, %0d descriptor, %0d ring", sar_link::axi_reads_accepted[0],
               sar_link::axi_reads_accepted[1], sar_link::axi_reads_accepted[2]);
      if (sar_model::error_count == 0 && sar_link::utp_pulses < 100)
        sar_model::fail("utp_clk did not run");
      if (sar_link::gate_checks && sar_link::counter_gates != 15)
        sar_model::fail($sformatf("%0d event counter clock gates found, expected 15", sar_link::counter_gates));
      if (sar_model::error_count != 0) begin
        $display("%0d mismatches", sar_model::error_count);
        $display("BENCH FAIL");
      end else begin
        $display("BENCH PASS");
      end
      $finish;
    endtask

    static function automatic void init();
      sar_model::tx_reset_window = 0;
      sar_model::rx_reset_window = 0;
      sar_model::rx_buffer_cells = 1;
      sar_model::tx_pdu_serial = 0;
      sar_model::tx_done_count = 0;
      sar_model::rx_entries_seen = 0;
      sar_model::rx_cut_cells = 0;
      host_enable = 0;
      host_busy = 0;
      host_request = 0;
      host_hold_txdone = 0;
      host_hold_rxdone = 0;
      host_txdone_limit = -1;
      host_post_free = 1;
      host_refill_room = 1;
      host_queue_limit = 16;
      done = 0;
      sar_traffic::rx_max_pdu_set = 16'hFFFF;
      txreq_log = 4;
      txdone_log = 4;
      rxfree_log = 5;
      rxdone_log = 4;
      for (int i = 0; i < 3; i++) begin
        arg_known[i] = 0;
        arg_shadow[i] = 0;
      end
      sar_traffic::nni_ports = 4'h0;
      for (int c = 0; c < 256; c++)
        tx_doorbell_line[c] = -1;
      for (int c = 0; c < 512; c++)
        sar_traffic::rx_key_of[c] = '0;
      sar_traffic::model_reset();
      init_reset_checks();
    endfunction

    static task run(input string name);
      // these wait on clock edges through wait_core, wait_mgmt and wait_line alone
      sar_link::edges_on_demand = name inside {"workload", "lengths", "rx_errors", "axi_errors", "reset_core",
                                               "reset_mgmt", "lookup", "tx_control", "rings", "moderation",
                                               "tx_share", "commands", "close_abort", "reopen",
                                               "rx_disabled", "tx_disabled", "tx_rate"};
      case (name)
        "workload":   test_workload();
        "lengths":    test_lengths();
        "rx_errors":  test_rx_errors();
        "axi_errors": test_axi_errors();
        "reset_core": test_reset_core();
        "reset_mgmt": test_reset_mgmt();
        "lookup":     test_lookup();
        "tx_control": test_tx_control();
        "rings":      test_rings();
        "moderation": test_moderation();
        "tx_share":   test_tx_share();
        "tx_rate":    test_tx_rate();
        "commands":   test_commands();
        "close_abort": test_close_abort();
        "reopen":     test_reopen();
        "rx_disabled": test_rx_disabled();
        "tx_disabled": test_tx_disabled();
        default:      sar_model::fail($sformatf("unknown test %s", name));
      endcase
      report();
    endtask

  endclass

endpackage
