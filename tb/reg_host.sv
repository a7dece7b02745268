`timescale 1ns/1ps

module reg_host (
  input  logic        clk_mgmt,
  input  logic        mgmt_rst_n,
  output logic        reg_req,
  output logic        reg_we,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);
  import sar_ref_model::*;

  int timeout_cycles;

  initial begin
    timeout_cycles = 4000;
    reg_req <= #1 1'b0;
    reg_we <= #1 1'b0;
    reg_addr <= #1 12'h0;
    reg_wdata <= #1 32'h0;
  end

  // the management side is reset with mgmt_rst_n, so an access in flight is given up
  always @(negedge mgmt_rst_n)
    reg_req <= #1 1'b0;

  // requests queue up in the link and are served in order by this process
  bit request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  bit request_check;
  bit request_may_abort;
  logic [31:0] request_expected;
  logic [31:0] request_mask;

  initial begin
    request_write = 0;
    request_address = 12'h0;
    request_data = 32'h0;
    forever begin
      while (sar_link::reg_queue.size() == 0)
        @(reg_queued);
      {request_check, request_may_abort, request_write, request_address, request_data, request_expected,
       request_mask} = sar_link::reg_queue.pop_front();
      serve();
      if (!sar_link::reg_response_completed[sar_link::reg_tickets_served + 1] && !request_may_abort)
        sar_model::fail($sformatf("register access to %03h was cut short", request_address));
      if (request_check && (sar_link::reg_response_data[sar_link::reg_tickets_served + 1] & request_mask) !==
          (request_expected & request_mask))
        sar_model::fail($sformatf("register %03h reads %08h, expected %08h under mask %08h", request_address,
                                  sar_link::reg_response_data[sar_link::reg_tickets_served + 1], request_expected,
                                  request_mask));
      sar_link::reg_tickets_served++;
      -> reg_served;
    end
  end

  // one four-phase access; the access counts as cut short when mgmt_rst_n ends it
  task automatic serve();
    int waited;
    int ticket;
    ticket = sar_link::reg_tickets_served + 1;
    sar_link::reg_response_completed[ticket] = 0;
    sar_link::reg_response_data[ticket] = 32'h0;
    waited = 0;
    while (!(mgmt_rst_n === 1'b1 && reg_ack === 1'b0)) begin
      @(posedge clk_mgmt);
      waited++;
      if (waited > timeout_cycles) begin
        sar_model::fail($sformatf("register port: reg_ack stuck high before access to %03h", request_address));
        return;
      end
    end
    @(posedge clk_mgmt);
    reg_req <= #1 1'b1;
    reg_we <= #1 request_write;
    reg_addr <= #1 request_address;
    reg_wdata <= #1 request_data;
    waited = 0;
    forever begin
      @(posedge clk_mgmt);
      if (mgmt_rst_n !== 1'b1)
        break;
      if (reg_ack === 1'b1)
        break;
      if (reg_ack !== 1'b0)
        sar_model::fail("register port: reg_ack unknown during an access");
      waited++;
      if (waited > timeout_cycles) begin
        sar_model::fail($sformatf("register port: no reg_ack for access to %03h", request_address));
        break;
      end
    end
    if (mgmt_rst_n !== 1'b1 || reg_ack !== 1'b1) begin
      reg_req <= #1 1'b0;
      return;
    end
    sar_link::reg_ack_time = $realtime;
    sar_link::reg_response_data[ticket] = reg_rdata;
    if (!request_write && ^reg_rdata === 1'bx)
      sar_model::fail($sformatf("register port: unknown read data from %03h", request_address));
    reg_req <= #1 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && mgmt_rst_n === 1'b1) begin
      @(posedge clk_mgmt);
      waited++;
      if (waited > timeout_cycles) begin
        sar_model::fail($sformatf("register port: reg_ack stuck high after access to %03h", request_address));
        break;
      end
    end
    sar_link::reg_response_completed[ticket] = 1;
  endtask

endmodule
