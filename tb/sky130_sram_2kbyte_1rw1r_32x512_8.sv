module sky130_sram_2kbyte_1rw1r_32x512_8 (
  // port 0, read and write
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,

  // port 1, read
  input  logic        clk1,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);

  logic [31:0] memory [512];

  logic        csb0_q;
  logic        web0_q;
  logic [3:0]  wmask0_q;
  logic [8:0]  addr0_q;
  logic [31:0] din0_q;
  logic        csb1_q;
  logic [8:0]  addr1_q;
  logic        port0_write;
  logic        port0_read;
  logic        port1_read;
  logic        collision;
  logic        armed;

  // inputs registered at the rising edge
  always_ff @(posedge clk0) begin
    csb0_q <= csb0;
    web0_q <= web0;
    wmask0_q <= wmask0;
    addr0_q <= addr0;
    din0_q <= din0;
  end

  always_ff @(posedge clk1) begin
    csb1_q <= csb1;
    addr1_q <= addr1;
  end

  // The power-up state before the first reset may hold any request. The check starts once both
  // ports have been idle together, which the wrapper's reset guarantees.
  initial armed = 1'b0;

  always @(posedge clk1) begin
    if ((csb0 === 1'b1) && (csb1 === 1'b1)) begin
      armed <= 1'b1;
    end
  end

  assign port0_write = (csb0_q === 1'b0) && (web0_q === 1'b0);
  assign port0_read = (csb0_q === 1'b0) && (web0_q === 1'b1);
  assign port1_read = csb1_q === 1'b0;
  assign collision = port0_write && port1_read && (addr0_q == addr1_q);

  // write at the falling edge, byte by byte
  always @(negedge clk0) begin
    if (port0_write) begin
      for (int b = 0; b < 4; b++) begin
        if (wmask0_q[b]) begin
          memory[addr0_q][8*b +: 8] <= din0_q[8*b +: 8];
        end
      end
    end
    if (port0_read) begin
      dout0 <= memory[addr0_q];
    end
  end

  // read data after the falling edge; a word being written reads as unknown
  always @(negedge clk1) begin
    if (port1_read) begin
      if (collision && armed) begin
        $error("%m: port 0 writes and port 1 reads address %0d in one cycle", addr1_q);
        dout1 <= 'x;
      end else if (collision) begin
        dout1 <= 'x;
      end else begin
        dout1 <= memory[addr1_q];
      end
    end
  end

endmodule
