module irq_moderation (
  input  logic       clk_core,
  input  logic       rst_core_n,
  input  logic       scan_en,
  input  logic [7:0] count_limit,
  input  logic [7:0] time_limit,
  input  logic       done_event,
  output logic       done_set
);

  logic        count_clk;
  logic [7:0]  count;
  logic [8:0]  count_sum;
  logic [7:0]  count_next;
  logic [14:0] timer;
  logic [7:0]  time_bound;
  logic        count_reached;
  logic        time_reached;
  logic        unmoderated;

  assign count_sum = {1'b0, count} + {8'd0, done_event};
  assign count_next = count_sum[8] ? 8'hff : count_sum[7:0];

  // the timer holds the cycles since the first counted entry
  assign count_reached = (count_limit != 8'd0) && (count_next >= count_limit);
  // a count of 2 or more with the time at 0 waits no longer than the longest time
  assign time_bound = ((time_limit == 8'd0) && (count_limit > 8'd1)) ? 8'hff : time_limit;
  assign time_reached = (time_bound != 8'd0) && (count != 8'd0) && (timer >= {time_bound, 7'd0});
  assign unmoderated = (count_limit == 8'd0) && (time_limit == 8'd0);

  assign done_set = (count_next != 8'd0) && (count_reached || time_reached || unmoderated);

  clock_gate u_gate (
    .clk         (clk_core),
    .enable      ((count != 8'd0) || done_event),
    .test_enable (scan_en),
    .gclk        (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      count <= '0;
      timer <= '0;
    end else if (done_set) begin
      count <= '0;
      timer <= '0;
    end else begin
      count <= count_next;
      if (count == 8'd0) begin
        timer <= 15'd1;
      end else if (timer != 15'h7fff) begin
        timer <= timer + 15'd1;
      end
    end
  end

endmodule
