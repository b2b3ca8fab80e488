// Output side unit testbench

`timescale 1ns/1ps

module ctp_back_tb;
  import ctp_pkg::*;

  localparam int BASE = 100;
  localparam int FRAME_OFFSET = 32765;
  localparam int DIRECTED = 16;
  localparam int FRAMES = 46;
  localparam int VETO_FRAME = 44;
  localparam int QUIET_FLIP = 24;
  localparam int QUIET_KEEP = 29;
  localparam int LAST_CYCLE = BASE + (FRAMES + 2) * FRAME_CYCLES + 200;
  localparam int THRESHOLD = 1000;
  localparam int MAX_ENERGY = (1 << ENERGY_BITS) - 1;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  int   cycle = 0;
  int   errors = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Map, network and summary
  logic                                 record_valid = 1'b0;
  logic [6:0]                           record_cell = '0;
  logic                                 record_parity = 1'b0;
  logic [1:0]                           record_flags = '0;
  logic [ENERGY_BITS-1:0]               record_energy = '0;
  logic                                 threshold_write = 1'b0;
  logic [3:0]                           threshold_index = '0;
  logic [PAIR_THRESHOLD_BITS-1:0]       threshold_data = '0;
  logic [RINGS*RING_THRESHOLD_BITS-1:0] ring_shadow;
  logic [PAIR_THRESHOLD_BITS-1:0]       pair_shadow;
  logic                                 veto_quiet = 1'b0;
  logic [2:0]                           mask_write = '0;
  logic [47:0]                          mask_data = '0;
  logic [CELLS-1:0]                     mask_shadow;
  logic                                 aligned = 1'b0;
  logic [10:0]                          frame_cycle = '0;
  logic [15:0]                          frame_number = '0;
  logic [1:0]                           bank_complete;
  logic                                 snapshot_valid;
  logic [14:0]                          snapshot_frame;
  logic [CELLS-1:0]                     snapshot_hit;
  logic [CELLS*ENERGY_BITS-1:0]         snapshot_energy;
  logic [PAIR_THRESHOLD_BITS-1:0]       snapshot_pair_threshold;
  logic                                 snapshot_veto_quiet;
  logic                                 result_valid;
  logic [63:0]                          result;
  logic                                 sum_valid;
  logic [63:0]                          sum_data;

  ctp_cell_map u_cell_map (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .record_valid(record_valid),
    .record_cell(record_cell),
    .record_parity(record_parity),
    .record_flags(record_flags),
    .record_energy(record_energy),
    .threshold_write(threshold_write),
    .threshold_index(threshold_index),
    .threshold_data(threshold_data),
    .ring_shadow(ring_shadow),
    .pair_shadow(pair_shadow),
    .veto_quiet(veto_quiet),
    .mask_write(mask_write),
    .mask_data(mask_data),
    .mask_shadow(mask_shadow),
    .aligned(aligned),
    .frame_cycle(frame_cycle),
    .frame_number(frame_number),
    .bank_complete(bank_complete),
    .snapshot_valid(snapshot_valid),
    .snapshot_frame(snapshot_frame),
    .snapshot_hit(snapshot_hit),
    .snapshot_energy(snapshot_energy),
    .snapshot_pair_threshold(snapshot_pair_threshold),
    .snapshot_veto_quiet(snapshot_veto_quiet)
  );

  ctp_cluster_net u_cluster_net (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .snapshot_valid(snapshot_valid),
    .snapshot_frame(snapshot_frame),
    .snapshot_hit(snapshot_hit),
    .snapshot_energy(snapshot_energy),
    .snapshot_pair_threshold(snapshot_pair_threshold),
    .snapshot_veto_quiet(snapshot_veto_quiet),
    .result_valid(result_valid),
    .result(result)
  );

  ctp_summary u_summary (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .result_valid(result_valid),
    .result(result),
    .sum_valid(sum_valid),
    .sum_data(sum_data)
  );

  // FIFO and fit record port
  logic        fifo_rst_n = 1'b0;
  logic        fifo_record_valid = 1'b0;
  logic [63:0] fifo_record_data = '0;
  logic        register_answer_valid = 1'b0;
  logic [63:0] register_answer_data = '0;
  logic        tile_answer_valid = 1'b0;
  logic [63:0] tile_answer_data = '0;
  logic        fifo_drop;
  logic        answer_taken;
  logic        fit_valid;
  logic [63:0] fit_data;
  logic        fit_ready = 1'b0;

  ctp_out_fifo u_out_fifo (
    .clk(clk),
    .rst_n(fifo_rst_n),
    .scan_en(scan_en),
    .record_valid(fifo_record_valid),
    .record_data(fifo_record_data),
    .register_answer_valid(register_answer_valid),
    .register_answer_data(register_answer_data),
    .tile_answer_valid(tile_answer_valid),
    .tile_answer_data(tile_answer_data),
    .fifo_drop(fifo_drop),
    .answer_taken(answer_taken),
    .fit_valid(fit_valid),
    .fit_data(fit_data),
    .fit_ready(fit_ready)
  );

  // Reference summary
  function automatic logic [63:0] expected_summary(input bit hit [CELLS], input int energy [CELLS],
                                                   input int pair_threshold, input bit quiet,
                                                   input int frame);
    int  count;
    int  total;
    int  sector [4][8];
    bit  flags [16];
    bit  veto;
    bit  full;
    bit  previous_any;
    logic [63:0] word;

    count = 0;
    total = 0;
    veto = 0;
    for (int r = 0; r < RINGS; r++) begin
      for (int p = 0; p < COLUMNS; p++) begin
        int west;
        int east;
        west = (p + COLUMNS - 1) % COLUMNS;
        east = (p + 1) % COLUMNS;
        if (hit[16*r + p] && !hit[16*r + west]) begin
          if (r == 0) begin
            count++;
          end else if (!hit[16*(r-1) + west] && !hit[16*(r-1) + p] && !hit[16*(r-1) + east]) begin
            count++;
          end
        end
      end
      full = 1;
      previous_any = 0;
      for (int p = 0; p < COLUMNS; p++) begin
        full = full & hit[16*r + p];
        if (r > 0) begin
          previous_any = previous_any | hit[16*(r-1) + p];
        end
      end
      if (full && !previous_any) begin
        count++;
      end
    end
    for (int b = 0; b < 4; b++) begin
      for (int s = 0; s < 8; s++) begin
        sector[b][s] = 0;
        for (int dr = 0; dr < 2; dr++) begin
          for (int dp = 0; dp < 2; dp++) begin
            int c;
            c = 16*(2*b + dr) + 2*s + dp;
            if (hit[c]) begin
              sector[b][s] += energy[c];
            end
          end
        end
        total += sector[b][s];
      end
    end
    for (int j = 0; j < 16; j++) begin
      int b;
      int s;
      b = j / 8;
      s = j % 8;
      flags[j] = sector[b][s] >= pair_threshold && sector[3-b][(s+4)%8] >= pair_threshold;
      veto = veto | flags[j];
    end
    if (quiet && count > 2) begin
      veto = 0;
    end
    word = '0;
    word[63] = veto;
    for (int j = 0; j < 16; j++) begin
      word[47+j] = flags[j];
    end
    word[46:40] = 7'(count);
    word[39:15] = 25'(total);
    word[14:0] = 15'(frame);
    return word;
  endfunction

  // Frame plan
  bit  want_hit [FRAMES][CELLS];
  int  skip_cell [FRAMES];
  bit  no_records [FRAMES];
  int  density [FRAMES];

  // Model state, updated in cycle order
  int  model_shadow [RINGS + 1];
  int  model_active [RINGS];
  int  model_bank_pair [2];
  logic [CELLS-1:0] model_mask_shadow;
  logic [CELLS-1:0] model_mask_active;
  bit  frame_hit [FRAMES][CELLS];
  int  frame_energy [FRAMES][CELLS];
  int  frame_pair [FRAMES];
  bit  frame_quiet [FRAMES];
  int  frame_written [FRAMES];

  function automatic void set_hit(input int frame, input int ring, input int phi);
    want_hit[frame][16*ring + phi] = 1;
  endfunction

  task automatic plan_frames();
    for (int f = 0; f < FRAMES; f++) begin
      skip_cell[f] = -1;
      no_records[f] = 0;
      density[f] = 50;
      for (int c = 0; c < CELLS; c++) begin
        want_hit[f][c] = 0;
      end
    end

    // wrap of W at phi 0
    set_hit(1, 3, 0);
    set_hit(1, 3, 15);

    // wrap of NE at phi 15
    set_hit(2, 4, 15);
    set_hit(2, 3, 0);

    // wrap of NW at phi 0
    set_hit(3, 5, 0);
    set_hit(3, 4, 15);

    // ring 0 has no N neighbours
    set_hit(4, 0, 7);
    set_hit(4, 0, 8);
    set_hit(4, 1, 9);

    // full ring 7 after an empty ring 6
    for (int p = 0; p < COLUMNS; p++) begin
      set_hit(5, 7, p);
    end

    // full ring 7 after a hit in ring 6
    for (int p = 0; p < COLUMNS; p++) begin
      set_hit(6, 7, p);
    end
    set_hit(6, 6, 3);

    // full rings 0, 2 and 3
    for (int p = 0; p < COLUMNS; p++) begin
      set_hit(7, 0, p);
      set_hit(7, 2, p);
      set_hit(7, 3, p);
    end

    // every cell
    for (int c = 0; c < CELLS; c++) begin
      want_hit[8][c] = 1;
      want_hit[11][c] = 1;
    end

    // alternating columns
    for (int p = 0; p < COLUMNS; p += 2) begin
      set_hit(9, 0, p);
      set_hit(9, 2, p + 1);
      set_hit(9, 4, p);
      set_hit(9, 5, p + 1);
    end

    // back-to-back pairs, sector (b, s) holds cells of rings 2b, 2b+1
    set_hit(10, 0, 2);
    set_hit(10, 6, 10);
    set_hit(10, 2, 12);
    set_hit(10, 4, 4);
    set_hit(10, 0, 14);
    set_hit(10, 6, 6);
    set_hit(10, 3, 8);
    set_hit(10, 5, 0);

    // incomplete frame and a frame without records
    skip_cell[13] = 77;
    no_records[14] = 1;

    // random frames, sparse to dense
    for (int f = DIRECTED; f < VETO_FRAME; f++) begin
      density[f] = 5 + (f * 37) % 90;
    end

    // pair 1 alone, then with a lone hit, to take the count from 2 to 3
    for (int f = VETO_FRAME; f < FRAMES; f++) begin
      set_hit(f, 0, 2);
      set_hit(f, 6, 10);
    end
    set_hit(VETO_FRAME + 1, 4, 4);
  endtask

  // Energy for a planned cell of a directed frame
  function automatic int directed_energy(input int frame, input int c);
    if (frame == 10) begin
      case (c)
        16*0 + 2:  return 6000;
        16*6 + 10: return 5000;
        16*2 + 12: return 5000;
        16*4 + 4:  return 4999;
        16*0 + 14: return 7000;
        16*6 + 6:  return 7000;
        16*3 + 8:  return 9000;
        16*5 + 0:  return 8000;
        default:   return 0;
      endcase
    end
    if (frame == 11) begin
      return MAX_ENERGY;
    end
    if (frame == 15) begin
      return THRESHOLD;
    end
    if (frame >= VETO_FRAME) begin
      return want_hit[frame][c] ? 6000 : $urandom_range(0, 700);
    end
    if (want_hit[frame][c]) begin
      return THRESHOLD + $urandom_range(0, 200000);
    end
    return $urandom_range(0, THRESHOLD - 1);
  endfunction

  // Drive the frame timer, records and threshold writes for one cycle
  task automatic drive_cycle(input int now);
    int  since;
    int  frame_index;
    int  offset;
    int  n;
    int  k;
    int  e;
    int  g;
    int  c;
    int  ring;
    int  energy;
    bit  flagged;
    bit  hit;

    // Mask shadows as written up to the last cycle
    if (mask_shadow !== model_mask_shadow) begin
      $error("cycle %0d: mask_shadow %h, expected %h", now, mask_shadow, model_mask_shadow);
      errors++;
    end

    // Frame timer, one cycle behind the pins
    since = now - 1 - BASE;
    aligned = since >= 0;
    frame_cycle = since >= 0 ? 11'(since % FRAME_CYCLES) : '0;
    frame_number = since >= 0 ? 16'(FRAME_OFFSET + since / FRAME_CYCLES) : '0;

    record_valid = 0;
    threshold_write = 0;
    mask_write = '0;

    // VETO_QUIET from frame 10 on, in a fixed pattern over the random frames, and set for
    // the veto frames. It draws no random numbers, so the frames keep their stimulus.
    if (now == BASE + 11 * FRAME_CYCLES + 100) begin
      veto_quiet = 1;
    end
    for (int f = DIRECTED; f < FRAMES; f++) begin
      if (now == BASE + f * FRAME_CYCLES + 300) begin
        veto_quiet = f >= VETO_FRAME || (f * 5) % 7 < 3;
      end
    end

    // The bank copies the level that it sees in the first-record cycle, so flip it in that
    // cycle of one frame and in the cycle after it of another.
    if (now == BASE + (QUIET_FLIP + 1) * FRAME_CYCLES + SLOT_OFFSET + MAP_WRITE_LATENCY
        || now == BASE + (QUIET_KEEP + 1) * FRAME_CYCLES + SLOT_OFFSET + MAP_WRITE_LATENCY + 1) begin
      veto_quiet = !veto_quiet;
    end

    // Drive noise on the record fields between records
    // The map may read them only with record_valid. Held fields would hide an
    // entry that loads in the cycle after its record.
    record_cell = 7'($urandom_range(0, CELLS - 1));
    record_parity = 1'($urandom_range(0, 1));
    record_flags = 2'($urandom_range(0, 3));
    record_energy = ENERGY_BITS'($urandom_range(0, MAX_ENERGY));

    // Records of fit frame f arrive from frame f+1 on
    for (int candidate = 0; candidate < 2; candidate++) begin
      frame_index = (now - BASE) / FRAME_CYCLES - 1 - candidate;
      if (now < BASE || frame_index < 0 || frame_index >= FRAMES) begin
        continue;
      end
      offset = now - BASE - (frame_index + 1) * FRAME_CYCLES - SLOT_OFFSET - MAP_WRITE_LATENCY;
      if (offset < 0 || offset % TILE_STAGGER != 0) begin
        continue;
      end
      n = offset / TILE_STAGGER;
      k = n / 16;
      e = (n % 16) / 4;
      g = n % 4;
      if (k >= CELLS_PER_ENGINE || e >= ENGINES_PER_TILE) begin
        continue;
      end
      c = CELLS_PER_TILE * g + CELLS_PER_ENGINE * e + k;
      if (no_records[frame_index] || c == skip_cell[frame_index]) begin
        continue;
      end
      ring = c / COLUMNS;

      // First record copies the shadows before this cycle's write
      if (c == 0) begin
        for (int r = 0; r < RINGS; r++) begin
          model_active[r] = model_shadow[r];
        end
        model_bank_pair[(FRAME_OFFSET + frame_index) % 2] = model_shadow[RINGS];
        frame_pair[frame_index] = model_shadow[RINGS];
        frame_quiet[frame_index] = veto_quiet;
        model_mask_active = model_mask_shadow;
      end

      if (frame_index < DIRECTED || frame_index >= VETO_FRAME) begin
        energy = directed_energy(frame_index, c);
        flagged = 0;
        if (frame_index == 12) begin
          energy = $urandom_range(THRESHOLD, MAX_ENERGY);
          flagged = 1;
        end
      end else begin
        if ($urandom_range(0, 99) < density[frame_index]) begin
          energy = $urandom_range(0, 4000);
        end else begin
          energy = $urandom_range(0, 500);
        end
        flagged = $urandom_range(0, 19) == 0;
      end
      hit = !flagged && energy >= model_active[ring] && !model_mask_active[c];

      record_valid = 1;
      record_cell = 7'(c);
      record_parity = 1'((FRAME_OFFSET + frame_index) % 2);
      record_energy = ENERGY_BITS'(energy);
      record_flags = flagged ? 2'($urandom_range(1, 3)) : 2'b00;
      frame_hit[frame_index][c] = hit;
      frame_energy[frame_index][c] = energy;
      frame_written[frame_index]++;
    end

    // Threshold writes
    if (now >= BASE - 20 && now < BASE - 20 + RINGS) begin
      threshold_write = 1;
      threshold_index = 4'(now - (BASE - 20));
      threshold_data = 20'(THRESHOLD);
    end

    // Pair threshold change ahead of the snapshot of frame 9, which must keep its own
    if (now == BASE + 11 * FRAME_CYCLES + 100) begin
      threshold_write = 1;
      threshold_index = 4'(RINGS);
      threshold_data = 20'd5000;
    end

    // Random frames: random writes, one in the first-record cycle of frame 20
    if (now > BASE + (DIRECTED + 1) * FRAME_CYCLES && now <= BASE + VETO_FRAME * FRAME_CYCLES + LAST_MAP_WRITE
        && $urandom_range(0, 149) == 0) begin
      threshold_write = 1;
      threshold_index = 4'($urandom_range(0, RINGS));
      threshold_data = threshold_index == 4'(RINGS) ? 20'($urandom_range(0, 12000))
                                                    : 20'($urandom_range(800, 3000));
    end
    if (now == BASE + 21 * FRAME_CYCLES + SLOT_OFFSET + MAP_WRITE_LATENCY) begin
      threshold_write = 1;
      threshold_index = 4'd2;
      threshold_data = 20'd100;
    end

    // Veto frames: pair threshold set after the last record of the random frames
    if (now == BASE + VETO_FRAME * FRAME_CYCLES + LAST_MAP_WRITE + 1) begin
      threshold_write = 1;
      threshold_index = 4'(RINGS);
      threshold_data = 20'd5000;
    end

    if (threshold_write) begin
      model_shadow[threshold_index] = threshold_index == 4'(RINGS) ? int'(threshold_data)
                                                                   : int'(threshold_data[RING_THRESHOLD_BITS-1:0]);
    end

    // Mask ring 7 in frame 8 with bits 47:32 of the third register set, which it drops
    if (now == BASE + 9 * FRAME_CYCLES + 100) begin
      mask_write = 3'b100;
      mask_data = 48'hA5C3_FFFF_0000;
    end

    // Mask cell 106 of pair 1 in the first-record cycle of frame 9, so from frame 10 on
    if (now == BASE + 10 * FRAME_CYCLES + SLOT_OFFSET + MAP_WRITE_LATENCY) begin
      mask_write = 3'b100;
      mask_data = 48'h0000_0000_0400;
    end

    // Mask cell 14 of pair 7 one cycle before the first record of frame 10, which takes it
    if (now == BASE + 11 * FRAME_CYCLES + SLOT_OFFSET + MAP_WRITE_LATENCY - 1) begin
      mask_write = 3'b001;
      mask_data = 48'h0000_0000_4000;
    end

    // Clear every mask register before the random frames
    if (now >= BASE + 12 * FRAME_CYCLES + 300 && now < BASE + 12 * FRAME_CYCLES + 303) begin
      mask_write = 3'(1 << (now - (BASE + 12 * FRAME_CYCLES + 300)));
      mask_data = 48'h0;
    end

    for (int r = 0; r < 3; r++) begin
      if (mask_write[r]) begin
        for (int i = 0; i < 48 && 48 * r + i < CELLS; i++) begin
          model_mask_shadow[48 * r + i] = mask_data[i];
        end
      end
    end
  endtask

  // Check one cycle of the summary port
  logic [63:0] last_sum = '0;
  int          quiet_cleared = 0;
  int          quiet_kept = 0;

  task automatic check_summary(input int now);
    int  frame_index;
    bit  due;
    logic [63:0] expected;

    due = 0;
    frame_index = -1;
    for (int f = 0; f < FRAMES; f++) begin
      if (now == BASE + (f + 1) * FRAME_CYCLES + SNAPSHOT_CYCLE + SUMMARY_LATENCY) begin
        frame_index = f;
        due = frame_written[f] == CELLS;
      end
    end

    // Complete bit at the snapshot, and cleared when the bank is reused
    for (int f = 0; f < FRAMES; f++) begin
      int bank;
      bank = (FRAME_OFFSET + f) % 2;
      if (now == BASE + (f + 1) * FRAME_CYCLES + SNAPSHOT_CYCLE
          && bank_complete[bank] !== (frame_written[f] == CELLS)) begin
        $error("cycle %0d: bank %0d complete %b with %0d records of frame %0d", now, bank,
               bank_complete[bank], frame_written[f], f);
        errors++;
      end
      if (now == BASE + (f + 3) * FRAME_CYCLES && bank_complete[bank] !== (frame_written[f] == CELLS)) begin
        $error("cycle %0d: bank %0d cleared early", now, bank);
        errors++;
      end
      if (now == BASE + (f + 3) * FRAME_CYCLES + 1 && bank_complete[bank] !== 1'b0) begin
        $error("cycle %0d: bank %0d still complete after its clear", now, bank);
        errors++;
      end
    end

    if (sum_valid !== due) begin
      $error("cycle %0d: sum_valid %b, expected %b (frame %0d)", now, sum_valid, due, frame_index);
      errors++;
    end
    if (due) begin
      expected = expected_summary(frame_hit[frame_index], frame_energy[frame_index],
                                  frame_pair[frame_index], frame_quiet[frame_index],
                                  FRAME_OFFSET + frame_index);
      if (sum_data !== expected) begin
        $error("frame %0d: sum_data %h, expected %h", frame_index, sum_data, expected);
        errors++;
      end else begin
        $display("  frame %0d: count %0d total %0d pairs %h veto %b, VETO_QUIET %0d", frame_index,
                 sum_data[46:40], sum_data[39:15], sum_data[62:47], sum_data[63], frame_quiet[frame_index]);
        if (frame_quiet[frame_index] && sum_data[62:47] != 0) begin
          if (sum_data[46:40] > 2) begin
            quiet_cleared++;
          end else begin
            quiet_kept++;
          end
        end
      end
      last_sum = expected;
    end else if (sum_data !== last_sum) begin
      $error("cycle %0d: sum_data changed between pulses", now);
      errors++;
    end
    if (frame_index >= 0 && !due) begin
      $display("  frame %0d: no summary, %0d records", frame_index, frame_written[frame_index]);
    end
  endtask

  // Bank entries change only by a record of their own bank and cell
  localparam int ENTRY_BITS = ENERGY_BITS + 1;

  logic [2*CELLS*ENTRY_BITS-1:0] previous_entries;
  bit          banks_known = 0;
  bit          previous_record_valid;
  logic [6:0]  previous_record_cell;
  logic        previous_record_parity;
  int          bank_writes = 0;

  task automatic check_banks(input int now);
    logic [2*CELLS*ENTRY_BITS-1:0] entries;
    entries = u_cell_map.entries;
    if (banks_known) begin
      for (int bank = 0; bank < 2; bank++) begin
        for (int c = 0; c < CELLS; c++) begin
          int index;
          bit own;
          index = (CELLS * bank + c) * ENTRY_BITS;
          own = previous_record_valid && previous_record_cell == 7'(c) && previous_record_parity == 1'(bank);
          if (entries[index +: ENTRY_BITS] !== previous_entries[index +: ENTRY_BITS] && !own) begin
            $error("cycle %0d: bank %0d entry of cell %0d changed by a record of bank %0d cell %0d", now, bank, c,
                   previous_record_parity, previous_record_cell);
            errors++;
          end
        end
      end
      if (previous_record_valid) begin
        bank_writes++;
      end
    end
    previous_entries = entries;
    previous_record_valid = record_valid;
    previous_record_cell = record_cell;
    previous_record_parity = record_parity;
    banks_known = 1;
  endtask

  // FIFO stimulus and reference
  logic [63:0] expected_queue [$];
  int  accepted;
  int  transferred;
  int  answer_pending;
  int  serial;
  int  answer_count;
  int  record_count;
  int  drop_count;
  int  taken_count;
  bit  previous_stall;
  bit  expect_known;
  bit  expect_valid;
  bit  new_answer;
  logic [63:0] previous_data;
  logic [63:0] pending_answer;

  task automatic fifo_reset_model();
    expected_queue.delete();
    accepted = 0;
    transferred = 0;
    answer_pending = 0;
    previous_stall = 0;
    expect_known = 0;
  endtask

  function automatic bit ready_for(input int now);
    int phase;
    phase = now / 2000;
    case (phase % 5)
      0: return $urandom_range(0, 1) == 1;
      1: return (now % 2000) > 600;
      2: return $urandom_range(0, 9) < 8;
      3: return ((now / 37) % 2) == 1;
      default: return $urandom_range(0, 9) < 2;
    endcase
  endfunction

  function automatic bit record_for(input int now);
    int phase;
    phase = now / 2000;
    if (phase % 3 == 2) begin
      return $urandom_range(0, 3) != 0;
    end
    return now % 4 == 0;
  endfunction

  // Drive the FIFO inputs for one cycle
  task automatic fifo_drive(input int now);
    fifo_record_valid = 0;
    register_answer_valid = 0;
    tile_answer_valid = 0;
    fit_ready = 0;
    new_answer = 0;
    if (!fifo_rst_n) begin
      return;
    end

    serial++;
    fifo_record_valid = record_for(now);
    fifo_record_data = {2'b00, 30'(serial), 32'($urandom)};
    fit_ready = ready_for(now);
    new_answer = answer_pending == 0 && $urandom_range(0, 59) == 0;
    if (new_answer) begin
      pending_answer = {2'b01, 6'd0, 8'(answer_count), 48'({$urandom, $urandom})};
      if ($urandom_range(0, 1) == 1) begin
        register_answer_valid = 1;
        register_answer_data = pending_answer;
      end else begin
        tile_answer_valid = 1;
        tile_answer_data = pending_answer;
      end
      answer_count++;
    end
  endtask

  // Check the FIFO ports in one cycle against the counts seen at the ports
  task automatic fifo_check(input int now);
    int  fifo_count;
    bit  expect_push_record;
    bit  expect_taken;

    if (!fifo_rst_n) begin
      expect_known = 0;
      return;
    end

    if (expect_known && fit_valid !== expect_valid) begin
      $error("cycle %0d: fit_valid %b, expected %b", now, fit_valid, expect_valid);
      errors++;
    end

    // Entries held outside the output register
    fifo_count = accepted - transferred - int'(fit_valid);
    expect_push_record = fifo_record_valid && fifo_count < FIFO_DEPTH - (answer_pending > 0 ? 1 : 0);
    expect_taken = !fifo_record_valid && answer_pending > 0 && fifo_count < FIFO_DEPTH;

    if (fifo_drop !== (fifo_record_valid && !expect_push_record)) begin
      $error("cycle %0d: fifo_drop %b, expected %b (count %0d, answer %0d)", now, fifo_drop,
             fifo_record_valid && !expect_push_record, fifo_count, answer_pending);
      errors++;
    end
    if (answer_taken !== expect_taken) begin
      $error("cycle %0d: answer_taken %b, expected %b", now, answer_taken, expect_taken);
      errors++;
    end

    if (previous_stall && fit_data !== previous_data) begin
      $error("cycle %0d: fit_data changed while stalled", now);
      errors++;
    end
    if (fit_valid && fit_ready) begin
      if (expected_queue.size() == 0) begin
        $error("cycle %0d: unexpected record %h", now, fit_data);
        errors++;
      end else begin
        logic [63:0] head;
        head = expected_queue.pop_front();
        if (fit_data !== head) begin
          $error("cycle %0d: fit_data %h, expected %h", now, fit_data, head);
          errors++;
        end
      end
      transferred++;
    end
    previous_stall = fit_valid && !fit_ready;
    previous_data = fit_data;

    // The output register loads whenever it is empty or read
    expect_valid = (fit_valid && !fit_ready) || fifo_count > 0;
    expect_known = 1;

    if (expect_push_record) begin
      expected_queue.push_back(fifo_record_data);
      accepted++;
      record_count++;
    end else if (fifo_record_valid) begin
      drop_count++;
    end
    if (expect_taken) begin
      expected_queue.push_back(pending_answer);
      accepted++;
      taken_count++;
      answer_pending = 0;
    end
    if (new_answer) begin
      answer_pending = 1;
    end
  endtask

  // Main sequence
  initial begin
    for (int r = 0; r <= RINGS; r++) begin
      model_shadow[r] = r == RINGS ? (1 << PAIR_THRESHOLD_BITS) - 1 : (1 << RING_THRESHOLD_BITS) - 1;
    end
    for (int r = 0; r < RINGS; r++) begin
      model_active[r] = model_shadow[r];
    end
    model_mask_shadow = '0;
    model_mask_active = '0;
    for (int f = 0; f < FRAMES; f++) begin
      frame_written[f] = 0;
      frame_pair[f] = 0;
      frame_quiet[f] = 0;
    end
    plan_frames();
    fifo_reset_model();
    serial = 0;
    record_count = 0;
    answer_count = 0;
    drop_count = 0;
    taken_count = 0;

    $display("reset");
    repeat (4) @(negedge clk);
    rst_n = 1;
    fifo_rst_n = 1;
    @(negedge clk);

    if (ring_shadow !== {RINGS{18'h3FFFF}} || pair_shadow !== 20'hFFFFF || mask_shadow !== '0) begin
      $error("threshold or mask reset values wrong: %h %h %h", ring_shadow, pair_shadow, mask_shadow);
      errors++;
    end
    if (sum_valid !== 1'b0 || sum_data !== 64'd0 || fit_valid !== 1'b0 || fit_data !== 64'd0) begin
      $error("outputs not clear after reset");
      errors++;
    end

    $display("map, network and FIFO: %0d frames", FRAMES);
    while (cycle < LAST_CYCLE) begin
      int now;
      now = cycle;
      drive_cycle(now);

      // Reset the FIFO alone once, in mid-traffic
      if (now == 9000) begin
        fifo_rst_n = 0;
        $display("FIFO reset at cycle %0d", now);
      end
      if (now == 9004) begin
        fifo_rst_n = 1;
        fifo_reset_model();
      end

      fifo_drive(now);
      #1;
      check_summary(now);
      check_banks(now);
      fifo_check(now);
      @(negedge clk);
    end

    // Drain the FIFO
    while (expected_queue.size() > 0 && cycle < LAST_CYCLE + 100) begin
      fifo_record_valid = 0;
      register_answer_valid = 0;
      tile_answer_valid = 0;
      new_answer = 0;
      fit_ready = 1;
      #1;
      fifo_check(cycle);
      @(negedge clk);
    end
    if (expected_queue.size() != 0) begin
      $error("%0d records left in the FIFO", expected_queue.size());
      errors++;
    end

    $display("map: %0d records written, every bank entry checked after each", bank_writes);
    $display("FIFO: %0d records, %0d dropped, %0d answers", record_count, drop_count, taken_count);
    if (taken_count < 20 || drop_count == 0) begin
      $error("FIFO stimulus too weak: %0d answers, %0d drops", taken_count, drop_count);
      errors++;
    end
    $display("veto: %0d frames with pairs lose the veto to the quiet condition, %0d keep it", quiet_cleared,
             quiet_kept);
    if (quiet_cleared < 3 || quiet_kept < 2) begin
      $error("veto stimulus too weak");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS ctp_back_tb");
    end else begin
      $display("FAIL ctp_back_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
