`timescale 1ns/1ps

module dubhe_sar_tb;
  import sar_ref_model::*;
  import sar_tests::*;

  // clocks and resets

  string test_name;
  int seed;
  logic clk_core;
  logic clk_mgmt;
  logic rst_n;
  logic mgmt_rst_n;

  // block ports
  logic [7:0]  utp0_tx_data;
  logic        utp0_tx_soc;
  logic        utp0_tx_enb_n;
  logic        utp0_tx_clav;
  logic [7:0]  utp0_rx_data;
  logic        utp0_rx_soc;
  logic        utp0_rx_enb_n;
  logic        utp0_rx_clav;
  logic [7:0]  utp1_tx_data;
  logic        utp1_tx_soc;
  logic        utp1_tx_enb_n;
  logic        utp1_tx_clav;
  logic [7:0]  utp1_rx_data;
  logic        utp1_rx_soc;
  logic        utp1_rx_enb_n;
  logic        utp1_rx_clav;
  logic        utp_clk;
  logic [3:0]  axi_awid;
  logic [31:0] axi_awaddr;
  logic [7:0]  axi_awlen;
  logic [2:0]  axi_awsize;
  logic [1:0]  axi_awburst;
  logic        axi_awvalid;
  logic        axi_awready;
  logic [63:0] axi_wdata;
  logic [7:0]  axi_wstrb;
  logic        axi_wlast;
  logic        axi_wvalid;
  logic        axi_wready;
  logic [3:0]  axi_bid;
  logic [1:0]  axi_bresp;
  logic        axi_bvalid;
  logic        axi_bready;
  logic [3:0]  axi_arid;
  logic [31:0] axi_araddr;
  logic [7:0]  axi_arlen;
  logic [2:0]  axi_arsize;
  logic [1:0]  axi_arburst;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [3:0]  axi_rid;
  logic [63:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_rlast;
  logic        axi_rvalid;
  logic        axi_rready;
  logic        irq;
  logic        reg_req;
  logic        reg_we;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        tx_work0;
  logic        tx_work1;

  dubhe_sar dut (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .clk_mgmt      (clk_mgmt),
    .mgmt_rst_n    (mgmt_rst_n),
    .utp0_tx_data  (utp0_tx_data),
    .utp0_tx_soc   (utp0_tx_soc),
    .utp0_tx_enb_n (utp0_tx_enb_n),
    .utp0_tx_clav  (utp0_tx_clav),
    .utp0_rx_data  (utp0_rx_data),
    .utp0_rx_soc   (utp0_rx_soc),
    .utp0_rx_enb_n (utp0_rx_enb_n),
    .utp0_rx_clav  (utp0_rx_clav),
    .utp1_tx_data  (utp1_tx_data),
    .utp1_tx_soc   (utp1_tx_soc),
    .utp1_tx_enb_n (utp1_tx_enb_n),
    .utp1_tx_clav  (utp1_tx_clav),
    .utp1_rx_data  (utp1_rx_data),
    .utp1_rx_soc   (utp1_rx_soc),
    .utp1_rx_enb_n (utp1_rx_enb_n),
    .utp1_rx_clav  (utp1_rx_clav),
    .utp_clk       (utp_clk),
    .axi_awid      (axi_awid),
    .axi_awaddr    (axi_awaddr),
    .axi_awlen     (axi_awlen),
    .axi_awsize    (axi_awsize),
    .axi_awburst   (axi_awburst),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wlast     (axi_wlast),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_bid       (axi_bid),
    .axi_bresp     (axi_bresp),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_arid      (axi_arid),
    .axi_araddr    (axi_araddr),
    .axi_arlen     (axi_arlen),
    .axi_arsize    (axi_arsize),
    .axi_arburst   (axi_arburst),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_rid       (axi_rid),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rlast     (axi_rlast),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .irq           (irq),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  axi_host_model host (
    .clk     (clk_core),
    .rst_n   (rst_n),
    .awid    (axi_awid),
    .awaddr  (axi_awaddr),
    .awlen   (axi_awlen),
    .awsize  (axi_awsize),
    .awburst (axi_awburst),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .wlast   (axi_wlast),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .bid     (axi_bid),
    .bresp   (axi_bresp),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .arid    (axi_arid),
    .araddr  (axi_araddr),
    .arlen   (axi_arlen),
    .arsize  (axi_arsize),
    .arburst (axi_arburst),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .rid     (axi_rid),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready)
  );

  utopia_phy_model phy0 (
    .clk_core   (clk_core),
    .utp_clk    (utp_clk),
    .port_index (1'b0),
    .rst_n      (rst_n),
    .tx_data    (utp0_tx_data),
    .tx_soc     (utp0_tx_soc),
    .tx_enb_n   (utp0_tx_enb_n),
    .tx_clav    (utp0_tx_clav),
    .rx_data    (utp0_rx_data),
    .rx_soc     (utp0_rx_soc),
    .rx_enb_n   (utp0_rx_enb_n),
    .rx_clav    (utp0_rx_clav),
    .tx_work    (tx_work0)
  );

  utopia_phy_model phy1 (
    .clk_core   (clk_core),
    .utp_clk    (utp_clk),
    .port_index (1'b1),
    .rst_n      (rst_n),
    .tx_data    (utp1_tx_data),
    .tx_soc     (utp1_tx_soc),
    .tx_enb_n   (utp1_tx_enb_n),
    .tx_clav    (utp1_tx_clav),
    .rx_data    (utp1_rx_data),
    .rx_soc     (utp1_rx_soc),
    .rx_enb_n   (utp1_rx_enb_n),
    .rx_clav    (utp1_rx_clav),
    .tx_work    (tx_work1)
  );

  reg_host regs (
    .clk_mgmt   (host_clk),
    .mgmt_rst_n (mgmt_rst_n),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata)
  );

  // transmit work that the block can be blamed for: posted at least 20 us ago
  always @(negedge utp_clk) begin
    tx_work0 <= sar_model::tx_mature_work(0, phy0.line_cycle, 400);
    tx_work1 <= sar_model::tx_mature_work(1, phy1.line_cycle, 400);
    if (sar_link::line_waiters > 0 || !sar_link::edges_on_demand)
      -> line_edge;
  end

  // reset sweep and idle port checks
  longint reset_cycles;
  longint sweep_cycles;
  bit seen_reset;
  logic reg_ack_before;
  bit in_window;
  int window_edges;

  always @(posedge clk_core) begin
    if (rst_n !== 1'b1) begin
      reset_cycles++;
      sweep_cycles = 0;
      seen_reset = 1;
    end else begin
      reset_cycles = 0;
      if (sweep_cycles < 2000)
        sweep_cycles++;
    end
    if (seen_reset && (reset_cycles > 4 || (rst_n === 1'b1 && sweep_cycles <= 1024))) begin
      if ({axi_arvalid, axi_awvalid, axi_wvalid} !== 3'b000)
        sar_model::fail($sformatf("axi valid %b during reset or table sweep", {axi_arvalid, axi_awvalid, axi_wvalid}));
      if ({utp0_rx_enb_n, utp1_rx_enb_n, utp0_tx_enb_n, utp1_tx_enb_n} !== 4'b1111)
        sar_model::fail($sformatf("utopia enables %b during reset or table sweep",
                       {utp0_rx_enb_n, utp1_rx_enb_n, utp0_tx_enb_n, utp1_tx_enb_n}));
    end
    if (seen_reset && reset_cycles > 4 && irq !== 1'b0)
      sar_model::fail("irq not low during reset");
    if (seen_reset && reset_cycles > 4 && test_mode === 1'b0 && utp_clk !== 1'b0)
      sar_model::fail("utp_clk not held low during reset");

    // gated clock counts start again at each rst_n, as the counters and caches do
    sar_link::reset_seen = seen_reset;
    sar_link::reset_cycles = reset_cycles;
    if (seen_reset && rst_n === 1'b1)
      sar_link::released = 1;
    if (rst_n !== 1'b1)
      sar_link::clear_gate_counts();
  end

  // rst_n reaches the clk_mgmt side through a synchronizer, so an access that the core finished just
  // before rst_n fell may still be acknowledged at the first three clk_mgmt edges of the window; a rise
  // is seen one edge after it happens
  always @(posedge clk_mgmt) begin
    in_window = seen_reset && (rst_n !== 1'b1 || sweep_cycles <= 1024);
    window_edges = in_window ? window_edges + 1 : 0;
    if (mgmt_rst_n === 1'b1 && window_edges > 4 && reg_ack === 1'b1 && reg_ack_before !== 1'b1)
      sar_model::fail("reg_ack rose during reset or table sweep");
    if (seen_reset && mgmt_rst_n === 1'b1 && reg_ack === 1'bx)
      sar_model::fail("reg_ack unknown");
    reg_ack_before <= reg_ack;
  end

  // forwarded clock phases never shorter than one core cycle
  realtime utp_rise_time;
  realtime utp_fall_time;

  // shift mode runs utp_clk from clk_core, so its phases are not checked there
  always @(utp_clk) begin
    if (test_mode === 1'b0 && (seen_reset && reset_cycles > 4 || seen_reset && rst_n === 1'b1)) begin
      if (utp_clk === 1'b1) begin
        if (utp_fall_time >= 0 && $realtime - utp_fall_time < sar_link::period_ns * 0.99)
          sar_model::fail($sformatf("utp_clk low for only %0.3f ns", $realtime - utp_fall_time));
        utp_rise_time = $realtime;
        sar_link::utp_pulses++;
      end else if (utp_clk === 1'b0) begin
        if (utp_rise_time >= 0 && $realtime - utp_rise_time < sar_link::period_ns * 0.99)
          sar_model::fail($sformatf("utp_clk high for only %0.3f ns", $realtime - utp_rise_time));
        utp_fall_time = $realtime;
      end else begin
        sar_model::fail("utp_clk unknown after reset");
      end
    end else begin
      utp_rise_time = (utp_clk === 1'b1) ? $realtime : -1.0;
      utp_fall_time = (utp_clk === 1'b0) ? $realtime : -1.0;
    end
  end

  // clocks: clk_mgmt at 40 ns with a phase that is no multiple of the core period
  logic clk_mgmt_free;
  logic host_clk;
  logic mgmt_from_core;
  logic mgmt_pin_on;
  logic line_before;
  int line_step;
  realtime mgmt_fall_time;

  initial begin
    clk_mgmt_free = 1'b0;
    #7.3;
    forever #20.0 clk_mgmt_free = ~clk_mgmt_free;
  end

  // test mode entry and exit
  // The register host moves to clk_core, the clk_mgmt pin stops, and the test sets test_mode on
  // mgmt_switched. The switch falls in a low phase of clk_core where clk_mem, clk_line (and on entry
  // clk_mgmt) are low, a quarter period after the edge so that the edge is judged in the old mode. That
  // low phase is stretched by a period, and the pin restarts at a falling edge of clk_mgmt, so that no
  // clock gets a phase shorter than a core cycle. line_step counts core cycles from a clk_line rise,
  // free-running in test mode, where the dividers go on.
  initial begin
    real half;
    half = 6.25;
    if ($value$plusargs("period_ns=%f", half))
      half = half / 2.0;
    mgmt_from_core = 1'b0;
    mgmt_pin_on = 1'b1;
    line_before = 1'b0;
    line_step = 0;
    mgmt_fall_time = 0.0;
    clk_core = 1'b0;
    forever begin
      #(half) clk_core = 1'b1;
      #(half);
      if (test_mode !== 1'b1) begin
        line_step = (utp_clk === 1'b1 && line_before === 1'b0) ? 0 : (line_step + 1) % 4;
        line_before = utp_clk;
      end else begin
        line_step = (line_step + 1) % 4;
      end
      clk_core = 1'b0;
      if (drive_mgmt_from_core !== mgmt_from_core && line_step == 3 &&
          (mgmt_from_core === 1'b1 || (clk_mgmt_free === 1'b0 && $realtime + half < mgmt_fall_time + 20.0))) begin
        #(0.5 * half);
        mgmt_from_core = drive_mgmt_from_core;
        if (mgmt_from_core)
          mgmt_pin_on = 1'b0;
        -> mgmt_switched;
        #(1.5 * half);
      end
    end
  end

  always @(negedge clk_mgmt_free) begin
    mgmt_fall_time = $realtime;
    if (!mgmt_from_core)
      mgmt_pin_on = 1'b1;
  end

  assign clk_mgmt = mgmt_pin_on ? clk_mgmt_free : 1'b0;
  assign host_clk = mgmt_from_core ? clk_core : clk_mgmt;

  initial begin
    string name;
    name = "workload";
    void'($value$plusargs("test=%s", name));
    #(sar_bench::watchdog_us(name) * 1000.0);
    sar_model::fail($sformatf("watchdog: test %s still running after %0.0f us", name, sar_bench::watchdog_us(name)));
    sar_bench::report();
  end

  // signals the test sequences wait on or drive
  assign rst_n = drive_rst_n;
  assign mgmt_rst_n = drive_mgmt_rst_n;
  assign test_mode = drive_test_mode;

  always @(posedge clk_core) begin
    sar_link::irq_seen = irq;
    sar_link::write_beat_seen = (axi_wvalid === 1'b1 && axi_wready === 1'b1);
    if (sar_link::core_waiters > 0 || !sar_link::edges_on_demand)
      -> core_edge;
  end

  always @(posedge host_clk)
    if (sar_link::mgmt_waiters > 0 || !sar_link::edges_on_demand)
      -> mgmt_edge;

  always @(posedge reg_req)
    -> reg_req_rise;

  always @(posedge reg_ack)
    -> reg_ack_rise;

  always @(posedge utp_clk)
    sar_link::utp_rises++;

  // irq and register handshake edges at the time they happen
  always @(irq) begin
    if (irq === 1'b1) begin
      sar_link::irq_rises++;
      sar_link::irq_rise_time = $realtime;
    end else if (irq === 1'b0 && sar_link::irq_rises > sar_link::irq_falls) begin
      sar_link::irq_falls++;
      sar_link::irq_fall_time = $realtime;
    end
  end

  always @(posedge reg_req)
    sar_link::reg_request_time = $realtime;

  always @(posedge reg_ack)
    sar_link::reg_ack_rise_time = $realtime;

  // top sequence
  initial begin
    real period;
    $timeformat(-9, 1, " ns", 0);
    period = 12.5;
    seed = 1;
    test_name = "workload";
    void'($value$plusargs("period_ns=%f", period));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test_name));
    sar_link::clear();
    sar_link::period_ns = period;
    sar_link::gate_checks = $test$plusargs("gate_checks");
    sar_model::random_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    sar_model::error_count = 0;
    reset_cycles = 0;
    sweep_cycles = 0;
    seen_reset = 0;
    reg_ack_before = 1'b0;
    in_window = 0;
    window_edges = 0;
    utp_rise_time = -1.0;
    utp_fall_time = -1.0;
    tx_work0 = 1'b0;
    tx_work1 = 1'b0;
    // Both resets start high and the clocks run unreset for a while, so that every reset synchronizer
    // has released and then falls with an edge, also in a two-state simulation. Nothing is judged until
    // the first reset.
    drive_rst_n = 1'b1;
    drive_mgmt_rst_n = 1'b1;
    scan_en = 1'b0;
    drive_test_mode = 1'b0;
    drive_mgmt_from_core = 1'b0;
    scan_in = 8'h00;
    sar_bench::init();
    $display("test %s, seed %0d, clk_core period %0.3f ns", test_name, seed, period);
    fork
      sar_bench::host_thread();
    join_none
    repeat (24)
      @(posedge clk_core);
    sar_bench::run(test_name);
  end

endmodule
