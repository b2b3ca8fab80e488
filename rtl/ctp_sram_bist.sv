// SRAM BIST controller

module ctp_sram_bist
  import ctp_pkg::*;
#(
  parameter int SRAMS = 4
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic                               start,

  output logic                               block,
  output logic                               select,
  output logic                               memory_enable,
  output logic                               write,
  output logic                               read,
  output logic [7:0]                         address,
  output logic                               data_even,
  output logic                               data_odd,
  output logic                               compare,
  output logic                               expect_even,
  output logic                               expect_odd,
  input  logic [SRAMS-1:0]                   fail,

  output logic                               running,
  output logic                               done,
  output logic [SRAMS-1:0]                   failed,
  output logic [SRAMS*BIST_STATUS_BITS-1:0]  status
);

  localparam int STEP_BITS = $clog2(MARCH_CYCLES + 3);
  localparam int BLOCKS = MARCH_CYCLES / 2 / SRAM_WORDS;

  // Decode a step of the test
  // A step is one access, numbered from 0. Each background takes ten blocks
  // of 256 steps: element 0, two blocks for each of elements 1 to 4 with a
  // read and a write of every word, and element 5. Polarity 1 stands for
  // the complement of the background word.
  function automatic logic step_background(input logic [STEP_BITS-1:0] number);
    return number >= STEP_BITS'(MARCH_CYCLES / 2);
  endfunction

  function automatic logic [4:0] step_block(input logic [STEP_BITS-1:0] number);
    return 5'(number[STEP_BITS-1:8] - (step_background(number) ? 5'(BLOCKS) : 5'd0));
  endfunction

  function automatic logic [2:0] step_element(input logic [STEP_BITS-1:0] number);
    return 3'((step_block(number) + 5'd1) >> 1);
  endfunction

  function automatic logic step_single(input logic [STEP_BITS-1:0] number);
    return step_block(number) == 5'd0 || step_block(number) == 5'(BLOCKS - 1);
  endfunction

  // Elements 3 and 4 run downward and the others upward
  function automatic logic step_downward(input logic [STEP_BITS-1:0] number);
    return step_element(number) == 3'd3 || step_element(number) == 3'd4;
  endfunction

  // A two-operation element starts on an odd block, so its word is half the
  // step number with bit 8 inverted
  function automatic logic [7:0] step_address(input logic [STEP_BITS-1:0] number);
    if (step_single(number)) begin
      return number[7:0];
    end
    return {~number[8], number[7:1]} ^ {8{step_downward(number)}};
  endfunction

  function automatic logic step_write(input logic [STEP_BITS-1:0] number);
    return step_single(number) ? step_block(number) == 5'd0 : number[0];
  endfunction

  // Elements 2 and 4 read the complement and write the background
  function automatic logic step_polarity(input logic [STEP_BITS-1:0] number);
    return !step_single(number) && (number[0] ^ (step_element(number) == 3'd2 || step_element(number) == 3'd4));
  endfunction

  logic                 test_clk;
  logic [STEP_BITS-1:0] step;
  logic                 polarity;
  logic                 odd_word;
  logic [STEP_BITS-1:0] compare_step;
  logic                 finished;
  logic                 last_cycle;
  logic                 compare_next;
  logic                 expect_even_next;
  logic                 expect_odd_next;

  // Clock the controller only around a test
  ctp_clock_gate u_gate (
    .clk(clk),
    .enable(start | running | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(test_clk)
  );

  // Count the steps
  // step is the next access, which the access registers load while the
  // current one runs. The count goes on for the two cycles after the last
  // access, so that it stays three ahead of every read until its compare.
  always_ff @(posedge test_clk) begin
    if (!rst_n) begin
      step <= '0;
    end else if (start) begin
      step <= STEP_BITS'(1);
    end else if (memory_enable || compare_next) begin
      step <= step + 1'b1;
    end
  end

  assign finished = step >= STEP_BITS'(MARCH_CYCLES);

  // Register the access at the macro pins
  // The test starts with a write of the background to word 0.
  assign polarity = step_polarity(step);
  assign odd_word = step_single(step) ? step[0] : step[1] ^ step_downward(step);

  always_ff @(posedge test_clk) begin
    if (start) begin
      address <= 8'h00;
      write <= 1'b1;
      read <= 1'b0;
      data_even <= 1'b0;
      data_odd <= 1'b0;
    end else if (memory_enable && !finished) begin
      address <= step_address(step);
      write <= step_write(step);
      read <= !step_write(step);
      data_even <= polarity ^ (step_background(step) & odd_word);
      data_odd <= polarity ^ (step_background(step) & !odd_word);
    end
  end

  // Enter and leave the test in order
  // The block of functional accesses comes first, the select one cycle
  // later and the memory enable one cycle after that. They leave in the
  // opposite order. Reset keeps that order, so the select takes the old
  // memory enable and the block the old select instead of clearing at once.
  // running stays set two cycles after the block falls, which covers the
  // tiles' controllers that start two cycles after the top's.
  always_ff @(posedge test_clk) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
      select <= memory_enable;
      block <= select;
      last_cycle <= 1'b0;
      running <= 1'b0;
    end else begin
      memory_enable <= select && !finished;
      select <= memory_enable || (block && running && !finished);
      block <= start || select || (running && !finished);
      last_cycle <= finished && running && !block && !last_cycle;
      running <= start || (running && !last_cycle);
    end
  end

  // Show done once the count has passed the last step and running has
  // fallen. Reset and a start clear the count.
  assign done = finished && !running;

  // Follow each read to its compare cycle
  // The macro gives the word in the cycle after the read and the wrapper's
  // capture flop holds it one cycle later, which is the compare cycle.
  always_ff @(posedge test_clk) begin
    if (!rst_n) begin
      compare_next <= 1'b0;
      compare <= 1'b0;
    end else begin
      compare_next <= memory_enable && read;
      compare <= compare_next;
    end
  end

  always_ff @(posedge test_clk) begin
    expect_even_next <= data_even;
    expect_odd_next <= data_odd;
    expect_even <= expect_even_next;
    expect_odd <= expect_odd_next;
  end

  // Record the first miscompare of each SRAM
  // The step count is three ahead of the compared read.
  assign compare_step = step - STEP_BITS'(3);

  for (genvar k = 0; k < SRAMS; k++) begin : g_status
    logic       status_clk;
    logic       fail_seen;
    logic       fail_background;
    logic [2:0] fail_element;
    logic [7:0] fail_address;

    ctp_clock_gate u_gate (
      .clk(clk),
      .enable(start | (fail[k] & ~fail_seen) | ~rst_n),
      .scan_en(scan_en),
      .gated_clk(status_clk)
    );

    always_ff @(posedge status_clk) begin
      if (!rst_n || start) begin
        fail_seen <= 1'b0;
        fail_background <= 1'b0;
        fail_element <= 3'd0;
        fail_address <= 8'h00;
      end else begin
        fail_seen <= 1'b1;
        fail_background <= step_background(compare_step);
        fail_element <= step_element(compare_step);
        fail_address <= step_address(compare_step);
      end
    end

    assign failed[k] = fail_seen;
    assign status[k*BIST_STATUS_BITS +: BIST_STATUS_BITS] = {
      fail_address, 1'b0, fail_background, fail_element, running, fail_seen, done
    };
  end

endmodule
