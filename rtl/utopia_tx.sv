module utopia_tx (
  input  logic        clk_line,
  input  logic        rst_line_n,

  // utopia transmit pins
  output logic [7:0]  tx_data,
  output logic        tx_soc,
  output logic        tx_enb_n,
  input  logic        tx_clav,

  // control, quasi-static from clk_core
  input  logic        enable,

  // transmit cell fifo
  input  logic        rd_cell_ready,
  output logic        rd_next,
  input  logic [7:0]  rd_data,
  input  logic        rd_first,
  input  logic        rd_last,

  output logic        cell_done
);

  localparam logic [5:0] HEC_BYTE = 6'd4;
  localparam logic [5:0] LAST_BYTE = 6'd52;

  logic       clav_q;
  logic       sending;
  logic [5:0] byte_count;
  logic       start_cell;
  logic       last_on_bus;
  logic       next_is_hec;

  assign last_on_bus = sending && (byte_count == LAST_BYTE);
  assign start_cell = enable && clav_q && rd_cell_ready && rd_first && (!sending || last_on_bus);
  assign next_is_hec = sending && (byte_count == HEC_BYTE - 6'd1);

  // fifo advances with every byte taken, the hec byte is not in the fifo
  assign rd_next = start_cell || (sending && !last_on_bus && !next_is_hec);

  always_ff @(posedge clk_line or negedge rst_line_n) begin
    if (!rst_line_n) begin
      clav_q <= 1'b0;
      sending <= 1'b0;
      byte_count <= '0;
      tx_data <= '0;
      tx_soc <= 1'b0;
      tx_enb_n <= 1'b1;
      cell_done <= 1'b0;
    end else begin
      clav_q <= tx_clav;
      cell_done <= last_on_bus;
      tx_soc <= start_cell;

      if (start_cell) begin
        sending <= 1'b1;
        byte_count <= '0;
        tx_data <= rd_data;
        tx_enb_n <= 1'b0;
      end else if (last_on_bus) begin
        sending <= 1'b0;
        byte_count <= '0;
        tx_data <= '0;
        tx_enb_n <= 1'b1;
      end else if (sending) begin
        byte_count <= byte_count + 6'd1;
        tx_enb_n <= 1'b0;
        if (next_is_hec) begin
          tx_data <= '0;
        end else begin
          tx_data <= rd_data;
        end
      end
    end
  end

  // the fifo holds whole cells, so once started a cell never runs dry
  always_ff @(posedge clk_line) begin
    if (sending && !last_on_bus && !next_is_hec) begin
      assert (rd_cell_ready && !rd_first) else $error("utopia_tx: fifo ran dry inside a cell");
    end
    if (sending && byte_count == LAST_BYTE - 6'd1) begin
      assert (rd_last) else $error("utopia_tx: cell length out of step with the fifo");
    end
  end

endmodule
