// Tile record merge

module ctp_record_merge
  import ctp_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic [TILES-1:0]    rec_valid,
  input  logic [TILES*64-1:0] rec_data,

  output logic               record_valid,
  output logic               answer_valid,
  output logic [63:0]        merged_data
);

  // Port registers on the top side
  logic [TILES-1:0]    port_valid;
  logic [TILES*64-1:0] port_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= '0;
    end else begin
      port_valid <= rec_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= rec_data;
  end

  // Merge the four streams
  // Tiles are scheduled 4 cycles apart and answers only come while the
  // engines are idle, so at most one port is valid and an OR merges them.
  logic        any_valid;
  logic [63:0] any_data;

  always_comb begin
    any_data = '0;
    for (int tile = 0; tile < TILES; tile++) begin
      any_data = any_data | ({64{port_valid[tile]}} & port_data[tile*64 +: 64]);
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

  always_ff @(posedge clk) begin
    merged_data <= any_data;
  end

  // Split by record type
  assign record_valid = merged_valid && merged_data[63:62] == REC_FIT;
  assign answer_valid = merged_valid && merged_data[63:62] == REC_ANSWER;

endmodule
