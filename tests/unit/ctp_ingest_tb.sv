// Input side unit testbench

`timescale 1ns/1ps

module ctp_ingest_tb;
  import ctp_pkg::*;

  localparam int PERIODS = 64;
  localparam int TAG_LEAD = 8;
  localparam int FIRST_WORD_LEAD = 29;
  localparam int LAST_WORD_LEAD = 14;
  localparam int NEVER = 1 << 30;

  typedef struct {
    int           slot_start;
    int           engine;
    logic [9:0]   tag;
    logic [255:0] data;
    logic [3:0]   known;
    int           words;
    int           expire;
  } window_t;

  logic         clk = 1'b0;
  logic         pin_rst_n = 1'b0;
  logic         rst_n;
  logic         scan_en = 1'b0;
  logic         smp_valid;
  logic         smp_sof;
  logic [1:0]   smp_type;
  logic [6:0]   smp_cell;
  logic [127:0] smp_data;
  logic         run = 1'b0;

  logic         cfg_word_valid;
  logic [71:0]  cfg_word;
  logic         err_align;
  logic         err_spacing;
  logic         err_duplicate;
  logic         err_type;
  logic         aligned;
  logic         frame_start;
  logic [10:0]  frame_cycle;
  logic [15:0]  frame_number;
  logic         engines_idle;
  logic [3:0]   win_valid;
  logic [7:0]   win_engine;
  logic [7:0]   win_index;
  logic [3:0]   win_tag;
  logic [255:0] win_data;

  always #5 clk = ~clk;

  ctp_reset_pipe u_reset (
    .clk(clk),
    .rst_n(pin_rst_n),
    .tile_rst_n(),
    .core_rst_n(rst_n)
  );

  ctp_ingest dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .smp_valid(smp_valid),
    .smp_sof(smp_sof),
    .smp_type(smp_type),
    .smp_cell(smp_cell),
    .smp_data(smp_data),
    .run(run),
    .bist_start(1'b0),
    .cfg_word_valid(cfg_word_valid),
    .cfg_word(cfg_word),
    .err_align(err_align),
    .err_spacing(err_spacing),
    .err_duplicate(err_duplicate),
    .err_type(err_type),
    .aligned(aligned),
    .frame_start(frame_start),
    .frame_cycle(frame_cycle),
    .frame_number(frame_number),
    .engines_idle(engines_idle),
    .win_valid(win_valid),
    .win_engine(win_engine),
    .win_index(win_index),
    .win_tag(win_tag),
    .win_data(win_data)
  );

  // Probe the SRAM ports
  logic [TILES-1:0]       sram_write;
  logic [TILES-1:0]       sram_read;
  logic [TILES-1:0][7:0]  sram_addr;
  logic [TILES-1:0][63:0] sram_data;

  for (genvar g = 0; g < TILES; g++) begin : g_probe
    assign sram_write[g] = dut.g_tile[g].u_sram.write;
    assign sram_read[g] = dut.g_tile[g].u_sram.read;
    assign sram_addr[g] = dut.g_tile[g].u_sram.addr;
    assign sram_data[g] = dut.g_tile[g].u_sram.write_data;
  end

  // Reference state
  int           cycle = 0;
  int           errors = 0;
  bit           armed = 1'b0;
  logic         previous_rst_n = 1'b1;
  int           count_reset_clear = 0;
  int           tag_lead = TAG_LEAD;
  int           release_cycle = NEVER;
  int           assert_cycle = NEVER;
  int           cut_cycle = NEVER;
  bit           model_aligned = 1'b0;
  int           t0 = 0;
  int           last_accept = -100;
  bit [1:0]     run_history = 2'b00;
  bit           have [PERIODS][CELLS];
  bit           kind_bit [PERIODS][CELLS];
  logic [127:0] stored [PERIODS][CELLS];

  logic [71:0]  expect_cfg [int];
  bit           expect_align [int];
  bit           expect_spacing [int];
  bit           expect_duplicate [int];
  bit           expect_type [int];
  logic [71:0]  expect_write [int];
  window_t      windows [TILES][$];

  int           count_cfg = 0;
  int           count_align = 0;
  int           count_spacing = 0;
  int           count_duplicate = 0;
  int           count_type = 0;
  int           count_write = 0;
  int           count_word = 0;
  int           count_tag = 0;
  int           count_incomplete = 0;

  task automatic fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endtask

  function automatic logic [127:0] sample_data(int period, int cell_id);
    logic [127:0] value;
    for (int lane = 0; lane < 8; lane++) begin
      value[16*lane +: 16] = {4'((period + cell_id + lane) % 16), 12'((period * 131 + cell_id * 17 + lane * 7 + 5) % 4096)};
    end
    return value;
  endfunction

  function automatic int cell_order(int period, int index);
    return (index * 37 + period * 11) % CELLS;
  endfunction

  function automatic logic [1:0] family_of(int period, int cell_id);
    return ((period + cell_id) % 3 == 0) ? TYPE_FAMILY1 : TYPE_FAMILY0;
  endfunction

  // Reference rules for the word at the pins in this cycle
  task automatic model_word(bit sof, logic [1:0] kind, logic [6:0] cell_id, logic [127:0] data);
    int position;
    int period;
    int period_cycle;
    if (cycle < release_cycle + 2) begin
      return;
    end
    if (cycle > assert_cycle + 1 || (cycle == assert_cycle + 1 && kind != TYPE_CONFIG)) begin
      return;
    end
    if (kind == TYPE_CONFIG) begin
      expect_cfg[cycle + 1] = data[71:0];
      return;
    end
    if (!model_aligned) begin
      if (kind == TYPE_RESERVED || !sof) begin
        return;
      end
      model_aligned = 1'b1;
      t0 = cycle;
      $display("cycle %0d: sof word at the pins, frame 0 starts", cycle);
    end
    position = cycle - t0;
    period = position / PERIOD_CYCLES;
    period_cycle = position % PERIOD_CYCLES;
    if (kind == TYPE_RESERVED) begin
      expect_type[cycle + 3] = 1'b1;
      return;
    end
    if (sof && period_cycle != 0) begin
      expect_align[cycle + 3] = 1'b1;
    end
    if (cycle - last_accept < 4) begin
      expect_spacing[cycle + 3] = 1'b1;
      return;
    end
    if (have[period][cell_id]) begin
      expect_duplicate[cycle + 3] = 1'b1;
      return;
    end
    have[period][cell_id] = 1'b1;
    kind_bit[period][cell_id] = kind[0];
    stored[period][cell_id] = data;
    last_accept = cycle;
    expect_write[(cycle + 3) * 4 + int'(cell_id[6:5])] = {cell_id[4:0], 2'(period), 1'b0, data[63:0]};
    expect_write[(cycle + 4) * 4 + int'(cell_id[6:5])] = {cell_id[4:0], 2'(period), 1'b1, data[127:64]};
  endtask

  task automatic present(bit sof, logic [1:0] kind, logic [6:0] cell_id, logic [127:0] data);
    smp_valid = 1'b1;
    smp_sof = sof;
    smp_type = kind;
    smp_cell = cell_id;
    smp_data = data;
    model_word(sof, kind, cell_id, data);
  endtask

  task automatic present_config(int tag);
    logic [127:0] data;
    data = {56'hA5A5_0000_0000_00, 48'(tag * 3 + 1), 8'(tag), 16'h0A00};
    present(1'b0, TYPE_CONFIG, 7'(tag), data);
  endtask

  // Expected windows of one fit frame
  task automatic open_fit_frame(int fit);
    int newer;
    int older;
    window_t w;
    newer = (fit + 1) * PERIODS_PER_FRAME - 1;
    older = newer - 1;
    for (int g = 0; g < TILES; g++) begin
      for (int k = 0; k < CELLS_PER_ENGINE; k++) begin
        for (int e = 0; e < ENGINES_PER_TILE; e++) begin
          int cell_id;
          bit older_in;
          bit newer_in;
          cell_id = CELLS_PER_TILE * g + CELLS_PER_ENGINE * e + k;
          older_in = older >= 0 && have[older][cell_id];
          newer_in = have[newer][cell_id];
          w.slot_start = t0 + (fit + 1) * FRAME_CYCLES + SLOT_OFFSET + SLOT_CYCLES * k
                         + ENGINE_STAGGER * e + TILE_STAGGER * g;
          w.engine = e;
          w.tag = {older_in & newer_in, 1'(fit), newer_in & kind_bit[newer][cell_id], 7'(cell_id)};
          w.known = {newer_in, newer_in, older_in, older_in};
          w.data[127:0] = older_in ? stored[older][cell_id] : 128'd0;
          w.data[255:128] = stored[newer][cell_id];
          w.words = 0;
          w.expire = NEVER;
          if (!(older_in & newer_in)) begin
            count_incomplete++;
          end
          windows[g].push_back(w);
        end
      end
    end
  endtask

  // Drop what a reset cuts off
  task automatic purge_events(ref bit events [int], input int from);
    int keys [$];
    foreach (events[key]) begin
      if (key >= from) begin
        keys.push_back(key);
      end
    end
    foreach (keys[i]) begin
      events.delete(keys[i]);
    end
  endtask

  task automatic purge(int from);
    int keys [$];
    keys = {};
    foreach (expect_cfg[key]) begin
      if (key >= from) begin
        keys.push_back(key);
      end
    end
    foreach (keys[i]) begin
      expect_cfg.delete(keys[i]);
    end
    keys = {};
    foreach (expect_write[key]) begin
      if (key >= from * 4) begin
        keys.push_back(key);
      end
    end
    foreach (keys[i]) begin
      expect_write.delete(keys[i]);
    end
    purge_events(expect_align, from);
    purge_events(expect_spacing, from);
    purge_events(expect_duplicate, from);
    purge_events(expect_type, from);
    for (int g = 0; g < TILES; g++) begin
      for (int i = windows[g].size() - 1; i >= 0; i--) begin
        if (windows[g][i].slot_start - TAG_LEAD >= from) begin
          if (windows[g][i].slot_start - FIRST_WORD_LEAD < from) begin
            windows[g][i].expire = from;
          end else begin
            windows[g].delete(i);
          end
        end
      end
    end
  endtask

  // Compare one event output
  task automatic check_event(logic value, ref bit events [int], input string name, ref int tally);
    bit wanted;
    wanted = events.exists(cycle);
    if (wanted) begin
      events.delete(cycle);
    end
    if (value !== wanted) begin
      fail($sformatf("%s is %b, expected %b", name, value, wanted));
    end
    if (value === 1'b1) begin
      tally++;
    end
  endtask

  // Check the outputs of this cycle
  task automatic check_cycle();
    bit in_frame;
    int position;

    // Start checking once the first reset has reached the block
    if (!armed) begin
      armed = rst_n === 1'b0;
      previous_rst_n = rst_n;
      return;
    end

    // Arrival bits after a reset cycle
    if (previous_rst_n === 1'b0) begin
      for (int s = 0; s < 4; s++) begin
        if (dut.u_unpacker.arrival[s] !== '0) begin
          fail($sformatf("reset left arrival bits of ring slot %0d set: %h", s, dut.u_unpacker.arrival[s]));
        end
      end
      count_reset_clear++;
    end
    previous_rst_n = rst_n;

    // Configuration words
    if (expect_cfg.exists(cycle)) begin
      if (cfg_word_valid !== 1'b1 || cfg_word !== expect_cfg[cycle]) begin
        fail($sformatf("configuration word missing or wrong: valid %b word %h", cfg_word_valid, cfg_word));
      end
      expect_cfg.delete(cycle);
      count_cfg++;
    end else if (cfg_word_valid !== 1'b0) begin
      fail($sformatf("unexpected cfg_word_valid %b", cfg_word_valid));
    end

    // Error pulses
    check_event(err_align, expect_align, "err_align", count_align);
    check_event(err_spacing, expect_spacing, "err_spacing", count_spacing);
    check_event(err_duplicate, expect_duplicate, "err_duplicate", count_duplicate);
    check_event(err_type, expect_type, "err_type", count_type);

    // Frame counters
    in_frame = model_aligned && cycle >= t0 + 1 && cycle < cut_cycle;
    if (aligned !== in_frame) begin
      fail($sformatf("aligned is %b, expected %b", aligned, in_frame));
    end
    if (in_frame) begin
      position = cycle - 1 - t0;
      if (frame_cycle !== 11'(position % FRAME_CYCLES) || frame_number !== 16'(position / FRAME_CYCLES)) begin
        fail($sformatf("frame %0d cycle %0d, expected %0d cycle %0d", frame_number, frame_cycle,
                       position / FRAME_CYCLES, position % FRAME_CYCLES));
      end
      if (frame_start !== (position % FRAME_CYCLES == 0)) begin
        fail("frame_start misplaced");
      end
    end else if (frame_start !== 1'b0) begin
      fail("frame_start while not aligned");
    end

    // Run bookkeeping
    if (cycle == cut_cycle) begin
      run_history = 2'b00;
    end
    if (engines_idle !== ~|run_history) begin
      fail($sformatf("engines_idle is %b, run history %b", engines_idle, run_history));
    end
    if (in_frame && position % FRAME_CYCLES == 0 && position > 0) begin
      run_history = {run_history[0], run};
      if (run) begin
        open_fit_frame(position / FRAME_CYCLES - 1);
        $display("cycle %0d: frame %0d starts, fit frame %0d runs", cycle, position / FRAME_CYCLES,
                 position / FRAME_CYCLES - 1);
      end else begin
        $display("cycle %0d: frame %0d starts, run clear", cycle, position / FRAME_CYCLES);
      end
    end

    // SRAM writes
    for (int g = 0; g < TILES; g++) begin
      int key;
      key = cycle * 4 + g;
      if (sram_read[g] === 1'b1 && sram_write[g] === 1'b1) begin
        fail($sformatf("tile %0d reads and writes in one cycle", g));
      end
      if (expect_write.exists(key)) begin
        if (sram_write[g] !== 1'b1 || {sram_addr[g], sram_data[g]} !== expect_write[key]) begin
          fail($sformatf("tile %0d write missing or wrong: write %b addr %h", g, sram_write[g], sram_addr[g]));
        end
        expect_write.delete(key);
        count_write++;
      end else if (sram_write[g] !== 1'b0) begin
        fail($sformatf("tile %0d unexpected write at %h", g, sram_addr[g]));
      end
    end

    // Window transfers
    for (int g = 0; g < TILES; g++) begin
      if (win_valid[g] === 1'b1) begin
        if (windows[g].size() == 0) begin
          fail($sformatf("tile %0d unexpected window transfer", g));
        end else if (win_tag[g]) begin
          if (cycle != windows[g][0].slot_start - tag_lead) begin
            fail($sformatf("tile %0d tag at cycle %0d, slot start %0d", g, cycle, windows[g][0].slot_start));
          end
          if (windows[g][0].words != 4) begin
            fail($sformatf("tile %0d tag after %0d words", g, windows[g][0].words));
          end
          if (win_engine[2*g +: 2] !== 2'(windows[g][0].engine) || win_index[2*g +: 2] !== 2'd0
              || win_data[64*g +: 64] !== {54'd0, windows[g][0].tag}) begin
            fail($sformatf("tile %0d tag %h engine %0d, expected %h engine %0d", g, win_data[64*g +: 10],
                           win_engine[2*g +: 2], windows[g][0].tag, windows[g][0].engine));
          end
          void'(windows[g].pop_front());
          count_tag++;
        end else begin
          int index;
          index = -1;
          for (int i = 0; i < windows[g].size() && index < 0; i++) begin
            if (windows[g][i].words < 4) begin
              index = i;
            end
          end
          if (index < 0) begin
            fail($sformatf("tile %0d word with no open window", g));
          end else begin
            window_t w;
            w = windows[g][index];
            if (cycle < w.slot_start - FIRST_WORD_LEAD || cycle > w.slot_start - LAST_WORD_LEAD) begin
              fail($sformatf("tile %0d word %0d at cycle %0d, slot start %0d", g, w.words, cycle, w.slot_start));
            end
            if (win_index[2*g +: 2] !== 2'(w.words) || win_engine[2*g +: 2] !== 2'(w.engine)) begin
              fail($sformatf("tile %0d word index %0d engine %0d, expected %0d %0d", g, win_index[2*g +: 2],
                             win_engine[2*g +: 2], w.words, w.engine));
            end
            if (w.known[w.words] && win_data[64*g +: 64] !== w.data[64*w.words +: 64]) begin
              fail($sformatf("tile %0d word %0d data %h, expected %h", g, w.words, win_data[64*g +: 64],
                             w.data[64*w.words +: 64]));
            end
            windows[g][index].words++;
            count_word++;
          end
        end
      end
      while (windows[g].size() > 0 && windows[g][0].expire <= cycle) begin
        void'(windows[g].pop_front());
      end
      if (windows[g].size() > 0 && cycle > windows[g][0].slot_start - tag_lead) begin
        fail($sformatf("tile %0d tag missing for slot start %0d", g, windows[g][0].slot_start));
        void'(windows[g].pop_front());
      end
    end
  endtask

  task automatic idle_pins();
    smp_valid = 1'b0;
    smp_sof = 1'b0;
    smp_type = 2'd0;
    smp_cell = 7'd0;
    smp_data = '0;
  endtask

  task automatic step();
    @(posedge clk);
    #1;
    cycle++;
    check_cycle();
    idle_pins();
  endtask

  // Reset from the pin and check the R+2 rule
  task automatic reset_block(int length);
    pin_rst_n = 1'b0;
    run = 1'b0;
    assert_cycle = cycle;
    cut_cycle = cycle + 4;
    purge(cut_cycle);
    for (int i = 1; i < length; i++) begin
      step();
      present(1'b1, TYPE_FAMILY0, 7'(i), sample_data(61, i));
    end
    step();
    pin_rst_n = 1'b1;
    release_cycle = cycle;
    assert_cycle = NEVER;
    model_aligned = 1'b0;
    last_accept = -100;
    run_history = 2'b00;
    for (int p = 0; p < PERIODS; p++) begin
      for (int c = 0; c < CELLS; c++) begin
        have[p][c] = 1'b0;
      end
    end
    $display("cycle %0d: reset released (R)", cycle);
    step();
    present_config(1);
    step();
    present_config(2);
    step();
    cut_cycle = NEVER;
  endtask

  // One cycle of sample traffic
  task automatic drive_traffic(int period, int period_cycle, bit faults);
    int index;
    int cell_id;
    index = period_cycle / 4;
    if (period_cycle % 4 == 0) begin
      cell_id = cell_order(period, index);
      if (faults && period == 3 && index == 70) begin
        return;
      end
      if (faults && period == 2 && index == 40) begin
        cell_id = cell_order(period, 5);
        present(1'b0, family_of(period, cell_id), 7'(cell_id), ~sample_data(period, cell_id));
        return;
      end
      present(period_cycle == 0 || (faults && period == 1 && index == 10), family_of(period, cell_id), 7'(cell_id),
              sample_data(period, cell_id));
    end else if (period_cycle % 4 == 2) begin
      if (faults && period == 2 && index == 40) begin
        cell_id = cell_order(period, 40);
        present(1'b0, family_of(period, cell_id), 7'(cell_id), sample_data(period, cell_id));
      end else if (faults && period == 2 && index == 60) begin
        cell_id = cell_order(period, 61);
        present(1'b0, family_of(period, cell_id), 7'(cell_id), ~sample_data(period, cell_id));
      end else if (faults && period == 3 && index == 50) begin
        present(1'b0, TYPE_RESERVED, 7'd9, sample_data(period, 9));
      end else if (index % 16 == 3) begin
        present_config(period * 8 + index / 16);
      end
    end
  endtask

  task automatic run_frames(int frames, bit faults, int run_off, int run_on);
    for (int p = 0; p < frames * PERIODS_PER_FRAME; p++) begin
      for (int c = 0; c < PERIOD_CYCLES; c++) begin
        if (p % PERIODS_PER_FRAME == 0 && c == 256) begin
          int frame;
          frame = p / PERIODS_PER_FRAME;
          run = !(frame >= run_off && frame < run_on);
        end
        drive_traffic(p, c, faults);
        step();
      end
    end
  endtask

  initial begin
    if ($test$plusargs("break_tag")) begin
      tag_lead = TAG_LEAD - 1;
      $display("expecting the tag one cycle late on purpose");
    end
    $display("ENGINES_PER_TILE %0d, frame %0d cycles", ENGINES_PER_TILE, FRAME_CYCLES);
    idle_pins();
    step();
    reset_block(4);

    // Words before the first sof
    $display("cycle %0d: traffic before alignment", cycle);
    for (int i = 0; i < 40; i++) begin
      case (i % 8)
        0: present(1'b0, TYPE_FAMILY0, 7'(i), sample_data(60, i));
        2: present(1'b1, TYPE_RESERVED, 7'(i), sample_data(60, i));
        4: present(1'b0, TYPE_FAMILY1, 7'(i), sample_data(60, i));
        5: present_config(100 + i);
        6: present(1'b0, TYPE_RESERVED, 7'(i), sample_data(60, i));
        default: ;
      endcase
      step();
    end
    run = 1'b1;
    for (int i = 0; i < 37; i++) begin
      step();
    end

    // Traffic with faults, run cleared for fit frames 5 and 6
    run_frames(10, 1'b1, 5, 7);

    // Reset in mid-traffic
    for (int c = 0; c < 300; c++) begin
      drive_traffic(10, c, 1'b0);
      step();
    end
    $display("cycle %0d: reset asserted in mid-traffic", cycle);
    for (int s = 0; s < 4; s++) begin
      $display("ring slot %0d holds %0d arrival bits", s, $countones(dut.u_unpacker.arrival[s]));
      if (dut.u_unpacker.arrival[s] == '0) begin
        fail($sformatf("ring slot %0d empty before the reset", s));
      end
    end
    drive_traffic(10, 300, 1'b0);
    reset_block(4);
    for (int i = 0; i < 123; i++) begin
      drive_traffic(11, 301 + i, 1'b0);
      step();
    end
    run_frames(4, 1'b0, 100, 100);

    $display("configuration words %0d, writes %0d", count_cfg, count_write);
    $display("pulses: align %0d, spacing %0d, duplicate %0d, type %0d", count_align, count_spacing,
             count_duplicate, count_type);
    $display("window words %0d, tags %0d, incomplete windows %0d", count_word, count_tag, count_incomplete);
    $display("arrival bits clear after %0d reset cycles", count_reset_clear);
    if (count_align == 0 || count_spacing == 0 || count_duplicate == 0 || count_type == 0 || count_tag == 0
        || count_incomplete == 0 || count_reset_clear == 0) begin
      fail("a case was not exercised");
    end
    if (errors == 0) begin
      $display("PASS ctp_ingest_tb");
    end else begin
      $display("FAIL ctp_ingest_tb: %0d errors", errors);
      $error("ctp_ingest_tb failed");
    end
    $finish;
  end

endmodule
