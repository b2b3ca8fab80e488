// Summary output register

module ctp_summary (
  input  logic        clk,
  input  logic        rst_n,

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
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_data <= '0;
    end else if (result_valid) begin
      sum_data <= result;
    end
  end

endmodule
