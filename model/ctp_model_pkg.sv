// ulexite-ctp reference model

package ctp_model_pkg;

  import ctp_pkg::*;

  // basic types
  typedef logic [SAMPLE_BITS-1:0] sample_t;
  typedef sample_t window_t [SAMPLES];
  typedef logic [47:0] coef_word_t;
  typedef coef_word_t coef_table_t [256];

  // outcome of one port word
  typedef enum {
    WORD_NONE,
    WORD_IGNORED,
    WORD_UNALIGNED,
    WORD_ALIGNED,
    WORD_SAMPLE,
    WORD_SPACING,
    WORD_DUPLICATE,
    WORD_TYPE,
    WORD_CONFIG
  } word_outcome_e;

  // outcome of one configuration word
  typedef enum {
    CFG_NONE,
    CFG_WRITE,
    CFG_READ,
    CFG_COEF_BUSY,
    CFG_READ_REJECTED,
    CFG_BIST_REJECTED
  } cfg_outcome_e;

  typedef struct {
    word_outcome_e outcome;
    bit            align_error;
    cfg_outcome_e  configuration;
  } word_result_t;

  // one fit
  typedef struct {
    int     cell_number;
    bit     parity;
    bit     family;
    bit     flag_window;
    bit     flag_amp;
    int     bin;
    int     iterations;
    int     fit_time;
    int     energy;
    int     pedestal;
    longint a;
    longint b;
    longint p;
  } fit_result_t;

  // one expected fit record
  typedef struct {
    int          frame;
    int          tile;
    int          engine;
    int          slot;
    longint      slot_start;
    longint      map_cycle;
    fit_result_t fit;
    logic [63:0] data;
  } record_expect_t;

  // one expected read-back answer
  typedef struct {
    longint      request_cycle;
    logic [7:0]  tag;
    logic [47:0] value;
    logic [63:0] data;
  } answer_expect_t;

  // one summary
  typedef struct {
    int          frame;
    int          count;
    int          total;
    int          sector [32];
    bit          pair [16];
    bit          veto;
    logic [63:0] data;
  } summary_t;

  // one expected summary with its cycle
  typedef struct {
    int          frame;
    longint      snapshot_cycle;
    longint      cycle;
    summary_t    summary;
  } summary_expect_t;

  // shadow settings that a frame's copy takes
  typedef struct {
    int               ring [RINGS];
    int               pair;
    logic [CELLS-1:0] mask;
    bit               veto_quiet;
  } copy_state_t;

  // model constants
  localparam int MAX_ITERATIONS = 3;
  localparam int ENERGY_MAX = (1 << ENERGY_BITS) - 1;
  localparam int PEDESTAL_MAX = (1 << PEDESTAL_BITS) - 1;
  localparam int Q_MAX = 255;
  localparam int ERR_MAX = (1 << ERR_BITS) - 1;
  localparam int ERR_COUNTERS = 7;
  localparam int RING_THRESHOLD_RESET = (1 << RING_THRESHOLD_BITS) - 1;
  localparam int PAIR_THRESHOLD_RESET = (1 << PAIR_THRESHOLD_BITS) - 1;
  localparam int SECTORS = 32;
  localparam int PAIRS = 16;
  localparam int RING_SLOTS = 4;
  localparam int ACCEPT_DELAY = 2;
  localparam int RESET_SETTLE = 4;
  localparam int SAMPLE_SPACING = 4;
  localparam int FIRST_MAP_WRITE = SLOT_OFFSET + MAP_WRITE_LATENCY;

  // cell mask registers, from release 1.1
  localparam int CELL_MASK_ADDRESS = 8'h0B;
  localparam int CELL_MASK_WORDS = 3;
  localparam int CELL_MASK_WORD_BITS = 48;

  // VETO_QUIET, bit 1 of CONTROL from release 2.1, and the largest cluster count it still vetoes
  localparam int VETO_QUIET_BIT = 1;
  localparam int QUIET_COUNT_MAX = 2;

  // memory BIST registers, from release 5.0
  localparam int BIST_CONTROL_ADDRESS = 8'h0E;
  localparam int BIST_COEF_ADDRESS = 8'h20;
  localparam int BIST_COEF_WORDS = 16;
  localparam int BIST_SAMPLE_ADDRESS = 8'h30;
  localparam int SAMPLE_SRAMS = 4;
  localparam logic [47:0] BIST_RUNNING = 48'h4;
  localparam logic [47:0] BIST_PASSED = 48'h1;

  // Cycles after the start word: the sample SRAMs show done from BIST_SAMPLE_DONE, the
  // coefficient SRAMs from BIST_END, which is also the last cycle of the test.
  localparam int BIST_SAMPLE_DONE = 5128;
  localparam int BIST_END = 5130;

  // A register write presented in cycle t takes effect somewhere in t+1 to t+8.
  // Accesses that close to an edge they depend on are reported as notes,
  // because either outcome is allowed there.
  localparam int GUARD_CYCLES = 8;

  // pulse template shape
  localparam real PULSE_CENTRE = 6.0;
  localparam real PULSE_WIDTH_0 = 4.0;
  localparam real PULSE_WIDTH_1 = 5.0;

  // Bodies sit in a class because Verilator inlines a package function at every
  // call site, which made a testbench build take minutes.
  class ctp_calc;

    // record packing
    static function logic [63:0] pack_fit(fit_result_t fit);
      logic [63:0] data;
      data = '0;
      data[63:62] = REC_FIT;
      data[61:55] = 7'(fit.cell_number);
      data[54] = fit.parity;
      data[53] = fit.family;
      data[52] = fit.flag_window;
      data[51] = fit.flag_amp;
      data[50:48] = 3'(fit.bin);
      data[47:46] = 2'(fit.iterations);
      data[45:36] = 10'(fit.fit_time);
      data[35:18] = 18'(fit.energy);
      data[17:6] = 12'(fit.pedestal);
      return data;
    endfunction

    static function logic [63:0] pack_answer(logic [7:0] tag, logic [47:0] value);
      logic [63:0] data;
      data = '0;
      data[63:62] = REC_ANSWER;
      data[55:48] = tag;
      data[47:0] = value;
      return data;
    endfunction

    static function logic [63:0] pack_summary(summary_t summary);
      logic [63:0] data;
      data = '0;
      data[63] = summary.veto;
      for (int j = 0; j < PAIRS; j++) begin
        data[47 + j] = summary.pair[j];
      end
      data[46:40] = 7'(summary.count);
      data[39:15] = 25'(summary.total);
      data[14:0] = 15'(summary.frame);
      return data;
    endfunction

    // configuration word builder
    static function logic [127:0] config_word(bit write, bit broadcast, bit coefficient,
                                                 int engine, int address, int tag,
                                                 logic [47:0] value);
      logic [127:0] data;
      data = '0;
      data[0] = write;
      data[1] = broadcast;
      data[2] = coefficient;
      data[7:4] = 4'(engine);
      data[15:8] = 8'(address);
      data[23:16] = 8'(tag);
      data[71:24] = value;
      return data;
    endfunction

    // sample word builder
    static function logic [127:0] sample_word(sample_t lanes [8]);
      logic [127:0] data;
      data = '0;
      for (int k = 0; k < 8; k++) begin
        data[16*k +: 16] = {4'b0, lanes[k]};
      end
      return data;
    endfunction

    // coefficient word builder
    static function coef_word_t coef_word(int a, int b, int p);
      coef_word_t word;
      word[15:0] = 16'(a);
      word[31:16] = 16'(b);
      word[47:32] = 16'(p);
      return word;
    endfunction

    // checkerboard background word of a coefficient SRAM address
    static function coef_word_t checkerboard(int address);
      return (address % 2 == 1) ? 48'h5555_5555_5555 : 48'hAAAA_AAAA_AAAA;
    endfunction

    // fixed-point helpers
    static function longint floor_div_1024(longint value);
      return value >>> 10;
    endfunction

    static function longint clamp(longint value, longint low, longint high);
      if (value < low) begin
        return low;
      end
      if (value > high) begin
        return high;
      end
      return value;
    endfunction

    static function longint magnitude(longint value);
      return (value < 0) ? -value : value;
    endfunction

    // fit of one cell
    static function fit_result_t fit_cell(window_t window, bit complete, bit family,
                                             const ref coef_table_t coefficients);
      fit_result_t fit;
      int bin;
      int next_bin;
      int steps;
      int move;
      longint quotient;

      fit.cell_number = 0;
      fit.parity = 0;
      fit.family = family;
      fit.flag_window = 0;
      fit.flag_amp = 0;
      fit.bin = START_BIN;
      fit.iterations = 0;
      fit.fit_time = 0;
      fit.energy = 0;
      fit.pedestal = 0;
      fit.a = 0;
      fit.b = 0;
      fit.p = 0;

      // skip an incomplete window
      if (!complete) begin
        fit.flag_window = 1;
        return fit;
      end

      bin = START_BIN;
      forever begin
        longint sum_a;
        longint sum_b;
        longint sum_p;

        // accumulate the three dot products
        sum_a = 0;
        sum_b = 0;
        sum_p = 0;
        for (int i = 0; i < SAMPLES; i++) begin
          coef_word_t word;
          longint x;
          word = coefficients[{family, 3'(bin), 4'(i)}];
          x = longint'(window[i]);
          sum_a += longint'($signed(word[15:0])) * x;
          sum_b += longint'($signed(word[31:16])) * x;
          sum_p += longint'($signed(word[47:32])) * x;
        end
        fit.iterations++;
        fit.a = sum_a;
        fit.b = sum_b;
        fit.p = sum_p;
        fit.bin = bin;

        // stop on a non-positive amplitude
        if (sum_a <= 0) begin
          fit.flag_amp = 1;
          break;
        end

        // count half-bin thresholds passed
        steps = 0;
        for (int k = 1; k <= 7; k += 2) begin
          if (16 * magnitude(sum_b) > k * sum_a) begin
            steps++;
          end
        end
        move = (sum_b > 0) ? steps : (sum_b < 0) ? -steps : 0;
        next_bin = int'(clamp(bin + move, 0, 7));
        if (next_bin == bin || fit.iterations == MAX_ITERATIONS) begin
          break;
        end
        bin = next_bin;
      end

      // derive the results
      fit.pedestal = int'(clamp(floor_div_1024(fit.p + 512), 0, PEDESTAL_MAX));
      if (fit.flag_amp) begin
        return fit;
      end
      fit.energy = int'(clamp(floor_div_1024(fit.a + 512), 0, ENERGY_MAX));
      quotient = (64 * magnitude(fit.b)) / fit.a;
      if (quotient > Q_MAX) begin
        quotient = Q_MAX;
      end
      fit.fit_time = 8 * fit.bin + ((fit.b < 0) ? -int'(quotient) : int'(quotient));
      return fit;
    endfunction

    // cluster network
    static function summary_t cluster(bit hit [CELLS], int energy [CELLS],
                                         int pair_threshold, int frame, bit veto_quiet = 0);
      summary_t summary;
      bit ring_full [RINGS];
      bit ring_any [RINGS];

      summary.frame = frame;
      summary.count = 0;
      summary.total = 0;
      summary.veto = 0;
      for (int s = 0; s < SECTORS; s++) begin
        summary.sector[s] = 0;
      end

      // count isolated hits
      for (int r = 0; r < RINGS; r++) begin
        ring_full[r] = 1;
        ring_any[r] = 0;
        for (int p = 0; p < COLUMNS; p++) begin
          int west;
          int east;
          bit isolated;
          west = (p + COLUMNS - 1) % COLUMNS;
          east = (p + 1) % COLUMNS;
          ring_full[r] &= hit[COLUMNS*r + p];
          ring_any[r] |= hit[COLUMNS*r + p];
          isolated = hit[COLUMNS*r + p] && !hit[COLUMNS*r + west];
          if (r > 0) begin
            isolated &= !hit[COLUMNS*(r-1) + west];
            isolated &= !hit[COLUMNS*(r-1) + p];
            isolated &= !hit[COLUMNS*(r-1) + east];
          end
          if (isolated) begin
            summary.count++;
          end
        end
      end

      // add fully hit rings
      for (int r = 0; r < RINGS; r++) begin
        if (ring_full[r] && (r == 0 || !ring_any[r-1])) begin
          summary.count++;
        end
      end

      // sum sectors and total
      for (int c = 0; c < CELLS; c++) begin
        if (hit[c]) begin
          int band;
          int sector;
          band = (c / COLUMNS) / 2;
          sector = (c % COLUMNS) / 2;
          summary.sector[8*band + sector] += energy[c];
          summary.total += energy[c];
        end
      end

      // flag back-to-back pairs
      for (int j = 0; j < PAIRS; j++) begin
        int band;
        int sector;
        int opposite;
        band = j / 8;
        sector = j % 8;
        opposite = 8 * (3 - band) + (sector + 4) % 8;
        summary.pair[j] = summary.sector[j] >= pair_threshold
                          && summary.sector[opposite] >= pair_threshold;
        summary.veto |= summary.pair[j];
      end

      // apply the quiet condition
      if (veto_quiet && summary.count > QUIET_COUNT_MAX) begin
        summary.veto = 0;
      end

      summary.data = pack_summary(summary);
      return summary;
    endfunction

    // pulse shape and slope
    static function real pulse_shape(real position, real width, output real slope);
      real u;
      real v;
      u = position / width;
      if (u <= -1.0 || u >= 1.0) begin
        slope = 0.0;
        return 0.0;
      end
      v = 1.0 - u * u;
      slope = -4.0 * u * v / width;
      return v * v;
    endfunction

    // pulse templates for both families
    static function coef_table_t pulse_coefficients();
      coef_table_t coefficients;
      for (int family = 0; family < 2; family++) begin
        real width;
        width = (family != 0) ? PULSE_WIDTH_1 : PULSE_WIDTH_0;
        for (int bin = 0; bin < 8; bin++) begin
          real basis [SAMPLES][3];
          real normal [3][3];
          real inverse [3][3];
          real determinant;

          // build the linearized basis
          for (int i = 0; i < SAMPLES; i++) begin
            real slope;
            basis[i][0] = pulse_shape(real'(i) - PULSE_CENTRE - real'(bin) / 8.0, width, slope);
            basis[i][1] = -slope;
            basis[i][2] = 1.0;
          end

          // invert the normal matrix
          for (int r = 0; r < 3; r++) begin
            for (int c = 0; c < 3; c++) begin
              normal[r][c] = 0.0;
              for (int i = 0; i < SAMPLES; i++) begin
                normal[r][c] += basis[i][r] * basis[i][c];
              end
            end
          end
          determinant = normal[0][0] * (normal[1][1] * normal[2][2] - normal[1][2] * normal[2][1])
                      - normal[0][1] * (normal[1][0] * normal[2][2] - normal[1][2] * normal[2][0])
                      + normal[0][2] * (normal[1][0] * normal[2][1] - normal[1][1] * normal[2][0]);
          for (int r = 0; r < 3; r++) begin
            for (int c = 0; c < 3; c++) begin
              int r1;
              int r2;
              int c1;
              int c2;
              r1 = (c + 1) % 3;
              r2 = (c + 2) % 3;
              c1 = (r + 1) % 3;
              c2 = (r + 2) % 3;
              inverse[r][c] = (normal[r1][c1] * normal[r2][c2] - normal[r1][c2] * normal[r2][c1])
                              / determinant;
            end
          end

          // scale the estimator rows by 2^10
          for (int i = 0; i < SAMPLES; i++) begin
            int row [3];
            for (int r = 0; r < 3; r++) begin
              real value;
              value = 0.0;
              for (int c = 0; c < 3; c++) begin
                value += inverse[r][c] * basis[i][c];
              end
              row[r] = int'(value * 1024.0);
            end
            coefficients[{family[0], 3'(bin), 4'(i)}] = coef_word(row[0], row[1], row[2]);
          end
        end
      end
      return coefficients;
    endfunction

    // pulse window
    static function window_t pulse_window(int amplitude, int offset, int pedestal, int family = 0);
      window_t window;
      real width;
      width = (family != 0) ? PULSE_WIDTH_1 : PULSE_WIDTH_0;
      for (int i = 0; i < SAMPLES; i++) begin
        real slope;
        real value;
        value = real'(pedestal) + real'(amplitude)
                * pulse_shape(real'(i) - PULSE_CENTRE - real'(offset) / 64.0, width, slope);
        window[i] = sample_t'(clamp(longint'(value), 0, (1 << SAMPLE_BITS) - 1));
      end
      return window;
    endfunction

    // split window into port words
    static function void window_words(window_t window, output logic [127:0] older,
                                         output logic [127:0] newer);
      sample_t lanes [8];
      for (int k = 0; k < 8; k++) begin
        lanes[k] = window[k];
      end
      older = sample_word(lanes);
      for (int k = 0; k < 8; k++) begin
        lanes[k] = window[8 + k];
      end
      newer = sample_word(lanes);
    endfunction

  endclass

  // package-level entry points
  function automatic logic [63:0] pack_fit(fit_result_t fit);
    return ctp_calc::pack_fit(fit);
  endfunction

  function automatic logic [63:0] pack_answer(logic [7:0] tag, logic [47:0] value);
    return ctp_calc::pack_answer(tag, value);
  endfunction

  function automatic logic [63:0] pack_summary(summary_t summary);
    return ctp_calc::pack_summary(summary);
  endfunction

  function automatic logic [127:0] config_word(bit write, bit broadcast, bit coefficient,
                                               int engine, int address, int tag,
                                               logic [47:0] value);
    return ctp_calc::config_word(write, broadcast, coefficient, engine, address, tag, value);
  endfunction

  function automatic logic [127:0] sample_word(sample_t lanes [8]);
    return ctp_calc::sample_word(lanes);
  endfunction

  function automatic coef_word_t coef_word(int a, int b, int p);
    return ctp_calc::coef_word(a, b, p);
  endfunction

  function automatic fit_result_t fit_cell(window_t window, bit complete, bit family,
                                           const ref coef_table_t coefficients);
    return ctp_calc::fit_cell(window, complete, family, coefficients);
  endfunction

  function automatic coef_word_t checkerboard(int address);
    return ctp_calc::checkerboard(address);
  endfunction

  function automatic summary_t cluster(bit hit [CELLS], int energy [CELLS],
                                       int pair_threshold, int frame, bit veto_quiet = 0);
    return ctp_calc::cluster(hit, energy, pair_threshold, frame, veto_quiet);
  endfunction

  function automatic coef_table_t pulse_coefficients();
    return ctp_calc::pulse_coefficients();
  endfunction

  function automatic window_t pulse_window(int amplitude, int offset, int pedestal, int family = 0);
    return ctp_calc::pulse_window(amplitude, offset, pedestal, family);
  endfunction

  function automatic void window_words(window_t window, output logic [127:0] older,
                                       output logic [127:0] newer);
    ctp_calc::window_words(window, older, newer);
  endfunction


  // fit frame expectation
  class ctp_frame;
    int              number;
    bit              fitted;
    longint          start_cycle;
    int              bank;
    int              ring_threshold [RINGS];
    int              pair_threshold;
    bit              veto_quiet;
    logic [CELLS-1:0] mask;
    copy_state_t     choices [$];
    record_expect_t  records [$];
    bit              hit [CELLS];
    int              energy [CELLS];
    bit              complete;
    bit              summary_sent;
    summary_expect_t summary;
  endclass

  // scheduled internal event
  typedef enum {EVENT_FIRST_RECORD, EVENT_SNAPSHOT} event_kind_e;

  typedef struct {
    longint      cycle;
    event_kind_e kind;
    int          frame;
  } event_t;

  // port-level model
  class ctp_model;

    // expected outputs in order
    record_expect_t  fits [$];
    answer_expect_t  answers [$];
    summary_expect_t summaries [$];
    ctp_frame        frames [$];
    int              notes;

    // other summaries that a write close to a copy allows
    summary_expect_t sum_choices [$];

    // items still expected when the last reset came
    record_expect_t  flushed_fits [$];
    answer_expect_t  flushed_answers [$];
    summary_expect_t flushed_summaries [$];
    longint          reset_cycle;

    // reset and alignment
    bit     in_reset;
    longint accept_from;
    bit     is_aligned;
    longint align_cycle;
    bit     have_last_sample;
    longint last_sample_cycle;

    // sample ring
    logic [127:0] ring_data [CELLS][RING_SLOTS];
    bit           arrival [CELLS][RING_SLOTS];
    bit           family_bit [CELLS][RING_SLOTS];

    // registers and counters
    bit          run;
    int          ring_shadow [RINGS];
    int          ring_active [RINGS];
    int          pair_shadow;
    bit          veto_quiet_shadow;
    logic [CELLS-1:0] mask_shadow;
    logic [CELLS-1:0] mask_active;
    int          errors [ERR_COUNTERS];
    longint      error_event_cycle [ERR_COUNTERS];
    longint      error_read_cycle [ERR_COUNTERS];
    bit          read_pending;
    coef_word_t  coef [ENGINES][256];

    // frame bookkeeping
    int          next_period;
    int          next_frame;
    bit          run_active [int];
    ctp_frame    open_frames [int];
    copy_state_t copy_choices [$];
    longint      choice_copy_cycle;
    event_t      events [$];
    int          bank_frame [2];
    longint      bank_complete_cycle [2];

    // summary port
    summary_expect_t sum_schedule [$];
    logic [63:0]     sum_hold;

    // memory BIST, with the cycle of the accepted start and of the last status read
    bit     bist_started;
    longint bist_start;
    longint status_read_cycle;

    function new();
      for (int e = 0; e < ENGINES; e++) begin
        for (int a = 0; a < 256; a++) begin
          coef[e][a] = '0;
        end
      end
      for (int c = 0; c < CELLS; c++) begin
        for (int s = 0; s < RING_SLOTS; s++) begin
          ring_data[c][s] = '0;
        end
      end
      notes = 0;
      reset_cycle = -1000;
      reset_assert(-1000);
      reset_release(-1000);
    endfunction

    function void note(longint cycle, string text);
      notes++;
      if (notes <= 20) begin
        $display("MODEL NOTE cycle %0d: %s", cycle, text);
      end
    endfunction

    // reset
    function void reset_assert(longint cycle);
      if (bist_runs(cycle)) begin
        forget_coefficients();
      end
      bist_started = 0;
      status_read_cycle = -1000;
      flushed_fits = fits;
      flushed_answers = answers;
      flushed_summaries = sum_schedule;
      reset_cycle = cycle;
      in_reset = 1;
      accept_from = cycle + ACCEPT_DELAY;
      is_aligned = 0;
      align_cycle = 0;
      have_last_sample = 0;
      last_sample_cycle = 0;
      for (int c = 0; c < CELLS; c++) begin
        for (int s = 0; s < RING_SLOTS; s++) begin
          arrival[c][s] = 0;
          family_bit[c][s] = 0;
        end
      end
      run = 0;
      for (int r = 0; r < RINGS; r++) begin
        ring_shadow[r] = RING_THRESHOLD_RESET;
        ring_active[r] = RING_THRESHOLD_RESET;
      end
      pair_shadow = PAIR_THRESHOLD_RESET;
      veto_quiet_shadow = 0;
      for (int i = 0; i < ERR_COUNTERS; i++) begin
        errors[i] = 0;
        error_event_cycle[i] = -1000;
        error_read_cycle[i] = -1000;
      end
      read_pending = 0;
      next_period = 0;
      next_frame = 0;
      run_active.delete();
      open_frames.delete();
      events.delete();
      bank_frame = '{-1, -1};
      bank_complete_cycle = '{-1, -1};
      mask_shadow = '0;
      mask_active = '0;
      copy_choices.delete();
      choice_copy_cycle = -1;
      sum_choices.delete();
      fits.delete();
      answers.delete();
      summaries.delete();
      frames.delete();
      sum_schedule.delete();
      sum_hold = '0;
    endfunction

    // Results from before a reset may still leave in its first four cycles.
    function bit reset_window(longint cycle);
      return cycle >= reset_cycle && cycle < reset_cycle + RESET_SETTLE;
    endfunction

    function void reset_release(longint cycle);
      in_reset = 0;
      accept_from = cycle + ACCEPT_DELAY;
    endfunction

    // frame arithmetic
    function longint frame_start_cycle(int frame);
      return align_cycle + longint'(frame) * FRAME_CYCLES;
    endfunction

    function int frame_at(longint cycle);
      if (!is_aligned || cycle < align_cycle) begin
        return -1;
      end
      return int'((cycle - align_cycle) / FRAME_CYCLES);
    endfunction

    function bit near_phase(longint cycle, int offset);
      longint distance;
      if (!is_aligned) begin
        return 0;
      end
      distance = (cycle - align_cycle - offset) % FRAME_CYCLES;
      if (distance < 0) begin
        distance += FRAME_CYCLES;
      end
      return distance < GUARD_CYCLES || FRAME_CYCLES - distance < GUARD_CYCLES;
    endfunction

    function bit write_ahead_of(longint cycle, int offset);
      longint distance;
      if (!is_aligned) begin
        return 0;
      end
      distance = (align_cycle + offset - cycle) % FRAME_CYCLES;
      if (distance < 0) begin
        distance += FRAME_CYCLES;
      end
      return distance > 0 && distance < GUARD_CYCLES;
    endfunction

    function bit fitted(int frame);
      return run_active.exists(frame) && run_active[frame];
    endfunction

    function bit engines_idle(longint cycle);
      int frame;
      advance(cycle);
      frame = frame_at(cycle);
      if (frame < 0) begin
        return 1;
      end
      return !fitted(frame - 1) && !fitted(frame - 2);
    endfunction

    function bit bank_complete(int bank, longint cycle);
      return bank_complete_cycle[bank] >= 0 && cycle > bank_complete_cycle[bank];
    endfunction

    function bit aligned();
      return is_aligned;
    endfunction

    function bit read_busy();
      return read_pending;
    endfunction

    function coef_word_t coefficient(int engine, int address);
      return coef[engine][address];
    endfunction

    function int error_count(int address);
      return errors[address - REG_ERR_ALIGN];
    endfunction

    function void count_error(longint cycle, int address);
      int index;
      index = address - REG_ERR_ALIGN;
      if (errors[index] < ERR_MAX) begin
        errors[index]++;
      end
      error_event_cycle[index] = cycle;
      if (cycle - error_read_cycle[index] < GUARD_CYCLES) begin
        note(cycle, $sformatf("error 0x%02h counted right after a read of it", address));
      end
    endfunction

    // A test runs for every request presented after its start word up to its last cycle.
    function bit bist_runs(longint cycle);
      return bist_started && cycle > bist_start && cycle <= bist_start + BIST_END;
    endfunction

    function bit near_bist_end(longint cycle);
      longint distance;
      if (!bist_started) begin
        return 0;
      end
      distance = cycle - bist_start - BIST_END;
      return distance > -GUARD_CYCLES && distance < GUARD_CYCLES;
    endfunction

    // A status read returns one of the next 8 cycles, so it is decided only well clear of the
    // cycles in which done is set.
    function logic [47:0] bist_status(longint cycle);
      if (!bist_started) begin
        return '0;
      end
      if (cycle + GUARD_CYCLES >= bist_start + BIST_SAMPLE_DONE && cycle + 1 < bist_start + BIST_END) begin
        note(cycle, "BIST status read next to the end of a test");
      end
      return (cycle + 1 >= bist_start + BIST_END) ? BIST_PASSED : BIST_RUNNING;
    endfunction

    function logic [47:0] bist_summary(longint cycle);
      logic [47:0] value;
      value = '0;
      if (bist_started) begin
        value = (bist_status(cycle) == BIST_PASSED) ? 48'h2 : 48'h1;
      end
      return value;
    endfunction

    function void forget_coefficients();
      for (int e = 0; e < ENGINES; e++) begin
        for (int a = 0; a < 256; a++) begin
          coef[e][a] = 'x;
        end
      end
    endfunction

    // scan_en in mid-test leaves the SRAMs undefined until a reset and a new test
    function void scan_shift(longint cycle);
      if (bist_runs(cycle)) begin
        forget_coefficients();
      end
    endfunction

    // A start with run set is rejected even while the engines are still idle, and a rejected start
    // counts with the rejected coefficient accesses. An accepted start clears the arrival bits, and
    // the test leaves the checkerboard in every coefficient SRAM.
    function cfg_outcome_e bist_request(longint cycle);
      if (near_phase(cycle, 0) && (run || !engines_idle(cycle))) begin
        note(cycle, "BIST start next to a frame boundary");
      end
      if (near_bist_end(cycle)) begin
        note(cycle, "BIST start next to the end of a test");
      end
      if (run || !engines_idle(cycle) || bist_runs(cycle)) begin
        count_error(cycle, REG_ERR_COEF_BUSY);
        return CFG_BIST_REJECTED;
      end
      if (cycle - status_read_cycle < GUARD_CYCLES) begin
        note(cycle, "BIST start right after a status read");
      end
      bist_started = 1;
      bist_start = cycle;
      for (int c = 0; c < CELLS; c++) begin
        for (int s = 0; s < RING_SLOTS; s++) begin
          arrival[c][s] = 0;
          family_bit[c][s] = 0;
        end
      end
      for (int e = 0; e < ENGINES; e++) begin
        for (int a = 0; a < 256; a++) begin
          coef[e][a] = ctp_calc::checkerboard(a);
        end
      end
      return CFG_WRITE;
    endfunction

    // time
    function void advance(longint cycle);
      if (!is_aligned) begin
        return;
      end
      forever begin
        longint period_cycle;
        longint frame_cycle;
        longint event_cycle;
        period_cycle = align_cycle + longint'(next_period) * PERIOD_CYCLES;
        frame_cycle = frame_start_cycle(next_frame);
        event_cycle = (events.size() > 0) ? events[0].cycle : frame_cycle + 1;

        // take the earliest event, period starts first on a tie
        if (period_cycle <= cycle && period_cycle <= frame_cycle && period_cycle <= event_cycle) begin
          start_period(next_period);
          next_period++;
        end else if (frame_cycle <= cycle && frame_cycle <= event_cycle) begin
          start_frame(next_frame, frame_cycle);
          next_frame++;
        end else if (event_cycle <= cycle) begin
          event_t item;
          item = events.pop_front();
          if (item.kind == EVENT_FIRST_RECORD) begin
            first_record(item.frame);
          end else begin
            snapshot(item.frame, item.cycle);
          end
        end else begin
          break;
        end
      end
    endfunction

    function void schedule(longint cycle, event_kind_e kind, int frame);
      event_t item;
      int position;
      item.cycle = cycle;
      item.kind = kind;
      item.frame = frame;
      position = events.size();
      while (position > 0 && events[position - 1].cycle > cycle) begin
        position--;
      end
      events.insert(position, item);
    endfunction

    function void start_period(int period);
      for (int c = 0; c < CELLS; c++) begin
        arrival[c][period % RING_SLOTS] = 0;
      end
    endfunction

    // latch run and open the fit frame before this boundary
    function void start_frame(int frame, longint cycle);
      ctp_frame item;
      int fit_frame;
      if (frame == 0) begin
        return;
      end
      fit_frame = frame - 1;

      // A boundary inside a test counts as one with run clear.
      if (run && (near_bist_end(cycle) || (bist_started && cycle - bist_start < GUARD_CYCLES
                                             && bist_start - cycle < GUARD_CYCLES))) begin
        note(cycle, "frame boundary with run set next to the start or end of a test");
      end
      run_active[fit_frame] = run && !bist_runs(cycle);
      item = new();
      item.number = fit_frame;
      item.fitted = run_active[fit_frame];
      item.start_cycle = cycle;
      item.bank = fit_frame % 2;
      item.complete = 0;
      item.summary_sent = 0;
      for (int c = 0; c < CELLS; c++) begin
        item.hit[c] = 0;
        item.energy[c] = 0;
      end
      bank_frame[item.bank] = fit_frame;
      bank_complete_cycle[item.bank] = -1;
      open_frames[fit_frame] = item;
      if (item.fitted) begin
        schedule(cycle + FIRST_MAP_WRITE, EVENT_FIRST_RECORD, fit_frame);
      end else begin
        frames.push_back(item);
      end
      schedule(cycle + SNAPSHOT_CYCLE, EVENT_SNAPSHOT, fit_frame);
    endfunction

    // window of one cell for a fit frame
    function void window_of(int cell_index, int frame, output window_t window, output bit complete,
                            output bit family);
      int newer;
      int older;
      int newer_slot;
      int older_slot;
      newer = frame * PERIODS_PER_FRAME + PERIODS_PER_FRAME - 1;
      older = newer - 1;
      newer_slot = newer % RING_SLOTS;
      older_slot = (older + RING_SLOTS) % RING_SLOTS;
      complete = older >= 0 && arrival[cell_index][older_slot] && arrival[cell_index][newer_slot];
      family = arrival[cell_index][newer_slot] ? family_bit[cell_index][newer_slot] : 1'b0;
      for (int k = 0; k < 8; k++) begin
        window[k] = ring_data[cell_index][older_slot][16*k +: SAMPLE_BITS];
        window[8 + k] = ring_data[cell_index][newer_slot][16*k +: SAMPLE_BITS];
      end
    endfunction

    // shadow settings as the next copy would take them
    function copy_state_t shadow_state();
      copy_state_t state;
      for (int r = 0; r < RINGS; r++) begin
        state.ring[r] = ring_shadow[r];
      end
      state.pair = pair_shadow;
      state.mask = mask_shadow;
      state.veto_quiet = veto_quiet_shadow;
      return state;
    endfunction

    // cycle of the next threshold and mask copy
    function longint next_copy(longint cycle);
      longint distance;
      distance = (align_cycle + FIRST_MAP_WRITE - cycle) % FRAME_CYCLES;
      if (distance < 0) begin
        distance += FRAME_CYCLES;
      end
      return cycle + distance;
    endfunction

    // Keep the settings from before a write that the next copy may still miss. Writes
    // take effect in order, so the copy takes the settings after some prefix of them.
    function void keep_choice(longint cycle);
      if (next_copy(cycle) != choice_copy_cycle) begin
        copy_choices.delete();
        choice_copy_cycle = next_copy(cycle);
      end
      copy_choices.push_back(shadow_state());
    endfunction

    // map entry of one record under one set of settings
    function void map_entry(fit_result_t fit, copy_state_t state, output bit hit, output int energy);
      bit masked;
      masked = state.mask[fit.cell_number];
      energy = masked ? 0 : fit.energy;
      hit = !masked && !fit.flag_window && !fit.flag_amp
            && fit.energy >= state.ring[fit.cell_number / COLUMNS];
    endfunction

    // summary of a fitted frame under other settings
    function summary_t choice_summary(ctp_frame item, copy_state_t state);
      bit hit [CELLS];
      int energy [CELLS];
      for (int c = 0; c < CELLS; c++) begin
        hit[c] = 0;
        energy[c] = 0;
      end
      foreach (item.records[i]) begin
        map_entry(item.records[i].fit, state, hit[item.records[i].fit.cell_number],
                  energy[item.records[i].fit.cell_number]);
      end
      return ctp_calc::cluster(hit, energy, state.pair, item.number, state.veto_quiet);
    endfunction

    // copy thresholds and mask, and fit the whole frame
    function void first_record(int frame);
      ctp_frame item;
      copy_state_t state;
      item = open_frames[frame];
      state = shadow_state();
      for (int r = 0; r < RINGS; r++) begin
        ring_active[r] = ring_shadow[r];
        item.ring_threshold[r] = ring_active[r];
      end
      item.pair_threshold = pair_shadow;
      item.veto_quiet = veto_quiet_shadow;
      mask_active = mask_shadow;
      item.mask = mask_active;
      item.choices.delete();
      if (choice_copy_cycle == item.start_cycle + FIRST_MAP_WRITE) begin
        item.choices = copy_choices;
      end
      copy_choices.delete();
      choice_copy_cycle = -1;

      for (int k = 0; k < CELLS_PER_ENGINE; k++) begin
        for (int e = 0; e < ENGINES_PER_TILE; e++) begin
          for (int g = 0; g < TILES; g++) begin
            record_expect_t record;
            window_t window;
            bit complete;
            bit family;
            int cell_index;
            cell_index = CELLS_PER_TILE * g + CELLS_PER_ENGINE * e + k;
            window_of(cell_index, frame, window, complete, family);
            record.frame = frame;
            record.tile = g;
            record.engine = e;
            record.slot = k;
            record.slot_start = item.start_cycle + SLOT_OFFSET + SLOT_CYCLES * k
                                + ENGINE_STAGGER * e + TILE_STAGGER * g;
            record.map_cycle = record.slot_start + MAP_WRITE_LATENCY;
            record.fit = ctp_calc::fit_cell(window, complete, family, coef[ENGINES_PER_TILE * g + e]);
            record.fit.cell_number = cell_index;
            record.fit.parity = frame[0];
            record.data = ctp_calc::pack_fit(record.fit);
            map_entry(record.fit, state, item.hit[cell_index], item.energy[cell_index]);
            item.records.push_back(record);
            fits.push_back(record);
          end
        end
      end

      item.complete = 1;
      bank_complete_cycle[item.bank] = item.start_cycle + LAST_MAP_WRITE;
      frames.push_back(item);
    endfunction

    // sample the bank and queue the summary
    function void snapshot(int frame, longint cycle);
      ctp_frame item;
      int bank;
      item = open_frames[frame];
      open_frames.delete(frame);
      bank = frame % 2;
      if (bank_frame[bank] != frame || !bank_complete(bank, cycle)) begin
        return;
      end
      item.summary.frame = frame;
      item.summary.snapshot_cycle = cycle;
      item.summary.cycle = cycle + SUMMARY_LATENCY;
      item.summary.summary = ctp_calc::cluster(item.hit, item.energy, item.pair_threshold, frame,
                                               item.veto_quiet);
      item.summary_sent = 1;
      summaries.push_back(item.summary);
      sum_schedule.push_back(item.summary);
      foreach (item.choices[n]) begin
        summary_expect_t other;
        other = item.summary;
        other.summary = choice_summary(item, item.choices[n]);
        if (other.summary.data != item.summary.summary.data) begin
          sum_choices.push_back(other);
        end
      end
    endfunction

    // port words
    function word_result_t port_word(longint cycle, bit valid, bit sof, logic [1:0] kind,
                                     logic [6:0] cell_number, logic [127:0] data);
      word_result_t result;
      int period;
      int slot;
      result.outcome = WORD_NONE;
      result.align_error = 0;
      result.configuration = CFG_NONE;
      advance(cycle);
      if (!valid) begin
        return result;
      end
      if (in_reset || cycle < accept_from) begin
        result.outcome = WORD_IGNORED;
        return result;
      end

      // configuration packets
      if (kind == TYPE_CONFIG) begin
        result.outcome = WORD_CONFIG;
        result.configuration = config_access(cycle, data);
        return result;
      end

      // wait for the first sof
      if (!is_aligned) begin
        if (!sof || kind == TYPE_RESERVED) begin
          result.outcome = WORD_UNALIGNED;
          return result;
        end
        is_aligned = 1;
        align_cycle = cycle;
        advance(cycle);
        store_sample(cycle, kind, cell_number, data);
        result.outcome = WORD_ALIGNED;
        return result;
      end

      // misplaced sof
      if (sof && kind != TYPE_RESERVED && (cycle - align_cycle) % PERIOD_CYCLES != 0) begin
        result.align_error = 1;
        count_error(cycle, REG_ERR_ALIGN);
      end

      // type, spacing and duplicate rules
      period = int'((cycle - align_cycle) / PERIOD_CYCLES);
      slot = period % RING_SLOTS;
      if (kind == TYPE_RESERVED) begin
        result.outcome = WORD_TYPE;
        count_error(cycle, REG_ERR_TYPE);
      end else if (have_last_sample && cycle - last_sample_cycle < SAMPLE_SPACING) begin
        result.outcome = WORD_SPACING;
        count_error(cycle, REG_ERR_SPACING);
      end else if (arrival[cell_number][slot]) begin
        result.outcome = WORD_DUPLICATE;
        count_error(cycle, REG_ERR_DUPLICATE);
      end else begin
        result.outcome = WORD_SAMPLE;
        store_sample(cycle, kind, cell_number, data);
      end
      return result;
    endfunction

    function void store_sample(longint cycle, logic [1:0] kind, logic [6:0] cell_number,
                               logic [127:0] data);
      int slot;
      slot = int'(((cycle - align_cycle) / PERIOD_CYCLES) % RING_SLOTS);
      have_last_sample = 1;
      last_sample_cycle = cycle;

      // keep words of a test out of the ring
      if (near_bist_end(cycle)) begin
        note(cycle, "sample word next to the end of a test");
      end
      if (bist_runs(cycle)) begin
        return;
      end
      ring_data[cell_number][slot] = data;
      arrival[cell_number][slot] = 1;
      family_bit[cell_number][slot] = kind[0];
    endfunction

    // configuration decoder
    function cfg_outcome_e config_access(longint cycle, logic [127:0] data);
      bit write;
      bit broadcast;
      bit coefficient_target;
      int engine;
      int address;
      logic [7:0] tag;
      logic [47:0] value;
      write = data[0];
      broadcast = data[1];
      coefficient_target = data[2];
      engine = int'(data[7:4]);
      address = int'(data[15:8]);
      tag = data[23:16];
      value = data[71:24];

      // BIST start
      if (!coefficient_target && write && address == BIST_CONTROL_ADDRESS && value[0]) begin
        return bist_request(cycle);
      end

      // coefficient accesses
      if (coefficient_target) begin
        if (near_phase(cycle, 0) && (run || !engines_idle(cycle))) begin
          note(cycle, "coefficient access next to a frame boundary");
        end
        if (near_bist_end(cycle)) begin
          note(cycle, "coefficient access next to the end of a test");
        end
        if (!engines_idle(cycle) || bist_runs(cycle)) begin
          count_error(cycle, REG_ERR_COEF_BUSY);
          return CFG_COEF_BUSY;
        end
        if (write) begin
          for (int e = 0; e < ENGINES; e++) begin
            if (broadcast || e == engine) begin
              coef[e][address] = value;
            end
          end
          return CFG_WRITE;
        end
        if (broadcast || read_pending || engine >= ENGINES) begin
          count_error(cycle, REG_ERR_READ);
          return CFG_READ_REJECTED;
        end
        queue_answer(cycle, tag, coef[engine][address]);
        return CFG_READ;
      end

      // register writes
      if (write) begin
        write_register(cycle, address, value);
        return CFG_WRITE;
      end

      // status reads of the coefficient SRAMs, which the tiles answer
      if (address >= BIST_COEF_ADDRESS && address < BIST_COEF_ADDRESS + BIST_COEF_WORDS) begin
        if (near_phase(cycle, 0) && (run || !engines_idle(cycle))) begin
          note(cycle, "BIST_COEF read next to a frame boundary");
        end
        if (!engines_idle(cycle)) begin
          count_error(cycle, REG_ERR_COEF_BUSY);
          return CFG_COEF_BUSY;
        end
        if (broadcast || read_pending || address - BIST_COEF_ADDRESS >= ENGINES) begin
          count_error(cycle, REG_ERR_READ);
          return CFG_READ_REJECTED;
        end
        status_read_cycle = cycle;
        queue_answer(cycle, tag, bist_status(cycle));
        return CFG_READ;
      end

      // register reads
      if (broadcast || read_pending) begin
        count_error(cycle, REG_ERR_READ);
        return CFG_READ_REJECTED;
      end
      queue_answer(cycle, tag, register_value(address, cycle));
      if (address == BIST_CONTROL_ADDRESS
          || (address >= BIST_SAMPLE_ADDRESS && address < BIST_SAMPLE_ADDRESS + SAMPLE_SRAMS)) begin
        status_read_cycle = cycle;
      end
      if (address >= REG_ERR_ALIGN && address <= REG_ERR_FIFO_DROP) begin
        int index;
        index = address - REG_ERR_ALIGN;
        error_read_cycle[index] = cycle;
        if (cycle - error_event_cycle[index] < GUARD_CYCLES) begin
          note(cycle, $sformatf("read of error 0x%02h right after it counted", address));
        end
      end
      if (address == REG_STATUS
          && (near_phase(cycle, 0) || near_phase(cycle, LAST_MAP_WRITE))) begin
        note(cycle, "STATUS read next to a frame boundary or a complete bit change");
      end
      return CFG_READ;
    endfunction

    function void queue_answer(longint cycle, logic [7:0] tag, logic [47:0] value);
      answer_expect_t answer;
      answer.request_cycle = cycle;
      answer.tag = tag;
      answer.value = value;
      answer.data = ctp_calc::pack_answer(tag, value);
      answers.push_back(answer);
      read_pending = 1;
    endfunction

    function void write_register(longint cycle, int address, logic [47:0] value);
      if (address == REG_CONTROL) begin
        if (write_ahead_of(cycle, 0)) begin
          note(cycle, "run written less than 8 cycles before a frame boundary");
        end
        run = value[0];

        // A write that keeps VETO_QUIET leaves the next copy a single outcome.
        if (value[VETO_QUIET_BIT] != veto_quiet_shadow && write_ahead_of(cycle, FIRST_MAP_WRITE)) begin
          note(cycle, "VETO_QUIET written less than 8 cycles before a copy");
          keep_choice(cycle);
        end
        veto_quiet_shadow = value[VETO_QUIET_BIT];
      end else if (address >= REG_RING_THRESHOLD && address < REG_RING_THRESHOLD + RINGS) begin
        if (write_ahead_of(cycle, FIRST_MAP_WRITE)) begin
          note(cycle, "ring threshold written less than 8 cycles before a threshold copy");
          keep_choice(cycle);
        end
        ring_shadow[address - REG_RING_THRESHOLD] = int'(value[RING_THRESHOLD_BITS-1:0]);
      end else if (address == REG_PAIR_THRESHOLD) begin
        if (write_ahead_of(cycle, FIRST_MAP_WRITE)) begin
          note(cycle, "pair threshold written less than 8 cycles before a threshold copy");
          keep_choice(cycle);
        end
        pair_shadow = int'(value[PAIR_THRESHOLD_BITS-1:0]);
      end else if (address >= CELL_MASK_ADDRESS && address < CELL_MASK_ADDRESS + CELL_MASK_WORDS) begin
        int first;
        if (write_ahead_of(cycle, FIRST_MAP_WRITE)) begin
          note(cycle, "cell mask written less than 8 cycles before a mask copy");
          keep_choice(cycle);
        end
        first = CELL_MASK_WORD_BITS * (address - CELL_MASK_ADDRESS);
        for (int i = 0; i < CELL_MASK_WORD_BITS && first + i < CELLS; i++) begin
          mask_shadow[first + i] = value[i];
        end
      end else if (address >= REG_ERR_ALIGN && address <= REG_ERR_FIFO_DROP) begin
        int index;
        index = address - REG_ERR_ALIGN;
        if (cycle - error_event_cycle[index] < GUARD_CYCLES) begin
          note(cycle, $sformatf("clear of error 0x%02h right after it counted", address));
        end
        errors[index] = 0;
      end
    endfunction

    function logic [47:0] register_value(int address, longint cycle);
      logic [47:0] value;
      int frame;
      advance(cycle);
      value = '0;
      if (address == REG_CONTROL) begin
        value[0] = run;
        value[VETO_QUIET_BIT] = veto_quiet_shadow;
      end else if (address >= REG_RING_THRESHOLD && address < REG_RING_THRESHOLD + RINGS) begin
        value = 48'(ring_shadow[address - REG_RING_THRESHOLD]);
      end else if (address == REG_PAIR_THRESHOLD) begin
        value = 48'(pair_shadow);
      end else if (address >= CELL_MASK_ADDRESS && address < CELL_MASK_ADDRESS + CELL_MASK_WORDS) begin
        int first;
        first = CELL_MASK_WORD_BITS * (address - CELL_MASK_ADDRESS);
        for (int i = 0; i < CELL_MASK_WORD_BITS && first + i < CELLS; i++) begin
          value[i] = mask_shadow[first + i];
        end
      end else if (address == REG_STATUS) begin
        frame = frame_at(cycle);
        value[0] = is_aligned;
        value[1] = engines_idle(cycle);
        value[2] = bank_complete(0, cycle);
        value[3] = bank_complete(1, cycle);
        value[23:8] = (frame < 0) ? 16'd0 : 16'(frame);
      end else if (address >= REG_ERR_ALIGN && address <= REG_ERR_FIFO_DROP) begin
        value = 48'(errors[address - REG_ERR_ALIGN]);
      end else if (address == BIST_CONTROL_ADDRESS) begin
        value = bist_summary(cycle);
      end else if (address >= BIST_SAMPLE_ADDRESS && address < BIST_SAMPLE_ADDRESS + SAMPLE_SRAMS) begin
        value = bist_status(cycle);
      end
      return value;
    endfunction

    // output side
    function void answer_entered(longint cycle);
      read_pending = 0;
    endfunction

    function void fifo_drop(longint cycle);
      count_error(cycle, REG_ERR_FIFO_DROP);
    endfunction

    function bit sum_expected(longint cycle, output logic [63:0] data);
      advance(cycle);
      while (sum_schedule.size() > 0 && sum_schedule[0].cycle < cycle) begin
        summary_expect_t item;
        item = sum_schedule.pop_front();
        sum_hold = item.summary.data;
      end
      if (sum_schedule.size() > 0 && sum_schedule[0].cycle == cycle) begin
        data = sum_schedule[0].summary.data;
        return 1;
      end
      data = sum_hold;
      return 0;
    endfunction

    // Take another outcome that the interface allows for the summary due in this cycle.
    function bit sum_choice(longint cycle, logic [63:0] seen);
      while (sum_choices.size() > 0 && sum_choices[0].cycle < cycle) begin
        void'(sum_choices.pop_front());
      end
      if (sum_schedule.size() == 0 || sum_schedule[0].cycle != cycle) begin
        return 0;
      end
      foreach (sum_choices[n]) begin
        if (sum_choices[n].cycle == cycle && sum_choices[n].summary.data == seen) begin
          sum_schedule[0] = sum_choices[n];
          foreach (summaries[i]) begin
            if (summaries[i].cycle == cycle) begin
              summaries[i] = sum_choices[n];
            end
          end
          foreach (frames[i]) begin
            if (frames[i].summary_sent && frames[i].summary.cycle == cycle) begin
              frames[i].summary = sum_choices[n];
            end
          end
          return 1;
        end
      end
      return 0;
    endfunction

  endclass

  // Output FIFO admission, for predicting drops and answer placement. The caller
  // supplies the arrival cycles, because the delay from the map write to the FIFO
  // is not fixed. A record written in one cycle reaches the output register in the
  // next cycle at the earliest.
  class ctp_fifo_model;
    int depth;
    int count;
    bit output_valid;
    bit answer_pending;
    bit order [$];

    function new(int entries = FIFO_DEPTH);
      depth = entries;
      reset();
    endfunction

    function void reset();
      count = 0;
      output_valid = 0;
      answer_pending = 0;
      order.delete();
    endfunction

    // Call in the first cycle the answer register holds the answer, before step.
    function void answer_arrives();
      answer_pending = 1;
    endfunction

    function bit step(bit record_arrives, bit fit_ready, output bit answer_written);
      int free;
      bit write;
      bit load;
      bit dropped;
      free = depth - count;
      write = 0;
      dropped = 0;
      answer_written = 0;

      // admit one arrival
      if (record_arrives) begin
        if (free > (answer_pending ? 1 : 0)) begin
          write = 1;
          order.push_back(0);
        end else begin
          dropped = 1;
        end
      end else if (answer_pending && free > 0) begin
        write = 1;
        answer_written = 1;
        answer_pending = 0;
        order.push_back(1);
      end

      // move the head into the output register
      load = count > 0 && (!output_valid || fit_ready);
      output_valid = load || (output_valid && !fit_ready);
      count = count + (write ? 1 : 0) - (load ? 1 : 0);
      return dropped;
    endfunction

  endclass

endpackage
