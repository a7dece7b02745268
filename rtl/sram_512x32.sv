module sram_512x32 (
  input  logic        clk,
  input  logic        rst_n,

  // write port
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic [3:0]  wr_mask,

  // read port
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data,
  output logic        rd_valid
);

  logic        wr_en_q;
  logic [8:0]  wr_addr_q;
  logic [31:0] wr_data_q;
  logic [3:0]  wr_mask_q;
  logic        rd_en_q;
  logic [8:0]  rd_addr_q;
  logic        rd_pending_q;
  logic [31:0] macro_rd_data;
  logic [31:0] unused_rd_data;

  // input registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en_q <= 1'b0;
      rd_en_q <= 1'b0;
      rd_pending_q <= 1'b0;
      rd_valid <= 1'b0;
    end else begin
      wr_en_q <= wr_en;
      rd_en_q <= rd_en;
      rd_pending_q <= rd_en_q;
      rd_valid <= rd_pending_q;
    end
  end

  always_ff @(posedge clk) begin
    wr_addr_q <= wr_addr;
    wr_data_q <= wr_data;
    wr_mask_q <= wr_mask;
    rd_addr_q <= rd_addr;
  end

  // both ports reach the same word in one cycle only by a controller fault
  always_ff @(posedge clk) begin
    if (wr_en_q && rd_en_q) begin
      assert (wr_addr_q != rd_addr_q)
        else $error("sram_512x32: write and read of address %0d in one cycle", wr_addr_q);
    end
  end

  sky130_sram_2kbyte_1rw1r_32x512_8 u_ram (
    .clk0   (clk),
    .csb0   (~wr_en_q),
    .web0   (~wr_en_q),
    .wmask0 (wr_mask_q),
    .addr0  (wr_addr_q),
    .din0   (wr_data_q),
    .dout0  (unused_rd_data),
    .clk1   (clk),
    .csb1   (~rd_en_q),
    .addr1  (rd_addr_q),
    .dout1  (macro_rd_data)
  );

  // output register
  always_ff @(posedge clk) begin
    rd_data <= macro_rd_data;
  end

endmodule
