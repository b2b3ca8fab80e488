// Reference model self-test

module ctp_model_selftest;

  import ctp_pkg::*;
  import ctp_model_pkg::*;

  // Checks sit in a class so that Verilator does not inline them at every call.
  class model_checks;

    int checks = 0;
    int failures = 0;
    coef_table_t table_simple;

    function void check(string name, longint seen, longint expected);
      checks++;
      if (seen != expected) begin
        failures++;
        $display("FAIL %s: seen %0d (0x%0h), expected %0d (0x%0h)", name, seen, seen, expected, expected);
      end
    endfunction

    // Family 0 gives A = 1024*(x0 - x3) + 512*x5 + 511*x6 + 32767*(x8 + x9),
    // B = 128*(x1 - (bin + 4)*x0) and P = 1024*(x2 - x4) + 512*x7, so a
    // pulse sits at bin x1/x0 - 4. Family 1 halves B, so moves come in smaller steps.
    function coef_table_t simple_coefficients();
      coef_table_t table_out;
      for (int family = 0; family < 2; family++) begin
        for (int bin = 0; bin < 8; bin++) begin
          int gain;
          gain = (family == 0) ? 128 : 64;
          for (int i = 0; i < SAMPLES; i++) begin
            int a;
            int b;
            int p;
            a = 0;
            b = 0;
            p = 0;
            case (i)
              0: begin a = 1024; b = -gain * (bin + 4); end
              1: b = gain;
              2: p = 1024;
              3: a = -1024;
              4: p = -1024;
              5: a = 512;
              6: a = 511;
              7: p = 512;
              8: a = 32767;
              9: a = 32767;
              default: ;
            endcase
            table_out[{family[0], 3'(bin), 4'(i)}] = coef_word(a, b, p);
          end
        end
      end
      return table_out;
    endfunction

    // run one fit case
    task fit_case(string name, int x [10], bit family, bit complete,
                            bit flag_window, bit flag_amp, int bin, int iterations,
                            int fit_time, int energy, int pedestal);
      window_t window;
      fit_result_t fit;
      for (int i = 0; i < SAMPLES; i++) begin
        window[i] = (i < 10) ? sample_t'(x[i]) : '0;
      end
      fit = fit_cell(window, complete, family, table_simple);
      check({name, " flag_window"}, fit.flag_window, flag_window);
      check({name, " flag_amp"}, fit.flag_amp, flag_amp);
      check({name, " bin"}, fit.bin, bin);
      check({name, " iterations"}, fit.iterations, iterations);
      check({name, " time"}, fit.fit_time, fit_time);
      check({name, " energy"}, fit.energy, energy);
      check({name, " pedestal"}, fit.pedestal, pedestal);
      $display("fit %s: bin %0d iterations %0d time %0d energy %0d pedestal %0d", name,
               fit.bin, fit.iterations, fit.fit_time, fit.energy, fit.pedestal);
    endtask

    // run one cluster case
    task cluster_case(string name, int cells [$], int expected_count);
      bit hit [CELLS];
      int energy [CELLS];
      summary_t summary;
      for (int c = 0; c < CELLS; c++) begin
        hit[c] = 0;
        energy[c] = 0;
      end
      foreach (cells[n]) begin
        hit[cells[n]] = 1;
        energy[cells[n]] = 10;
      end
      summary = cluster(hit, energy, 1000, 0);
      check({name, " count"}, summary.count, expected_count);
      $display("cluster %s: count %0d", name, summary.count);
    endtask

    function int ring_cells(int ring);
      return COLUMNS * ring;
    endfunction

    // fit arithmetic
    task test_fits();
      fit_result_t fit;
      window_t window;
      $display("checking fit arithmetic");
      table_simple = simple_coefficients();

      fit_case("converged", '{300, 2190, 200, 0, 0, 0, 0, 0, 0, 0}, 0, 1, 0, 0, 3, 1, 26, 300, 200);
      fit_case("plus four, clamp", '{300, 3900, 0, 0, 0, 0, 0, 0, 0, 0}, 0, 1, 0, 0, 7, 2, 72, 300, 0);
      fit_case("minus four, clamp", '{300, 600, 0, 0, 0, 0, 0, 0, 0, 0}, 0, 1, 0, 0, 0, 2, -16, 300, 0);
      fit_case("two moves", '{300, 3450, 0, 0, 0, 0, 0, 0, 0, 0}, 1, 1, 0, 0, 6, 3, 54, 300, 0);
      fit_case("half bin, no move", '{300, 1950, 0, 0, 0, 0, 0, 0, 0, 0}, 0, 1, 0, 0, 3, 1, 20, 300, 0);
      fit_case("over half bin, move", '{300, 1949, 0, 0, 0, 0, 0, 0, 0, 0}, 0, 1, 0, 0, 2, 2, 19, 300, 0);
      fit_case("amplitude zero", '{0, 0, 100, 0, 0, 0, 0, 0, 0, 0}, 0, 1, 0, 1, 3, 1, 0, 0, 100);
      fit_case("amplitude negative", '{100, 0, 0, 200, 50, 0, 0, 0, 0, 0}, 0, 1, 0, 1, 3, 1, 0, 0, 0);
      fit_case("incomplete window", '{300, 2100, 200, 0, 0, 0, 0, 0, 0, 0}, 1, 0, 1, 0, 3, 0, 0, 0, 0);
      fit_case("round at half", '{300, 2100, 10, 0, 0, 1, 0, 1, 0, 0}, 0, 1, 0, 0, 3, 1, 24, 301, 11);
      fit_case("round below half", '{300, 2100, 10, 0, 0, 0, 1, 0, 0, 0}, 0, 1, 0, 0, 3, 1, 24, 300, 10);
      fit_case("q saturation", '{50, 4000, 0, 0, 0, 0, 0, 0, 0, 0}, 0, 1, 0, 0, 7, 2, 311, 50, 0);
      fit_case("energy clamp", '{4095, 4095, 0, 0, 0, 0, 0, 0, 4095, 4095}, 0, 1, 0, 0, 3, 1, 24, 262143, 0);

      // pack two records by hand
      for (int i = 0; i < SAMPLES; i++) begin
        window[i] = '0;
      end
      window[0] = 300;
      window[1] = 2190;
      window[2] = 200;
      fit = fit_cell(window, 1, 0, table_simple);
      fit.cell_number = 5;
      fit.parity = 1;
      check("record converged", pack_fit(fit), 64'h02c3_41a0_04b0_3200);
      window[1] = 600;
      window[2] = 0;
      fit = fit_cell(window, 1, 0, table_simple);
      fit.cell_number = 9;
      fit.parity = 0;
      check("record negative time", pack_fit(fit), 64'h0480_bf00_04b0_0000);
      check("answer record", pack_answer(8'h5A, 48'h1234_5678_9ABC), 64'h405A_1234_5678_9ABC);
    endtask

    // cluster rules
    task test_clusters();
      bit hit [CELLS];
      int energy [CELLS];
      int full_ring [$];
      summary_t summary;
      $display("checking cluster rules");

      cluster_case("single hit", '{3 * COLUMNS + 7}, 1);
      cluster_case("wrap west at phi 0", '{3 * COLUMNS + 0, 3 * COLUMNS + 15}, 1);
      cluster_case("wrap north-west at phi 0", '{2 * COLUMNS + 15, 3 * COLUMNS + 0}, 1);
      cluster_case("wrap north-east at phi 15", '{2 * COLUMNS + 0, 3 * COLUMNS + 15}, 1);
      cluster_case("north neighbour", '{2 * COLUMNS + 6, 3 * COLUMNS + 6}, 1);
      cluster_case("two apart", '{3 * COLUMNS + 2, 3 * COLUMNS + 4}, 2);
      cluster_case("ring 0 alone", '{0 * COLUMNS + 5}, 1);
      cluster_case("ring 0 and ring 7", '{0 * COLUMNS + 5, 7 * COLUMNS + 5}, 2);
      cluster_case("ring 0 has no north", '{0 * COLUMNS + 0, 1 * COLUMNS + 8}, 2);

      // full rings
      for (int p = 0; p < COLUMNS; p++) begin
        full_ring.push_back(ring_cells(7) + p);
      end
      cluster_case("full ring 7, ring 6 empty", full_ring, 1);
      full_ring.push_back(ring_cells(6) + 3);
      cluster_case("full ring 7, one hit in 6", full_ring, 1);
      full_ring.delete();
      for (int p = 0; p < COLUMNS; p++) begin
        full_ring.push_back(ring_cells(0) + p);
      end
      cluster_case("full ring 0", full_ring, 1);

      // pairs and sums
      for (int c = 0; c < CELLS; c++) begin
        hit[c] = 0;
        energy[c] = 0;
      end
      hit[0 * COLUMNS + 2] = 1;
      energy[0 * COLUMNS + 2] = 1500;
      hit[1 * COLUMNS + 3] = 1;
      energy[1 * COLUMNS + 3] = 1500;
      hit[7 * COLUMNS + 10] = 1;
      energy[7 * COLUMNS + 10] = 3000;
      hit[6 * COLUMNS + 3] = 1;
      energy[6 * COLUMNS + 3] = 5000;
      energy[5 * COLUMNS + 0] = 9999;
      summary = cluster(hit, energy, 3000, 40000);
      check("pair sector (0,1)", summary.sector[1], 3000);
      check("pair sector (3,5)", summary.sector[29], 3000);
      check("pair sector (3,1)", summary.sector[25], 5000);
      check("pair 1 at threshold", summary.pair[1], 1);
      for (int j = 0; j < 16; j++) begin
        if (j != 1) begin
          check($sformatf("pair %0d clear", j), summary.pair[j], 0);
        end
      end
      check("veto", summary.veto, 1);
      check("total ignores non-hits", summary.total, 11000);
      check("pair count", summary.count, 3);
      check("summary word", summary.data,
            {1'b1, 16'h0002, 7'd3, 25'd11000, 15'(40000)});

      // quiet condition at counts 3, 2 and 0
      summary = cluster(hit, energy, 3000, 40000, 1);
      check("quiet veto at count 3", summary.data,
            {1'b0, 16'h0002, 7'd3, 25'd11000, 15'(40000)});
      hit[6 * COLUMNS + 3] = 0;
      summary = cluster(hit, energy, 3000, 40000, 1);
      check("quiet veto at count 2", summary.data,
            {1'b1, 16'h0002, 7'd2, 25'd6000, 15'(40000)});
      for (int c = 0; c < CELLS; c++) begin
        hit[c] = 0;
      end
      summary = cluster(hit, energy, 0, 7, 1);
      check("quiet veto, empty sectors at threshold 0", summary.data,
            {1'b1, 16'hFFFF, 7'd0, 25'd0, 15'd7});

      // each pair index
      for (int j = 0; j < 16; j++) begin
        int band;
        int sector;
        int opposite;
        band = j / 8;
        sector = j % 8;
        opposite = 8 * (3 - band) + (sector + 4) % 8;
        for (int c = 0; c < CELLS; c++) begin
          hit[c] = 0;
          energy[c] = 0;
        end
        hit[COLUMNS * (2 * band) + 2 * sector] = 1;
        energy[COLUMNS * (2 * band) + 2 * sector] = 100;
        hit[COLUMNS * (2 * (opposite / 8)) + 2 * (opposite % 8) + 1] = 1;
        energy[COLUMNS * (2 * (opposite / 8)) + 2 * (opposite % 8) + 1] = 100;
        summary = cluster(hit, energy, 100, 0);
        check($sformatf("pair %0d alone", j), summary.data[62:47], longint'(1) << j);
        summary = cluster(hit, energy, 101, 0);
        check($sformatf("pair %0d below threshold", j), summary.data[63:47], 0);
      end
    endtask

    // pulse helpers
    task test_pulses();
      coef_table_t table_pulse;
      $display("checking pulse templates");
      table_pulse = pulse_coefficients();
      for (int family = 0; family < 2; family++) begin
        for (int target = 0; target < 8; target++) begin
          window_t window;
          fit_result_t fit;
          window = pulse_window(2000, 8 * target + 2, 100, family);
          fit = fit_cell(window, 1, family[0], table_pulse);
          check($sformatf("pulse family %0d bin %0d", family, target), fit.bin, target);
          check($sformatf("pulse family %0d bin %0d energy near", family, target),
                (fit.energy > 1960 && fit.energy < 2040), 1);
          check($sformatf("pulse family %0d bin %0d time near", family, target),
                (fit.fit_time >= 8 * target && fit.fit_time <= 8 * target + 4), 1);
          check($sformatf("pulse family %0d bin %0d pedestal near", family, target),
                (fit.pedestal > 90 && fit.pedestal < 110), 1);
          if (target == 0 || target == 7) begin
            $display("pulse family %0d at %0d: bin %0d iterations %0d time %0d energy %0d pedestal %0d",
                     family, 8 * target + 2, fit.bin, fit.iterations, fit.fit_time, fit.energy,
                     fit.pedestal);
          end
        end
      end
    endtask

    // FIFO admission
    task test_fifo();
      ctp_fifo_model fifo;
      int drops;
      int answers_written;
      $display("checking FIFO admission");
      fifo = new();
      drops = 0;
      answers_written = 0;

      // fill with fit_ready low, answer pending at one free entry
      for (int cycle = 0; cycle < 100; cycle++) begin
        bit answer_written;
        if (cycle == 64) begin
          fifo.answer_arrives();
        end
        if (fifo.step(cycle % 4 == 0 && cycle <= 68, 0, answer_written)) begin
          drops++;
          check($sformatf("drop cycle %0d", cycle), cycle == 64 || cycle == 68, 1);
        end
        if (answer_written) begin
          answers_written++;
          check("answer after the dropped record", cycle, 65);
        end
      end
      check("fifo drops", drops, 2);
      check("fifo answers", answers_written, 1);
      check("fifo held", fifo.order.size(), 17);
      check("answer last", fifo.order[16], 1);

      // drain with fit_ready high
      for (int cycle = 100; cycle < 130; cycle++) begin
        bit answer_written;
        void'(fifo.step(0, 1, answer_written));
      end
      check("fifo drained", fifo.count + fifo.output_valid, 0);
    endtask

    // frame schedule at either engine count
    task test_schedule();
      ctp_model model;
      coef_table_t table_pulse;
      logic [127:0] older [CELLS];
      logic [127:0] newer [CELLS];
      longint start;
      ctp_frame frame;
      $display("checking frame schedule at %0d engines per tile", ENGINES_PER_TILE);
      model = new();
      table_pulse = pulse_coefficients();
      for (int c = 0; c < CELLS; c++) begin
        window_words(pulse_window(1000, 8 * (c % 8) + 1, 100, c % 2), older[c], newer[c]);
      end

      // load and start before the first sof
      model.reset_release(0);
      for (int a = 0; a < 256; a++) begin
        void'(model.port_word(10 + a, 1, 0, TYPE_CONFIG, 0, config_word(1, 1, 1, 0, a, 0, table_pulse[a])));
      end
      void'(model.port_word(300, 1, 0, TYPE_CONFIG, 0, config_word(1, 0, 0, 0, REG_CONTROL, 0, 1)));

      // stream three fit frames
      start = 1000;
      for (int p = 0; p < 3 * PERIODS_PER_FRAME; p++) begin
        for (int c = 0; c < CELLS; c++) begin
          void'(model.port_word(start + PERIOD_CYCLES * p + 4 * c, 1, (p == 0 && c == 0),
                                (c % 2 == 1) ? TYPE_FAMILY1 : TYPE_FAMILY0, c,
                                (p % 2 == 0) ? older[c] : newer[c]));
        end
      end
      model.advance(start + 3 * FRAME_CYCLES + SNAPSHOT_CYCLE + SUMMARY_LATENCY);
      check("schedule frames", model.frames.size() >= 2, 1);
      check("schedule frame 0 incomplete", model.frames[0].records[0].fit.flag_window,
            PERIODS_PER_FRAME == 1);

      // check the odd frame, whose window is older then newer at both counts
      frame = model.frames[1];
      check("schedule records", frame.records.size(), CELLS);
      check("schedule start", frame.start_cycle, start + 2 * FRAME_CYCLES);
      foreach (frame.records[n]) begin
        record_expect_t record;
        int k;
        int e;
        int g;
        record = frame.records[n];
        k = n / ENGINES;
        e = (n % ENGINES) / TILES;
        g = n % TILES;
        if (record.fit.cell_number != CELLS_PER_TILE * g + CELLS_PER_ENGINE * e + k
            || record.map_cycle != frame.start_cycle + 48 + 64 * k + 16 * e + 4 * g + 98
            || record.fit.flag_window || record.fit.bin != record.fit.cell_number % 8) begin
          check($sformatf("schedule record %0d", n), 0, 1);
        end
      end
      check("schedule last map write", frame.records[CELLS - 1].map_cycle,
            frame.start_cycle + ((PERIODS_PER_FRAME == 1) ? 654 : 1134));
      check("schedule summary", frame.summary_sent, 1);
      check("schedule summary cycle", frame.summary.cycle,
            frame.start_cycle + ((PERIODS_PER_FRAME == 1) ? 661 : 1141));
      check("schedule errors", model.error_count(REG_ERR_SPACING) + model.error_count(REG_ERR_DUPLICATE), 0);
    endtask

    // port-level sequence
    task test_sequence();
      ctp_model model;
      coef_table_t table_pulse;
      word_result_t result;
      logic [127:0] older [CELLS];
      logic [127:0] newer [CELLS];
      logic [63:0] data;
      longint start;
      longint cycle;
      int pulses;
      int tag;
      $display("checking port sequence");
      model = new();
      table_pulse = pulse_coefficients();

      // build one window per cell
      for (int c = 0; c < CELLS; c++) begin
        int amplitude;
        amplitude = (c == 2 || c == 3 || c == 122 || c == 123) ? 2000 : 50;
        window_words(pulse_window(amplitude, 8 * (c % 8) + 1, 100, c % 2), older[c], newer[c]);
      end

      // check the reset release rule
      model.reset_assert(0);
      model.reset_release(10);
      result = model.port_word(11, 1, 0, TYPE_CONFIG, 0, config_word(0, 0, 0, 0, REG_CONTROL, 1, 0));
      check("word at R+1 ignored", result.outcome, WORD_IGNORED);
      result = model.port_word(12, 1, 0, TYPE_CONFIG, 0, config_word(0, 0, 0, 0, REG_CONTROL, 7, 0));
      check("read at R+2 accepted", result.configuration, CFG_READ);
      check("answer queued", model.answers.size(), 1);
      check("answer tag", model.answers[0].data, 64'h4007_0000_0000_0000);
      result = model.port_word(13, 1, 0, TYPE_CONFIG, 0, config_word(0, 0, 0, 0, REG_STATUS, 8, 0));
      check("read while busy", result.configuration, CFG_READ_REJECTED);
      model.answer_entered(20);
      void'(model.answers.pop_front());

      // configure before the first sof
      cycle = 30;
      for (int a = 0; a < 256; a++) begin
        result = model.port_word(cycle, 1, 0, TYPE_CONFIG, 0, config_word(1, 1, 1, 0, a, 0, table_pulse[a]));
        cycle++;
      end
      check("broadcast coefficient write", model.coefficient(13, 77), table_pulse[77]);
      for (int r = 0; r < RINGS; r++) begin
        void'(model.port_word(cycle, 1, 0, TYPE_CONFIG, 0, config_word(1, 0, 0, 0, REG_RING_THRESHOLD + r, 0, 500)));
        cycle++;
      end
      void'(model.port_word(cycle, 1, 0, TYPE_CONFIG, 0, config_word(1, 0, 0, 0, REG_PAIR_THRESHOLD, 0, 3000)));
      cycle++;
      void'(model.port_word(cycle, 1, 0, TYPE_CONFIG, 0, config_word(1, 0, 0, 0, REG_CONTROL, 0, 1)));
      cycle++;
      result = model.port_word(cycle, 1, 0, TYPE_FAMILY0, 4, older[4]);
      check("sample before sof", result.outcome, WORD_UNALIGNED);
      result = model.port_word(cycle + 1, 1, 1, TYPE_RESERVED, 4, older[4]);
      check("type 3 sof does not align", result.outcome, WORD_UNALIGNED);
      check("no errors before sof", model.error_count(REG_ERR_TYPE), 0);

      // stream four frames of samples
      start = 400;
      for (int p = 0; p < 4; p++) begin
        for (int c = 0; c < CELLS; c++) begin
          cycle = start + PERIOD_CYCLES * p + 4 * c;
          if (p == 2 && c == 50) begin
            result = model.port_word(cycle, 1, 0, TYPE_FAMILY0, 5, older[5]);
            check("duplicate", result.outcome, WORD_DUPLICATE);
            continue;
          end
          result = model.port_word(cycle, 1, (c == 0 || (p == 2 && c == 12)),
                                   (c % 2 == 1) ? TYPE_FAMILY1 : TYPE_FAMILY0, c,
                                   (p % 2 == 0) ? older[c] : newer[c]);
          if (p == 2 && c == 12) begin
            check("misplaced sof", result.align_error, 1);
          end
          if (p == 0 && c == 0) begin
            check("first sof aligns", result.outcome, WORD_ALIGNED);
          end else if (result.outcome != WORD_SAMPLE) begin
            check($sformatf("sample period %0d cell %0d", p, c), result.outcome, WORD_SAMPLE);
          end

          // insert the error cases in period 2
          if (p == 2 && c == 10) begin
            result = model.port_word(cycle + 2, 1, 0, TYPE_FAMILY0, 11, older[11]);
            check("spacing", result.outcome, WORD_SPACING);
            result = model.port_word(cycle + 3, 1, 1, TYPE_RESERVED, 11, older[11]);
            check("type 3", result.outcome, WORD_TYPE);
            check("sof on type 3 ignored", result.align_error, 0);
          end
          if (p == 2 && c == 20) begin
            result = model.port_word(cycle + 2, 1, 0, TYPE_CONFIG, 0, config_word(1, 0, 1, 3, 0, 0, 0));
            check("coefficient write while running", result.configuration, CFG_COEF_BUSY);
            result = model.port_word(cycle + 3, 1, 0, TYPE_CONFIG, 0, config_word(0, 1, 0, 0, REG_CONTROL, 0, 0));
            check("broadcast read", result.configuration, CFG_READ_REJECTED);
          end
          if (p == 2 && c == 25) begin
            void'(model.port_word(cycle + 2, 1, 0, TYPE_CONFIG, 0, config_word(1, 0, 0, 0, REG_RING_THRESHOLD, 0, 400)));
          end
          if (p == 2 && c == 40) begin
            void'(model.port_word(cycle + 2, 1, 0, TYPE_CONFIG, 0, config_word(1, 0, 0, 0, REG_RING_THRESHOLD + 7, 0, 3000)));
            void'(model.port_word(cycle + 3, 1, 0, TYPE_CONFIG, 0, config_word(1, 0, 0, 0, REG_PAIR_THRESHOLD, 0, 100000)));
          end
          if (p == 2 && c == 60) begin
            void'(model.port_word(cycle + 2, 1, 0, TYPE_CONFIG, 0, config_word(1, 0, 0, 0, REG_CONTROL, 0, 0)));
          end
        end
      end
      check("ERR_SPACING", model.error_count(REG_ERR_SPACING), 1);
      check("ERR_TYPE", model.error_count(REG_ERR_TYPE), 1);
      check("ERR_ALIGN", model.error_count(REG_ERR_ALIGN), 1);
      check("ERR_DUPLICATE", model.error_count(REG_ERR_DUPLICATE), 1);
      check("ERR_COEF_BUSY", model.error_count(REG_ERR_COEF_BUSY), 1);
      check("ERR_READ", model.error_count(REG_ERR_READ), 2);

      // check frame 0, all windows incomplete
      model.advance(start + 3 * FRAME_CYCLES);
      check("frames seen", model.frames.size(), 3);
      check("frame 0 fitted", model.frames[0].fitted, 1);
      check("frame 0 records", model.frames[0].records.size(), CELLS);
      check("frame 0 flagged", model.frames[0].records[5].fit.flag_window, 1);
      check("frame 0 first map write", model.frames[0].records[0].map_cycle, start + FRAME_CYCLES + 146);

      // check frame 1 order, fits and summary
      check("frame 1 fitted", model.frames[1].fitted, 1);
      check("frame 1 record 1 cell", model.frames[1].records[1].fit.cell_number, 32);
      check("frame 1 record 4 cell", model.frames[1].records[4].fit.cell_number, 8);
      check("frame 1 record 16 cell", model.frames[1].records[16].fit.cell_number, 1);
      check("frame 1 last map write", model.frames[1].records[127].map_cycle,
            start + 2 * FRAME_CYCLES + 654);
      check("frame 1 ring 0 threshold", model.frames[1].ring_threshold[0], 400);
      check("frame 1 ring 7 threshold", model.frames[1].ring_threshold[7], 500);
      check("frame 1 pair threshold", model.frames[1].pair_threshold, 3000);
      foreach (model.frames[1].records[n]) begin
        record_expect_t record;
        record = model.frames[1].records[n];
        if (record.fit.flag_window || record.fit.bin != record.fit.cell_number % 8
            || record.fit.family != record.fit.cell_number % 2) begin
          check($sformatf("frame 1 cell %0d bin", record.fit.cell_number), record.fit.bin,
                record.fit.cell_number % 8);
        end
      end
      check("frame 1 summary sent", model.frames[1].summary_sent, 1);
      check("frame 1 count", model.frames[1].summary.summary.count, 2);
      check("frame 1 veto", model.frames[1].summary.summary.veto, 1);
      check("frame 1 pair 1", model.frames[1].summary.summary.pair[1], 1);
      check("frame 1 summary cycle", model.frames[1].summary.cycle, start + 2 * FRAME_CYCLES + 661);
      check("frame 2 not fitted", model.frames[2].fitted, 0);
      check("fit queue", model.fits.size(), 2 * CELLS);
      check("summary queue", model.summaries.size(), 2);

      // check sum_valid in every cycle
      pulses = 0;
      for (cycle = start; cycle < start + 5 * FRAME_CYCLES; cycle++) begin
        bit valid;
        valid = model.sum_expected(cycle, data);
        if (valid) begin
          pulses++;
          check("summary pulse cycle", cycle == start + FRAME_CYCLES + 661
                || cycle == start + 2 * FRAME_CYCLES + 661, 1);
        end
        if (cycle == start + 2 * FRAME_CYCLES + 661) begin
          check("summary frame 1 word", data, model.frames[1].summary.summary.data);
        end
        if (cycle == start + 2 * FRAME_CYCLES + 700) begin
          check("summary held", data, model.frames[1].summary.summary.data);
        end
      end
      check("summary pulses", pulses, 2);

      // check idle and STATUS after run clear
      check("busy in frame 3", model.engines_idle(start + 3 * FRAME_CYCLES + 10), 0);
      check("idle in frame 4", model.engines_idle(start + 4 * FRAME_CYCLES + 10), 1);
      cycle = start + 4 * FRAME_CYCLES + 20;
      result = model.port_word(cycle, 1, 0, TYPE_CONFIG, 0, config_word(1, 0, 1, 6, 9, 0, 48'h1111));
      check("coefficient write when idle", result.configuration, CFG_WRITE);
      result = model.port_word(cycle + 1, 1, 0, TYPE_CONFIG, 0, config_word(0, 0, 1, 6, 9, 33, 0));
      check("coefficient read when idle", result.configuration, CFG_READ);
      check("coefficient answer", model.answers[0].data, pack_answer(33, 48'h1111));
      model.answer_entered(cycle + 10);
      result = model.port_word(cycle + 11, 1, 0, TYPE_CONFIG, 0, config_word(0, 0, 0, 0, REG_STATUS, 34, 0));
      check("STATUS word", model.answers[1].value, {24'd0, 16'd4, 4'b0, 4'b0011});
      check("ring 7 shadow read", model.register_value(REG_RING_THRESHOLD + 7, cycle), 3000);

      // check clear on write and saturation
      void'(model.port_word(cycle + 12, 1, 0, TYPE_CONFIG, 0, config_word(1, 0, 0, 0, REG_ERR_READ, 0, 0)));
      check("clear on write", model.error_count(REG_ERR_READ), 0);
      check("other counter kept", model.error_count(REG_ERR_SPACING), 1);
      for (int n = 0; n < 70000; n++) begin
        model.fifo_drop(cycle + 20);
      end
      check("saturation", model.error_count(REG_ERR_FIFO_DROP), 65535);

      // check reset in mid-traffic
      model.reset_assert(cycle + 30);
      check("reset flushes fits", model.fits.size(), 0);
      check("flushed fits kept", model.flushed_fits.size(), 2 * CELLS);
      check("reset window", model.reset_window(cycle + 33), 1);
      check("reset window end", model.reset_window(cycle + 34), 0);
      check("reset clears alignment", model.aligned(), 0);
      check("reset clears counters", model.error_count(REG_ERR_FIFO_DROP), 0);
      check("reset value ring", model.register_value(REG_RING_THRESHOLD, cycle + 31), 18'h3FFFF);
      check("reset value pair", model.register_value(REG_PAIR_THRESHOLD, cycle + 31), 20'hFFFFF);
      check("reset value control", model.register_value(REG_CONTROL, cycle + 31), 0);
      model.reset_release(cycle + 34);
      result = model.port_word(cycle + 36, 1, 0, TYPE_FAMILY0, 0, older[0]);
      check("waits for sof again", result.outcome, WORD_UNALIGNED);
      result = model.port_word(cycle + 37, 1, 0, TYPE_CONFIG, 0,
                               config_word(1, 0, 0, 0, REG_CONTROL, 0, 48'hFFFF_FFFF_FFFE));
      check("control write after reset", result.configuration, CFG_WRITE);
      check("control reads VETO_QUIET alone", model.register_value(REG_CONTROL, cycle + 37), 2);
      void'(model.port_word(cycle + 38, 1, 0, TYPE_CONFIG, 0, config_word(1, 0, 0, 0, REG_CONTROL, 0, 3)));
      check("control reads run and VETO_QUIET", model.register_value(REG_CONTROL, cycle + 38), 3);
      void'(model.sum_expected(cycle + 40, data));
      check("sum_data zero after reset", data, 0);
    endtask

  endclass

  initial begin
    model_checks tests;
    tests = new();
    tests.test_fits();
    tests.test_clusters();
    tests.test_pulses();
    tests.test_fifo();
    tests.test_schedule();

    // The port sequence is written for 4 engines per tile.
    if (ENGINES_PER_TILE == 4) begin
      tests.test_sequence();
    end
    if (tests.failures == 0) begin
      $display("MODEL SELFTEST PASS (%0d checks)", tests.checks);
    end else begin
      $display("MODEL SELFTEST FAIL (%0d of %0d checks)", tests.failures, tests.checks);
      $error("model self-test failed");
    end
    $finish;
  end

endmodule
