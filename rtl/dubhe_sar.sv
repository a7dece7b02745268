module dubhe_sar #(
  parameter int CACHE_ENTRIES = 8
) (
  // clocks and resets
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        clk_mgmt,
  input  logic        mgmt_rst_n,

  // utopia port 0
  output logic [7:0]  utp0_tx_data,
  output logic        utp0_tx_soc,
  output logic        utp0_tx_enb_n,
  input  logic        utp0_tx_clav,
  input  logic [7:0]  utp0_rx_data,
  input  logic        utp0_rx_soc,
  output logic        utp0_rx_enb_n,
  input  logic        utp0_rx_clav,

  // utopia port 1
  output logic [7:0]  utp1_tx_data,
  output logic        utp1_tx_soc,
  output logic        utp1_tx_enb_n,
  input  logic        utp1_tx_clav,
  input  logic [7:0]  utp1_rx_data,
  input  logic        utp1_rx_soc,
  output logic        utp1_rx_enb_n,
  input  logic        utp1_rx_clav,

  // forwarded line clock
  output logic        utp_clk,

  // axi4 write address
  output logic [3:0]  axi_awid,
  output logic [31:0] axi_awaddr,
  output logic [7:0]  axi_awlen,
  output logic [2:0]  axi_awsize,
  output logic [1:0]  axi_awburst,
  output logic        axi_awvalid,
  input  logic        axi_awready,

  // axi4 write data
  output logic [63:0] axi_wdata,
  output logic [7:0]  axi_wstrb,
  output logic        axi_wlast,
  output logic        axi_wvalid,
  input  logic        axi_wready,

  // axi4 write response
  input  logic [3:0]  axi_bid,
  input  logic [1:0]  axi_bresp,
  input  logic        axi_bvalid,
  output logic        axi_bready,

  // axi4 read address
  output logic [3:0]  axi_arid,
  output logic [31:0] axi_araddr,
  output logic [7:0]  axi_arlen,
  output logic [2:0]  axi_arsize,
  output logic [1:0]  axi_arburst,
  output logic        axi_arvalid,
  input  logic        axi_arready,

  // axi4 read data
  input  logic [3:0]  axi_rid,
  input  logic [63:0] axi_rdata,
  input  logic [1:0]  axi_rresp,
  input  logic        axi_rlast,
  input  logic        axi_rvalid,
  output logic        axi_rready,

  // interrupt
  output logic        irq,

  // register port
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // scan
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int INDEX_BITS = $clog2(CACHE_ENTRIES);

  // clocks and resets
  logic clk_mem;
  logic clk_line;
  logic clk_mgmt_muxed;
  logic rst_core_n;
  logic rst_mem_n;
  logic rst_line_n;
  logic rst_mgmt_n;
  logic mem_edge_next;
  logic line_edge_next;
  logic mem_line_edge_next;

  // configuration
  logic        core_ready;
  logic        tx_enable;
  logic        rx_enable;
  logic [1:0]  port_nni;
  logic [31:0] txreq_base;
  logic [3:0]  txreq_size;
  logic [11:0] txreq_prod;
  logic        txreq_doorbell;
  logic [11:0] txreq_cons;
  logic [31:0] txdone_base;
  logic [3:0]  txdone_size;
  logic [11:0] txdone_prod;
  logic [11:0] txdone_cons;
  logic [31:0] rxfree_base;
  logic [3:0]  rxfree_size;
  logic [11:0] rxfree_prod;
  logic        rxfree_doorbell;
  logic [11:0] rxfree_cons;
  logic [31:0] rxdone_base;
  logic [3:0]  rxdone_size;
  logic [11:0] rxdone_prod;
  logic [11:0] rxdone_cons;
  logic [31:0] txq_base;
  logic [7:0]  rx_buf_cells;
  logic [15:0] rx_max_pdu;

  // commands
  logic        rx_cmd_valid;
  logic        rx_cmd_ready;
  logic        tx_cmd_valid;
  logic        tx_cmd_ready;
  logic [3:0]  cmd_code;
  logic [31:0] cmd_arg0;
  logic [31:0] cmd_arg1;
  logic [31:0] cmd_arg2;
  logic        lookup_done_valid;
  logic [3:0]  lookup_done_status;
  logic [31:0] lookup_done_result;
  logic        reasm_done_valid;
  logic [3:0]  reasm_done_status;
  logic [31:0] reasm_done_result0;
  logic [31:0] reasm_done_result1;
  logic [31:0] reasm_done_result2;
  logic        seg_done_valid;
  logic [3:0]  seg_done_status;
  logic [31:0] seg_done_result0;
  logic [31:0] seg_done_result1;
  logic [31:0] seg_done_result2;

  // readiness after the reset sweep
  logic rx_buffer_ready;
  logic lookup_ready;
  logic reasm_state_ready;
  logic seg_state_ready;
  logic shaper_ready;
  logic units_ready;

  // utopia receive to the receive buffer
  logic        rx0_enable;
  logic        rx1_enable;
  logic        rx0_slot_ready;
  logic        rx0_word_valid;
  logic [3:0]  rx0_word_index;
  logic [31:0] rx0_word_data;
  logic        rx0_cell_end;
  logic        rx0_cell_cut;
  logic        rx1_slot_ready;
  logic        rx1_word_valid;
  logic [3:0]  rx1_word_index;
  logic [31:0] rx1_word_data;
  logic        rx1_cell_end;
  logic        rx1_cell_cut;

  // receive buffer to lookup and reassembly
  logic        cell_valid;
  logic        cell_ready;
  logic [5:0]  cell_slot;
  logic        cell_port;
  logic [31:0] cell_header;
  logic        pay_req_valid;
  logic        pay_req_ready;
  logic [5:0]  pay_req_slot;
  logic        pay_req_discard;
  logic        pay_valid;
  logic [31:0] pay_data;
  logic        pay_last;

  // lookup to reassembly
  logic        item_valid;
  logic        item_ready;
  logic        item_is_cmd;
  logic [5:0]  item_slot;
  logic        item_port;
  logic [31:0] item_header;
  logic        item_hit;
  logic [8:0]  item_conn;
  logic [3:0]  item_cmd_code;

  // receive state store
  logic                  reasm_req_valid;
  logic                  reasm_req_ready;
  logic [8:0]            reasm_req_conn;
  logic [7:0]            reasm_req_token;
  logic                  reasm_grant_valid;
  logic [8:0]            reasm_grant_conn;
  logic [INDEX_BITS-1:0] reasm_grant_index;
  logic [95:0]           reasm_grant_data;
  logic [7:0]            reasm_grant_token;
  logic                  reasm_wb_valid;
  logic [INDEX_BITS-1:0] reasm_wb_index;
  logic [95:0]           reasm_wb_data;
  logic [7:0]            reasm_writeback_max;

  // transmit state store
  logic                  seg_req_valid;
  logic                  seg_req_ready;
  logic [7:0]            seg_req_conn;
  logic [7:0]            seg_req_token;
  logic                  seg_grant_valid;
  logic [7:0]            seg_grant_conn;
  logic [INDEX_BITS-1:0] seg_grant_index;
  logic [191:0]          seg_grant_data;
  logic [7:0]            seg_grant_token;
  logic                  seg_wb_valid;
  logic [INDEX_BITS-1:0] seg_wb_index;
  logic [191:0]          seg_wb_data;
  logic [7:0]            seg_writeback_max;

  // receive host traffic
  logic         rxfree_valid;
  logic         rxfree_ready;
  logic [31:0]  rxfree_addr;
  logic         rxfree_empty;
  logic         rxw_valid;
  logic         rxw_ready;
  logic         rxw_done;
  logic [8:0]   rxw_conn;
  logic [31:0]  rxw_addr;
  logic [3:0]   rxw_beats;
  logic         rxw_data_valid;
  logic         rxw_data_ready;
  logic [63:0]  rxw_data;

  // transmit host traffic
  logic         txreq_valid;
  logic         txreq_ready;
  logic [7:0]   txreq_conn;
  logic         desc_req_valid;
  logic         desc_req_ready;
  logic [31:0]  desc_req_addr;
  logic [3:0]   desc_req_beats;
  logic [3:0]   desc_req_tag;
  logic         desc_rsp_valid;
  logic [63:0]  desc_rsp_data;
  logic         desc_rsp_last;
  logic [3:0]   desc_rsp_tag;
  logic         desc_rsp_error;
  logic         pr_req_valid;
  logic         pr_req_ready;
  logic [31:0]  pr_req_addr;
  logic [3:0]   pr_req_beats;
  logic         pr_rsp_valid;
  logic [63:0]  pr_rsp_data;
  logic         pr_rsp_last;
  logic         pr_rsp_error;
  logic         txdone_valid;
  logic         txdone_ready;
  logic [127:0] txdone_entry;

  // shaper
  logic       enq_valid;
  logic       enq_ready;
  logic [7:0] enq_conn;
  logic       enq_port;
  logic [1:0] enq_priority;
  logic [8:0] enq_delay;
  logic       sched_valid;
  logic       sched_ready;
  logic [7:0] sched_conn;
  logic       sched_port;
  logic       slot_tick;
  logic [1:0] port_ready;

  // transmit cell fifos
  logic        fifo0_wr_valid;
  logic        fifo0_wr_ready;
  logic [31:0] fifo0_wr_data;
  logic        fifo0_wr_last;
  logic        fifo0_cell_sent;
  logic        fifo1_wr_valid;
  logic        fifo1_wr_ready;
  logic [31:0] fifo1_wr_data;
  logic        fifo1_wr_last;
  logic        fifo1_cell_sent;
  logic        tx0_cell_ready;
  logic        tx0_next;
  logic [7:0]  tx0_byte;
  logic        tx0_first;
  logic        tx0_last;
  logic        tx1_cell_ready;
  logic        tx1_next;
  logic [7:0]  tx1_byte;
  logic        tx1_first;
  logic        tx1_last;
  logic        tx0_cell_done;
  logic        tx1_cell_done;
  logic        tx0_enable;
  logic        tx1_enable;

  // counter events
  logic count_rx_cell0;
  logic count_rx_cell1;
  logic count_rx_pdu;
  logic count_crc_error;
  logic count_length_error;
  logic count_oversize;
  logic count_no_match;
  logic count_nobuf;
  logic count_oam;
  logic count_tx_pdu;
  logic count_tx_abort;
  logic event_tx_done;
  logic event_rx_done;
  logic event_axi_error;

  clock_gen u_clocks (
    .clk_core           (clk_core),
    .rst_n              (rst_n),
    .clk_mgmt           (clk_mgmt),
    .mgmt_rst_n         (mgmt_rst_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .clk_mem            (clk_mem),
    .clk_line           (clk_line),
    .utp_clk            (utp_clk),
    .clk_mgmt_muxed     (clk_mgmt_muxed),
    .rst_core_n         (rst_core_n),
    .rst_mem_n          (rst_mem_n),
    .rst_line_n         (rst_line_n),
    .rst_mgmt_n         (rst_mgmt_n),
    .mem_edge_next      (mem_edge_next),
    .line_edge_next     (line_edge_next),
    .mem_line_edge_next (mem_line_edge_next)
  );

  // receive ports
  assign rx0_enable = rx_enable & core_ready;
  assign rx1_enable = rx_enable & core_ready;

  utopia_rx u_utp_rx0 (
    .clk_line   (clk_line),
    .rst_line_n (rst_line_n),
    .rx_data    (utp0_rx_data),
    .rx_soc     (utp0_rx_soc),
    .rx_clav    (utp0_rx_clav),
    .rx_enb_n   (utp0_rx_enb_n),
    .enable     (rx0_enable),
    .slot_ready (rx0_slot_ready),
    .word_valid (rx0_word_valid),
    .word_index (rx0_word_index),
    .word_data  (rx0_word_data),
    .cell_end   (rx0_cell_end),
    .cell_cut   (rx0_cell_cut)
  );

  utopia_rx u_utp_rx1 (
    .clk_line   (clk_line),
    .rst_line_n (rst_line_n),
    .rx_data    (utp1_rx_data),
    .rx_soc     (utp1_rx_soc),
    .rx_clav    (utp1_rx_clav),
    .rx_enb_n   (utp1_rx_enb_n),
    .enable     (rx1_enable),
    .slot_ready (rx1_slot_ready),
    .word_valid (rx1_word_valid),
    .word_index (rx1_word_index),
    .word_data  (rx1_word_data),
    .cell_end   (rx1_cell_end),
    .cell_cut   (rx1_cell_cut)
  );

  rx_buffer u_rx_buffer (
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_n),
    .clk_mem            (clk_mem),
    .rst_mem_n          (rst_mem_n),
    .clk_line           (clk_line),
    .rst_line_n         (rst_line_n),
    .mem_edge_next      (mem_edge_next),
    .line_edge_next     (line_edge_next),
    .mem_line_edge_next (mem_line_edge_next),
    .scan_en            (scan_en),
    .rx0_slot_ready     (rx0_slot_ready),
    .rx0_word_valid     (rx0_word_valid),
    .rx0_word_index     (rx0_word_index),
    .rx0_word_data      (rx0_word_data),
    .rx0_cell_end       (rx0_cell_end),
    .rx0_cell_cut       (rx0_cell_cut),
    .rx1_slot_ready     (rx1_slot_ready),
    .rx1_word_valid     (rx1_word_valid),
    .rx1_word_index     (rx1_word_index),
    .rx1_word_data      (rx1_word_data),
    .rx1_cell_end       (rx1_cell_end),
    .rx1_cell_cut       (rx1_cell_cut),
    .cell_valid         (cell_valid),
    .cell_ready         (cell_ready),
    .cell_slot          (cell_slot),
    .cell_port          (cell_port),
    .cell_header        (cell_header),
    .pay_req_valid      (pay_req_valid),
    .pay_req_ready      (pay_req_ready),
    .pay_req_slot       (pay_req_slot),
    .pay_req_discard    (pay_req_discard),
    .pay_valid          (pay_valid),
    .pay_data           (pay_data),
    .pay_last           (pay_last),
    .ready              (rx_buffer_ready)
  );

  header_lookup u_lookup (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .clk_mem         (clk_mem),
    .rst_mem_n       (rst_mem_n),
    .mem_edge_next   (mem_edge_next),
    .scan_en         (scan_en),
    .port_nni        (port_nni),
    .cell_valid      (cell_valid),
    .cell_ready      (cell_ready),
    .cell_slot       (cell_slot),
    .cell_port       (cell_port),
    .cell_header     (cell_header),
    .cmd_valid       (rx_cmd_valid),
    .cmd_ready       (rx_cmd_ready),
    .cmd_code        (cmd_code),
    .cmd_arg0        (cmd_arg0),
    .cmd_arg1        (cmd_arg1),
    .cmd_done_valid  (lookup_done_valid),
    .cmd_done_status (lookup_done_status),
    .cmd_done_result (lookup_done_result),
    .item_valid      (item_valid),
    .item_ready      (item_ready),
    .item_is_cmd     (item_is_cmd),
    .item_slot       (item_slot),
    .item_port       (item_port),
    .item_header     (item_header),
    .item_hit        (item_hit),
    .item_conn       (item_conn),
    .item_cmd_code   (item_cmd_code),
    .ready           (lookup_ready)
  );

  reassembly #(
    .CACHE_ENTRIES (CACHE_ENTRIES)
  ) u_reassembly (
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_n),
    .scan_en            (scan_en),
    .rx_enable          (rx_enable),
    .rx_buf_cells       (rx_buf_cells),
    .rx_max_pdu         (rx_max_pdu),
    .item_valid         (item_valid),
    .item_ready         (item_ready),
    .item_is_cmd        (item_is_cmd),
    .item_slot          (item_slot),
    .item_port          (item_port),
    .item_header        (item_header),
    .item_hit           (item_hit),
    .item_conn          (item_conn),
    .item_cmd_code      (item_cmd_code),
    .cmd_done_valid     (reasm_done_valid),
    .cmd_done_status    (reasm_done_status),
    .cmd_done_result0   (reasm_done_result0),
    .cmd_done_result1   (reasm_done_result1),
    .cmd_done_result2   (reasm_done_result2),
    .pay_req_valid      (pay_req_valid),
    .pay_req_ready      (pay_req_ready),
    .pay_req_slot       (pay_req_slot),
    .pay_req_discard    (pay_req_discard),
    .pay_valid          (pay_valid),
    .pay_data           (pay_data),
    .pay_last           (pay_last),
    .st_req_valid       (reasm_req_valid),
    .st_req_ready       (reasm_req_ready),
    .st_req_conn        (reasm_req_conn),
    .st_req_token       (reasm_req_token),
    .st_grant_valid     (reasm_grant_valid),
    .st_grant_conn      (reasm_grant_conn),
    .st_grant_index     (reasm_grant_index),
    .st_grant_data      (reasm_grant_data),
    .st_grant_token     (reasm_grant_token),
    .st_wb_valid        (reasm_wb_valid),
    .st_wb_index        (reasm_wb_index),
    .st_wb_data         (reasm_wb_data),
    .rxfree_valid       (rxfree_valid),
    .rxfree_ready       (rxfree_ready),
    .rxfree_addr        (rxfree_addr),
    .rxfree_empty       (rxfree_empty),
    .rxw_valid          (rxw_valid),
    .rxw_ready          (rxw_ready),
    .rxw_done           (rxw_done),
    .rxw_conn           (rxw_conn),
    .rxw_addr           (rxw_addr),
    .rxw_beats          (rxw_beats),
    .rxw_data_valid     (rxw_data_valid),
    .rxw_data_ready     (rxw_data_ready),
    .rxw_data           (rxw_data),
    .count_rx_cell0     (count_rx_cell0),
    .count_rx_cell1     (count_rx_cell1),
    .count_rx_pdu       (count_rx_pdu),
    .count_crc_error    (count_crc_error),
    .count_length_error (count_length_error),
    .count_oversize     (count_oversize),
    .count_no_match     (count_no_match),
    .count_nobuf        (count_nobuf),
    .count_oam          (count_oam)
  );

  state_store #(
    .DATA_WIDTH  (96),
    .CONN_BITS   (9),
    .ENTRIES     (CACHE_ENTRIES),
    .TOKEN_WIDTH (8)
  ) u_reasm_state (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_mem       (clk_mem),
    .rst_mem_n     (rst_mem_n),
    .mem_edge_next (mem_edge_next),
    .scan_en       (scan_en),
    .req_valid     (reasm_req_valid),
    .req_ready     (reasm_req_ready),
    .req_conn      (reasm_req_conn),
    .req_token     (reasm_req_token),
    .grant_valid   (reasm_grant_valid),
    .grant_conn    (reasm_grant_conn),
    .grant_index   (reasm_grant_index),
    .grant_data    (reasm_grant_data),
    .grant_token   (reasm_grant_token),
    .wb_valid      (reasm_wb_valid),
    .wb_index      (reasm_wb_index),
    .wb_data       (reasm_wb_data),
    .ready         (reasm_state_ready),
    .writeback_max (reasm_writeback_max)
  );

  // transmit
  segmentation #(
    .CACHE_ENTRIES (CACHE_ENTRIES)
  ) u_segmentation (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .scan_en          (scan_en),
    .tx_enable        (tx_enable),
    .txq_base         (txq_base),
    .cmd_valid        (tx_cmd_valid),
    .cmd_ready        (tx_cmd_ready),
    .cmd_code         (cmd_code),
    .cmd_arg0         (cmd_arg0),
    .cmd_arg1         (cmd_arg1),
    .cmd_arg2         (cmd_arg2),
    .cmd_done_valid   (seg_done_valid),
    .cmd_done_status  (seg_done_status),
    .cmd_done_result0 (seg_done_result0),
    .cmd_done_result1 (seg_done_result1),
    .cmd_done_result2 (seg_done_result2),
    .st_req_valid     (seg_req_valid),
    .st_req_ready     (seg_req_ready),
    .st_req_conn      (seg_req_conn),
    .st_req_token     (seg_req_token),
    .st_grant_valid   (seg_grant_valid),
    .st_grant_conn    (seg_grant_conn),
    .st_grant_index   (seg_grant_index),
    .st_grant_data    (seg_grant_data),
    .st_grant_token   (seg_grant_token),
    .st_wb_valid      (seg_wb_valid),
    .st_wb_index      (seg_wb_index),
    .st_wb_data       (seg_wb_data),
    .enq_valid        (enq_valid),
    .enq_ready        (enq_ready),
    .enq_conn         (enq_conn),
    .enq_port         (enq_port),
    .enq_priority     (enq_priority),
    .enq_delay        (enq_delay),
    .sched_valid      (sched_valid),
    .sched_ready      (sched_ready),
    .sched_conn       (sched_conn),
    .sched_port       (sched_port),
    .port_ready       (port_ready),
    .slot_tick        (slot_tick),
    .fifo0_wr_valid   (fifo0_wr_valid),
    .fifo0_wr_ready   (fifo0_wr_ready),
    .fifo0_wr_data    (fifo0_wr_data),
    .fifo0_wr_last    (fifo0_wr_last),
    .fifo0_cell_sent  (fifo0_cell_sent),
    .fifo1_wr_valid   (fifo1_wr_valid),
    .fifo1_wr_ready   (fifo1_wr_ready),
    .fifo1_wr_data    (fifo1_wr_data),
    .fifo1_wr_last    (fifo1_wr_last),
    .fifo1_cell_sent  (fifo1_cell_sent),
    .txreq_valid      (txreq_valid),
    .txreq_ready      (txreq_ready),
    .txreq_conn       (txreq_conn),
    .desc_req_valid   (desc_req_valid),
    .desc_req_ready   (desc_req_ready),
    .desc_req_addr    (desc_req_addr),
    .desc_req_beats   (desc_req_beats),
    .desc_req_tag     (desc_req_tag),
    .desc_rsp_valid   (desc_rsp_valid),
    .desc_rsp_data    (desc_rsp_data),
    .desc_rsp_last    (desc_rsp_last),
    .desc_rsp_tag     (desc_rsp_tag),
    .desc_rsp_error   (desc_rsp_error),
    .pr_req_valid     (pr_req_valid),
    .pr_req_ready     (pr_req_ready),
    .pr_req_addr      (pr_req_addr),
    .pr_req_beats     (pr_req_beats),
    .pr_rsp_valid     (pr_rsp_valid),
    .pr_rsp_data      (pr_rsp_data),
    .pr_rsp_last      (pr_rsp_last),
    .pr_rsp_error     (pr_rsp_error),
    .txdone_valid     (txdone_valid),
    .txdone_ready     (txdone_ready),
    .txdone_entry     (txdone_entry),
    .count_tx_pdu     (count_tx_pdu),
    .count_tx_abort   (count_tx_abort)
  );

  state_store #(
    .DATA_WIDTH  (192),
    .CONN_BITS   (8),
    .ENTRIES     (CACHE_ENTRIES),
    .TOKEN_WIDTH (8)
  ) u_seg_state (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_mem       (clk_mem),
    .rst_mem_n     (rst_mem_n),
    .mem_edge_next (mem_edge_next),
    .scan_en       (scan_en),
    .req_valid     (seg_req_valid),
    .req_ready     (seg_req_ready),
    .req_conn      (seg_req_conn),
    .req_token     (seg_req_token),
    .grant_valid   (seg_grant_valid),
    .grant_conn    (seg_grant_conn),
    .grant_index   (seg_grant_index),
    .grant_data    (seg_grant_data),
    .grant_token   (seg_grant_token),
    .wb_valid      (seg_wb_valid),
    .wb_index      (seg_wb_index),
    .wb_data       (seg_wb_data),
    .ready         (seg_state_ready),
    .writeback_max (seg_writeback_max)
  );

  shaper u_shaper (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_mem       (clk_mem),
    .rst_mem_n     (rst_mem_n),
    .mem_edge_next (mem_edge_next),
    .scan_en       (scan_en),
    .enq_valid     (enq_valid),
    .enq_ready     (enq_ready),
    .enq_conn      (enq_conn),
    .enq_port      (enq_port),
    .enq_priority  (enq_priority),
    .enq_delay     (enq_delay),
    .sched_valid   (sched_valid),
    .sched_ready   (sched_ready),
    .sched_conn    (sched_conn),
    .sched_port    (sched_port),
    .port_ready    (port_ready),
    .slot_tick     (slot_tick),
    .ready         (shaper_ready)
  );

  tx_cell_fifo u_tx_fifo0 (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .clk_line       (clk_line),
    .rst_line_n     (rst_line_n),
    .line_edge_next (line_edge_next),
    .scan_en        (scan_en),
    .wr_valid       (fifo0_wr_valid),
    .wr_ready       (fifo0_wr_ready),
    .wr_data        (fifo0_wr_data),
    .wr_last        (fifo0_wr_last),
    .cell_sent      (fifo0_cell_sent),
    .rd_cell_ready  (tx0_cell_ready),
    .rd_next        (tx0_next),
    .rd_data        (tx0_byte),
    .rd_first       (tx0_first),
    .rd_last        (tx0_last)
  );

  tx_cell_fifo u_tx_fifo1 (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .clk_line       (clk_line),
    .rst_line_n     (rst_line_n),
    .line_edge_next (line_edge_next),
    .scan_en        (scan_en),
    .wr_valid       (fifo1_wr_valid),
    .wr_ready       (fifo1_wr_ready),
    .wr_data        (fifo1_wr_data),
    .wr_last        (fifo1_wr_last),
    .cell_sent      (fifo1_cell_sent),
    .rd_cell_ready  (tx1_cell_ready),
    .rd_next        (tx1_next),
    .rd_data        (tx1_byte),
    .rd_first       (tx1_first),
    .rd_last        (tx1_last)
  );

  assign tx0_enable = tx_enable & core_ready;
  assign tx1_enable = tx_enable & core_ready;

  utopia_tx u_utp_tx0 (
    .clk_line      (clk_line),
    .rst_line_n    (rst_line_n),
    .tx_data       (utp0_tx_data),
    .tx_soc        (utp0_tx_soc),
    .tx_enb_n      (utp0_tx_enb_n),
    .tx_clav       (utp0_tx_clav),
    .enable        (tx0_enable),
    .rd_cell_ready (tx0_cell_ready),
    .rd_next       (tx0_next),
    .rd_data       (tx0_byte),
    .rd_first      (tx0_first),
    .rd_last       (tx0_last),
    .cell_done     (tx0_cell_done)
  );

  utopia_tx u_utp_tx1 (
    .clk_line      (clk_line),
    .rst_line_n    (rst_line_n),
    .tx_data       (utp1_tx_data),
    .tx_soc        (utp1_tx_soc),
    .tx_enb_n      (utp1_tx_enb_n),
    .tx_clav       (utp1_tx_clav),
    .enable        (tx1_enable),
    .rd_cell_ready (tx1_cell_ready),
    .rd_next       (tx1_next),
    .rd_data       (tx1_byte),
    .rd_first      (tx1_first),
    .rd_last       (tx1_last),
    .cell_done     (tx1_cell_done)
  );

  // host side
  dma_engine u_dma (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .scan_en         (scan_en),
    .core_ready      (core_ready),
    .tx_enable       (tx_enable),
    .rx_enable       (rx_enable),
    .txreq_base      (txreq_base),
    .txreq_size      (txreq_size),
    .txreq_prod      (txreq_prod),
    .txreq_doorbell  (txreq_doorbell),
    .txreq_cons      (txreq_cons),
    .txdone_base     (txdone_base),
    .txdone_size     (txdone_size),
    .txdone_prod     (txdone_prod),
    .txdone_cons     (txdone_cons),
    .rxfree_base     (rxfree_base),
    .rxfree_size     (rxfree_size),
    .rxfree_prod     (rxfree_prod),
    .rxfree_doorbell (rxfree_doorbell),
    .rxfree_cons     (rxfree_cons),
    .rxdone_base     (rxdone_base),
    .rxdone_size     (rxdone_size),
    .rxdone_prod     (rxdone_prod),
    .rxdone_cons     (rxdone_cons),
    .txreq_valid     (txreq_valid),
    .txreq_ready     (txreq_ready),
    .txreq_conn      (txreq_conn),
    .rxfree_valid    (rxfree_valid),
    .rxfree_ready    (rxfree_ready),
    .rxfree_addr     (rxfree_addr),
    .rxfree_empty    (rxfree_empty),
    .desc_req_valid  (desc_req_valid),
    .desc_req_ready  (desc_req_ready),
    .desc_req_addr   (desc_req_addr),
    .desc_req_beats  (desc_req_beats),
    .desc_req_tag    (desc_req_tag),
    .desc_rsp_valid  (desc_rsp_valid),
    .desc_rsp_data   (desc_rsp_data),
    .desc_rsp_last   (desc_rsp_last),
    .desc_rsp_tag    (desc_rsp_tag),
    .desc_rsp_error  (desc_rsp_error),
    .pr_req_valid    (pr_req_valid),
    .pr_req_ready    (pr_req_ready),
    .pr_req_addr     (pr_req_addr),
    .pr_req_beats    (pr_req_beats),
    .pr_rsp_valid    (pr_rsp_valid),
    .pr_rsp_data     (pr_rsp_data),
    .pr_rsp_last     (pr_rsp_last),
    .pr_rsp_error    (pr_rsp_error),
    .txdone_valid    (txdone_valid),
    .txdone_ready    (txdone_ready),
    .txdone_entry    (txdone_entry),
    .rxw_valid       (rxw_valid),
    .rxw_ready       (rxw_ready),
    .rxw_done        (rxw_done),
    .rxw_conn        (rxw_conn),
    .rxw_addr        (rxw_addr),
    .rxw_beats       (rxw_beats),
    .rxw_data_valid  (rxw_data_valid),
    .rxw_data_ready  (rxw_data_ready),
    .rxw_data        (rxw_data),
    .axi_awid        (axi_awid),
    .axi_awaddr      (axi_awaddr),
    .axi_awlen       (axi_awlen),
    .axi_awsize      (axi_awsize),
    .axi_awburst     (axi_awburst),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_wlast       (axi_wlast),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_bid         (axi_bid),
    .axi_bresp       (axi_bresp),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_arid        (axi_arid),
    .axi_araddr      (axi_araddr),
    .axi_arlen       (axi_arlen),
    .axi_arsize      (axi_arsize),
    .axi_arburst     (axi_arburst),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_rid         (axi_rid),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .axi_rlast       (axi_rlast),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .event_tx_done   (event_tx_done),
    .event_rx_done   (event_rx_done),
    .event_axi_error (event_axi_error)
  );

  assign units_ready = rx_buffer_ready & lookup_ready & reasm_state_ready & seg_state_ready & shaper_ready;

  register_file u_regs (
    .rst_n               (rst_n),
    .clk_core            (clk_core),
    .rst_core_n          (rst_core_n),
    .clk_mgmt            (clk_mgmt_muxed),
    .rst_mgmt_n          (rst_mgmt_n),
    .line_edge_next      (line_edge_next),
    .scan_en             (scan_en),
    .reg_req             (reg_req),
    .reg_we              (reg_we),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_ack             (reg_ack),
    .reg_rdata           (reg_rdata),
    .units_ready         (units_ready),
    .core_ready          (core_ready),
    .tx_enable           (tx_enable),
    .rx_enable           (rx_enable),
    .port_nni            (port_nni),
    .txreq_base          (txreq_base),
    .txreq_size          (txreq_size),
    .txreq_prod          (txreq_prod),
    .txreq_doorbell      (txreq_doorbell),
    .txreq_cons          (txreq_cons),
    .txdone_base         (txdone_base),
    .txdone_size         (txdone_size),
    .txdone_prod         (txdone_prod),
    .txdone_cons         (txdone_cons),
    .rxfree_base         (rxfree_base),
    .rxfree_size         (rxfree_size),
    .rxfree_prod         (rxfree_prod),
    .rxfree_doorbell     (rxfree_doorbell),
    .rxfree_cons         (rxfree_cons),
    .rxdone_base         (rxdone_base),
    .rxdone_size         (rxdone_size),
    .rxdone_prod         (rxdone_prod),
    .rxdone_cons         (rxdone_cons),
    .txq_base            (txq_base),
    .rx_buf_cells        (rx_buf_cells),
    .rx_max_pdu          (rx_max_pdu),
    .rx_cmd_valid        (rx_cmd_valid),
    .rx_cmd_ready        (rx_cmd_ready),
    .tx_cmd_valid        (tx_cmd_valid),
    .tx_cmd_ready        (tx_cmd_ready),
    .cmd_code            (cmd_code),
    .cmd_arg0            (cmd_arg0),
    .cmd_arg1            (cmd_arg1),
    .cmd_arg2            (cmd_arg2),
    .lookup_done_valid   (lookup_done_valid),
    .lookup_done_status  (lookup_done_status),
    .lookup_done_result  (lookup_done_result),
    .rx_done_valid       (reasm_done_valid),
    .rx_done_status      (reasm_done_status),
    .rx_done_result0     (reasm_done_result0),
    .rx_done_result1     (reasm_done_result1),
    .rx_done_result2     (reasm_done_result2),
    .tx_done_valid       (seg_done_valid),
    .tx_done_status      (seg_done_status),
    .tx_done_result0     (seg_done_result0),
    .tx_done_result1     (seg_done_result1),
    .tx_done_result2     (seg_done_result2),
    .count_rx_cell0      (count_rx_cell0),
    .count_rx_cell1      (count_rx_cell1),
    .count_rx_pdu        (count_rx_pdu),
    .count_crc_error     (count_crc_error),
    .count_length_error  (count_length_error),
    .count_oversize      (count_oversize),
    .count_no_match      (count_no_match),
    .count_nobuf         (count_nobuf),
    .count_oam           (count_oam),
    .count_tx_pdu        (count_tx_pdu),
    .count_tx_abort      (count_tx_abort),
    .event_tx_done       (event_tx_done),
    .event_rx_done       (event_rx_done),
    .event_axi_error     (event_axi_error),
    .line_tx_cell0       (tx0_cell_done),
    .line_tx_cell1       (tx1_cell_done),
    .line_rx_cut0        (rx0_cell_cut),
    .line_rx_cut1        (rx1_cell_cut),
    .reasm_writeback_max (reasm_writeback_max),
    .seg_writeback_max   (seg_writeback_max),
    .irq                 (irq)
  );

  // scan outputs until the chains are stitched
  assign scan_out = 8'h00;

endmodule
