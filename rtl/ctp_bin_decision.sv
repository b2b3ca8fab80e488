// Bin decision after an iteration

module ctp_bin_decision
  import ctp_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       sums_valid,
  input  logic signed [ACC_BITS-1:0] sum_a,
  input  logic signed [ACC_BITS-1:0] sum_b,
  input  logic [2:0]                 bin,
  output logic                       decision_valid,
  output logic                       decision_repeat,
  output logic [2:0]                 next_bin
);

  // After reads 0..15 the stages run in slot cycles 20, 21 and 22, and the
  // controller registers the next address in 23 for the read at 24 (44..47
  // and 48 for the second iteration). The sums stay in the accumulators for
  // eight cycles after sums_valid, so stage 2 reads sum_a directly.
  localparam int WIDE = ACC_BITS + 4;

  logic             stage1_valid;
  logic             stage1_negative;
  logic             stage1_positive;
  logic [ACC_BITS-1:0] stage1_magnitude;

  logic             stage2_valid;
  logic             stage2_negative;
  logic             stage2_positive;
  logic [3:0]       stage2_above;

  logic [WIDE-1:0]  magnitude_x16;
  logic [WIDE-1:0]  a_times [4];
  logic [2:0]       steps;
  logic signed [4:0] target;
  logic [2:0]       clamped;
  logic             stage1_clk;
  logic             stage2_clk;
  logic             stage3_clk;

  // Clock each stage only in the cycle it loads
  ctp_clock_gate u_stage1_gate (
    .clk(clk),
    .enable(sums_valid),
    .scan_en(scan_en),
    .gated_clk(stage1_clk)
  );

  ctp_clock_gate u_stage2_gate (
    .clk(clk),
    .enable(stage1_valid),
    .scan_en(scan_en),
    .gated_clk(stage2_clk)
  );

  ctp_clock_gate u_stage3_gate (
    .clk(clk),
    .enable(stage2_valid),
    .scan_en(scan_en),
    .gated_clk(stage3_clk)
  );

  // Stage 1: sign test and magnitude of B
  always_ff @(posedge stage1_clk) begin
    stage1_negative <= sum_b[ACC_BITS-1];
    stage1_positive <= !sum_a[ACC_BITS-1] && sum_a != '0;
    stage1_magnitude <= sum_b[ACC_BITS-1] ? ACC_BITS'(-sum_b) : ACC_BITS'(sum_b);
  end

  // Stage 2: compare 16*|B| with 1, 3, 5 and 7 times A
  assign magnitude_x16 = {stage1_magnitude, 4'b0000};
  assign a_times[0] = WIDE'(sum_a);
  assign a_times[1] = WIDE'(sum_a) + (WIDE'(sum_a) << 1);
  assign a_times[2] = WIDE'(sum_a) + (WIDE'(sum_a) << 2);
  assign a_times[3] = (WIDE'(sum_a) << 3) - WIDE'(sum_a);

  always_ff @(posedge stage2_clk) begin
    stage2_negative <= stage1_negative;
    stage2_positive <= stage1_positive;
    for (int k = 0; k < 4; k++) begin
      stage2_above[k] <= magnitude_x16 > a_times[k];
    end
  end

  // Stage 3: move, clamp and stop test
  assign steps = 3'(stage2_above[0]) + 3'(stage2_above[1]) + 3'(stage2_above[2]) + 3'(stage2_above[3]);
  assign target = stage2_negative ? $signed({2'b00, bin}) - $signed({2'b00, steps}) : $signed({2'b00, bin}) + $signed({2'b00, steps});
  assign clamped = target < 0 ? 3'd0 : target > 7 ? 3'd7 : target[2:0];

  always_ff @(posedge stage3_clk) begin
    decision_repeat <= stage2_positive && clamped != bin;
    next_bin <= clamped;
  end

  // Valid through the three stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      decision_valid <= 1'b0;
    end else begin
      stage1_valid <= sums_valid;
      stage2_valid <= stage1_valid;
      decision_valid <= stage2_valid;
    end
  end

endmodule
