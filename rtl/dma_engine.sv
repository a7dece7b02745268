module dma_engine (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         scan_en,
  input  logic         core_ready,

  // ring configuration and indices
  input  logic         tx_enable,
  input  logic         rx_enable,
  input  logic [31:0]  txreq_base,
  input  logic [3:0]   txreq_size,
  input  logic [11:0]  txreq_prod,
  input  logic         txreq_doorbell,
  output logic [11:0]  txreq_cons,
  input  logic [31:0]  txdone_base,
  input  logic [3:0]   txdone_size,
  output logic [11:0]  txdone_prod,
  input  logic [11:0]  txdone_cons,
  input  logic [31:0]  rxfree_base,
  input  logic [3:0]   rxfree_size,
  input  logic [11:0]  rxfree_prod,
  input  logic         rxfree_doorbell,
  output logic [11:0]  rxfree_cons,
  input  logic [31:0]  rxdone_base,
  input  logic [3:0]   rxdone_size,
  output logic [11:0]  rxdone_prod,
  input  logic [11:0]  rxdone_cons,

  // request ring entries
  output logic         txreq_valid,
  input  logic         txreq_ready,
  output logic [7:0]   txreq_conn,

  // free ring entries
  output logic         rxfree_valid,
  input  logic         rxfree_ready,
  output logic [31:0]  rxfree_addr,
  output logic         rxfree_empty,

  // descriptor reads
  input  logic         desc_req_valid,
  output logic         desc_req_ready,
  input  logic [31:0]  desc_req_addr,
  input  logic [3:0]   desc_req_beats,
  input  logic [3:0]   desc_req_tag,
  output logic         desc_rsp_valid,
  output logic [63:0]  desc_rsp_data,
  output logic         desc_rsp_last,
  output logic [3:0]   desc_rsp_tag,
  output logic         desc_rsp_error,

  // payload reads
  input  logic         pr_req_valid,
  output logic         pr_req_ready,
  input  logic [31:0]  pr_req_addr,
  input  logic [3:0]   pr_req_beats,
  output logic         pr_rsp_valid,
  output logic [63:0]  pr_rsp_data,
  output logic         pr_rsp_last,
  output logic         pr_rsp_error,

  // transmit done entries
  input  logic         txdone_valid,
  output logic         txdone_ready,
  input  logic [127:0] txdone_entry,

  // receive writes: payload bursts and done entries, in order
  input  logic         rxw_valid,
  output logic         rxw_ready,
  input  logic         rxw_done,
  input  logic [8:0]   rxw_conn,
  input  logic [31:0]  rxw_addr,
  input  logic [3:0]   rxw_beats,
  input  logic         rxw_data_valid,
  output logic         rxw_data_ready,
  input  logic [63:0]  rxw_data,

  // axi4 master
  output logic [3:0]   axi_awid,
  output logic [31:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [63:0]  axi_wdata,
  output logic [7:0]   axi_wstrb,
  output logic         axi_wlast,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  input  logic [3:0]   axi_bid,
  input  logic [1:0]   axi_bresp,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  output logic [3:0]   axi_arid,
  output logic [31:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  input  logic [3:0]   axi_rid,
  input  logic [63:0]  axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  input  logic         axi_rvalid,
  output logic         axi_rready,

  // events
  output logic         event_tx_done,
  output logic         event_rx_done,
  output logic         event_axi_error
);

  typedef enum logic [1:0] {
    TX_IDLE,
    TX_SPACE,
    TX_READY,
    TX_BUSY
  } tx_step_t;

  typedef enum logic [2:0] {
    RX_IDLE,
    RX_ENTRY,
    RX_DRAIN,
    RX_GROUP,
    RX_FLAG,
    RX_SPACE,
    RX_READY,
    RX_BUSY
  } rx_step_t;

  typedef enum logic [1:0] {
    ISSUE_IDLE,
    ISSUE_ADDRESS,
    ISSUE_DATA
  } issue_step_t;

  // kinds of write, kept with each burst until its response
  localparam logic [1:0] KIND_PAYLOAD = 2'd0;
  localparam logic [1:0] KIND_TXDONE = 2'd1;
  localparam logic [1:0] KIND_RXDONE = 2'd2;

  // read requesters
  logic        pr_piece_valid;
  logic [31:0] pr_piece_addr;
  logic [3:0]  pr_piece_beats;
  logic        pr_piece_last;
  logic        pr_piece_tag;
  logic        desc_piece_valid;
  logic [31:0] desc_piece_addr;
  logic [3:0]  desc_piece_beats;
  logic        desc_piece_last;
  logic [3:0]  desc_piece_tag;
  logic        txreq_req_valid;
  logic [31:0] txreq_req_addr;
  logic [3:0]  txreq_req_beats;
  logic        txreq_empty;
  logic        rxfree_req_valid;
  logic [31:0] rxfree_req_addr;
  logic [3:0]  rxfree_req_beats;
  logic [25:0] rxfree_entry;

  // read arbitration and bursts in flight
  logic [3:0]  request;
  logic [3:0]  grant;
  logic [1:0]  turn;
  logic [1:0]  winner;
  logic        any_request;
  logic [3:0]  track_full;
  logic        pr_track_full;
  logic        pr_track_empty;
  logic        pr_track_last;
  logic        desc_track_full;
  logic        desc_track_empty;
  logic [4:0]  desc_track_head;
  logic        ring_track_full;
  logic        ring_track_empty;
  logic        ring_head;

  // read data
  logic        read_valid;
  logic [3:0]  read_id;
  logic [63:0] read_data;
  logic        read_last;
  logic        read_error;
  logic        pr_beat;
  logic        desc_beat;
  logic        ring_beat;
  logic [2:0]  error_seen;
  logic        read_burst_error;
  logic [63:0] response_data;
  logic [1:0]  ring_valid;
  logic        ring_last;
  logic        ring_error;

  // done rings
  logic        txdone_ring_ready;
  logic [31:0] txdone_ring_addr;
  logic        txdone_ring_phase;
  logic        rxdone_ring_ready;
  logic [31:0] rxdone_ring_addr;
  logic        rxdone_ring_phase;
  logic        tx_take;
  logic        rx_take;
  logic        tx_complete;
  logic        rx_complete;

  // transmit done entries
  tx_step_t    tx_step;
  logic        tx_finish;

  // receive writes
  rx_step_t    rx_step;
  logic        rx_is_entry;
  logic        rx_last;
  logic [8:0]  rx_conn;
  logic [31:0] rx_addr;
  logic [3:0]  rx_beats;
  logic        rx_header_clk;
  logic        rx_finish;
  logic        rx_error_flag;
  logic [3:0]  payload_outstanding;

  // axi error flags of the receive connections
  logic [31:0][15:0] flags;
  logic [15:0] flag_group;
  logic        flag_set;
  logic        flag_clear;

  // write issue
  issue_step_t issue_step;
  logic        issue_rx;
  logic        issue_turn_rx;
  logic [1:0]  issue_kind;
  logic        issue_phase;
  logic        issue_flag;
  logic [31:0] issue_addr;
  logic [3:0]  issue_beats;
  logic [3:0]  beats_left;
  logic        entry_beat;
  logic        rx_offer;
  logic        tx_offer;
  logic        pick_rx;
  logic        pick_tx;
  logic        crosses;
  logic [3:0]  first_beats;
  logic [3:0]  piece_beats;
  logic        aw_load;
  logic        beat_available;
  logic        beat_move;
  logic        beat_final;
  logic [63:0] beat_data;

  // write responses
  logic        write_track_full;
  logic        write_track_empty;
  logic [11:0] write_track_head;
  logic        b_valid;
  logic        b_error;
  logic        write_response;
  logic        write_response_error;
  logic [1:0]  write_head_kind;
  logic [8:0]  write_head_conn;
  logic        write_head_last;

  // events
  logic [2:0]  errors_owed;
  logic [1:0]  new_errors;
  logic [3:0]  owed_next;

  // payload and descriptor reads, split at 4 kb
  dma_burst_split #(
    .TAG_BITS (1)
  ) u_pr_split (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .scan_en     (scan_en),
    .enable      (core_ready),
    .req_valid   (pr_req_valid),
    .req_ready   (pr_req_ready),
    .req_addr    (pr_req_addr),
    .req_beats   (pr_req_beats),
    .req_tag     (1'b0),
    .piece_valid (pr_piece_valid),
    .piece_addr  (pr_piece_addr),
    .piece_beats (pr_piece_beats),
    .piece_last  (pr_piece_last),
    .piece_tag   (pr_piece_tag),
    .piece_grant (grant[0])
  );

  dma_burst_split #(
    .TAG_BITS (4)
  ) u_desc_split (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .scan_en     (scan_en),
    .enable      (core_ready),
    .req_valid   (desc_req_valid),
    .req_ready   (desc_req_ready),
    .req_addr    (desc_req_addr),
    .req_beats   (desc_req_beats),
    .req_tag     (desc_req_tag),
    .piece_valid (desc_piece_valid),
    .piece_addr  (desc_piece_addr),
    .piece_beats (desc_piece_beats),
    .piece_last  (desc_piece_last),
    .piece_tag   (desc_piece_tag),
    .piece_grant (grant[1])
  );

  // request and free ring prefetch
  dma_ring_reader #(
    .WIDTH (8)
  ) u_txreq (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .scan_en     (scan_en),
    .enable      (tx_enable && core_ready),
    .doorbell    (txreq_doorbell),
    .base        (txreq_base),
    .size        (txreq_size),
    .prod        (txreq_prod),
    .cons        (txreq_cons),
    .req_valid   (txreq_req_valid),
    .req_addr    (txreq_req_addr),
    .req_beats   (txreq_req_beats),
    .req_grant   (grant[2]),
    .rsp_valid   (ring_valid[0]),
    .rsp_data    (response_data[7:0]),
    .rsp_last    (ring_last),
    .rsp_error   (ring_error),
    .entry_valid (txreq_valid),
    .entry_ready (txreq_ready),
    .entry_data  (txreq_conn),
    .empty       (txreq_empty)
  );

  dma_ring_reader #(
    .WIDTH (26)
  ) u_rxfree (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .scan_en     (scan_en),
    .enable      (rx_enable && core_ready),
    .doorbell    (rxfree_doorbell),
    .base        (rxfree_base),
    .size        (rxfree_size),
    .prod        (rxfree_prod),
    .cons        (rxfree_cons),
    .req_valid   (rxfree_req_valid),
    .req_addr    (rxfree_req_addr),
    .req_beats   (rxfree_req_beats),
    .req_grant   (grant[3]),
    .rsp_valid   (ring_valid[1]),
    .rsp_data    (response_data[31:6]),
    .rsp_last    (ring_last),
    .rsp_error   (ring_error),
    .entry_valid (rxfree_valid),
    .entry_ready (rxfree_ready),
    .entry_data  (rxfree_entry),
    .empty       (rxfree_empty)
  );

  assign rxfree_addr = {rxfree_entry, 6'd0};

  // read bursts in flight, one queue per id
  dma_fifo #(
    .WIDTH (1),
    .DEPTH (16),
    .GATED (1'b0)
  ) u_pr_track (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .scan_en    (scan_en),
    .push       (grant[0]),
    .push_data  (pr_piece_last),
    .pop        (pr_beat && read_last),
    .head       (pr_track_last),
    .empty      (pr_track_empty),
    .full       (pr_track_full)
  );

  dma_fifo #(
    .WIDTH (5),
    .DEPTH (8),
    .GATED (1'b0)
  ) u_desc_track (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .scan_en    (scan_en),
    .push       (grant[1]),
    .push_data  ({desc_piece_tag, desc_piece_last}),
    .pop        (desc_beat && read_last),
    .head       (desc_track_head),
    .empty      (desc_track_empty),
    .full       (desc_track_full)
  );

  dma_fifo #(
    .WIDTH (1),
    .DEPTH (8),
    .GATED (1'b0)
  ) u_ring_track (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .scan_en    (scan_en),
    .push       (grant[2] || grant[3]),
    .push_data  (grant[3]),
    .pop        (ring_beat && read_last),
    .head       (ring_head),
    .empty      (ring_track_empty),
    .full       (ring_track_full)
  );

  // read address arbitration, round robin; the full flags are registered, which is safe
  // because a grant sets arvalid and so no grant follows in the next cycle
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      track_full <= '0;
    end else begin
      track_full <= {write_track_full, ring_track_full, desc_track_full, pr_track_full};
    end
  end

  assign request[0] = pr_piece_valid && !track_full[0];
  assign request[1] = desc_piece_valid && !track_full[1];
  assign request[2] = txreq_req_valid && !track_full[2];
  assign request[3] = rxfree_req_valid && !track_full[2];

  always_comb begin
    winner = turn;
    any_request = 1'b0;
    for (int k = 3; k >= 0; k--) begin
      if (request[2'(turn + 2'(k))]) begin
        winner = 2'(turn + 2'(k));
        any_request = 1'b1;
      end
    end
  end

  assign grant = (any_request && !axi_arvalid && core_ready) ? (4'd1 << winner) : 4'd0;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      turn <= '0;
      axi_arvalid <= 1'b0;
      axi_arid <= '0;
    end else begin
      if (|grant) begin
        turn <= winner + 2'd1;
        axi_arvalid <= 1'b1;
        axi_arid <= (winner == 2'd3) ? 4'd2 : {2'd0, winner};
      end else if (axi_arready) begin
        axi_arvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      axi_arlen <= '0;
    end else if (|grant) begin
      case (winner)
        2'd0: axi_arlen <= {4'd0, pr_piece_beats - 4'd1};
        2'd1: axi_arlen <= {4'd0, desc_piece_beats - 4'd1};
        2'd2: axi_arlen <= {4'd0, txreq_req_beats - 4'd1};
        default: axi_arlen <= {4'd0, rxfree_req_beats - 4'd1};
      endcase
    end
  end

  always_ff @(posedge clk_core) begin
    if (|grant) begin
      case (winner)
        2'd0: axi_araddr <= pr_piece_addr;
        2'd1: axi_araddr <= desc_piece_addr;
        2'd2: axi_araddr <= txreq_req_addr;
        default: axi_araddr <= rxfree_req_addr;
      endcase
    end
  end

  assign axi_arsize = 3'd3;
  assign axi_arburst = 2'b01;

  // read data, registered once and routed by id
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      axi_rready <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      axi_rready <= core_ready;
      read_valid <= axi_rvalid && axi_rready;
    end
  end

  always_ff @(posedge clk_core) begin
    read_id <= axi_rid;
    read_data <= axi_rdata;
    read_last <= axi_rlast;
    read_error <= axi_rresp[1];
  end

  assign pr_beat = read_valid && (read_id == 4'd0) && !pr_track_empty;
  assign desc_beat = read_valid && (read_id == 4'd1) && !desc_track_empty;
  assign ring_beat = read_valid && (read_id == 4'd2) && !ring_track_empty;

  // responses leave from flops
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      pr_rsp_valid <= 1'b0;
      pr_rsp_last <= 1'b0;
      pr_rsp_error <= 1'b0;
      desc_rsp_valid <= 1'b0;
      desc_rsp_last <= 1'b0;
      desc_rsp_error <= 1'b0;
      desc_rsp_tag <= '0;
      ring_valid <= 2'b00;
      ring_last <= 1'b0;
      ring_error <= 1'b0;
    end else begin
      pr_rsp_valid <= pr_beat;
      pr_rsp_last <= pr_beat && read_last && pr_track_last;
      pr_rsp_error <= pr_beat && read_error;
      desc_rsp_valid <= desc_beat;
      desc_rsp_last <= desc_beat && read_last && desc_track_head[0];
      desc_rsp_error <= desc_beat && read_error;
      if (desc_beat) begin
        desc_rsp_tag <= desc_track_head[4:1];
      end
      ring_valid <= {ring_beat && ring_head, ring_beat && !ring_head};
      ring_last <= read_last;
      ring_error <= read_error;
    end
  end

  always_ff @(posedge clk_core) begin
    response_data <= read_data;
  end

  assign pr_rsp_data = response_data;
  assign desc_rsp_data = response_data;

  // one error event per burst; bursts of different ids may interleave
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      error_seen <= '0;
    end else begin
      for (int k = 0; k < 3; k++) begin
        if (read_valid && (read_id == 4'(k))) begin
          error_seen[k] <= !read_last && (error_seen[k] || read_error);
        end
      end
    end
  end

  always_comb begin
    read_burst_error = 1'b0;
    for (int k = 0; k < 3; k++) begin
      if (read_valid && read_last && (read_id == 4'(k)) && (error_seen[k] || read_error)) begin
        read_burst_error = 1'b1;
      end
    end
  end

  // done rings
  dma_ring_writer u_txdone (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .base       (txdone_base),
    .size       (txdone_size),
    .cons       (txdone_cons),
    .prod       (txdone_prod),
    .ready      (txdone_ring_ready),
    .addr       (txdone_ring_addr),
    .phase      (txdone_ring_phase),
    .advance    (tx_take),
    .complete   (tx_complete)
  );

  dma_ring_writer u_rxdone (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .base       (rxdone_base),
    .size       (rxdone_size),
    .cons       (rxdone_cons),
    .prod       (rxdone_prod),
    .ready      (rxdone_ring_ready),
    .addr       (rxdone_ring_addr),
    .phase      (rxdone_ring_phase),
    .advance    (rx_take && rx_is_entry),
    .complete   (rx_complete)
  );

  // transmit done entries wait on txdone_* until their last beat has been moved
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      tx_step <= TX_IDLE;
    end else begin
      case (tx_step)
        TX_IDLE: begin
          if (txdone_valid && core_ready) begin
            tx_step <= TX_SPACE;
          end
        end
        TX_SPACE: begin
          if (txdone_ring_ready) begin
            tx_step <= TX_READY;
          end
        end
        TX_READY: begin
          if (tx_take) begin
            tx_step <= TX_BUSY;
          end
        end
        default: begin
          if (tx_finish) begin
            tx_step <= TX_IDLE;
          end
        end
      endcase
    end
  end

  // receive writes: the header is taken first, then its beats are moved
  assign rxw_ready = (rx_step == RX_IDLE) && core_ready;

  clock_gate u_rx_header_gate (
    .clk         (clk_core),
    .enable      (rxw_valid && rxw_ready),
    .test_enable (scan_en),
    .gclk        (rx_header_clk)
  );

  always_ff @(posedge rx_header_clk) begin
    rx_conn <= rxw_conn;
    rx_addr <= rxw_addr;
    rx_beats <= rxw_beats;
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      rx_step <= RX_IDLE;
      rx_is_entry <= 1'b0;
      rx_last <= 1'b0;
      rx_error_flag <= 1'b0;
    end else begin
      case (rx_step)
        RX_IDLE: begin
          if (rxw_valid && rxw_ready) begin
            rx_is_entry <= rxw_done;
            rx_last <= 1'b0;
            rx_error_flag <= 1'b0;
            if (rxw_done) begin
              rx_step <= RX_ENTRY;
            end else if (rxw_beats != 4'd0) begin
              rx_step <= RX_READY;
            end
          end
        end
        RX_ENTRY: begin
          if (rxw_data_valid) begin
            rx_last <= rxw_data[12];
            rx_step <= rxw_data[12] ? RX_DRAIN : RX_SPACE;
          end
        end
        RX_DRAIN: begin
          if (payload_outstanding == 4'd0) begin
            rx_step <= RX_GROUP;
          end
        end
        RX_GROUP: begin
          rx_step <= RX_FLAG;
        end
        RX_FLAG: begin
          rx_error_flag <= flag_group[rx_conn[3:0]];
          rx_step <= RX_SPACE;
        end
        RX_SPACE: begin
          if (rxdone_ring_ready) begin
            rx_step <= RX_READY;
          end
        end
        RX_READY: begin
          if (rx_take) begin
            rx_step <= RX_BUSY;
          end
        end
        default: begin
          if (rx_finish) begin
            rx_step <= RX_IDLE;
          end
        end
      endcase
    end
  end

  // axi error flags of the receive connections, 32 gated groups of 16
  assign flag_set = write_response && (write_head_kind == KIND_PAYLOAD) && write_response_error;
  assign flag_clear = rx_take && rx_is_entry && rx_last;

  for (genvar g = 0; g < 32; g++) begin : g_flags
    logic        set_here;
    logic        clear_here;
    logic        group_clk;
    logic [15:0] group;

    assign set_here = flag_set && (write_head_conn[8:4] == 5'(g));
    assign clear_here = flag_clear && (rx_conn[8:4] == 5'(g));

    clock_gate u_gate (
      .clk         (clk_core),
      .enable      (set_here || clear_here),
      .test_enable (scan_en),
      .gclk        (group_clk)
    );

    always_ff @(posedge group_clk or negedge rst_core_n) begin
      if (!rst_core_n) begin
        group <= '0;
      end else begin
        group <= (group & ~(clear_here ? (16'd1 << rx_conn[3:0]) : 16'd0))
               | (set_here ? (16'd1 << write_head_conn[3:0]) : 16'd0);
      end
    end

    assign flags[g] = group;
  end

  always_ff @(posedge clk_core) begin
    flag_group <= flags[rx_conn[8:4]];
  end

  // write issue: round robin between the two sides, one transaction at a time
  assign rx_offer = rx_step == RX_READY;
  assign tx_offer = tx_step == TX_READY;
  assign pick_rx = (issue_step == ISSUE_IDLE) && rx_offer && (issue_turn_rx || !tx_offer);
  assign pick_tx = (issue_step == ISSUE_IDLE) && tx_offer && !pick_rx;
  assign rx_take = pick_rx;
  assign tx_take = pick_tx;

  assign first_beats = 4'd8 - {1'b0, issue_addr[5:3]};
  assign crosses = (&issue_addr[11:6]) && (issue_beats > first_beats);
  assign piece_beats = crosses ? first_beats : issue_beats;
  assign aw_load = (issue_step == ISSUE_ADDRESS) && !axi_awvalid && !track_full[3];

  always_comb begin
    beat_available = 1'b1;
    beat_data = rxw_data;
    case (issue_kind)
      KIND_TXDONE: begin
        beat_data = entry_beat ? txdone_entry[127:64] : {txdone_entry[63:32], issue_phase, txdone_entry[30:0]};
      end
      KIND_RXDONE: begin
        beat_available = rxw_data_valid;
        beat_data = entry_beat ? rxw_data : {rxw_data[63:32], issue_phase, rxw_data[30:20], rxw_data[19] || issue_flag, rxw_data[18:0]};
      end
      default: begin
        beat_available = rxw_data_valid;
      end
    endcase
  end

  assign beat_move = (issue_step == ISSUE_DATA) && beat_available && !axi_wvalid;
  assign beat_final = beat_move && (beats_left == 4'd1) && (issue_beats == 4'd0);
  assign rxw_data_ready = (issue_step == ISSUE_DATA) && issue_rx && !axi_wvalid;
  assign txdone_ready = beat_final && !issue_rx;
  assign tx_finish = beat_final && !issue_rx;
  assign rx_finish = beat_final && issue_rx;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      issue_step <= ISSUE_IDLE;
      issue_rx <= 1'b0;
      issue_turn_rx <= 1'b0;
      issue_kind <= KIND_PAYLOAD;
      issue_phase <= 1'b0;
      issue_flag <= 1'b0;
      issue_beats <= '0;
      beats_left <= '0;
      entry_beat <= 1'b0;
    end else begin
      case (issue_step)
        ISSUE_IDLE: begin
          entry_beat <= 1'b0;
          if (pick_rx) begin
            issue_step <= ISSUE_ADDRESS;
            issue_rx <= 1'b1;
            issue_turn_rx <= 1'b0;
            issue_kind <= rx_is_entry ? KIND_RXDONE : KIND_PAYLOAD;
            issue_phase <= rxdone_ring_phase;
            issue_flag <= rx_error_flag;
            issue_beats <= rx_is_entry ? 4'd2 : rx_beats;
          end else if (pick_tx) begin
            issue_step <= ISSUE_ADDRESS;
            issue_rx <= 1'b0;
            issue_turn_rx <= 1'b1;
            issue_kind <= KIND_TXDONE;
            issue_phase <= txdone_ring_phase;
            issue_flag <= 1'b0;
            issue_beats <= 4'd2;
          end
        end
        ISSUE_ADDRESS: begin
          if (aw_load) begin
            issue_step <= ISSUE_DATA;
            issue_beats <= issue_beats - piece_beats;
            beats_left <= piece_beats;
          end
        end
        default: begin
          if (beat_move) begin
            beats_left <= beats_left - 4'd1;
            entry_beat <= 1'b1;
            if (beats_left == 4'd1) begin
              issue_step <= (issue_beats == 4'd0) ? ISSUE_IDLE : ISSUE_ADDRESS;
            end
          end
        end
      endcase
    end
  end

  // the next page of a split burst starts on the 4 kb boundary
  always_ff @(posedge clk_core) begin
    if (pick_rx) begin
      issue_addr <= rx_is_entry ? rxdone_ring_addr : rx_addr;
    end else if (pick_tx) begin
      issue_addr <= txdone_ring_addr;
    end else if (aw_load) begin
      issue_addr <= {issue_addr[31:12] + 20'd1, 12'd0};
    end
  end

  // write address
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      axi_awvalid <= 1'b0;
      axi_awlen <= '0;
    end else if (aw_load) begin
      axi_awvalid <= 1'b1;
      axi_awlen <= {4'd0, piece_beats - 4'd1};
    end else if (axi_awready) begin
      axi_awvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (aw_load) begin
      axi_awaddr <= issue_addr;
    end
  end

  assign axi_awid = 4'd0;
  assign axi_awsize = 3'd3;
  assign axi_awburst = 2'b01;
  assign axi_wstrb = 8'hff;

  // write data: a beat moves only into an empty output register, so the beat sources never see wready
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      axi_wvalid <= 1'b0;
      axi_wlast <= 1'b0;
    end else if (beat_move) begin
      axi_wvalid <= 1'b1;
      axi_wlast <= beats_left == 4'd1;
    end else if (axi_wready) begin
      axi_wvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (beat_move) begin
      axi_wdata <= beat_data;
    end
  end

  // write responses, taken in order of issue
  dma_fifo #(
    .WIDTH (12),
    .DEPTH (8),
    .GATED (1'b1)
  ) u_write_track (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .scan_en    (scan_en),
    .push       (aw_load),
    .push_data  ({issue_kind, issue_rx ? rx_conn : 9'd0, issue_beats == piece_beats}),
    .pop        (b_valid),
    .head       (write_track_head),
    .empty      (write_track_empty),
    .full       (write_track_full)
  );

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      axi_bready <= 1'b0;
      b_valid <= 1'b0;
      b_error <= 1'b0;
      write_response <= 1'b0;
      write_response_error <= 1'b0;
      write_head_kind <= KIND_PAYLOAD;
      write_head_conn <= '0;
      write_head_last <= 1'b0;
    end else begin
      axi_bready <= core_ready;
      b_valid <= axi_bvalid && axi_bready;
      b_error <= axi_bresp[1];
      write_response <= b_valid && !write_track_empty;
      write_response_error <= b_error;
      write_head_kind <= write_track_head[11:10];
      write_head_conn <= write_track_head[9:1];
      write_head_last <= write_track_head[0];
    end
  end

  assign tx_complete = write_response && (write_head_kind == KIND_TXDONE) && write_head_last;
  assign rx_complete = write_response && (write_head_kind == KIND_RXDONE) && write_head_last;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      payload_outstanding <= '0;
    end else begin
      payload_outstanding <= payload_outstanding
                           + 4'(aw_load && (issue_kind == KIND_PAYLOAD))
                           - 4'(write_response && (write_head_kind == KIND_PAYLOAD));
    end
  end

  // events; a read and a write error can meet in one cycle, so the second is owed
  assign new_errors = 2'(read_burst_error) + 2'(write_response && write_response_error);
  assign owed_next = {1'b0, errors_owed} + 4'(new_errors) - 4'd1;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      event_tx_done <= 1'b0;
      event_rx_done <= 1'b0;
      event_axi_error <= 1'b0;
      errors_owed <= '0;
    end else begin
      event_tx_done <= tx_complete && !write_response_error;
      event_rx_done <= rx_complete && !write_response_error;
      event_axi_error <= (errors_owed != 3'd0) || (new_errors != 2'd0);
      if ((errors_owed != 3'd0) || (new_errors != 2'd0)) begin
        errors_owed <= owed_next[3] ? 3'd7 : owed_next[2:0];
      end
    end
  end

  // every write uses id 0 and the error responses both have resp[1] set
  logic unused;

  assign unused = ^{axi_bid, axi_bresp[0], axi_rresp[0], txdone_entry[31], pr_piece_tag, txreq_empty};

endmodule
