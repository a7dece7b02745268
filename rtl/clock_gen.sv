module clock_gen (
  input  logic clk_core,
  input  logic rst_n,
  input  logic clk_mgmt,
  input  logic mgmt_rst_n,
  input  logic test_mode,
  input  logic scan_en,

  output logic clk_mem,
  output logic clk_line,
  output logic utp_clk,
  output logic clk_mgmt_muxed,

  output logic rst_core_n,
  output logic rst_mem_n,
  output logic rst_line_n,
  output logic rst_mgmt_n,

  output logic mem_edge_next,
  output logic line_edge_next,
  output logic mem_line_edge_next
);

  logic divider_run;
  logic mem_div_q;
  logic line_div_q;
  logic mem_phase_q;
  logic line_phase_q;
  logic line_phase_late_q;
  logic line_phase_mem_q;
  logic clk_core_matched;
  logic core_sync_n;
  logic mem_sync_n;
  logic line_sync_n;
  logic mgmt_sync_n;
  logic unused_scan_en;

  // divider reset
  // The dividers take a synchronous reset from a plain synchronizer of rst_n, so no phase of
  // clk_mem or clk_line is shorter than one clk_core cycle. An assertion can cut a clk_line
  // high phase to 12.5 ns.
  sync_2ff u_divider_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (divider_run)
  );

  // dividers
  always_ff @(posedge clk_core) begin
    if (!divider_run) begin
      mem_div_q <= 1'b0;
      line_div_q <= 1'b0;
    end else begin
      mem_div_q <= ~mem_div_q;
      line_div_q <= line_div_q ^ ~mem_div_q;
    end
  end

  // phase of the divided clocks, seen from clk_core
  // These copy the dividers so that no clock net is used as data.
  always_ff @(posedge clk_core) begin
    if (!divider_run) begin
      mem_phase_q <= 1'b0;
      line_phase_q <= 1'b0;
    end else begin
      mem_phase_q <= ~mem_phase_q;
      line_phase_q <= line_phase_q ^ ~mem_phase_q;
    end
  end

  assign mem_edge_next = ~mem_phase_q;
  assign line_edge_next = ~mem_phase_q & ~line_phase_q;

  // phase of clk_line, seen from clk_mem
  // The copy taken one core cycle late changes only between clk_mem edges, so
  // clk_mem samples the same value in hardware and in zero-delay simulation.
  always_ff @(posedge clk_core) begin
    line_phase_late_q <= line_phase_q;
  end

  always_ff @(posedge clk_mem) begin
    line_phase_mem_q <= line_phase_late_q;
  end

  assign mem_line_edge_next = line_phase_mem_q;

  // test clock selects
  // In shift mode every domain runs from clk_core through a delay matched to the
  // divider's clock-to-output, so each tree keeps its functional insertion delay.
  clock_delay u_matched_delay (
    .clk_in  (clk_core),
    .clk_out (clk_core_matched)
  );

  clock_mux u_mem_mux (
    .clk0    (mem_div_q),
    .clk1    (clk_core_matched),
    .select  (test_mode),
    .clk_out (clk_mem)
  );

  clock_mux u_line_mux (
    .clk0    (line_div_q),
    .clk1    (clk_core_matched),
    .select  (test_mode),
    .clk_out (clk_line)
  );

  // clk_mgmt takes clk_core in shift mode too, so every domain shifts from the clk_core pin
  clock_mux u_mgmt_mux (
    .clk0    (clk_mgmt),
    .clk1    (clk_core_matched),
    .select  (test_mode),
    .clk_out (clk_mgmt_muxed)
  );

  // forwarded line clock
  assign utp_clk = clk_line;

  // reset synchronizers
  sync_2ff u_core_reset_sync (
    .clk   (clk_core),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (core_sync_n)
  );

  sync_2ff u_mem_reset_sync (
    .clk   (clk_mem),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (mem_sync_n)
  );

  sync_2ff u_line_reset_sync (
    .clk   (clk_line),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (line_sync_n)
  );

  sync_2ff u_mgmt_reset_sync (
    .clk   (clk_mgmt_muxed),
    .rst_n (mgmt_rst_n),
    .d     (1'b1),
    .q     (mgmt_sync_n)
  );

  // reset bypass
  // Scan shift drives the resets from the pins, so the synchronizers on the chains
  // can't reset flops while they shift.
  assign rst_core_n = test_mode ? rst_n : core_sync_n;
  assign rst_mem_n = test_mode ? rst_n : mem_sync_n;
  assign rst_line_n = test_mode ? rst_n : line_sync_n;
  assign rst_mgmt_n = test_mode ? mgmt_rst_n : mgmt_sync_n;

  assign unused_scan_en = scan_en;

endmodule
