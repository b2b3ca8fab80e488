// Top scan shift testbench
`timescale 1ns/10ps

module ctp_top_scan_tb;

  wire clk;
  wire scan_en;
  wire [15:0] scan_in;
  wire [15:0] scan_out;
  wire fit_valid;
  wire [63:0] fit_data;
  wire sum_valid;
  wire [63:0] sum_data;

  // Shift and check every chain
  scan_shift_check #(.CHAINS(16)) check (
    .clk(clk),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Hold reset released, the sample bus idle and the fit stream stalled
`ifdef CTP_E2
  ctp_e2_top dut (
`else
  ctp_top dut (
`endif
    .clk(clk),
    .rst_n(1'b1),
    .smp_valid(1'b0),
    .smp_sof(1'b0),
    .smp_type(2'd0),
    .smp_cell(7'd0),
    .smp_data(128'd0),
    .fit_valid(fit_valid),
    .fit_ready(1'b0),
    .fit_data(fit_data),
    .sum_valid(sum_valid),
    .sum_data(sum_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
