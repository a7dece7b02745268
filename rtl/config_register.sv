module config_register #(
  parameter int WIDTH = 32,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk_core,
  input  logic             rst_core_n,
  input  logic             scan_en,
  input  logic             write,
  input  logic [WIDTH-1:0] wdata,
  output logic [WIDTH-1:0] value
);

  logic register_clk;

  clock_gate u_gate (
    .clk         (clk_core),
    .enable      (write),
    .test_enable (scan_en),
    .gclk        (register_clk)
  );

  always_ff @(posedge register_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      value <= RESET_VALUE;
    end else begin
      value <= wdata;
    end
  end

endmodule
