module event_counter (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_en,
  input  logic [1:0]  increment,
  output logic [31:0] value
);

  logic        counter_clk;
  logic [32:0] sum;

  clock_gate u_gate (
    .clk         (clk_core),
    .enable      ((increment != 2'd0) && !(&value)),
    .test_enable (scan_en),
    .gclk        (counter_clk)
  );

  assign sum = {1'b0, value} + {31'd0, increment};

  // saturate at all ones
  always_ff @(posedge counter_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      value <= '0;
    end else begin
      value <= sum[32] ? 32'hffff_ffff : sum[31:0];
    end
  end

endmodule
