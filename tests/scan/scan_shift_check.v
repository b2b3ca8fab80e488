// Scan shift driver and checker
`timescale 1ns/10ps

module scan_shift_check #(
  parameter integer CHAINS = 4,
  parameter integer MAX_CYCLES = 8192
) (
  output reg clk,
  output reg scan_en,
  output reg [CHAINS-1:0] scan_in,
  input [CHAINS-1:0] scan_out
);

  localparam real PERIOD_NS = 40.0;
  localparam integer MARGIN_BITS = 64;

  integer length [0:CHAINS-1];
  reg [MAX_CYCLES-1:0] sent [0:CHAINS-1];
  reg [MAX_CYCLES-1:0] received [0:CHAINS-1];
  reg [8*16-1:0] argument;
  reg [31:0] lfsr;
  integer chain;
  integer cycle;
  integer cycles;
  integer listed;
  integer longest;
  integer compared;
  integer errors;
  integer first_error;
  integer failed;
  integer delay;
  integer found_at;
  integer index;

  initial begin
    clk = 1'b0;
    scan_en = 1'b1;
    scan_in = {CHAINS{1'b0}};
  end

  always #(PERIOD_NS / 2) clk = ~clk;

  // Tell whether a chain gave its input back bit for bit after some number of cycles
  function returned_after;
    input integer which;
    input integer after;
    integer bit_index;
    begin
      returned_after = 1'b1;
      bit_index = 0;
      while (returned_after && bit_index + after - 1 < cycles) begin
        if (received[which][bit_index + after - 1] !== sent[which][bit_index])
          returned_after = 1'b0;
        bit_index = bit_index + 1;
      end
    end
  endfunction

  initial begin
    $timeformat(-9, 0, " ns", 0);

    // Read the chain count and lengths of the layout's report
    listed = 0;
    if (!$value$plusargs("chains=%d", listed) || listed != CHAINS) begin
      $error("SCAN FAIL: the report lists %0d chains, the design has %0d", listed, CHAINS);
      $finish;
    end
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $sformat(argument, "length%0d=%%d", chain);
      if (!$value$plusargs(argument, length[chain]) || length[chain] < 1) begin
        $error("SCAN FAIL: no length for chain %0d", chain);
        $finish;
      end
      if (length[chain] > longest)
        longest = length[chain];
    end

    // Shift a pattern longer than the longest chain, then flush it out behind
    cycles = 2 * longest + MARGIN_BITS;
    if (cycles > MAX_CYCLES) begin
      $error("SCAN FAIL: chains of %0d flops need %0d cycles, more than %0d", longest, cycles, MAX_CYCLES);
      $finish;
    end

    // Draw a different random pattern for each chain
    lfsr = 32'hace1_2c3d;
    for (cycle = 0; cycle < cycles; cycle = cycle + 1)
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        sent[chain][cycle] = lfsr[0];
      end

    // Shift at 25 MHz with scan_en high, sampling scan_out and then changing scan_in on each falling edge
    $display("scan: shifting %0d cycles of %0.1f ns through %0d chains of up to %0d flops",
             cycles, PERIOD_NS, CHAINS, longest);
    for (cycle = 0; cycle <= cycles; cycle = cycle + 1) begin
      @(negedge clk);
      if (cycle > 0)
        for (chain = 0; chain < CHAINS; chain = chain + 1)
          received[chain][cycle - 1] = scan_out[chain];
      if (cycle < cycles)
        for (chain = 0; chain < CHAINS; chain = chain + 1)
          scan_in[chain] = sent[chain][cycle];
      if (cycle % 1000 == 0)
        $display("scan: cycle %0d at %0t", cycle, $realtime);
    end

    // Compare each chain's output with its input, delayed by the chain's length
    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      errors = 0;
      first_error = -1;
      compared = cycles - length[chain] + 1;
      for (index = 0; index < compared; index = index + 1)
        if (received[chain][index + length[chain] - 1] !== sent[chain][index]) begin
          errors = errors + 1;
          if (first_error < 0)
            first_error = index;
        end
      if (errors == 0) begin
        $display("scan: chain %0d returned all %0d bits after %0d cycles", chain, compared, length[chain]);
      end else begin
        failed = failed + 1;
        found_at = -1;
        for (delay = 1; delay <= cycles - MARGIN_BITS && found_at < 0; delay = delay + 1)
          if (returned_after(chain, delay))
            found_at = delay;
        if (found_at > 0)
          $display("scan: chain %0d FAILED, %0d of %0d bits wrong from bit %0d, the pattern came back after %0d cycles, not %0d",
                   chain, errors, compared, first_error, found_at, length[chain]);
        else
          $display("scan: chain %0d FAILED, %0d of %0d bits wrong from bit %0d, the pattern never came back",
                   chain, errors, compared, first_error);
      end
    end

    // Give the verdict
    if (failed == 0)
      $display("SCAN PASS: %0d chains", CHAINS);
    else
      $error("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
