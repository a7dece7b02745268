module dma_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter bit GATED = 1'b1,
  parameter int POINTER_BITS = $clog2(DEPTH)
) (
  input  logic             clk_core,
  input  logic             rst_core_n,
  input  logic             scan_en,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             empty,
  output logic             full
);

  logic [POINTER_BITS:0]   write_pointer;
  logic [POINTER_BITS:0]   read_pointer;
  logic [DEPTH-1:0][WIDTH-1:0] cells;

  // pointers
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (push && !full) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop && !empty) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  assign empty = write_pointer == read_pointer;
  assign full = (write_pointer[POINTER_BITS-1:0] == read_pointer[POINTER_BITS-1:0])
              && (write_pointer[POINTER_BITS] != read_pointer[POINTER_BITS]);
  assign head = cells[read_pointer[POINTER_BITS-1:0]];

  // cells
  for (genvar i = 0; i < DEPTH; i++) begin : g_cell
    logic             load;
    logic [WIDTH-1:0] value;

    assign load = push && !full && (write_pointer[POINTER_BITS-1:0] == POINTER_BITS'(i));

    if (GATED) begin : g_gated
      logic cell_clk;

      clock_gate u_gate (
        .clk         (clk_core),
        .enable      (load),
        .test_enable (scan_en),
        .gclk        (cell_clk)
      );

      always_ff @(posedge cell_clk) begin
        value <= push_data;
      end
    end else begin : g_plain
      logic unused_scan_en;

      assign unused_scan_en = scan_en;

      always_ff @(posedge clk_core) begin
        if (load) begin
          value <= push_data;
        end
      end
    end

    assign cells[i] = value;
  end

endmodule
