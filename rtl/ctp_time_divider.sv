// Time offset divider

module ctp_time_divider
  import ctp_pkg::*;
(
  input  logic                clk,
  input  logic                scan_en,
  input  logic                load,
  input  logic                step,
  input  logic [ACC_BITS-1:0] dividend,
  input  logic [ACC_BITS-1:0] divisor,
  output logic [7:0]          quotient
);

  // The quotient is floor(64*|B|/A). Comparing |B| against 4*A, then 2*A and
  // so on, gives the same nine bits as 64*|B| against 256*A and needs no
  // constant low bits. Bit 8 set means the result saturates at 255.
  localparam int QUOTIENT_BITS = 9;
  localparam int REMAINDER_BITS = ACC_BITS + 2;

  logic [REMAINDER_BITS-1:0] remainder;
  logic [QUOTIENT_BITS-1:0]  bits;
  logic [REMAINDER_BITS-1:0] scaled_divisor;
  logic [REMAINDER_BITS:0]   difference;
  logic                      divider_clk;

  assign scaled_divisor = {divisor, 2'b00};
  assign difference = {1'b0, remainder} - {1'b0, scaled_divisor};

  // Restoring division steps
  ctp_clock_gate u_gate (
    .clk(clk),
    .enable(load | step),
    .scan_en(scan_en),
    .gated_clk(divider_clk)
  );

  always_ff @(posedge divider_clk) begin
    if (load) begin
      remainder <= REMAINDER_BITS'(dividend);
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
