`timescale 1ns/1ps

module xcheck_tb;

  // schedule
  localparam int UNRESET_CYCLES = 4;
  localparam int SAMPLE_START_EDGE = 4;
  localparam int RESET_CYCLES = 16;
  localparam int READY_LIMIT_CYCLES = 2000;
  localparam int TAIL_CYCLES = 400;
  localparam int ACK_LIMIT_CYCLES = 100;
  localparam real SAMPLE_DELAY_NS = 2.0;
  localparam real WATCHDOG_NS = 60000.0;
  localparam int REPORT_LIMIT = 20;

  localparam logic [11:0] ADDR_STATUS = 12'h008;

  // clocks and resets
  logic clk_core = 1'b0;
  logic clk_mgmt = 1'b0;
  logic rst_n = 1'b1;
  logic mgmt_rst_n = 1'b1;

  // inputs, all held at idle values
  // With every ready low, a valid flip-flop that misses its reset keeps its x.
  logic        utp0_tx_clav = 1'b0;
  logic [7:0]  utp0_rx_data = 8'h00;
  logic        utp0_rx_soc = 1'b0;
  logic        utp0_rx_clav = 1'b0;
  logic        utp1_tx_clav = 1'b0;
  logic [7:0]  utp1_rx_data = 8'h00;
  logic        utp1_rx_soc = 1'b0;
  logic        utp1_rx_clav = 1'b0;
  logic        axi_awready = 1'b0;
  logic        axi_wready = 1'b0;
  logic [3:0]  axi_bid = 4'h0;
  logic [1:0]  axi_bresp = 2'b00;
  logic        axi_bvalid = 1'b0;
  logic        axi_arready = 1'b0;
  logic [3:0]  axi_rid = 4'h0;
  logic [63:0] axi_rdata = 64'h0;
  logic [1:0]  axi_rresp = 2'b00;
  logic        axi_rlast = 1'b0;
  logic        axi_rvalid = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [11:0] reg_addr = 12'h000;
  logic [31:0] reg_wdata = 32'h0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = 8'h00;

  // outputs
  logic [7:0]  utp0_tx_data;
  logic        utp0_tx_soc;
  logic        utp0_tx_enb_n;
  logic        utp0_rx_enb_n;
  logic [7:0]  utp1_tx_data;
  logic        utp1_tx_soc;
  logic        utp1_tx_enb_n;
  logic        utp1_rx_enb_n;
  logic        utp_clk;
  logic [3:0]  axi_awid;
  logic [31:0] axi_awaddr;
  logic [7:0]  axi_awlen;
  logic [2:0]  axi_awsize;
  logic [1:0]  axi_awburst;
  logic        axi_awvalid;
  logic [63:0] axi_wdata;
  logic [7:0]  axi_wstrb;
  logic        axi_wlast;
  logic        axi_wvalid;
  logic        axi_bready;
  logic [3:0]  axi_arid;
  logic [31:0] axi_araddr;
  logic [7:0]  axi_arlen;
  logic [2:0]  axi_arsize;
  logic [1:0]  axi_arburst;
  logic        axi_arvalid;
  logic        axi_rready;
  logic        irq;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [7:0]  scan_out;

  dubhe_sar dut (.*);

  // output table: controls first, then the fields they qualify
  // scan_out carries the last flop of each chain, data like any other register, and is reported only
  localparam int CONTROLS = 15;
  localparam int OUTPUTS = 31;

  string output_name [OUTPUTS] = '{
    "utp0_tx_soc", "utp0_tx_enb_n", "utp0_rx_enb_n", "utp1_tx_soc", "utp1_tx_enb_n", "utp1_rx_enb_n",
    "utp_clk", "axi_awvalid", "axi_wvalid", "axi_wlast", "axi_bready", "axi_arvalid", "axi_rready", "irq",
    "reg_ack",
    "utp0_tx_data", "utp1_tx_data", "axi_awid", "axi_awaddr", "axi_awlen", "axi_awsize", "axi_awburst",
    "axi_wdata", "axi_wstrb", "axi_arid", "axi_araddr", "axi_arlen", "axi_arsize", "axi_arburst", "reg_rdata",
    "scan_out"
  };

  int output_width [OUTPUTS] = '{
    1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1,
    8, 8, 4, 32, 8, 3, 2, 64, 8, 4, 32, 8, 3, 2, 32, 8
  };

  function automatic void read_outputs(output logic [63:0] value [OUTPUTS]);
    value = '{
      64'(utp0_tx_soc), 64'(utp0_tx_enb_n), 64'(utp0_rx_enb_n), 64'(utp1_tx_soc), 64'(utp1_tx_enb_n),
      64'(utp1_rx_enb_n), 64'(utp_clk), 64'(axi_awvalid), 64'(axi_wvalid), 64'(axi_wlast), 64'(axi_bready),
      64'(axi_arvalid), 64'(axi_rready), 64'(irq), 64'(reg_ack),
      64'(utp0_tx_data), 64'(utp1_tx_data), 64'(axi_awid), 64'(axi_awaddr), 64'(axi_awlen), 64'(axi_awsize),
      64'(axi_awburst), axi_wdata, 64'(axi_wstrb), 64'(axi_arid), 64'(axi_araddr), 64'(axi_arlen),
      64'(axi_arsize), 64'(axi_arburst), 64'(reg_rdata), 64'(scan_out)
    };
  endfunction

  // clocks: clk_mgmt at 40 ns with a phase that is no multiple of the core period
  always #6.25 clk_core = ~clk_core;

  initial begin
    #7.3;
    forever #20.0 clk_mgmt = ~clk_mgmt;
  end

  // sampling
  bit sampling;
  bit swept;
  longint samples;
  longint tail_samples;
  longint unknown_samples;
  int reported;
  int unknown_count [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  realtime last_unknown [OUTPUTS];
  realtime known_since [OUTPUTS];
  logic [63:0] last_value [OUTPUTS];

  function automatic string bits(logic [63:0] value, int width);
    string text;
    text = "";
    for (int b = width - 1; b >= 0; b--)
      text = {text, $sformatf("%b", value[b])};
    return text;
  endfunction

  task automatic sample(string clock_name);
    logic [63:0] value [OUTPUTS];
    bit control_unknown;
    read_outputs(value);
    samples++;
    if (swept)
      tail_samples++;
    control_unknown = 0;
    last_value = value;
    for (int i = 0; i < OUTPUTS; i++) begin
      if ($isunknown(value[i])) begin
        if (unknown_count[i] == 0)
          first_unknown[i] = $realtime;
        unknown_count[i]++;
        last_unknown[i] = $realtime;
        known_since[i] = -1.0;
        if (i < CONTROLS) begin
          control_unknown = 1;
          if (reported < REPORT_LIMIT) begin
            $display("xcheck: unknown %s = %s at %t, %s edge", output_name[i], bits(value[i], output_width[i]),
                     $realtime, clock_name);
            reported++;
          end
        end
      end else if (known_since[i] < 0.0) begin
        known_since[i] = $realtime;
      end
    end
    if (control_unknown)
      unknown_samples++;
  endtask

  // The flag is read after the delay, so a flag set at an edge takes that edge's sample.
  always @(clk_core) begin
    #(SAMPLE_DELAY_NS);
    if (sampling)
      sample("clk_core");
  end

  always @(clk_mgmt) begin
    #(SAMPLE_DELAY_NS);
    if (sampling)
      sample("clk_mgmt");
  end

  // core cycles since rst_n rose
  longint release_cycles;
  bit released;

  always @(posedge clk_core)
    if (released)
      release_cycles++;

  // forwarded clock after the sweep, at a quarter of clk_core
  int utp_rises;

  always @(posedge utp_clk)
    if (swept)
      utp_rises++;

  // watchdog
  initial begin
    #(WATCHDOG_NS);
    $fatal(1, "xcheck: watchdog at %t, run incomplete", $realtime);
  end

  // run
  longint ready_cycles;
  realtime reset_time;
  realtime release_time;
  realtime ready_time;
  logic [31:0] status_word;

  initial begin
    int waited;
    $timeformat(-9, 2, " ns", 0);
    for (int i = 0; i < OUTPUTS; i++) begin
      first_unknown[i] = -1.0;
      known_since[i] = -1.0;
    end

    // reset, with the clocks running
    repeat (UNRESET_CYCLES)
      @(posedge clk_core);
    rst_n <= #1 1'b0;
    mgmt_rst_n <= #1 1'b0;
    #1;
    reset_time = $realtime;
    repeat (SAMPLE_START_EDGE)
      @(posedge clk_core);
    sampling = 1;
    $display("xcheck: rst_n and mgmt_rst_n low at %t, sampling from %t", reset_time, $realtime + SAMPLE_DELAY_NS);

    // release, clk_mgmt side one edge later
    repeat (RESET_CYCLES - SAMPLE_START_EDGE)
      @(posedge clk_core);
    rst_n <= #1 1'b1;
    #1;
    release_time = $realtime;
    released = 1;
    @(posedge clk_mgmt);
    mgmt_rst_n <= #1 1'b1;

    // a status read is acknowledged only after the sweep, so its ack marks the sweep end
    @(posedge clk_mgmt);
    reg_we <= #1 1'b0;
    reg_addr <= #1 ADDR_STATUS;
    reg_req <= #1 1'b1;
    while (reg_ack !== 1'b1) begin
      @(posedge clk_mgmt);
      if (release_cycles > READY_LIMIT_CYCLES)
        $fatal(1, "xcheck: no reg_ack within %0d clk_core cycles of the release", READY_LIMIT_CYCLES);
    end
    ready_cycles = release_cycles;
    ready_time = $realtime;
    status_word = reg_rdata;
    swept = 1;
    reg_req <= #1 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0) begin
      @(posedge clk_mgmt);
      waited++;
      if (waited > ACK_LIMIT_CYCLES)
        $fatal(1, "xcheck: reg_ack still high %0d clk_mgmt cycles after reg_req fell", ACK_LIMIT_CYCLES);
    end
    $display("xcheck: released at %t, status read acknowledged at %t (%0d clk_core cycles), status %h",
             release_time, ready_time, ready_cycles, status_word);

    // tail
    repeat (TAIL_CYCLES)
      @(posedge clk_core);
    #(SAMPLE_DELAY_NS + 1.0);
    sampling = 0;
    finish_run();
  end

  task automatic finish_run();
    int failed_outputs;
    $display("xcheck: %0d samples, %0d after the sweep, ended at %t", samples, tail_samples, $realtime);
    $display("xcheck: utp_clk rose %0d times after the sweep", utp_rises);

    // controls
    failed_outputs = 0;
    for (int i = 0; i < CONTROLS; i++) begin
      if (unknown_count[i] > 0) begin
        $display("xcheck: control %s unknown in %0d samples, from %t to %t, last %s", output_name[i],
                 unknown_count[i], first_unknown[i], last_unknown[i], bits(last_value[i], output_width[i]));
        failed_outputs++;
      end else begin
        $display("xcheck: control %s known in every sample", output_name[i]);
      end
    end

    // qualified fields, reported only
    for (int i = CONTROLS; i < OUTPUTS; i++) begin
      if (unknown_count[i] == 0)
        $display("xcheck: field   %s known in every sample", output_name[i]);
      else if (known_since[i] < 0.0)
        $display("xcheck: field   %s unknown at the end, %s", output_name[i], bits(last_value[i], output_width[i]));
      else
        $display("xcheck: field   %s known from %t", output_name[i], known_since[i]);
    end

    if (failed_outputs > 0)
      $fatal(1, "xcheck: %0d control outputs unknown in %0d samples", failed_outputs, unknown_samples);
    if (status_word[0] !== 1'b1)
      $fatal(1, "xcheck: status read gave %h, core_ready not set", status_word);
    if (tail_samples < 2 * TAIL_CYCLES)
      $fatal(1, "xcheck: only %0d samples after the sweep", tail_samples);
    if (utp_rises < TAIL_CYCLES / 4 - 1)
      $fatal(1, "xcheck: utp_clk rose only %0d times after the sweep", utp_rises);
    $display("xcheck: pass");
    $finish;
  endtask

endmodule
