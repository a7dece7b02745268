module utopia_rx (
  input  logic        clk_line,
  input  logic        rst_line_n,

  // utopia receive pins
  input  logic [7:0]  rx_data,
  input  logic        rx_soc,
  input  logic        rx_clav,
  output logic        rx_enb_n,

  // control, quasi-static from clk_core
  input  logic        enable,

  // receive buffer, clk_line
  input  logic        slot_ready,
  output logic        word_valid,
  output logic [3:0]  word_index,
  output logic [31:0] word_data,
  output logic        cell_end,
  output logic        cell_cut
);

  localparam logic [5:0] CELL_BYTES = 6'd53;

  logic        enabled;
  logic        enabled_last;
  logic [5:0]  requested;
  logic [5:0]  requested_now;
  logic        request_more;
  logic        may_start;
  logic        byte_valid;
  logic        byte_soc;
  logic [7:0]  byte_data;
  logic        in_cell;
  logic [5:0]  byte_index;
  logic [23:0] partial;
  logic        cell_start;
  logic        word_done;
  logic        last_byte;

  // enables
  // A start of cell restarts the count from the enable that fetched it, so the
  // block follows a PHY that cut a cell short and began the next one.
  assign cell_start = byte_valid && byte_soc;
  assign requested_now = cell_start ? 6'd1 + {5'd0, enabled_last} + {5'd0, enabled} : requested;
  assign request_more = (enabled || cell_start) && requested_now < CELL_BYTES;
  assign may_start = rx_clav && slot_ready && enable;

  always_ff @(posedge clk_line or negedge rst_line_n) begin
    if (!rst_line_n) begin
      enabled <= 1'b0;
      enabled_last <= 1'b0;
      requested <= CELL_BYTES;
    end else begin
      enabled_last <= enabled;
      if (request_more) begin
        enabled <= 1'b1;
        requested <= requested_now + 6'd1;
      end else if (may_start) begin
        enabled <= 1'b1;
        requested <= 6'd1;
      end else begin
        enabled <= 1'b0;
        requested <= requested_now;
      end
    end
  end

  assign rx_enb_n = ~enabled;

  // input registers
  // The PHY answers an enable at the next edge, so a byte is on the pins in the
  // cycle after an enable cycle.
  always_ff @(posedge clk_line or negedge rst_line_n) begin
    if (!rst_line_n) begin
      byte_valid <= 1'b0;
    end else begin
      byte_valid <= enabled_last;
    end
  end

  always_ff @(posedge clk_line) begin
    byte_data <= rx_data;
    byte_soc <= rx_soc;
  end

  // cell assembly
  // Bytes 0 to 3 form word 0, byte 4 (HEC) falls out of the shift register, and
  // bytes 5 to 52 form words 1 to 12.
  assign last_byte = byte_index == CELL_BYTES - 6'd1;
  assign word_done = byte_index == 6'd3 || (byte_index[1:0] == 2'd0 && byte_index >= 6'd8);

  always_ff @(posedge clk_line or negedge rst_line_n) begin
    if (!rst_line_n) begin
      in_cell <= 1'b0;
      byte_index <= '0;
      word_valid <= 1'b0;
      cell_end <= 1'b0;
      cell_cut <= 1'b0;
    end else begin
      word_valid <= 1'b0;
      cell_end <= 1'b0;
      cell_cut <= 1'b0;
      if (cell_start) begin
        in_cell <= 1'b1;
        byte_index <= 6'd1;
        cell_cut <= in_cell;
      end else if (byte_valid && in_cell) begin
        byte_index <= byte_index + 6'd1;
        word_valid <= word_done;
        cell_end <= last_byte;
        if (last_byte) begin
          in_cell <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk_line) begin
    if (byte_valid) begin
      partial <= {partial[15:0], byte_data};
    end
    if (byte_valid && in_cell && !cell_start && word_done) begin
      word_data <= {partial, byte_data};
      word_index <= byte_index == 6'd3 ? 4'd0 : byte_index[5:2] - 4'd1;
    end
  end

endmodule
