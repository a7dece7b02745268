`timescale 1ns/1ps

package sar_ref_model;

  typedef logic [423:0] cell_t;
  typedef logic [383:0] payload_t;
  typedef logic [7:0] byte_queue_t[$];

  typedef struct packed {
    cell_t cell_data;
    logic abort_cell;
    logic first;
    logic last;
    logic [31:0] pdu_number;
    longint post_time;
  } tx_expect_t;

  typedef struct packed {
    logic [3:0] queue_index;
    logic [3:0] status;
    logic [31:0] tag;
    logic [15:0] length;
    logic [31:0] pdu_number;
  } tx_done_t;

  typedef struct packed {
    logic [31:0] cells_written;
    logic [7:0] status;
    logic [7:0] status_care;
    logic [31:0] word3;
    logic word3_care;
    logic content_care;
    logic cut_allowed;
  } rx_pdu_t;

  typedef struct packed {
    logic [31:0] low;
    logic [31:0] high;
    logic is_write;
    logic once;
    logic [1:0] response;
  } axi_fault_t;

  // register map
  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_CONTROL      = 12'h004;
  localparam logic [11:0] REG_STATUS       = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS   = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE   = 12'h010;
  localparam logic [11:0] REG_IRQ_MODERATION = 12'h014;
  localparam logic [11:0] REG_REVISION     = 12'h018;
  localparam logic [11:0] REG_TXREQ_BASE   = 12'h020;
  localparam logic [11:0] REG_TXREQ_SIZE   = 12'h024;
  localparam logic [11:0] REG_TXREQ_PROD   = 12'h028;
  localparam logic [11:0] REG_TXREQ_CONS   = 12'h02C;
  localparam logic [11:0] REG_TXDONE_BASE  = 12'h030;
  localparam logic [11:0] REG_TXDONE_SIZE  = 12'h034;
  localparam logic [11:0] REG_TXDONE_PROD  = 12'h038;
  localparam logic [11:0] REG_TXDONE_CONS  = 12'h03C;
  localparam logic [11:0] REG_RXFREE_BASE  = 12'h040;
  localparam logic [11:0] REG_RXFREE_SIZE  = 12'h044;
  localparam logic [11:0] REG_RXFREE_PROD  = 12'h048;
  localparam logic [11:0] REG_RXFREE_CONS  = 12'h04C;
  localparam logic [11:0] REG_RXDONE_BASE  = 12'h050;
  localparam logic [11:0] REG_RXDONE_SIZE  = 12'h054;
  localparam logic [11:0] REG_RXDONE_PROD  = 12'h058;
  localparam logic [11:0] REG_RXDONE_CONS  = 12'h05C;
  localparam logic [11:0] REG_TXQ_BASE     = 12'h060;
  localparam logic [11:0] REG_RX_BUF_CELLS = 12'h064;
  localparam logic [11:0] REG_RX_MAX_PDU   = 12'h068;
  localparam logic [11:0] REG_CMD_ARG0     = 12'h080;
  localparam logic [11:0] REG_CMD          = 12'h08C;
  localparam logic [11:0] REG_CMD_STATUS   = 12'h090;
  localparam logic [11:0] REG_CMD_RESULT0  = 12'h094;
  localparam logic [11:0] REG_COUNTERS     = 12'h100;

  // REVISION is read-only
  localparam logic [31:0] REVISION_VALUE = 32'h0000_0103;

  // commands
  localparam int CMD_LOOKUP_INSERT = 1;
  localparam int CMD_LOOKUP_DELETE = 2;
  localparam int CMD_LOOKUP_QUERY  = 3;
  localparam int CMD_RX_OPEN       = 4;
  localparam int CMD_RX_CLOSE      = 5;
  localparam int CMD_RX_READ       = 6;
  localparam int CMD_TX_OPEN       = 7;
  localparam int CMD_TX_CLOSE      = 8;
  localparam int CMD_TX_READ       = 9;

  // counters
  localparam int CNT_RX_CELLS0 = 0;
  localparam int CNT_TX_CELLS0 = 2;
  localparam int CNT_RX_PDUS = 4;
  localparam int CNT_TX_PDUS = 5;
  localparam int CNT_CRC = 6;
  localparam int CNT_LENGTH = 7;
  localparam int CNT_OVERSIZE = 8;
  localparam int CNT_NO_MATCH = 9;
  localparam int CNT_NOBUF = 10;
  localparam int CNT_OAM = 11;
  localparam int CNT_TX_ABORTS = 12;
  localparam int CNT_AXI_ERRORS = 13;
  localparam int CNT_REASM_WRITEBACK = 14;
  localparam int CNT_SEG_WRITEBACK = 15;
  localparam int CNT_SHORT = 16;

  // receive status bits
  localparam logic [7:0] RX_CRC = 8'h01;
  localparam logic [7:0] RX_LENGTH = 8'h02;
  localparam logic [7:0] RX_OVERSIZE = 8'h04;
  localparam logic [7:0] RX_AXI = 8'h08;
  localparam logic [7:0] RX_CLOSED = 8'h10;

  // host memory map
  localparam int unsigned TXREQ_BASE = 32'h0001_0000;
  localparam int unsigned TXDONE_BASE = 32'h0002_0000;
  localparam int unsigned RXFREE_BASE = 32'h0003_0000;
  localparam int unsigned RXDONE_BASE = 32'h0004_0000;
  localparam int unsigned TXQ_BASE = 32'h0010_0000;
  localparam int unsigned TX_DATA_BASE = 32'h0100_0000;
  localparam int unsigned RX_DATA_BASE = 32'h0200_0000;

  typedef struct packed {
    logic [31:0] address;
    logic [15:0] length;
    logic [7:0] uu;
    logic [7:0] cpi;
    logic [31:0] error_cell;
    logic rx_echo;
    logic [8:0] rx_connection;
  } tx_job_t;

  typedef enum int {GOOD, CRC_ERROR, LENGTH_LONG, LENGTH_SHORT, LENGTH_ZERO} pdu_kind_t;

  class sar_model;

    // failures
    static int unsigned error_count;

    static function automatic void fail(input string text);
      error_count++;
      if (error_count <= 40)
        $display("[%t] MISMATCH %s", $realtime, text);
    endfunction

    // pseudo random numbers, independent of the simulator's seed
    static int unsigned random_state;

    static function automatic int unsigned random32();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 17);
      random_state = random_state ^ (random_state << 5);
      return random_state;
    endfunction

    static function automatic int random_range(input int low, input int high);
      if (high <= low)
        return low;
      return low + int'(random32() % int'(high - low + 1));
    endfunction

    // host memory in 64-bit words, unwritten words read as zero
    static logic [63:0] host_words[int unsigned];

    static function automatic logic [63:0] host_read64(input int unsigned address);
      int unsigned key;
      key = address >> 3;
      if (host_words.exists(key))
        return host_words[key];
      return 64'h0;
    endfunction

    static function automatic void host_write64(input int unsigned address, input logic [63:0] data,
                                         input logic [7:0] strobe);
      logic [63:0] word;
      word = host_read64(address);
      for (int i = 0; i < 8; i++)
        if (strobe[i])
          word[8*i +: 8] = data[8*i +: 8];
      host_words[address >> 3] = word;
    endfunction

    static function automatic logic [7:0] host_read8(input int unsigned address);
      logic [63:0] word;
      word = host_read64(address & ~32'h7);
      return word[8*(address & 7) +: 8];
    endfunction

    static function automatic void host_write8(input int unsigned address, input logic [7:0] value);
      logic [63:0] data;
      data = '0;
      data[8*(address & 7) +: 8] = value;
      host_write64(address & ~32'h7, data, 8'h1 << (address & 7));
    endfunction

    static function automatic logic [31:0] host_read32(input int unsigned address);
      logic [63:0] word;
      word = host_read64(address & ~32'h7);
      return (address & 4) ? word[63:32] : word[31:0];
    endfunction

    static function automatic void host_write32(input int unsigned address, input logic [31:0] value);
      logic [63:0] data;
      data = {value, value};
      host_write64(address & ~32'h7, data, (address & 4) ? 8'hF0 : 8'h0F);
    endfunction

    static function automatic void host_clear(input int unsigned address, input int unsigned bytes);
      for (int unsigned offset = 0; offset < bytes; offset += 8)
        host_words[(address + offset) >> 3] = 64'h0;
    endfunction

    // aal5 crc-32, most significant bit first
    static function automatic logic [31:0] crc32_update(input logic [31:0] crc, input logic [7:0] data);
      logic [31:0] value;
      logic feedback;
      value = crc;
      for (int i = 7; i >= 0; i--) begin
        feedback = value[31] ^ data[i];
        value = {value[30:0], 1'b0};
        if (feedback)
          value = value ^ 32'h04C1_1DB7;
      end
      return value;
    endfunction

    static function automatic int cells_for_length(input int length);
      return (length + 8 + 47) / 48;
    endfunction

    // cpcs-pdu payload of every cell: data, zero pad, uu, cpi, length, crc
    static function automatic void aal5_build(input byte_queue_t data, input logic [7:0] uu, input logic [7:0] cpi,
                                       input logic [15:0] length_field, input bit corrupt_crc,
                                       output payload_t cells[$]);
      logic [7:0] pdu[$];
      logic [31:0] crc;
      int count;
      payload_t payload;
      pdu = data;
      count = cells_for_length(data.size());
      while (pdu.size() < 48 * count - 8)
        pdu.push_back(8'h00);
      pdu.push_back(uu);
      pdu.push_back(cpi);
      pdu.push_back(length_field[15:8]);
      pdu.push_back(length_field[7:0]);
      crc = 32'hFFFF_FFFF;
      foreach (pdu[i])
        crc = crc32_update(crc, pdu[i]);
      crc = ~crc;
      if (corrupt_crc)
        crc = crc ^ 32'h0000_0100;
      pdu.push_back(crc[31:24]);
      pdu.push_back(crc[23:16]);
      pdu.push_back(crc[15:8]);
      pdu.push_back(crc[7:0]);
      cells.delete();
      for (int c = 0; c < count; c++) begin
        for (int i = 0; i < 48; i++)
          payload[383 - 8*i -: 8] = pdu[48*c + i];
        cells.push_back(payload);
      end
    endfunction

    static function automatic byte_queue_t random_bytes(input int length);
      byte_queue_t data;
      int unsigned word;
      for (int i = 0; i < length; i++) begin
        if ((i & 3) == 0)
          word = random32();
        data.push_back(word[8*(i & 3) +: 8]);
      end
      return data;
    endfunction

    static function automatic void host_write_bytes(input int unsigned address, input byte_queue_t data);
      foreach (data[i])
        host_write8(address + i, data[i]);
    endfunction

    static function automatic logic [7:0] cell_byte(input cell_t cell_data, input int index);
      return cell_data[423 - 8*index -: 8];
    endfunction

    static function automatic cell_t make_cell(input logic [31:0] header, input logic [7:0] hec, input payload_t payload);
      return {header, hec, payload};
    endfunction

    // counters of the block, expected as a range
    static int unsigned counter_low[17];
    static int unsigned counter_high[17];

    static function automatic void count_exact(input int index, input int amount);
      counter_low[index] += amount;
      counter_high[index] += amount;
    endfunction

    static function automatic void count_range(input int index, input int low, input int high);
      counter_low[index] += low;
      counter_high[index] += high;
    endfunction

    // interrupt causes seen by the model
    static logic [3:0] irq_expected;
    static logic [3:0] irq_care;

    // moderation of tx_done and rx_done
    // Entries are counted as the host finds them. While a group with a time limit is open the model
    // can't tell when it ends, so the bit is not judged until the test reports that the limit passed.
    // A count of 2 or more with a time of 0 is limited as if the time were 255.
    static logic [15:0] irq_moderation;
    static int irq_counted[2];

    static function automatic int irq_time_limit(input logic [15:0] value);
      if (value[15:8] == 0 && value[7:0] >= 2)
        return 255;
      return value[15:8];
    endfunction

    static function automatic void irq_moderated_set(input int index);
      irq_expected[index] = 1'b1;
      irq_care[index] = 1'b1;
      irq_counted[index] = 0;
    endfunction

    static function automatic void irq_done_entry(input int index);
      int count_limit;
      int time_limit;
      count_limit = irq_moderation[7:0];
      time_limit = irq_time_limit(irq_moderation);
      if (irq_counted[index] < 255)
        irq_counted[index]++;
      if (count_limit == 1 || (count_limit == 0 && time_limit == 0) ||
          (count_limit >= 2 && irq_counted[index] >= count_limit))
        irq_moderated_set(index);
      else if (time_limit != 0)
        irq_care[index] = 1'b0;
    endfunction

    static function automatic void irq_time_out(input int index);
      if (irq_counted[index] > 0)
        irq_moderated_set(index);
    endfunction

    // the counted entries stay counted across a write, which may end their group at once
    static function automatic void irq_moderation_write(input logic [31:0] value);
      irq_moderation = value[15:0];
      for (int index = 0; index < 2; index++)
        if (irq_counted[index] > 0) begin
          if ((value[7:0] != 0 && irq_counted[index] >= value[7:0]) || value[15:0] == 16'h0)
            irq_moderated_set(index);
          else if (irq_time_limit(value[15:0]) != 0)
            irq_care[index] = 1'b0;
        end
    endfunction

    // transmit model

    static tx_expect_t tx_expect[int][$];
    static tx_done_t tx_done_expect[int][$];
    static logic [31:0] tx_header[256];
    static int tx_port[256];
    static bit tx_lenient[256];
    static bit [255:0] tx_stream;
    static int tx_conn_of_header[int unsigned];
    static longint tx_cell_times[int][$];
    static longint tx_first_cell_time[256];
    static int tx_cells_total[2];
    static int tx_pdu_serial;
    static int tx_done_count;
    static bit tx_reset_window;

    // abort cells and first words of done entries, per connection
    static int tx_abort_cells[256];
    static logic [31:0] tx_done_words[int][$];

    // lookup table: two hashed ways of 512 sets and a 4-entry stash
    static bit lookup_way_valid[2][512];
    static logic [28:0] lookup_way_key[2][512];
    static logic [8:0] lookup_way_connection[2][512];
    static bit lookup_stash_valid[4];
    static logic [28:0] lookup_stash_key[4];
    static logic [8:0] lookup_stash_connection[4];

    static function automatic void lookup_clear();
      for (int w = 0; w < 2; w++)
        for (int i = 0; i < 512; i++)
          lookup_way_valid[w][i] = 0;
      for (int i = 0; i < 4; i++)
        lookup_stash_valid[i] = 0;
    endfunction

    static function automatic logic [8:0] lookup_set(input int way, input logic [28:0] key);
      logic [8:0] middle;
      if (way == 0)
        return key[8:0] ^ key[17:9] ^ key[26:18] ^ {7'd0, key[28:27]};
      middle = {key[25:18], 1'b0} ^ (key[26] ? 9'h011 : 9'h000);
      return key[8:0] ^ key[17:9] ^ middle ^ {5'd0, key[28:27], 2'd0};
    endfunction

    // place of a key: 0 and 1 for the ways, 2 to 5 for the stash entries, -1 when absent
    static function automatic int lookup_place(input logic [28:0] key);
      for (int w = 0; w < 2; w++)
        if (lookup_way_valid[w][lookup_set(w, key)] && lookup_way_key[w][lookup_set(w, key)] == key)
          return w;
      for (int i = 0; i < 4; i++)
        if (lookup_stash_valid[i] && lookup_stash_key[i] == key)
          return 2 + i;
      return -1;
    endfunction

    // insert status: 0 ok, 1 key exists, 2 table full
    static function automatic int lookup_insert(input logic [28:0] key, input logic [8:0] connection);
      if (lookup_place(key) >= 0)
        return 1;
      for (int w = 0; w < 2; w++)
        if (!lookup_way_valid[w][lookup_set(w, key)]) begin
          lookup_way_valid[w][lookup_set(w, key)] = 1;
          lookup_way_key[w][lookup_set(w, key)] = key;
          lookup_way_connection[w][lookup_set(w, key)] = connection;
          return 0;
        end
      for (int i = 0; i < 4; i++)
        if (!lookup_stash_valid[i]) begin
          lookup_stash_valid[i] = 1;
          lookup_stash_key[i] = key;
          lookup_stash_connection[i] = connection;
          return 0;
        end
      return 2;
    endfunction

    // delete status: 0 ok, 3 not found
    static function automatic int lookup_delete(input logic [28:0] key);
      int place;
      place = lookup_place(key);
      if (place < 0)
        return 3;
      if (place < 2)
        lookup_way_valid[place][lookup_set(place, key)] = 0;
      else
        lookup_stash_valid[place - 2] = 0;
      return 0;
    endfunction

    // query result: [31] found, [8:0] connection
    static function automatic logic [31:0] lookup_result(input logic [28:0] key);
      int place;
      place = lookup_place(key);
      if (place < 0)
        return 32'h0;
      if (place < 2)
        return {1'b1, 22'd0, lookup_way_connection[place][lookup_set(place, key)]};
      return {1'b1, 22'd0, lookup_stash_connection[place - 2]};
    endfunction

    static function automatic void tx_forget_all();
      for (int c = 0; c < 256; c++) begin
        tx_expect[c].delete();
        tx_done_expect[c].delete();
        tx_cell_times[c].delete();
        tx_lenient[c] = 0;
        tx_stream[c] = 0;
        tx_first_cell_time[c] = -1;
        tx_abort_cells[c] = 0;
        tx_done_words[c].delete();
      end
      tx_conn_of_header.delete();
    endfunction

    static function automatic void tx_define(input int connection, input int port, input logic [31:0] header,
                                      input int interval);
      tx_header[connection] = {header[31:4], 4'h0};
      tx_port[connection] = port;
      tx_conn_of_header[{header[31:4], 4'h0}] = connection;
    endfunction

    // queue the cells and done entry of one pdu; an error cell index >= 0 aborts the pdu there
    static function automatic void tx_expect_pdu(input int connection, input byte_queue_t data, input logic [7:0] uu,
                                          input logic [7:0] cpi, input int queue_index, input logic [31:0] tag,
                                          input int error_cell, input longint now);
      payload_t cells[$];
      tx_expect_t entry;
      tx_done_t done;
      logic [31:0] header;
      aal5_build(data, uu, cpi, data.size(), 0, cells);
      tx_pdu_serial++;
      foreach (cells[i]) begin
        if (error_cell >= 0 && i > error_cell)
          break;
        header = tx_header[connection];
        if (i == cells.size() - 1 || i == error_cell)
          header[1] = 1'b1;
        entry.cell_data = make_cell(header, 8'h00, cells[i]);
        if (i == error_cell)
          entry.cell_data[383:0] = {320'h0, uu, cpi, 16'h0, 32'h0};
        entry.abort_cell = (i == error_cell);
        entry.first = (i == 0);
        entry.last = (i == cells.size() - 1) || (i == error_cell);
        entry.pdu_number = tx_pdu_serial;
        entry.post_time = now;
        tx_expect[connection].push_back(entry);
      end
      done.queue_index = queue_index;
      done.status = (error_cell >= 0) ? 4'd1 : 4'd0;
      done.tag = tag;
      done.length = data.size();
      done.pdu_number = tx_pdu_serial;
      tx_done_expect[connection].push_back(done);
    endfunction

    // the hec byte is 0 on transmit; an abort cell's crc field is not defined
    static function automatic bit tx_cells_match(input cell_t seen, input tx_expect_t expected);
      if (expected.abort_cell)
        return seen[423:32] === expected.cell_data[423:32];
      return seen === expected.cell_data;
    endfunction

    // drop the rest of the pdu at the head of a lenient connection
    static function automatic void tx_skip_pdu(input int connection);
      tx_expect_t entry;
      if (tx_expect[connection].size() == 0)
        return;
      entry = tx_expect[connection].pop_front();
      while (tx_expect[connection].size() > 0 && tx_expect[connection][0].pdu_number == entry.pdu_number)
        void'(tx_expect[connection].pop_front());
    endfunction

    // the abort cell that ends the pdu at the head, which a close can cut before its first cell
    static function automatic bit tx_abort_of_head(input int connection, input cell_t seen);
      tx_expect_t last;
      last = tx_expect[connection][0];
      foreach (tx_expect[connection][i])
        if (tx_expect[connection][i].pdu_number == last.pdu_number)
          last = tx_expect[connection][i];
      return seen[423:32] === {last.cell_data[423:384], 320'h0, last.cell_data[63:48], 16'h0};
    endfunction

    static function automatic void tx_cell_seen(input int port, input cell_t cell_data, input longint line_cycle);
      int unsigned key;
      int connection;
      tx_expect_t expected;
      bit is_abort;
      key = {cell_data[423:396], 4'h0};
      tx_cells_total[port]++;
      if (!tx_conn_of_header.exists(key)) begin
        if (!tx_reset_window)
          fail($sformatf("tx port %0d: cell with unknown header %08h", port, cell_data[423:392]));
        return;
      end
      connection = tx_conn_of_header[key];
      if (tx_port[connection] != port)
        fail($sformatf("tx connection %0d: cell on port %0d, opened on port %0d", connection, port,
                       tx_port[connection]));
      if (tx_first_cell_time[connection] < 0)
        tx_first_cell_time[connection] = line_cycle;
      tx_cell_times[connection].push_back(line_cycle);
      if (cell_data[393] && cell_byte(cell_data, 47) == 8'h00 && cell_byte(cell_data, 48) == 8'h00)
        tx_abort_cells[connection]++;
      if (tx_expect[connection].size() == 0) begin
        if (!tx_reset_window)
          fail($sformatf("tx connection %0d: unexpected cell %0h", connection, cell_data));
        return;
      end
      expected = tx_expect[connection][0];
      if (tx_cells_match(cell_data, expected)) begin
        void'(tx_expect[connection].pop_front());
        return;
      end
      if (tx_lenient[connection] || tx_reset_window) begin
        // a close may cut the pdu short, with or without an abort cell
        is_abort = cell_data[393] && cell_byte(cell_data, 47) == 8'h00 && cell_byte(cell_data, 48) == 8'h00;
        if (is_abort && (!expected.first || tx_abort_of_head(connection, cell_data))) begin
          tx_skip_pdu(connection);
          return;
        end
        while (tx_expect[connection].size() > 0 && !tx_cells_match(cell_data, tx_expect[connection][0])) begin
          tx_skip_pdu(connection);
        end
        if (tx_expect[connection].size() > 0) begin
          void'(tx_expect[connection].pop_front());
          return;
        end
      end
      fail($sformatf("tx connection %0d cell of pdu %0d: got %0h expected %0h%s", connection,
                     expected.pdu_number, cell_data, expected.cell_data, expected.abort_cell ? " (abort cell)" : ""));
      void'(tx_expect[connection].pop_front());
    endfunction

    static function automatic void tx_done_seen(input logic [31:0] word0, input logic [31:0] word1,
                                         input logic [31:0] word2, input logic [31:0] word3);
      int connection;
      tx_done_t expected;
      connection = word0[7:0];
      tx_done_count++;
      tx_done_words[connection].push_back(word0);
      if (tx_done_expect[connection].size() == 0) begin
        if (!tx_reset_window)
          fail($sformatf("tx done: unexpected entry for connection %0d (%08h %08h %08h %08h)", connection,
                         word0, word1, word2, word3));
        return;
      end
      expected = tx_done_expect[connection].pop_front();
      if (word0[30:16] !== 15'h0 || word2[31:16] !== 16'h0 || word3 !== 32'h0)
        fail($sformatf("tx done connection %0d: reserved fields not 0 (%08h %08h %08h %08h)", connection, word0,
                       word1, word2, word3));
      if (word0[11:8] !== expected.queue_index || word1 !== expected.tag || word2[15:0] !== expected.length)
        fail($sformatf("tx done connection %0d: got index %0d tag %08h length %0d, expected %0d %08h %0d",
                       connection, word0[11:8], word1, word2[15:0], expected.queue_index, expected.tag,
                       expected.length));
      // a pdu cut by a close may still have cells in the fifo, so its expected cells stay until the reopen
      if (tx_lenient[connection] && (word0[15:12] == 4'd2 || word0[15:12] == 4'd0)) begin
        if (word0[15:12] == 4'd2)
        return;
      end
      if (word0[15:12] !== expected.status)
        fail($sformatf("tx done connection %0d index %0d: status %0d, expected %0d", connection,
                       word0[11:8], word0[15:12], expected.status));
    endfunction

    // cells still owed by the block on a port, posted at least age line cycles ago
    // called twice per line cycle, so words without a stream connection are skipped whole
    static function automatic bit tx_mature_work(input int port, input longint now, input longint age);
      for (int word = 0; word < 8; word++)
        if (tx_stream[32 * word +: 32] != 32'h0)
          for (int c = 32 * word; c < 32 * word + 32; c++)
            if (tx_stream[c] && tx_port[c] == port && tx_expect[c].size() > 0 &&
                tx_expect[c][0].post_time + age <= now)
              return 1;
      return 0;
    endfunction

    // receive model

    static rx_pdu_t rx_pdu_expect[int][$];
    static payload_t rx_payload_expect[int][$];
    static int rx_cells_reported[512];
    static int rx_buffer_cells;
    static bit rx_buffer_posted[int unsigned];
    static int rx_entries_seen;
    static int rx_cut_cells;
    static bit rx_reset_window;

    static function automatic void rx_forget_all();
      for (int c = 0; c < 512; c++) begin
        rx_pdu_expect[c].delete();
        rx_payload_expect[c].delete();
        rx_cells_reported[c] = 0;
      end
      rx_buffer_posted.delete();
    endfunction

    static function automatic void rx_expect_pdu(input int connection, input payload_t cells[$], input int written,
                                          input logic [7:0] status, input logic [7:0] care,
                                          input logic [31:0] word3, input bit word3_care,
                                          input bit cut_allowed);
      rx_pdu_t entry;
      entry.cells_written = written;
      entry.status = status;
      entry.status_care = care;
      entry.word3 = word3;
      entry.word3_care = word3_care;
      entry.content_care = (status[3] == 1'b0) || !care[3];
      entry.cut_allowed = cut_allowed;
      rx_pdu_expect[connection].push_back(entry);
      for (int i = 0; i < written; i++)
        rx_payload_expect[connection].push_back(cells[i]);
    endfunction

    static function automatic bit rx_compare_buffer(input int connection, input int unsigned address, input int cells);
      payload_t expected;
      logic [7:0] seen;
      for (int c = 0; c < cells; c++) begin
        if (rx_payload_expect[connection].size() == 0)
          return 0;
        expected = rx_payload_expect[connection].pop_front();
        if (rx_pdu_expect[connection][0].content_care)
          for (int i = 0; i < 48; i++) begin
            seen = host_read8(address + 48*c + i);
            if (seen !== expected[383 - 8*i -: 8]) begin
              fail($sformatf("rx connection %0d buffer %08h cell %0d byte %0d: %02h, expected %02h", connection,
                             address, c, i, seen, expected[383 - 8*i -: 8]));
              return 0;
            end
          end
      end
      return 1;
    endfunction

    // drops the pdu at the head and returns how many of its cells were never reported
    static function automatic int rx_drop_front(input int connection);
      rx_pdu_t entry;
      int unreported;
      entry = rx_pdu_expect[connection].pop_front();
      unreported = int'(entry.cells_written) - rx_cells_reported[connection];
      for (int i = 0; i < unreported; i++)
        void'(rx_payload_expect[connection].pop_front());
      rx_cells_reported[connection] = 0;
      return unreported;
    endfunction

    static function automatic void rx_done_seen(input logic [31:0] word0, input logic [31:0] word1,
                                         input logic [31:0] word2, input logic [31:0] word3);
      int connection;
      int cells;
      int remaining;
      rx_pdu_t entry;
      bit last;
      logic [7:0] status;
      connection = word0[8:0];
      last = word0[12];
      status = word0[23:16];
      rx_entries_seen++;
      if (word0[11:9] !== 3'h0 || word0[15:13] !== 3'h0 || word0[30:22] !== 9'h0 || word2[31:16] !== 16'h0)
        fail($sformatf("rx done connection %0d: reserved fields not 0 (%08h %08h %08h %08h)", connection, word0,
                       word1, word2, word3));
      if (!last && status !== 8'h0)
        fail($sformatf("rx done connection %0d: status %02h in a full buffer's entry", connection, status));
      if (!rx_buffer_posted.exists(word1)) begin
        fail($sformatf("rx done connection %0d: buffer %08h was never posted or was reported twice",
                       connection, word1));
        return;
      end
      rx_buffer_posted.delete(word1);
      if (word2[15:0] % 48 != 0) begin
        fail($sformatf("rx done connection %0d: %0d bytes is no whole number of cells", connection,
                       word2[15:0]));
        return;
      end
      cells = word2[15:0] / 48;
      if (rx_pdu_expect[connection].size() == 0) begin
        if (!rx_reset_window)
          fail($sformatf("rx done: unexpected entry for connection %0d (%08h %08h %08h %08h)", connection,
                         word0, word1, word2, word3));
        return;
      end
      entry = rx_pdu_expect[connection][0];
      remaining = int'(entry.cells_written) - rx_cells_reported[connection];
      if (cells > rx_buffer_cells || cells > remaining) begin
        fail($sformatf("rx done connection %0d: %0d cells in buffer %08h, %0d expected at most", connection,
                       cells, word1, (remaining < rx_buffer_cells) ? remaining : rx_buffer_cells));
        void'(rx_drop_front(connection));
        return;
      end
      void'(rx_compare_buffer(connection, word1, cells));
      rx_cells_reported[connection] += cells;
      if (!last) begin
        if (cells != rx_buffer_cells || (cells == remaining && !entry.cut_allowed))
          fail($sformatf("rx done connection %0d: buffer %08h reported full with %0d cells, pdu has %0d left",
                         connection, word1, cells, remaining));
        if (word3 !== 32'h0)
          fail($sformatf("rx done connection %0d: word 3 of a full buffer is %08h", connection, word3));
        return;
      end
      if (entry.cut_allowed && status[4]) begin
        if (status !== 8'h10 || word3 !== 32'h0)
          fail($sformatf("rx done connection %0d: closed entry with status %02h and trailer word %08h", connection,
                         status, word3));
        rx_cut_cells += rx_drop_front(connection);
        return;
      end
      if (cells != remaining)
        fail($sformatf("rx done connection %0d: pdu ended after %0d of %0d cells", connection,
                       rx_cells_reported[connection], entry.cells_written));
      if ((status & entry.status_care) !== (entry.status & entry.status_care))
        fail($sformatf("rx done connection %0d: status %02h, expected %02h under mask %02h", connection, status,
                       entry.status, entry.status_care));
      if (entry.word3_care && word3 !== entry.word3)
        fail($sformatf("rx done connection %0d: trailer word %08h, expected %08h", connection, word3,
                       entry.word3));
      void'(rx_drop_front(connection));
    endfunction

    static function automatic int rx_pending();
      int total;
      total = 0;
      for (int c = 0; c < 512; c++)
        total += rx_pdu_expect[c].size();
      return total;
    endfunction

    static function automatic int tx_pending();
      int total;
      total = 0;
      for (int c = 0; c < 256; c++)
        total += tx_expect[c].size() + tx_done_expect[c].size();
      return total;
    endfunction

    // cells waiting in each phy's receive source
    static cell_t rx_source[int][$];
    static int rx_source_length[int][$];

    static function automatic void rx_source_push(input int port, input cell_t cell_data, input int length);
      rx_source[port].push_back(cell_data);
      rx_source_length[port].push_back(length);
    endfunction

    // error responses the host model gives

    static axi_fault_t axi_faults[$];
    static int axi_error_bursts;
    static int axi_error_beats;

    static function automatic logic [1:0] axi_fault_check(input int unsigned address, input int unsigned bytes,
                                                   input bit is_write);
      logic [1:0] response;
      response = 2'b00;
      for (int i = 0; i < axi_faults.size(); i++)
        if (axi_faults[i].is_write == is_write && address < axi_faults[i].high &&
            address + bytes > axi_faults[i].low) begin
          response = axi_faults[i].response;
          if (axi_faults[i].once)
            axi_faults.delete(i);
          break;
        end
      return response;
    endfunction

    // Responses of a read burst's beats, 2 bits each, from every read fault that covers the beat. A fault
    // given once is used up by the burst.
    static function automatic logic [15:0] axi_fault_beats(input int unsigned address, input int beats);
      logic [15:0] responses;
      responses = '0;
      for (int i = axi_faults.size() - 1; i >= 0; i--)
        if (!axi_faults[i].is_write && address < axi_faults[i].high && address + 8 * beats > axi_faults[i].low) begin
          for (int beat = 0; beat < beats; beat++)
            if (address + 8 * beat < axi_faults[i].high && address + 8 * beat + 8 > axi_faults[i].low)
              responses[2 * beat +: 2] = axi_faults[i].response;
          if (axi_faults[i].once)
            axi_faults.delete(i);
        end
      return responses;
    endfunction

    static function automatic void axi_fault_add(input int unsigned low, input int unsigned bytes, input bit is_write,
                                          input bit once, input logic [1:0] response);
      axi_fault_t fault;
      fault.low = low;
      fault.high = low + bytes;
      fault.is_write = is_write;
      fault.once = once;
      fault.response = response;
      axi_faults.push_back(fault);
    endfunction

  endclass

  // bench traffic and host bookkeeping
  class sar_traffic;

    static logic [28:0] rx_key_of[512];
    static int rx_keys_used[int unsigned];
    static logic [3:0] nni_ports;
    static tx_job_t tx_jobs[int][$];
    static int unsigned tx_next_address;
    static int rx_max_pdu_set;
    static bit tx_want_request[256];
    static int tx_posted[256];
    static int tx_completed[256];
    static int tx_hold_posting[256];
    static cell_t lane_cells[int][$];
    static int lane_lengths[int][$];

    static function automatic logic [28:0] new_key(input int port);
      logic [28:0] key;
      do begin
        key[28] = port[0];
        key[27:16] = nni_ports[port] ? 12'(sar_model::random32()) : {4'h0, 8'(sar_model::random32())};
        key[15:0] = 16'(sar_model::random_range(32, 65535));
      end while (rx_keys_used.exists(key));
      rx_keys_used[key] = 1;
      return key;
    endfunction

    static function automatic logic [31:0] header_of_key(input logic [28:0] key, input logic [2:0] pti, input logic clp);
      logic [7:0] first;
      if (nni_ports[key[28]])
        first = key[27:20];
      else
        first = {4'(sar_model::random32()), key[23:20]};
      return {first, key[19:16], key[15:0], pti, clp};
    endfunction

    static function automatic logic [31:0] tx_header_for(input int connection, input int port);
      return {4'h0, 8'(connection), 16'(1000 + 7 * connection + 3000 * port), 4'h0};
    endfunction

    // a pdu for the host to post; its data is in host memory from now on
    static function automatic void tx_job(input int connection, input int length, input int error_cell, input bit rx_echo,
                                   input int rx_connection);
      tx_job_t job;
      byte_queue_t data;
      job.address = tx_next_address;
      job.length = length;
      job.uu = 8'(sar_model::random32());
      job.cpi = 8'(sar_model::random32());
      job.error_cell = error_cell;
      job.rx_echo = rx_echo;
      job.rx_connection = rx_connection;
      data = sar_model::random_bytes(length);
      sar_model::host_write_bytes(job.address, data);
      tx_next_address += ((length + 7) / 8) * 8 + 8 * sar_model::random_range(1, 40);
      if (error_cell >= 0)
        sar_model::axi_fault_add(job.address + 48 * error_cell + 16, 8, 0, 1, 2'b10);
      tx_jobs[connection].push_back(job);
    endfunction

    static function automatic void rx_pdu(input int connection, input int length, input pdu_kind_t kind, input int lane,
                                   input int oam_after);
      byte_queue_t data;
      payload_t cells[$];
      logic [15:0] length_field;
      int count;
      int written;
      int limit;
      logic [7:0] status;
      logic [7:0] care;
      logic [7:0] uu;
      logic [7:0] cpi;
      logic [28:0] key;
      int port;
      key = rx_key_of[connection];
      port = key[28];
      lane = 4 * port + lane % 4;
      data = sar_model::random_bytes(length);
      count = sar_model::cells_for_length(length);
      length_field = length;
      if (kind == LENGTH_LONG)
        length_field = 48 * count - 7;
      if (kind == LENGTH_SHORT)
        length_field = 48 * count - 56;
      if (kind == LENGTH_ZERO)
        length_field = 0;
      uu = 8'(sar_model::random32());
      cpi = 8'(sar_model::random32());
      sar_model::aal5_build(data, uu, cpi, length_field, kind == CRC_ERROR, cells);
      limit = (rx_max_pdu_set + 8 + 47) / 48;
      written = (count > limit) ? limit : count;
      status = 8'h00;
      care = 8'hFF;
      if (kind == CRC_ERROR)
        status = RX_CRC;
      if (kind == LENGTH_LONG || kind == LENGTH_SHORT || kind == LENGTH_ZERO)
        status = RX_LENGTH;

      // an oversize pdu is neither crc nor length checked
      if (count > limit)
        status = RX_OVERSIZE;
      sar_model::rx_expect_pdu(connection, cells, written, status, care, {cpi, uu, length_field}, 1, 0);
      sar_model::irq_expected[1] = 1;
      if (status == 8'h00)
        sar_model::count_exact(CNT_RX_PDUS, 1);
      if (kind == CRC_ERROR)
        sar_model::count_exact(CNT_CRC, 1);
      if (status == RX_LENGTH)
        sar_model::count_exact(CNT_LENGTH, 1);
      if (count > limit)
        sar_model::count_exact(CNT_OVERSIZE, 1);
      sar_model::count_exact(CNT_RX_CELLS0 + port, count);
      foreach (cells[i]) begin
        if (i == oam_after)
          rx_oam_cell(connection, lane);
        lane_cells[lane].push_back(sar_model::make_cell(header_of_key(key, {1'b0, 1'(sar_model::random32()), 1'(i == count - 1)},
                                                           1'(sar_model::random32())), 8'(sar_model::random32()), cells[i]));
        lane_lengths[lane].push_back(53);
      end
    endfunction

    static function automatic void rx_oam_cell(input int connection, input int lane);
      logic [28:0] key;
      payload_t payload;
      key = rx_key_of[connection];
      lane = 4 * key[28] + lane % 4;
      payload = {12{sar_model::random32()}};
      lane_cells[lane].push_back(sar_model::make_cell(header_of_key(key, 3'(sar_model::random_range(4, 7)), 1'b0), 8'h00, payload));
      lane_lengths[lane].push_back(53);
      sar_model::count_exact(CNT_RX_CELLS0 + key[28], 1);
      sar_model::count_exact(CNT_OAM, 1);
      sar_model::irq_expected[3] = 1;
    endfunction

    // a cell whose key is in no table, or whose connection is closed
    static function automatic void rx_stray_cell(input logic [28:0] key, input int lane);
      payload_t payload;
      lane = 4 * key[28] + lane % 4;
      payload = {12{sar_model::random32()}};
      lane_cells[lane].push_back(sar_model::make_cell(header_of_key(key, 3'b001, 1'b0), 8'h00, payload));
      lane_lengths[lane].push_back(53);
      sar_model::count_exact(CNT_RX_CELLS0 + key[28], 1);
      sar_model::count_exact(CNT_NO_MATCH, 1);
      sar_model::irq_expected[3] = 1;
    endfunction

    // a cell cut short by the next start of cell
    static function automatic void rx_short_cell(input logic [28:0] key, input int lane, input int length);
      payload_t payload;
      lane = 4 * key[28] + lane % 4;
      payload = {12{sar_model::random32()}};
      lane_cells[lane].push_back(sar_model::make_cell(header_of_key(key, 3'b000, 1'b0), 8'h00, payload));
      lane_lengths[lane].push_back(length);
      sar_model::count_exact(CNT_SHORT, 1);
      sar_model::irq_expected[3] = 1;
    endfunction

    // pdus go to four lanes per port, each connection on one lane to keep its cells in order, and the
    // lanes are then interleaved at random
    static function automatic void rx_flush_lanes(input int port);
      int lane;
      int busy[$];
      forever begin
        busy.delete();
        for (int i = 4 * port; i < 4 * port + 4; i++)
          if (lane_cells[i].size() > 0)
            busy.push_back(i);
        if (busy.size() == 0)
          break;
        lane = busy[sar_model::random_range(0, busy.size() - 1)];
        sar_model::rx_source_push(port, lane_cells[lane].pop_front(), lane_lengths[lane].pop_front());
      end
    endfunction

    static function automatic int jobs_left();
      int total;
      total = 0;
      for (int c = 0; c < 256; c++)
        total += tx_jobs[c].size();
      return total;
    endfunction

    static function automatic void model_reset();
      sar_model::lookup_clear();
      sar_model::tx_forget_all();
      sar_model::rx_forget_all();
      for (int k = 0; k < 17; k++) begin
        sar_model::counter_low[k] = 0;
        sar_model::counter_high[k] = 0;
      end
      sar_model::tx_cells_total[0] = 0;
      sar_model::tx_cells_total[1] = 0;
      sar_model::irq_expected = 4'h0;
      sar_model::irq_care = 4'hF;
      sar_model::irq_moderation = 16'h0;
      sar_model::irq_counted[0] = 0;
      sar_model::irq_counted[1] = 0;
      for (int c = 0; c < 256; c++) begin
        tx_jobs[c].delete();
        tx_want_request[c] = 0;
        tx_posted[c] = 0;
        tx_completed[c] = 0;
        tx_hold_posting[c] = 0;
      end
      sar_model::rx_source[0].delete();
      sar_model::rx_source[1].delete();
      sar_model::rx_source_length[0].delete();
      sar_model::rx_source_length[1].delete();
      sar_model::axi_faults.delete();
      sar_model::axi_error_bursts = 0;
      sar_model::axi_error_beats = 0;
      rx_keys_used.delete();
    endfunction

    static function automatic void tx_jobs_random(input int connection, input int count, input int low, input int high);
      for (int i = 0; i < count; i++)
        tx_job(connection, sar_model::random_range(low, high), -1, 0, 0);
    endfunction

    static function automatic void rx_pdus_random(input int connections[$], input int count, input int low, input int high);
      int connection;
      for (int i = 0; i < count; i++) begin
        connection = connections[sar_model::random_range(0, connections.size() - 1)];
        rx_pdu(connection, sar_model::random_range(low, high), GOOD, connection % 8, -1);
      end
    endfunction

    static function automatic void rx_raw_cell(input int connection, input payload_t payload, input bit last, input int lane);
      logic [28:0] key;
      key = rx_key_of[connection];
      lane = 4 * key[28] + lane % 4;
      lane_cells[lane].push_back(sar_model::make_cell(header_of_key(key, {2'b00, last}, 1'b0), 8'h00, payload));
      lane_lengths[lane].push_back(53);
      sar_model::count_exact(CNT_RX_CELLS0 + key[28], 1);
    endfunction

    static function automatic int rx_settle_cut(input int connection);
      if (sar_model::rx_pdu_expect[connection].size() > 0 && sar_model::rx_pdu_expect[connection][0].cut_allowed)
        return sar_model::rx_drop_front(connection);
      return 0;
    endfunction

  endclass

  // shared by the bench modules and the test sequences
  event core_edge;
  event mgmt_edge;
  event line_edge;
  event reg_req_rise;
  event reg_ack_rise;
  event reg_queued;
  event reg_served;
  event mgmt_switched;
  logic drive_rst_n;
  logic drive_mgmt_rst_n;
  logic drive_test_mode;
  logic drive_mgmt_from_core;

  class sar_link;

    static real period_ns;

    // register port requests: check, may abort, write, address, data, expected value, mask
    static logic [110:0] reg_queue[$];
    static int reg_tickets_issued;
    static int reg_tickets_served;
    static logic [31:0] reg_response_data[int];
    static bit reg_response_completed[int];
    static realtime reg_ack_time;

    // block outputs as the tests see them
    static logic irq_seen;
    static logic write_beat_seen;
    static int utp_pulses;
    static int utp_rises;

    // irq and register handshake edges, and when the last came
    static int irq_rises;
    static int irq_falls;
    static realtime irq_rise_time;
    static realtime irq_fall_time;
    static realtime reg_request_time;
    static realtime reg_ack_rise_time;

    // clock gate checks, with tb/clock_gate_check.sv bound in (+gate_checks)
    static bit gate_checks;

    // pulses of each event counter's gated clock since rst_n, and the gates found
    static int counter_pulses[17];
    static int counter_gates;

    // state cache entries (receive, transmit) loaded since rst_n, and the entries found
    static bit entry_loaded[2][64];
    static int store_entries[2];

    // Waits open on core_edge, mgmt_edge and line_edge. With edges_on_demand set, an edge event fires
    // only while a wait is open, since an event on every edge costs the simulator a pass of its own.
    static int core_waiters;
    static int mgmt_waiters;
    static int line_waiters;
    static bit edges_on_demand;

    // core cycles of the present rst_n pulse, once a first one has come
    static bit reset_seen;
    static longint reset_cycles;

    // rst_n has risen after the first pulse; the ports are judged from then on
    static bit released;

    // host model settings and statistics
    static int axi_read_latency[3];
    static int axi_read_jitter;
    static int axi_write_latency;
    static int axi_write_jitter;
    static int axi_max_outstanding;
    static int axi_ready_percent;
    static int axi_beat_gap_percent;
    static bit axi_reorder;
    static bit axi_write_stall;
    static bit axi_read_stall;
    static int axi_reads_accepted[3];
    static longint axi_last_read_address[3];
    static bit axi_burst_in_progress;

    // With axi_beat_errors set, a faulted read burst has the error response only on the beats inside the
    // fault and data with OKAY on the others. With axi_error_cut set, a read burst whose first error beat
    // is not its last waits after that beat (axi_error_held) until a burst of another id is ready, which
    // is then given whole.
    static bit axi_beat_errors;
    static bit axi_error_cut;
    static bit axi_error_held;

    // clean read bursts that ended inside an open error burst of another id
    static int axi_error_cuts;

    // Responses to done entry writes that the host model may still give, -1 for no limit. A response
    // held at the head of the queue also holds those behind it.
    static int axi_done_credit;
    static bit axi_done_waiting;
    static int done_responses;
    static realtime done_response_time;
    static logic [31:0] done_response_address;
    static int error_responses;
    static realtime error_response_time;
    static realtime read_error_time;

    // phy settings and measurements per port
    static longint line_cycle[2];
    static bit tx_loopback[2];
    static int tx_clav_pattern[2];
    static bit measure[2];
    static int rx_gap_max[2];
    static int tx_gap_max[2];
    static int rx_cells_measured[2];
    static int tx_cells_measured[2];
    static int rx_cells_taken[2];
    static longint rx_last_start[2];
    static longint tx_last_start[2];

    static function automatic int reg_submit(input bit write, input logic [11:0] address, input logic [31:0] data,
                                             input bit check, input bit may_abort, input logic [31:0] expected,
                                             input logic [31:0] mask);
      reg_queue.push_back({check, may_abort, write, address, data, expected, mask});
      reg_tickets_issued++;
      -> reg_queued;
      return reg_tickets_issued;
    endfunction

    static function automatic void clear_gate_counts();
      for (int k = 0; k < 17; k++)
        counter_pulses[k] = 0;
      for (int store = 0; store < 2; store++)
        for (int i = 0; i < 64; i++)
          entry_loaded[store][i] = 0;
    endfunction

    static function automatic void start_measure(input int port);
      measure[port] = 1;
      rx_last_start[port] = -1;
      tx_last_start[port] = -1;
      rx_gap_max[port] = 0;
      tx_gap_max[port] = 0;
      rx_cells_measured[port] = 0;
      tx_cells_measured[port] = 0;
    endfunction

    static function automatic void clear();
      period_ns = 12.5;
      reg_tickets_issued = 0;
      reg_tickets_served = 0;
      reg_ack_time = 0;
      irq_seen = 1'b0;
      write_beat_seen = 1'b0;
      utp_pulses = 0;
      utp_rises = 0;
      reset_seen = 0;
      reset_cycles = 0;
      released = 0;
      core_waiters = 0;
      mgmt_waiters = 0;
      line_waiters = 0;
      edges_on_demand = 0;
      clear_gate_counts();
      for (int i = 0; i < 3; i++) begin
        axi_read_latency[i] = 8;
        axi_reads_accepted[i] = 0;
        axi_last_read_address[i] = -1;
      end
      axi_read_jitter = 0;
      axi_write_latency = 2;
      axi_write_jitter = 0;
      axi_max_outstanding = 16;
      axi_ready_percent = 100;
      axi_beat_gap_percent = 0;
      axi_reorder = 0;
      axi_beat_errors = 0;
      axi_error_cut = 0;
      axi_error_held = 0;
      axi_error_cuts = 0;
      axi_write_stall = 0;
      axi_read_stall = 0;
      axi_done_credit = -1;
      axi_done_waiting = 0;
      done_responses = 0;
      done_response_time = 0;
      done_response_address = 32'h0;
      error_responses = 0;
      error_response_time = 0;
      read_error_time = 0;
      irq_rises = 0;
      irq_falls = 0;
      irq_rise_time = 0;
      irq_fall_time = 0;
      reg_request_time = 0;
      reg_ack_rise_time = 0;
      axi_burst_in_progress = 0;
      for (int port = 0; port < 2; port++) begin
        line_cycle[port] = 0;
        tx_loopback[port] = 0;
        tx_clav_pattern[port] = 0;
        measure[port] = 0;
        rx_gap_max[port] = 0;
        tx_gap_max[port] = 0;
        rx_cells_measured[port] = 0;
        tx_cells_measured[port] = 0;
        rx_cells_taken[port] = 0;
        rx_last_start[port] = -1;
        tx_last_start[port] = -1;
      end
    endfunction

  endclass

endpackage
