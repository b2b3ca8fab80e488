// Dot products A, B and P

module ctp_dot_product
  import ctp_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        read_valid,
  input  logic                        read_first,
  input  logic                        read_decide,
  input  logic [3*COEF_BITS-1:0]      coef_word,
  input  logic [SAMPLE_BITS-1:0]      sample,
  output logic signed [ACC_BITS-1:0]  sum_a,
  output logic signed [ACC_BITS-1:0]  sum_b,
  output logic [ACC_BITS-1:9]         sum_p_high,
  output logic                        sums_valid,
  output logic                        capture_valid
);

  localparam int PRODUCT_BITS = COEF_BITS + SAMPLE_BITS;
  localparam int DEPTH = 4;

  logic [DEPTH-1:0]                 valid_pipe;
  logic [DEPTH-1:0]                 first_pipe;
  logic [DEPTH-1:0]                 decide_pipe;
  logic signed [PRODUCT_BITS-1:0]   product [3];
  logic signed [ACC_BITS-1:0]       sum [3];
  logic                             pipe_clk;
  logic                             partial_clk;
  logic                             product_clk;
  logic                             sum_clk;

  // Track reads through capture, multiply and accumulate
  // The first and decide bits are set only with their valid bit, so the
  // pipeline holds all zeros while its gate is closed.
  ctp_clock_gate u_pipe_gate (
    .clk(clk),
    .enable(!rst_n || read_valid || valid_pipe != '0),
    .scan_en(scan_en),
    .gated_clk(pipe_clk)
  );

  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      first_pipe <= '0;
      decide_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[DEPTH-2:0], read_valid};
      first_pipe <= {first_pipe[DEPTH-2:0], read_valid & read_first};
      decide_pipe <= {decide_pipe[DEPTH-2:0], read_valid & read_decide};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sums_valid <= 1'b0;
    end else begin
      sums_valid <= decide_pipe[DEPTH-1];
    end
  end

  assign capture_valid = valid_pipe[0];

  // Clock the multiplier stages only for reads in flight
  // The captured word and its sample are valid with valid_pipe[1], and the
  // partial products with valid_pipe[2].
  ctp_clock_gate u_partial_gate (
    .clk(clk),
    .enable(valid_pipe[1]),
    .scan_en(scan_en),
    .gated_clk(partial_clk)
  );

  ctp_clock_gate u_product_gate (
    .clk(clk),
    .enable(valid_pipe[2]),
    .scan_en(scan_en),
    .gated_clk(product_clk)
  );

  // Multiply each coefficient by the sample
  for (genvar k = 0; k < 3; k++) begin : g_lane
    ctp_multiplier u_multiplier (
      .partial_clk(partial_clk),
      .product_clk(product_clk),
      .coef(coef_word[k*COEF_BITS +: COEF_BITS]),
      .sample(sample),
      .product(product[k])
    );
  end

  // Accumulate while products arrive
  ctp_clock_gate u_sum_gate (
    .clk(clk),
    .enable(valid_pipe[DEPTH-1]),
    .scan_en(scan_en),
    .gated_clk(sum_clk)
  );

  for (genvar k = 0; k < 3; k++) begin : g_sum
    always_ff @(posedge sum_clk) begin
      if (first_pipe[DEPTH-1]) begin
        sum[k] <= ACC_BITS'(product[k]);
      end else begin
        sum[k] <= sum[k] + ACC_BITS'(product[k]);
      end
    end
  end

  assign sum_a = sum[0];
  assign sum_b = sum[1];
  assign sum_p_high = sum[2][ACC_BITS-1:9];

endmodule
