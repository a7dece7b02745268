module irqmod_glue (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_en,
  input  logic [1:0]  access_step,
  input  logic        access_we,
  input  logic [9:0]  access_addr,
  input  logic [15:0] access_wdata,
  input  logic        event_tx_done,
  input  logic        event_rx_done,
  input  logic [15:0] read_value,
  output logic        tx_done_set,
  output logic        rx_done_set,
  output logic [15:0] read_next
);

  localparam logic [1:0] ACCESS_DECODE = 2'd1;
  localparam logic [9:0] ADDR_IRQ_MODERATION = 10'h005;

  logic        moderation_write;
  logic        moderation_read;
  logic [15:0] moderation;

  // register_file's decode of the write, and the read mux entry that was 0 at this address
  assign moderation_write = (access_step == ACCESS_DECODE) && access_we && (access_addr == ADDR_IRQ_MODERATION);
  assign moderation_read = (access_addr == ADDR_IRQ_MODERATION);
  assign read_next = read_value | (moderation_read ? moderation : 16'd0);

  config_register #(
    .WIDTH (16)
  ) u_moderation (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .scan_en    (scan_en),
    .write      (moderation_write),
    .wdata      (access_wdata),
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

endmodule
