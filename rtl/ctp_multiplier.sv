// Coefficient by sample multiplier

module ctp_multiplier
  import ctp_pkg::*;
(
  input  logic                          clk,
  input  logic signed [COEF_BITS-1:0]   coef,
  input  logic [SAMPLE_BITS-1:0]        sample,
  output logic signed [COEF_BITS+SAMPLE_BITS-1:0] product
);

  localparam int HALF = SAMPLE_BITS / 2;
  localparam int PARTIAL_BITS = COEF_BITS + HALF;
  localparam int PRODUCT_BITS = COEF_BITS + SAMPLE_BITS;

  logic signed [HALF:0]           sample_low;
  logic signed [HALF:0]           sample_high;
  logic signed [PARTIAL_BITS-1:0] partial_low;
  logic signed [PARTIAL_BITS-1:0] partial_high;

  // Split the sample into two unsigned halves
  assign sample_low = {1'b0, sample[HALF-1:0]};
  assign sample_high = {1'b0, sample[SAMPLE_BITS-1:HALF]};

  // Stage 1: partial products
  always_ff @(posedge clk) begin
    partial_low <= PARTIAL_BITS'(coef * sample_low);
    partial_high <= PARTIAL_BITS'(coef * sample_high);
  end

  // Stage 2: combine
  always_ff @(posedge clk) begin
    product <= (PRODUCT_BITS'(partial_high) <<< HALF) + PRODUCT_BITS'(partial_low);
  end

endmodule
