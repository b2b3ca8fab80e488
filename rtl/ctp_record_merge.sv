// Tile record merge

module ctp_record_merge
  import ctp_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic [TILES-1:0]    rec_valid,
  input  logic [TILES*64-1:0] rec_data,

  output logic               record_valid,
  output logic               answer_valid,
  output logic [63:0]        merged_data
);

  // Port registers on the top side
  // Bit 63 is 0 in both record types and the tile drives it as a constant,
  // so it is not registered here and reads as 0.
  logic [TILES-1:0]    port_valid;
  logic [TILES*63-1:0] port_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= '0;
    end else begin
      port_valid <= rec_valid;
    end
  end

  // Load a tile's data register only with its record, one clock gate each
  for (genvar tile = 0; tile < TILES; tile++) begin : g_port
    logic        gated_clk;
    logic [62:0] value;

    ctp_clock_gate u_gate (
      .clk(clk),
      .enable(rec_valid[tile]),
      .scan_en(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= rec_data[tile*64 +: 63];
    end

    assign port_data[tile*63 +: 63] = value;
  end

  // Merge the four streams
  // Tiles are scheduled 4 cycles apart and answers only come while the
  // engines are idle, so at most one port is valid and an OR merges them.
  logic        any_valid;
  logic [63:0] any_data;

  always_comb begin
    any_data = '0;
    for (int tile = 0; tile < TILES; tile++) begin
      any_data = any_data | {1'b0, {63{port_valid[tile]}} & port_data[tile*63 +: 63]};
    end
  end

  assign any_valid = |port_valid;

  // A record at the tile port in cycle S + REC_LATENCY is valid here two
  // cycles later, which is its map-write cycle.
  logic merged_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merged_valid <= 1'b0;
    end else begin
      merged_valid <= any_valid;
    end
  end

  // Hold the merged record between records
  // merged_data has no reset and keeps the last record. Every reader
  // qualifies it with merged_valid.
  logic merged_clk;

  ctp_clock_gate u_merged_gate (
    .clk(clk),
    .enable(any_valid),
    .scan_en(scan_en),
    .gated_clk(merged_clk)
  );

  always_ff @(posedge merged_clk) begin
    merged_data <= any_data;
  end

  // Split by record type
  assign record_valid = merged_valid && merged_data[63:62] == REC_FIT;
  assign answer_valid = merged_valid && merged_data[63:62] == REC_ANSWER;

endmodule
