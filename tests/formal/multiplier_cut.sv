// Multiplier with a free product

module ctp_multiplier
  import ctp_pkg::*;
(
  input  logic                                    partial_clk,
  input  logic                                    product_clk,
  input  logic signed [COEF_BITS-1:0]             coef,
  input  logic [SAMPLE_BITS-1:0]                  sample,
  output logic signed [COEF_BITS+SAMPLE_BITS-1:0] product
);

  logic signed [COEF_BITS-1:0]             coef_q;
  logic [SAMPLE_BITS-1:0]                  sample_q;
  logic signed [COEF_BITS+SAMPLE_BITS-1:0] free_product;

  // Stage 1: operands
  always_ff @(posedge partial_clk) begin
    coef_q <= coef;
    sample_q <= sample;
  end

  // Stage 2: product of the stage 1 operands
  // free_product is left undriven, so the solver picks it. The miter assumes only that both copies
  // give one product for one pair of operands, so the proof holds for any function in place of the
  // multiply, and the solver never has to compare two multipliers bit by bit.
  always_ff @(posedge product_clk) begin
    product <= free_product;
  end

endmodule
