module shaper (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_mem,
  input  logic        rst_mem_n,
  input  logic        mem_edge_next,
  input  logic        scan_en,

  // connections to schedule
  input  logic        enq_valid,
  output logic        enq_ready,
  input  logic [7:0]  enq_conn,
  input  logic        enq_port,
  input  logic [1:0]  enq_priority,
  input  logic [8:0]  enq_delay,

  // cells to send
  output logic        sched_valid,
  input  logic        sched_ready,
  output logic [7:0]  sched_conn,
  output logic        sched_port,
  input  logic [1:0]  port_ready,
  output logic        slot_tick,

  output logic        ready
);

  localparam int SLOT_CYCLES = 106;

  typedef enum logic [3:0] {
    M_SWEEP,
    M_IDLE,
    M_ENQ_DIRECT,
    M_ENQ_READ,
    M_ENQ_WAIT,
    M_ENQ_CONN,
    M_ENQ_SLOT,
    M_DETACH_READ,
    M_DETACH_WAIT,
    M_DETACH_ACT,
    M_WALK_READ,
    M_WALK_WAIT,
    M_WALK_ACT
  } main_state_t;

  typedef enum logic [1:0] {
    D_IDLE,
    D_ISSUE,
    D_WAIT
  } deq_state_t;

  // the whole controller moves on clk_mem edges
  logic step;
  assign step = mem_edge_next;

  // memory domain out of reset
  // The sweep waits for it, since the wheel wrapper drops every request while rst_mem_n is low and
  // slot 0 would keep whatever the macro held.
  logic mem_awake_q;

  always_ff @(posedge clk_mem or negedge rst_mem_n) begin
    if (!rst_mem_n) begin
      mem_awake_q <= 1'b0;
    end else begin
      mem_awake_q <= 1'b1;
    end
  end

  // wheel memory
  logic        mem_wr_en;
  logic [8:0]  mem_wr_addr;
  logic [31:0] mem_wr_data;
  logic [3:0]  mem_wr_mask;
  logic        mem_rd_en;
  logic [8:0]  mem_rd_addr;
  logic [31:0] mem_rd_data;
  logic [11:0] unused_rd_data;
  logic        mem_rd_valid;

  // wheel request registers
  // The controller moves on clk_mem edges, and these copies load one core cycle later,
  // between clk_mem edges, so the macro sees the same requests in hardware and in
  // zero-delay simulation.
  logic        wheel_wr_en;
  logic [8:0]  wheel_wr_addr;
  logic [31:0] wheel_wr_data;
  logic [3:0]  wheel_wr_mask;
  logic        wheel_rd_en;
  logic [8:0]  wheel_rd_addr;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      wheel_wr_en <= 1'b0;
      wheel_rd_en <= 1'b0;
    end else if (!mem_edge_next) begin
      wheel_wr_en <= mem_wr_en;
      wheel_rd_en <= mem_rd_en;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!mem_edge_next) begin
      wheel_wr_addr <= mem_wr_addr;
      wheel_wr_data <= mem_wr_data;
      wheel_wr_mask <= mem_wr_mask;
      wheel_rd_addr <= mem_rd_addr;
    end
  end

  sram_512x32 u_wheel (
    .clk      (clk_mem),
    .rst_n    (rst_mem_n),
    .wr_en    (wheel_wr_en),
    .wr_addr  (wheel_wr_addr),
    .wr_data  (wheel_wr_data),
    .wr_mask  (wheel_wr_mask),
    .rd_en    (wheel_rd_en),
    .rd_addr  (wheel_rd_addr),
    .rd_data  (mem_rd_data),
    .rd_valid (mem_rd_valid)
  );

  // time
  logic [8:0] now;
  logic [8:0] due;
  logic [6:0] slot_timer;
  logic       tick;
  logic       slot_done;
  logic [8:0] expire_slot;

  // priority queues, index {port, priority}
  logic [7:0] queue_nonempty;
  logic [7:0] queue_head [8];
  logic [7:0] queue_tail [8];

  // offer to segmentation
  logic       offer;
  logic       offer_port;
  logic [1:0] offer_priority;
  logic [7:0] offer_conn;
  logic       pop_pending;
  logic [2:0] pop_queue;
  logic       last_port;

  // dequeue engine
  deq_state_t  deq_state;
  logic [7:0]  deq_conn;
  logic [2:0]  deq_queue;

  // main engine
  main_state_t main_state;
  logic [8:0]  sweep_addr;
  logic [19:0] main_data;
  logic [7:0]  main_conn;
  logic        main_port;
  logic [1:0]  main_priority;
  logic [8:0]  main_slot;
  logic        walk_active;
  logic [7:0]  walk_head;
  logic        turn_enq;

  // read returns, one stage per clk_mem cycle
  logic [3:0]  read_pipe;
  logic [3:0]  read_owner_deq;
  logic        read_return;
  logic        read_return_deq;
  logic [31:0] read_word;

  // this cycle's memory operations
  logic        write_now;
  logic [8:0]  write_addr;
  logic [31:0] write_data;
  logic [3:0]  write_mask;
  logic        deq_read_now;
  logic        main_read_now;
  logic [8:0]  main_read_addr;

  // enqueue decision
  logic        enq_slot_room;
  logic        enq_turn;
  logic        enq_take;
  logic        enq_direct;
  logic [8:0]  enq_slot;

  // appends
  logic        append_en;
  logic [7:0]  append_conn;
  logic [2:0]  append_queue;
  logic        pop_now;
  logic        pop_single;
  logic        append_to_empty;

  // offer choice
  logic [1:0]  port_has_work;
  logic        choose_port;
  logic [1:0]  choose_priority [2];
  logic        offer_now;

  assign expire_slot = now + 9'd1 - due;
  assign slot_done = (main_state == M_DETACH_ACT && !main_data[16]) ||
                     (main_state == M_WALK_ACT && main_data[7:0] == walk_head);
  assign tick = step && (slot_timer == 7'(SLOT_CYCLES - 1));
  assign slot_tick = tick;

  // enqueue is taken on a clk_mem edge, alternating with expiry work
  assign enq_slot_room = ({1'b0, enq_delay} + {1'b0, due}) <= 10'd512;
  assign enq_turn = turn_enq || (!walk_active && due == 9'd0);
  assign enq_take = step && (main_state == M_IDLE) && enq_valid && enq_turn && ((enq_delay == 9'd0) || enq_slot_room);
  assign enq_ready = enq_take;
  assign enq_direct = (enq_delay == 9'd0);
  assign enq_slot = now + enq_delay;

  assign read_return = step && read_pipe[3];
  assign read_return_deq = read_return && read_owner_deq[3];
  assign read_word = mem_rd_data;
  assign unused_rd_data = {read_word[31:27], read_word[23:17]};

  // appends from the walk and from a direct enqueue
  always_comb begin
    append_en = 1'b0;
    append_conn = main_conn;
    append_queue = {main_port, main_priority};
    if (step && main_state == M_WALK_ACT) begin
      append_en = 1'b1;
      append_conn = walk_head;
      append_queue = {main_data[17], main_data[19:18]};
    end else if (step && main_state == M_ENQ_DIRECT) begin
      append_en = 1'b1;
    end
  end

  assign pop_now = step && pop_pending;
  assign pop_single = pop_now && (queue_head[pop_queue] == queue_tail[pop_queue]);
  assign append_to_empty = !queue_nonempty[append_queue] || (pop_single && pop_queue == append_queue);

  // write port
  always_comb begin
    write_now = 1'b0;
    write_addr = main_slot;
    write_data = '0;
    write_mask = 4'b0000;
    case (main_state)
      M_SWEEP: begin
        write_now = mem_awake_q;
        write_addr = sweep_addr;
        write_mask = 4'b1111;
      end
      M_ENQ_CONN: begin
        write_now = 1'b1;
        write_addr = {1'b0, main_conn};
        write_data[7:0] = main_data[16] ? main_data[15:8] : main_conn;
        write_data[26:24] = {main_priority, main_port};
        write_data[16:8] = {1'b1, main_conn};
        write_mask = (main_slot == {1'b0, main_conn}) ? 4'b1111 : 4'b1001;
      end
      M_ENQ_SLOT: begin
        write_now = 1'b1;
        write_data[16:8] = {1'b1, main_conn};
        write_mask = 4'b0110;
      end
      M_DETACH_ACT: begin
        write_now = main_data[16];
        write_addr = expire_slot;
        write_mask = 4'b0110;
      end
      default: begin
      end
    endcase
    if (append_en && !append_to_empty) begin
      write_now = 1'b1;
      write_addr = {1'b0, queue_tail[append_queue]};
      write_data = {24'd0, append_conn};
      write_mask = 4'b0001;
    end
    write_now = write_now && step;
  end

  // read port: dequeue first, never the word written in the same cycle
  always_comb begin
    case (main_state)
      M_DETACH_READ: main_read_addr = expire_slot;
      M_WALK_READ: main_read_addr = {1'b0, walk_head};
      default: main_read_addr = main_slot;
    endcase
    deq_read_now = step && (deq_state == D_ISSUE) && !(write_now && write_addr == {1'b0, deq_conn});
    main_read_now = step && !deq_read_now &&
                    (main_state == M_ENQ_READ || main_state == M_DETACH_READ || main_state == M_WALK_READ) &&
                    !(write_now && write_addr == main_read_addr);
  end

  // memory request registers, changed only on clk_mem edges
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      mem_wr_en <= 1'b0;
      mem_rd_en <= 1'b0;
      read_pipe <= '0;
      read_owner_deq <= '0;
    end else if (step) begin
      mem_wr_en <= write_now;
      mem_rd_en <= deq_read_now || main_read_now;
      read_pipe <= {read_pipe[2:0], deq_read_now || main_read_now};
      read_owner_deq <= {read_owner_deq[2:0], deq_read_now};
    end
  end

  always_ff @(posedge clk_core) begin
    if (step) begin
      mem_wr_addr <= write_addr;
      mem_wr_data <= write_data;
      mem_wr_mask <= write_mask;
      mem_rd_addr <= deq_read_now ? {1'b0, deq_conn} : main_read_addr;
    end
  end

  // slot timer
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      slot_timer <= '0;
    end else if (step && main_state != M_SWEEP) begin
      if (tick) begin
        slot_timer <= '0;
      end else begin
        slot_timer <= slot_timer + 7'd1;
      end
    end
  end

  // main engine
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      main_state <= M_SWEEP;
      sweep_addr <= '0;
      ready <= 1'b0;
      now <= '0;
      due <= 9'd1;
      walk_active <= 1'b0;
      walk_head <= '0;
      turn_enq <= 1'b0;
      main_conn <= '0;
      main_port <= 1'b0;
      main_priority <= '0;
      main_slot <= '0;
    end else if (step) begin
      case (main_state)
        M_SWEEP: begin
          if (mem_awake_q) begin
            sweep_addr <= sweep_addr + 9'd1;
            if (sweep_addr == 9'd511) begin
              main_state <= M_IDLE;
              ready <= 1'b1;
            end
          end
        end
        M_IDLE: begin
          if (enq_take) begin
            turn_enq <= 1'b0;
            main_state <= enq_direct ? M_ENQ_DIRECT : M_ENQ_READ;
            main_conn <= enq_conn;
            main_port <= enq_port;
            main_priority <= enq_priority;
            main_slot <= enq_slot;
          end else if (walk_active) begin
            main_state <= M_WALK_READ;
            turn_enq <= 1'b1;
          end else if (due != 9'd0) begin
            main_state <= M_DETACH_READ;
            turn_enq <= 1'b1;
          end
        end
        M_ENQ_READ: begin
          if (main_read_now) begin
            main_state <= M_ENQ_WAIT;
          end
        end
        M_DETACH_READ: begin
          if (main_read_now) begin
            main_state <= M_DETACH_WAIT;
          end
        end
        M_WALK_READ: begin
          if (main_read_now) begin
            main_state <= M_WALK_WAIT;
          end
        end
        M_ENQ_WAIT: begin
          if (read_return && !read_owner_deq[3]) begin
            main_state <= M_ENQ_CONN;
          end
        end
        M_DETACH_WAIT: begin
          if (read_return && !read_owner_deq[3]) begin
            main_state <= M_DETACH_ACT;
          end
        end
        M_WALK_WAIT: begin
          if (read_return && !read_owner_deq[3]) begin
            main_state <= M_WALK_ACT;
          end
        end
        M_ENQ_CONN: begin
          if (main_slot == {1'b0, main_conn}) begin
            main_state <= M_IDLE;
          end else begin
            main_state <= M_ENQ_SLOT;
          end
        end
        M_ENQ_SLOT, M_ENQ_DIRECT: begin
          main_state <= M_IDLE;
        end
        M_DETACH_ACT: begin
          main_state <= M_IDLE;
          if (main_data[16]) begin
            walk_active <= 1'b1;
            walk_head <= main_data[15:8];
          end
        end
        M_WALK_ACT: begin
          main_state <= M_IDLE;
          if (main_data[7:0] == walk_head) begin
            walk_active <= 1'b0;
          end else begin
            walk_head <= main_data[7:0];
          end
        end
        default: begin
          main_state <= M_IDLE;
        end
      endcase

      // a late wheel stops at 511 due slots rather than wrap onto itself
      if (tick && due != 9'd511) begin
        now <= now + 9'd1;
        if (!slot_done) begin
          due <= due + 9'd1;
        end
      end else if (slot_done) begin
        due <= due - 9'd1;
      end
    end
  end

  // main read data, held through the act cycle
  logic main_data_enable;
  logic main_data_clk;

  assign main_data_enable = read_return && !read_owner_deq[3];

  clock_gate u_main_data_gate (
    .clk         (clk_core),
    .enable      (main_data_enable),
    .test_enable (scan_en),
    .gclk        (main_data_clk)
  );

  always_ff @(posedge main_data_clk) begin
    main_data <= {read_word[26:24], read_word[16:0]};
  end

  // dequeue engine
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      deq_state <= D_IDLE;
      deq_conn <= '0;
      deq_queue <= '0;
    end else if (step) begin
      case (deq_state)
        D_IDLE: begin
          if (pop_now && !pop_single) begin
            deq_state <= D_ISSUE;
            deq_conn <= queue_head[pop_queue];
            deq_queue <= pop_queue;
          end
        end
        D_ISSUE: begin
          if (deq_read_now) begin
            deq_state <= D_WAIT;
          end
        end
        default: begin
          if (read_return_deq) begin
            deq_state <= D_IDLE;
          end
        end
      endcase
    end
  end

  // priority queues: an append sees the queue before a pop in the same cycle
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      queue_nonempty <= '0;
      for (int q = 0; q < 8; q++) begin
        queue_head[q] <= '0;
        queue_tail[q] <= '0;
      end
    end else if (step) begin
      if (pop_single && !(append_en && append_queue == pop_queue)) begin
        queue_nonempty[pop_queue] <= 1'b0;
      end
      if (read_return_deq) begin
        queue_head[deq_queue] <= read_word[7:0];
      end
      if (append_en) begin
        queue_nonempty[append_queue] <= 1'b1;
        queue_tail[append_queue] <= append_conn;
        if (append_to_empty) begin
          queue_head[append_queue] <= append_conn;
        end
      end
    end
  end

  // offer: per port the highest non-empty queue, ports alternate
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      port_has_work[p] = port_ready[p] && (queue_nonempty[4*p +: 4] != 4'b0000);
      choose_priority[p] = 2'd3;
      for (int q = 3; q >= 0; q--) begin
        if (queue_nonempty[4*p + q]) begin
          choose_priority[p] = 2'(q);
        end
      end
    end
    if (port_has_work == 2'b11) begin
      choose_port = !last_port;
    end else begin
      choose_port = port_has_work[1];
    end
    offer_now = !offer && !pop_pending && (deq_state == D_IDLE) && (port_has_work != 2'b00);
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      offer <= 1'b0;
      offer_port <= 1'b0;
      offer_priority <= '0;
      offer_conn <= '0;
      pop_pending <= 1'b0;
      pop_queue <= '0;
      last_port <= 1'b1;
    end else begin
      if (offer && sched_ready) begin
        offer <= 1'b0;
        pop_pending <= 1'b1;
        pop_queue <= {offer_port, offer_priority};
        last_port <= offer_port;
      end else if (offer_now) begin
        offer <= 1'b1;
        offer_port <= choose_port;
        offer_priority <= choose_priority[choose_port];
        offer_conn <= queue_head[{choose_port, choose_priority[choose_port]}];
      end
      if (pop_now) begin
        pop_pending <= 1'b0;
      end
    end
  end

  assign sched_valid = offer;
  assign sched_conn = offer_conn;
  assign sched_port = offer_port;

  // read data arrives exactly when the wrapper says so
  always_ff @(posedge clk_core) begin
    if (ready && step) begin
      assert (mem_rd_valid == read_pipe[3]) else $error("shaper: wheel read return out of step");
    end
  end

endmodule
