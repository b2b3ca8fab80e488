// Reset pipeline

module ctp_reset_pipe (
  input  logic clk,
  input  logic rst_n,
  output logic tile_rst_n,
  output logic core_rst_n
);

  logic pin_rst_n;

  // Register the pin, then two more stages. The tiles take stage 2 and
  // register it once at their port, so both levels leave reset together.
  always_ff @(posedge clk) begin
    pin_rst_n <= rst_n;
    tile_rst_n <= pin_rst_n;
    core_rst_n <= tile_rst_n;
  end

endmodule
