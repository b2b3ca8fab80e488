// Tile scan shift testbench
`timescale 1ns/10ps

module ctp_tile_scan_tb;

  localparam integer CHAINS = 4;
  localparam integer PATTERN_BITS = 128;
  localparam integer MAX_CYCLES = 4096;
  localparam real PERIOD_NS = 40.0;

  reg clk = 1'b0;
  reg rst_n = 1'b1;
  reg scan_en = 1'b1;
  reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;
  wire rec_valid;
  wire [63:0] rec_data;

  ctp_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .win_valid(1'b0),
    .win_engine(2'b00),
    .win_index(2'b00),
    .win_tag(1'b0),
    .win_data(64'd0),
    .cfg_valid(1'b0),
    .cfg_write(1'b0),
    .cfg_broadcast(1'b0),
    .cfg_engine(2'b00),
    .cfg_addr(8'd0),
    .cfg_data(48'd0),
    .cfg_tag(8'd0),
    .rec_valid(rec_valid),
    .rec_data(rec_data)
  );

  always #(PERIOD_NS / 2) clk = ~clk;

  integer length [0:CHAINS-1];
  integer length0, length1, length2, length3;
  reg [PATTERN_BITS-1:0] pattern [0:CHAINS-1];
  reg [MAX_CYCLES-1:0] seen_zero [0:CHAINS-1];
  reg [MAX_CYCLES-1:0] seen_one [0:CHAINS-1];
  integer chain;
  integer cycle;
  integer bit_index;
  integer cycles;
  integer longest;
  integer errors;
  integer failed;
  integer first_error;
  integer found_at;
  integer offset;
  reg bit_ok;
  reg [31:0] lfsr;

  // Tell whether the chain gave back its pattern bit for bit after the given number of cycles
  function returned_after;
    input integer which;
    input integer delay;
    integer k;
    begin
      returned_after = 1'b1;
      for (k = 0; k < PATTERN_BITS; k = k + 1) begin
        if (k + delay - 1 >= MAX_CYCLES || k + delay - 1 < 0)
          returned_after = 1'b0;
        else if (pattern[which][k] ? !seen_one[which][k + delay - 1] : !seen_zero[which][k + delay - 1])
          returned_after = 1'b0;
      end
    end
  endfunction

  initial begin
    $timeformat(-9, 0, " ns", 0);

    // Read the chain lengths that the stitching wrote
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      length[chain] = 0;
      seen_zero[chain] = {MAX_CYCLES{1'b0}};
      seen_one[chain] = {MAX_CYCLES{1'b0}};
    end
    if (!$value$plusargs("length0=%d", length0) || !$value$plusargs("length1=%d", length1) ||
        !$value$plusargs("length2=%d", length2) || !$value$plusargs("length3=%d", length3)) begin
      $display("SCAN FAIL: the chain lengths +length0= to +length3= are missing");
      $finish;
    end
    length[0] = length0;
    length[1] = length1;
    length[2] = length2;
    length[3] = length3;
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      if (length[chain] > longest)
        longest = length[chain];
    cycles = longest + PATTERN_BITS + 2;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL: chains of %0d flops need more than %0d cycles", longest, MAX_CYCLES);
      $finish;
    end

    // Draw a different pattern for each chain
    lfsr = 32'hace1_2c3d;
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      for (bit_index = 0; bit_index < PATTERN_BITS; bit_index = bit_index + 1) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        pattern[chain][bit_index] = lfsr[0];
      end

    // Shift at 25 MHz with scan_en held high, changing scan_in on the falling edge
    $display("scan: shifting %0d cycles of %0.1f ns, chains of %0d, %0d, %0d and %0d flops",
             cycles, PERIOD_NS, length[0], length[1], length[2], length[3]);
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(negedge clk);
      if (cycle > 0)
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
          seen_zero[chain][cycle - 1] = scan_out[chain] === 1'b0;
          seen_one[chain][cycle - 1] = scan_out[chain] === 1'b1;
        end
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        scan_in[chain] = cycle < PATTERN_BITS ? pattern[chain][cycle] : ~pattern[chain][cycle % PATTERN_BITS];
      if (cycle % 500 == 0)
        $display("scan: cycle %0d at %0t", cycle, $realtime);
    end

    // Compare each chain's output with its pattern, delayed by the chain's length
    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      errors = 0;
      first_error = -1;
      for (bit_index = 0; bit_index < PATTERN_BITS; bit_index = bit_index + 1) begin
        offset = bit_index + length[chain] - 1;
        bit_ok = pattern[chain][bit_index] ? seen_one[chain][offset] : seen_zero[chain][offset];
        if (!bit_ok) begin
          errors = errors + 1;
          if (first_error < 0)
            first_error = bit_index;
        end
      end
      if (errors == 0) begin
        $display("scan: chain %0d returned its %0d-bit pattern after %0d cycles", chain, PATTERN_BITS, length[chain]);
      end else begin
        failed = failed + 1;
        found_at = -1;
        for (offset = 1; offset <= cycles - PATTERN_BITS && found_at < 0; offset = offset + 1)
          if (returned_after(chain, offset))
            found_at = offset;
        if (found_at > 0)
          $display("scan: chain %0d FAILED, %0d of %0d bits wrong from bit %0d; the pattern came back after %0d cycles, not %0d",
                   chain, errors, PATTERN_BITS, first_error, found_at, length[chain]);
        else
          $display("scan: chain %0d FAILED, %0d of %0d bits wrong from bit %0d; the pattern never came back",
                   chain, errors, PATTERN_BITS, first_error);
      end
    end

    if (failed == 0)
      $display("SCAN PASS: %0d chains", CHAINS);
    else
      $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
