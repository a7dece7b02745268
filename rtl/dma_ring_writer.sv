module dma_ring_writer (
  input  logic        clk_core,
  input  logic        rst_core_n,

  // ring registers
  input  logic [31:0] base,
  input  logic [3:0]  size,
  input  logic [11:0] cons,
  output logic [11:0] prod,

  // next entry
  output logic        ready,
  output logic [31:0] addr,
  output logic        phase,
  input  logic        advance,
  input  logic        complete
);

  logic [11:0] write_index;
  logic [11:0] mask;
  logic [15:0] offset;
  logic [16:0] low_sum;
  logic [11:0] fill;
  logic        full;
  logic [1:0]  settle;

  always_comb begin
    for (int j = 0; j < 12; j++) begin
      mask[j] = 4'(j) < size;
    end
  end

  // issue index, phase and completed index
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      write_index <= '0;
      phase <= 1'b1;
      prod <= '0;
    end else begin
      if (advance) begin
        write_index <= write_index + 12'd1;
        if (&(write_index | ~mask)) begin
          phase <= !phase;
        end
      end
      if (complete) begin
        prod <= prod + 12'd1;
      end
    end
  end

  // address and occupancy are registered in steps, so an entry waits until both have settled
  always_ff @(posedge clk_core) begin
    offset <= {write_index & mask, 4'd0};
    low_sum <= {1'b0, base[15:0]} + {1'b0, offset};
    addr <= {base[31:16] + {15'd0, low_sum[16]}, low_sum[15:0]};
    fill <= write_index - cons;
  end

  // a 4096-entry ring keeps one entry free, since 12-bit indices can't tell it full from empty
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      full <= 1'b1;
      settle <= '0;
    end else begin
      full <= (size >= 4'd12) ? (&fill) : (|(fill & ~mask));
      if (advance) begin
        settle <= '0;
      end else if (settle != 2'd3) begin
        settle <= settle + 2'd1;
      end
    end
  end

  assign ready = (settle == 2'd3) && !full;

endmodule
