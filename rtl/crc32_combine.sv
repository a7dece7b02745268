module crc32_combine #(
  parameter int BYTES = 48,
  parameter logic [31:0] POLYNOMIAL = 32'h04C11DB7
) (
  input  logic [31:0] state_in,
  output logic [31:0] state_out
);

  // state_out is state_in advanced over BYTES zero bytes, a constant matrix
  function automatic logic [1023:0] build_rows();
    logic [1023:0] rows;
    logic [31:0] column;
    rows = '0;
    for (int input_bit = 0; input_bit < 32; input_bit++) begin
      column = 32'd1 << input_bit;
      for (int step = 0; step < BYTES * 8; step++) begin
        column = {column[30:0], 1'b0} ^ (column[31] ? POLYNOMIAL : 32'd0);
      end
      for (int output_bit = 0; output_bit < 32; output_bit++) begin
        rows[output_bit * 32 + input_bit] = column[output_bit];
      end
    end
    return rows;
  endfunction

  localparam logic [1023:0] ROWS = build_rows();

  always_comb begin
    for (int output_bit = 0; output_bit < 32; output_bit++) begin
      state_out[output_bit] = ^(ROWS[output_bit * 32 +: 32] & state_in);
    end
  end

endmodule
