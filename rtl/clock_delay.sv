module clock_delay (
  input  logic clk_in,
  output logic clk_out
);

  sky130_fd_sc_hd__clkdlybuf4s50_2 u_cell (
    .A (clk_in),
    .X (clk_out)
  );

endmodule
