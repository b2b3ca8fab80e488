// Cell mask registers

module ctp_cell_mask
  import ctp_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic [MASK_REGS-1:0]     write,
  input  logic [MASK_REG_BITS-1:0] data,

  input  logic                     copy,
  input  logic [6:0]               record_cell,

  output logic [CELLS-1:0]         shadow,
  output logic                     masked
);

  // Shadow registers, one clock gate each
  // The last register holds only the cells above 96, so its upper bits do
  // not exist and read 0.
  for (genvar index = 0; index < MASK_REGS; index++) begin : g_shadow
    localparam int LOW = MASK_REG_BITS * index;
    localparam int BITS = CELLS - LOW < MASK_REG_BITS ? CELLS - LOW : MASK_REG_BITS;

    logic            gated_clk;
    logic [BITS-1:0] value;

    ctp_clock_gate u_gate (
      .clk(clk),
      .enable(write[index] | ~rst_n),
      .scan_en(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= data[BITS-1:0];
      end
    end

    assign shadow[LOW +: BITS] = value;
  end

  // Active mask, copied at the first record of a frame
  logic             active_clk;
  logic [CELLS-1:0] active;

  ctp_clock_gate u_active_gate (
    .clk(clk),
    .enable(copy | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (!rst_n) begin
      active <= '0;
    end else begin
      active <= shadow;
    end
  end

  // The first record is decided with the shadow that it copies, as the
  // thresholds are.
  assign masked = copy ? shadow[record_cell] : active[record_cell];

endmodule
