// Time offset divider

module ctp_time_divider
  import ctp_pkg::*;
(
  input  logic                       clk,
  input  logic                       scan_en,
  input  logic                       load,
  input  logic                       step,
  input  logic signed [ACC_BITS-1:0] sum_a,
  input  logic signed [ACC_BITS-1:0] sum_b,
  output logic [7:0]                 quotient
);

  // One quotient bit per step, nine steps from 2^8 down to 2^0. Bit 8 set
  // means 64*|B|/A is at least 256, which saturates the offset at 255.
  localparam int QUOTIENT_BITS = 9;
  localparam int SCALE_BITS = 6;
  localparam int REMAINDER_BITS = ACC_BITS + QUOTIENT_BITS - 1;

  logic [REMAINDER_BITS-1:0]   remainder;
  logic [QUOTIENT_BITS-1:0]    bits;
  logic [REMAINDER_BITS-1:0]   divisor;
  logic [REMAINDER_BITS:0]     difference;
  logic [ACC_BITS-1:0]         magnitude;
  logic                        divider_clk;

  assign magnitude = sum_b[ACC_BITS-1] ? ACC_BITS'(-sum_b) : ACC_BITS'(sum_b);
  assign divisor = {sum_a, (QUOTIENT_BITS - 1)'(0)};
  assign difference = {1'b0, remainder} - {1'b0, divisor};

  // Restoring division steps
  ctp_clock_gate u_gate (
    .clk(clk),
    .enable(load | step),
    .scan_en(scan_en),
    .gated_clk(divider_clk)
  );

  always_ff @(posedge divider_clk) begin
    if (load) begin
      remainder <= REMAINDER_BITS'({magnitude, SCALE_BITS'(0)});
      bits <= '0;
    end else if (!difference[REMAINDER_BITS]) begin
      remainder <= {difference[REMAINDER_BITS-2:0], 1'b0};
      bits <= {bits[QUOTIENT_BITS-2:0], 1'b1};
    end else begin
      remainder <= {remainder[REMAINDER_BITS-2:0], 1'b0};
      bits <= {bits[QUOTIENT_BITS-2:0], 1'b0};
    end
  end

  assign quotient = bits[QUOTIENT_BITS-1] ? 8'hFF : bits[QUOTIENT_BITS-2:0];

endmodule
