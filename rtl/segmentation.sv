module segmentation #(
  parameter int CACHE_ENTRIES = 16,
  parameter int INDEX_BITS = $clog2(CACHE_ENTRIES)
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         scan_en,

  // configuration
  input  logic         tx_enable,
  input  logic [31:0]  txq_base,

  // transmit commands
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [3:0]   cmd_code,
  input  logic [31:0]  cmd_arg0,
  input  logic [31:0]  cmd_arg1,
  input  logic [31:0]  cmd_arg2,
  output logic         cmd_done_valid,
  output logic [3:0]   cmd_done_status,
  output logic [31:0]  cmd_done_result0,
  output logic [31:0]  cmd_done_result1,
  output logic [31:0]  cmd_done_result2,

  // state store
  output logic                  st_req_valid,
  input  logic                  st_req_ready,
  output logic [7:0]            st_req_conn,
  output logic [7:0]            st_req_token,
  input  logic                  st_grant_valid,
  input  logic [7:0]            st_grant_conn,
  input  logic [INDEX_BITS-1:0] st_grant_index,
  input  logic [191:0]          st_grant_data,
  input  logic [7:0]            st_grant_token,
  output logic                  st_wb_valid,
  output logic [INDEX_BITS-1:0] st_wb_index,
  output logic [191:0]          st_wb_data,

  // shaper
  output logic         enq_valid,
  input  logic         enq_ready,
  output logic [7:0]   enq_conn,
  output logic         enq_port,
  output logic [1:0]   enq_priority,
  output logic [8:0]   enq_delay,
  input  logic         sched_valid,
  output logic         sched_ready,
  input  logic [7:0]   sched_conn,
  input  logic         sched_port,
  output logic [1:0]   port_ready,
  input  logic         slot_tick,

  // transmit cell fifos
  output logic         fifo0_wr_valid,
  input  logic         fifo0_wr_ready,
  output logic [31:0]  fifo0_wr_data,
  output logic         fifo0_wr_last,
  input  logic         fifo0_cell_sent,
  output logic         fifo1_wr_valid,
  input  logic         fifo1_wr_ready,
  output logic [31:0]  fifo1_wr_data,
  output logic         fifo1_wr_last,
  input  logic         fifo1_cell_sent,

  // request ring
  input  logic         txreq_valid,
  output logic         txreq_ready,
  input  logic [7:0]   txreq_conn,

  // descriptor reads
  output logic         desc_req_valid,
  input  logic         desc_req_ready,
  output logic [31:0]  desc_req_addr,
  output logic [3:0]   desc_req_beats,
  output logic [3:0]   desc_req_tag,
  input  logic         desc_rsp_valid,
  input  logic [63:0]  desc_rsp_data,
  input  logic         desc_rsp_last,
  input  logic [3:0]   desc_rsp_tag,
  input  logic         desc_rsp_error,

  // payload reads, returned in order of request
  output logic         pr_req_valid,
  input  logic         pr_req_ready,
  output logic [31:0]  pr_req_addr,
  output logic [3:0]   pr_req_beats,
  input  logic         pr_rsp_valid,
  input  logic [63:0]  pr_rsp_data,
  input  logic         pr_rsp_last,
  input  logic         pr_rsp_error,

  // done entries
  output logic         txdone_valid,
  input  logic         txdone_ready,
  output logic [127:0] txdone_entry,

  // counter events
  output logic         count_tx_pdu,
  output logic         count_tx_abort
);

  localparam int SLOTS = 6;
  localparam int PORT_SLOTS = 3;
  localparam int RECORDS = 6;
  localparam int BUFFER_BEATS = 24;
  localparam int CELL_CREDITS = 4;

  localparam logic [3:0] CMD_TX_OPEN = 4'd7;
  localparam logic [3:0] CMD_TX_CLOSE = 4'd8;
  localparam logic [3:0] CMD_TX_READ = 4'd9;

  localparam logic [3:0] STATUS_OK = 4'd0;
  localparam logic [3:0] STATUS_ABORTED = 4'd1;
  localparam logic [3:0] STATUS_CLOSED = 4'd2;
  localparam logic [3:0] STATUS_ALREADY_OPEN = 4'd4;
  localparam logic [3:0] STATUS_NOT_OPEN = 4'd5;
  localparam logic [3:0] STATUS_BUSY = 4'd6;

  // connection state
  typedef struct packed {
    logic        phase;
    logic [3:0]  read_index;
    logic [31:0] tag;
    logic [7:0]  cpi;
    logic [7:0]  uu;
    logic [15:0] length;
    logic [15:0] remaining;
    logic [28:0] address;
    logic [31:0] residue;
    logic [27:0] header;
    logic [8:0]  interval;
    logic [1:0]  rank;
    logic        port;
    logic        discarding;
    logic        pdu_valid;
    logic        pending;
    logic        active;
    logic        closing;
    logic        open;
  } conn_state_t;

  // prefetched descriptor
  typedef struct packed {
    logic [31:0] tag;
    logic [7:0]  cpi;
    logic [7:0]  uu;
    logic [15:0] length;
    logic [28:0] address;
  } descriptor_t;

  // cell in flight between the two passes
  typedef struct packed {
    logic [7:0]  conn;
    logic        port;
    logic [27:0] header;
    logic [2:0]  beats;
    logic [5:0]  bytes;
    logic        last;
    logic        closed;
    logic [7:0]  uu;
    logic [7:0]  cpi;
    logic [15:0] length;
    logic [31:0] tag;
    logic [3:0]  queue_index;
  } record_t;

  typedef enum logic [2:0] {
    JOB_SECOND,
    JOB_CMD,
    JOB_DESC,
    JOB_FIRST,
    JOB_REQ
  } job_t;

  typedef enum logic [2:0] {
    P_IDLE,
    P_RING,
    P_REQ,
    P_GRANT,
    P_EXEC1,
    P_EXEC2
  } pass_state_t;

  typedef enum logic [2:0] {
    W_IDLE,
    W_DROP,
    W_HEADER,
    W_WORDS,
    W_PASS,
    W_CRC,
    W_DONE
  } writer_state_t;

  // prefetch slots
  logic [SLOTS-1:0] slot_valid;
  logic [7:0]       slot_conn [SLOTS];
  logic [SLOTS-1:0] slot_busy;
  logic [SLOTS-1:0] slot_done;
  logic [SLOTS-1:0] slot_more;
  logic [2:0]       slot_count [SLOTS];
  logic [1:0]       slot_head [SLOTS];
  logic [3:0]       slot_fetch_index [SLOTS];
  logic [SLOTS-1:0] slot_fetch_phase;
  logic [2:0]       slot_fetch_count [SLOTS];
  logic [3:0]       slot_rsp_beat [SLOTS];
  logic [2:0]       slot_rsp_present [SLOTS];
  logic [SLOTS-1:0] slot_rsp_stop;
  logic [SLOTS-1:0] slot_rsp_error;
  logic [SLOTS-1:0] slot_new_entries;
  descriptor_t      slot_entry [SLOTS][4];
  logic [1:0]       slot_age [SLOTS];
  logic [SLOTS-1:0] slot_keep;
  logic [3:0]       slot_starts [SLOTS];
  logic             hit_long;
  logic             slot_taken;
  logic [7:0]       taken_conn;
  logic             taken_port;
  logic             pending_now;
  logic [SLOTS-1:0] slot_free;
  logic [SLOTS-1:0] slot_stocked;
  logic [SLOTS-1:0] other_stocked;
  logic [8:0]       age_timer;
  logic             age_tick;
  logic [15:0]      slot_clock;
  logic [8:0]       spacing_left;

  // records
  record_t              record_data [RECORDS];
  logic [RECORDS-1:0]   record_valid;
  logic [RECORDS-1:0]   record_discard;
  logic [2:0]           record_head;
  logic [2:0]           record_tail;
  logic [2:0]           record_count;
  record_t              head_record;
  logic                 record_push;
  record_t              push_record;
  logic                 push_discard;
  logic [2:0]           fetch_room;
  logic [2:0]           fetch_count;
  logic                 record_pop;
  logic                 record_push_now;
  logic                 abort_now;
  logic                 abort_open;
  logic                 abort_seen;
  logic [7:0]           abort_owner;
  logic [RECORDS-1:0]   discard_next;

  // landing buffer for payload beats
  logic [63:0]               buffer_data [BUFFER_BEATS];
  logic [BUFFER_BEATS-1:0]   buffer_error;
  logic [4:0]                buffer_write;
  logic [4:0]                buffer_read;
  logic [4:0]                buffer_count;
  logic [4:0]                credits_used;
  logic                      buffer_pop;
  logic [2:0]                buffer_pop_beats;
  logic [4:0]                buffer_read_next;
  logic [4:0]                buffer_read_plus;
  logic [63:0]               head_beat;
  logic [63:0]               second_beat;
  logic                      head_popped;
  logic [4:0]                beats_popped;
  logic [4:0]                beats_issued;

  // cell places per port: cells in the fifo and in flight
  logic [2:0] cells_reserved [2];
  logic [1:0] cell_taken;
  logic [1:0] cell_freed_pass;
  logic [1:0] cell_freed_writer;

  // fetch requests waiting for a prefetch slot
  logic [255:0] wanted;
  logic [255:0] conn_port;
  logic [1:0]   port_room;
  logic [4:0]   wanted_scan;
  logic [2:0]   wanted_from;
  logic         wanted_hit;
  logic [2:0]   wanted_low;
  logic         wanted_low_port;
  logic         wanted_any;
  logic [7:0]   wanted_conn;
  logic         wanted_port;
  logic [1:0]   wanted_passed;
  logic [1:0]   port_waiting;

  // pass engine
  pass_state_t pass_state;
  job_t        job;
  logic [7:0]  job_conn;
  logic        job_port;
  logic [2:0]  job_slot;
  logic [3:0]  job_code;
  logic [2:0]  job_arg0;
  logic [27:0] job_arg1;
  logic [8:0]  job_arg2;
  logic [52:0] unused_inputs;
  conn_state_t st;
  logic [INDEX_BITS-1:0] st_index;
  logic        second_free;
  logic        fetch_free;
  logic        cell_free;
  logic        pick_second;
  logic        pick_cmd;
  logic        pick_desc;
  logic        pick_first;
  logic        pick_req_ring;
  logic        pick_req_wanted;
  logic [2:0]  done_slot;

  // first stage results
  logic        lookup_hit;
  logic [2:0]  lookup_slot;
  logic        lookup_hit_q;
  logic [2:0]  lookup_slot_q;
  logic        hit;
  logic [2:0]  hit_slot;
  logic        free_found;
  logic        park;
  logic [2:0]  free_slot;
  logic        records_pending;
  descriptor_t head_entry;
  logic [23:0] queue_base;
  logic [7:0]  unused_base;
  logic [2:0]  hit_count;
  logic        hit_busy;
  logic        hit_more;
  logic        conn_in_records;
  logic        start_pdu;
  logic [28:0] cell_address;
  logic [15:0] remaining_after;
  logic [28:0] address_after;
  logic        cell_last;
  logic [5:0]  cell_bytes;
  logic [2:0]  cell_beats;
  logic [31:0] residue_48;
  logic [31:0] residue_44;
  logic [31:0] combine_48;
  logic [31:0] combine_44;

  // writer
  writer_state_t writer_state;
  record_t     wr_record;
  logic        wr_abort;
  logic [3:0]  wr_word;
  logic [31:0] wr_crc;
  logic        wr_pass_request;
  logic        wr_pass_done;
  logic [31:0] wr_crc_out;
  logic        abort_active;
  logic [7:0]  abort_conn;
  logic        abort_last_seen;
  logic        out_valid;
  logic        out_port;
  logic [31:0] out_data;
  logic        out_last;
  logic        out_fold;
  logic        out_accept;
  logic        beats_ready;
  logic        head_error;
  logic [31:0] next_word;
  logic [63:0] word_beat;
  logic [RECORDS-1:0] mark;
  logic        mark_last;
  logic [31:0] crc_next;

  // output registers
  logic        release_port_valid;
  logic        release_port;
  logic        release_port_valid_writer;
  logic [1:0]  sent;

  // second execute cycle results
  conn_state_t next_st;
  logic        do_enq;
  logic [8:0]  do_enq_delay;
  logic        do_fetch;
  logic [2:0]  fetch_slot;
  logic [3:0]  fetch_index;
  logic        fetch_phase;
  logic        fetch_alloc;
  logic        do_want;
  logic        do_unwant;
  logic        do_open;
  logic        do_consume;
  logic        do_free_slot;
  logic        do_release;
  logic        do_cmd_done;
  logic [3:0]  cmd_status;
  logic [31:0] cmd_result0;
  logic [31:0] cmd_result1;
  logic [31:0] cmd_result2;
  logic        do_done;
  logic [3:0]  done_status;
  logic        do_pr;
  logic        do_count_pdu;
  logic        do_count_abort;
  logic        do_pass_done;
  logic [31:0] pass_crc_out;
  logic        close_clear;

  // prefetch slot lookup
  // Slots 0 to 2 serve port 0, slots 3 to 5 port 1. A slot with descriptors can be taken from a connection
  // that will not start a pdu at its next dispatch and has started none for three age ticks, but only while
  // another slot of the port holds descriptors, so that the port keeps a connection to send. The connection
  // is put into the waiting set, and the pass that takes it from there reads its descriptors again.

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_stocked[s] = slot_valid[s] && slot_count[s] != 3'd0;
    end
    for (int s = 0; s < SLOTS; s++) begin
      other_stocked[s] = 1'b0;
      for (int t = 0; t < SLOTS; t++) begin
        if (t != s && (t >= PORT_SLOTS) == (s >= PORT_SLOTS) && slot_stocked[t]) begin
          other_stocked[s] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    lookup_hit = 1'b0;
    lookup_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      slot_free[s] = !slot_valid[s] ||
                     (!slot_busy[s] && !slot_done[s] &&
                      (!slot_stocked[s] || (!slot_keep[s] && slot_age[s] == 2'd3 && other_stocked[s])));
      if (slot_valid[s] && slot_conn[s] == job_conn) begin
        lookup_hit = 1'b1;
        lookup_slot = 3'(s);
      end
    end
  end

  // slots are allocated only by a pass, so the lookup made while the request waits still holds at the grant
  always_ff @(posedge clk_core) begin
    lookup_hit_q <= lookup_hit;
    lookup_slot_q <= lookup_slot;
  end

  // slot of the connection's port for a connection without one, an empty slot before one with descriptors
  always_ff @(posedge clk_core) begin
    if (pass_state == P_EXEC1) begin
      logic [2:0] base;
      logic [2:0] take;
      logic [2:0] pick;
      logic       found;
      logic       pick_empty;
      base = st.port ? 3'(PORT_SLOTS) : 3'd0;
      pick = base;
      found = 1'b0;
      pick_empty = 1'b0;
      for (int k = 0; k < PORT_SLOTS; k++) begin
        take = base + 3'(k);
        if (slot_free[take] && (!found || (!pick_empty && !slot_stocked[take]))) begin
          pick = take;
          pick_empty = !slot_stocked[take];
          found = 1'b1;
        end
      end
      free_slot <= pick;
      free_found <= found;
    end
  end

  // records of a connection still queued, the head excluded on its own second pass
  always_comb begin
    conn_in_records = 1'b0;
    for (int r = 0; r < RECORDS; r++) begin
      logic head_done;
      head_done = (3'(r) == record_head) && (job == JOB_SECOND || writer_state == W_CRC || writer_state == W_DONE);
      if (record_valid[r] && record_data[r].conn == job_conn && !head_done) begin
        conn_in_records = 1'b1;
      end
    end
  end

  // pass engine: one state request at a time, granted entry written back three cycles later

  // a pass starts only when every output it may load is free, so it never waits after its grant
  assign second_free = !txdone_valid;
  assign fetch_free = !enq_valid && !desc_req_valid;
  // a first pass also waits for a free record, because two ports can hold eight cells in flight and short cells
  // stay within the beat credit
  assign cell_free = fetch_free && !pr_req_valid && (credits_used <= 5'(BUFFER_BEATS - 6)) &&
                     (record_count != 3'(RECORDS));

  always_comb begin
    done_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (slot_done[s]) begin
        done_slot = 3'(s);
      end
    end
  end

  // The waiting set is searched eight connections per cycle, round robin from the connection after the last one
  // taken, and only for connections whose port has a free slot, so that a port's free slots are never left
  // behind connections of the other port.
  assign port_room[0] = (slot_free[PORT_SLOTS-1:0] != '0);
  assign port_room[1] = (slot_free[SLOTS-1:PORT_SLOTS] != '0);

  always_comb begin
    logic [7:0] group;
    logic [7:0] ports;
    group = wanted[{wanted_scan, 3'd0} +: 8] & (8'hFF << wanted_from);
    ports = conn_port[{wanted_scan, 3'd0} +: 8];
    wanted_hit = 1'b0;
    wanted_low = '0;
    wanted_low_port = 1'b0;
    wanted_passed = '0;
    for (int k = 7; k >= 0; k--) begin
      if (group[k] && port_room[ports[k]]) begin
        wanted_hit = 1'b1;
        wanted_low = 3'(k);
        wanted_low_port = ports[k];
      end
      if (group[k] && !port_room[ports[k]]) begin
        wanted_passed[ports[k]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      wanted_scan <= '0;
      wanted_from <= '0;
      wanted_any <= 1'b0;
      wanted_conn <= '0;
      wanted_port <= 1'b0;
    end else begin
      if (pick_req_wanted || (pass_state == P_EXEC2 && do_unwant && job_conn == wanted_conn) ||
          (wanted_any && !port_room[wanted_port])) begin
        wanted_any <= 1'b0;
      end else if (!wanted_any && wanted_hit) begin
        wanted_any <= 1'b1;
        wanted_conn <= {wanted_scan, wanted_low};
        wanted_port <= wanted_low_port;
      end
      if (!wanted_any && wanted_hit) begin
        wanted_from <= wanted_low + 3'd1;
        if (wanted_low == 3'd7) begin
          wanted_scan <= wanted_scan + 5'd1;
        end
      end else if (!wanted_any) begin
        wanted_from <= '0;
        wanted_scan <= wanted_scan + 5'd1;
      end
    end
  end

  // port of each transmit connection, written at its open
  always_ff @(posedge clk_core) begin
    if (pass_state == P_EXEC2 && do_open) begin
      conn_port[job_conn] <= job_arg0[0];
    end
  end

  // A port counts as waiting from the time a connection of it is put into the waiting set by a pass, or is passed
  // over by the search for want of a free slot, until the set is empty. This needs no count of the set by port.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      port_waiting <= '0;
      age_timer <= '0;
      slot_clock <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if ((pass_state == P_EXEC2 && ((do_want && st.port == 1'(p)) || (slot_taken && taken_port == 1'(p)))) ||
            (!wanted_any && wanted_passed[p])) begin
          port_waiting[p] <= 1'b1;
        end else if (wanted == '0) begin
          port_waiting[p] <= 1'b0;
        end
      end
      age_timer <= age_timer + 9'd1;
      if (slot_tick) begin
        slot_clock <= slot_clock + 16'd1;
      end
    end
  end

  assign age_tick = (age_timer == '0);

  assign pick_second = (pass_state == P_IDLE) && wr_pass_request && second_free;
  assign pick_cmd = (pass_state == P_IDLE) && !wr_pass_request && cmd_valid && fetch_free;
  assign pick_desc = (pass_state == P_IDLE) && !wr_pass_request && !cmd_valid && (slot_done != '0) && fetch_free;
  assign pick_first = (pass_state == P_IDLE) && !wr_pass_request && !cmd_valid && (slot_done == '0) &&
                      sched_valid && tx_enable && cell_free;
  // A request entry of a connection without a slot goes into the waiting set without a pass, so that entries of a
  // port with no free slot never hold up those of the other. Only a connection with a slot takes a pass from the
  // ring. Entries wait while a waiting connection can take a free slot of its port, which it asked for first.
  assign pick_req_ring = (pass_state == P_IDLE) && !wr_pass_request && !cmd_valid && (slot_done == '0) &&
                         !(sched_valid && tx_enable) && txreq_valid && fetch_free &&
                         !(wanted_any && port_room[wanted_port]);
  assign pick_req_wanted = (pass_state == P_IDLE) && !wr_pass_request && !cmd_valid && (slot_done == '0) &&
                           !(sched_valid && tx_enable) && wanted_any && port_room[wanted_port] && fetch_free;

  assign cmd_ready = pick_cmd;
  assign unused_base = txq_base[7:0];

  // reserved fields, the port bit above 0, the argument bits beyond their fields
  assign unused_inputs = {cmd_arg0[31:12], cmd_arg0[9], cmd_arg1[3:0], cmd_arg2[31:9], desc_rsp_data[2:1],
                          desc_rsp_tag[3], pr_rsp_last};
  assign sched_ready = pick_first;
  assign txreq_ready = pick_req_ring;

  assign st_req_valid = (pass_state == P_REQ);
  assign st_req_conn = job_conn;
  assign st_req_token = {5'd0, job};

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      pass_state <= P_IDLE;
      job <= JOB_CMD;
      job_conn <= '0;
      job_port <= 1'b0;
      job_slot <= '0;
      job_code <= '0;
      job_arg0 <= '0;
      job_arg1 <= '0;
      job_arg2 <= '0;
      st_index <= '0;
    end else begin
      case (pass_state)
        P_IDLE: begin
          if (pick_second) begin
            job <= JOB_SECOND;
            job_conn <= wr_record.conn;
            pass_state <= P_REQ;
          end else if (pick_cmd) begin
            job <= JOB_CMD;
            job_conn <= cmd_arg0[7:0];
            job_code <= cmd_code;
            job_arg0 <= {cmd_arg0[11:10], cmd_arg0[8]};
            job_arg1 <= cmd_arg1[31:4];
            job_arg2 <= cmd_arg2[8:0];
            pass_state <= P_REQ;
          end else if (pick_desc) begin
            job <= JOB_DESC;
            job_conn <= slot_conn[done_slot];
            job_slot <= done_slot;
            pass_state <= P_REQ;
          end else if (pick_first) begin
            job <= JOB_FIRST;
            job_conn <= sched_conn;
            job_port <= sched_port;
            pass_state <= P_REQ;
          end else if (pick_req_ring) begin
            job <= JOB_REQ;
            job_conn <= txreq_conn;
            pass_state <= P_RING;
          end else if (pick_req_wanted) begin
            job <= JOB_REQ;
            job_conn <= wanted_conn;
            pass_state <= P_REQ;
          end
        end
        P_RING: begin
          pass_state <= lookup_hit ? P_REQ : P_IDLE;
        end
        P_REQ: begin
          if (st_req_ready) begin
            pass_state <= P_GRANT;
          end
        end
        P_GRANT: begin
          if (st_grant_valid) begin
            st_index <= st_grant_index;
            pass_state <= P_EXEC1;
          end
        end
        P_EXEC1: begin
          pass_state <= P_EXEC2;
        end
        default: begin
          pass_state <= P_IDLE;
        end
      endcase
    end
  end

  // granted entry, held through the two execute cycles
  logic grant_enable;
  logic grant_clk;

  assign grant_enable = (pass_state == P_GRANT) && st_grant_valid;

  clock_gate u_grant_gate (
    .clk         (clk_core),
    .enable      (grant_enable),
    .test_enable (scan_en),
    .gclk        (grant_clk)
  );

  // slot counts can grow under a response, so the execute cycles use one snapshot taken with the grant
  always_ff @(posedge grant_clk) begin
    st <= conn_state_t'(st_grant_data);
    hit <= lookup_hit_q;
    hit_slot <= lookup_slot_q;
    head_entry <= slot_entry[lookup_slot_q][slot_head[lookup_slot_q]];
    hit_count <= lookup_hit_q ? slot_count[lookup_slot_q] : 3'd0;
    hit_busy <= lookup_hit_q && (slot_busy[lookup_slot_q] || slot_done[lookup_slot_q]);
    hit_more <= lookup_hit_q && slot_more[lookup_slot_q];
    hit_long <= lookup_hit_q && slot_starts[lookup_slot_q] == 4'd15 && other_stocked[lookup_slot_q];
  end

  // first execute cycle: lengths, addresses and residues

  crc32_combine #(.BYTES(48)) u_combine_48 (
    .state_in  (st.residue),
    .state_out (combine_48)
  );

  crc32_combine #(.BYTES(44)) u_combine_44 (
    .state_in  (st.residue),
    .state_out (combine_44)
  );

  always_ff @(posedge clk_core) begin
    if (pass_state == P_EXEC1) begin
      logic [15:0] remaining_now;
      logic [28:0] address_now;

      start_pdu <= !st.pdu_valid && hit_count != 3'd0;
      records_pending <= conn_in_records;
      queue_base <= txq_base[31:8] + {16'd0, job_conn};
      remaining_now = st.pdu_valid ? st.remaining : head_entry.length;
      address_now = st.pdu_valid ? st.address : head_entry.address;
      cell_address <= address_now;
      address_after <= address_now + 29'd6;
      cell_last <= remaining_now <= 16'd40;
      if (remaining_now >= 16'd48) begin
        cell_bytes <= 6'd48;
        cell_beats <= 3'd6;
        remaining_after <= remaining_now - 16'd48;
      end else begin
        cell_bytes <= remaining_now[5:0];
        cell_beats <= 3'((remaining_now[5:0] + 6'd7) >> 3);
        remaining_after <= '0;
      end
      residue_48 <= combine_48 ^ wr_crc;
      residue_44 <= combine_44 ^ wr_crc;
    end
  end

  // Above interval 2 an idle connection keeps the slot of its last cell in the address field, with bit 16 set, so
  // that its next pdu is scheduled no sooner than one interval after that cell. The 16-bit slot count wraps after
  // 65,536 slots, which can delay a pdu of a connection idle that long by up to one interval.
  always_ff @(posedge clk_core) begin
    if (pass_state == P_EXEC1) begin
      logic [15:0] elapsed;
      elapsed = slot_clock - st.address[15:0];
      if (st.interval > 9'd2 && st.address[16] && elapsed < 16'(st.interval)) begin
        spacing_left <= st.interval - elapsed[8:0];
      end else begin
        spacing_left <= '0;
      end
    end
  end

  assign pending_now = st.pending;

  // Above interval 2 the next pdu is taken into the state as its descriptor arrives, and the slot given back. The
  // read also fetches the descriptor after it, only to learn whether it is present, except at the queue's end. At
  // any interval a read that found one descriptor and no more is taken so, since the slot has nothing to keep.
  assign park = !slot_rsp_error[job_slot] && !st.pdu_valid && hit_count != 3'd0 &&
                (st.interval > 9'd2 || (hit_count == 3'd1 && !hit_more));

  // second execute cycle: new state and every side effect
  always_comb begin
    next_st = st;
    next_st.pending = pending_now;
    do_enq = 1'b0;
    // an interval of one slot is the line rate, which the port paces by itself
    do_enq_delay = (st.interval <= 9'd1) ? 9'd0 : st.interval;
    do_fetch = 1'b0;
    fetch_slot = hit ? hit_slot : free_slot;
    fetch_alloc = !hit;
    fetch_index = hit ? slot_fetch_index[hit_slot] : st.read_index;
    fetch_phase = hit ? slot_fetch_phase[hit_slot] : st.phase;
    fetch_room = 3'd4;
    push_discard = 1'b0;
    do_want = 1'b0;
    do_unwant = 1'b0;
    do_open = 1'b0;
    do_consume = 1'b0;
    do_free_slot = 1'b0;
    do_release = 1'b0;
    do_cmd_done = 1'b0;
    cmd_status = STATUS_OK;
    cmd_result0 = '0;
    cmd_result1 = '0;
    cmd_result2 = '0;
    do_done = 1'b0;
    done_status = STATUS_OK;
    do_pr = 1'b0;
    record_push = 1'b0;
    push_record = '0;
    push_record.conn = job_conn;
    push_record.port = st.port;
    push_record.header = st.header;
    push_record.uu = st.uu;
    push_record.cpi = st.cpi;
    push_record.length = st.length;
    push_record.tag = st.tag;
    push_record.queue_index = st.read_index - 4'd1;
    do_count_pdu = 1'b0;
    do_count_abort = 1'b0;
    do_pass_done = 1'b0;
    pass_crc_out = ~residue_44;
    close_clear = 1'b0;

    case (job)
      JOB_CMD: begin
        do_cmd_done = 1'b1;
        case (job_code)
          CMD_TX_OPEN: begin
            if (st.closing) begin
              cmd_status = STATUS_BUSY;
            end else if (st.open) begin
              cmd_status = STATUS_ALREADY_OPEN;
            end else begin
              next_st = '0;
              do_open = 1'b1;
              next_st.open = 1'b1;
              next_st.port = job_arg0[0];
              next_st.rank = job_arg0[2:1];
              next_st.header = job_arg1;
              next_st.interval = job_arg2;
              next_st.residue = 32'hFFFF_FFFF;
              next_st.phase = 1'b1;
              do_free_slot = hit && !hit_busy;
            end
          end
          CMD_TX_CLOSE: begin
            if (!st.open) begin
              cmd_status = STATUS_NOT_OPEN;
            end else begin
              next_st.closing = 1'b1;
              next_st.pending = 1'b0;
              do_unwant = 1'b1;
              close_clear = !st.active && !hit_busy && !records_pending;
              do_free_slot = close_clear && hit;
            end
          end
          CMD_TX_READ: begin
            cmd_result0 = {29'd0, st.active, st.closing, st.open};
            cmd_result1 = {27'd0, st.phase, st.read_index};
            cmd_result2 = {16'd0, st.remaining};
          end
          default: begin
          end
        endcase
      end

      JOB_REQ: begin
        do_unwant = 1'b1;
        if (st.open && !st.closing) begin
          if (hit_busy || (st.active && (st.pdu_valid || hit_count != 3'd0))) begin
            next_st.pending = 1'b1;
          end else if (hit_count != 3'd0) begin
            do_enq = 1'b1;
            do_enq_delay = spacing_left;
            next_st.active = 1'b1;
          end else if (hit || free_found) begin
            do_fetch = 1'b1;
            next_st.pending = 1'b0;
          end else begin
            do_want = 1'b1;
            do_unwant = 1'b0;
          end
        end
      end

      JOB_DESC: begin
        if (!st.open || st.closing) begin
          do_free_slot = 1'b1;
          close_clear = st.closing && !st.active && !records_pending;
        end else if (park) begin
          do_consume = 1'b1;
          do_free_slot = 1'b1;
          next_st.pending = pending_now || hit_count != 3'd1 || hit_more;
          next_st.pdu_valid = 1'b1;
          next_st.address = cell_address;
          next_st.remaining = head_entry.length;
          next_st.length = head_entry.length;
          next_st.uu = head_entry.uu;
          next_st.cpi = head_entry.cpi;
          next_st.tag = head_entry.tag;
          next_st.read_index = st.read_index + 4'd1;
          if (st.read_index == 4'd15) begin
            next_st.phase = !st.phase;
          end
          if (!st.active) begin
            do_enq = 1'b1;
            do_enq_delay = spacing_left;
          end
        end else if (slot_rsp_error[job_slot]) begin
          next_st.pending = 1'b1;
          do_free_slot = (slot_count[job_slot] == 3'd0);
        end else if (!slot_new_entries[job_slot]) begin
          if (pending_now) begin
            do_fetch = 1'b1;
            fetch_slot = job_slot;
            fetch_alloc = 1'b0;
            fetch_index = slot_fetch_index[job_slot];
            fetch_phase = slot_fetch_phase[job_slot];
            fetch_room = 3'd4 - slot_count[job_slot];
            next_st.pending = 1'b0;
          end else begin
            do_free_slot = (slot_count[job_slot] == 3'd0);
          end
        end else if (!st.active) begin
          do_enq = 1'b1;
          do_enq_delay = spacing_left;
          next_st.active = 1'b1;
        end
      end

      JOB_FIRST: begin
        if (!st.open || st.closing) begin
          next_st.active = 1'b0;
          // a pdu already ended by an abort is dropped without a second abort cell
          if (st.pdu_valid) begin
            record_push = 1'b1;
            push_record.last = 1'b1;
            push_record.closed = !st.discarding;
            push_discard = st.discarding;
            next_st.pdu_valid = 1'b0;
            next_st.discarding = 1'b0;
          end else begin
            do_release = 1'b1;
          end
          do_free_slot = hit && !hit_busy;
          close_clear = st.closing && !st.pdu_valid && !hit_busy && !records_pending;
        end else if (st.discarding && st.pdu_valid) begin
          record_push = 1'b1;
          push_record.last = 1'b1;
          push_discard = 1'b1;
          next_st.pdu_valid = 1'b0;
          next_st.discarding = 1'b0;
          next_st.address = {12'd0, 1'b1, slot_clock};
          if (hit_count != 3'd0 || pending_now || hit_busy) begin
            do_enq = 1'b1;
          end else begin
            next_st.active = 1'b0;
            do_free_slot = hit;
          end
        end else if (!st.pdu_valid && hit_count == 3'd0) begin
          next_st.active = 1'b0;
          next_st.discarding = 1'b0;
          do_release = 1'b1;
          if (pending_now && !hit_busy) begin
            if (hit || free_found) begin
              do_fetch = 1'b1;
              next_st.pending = 1'b0;
            end else begin
              do_want = 1'b1;
            end
          end else begin
            do_free_slot = hit && !hit_busy;
          end
        end else begin
          next_st.discarding = 1'b0;
          if (start_pdu) begin
            do_consume = 1'b1;
            next_st.pdu_valid = 1'b1;
            next_st.length = head_entry.length;
            next_st.uu = head_entry.uu;
            next_st.cpi = head_entry.cpi;
            next_st.tag = head_entry.tag;
            next_st.read_index = st.read_index + 4'd1;
            if (st.read_index == 4'd15) begin
              next_st.phase = !st.phase;
            end
            push_record.length = head_entry.length;
            push_record.uu = head_entry.uu;
            push_record.cpi = head_entry.cpi;
            push_record.tag = head_entry.tag;
            push_record.queue_index = st.read_index;
          end

          // the cell
          record_push = 1'b1;
          push_record.beats = cell_beats;
          push_record.bytes = cell_bytes;
          push_record.last = cell_last;
          do_pr = (cell_beats != 3'd0);
          next_st.address = address_after;
          next_st.remaining = remaining_after;
          if (cell_last) begin
            next_st.pdu_valid = 1'b0;
            next_st.address = {12'd0, 1'b1, slot_clock};
          end

          // more cells or more descriptors keep the connection on the wheel
          if (!cell_last || (hit_count - 3'(start_pdu)) != 3'd0) begin
            do_enq = 1'b1;
          end else begin
            next_st.active = 1'b0;
          end

          // refill the prefetch slot while two or fewer remain
          fetch_room = 3'd4 - (hit_count - 3'(start_pdu));
          if (st.interval > 9'd2) begin
            // Above interval 2 a connection holds a slot only while its next descriptor is read. It reads at the
            // last cell of a pdu if its last read found the descriptor after present, or if a request came since,
            // so that the read ends within the interval and the slot serves others between. It leaves the wheel
            // after its last cell, and the slot count in its state keeps the spacing to its next pdu.
            if (hit && !hit_busy) begin
              do_free_slot = 1'b1;
              next_st.pending = pending_now || (hit_count - 3'(start_pdu)) != 3'd0 || hit_more;
            end
            if (cell_last && !hit_busy && next_st.pending) begin
              if (hit || free_found) begin
                do_fetch = 1'b1;
                do_free_slot = 1'b0;
                fetch_slot = hit ? hit_slot : free_slot;
                fetch_alloc = 1'b1;
                fetch_index = next_st.read_index;
                fetch_phase = next_st.phase;
                next_st.pending = 1'b0;
              end else begin
                do_want = 1'b1;
              end
            end
          end else if (do_enq && port_waiting[st.port] && hit && !hit_busy && hit_long) begin
            // after 15 pdus from its slot a connection gives the slot back while others of its port wait
            do_free_slot = 1'b1;
            next_st.pending = pending_now || (hit_count - 3'(start_pdu)) != 3'd0 || hit_more;
          end else if (!hit_busy && (hit_count - 3'(start_pdu)) <= 3'd2 && (pending_now || hit_more)) begin
            if (hit || free_found) begin
              do_fetch = 1'b1;
              next_st.pending = 1'b0;
            end else if (pending_now) begin
              do_want = 1'b1;
            end
          end

          // an idle connection gives its slot back, so that the next read starts from its own state
          if (!do_enq && !do_fetch) begin
            do_free_slot = hit && !hit_busy;
          end
        end
      end

      default: begin
        // second pass
        do_pass_done = 1'b1;
        if (record_discard[record_head]) begin
        end else if (wr_record.closed) begin
          next_st.residue = 32'hFFFF_FFFF;
          do_done = 1'b1;
          done_status = STATUS_CLOSED;
        end else if (wr_abort) begin
          next_st.residue = 32'hFFFF_FFFF;
          next_st.discarding = !abort_last_seen;
          do_done = 1'b1;
          done_status = STATUS_ABORTED;
          do_count_abort = 1'b1;
        end else if (wr_record.last) begin
          next_st.residue = 32'hFFFF_FFFF;
          do_done = 1'b1;
          do_count_pdu = 1'b1;
        end else begin
          next_st.residue = residue_48;
        end
        close_clear = st.closing && !st.active && !hit_busy && !records_pending;
        do_free_slot = close_clear && hit && !hit_busy;
      end
    endcase

    if (close_clear) begin
      next_st.open = 1'b0;
      next_st.closing = 1'b0;
      next_st.active = 1'b0;
      next_st.pending = 1'b0;
      do_unwant = 1'b1;
    end
    if (do_enq) begin
      next_st.active = 1'b1;
    end

    // descriptors fetched: room left in the slot, two above interval 2, never past the end of the queue
    if (st.interval > 9'd2 && fetch_room > 3'd2) begin
      fetch_room = 3'd2;
    end
    if (fetch_room > 3'(16 - fetch_index) && fetch_index[3:2] == 2'b11) begin
      fetch_count = 3'(16 - fetch_index);
    end else begin
      fetch_count = fetch_room;
    end
  end

  // holder of a slot taken with descriptors in it
  assign slot_taken = do_fetch && fetch_alloc && slot_valid[fetch_slot] && !(hit && fetch_slot == hit_slot) &&
                      (slot_count[fetch_slot] != 3'd0 || slot_more[fetch_slot]);
  assign taken_conn = slot_conn[fetch_slot];
  assign taken_port = (fetch_slot >= 3'(PORT_SLOTS));

  // write-back and side-effect registers
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      st_wb_valid <= 1'b0;
      enq_valid <= 1'b0;
      desc_req_valid <= 1'b0;
      pr_req_valid <= 1'b0;
      txdone_valid <= 1'b0;
      cmd_done_valid <= 1'b0;
      count_tx_pdu <= 1'b0;
      count_tx_abort <= 1'b0;
      release_port_valid <= 1'b0;
    end else begin
      st_wb_valid <= (pass_state == P_EXEC2);
      cmd_done_valid <= (pass_state == P_EXEC2) && do_cmd_done;
      count_tx_pdu <= (pass_state == P_EXEC2) && do_count_pdu;
      count_tx_abort <= (pass_state == P_EXEC2) && do_count_abort;
      release_port_valid <= (pass_state == P_EXEC2) && do_release;
      if (enq_valid && enq_ready) begin
        enq_valid <= 1'b0;
      end else if (pass_state == P_EXEC2 && do_enq) begin
        enq_valid <= 1'b1;
      end
      if (desc_req_valid && desc_req_ready) begin
        desc_req_valid <= 1'b0;
      end else if (pass_state == P_EXEC2 && do_fetch) begin
        desc_req_valid <= 1'b1;
      end
      if (pr_req_valid && pr_req_ready) begin
        pr_req_valid <= 1'b0;
      end else if (pass_state == P_EXEC2 && do_pr) begin
        pr_req_valid <= 1'b1;
      end
      if (txdone_valid && txdone_ready) begin
        txdone_valid <= 1'b0;
      end else if (pass_state == P_EXEC2 && do_done) begin
        txdone_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (pass_state == P_EXEC2) begin
      st_wb_index <= st_index;
      st_wb_data <= next_st;
      release_port <= job_port;
      wr_crc_out <= pass_crc_out;
      if (do_cmd_done) begin
        cmd_done_status <= cmd_status;
        cmd_done_result0 <= cmd_result0;
        cmd_done_result1 <= cmd_result1;
        cmd_done_result2 <= cmd_result2;
      end
      if (do_enq) begin
        enq_conn <= job_conn;
        enq_port <= st.port;
        enq_priority <= st.rank;
        enq_delay <= do_enq_delay;
      end
      if (do_fetch) begin
        desc_req_addr <= {queue_base, fetch_index, 4'd0};
        desc_req_beats <= {fetch_count, 1'b0};
        desc_req_tag <= {1'b0, fetch_slot};
      end
      if (do_pr) begin
        pr_req_addr <= {cell_address, 3'd0};
        pr_req_beats <= {1'b0, cell_beats};
      end
      if (do_done) begin
        txdone_entry <= {32'd0, 16'd0, wr_record.length, wr_record.tag,
                         16'd0, done_status, wr_record.queue_index, wr_record.conn};
      end
    end
  end

  // fetch requests waiting for a slot

  logic want_set;
  logic want_clear;

  assign want_set = (pass_state == P_RING && !lookup_hit) || (pass_state == P_EXEC2 && do_want);
  assign want_clear = (pass_state == P_EXEC2 && do_unwant);

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      wanted <= '0;
    end else begin
      if (want_set || want_clear) begin
        wanted[job_conn] <= want_set;
      end
      if (pass_state == P_EXEC2 && slot_taken) begin
        wanted[taken_conn] <= 1'b1;
      end
    end
  end

  // prefetch slots and descriptor responses

  logic [2:0] rsp_slot;
  logic [1:0] rsp_position;
  logic       rsp_odd;
  logic       rsp_present;
  logic       rsp_failed;
  logic [2:0] rsp_committed;
  logic [2:0] slot_committed [SLOTS];
  logic [SLOTS-1:0] slot_consumed;

  assign rsp_slot = desc_rsp_tag[2:0];
  assign rsp_odd = slot_rsp_beat[rsp_slot][0];
  assign rsp_position = slot_head[rsp_slot] + slot_count[rsp_slot][1:0] + slot_rsp_beat[rsp_slot][2:1];
  assign rsp_present = (desc_rsp_data[0] == slot_fetch_phase[rsp_slot]) && !slot_rsp_stop[rsp_slot] &&
                       !slot_rsp_error[rsp_slot] && !desc_rsp_error;

  // entries present in a finished response, and the entry taken by a first pass
  always_comb begin
    rsp_failed = slot_rsp_error[rsp_slot] || desc_rsp_error;
    rsp_committed = rsp_failed ? 3'd0 : slot_rsp_present[rsp_slot] + 3'(rsp_odd && rsp_present);
    for (int s = 0; s < SLOTS; s++) begin
      slot_committed[s] = (desc_rsp_valid && desc_rsp_last && rsp_slot == 3'(s)) ? rsp_committed : 3'd0;
      slot_consumed[s] = (pass_state == P_EXEC2) && do_consume && (hit_slot == 3'(s));
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      slot_valid <= '0;
      slot_keep <= '0;
      slot_busy <= '0;
      slot_done <= '0;
      slot_more <= '0;
      slot_fetch_phase <= '0;
      slot_rsp_stop <= '0;
      slot_rsp_error <= '0;
      slot_new_entries <= '0;
      for (int s = 0; s < SLOTS; s++) begin
        slot_conn[s] <= '0;
        slot_age[s] <= '0;
        slot_starts[s] <= '0;
        slot_count[s] <= '0;
        slot_head[s] <= '0;
        slot_fetch_index[s] <= '0;
        slot_fetch_count[s] <= '0;
        slot_rsp_beat[s] <= '0;
        slot_rsp_present[s] <= '0;
      end
    end else begin
      // response beats
      if (desc_rsp_valid) begin
        slot_rsp_beat[rsp_slot] <= slot_rsp_beat[rsp_slot] + 4'd1;
        if (desc_rsp_error) begin
          slot_rsp_error[rsp_slot] <= 1'b1;
        end
        if (rsp_odd) begin
          if (rsp_present) begin
            slot_rsp_present[rsp_slot] <= slot_rsp_present[rsp_slot] + 3'd1;
          end else begin
            slot_rsp_stop[rsp_slot] <= 1'b1;
          end
        end
        if (desc_rsp_last) begin
          slot_busy[rsp_slot] <= 1'b0;
          slot_done[rsp_slot] <= 1'b1;
          slot_new_entries[rsp_slot] <= (rsp_committed != 3'd0);
          slot_more[rsp_slot] <= !rsp_failed && (rsp_committed == slot_fetch_count[rsp_slot]);
          slot_fetch_index[rsp_slot] <= slot_fetch_index[rsp_slot] + 4'(rsp_committed);
          if ({1'b0, slot_fetch_index[rsp_slot]} + 5'(rsp_committed) >= 5'd16) begin
            slot_fetch_phase[rsp_slot] <= !slot_fetch_phase[rsp_slot];
          end
        end
      end

      // pass engine updates
      if (pass_state == P_EXEC2) begin
        if (job == JOB_DESC) begin
          slot_done[job_slot] <= 1'b0;
        end
        if (do_free_slot) begin
          if (job == JOB_DESC) begin
            slot_valid[job_slot] <= 1'b0;
          end else begin
            slot_valid[hit_slot] <= 1'b0;
          end
        end
        if (do_consume) begin
          slot_head[hit_slot] <= slot_head[hit_slot] + 2'd1;
        end
        // kept while the next dispatch starts a pdu at once
        if (job == JOB_FIRST && hit) begin
          slot_keep[hit_slot] <= cell_last && st.interval <= 9'd1;
        end
        if (do_fetch) begin
          slot_valid[fetch_slot] <= 1'b1;
          slot_conn[fetch_slot] <= job_conn;
          if (fetch_alloc) begin
            slot_keep[fetch_slot] <= 1'b1;
          end
          slot_busy[fetch_slot] <= 1'b1;
          slot_rsp_beat[fetch_slot] <= '0;
          slot_rsp_present[fetch_slot] <= '0;
          slot_rsp_stop[fetch_slot] <= 1'b0;
          slot_rsp_error[fetch_slot] <= 1'b0;
          slot_fetch_count[fetch_slot] <= fetch_count;
          if (fetch_alloc) begin
            slot_head[fetch_slot] <= '0;
            slot_fetch_index[fetch_slot] <= fetch_index;
            slot_fetch_phase[fetch_slot] <= fetch_phase;
          end
        end
      end

      for (int s = 0; s < SLOTS; s++) begin
        if ((pass_state == P_EXEC2 && do_fetch && fetch_alloc && fetch_slot == 3'(s)) || slot_consumed[s]) begin
          slot_age[s] <= '0;
        end else if (age_tick && slot_age[s] != 2'd3) begin
          slot_age[s] <= slot_age[s] + 2'd1;
        end
        if (pass_state == P_EXEC2 && do_fetch && fetch_alloc && fetch_slot == 3'(s)) begin
          slot_starts[s] <= '0;
        end else if (slot_consumed[s] && slot_starts[s] != 4'd15) begin
          slot_starts[s] <= slot_starts[s] + 4'd1;
        end
        if (pass_state == P_EXEC2 && do_fetch && fetch_alloc && fetch_slot == 3'(s)) begin
          slot_count[s] <= '0;
        end else begin
          slot_count[s] <= slot_count[s] + slot_committed[s] - 3'(slot_consumed[s]);
        end
      end
    end
  end

  // descriptor entries: two gated banks per entry, filled by the even and odd beats
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    for (genvar e = 0; e < 4; e++) begin : g_entry
      logic even_enable;
      logic odd_enable;
      logic even_clk;
      logic odd_clk;

      assign even_enable = desc_rsp_valid && rsp_slot == 3'(s) && rsp_position == 2'(e) && !rsp_odd;
      assign odd_enable = desc_rsp_valid && rsp_slot == 3'(s) && rsp_position == 2'(e) && rsp_odd;

      clock_gate u_even_gate (
        .clk         (clk_core),
        .enable      (even_enable),
        .test_enable (scan_en),
        .gclk        (even_clk)
      );

      clock_gate u_odd_gate (
        .clk         (clk_core),
        .enable      (odd_enable),
        .test_enable (scan_en),
        .gclk        (odd_clk)
      );

      logic [60:0] even_q;
      logic [31:0] odd_q;

      always_ff @(posedge even_clk) begin
        even_q <= {desc_rsp_data[63:32], desc_rsp_data[31:3]};
      end

      always_ff @(posedge odd_clk) begin
        odd_q <= desc_rsp_data[63:32];
      end

      assign slot_entry[s][e] = {odd_q, even_q};
    end
  end

  // records

  assign head_record = record_data[record_head];

  // an abort marks the rest of its pdu already queued
  always_comb begin
    logic stop;
    stop = head_record.last;
    mark = '0;
    mark_last = 1'b0;
    for (int k = 1; k < RECORDS; k++) begin
      logic [3:0] sum;
      logic [2:0] position;
      sum = {1'b0, record_head} + 4'(k);
      position = (sum >= 4'(RECORDS)) ? 3'(sum - 4'(RECORDS)) : sum[2:0];
      if (3'(k) < record_count && !stop && record_data[position].conn == head_record.conn) begin
        mark[position] = 1'b1;
        if (record_data[position].last) begin
          stop = 1'b1;
          mark_last = 1'b1;
        end
      end
    end
  end

  // discard marks: an abort found at the head drops the rest of its pdu already queued, and the rest
  // pushed until that pdu ends
  always_comb begin
    record_push_now = (pass_state == P_EXEC2) && record_push;
    abort_now = (writer_state == W_IDLE) && beats_ready && head_error && !record_discard[record_head] &&
                !head_record.closed;
    discard_next = record_discard;
    abort_open = abort_active;
    abort_seen = abort_last_seen;
    abort_owner = abort_conn;
    if (abort_now) begin
      discard_next = discard_next | mark;
      abort_open = 1'b1;
      abort_owner = head_record.conn;
      abort_seen = head_record.last || mark_last;
    end
    if (record_push_now) begin
      discard_next[record_tail] = push_discard || (abort_open && push_record.conn == abort_owner && !abort_seen);
      if (abort_open && push_record.conn == abort_owner && push_record.last) begin
        abort_seen = 1'b1;
      end
    end
    if (record_pop) begin
      abort_open = 1'b0;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      record_valid <= '0;
      record_discard <= '0;
      record_head <= '0;
      record_tail <= '0;
      record_count <= '0;
      abort_active <= 1'b0;
      abort_conn <= '0;
      abort_last_seen <= 1'b0;
    end else begin
      if (record_push_now) begin
        record_valid[record_tail] <= 1'b1;
        record_tail <= (record_tail == 3'(RECORDS - 1)) ? '0 : record_tail + 3'd1;
      end
      if (record_pop) begin
        record_valid[record_head] <= 1'b0;
        record_head <= (record_head == 3'(RECORDS - 1)) ? '0 : record_head + 3'd1;
      end
      record_count <= record_count + 3'(record_push_now) - 3'(record_pop);
      record_discard <= discard_next;
      abort_active <= abort_open;
      abort_conn <= abort_owner;
      abort_last_seen <= abort_seen;
    end
  end

  for (genvar r = 0; r < RECORDS; r++) begin : g_record
    logic record_enable;
    logic record_clk;

    assign record_enable = (pass_state == P_EXEC2) && record_push && record_tail == 3'(r);

    clock_gate u_record_gate (
      .clk         (clk_core),
      .enable      (record_enable),
      .test_enable (scan_en),
      .gclk        (record_clk)
    );

    record_t record_q;

    always_ff @(posedge record_clk) begin
      record_q <= push_record;
    end

    assign record_data[r] = record_q;
  end

  // payload landing buffer

  always_comb begin
    logic [5:0] sum;
    sum = {1'b0, buffer_read} + {3'd0, buffer_pop_beats};
    buffer_read_next = (sum >= 6'(BUFFER_BEATS)) ? 5'(sum - 6'(BUFFER_BEATS)) : sum[4:0];
  end

  assign beats_popped = buffer_pop ? {2'd0, buffer_pop_beats} : 5'd0;
  assign beats_issued = (pass_state == P_EXEC2 && do_pr) ? {2'd0, cell_beats} : 5'd0;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      buffer_write <= '0;
      buffer_read <= '0;
      buffer_count <= '0;
      credits_used <= '0;
      buffer_error <= '0;
    end else begin
      if (pr_rsp_valid) begin
        buffer_error[buffer_write] <= pr_rsp_error;
        buffer_write <= (buffer_write == 5'(BUFFER_BEATS - 1)) ? '0 : buffer_write + 5'd1;
      end
      if (buffer_pop) begin
        buffer_read <= buffer_read_next;
      end
      buffer_count <= buffer_count + 5'(pr_rsp_valid) - beats_popped;
      credits_used <= credits_used + beats_issued - beats_popped;
    end
  end

  for (genvar b = 0; b < BUFFER_BEATS; b++) begin : g_beat
    logic beat_enable;
    logic beat_clk;

    assign beat_enable = pr_rsp_valid && buffer_write == 5'(b);

    clock_gate u_beat_gate (
      .clk         (clk_core),
      .enable      (beat_enable),
      .test_enable (scan_en),
      .gclk        (beat_clk)
    );

    logic [63:0] beat_q;

    always_ff @(posedge beat_clk) begin
      beat_q <= pr_rsp_data;
    end

    assign buffer_data[b] = beat_q;
  end

  // cell writer: header, payload, pad and trailer into the port fifo

  assign beats_ready = (record_count != 3'd0) && ({2'd0, head_record.beats} <= buffer_count);

  always_comb begin
    head_error = 1'b0;
    for (int k = 0; k < 6; k++) begin
      logic [5:0] index;
      index = {1'b0, buffer_read} + 6'(k);
      if (index >= 6'(BUFFER_BEATS)) begin
        index = index - 6'(BUFFER_BEATS);
      end
      if (3'(k) < head_record.beats && buffer_error[index[4:0]]) begin
        head_error = 1'b1;
      end
    end
  end

  // payload word k of the cell, bytes past the pdu data are pad
  always_comb begin
    logic [5:0] first_byte;
    logic [31:0] data;
    word_beat = head_popped ? second_beat : head_beat;
    if (wr_word[0]) begin
      data = {word_beat[39:32], word_beat[47:40], word_beat[55:48], word_beat[63:56]};
    end else begin
      data = {word_beat[7:0], word_beat[15:8], word_beat[23:16], word_beat[31:24]};
    end
    first_byte = {wr_word, 2'b00};
    for (int b = 0; b < 4; b++) begin
      if (first_byte + 6'(b) >= wr_record.bytes) begin
        data[31 - 8*b -: 8] = 8'd0;
      end
    end
    if (wr_abort) begin
      data = '0;
    end
    if ((wr_record.last || wr_abort) && wr_word == 4'd10) begin
      data = {wr_record.uu, wr_record.cpi, wr_abort ? 16'd0 : wr_record.length};
    end
    next_word = data;
  end

  // the two oldest beats are registered, the second stands in for one cycle after a pop
  assign buffer_read_plus = (buffer_read == 5'(BUFFER_BEATS - 1)) ? '0 : buffer_read + 5'd1;

  always_ff @(posedge clk_core) begin
    head_beat <= buffer_data[buffer_read];
    second_beat <= buffer_data[buffer_read_plus];
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      head_popped <= 1'b0;
    end else begin
      head_popped <= buffer_pop;
    end
  end

  crc32_word u_cell_crc (
    .state_in  (wr_crc),
    .data_in   (out_data),
    .state_out (crc_next)
  );

  assign out_accept = out_valid && (out_port ? fifo1_wr_ready : fifo0_wr_ready);

  assign fifo0_wr_valid = out_valid && !out_port;
  assign fifo1_wr_valid = out_valid && out_port;
  assign fifo0_wr_data = out_data;
  assign fifo1_wr_data = out_data;
  assign fifo0_wr_last = out_last;
  assign fifo1_wr_last = out_last;

  assign wr_pass_request = (writer_state == W_PASS) && !out_valid;
  assign wr_pass_done = (pass_state == P_EXEC2) && do_pass_done;

  always_comb begin
    buffer_pop = 1'b0;
    buffer_pop_beats = 3'd1;
    record_pop = (writer_state == W_DONE) && !out_valid;
    if (writer_state == W_DROP) begin
      buffer_pop = (wr_record.beats != 3'd0);
      buffer_pop_beats = wr_record.beats;
    end
    // an aborted full cell stops at word 10, so its sixth beat goes with that word
    if (writer_state == W_WORDS && (!out_valid || out_accept)) begin
      if (wr_word[0] && {1'b0, wr_word[3:1]} < {1'b0, wr_record.beats}) begin
        buffer_pop = 1'b1;
      end
      if (wr_word == 4'd10 && wr_abort && wr_record.beats == 3'd6) begin
        buffer_pop = 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      writer_state <= W_IDLE;
      out_valid <= 1'b0;
      out_port <= 1'b0;
      out_data <= '0;
      out_last <= 1'b0;
      out_fold <= 1'b0;
      wr_word <= '0;
      wr_abort <= 1'b0;
      release_port_valid_writer <= 1'b0;
    end else begin
      release_port_valid_writer <= 1'b0;
      if (out_accept) begin
        out_valid <= 1'b0;
      end

      case (writer_state)
        W_IDLE: begin
          if (beats_ready) begin
            wr_word <= '0;
            if (record_discard[record_head]) begin
              wr_abort <= 1'b0;
              release_port_valid_writer <= 1'b1;
              writer_state <= W_DROP;
            end else begin
              wr_abort <= head_error || head_record.closed;
              writer_state <= W_HEADER;
            end
          end
        end
        W_DROP: begin
          writer_state <= W_PASS;
        end
        W_HEADER: begin
          if (!out_valid || out_accept) begin
            out_valid <= 1'b1;
            out_port <= wr_record.port;
            out_data <= {wr_record.header, 2'b00, wr_record.last || wr_abort, 1'b0};
            out_last <= 1'b0;
            out_fold <= 1'b0;
            writer_state <= W_WORDS;
          end
        end
        W_WORDS: begin
          if (!out_valid || out_accept) begin
            out_valid <= 1'b1;
            out_data <= next_word;
            out_fold <= 1'b1;
            out_last <= (wr_word == 4'd11);
            wr_word <= wr_word + 4'd1;
            if (wr_word == 4'd11 || (wr_word == 4'd10 && (wr_record.last || wr_abort))) begin
              writer_state <= W_PASS;
            end
          end
        end
        W_PASS: begin
          if (wr_pass_done) begin
            if (record_discard[record_head] || !(wr_record.last || wr_abort)) begin
              writer_state <= W_DONE;
            end else begin
              writer_state <= W_CRC;
            end
          end
        end
        W_CRC: begin
          if (!out_valid || out_accept) begin
            out_valid <= 1'b1;
            out_data <= wr_crc_out;
            out_fold <= 1'b0;
            out_last <= 1'b1;
            writer_state <= W_DONE;
          end
        end
        default: begin
          if (!out_valid) begin
            writer_state <= W_IDLE;
          end
        end
      endcase
    end
  end

  // record held by the writer, cell crc folded as each word is taken
  always_ff @(posedge clk_core) begin
    if (writer_state == W_IDLE && beats_ready) begin
      wr_record <= head_record;
      wr_crc <= '0;
    end else if (out_accept && out_fold) begin
      wr_crc <= crc_next;
    end
  end

  // cell places per port

  assign sent = {fifo1_cell_sent, fifo0_cell_sent};

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      cell_taken[p] = sched_valid && sched_ready && sched_port == 1'(p);
      cell_freed_pass[p] = release_port_valid && release_port == 1'(p);
      cell_freed_writer[p] = release_port_valid_writer && wr_record.port == 1'(p);
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cells_reserved[0] <= '0;
      cells_reserved[1] <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        cells_reserved[p] <= cells_reserved[p] + 3'(cell_taken[p]) - 3'(cell_freed_pass[p]) -
                             3'(cell_freed_writer[p]) - 3'(sent[p]);
      end
    end
  end

  assign port_ready[0] = cells_reserved[0] < 3'(CELL_CREDITS);
  assign port_ready[1] = cells_reserved[1] < 3'(CELL_CREDITS);

  // checks

  always_ff @(posedge clk_core) begin
    if (pass_state == P_GRANT && st_grant_valid) begin
      assert (st_grant_conn == job_conn && st_grant_token == {5'd0, job}) else $error("segmentation: grant for another request");
    end
    if (pr_rsp_valid) begin
      assert (buffer_count < 5'(BUFFER_BEATS)) else $error("segmentation: payload landing buffer overrun");
    end
    if (record_push_now && !record_pop) begin
      assert (record_count != 3'(RECORDS)) else $error("segmentation: record queue overrun");
    end
  end

endmodule
