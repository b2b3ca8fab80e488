// Summary output register

module ctp_summary (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        result_valid,
  input  logic [63:0] result,

  output logic        sum_valid,
  output logic [63:0] sum_data
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= result_valid;
    end
  end

  // Hold the last summary between pulses
  logic data_clk;

  ctp_clock_gate u_data_gate (
    .clk(clk),
    .enable(result_valid | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (!rst_n) begin
      sum_data <= '0;
    end else begin
      sum_data <= result;
    end
  end

endmodule
