// Memory BIST smoke testbench

`timescale 1ns / 1ps

`ifdef CTP_E2
`define CTP_TOP ctp_e2_top
`define CTP_TILE_NAME "ctp_e2_tile"
`else
`define CTP_TOP ctp_top
`define CTP_TILE_NAME "ctp_tile"
`endif

module ctp_bist_smoke_tb;
  import ctp_pkg::*;

  localparam int WATCHDOG = 8000;

  // Cycles after the start word, from the interface's cycle table
  localparam int TOP_BLOCK = 2;
  localparam int TOP_FIRST = 4;
  localparam int TOP_LAST = 5123;
  localparam int TOP_DONE = 5128;
  localparam int TILE_LAG = 2;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         smp_valid = 1'b0;
  logic         smp_sof = 1'b0;
  logic [1:0]   smp_type = '0;
  logic [6:0]   smp_cell = '0;
  logic [127:0] smp_data = '0;
  logic         fit_valid;
  logic         fit_ready = 1'b1;
  logic [63:0]  fit_data;
  logic         sum_valid;
  logic [63:0]  sum_data;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  `CTP_TOP dut (.*);

  always #3 clk = ~clk;

  int cycle = 0;
  int errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG) begin
      $display("FAIL bist smoke: watchdog at cycle %0d", cycle);
      $finish;
    end
  end

  // Event cycles seen inside the design, -1 until seen
  int top_block = -1;
  int top_first = -1;
  int top_last = -1;
  int top_done = -1;
  int tile_block = -1;
  int tile_first = -1;
  int tile_last = -1;
  int tile_done = -1;

  logic top_access;
  logic tile_access;

  assign top_access = dut.u_ingest.g_tile[0].u_sram.u_macro.A_BIST_MEN;
  assign tile_access = dut.u_tile_3.g_engine[ENGINES_PER_TILE-1].u_engine.u_sram.u_macro.A_BIST_MEN;

  int start_cycle = WATCHDOG;

  // Note each event of the first test in the middle of its cycle
  always @(negedge clk) begin
    if (cycle > start_cycle && tile_done < 0) begin
      if (dut.u_ingest.u_bist.block && top_block < 0) top_block = cycle;
      if (top_access && top_first < 0) top_first = cycle;
      if (top_access) top_last = cycle;
      if (dut.u_ingest.u_bist.done && top_done < 0) top_done = cycle;
      if (dut.u_tile_3.u_bist.block && tile_block < 0) tile_block = cycle;
      if (tile_access && tile_first < 0) tile_first = cycle;
      if (tile_access) tile_last = cycle;
      if (dut.u_tile_3.u_bist.done && tile_done < 0) tile_done = cycle;
    end
  end

  // Read-back answers by tag
  logic [47:0] answer [256];
  bit          answered [256];

  always @(negedge clk) begin
    if (fit_valid && fit_ready && fit_data[63:62] == REC_ANSWER) begin
      answer[fit_data[55:48]] = fit_data[47:0];
      answered[fit_data[55:48]] = 1'b1;
    end
  end

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("ERROR: %s", what);
    end
  endtask

  // Present one configuration word and return its cycle
  task automatic present(input bit write, input bit coef, input int engine, input int address, input int tag,
                         input logic [47:0] data, output int at);
    @(posedge clk);
    #1;
    smp_valid = 1'b1;
    smp_type = TYPE_CONFIG;
    smp_data = '0;
    smp_data[0] = write;
    smp_data[2] = coef;
    smp_data[7:4] = 4'(engine);
    smp_data[15:8] = 8'(address);
    smp_data[23:16] = 8'(tag);
    smp_data[71:24] = data;
    at = cycle;
    @(posedge clk);
    #1;
    smp_valid = 1'b0;
    smp_data = '0;
  endtask

  // Read a register or coefficient word and wait for its answer
  int last_read;

  task automatic read_word(input bit coef, input int engine, input int address, input int tag, output logic [47:0] value);
    answered[tag] = 1'b0;
    present(1'b0, coef, engine, address, tag, '0, last_read);
    for (int wait_cycles = 0; wait_cycles < 40 && !answered[tag]; wait_cycles++) begin
      @(posedge clk);
    end
    check(answered[tag], $sformatf("no answer to the read of address %02h", address));
    value = answer[tag];
  endtask

  // Return in the cycle before the target, so that the next word is presented in it
  task automatic wait_until(input int target);
    while (cycle < target - 1) begin
      @(posedge clk);
      #1;
    end
  endtask

  int          at;
  logic [47:0] value;

  initial begin
    $display("bist smoke: %s with %0d engines per tile", `CTP_TILE_NAME, ENGINES_PER_TILE);

    // Reset
    repeat (6) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (4) @(posedge clk);

    read_word(1'b0, 0, REG_BIST_CONTROL, 1, value);
    check(value == 48'h0, $sformatf("BIST_CONTROL reads %h after reset", value));

    // Start the test, and start again while it runs
    present(1'b1, 1'b0, 0, REG_BIST_CONTROL, 2, 48'h1, start_cycle);
    $display("bist smoke: start presented in cycle %0d", start_cycle);
    read_word(1'b0, 0, REG_BIST_SAMPLE, 3, value);
    check(value == 48'h4, $sformatf("BIST_SAMPLE_0 reads %h while running", value));
    read_word(1'b0, 0, REG_BIST_COEF, 4, value);
    check(value == 48'h4, $sformatf("BIST_COEF_0 reads %h while running", value));
    present(1'b1, 1'b0, 0, REG_BIST_CONTROL, 5, 48'h1, at);

    // Status around the end of the test
    wait_until(start_cycle + 5118);
    read_word(1'b0, 0, REG_BIST_SAMPLE + TILES - 1, 6, value);
    $display("bist smoke: BIST_SAMPLE_%0d presented at t+%0d reads %h", TILES - 1, last_read - start_cycle, value);
    check(value == 48'h4 && last_read - start_cycle == 5118, "status word before done");
    wait_until(start_cycle + 5130);
    read_word(1'b0, 0, REG_BIST_COEF + ENGINES - 1, 7, value);
    $display("bist smoke: BIST_COEF_%0d presented at t+%0d reads %h", ENGINES - 1, last_read - start_cycle, value);
    check(value == 48'h1 && last_read - start_cycle == 5130, "status word after done");

    // Every status word after the test
    for (int sram = 0; sram < TILES; sram++) begin
      read_word(1'b0, 0, REG_BIST_SAMPLE + sram, 8, value);
      check(value == 48'h1, $sformatf("BIST_SAMPLE_%0d reads %h after the test", sram, value));
    end
    for (int engine = 0; engine < ENGINES; engine++) begin
      read_word(1'b0, 0, REG_BIST_COEF + engine, 9, value);
      check(value == 48'h1, $sformatf("BIST_COEF_%0d reads %h after the test", engine, value));
    end
    read_word(1'b0, 0, REG_BIST_CONTROL, 10, value);
    check(value == 48'h2, $sformatf("BIST_CONTROL reads %h after the test", value));
    read_word(1'b0, 0, REG_ERR_BIST, 11, value);
    check(value == 48'h1, $sformatf("ERR_BIST reads %h after one rejected start", value));

    // The test leaves the checkerboard in the coefficient SRAMs
    read_word(1'b1, ENGINES - 1, 1, 12, value);
    check(value == 48'h5555_5555_5555, $sformatf("coefficient word 1 reads %h", value));
    read_word(1'b1, 0, 254, 13, value);
    check(value == 48'hAAAA_AAAA_AAAA, $sformatf("coefficient word 254 reads %h", value));

    // Cycle table
    $display("bist smoke: cycles after the start word   top (expected)   tiles (expected)");
    $display("bist smoke: functional accesses blocked  %5d (%5d)     %5d (%5d)", top_block - start_cycle, TOP_BLOCK,
             tile_block - start_cycle, TOP_BLOCK + TILE_LAG);
    $display("bist smoke: first BIST access            %5d (%5d)     %5d (%5d)", top_first - start_cycle, TOP_FIRST,
             tile_first - start_cycle, TOP_FIRST + TILE_LAG);
    $display("bist smoke: last BIST access             %5d (%5d)     %5d (%5d)", top_last - start_cycle, TOP_LAST,
             tile_last - start_cycle, TOP_LAST + TILE_LAG);
    $display("bist smoke: done                         %5d (%5d)     %5d (%5d)", top_done - start_cycle, TOP_DONE,
             tile_done - start_cycle, TOP_DONE + TILE_LAG);
    check(top_block - start_cycle == TOP_BLOCK, "top block cycle");
    check(top_first - start_cycle == TOP_FIRST, "top first access cycle");
    check(top_last - start_cycle == TOP_LAST, "top last access cycle");
    check(top_done - start_cycle == TOP_DONE, "top done cycle");
    check(tile_block - start_cycle == TOP_BLOCK + TILE_LAG, "tile block cycle");
    check(tile_first - start_cycle == TOP_FIRST + TILE_LAG, "tile first access cycle");
    check(tile_last - start_cycle == TOP_LAST + TILE_LAG, "tile last access cycle");
    check(tile_done - start_cycle == TOP_DONE + TILE_LAG, "tile done cycle");
    check(top_last - top_first + 1 == MARCH_CYCLES, "access cycles of the top");

    // Reset of the minimum length in mid-test
    // The wrappers' checks stop the run if the enables leave out of order.
    present(1'b1, 1'b0, 0, REG_BIST_CONTROL, 14, 48'h1, start_cycle);
    wait_until(start_cycle + 1000);
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    $display("bist smoke: reset at t+%0d for 4 cycles", cycle - start_cycle);
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;
    @(posedge clk);
    #1;
    check(!dut.u_ingest.g_tile[0].u_sram.u_macro.A_BIST_EN && !top_access, "top BIST enables after the reset");
    check(!dut.u_tile_3.g_engine[0].u_engine.u_sram.u_macro.A_BIST_EN && !tile_access, "tile BIST enables after the reset");
    read_word(1'b0, 0, REG_BIST_SAMPLE, 15, value);
    check(value == 48'h0, $sformatf("BIST_SAMPLE_0 reads %h after the reset", value));
    read_word(1'b0, 0, REG_BIST_COEF, 16, value);
    check(value == 48'h0, $sformatf("BIST_COEF_0 reads %h after the reset", value));
    read_word(1'b0, 0, REG_BIST_CONTROL, 17, value);
    check(value == 48'h0, $sformatf("BIST_CONTROL reads %h after the reset", value));

    if (errors == 0) begin
      $display("PASS bist smoke");
    end else begin
      $display("FAIL bist smoke: %0d errors", errors);
    end
    $finish;
  end

endmodule
