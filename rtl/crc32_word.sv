module crc32_word #(
  parameter logic [31:0] POLYNOMIAL = 32'h04C11DB7
) (
  input  logic [31:0] state_in,
  input  logic [31:0] data_in,
  output logic [31:0] state_out
);

  // The step is linear in state_in ^ data_in, so each output bit is the parity of
  // one row of a constant matrix, which gives balanced trees in synthesis.
  function automatic logic [1023:0] build_rows();
    logic [1023:0] rows;
    logic [31:0] column;
    rows = '0;
    for (int input_bit = 0; input_bit < 32; input_bit++) begin
      column = 32'd1 << input_bit;
      for (int step = 0; step < 32; step++) begin
        column = {column[30:0], 1'b0} ^ (column[31] ? POLYNOMIAL : 32'd0);
      end
      for (int output_bit = 0; output_bit < 32; output_bit++) begin
        rows[output_bit * 32 + input_bit] = column[output_bit];
      end
    end
    return rows;
  endfunction

  localparam logic [1023:0] ROWS = build_rows();

  logic [31:0] folded;

  assign folded = state_in ^ data_in;

  always_comb begin
    for (int output_bit = 0; output_bit < 32; output_bit++) begin
      state_out[output_bit] = ^(ROWS[output_bit * 32 +: 32] & folded);
    end
  end

endmodule
