`timescale 1ns/1ps

module axi_host_model (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [3:0]  awid,
  input  logic [31:0] awaddr,
  input  logic [7:0]  awlen,
  input  logic [2:0]  awsize,
  input  logic [1:0]  awburst,
  input  logic        awvalid,
  output logic        awready,

  input  logic [63:0] wdata,
  input  logic [7:0]  wstrb,
  input  logic        wlast,
  input  logic        wvalid,
  output logic        wready,

  output logic [3:0]  bid,
  output logic [1:0]  bresp,
  output logic        bvalid,
  input  logic        bready,

  input  logic [3:0]  arid,
  input  logic [31:0] araddr,
  input  logic [7:0]  arlen,
  input  logic [2:0]  arsize,
  input  logic [1:0]  arburst,
  input  logic        arvalid,
  output logic        arready,

  output logic [3:0]  rid,
  output logic [63:0] rdata,
  output logic [1:0]  rresp,
  output logic        rlast,
  output logic        rvalid,
  input  logic        rready
);
  import sar_ref_model::*;

  // longest wait of an error burst for a burst of another id to cut it
  localparam int CUT_WAIT_CYCLES = 800;

  typedef struct packed {
    logic [31:0] address;
    logic [7:0] length;
    logic [3:0] id;
  } address_t;

  typedef struct packed {
    logic [63:0] data;
    logic [7:0] strobe;
    logic last;
  } beat_t;

  typedef struct packed {
    logic [1:0] response;
    longint ready_cycle;
    logic [31:0] address;
    logic done_entry;
  } response_t;

  typedef struct packed {
    logic [31:0] address;
    logic [7:0] length;
    logic [3:0] id;
    logic [15:0] responses;
    longint ready_cycle;
    longint serial;
    logic [511:0] beats;
  } read_t;


  typedef struct packed {
    logic awready;
    logic wready;
    logic bvalid;
    logic [3:0] bid;
    logic [1:0] bresp;
    logic arready;
    logic rvalid;
    logic [3:0] rid;
    logic [63:0] rdata;
    logic [1:0] rresp;
    logic rlast;
  } drive_t;

  // Outputs for the next cycle are set at the rising edge and put on the ports at the falling edge,
  // a time step that the clock makes anyway. An offset of their own would add a step to every cycle.
  drive_t drive;
  drive_t driven;

  assign {awready, wready, bvalid, bid, bresp, arready, rvalid, rid, rdata, rresp, rlast} = driven;

  always @(negedge clk)
    driven <= drive;

  // state
  longint cycle;
  longint serial;
  address_t aw_queue[$];
  beat_t w_queue[$];
  response_t b_queue[$];
  read_t r_queue[int][$];
  int outstanding;
  bit r_busy;
  int r_id;
  int r_beat[3];
  bit r_error_given[3];
  int cut_from;
  longint cut_until;
  bit cut_running;


  // handshake stability checks
  logic prev_arvalid;
  logic prev_arready;
  logic [47:0] prev_ar;
  logic prev_awvalid;
  logic prev_awready;
  logic [47:0] prev_aw;
  logic prev_wvalid;
  logic prev_wready;
  logic [72:0] prev_w;
  logic prev_bvalid;

  initial begin
    cycle = 0;
    serial = 0;
    clear();
    idle_outputs();
    driven = drive;
  end

  function automatic void clear();
    aw_queue.delete();
    w_queue.delete();
    b_queue.delete();
    for (int i = 0; i < 3; i++) begin
      r_queue[i].delete();
    end
    outstanding = 0;
    r_busy = 0;
    r_id = 0;
    for (int i = 0; i < 3; i++) begin
      r_beat[i] = 0;
      r_error_given[i] = 0;
    end
    cut_from = -1;
    cut_until = 0;
    cut_running = 0;
    sar_link::axi_error_held = 0;
    sar_link::axi_burst_in_progress = 0;
    sar_link::axi_done_waiting = 0;
    prev_arvalid = 1'b0;
    prev_arready = 1'b0;
    prev_ar = '0;
    prev_awvalid = 1'b0;
    prev_awready = 1'b0;
    prev_aw = '0;
    prev_wvalid = 1'b0;
    prev_wready = 1'b0;
    prev_w = '0;
    prev_bvalid = 1'b0;
  endfunction

  function automatic void idle_outputs();
    drive = '0;
  endfunction

  function automatic bit chance(input int percent);
    if (percent >= 100)
      return 1;
    return int'(sar_model::random32() % 100) < percent;
  endfunction

  function automatic void check_burst(input string channel, input logic [31:0] address, input logic [7:0] length,
                                      input logic [2:0] size, input logic [1:0] burst);
    if (^{address, length, size, burst} === 1'bx)
      sar_model::fail($sformatf("axi %s: unknown address or control", channel));
    if (size !== 3'd3 || burst !== 2'b01 || length > 8'd7 || address[2:0] !== 3'b000)
      sar_model::fail($sformatf("axi %s: address %08h len %0d size %0d burst %0d is not an aligned 64-bit incr burst of 1..8",
                     channel, address, length, size, burst));
    if ((address & 32'hFFF) + 8 * (length + 1) > 32'h1000)
      sar_model::fail($sformatf("axi %s: burst at %08h of %0d beats crosses a 4 KB boundary", channel, address, length + 1));
  endfunction

  // a write to either done ring, whose response the tests may hold
  function automatic bit done_ring_write(input logic [31:0] address);
    return (address >= TXDONE_BASE && address < TXDONE_BASE + 32'h1_0000) ||
           (address >= RXDONE_BASE && address < RXDONE_BASE + 32'h1_0000);
  endfunction

  // complete writes whose beats have all arrived
  function automatic void retire_writes();
    address_t request;
    beat_t beat;
    response_t response;
    logic [1:0] fault;
    while (aw_queue.size() > 0 && w_queue.size() > int'(aw_queue[0].length)) begin
      request = aw_queue.pop_front();
      fault = sar_model::axi_fault_check(request.address, 8 * (request.length + 1), 1);
      for (int i = 0; i <= request.length; i++) begin
        beat = w_queue.pop_front();
        if (beat.last !== (i == request.length))
          sar_model::fail($sformatf("axi write at %08h: wlast %0b on beat %0d of %0d", request.address, beat.last, i,
                         request.length + 1));
        if (fault == 2'b00)
          sar_model::host_write64(request.address + 8 * i, beat.data, beat.strobe);
      end
      if (fault != 2'b00) begin
        sar_model::axi_error_bursts++;
        sar_model::axi_error_beats += request.length + 1;
      end
      response.response = fault;
      response.ready_cycle = cycle + sar_link::axi_write_latency +
                             ((sar_link::axi_write_jitter > 0) ? sar_model::random_range(0, sar_link::axi_write_jitter) : 0);
      response.address = request.address;
      response.done_entry = done_ring_write(request.address);
      b_queue.push_back(response);
    end
  endfunction

  function automatic void accept_read();
    read_t request;
    int id;
    int error_beats;
    id = arid;
    request.address = araddr;
    request.length = arlen;
    request.id = arid;
    if (sar_link::axi_beat_errors)
      request.responses = sar_model::axi_fault_beats(araddr, arlen + 1);
    else
      request.responses = {8{sar_model::axi_fault_check(araddr, 8 * (arlen + 1), 0)}};
    request.ready_cycle = cycle + sar_link::axi_read_latency[id] + ((sar_link::axi_read_jitter > 0) ? sar_model::random_range(0, sar_link::axi_read_jitter) : 0);
    request.serial = serial++;

    // one error per burst, however many of its beats fail
    error_beats = 0;
    for (int i = 0; i <= int'(arlen); i++)
      error_beats += int'(request.responses[2 * i + 1]);
    if (error_beats > 0) begin
      sar_model::axi_error_bursts++;
      sar_model::axi_error_beats += error_beats;
    end
    // data is taken when the request is accepted
    request.beats = '0;
    for (int i = 0; i <= int'(arlen); i++)
      request.beats[64 * i +: 64] = sar_model::host_read64(araddr + 8 * i);
    r_queue[id].push_back(request);
    sar_link::axi_reads_accepted[id]++;
    sar_link::axi_last_read_address[id] = araddr;
    outstanding++;
  endfunction

  // pick the next read burst of an id other than skip; with reorder set, the newest ready burst goes first
  function automatic int next_read(input int skip);
    int choice;
    longint best;
    choice = -1;
    best = -1;
    for (int id = 0; id < 3; id++)
      if (id != skip && r_queue[id].size() > 0 && r_queue[id][0].ready_cycle <= cycle) begin
        if (choice < 0 || (sar_link::axi_reorder ? (r_queue[id][0].serial > best) : (r_queue[id][0].serial < best))) begin
          choice = id;
          best = r_queue[id][0].serial;
        end
      end
    return choice;
  endfunction

  // the model takes part only once rst_n has been low
  bit armed;

  initial
    armed = 0;

  always @(negedge rst_n)
    armed = 1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n || !armed) begin
      clear();
      idle_outputs();
    end else begin
      cycle++;

      // channel rules seen from the previous cycle
      if (prev_arvalid && !prev_arready && (arvalid !== 1'b1 || {arid, araddr, arlen, arsize, arburst[0]} !== prev_ar))
        sar_model::fail("axi read address changed or dropped before arready");
      if (prev_awvalid && !prev_awready && (awvalid !== 1'b1 || {awid, awaddr, awlen, awsize, awburst[0]} !== prev_aw))
        sar_model::fail("axi write address changed or dropped before awready");
      if (prev_wvalid && !prev_wready && (wvalid !== 1'b1 || {wdata, wstrb, wlast} !== prev_w))
        sar_model::fail("axi write data changed or dropped before wready");
      if (^{arvalid, awvalid, wvalid, bready, rready} === 1'bx)
        sar_model::fail("axi master handshake signal unknown after reset");

      // read address
      if (arvalid === 1'b1 && arready) begin
        check_burst("read", araddr, arlen, arsize, arburst);
        if (arid > 4'd2)
          sar_model::fail($sformatf("axi read: id %0d is not 0, 1 or 2", arid));
        else
          accept_read();
      end

      // write address and data
      if (awvalid === 1'b1 && awready) begin
        address_t request;
        check_burst("write", awaddr, awlen, awsize, awburst);
        if (awid !== 4'd0)
          sar_model::fail($sformatf("axi write: id %0d is not 0", awid));
        request.address = awaddr;
        request.length = awlen;
        request.id = awid;
        aw_queue.push_back(request);
      end
      if (wvalid === 1'b1 && wready) begin
        beat_t beat;
        if (wstrb !== 8'hFF)
          sar_model::fail($sformatf("axi write: strobes %02h", wstrb));
        beat.data = wdata;
        beat.strobe = wstrb;
        beat.last = wlast;
        w_queue.push_back(beat);
        sar_link::axi_burst_in_progress = (wlast !== 1'b1);
      end
      retire_writes();

      // write response
      if (bvalid && bready === 1'b1) begin
        response_t given;
        given = b_queue.pop_front();
        if (given.done_entry) begin
          sar_link::done_responses++;
          sar_link::done_response_time = $realtime;
          sar_link::done_response_address = given.address;
          if (sar_link::axi_done_credit > 0)
            sar_link::axi_done_credit--;
        end
        if (given.response[1]) begin
          sar_link::error_responses++;
          sar_link::error_response_time = $realtime;
        end
      end

      // read data
      if (rvalid && rready === 1'b1) begin
        if (rresp[1] && !r_error_given[r_id]) begin
          sar_link::read_error_time = $realtime;
          r_error_given[r_id] = 1;
          if (sar_link::axi_error_cut && !rlast) begin
            cut_from = r_id;
            cut_until = cycle + CUT_WAIT_CYCLES;
            sar_link::axi_error_held = 1;
          end
        end
        r_beat[r_id]++;
        if (rlast) begin
          if (!r_error_given[r_id] && (r_error_given[0] || r_error_given[1] || r_error_given[2]))
            sar_link::axi_error_cuts++;
          void'(r_queue[r_id].pop_front());
          outstanding--;
          r_beat[r_id] = 0;
          r_error_given[r_id] = 0;
          r_busy = 0;
          cut_running = 0;
        end
      end

      prev_arvalid = arvalid;
      prev_arready = arready;
      prev_ar = {arid, araddr, arlen, arsize, arburst[0]};
      prev_awvalid = awvalid;
      prev_awready = awready;
      prev_aw = {awid, awaddr, awlen, awsize, awburst[0]};
      prev_wvalid = wvalid;
      prev_wready = wready;
      prev_w = {wdata, wstrb, wlast};

      // outputs for the next cycle
      drive.arready = !sar_link::axi_read_stall && outstanding < sar_link::axi_max_outstanding && chance(sar_link::axi_ready_percent);
      drive.awready = !sar_link::axi_write_stall && chance(sar_link::axi_ready_percent);
      drive.wready = !sar_link::axi_write_stall && chance(sar_link::axi_ready_percent);
      sar_link::axi_done_waiting = b_queue.size() > 0 && b_queue[0].ready_cycle <= cycle && b_queue[0].done_entry &&
                                   sar_link::axi_done_credit == 0;
      if (b_queue.size() > 0 && b_queue[0].ready_cycle <= cycle &&
          (sar_link::axi_done_credit != 0 || !b_queue[0].done_entry)) begin
        drive.bvalid = 1'b1;
        drive.bid = 4'd0;
        drive.bresp = b_queue[0].response;
      end else begin
        drive.bvalid = 1'b0;
      end
      if (!(rvalid && rready !== 1'b1)) begin
        int choice;
        if (cut_from >= 0) begin
          // an error burst held for a cut gives way to the first ready burst of another id, which runs whole
          choice = next_read(cut_from);
          if (choice >= 0) begin
            r_id = choice;
            cut_running = 1;
          end
          if (choice >= 0 || cycle >= cut_until) begin
            cut_from = -1;
            sar_link::axi_error_held = 0;
          end
        end else if (!cut_running && (!r_busy || (sar_link::axi_reorder && chance(20)))) begin
          // with reorder set, beats of another id may also cut into a burst
          choice = next_read(-1);
          if (choice >= 0) begin
            r_busy = 1;
            r_id = choice;
          end
        end

        if (cut_from < 0 && r_busy && chance(100 - sar_link::axi_beat_gap_percent)) begin
          drive.rvalid = 1'b1;
          drive.rid = 4'(r_id);
          drive.rresp = r_queue[r_id][0].responses[2 * r_beat[r_id] +: 2];
          drive.rdata = (drive.rresp == 2'b00) ? r_queue[r_id][0].beats[64 * r_beat[r_id] +: 64] : 64'hDEAD_BEEF_DEAD_BEEF;
          drive.rlast = (r_beat[r_id] == int'(r_queue[r_id][0].length));
        end else begin
          drive.rvalid = 1'b0;
          drive.rlast = 1'b0;
        end
      end
    end
  end

endmodule
