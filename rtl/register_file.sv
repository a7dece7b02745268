module register_file (
  input  logic         rst_n,
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_mgmt,
  input  logic         rst_mgmt_n,
  input  logic         line_edge_next,
  input  logic         scan_en,

  // register port, clk_mgmt
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // readiness of the units after the reset sweep
  input  logic         units_ready,
  output logic         core_ready,

  // configuration
  output logic         tx_enable,
  output logic         rx_enable,
  output logic [1:0]   port_nni,
  output logic [31:0]  txreq_base,
  output logic [3:0]   txreq_size,
  output logic [11:0]  txreq_prod,
  output logic         txreq_doorbell,
  input  logic [11:0]  txreq_cons,
  output logic [31:0]  txdone_base,
  output logic [3:0]   txdone_size,
  input  logic [11:0]  txdone_prod,
  output logic [11:0]  txdone_cons,
  output logic [31:0]  rxfree_base,
  output logic [3:0]   rxfree_size,
  output logic [11:0]  rxfree_prod,
  output logic         rxfree_doorbell,
  input  logic [11:0]  rxfree_cons,
  output logic [31:0]  rxdone_base,
  output logic [3:0]   rxdone_size,
  input  logic [11:0]  rxdone_prod,
  output logic [11:0]  rxdone_cons,
  output logic [31:0]  txq_base,
  output logic [7:0]   rx_buf_cells,
  output logic [15:0]  rx_max_pdu,

  // commands to the receive path (codes 1 to 6)
  output logic         rx_cmd_valid,
  input  logic         rx_cmd_ready,
  // commands to segmentation (codes 7 to 9)
  output logic         tx_cmd_valid,
  input  logic         tx_cmd_ready,
  output logic [3:0]   cmd_code,
  output logic [31:0]  cmd_arg0,
  output logic [31:0]  cmd_arg1,
  output logic [31:0]  cmd_arg2,

  // command completions (one command is outstanding at a time)
  input  logic         lookup_done_valid,
  input  logic [3:0]   lookup_done_status,
  input  logic [31:0]  lookup_done_result,
  input  logic         rx_done_valid,
  input  logic [3:0]   rx_done_status,
  input  logic [31:0]  rx_done_result0,
  input  logic [31:0]  rx_done_result1,
  input  logic [31:0]  rx_done_result2,
  input  logic         tx_done_valid,
  input  logic [3:0]   tx_done_status,
  input  logic [31:0]  tx_done_result0,
  input  logic [31:0]  tx_done_result1,
  input  logic [31:0]  tx_done_result2,

  // events for counters and interrupts, clk_core pulses
  input  logic         count_rx_cell0,
  input  logic         count_rx_cell1,
  input  logic         count_rx_pdu,
  input  logic         count_crc_error,
  input  logic         count_length_error,
  input  logic         count_oversize,
  input  logic         count_no_match,
  input  logic         count_nobuf,
  input  logic         count_oam,
  input  logic         count_tx_pdu,
  input  logic         count_tx_abort,
  input  logic         event_tx_done,
  input  logic         event_rx_done,
  input  logic         event_axi_error,
  // clk_line pulses, taken with line_edge_next
  input  logic         line_tx_cell0,
  input  logic         line_tx_cell1,
  input  logic         line_rx_cut0,
  input  logic         line_rx_cut1,
  // worst write-back latency of each state store
  input  logic [7:0]   reasm_writeback_max,
  input  logic [7:0]   seg_writeback_max,

  output logic         irq
);

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_LOAD,
    PORT_WAIT,
    PORT_ACK
  } port_step_t;

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_DECODE,
    ACCESS_READ,
    ACCESS_ACK
  } access_step_t;

  // register word addresses
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CONTROL = 10'h001;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_IRQ_STATUS = 10'h003;
  localparam logic [9:0] ADDR_IRQ_ENABLE = 10'h004;
  localparam logic [9:0] ADDR_IRQ_MODERATION = 10'h005;
  localparam logic [9:0] ADDR_REVISION = 10'h006;
  localparam logic [9:0] ADDR_TXREQ_BASE = 10'h008;
  localparam logic [9:0] ADDR_TXREQ_SIZE = 10'h009;
  localparam logic [9:0] ADDR_TXREQ_PROD = 10'h00a;
  localparam logic [9:0] ADDR_TXREQ_CONS = 10'h00b;
  localparam logic [9:0] ADDR_TXDONE_BASE = 10'h00c;
  localparam logic [9:0] ADDR_TXDONE_SIZE = 10'h00d;
  localparam logic [9:0] ADDR_TXDONE_PROD = 10'h00e;
  localparam logic [9:0] ADDR_TXDONE_CONS = 10'h00f;
  localparam logic [9:0] ADDR_RXFREE_BASE = 10'h010;
  localparam logic [9:0] ADDR_RXFREE_SIZE = 10'h011;
  localparam logic [9:0] ADDR_RXFREE_PROD = 10'h012;
  localparam logic [9:0] ADDR_RXFREE_CONS = 10'h013;
  localparam logic [9:0] ADDR_RXDONE_BASE = 10'h014;
  localparam logic [9:0] ADDR_RXDONE_SIZE = 10'h015;
  localparam logic [9:0] ADDR_RXDONE_PROD = 10'h016;
  localparam logic [9:0] ADDR_RXDONE_CONS = 10'h017;
  localparam logic [9:0] ADDR_TXQ_BASE = 10'h018;
  localparam logic [9:0] ADDR_RX_BUF_CELLS = 10'h019;
  localparam logic [9:0] ADDR_RX_MAX_PDU = 10'h01a;
  localparam logic [9:0] ADDR_CMD_ARG0 = 10'h020;
  localparam logic [9:0] ADDR_CMD_ARG1 = 10'h021;
  localparam logic [9:0] ADDR_CMD_ARG2 = 10'h022;
  localparam logic [9:0] ADDR_CMD = 10'h023;
  localparam logic [9:0] ADDR_CMD_STATUS = 10'h024;
  localparam logic [9:0] ADDR_CMD_RESULT0 = 10'h025;
  localparam logic [9:0] ADDR_CMD_RESULT1 = 10'h026;
  localparam logic [9:0] ADDR_CMD_RESULT2 = 10'h027;

  localparam int COUNTERS = 17;

  // management side of the handshake
  port_step_t  port_step;
  logic        req_level;
  logic        ack_sync;
  logic        core_alive;
  logic        hold_load;
  logic        hold_clk;
  logic        hold_we;
  logic [9:0]  hold_addr;
  logic [31:0] hold_wdata;
  logic        rdata_load;
  logic        rdata_clk;

  // core side of the handshake
  access_step_t access_step;
  logic         req_sync;
  logic         ack_level;
  logic         access_clk;
  logic         access_we;
  logic [9:0]   access_addr;
  logic [31:0]  access_wdata;
  logic         read_clk;
  logic [31:0]  read_data;
  logic         write_strobe;
  logic [31:0]  local_data;
  logic [31:0]  counter_data;

  // registers
  logic [3:0]   control;
  logic [3:0]   irq_status;
  logic [3:0]   irq_enable;
  logic [3:0]   irq_events;
  logic [15:0]  moderation;
  logic         tx_done_set;
  logic         rx_done_set;
  logic [28:0]  txreq_base_value;
  logic [28:0]  txdone_base_value;
  logic [28:0]  rxfree_base_value;
  logic [28:0]  rxdone_base_value;
  logic [23:0]  txq_base_value;
  logic         command_pending;
  logic [3:0]   command;
  logic         cmd_busy;
  logic [3:0]   cmd_status;
  logic         cmd_overrun;
  logic         cmd_complete;
  logic [3:0]   complete_status;
  logic [95:0]  complete_result;
  logic [95:0]  cmd_result;
  logic         results_clk;
  logic         command_write;

  // counter events
  logic [14:0][1:0]          increment;
  logic [COUNTERS-1:0][31:0] counter;
  logic                      rx_drop;

  function automatic logic written(input logic [9:0] word);
    return write_strobe && (access_addr == word);
  endfunction

  // management side: hold the request for the core, then wait for its acknowledge; the
  // acknowledge synchronizer resets to 1, so after mgmt_rst_n a stale acknowledge is waited out
  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (clk_mgmt),
    .rst_n (rst_mgmt_n),
    .d     (ack_level),
    .q     (ack_sync)
  );

  // rst_n is taken here as data rather than as a clear, so that port_step, req_level, reg_ack
  // and the reg_rdata gate all see the core reset at the same clk_mgmt edge
  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_core_alive_sync (
    .clk   (clk_mgmt),
    .rst_n (rst_mgmt_n),
    .d     (rst_n),
    .q     (core_alive)
  );

  assign hold_load = (port_step == PORT_IDLE) && reg_req && !ack_sync;
  assign rdata_load = (port_step == PORT_WAIT) && ack_sync && core_alive;

  always_ff @(posedge clk_mgmt or negedge rst_mgmt_n) begin
    if (!rst_mgmt_n) begin
      port_step <= PORT_IDLE;
      req_level <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      case (port_step)
        PORT_IDLE: begin
          if (hold_load) begin
            port_step <= PORT_LOAD;
          end
        end
        PORT_LOAD: begin
          req_level <= 1'b1;
          port_step <= PORT_WAIT;
        end
        PORT_WAIT: begin
          if (ack_sync && core_alive) begin
            req_level <= 1'b0;
            reg_ack <= 1'b1;
            port_step <= PORT_ACK;
          end
        end
        default: begin
          if (!reg_req) begin
            reg_ack <= 1'b0;
            port_step <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  // the request is held a cycle before req_level rises, so the core never samples it changing
  clock_gate u_hold_gate (
    .clk         (clk_mgmt),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gclk        (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_we <= reg_we;
    hold_addr <= reg_addr[11:2];
    hold_wdata <= reg_wdata;
  end

  clock_gate u_rdata_gate (
    .clk         (clk_mgmt),
    .enable      (rdata_load),
    .test_enable (scan_en),
    .gclk        (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge rst_mgmt_n) begin
    if (!rst_mgmt_n) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= read_data;
    end
  end

  // core side: one access per rising req_level, after core_ready
  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_req_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (req_level),
    .q     (req_sync)
  );

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= units_ready;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      access_step <= ACCESS_IDLE;
      ack_level <= 1'b0;
    end else begin
      case (access_step)
        ACCESS_IDLE: begin
          if (req_sync && core_ready) begin
            access_step <= ACCESS_DECODE;
          end
        end
        ACCESS_DECODE: begin
          access_step <= ACCESS_READ;
        end
        ACCESS_READ: begin
          ack_level <= 1'b1;
          access_step <= ACCESS_ACK;
        end
        default: begin
          if (!req_sync) begin
            ack_level <= 1'b0;
            access_step <= ACCESS_IDLE;
          end
        end
      endcase
    end
  end

  clock_gate u_access_gate (
    .clk         (clk_core),
    .enable      ((access_step == ACCESS_IDLE) && req_sync && core_ready),
    .test_enable (scan_en),
    .gclk        (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_we <= hold_we;
    access_addr <= hold_addr;
    access_wdata <= hold_wdata;
  end

  assign write_strobe = (access_step == ACCESS_DECODE) && access_we;

  // read data, held unreset so that a core reset never changes what the management side captures
  clock_gate u_read_gate (
    .clk         (clk_core),
    .enable      (access_step == ACCESS_READ),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  always_comb begin
    local_data = '0;
    case (access_addr[5:0])
      ADDR_ID[5:0]: local_data = 32'h4453_4152;
      ADDR_CONTROL[5:0]: local_data = {28'd0, control};
      ADDR_STATUS[5:0]: local_data = {30'd0, cmd_busy, 1'b1};
      ADDR_IRQ_STATUS[5:0]: local_data = {28'd0, irq_status};
      ADDR_IRQ_ENABLE[5:0]: local_data = {28'd0, irq_enable};
      ADDR_IRQ_MODERATION[5:0]: local_data = {16'd0, moderation};
      ADDR_REVISION[5:0]: local_data = 32'h0000_0103;
      ADDR_TXREQ_BASE[5:0]: local_data = {txreq_base_value, 3'd0};
      ADDR_TXREQ_SIZE[5:0]: local_data = {28'd0, txreq_size};
      ADDR_TXREQ_PROD[5:0]: local_data = {20'd0, txreq_prod};
      ADDR_TXREQ_CONS[5:0]: local_data = {20'd0, txreq_cons};
      ADDR_TXDONE_BASE[5:0]: local_data = {txdone_base_value, 3'd0};
      ADDR_TXDONE_SIZE[5:0]: local_data = {28'd0, txdone_size};
      ADDR_TXDONE_PROD[5:0]: local_data = {20'd0, txdone_prod};
      ADDR_TXDONE_CONS[5:0]: local_data = {20'd0, txdone_cons};
      ADDR_RXFREE_BASE[5:0]: local_data = {rxfree_base_value, 3'd0};
      ADDR_RXFREE_SIZE[5:0]: local_data = {28'd0, rxfree_size};
      ADDR_RXFREE_PROD[5:0]: local_data = {20'd0, rxfree_prod};
      ADDR_RXFREE_CONS[5:0]: local_data = {20'd0, rxfree_cons};
      ADDR_RXDONE_BASE[5:0]: local_data = {rxdone_base_value, 3'd0};
      ADDR_RXDONE_SIZE[5:0]: local_data = {28'd0, rxdone_size};
      ADDR_RXDONE_PROD[5:0]: local_data = {20'd0, rxdone_prod};
      ADDR_RXDONE_CONS[5:0]: local_data = {20'd0, rxdone_cons};
      ADDR_TXQ_BASE[5:0]: local_data = {txq_base_value, 8'd0};
      ADDR_RX_BUF_CELLS[5:0]: local_data = {24'd0, rx_buf_cells};
      ADDR_RX_MAX_PDU[5:0]: local_data = {16'd0, rx_max_pdu};
      ADDR_CMD_ARG0[5:0]: local_data = cmd_arg0;
      ADDR_CMD_ARG1[5:0]: local_data = cmd_arg1;
      ADDR_CMD_ARG2[5:0]: local_data = cmd_arg2;
      ADDR_CMD[5:0]: local_data = {28'd0, command};
      ADDR_CMD_STATUS[5:0]: local_data = {23'd0, cmd_overrun, cmd_status, 3'd0, cmd_busy};
      ADDR_CMD_RESULT0[5:0]: local_data = cmd_result[31:0];
      ADDR_CMD_RESULT1[5:0]: local_data = cmd_result[63:32];
      ADDR_CMD_RESULT2[5:0]: local_data = cmd_result[95:64];
      default: local_data = '0;
    endcase
  end

  assign counter_data = counter[access_addr[4:0]];

  always_ff @(posedge read_clk) begin
    if (access_addr[9:6] == 4'd0) begin
      read_data <= local_data;
    end else if ((access_addr[9:6] == 4'd1) && (access_addr[5:0] < 6'(COUNTERS))) begin
      read_data <= counter_data;
    end else begin
      read_data <= '0;
    end
  end

  // control and interrupt registers
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      control <= '0;
      irq_enable <= '0;
      irq_status <= '0;
      irq <= 1'b0;
    end else begin
      if (written(ADDR_CONTROL)) begin
        control <= access_wdata[3:0];
      end
      if (written(ADDR_IRQ_ENABLE)) begin
        irq_enable <= access_wdata[3:0];
      end
      if (written(ADDR_IRQ_STATUS)) begin
        irq_status <= (irq_status & ~access_wdata[3:0]) | irq_events;
      end else begin
        irq_status <= irq_status | irq_events;
      end
      irq <= |(irq_status & irq_enable);
    end
  end

  // interrupt moderation of the done events
  config_register #(
    .WIDTH (16)
  ) u_moderation (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .scan_en    (scan_en),
    .write      (written(ADDR_IRQ_MODERATION)),
    .wdata      (access_wdata[15:0]),
    .value      (moderation)
  );

  irq_moderation u_tx_moderation (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .scan_en     (scan_en),
    .count_limit (moderation[7:0]),
    .time_limit  (moderation[15:8]),
    .done_event  (event_tx_done),
    .done_set    (tx_done_set)
  );

  irq_moderation u_rx_moderation (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .scan_en     (scan_en),
    .count_limit (moderation[7:0]),
    .time_limit  (moderation[15:8]),
    .done_event  (event_rx_done),
    .done_set    (rx_done_set)
  );

  assign tx_enable = control[0];
  assign rx_enable = control[1];
  assign port_nni = control[3:2];

  // ring registers; base and size are written only while their side is disabled
  config_register #(
    .WIDTH (29)
  ) u_txreq_base (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .scan_en    (scan_en),
    .write      (written(ADDR_TXREQ_BASE) && !tx_enable),
    .wdata      (access_wdata[31:3]),
    .value      (txreq_base_value)
  );

  config_register #(
    .WIDTH (12)
  ) u_txreq_prod (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .scan_en    (scan_en),
    .write      (written(ADDR_TXREQ_PROD)),
    .wdata      (access_wdata[11:0]),
    .value      (txreq_prod)
  );

  config_register #(
    .WIDTH (29)
  ) u_txdone_base (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .scan_en    (scan_en),
    .write      (written(ADDR_TXDONE_BASE) && !tx_enable),
    .wdata      (access_wdata[31:3]),
    .value      (txdone_base_value)
  );

  config_register #(
    .WIDTH (12)
  ) u_txdone_cons (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .scan_en    (scan_en),
    .write      (written(ADDR_TXDONE_CONS)),
    .wdata      (access_wdata[11:0]),
    .value      (txdone_cons)
  );

  config_register #(
    .WIDTH (29)
  ) u_rxfree_base (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .scan_en    (scan_en),
    .write      (written(ADDR_RXFREE_BASE) && !rx_enable),
    .wdata      (access_wdata[31:3]),
    .value      (rxfree_base_value)
  );

  config_register #(
    .WIDTH (12)
  ) u_rxfree_prod (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .scan_en    (scan_en),
    .write      (written(ADDR_RXFREE_PROD)),
    .wdata      (access_wdata[11:0]),
    .value      (rxfree_prod)
  );

  config_register #(
    .WIDTH (29)
  ) u_rxdone_base (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .scan_en    (scan_en),
    .write      (written(ADDR_RXDONE_BASE) && !rx_enable),
    .wdata      (access_wdata[31:3]),
    .value      (rxdone_base_value)
  );

  config_register #(
    .WIDTH (12)
  ) u_rxdone_cons (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .scan_en    (scan_en),
    .write      (written(ADDR_RXDONE_CONS)),
    .wdata      (access_wdata[11:0]),
    .value      (rxdone_cons)
  );

  assign txreq_base = {txreq_base_value, 3'd0};
  assign txdone_base = {txdone_base_value, 3'd0};
  assign rxfree_base = {rxfree_base_value, 3'd0};
  assign rxdone_base = {rxdone_base_value, 3'd0};

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      txreq_size <= '0;
      txdone_size <= '0;
      rxfree_size <= '0;
      rxdone_size <= '0;
      txreq_doorbell <= 1'b0;
      rxfree_doorbell <= 1'b0;
    end else begin
      if (written(ADDR_TXREQ_SIZE) && !tx_enable) begin
        txreq_size <= access_wdata[3:0];
      end
      if (written(ADDR_TXDONE_SIZE) && !tx_enable) begin
        txdone_size <= access_wdata[3:0];
      end
      if (written(ADDR_RXFREE_SIZE) && !rx_enable) begin
        rxfree_size <= access_wdata[3:0];
      end
      if (written(ADDR_RXDONE_SIZE) && !rx_enable) begin
        rxdone_size <= access_wdata[3:0];
      end
      txreq_doorbell <= written(ADDR_TXREQ_PROD);
      rxfree_doorbell <= written(ADDR_RXFREE_PROD);
    end
  end

  // data path configuration
  config_register #(
    .WIDTH (24)
  ) u_txq_base (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .scan_en    (scan_en),
    .write      (written(ADDR_TXQ_BASE)),
    .wdata      (access_wdata[31:8]),
    .value      (txq_base_value)
  );

  config_register #(
    .WIDTH (8)
  ) u_rx_buf_cells (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .scan_en    (scan_en),
    .write      (written(ADDR_RX_BUF_CELLS)),
    .wdata      (access_wdata[7:0]),
    .value      (rx_buf_cells)
  );

  config_register #(
    .WIDTH       (16),
    .RESET_VALUE (16'hffff)
  ) u_rx_max_pdu (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .scan_en    (scan_en),
    .write      (written(ADDR_RX_MAX_PDU)),
    .wdata      (access_wdata[15:0]),
    .value      (rx_max_pdu)
  );

  assign txq_base = {txq_base_value, 8'd0};

  // command arguments hold still while a unit has not yet taken the command
  assign command_pending = rx_cmd_valid || tx_cmd_valid;

  config_register u_cmd_arg0 (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .scan_en    (scan_en),
    .write      (written(ADDR_CMD_ARG0) && !command_pending),
    .wdata      (access_wdata),
    .value      (cmd_arg0)
  );

  config_register u_cmd_arg1 (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .scan_en    (scan_en),
    .write      (written(ADDR_CMD_ARG1) && !command_pending),
    .wdata      (access_wdata),
    .value      (cmd_arg1)
  );

  config_register u_cmd_arg2 (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .scan_en    (scan_en),
    .write      (written(ADDR_CMD_ARG2) && !command_pending),
    .wdata      (access_wdata),
    .value      (cmd_arg2)
  );

  // command dispatch: codes 1 to 6 to the receive path, 7 to 9 to segmentation
  assign command_write = written(ADDR_CMD);
  assign cmd_code = command;

  always_comb begin
    cmd_complete = 1'b0;
    complete_status = tx_done_status;
    complete_result = {tx_done_result2, tx_done_result1, tx_done_result0};
    if ((command >= 4'd1) && (command <= 4'd3)) begin
      cmd_complete = lookup_done_valid;
      complete_status = lookup_done_status;
      complete_result = {64'd0, lookup_done_result};
    end else if ((command >= 4'd4) && (command <= 4'd6)) begin
      cmd_complete = rx_done_valid;
      complete_status = rx_done_status;
      complete_result = {rx_done_result2, rx_done_result1, rx_done_result0};
    end else if ((command >= 4'd7) && (command <= 4'd9)) begin
      cmd_complete = tx_done_valid;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      command <= '0;
      cmd_busy <= 1'b0;
      cmd_status <= '0;
      cmd_overrun <= 1'b0;
      rx_cmd_valid <= 1'b0;
      tx_cmd_valid <= 1'b0;
    end else begin
      if (rx_cmd_ready) begin
        rx_cmd_valid <= 1'b0;
      end
      if (tx_cmd_ready) begin
        tx_cmd_valid <= 1'b0;
      end

      if (cmd_busy && cmd_complete) begin
        cmd_busy <= 1'b0;
        cmd_status <= complete_status;
      end

      // an unknown code completes at once with status 15
      if (command_write) begin
        if (cmd_busy) begin
          cmd_overrun <= 1'b1;
        end else begin
          command <= access_wdata[3:0];
          cmd_overrun <= 1'b0;
          if ((access_wdata[3:0] >= 4'd1) && (access_wdata[3:0] <= 4'd6)) begin
            rx_cmd_valid <= 1'b1;
            cmd_busy <= 1'b1;
          end else if ((access_wdata[3:0] >= 4'd7) && (access_wdata[3:0] <= 4'd9)) begin
            tx_cmd_valid <= 1'b1;
            cmd_busy <= 1'b1;
          end else begin
            cmd_status <= 4'hf;
          end
        end
      end
    end
  end

  clock_gate u_results_gate (
    .clk         (clk_core),
    .enable      (cmd_busy && cmd_complete),
    .test_enable (scan_en),
    .gclk        (results_clk)
  );

  always_ff @(posedge results_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cmd_result <= '0;
    end else begin
      cmd_result <= complete_result;
    end
  end

  // counter events, registered once; line pulses are taken at the line clock edge
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      increment <= '0;
      irq_events <= '0;
    end else begin
      increment[0] <= {1'b0, count_rx_cell0};
      increment[1] <= {1'b0, count_rx_cell1};
      increment[2] <= {1'b0, line_edge_next && line_tx_cell0};
      increment[3] <= {1'b0, line_edge_next && line_tx_cell1};
      increment[4] <= {1'b0, count_rx_pdu};
      increment[5] <= {1'b0, count_tx_pdu};
      increment[6] <= {1'b0, count_crc_error};
      increment[7] <= {1'b0, count_length_error};
      increment[8] <= {1'b0, count_oversize};
      increment[9] <= {1'b0, count_no_match};
      increment[10] <= {1'b0, count_nobuf};
      increment[11] <= {1'b0, count_oam};
      increment[12] <= {1'b0, count_tx_abort};
      increment[13] <= {1'b0, event_axi_error};
      increment[14] <= 2'(line_edge_next && line_rx_cut0) + 2'(line_edge_next && line_rx_cut1);
      irq_events <= {rx_drop, event_axi_error, rx_done_set, tx_done_set};
    end
  end

  assign rx_drop = count_no_match || count_nobuf || count_oam || (line_edge_next && (line_rx_cut0 || line_rx_cut1));

  // counter 16 counts the events in increment[14]
  for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
    if ((k != 14) && (k != 15)) begin : g_events
      event_counter u_counter (
        .clk_core   (clk_core),
        .rst_core_n (rst_core_n),
        .scan_en    (scan_en),
        .increment  (increment[(k == 16) ? 14 : k]),
        .value      (counter[k])
      );
    end
  end

  // the write-back maxima are kept by the state stores
  assign counter[14] = {24'd0, reasm_writeback_max};
  assign counter[15] = {24'd0, seg_writeback_max};

  // the byte offset of reg_addr is ignored
  logic unused;

  assign unused = ^reg_addr[1:0];

endmodule
