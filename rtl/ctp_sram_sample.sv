// Sample SRAM wrapper

module ctp_sram_sample (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        read,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic        memory_enable;
  logic [63:0] macro_write_data;
  logic        read_pending;
  logic        capture_clk;
  logic [63:0] macro_data;

  assign memory_enable = (read | write) & ~scan_en;

  // Drive the data pins only for a write
  // The write bus passes all four macros, and a macro's data inputs draw
  // power on every toggle, enabled or not.
  assign macro_write_data = write ? write_data : '0;

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(memory_enable),
    .A_WEN(write),
    .A_REN(read),
    .A_ADDR(addr),
    .A_DIN(macro_write_data),
    .A_DLY(1'b1),
    .A_DOUT(macro_data),
    .A_BM({64{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(8'd0),
    .A_BIST_DIN(64'd0),
    .A_BIST_BM(64'd0)
  );

  // Capture flop at the macro pins
  // Only this flop may sit on the read path, because the macro's
  // clock-to-output takes most of the period at the slow corner. A clock
  // gate gives it its load enable without a mux in front of it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read & ~scan_en;
    end
  end

  ctp_clock_gate u_capture_gate (
    .clk(clk),
    .enable(read_pending),
    .scan_en(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_data <= macro_data;
  end

endmodule
