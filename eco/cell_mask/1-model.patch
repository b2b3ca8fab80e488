diff -ruN a/model/ctp_model_pkg.sv b/model/ctp_model_pkg.sv
--- a/model/ctp_model_pkg.sv
+++ b/model/ctp_model_pkg.sv
@@ -94,6 +94,13 @@
     summary_t    summary;
   } summary_expect_t;
 
+  // shadow settings that a frame's copy takes
+  typedef struct {
+    int               ring [RINGS];
+    int               pair;
+    logic [CELLS-1:0] mask;
+  } copy_state_t;
+
   // model constants
   localparam int MAX_ITERATIONS = 3;
   localparam int ENERGY_MAX = (1 << ENERGY_BITS) - 1;
@@ -111,6 +118,11 @@
   localparam int SAMPLE_SPACING = 4;
   localparam int FIRST_MAP_WRITE = SLOT_OFFSET + MAP_WRITE_LATENCY;
 
+  // cell mask registers, from release 1.1
+  localparam int CELL_MASK_ADDRESS = 8'h0B;
+  localparam int CELL_MASK_WORDS = 3;
+  localparam int CELL_MASK_WORD_BITS = 48;
+
   // A register write presented in cycle t takes effect somewhere in t+1 to t+8.
   // Accesses that close to an edge they depend on are reported as notes,
   // because either outcome is allowed there.
@@ -553,6 +565,8 @@
     int              bank;
     int              ring_threshold [RINGS];
     int              pair_threshold;
+    logic [CELLS-1:0] mask;
+    copy_state_t     choices [$];
     record_expect_t  records [$];
     bit              hit [CELLS];
     int              energy [CELLS];
@@ -580,6 +594,9 @@
     ctp_frame        frames [$];
     int              notes;
 
+    // other summaries that a write close to a copy allows
+    summary_expect_t sum_choices [$];
+
     // items still expected when the last reset came
     record_expect_t  flushed_fits [$];
     answer_expect_t  flushed_answers [$];
@@ -604,6 +621,8 @@
     int          ring_shadow [RINGS];
     int          ring_active [RINGS];
     int          pair_shadow;
+    logic [CELLS-1:0] mask_shadow;
+    logic [CELLS-1:0] mask_active;
     int          errors [ERR_COUNTERS];
     longint      error_event_cycle [ERR_COUNTERS];
     longint      error_read_cycle [ERR_COUNTERS];
@@ -615,6 +634,8 @@
     int          next_frame;
     bit          run_active [int];
     ctp_frame    open_frames [int];
+    copy_state_t copy_choices [$];
+    longint      choice_copy_cycle;
     event_t      events [$];
     int          bank_frame [2];
     longint      bank_complete_cycle [2];
@@ -684,6 +705,11 @@
       events.delete();
       bank_frame = '{-1, -1};
       bank_complete_cycle = '{-1, -1};
+      mask_shadow = '0;
+      mask_active = '0;
+      copy_choices.delete();
+      choice_copy_cycle = -1;
+      sum_choices.delete();
       fits.delete();
       answers.delete();
       summaries.delete();
@@ -887,15 +913,80 @@
       end
     endfunction
 
-    // copy thresholds and fit the whole frame
+    // shadow settings as the next copy would take them
+    function copy_state_t shadow_state();
+      copy_state_t state;
+      for (int r = 0; r < RINGS; r++) begin
+        state.ring[r] = ring_shadow[r];
+      end
+      state.pair = pair_shadow;
+      state.mask = mask_shadow;
+      return state;
+    endfunction
+
+    // cycle of the next threshold and mask copy
+    function longint next_copy(longint cycle);
+      longint distance;
+      distance = (align_cycle + FIRST_MAP_WRITE - cycle) % FRAME_CYCLES;
+      if (distance < 0) begin
+        distance += FRAME_CYCLES;
+      end
+      return cycle + distance;
+    endfunction
+
+    // Keep the settings from before a write that the next copy may still miss. Writes
+    // take effect in order, so the copy takes the settings after some prefix of them.
+    function void keep_choice(longint cycle);
+      if (next_copy(cycle) != choice_copy_cycle) begin
+        copy_choices.delete();
+        choice_copy_cycle = next_copy(cycle);
+      end
+      copy_choices.push_back(shadow_state());
+    endfunction
+
+    // map entry of one record under one set of settings
+    function void map_entry(fit_result_t fit, copy_state_t state, output bit hit, output int energy);
+      bit masked;
+      masked = state.mask[fit.cell_number];
+      energy = masked ? 0 : fit.energy;
+      hit = !masked && !fit.flag_window && !fit.flag_amp
+            && fit.energy >= state.ring[fit.cell_number / COLUMNS];
+    endfunction
+
+    // summary of a fitted frame under other settings
+    function summary_t choice_summary(ctp_frame item, copy_state_t state);
+      bit hit [CELLS];
+      int energy [CELLS];
+      for (int c = 0; c < CELLS; c++) begin
+        hit[c] = 0;
+        energy[c] = 0;
+      end
+      foreach (item.records[i]) begin
+        map_entry(item.records[i].fit, state, hit[item.records[i].fit.cell_number],
+                  energy[item.records[i].fit.cell_number]);
+      end
+      return ctp_calc::cluster(hit, energy, state.pair, item.number);
+    endfunction
+
+    // copy thresholds and mask, and fit the whole frame
     function void first_record(int frame);
       ctp_frame item;
