module tx_cell_fifo (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_line,
  input  logic        rst_line_n,
  input  logic        line_edge_next,
  input  logic        scan_en,

  // cell words from segmentation: header word, then 12 payload words
  input  logic        wr_valid,
  output logic        wr_ready,
  input  logic [31:0] wr_data,
  input  logic        wr_last,
  output logic        cell_sent,

  // bytes to the utopia transmitter, clk_line
  output logic        rd_cell_ready,
  input  logic        rd_next,
  output logic [7:0]  rd_data,
  output logic        rd_first,
  output logic        rd_last
);

  localparam int CELLS = 4;
  localparam int WORDS = 13;
  localparam int BYTES = 52;

  // cell pointers: cell index and a lap bit
  logic [1:0] wr_index;
  logic       wr_lap;
  logic [1:0] wr_index_line;
  logic       wr_lap_line;
  logic [1:0] rd_index_core;
  logic       rd_lap_core;
  logic [3:0] wr_word;
  logic       wr_fire;
  logic       full;

  logic [1:0] rd_index;
  logic       rd_lap;
  logic [5:0] rd_byte;

  logic [31:0] cell_data [CELLS][WORDS];
  logic [31:0] rd_word;
  logic [31:0] following_word;
  logic [1:0]  following_index;
  logic        advance;
  logic        word_end;

  // write side
  assign full = (wr_index == rd_index_core) && (wr_lap != rd_lap_core);
  assign wr_ready = !full;
  assign wr_fire = wr_valid && wr_ready;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      wr_word <= '0;
      wr_index <= '0;
      wr_lap <= 1'b0;
    end else if (wr_fire) begin
      if (wr_last) begin
        wr_word <= '0;
        if (wr_index == 2'(CELLS - 1)) begin
          wr_index <= '0;
          wr_lap <= !wr_lap;
        end else begin
          wr_index <= wr_index + 2'd1;
        end
      end else begin
        wr_word <= wr_word + 4'd1;
      end
    end
  end

  // cell storage, one gated clock per word
  for (genvar c = 0; c < CELLS; c++) begin : g_cell
    for (genvar w = 0; w < WORDS; w++) begin : g_word
      logic        word_enable;
      logic        word_clk;
      logic [31:0] word_q;

      assign word_enable = wr_fire && (wr_index == 2'(c)) && (wr_word == 4'(w));

      clock_gate u_gate (
        .clk         (clk_core),
        .enable      (word_enable),
        .test_enable (scan_en),
        .gclk        (word_clk)
      );

      always_ff @(posedge word_clk) begin
        word_q <= wr_data;
      end

      assign cell_data[c][w] = word_q;
    end
  end

  // crossing to the line side
  // The write pointer is published between clk_line edges, so clk_line samples the same
  // value in hardware and in zero-delay simulation. The read pointer is taken at a
  // clk_line edge, which gives the value held through the line cycle that ends there.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      wr_index_line <= '0;
      wr_lap_line <= 1'b0;
      rd_index_core <= '0;
      rd_lap_core <= 1'b0;
      cell_sent <= 1'b0;
    end else begin
      cell_sent <= 1'b0;
      if (!line_edge_next) begin
        wr_index_line <= wr_index;
        wr_lap_line <= wr_lap;
      end
      if (line_edge_next) begin
        rd_index_core <= rd_index;
        rd_lap_core <= rd_lap;
        cell_sent <= (rd_index != rd_index_core) || (rd_lap != rd_lap_core);
      end
    end
  end

  // read side
  // The word under the read position sits in a line register. Its loads are addressed from line registers
  // only, so the crossing from the cell words is one mux deep and rd_next reaches just the load enable.
  assign rd_cell_ready = (rd_index != wr_index_line) || (rd_lap != wr_lap_line);
  assign rd_first = (rd_byte == 6'd0);
  assign rd_last = (rd_byte == 6'(BYTES - 1));
  assign advance = rd_next && rd_cell_ready;
  assign word_end = rd_last || (rd_byte[1:0] == 2'd3);
  assign following_index = (rd_index == 2'(CELLS - 1)) ? 2'd0 : rd_index + 2'd1;

  always_comb begin
    if (rd_last) begin
      following_word = cell_data[following_index][0];
    end else begin
      following_word = cell_data[rd_index][rd_byte[5:2] + 4'd1];
    end
  end

  always_comb begin
    case (rd_byte[1:0])
      2'd0: rd_data = rd_word[31:24];
      2'd1: rd_data = rd_word[23:16];
      2'd2: rd_data = rd_word[15:8];
      default: rd_data = rd_word[7:0];
    endcase
  end

  always_ff @(posedge clk_line or negedge rst_line_n) begin
    if (!rst_line_n) begin
      rd_byte <= '0;
      rd_index <= '0;
      rd_lap <= 1'b0;
    end else if (advance) begin
      if (rd_last) begin
        rd_byte <= '0;
        rd_index <= following_index;
        if (rd_index == 2'(CELLS - 1)) begin
          rd_lap <= !rd_lap;
        end
      end else begin
        rd_byte <= rd_byte + 6'd1;
      end
    end
  end

  // a cell start is reloaded while it waits, because its words may still be arriving
  always_ff @(posedge clk_line) begin
    if (advance && word_end) begin
      rd_word <= following_word;
    end else if (rd_first) begin
      rd_word <= cell_data[rd_index][0];
    end
  end

endmodule
