module header_lookup (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_mem,
  input  logic        rst_mem_n,
  input  logic        mem_edge_next,
  input  logic        scan_en,

  // configuration
  input  logic [1:0]  port_nni,

  // cells from the receive buffer
  input  logic        cell_valid,
  output logic        cell_ready,
  input  logic [5:0]  cell_slot,
  input  logic        cell_port,
  input  logic [31:0] cell_header,

  // lookup and receive connection commands
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [3:0]  cmd_code,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] cmd_arg0,
  input  logic [31:0] cmd_arg1,
  // verilator lint_on UNUSEDSIGNAL

  // lookup command completion
  output logic        cmd_done_valid,
  output logic [3:0]  cmd_done_status,
  output logic [31:0] cmd_done_result,

  // cells and commands to reassembly, in order
  output logic        item_valid,
  input  logic        item_ready,
  output logic        item_is_cmd,
  output logic [5:0]  item_slot,
  output logic        item_port,
  output logic [31:0] item_header,
  output logic        item_hit,
  output logic [8:0]  item_conn,
  output logic [3:0]  item_cmd_code,

  output logic        ready
);

  localparam logic [3:0] CODE_INSERT = 4'd1;
  localparam logic [3:0] CODE_DELETE = 4'd2;
  localparam logic [3:0] CODE_QUERY = 4'd3;

  localparam logic [3:0] STATUS_OK = 4'd0;
  localparam logic [3:0] STATUS_EXISTS = 4'd1;
  localparam logic [3:0] STATUS_FULL = 4'd2;
  localparam logic [3:0] STATUS_NOT_FOUND = 4'd3;

  localparam logic [3:0] STEP_SWEEP = 4'd0;
  localparam logic [3:0] STEP_IDLE = 4'd1;
  localparam logic [3:0] STEP_HASH = 4'd2;
  localparam logic [3:0] STEP_READ = 4'd3;
  localparam logic [3:0] STEP_WAIT = 4'd4;
  localparam logic [3:0] STEP_COMPARE = 4'd5;
  localparam logic [3:0] STEP_DECIDE = 4'd6;
  localparam logic [3:0] STEP_WRITE = 4'd7;
  localparam logic [3:0] STEP_OUTPUT = 4'd8;

  logic [3:0]  step;
  logic [2:0]  sweep_delay;
  logic        sweep_write;
  logic [8:0]  sweep_address;
  logic        cmd_first;
  logic        take_cell;
  logic        take_cmd;
  logic        is_cmd;
  logic        cmd_table;
  logic [3:0]  code;
  logic [28:0] key;
  logic [19:0] tag;
  logic [8:0]  connection;
  logic [5:0]  slot;
  logic        port;
  logic [31:0] header;
  logic [28:0] cell_key;

  logic [8:0]  index0;
  logic [8:0]  index1;
  logic [8:0]  fold1_middle;
  logic [29:0] entry0;
  logic [29:0] entry1;
  logic        hit0;
  logic        hit1;
  logic        hit_stash;
  logic [1:0]  hit_stash_index;
  logic [3:0]  stash_match;
  logic        stash_free;
  logic [1:0]  stash_free_index;
  logic [8:0]  found_connection;
  logic        found;

  logic [3:0]  stash_valid;
  logic [28:0] stash_key [4];
  logic [8:0]  stash_connection [4];
  logic [3:0]  stash_load;
  logic [3:0]  stash_clear;
  logic [3:0]  stash_clock;
  logic        take_clock;
  logic        entry_clock;
  logic        item_clock;

  logic        write0;
  logic        write1;
  logic        write0_pending;
  logic        write1_pending;
  logic [8:0]  way0_rd_addr;
  logic [8:0]  way1_rd_addr;
  logic [31:0] write_entry;
  logic        way0_wr_en;
  logic        way1_wr_en;
  logic [8:0]  way0_wr_addr;
  logic [8:0]  way1_wr_addr;
  logic [31:0] way_wr_data;
  logic        way_rd_en;
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0] way0_rd_data;
  logic [31:0] way1_rd_data;
  // verilator lint_on UNUSEDSIGNAL
  logic        way0_rd_valid;
  logic        way1_rd_valid;
  logic        read_return;
  logic        mem_issue;

  // order of cells and commands
  // A command that is waiting while no cell is offered, or while a cell is taken,
  // is older than the next cell and goes first.
  assign cell_key = {cell_port, port_nni[cell_port] ? cell_header[31:28] : 4'd0, cell_header[27:4]};
  assign cmd_table = cmd_code == CODE_INSERT || cmd_code == CODE_DELETE || cmd_code == CODE_QUERY;
  assign take_cmd = step == STEP_IDLE && cmd_valid && (cmd_first || !cell_valid);
  assign take_cell = step == STEP_IDLE && cell_valid && !take_cmd;
  assign cmd_ready = take_cmd;
  assign cell_ready = take_cell;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cmd_first <= 1'b0;
    end else if (take_cmd) begin
      cmd_first <= 1'b0;
    end else if (cmd_valid && (!cell_valid || take_cell)) begin
      cmd_first <= 1'b1;
    end
  end

  // work registers
  assign tag = key[28:9];

  clock_gate u_take_gate (
    .clk         (clk_core),
    .enable      (take_cmd || take_cell),
    .test_enable (scan_en),
    .gclk        (take_clock)
  );

  always_ff @(posedge take_clock) begin
    if (take_cmd) begin
      key <= cmd_arg0[28:0];
      connection <= cmd_arg1[8:0];
      code <= cmd_code;
      is_cmd <= 1'b1;
    end
    if (take_cell) begin
      key <= cell_key;
      slot <= cell_slot;
      port <= cell_port;
      header <= cell_header;
      is_cmd <= 1'b0;
    end
    if (take_cmd && !cmd_table) begin
      connection <= cmd_arg0[8:0];
    end
  end

  // set index of each way
  // Both folds keep key[8:0] recoverable from the index and the tag. Way 1 multiplies
  // the middle tag bits by x in GF(2^9) (x^9 + x^4 + 1), so two keys that share a
  // set in both ways differ in only four tag patterns.
  assign fold1_middle = {tag[16:9], 1'b0} ^ (tag[17] ? 9'h011 : 9'h000);

  always_ff @(posedge clk_core) begin
    if (step == STEP_HASH) begin
      index0 <= key[8:0] ^ tag[8:0] ^ tag[17:9] ^ {7'd0, tag[19:18]};
      index1 <= key[8:0] ^ tag[8:0] ^ fold1_middle ^ {5'd0, tag[19:18], 2'd0};
      for (int entry = 0; entry < 4; entry++) begin
        stash_match[entry] <= stash_valid[entry] && stash_key[entry] == key;
      end
    end
  end

  // Registers that clk_mem samples load between clk_mem edges, so the macros see the
  // same sequence in hardware and in zero-delay simulation.
  assign mem_issue = !mem_edge_next;

  // step sequence
  // The sweep waits seven clk_mem cycles first, because the memory domain leaves
  // reset a few core cycles after this one and the wrappers drop writes until then.
  assign sweep_write = step == STEP_SWEEP && sweep_delay == 3'd7;

  assign read_return = mem_edge_next && way0_rd_valid && way1_rd_valid;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      step <= STEP_SWEEP;
      sweep_delay <= '0;
      sweep_address <= '0;
      ready <= 1'b0;
    end else begin
      case (step)
        STEP_SWEEP: begin
          if (mem_issue && sweep_delay != 3'd7) begin
            sweep_delay <= sweep_delay + 3'd1;
          end
          if (mem_issue && sweep_delay == 3'd7) begin
            sweep_address <= sweep_address + 9'd1;
            if (sweep_address == 9'd511) begin
              step <= STEP_IDLE;
              ready <= 1'b1;
            end
          end
        end
        STEP_IDLE: begin
          if (take_cell || take_cmd) begin
            step <= STEP_HASH;
          end
          if (take_cmd && !cmd_table) begin
            step <= STEP_OUTPUT;
          end
        end
        STEP_HASH: begin
          step <= STEP_READ;
        end
        STEP_READ: begin
          if (mem_issue) begin
            step <= STEP_WAIT;
          end
        end
        STEP_WAIT: begin
          if (read_return) begin
            step <= STEP_COMPARE;
          end
        end
        STEP_COMPARE: begin
          step <= STEP_DECIDE;
        end
        STEP_DECIDE: begin
          if (!is_cmd) begin
            step <= STEP_OUTPUT;
          end else if (write0 || write1) begin
            step <= STEP_WRITE;
          end else begin
            step <= STEP_IDLE;
          end
        end
        STEP_WRITE: begin
          if (mem_issue) begin
            step <= STEP_IDLE;
          end
        end
        STEP_OUTPUT: begin
          if (!item_valid || item_ready) begin
            step <= STEP_IDLE;
          end
        end
        default: begin
          step <= STEP_IDLE;
        end
      endcase
    end
  end

  // hits
  clock_gate u_entry_gate (
    .clk         (clk_core),
    .enable      (read_return),
    .test_enable (scan_en),
    .gclk        (entry_clock)
  );

  always_ff @(posedge entry_clock) begin
    entry0 <= {way0_rd_data[31], way0_rd_data[28:0]};
    entry1 <= {way1_rd_data[31], way1_rd_data[28:0]};
  end

  always_ff @(posedge clk_core) begin
    if (step == STEP_COMPARE) begin
      hit0 <= entry0[29] && entry0[28:9] == tag;
      hit1 <= entry1[29] && entry1[28:9] == tag;
      hit_stash <= |stash_match;
      hit_stash_index <= stash_match[3] ? 2'd3 : stash_match[2] ? 2'd2 : stash_match[1] ? 2'd1 : 2'd0;
      stash_free <= ~&stash_valid;
      stash_free_index <= !stash_valid[0] ? 2'd0 : !stash_valid[1] ? 2'd1 : !stash_valid[2] ? 2'd2 : 2'd3;
    end
  end

  assign found = hit0 || hit1 || hit_stash;

  always_comb begin
    if (hit0) begin
      found_connection = entry0[8:0];
    end else if (hit1) begin
      found_connection = entry1[8:0];
    end else begin
      found_connection = stash_connection[hit_stash_index];
    end
  end

  // table changes
  // An insert goes to its way 0 set, else its way 1 set, else the stash.
  always_comb begin
    write0 = 1'b0;
    write1 = 1'b0;
    stash_load = '0;
    stash_clear = '0;
    if (step == STEP_DECIDE && is_cmd && code == CODE_INSERT && !found) begin
      if (!entry0[29]) begin
        write0 = 1'b1;
      end else if (!entry1[29]) begin
        write1 = 1'b1;
      end else if (stash_free) begin
        stash_load[stash_free_index] = 1'b1;
      end
    end
    if (step == STEP_DECIDE && is_cmd && code == CODE_DELETE) begin
      if (hit0) begin
        write0 = 1'b1;
      end else if (hit1) begin
        write1 = 1'b1;
      end else if (hit_stash) begin
        stash_clear[hit_stash_index] = 1'b1;
      end
    end
  end

  assign write_entry = code == CODE_INSERT ? {1'b1, 2'd0, tag, connection} : 32'd0;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      stash_valid <= '0;
    end else begin
      stash_valid <= (stash_valid | stash_load) & ~stash_clear;
    end
  end

  for (genvar entry = 0; entry < 4; entry++) begin : g_stash
    clock_gate u_gate (
      .clk         (clk_core),
      .enable      (stash_load[entry]),
      .test_enable (scan_en),
      .gclk        (stash_clock[entry])
    );

    logic [28:0] key_q;
    logic [8:0]  connection_q;

    always_ff @(posedge stash_clock[entry]) begin
      key_q <= key;
      connection_q <= connection;
    end

    assign stash_key[entry] = key_q;
    assign stash_connection[entry] = connection_q;
  end

  // way requests, one per clk_mem cycle
  // Reads and writes come from one step at a time, so a set is never read and
  // written in the same clk_mem cycle.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      way0_wr_en <= 1'b0;
      way1_wr_en <= 1'b0;
      way_rd_en <= 1'b0;
    end else if (mem_issue) begin
      way0_wr_en <= sweep_write || (step == STEP_WRITE && write0_pending);
      way1_wr_en <= sweep_write || (step == STEP_WRITE && write1_pending);
      way_rd_en <= step == STEP_READ;
    end
  end

  always_ff @(posedge clk_core) begin
    if (mem_issue) begin
      way0_wr_addr <= step == STEP_SWEEP ? sweep_address : index0;
      way1_wr_addr <= step == STEP_SWEEP ? sweep_address : index1;
      way_wr_data <= step == STEP_SWEEP ? 32'd0 : write_entry;
      way0_rd_addr <= index0;
      way1_rd_addr <= index1;
    end
    if (step == STEP_DECIDE) begin
      write0_pending <= write0;
      write1_pending <= write1;
    end
  end

  // completion of table commands
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cmd_done_valid <= 1'b0;
    end else begin
      cmd_done_valid <= step == STEP_DECIDE && is_cmd;
    end
  end

  always_ff @(posedge clk_core) begin
    if (step == STEP_DECIDE) begin
      cmd_done_result <= code == CODE_QUERY ? {found, 22'd0, found ? found_connection : 9'd0} : 32'd0;
      if (code == CODE_INSERT) begin
        cmd_done_status <= found ? STATUS_EXISTS : (!entry0[29] || !entry1[29] || stash_free) ? STATUS_OK : STATUS_FULL;
      end else if (code == CODE_DELETE) begin
        cmd_done_status <= found ? STATUS_OK : STATUS_NOT_FOUND;
      end else begin
        cmd_done_status <= STATUS_OK;
      end
    end
  end

  // items to reassembly
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      item_valid <= 1'b0;
    end else if (step == STEP_OUTPUT && (!item_valid || item_ready)) begin
      item_valid <= 1'b1;
    end else if (item_ready) begin
      item_valid <= 1'b0;
    end
  end

  clock_gate u_item_gate (
    .clk         (clk_core),
    .enable      (step == STEP_OUTPUT && (!item_valid || item_ready)),
    .test_enable (scan_en),
    .gclk        (item_clock)
  );

  always_ff @(posedge item_clock) begin
    item_is_cmd <= is_cmd;
    item_slot <= slot;
    item_port <= port;
    item_header <= header;
    item_hit <= found;
    item_conn <= is_cmd ? connection : found_connection;
    item_cmd_code <= code;
  end

  sram_512x32 u_way0 (
    .clk      (clk_mem),
    .rst_n    (rst_mem_n),
    .wr_en    (way0_wr_en),
    .wr_addr  (way0_wr_addr),
    .wr_data  (way_wr_data),
    .wr_mask  (4'hF),
    .rd_en    (way_rd_en),
    .rd_addr  (way0_rd_addr),
    .rd_data  (way0_rd_data),
    .rd_valid (way0_rd_valid)
  );

  sram_512x32 u_way1 (
    .clk      (clk_mem),
    .rst_n    (rst_mem_n),
    .wr_en    (way1_wr_en),
    .wr_addr  (way1_wr_addr),
    .wr_data  (way_wr_data),
    .wr_mask  (4'hF),
    .rd_en    (way_rd_en),
    .rd_addr  (way1_rd_addr),
    .rd_data  (way1_rd_data),
    .rd_valid (way1_rd_valid)
  );

endmodule