+      copy_state_t state;
       item = open_frames[frame];
+      state = shadow_state();
       for (int r = 0; r < RINGS; r++) begin
         ring_active[r] = ring_shadow[r];
         item.ring_threshold[r] = ring_active[r];
       end
       item.pair_threshold = pair_shadow;
+      mask_active = mask_shadow;
+      item.mask = mask_active;
+      item.choices.delete();
+      if (choice_copy_cycle == item.start_cycle + FIRST_MAP_WRITE) begin
+        item.choices = copy_choices;
+      end
+      copy_choices.delete();
+      choice_copy_cycle = -1;
 
       for (int k = 0; k < CELLS_PER_ENGINE; k++) begin
         for (int e = 0; e < ENGINES_PER_TILE; e++) begin
@@ -918,9 +1009,7 @@
             record.fit.cell_number = cell_index;
             record.fit.parity = frame[0];
             record.data = ctp_calc::pack_fit(record.fit);
-            item.energy[cell_index] = record.fit.energy;
-            item.hit[cell_index] = !record.fit.flag_window && !record.fit.flag_amp
-                             && record.fit.energy >= ring_active[cell_index / COLUMNS];
+            map_entry(record.fit, state, item.hit[cell_index], item.energy[cell_index]);
             item.records.push_back(record);
             fits.push_back(record);
           end
@@ -949,6 +1038,14 @@
       item.summary_sent = 1;
       summaries.push_back(item.summary);
       sum_schedule.push_back(item.summary);
+      foreach (item.choices[n]) begin
+        summary_expect_t other;
+        other = item.summary;
+        other.summary = choice_summary(item, item.choices[n]);
+        if (other.summary.data != item.summary.summary.data) begin
+          sum_choices.push_back(other);
+        end
+      end
     endfunction
 
     // port words
@@ -1114,13 +1211,25 @@
       end else if (address >= REG_RING_THRESHOLD && address < REG_RING_THRESHOLD + RINGS) begin
         if (write_ahead_of(cycle, FIRST_MAP_WRITE)) begin
           note(cycle, "ring threshold written less than 8 cycles before a threshold copy");
+          keep_choice(cycle);
         end
         ring_shadow[address - REG_RING_THRESHOLD] = int'(value[RING_THRESHOLD_BITS-1:0]);
       end else if (address == REG_PAIR_THRESHOLD) begin
         if (write_ahead_of(cycle, FIRST_MAP_WRITE)) begin
           note(cycle, "pair threshold written less than 8 cycles before a threshold copy");
+          keep_choice(cycle);
         end
         pair_shadow = int'(value[PAIR_THRESHOLD_BITS-1:0]);
+      end else if (address >= CELL_MASK_ADDRESS && address < CELL_MASK_ADDRESS + CELL_MASK_WORDS) begin
+        int first;
+        if (write_ahead_of(cycle, FIRST_MAP_WRITE)) begin
+          note(cycle, "cell mask written less than 8 cycles before a mask copy");
+          keep_choice(cycle);
+        end
+        first = CELL_MASK_WORD_BITS * (address - CELL_MASK_ADDRESS);
+        for (int i = 0; i < CELL_MASK_WORD_BITS && first + i < CELLS; i++) begin
+          mask_shadow[first + i] = value[i];
+        end
       end else if (address >= REG_ERR_ALIGN && address <= REG_ERR_FIFO_DROP) begin
         int index;
         index = address - REG_ERR_ALIGN;
@@ -1142,6 +1251,12 @@
         value = 48'(ring_shadow[address - REG_RING_THRESHOLD]);
       end else if (address == REG_PAIR_THRESHOLD) begin
         value = 48'(pair_shadow);
+      end else if (address >= CELL_MASK_ADDRESS && address < CELL_MASK_ADDRESS + CELL_MASK_WORDS) begin
+        int first;
+        first = CELL_MASK_WORD_BITS * (address - CELL_MASK_ADDRESS);
+        for (int i = 0; i < CELL_MASK_WORD_BITS && first + i < CELLS; i++) begin
+          value[i] = mask_shadow[first + i];
+        end
       end else if (address == REG_STATUS) begin
         frame = frame_at(cycle);
         value[0] = is_aligned;
@@ -1179,6 +1294,33 @@
       return 0;
     endfunction
 
+    // Take another outcome that the interface allows for the summary due in this cycle.
+    function bit sum_choice(longint cycle, logic [63:0] seen);
+      while (sum_choices.size() > 0 && sum_choices[0].cycle < cycle) begin
+        void'(sum_choices.pop_front());
+      end
+      if (sum_schedule.size() == 0 || sum_schedule[0].cycle != cycle) begin
+        return 0;
+      end
+      foreach (sum_choices[n]) begin
+        if (sum_choices[n].cycle == cycle && sum_choices[n].summary.data == seen) begin
+          sum_schedule[0] = sum_choices[n];
+          foreach (summaries[i]) begin
+            if (summaries[i].cycle == cycle) begin
+              summaries[i] = sum_choices[n];
+            end
+          end
+          foreach (frames[i]) begin
+            if (frames[i].summary_sent && frames[i].summary.cycle == cycle) begin
+              frames[i].summary = sum_choices[n];
+            end
+          end
+          return 1;
+        end
+      end
+      return 0;
+    endfunction
+
   endclass
 
   // Output FIFO admission, for predicting drops and answer placement. The caller
