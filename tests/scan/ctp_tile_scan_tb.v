// Tile scan shift testbench
`timescale 1ns/10ps

module ctp_tile_scan_tb;

  wire clk;
  wire scan_en;
  wire [3:0] scan_in;
  wire [3:0] scan_out;
  wire rec_valid;
  wire [63:0] rec_data;

  // Shift and check every chain
  scan_shift_check #(.CHAINS(4)) check (
    .clk(clk),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Hold reset released and every functional input idle
`ifdef CTP_E2
  ctp_e2_tile dut (
`else
  ctp_tile dut (
`endif
    .clk(clk),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .win_valid(1'b0),
    .win_engine(2'd0),
    .win_index(2'd0),
    .win_tag(1'b0),
    .win_data(64'd0),
    .cfg_valid(1'b0),
    .cfg_write(1'b0),
    .cfg_broadcast(1'b0),
    .cfg_engine(2'd0),
    .cfg_addr(8'd0),
    .cfg_data(48'd0),
    .cfg_tag(8'd0),
    .rec_valid(rec_valid),
    .rec_data(rec_data)
  );

endmodule
