// Fit tile unit testbench

`timescale 1ns / 1ps

// The two-engine derivative names its tile apart
`ifdef CTP_E2
`define CTP_TILE ctp_e2_tile
`else
`define CTP_TILE ctp_tile
`endif

module ctp_fit_engine_tb;
  import ctp_pkg::*;

  localparam int E = ENGINES_PER_TILE;
  localparam int LAST_CYCLE = 6000;
  localparam int ANSWER_LATENCY = 5;
  localparam int TAG_LEAD = 8;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic [3:0]  scan_in = 4'h0;
  logic [3:0]  scan_out;
  logic        win_valid = 1'b0;
  logic [1:0]  win_engine = '0;
  logic [1:0]  win_index = '0;
  logic        win_tag = 1'b0;
  logic [63:0] win_data = '0;
  logic        cfg_valid = 1'b0;
  logic        cfg_write = 1'b0;
  logic        cfg_broadcast = 1'b0;
  logic [1:0]  cfg_engine = '0;
  logic [7:0]  cfg_addr = '0;
  logic [47:0] cfg_data = '0;
  logic [7:0]  cfg_tag = '0;
  logic        rec_valid;
  logic [63:0] rec_data;

  `CTP_TILE dut (.*);

  always #5 clk = ~clk;

  // Bench state
  int          cycle = 0;
  int          errors = 0;
  int          checked_records = 0;
  int          checked_answers = 0;
  int          checked_reads = 0;
  int          seed = 1;
  bit          break_expected = 1'b0;

  bit [47:0]   coef [E][256];

  bit          sched_win [LAST_CYCLE];
  bit [1:0]    sched_win_engine [LAST_CYCLE];
  bit [1:0]    sched_win_index [LAST_CYCLE];
  bit          sched_win_tag [LAST_CYCLE];
  bit [63:0]   sched_win_data [LAST_CYCLE];

  bit          sched_cfg [LAST_CYCLE];
  bit          sched_cfg_write [LAST_CYCLE];
  bit          sched_cfg_broadcast [LAST_CYCLE];
  bit [1:0]    sched_cfg_engine [LAST_CYCLE];
  bit [7:0]    sched_cfg_addr [LAST_CYCLE];
  bit [47:0]   sched_cfg_data [LAST_CYCLE];
  bit [7:0]    sched_cfg_tag [LAST_CYCLE];

  bit          sched_reset [LAST_CYCLE];

  bit          expect_rec [LAST_CYCLE];
  bit [63:0]   expect_data [LAST_CYCLE];
  string       expect_name [LAST_CYCLE];
  bit          expect_read [E][LAST_CYCLE];
  bit [7:0]    expect_address [E][LAST_CYCLE];

  // Coefficient word from three signed values
  function automatic bit [47:0] word_of(int a, int b, int p);
    return {16'(p), 16'(b), 16'(a)};
  endfunction

  function automatic longint coef_a(bit [47:0] w);
    return longint'($signed(w[15:0]));
  endfunction

  function automatic longint coef_b(bit [47:0] w);
    return longint'($signed(w[31:16]));
  endfunction

  function automatic longint coef_p(bit [47:0] w);
    return longint'($signed(w[47:32]));
  endfunction

  function automatic longint magnitude(longint v);
    return v < 0 ? -v : v;
  endfunction

  // Reference fit with plain integer arithmetic
  typedef struct {
    bit [63:0] record;
    int        iterations;
    int        iteration_bin [3];
    longint    a;
    longint    b;
    longint    p;
  } fit_t;

  function automatic fit_t model_fit(int e, bit family, bit complete, bit parity, int cell_number, int x [16]);
    fit_t   f;
    int     bin = START_BIN;
    int     n;
    int     next;
    longint energy;
    longint pedestal;
    longint q;
    longint t;
    bit     flag_amp;

    f.iterations = 0;
    f.a = 0;
    f.b = 0;
    f.p = 0;
    if (!complete) begin
      f.record = {2'd0, 7'(cell_number), parity, family, 1'b1, 1'b0, 3'd3, 2'd0, 10'd0, 18'd0, 12'd0, 6'd0};
      return f;
    end

    for (int it = 1; it <= 3; it++) begin
      f.iteration_bin[it-1] = bin;
      f.iterations = it;
      f.a = 0;
      f.b = 0;
      f.p = 0;
      for (int i = 0; i < SAMPLES; i++) begin
        bit [47:0] w;
        w = coef[e][{family, 3'(bin), 4'(i)}];
        f.a += coef_a(w) * x[i];
        f.b += coef_b(w) * x[i];
        f.p += coef_p(w) * x[i];
      end
      if (f.a <= 0) break;
      n = 0;
      for (int k = 1; k <= 7; k += 2) begin
        if (16 * magnitude(f.b) > k * f.a) n++;
      end
      next = f.b > 0 ? bin + n : f.b < 0 ? bin - n : bin;
      next = next < 0 ? 0 : next > 7 ? 7 : next;
      if (next == bin || it == 3) break;
      bin = next;
    end

    flag_amp = f.a <= 0;
    energy = (f.a + 512) >>> 10;
    energy = flag_amp ? 0 : energy > 262143 ? 262143 : energy;
    pedestal = (f.p + 512) >>> 10;
    pedestal = pedestal < 0 ? 0 : pedestal > 4095 ? 4095 : pedestal;
    q = flag_amp ? 0 : (64 * magnitude(f.b)) / f.a;
    q = q > 255 ? 255 : q;
    t = flag_amp ? 0 : 8 * bin + (f.b < 0 ? -q : q);
    f.record = {2'd0, 7'(cell_number), parity, family, 1'b0, flag_amp, 3'(bin), 2'(f.iterations),
                10'(t), 18'(energy), 12'(pedestal), 6'd0};
    return f;
  endfunction

  // Schedule a coefficient write
  task automatic plan_write(int at, bit broadcast, int e, bit [7:0] address, bit [47:0] data);
    sched_cfg[at] = 1'b1;
    sched_cfg_write[at] = 1'b1;
    sched_cfg_broadcast[at] = broadcast;
    sched_cfg_engine[at] = 2'(e);
    sched_cfg_addr[at] = address;
    sched_cfg_data[at] = data;
    for (int k = 0; k < E; k++) begin
      if (broadcast || k == e) coef[k][address] = data;
    end
  endtask

  // Schedule a coefficient read and its answer
  task automatic plan_read(int at, int e, bit [7:0] address, bit [7:0] tag);
    sched_cfg[at] = 1'b1;
    sched_cfg_write[at] = 1'b0;
    sched_cfg_broadcast[at] = 1'b0;
    sched_cfg_engine[at] = 2'(e);
    sched_cfg_addr[at] = address;
    sched_cfg_tag[at] = tag;
    expect_rec[at + ANSWER_LATENCY] = 1'b1;
    expect_data[at + ANSWER_LATENCY] = {2'b01, 6'd0, tag, coef[e][address]};
    expect_name[at + ANSWER_LATENCY] = $sformatf("answer e%0d addr %02h", e, address);
  endtask

  // Schedule the four window words of a slot, each lane's top bits set to its pad, and the tag
  task automatic plan_window(int slot, int e, int x [16], logic [3:0] pad [4], logic [63:0] tag_data);
    for (int j = 0; j < 4; j++) begin
      int at = slot - 32 + j;
      sched_win[at] = 1'b1;
      sched_win_engine[at] = 2'(e);
      sched_win_index[at] = 2'(j);
      sched_win_tag[at] = 1'b0;
      sched_win_data[at] = {pad[3], 12'(x[4*j+3]), pad[2], 12'(x[4*j+2]), pad[1], 12'(x[4*j+1]), pad[0], 12'(x[4*j])};
    end
    sched_win[slot - TAG_LEAD] = 1'b1;
    sched_win_engine[slot - TAG_LEAD] = 2'(e);
    sched_win_tag[slot - TAG_LEAD] = 1'b1;
    sched_win_data[slot - TAG_LEAD] = tag_data;
  endtask

  // Schedule one fit: window words, tag, reads and record
  task automatic plan_fit(int slot, int e, bit family, bit complete, bit parity, int cell_number, int x [16], string name);
    fit_t f;
    int   offsets [3] = '{0, 24, 48};

    plan_window(slot, e, x, '{4'h0, 4'h5, 4'hA, 4'hF}, {54'h2A_5555_0F0F_33CC, complete, parity, family, 7'(cell_number)});

    f = model_fit(e, family, complete, parity, cell_number, x);
    for (int it = 0; it < f.iterations; it++) begin
      for (int i = 0; i < SAMPLES; i++) begin
        expect_read[e][slot + offsets[it] + i] = 1'b1;
        expect_address[e][slot + offsets[it] + i] = {family, 3'(f.iteration_bin[it]), 4'(i)};
      end
    end
    expect_rec[slot + REC_LATENCY] = 1'b1;
    expect_data[slot + REC_LATENCY] = f.record;
    expect_name[slot + REC_LATENCY] = $sformatf("%s e%0d cell %0d", name, e, cell_number);
    $display("plan  %s e%0d S=%0d family %0d: A=%0d B=%0d P=%0d iterations %0d bin %0d time %0d energy %0d pedestal %0d flags %b%b",
             name, e, slot, family, f.a, f.b, f.p, f.iterations, f.record[50:48],
             $signed(f.record[45:36]), f.record[35:18], f.record[17:6], f.record[52], f.record[51]);
  endtask

  // Schedule a fit that a reset ends in the last read of its first iteration
  // Only the reads before the reset are expected, and no record.
  task automatic plan_reset_fit(int slot, int e, bit family, int cell_number, int x [16]);
    plan_window(slot, e, x, '{4'h0, 4'h0, 4'h0, 4'h0}, {54'd0, 1'b1, 1'b0, family, 7'(cell_number)});
    for (int i = 0; i < SAMPLES; i++) begin
      expect_read[e][slot + i] = 1'b1;
      expect_address[e][slot + i] = {family, 3'(START_BIN), 4'(i)};
    end

    // The tile registers rst_n once, so its logic is in reset from the last read on
    for (int c = slot + 14; c < slot + 18; c++) begin
      sched_reset[c] = 1'b1;
    end
    $display("plan  reset e%0d S=%0d: rst_n low in cycles %0d to %0d", e, slot, slot + 14, slot + 17);
  endtask

  // Windows
  typedef int window_t [16];

  function automatic window_t random_window();
    window_t x;
    for (int i = 0; i < SAMPLES; i++) x[i] = $urandom_range(4095, 0);
    return x;
  endfunction

  function automatic window_t flat_window(int value);
    window_t x;
    for (int i = 0; i < SAMPLES; i++) x[i] = value;
    return x;
  endfunction

  // Table of constant coefficients in every bin of a family
  task automatic plan_table(ref int at, input int e, bit family, int a, int b, int p);
    for (int address = 0; address < 128; address++) begin
      plan_write(at, 1'b0, e, {family, 7'(address)}, word_of(a, b, p));
      at++;
    end
  endtask

  // Pins driven after the falling edge
  always @(negedge clk) begin
    if (cycle < LAST_CYCLE) begin
      win_valid <= sched_win[cycle];
      win_engine <= sched_win[cycle] ? sched_win_engine[cycle] : 2'(cycle);
      win_index <= sched_win_index[cycle];
      win_tag <= sched_win_tag[cycle];
      win_data <= sched_win[cycle] ? sched_win_data[cycle] : {32'(cycle * 7919), 32'(cycle * 104729)};
      cfg_valid <= sched_cfg[cycle];
      cfg_write <= sched_cfg_write[cycle];
      cfg_broadcast <= sched_cfg_broadcast[cycle];
      cfg_engine <= sched_cfg_engine[cycle];
      cfg_addr <= sched_cfg[cycle] ? sched_cfg_addr[cycle] : 8'(cycle);
      cfg_data <= sched_cfg_data[cycle];
      cfg_tag <= sched_cfg_tag[cycle];
    end
  end

  // Resets after the first, driven like the other pins
  always @(negedge clk) begin
    if (cycle > 6 && cycle < LAST_CYCLE) begin
      rst_n <= !sched_reset[cycle];
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Check records and answers at their exact cycle
  always @(negedge clk) begin
    if (rst_n && cycle < LAST_CYCLE) begin
      if (rec_valid && !expect_rec[cycle]) begin
        $display("ERROR ", "cycle %0d: unexpected record %016h", cycle, rec_data);
        errors++;
      end else if (!rec_valid && expect_rec[cycle]) begin
        $display("ERROR ", "cycle %0d: missing %s", cycle, expect_name[cycle]);
        errors++;
      end else if (rec_valid) begin
        bit [63:0] expected;
        expected = expect_data[cycle];
        if (break_expected && checked_records == 3) expected[18] = ~expected[18];
        if (rec_data !== expected) begin
          $display("ERROR ", "cycle %0d: %s got %016h expected %016h", cycle, expect_name[cycle], rec_data, expected);
          errors++;
        end
        if (rec_data[63:62] == 2'b01) checked_answers++;
        else checked_records++;
      end
    end
  end

  // Check every coefficient read at the macro pins
  for (genvar e = 0; e < E; e++) begin : g_reads
    always @(negedge clk) begin
      if (rst_n && cycle < LAST_CYCLE) begin
        bit       read;
        bit [7:0] address;
        bit       answer;
        read = dut.g_engine[e].u_engine.u_sram.read && !dut.g_engine[e].u_engine.u_sram.write;
        address = dut.g_engine[e].u_engine.u_sram.address;
        answer = cycle >= 2 && sched_cfg[cycle - 2] && !sched_cfg_write[cycle - 2];
        if (read && !expect_read[e][cycle] && !answer) begin
          $display("ERROR ", "cycle %0d: engine %0d reads %02h out of its slot", cycle, e, address);
          errors++;
        end else if (!read && expect_read[e][cycle]) begin
          $display("ERROR ", "cycle %0d: engine %0d misses read %02h", cycle, e, expect_address[e][cycle]);
          errors++;
        end else if (read && expect_read[e][cycle]) begin
          if (address !== expect_address[e][cycle]) begin
            $display("ERROR ", "cycle %0d: engine %0d reads %02h expected %02h", cycle, e, address, expect_address[e][cycle]);
            errors++;
          end
          checked_reads++;
        end
      end
    end
  end

  // Directed and random cases
  task automatic run_cases();
    int     at;
    int     slot;
    int     base;
    int     last;
    window_t x;

    void'($value$plusargs("seed=%d", seed));
    break_expected = $test$plusargs("break_expected");
    void'($urandom(seed));
    $display("tile bench: %0d engines, seed %0d", E, seed);

    // Reset
    repeat (6) @(posedge clk);
    #1 rst_n = 1'b1;

    // Broadcast a random base table, then read it back from every engine
    $display("phase 1: coefficient writes and read-back");
    at = 20;
    for (int address = 0; address < 256; address++) begin
      plan_write(at, 1'b1, 0, 8'(address), word_of($urandom_range(2000, 500), $urandom_range(4000, 0) - 2000, $urandom_range(4000, 0) - 2000));
      at++;
    end
    for (int e = 0; e < E; e++) begin
      plan_read(at, e, 8'(17 * e + 3), 8'(8'h10 + e));
      at += 6;
    end

    // Scenario tables per engine and family
    if (E > 0) begin
      plan_table(at, 0, 1'b0, 1000, 50, 100);
      plan_table(at, 0, 1'b1, 1000, -60, -200);
    end
    if (E > 1) begin
      plan_table(at, 1, 1'b0, 1000, 500, 300);
      plan_table(at, 1, 1'b1, 1000, -500, 50);
    end
    if (E > 2) begin
      plan_table(at, 2, 1'b0, 1000, 70, 10);
      plan_table(at, 2, 1'b1, -1000, 10, 1000);
    end
    if (E > 3) begin
      plan_table(at, 3, 1'b0, 1000, 5000, 0);
      plan_table(at, 3, 1'b1, 20000, 0, 30000);
    end

    // Write and read back the same word in consecutive cycles
    plan_write(at, 1'b0, E - 1, 8'h5A, 48'hBEEF_1234_5678);
    plan_read(at + 1, E - 1, 8'h5A, 8'hA5);
    at += 8;
    for (int e = 0; e < E; e++) begin
      plan_read(at, e, 8'h80 + 8'(e), 8'(8'h20 + e));
      at += 6;
    end

    // Batch 1: eight back-to-back slots per engine
    $display("phase 2: directed fits");
    base = at + 40;
    for (int k = 0; k < 8; k++) begin
      for (int e = 0; e < E; e++) begin
        bit family = k[0];
        bit complete = 1'b1;
        string name;
        slot = base + 64 * k + 16 * e;
        x = random_window();
        case (e)
          0: name = family ? "neg-time" : "converged";
          1: name = family ? "move-4" : "move+4";
          2: name = family ? "a-negative" : "two-moves";
          default: name = family ? "clamp" : "saturate";
        endcase
        if (e == 0 && k == 2) begin
          x = flat_window(0);
          name = "a-zero";
        end
        if (e == 3 && family) x = flat_window(4095);
        if (k == 4 && e % 2 == 0) begin
          complete = 1'b0;
          name = "incomplete";
        end
        if (e == 1 && k == 7) begin
          complete = 1'b0;
          name = "incomplete";
        end
        plan_fit(slot, e, family, complete, k[1], 32 * 1 + 8 * e + k, x, name);
      end
    end
    last = base + 64 * 7 + 16 * (E - 1) + REC_LATENCY;

    // Batch 2: rounding at one half and random tables
    $display("phase 3: rounding and random fits");
    at = last + 10;
    for (int address = 0; address < 128; address++) begin
      bit first = address[3:0] == 0;
      plan_write(at, 1'b0, 0, 8'(address), word_of(first ? 512 : 0, 0, first ? 512 : 0));
      at++;
    end
    for (int e = 1; e < E; e++) begin
      for (int address = 0; address < 256; address++) begin
        plan_write(at, 1'b0, e, 8'(address), word_of($urandom_range(3000, 200), $urandom_range(6000, 0) - 3000, $urandom_range(6000, 0) - 3000));
        at++;
      end
    end
    plan_read(at, 0, 8'h00, 8'h77);
    at += 6;
    base = at + 40;
    for (int k = 0; k < 8; k++) begin
      for (int e = 0; e < E; e++) begin
        bit family = e == 0 ? 1'b0 : k[0];
        slot = base + 64 * k + 16 * e;
        x = random_window();
        if (e == 0) begin
          x[0] = 2 * $urandom_range(2047, 0) + 1;
          if (k == 0) x[0] = 1;
          if (k == 1) x[0] = 4095;
        end
        plan_fit(slot, e, family, 1'b1, k[0], 8 * e + k, x, e == 0 ? "round-half" : "random");
      end
    end
    last = base + 64 * 7 + 16 * (E - 1) + REC_LATENCY;

    // Batch 3: a reset at the end of a first iteration whose bin would move, then an incomplete window
    // A decision still in flight at the reset would start a burst in the next slot.
    $display("phase 4: reset in a fit");
    at = last + 10;
    plan_table(at, E - 1, 1'b0, 1000, 1000, 0);
    slot = at + 40;
    plan_reset_fit(slot, E - 1, 1'b0, 100, random_window());
    slot = slot + 128;
    plan_fit(slot, E - 1, 1'b0, 1'b0, 1'b1, 101, random_window(), "after-reset");
    last = slot + REC_LATENCY;

    // Run to the end
    while (cycle < last + 20) @(posedge clk);
    for (int c = cycle; c < LAST_CYCLE; c++) begin
      if (expect_rec[c]) begin
        $display("ERROR ", "never reached: %s at %0d", expect_name[c], c);
        errors++;
      end
    end
    $display("checked %0d records, %0d answers, %0d coefficient reads", checked_records, checked_answers, checked_reads);
    if (errors == 0) begin
      $display("PASS tile bench");
    end else begin
      $display("FAIL tile bench: %0d errors", errors);
      $fatal(1, "tile bench failed");
    end
  endtask

  initial begin
    run_cases();
    $finish;
  end

endmodule
