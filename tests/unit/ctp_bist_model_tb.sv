// SRAM fault model against the kit's model

`timescale 1ns/1ps

module ctp_bist_model_tb;
  import sram_fault_pkg::*;

  localparam int BITS = 48;
  localparam int WORDS = 256;
  localparam int RANDOM_CYCLES = 20000;
  localparam string WHERE = "u_fault.";

  logic            clk = 1'b0;
  logic            men;
  logic            wen;
  logic            ren;
  logic [7:0]      addr;
  logic [BITS-1:0] din;
  logic [BITS-1:0] bm;
  logic            bist_en;
  logic            bist_men;
  logic            bist_wen;
  logic            bist_ren;
  logic [7:0]      bist_addr;
  logic [BITS-1:0] bist_din;
  logic [BITS-1:0] bist_bm;
  logic [BITS-1:0] kit_dout;
  logic [BITS-1:0] fault_dout;

  int              cycle = 0;
  int              errors = 0;
  int unsigned     random_state = 32'h1234_5678;

  always #3 clk = ~clk;

  always @(posedge clk) begin
    cycle++;
  end

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH(BITS),
    .P_ADDR_WIDTH(8)
  ) u_kit (
    .A_CLK(clk),
    .A_MEN(men),
    .A_WEN(wen),
    .A_REN(ren),
    .A_ADDR(addr),
    .A_DLY(1'b1),
    .A_DIN(din),
    .A_DOUT(kit_dout),
    .A_BM(bm),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_en),
    .A_BIST_MEN(bist_men),
    .A_BIST_WEN(bist_wen),
    .A_BIST_REN(bist_ren),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN(bist_din),
    .A_BIST_BM(bist_bm)
  );

  RM_IHPSG13_1P_256x48_c2_bm_bist u_fault (
    .A_CLK(clk),
    .A_MEN(men),
    .A_WEN(wen),
    .A_REN(ren),
    .A_ADDR(addr),
    .A_DIN(din),
    .A_DLY(1'b1),
    .A_DOUT(fault_dout),
    .A_BM(bm),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_en),
    .A_BIST_MEN(bist_men),
    .A_BIST_WEN(bist_wen),
    .A_BIST_REN(bist_ren),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN(bist_din),
    .A_BIST_BM(bist_bm)
  );

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic [BITS-1:0] random_word();
    return {random_next(), random_next()};
  endfunction

  task automatic fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endtask

  // Drive both ports idle
  task automatic idle();
    men = 1'b0;
    wen = 1'b0;
    ren = 1'b0;
    addr = '0;
    din = '0;
    bm = '1;
    bist_men = 1'b0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
    bist_addr = '0;
    bist_din = '0;
    bist_bm = '0;
  endtask

  // One access on the functional port, or on the BIST port when bist_en is set
  task automatic access(bit write, bit read, int address, logic [BITS-1:0] data,
                        logic [BITS-1:0] mask = '1);
    @(negedge clk);
    idle();
    if (bist_en) begin
      bist_men = 1'b1;
      bist_wen = write;
      bist_ren = read;
      bist_addr = 8'(address);
      bist_din = data;
      bist_bm = mask;
    end else begin
      men = 1'b1;
      wen = write;
      ren = read;
      addr = 8'(address);
      din = data;
      bm = mask;
    end
    @(negedge clk);
    idle();
  endtask

  task automatic write_word(int address, logic [BITS-1:0] data);
    access(1, 0, address, data);
  endtask

  task automatic read_word(int address, output logic [BITS-1:0] data);
    access(0, 1, address, '0);
    data = fault_dout;
  endtask

  task automatic expect_word(int address, logic [BITS-1:0] expected, string what);
    logic [BITS-1:0] data;
    read_word(address, data);
    if (data !== expected) begin
      fail($sformatf("%s: word 0x%02h reads 0x%012h, expected 0x%012h", what, address, data,
                     expected));
    end
  endtask

  // Change the BIST select with both enables low, as the wrappers must
  task automatic select_bist(bit value);
    @(negedge clk);
    idle();
    bist_en = value;
    @(negedge clk);
  endtask

  // Compare the two models on random traffic through both ports
  task automatic compare_random();
    int compared;
    compared = 0;
    $display("comparing with the kit's model over %0d random cycles", RANDOM_CYCLES);
    for (int a = 0; a < WORDS; a++) begin
      write_word(a, random_word());
    end
    for (int i = 0; i < RANDOM_CYCLES; i++) begin
      int choice;
      choice = int'(random_next() % 100);
      @(negedge clk);
      if (kit_dout !== fault_dout) begin
        fail($sformatf("A_DOUT 0x%012h, the kit's model gives 0x%012h", fault_dout, kit_dout));
      end
      compared++;
      if (choice < 3 && !men && !bist_men) begin
        bist_en = !bist_en;
      end
      men = random_next() % 4 != 0;
      wen = random_next() % 2;
      ren = random_next() % 2;
      addr = 8'(random_next());
      din = random_word();
      bm = (random_next() % 4 == 0) ? random_word() : '1;
      bist_men = random_next() % 4 != 0;
      bist_wen = random_next() % 2;
      bist_ren = random_next() % 2;
      bist_addr = 8'(random_next());
      bist_din = random_word();
      bist_bm = (random_next() % 4 == 0) ? random_word() : '1;
      if (choice >= 3 && choice < 6) begin
        men = 1'b0;
        bist_men = 1'b0;
      end
    end
    select_bist(0);
    idle();
    $display("compared A_DOUT in %0d cycles", compared);
  endtask

  // Each fault on its own, through the port that it must reach
  task automatic check_cell_faults();
    logic [BITS-1:0] word_a;
    word_a = 48'hA5A5_5A5A_F00F;

    $display("stuck cell: word 0x10 bit 7 stuck at 1");
    clear();
    stuck_cell(WHERE, 8'h10, 7, 1'b1);
    write_word(8'h10, '0);
    expect_word(8'h10, 48'h80, "stuck cell");
    write_word(8'h11, '0);
    expect_word(8'h11, '0, "stuck cell neighbour");

    $display("transition: word 0x20 bit 3 never changes to 0");
    clear();
    write_word(8'h20, '0);
    transition(WHERE, 8'h20, 3, 1'b0);
    write_word(8'h20, '1);
    expect_word(8'h20, '1, "transition up");
    write_word(8'h20, '0);
    expect_word(8'h20, 48'h8, "transition down");

    $display("decoder: address 0x30 reaches word 0x70 as well");
    clear();
    decoder(WHERE, 8'h30, 8'h70, 1'b0);
    write_word(8'h70, '1);
    write_word(8'h30, word_a);
    expect_word(8'h70, word_a, "second word written");
    write_word(8'h70, 48'hFFFF_0000_FFFF);
    expect_word(8'h30, word_a & 48'hFFFF_0000_FFFF, "both words read");

    $display("decoder: address 0x31 reaches word 0x71 only");
    clear();
    decoder(WHERE, 8'h31, 8'h71, 1'b1);
    write_word(8'h31, '0);
    write_word(8'h71, word_a);
    expect_word(8'h31, word_a, "wrong word read");

    $display("retention: word 0xFF bit 0 falls to 0 after 40 cycles");
    clear();
    retention(WHERE, 8'hFF, 0, 1'b0, 40);
    write_word(8'hFF, '1);
    repeat (30) @(negedge clk);
    expect_word(8'hFF, '1, "retention inside the limit");
    write_word(8'hFF, '1);
    repeat (50) @(negedge clk);
    expect_word(8'hFF, ~48'h1, "retention past the limit");

    $display("coupling: clearing bit 20 of word 0xB4 also clears it in word 0x2D");
    clear();
    write_word(8'h2D, '1);
    write_word(8'hB4, '1);
    coupling(WHERE, 8'hB4, 8'h2D, 20, 1'b0);
    write_word(8'hB4, '0);
    expect_word(8'h2D, ~(48'h1 << 20), "coupling, aggressor bit cleared");
    expect_word(8'hB4, '0, "coupling, aggressor word");
    write_word(8'h2D, '1);
    write_word(8'hB4, '0);
    expect_word(8'h2D, '1, "coupling, aggressor bit already clear");
    clear();
  endtask

  // A stuck functional pin is seen on the functional port and not through the BIST port
  task automatic check_pin_faults();
    $display("pins: A_ADDR[3] stuck at 0");
    clear();
    stuck_pin(WHERE, PIN_ADDR, 3, 1'b0);
    write_word(8'h00, 48'h1);
    write_word(8'h08, 48'h2);
    expect_word(8'h00, 48'h2, "A_ADDR[3] stuck, functional port");
    select_bist(1);
    write_word(8'h00, 48'h1);
    write_word(8'h08, 48'h2);
    expect_word(8'h00, 48'h1, "A_ADDR[3] stuck, BIST port");
    select_bist(0);

    $display("pins: A_DIN[46] stuck at 1");
    clear();
    stuck_pin(WHERE, PIN_DIN, 46, 1'b1);
    write_word(8'h05, '0);
    expect_word(8'h05, 48'h4000_0000_0000, "A_DIN[46] stuck, functional port");
    select_bist(1);
    write_word(8'h05, '0);
    expect_word(8'h05, '0, "A_DIN[46] stuck, BIST port");
    select_bist(0);

    $display("pins: A_WEN stuck at 0");
    clear();
    write_word(8'h06, 48'h6);
    stuck_pin(WHERE, PIN_WEN, 0, 1'b0);
    write_word(8'h06, 48'h7);
    expect_word(8'h06, 48'h6, "A_WEN stuck, functional port");

    $display("pins: A_REN stuck at 0");
    clear();
    write_word(8'h07, 48'h7);
    expect_word(8'h07, 48'h7, "before A_REN sticks");
    write_word(8'h08, 48'h8);
    stuck_pin(WHERE, PIN_REN, 0, 1'b0);
    expect_word(8'h08, 48'h7, "A_REN stuck, functional port");

    $display("pins: A_REN stuck at 1");
    clear();
    write_word(8'h0B, 48'hB);
    expect_word(8'h0B, 48'hB, "before A_REN sticks");
    stuck_pin(WHERE, PIN_REN, 0, 1'b1);
    write_word(8'h0C, 48'hC);
    if (fault_dout !== 48'hC) begin
      fail($sformatf("A_REN stuck at 1: A_DOUT 0x%012h after a write of 0xC, which must read through", fault_dout));
    end

    $display("pins: A_MEN stuck at 0");
    clear();
    write_word(8'h09, 48'h9);
    write_word(8'h0A, 48'hA);
    expect_word(8'h09, 48'h9, "before A_MEN sticks");
    stuck_pin(WHERE, PIN_MEN, 0, 1'b0);
    write_word(8'h09, 48'hB);
    expect_word(8'h0A, 48'h9, "A_MEN stuck, functional read");
    select_bist(1);
    expect_word(8'h09, 48'h9, "A_MEN stuck, functional write");
    select_bist(0);
    clear();
  endtask

  initial begin
    idle();
    bist_en = 1'b0;
    repeat (2) @(negedge clk);
    compare_random();
    check_cell_faults();
    check_pin_faults();
    if (errors == 0) begin
      $display("PASS ctp_bist_model_tb");
    end else begin
      $display("FAIL ctp_bist_model_tb: %0d errors", errors);
      $error("model check failed");
    end
    $finish;
  end

endmodule
