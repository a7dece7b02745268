`timescale 1ns/1ps

module utopia_phy_model (
  input  logic       clk_core,
  input  logic       utp_clk,
  input  logic       port_index,
  input  logic       rst_n,

  input  logic [7:0] tx_data,
  input  logic       tx_soc,
  input  logic       tx_enb_n,
  output logic       tx_clav,

  output logic [7:0] rx_data,
  output logic       rx_soc,
  input  logic       rx_enb_n,
  output logic       rx_clav,

  input  logic       tx_work
);
  import sar_ref_model::*;

  longint line_cycle;

  // receive source state
  logic rx_enable_seen;
  logic rx_active;
  int rx_index;
  int rx_length;
  cell_t rx_cell;

  // transmit sink state
  logic [7:0] tx_bytes[53];
  int tx_count;
  logic tx_collecting;
  logic tx_clav_seen;
  logic tx_clav_before;
  int tx_clav_phase;

  // measurement
  bit rx_ready_throughout;
  bit tx_ready_throughout;

  typedef struct packed {
    logic [7:0] rx_data;
    logic rx_soc;
    logic rx_clav;
    logic tx_clav;
  } drive_t;

  drive_t drive;
  drive_t driven;

  assign {rx_data, rx_soc, rx_clav, tx_clav} = driven;

  initial begin
    line_cycle = 0;
    rx_enable_seen = 1'b0;
    rx_active = 1'b0;
    rx_index = 0;
    rx_length = 53;
    rx_cell = '0;
    tx_count = 0;
    tx_collecting = 1'b0;
    tx_clav_seen = 1'b1;
    tx_clav_before = 1'b1;
    tx_clav_phase = 0;
    rx_ready_throughout = 0;
    tx_ready_throughout = 0;
    drive.rx_data = 8'h00;
    drive.rx_soc = 1'b0;
    drive.rx_clav = 1'b0;
    drive.tx_clav = 1'b1;
    driven = drive;
    foreach (tx_bytes[i])
      tx_bytes[i] = 8'h00;
  end

  // a byte goes out one cycle after the block asserted rx_enb_n
  task automatic rx_step();
    int port;
    port = port_index;
    if (rx_enable_seen) begin
      if (!rx_active && sar_model::rx_source[port].size() > 0) begin
        rx_cell = sar_model::rx_source[port].pop_front();
        rx_length = sar_model::rx_source_length[port].pop_front();
        rx_active = 1'b1;
        rx_index = 0;
      end
      if (rx_active) begin
        drive.rx_data = sar_model::cell_byte(rx_cell, rx_index);
        drive.rx_soc = (rx_index == 0);
        if (rx_index == 0) begin
          if (sar_link::measure[port]) begin
            if (sar_link::rx_last_start[port] >= 0 && rx_ready_throughout && line_cycle - sar_link::rx_last_start[port] > sar_link::rx_gap_max[port])
              sar_link::rx_gap_max[port] = int'(line_cycle - sar_link::rx_last_start[port]);
            sar_link::rx_cells_measured[port]++;
          end
          sar_link::rx_last_start[port] = line_cycle;
          rx_ready_throughout = 1;
        end
        rx_index++;
        if (rx_index == rx_length) begin
          rx_active = 1'b0;
          sar_link::rx_cells_taken[port]++;
        end
      end else begin
        drive.rx_data = 8'(sar_model::random32());
        drive.rx_soc = 1'b0;
      end
    end else begin
      drive.rx_data = 8'(sar_model::random32());
      drive.rx_soc = 1'b0;
    end
    drive.rx_clav = rx_active || (sar_model::rx_source[port].size() > 0);
    if (!(rx_active || (sar_model::rx_source[port].size() > 0)))
      rx_ready_throughout = 0;
    rx_enable_seen = (rx_enb_n === 1'b0);
  endtask

  task automatic tx_step();
    int port;
    cell_t cell_data;
    port = port_index;

    // tx_clav as the block saw it at the last two rising edges
    tx_clav_before = tx_clav_seen;
    tx_clav_seen = tx_clav;

    // A register that starts at random can assert tx_enb_n before the first reset.
    if (tx_enb_n === 1'b0 && sar_link::released) begin
      if (^{tx_soc, tx_data} === 1'bx)
        sar_model::fail($sformatf("tx port %0d: unknown data or soc with tx_enb_n asserted", port));
      if (tx_soc === 1'b1) begin
        if (tx_collecting && !sar_model::tx_reset_window) begin
          sar_model::fail($sformatf("tx port %0d: cell cut short after %0d bytes", port, tx_count));
        end
        if (!tx_clav_before && !sar_model::tx_reset_window)
          sar_model::fail($sformatf("tx port %0d: cell started with tx_clav low at the edge before", port));
      end

      // rst_n can fall in the time step of this edge, before or after the reset block below runs. Either
      // way the reset ends the cell, and a start seen with rst_n low is not taken.
      if (rst_n !== 1'b1) begin
        tx_collecting = 1'b0;
        tx_count = 0;
      end else if (tx_soc === 1'b1) begin
        if (sar_link::measure[port]) begin
          if (sar_link::tx_last_start[port] >= 0 && tx_ready_throughout && line_cycle - sar_link::tx_last_start[port] > sar_link::tx_gap_max[port])
            sar_link::tx_gap_max[port] = int'(line_cycle - sar_link::tx_last_start[port]);
          sar_link::tx_cells_measured[port]++;
        end
        sar_link::tx_last_start[port] = line_cycle;
        tx_ready_throughout = 1;
        tx_collecting = 1'b1;
        tx_count = 0;
      end
      if (tx_collecting) begin
        tx_bytes[tx_count] = tx_data;
        tx_count++;
        if (tx_count == 53) begin
          for (int i = 0; i < 53; i++)
            cell_data[423 - 8*i -: 8] = tx_bytes[i];
          sar_model::tx_cell_seen(port, cell_data, line_cycle);
          if (sar_link::tx_loopback[port])
            sar_model::rx_source_push(port, cell_data, 53);
          tx_collecting = 1'b0;
        end
      end else if (!sar_model::tx_reset_window) begin
        sar_model::fail($sformatf("tx port %0d: byte %02h outside a cell", port, tx_data));
      end
    end else if (tx_enb_n === 1'b1) begin
      if (tx_collecting && rst_n)
        sar_model::fail($sformatf("tx port %0d: tx_enb_n rose after %0d bytes of a cell", port, tx_count));
      if ({tx_soc, tx_data} !== 9'h0 && rst_n)
        sar_model::fail($sformatf("tx port %0d: tx_soc %b tx_data %02h while idle", port, tx_soc, tx_data));
    end else if (rst_n) begin
      sar_model::fail($sformatf("tx port %0d: tx_enb_n unknown", port));
    end
    if (!(tx_clav && tx_work))
      tx_ready_throughout = 0;

    // optional backpressure
    if (sar_link::tx_clav_pattern[port] != 0) begin
      tx_clav_phase++;
      if (tx_clav_phase >= sar_link::tx_clav_pattern[port]) begin
        tx_clav_phase = 0;
        drive.tx_clav = !drive.tx_clav;
      end
    end else begin
      drive.tx_clav = 1'b1;
    end
  endtask

  // a cell in transfer when rst_n falls is lost on both sides
  bit armed;

  initial
    armed = 0;

  always @(negedge rst_n) begin
    armed = 1;
    tx_collecting = 1'b0;
    tx_count = 0;
    rx_active = 1'b0;
    rx_enable_seen = 1'b0;
  end

  // Both directions run on the falling edge of utp_clk, where the block's outputs are stable. That edge is
  // also a rising clk_core edge, and the model's outputs change at the falling clk_core edge after it, half
  // a core cycle later and a core cycle and a half ahead of the next utp_clk rise.
  always @(negedge clk_core)
    driven <= drive;

  always @(negedge utp_clk) begin
    line_cycle++;
    sar_link::line_cycle[port_index] = line_cycle;
    if (armed)
      tx_step();
    rx_step();
  end

endmodule
