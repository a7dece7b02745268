module dma_ring_reader #(
  parameter int WIDTH = 8
) (
  input  logic             clk_core,
  input  logic             rst_core_n,
  input  logic             scan_en,
  input  logic             enable,
  input  logic             doorbell,

  // ring registers
  input  logic [31:0]      base,
  input  logic [3:0]       size,
  input  logic [11:0]      prod,
  output logic [11:0]      cons,

  // read requests, one burst at a time
  output logic             req_valid,
  output logic [31:0]      req_addr,
  output logic [3:0]       req_beats,
  input  logic             req_grant,

  // read data, in order of request
  input  logic             rsp_valid,
  input  logic [WIDTH-1:0] rsp_data,
  input  logic             rsp_last,
  input  logic             rsp_error,

  // prefetched entries
  output logic             entry_valid,
  input  logic             entry_ready,
  output logic [WIDTH-1:0] entry_data,
  output logic             empty
);

  typedef enum logic [2:0] {
    IDLE,
    POSITION,
    ADDRESS,
    LIMIT,
    CHOOSE,
    REQUEST
  } step_t;

  step_t       step;
  logic [11:0] read_index;
  logic [11:0] arrive_index;
  logic [3:0]  count;
  logic [3:0]  inflight;
  logic [3:0]  outstanding;
  logic [2:0]  head_slot;
  logic [2:0]  tail_slot;
  logic [3:0]  burst_beats;
  logic        burst_bad;
  logic        hold;
  logic        flush;

  logic [11:0] mask;
  logic [11:0] position;
  logic [16:0] low_sum;
  logic [11:0] available;
  logic [3:0]  space;
  logic [11:0] to_end;
  logic [3:0]  available_cap;
  logic [3:0]  end_cap;
  logic [3:0]  page_cap;
  logic [3:0]  limit_a;
  logic [3:0]  limit_b;
  logic [3:0]  beats;

  logic        take;
  logic        arrive;
  logic        burst_end;
  logic        commit;
  logic        failure;
  logic [3:0]  arrived;
  logic [3:0]  outstanding_next;
  logic        start;
  logic        granted;
  logic        granted_stale;

  logic [7:0][WIDTH-1:0] slots;
  logic [2:0]  write_slot;

  // index mask from the ring size
  always_comb begin
    for (int j = 0; j < 12; j++) begin
      mask[j] = 4'(j) < size;
    end
  end

  // response bookkeeping
  assign take = entry_valid && entry_ready;
  assign arrive = rsp_valid && !flush;
  assign burst_end = rsp_valid && rsp_last;
  assign commit = arrive && rsp_last && !burst_bad && !rsp_error;
  assign failure = arrive && rsp_last && (burst_bad || rsp_error);
  assign arrived = burst_beats + 4'd1;
  assign outstanding_next = outstanding + 4'(granted) - 4'(burst_end);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      burst_beats <= '0;
      burst_bad <= 1'b0;
      tail_slot <= '0;
      arrive_index <= '0;
      outstanding <= '0;
      flush <= 1'b0;
      hold <= 1'b0;
    end else begin
      outstanding <= outstanding_next;

      if (burst_end) begin
        burst_beats <= '0;
        burst_bad <= 1'b0;
      end else if (arrive) begin
        burst_beats <= arrived;
        burst_bad <= burst_bad || rsp_error;
      end

      if (commit) begin
        tail_slot <= tail_slot + arrived[2:0];
        arrive_index <= arrive_index + 12'(arrived);
      end

      // later bursts of a failed read are dropped until none is left, a read granted meanwhile too
      if (failure) begin
        flush <= (outstanding_next != 4'd0) || req_grant;
      end else if (flush && outstanding_next == 4'd0) begin
        flush <= 1'b0;
      end

      if (failure) begin
        hold <= 1'b1;
      end else if (doorbell) begin
        hold <= 1'b0;
      end
    end
  end

  // entry count and consumer index
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      count <= '0;
      head_slot <= '0;
      cons <= '0;
    end else begin
      count <= count + (commit ? arrived : 4'd0) - 4'(take);
      if (take) begin
        head_slot <= head_slot + 3'd1;
        cons <= cons + 12'd1;
      end
    end
  end

  // a grant is booked one cycle late; one that meets a failure belongs to the flushed reads
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      granted <= 1'b0;
      granted_stale <= 1'b0;
    end else begin
      granted <= req_grant;
      granted_stale <= failure;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      inflight <= '0;
      read_index <= '0;
    end else if (failure) begin
      inflight <= '0;
      read_index <= arrive_index;
    end else begin
      inflight <= inflight + ((granted && !granted_stale) ? beats : 4'd0) - (commit ? arrived : 4'd0);
      if (granted && !granted_stale) begin
        read_index <= read_index + 12'(beats);
      end
    end
  end

  // burst size: the smallest of posted entries, free slots, entries to the ring end and to the 4 kb page end
  assign start = enable && !hold && !flush && !granted && (read_index != prod);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      step <= IDLE;
    end else if (req_grant) begin
      step <= IDLE;
    end else if (failure || !enable) begin
      step <= IDLE;
    end else begin
      case (step)
        IDLE: begin
          if (start) begin
            step <= POSITION;
          end
        end
        POSITION: begin
          step <= ADDRESS;
        end
        ADDRESS: begin
          step <= LIMIT;
        end
        LIMIT: begin
          step <= CHOOSE;
        end
        CHOOSE: begin
          step <= (limit_a < limit_b ? limit_a : limit_b) != 4'd0 ? REQUEST : IDLE;
        end
        default: begin
        end
      endcase
    end
  end

  // the sizing registers load every cycle and settle while the step sequence waits on them
  always_ff @(posedge clk_core) begin
    position <= read_index & mask;
    available_cap <= (|available[11:3]) ? 4'd8 : {1'b0, available[2:0]};
    space <= 4'd8 - count - inflight;
    low_sum <= {1'b0, base[15:0]} + {2'd0, position, 3'd0};
    req_addr <= {base[31:16] + {15'd0, low_sum[16]}, low_sum[15:0]};
    end_cap <= ((|to_end[11:3]) || (&to_end[2:0])) ? 4'd8 : {1'b0, to_end[2:0]} + 4'd1;
    limit_a <= available_cap < space ? available_cap : space;
    limit_b <= end_cap < page_cap ? end_cap : page_cap;
    if (step == CHOOSE) begin
      beats <= limit_a < limit_b ? limit_a : limit_b;
    end
  end

  assign available = prod - read_index;
  assign to_end = mask ^ position;
  assign page_cap = (&low_sum[11:6]) ? 4'd8 - {1'b0, low_sum[5:3]} : 4'd8;

  assign req_valid = (step == REQUEST) && enable;
  assign req_beats = beats;

  // prefetch slots
  assign write_slot = tail_slot + burst_beats[2:0];

  for (genvar i = 0; i < 8; i++) begin : g_slot
    logic             slot_clk;
    logic [WIDTH-1:0] value;

    clock_gate u_gate (
      .clk         (clk_core),
      .enable      (arrive && (write_slot == 3'(i))),
      .test_enable (scan_en),
      .gclk        (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      value <= rsp_data;
    end

    assign slots[i] = value;
  end

  assign entry_valid = count != 4'd0;
  assign entry_data = slots[head_slot];

  // nothing prefetched, nothing in flight, and no read to come
  assign empty = (count == 4'd0) && (outstanding == 4'd0) && ((read_index == prod) || hold || !enable);

endmodule
