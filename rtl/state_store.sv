module state_store #(
  parameter int DATA_WIDTH = 96,
  parameter int CONN_BITS = 9,
  parameter int ENTRIES = 16,
  parameter int TOKEN_WIDTH = 8,
  parameter int INDEX_BITS = $clog2(ENTRIES)
) (
  input  logic                   clk_core,
  input  logic                   rst_core_n,
  input  logic                   clk_mem,
  input  logic                   rst_mem_n,
  input  logic                   mem_edge_next,
  input  logic                   scan_en,

  // requests
  input  logic                   req_valid,
  output logic                   req_ready,
  input  logic [CONN_BITS-1:0]   req_conn,
  input  logic [TOKEN_WIDTH-1:0] req_token,

  // entry granted to the client pipeline
  output logic                   grant_valid,
  output logic [CONN_BITS-1:0]   grant_conn,
  output logic [INDEX_BITS-1:0]  grant_index,
  output logic [DATA_WIDTH-1:0]  grant_data,
  output logic [TOKEN_WIDTH-1:0] grant_token,

  // write-back of the granted entry
  input  logic                   wb_valid,
  input  logic [INDEX_BITS-1:0]  wb_index,
  input  logic [DATA_WIDTH-1:0]  wb_data,

  // status
  output logic                   ready,
  output logic [7:0]             writeback_max
);

  // an entry is one 96-bit word across the three banks, or two at addresses {conn, 0} and {conn, 1}
  localparam int WORD_WIDTH = 96;
  localparam bit TWO_WORDS = DATA_WIDTH > WORD_WIDTH;
  localparam int ADDR_SHIFT = 9 - CONN_BITS;
  localparam logic [7:0] WRITEBACK_BOUND = 8'd8;

  typedef enum logic [2:0] {
    SWEEP,
    IDLE,
    EVICT,
    FETCH,
    FILL
  } miss_state_t;

  logic                   skid_valid_q;
  logic [CONN_BITS-1:0]   skid_conn_q;
  logic [TOKEN_WIDTH-1:0] skid_token_q;
  logic                   p0_valid_q;
  logic [CONN_BITS-1:0]   p0_conn_q;
  logic [TOKEN_WIDTH-1:0] p0_token_q;
  logic                   ready_q;
  logic                   accept;
  logic                   p0_load;

  logic [ENTRIES-1:0]     valid_q;
  logic [ENTRIES-1:0]     held_q;
  logic [ENTRIES-1:0]     dirty_q;
  logic [CONN_BITS-1:0]   tag_q [ENTRIES];
  logic [DATA_WIDTH-1:0]  data_q [ENTRIES];
  logic [7:0]             count_q [ENTRIES];
  logic [ENTRIES-1:0]     older [ENTRIES];

  logic [ENTRIES-1:0]     match;
  logic [ENTRIES-1:0]     select;
  logic [ENTRIES-1:0]     grant_entry;
  logic                   grant_fire;
  logic                   hit;
  logic [INDEX_BITS-1:0]  match_index;
  logic [DATA_WIDTH-1:0]  match_data;
  logic [ENTRIES-1:0]     wb_hit;
  logic [7:0]             wb_count;
  logic [ENTRIES-1:0]     candidate;
  logic [ENTRIES-1:0]     fill_load;

  miss_state_t            state_q;
  logic [ENTRIES-1:0]     victim_q;
  logic [CONN_BITS-1:0]   victim_tag;
  logic                   buffer_load;
  logic                   buffer_clk;
  logic [DATA_WIDTH-1:0]  buffer_data_q;
  logic                   wr_en_q;
  logic [8:0]             wr_addr_q;
  logic                   wr_last;
  logic [WORD_WIDTH-1:0]  wr_word;
  logic                   rd_en_q;
  logic [8:0]             rd_addr_q;
  logic                   rd_last;
  logic [WORD_WIDTH-1:0]  rd_word;
  logic [2:0]             rd_valid;
  logic                   fill_capture;
  logic                   fill_write;
  logic [DATA_WIDTH-1:0]  fill_data;
  logic [DATA_WIDTH-1:0]  entry_write_data;
  logic                   mem_awake_q;
  logic                   mem_issue;

  // request skid and P0
  assign req_ready = ready_q && !skid_valid_q;
  assign accept = req_valid && req_ready;
  assign p0_load = !p0_valid_q || grant_fire;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      skid_valid_q <= 1'b0;
      p0_valid_q <= 1'b0;
    end else begin
      skid_valid_q <= !p0_load && (skid_valid_q || accept);
      if (p0_load) begin
        p0_valid_q <= skid_valid_q || accept;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!skid_valid_q) begin
      skid_conn_q <= req_conn;
      skid_token_q <= req_token;
    end
    if (p0_load) begin
      p0_conn_q <= skid_valid_q ? skid_conn_q : req_conn;
      p0_token_q <= skid_valid_q ? skid_token_q : req_token;
    end
  end

  // P0 compare and one-hot select; during an eviction P0 misses, so the select reads the victim instead
  always_comb begin
    match_index = '0;
    match_data = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      match[i] = valid_q[i] && (tag_q[i] == p0_conn_q);
      grant_entry[i] = p0_valid_q && match[i] && !held_q[i];
      select[i] = match[i] || (victim_q[i] && (state_q == EVICT));
      match_index = match_index | ({INDEX_BITS{match[i]}} & INDEX_BITS'(i));
      match_data = match_data | ({DATA_WIDTH{select[i]}} & data_q[i]);
    end
  end

  assign hit = |match;
  assign grant_fire = |grant_entry;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      grant_valid <= 1'b0;
    end else begin
      grant_valid <= grant_fire;
    end
  end

  always_ff @(posedge clk_core) begin
    grant_conn <= p0_conn_q;
    grant_token <= p0_token_q;
    grant_index <= match_index;
    grant_data <= match_data;
  end

  // write-back decode and the bound counter of the entry written
  always_comb begin
    wb_count = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      wb_hit[i] = wb_valid && (wb_index == INDEX_BITS'(i));
      wb_count = wb_count | ({8{wb_hit[i]}} & count_q[i]);
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      writeback_max <= '0;
    end else if (wb_valid && (wb_count > writeback_max)) begin
      writeback_max <= wb_count;
    end
  end

  // entries; a fill never meets a write-back, because P0 grants nothing during a miss and the
  // fill comes later than P7 of the last grant, so both share one input bus
  assign entry_write_data = fill_write ? fill_data : wb_data;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic                  entry_clk;
    logic [DATA_WIDTH-1:0] entry_data_q;
    logic [CONN_BITS-1:0]  entry_tag_q;

    clock_gate u_gate (
      .clk         (clk_core),
      .enable      (wb_hit[i] || fill_load[i]),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data_q <= entry_write_data;
      entry_tag_q <= fill_load[i] ? p0_conn_q : entry_tag_q;
    end

    assign data_q[i] = entry_data_q;
    assign tag_q[i] = entry_tag_q;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        valid_q[i] <= 1'b0;
        held_q[i] <= 1'b0;
        dirty_q[i] <= 1'b0;
      end else begin
        valid_q[i] <= valid_q[i] || fill_load[i];
        held_q[i] <= grant_entry[i] || (held_q[i] && !wb_hit[i]);
        dirty_q[i] <= !fill_load[i] && (dirty_q[i] || wb_hit[i]);
      end
    end

    // core cycles from P0, counted inclusively, so a write-back at P7 reads 8
    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        count_q[i] <= '0;
      end else if (grant_entry[i]) begin
        count_q[i] <= 8'd2;
      end else if (held_q[i] && (count_q[i] != 8'hff)) begin
        count_q[i] <= count_q[i] + 8'd1;
      end
    end

    assign fill_load[i] = fill_write && victim_q[i];
  end

  // least recently used order, one flop per pair of entries
  for (genvar i = 0; i < ENTRIES; i++) begin : g_age_row
    assign older[i][i] = 1'b1;
    for (genvar j = i + 1; j < ENTRIES; j++) begin : g_age_column
      logic older_q;

      always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
          older_q <= 1'b1;
        end else if (grant_entry[i] || grant_entry[j]) begin
          older_q <= grant_entry[j];
        end
      end

      assign older[i][j] = older_q;
      assign older[j][i] = !older_q;
    end
  end

  // victim: the least recently used entry that is not held
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      candidate[i] = !held_q[i] && (&(older[i] | held_q));
    end
  end

  always_comb begin
    victim_tag = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      victim_tag = victim_tag | ({CONN_BITS{victim_q[i]}} & tag_q[i]);
    end
  end

  // Registers that clk_mem samples load between clk_mem edges, so the macros see the
  // same sequence in hardware and in zero-delay simulation.
  assign mem_issue = !mem_edge_next;

  // miss handling and the reset sweep
  assign wr_last = !wr_en_q || !TWO_WORDS || wr_addr_q[0];
  assign rd_last = !TWO_WORDS || rd_addr_q[0];
  assign fill_capture = mem_edge_next && rd_valid[0];

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      state_q <= SWEEP;
      ready_q <= 1'b0;
      victim_q <= '0;
    end else begin
      case (state_q)
        SWEEP: begin
          if (mem_issue && mem_awake_q && wr_en_q && (wr_addr_q == 9'd511)) begin
            state_q <= IDLE;
            ready_q <= 1'b1;
          end
        end
        IDLE: begin
          if (p0_valid_q && !hit && (|candidate)) begin
            victim_q <= candidate;
            state_q <= (|(candidate & dirty_q)) ? EVICT : FETCH;
          end
        end
        EVICT: begin
          if (mem_issue) begin
            state_q <= FILL;
          end
        end
        FETCH: begin
          if (mem_issue && wr_last) begin
            state_q <= FILL;
          end
        end
        FILL: begin
          if (fill_write) begin
            state_q <= IDLE;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // write port: sweep words, then the buffered victim
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      wr_en_q <= 1'b0;
      wr_addr_q <= '0;
    end else if (mem_issue) begin
      if (state_q == SWEEP) begin
        if (mem_awake_q && !wr_en_q) begin
          wr_en_q <= 1'b1;
        end else if (wr_en_q && (wr_addr_q == 9'd511)) begin
          wr_en_q <= 1'b0;
        end else if (wr_en_q) begin
          wr_addr_q <= wr_addr_q + 9'd1;
        end
      end else if (state_q == EVICT) begin
        wr_en_q <= 1'b1;
        wr_addr_q <= 9'(victim_tag) << ADDR_SHIFT;
      end else if (wr_en_q && !wr_last) begin
        wr_addr_q <= wr_addr_q + 9'd1;
      end else begin
        wr_en_q <= 1'b0;
      end
    end
  end

  // no entry is valid during the sweep, so the select reads zero, which is the sweep's data
  assign buffer_load = mem_issue && ((state_q == EVICT) || (state_q == SWEEP));

  clock_gate u_buffer_gate (
    .clk         (clk_core),
    .enable      (buffer_load),
    .test_enable (scan_en),
    .gclk        (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    buffer_data_q <= match_data;
  end

  // read port: the fill of the connection in P0, alongside the victim's write
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      rd_en_q <= 1'b0;
      rd_addr_q <= '0;
    end else if (mem_issue) begin
      if ((state_q == EVICT) || ((state_q == FETCH) && wr_last)) begin
        rd_en_q <= 1'b1;
        rd_addr_q <= 9'(p0_conn_q) << ADDR_SHIFT;
      end else if (rd_en_q && !rd_last) begin
        rd_addr_q <= rd_addr_q + 9'd1;
      end else begin
        rd_en_q <= 1'b0;
      end
    end
  end

  if (TWO_WORDS) begin : g_two_words
    logic                  word_q;
    logic [WORD_WIDTH-1:0] fill_low_q;

    assign wr_word = wr_addr_q[0] ? buffer_data_q[DATA_WIDTH-1:WORD_WIDTH] : buffer_data_q[WORD_WIDTH-1:0];
    assign fill_write = (state_q == FILL) && fill_capture && word_q;
    assign fill_data = {rd_word, fill_low_q};

    always_ff @(posedge clk_core or negedge rst_core_n) begin
      if (!rst_core_n) begin
        word_q <= 1'b0;
      end else if ((state_q == FILL) && fill_capture) begin
        word_q <= !word_q;
      end
    end

    always_ff @(posedge clk_core) begin
      if ((state_q == FILL) && fill_capture && !word_q) begin
        fill_low_q <= rd_word;
      end
    end
  end else begin : g_one_word
    assign wr_word = buffer_data_q;
    assign fill_write = (state_q == FILL) && fill_capture;
    assign fill_data = rd_word;
  end

  // memory side
  always_ff @(posedge clk_mem or negedge rst_mem_n) begin
    if (!rst_mem_n) begin
      mem_awake_q <= 1'b0;
    end else begin
      mem_awake_q <= 1'b1;
    end
  end

  sram_512x32 u_bank0 (
    .clk      (clk_mem),
    .rst_n    (rst_mem_n),
    .wr_en    (wr_en_q),
    .wr_addr  (wr_addr_q),
    .wr_data  (wr_word[31:0]),
    .wr_mask  (4'hf),
    .rd_en    (rd_en_q),
    .rd_addr  (rd_addr_q),
    .rd_data  (rd_word[31:0]),
    .rd_valid (rd_valid[0])
  );

  sram_512x32 u_bank1 (
    .clk      (clk_mem),
    .rst_n    (rst_mem_n),
    .wr_en    (wr_en_q),
    .wr_addr  (wr_addr_q),
    .wr_data  (wr_word[63:32]),
    .wr_mask  (4'hf),
    .rd_en    (rd_en_q),
    .rd_addr  (rd_addr_q),
    .rd_data  (rd_word[63:32]),
    .rd_valid (rd_valid[1])
  );

  sram_512x32 u_bank2 (
    .clk      (clk_mem),
    .rst_n    (rst_mem_n),
    .wr_en    (wr_en_q),
    .wr_addr  (wr_addr_q),
    .wr_data  (wr_word[95:64]),
    .wr_mask  (4'hf),
    .rd_en    (rd_en_q),
    .rd_addr  (rd_addr_q),
    .rd_data  (rd_word[95:64]),
    .rd_valid (rd_valid[2])
  );

  assign ready = ready_q;

  // write-back bound and protocol checks
  always_ff @(posedge clk_core) begin
    if (ready_q) begin
      if (wb_valid) begin
        assert (32'(wb_index) < ENTRIES)
          else $error("state_store: write-back to entry %0d, which does not exist", wb_index);
        assert ((wb_hit & held_q) != '0)
          else $error("state_store: write-back to entry %0d, which is not held", wb_index);
        assert (wb_count <= WRITEBACK_BOUND)
          else $error("state_store: write-back to entry %0d after %0d core cycles", wb_index, wb_count);
      end
      for (int i = 0; i < ENTRIES; i++) begin
        assert (!held_q[i] || (count_q[i] <= WRITEBACK_BOUND))
          else $error("state_store: entry %0d not written back within %0d core cycles", i, WRITEBACK_BOUND);
      end
      assert (!fill_write || ((victim_q & held_q) == '0))
        else $error("state_store: fill over a held entry");
      assert (!(fill_write && wb_valid))
        else $error("state_store: fill and write-back in one cycle");
      assert (!fill_capture || (state_q == FILL))
        else $error("state_store: read data while no fill waits");
      assert (!mem_edge_next || (rd_valid == {3{rd_valid[0]}}))
        else $error("state_store: banks disagree on read data valid");
    end
  end

endmodule
