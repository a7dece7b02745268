module clock_delay (
  input  logic clk_in,
  output logic clk_out
);

  logic clk_mid;

  // two delay cells that track the divider's clock-to-output at ss, tt and ff
  sky130_fd_sc_hd__dlygate4sd1_1 u_first (
    .A (clk_in),
    .X (clk_mid)
  );

  sky130_fd_sc_hd__dlymetal6s2s_1 u_second (
    .A (clk_mid),
    .X (clk_out)
  );

endmodule
