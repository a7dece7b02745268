module reassembly #(
  parameter int CACHE_ENTRIES = 16,
  parameter int INDEX_BITS = $clog2(CACHE_ENTRIES)
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         scan_en,

  // configuration
  // verilator lint_off UNUSEDSIGNAL
  input  logic         rx_enable,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [7:0]   rx_buf_cells,
  input  logic [15:0]  rx_max_pdu,

  // cells and commands from the lookup
  input  logic         item_valid,
  output logic         item_ready,
  input  logic         item_is_cmd,
  input  logic [5:0]   item_slot,
  input  logic         item_port,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]  item_header,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         item_hit,
  input  logic [8:0]   item_conn,
  input  logic [3:0]   item_cmd_code,

  // command completion
  output logic         cmd_done_valid,
  output logic [3:0]   cmd_done_status,
  output logic [31:0]  cmd_done_result0,
  output logic [31:0]  cmd_done_result1,
  output logic [31:0]  cmd_done_result2,

  // receive buffer payload
  output logic         pay_req_valid,
  input  logic         pay_req_ready,
  output logic [5:0]   pay_req_slot,
  output logic         pay_req_discard,
  input  logic         pay_valid,
  input  logic [31:0]  pay_data,
  input  logic         pay_last,

  // state store
  output logic                  st_req_valid,
  input  logic                  st_req_ready,
  output logic [8:0]            st_req_conn,
  output logic [7:0]            st_req_token,
  input  logic                  st_grant_valid,
  input  logic [8:0]            st_grant_conn,
  input  logic [INDEX_BITS-1:0] st_grant_index,
  input  logic [95:0]           st_grant_data,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]            st_grant_token,
  // verilator lint_on UNUSEDSIGNAL
  output logic                  st_wb_valid,
  output logic [INDEX_BITS-1:0] st_wb_index,
  output logic [95:0]           st_wb_data,

  // free buffers
  input  logic         rxfree_valid,
  output logic         rxfree_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]  rxfree_addr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         rxfree_empty,

  // host writes: payload bursts and done entries, in order
  output logic         rxw_valid,
  input  logic         rxw_ready,
  output logic         rxw_done,
  output logic [8:0]   rxw_conn,
  output logic [31:0]  rxw_addr,
  output logic [3:0]   rxw_beats,
  output logic         rxw_data_valid,
  input  logic         rxw_data_ready,
  output logic [63:0]  rxw_data,

  // counter events
  output logic         count_rx_cell0,
  output logic         count_rx_cell1,
  output logic         count_rx_pdu,
  output logic         count_crc_error,
  output logic         count_length_error,
  output logic         count_oversize,
  output logic         count_no_match,
  output logic         count_nobuf,
  output logic         count_oam
);

  localparam logic [3:0] CODE_OPEN = 4'd4;
  localparam logic [3:0] CODE_CLOSE = 4'd5;

  localparam logic [1:0] KIND_CELL = 2'd0;
  localparam logic [1:0] KIND_OPEN = 2'd1;
  localparam logic [1:0] KIND_CLOSE = 2'd2;
  localparam logic [1:0] KIND_READ = 2'd3;

  localparam logic [3:0] STATUS_OK = 4'd0;
  localparam logic [3:0] STATUS_OPEN = 4'd4;
  localparam logic [3:0] STATUS_NOT_OPEN = 4'd5;

  localparam logic [31:0] CRC_INITIAL = 32'hFFFFFFFF;
  localparam logic [31:0] CRC_RESIDUE = 32'hC704DD7B;

  localparam logic [3:0] FRONT_IDLE = 4'd0;
  localparam logic [3:0] FRONT_DISCARD = 4'd1;
  localparam logic [3:0] FRONT_FETCH_REQUEST = 4'd2;
  localparam logic [3:0] FRONT_FETCH = 4'd3;
  localparam logic [3:0] FRONT_BUFFER = 4'd4;
  localparam logic [3:0] FRONT_REQUEST = 4'd5;
  localparam logic [3:0] FRONT_GRANT = 4'd6;
  localparam logic [3:0] FRONT_DECODE = 4'd7;
  localparam logic [3:0] FRONT_DECIDE = 4'd8;
  localparam logic [3:0] FRONT_REPORT = 4'd9;

  localparam logic [1:0] OUT_IDLE = 2'd0;
  localparam logic [1:0] OUT_COMMAND = 2'd1;
  localparam logic [1:0] OUT_DATA = 2'd2;

  localparam logic [1:0] PIECE_HELD = 2'd0;
  localparam logic [1:0] PIECE_PAYLOAD = 2'd1;
  localparam logic [1:0] PIECE_LAST = 2'd2;

  // receive state entry
  // RX_READ returns it as three words: the residue, the buffer address with the
  // flags in its low bits, and the offset with the PDU bytes.
  typedef struct packed {
    logic [6:0]  reserved_high;
    logic [16:0] pdu_bytes;
    logic [7:0]  offset;
    logic [25:0] buffer;
    logic [1:0]  reserved_low;
    logic        open;
    logic        discard;
    logic        oversize;
    logic        buffer_valid;
    logic [31:0] residue;
  } rx_state_t;

  logic [3:0]   front;
  logic [1:0]   work_kind;
  logic [5:0]   work_slot;
  logic         work_last;
  logic         item_take;
  logic         item_oam;

  logic [31:0]  payload [12];
  logic         payload_clock;
  logic         payload_busy;
  logic [31:0]  cell_crc;
  logic [31:0]  cell_crc_next;
  logic [31:0]  trailer;
  logic [16:0]  length_low;
  logic [16:0]  length_high;
  logic [16:0]  size_limit;

  logic         spare_valid;
  logic [25:0]  spare_buffer;
  logic         spare_clock;
  logic         spare_take;

  logic         grant_clock;
  logic         decode_clock;
  logic         decide_clock;
  logic         command_clock;
  logic         beat_clock;
  rx_state_t    granted;
  logic [INDEX_BITS-1:0] granted_index;
  logic [8:0]   granted_conn;
  logic [1:0]   granted_kind;
  logic [31:0]  residue_advanced;
  logic [31:0]  decoded_residue;
  logic [16:0]  decoded_pdu_bytes;
  logic [13:0]  decoded_offset_bytes;
  logic [7:0]   decoded_offset_next;
  logic         decoded_need_buffer;
  logic         decoded_oversize;

  logic         cell_open;
  logic         cell_discard;
  logic         cell_oversize;
  logic         cell_nobuf;
  logic         cell_write;
  logic         take_new;
  logic [25:0]  current_buffer;
  rx_state_t    next_state;
  logic [3:0]   done_status;

  logic         job_clock;
  logic         held_set;
  logic         payload_set;
  logic         last_set;
  logic         held_valid;
  logic         payload_valid;
  logic         last_valid;
  logic         job_busy;
  logic [8:0]   job_conn;
  logic         held_closed;
  logic [25:0]  held_buffer;
  logic [13:0]  held_bytes;
  logic [25:0]  payload_buffer;
  logic [13:0]  payload_offset_bytes;
  logic [31:0]  payload_address;
  logic         last_checked;
  logic         last_oversize;
  logic         last_crc_error;
  logic         last_length_error;
  logic [25:0]  last_buffer;
  logic [13:0]  last_bytes;
  logic [31:0]  last_trailer;
  logic [16:0]  last_pdu_bytes;
  logic [31:0]  last_residue;
  logic         report_crc_error;
  logic         report_length_error;

  logic [1:0]   out_step;
  logic [1:0]   out_piece;
  logic [2:0]   out_beat;
  logic [2:0]   out_last_beat;
  logic         out_beat_done;
  logic [31:0]  held_word0;
  logic [31:0]  last_word0;
  logic [63:0]  piece_beat;
  logic [63:0]  payload_beat [6];
  logic [2:0]   beat_select;

  function automatic logic [31:0] swap_bytes(input logic [31:0] word);
    return {word[7:0], word[15:8], word[23:16], word[31:24]};
  endfunction

  // items
  // Cells that need no state (OAM, lookup miss) only free their slot. Commands and
  // cells of a known connection pass through the state store one at a time.
  assign item_ready = front == FRONT_IDLE;
  assign item_take = item_ready && item_valid;
  assign item_oam = item_header[3];

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      front <= FRONT_IDLE;
    end else begin
      case (front)
        FRONT_IDLE: begin
          if (item_take) begin
            if (item_is_cmd) begin
              front <= FRONT_BUFFER;
            end else if (item_oam || !item_hit) begin
              front <= FRONT_DISCARD;
            end else begin
              front <= FRONT_FETCH_REQUEST;
            end
          end
        end
        FRONT_DISCARD: begin
          if (pay_req_ready) begin
            front <= FRONT_IDLE;
          end
        end
        FRONT_FETCH_REQUEST: begin
          if (!payload_busy && pay_req_ready) begin
            front <= FRONT_FETCH;
          end
        end
        FRONT_FETCH: begin
          if (pay_valid && pay_last) begin
            front <= FRONT_BUFFER;
          end
        end
        FRONT_BUFFER: begin
          if (!job_busy && (work_kind != KIND_CELL || spare_valid || rxfree_empty)) begin
            front <= FRONT_REQUEST;
          end
        end
        FRONT_REQUEST: begin
          if (st_req_ready) begin
            front <= FRONT_GRANT;
          end
        end
        FRONT_GRANT: begin
          if (st_grant_valid) begin
            front <= FRONT_DECODE;
          end
        end
        FRONT_DECODE: begin
          front <= FRONT_DECIDE;
        end
        FRONT_DECIDE: begin
          front <= FRONT_REPORT;
        end
        default: begin
          front <= FRONT_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk_core) begin
    if (item_take) begin
      work_slot <= item_slot;
      work_last <= item_header[1];
      st_req_conn <= item_conn;
      if (!item_is_cmd) begin
        work_kind <= KIND_CELL;
      end else if (item_cmd_code == CODE_OPEN) begin
        work_kind <= KIND_OPEN;
      end else if (item_cmd_code == CODE_CLOSE) begin
        work_kind <= KIND_CLOSE;
      end else begin
        work_kind <= KIND_READ;
      end
    end
  end

  assign pay_req_valid = front == FRONT_DISCARD || (front == FRONT_FETCH_REQUEST && !payload_busy);
  assign pay_req_slot = work_slot;
  assign pay_req_discard = front == FRONT_DISCARD;

  assign st_req_valid = front == FRONT_REQUEST;
  assign st_req_token = {6'd0, work_kind};

  // payload and cell crc
  // Words shift in as they arrive, so word 0 ends in payload[0]. The cell crc
  // starts from zero and joins the residue after the grant.
  clock_gate u_payload_gate (
    .clk         (clk_core),
    .enable      (front == FRONT_FETCH && pay_valid),
    .test_enable (scan_en),
    .gclk        (payload_clock)
  );

  always_ff @(posedge payload_clock) begin
    for (int word = 0; word < 11; word++) begin
      payload[word] <= payload[word + 1];
    end
    payload[11] <= pay_data;
  end

  crc32_word u_cell_crc (
    .state_in  (cell_crc),
    .data_in   (pay_data),
    .state_out (cell_crc_next)
  );

  always_ff @(posedge clk_core) begin
    if (front == FRONT_FETCH_REQUEST) begin
      cell_crc <= '0;
    end else if (front == FRONT_FETCH && pay_valid) begin
      cell_crc <= cell_crc_next;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      payload_busy <= 1'b0;
    end else if (front == FRONT_FETCH_REQUEST && !payload_busy && pay_req_ready) begin
      payload_busy <= 1'b1;
    end else if (front == FRONT_REPORT && !payload_set) begin
      payload_busy <= 1'b0;
    end else if (out_beat_done && out_piece == PIECE_PAYLOAD) begin
      payload_busy <= 1'b0;
    end
  end

  // trailer of a last cell: payload word 10 holds UU, CPI and the length
  assign trailer = payload[10];

  // spare buffer from the free ring
  assign rxfree_ready = !spare_valid;

  clock_gate u_spare_gate (
    .clk         (clk_core),
    .enable      (rxfree_valid && !spare_valid),
    .test_enable (scan_en),
    .gclk        (spare_clock)
  );

  always_ff @(posedge spare_clock) begin
    spare_buffer <= rxfree_addr[31:6];
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      spare_valid <= 1'b0;
    end else if (spare_take) begin
      spare_valid <= 1'b0;
    end else if (rxfree_valid) begin
      spare_valid <= 1'b1;
    end
  end

  // grant
  clock_gate u_grant_gate (
    .clk         (clk_core),
    .enable      (front == FRONT_GRANT && st_grant_valid),
    .test_enable (scan_en),
    .gclk        (grant_clock)
  );

  always_ff @(posedge grant_clock) begin
    granted <= st_grant_data;
    granted_index <= st_grant_index;
    granted_conn <= st_grant_conn;
    granted_kind <= st_grant_token[1:0];
    size_limit <= {1'b0, rx_max_pdu} + 17'd8;
  end

  // decode, one cycle after the grant
  // A PDU is oversize when this cell is beyond ceil((RX_MAX_PDU + 8) / 48) cells,
  // that is when the bytes before it already reach RX_MAX_PDU + 8.
  crc32_combine #(
    .BYTES (48)
  ) u_residue_advance (
    .state_in  (granted.residue),
    .state_out (residue_advanced)
  );

  clock_gate u_decode_gate (
    .clk         (clk_core),
    .enable      (front == FRONT_DECODE),
    .test_enable (scan_en),
    .gclk        (decode_clock)
  );

  always_ff @(posedge decode_clock) begin
    decoded_residue <= residue_advanced ^ cell_crc;
    decoded_pdu_bytes <= granted.pdu_bytes + 17'd48;
    decoded_offset_bytes <= {1'b0, granted.offset, 5'd0} + {2'd0, granted.offset, 4'd0};
    decoded_offset_next <= granted.offset + 8'd1;
    decoded_need_buffer <= !granted.buffer_valid || granted.offset >= rx_buf_cells;
    decoded_oversize <= granted.oversize || granted.pdu_bytes >= size_limit;
    length_low <= {1'b0, trailer[15:0]} + 17'd8;
    length_high <= {1'b0, trailer[15:0]} + 17'd55;
  end

  // decide, two cycles after the grant
  // The write-back leaves at the end of this cycle, so it is valid three cycles
  // after the grant.
  assign cell_open = granted_kind == KIND_CELL && granted.open;
  assign cell_discard = cell_open && granted.discard;
  assign cell_oversize = cell_open && !granted.discard && decoded_oversize;
  assign cell_nobuf = cell_open && !granted.discard && !decoded_oversize && decoded_need_buffer && !spare_valid;
  assign cell_write = cell_open && !granted.discard && !decoded_oversize && !(decoded_need_buffer && !spare_valid);
  assign take_new = cell_write && decoded_need_buffer;
  assign current_buffer = take_new ? spare_buffer : granted.buffer;
  assign spare_take = front == FRONT_DECIDE && take_new;

  always_comb begin
    next_state = granted;
    done_status = STATUS_OK;
    case (granted_kind)
      KIND_OPEN: begin
        if (granted.open) begin
          done_status = STATUS_OPEN;
        end else begin
          next_state = '0;
          next_state.open = 1'b1;
          next_state.residue = CRC_INITIAL;
        end
      end
      KIND_CLOSE: begin
        if (!granted.open) begin
          done_status = STATUS_NOT_OPEN;
        end
        next_state = '0;
      end
      KIND_READ: begin
      end
      default: begin
        if (cell_oversize) begin
          next_state.oversize = 1'b1;
        end
        if (cell_nobuf) begin
          next_state.discard = 1'b1;
          next_state.buffer_valid = 1'b0;
          next_state.offset = '0;
        end
        if (cell_write) begin
          next_state.buffer_valid = 1'b1;
          next_state.buffer = current_buffer;
          next_state.offset = take_new ? 8'd1 : decoded_offset_next;
          next_state.pdu_bytes = decoded_pdu_bytes;
          next_state.residue = decoded_residue;
        end
        if (cell_open && work_last) begin
          next_state = '0;
          next_state.open = 1'b1;
          next_state.residue = CRC_INITIAL;
        end
      end
    endcase
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      st_wb_valid <= 1'b0;
    end else begin
      st_wb_valid <= front == FRONT_DECIDE;
    end
  end

  clock_gate u_decide_gate (
    .clk         (clk_core),
    .enable      (front == FRONT_DECIDE),
    .test_enable (scan_en),
    .gclk        (decide_clock)
  );

  always_ff @(posedge decide_clock) begin
    st_wb_index <= granted_index;
    st_wb_data <= next_state;
    cmd_done_status <= done_status;
    cmd_done_result0 <= granted_kind == KIND_READ ? granted[31:0] : 32'd0;
    cmd_done_result1 <= granted_kind == KIND_READ ? granted[63:32] : 32'd0;
    cmd_done_result2 <= granted_kind == KIND_READ ? granted[95:64] : 32'd0;
  end

  // host write job
  // The held buffer is reported first: full (last = 0) when this cell needs a new
  // one, or with last = 1 when a close ends its PDU. Then the cell payload, then
  // the last entry of the buffer that the PDU ends in. A buffer that fills is held
  // until the next cell of its PDU, so a close or an oversize end still finds it.
  clock_gate u_job_gate (
    .clk         (clk_core),
    .enable      (front == FRONT_DECIDE || front == FRONT_REPORT),
    .test_enable (scan_en),
    .gclk        (job_clock)
  );

  always_ff @(posedge job_clock) begin
    if (front == FRONT_DECIDE) begin
      held_set <= (granted_kind == KIND_CLOSE && granted.open && granted.buffer_valid) || ((cell_write || cell_nobuf) && decoded_need_buffer && granted.buffer_valid);
      payload_set <= cell_write;
      last_set <= cell_open && work_last && (cell_write || (cell_oversize && granted.buffer_valid));
      last_checked <= cell_write;
      last_oversize <= cell_oversize;
      job_conn <= granted_conn;
      held_closed <= granted_kind == KIND_CLOSE;
      held_buffer <= granted.buffer;
      held_bytes <= decoded_offset_bytes;
      payload_buffer <= current_buffer;
      payload_offset_bytes <= take_new ? 14'd0 : decoded_offset_bytes;
      last_buffer <= cell_oversize ? granted.buffer : current_buffer;
      last_trailer <= {trailer[23:16], trailer[31:24], trailer[15:0]};
      last_pdu_bytes <= decoded_pdu_bytes;
      last_residue <= decoded_residue;
    end
    if (front == FRONT_REPORT) begin
      payload_address <= {payload_buffer, 6'd0} + {18'd0, payload_offset_bytes};
      last_bytes <= last_oversize ? held_bytes : payload_offset_bytes + 14'd48;
      last_crc_error <= report_crc_error;
      last_length_error <= report_length_error;
    end
  end

  assign report_crc_error = last_checked && last_residue != CRC_RESIDUE;
  assign report_length_error = last_checked && (trailer[15:0] == 16'd0 || last_pdu_bytes < length_low || last_pdu_bytes > length_high);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      held_valid <= 1'b0;
      payload_valid <= 1'b0;
      last_valid <= 1'b0;
    end else begin
      if (front == FRONT_REPORT) begin
        held_valid <= held_set;
        payload_valid <= payload_set;
        last_valid <= last_set;
      end
      if (out_beat_done && out_piece == PIECE_HELD) begin
        held_valid <= 1'b0;
      end
      if (out_beat_done && out_piece == PIECE_PAYLOAD) begin
        payload_valid <= 1'b0;
      end
      if (out_beat_done && out_piece == PIECE_LAST) begin
        last_valid <= 1'b0;
      end
    end
  end

  assign job_busy = held_valid || payload_valid || last_valid;

  // command completion and counters
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cmd_done_valid <= 1'b0;
      count_rx_cell0 <= 1'b0;
      count_rx_cell1 <= 1'b0;
      count_oam <= 1'b0;
      count_no_match <= 1'b0;
      count_nobuf <= 1'b0;
      count_oversize <= 1'b0;
      count_rx_pdu <= 1'b0;
      count_crc_error <= 1'b0;
      count_length_error <= 1'b0;
    end else begin
      cmd_done_valid <= front == FRONT_DECIDE && granted_kind != KIND_CELL;
      count_rx_cell0 <= item_take && !item_is_cmd && !item_port;
      count_rx_cell1 <= item_take && !item_is_cmd && item_port;
      count_oam <= item_take && !item_is_cmd && item_oam;
      count_no_match <= (item_take && !item_is_cmd && !item_oam && !item_hit) || (front == FRONT_DECIDE && granted_kind == KIND_CELL && !granted.open);
      count_nobuf <= front == FRONT_DECIDE && (cell_discard || cell_nobuf);
      count_oversize <= front == FRONT_DECIDE && cell_oversize && work_last;
      count_rx_pdu <= front == FRONT_REPORT && last_set && last_checked && !report_crc_error && !report_length_error;
      count_crc_error <= front == FRONT_REPORT && last_set && report_crc_error;
      count_length_error <= front == FRONT_REPORT && last_set && report_length_error;
    end
  end

  // host writes
  // Entries go out as two beats, {word1, word0} then {word3, word2}. Payload
  // bytes go out in address order, so each big-endian word is byte swapped.
  assign held_word0 = {8'd0, 3'd0, held_closed, 4'd0, 3'd0, held_closed, 3'd0, job_conn};
  assign last_word0 = {8'd0, 5'd0, last_oversize, last_length_error, last_crc_error, 3'd0, 1'b1, 3'd0, job_conn};

  always_comb begin
    for (int beat = 0; beat < 6; beat++) begin
      payload_beat[beat] = {swap_bytes(payload[2 * beat + 1]), swap_bytes(payload[2 * beat])};
    end
  end

  assign beat_select = out_step == OUT_DATA ? out_beat + 3'd1 : 3'd0;

  always_comb begin
    case (out_piece)
      PIECE_HELD: begin
        piece_beat = beat_select[0] ? {32'd0, 18'd0, held_bytes} : {held_buffer, 6'd0, held_word0};
      end
      PIECE_PAYLOAD: begin
        piece_beat = beat_select < 3'd6 ? payload_beat[beat_select] : 64'd0;
      end
      default: begin
        piece_beat = beat_select[0] ? {last_trailer, 18'd0, last_bytes} : {last_buffer, 6'd0, last_word0};
      end
    endcase
  end

  assign out_beat_done = out_step == OUT_DATA && rxw_data_ready && out_beat == out_last_beat;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      out_step <= OUT_IDLE;
      rxw_valid <= 1'b0;
      rxw_data_valid <= 1'b0;
    end else begin
      case (out_step)
        OUT_IDLE: begin
          if (job_busy) begin
            rxw_valid <= 1'b1;
            out_step <= OUT_COMMAND;
          end
        end
        OUT_COMMAND: begin
          if (rxw_ready) begin
            rxw_valid <= 1'b0;
            rxw_data_valid <= 1'b1;
            out_step <= OUT_DATA;
          end
        end
        default: begin
          if (out_beat_done) begin
            rxw_data_valid <= 1'b0;
            out_step <= OUT_IDLE;
          end
        end
      endcase
    end
  end

  clock_gate u_command_gate (
    .clk         (clk_core),
    .enable      (out_step == OUT_IDLE && job_busy),
    .test_enable (scan_en),
    .gclk        (command_clock)
  );

  always_ff @(posedge command_clock) begin
    if (held_valid) begin
      out_piece <= PIECE_HELD;
      out_last_beat <= 3'd1;
      rxw_done <= 1'b1;
      rxw_addr <= {held_buffer, 6'd0};
      rxw_beats <= 4'd2;
    end else if (payload_valid) begin
      out_piece <= PIECE_PAYLOAD;
      out_last_beat <= 3'd5;
      rxw_done <= 1'b0;
      rxw_addr <= payload_address;
      rxw_beats <= 4'd6;
    end else begin
      out_piece <= PIECE_LAST;
      out_last_beat <= 3'd1;
      rxw_done <= 1'b1;
      rxw_addr <= {last_buffer, 6'd0};
      rxw_beats <= 4'd2;
    end
    rxw_conn <= job_conn;
  end

  clock_gate u_beat_gate (
    .clk         (clk_core),
    .enable      (out_step == OUT_COMMAND || (out_step == OUT_DATA && rxw_data_ready)),
    .test_enable (scan_en),
    .gclk        (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    rxw_data <= piece_beat;
  end

  always_ff @(posedge clk_core) begin
    if (out_step == OUT_IDLE) begin
      out_beat <= '0;
    end else if (out_step == OUT_DATA && rxw_data_ready) begin
      out_beat <= out_beat + 3'd1;
    end
  end

endmodule
