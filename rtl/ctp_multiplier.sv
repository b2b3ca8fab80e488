// Coefficient by sample multiplier

module ctp_multiplier
  import ctp_pkg::*;
(
  input  logic                          partial_clk,
  input  logic                          product_clk,
  input  logic signed [COEF_BITS-1:0]   coef,
  input  logic [SAMPLE_BITS-1:0]        sample,
  output logic signed [COEF_BITS+SAMPLE_BITS-1:0] product
);

  localparam int HALF = SAMPLE_BITS / 2;
  localparam int PARTIAL_BITS = COEF_BITS + HALF;
  localparam int PRODUCT_BITS = COEF_BITS + SAMPLE_BITS;

  logic signed [PARTIAL_BITS-1:0] coef_wide;
  logic signed [PARTIAL_BITS-1:0] sample_low;
  logic signed [PARTIAL_BITS-1:0] sample_high;
  logic signed [PARTIAL_BITS-1:0] partial_low;
  logic signed [PARTIAL_BITS-1:0] partial_high;

  // Split the sample into two unsigned halves
  assign coef_wide = PARTIAL_BITS'(coef);
  assign sample_low = PARTIAL_BITS'(sample[HALF-1:0]);
  assign sample_high = PARTIAL_BITS'(sample[SAMPLE_BITS-1:HALF]);

  // Stage 1: partial products
  always_ff @(posedge partial_clk) begin
    partial_low <= coef_wide * sample_low;
    partial_high <= coef_wide * sample_high;
  end

  // Stage 2: combine
  always_ff @(posedge product_clk) begin
    product <= (PRODUCT_BITS'(partial_high) <<< HALF) + PRODUCT_BITS'(partial_low);
  end

endmodule
