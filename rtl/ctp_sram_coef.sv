// Coefficient SRAM wrapper

module ctp_sram_coef (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        read,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [47:0] write_data,
  output logic [47:0] read_data,

  input  logic        bist_block,
  input  logic        bist_select,
  input  logic        bist_memory_enable,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [7:0]  bist_address,
  input  logic        bist_data_even,
  input  logic        bist_data_odd,
  input  logic        bist_compare,
  input  logic        bist_expect_even,
  input  logic        bist_expect_odd,
  output logic        bist_fail
);

  logic        memory_enable;
  logic        bist_enable;
  logic        bist_memory;
  logic [47:0] bist_data;
  logic [47:0] macro_dout;
  logic        read_q;
  logic        capture_clk;

  // Enable the macro
  // scan_en holds both ports disabled, and the block keeps functional
  // accesses off around a test.
  assign memory_enable = (read | write) & ~bist_block & ~scan_en;
  assign bist_enable = bist_select & ~scan_en;
  assign bist_memory = bist_memory_enable & ~scan_en;

  // Spread the background to the word
  assign bist_data = {24{bist_data_odd, bist_data_even}};

  // Clock both ports from one net
  // A_BIST_EN switches the macro's clock between its two clock pins, and
  // the same net on both keeps that switch free of edges.
  RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(memory_enable),
    .A_WEN(write),
    .A_REN(read),
    .A_ADDR(address),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(macro_dout),
    .A_BM({48{1'b1}}),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_enable),
    .A_BIST_MEN(bist_memory),
    .A_BIST_WEN(bist_write),
    .A_BIST_REN(bist_read),
    .A_BIST_ADDR(bist_address),
    .A_BIST_DIN(bist_data),
    .A_BIST_BM({48{1'b1}})
  );

  // Mark the cycle after a read of either port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= ((read & ~bist_block) | (bist_memory_enable & bist_read)) & ~scan_en;
    end
  end

  // Capture at the macro pins
  // The macro's slow-corner clock-to-output leaves no room for logic, so the
  // capture flop takes A_DOUT directly and the clock gate does the enable.
  ctp_clock_gate u_capture_gate (
    .clk(clk),
    .enable(read_q),
    .scan_en(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_data <= macro_dout;
  end

  // Compare the captured word with the background
  // Every even bit must equal bist_expect_even and every odd bit
  // bist_expect_odd, so an AND and a NOR of each half replace 48 XORs.
  logic [23:0] even_bits;
  logic [23:0] odd_bits;
  logic        even_match;
  logic        odd_match;

  for (genvar i = 0; i < 24; i++) begin : g_bits
    assign even_bits[i] = read_data[2*i];
    assign odd_bits[i] = read_data[2*i+1];
  end

  assign even_match = bist_expect_even ? &even_bits : ~|even_bits;
  assign odd_match = bist_expect_odd ? &odd_bits : ~|odd_bits;
  assign bist_fail = bist_compare & ~(even_match & odd_match);

`ifndef SYNTHESIS
  // Check each switch of the macro's clock
  // A_BIST_EN may change only while A_MEN and A_BIST_MEN are both low in
  // the cycles before and after, so the exit order also holds under reset.
  // scan_en drops both ports at once and is exempt. The check starts after
  // the first reset of three cycles or more, which takes the enables to 0
  // in order, because the state before it is arbitrary.
  logic [1:0] reset_cycles;
  logic       checking;

  initial begin
    reset_cycles = 2'd0;
    checking = 1'b0;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      checking <= checking | (reset_cycles == 2'd3);
      reset_cycles <= 2'd0;
    end else if (reset_cycles != 2'd3) begin
      reset_cycles <= reset_cycles + 2'd1;
    end
  end

  assert property (@(posedge clk) disable iff (!checking)
    $changed(bist_enable) && !scan_en && !$past(scan_en)
      |-> !memory_enable && !$past(memory_enable) && !bist_memory && !$past(bist_memory))
  else begin
    $error("%m: A_BIST_EN changed with A_MEN or A_BIST_MEN high in the cycle before or after");
    $fatal(1, "%m: SRAM clock switched under an enabled access");
  end
`endif

endmodule
