// SRAM wrapper BIST port testbench

`timescale 1ns / 1ps

module ctp_sram_wrapper_tb;

`ifdef SRAM_FAULTS
  import sram_fault_pkg::*;
`endif

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        read = 1'b0;
  logic        write = 1'b0;
  logic [7:0]  address = '0;
  logic [63:0] write_data = '0;
  logic        block = 1'b0;
  logic        select = 1'b0;
  logic        memory_enable = 1'b0;
  logic        bist_write = 1'b0;
  logic        bist_read = 1'b0;
  logic [7:0]  bist_address = '0;
  logic        data_even = 1'b0;
  logic        data_odd = 1'b0;
  logic        compare = 1'b0;
  logic        expect_even = 1'b0;
  logic        expect_odd = 1'b0;
  logic [47:0] coef_read_data;
  logic [63:0] sample_read_data;
  logic        coef_fail;
  logic        sample_fail;

  // Which wrapper sees the BIST port (both, or the one under a bad sequence)
  logic        coef_on = 1'b1;
  logic        sample_on = 1'b1;

  always #5 clk = ~clk;

  ctp_sram_coef u_coef (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .read(read & coef_on),
    .write(write & coef_on),
    .address(address),
    .write_data(write_data[47:0]),
    .read_data(coef_read_data),
    .bist_block(block & coef_on),
    .bist_select(select & coef_on),
    .bist_memory_enable(memory_enable & coef_on),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_data_even(data_even),
    .bist_data_odd(data_odd),
    .bist_compare(compare),
    .bist_expect_even(expect_even),
    .bist_expect_odd(expect_odd),
    .bist_fail(coef_fail)
  );

  ctp_sram_sample u_sample (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .read(read & sample_on),
    .write(write & sample_on),
    .addr(address),
    .write_data(write_data),
    .read_data(sample_read_data),
    .bist_block(block & sample_on),
    .bist_select(select & sample_on),
    .bist_memory_enable(memory_enable & sample_on),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_data_even(data_even),
    .bist_data_odd(data_odd),
    .bist_compare(compare),
    .bist_expect_even(expect_even),
    .bist_expect_odd(expect_odd),
    .bist_fail(sample_fail)
  );

  int errors = 0;

  task automatic step();
    @(posedge clk);
    #1;
  endtask

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("ERROR: %s", what);
    end
  endtask

  // Enter the BIST port in order: block, select, then accesses
  task automatic enter();
    block = 1'b1;
    step();
    select = 1'b1;
    step();
  endtask

  // Leave in the opposite order
  task automatic leave();
    memory_enable = 1'b0;
    bist_write = 1'b0;
    bist_read = 1'b0;
    step();
    select = 1'b0;
    step();
    block = 1'b0;
    step();
  endtask

  // One BIST write of a word with the given even and odd bit values
  task automatic bist_store(input logic [7:0] word, input bit even, input bit odd);
    memory_enable = 1'b1;
    bist_write = 1'b1;
    bist_read = 1'b0;
    bist_address = word;
    data_even = even;
    data_odd = odd;
    step();
  endtask

  // One BIST read, compared two cycles later against the expected values
  task automatic bist_load_compare(input logic [7:0] word, input bit even, input bit odd, input bit expect_fail);
    memory_enable = 1'b1;
    bist_write = 1'b0;
    bist_read = 1'b1;
    bist_address = word;
    step();
    memory_enable = 1'b0;
    bist_read = 1'b0;
    step();
    compare = 1'b1;
    expect_even = even;
    expect_odd = odd;
    #1;
    check(coef_fail == expect_fail, $sformatf("coefficient wrapper fail %b at word %0d, expected %b", coef_fail, word, expect_fail));
    check(sample_fail == expect_fail, $sformatf("sample wrapper fail %b at word %0d, expected %b", sample_fail, word, expect_fail));
    step();
    compare = 1'b0;
  endtask

  // Functional write and read back through the capture flop
  task automatic functional_check(input logic [7:0] word, input logic [63:0] value);
    write = 1'b1;
    address = word;
    write_data = value;
    step();
    write = 1'b0;
    read = 1'b1;
    step();
    read = 1'b0;
    step();
    check(coef_read_data == value[47:0], $sformatf("coefficient word %0d reads %h", word, coef_read_data));
    check(sample_read_data == value, $sformatf("sample word %0d reads %h", word, sample_read_data));
  endtask

  string test_case;
  string wrapper;

  initial begin
    if (!$value$plusargs("case=%s", test_case)) begin
      test_case = "good";
    end
    if (!$value$plusargs("wrapper=%s", wrapper)) begin
      wrapper = "coef";
    end
    $display("sram wrapper bench: case %s", test_case);

    // Reset
    repeat (4) step();
    rst_n = 1'b1;
    step();

    if (test_case == "good") begin
      // Functional port before a test
      functional_check(8'd5, 64'h0123_4567_89AB_CDEF);

      // Solid and checkerboard words through the BIST port
      $display("sram wrapper bench: BIST writes and compares");
      enter();
      bist_store(8'd0, 1'b0, 1'b0);
      bist_store(8'd1, 1'b0, 1'b1);
      bist_store(8'd2, 1'b1, 1'b0);
      bist_store(8'd3, 1'b1, 1'b1);
      bist_load_compare(8'd0, 1'b0, 1'b0, 1'b0);
      bist_load_compare(8'd1, 1'b0, 1'b1, 1'b0);
      bist_load_compare(8'd2, 1'b1, 1'b0, 1'b0);
      bist_load_compare(8'd3, 1'b1, 1'b1, 1'b0);
      bist_load_compare(8'd1, 1'b1, 1'b0, 1'b1);
      bist_load_compare(8'd3, 1'b0, 1'b1, 1'b1);

      // A functional access under the block does not reach the macro
      write = 1'b1;
      address = 8'd1;
      write_data = '1;
      step();
      write = 1'b0;
      bist_load_compare(8'd1, 1'b0, 1'b1, 1'b0);
      leave();

      // Functional port after the test, and the word the test left
      $display("sram wrapper bench: functional port after the test");
      read = 1'b1;
      address = 8'd2;
      step();
      read = 1'b0;
      step();
      check(coef_read_data == {24{2'b01}}, $sformatf("coefficient word 2 reads %h", coef_read_data));
      check(sample_read_data == {32{2'b01}}, $sformatf("sample word 2 reads %h", sample_read_data));
      functional_check(8'd5, 64'hFEDC_BA98_7654_3210);

      // scan_en drops both enables at once, which is allowed
      $display("sram wrapper bench: scan_en in mid-test");
      enter();
      bist_store(8'd7, 1'b1, 1'b1);
      memory_enable = 1'b1;
      scan_en = 1'b1;
      step();
      select = 1'b0;
      memory_enable = 1'b0;
      block = 1'b0;
      step();
      scan_en = 1'b0;
      step();
      functional_check(8'd6, 64'h5555_AAAA_5555_AAAA);

      if (errors == 0) begin
        $display("PASS sram wrapper bench");
      end else begin
        $display("FAIL sram wrapper bench: %0d errors", errors);
      end
    end else if (test_case == "block") begin
      // Functional accesses in the cycles with the block and without the select
      // The macro takes its functional pins there, so only the block keeps
      // these accesses off the array and the capture flop.
      $display("sram wrapper bench: functional accesses in the block's own cycles");
      functional_check(8'd9, 64'h0F1E_2D3C_4B5A_6978);
      block = 1'b1;
      write = 1'b1;
      address = 8'd9;
      write_data = 64'hFFFF_0000_FFFF_0000;
      step();
      write = 1'b0;
      select = 1'b1;
      step();
      bist_store(8'd0, 1'b1, 1'b0);
      bist_load_compare(8'd0, 1'b1, 1'b0, 1'b0);

      // Leave with a write and then a read in the cycle after the select falls
      memory_enable = 1'b0;
      bist_write = 1'b0;
      bist_read = 1'b0;
      step();
      select = 1'b0;
      write = 1'b1;
      address = 8'd9;
      step();
      write = 1'b0;
      read = 1'b1;
      step();
      read = 1'b0;
      block = 1'b0;
      step();
      step();
      check(coef_read_data == {24{2'b01}}, $sformatf("coefficient capture after a blocked read holds %h", coef_read_data));
      check(sample_read_data == {32{2'b01}}, $sformatf("sample capture after a blocked read holds %h", sample_read_data));

      // The word written before the test is still there
      read = 1'b1;
      address = 8'd9;
      step();
      read = 1'b0;
      step();
      check(coef_read_data == 48'h2D3C_4B5A_6978, $sformatf("coefficient word 9 reads %h after blocked writes", coef_read_data));
      check(sample_read_data == 64'h0F1E_2D3C_4B5A_6978, $sformatf("sample word 9 reads %h after blocked writes", sample_read_data));
      if (errors == 0) begin
        $display("PASS sram wrapper bench");
      end else begin
        $display("FAIL sram wrapper bench: %0d errors", errors);
      end
`ifdef SRAM_FAULTS
    end else if (test_case == "capture") begin
      // Hold the last read word in the capture flop
      // With A_REN stuck at 1 each write reads through at the macro, and the
      // flop must still load only after a read.
      $display("sram wrapper bench: the capture flop with A_REN stuck at 1");
      stuck_pin("u_coef.", PIN_REN, 0, 1'b1);
      stuck_pin("u_sample.", PIN_REN, 0, 1'b1);
      step();
      functional_check(8'd3, 64'h3333_CCCC_5555_AAAA);
      write = 1'b1;
      address = 8'd4;
      write_data = 64'h4444_BBBB_6666_9999;
      step();
      write = 1'b0;
      repeat (3) begin
        step();
        check(coef_read_data == 48'hCCCC_5555_AAAA, $sformatf("coefficient capture holds %h after a write", coef_read_data));
        check(sample_read_data == 64'h3333_CCCC_5555_AAAA, $sformatf("sample capture holds %h after a write", sample_read_data));
      end
      read = 1'b1;
      step();
      read = 1'b0;
      step();
      check(coef_read_data == 48'hBBBB_6666_9999, $sformatf("coefficient word 4 reads %h", coef_read_data));
      check(sample_read_data == 64'h4444_BBBB_6666_9999, $sformatf("sample word 4 reads %h", sample_read_data));
      if (errors == 0) begin
        $display("PASS sram wrapper bench");
      end else begin
        $display("FAIL sram wrapper bench: %0d errors", errors);
      end
`endif
    end else if (test_case == "fall" || test_case == "rise") begin
      // Bad sequences, each of which the wrapper's check must stop
      coef_on = wrapper == "coef";
      sample_on = wrapper == "sample";
      if (test_case == "fall") begin
        $display("sram wrapper bench: select and memory enable fall together in the %s wrapper", wrapper);
        enter();
        bist_store(8'd0, 1'b0, 1'b0);
        memory_enable = 1'b1;
        step();
        memory_enable = 1'b0;
        select = 1'b0;
        step();
        step();
      end else if (test_case == "rise") begin
        $display("sram wrapper bench: select rises beside a functional read in the %s wrapper", wrapper);
        read = 1'b1;
        select = 1'b1;
        step();
        read = 1'b0;
        step();
        step();
      end
      $display("FAIL sram wrapper bench: the bad sequence %s was not stopped", test_case);
    end else begin
      $display("FAIL sram wrapper bench: no case %s in this build", test_case);
    end
    $finish;
  end

endmodule
