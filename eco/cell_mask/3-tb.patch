diff -ruN a/tb/ctp_tb.sv b/tb/ctp_tb.sv
--- a/tb/ctp_tb.sv
+++ b/tb/ctp_tb.sv
@@ -104,6 +104,7 @@
   int           noise_amplitude;
   int           reordered [int];
   port_word_t   overrides [longint];
+  bit           placed [longint];
   port_word_t   config_queue [$];
   longint       flood_until;
   int           pedestal [CELLS];
@@ -128,6 +129,7 @@
   int     config_count [5];
   int     align_error_count;
   int     tag_counter;
+  int     notes_allowed;
 
   // fit stream model, run PORT_LAG cycles behind the pins
   fit_sample_t  fit_history [16];
@@ -210,7 +212,7 @@
   task automatic finish_bench();
     finished = 1;
     repeat (PORT_LAG + 2) @(tick);
-    if (model.notes > 0) begin
+    if (model.notes > notes_allowed) begin
       bench_fail($sformatf("the model reported %0d timing notes", model.notes));
     end
     $display("test %s: %0d cycles, %0d records, %0d answers, %0d summaries, %0d drops, %0d check failures",
@@ -491,7 +493,8 @@
       if (address == REG_CONTROL) begin
         return !near(at, 0, QUIET_GUARD, 2);
       end
-      if (address >= REG_RING_THRESHOLD && address <= REG_PAIR_THRESHOLD) begin
+      if ((address >= REG_RING_THRESHOLD && address <= REG_PAIR_THRESHOLD)
+          || (address >= CELL_MASK_ADDRESS && address < CELL_MASK_ADDRESS + CELL_MASK_WORDS)) begin
         return !near(at, FIRST_MAP_WRITE, QUIET_GUARD, 2);
       end
       if (address >= REG_ERR_ALIGN && address <= REG_ERR_FIFO_DROP) begin
@@ -736,7 +739,7 @@
       align_error_count++;
     end
     if (result.outcome == WORD_CONFIG) begin
-      if (!access_is_quiet(cycle, smp_data)) begin
+      if (!access_is_quiet(cycle, smp_data) && !placed.exists(cycle)) begin
         bench_fail($sformatf("configuration word 0x%04h lands in an undecided window",
                              smp_data[15:0]));
       end
@@ -747,6 +750,12 @@
 
     // summary port
     expected_valid = model.sum_expected(cycle, expected_sum);
+    if (expected_valid && sum_valid === 1'b1 && sum_data !== expected_sum
+        && model.sum_choice(cycle, sum_data)) begin
+      $display("cycle %0d: summary of frame %0d takes another outcome that the interface allows", cycle,
+               sum_data[14:0]);
+      expected_sum = sum_data;
+    end
     if (cycle > unchecked_until) begin
       if (sum_valid !== expected_valid) begin
         fail($sformatf("sum_valid %0b, expected %0b (%s)", sum_valid, expected_valid,
@@ -1122,7 +1131,7 @@
     expect_register(REG_PAIR_THRESHOLD, 48'hFFFFF, "PAIR_THRESHOLD");
     expect_register(REG_STATUS, 48'h2, "STATUS");
     expect_errors(0, 0, 0, 0, 0, 0, 0);
-    unmapped = '{8'h0B, 8'h0F, 8'h17, 8'h80, 8'hFF};
+    unmapped = '{8'h0E, 8'h0F, 8'h17, 8'h80, 8'hFF};
     foreach (unmapped[i]) begin
       expect_register(unmapped[i], 48'h0, "unmapped address");
     end
@@ -1146,10 +1155,10 @@
 
     // read-only and unmapped registers ignore writes
     write_register(REG_STATUS, 48'hFFFF_FFFF_FFFF);
-    write_register(8'h0B, 48'hFFFF_FFFF_FFFF);
+    write_register(8'h0E, 48'hFFFF_FFFF_FFFF);
     write_register(8'h17, 48'hFFFF_FFFF_FFFF);
     expect_register(REG_STATUS, 48'h2, "STATUS after a write");
-    expect_register(8'h0B, 48'h0, "unmapped address after a write");
+    expect_register(8'h0E, 48'h0, "unmapped address after a write");
     expect_register(8'h17, 48'h0, "unmapped address after a write");
 
     say("error counter clear on write");
@@ -2202,6 +2211,378 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // Cell mask
+
+  function automatic logic [47:0] mask_register(logic [CELLS-1:0] mask, int index);
+    logic [47:0] value;
+    value = '0;
+    for (int i = 0; i < CELL_MASK_WORD_BITS; i++) begin
+      if (CELL_MASK_WORD_BITS * index + i < CELLS) begin
+        value[i] = mask[CELL_MASK_WORD_BITS * index + i];
+      end
+    end
+    return value;
+  endfunction
+
+  task automatic write_mask(logic [CELLS-1:0] mask);
+    for (int k = 0; k < CELL_MASK_WORDS; k++) begin
+      write_register(CELL_MASK_ADDRESS + k, mask_register(mask, k));
+    end
+  endtask
+
+  task automatic expect_mask(logic [CELLS-1:0] mask, string what);
+    for (int k = 0; k < CELL_MASK_WORDS; k++) begin
+      expect_register(CELL_MASK_ADDRESS + k, mask_register(mask, k), $sformatf("CELL_MASK_%0d %s", k, what));
+    end
+  endtask
+
+  // Present a word in an exact cycle, also one whose outcome the interface leaves open.
+  function automatic void place_word(longint at, port_word_t word);
+    if (at <= cycle || overrides.exists(at)
+        || (hub_running && at >= hub_origin && (at - hub_origin) % 4 == 0)) begin
+      bench_fail($sformatf("cycle %0d is not free for a placed word", at));
+    end
+    overrides[at] = word;
+    placed[at] = 1;
+  endfunction
+
+  // Wait for the answer of a placed read and compare it.
+  task automatic expect_answer(int seen, int tag, logic [47:0] expected, string what);
+    int waited;
+    waited = 0;
+    while (answers_seen == seen && waited < READ_TIMEOUT) begin
+      @(tick);
+      waited++;
+    end
+    wait_cycles(20);
+    check(answers_seen == seen + 1, $sformatf("%s: %0d answers, expected 1", what, answers_seen - seen));
+    check(last_answer_tag == 8'(tag) && last_answer_value === expected,
+          $sformatf("%s: answer tag 0x%02h value 0x%0h, expected tag 0x%02h value 0x%0h", what,
+                    last_answer_tag, last_answer_value, tag, expected));
+  endtask
+
+  // Hold reset for its minimum of 4 cycles, timed so that R+1 to R+3 fall between sample words.
+  task automatic reset_between_words(output longint released);
+    while ((cycle + 5 - hub_origin) % 4 != 0) begin
+      @(tick);
+    end
+    reset_pin = 0;
+    wait_cycles(4);
+    reset_pin = 1;
+    released = cycle + 1;
+  endtask
+
+  function automatic longint copy_cycle(int frame);
+    return frame_start(frame + 1) + COPY_PHASE;
+  endfunction
+
+  function automatic copy_state_t frame_settings(ctp_frame frame);
+    copy_state_t state;
+    for (int r = 0; r < RINGS; r++) begin
+      state.ring[r] = frame.ring_threshold[r];
+    end
+    state.pair = frame.pair_threshold;
+    state.mask = frame.mask;
+    return state;
+  endfunction
+
+  task automatic test_mask();
+    int ring [RINGS];
+    int pair;
+    int lanes [8];
+    bit is_hit [CELLS];
+    int energy [CELLS];
+    int hits [$];
+    int hit_min;
+    int quiet_max;
+    int wrap_threshold;
+    int outer_threshold;
+    int near_sum;
+    int far_sum;
+    int ring_sum;
+    int masked_hits;
+    logic [CELLS-1:0] wrap_mask;
+    logic [CELLS-1:0] pair_mask;
+    logic [CELLS-1:0] first_mask;
+    logic [CELLS-1:0] ring_mask;
+    logic [CELLS-1:0] last_mask;
+    logic [63:0] outcomes [$];
+    summary_t other;
+    summary_t summary [7];
+    ctp_frame frame;
+    longint at;
+    longint released;
+    int seen;
+    int tag;
+
+    say("cell mask");
+    noise_amplitude = 0;
+
+    // hits: a cluster across the phi wrap, sectors (0, 0) and (3, 4) of pair 0, all of ring 7
+    hits = '{62, 63, 48, 0, 1, 16, 17, 104, 105, 87};
+    for (int p = 0; p < COLUMNS; p++) begin
+      hits.push_back(cell_at(7, p));
+    end
+    for (int c = 0; c < CELLS; c++) begin
+      is_hit[c] = 0;
+    end
+    foreach (hits[i]) begin
+      is_hit[hits[i]] = 1;
+    end
+
+    // give every period of a cell the same word, so that every frame fits alike, and lift
+    // sector (0, 0) above sector (3, 4)
+    hit_min = ENERGY_MAX;
+    quiet_max = 0;
+    for (int c = 0; c < CELLS; c++) begin
+      window_t window;
+      int height;
+      height = (c == 0 || c == 1 || c == 16 || c == 17) ? 2400 : 1200;
+      for (int k = 0; k < 8; k++) begin
+        lanes[k] = (is_hit[c] && k >= 5) ? height + 11 * c : 200;
+        window[k] = 12'(lanes[k]);
+        window[8 + k] = 12'(lanes[k]);
+      end
+      for (int p = 0; p < PLAN_PERIODS; p++) begin
+        set_word(c, p, lanes, 0);
+      end
+      energy[c] = fit_cell(window, 1, 0, pulse_table).energy;
+      if (is_hit[c] && energy[c] < hit_min) begin
+        hit_min = energy[c];
+      end
+      if (!is_hit[c] && energy[c] > quiet_max) begin
+        quiet_max = energy[c];
+      end
+    end
+    intend(quiet_max < hit_min, "hit cells above every other cell in energy");
+
+    // thresholds between the two groups, and the raised ones for rings 3 and 6
+    for (int r = 0; r < RINGS; r++) begin
+      ring[r] = (hit_min + quiet_max + 1) / 2;
+    end
+    wrap_threshold = 0;
+    foreach (hits[i]) begin
+      if (hits[i] / COLUMNS == 3 && energy[hits[i]] >= wrap_threshold) begin
+        wrap_threshold = energy[hits[i]] + 1;
+      end
+    end
+    outer_threshold = (energy[104] > energy[105] ? energy[104] : energy[105]) + 1;
+    near_sum = energy[0] + energy[1] + energy[16] + energy[17];
+    far_sum = energy[104] + energy[105] + energy[120] + energy[121];
+    pair = (near_sum < far_sum) ? near_sum : far_sum;
+    intend(far_sum - energy[121] < pair, "cell 121 masked takes sector (3, 4) below the pair threshold");
+    ring_sum = 0;
+    for (int p = 0; p < COLUMNS; p++) begin
+      ring_sum += energy[cell_at(7, p)];
+    end
+
+    // masks: cell 63 in CELL_MASK_1, cell 121 in CELL_MASK_2, the first record's cell 0 with cell 17
+    // in CELL_MASK_0, ring 7 in the top half of CELL_MASK_2, and one cell in each register
+    wrap_mask = '0;
+    wrap_mask[63] = 1;
+    pair_mask = '0;
+    pair_mask[121] = 1;
+    first_mask = '0;
+    first_mask[0] = 1;
+    first_mask[17] = 1;
+    ring_mask = '0;
+    for (int p = 0; p < COLUMNS; p++) begin
+      ring_mask[cell_at(7, p)] = 1;
+    end
+    last_mask = '0;
+    last_mask[47] = 1;
+    last_mask[48] = 1;
+    last_mask[127] = 1;
+
+    say("mask registers after reset, a read in the first accepting cycle");
+    reset_block(4);
+    seen = answers_seen;
+    tag = next_tag();
+    place_word(cycle + 1, config_packet(0, 0, 0, 0, CELL_MASK_ADDRESS + 2, tag, '0));
+    expect_answer(seen, tag, 48'h0, "CELL_MASK_2 read in the first accepting cycle after reset");
+    expect_mask('0, "after reset");
+
+    say("every mask bit written, unused bits read 0");
+    write_mask('1);
+    expect_register(CELL_MASK_ADDRESS, 48'hFFFF_FFFF_FFFF, "CELL_MASK_0 all ones");
+    expect_register(CELL_MASK_ADDRESS + 1, 48'hFFFF_FFFF_FFFF, "CELL_MASK_1 all ones");
+    expect_register(CELL_MASK_ADDRESS + 2, 48'h0000_FFFF_FFFF, "CELL_MASK_2 all ones");
+    write_mask('0);
+    expect_mask('0, "cleared");
+
+    // start the block
+    load_coefficients(pulse_table);
+    calibrate_answers();
+    set_thresholds(ring, pair);
+    set_run(1);
+    wait_config_sent();
+    start_hub(cycle + 8);
+    wait_cycles(9);
+    check(model.aligned(), "block did not align on the first smp_sof");
+    say($sformatf("aligned, frame 0 starts at cycle %0d", frame_start(0)));
+
+    // Drop the newer word of slot 1 of every engine in frame 7. Each flagged record then
+    // follows a fitted slot, and leaves before the reset in frame 8.
+    for (int engine = 0; engine < ENGINES; engine++) begin
+      overrides[hub_cycle(window_period(0, 7), CELLS_PER_TILE * (engine / ENGINES_PER_TILE)
+                          + CELLS_PER_ENGINE * (engine % ENGINES_PER_TILE) + 1)] = idle_word();
+    end
+
+    // frame 2 takes a write 8 cycles ahead of its copy, and not one in the copy's cycle
+    wait_until(copy_cycle(2) - 30);
+    say("mask writes 8 cycles before the copy of frame 2 and in its cycle");
+    place_word(copy_cycle(2) - GUARD_CYCLES,
+               config_packet(1, 0, 0, 0, CELL_MASK_ADDRESS + 1, next_tag(), mask_register(wrap_mask, 1)));
+    place_word(copy_cycle(2), config_packet(1, 0, 0, 0, CELL_MASK_ADDRESS + 2, next_tag(),
+                                            mask_register(pair_mask, 2)));
+    wait_until(copy_cycle(2) + 4);
+    expect_register(CELL_MASK_ADDRESS + 2, mask_register(pair_mask, 2), "CELL_MASK_2 after a write in the copy cycle");
+    expect_register(CELL_MASK_ADDRESS + 1, mask_register(wrap_mask, 1), "CELL_MASK_1");
+
+    // frame 3 may take either, but one whole mask with one whole threshold set
+    wait_until(copy_cycle(3) - 30);
+    say("mask and ring 3 threshold written 3 cycles and 1 cycle before the copy of frame 3");
+    notes_allowed = 2;
+    place_word(copy_cycle(3) - 3, config_packet(1, 0, 0, 0, CELL_MASK_ADDRESS, next_tag(),
+                                                mask_register(first_mask, 0)));
+    place_word(copy_cycle(3) - 1, config_packet(1, 0, 0, 0, REG_RING_THRESHOLD + 3, next_tag(),
+                                                48'(wrap_threshold)));
+    wait_until(copy_cycle(3) + 4);
+    expect_register(CELL_MASK_ADDRESS, mask_register(first_mask, 0), "CELL_MASK_0 after a write next to the copy");
+
+    // one read outstanding, a second rejected
+    wait_until(copy_cycle(4) + 40);
+    say("mask read while another read is outstanding");
+    at = cycle + 8;
+    while ((at - hub_origin) % 4 != 1) begin
+      at++;
+    end
+    seen = answers_seen;
+    tag = next_tag();
+    place_word(at, config_packet(0, 0, 0, 0, CELL_MASK_ADDRESS + 1, tag, '0));
+    place_word(at + 1, config_packet(0, 0, 0, 0, CELL_MASK_ADDRESS, next_tag(), '0));
+    expect_answer(seen, tag, mask_register(wrap_mask, 1), "CELL_MASK_1 read ahead of a rejected read");
+    intend(config_count[int'(CFG_READ_REJECTED)] == 1, "second read rejected while the first waits");
+    expect_register(REG_ERR_READ, 48'h1, "ERR_READ after a read against an outstanding read");
+    write_register(REG_ERR_READ, 48'h0);
+
+    // ring 7 masked in frame 5 and cleared in frame 6, ring 6 raised so that ring 7 counts as a full ring
+    say("every cell of ring 7 masked in frame 5, no mask in frame 6");
+    write_mask(ring_mask);
+    write_register(REG_RING_THRESHOLD + 3, 48'(ring[3]));
+    write_register(REG_RING_THRESHOLD + 6, 48'(outer_threshold));
+    wait_config_sent();
+    intend(cycle < copy_cycle(5) - QUIET_GUARD, "frame 5 settings written ahead of its copy");
+    wait_until(copy_cycle(5) + 20);
+    write_mask('0);
+    wait_config_sent();
+    wait_until(copy_cycle(6) + 20);
+    write_mask(last_mask);
+    wait_config_sent();
+    wait_frame(8, SNAPSHOT_CYCLE - FRAME_CYCLES + SUMMARY_LATENCY + 8);
+
+    // frame settings as planned
+    for (int f = 1; f <= 6; f++) begin
+      int index;
+      index = summary_index(f);
+      check(index >= 0, $sformatf("no summary for frame %0d", f));
+      if (index >= 0) begin
+        summary[f] = summaries_seen[index].summary;
+      end
+    end
+    frame = find_frame(1);
+    intend(frame != null && frame.mask == '0, "frame 1 unmasked");
+    frame = find_frame(2);
+    intend(frame != null && frame.mask == wrap_mask, "frame 2 takes only the write 8 cycles ahead");
+    frame = find_frame(4);
+    intend(frame != null && frame.mask == (wrap_mask | pair_mask | first_mask)
+           && frame.ring_threshold[3] == wrap_threshold, "frame 4 takes every earlier write");
+    frame = find_frame(5);
+    intend(frame != null && frame.mask == ring_mask, "frame 5 masks ring 7");
+    frame = find_frame(6);
+    intend(frame != null && frame.mask == '0, "frame 6 unmasked");
+
+    // summaries of the cases
+    intend(summary[1].pair[0] && summary[2].pair[0], "pair 0 set in frames 1 and 2");
+    intend(summary[2].count == summary[1].count + 1, "masked cell 63 splits the cluster across the phi wrap");
+    intend(!summary[4].pair[0], "masked cell 121 clears pair 0");
+    intend(summary[6].count == summary[5].count + 1 && summary[6].total == summary[5].total + ring_sum,
+           "masked ring 7 counts in no cluster and no total");
+
+    // frame 3: each prefix of the two writes gives its own summary, and the port showed one of them
+    frame = find_frame(3);
+    if (frame != null) begin
+      intend(frame.choices.size() == 2, "two writes close to the copy of frame 3");
+      foreach (frame.choices[n]) begin
+        other = model.choice_summary(frame, frame.choices[n]);
+        outcomes.push_back(other.data);
+      end
+      other = model.choice_summary(frame, frame_settings(frame));
+      outcomes.push_back(other.data);
+      intend(outcomes.size() == 3 && outcomes[0] != outcomes[1] && outcomes[1] != outcomes[2]
+             && outcomes[0] != outcomes[2], "three different outcomes for frame 3");
+      foreach (outcomes[n]) begin
+        if (outcomes[n] == summary[3].data) begin
+          say($sformatf("frame 3 took %0d of the 2 writes next to its copy", n));
+        end
+      end
+    end else begin
+      bench_fail("frame 3 not fitted");
+    end
+
+    // records of masked cells that would be hits, all compared on the fit stream
+    masked_hits = 0;
+    for (int f = 2; f <= 5; f++) begin
+      frame = find_frame(f);
+      if (frame == null) begin
+        continue;
+      end
+      foreach (frame.records[i]) begin
+        fit_result_t fit;
+        fit = frame.records[i].fit;
+        if (frame.mask[fit.cell_number] && !fit.flag_window && !fit.flag_amp
+            && fit.energy >= frame.ring_threshold[fit.cell_number / COLUMNS]) begin
+          masked_hits++;
+        end
+      end
+    end
+    intend(masked_hits >= 20, $sformatf("%0d records of masked cells above their threshold", masked_hits));
+    check(records_seen >= 7 * CELLS, $sformatf("%0d records of frames 0 to 6 delivered", records_seen));
+    expect_mask(last_mask, "before the reset");
+    frame = find_frame(7);
+    if (frame != null) begin
+      foreach (frame.records[i]) begin
+        intend(frame.records[i].fit.flag_window == (frame.records[i].slot == 1),
+               $sformatf("frame 7 cell %0d flagged only in slot 1", frame.records[i].fit.cell_number));
+      end
+    end else begin
+      bench_fail("frame 7 not fitted");
+    end
+    wait_frame(8, COPY_PHASE + 2 * SLOT_CYCLES + 10);
+
+    say("reset in mid-frame, mask write in the first accepting cycle");
+    reset_between_words(released);
+    seen = answers_seen;
+    tag = next_tag();
+    place_word(released + 1, config_packet(1, 0, 0, 0, CELL_MASK_ADDRESS, next_tag(), 48'hFFFF_FFFF_FFFF));
+    place_word(released + 2, config_packet(1, 0, 0, 0, CELL_MASK_ADDRESS + 1, next_tag(), 48'h1234_5678_9ABC));
+    place_word(released + 3, config_packet(0, 0, 0, 0, CELL_MASK_ADDRESS + 1, tag, '0));
+    expect_answer(seen, tag, 48'h1234_5678_9ABC, "CELL_MASK_1 written in the first accepting cycle");
+    expect_register(CELL_MASK_ADDRESS, 48'h0, "CELL_MASK_0 after reset and an early write");
+    expect_register(CELL_MASK_ADDRESS + 2, 48'h0, "CELL_MASK_2 after reset");
+
+    say("second reset, mask read in the first accepting cycle");
+    reset_between_words(released);
+    seen = answers_seen;
+    tag = next_tag();
+    place_word(released + 2, config_packet(0, 0, 0, 0, CELL_MASK_ADDRESS + 1, tag, '0));
+    expect_answer(seen, tag, 48'h0, "CELL_MASK_1 read in the first accepting cycle");
+    expect_mask('0, "after the second reset");
+    expect_errors(0, 0, 0, 0, 0, 0, 0);
+    intend(model.notes == notes_allowed, "the model noted both writes next to the copy of frame 3");
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Main
 
   initial begin
@@ -2248,6 +2629,7 @@
     ready_low_max = 32;
     ready_long_low = 0;
     align_error_count = 0;
+    notes_allowed = 0;
     tag_counter = 0;
     for (int i = 0; i < 16; i++) begin
       fit_history[i] = '{valid: 0, data: '0, ready: 0, checked: 0, reset_edge: 0};
@@ -2280,6 +2662,9 @@
     if (test_name == "reset") begin
       watchdog_cycles = 11000;
     end
+    if (test_name == "mask") begin
+      watchdog_cycles = 12000;
+    end
 
     // end the run even if the clock stops
     fork
@@ -2297,7 +2682,7 @@
   initial begin
     @(tick);
     if (!(test_name inside {"workload", "config", "errors", "backpressure", "bins", "cluster", "reset",
-                            "align", "thresholds", "runstop", "midconfig"})) begin
+                            "align", "thresholds", "runstop", "midconfig", "mask"})) begin
       bench_fail($sformatf("unknown test %s", test_name));
       finish_bench();
     end
@@ -2390,5 +2775,13 @@
       finish_bench();
     end
   end
+
+  initial begin
+    @(tick);
+    if (test_name == "mask") begin
+      test_mask();
+      finish_bench();
+    end
+  end
 
 endmodule
diff -ruN a/tb/run.sh b/tb/run.sh
--- a/tb/run.sh
+++ b/tb/run.sh
@@ -10,7 +10,7 @@
 period=6.666
 sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
 cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
-tests=(workload config errors backpressure bins cluster reset align thresholds runstop midconfig)
+tests=(workload config errors backpressure bins cluster reset align thresholds runstop midconfig mask)
 if [[ $# -gt 0 ]]; then
   tests=("$@")
 fi
@@ -86,24 +86,32 @@
 # Workload and run stop in four states, and the reset test from a random start state.
 # The random start takes options of the simulator's own, so it runs only where the make
 # include names them.
+# A patched copy of the sources has no tools/, so TOOLS_MK can name the checkout's make include.
+tools_mk=${TOOLS_MK:-$root/tools/tools.mk}
 tool_variable() {
-  make -s -f "$root/tools/tools.mk" --eval "print-variable: ; @echo \$($1)" print-variable
+  make -s -f "$tools_mk" --eval "print-variable: ; @echo \$($1)" print-variable
 }
-simulator=$(tool_variable SIM_RUN)
-random_start=$(tool_variable SIM_RANDOM_START)
-mkdir -p "$build/simulator"
-for test in workload runstop; do
-  run_test "simulator test=$test" "$build/simulator/$test.log" \
-    bash -c "cd '$build/simulator' && $simulator -f '$build/sources.f' --top ctp_tb \
-      +test=$test +seed=$seed +period_ns=$period"
-done
-if [[ -n $random_start ]]; then
-  run_test "simulator test=reset random start" "$build/simulator/reset.log" \
-    bash -c "cd '$build/simulator' && $simulator $random_start -f '$build/sources.f' --top ctp_tb \
-      +test=reset +seed=$seed +period_ns=$period"
+if [[ -f $tools_mk ]]; then
+  simulator=$(tool_variable SIM_RUN)
+  random_start=$(tool_variable SIM_RANDOM_START)
+  mkdir -p "$build/simulator"
+  for test in workload runstop; do
+    run_test "simulator test=$test" "$build/simulator/$test.log" \
+      bash -c "cd '$build/simulator' && $simulator -f '$build/sources.f' --top ctp_tb \
+        +test=$test +seed=$seed +period_ns=$period"
+  done
+  if [[ -n $random_start ]]; then
+    run_test "simulator test=reset random start" "$build/simulator/reset.log" \
+      bash -c "cd '$build/simulator' && $simulator $random_start -f '$build/sources.f' --top ctp_tb \
+        +test=reset +seed=$seed +period_ns=$period"
+  else
+    echo "not run: reset from a random start, because $tools_mk defines no SIM_RANDOM_START"
+    results+=("$(printf '%-34s %8s  %s' "simulator test=reset random start" "-" "NOT RUN")")
+  fi
 else
-  echo "not run: reset from a random start, because tools/tools.mk defines no SIM_RANDOM_START"
-  results+=("$(printf '%-34s %8s  %s' "simulator test=reset random start" "-" "NOT RUN")")
+  echo "not run: the simulator runs, because $tools_mk does not exist (set TOOLS_MK)"
+  results+=("$(printf '%-34s %8s  %s' "simulator runs" "-" "NOT RUN")")
+  failed=1
 fi
 
 echo
diff -ruN a/tests/unit/ctp_back_tb.sv b/tests/unit/ctp_back_tb.sv
--- a/tests/unit/ctp_back_tb.sv
+++ b/tests/unit/ctp_back_tb.sv
@@ -36,6 +36,9 @@
   logic [PAIR_THRESHOLD_BITS-1:0]       threshold_data = '0;
   logic [RINGS*RING_THRESHOLD_BITS-1:0] ring_shadow;
   logic [PAIR_THRESHOLD_BITS-1:0]       pair_shadow;
+  logic [2:0]                           mask_write = '0;
+  logic [47:0]                          mask_data = '0;
+  logic [CELLS-1:0]                     mask_shadow;
   logic                                 aligned = 1'b0;
   logic [10:0]                          frame_cycle = '0;
   logic [15:0]                          frame_number = '0;
@@ -64,6 +67,9 @@
     .threshold_data(threshold_data),
     .ring_shadow(ring_shadow),
     .pair_shadow(pair_shadow),
+    .mask_write(mask_write),
+    .mask_data(mask_data),
+    .mask_shadow(mask_shadow),
     .aligned(aligned),
     .frame_cycle(frame_cycle),
     .frame_number(frame_number),
@@ -213,6 +219,8 @@
   int  model_shadow [RINGS + 1];
   int  model_active [RINGS];
   int  model_bank_pair [2];
+  logic [CELLS-1:0] model_mask_shadow;
+  logic [CELLS-1:0] model_mask_active;
   bit  frame_hit [FRAMES][CELLS];
   int  frame_energy [FRAMES][CELLS];
   int  frame_pair [FRAMES];
@@ -343,6 +351,12 @@
     bit  flagged;
     bit  hit;
 
+    // Mask shadows as written up to the last cycle
+    if (mask_shadow !== model_mask_shadow) begin
+      $error("cycle %0d: mask_shadow %h, expected %h", now, mask_shadow, model_mask_shadow);
+      errors++;
+    end
+
     // Frame timer, one cycle behind the pins
     since = now - 1 - BASE;
     aligned = since >= 0;
@@ -351,6 +365,7 @@
 
     record_valid = 0;
     threshold_write = 0;
+    mask_write = '0;
 
     // Records of fit frame f arrive from frame f+1 on
     for (int candidate = 0; candidate < 2; candidate++) begin
@@ -382,6 +397,7 @@
         end
         model_bank_pair[(FRAME_OFFSET + frame_index) % 2] = model_shadow[RINGS];
         frame_pair[frame_index] = model_shadow[RINGS];
+        model_mask_active = model_mask_shadow;
       end
 
       if (frame_index < DIRECTED) begin
@@ -399,7 +415,7 @@
         end
         flagged = $urandom_range(0, 19) == 0;
       end
-      hit = !flagged && energy >= model_active[ring];
+      hit = !flagged && energy >= model_active[ring] && !model_mask_active[c];
 
       record_valid = 1;
       record_cell = 7'(c);
@@ -442,6 +458,38 @@
       model_shadow[threshold_index] = threshold_index == 4'(RINGS) ? int'(threshold_data)
                                                                    : int'(threshold_data[RING_THRESHOLD_BITS-1:0]);
     end
+
+    // Mask ring 7 in frame 8 with bits 47:32 of the third register set, which it drops
+    if (now == BASE + 9 * FRAME_CYCLES + 100) begin
+      mask_write = 3'b100;
+      mask_data = 48'hA5C3_FFFF_0000;
+    end
+
+    // Mask cell 106 of pair 1 in the first-record cycle of frame 9, so from frame 10 on
+    if (now == BASE + 10 * FRAME_CYCLES + SLOT_OFFSET + MAP_WRITE_LATENCY) begin
+      mask_write = 3'b100;
+      mask_data = 48'h0000_0000_0400;
+    end
+
+    // Mask cell 14 of pair 7 one cycle before the first record of frame 10, which takes it
+    if (now == BASE + 11 * FRAME_CYCLES + SLOT_OFFSET + MAP_WRITE_LATENCY - 1) begin
+      mask_write = 3'b001;
+      mask_data = 48'h0000_0000_4000;
+    end
+
+    // Clear every mask register before the random frames
+    if (now >= BASE + 12 * FRAME_CYCLES + 300 && now < BASE + 12 * FRAME_CYCLES + 303) begin
+      mask_write = 3'(1 << (now - (BASE + 12 * FRAME_CYCLES + 300)));
+      mask_data = 48'h0;
+    end
+
+    for (int r = 0; r < 3; r++) begin
+      if (mask_write[r]) begin
+        for (int i = 0; i < 48 && 48 * r + i < CELLS; i++) begin
+          model_mask_shadow[48 * r + i] = mask_data[i];
+        end
+      end
+    end
   endtask
 
   // Check one cycle of the summary port
@@ -701,6 +749,8 @@
     for (int r = 0; r < RINGS; r++) begin
       model_active[r] = model_shadow[r];
     end
+    model_mask_shadow = '0;
+    model_mask_active = '0;
     for (int f = 0; f < FRAMES; f++) begin
       frame_written[f] = 0;
       frame_pair[f] = 0;
@@ -719,8 +769,8 @@
     fifo_rst_n = 1;
     @(negedge clk);
 
-    if (ring_shadow !== {RINGS{18'h3FFFF}} || pair_shadow !== 20'hFFFFF) begin
-      $error("threshold reset values wrong: %h %h", ring_shadow, pair_shadow);
+    if (ring_shadow !== {RINGS{18'h3FFFF}} || pair_shadow !== 20'hFFFFF || mask_shadow !== '0) begin
+      $error("threshold or mask reset values wrong: %h %h %h", ring_shadow, pair_shadow, mask_shadow);
       errors++;
     end
     if (sum_valid !== 1'b0 || sum_data !== 64'd0 || fit_valid !== 1'b0 || fit_data !== 64'd0) begin
diff -ruN a/tests/unit/run_back.sh b/tests/unit/run_back.sh
--- a/tests/unit/run_back.sh
+++ b/tests/unit/run_back.sh
@@ -11,6 +11,7 @@
 sources=(
   "$rtl/ctp_pkg.sv"
   "$rtl/ctp_clock_gate.sv"
+  "$rtl/ctp_cell_mask.sv"
   "$rtl/ctp_cell_map.sv"
   "$rtl/ctp_cluster_net.sv"
   "$rtl/ctp_summary.sv"
