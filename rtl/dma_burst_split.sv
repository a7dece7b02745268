module dma_burst_split #(
  parameter int TAG_BITS = 4
) (
  input  logic                clk_core,
  input  logic                rst_core_n,
  input  logic                scan_en,
  input  logic                enable,

  input  logic                req_valid,
  output logic                req_ready,
  input  logic [31:0]         req_addr,
  input  logic [3:0]          req_beats,
  input  logic [TAG_BITS-1:0] req_tag,

  output logic                piece_valid,
  output logic [31:0]         piece_addr,
  output logic [3:0]          piece_beats,
  output logic                piece_last,
  output logic [TAG_BITS-1:0] piece_tag,
  input  logic                piece_grant
);

  logic                busy;
  logic [31:0]         addr;
  logic [3:0]          beats;
  logic [TAG_BITS-1:0] tag;
  logic                accept;
  logic                load;
  logic                crosses;
  logic [3:0]          first_beats;
  logic                bank_clk;

  assign req_ready = enable && !busy;
  assign accept = req_valid && req_ready;

  // a burst of at most 8 beats can only cross 4 kb from the last 64 bytes of a page
  assign first_beats = 4'd8 - {1'b0, addr[5:3]};
  assign crosses = (&addr[11:6]) && (beats > first_beats);

  assign piece_valid = busy;
  assign piece_addr = addr;
  assign piece_beats = crosses ? first_beats : beats;
  assign piece_last = !crosses;
  assign piece_tag = tag;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      busy <= 1'b0;
    end else if (accept) begin
      busy <= req_beats != 4'd0;
    end else if (piece_grant && !crosses) begin
      busy <= 1'b0;
    end
  end

  // request registers
  assign load = accept || (piece_grant && crosses);

  clock_gate u_gate (
    .clk         (clk_core),
    .enable      (load),
    .test_enable (scan_en),
    .gclk        (bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    if (accept) begin
      addr <= req_addr;
      beats <= req_beats;
      tag <= req_tag;
    end else begin
      addr <= {addr[31:12] + 20'd1, 12'd0};
      beats <= beats - first_beats;
    end
  end

endmodule
