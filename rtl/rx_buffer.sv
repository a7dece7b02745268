module rx_buffer (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_mem,
  input  logic        rst_mem_n,
  // verilator lint_off UNUSEDSIGNAL
  input  logic        clk_line,
  input  logic        rst_line_n,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        mem_edge_next,
  input  logic        line_edge_next,
  // verilator lint_off UNUSEDSIGNAL
  input  logic        mem_line_edge_next,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        scan_en,

  // port 0 writer, clk_line
  output logic        rx0_slot_ready,
  input  logic        rx0_word_valid,
  input  logic [3:0]  rx0_word_index,
  input  logic [31:0] rx0_word_data,
  input  logic        rx0_cell_end,
  // verilator lint_off UNUSEDSIGNAL
  input  logic        rx0_cell_cut,
  // verilator lint_on UNUSEDSIGNAL

  // port 1 writer, clk_line
  output logic        rx1_slot_ready,
  input  logic        rx1_word_valid,
  input  logic [3:0]  rx1_word_index,
  input  logic [31:0] rx1_word_data,
  input  logic        rx1_cell_end,
  // verilator lint_off UNUSEDSIGNAL
  input  logic        rx1_cell_cut,
  // verilator lint_on UNUSEDSIGNAL

  // cells in arrival order, clk_core
  output logic        cell_valid,
  input  logic        cell_ready,
  output logic [5:0]  cell_slot,
  output logic        cell_port,
  output logic [31:0] cell_header,

  // payload reads and slot release, clk_core
  input  logic        pay_req_valid,
  output logic        pay_req_ready,
  input  logic [5:0]  pay_req_slot,
  input  logic        pay_req_discard,
  output logic        pay_valid,
  output logic [31:0] pay_data,
  output logic        pay_last,

  output logic        ready
);

  localparam int SLOTS = 36;
  localparam logic [5:0] LAST_SLOT = 6'd35;
  localparam logic [3:0] STATUS_WORD = 4'd13;

  // read kinds
  localparam logic [1:0] READ_HEADER = 2'd0;
  localparam logic [1:0] READ_STATUS = 2'd1;
  localparam logic [1:0] READ_PAYLOAD = 2'd2;

  localparam logic [2:0] HEADER_IDLE = 3'd0;
  localparam logic [2:0] HEADER_BASE = 3'd1;
  localparam logic [2:0] HEADER_WORD = 3'd2;
  localparam logic [2:0] HEADER_STATUS = 3'd3;
  localparam logic [2:0] HEADER_WAIT = 3'd4;

  logic [1:0]        word_pending;
  logic [1:0]        status_pending;
  logic [8:0]        stage_address [2];
  logic [8:0]        status_address [2];
  logic [31:0]       stage_data [2];
  logic [1:0]        stage_end;
  logic [1:0]        word_valid_in;
  logic [3:0]        word_index_in [2];
  logic [31:0]       word_data_in [2];
  logic              cell_clock;

  logic [SLOTS-1:0]  free_map;
  logic [SLOTS-1:0]  free_set;
  logic [SLOTS-1:0]  free_clear;
  logic              found_valid;
  logic              scan_free;
  logic [5:0]        head_slot;
  logic [5:0]        scan_slot;
  logic [8:0]        scan_base;
  logic              candidate_valid;
  logic [5:0]        candidate_slot;
  logic [8:0]        candidate_base;
  logic              candidate_take;
  logic              candidate_port;
  logic              port_turn;

  logic [1:0]        reserved_count [2];
  logic [1:0]        reserved_count_next [2];
  logic [5:0]        reserved_slot [2][2];
  logic [8:0]        reserved_base [2][2];
  logic [1:0]        cell_done;

  logic              write_enable;
  logic [8:0]        write_address;
  logic [31:0]       write_data;
  logic              write_port;
  logic              write_status;
  logic              write_any;
  logic              mem_issue;

  logic [5:0]        order_slot [SLOTS];
  logic [5:0]        order_head;
  logic [5:0]        order_tail;
  logic [5:0]        order_count;
  logic              order_push;
  logic              order_pop;

  logic [2:0]        header_step;
  logic [5:0]        header_slot;
  logic [8:0]        header_base;
  logic              payload_busy;
  logic              payload_issue_done;
  logic [5:0]        payload_slot;
  logic [8:0]        payload_address;
  logic [3:0]        payload_left;
  logic              header_issue;
  logic              payload_issue;
  logic              read_enable;
  logic [8:0]        read_address;
  logic [1:0]        read_kind_issued;
  logic [1:0]        read_kind [4];
  logic              read_last [4];
  logic [1:0]        read_head;
  logic [1:0]        read_tail;
  logic [1:0]        return_kind;
  logic              return_last;
  logic              read_return;
  logic [31:0]       ram_rd_data;
  logic              ram_rd_valid;
  logic              release_read;
  logic              release_discard;

  // word capture from the line domain
  // The writers hold each word for a whole clk_line cycle, so one capture per
  // line edge takes every word exactly once.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      word_pending <= '0;
      status_pending <= '0;
      stage_end <= '0;
    end else begin
      for (int port = 0; port < 2; port++) begin
        if (write_any && write_port == port[0] && !write_status) begin
          word_pending[port] <= 1'b0;
          status_pending[port] <= stage_end[port];
        end
        if (write_any && write_port == port[0] && write_status) begin
          status_pending[port] <= 1'b0;
        end
      end
      if (line_edge_next && rx0_word_valid) begin
        word_pending[0] <= 1'b1;
        stage_end[0] <= rx0_cell_end;
      end
      if (line_edge_next && rx1_word_valid) begin
        word_pending[1] <= 1'b1;
        stage_end[1] <= rx1_cell_end;
      end
    end
  end

  // The status word address is formed with the word address, from the slot that
  // the port is filling.
  assign word_valid_in = {rx1_word_valid, rx0_word_valid};
  assign word_index_in[0] = rx0_word_index;
  assign word_index_in[1] = rx1_word_index;
  assign word_data_in[0] = rx0_word_data;
  assign word_data_in[1] = rx1_word_data;

  for (genvar port = 0; port < 2; port++) begin : g_stage
    logic        stage_clock;
    logic [8:0]  address_q;
    logic [8:0]  status_q;
    logic [31:0] data_q;

    clock_gate u_gate (
      .clk         (clk_core),
      .enable      (line_edge_next && word_valid_in[port]),
      .test_enable (scan_en),
      .gclk        (stage_clock)
    );

    always_ff @(posedge stage_clock) begin
      address_q <= reserved_base[port][0] + {5'd0, word_index_in[port]};
      status_q <= reserved_base[port][0] + {5'd0, STATUS_WORD};
      data_q <= word_data_in[port];
    end

    assign stage_address[port] = address_q;
    assign status_address[port] = status_q;
    assign stage_data[port] = data_q;
  end

  // Registers that clk_mem samples load between clk_mem edges, so the macros see the
  // same sequence in hardware and in zero-delay simulation.
  assign mem_issue = !mem_edge_next;

  // write arbitration, one word per clk_mem cycle
  // The status word goes last, so a slot enters the arrival queue only after all
  // its words have been written.
  always_comb begin
    write_any = 1'b0;
    write_port = 1'b0;
    write_status = 1'b0;
    if (word_pending[0]) begin
      write_any = mem_issue;
    end else if (status_pending[0]) begin
      write_any = mem_issue;
      write_status = 1'b1;
    end else if (word_pending[1]) begin
      write_any = mem_issue;
      write_port = 1'b1;
    end else if (status_pending[1]) begin
      write_any = mem_issue;
      write_port = 1'b1;
      write_status = 1'b1;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      write_enable <= 1'b0;
    end else if (mem_issue) begin
      write_enable <= write_any;
    end
  end

  always_ff @(posedge clk_core) begin
    if (write_any) begin
      write_address <= write_status ? status_address[write_port] : stage_address[write_port];
      write_data <= write_status ? {31'd0, write_port} : stage_data[write_port];
    end
  end

  assign cell_done[0] = write_any && write_status && !write_port;
  assign cell_done[1] = write_any && write_status && write_port;

  // free slots
  // The scan tests one slot per cycle. A port needs a new slot at most once per
  // cell time, so a pass over all 36 slots is far quicker than the demand.
  always_comb begin
    scan_free = 1'b0;
    head_slot = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (scan_slot == slot[5:0]) begin
        scan_free = free_map[slot];
      end
      if (order_head == slot[5:0]) begin
        head_slot = order_slot[slot];
      end
    end
  end

  assign found_valid = !candidate_valid && scan_free;

  always_comb begin
    free_clear = '0;
    free_set = '0;
    if (found_valid) begin
      free_clear[scan_slot] = 1'b1;
    end
    if (release_read) begin
      free_set[payload_slot] = 1'b1;
    end
    if (release_discard) begin
      free_set[pay_req_slot] = 1'b1;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      free_map <= '1;
      scan_slot <= '0;
      scan_base <= '0;
      candidate_valid <= 1'b0;
    end else begin
      free_map <= (free_map & ~free_clear) | free_set;
      if (!candidate_valid) begin
        scan_slot <= scan_slot == LAST_SLOT ? 6'd0 : scan_slot + 6'd1;
        scan_base <= scan_slot == LAST_SLOT ? 9'd0 : scan_base + 9'd14;
      end
      if (found_valid) begin
        candidate_valid <= 1'b1;
      end else if (candidate_take) begin
        candidate_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (found_valid) begin
      candidate_slot <= scan_slot;
      candidate_base <= scan_base;
    end
  end

  // slot reservations, two per port
  // utopia_rx decides on the next cell while the last bytes of the current one are
  // still arriving, so slot_ready means a second slot beyond the one being filled.
  always_comb begin
    candidate_take = 1'b0;
    candidate_port = 1'b0;
    if (candidate_valid) begin
      if (reserved_count[0] != 2'd2 && (reserved_count[1] == 2'd2 || reserved_count[0] < reserved_count[1] || !port_turn)) begin
        candidate_take = 1'b1;
      end else if (reserved_count[1] != 2'd2) begin
        candidate_take = 1'b1;
        candidate_port = 1'b1;
      end
    end
  end

  always_comb begin
    for (int port = 0; port < 2; port++) begin
      reserved_count_next[port] = reserved_count[port];
      if (cell_done[port]) begin
        reserved_count_next[port] = reserved_count_next[port] - 2'd1;
      end
      if (candidate_take && candidate_port == port[0]) begin
        reserved_count_next[port] = reserved_count_next[port] + 2'd1;
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      reserved_count[0] <= '0;
      reserved_count[1] <= '0;
      port_turn <= 1'b0;
      rx0_slot_ready <= 1'b0;
      rx1_slot_ready <= 1'b0;
    end else begin
      reserved_count[0] <= reserved_count_next[0];
      reserved_count[1] <= reserved_count_next[1];
      if (candidate_take) begin
        port_turn <= ~candidate_port;
      end
      // loaded between clk_line edges, as clk_line samples it
      if (!line_edge_next) begin
        rx0_slot_ready <= reserved_count_next[0] == 2'd2;
        rx1_slot_ready <= reserved_count_next[1] == 2'd2;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    for (int port = 0; port < 2; port++) begin
      if (cell_done[port]) begin
        reserved_slot[port][0] <= reserved_slot[port][1];
        reserved_base[port][0] <= reserved_base[port][1];
      end
      if (candidate_take && candidate_port == port[0]) begin
        if (reserved_count_next[port] == 2'd1) begin
          reserved_slot[port][0] <= candidate_slot;
          reserved_base[port][0] <= candidate_base;
        end else begin
          reserved_slot[port][1] <= candidate_slot;
          reserved_base[port][1] <= candidate_base;
        end
      end
    end
  end

  // arrival order
  assign order_push = cell_done[0] || cell_done[1];
  assign order_pop = header_step == HEADER_IDLE && order_count != 6'd0 && !cell_valid;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      order_head <= '0;
      order_tail <= '0;
      order_count <= '0;
    end else begin
      if (order_push) begin
        order_tail <= order_tail == LAST_SLOT ? 6'd0 : order_tail + 6'd1;
      end
      if (order_pop) begin
        order_head <= order_head == LAST_SLOT ? 6'd0 : order_head + 6'd1;
      end
      order_count <= order_count + {5'd0, order_push} - {5'd0, order_pop};
    end
  end

  always_ff @(posedge clk_core) begin
    if (order_push) begin
      order_slot[order_tail] <= reserved_slot[write_port][0];
    end
  end

  // read arbitration, one word per clk_mem cycle
  // A header read takes word 0 and then the status word of the oldest slot, one
  // cycle after its base address is formed. Payload reads take words 1 to 12 of
  // the slot that reassembly names.
  assign header_issue = mem_issue && (header_step == HEADER_WORD || header_step == HEADER_STATUS);
  assign payload_issue = mem_issue && !header_issue && payload_busy && !payload_issue_done;
  assign pay_req_ready = !payload_busy;
  assign release_discard = pay_req_valid && pay_req_discard && !payload_busy;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      header_step <= HEADER_IDLE;
    end else begin
      case (header_step)
        HEADER_IDLE: begin
          if (order_pop) begin
            header_step <= HEADER_BASE;
          end
        end
        HEADER_BASE: begin
          header_step <= HEADER_WORD;
        end
        HEADER_WORD: begin
          if (header_issue) begin
            header_step <= HEADER_STATUS;
          end
        end
        HEADER_STATUS: begin
          if (header_issue) begin
            header_step <= HEADER_WAIT;
          end
        end
        default: begin
          if (read_return && return_kind == READ_STATUS) begin
            header_step <= HEADER_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      payload_busy <= 1'b0;
      payload_issue_done <= 1'b0;
      read_enable <= 1'b0;
    end else begin
      if (pay_req_valid && !payload_busy && !pay_req_discard) begin
        payload_busy <= 1'b1;
        payload_issue_done <= 1'b0;
      end
      if (payload_issue && payload_left == 4'd1) begin
        payload_issue_done <= 1'b1;
      end
      if (release_read) begin
        payload_busy <= 1'b0;
      end
      if (mem_issue) begin
        read_enable <= header_issue || payload_issue;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (order_pop) begin
      header_slot <= head_slot;
    end
    header_base <= {header_slot, 3'd0} + {header_slot, 3'd0} - {2'd0, header_slot, 1'd0};
    if (pay_req_valid && !payload_busy) begin
      payload_slot <= pay_req_slot;
      payload_left <= 4'd12;
      payload_address <= {pay_req_slot, 3'd0} + {pay_req_slot, 3'd0} - {2'd0, pay_req_slot, 1'd0} + 9'd1;
    end else if (payload_issue) begin
      payload_address <= payload_address + 9'd1;
      payload_left <= payload_left - 4'd1;
    end
    if (header_issue) begin
      read_address <= header_step == HEADER_STATUS ? header_base + {5'd0, STATUS_WORD} : header_base;
    end else if (payload_issue) begin
      read_address <= payload_address;
    end
  end

  // kinds of the reads in flight
  // Returns are matched in order by rd_valid rather than by a fixed count of edges,
  // so the unit does not depend on where clk_mem rises against clk_core.
  always_comb begin
    if (header_issue) begin
      read_kind_issued = header_step == HEADER_STATUS ? READ_STATUS : READ_HEADER;
    end else begin
      read_kind_issued = READ_PAYLOAD;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_head <= '0;
      read_tail <= '0;
    end else begin
      if (header_issue || payload_issue) begin
        read_tail <= read_tail + 2'd1;
      end
      if (read_return) begin
        read_head <= read_head + 2'd1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (header_issue || payload_issue) begin
      read_kind[read_tail] <= read_kind_issued;
      read_last[read_tail] <= payload_issue && payload_left == 4'd1;
    end
  end

  // read return
  assign return_kind = read_kind[read_head];
  assign return_last = read_last[read_head];
  assign read_return = mem_edge_next && ram_rd_valid;
  assign release_read = read_return && return_kind == READ_PAYLOAD && return_last;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cell_valid <= 1'b0;
      pay_valid <= 1'b0;
      pay_last <= 1'b0;
    end else begin
      pay_valid <= read_return && return_kind == READ_PAYLOAD;
      pay_last <= release_read;
      if (cell_valid && cell_ready) begin
        cell_valid <= 1'b0;
      end
      if (read_return && return_kind == READ_STATUS) begin
        cell_valid <= 1'b1;
      end
    end
  end

  clock_gate u_cell_gate (
    .clk         (clk_core),
    .enable      (read_return && return_kind == READ_HEADER),
    .test_enable (scan_en),
    .gclk        (cell_clock)
  );

  always_ff @(posedge cell_clock) begin
    cell_header <= ram_rd_data;
    cell_slot <= header_slot;
  end

  always_ff @(posedge clk_core) begin
    if (read_return && return_kind == READ_STATUS) begin
      cell_port <= ram_rd_data[0];
    end
    if (read_return && return_kind == READ_PAYLOAD) begin
      pay_data <= ram_rd_data;
    end
  end

  // readiness
  // Nothing in the buffer needs clearing, so it is ready one cycle after reset.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      ready <= 1'b0;
    end else begin
      ready <= 1'b1;
    end
  end

  sram_512x32 u_ram (
    .clk      (clk_mem),
    .rst_n    (rst_mem_n),
    .wr_en    (write_enable),
    .wr_addr  (write_address),
    .wr_data  (write_data),
    .wr_mask  (4'hF),
    .rd_en    (read_enable),
    .rd_addr  (read_address),
    .rd_data  (ram_rd_data),
    .rd_valid (ram_rd_valid)
  );

endmodule
