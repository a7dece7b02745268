`timescale 1ns / 1ps
`default_nettype wire

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MARGIN = 16;
  localparam int SEGMENTS = 4;

  logic              clk_core = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #25 clk_core = ~clk_core;

  // shift mode, functional inputs held low, outputs open
  dubhe_sar dut (
    .clk_core      (clk_core),
    .clk_mgmt      (1'b0),
    .rst_n         (1'b1),
    .mgmt_rst_n    (1'b1),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .utp0_rx_clav  (1'b0),
    .utp0_rx_soc   (1'b0),
    .utp0_rx_data  (8'h00),
    .utp0_tx_clav  (1'b0),
    .utp1_rx_clav  (1'b0),
    .utp1_rx_soc   (1'b0),
    .utp1_rx_data  (8'h00),
    .utp1_tx_clav  (1'b0),
    .axi_arready   (1'b0),
    .axi_awready   (1'b0),
    .axi_wready    (1'b0),
    .axi_bvalid    (1'b0),
    .axi_bid       (4'h0),
    .axi_bresp     (2'b00),
    .axi_rvalid    (1'b0),
    .axi_rlast     (1'b0),
    .axi_rid       (4'h0),
    .axi_rresp     (2'b00),
    .axi_rdata     (64'h0),
    .reg_req       (1'b0),
    .reg_we        (1'b0),
    .reg_addr      (12'h000),
    .reg_wdata     (32'h0)
  );

  // the memory model's write and read collision check is a functional-mode check, and in shift mode
  // the wrapper registers hold scan data, so it stays disarmed
  initial begin
    force dut.\u_lookup.u_way0.u_ram .armed = 1'b0;
    force dut.\u_lookup.u_way1.u_ram .armed = 1'b0;
    force dut.\u_reasm_state.u_bank0.u_ram .armed = 1'b0;
    force dut.\u_reasm_state.u_bank1.u_ram .armed = 1'b0;
    force dut.\u_reasm_state.u_bank2.u_ram .armed = 1'b0;
    force dut.\u_rx_buffer.u_ram.u_ram .armed = 1'b0;
    force dut.\u_seg_state.u_bank0.u_ram .armed = 1'b0;
    force dut.\u_seg_state.u_bank1.u_ram .armed = 1'b0;
    force dut.\u_seg_state.u_bank2.u_ram .armed = 1'b0;
    force dut.\u_shaper.u_wheel.u_ram .armed = 1'b0;
  end

  // 0011 flush, walking one, walking zero, 0101, each segment longer than the chain
  function automatic logic pattern(int chain_length, int index);
    int segment = chain_length + MARGIN;
    int offset = index % segment;
    case (index / segment)
      0: return offset[1];
      1: return offset == 0;
      2: return offset != 0;
      3: return offset[0];
      default: return 1'b0;
    endcase
  endfunction

  int length [CHAINS];
  int invert [CHAINS];
  int stream [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int first_cycle [CHAINS];
  logic first_expected [CHAINS];
  logic first_seen [CHAINS];

  initial begin
    int chains;
    int cycles;
    int failed;

    // chain lengths and polarities traced from the netlist
    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS) begin
      $fatal(1, "scan shift: FAIL +chains=%0d missing or not %0d", chains, CHAINS);
    end
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain]) || length[chain] < 1) begin
        $fatal(1, "scan shift: FAIL no length or polarity for chain %0d", chain);
      end
      stream[chain] = SEGMENTS * (length[chain] + MARGIN);
      cycles = stream[chain] + length[chain] > cycles ? stream[chain] + length[chain] : cycles;
      first_cycle[chain] = -1;
    end

    // each falling edge samples scan_out and then drives the next scan_in bit, so the bit driven at
    // cycle n is seen at cycle n + length
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int index = cycle - length[chain];
        if (index >= 0 && index < stream[chain]) begin
          automatic logic expected = pattern(length[chain], index) ^ invert[chain][0];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if ($isunknown(scan_out[chain])) unknowns[chain]++;
            else mismatches[chain]++;
            if (first_cycle[chain] < 0) begin
              first_cycle[chain] = cycle;
              first_expected[chain] = expected;
              first_seen[chain] = scan_out[chain];
            end
          end
        end
        scan_in[chain] = cycle < stream[chain] ? pattern(length[chain], cycle) : 1'b0;
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (compared[chain] != stream[chain]) begin
        failed++;
        $display("chain %0d: length %0d, FAIL %0d of %0d bits compared", chain, length[chain],
                 compared[chain], stream[chain]);
      end else if (mismatches[chain] || unknowns[chain]) begin
        failed++;
        $display("chain %0d: length %0d, FAIL %0d mismatches and %0d unknown of %0d bits, first at cycle %0d (expected %b, seen %b)",
                 chain, length[chain], mismatches[chain], unknowns[chain], compared[chain], first_cycle[chain],
                 first_expected[chain], first_seen[chain]);
      end else begin
        $display("chain %0d: length %0d, %0s, %0d bits shifted through, PASS", chain, length[chain],
                 invert[chain] ? "inverting" : "non-inverting", compared[chain]);
      end
    end
    if (failed) begin
      $fatal(1, "scan shift: FAIL on %0d of %0d chains", failed, CHAINS);
    end
    $display("scan shift: PASS, %0d chains in %0d cycles", CHAINS, cycles);
    $finish;
  end

endmodule
