// ulexite-ctp top-level testbench

`ifdef CTP_E2
`define CTP_TOP ctp_e2_top
`else
`define CTP_TOP ctp_top
`endif

module ctp_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ctp_pkg::*;
  import ctp_model_pkg::*;

  // bench limits
  localparam int PORT_LAG = 4;
  localparam int PLAN_PERIODS = 64;
  localparam int READ_TIMEOUT = 600;
  localparam int MAX_REPORTS = 25;
  localparam int ABORT_ERRORS = 200;
  localparam int QUIET_GUARD = 12;
  localparam int LAST_WRITE_PHASE = LAST_MAP_WRITE % FRAME_CYCLES;
  localparam int COPY_PHASE = FIRST_MAP_WRITE % FRAME_CYCLES;

  typedef struct {
    bit          valid;
    bit          sof;
    logic [1:0]  kind;
    logic [6:0]  cell_number;
    logic [127:0] data;
  } port_word_t;

  typedef struct {
    bit          answer;
    logic [63:0] data;
    longint      due;
    longint      origin;
    int          source;
  } stream_item_t;

  typedef struct {
    bit          valid;
    logic [63:0] data;
    bit          ready;
    bit          checked;
    bit          reset_edge;
  } fit_sample_t;

  // ports
  logic         clk;
  logic         rst_n;
  logic         smp_valid;
  logic         smp_sof;
  logic [1:0]   smp_type;
  logic [6:0]   smp_cell;
  logic [127:0] smp_data;
  logic         fit_valid;
  logic         fit_ready;
  logic [63:0]  fit_data;
  logic         sum_valid;
  logic [63:0]  sum_data;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  bit           scan_pin;

  `CTP_TOP dut (
    .clk(clk),
    .rst_n(rst_n),
    .smp_valid(smp_valid),
    .smp_sof(smp_sof),
    .smp_type(smp_type),
    .smp_cell(smp_cell),
    .smp_data(smp_data),
    .fit_valid(fit_valid),
    .fit_ready(fit_ready),
    .fit_data(fit_data),
    .sum_valid(sum_valid),
    .sum_data(sum_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  real    period_ns;
  string  test_name;
  int     seed;
  longint watchdog_cycles;

  // bench state
  ctp_model     model;
  coef_table_t  pulse_table;
  event         tick;
  longint       cycle;
  int           errors;
  int           bench_errors;
  int           reports;
  bit           finished;

  // reset tracking
  bit     reset_pin;
  bit     last_rst_n;
  longint unchecked_until;

  // hub
  bit           hub_running;
  longint       hub_origin;
  int           noise_amplitude;
  int           reordered [int];
  port_word_t   overrides [longint];
  bit           placed [longint];
  port_word_t   config_queue [$];
  longint       flood_until;
  int           pedestal [CELLS];
  int           stream_extra [CELLS][PLAN_PERIODS][8];
  bit           stream_raw [CELLS][PLAN_PERIODS];
  bit           stream_family [CELLS][PLAN_PERIODS];
  int unsigned  random_state;

  // answer sources, each with its own delay
  localparam int FROM_REGISTER = 0;
  localparam int FROM_COEFFICIENT = 1;
  localparam int FROM_TILE_STATUS = 2;

  // fit_ready pattern
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  int     ready_mode;
  int     ready_run_left;
  bit     ready_level;
  int     ready_high_max;
  int     ready_low_max;
  int     ready_long_low;

  // word outcomes seen by the model
  int     outcome_count [9];
  int     config_count [6];
  int     align_error_count;
  int     tag_counter;
  int     notes_allowed;

  // VETO_QUIET as the last accepted CONTROL write left it
  bit     veto_held;

  // fit stream model, run PORT_LAG cycles behind the pins
  fit_sample_t  fit_history [16];
  stream_item_t record_wait [$];
  stream_item_t answer_wait [$];
  int           answer_source [$];
  stream_item_t fifo_items [$];
  bit           out_valid;
  stream_item_t out_item;
  bit           answer_pending;
  stream_item_t answer_item;
  logic [63:0]  held_data;
  bit           fit_calibrated;
  int           fit_delay;
  bit           answer_calibrated [3];
  int           answer_delay [3];
  int           drops;
  longint       last_drop_cycle;
  int           answers_seen;
  logic [47:0]  last_answer_value;
  logic [7:0]   last_answer_tag;
  logic [47:0]  answer_by_tag [int];
  logic [63:0]  either_answer [int];
  int           records_seen;
  longint       record_delivery [$];
  int           fifo_peak;

  // scan_en raised in mid-test leaves the outputs unchecked until the next reset
  bit           scan_hold;

  // summaries seen at the port
  summary_expect_t summaries_seen [$];
  int              latency_max;
  int              summaries_reported;

  // clock
  initial begin
    period_ns = 6.666;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // ---------------------------------------------------------------------------
  // Reporting

  function automatic void fail(string text);
    errors++;
    if (reports < MAX_REPORTS) begin
      reports++;
      $display("CHECK FAIL cycle %0d: %s", cycle, text);
    end
  endfunction

  function automatic void bench_fail(string text);
    bench_errors++;
    $display("BENCH ERROR cycle %0d: %s", cycle, text);
  endfunction

  function automatic void check(bit condition, string text);
    if (!condition) begin
      fail(text);
    end
  endfunction

  function automatic string describe(logic [63:0] data);
    if (data[63:62] == REC_FIT) begin
      return $sformatf("fit cell %0d parity %0d family %0d flags %0d%0d bin %0d iter %0d time %0d energy %0d ped %0d",
                       data[61:55], data[54], data[53], data[52], data[51], data[50:48],
                       data[47:46], $signed(data[45:36]), data[35:18], data[17:6]);
    end
    if (data[63:62] == REC_ANSWER) begin
      return $sformatf("answer tag 0x%02h value 0x%012h", data[55:48], data[47:0]);
    end
    return $sformatf("type %0d data 0x%016h", data[63:62], data);
  endfunction

  function automatic string describe_summary(logic [63:0] data);
    return $sformatf("frame %0d veto %0d pairs 0x%04h count %0d total %0d",
                     data[14:0], data[63], data[62:47], data[46:40], data[39:15]);
  endfunction

  task automatic finish_bench();
    finished = 1;
    repeat (PORT_LAG + 2) @(tick);
    if (model.notes > notes_allowed) begin
      bench_fail($sformatf("the model reported %0d timing notes", model.notes));
    end
    $display("test %s: %0d cycles, %0d records, %0d answers, %0d summaries, %0d drops, %0d check failures",
             test_name, cycle, records_seen, answers_seen, summaries_seen.size(), drops, errors);
    if (errors == 0 && bench_errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Random numbers and sample stream

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  function automatic int unsigned mix(int unsigned a, int unsigned b, int unsigned c);
    int unsigned h;
    h = a * 32'h9E3779B1 ^ b * 32'h85EBCA77 ^ c * 32'hC2B2AE3D ^ seed;
    h ^= h >> 15;
    h *= 32'h2C1B3C6D;
    h ^= h >> 12;
    return h;
  endfunction

  function automatic void clear_stream();
    for (int c = 0; c < CELLS; c++) begin
      pedestal[c] = 150 + int'(mix(c, 7, 1) % 100);
      for (int p = 0; p < PLAN_PERIODS; p++) begin
        stream_raw[c][p] = 0;
        stream_family[c][p] = 0;
        for (int k = 0; k < 8; k++) begin
          stream_extra[c][p][k] = 0;
        end
      end
    end
  endfunction

  // Add a pulse to the stream so that it sits in the window with this newer period.
  function automatic void add_pulse(int cell_index, int newer, int amplitude, int offset,
                                    bit shape_family, bit word_family);
    window_t window;
    if (newer < 1 || newer >= PLAN_PERIODS) begin
      return;
    end
    window = pulse_window(amplitude, offset, 0, shape_family);
    for (int k = 0; k < 8; k++) begin
      stream_extra[cell_index][newer - 1][k] += int'(window[k]);
      stream_extra[cell_index][newer][k] += int'(window[8 + k]);
    end
    stream_family[cell_index][newer] = word_family;
  endfunction

  // Fix the two words of one window exactly, with no pedestal or noise.
  function automatic void set_window(int cell_index, int newer, window_t window, bit family);
    for (int k = 0; k < 8; k++) begin
      stream_extra[cell_index][newer - 1][k] = int'(window[k]);
      stream_extra[cell_index][newer][k] = int'(window[8 + k]);
    end
    stream_raw[cell_index][newer - 1] = 1;
    stream_raw[cell_index][newer] = 1;
    stream_family[cell_index][newer] = family;
  endfunction

  function automatic void set_word(int cell_index, int period, int lanes [8], bit family);
    for (int k = 0; k < 8; k++) begin
      stream_extra[cell_index][period][k] = lanes[k];
    end
    stream_raw[cell_index][period] = 1;
    stream_family[cell_index][period] = family;
  endfunction

  function automatic logic [127:0] stream_word(int cell_index, int period);
    logic [127:0] data;
    data = '0;
    for (int k = 0; k < 8; k++) begin
      int value;
      int unsigned h;
      h = mix(cell_index, period, k);
      value = 0;
      if (period >= 0 && period < PLAN_PERIODS) begin
        value = stream_extra[cell_index][period][k];
        if (!stream_raw[cell_index][period]) begin
          value += pedestal[cell_index];
        end
      end else begin
        value = pedestal[cell_index];
      end
      if (noise_amplitude > 0 && !(period >= 0 && period < PLAN_PERIODS
                                   && stream_raw[cell_index][period])) begin
        value += int'(h % (2 * noise_amplitude + 1)) - noise_amplitude;
      end
      if (value < 0) begin
        value = 0;
      end
      if (value > 4095) begin
        value = 4095;
      end
      data[16*k +: 12] = 12'(value);
      data[16*k + 12 +: 4] = 4'(h >> 20);
    end
    return data;
  endfunction

  function automatic bit stream_family_of(int cell_index, int period);
    if (period < 0 || period >= PLAN_PERIODS) begin
      return 0;
    end
    return stream_family[cell_index][period];
  endfunction

  // ---------------------------------------------------------------------------
  // Hub and port words

  // Fill every field that the port must ignore with random bits.
  function automatic port_word_t idle_word();
    port_word_t word;
    word.valid = 0;
    word.sof = random_next() % 2;
    word.kind = 2'(random_next());
    word.cell_number = 7'(random_next());
    word.data = {random_next(), random_next(), random_next(), random_next()};
    return word;
  endfunction

  function automatic port_word_t config_packet(bit write, bit broadcast, bit coefficient,
                                               int engine, int address, int tag,
                                               logic [47:0] value);
    port_word_t word;
    word.valid = 1;
    word.sof = random_next() % 2;
    word.kind = TYPE_CONFIG;
    word.cell_number = 7'(random_next());
    word.data = config_word(write, broadcast, coefficient, engine, address, tag, value);
    word.data[3] = random_next() % 2;
    word.data[127:72] = {random_next(), random_next()};
    return word;
  endfunction

  function automatic port_word_t sample_packet(int cell_index, int period, bit sof);
    port_word_t word;
    word.valid = 1;
    word.sof = sof;
    word.kind = stream_family_of(cell_index, period) ? TYPE_FAMILY1 : TYPE_FAMILY0;
    word.cell_number = 7'(cell_index);
    word.data = stream_word(cell_index, period);
    return word;
  endfunction

  function automatic longint hub_cycle(int period, int slot);
    return hub_origin + longint'(period) * PERIOD_CYCLES + 4 * slot;
  endfunction

  function automatic int hub_period_at(longint at);
    return int'((at - hub_origin) / PERIOD_CYCLES);
  endfunction

  function automatic int slot_cell(int period, int slot);
    int key;
    key = period * CELLS + slot;
    if (reordered.exists(key)) begin
      return reordered[key];
    end
    return slot;
  endfunction

  function automatic port_word_t next_word(longint at);
    port_word_t word;
    if (overrides.exists(at)) begin
      word = overrides[at];
      overrides.delete(at);
      return word;
    end
    if (at < flood_until) begin
      word = sample_packet(random_next() % CELLS, 0, random_next() % 2);
      word.kind = TYPE_RESERVED;
      return word;
    end
    if (hub_running && at >= hub_origin) begin
      longint offset;
      int period;
      int phase;
      offset = at - hub_origin;
      period = int'(offset / PERIOD_CYCLES);
      phase = int'(offset % PERIOD_CYCLES);
      if (phase % 4 == 0) begin
        int slot;
        slot = phase / 4;
        return sample_packet(slot_cell(period, slot), period, slot == 0);
      end
    end
    if (config_queue.size() > 0) begin
      return config_queue.pop_front();
    end
    return idle_word();
  endfunction

  function automatic bit next_ready();
    case (ready_mode)
      READY_HIGH: return 1;
      READY_LOW: return 0;
      default: begin
        if (ready_run_left == 0) begin
          ready_level = !ready_level;
          if (ready_level) begin
            ready_run_left = random_range(1, ready_high_max);
          end else if (ready_long_low > 0 && random_range(0, 9) == 0) begin
            ready_run_left = ready_long_low;
          end else begin
            ready_run_left = random_range(1, ready_low_max);
          end
        end
        ready_run_left--;
        return ready_level;
      end
    endcase
  endfunction

  // drive the pins for the next cycle
  always @(negedge clk) begin
    port_word_t word;
    word = next_word(cycle + 1);
    smp_valid = word.valid;
    smp_sof = word.sof;
    smp_type = word.kind;
    smp_cell = word.cell_number;
    smp_data = word.data;
    rst_n = reset_pin;
    scan_en = scan_pin;
    fit_ready = next_ready();
  end

  // ---------------------------------------------------------------------------
  // Timing guards for configuration

  // Edges recur every frame from frame 1 on, at this offset from the frame start.
  function automatic bit near(longint at, int offset, int ahead, int behind);
    longint first;
    longint distance;
    if (!model.aligned()) begin
      return 0;
    end
    first = model.align_cycle + FRAME_CYCLES + offset;
    if (at < first - ahead) begin
      return 0;
    end
    distance = (at - first) % FRAME_CYCLES;
    if (distance < 0) begin
      distance += FRAME_CYCLES;
    end
    if (distance > FRAME_CYCLES / 2) begin
      distance -= FRAME_CYCLES;
    end
    return distance >= -ahead && distance <= behind;
  endfunction

  // Accesses whose outcome the interface leaves open within a few cycles of an edge.
  function automatic bit access_is_quiet(longint at, logic [127:0] data);
    bit write;
    bit coefficient;
    int address;
    write = data[0];
    coefficient = data[2];
    address = int'(data[15:8]);
    if (coefficient) begin
      return !near(at, 0, QUIET_GUARD, 2) && !near_test_end(at);
    end
    if (write) begin
      if (address == BIST_CONTROL_ADDRESS && data[24]) begin
        return !near(at, 0, QUIET_GUARD, 2) && !near_test_end(at);
      end
      if (address == REG_CONTROL) begin
        return !near(at, 0, QUIET_GUARD, 2)
               && (data[24 + VETO_QUIET_BIT] == veto_held || !near(at, FIRST_MAP_WRITE, QUIET_GUARD, 2));
      end
      if ((address >= REG_RING_THRESHOLD && address <= REG_PAIR_THRESHOLD)
          || (address >= CELL_MASK_ADDRESS && address < CELL_MASK_ADDRESS + CELL_MASK_WORDS)) begin
        return !near(at, FIRST_MAP_WRITE, QUIET_GUARD, 2);
      end
      if (address >= REG_ERR_ALIGN && address <= REG_ERR_FIFO_DROP) begin
        return !error_recent(at, address);
      end
      return 1;
    end
    if (is_bist_coef(address)) begin
      return !near(at, 0, QUIET_GUARD, 2) && !status_open(at);
    end
    if (address == BIST_CONTROL_ADDRESS || is_bist_sample(address)) begin
      return !status_open(at);
    end
    if (address == REG_STATUS) begin
      return !near(at, 0, QUIET_GUARD, QUIET_GUARD)
             && !near(at, LAST_MAP_WRITE, QUIET_GUARD, QUIET_GUARD);
    end
    if (address >= REG_ERR_ALIGN && address <= REG_ERR_FIFO_DROP) begin
      return !error_recent(at, address);
    end
    return 1;
  endfunction

  function automatic bit is_bist_coef(int address);
    return address >= BIST_COEF_ADDRESS && address < BIST_COEF_ADDRESS + BIST_COEF_WORDS;
  endfunction

  function automatic bit is_bist_sample(int address);
    return address >= BIST_SAMPLE_ADDRESS && address < BIST_SAMPLE_ADDRESS + SAMPLE_SRAMS;
  endfunction

  // Requests that a test still running would reject
  function automatic bit near_test_end(longint at);
    longint last;
    if (!model.bist_started) begin
      return 0;
    end
    last = model.bist_start + BIST_END;
    return at > last - QUIET_GUARD && at < last + QUIET_GUARD;
  endfunction

  // Status reads that could see done either way
  function automatic bit status_open(longint at);
    if (!model.bist_started) begin
      return 0;
    end
    return at + GUARD_CYCLES + 2 >= model.bist_start + BIST_SAMPLE_DONE && at <= model.bist_start + BIST_END + 2;
  endfunction

  function automatic bit error_recent(longint at, int address);
    int index;
    index = address - REG_ERR_ALIGN;
    if (address == REG_ERR_FIFO_DROP && at - last_drop_cycle < QUIET_GUARD + PORT_LAG) begin
      return 1;
    end
    return at - model.error_event_cycle[index] < QUIET_GUARD;
  endfunction

  // ---------------------------------------------------------------------------
  // Fit stream model

  function automatic void stream_flush();
    record_wait.delete();
    answer_wait.delete();
    answer_source.delete();
    fifo_items.delete();
    out_valid = 0;
    answer_pending = 0;
    held_data = '0;
  endfunction

  function automatic void collect_expected();
    while (model.fits.size() > 0) begin
      record_expect_t record;
      stream_item_t item;
      record = model.fits.pop_front();
      item.answer = 0;
      item.data = record.data;
      item.origin = record.map_cycle;
      item.due = fit_calibrated ? record.map_cycle + fit_delay - 2 : -1;
      item.source = FROM_REGISTER;
      record_wait.push_back(item);
    end
    while (model.answers.size() > 0) begin
      answer_expect_t answer;
      stream_item_t item;
      answer = model.answers.pop_front();
      item.answer = 1;
      item.data = answer.data;
      item.origin = answer.request_cycle;
      item.source = answer_source.size() > 0 ? answer_source.pop_front() : FROM_REGISTER;
      item.due = answer_calibrated[item.source] ? answer.request_cycle + answer_delay[item.source] - 2 : -1;
      answer_wait.push_back(item);
    end
  endfunction

  function automatic void delivered(stream_item_t item, longint at);
    if (item.answer) begin
      answers_seen++;
      last_answer_value = item.data[47:0];
      last_answer_tag = item.data[55:48];
      answer_by_tag[int'(item.data[55:48])] = item.data[47:0];
    end else begin
      records_seen++;
      record_delivery.push_back(at);
    end
  endfunction

  // Take the first item of a kind whose delay is not known yet straight into the
  // output register, and learn the delay from it.
  function automatic void calibrate(longint at, fit_sample_t sample);
    if (out_valid || fifo_items.size() > 0 || answer_pending) begin
      return;
    end
    if (sample.data[63:62] == REC_FIT && !fit_calibrated && record_wait.size() > 0
        && record_wait[0].data == sample.data) begin
      fit_delay = int'(at - record_wait[0].origin);
      fit_calibrated = 1;
      $display("cycle %0d: fit records reach the port %0d cycles after their map write", at, fit_delay);
      if (fit_delay < 1 || fit_delay > 16) begin
        fail($sformatf("record delay %0d cycles from map write to port is out of range", fit_delay));
      end
      out_item = record_wait.pop_front();
      out_valid = 1;
      held_data = out_item.data;
      foreach (record_wait[i]) begin
        record_wait[i].due = record_wait[i].origin + fit_delay - 2;
      end
    end else if (sample.data[63:62] == REC_ANSWER && answer_wait.size() > 0
                 && !answer_calibrated[answer_wait[0].source]
                 && answer_wait[0].data == sample.data) begin
      int kind;
      string names [3];
      names = '{"register", "coefficient", "BIST_COEF"};
      kind = answer_wait[0].source;
      answer_delay[kind] = int'(at - answer_wait[0].origin);
      answer_calibrated[kind] = 1;
      $display("cycle %0d: %s read answers reach the port %0d cycles after the request", at, names[kind],
               answer_delay[kind]);
      if (answer_delay[kind] < 2 || answer_delay[kind] > 64) begin
        fail($sformatf("answer delay %0d cycles is out of range", answer_delay[kind]));
      end
      out_item = answer_wait.pop_front();
      out_valid = 1;
      held_data = out_item.data;
      model.answer_entered(at);
    end
  endfunction

  function automatic void stream_cycle(longint at);
    fit_sample_t sample;
    bit record_arrives;
    stream_item_t record;
    int free;
    bit write_record;
    bit write_answer;
    bit load;

    sample = fit_history[at % 16];
    if (sample.reset_edge) begin
      stream_flush();
    end
    if (sample.checked && sample.valid && !out_valid) begin
      calibrate(at, sample);
    end

    // compare with the pins
    if (sample.checked) begin
      if (sample.valid !== out_valid) begin
        if (out_valid) begin
          fail($sformatf("fit stream cycle %0d: fit_valid low, expected %s", at, describe(out_item.data)));
        end else begin
          fail($sformatf("fit stream cycle %0d: fit_valid high with nothing to give (%s)", at,
                         describe(sample.data)));
        end
      end else if (out_valid && sample.data !== out_item.data) begin
        if (out_item.answer && either_answer.exists(int'(out_item.data[55:48]))
            && sample.data === either_answer[int'(out_item.data[55:48])]) begin
          $display("cycle %0d: %s takes the other value that the interface allows", at, describe(sample.data));
          either_answer.delete(int'(out_item.data[55:48]));
          out_item.data = sample.data;
          held_data = sample.data;
        end else begin
          fail($sformatf("fit stream cycle %0d: expected %s, seen %s", at, describe(out_item.data),
                         describe(sample.data)));
        end
      end else if (!out_valid && sample.data !== held_data) begin
        fail($sformatf("fit stream cycle %0d: fit_data 0x%016h while idle, expected it held at 0x%016h",
                       at, sample.data, held_data));
      end
    end

    // arrivals at the FIFO
    record_arrives = 0;
    if (record_wait.size() > 0 && fit_calibrated) begin
      if (record_wait[0].due < at) begin
        bench_fail("record arrival passed unseen");
        void'(record_wait.pop_front());
      end else if (record_wait[0].due == at) begin
        record = record_wait.pop_front();
        record_arrives = 1;
      end
    end
    if (!answer_pending && answer_wait.size() > 0 && answer_calibrated[answer_wait[0].source]
        && answer_wait[0].due <= at) begin
      answer_item = answer_wait.pop_front();
      answer_pending = 1;
    end

    // admission
    free = FIFO_DEPTH - fifo_items.size();
    write_record = 0;
    write_answer = 0;
    if (record_arrives) begin
      if (free > (answer_pending ? 1 : 0)) begin
        write_record = 1;
      end else begin
        drops++;
        last_drop_cycle = at + PORT_LAG;
        model.fifo_drop(at);
      end
    end else if (answer_pending && free > 0) begin
      write_answer = 1;
    end

    // output register
    if (out_valid && sample.ready) begin
      delivered(out_item, at);
    end
    load = fifo_items.size() > 0 && (!out_valid || sample.ready);
    if (load) begin
      out_item = fifo_items.pop_front();
      out_valid = 1;
      held_data = out_item.data;
    end else if (sample.ready) begin
      out_valid = 0;
    end
    if (write_record) begin
      fifo_items.push_back(record);
    end
    if (write_answer) begin
      fifo_items.push_back(answer_item);
      answer_pending = 0;
      model.answer_entered(at);
    end
    if (fifo_items.size() > fifo_peak) begin
      fifo_peak = fifo_items.size();
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Monitor

  always @(posedge clk) begin
    word_result_t result;
    logic [63:0] expected_sum;
    bit expected_valid;
    fit_sample_t sample;

    cycle++;

    // reset edges at the pin
    sample.reset_edge = 0;
    if (!rst_n && last_rst_n) begin
      model.reset_assert(cycle);
      unchecked_until = cycle + 3;
      sample.reset_edge = 1;
      veto_held = 0;
      scan_hold = 0;
    end
    if (rst_n && !last_rst_n) begin
      model.reset_release(cycle);
    end
    last_rst_n = rst_n;

    // this cycle's word
    result = model.port_word(cycle, smp_valid, smp_sof, smp_type, smp_cell, smp_data);
    outcome_count[int'(result.outcome)]++;
    config_count[int'(result.configuration)]++;
    if (result.align_error) begin
      align_error_count++;
    end
    if (result.outcome == WORD_CONFIG) begin
      if (!access_is_quiet(cycle, smp_data) && !placed.exists(cycle)) begin
        bench_fail($sformatf("configuration word 0x%04h lands in an undecided window",
                             smp_data[15:0]));
      end
    end
    if (result.configuration == CFG_READ) begin
      if (smp_data[2]) begin
        answer_source.push_back(FROM_COEFFICIENT);
      end else if (is_bist_coef(int'(smp_data[15:8]))) begin
        answer_source.push_back(FROM_TILE_STATUS);
      end else begin
        answer_source.push_back(FROM_REGISTER);
      end
    end
    if (result.configuration == CFG_WRITE && !smp_data[2] && smp_data[15:8] == REG_CONTROL) begin
      veto_held = smp_data[24 + VETO_QUIET_BIT];
    end

    // summary port
    expected_valid = model.sum_expected(cycle, expected_sum);
    if (expected_valid && sum_valid === 1'b1 && sum_data !== expected_sum
        && model.sum_choice(cycle, sum_data)) begin
      $display("cycle %0d: summary of frame %0d takes another outcome that the interface allows", cycle,
               sum_data[14:0]);
      expected_sum = sum_data;
    end
    if (cycle > unchecked_until && !scan_hold) begin
      if (sum_valid !== expected_valid) begin
        fail($sformatf("sum_valid %0b, expected %0b (%s)", sum_valid, expected_valid,
                       describe_summary(expected_valid ? expected_sum : sum_data)));
      end else if (sum_data !== expected_sum) begin
        fail($sformatf("sum_data %s, expected %s", describe_summary(sum_data),
                       describe_summary(expected_sum)));
      end
    end
    if (cycle > unchecked_until && !scan_hold && sum_valid === 1'b1) begin
      while (model.summaries.size() > 0 && model.summaries[0].cycle < cycle) begin
        void'(model.summaries.pop_front());
      end
      if (model.summaries.size() > 0 && model.summaries[0].cycle == cycle) begin
        summary_expect_t item;
        item = model.summaries.pop_front();
        summaries_seen.push_back(item);
        if (cycle - item.snapshot_cycle > latency_max) begin
          latency_max = int'(cycle - item.snapshot_cycle);
        end
      end
    end

    // unknown controls after reset, which only four states can show
    if (cycle > unchecked_until && !scan_hold) begin
      if ($isunknown(sum_valid) || (sum_valid === 1'b1 && $isunknown(sum_data))) begin
        fail($sformatf("unknown summary output: sum_valid %b sum_data %h", sum_valid, sum_data));
      end
      if ($isunknown(fit_valid) || (fit_valid === 1'b1 && $isunknown(fit_data))) begin
        fail($sformatf("unknown fit output: fit_valid %b fit_data %h", fit_valid, fit_data));
      end
    end

    // fit stream, checked PORT_LAG cycles late
    collect_expected();
    sample.valid = fit_valid;
    sample.data = fit_data;
    sample.ready = fit_ready;
    sample.checked = cycle > unchecked_until && !scan_hold;
    fit_history[cycle % 16] = sample;
    if (cycle >= PORT_LAG) begin
      stream_cycle(cycle - PORT_LAG);
    end

    // watchdog
    if (!finished && cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
      $display("BENCH FAIL");
      $finish;
    end
    if (!finished && errors >= ABORT_ERRORS) begin
      $display("stopping after %0d check failures", errors);
      $display("BENCH FAIL");
      $finish;
    end
    -> tick;
  end

  // ---------------------------------------------------------------------------
  // Test helpers

  task automatic wait_cycles(int count);
    repeat (count) @(tick);
  endtask

  task automatic wait_until(longint at);
    while (cycle < at) begin
      @(tick);
    end
  endtask

  function automatic longint frame_start(int frame);
    return model.frame_start_cycle(frame);
  endfunction

  // Wait for a cycle counted from the start of a frame.
  task automatic wait_frame(int frame, int offset);
    wait_until(frame_start(frame) + offset);
  endtask

  task automatic say(string text);
    $display("cycle %0d: %s", cycle, text);
  endtask

  // Return when the next word presented is the first that the port accepts.
  task automatic reset_block(int length);
    reset_pin = 0;
    wait_cycles(length);
    reset_pin = 1;
    wait_cycles(2);
  endtask

  task automatic wait_config_sent();
    int waited;
    waited = 0;
    while (config_queue.size() > 0 && waited < 4000) begin
      @(tick);
      waited++;
    end
    if (config_queue.size() > 0) begin
      bench_fail("configuration queue never drained");
    end
    wait_cycles(1);
  endtask

  // Hold a word back until its outcome is decided by the interface.
  task automatic send_config(port_word_t word);
    int waited;
    waited = 0;
    while (waited < 64) begin
      bit quiet;
      quiet = 1;
      for (int d = 1; d <= 6 + 2 * config_queue.size(); d++) begin
        quiet &= access_is_quiet(cycle + d, word.data);
      end
      if (quiet) begin
        break;
      end
      @(tick);
      waited++;
    end
    config_queue.push_back(word);
  endtask

  function automatic int next_tag();
    tag_counter = (tag_counter + 37) % 256;
    return tag_counter;
  endfunction

  task automatic write_register(int address, logic [47:0] value);
    send_config(config_packet(1, 0, 0, random_next() % 16, address, random_next() % 256, value));
  endtask

  task automatic write_coefficient(int engine, int address, logic [47:0] value);
    send_config(config_packet(1, 0, 1, engine, address, random_next() % 256, value));
  endtask

  task automatic broadcast_coefficient(int address, logic [47:0] value);
    send_config(config_packet(1, 1, 1, random_next() % 16, address, random_next() % 256, value));
  endtask

  // Send a read and wait until its answer has left the port.
  task automatic read_access(bit coefficient, int engine, int address, output logic [47:0] value);
    int seen;
    int waited;
    int tag;
    tag = next_tag();
    seen = answers_seen;
    send_config(config_packet(0, 0, coefficient, engine, address, tag, '0));
    waited = 0;
    while (answers_seen == seen && waited < READ_TIMEOUT) begin
      @(tick);
      waited++;
    end
    if (answers_seen == seen) begin
      fail($sformatf("no answer to the %s read of 0x%02h (tag 0x%02h)",
                     coefficient ? "coefficient" : "register", address, tag));
      value = 'x;
    end else begin
      value = last_answer_value;
      check(last_answer_tag == 8'(tag), $sformatf("answer tag 0x%02h, expected 0x%02h",
                                                   last_answer_tag, tag));
    end
    wait_cycles(2);
  endtask

  task automatic read_register(int address, output logic [47:0] value);
    read_access(0, 0, address, value);
  endtask

  // Compare a read with the value that the interface gives.
  task automatic expect_register(int address, logic [47:0] expected, string what);
    logic [47:0] value;
    read_register(address, value);
    check(value === expected, $sformatf("%s (0x%02h) reads 0x%0h, expected 0x%0h", what, address,
                                        value, expected));
  endtask

  task automatic expect_coefficient(int engine, int address, logic [47:0] expected);
    logic [47:0] value;
    read_access(1, engine, address, value);
    check(value === expected, $sformatf("engine %0d coefficient 0x%02h reads 0x%012h, expected 0x%012h",
                                        engine, address, value, expected));
  endtask

  // Read every error counter, each compared with the model and with these values.
  task automatic expect_errors(int align, int spacing, int duplicate, int kind, int coef_busy,
                               int read, int fifo_drop);
    int expected [7];
    expected = '{align, spacing, duplicate, kind, coef_busy, read, fifo_drop};
    for (int i = 0; i < 7; i++) begin
      if (expected[i] >= 0) begin
        expect_register(REG_ERR_ALIGN + i, 48'(expected[i]), $sformatf("error counter %0d", i));
      end
    end
  endtask

  task automatic load_coefficients(coef_table_t templates);
    say("loading coefficients by broadcast");
    for (int a = 0; a < 256; a++) begin
      broadcast_coefficient(a, templates[a]);
    end
    wait_config_sent();
  endtask

  task automatic set_thresholds(int ring [RINGS], int pair);
    for (int r = 0; r < RINGS; r++) begin
      write_register(REG_RING_THRESHOLD + r, 48'(ring[r]));
    end
    write_register(REG_PAIR_THRESHOLD, 48'(pair));
  endtask

  task automatic set_run(bit value);
    write_register(REG_CONTROL, 48'(value));
    wait_config_sent();
  endtask

  // Learn the answer delays while nothing else is in the stream.
  task automatic calibrate_answers();
    logic [47:0] value;
    read_register(REG_CONTROL, value);
    read_access(1, 0, 0, value);
  endtask

  task automatic start_hub(longint origin);
    hub_origin = origin;
    hub_running = 1;
  endtask

  // Reset, load the templates, learn the delays and start the hub.
  task automatic start_block(int ring [RINGS], int pair, bit run, int reset_length = 8);
    reset_block(reset_length);
    load_coefficients(pulse_table);
    calibrate_answers();
    set_thresholds(ring, pair);
    if (run) begin
      set_run(1);
    end
    wait_config_sent();
    start_hub(cycle + 8);
    wait_cycles(9);
    check(model.aligned(), "block did not align on the first smp_sof");
    say($sformatf("aligned, frame 0 starts at cycle %0d", frame_start(0)));
  endtask

  // Newer hub period of the window of a fit frame, for a block aligned at hub period base.
  function automatic int window_period(int base, int frame);
    return base + frame * PERIODS_PER_FRAME + PERIODS_PER_FRAME - 1;
  endfunction

  function automatic ctp_frame find_frame(int number);
    foreach (model.frames[i]) begin
      if (model.frames[i].number == number) begin
        return model.frames[i];
      end
    end
    return null;
  endfunction

  function automatic int summary_index(int frame);
    foreach (summaries_seen[i]) begin
      if (summaries_seen[i].frame == frame) begin
        return i;
      end
    end
    return -1;
  endfunction

  // A stimulus meant to reach a case must reach it in the model, or the test is void.
  function automatic void intend(bit condition, string text);
    if (!condition) begin
      bench_fail($sformatf("stimulus misses its case: %s", text));
    end
  endfunction

  function automatic void default_thresholds(output int ring [RINGS], output int pair);
    for (int r = 0; r < RINGS; r++) begin
      ring[r] = 700 + 25 * r;
    end
    pair = 2500;
  endfunction

  // Random pulses in about a third of the cells of every period. A word without a
  // pulse takes a random family, so that the family bits of neighbouring cells differ.
  function automatic void plan_workload(int first, int last);
    for (int p = first; p <= last && p < PLAN_PERIODS; p++) begin
      for (int c = 0; c < CELLS; c++) begin
        stream_family[c][p] = mix(c, p, 11) % 2 == 1;
      end
    end
    for (int p = first; p <= last && p < PLAN_PERIODS; p++) begin
      for (int c = 0; c < CELLS; c++) begin
        if (random_range(0, 99) < 30) begin
          bit family;
          family = random_range(0, 4) == 0;
          add_pulse(c, p, random_range(150, 3200), random_range(-40, 100), family, family);
        end
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Tests

  task automatic test_workload();
    int ring [RINGS];
    int pair;
    int first;
    int last;
    int count;
    real rate;

    say("sustained workload");
    default_thresholds(ring, pair);
    plan_workload(0, PLAN_PERIODS - 1);
    start_block(ring, pair, 1);

    // Engines beyond the build, while frame 0 keeps them idle. Each missing engine gets its own
    // value, so that a write landing on any engine of the build shows which one it aliased.
    if (ENGINES < 16) begin
      wait_frame(0, 40);
      say($sformatf("reads and writes of the missing engines %0d to 15", ENGINES));
      for (int e = ENGINES; e < 16; e++) begin
        send_config(config_packet(0, 0, 1, e, 8'h10, next_tag(), '0));
        write_coefficient(e, 8'h10, 48'h0123_4567_8900 | 48'(e));
      end
      wait_config_sent();
      expect_register(REG_ERR_READ, 48'(16 - ENGINES), "ERR_READ after a read of each missing engine");
      expect_register(REG_ERR_COEF_BUSY, 48'h0, "ERR_COEF_BUSY after writes of missing engines");
      write_register(REG_ERR_READ, 48'h0);
      wait_config_sent();
      for (int e = 0; e < ENGINES; e++) begin
        expect_coefficient(e, 8'h10, pulse_table[8'h10]);
      end
    end

    // run until the summary of frame 5 is out
    first = 2;
    last = 6;
    wait_frame(7, SNAPSHOT_CYCLE - FRAME_CYCLES + SUMMARY_LATENCY + 8);
    expect_errors(0, 0, 0, 0, 0, 0, 0);

    // throughput over whole frames
    count = 0;
    foreach (record_delivery[i]) begin
      if (record_delivery[i] >= frame_start(first) && record_delivery[i] < frame_start(last + 1)) begin
        count++;
      end
    end
    rate = 1000.0 * real'(count) / real'(frame_start(last + 1) - frame_start(first));
    for (int f = 1; f <= 5; f++) begin
      check(summary_index(f) >= 0, $sformatf("no summary for frame %0d", f));
    end
    intend(records_seen >= 4 * CELLS, "too few records delivered");
    $display("FIGURE fits_per_kcycle %0.1f", rate);
    $display("FIGURE summary_latency_cycles %0d", latency_max);
  endtask

  task automatic test_config();
    int ring [RINGS];
    int pair;
    logic [47:0] pattern [4];
    int unmapped [6];
    int addresses [4];
    logic [47:0] value;
    int seen;

    say("register reset values");
    reset_block(8);
    expect_register(REG_CONTROL, 48'h0, "CONTROL");
    for (int r = 0; r < RINGS; r++) begin
      expect_register(REG_RING_THRESHOLD + r, 48'h3FFFF, $sformatf("RING_THRESHOLD %0d", r));
    end
    expect_register(REG_PAIR_THRESHOLD, 48'hFFFFF, "PAIR_THRESHOLD");
    expect_register(REG_STATUS, 48'h2, "STATUS");
    expect_errors(0, 0, 0, 0, 0, 0, 0);
    unmapped = '{8'h0F, 8'h17, 8'h1F, 8'h34, 8'h80, 8'hFF};
    foreach (unmapped[i]) begin
      expect_register(unmapped[i], 48'h0, "unmapped address");
    end

    say("BIST registers after reset");
    expect_bist(48'h0, 48'h0, "after reset");
    if (ENGINES < BIST_COEF_WORDS) begin
      say($sformatf("BIST_COEF reads of the missing engines %0d to 15", ENGINES));
      seen = answers_seen;
      for (int e = ENGINES; e < BIST_COEF_WORDS; e++) begin
        send_config(config_packet(0, 0, 0, random_next() % 16, BIST_COEF_ADDRESS + e, next_tag(), '0));
      end
      wait_config_sent();
      wait_cycles(30);
      check(answers_seen == seen, "a BIST_COEF read of a missing engine was answered");
      expect_errors(0, 0, 0, 0, 0, BIST_COEF_WORDS - ENGINES, 0);
      write_register(REG_ERR_READ, 48'h0);
      wait_config_sent();
    end

    say("register write and read back");
    pattern = '{48'hAAAA_AAAA_AAAA, 48'h5555_5555_5555, 48'hFFFF_FFFF_FFFF, 48'h0000_0000_0001};
    foreach (pattern[i]) begin
      write_register(REG_CONTROL, pattern[i]);
      expect_register(REG_CONTROL, pattern[i] & 48'h3, "CONTROL");
      for (int r = 0; r < RINGS; r++) begin
        write_register(REG_RING_THRESHOLD + r, pattern[i] ^ 48'(r * 4097));
      end
      write_register(REG_PAIR_THRESHOLD, ~pattern[i]);
      for (int r = 0; r < RINGS; r++) begin
        expect_register(REG_RING_THRESHOLD + r, (pattern[i] ^ 48'(r * 4097)) & 48'h3FFFF,
                        $sformatf("RING_THRESHOLD %0d", r));
      end
      expect_register(REG_PAIR_THRESHOLD, ~pattern[i] & 48'hFFFFF, "PAIR_THRESHOLD");
    end
    write_register(REG_CONTROL, 48'h0);

    // read-only and unmapped registers ignore writes, and BIST_CONTROL starts nothing without bit 0
    write_register(REG_STATUS, 48'hFFFF_FFFF_FFFF);
    write_register(8'h0F, 48'hFFFF_FFFF_FFFF);
    write_register(8'h17, 48'hFFFF_FFFF_FFFF);
    write_register(8'h3F, 48'hFFFF_FFFF_FFFF);
    write_register(BIST_CONTROL_ADDRESS, 48'hFFFF_FFFF_FFFE);
    write_register(BIST_COEF_ADDRESS, 48'hFFFF_FFFF_FFFF);
    write_register(BIST_SAMPLE_ADDRESS + SAMPLE_SRAMS - 1, 48'hFFFF_FFFF_FFFF);
    expect_register(REG_STATUS, 48'h2, "STATUS after a write");
    expect_register(8'h0F, 48'h0, "unmapped address after a write");
    expect_register(8'h17, 48'h0, "unmapped address after a write");
    expect_register(8'h3F, 48'h0, "unmapped address after a write");
    expect_register(BIST_CONTROL_ADDRESS, 48'h0, "BIST_CONTROL after a write with bit 0 clear");
    expect_register(BIST_COEF_ADDRESS, 48'h0, "BIST_COEF_0 after a write");
    expect_register(BIST_SAMPLE_ADDRESS + SAMPLE_SRAMS - 1, 48'h0, "BIST_SAMPLE_3 after a write");

    say("error counter clear on write");
    send_config(config_packet(0, 1, 0, 0, REG_CONTROL, next_tag(), '0));
    send_config(config_packet(0, 1, 1, 3, 8'h10, next_tag(), '0));
    send_config(config_packet(0, 1, 0, 0, REG_STATUS, next_tag(), '0));
    wait_config_sent();
    wait_cycles(20);
    expect_errors(0, 0, 0, 0, 0, 3, 0);
    write_register(REG_ERR_READ, 48'h0);
    wait_config_sent();
    wait_cycles(12);
    expect_errors(0, 0, 0, 0, 0, 0, 0);

    say("coefficient broadcast, then single engines");
    pattern = '{48'hA5A5_5A5A_F00F, 48'h5A5A_A5A5_0FF0, 48'hFFFF_0000_FFFF, 48'h0001_8000_7FFF};
    addresses = '{8'h00, 8'hFF, 8'h5A, 8'hA5};
    foreach (pattern[i]) begin
      broadcast_coefficient(addresses[i], pattern[i]);
      wait_config_sent();
      for (int e = 0; e < ENGINES; e++) begin
        expect_coefficient(e, addresses[i], pattern[i]);
      end
    end
    for (int e = 0; e < ENGINES; e++) begin
      write_coefficient(e, 8'h5A, 48'h1234_0000_0000 ^ 48'(e * 48'h0000_1111_0101));
    end
    wait_config_sent();
    for (int e = 0; e < ENGINES; e++) begin
      expect_coefficient(e, 8'h5A, 48'h1234_0000_0000 ^ 48'(e * 48'h0000_1111_0101));
      expect_coefficient((e + 1) % ENGINES, 8'hA5, pattern[3]);
    end

    // every address bit on the engines of tile 0 and on the last engine
    for (int n = 0; n <= ENGINES_PER_TILE; n++) begin
      int engine;
      engine = (n == ENGINES_PER_TILE) ? ENGINES - 1 : n;
      for (int b = 0; b < 8; b++) begin
        write_coefficient(engine, 1 << b, (48'(b + 1) << (5 * b)) ^ 48'(engine));
      end
      wait_config_sent();
      for (int b = 0; b < 8; b++) begin
        expect_coefficient(engine, 1 << b, (48'(b + 1) << (5 * b)) ^ 48'(engine));
      end
    end

    say("running block, status and shadows");
    default_thresholds(ring, pair);
    load_coefficients(pulse_table);
    set_thresholds(ring, pair);
    set_run(1);
    plan_workload(0, 8);
    start_hub(cycle + 4);
    wait_frame(1, 60);
    read_register(REG_STATUS, value);
    wait_frame(2, 200);
    write_register(REG_RING_THRESHOLD + 2, 48'h00123);
    expect_register(REG_RING_THRESHOLD + 2, 48'h00123, "RING_THRESHOLD 2 shadow");
    write_register(REG_PAIR_THRESHOLD, 48'h54321);
    expect_register(REG_PAIR_THRESHOLD, 48'h54321, "PAIR_THRESHOLD shadow");
    expect_register(REG_CONTROL, 48'h1, "CONTROL while running");
    wait_frame(3, 40);
    read_register(REG_STATUS, value);
    check(value[0] == 1 && value[1] == 0, "STATUS does not show aligned and busy engines");
    check(value[23:8] == 16'd3, $sformatf("STATUS frame %0d, expected 3", value[23:8]));
    bist_while_fitting();
    wait_frame(3, 200);
    read_register(REG_STATUS, value);
    set_run(0);
    wait_frame(5, 40);
    read_register(REG_STATUS, value);
    check(value[1] == 1, "STATUS does not show idle engines two frames after run was cleared");
    expect_errors(0, 0, 0, 0, 0, 0, 0);
    bist_clean_test(ring, pair);
  endtask

  task automatic test_errors();
    int ring [RINGS];
    int pair;
    longint at;
    int base;
    int seen;
    int busy;
    int counts [7];

    say("error cases");
    default_thresholds(ring, pair);
    plan_workload(0, PLAN_PERIODS - 1);
    start_block(ring, pair, 1);

    // misplaced sof in period 1, normal sof on a configuration word
    at = hub_cycle(1, 17);
    overrides[at] = sample_packet(slot_cell(1, 17), 1, 1);
    at = hub_cycle(1, 40) + 2;
    overrides[at] = config_packet(1, 0, 0, 0, 8'h0B, 0, 48'h0);
    overrides[at].sof = 1;

    // spacing: a word 2 cycles after a sample word, and one 1 cycle after
    at = hub_cycle(1, 60) + 2;
    overrides[at] = sample_packet(5, 1, 0);
    at = hub_cycle(1, 70) + 1;
    overrides[at] = sample_packet(6, 1, 0);

    // type 3 between two sample words, which must not start a spacing window
    at = hub_cycle(1, 80) + 2;
    overrides[at] = sample_packet(90, 1, 0);
    overrides[at].kind = TYPE_RESERVED;
    at = hub_cycle(1, 81) - 1;
    overrides[at] = sample_packet(91, 1, 1);
    overrides[at].kind = TYPE_RESERVED;

    // duplicate: slot 101 repeats cell 100 with other data, so cell 101 misses period 2
    at = hub_cycle(2, 101);
    overrides[at] = sample_packet(100, 3, 0);
    overrides[at].cell_number = 7'd100;
    wait_frame(3, 20);
    intend(align_error_count == 1, "one misplaced sof");
    intend(outcome_count[int'(WORD_SPACING)] == 2, "two spacing violations");
    intend(outcome_count[int'(WORD_TYPE)] == 2, "two type 3 words");
    intend(outcome_count[int'(WORD_DUPLICATE)] == 1, "one duplicate");
    expect_errors(1, 2, 1, 2, 0, 0, 0);

    say("coefficient access while running, broadcast read");
    seen = answers_seen;
    write_coefficient(3, 8'h33, 48'hDEAD_BEEF_0000);
    broadcast_coefficient(8'h34, 48'hDEAD_BEEF_0001);
    send_config(config_packet(0, 0, 1, 3, 8'h33, next_tag(), '0));
    send_config(config_packet(0, 1, 0, 0, REG_CONTROL, next_tag(), '0));
    send_config(config_packet(0, 1, 1, 2, 8'h33, next_tag(), '0));
    busy = 4;

    // a missing engine is busy like the others while they run
    if (ENGINES < 16) begin
      write_coefficient(ENGINES, 8'h33, 48'hDEAD_BEEF_0002);
      send_config(config_packet(0, 0, 1, 15, 8'h33, next_tag(), '0));
      busy = 6;
    end
    wait_config_sent();
    wait_cycles(40);
    check(answers_seen == seen, "a rejected read was answered");
    intend(config_count[int'(CFG_COEF_BUSY)] == busy, $sformatf("%0d coefficient accesses while running", busy));
    expect_errors(1, 2, 1, 2, busy, 1, 0);

    say("FIFO full with fit_ready low, then read while busy");
    base = 4;
    wait_frame(base - 1, 10);
    set_run(0);
    wait_frame(base - 1, 60);
    ready_mode = READY_LOW;
    wait_frame(base + 1, 40);
    intend(drops > 0, "records dropped at the full FIFO");
    intend(fifo_items.size() == FIFO_DEPTH && out_valid, "FIFO full before the read");
    seen = answers_seen;
    send_config(config_packet(0, 0, 1, 5, 8'hFF, next_tag(), '0));
    wait_cycles(4);
    send_config(config_packet(0, 0, 0, 0, REG_CONTROL, next_tag(), '0));
    wait_config_sent();
    intend(config_count[int'(CFG_READ_REJECTED)] == 2, "second read rejected while the first waits");
    wait_cycles(30);
    ready_mode = READY_HIGH;
    wait_cycles(60);
    check(answers_seen == seen + 1, "the waiting read was not answered exactly once");
    expect_errors(1, 2, 1, 2, busy, 2, drops);
    check(summary_index(base - 2) >= 0, $sformatf("no summary for frame %0d after drops", base - 2));

    say("clear one counter at a time");
    counts = '{1, 2, 1, 2, busy, 2, drops};
    for (int i = 6; i >= 0; i--) begin
      write_register(REG_ERR_ALIGN + i, 48'(random_next()));
      wait_config_sent();
      counts[i] = 0;
      expect_errors(counts[0], counts[1], counts[2], counts[3], counts[4], counts[5], counts[6]);
    end

    say("error counter saturation");
    hub_running = 0;
    flood_until = cycle + 65540;
    wait_until(flood_until + 2);
    expect_register(REG_ERR_TYPE, 48'hFFFF, "ERR_TYPE after 65540 type 3 words");
    flood_until = cycle + 3;
    wait_until(flood_until + 2);
    expect_errors(0, 0, 0, 16'hFFFF, 0, 0, 0);
    write_register(REG_ERR_TYPE, 48'h0);
    wait_config_sent();
    expect_errors(0, 0, 0, 0, 0, 0, 0);
  endtask

  task automatic test_backpressure();
    int ring [RINGS];
    int pair;
    int seen;

    say("random fit_ready");
    default_thresholds(ring, pair);
    plan_workload(0, PLAN_PERIODS - 1);
    start_block(ring, pair, 1);
    ready_high_max = 90;
    ready_low_max = 40;
    ready_long_low = 150;
    ready_level = 1;
    ready_run_left = 0;
    ready_mode = READY_RANDOM;
    wait_frame(5, 100 * PERIODS_PER_FRAME);

    // Records come one every FRAME_CYCLES / CELLS cycles, so the time to fill the FIFO grows
    // with the frame.
    say("register read with fit_ready held low until the FIFO is full");
    ready_mode = READY_LOW;
    wait_frame(5, 200 * PERIODS_PER_FRAME);
    intend(fifo_items.size() == FIFO_DEPTH && out_valid, "FIFO full before the read");
    seen = answers_seen;
    send_config(config_packet(0, 0, 0, 0, REG_PAIR_THRESHOLD, next_tag(), '0));
    wait_config_sent();
    wait_cycles(60);
    ready_mode = READY_HIGH;
    wait_cycles(40);
    check(answers_seen == seen + 1, "the read was not answered exactly once");
    wait_frame(6, 10);
    expect_errors(0, 0, 0, 0, 0, 0, drops);
    intend(drops > 0, "records dropped");
    $display("back-pressure: %0d records delivered, %0d dropped, FIFO peak %0d", records_seen, drops,
             fifo_peak);
  endtask

  // Search pulse offsets for a fit with a given property.
  function automatic int find_offset(int amplitude, bit shape_family, bit fit_family, int low, int high,
                                     int want_bin, int want_iterations);
    for (int off = low; off <= high; off++) begin
      window_t window;
      fit_result_t fit;
      window = pulse_window(amplitude, off, 200, shape_family);
      fit = fit_cell(window, 1, fit_family, pulse_table);
      if ((want_bin < 0 || fit.bin == want_bin)
          && (want_iterations < 0 || fit.iterations == want_iterations)) begin
        return off;
      end
    end
    return -1000;
  endfunction

  // First iteration of a fit at the start bin, for checking the move it makes.
  function automatic int first_move(window_t window, bit family, const ref coef_table_t templates);
    longint a;
    longint b;
    int steps;
    a = 0;
    b = 0;
    for (int i = 0; i < SAMPLES; i++) begin
      a += longint'($signed(templates[{family, 3'(START_BIN), 4'(i)}][15:0])) * longint'(window[i]);
      b += longint'($signed(templates[{family, 3'(START_BIN), 4'(i)}][31:16])) * longint'(window[i]);
    end
    steps = 0;
    for (int k = 1; k <= 7; k += 2) begin
      if (16 * (b < 0 ? -b : b) > k * a) begin
        steps++;
      end
    end
    return b < 0 ? -steps : steps;
  endfunction

  // Directed fit cases, each placed on every engine.
  localparam int FIT_CASES = 12;

  function automatic void directed_case(int index, int three_family0, int three_family1,
                                        output window_t window, output bit family);
    family = 0;
    case (index)
      0: window = pulse_window(2500, 56, 200, 0);
      1: window = pulse_window(2500, -8, 200, 0);
      2: window = pulse_window(1800, 110, 300, 0);
      3: window = pulse_window(1800, -60, 300, 0);
      4: window = pulse_window(2000, three_family0, 200, 1);
      5: begin
        window = pulse_window(2000, three_family1, 200, 0);
        family = 1;
      end
      6: begin
        window = pulse_window(2000, 24, 200, 0);
        foreach (window[i]) begin
          window[i] = 12'(3000 - int'(window[i]));
        end
      end
      7: begin
        window = pulse_window(3000, 40, 150, 1);
        family = 1;
      end
      8: window = pulse_window(2200, 26, 180, 0);
      9: window = pulse_window(2200, 34, 200, 0);
      10: window = pulse_window(2200, 10, 200, 0);
      default: begin
        int positive;
        int negative;

        // A exactly 0 with B not 0, from one sample under a positive and one under a negative a_i
        positive = 0;
        negative = 0;
        for (int i = 0; i < SAMPLES; i++) begin
          int a;
          a = $signed(pulse_table[{1'b0, 3'(START_BIN), 4'(i)}][15:0]);
          if (a > $signed(pulse_table[{1'b0, 3'(START_BIN), 4'(positive)}][15:0])) begin
            positive = i;
          end
          if (a < $signed(pulse_table[{1'b0, 3'(START_BIN), 4'(negative)}][15:0])) begin
            negative = i;
          end
        end
        foreach (window[i]) begin
          window[i] = 12'd0;
        end
        window[positive] = 12'(-$signed(pulse_table[{1'b0, 3'(START_BIN), 4'(negative)}][15:0]));
        window[negative] = 12'($signed(pulse_table[{1'b0, 3'(START_BIN), 4'(positive)}][15:0]));
      end
    endcase
  endfunction

  task automatic test_bins();
    int ring [RINGS];
    int pair;
    window_t window;
    bit family;
    fit_result_t fit;
    int three_family0;
    int three_family1;
    int newer;
    int skipped;
    int last_case;
    int shift [2];
    int extreme_frames [2];
    ctp_frame frame;

    say("bin moves and result limits");
    extreme_frames = '{6, 9};
    default_thresholds(ring, pair);
    noise_amplitude = 0;

    // aim every case before using it
    three_family0 = find_offset(2000, 1, 0, 30, 60, -1, 3);
    three_family1 = find_offset(2000, 0, 1, 0, 20, -1, 3);
    for (int n = 0; n < FIT_CASES; n++) begin
      directed_case(n, three_family0, three_family1, window, family);
      fit = fit_cell(window, 1, family, pulse_table);
      case (n)
        0: intend(first_move(window, 0, pulse_table) == 4 && fit.bin == 7, "move of +4 to bin 7");
        1: intend(first_move(window, 0, pulse_table) == -4 && fit.bin == 0, "move of -4 to bin 0");
        2: intend(fit.bin == 7 && fit.fit_time > 56, "clamp beyond bin 7");
        3: intend(fit.bin == 0 && fit.fit_time < 0, "clamp below bin 0, negative time");
        4: intend(fit.iterations == 3, "three iterations in family 0");
        5: intend(fit.iterations == 3, "three iterations in family 1");
        6: intend(fit.flag_amp, "A <= 0");
        7: intend(fit.family && !fit.flag_amp, "family 1 pulse");
        8: intend(fit.iterations == 1 && fit.bin == START_BIN, "converged at the start bin");
        9: intend(first_move(window, 0, pulse_table) == 1, "move of +1");
        10: intend(first_move(window, 0, pulse_table) == -2, "move of -2");
        default: intend(fit.flag_amp && fit.a == 0 && fit.b != 0, "A exactly 0 with B not 0");
      endcase
    end

    // Frames 1 and 3 give each engine every case. With fewer slots than cases frame 3 goes on
    // where frame 1 stopped. Otherwise each frame holds every case, and the shifts give the
    // frame's last slot (cell 127) three iterations, in family 0 and then in family 1.
    last_case = CELLS_PER_ENGINE - 1 + 3 * (ENGINES - 1);
    shift[0] = ((4 - last_case) % FIT_CASES + FIT_CASES) % FIT_CASES;
    shift[1] = ((5 - last_case) % FIT_CASES + FIT_CASES) % FIT_CASES;
    if (CELLS_PER_ENGINE < FIT_CASES) begin
      shift[1] = shift[0] + CELLS_PER_ENGINE;
    end
    for (int f = 1; f <= 3; f += 2) begin
      newer = window_period(0, f);
      for (int g = 0; g < TILES; g++) begin
        for (int e = 0; e < ENGINES_PER_TILE; e++) begin
          for (int k = 0; k < CELLS_PER_ENGINE; k++) begin
            int engine;
            engine = ENGINES_PER_TILE * g + e;
            directed_case((k + 3 * engine + shift[f / 2]) % FIT_CASES, three_family0,
                          three_family1, window, family);
            set_window(CELLS_PER_TILE * g + CELLS_PER_ENGINE * e + k, newer, window, family);
          end
        end
      end
    end

    // frames 6 and 9 use extreme family 1 templates on every engine, so that the final
    // division and the clamps see operands near the top of their range
    foreach (extreme_frames[n]) begin
      newer = window_period(0, extreme_frames[n]);
      for (int engine = 0; engine < ENGINES; engine++) begin
        int base;
        base = CELLS_PER_TILE * (engine / ENGINES_PER_TILE) + CELLS_PER_ENGINE * (engine % ENGINES_PER_TILE);
        for (int i = 0; i < SAMPLES; i++) begin
          window[i] = (i < 8) ? 12'd4095 : 12'd0;
        end
        set_window(base + 2, newer, window, 1);
        for (int i = 0; i < SAMPLES; i++) begin
          window[i] = (i < 8) ? 12'd0 : 12'd4095;
        end
        set_window(base + 5, newer, window, 1);
      end
    end

    start_block(ring, pair, 1);

    // incomplete window: one cell misses the newer period of frame 3
    skipped = 77;
    overrides[hub_cycle(window_period(0, 3), skipped)] = idle_word();

    // Stop after frame 3 and rewrite family 1 while the engines are idle. Bin 3 sends an
    // older-heavy window to bin 7 and a newer-heavy one to bin 0.
    wait_frame(4, 100);
    set_run(0);
    wait_frame(6, 20);
    for (int i = 0; i < SAMPLES; i++) begin
      broadcast_coefficient({1'b1, 3'd3, 4'(i)}, coef_word(1000, i < 8 ? 30000 : -30000, 0));
      broadcast_coefficient({1'b1, 3'd7, 4'(i)}, coef_word(1000, 32767, 32767));
      broadcast_coefficient({1'b1, 3'd0, 4'(i)}, coef_word(32767, -32768, -32768));
    end
    wait_config_sent();
    set_run(1);

    // fit frame 6 alone, then frame 9 with offsets of about two samples that need no clamp
    wait_frame(7, 100);
    set_run(0);
    wait_frame(9, 20);
    for (int i = 0; i < SAMPLES; i++) begin
      broadcast_coefficient({1'b1, 3'd7, 4'(i)}, coef_word(16384, 32767, 16384));
      broadcast_coefficient({1'b1, 3'd0, 4'(i)}, coef_word(16384, -32768, -16384));
    end
    wait_config_sent();
    set_run(1);
    wait_frame(11, SNAPSHOT_CYCLE - FRAME_CYCLES + SUMMARY_LATENCY + 8);

    // the aimed cases came out as meant
    for (int f = 1; f <= 3; f += 2) begin
      frame = find_frame(f);
      if (frame != null && (f == 1 || CELLS_PER_ENGINE >= FIT_CASES)) begin
        foreach (frame.records[i]) begin
          if (frame.records[i].fit.cell_number == CELLS - 1) begin
            intend(frame.records[i].fit.iterations == 3,
                   $sformatf("three iterations in the last slot of frame %0d", f));
          end
        end
      end
    end
    frame = find_frame(3);
    if (frame != null) begin
      foreach (frame.records[i]) begin
        if (frame.records[i].fit.cell_number == skipped) begin
          intend(frame.records[i].fit.flag_window, "incomplete window");
        end
      end
    end
    frame = find_frame(6);
    if (frame != null) begin
      foreach (frame.records[i]) begin
        fit = frame.records[i].fit;
        if (fit.cell_number % CELLS_PER_ENGINE == 2) begin
          intend(fit.fit_time == 311 && fit.pedestal == 4095, "time and pedestal clamp high");
        end
        if (fit.cell_number % CELLS_PER_ENGINE == 5) begin
          intend(fit.energy == (1 << ENERGY_BITS) - 1 && fit.pedestal == 0 && fit.fit_time == -64,
                 "energy clamp and pedestal clamp low");
        end
      end
    end else begin
      bench_fail("frame 6 not fitted");
    end
    frame = find_frame(9);
    if (frame != null) begin
      foreach (frame.records[i]) begin
        fit = frame.records[i].fit;
        if (fit.cell_number % CELLS_PER_ENGINE == 2) begin
          intend(fit.fit_time == 56 + 127, "positive offset of just under two samples");
        end
        if (fit.cell_number % CELLS_PER_ENGINE == 5) begin
          intend(fit.fit_time == -128, "negative offset of two samples");
        end
      end
    end else begin
      bench_fail("frame 9 not fitted");
    end
    check(summary_index(1) >= 0 && summary_index(3) >= 0 && summary_index(6) >= 0
          && summary_index(9) >= 0, "summaries of frames 1, 3, 6 and 9 missing");
    expect_errors(0, 0, 0, 0, 0, 0, 0);
  endtask

  // Narrow pulse at window samples 5 to 8 of a frame, so that its neighbours stay apart.
  function automatic void hit_cell(int cell_index, int frame, int height);
    int newer;
    newer = window_period(0, frame);
    for (int k = 5; k < 8; k++) begin
      stream_extra[cell_index][newer - 1][k] = height;
    end
    stream_extra[cell_index][newer][0] = height;
  endfunction

  function automatic int cell_at(int ring_index, int phi);
    return COLUMNS * ring_index + ((phi % COLUMNS) + COLUMNS) % COLUMNS;
  endfunction

  function automatic void hit_sector(int band, int sector, int frame, int cells_hit);
    int placed;
    placed = 0;
    for (int r = 2 * band; r <= 2 * band + 1; r++) begin
      for (int p = 2 * sector; p <= 2 * sector + 1; p++) begin
        if (placed < cells_hit) begin
          hit_cell(cell_at(r, p), frame, 3000);
          placed++;
        end
      end
    end
  endfunction

  localparam int NEIGHBOUR_FRAME = 9;
  localparam int SECTOR_TARGET = 9000;

  // Pack cases of one cell hit with exactly one of its west, north-west, north and
  // north-east neighbours, or a ring 0 cell under a hit ring 7, into as few frames as fit.
  function automatic void plan_neighbour_frames(ref logic [CELLS-1:0] masks [$]);
    bit covered [CELLS][5];
    int left;
    left = 0;
    for (int c = 0; c < CELLS; c++) begin
      for (int t = 0; t < 5; t++) begin
        covered[c][t] = (c < COLUMNS) ? (t != 0 && t != 4) : (t == 4);
        left += covered[c][t] ? 0 : 1;
      end
    end
    while (left > 0) begin
      logic [CELLS-1:0] hits;
      logic [CELLS-1:0] forbidden;
      hits = '0;
      forbidden = '0;
      for (int c = 0; c < CELLS; c++) begin
        for (int t = 0; t < 5; t++) begin
          logic [CELLS-1:0] need;
          logic [CELLS-1:0] keep_clear;
          int r;
          int p;
          int around [4];
          if (covered[c][t]) begin
            continue;
          end
          r = c / COLUMNS;
          p = c % COLUMNS;
          around[0] = cell_at(r, p - 1);
          around[1] = cell_at(r - 1, p - 1);
          around[2] = cell_at(r - 1, p);
          around[3] = cell_at(r - 1, p + 1);
          need = '0;
          keep_clear = '0;
          need[c] = 1;
          if (t == 4) begin
            need[cell_at(RINGS - 1, p - 1)] = 1;
            need[cell_at(RINGS - 1, p)] = 1;
            need[cell_at(RINGS - 1, p + 1)] = 1;
            keep_clear[around[0]] = 1;
          end else begin
            for (int n = 0; n < (r == 0 ? 1 : 4); n++) begin
              if (n == t) begin
                need[around[n]] = 1;
              end else begin
                keep_clear[around[n]] = 1;
              end
            end
          end
          if ((need & forbidden) == 0 && (keep_clear & hits) == 0 && (need & keep_clear) == 0) begin
            hits |= need;
            forbidden |= keep_clear;
            covered[c][t] = 1;
            left--;
          end
        end
      end
      masks.push_back(hits);
    end
  endfunction

  // Energy of one cell in one frame, from the words that the hub will send.
  function automatic int planned_energy(int cell_index, int frame);
    window_t window;
    logic [127:0] older;
    logic [127:0] newer;
    newer = stream_word(cell_index, window_period(0, frame));
    older = stream_word(cell_index, window_period(0, frame) - 1);
    for (int k = 0; k < 8; k++) begin
      window[k] = older[16*k +: 12];
      window[8 + k] = newer[16*k +: 12];
    end
    return fit_cell(window, 1, 0, pulse_table).energy;
  endfunction

  // Hit all four cells of a sector and trim the last so that the sum is exact.
  function automatic void tune_sector(int band, int sector, int frame, int target);
    int cells [4];
    int sum;
    int newer;
    bit found;
    for (int n = 0; n < 4; n++) begin
      cells[n] = cell_at(2 * band + n / 2, 2 * sector + n % 2);
      hit_cell(cells[n], frame, 2000 + 100 * n);
    end
    sum = 0;
    for (int n = 0; n < 3; n++) begin
      sum += planned_energy(cells[n], frame);
    end
    newer = window_period(0, frame);
    found = 0;
    for (int height = 1600; height <= 3200 && !found; height++) begin
      hit_cell(cells[3], frame, height);
      for (int trim = 0; trim < 24 && !found; trim++) begin
        stream_extra[cells[3]][newer - 1][4] = trim;
        found = sum + planned_energy(cells[3], frame) == target;
      end
    end
    if (!found) begin
      bench_fail($sformatf("no exact sum %0d for sector (%0d, %0d)", target, band, sector));
    end
  endfunction

  task automatic test_cluster();
    int ring [RINGS];
    int pair;
    int set_a [16];
    ctp_frame frame;
    int index;
    int expected_count [9];
    bit expected_pairs [7][16];
    logic [CELLS-1:0] neighbour_masks [$];
    int precision;
    int last;
    summary_t summary;

    say("cluster network patterns");
    for (int r = 0; r < RINGS; r++) begin
      ring[r] = 1000 + 7 * r;
    end
    pair = 6000;
    noise_amplitude = 2;

    // frame 1: phi wrap and ring 0
    hit_cell(cell_at(0, 0), 1, 3000);
    hit_cell(cell_at(0, 15), 1, 3000);
    hit_cell(cell_at(2, 15), 1, 3000);
    hit_cell(cell_at(3, 0), 1, 3000);
    hit_cell(cell_at(4, 3), 1, 3000);
    hit_cell(cell_at(5, 2), 1, 3000);
    hit_cell(cell_at(5, 7), 1, 3000);
    hit_cell(cell_at(6, 7), 1, 3000);
    hit_cell(cell_at(6, 8), 1, 3000);
    hit_cell(cell_at(7, 14), 1, 3000);
    hit_cell(cell_at(6, 15), 1, 3000);
    expected_count[1] = 5;

    // frame 2: ring 7 full with ring 6 empty
    for (int p = 0; p < COLUMNS; p++) begin
      hit_cell(cell_at(7, p), 2, 3000);
    end
    expected_count[2] = 1;

    // frame 3: ring 0 full, ring 3 full below one hit of ring 2
    for (int p = 0; p < COLUMNS; p++) begin
      hit_cell(cell_at(0, p), 3, 3000);
      hit_cell(cell_at(3, p), 3, 3000);
    end
    hit_cell(cell_at(2, 9), 3, 3000);
    expected_count[3] = 2;

    // frames 4 and 5: each pair set once and clear once
    set_a = '{1, 0, 0, 1, 0, 1, 1, 0, 0, 1, 1, 0, 1, 0, 0, 1};
    for (int f = 4; f <= 5; f++) begin
      for (int j = 0; j < 16; j++) begin
        bit set;
        int band;
        int sector;
        set = (f == 4) ? set_a[j] : !set_a[j];
        band = j / 8;
        sector = j % 8;
        hit_sector(band, sector, f, 4);
        hit_sector(3 - band, (sector + 4) % 8, f, set ? 4 : 1);
        expected_pairs[f][j] = set;
      end
      expected_count[f] = -1;
    end

    // frame 6: one pair only, so veto comes from a single flag
    hit_sector(1, 6, 6, 4);
    hit_sector(2, 2, 6, 4);
    hit_sector(0, 3, 6, 4);
    expected_count[6] = -1;
    for (int j = 0; j < 16; j++) begin
      expected_pairs[6][j] = (j == 14);
    end

    // frame 7: rings 1, 4 and 6 full below empty rings
    for (int p = 0; p < COLUMNS; p++) begin
      hit_cell(cell_at(1, p), 7, 3000);
      hit_cell(cell_at(4, p), 7, 3000);
      hit_cell(cell_at(6, p), 7, 3000);
    end
    hit_cell(cell_at(2, 5), 7, 3000);
    hit_cell(cell_at(7, 10), 7, 3000);
    expected_count[7] = 3;

    // frame 8: rings 2 and 5 full below a single hit each
    for (int p = 0; p < COLUMNS; p++) begin
      hit_cell(cell_at(2, p), 8, 3000);
      hit_cell(cell_at(5, p), 8, 3000);
    end
    hit_cell(cell_at(1, 9), 8, 3000);
    hit_cell(cell_at(4, 3), 8, 3000);
    expected_count[8] = 2;

    // frames from 9 on: every neighbour of every cell, alone
    plan_neighbour_frames(neighbour_masks);
    foreach (neighbour_masks[i]) begin
      for (int c = 0; c < CELLS; c++) begin
        if (neighbour_masks[i][c]) begin
          hit_cell(c, NEIGHBOUR_FRAME + i, 3000);
        end
      end
    end
    precision = NEIGHBOUR_FRAME + neighbour_masks.size() + 1;

    // three frames, each after an empty one, with sector sums exactly at or just below the pair threshold
    for (int n = 0; n < 3; n++) begin
      for (int band = 0; band < 4; band++) begin
        for (int sector = 0; sector < 8; sector++) begin
          bit below;
          below = (n == 1 && band < 2) || (n == 2 && band >= 2);
          tune_sector(band, sector, precision + 2 * n, SECTOR_TARGET - (below ? 1 : 0));
        end
      end
    end

    start_block(ring, pair, 1);
    wait_frame(precision, 300);
    write_register(REG_PAIR_THRESHOLD, 48'(SECTOR_TARGET));
    last = precision + 4;
    wait_frame(last + 2, SNAPSHOT_CYCLE - FRAME_CYCLES + SUMMARY_LATENCY + 8);

    // each pattern reached the network as planned
    for (int f = 1; f <= last; f++) begin
      index = summary_index(f);
      check(index >= 0, $sformatf("no summary for frame %0d", f));
      if (index < 0) begin
        continue;
      end
      summary = summaries_seen[index].summary;
      if (f <= 8 && expected_count[f] >= 0) begin
        intend(summary.count == expected_count[f],
               $sformatf("frame %0d count %0d, meant %0d", f, summary.count, expected_count[f]));
      end
      if (f >= 4 && f <= 6) begin
        for (int j = 0; j < 16; j++) begin
          intend(summary.pair[j] == expected_pairs[f][j], $sformatf("frame %0d pair %0d", f, j));
        end
      end
      if (f >= NEIGHBOUR_FRAME && f < NEIGHBOUR_FRAME + neighbour_masks.size()) begin
        frame = find_frame(f);
        for (int c = 0; c < CELLS; c++) begin
          intend(frame.hit[c] == neighbour_masks[f - NEIGHBOUR_FRAME][c],
                 $sformatf("frame %0d cell %0d hit as planned", f, c));
        end
      end
      if (f >= precision && (f - precision) % 2 == 0) begin
        for (int j = 0; j < 16; j++) begin
          intend(summary.pair[j] == (f == precision), $sformatf("frame %0d pair %0d at the threshold", f, j));
        end
        for (int k = 0; k < 32; k++) begin
          bit below;
          below = (f == precision + 2 && k < 16) || (f == precision + 4 && k >= 16);
          intend(summary.sector[k] == SECTOR_TARGET - (below ? 1 : 0),
                 $sformatf("frame %0d sector %0d sum %0d", f, k, summary.sector[k]));
        end
      end
    end
    expect_errors(0, 0, 0, 0, 0, 0, 0);
  endtask

  task automatic test_reset();
    int ring [RINGS];
    int pair;
    int lengths [3];
    int offsets [3];
    logic [47:0] value;
    int seen;
    int unaligned;
    ctp_frame frame;

    say("reset in mid-traffic");
    default_thresholds(ring, pair);
    plan_workload(0, PLAN_PERIODS - 1);
    start_block(ring, pair, 1, 4);

    // Run past period 3 first, so that every ring slot holds arrivals when the first reset
    // comes. Frame 0 after realignment takes ring slot 3 as its older period, and only the
    // reset has cleared that slot by then.
    wait_frame(4, 300);

    lengths = '{4, 5, 23};
    offsets = '{150, 500, 300};
    foreach (lengths[n]) begin
      longint released;
      int tag_early;
      int tag_first;
      say($sformatf("reset of %0d cycles", lengths[n]));
      intend(records_seen > 0 || n > 0, "records in flight before the reset");
      reset_pin = 0;
      wait_cycles(lengths[n]);
      reset_pin = 1;
      released = cycle + 1;

      // a word at R+1 is ignored, an access at R+2 is answered
      tag_early = next_tag();
      tag_first = next_tag();
      if (n == 1) begin
        overrides[released + 1] = config_packet(1, 0, 0, 0, REG_RING_THRESHOLD, tag_early, 48'h123);
        overrides[released + 2] = config_packet(0, 0, 0, 0, REG_RING_THRESHOLD, tag_first, '0);
      end else begin
        overrides[released + 1] = config_packet(0, 0, 0, 0, REG_STATUS, tag_early, '0);
        overrides[released + 2] = config_packet(0, 0, 0, 0, REG_CONTROL, tag_first, '0);
      end
      seen = answers_seen;
      wait_cycles(60);
      check(answers_seen == seen + 1, "the access after reset was not answered exactly once");
      check(last_answer_tag == 8'(tag_first), $sformatf("answer tag 0x%02h, expected 0x%02h",
                                                         last_answer_tag, tag_first));
      check(last_answer_value == (n == 1 ? 48'h3FFFF : 48'h0), "register not at its reset value");
      read_register(REG_STATUS, value);
      check(value[0] == 0, "block still aligned after reset");
      expect_errors(0, 0, 0, 0, 0, 0, 0);

      // the block waits for the hub's next sof
      unaligned = outcome_count[int'(WORD_UNALIGNED)];
      set_thresholds(ring, pair);
      set_run(1);
      wait_until(hub_cycle(hub_period_at(cycle) + 1, 0) + 2);
      check(model.aligned(), "block did not align again");
      intend(outcome_count[int'(WORD_UNALIGNED)] > unaligned, "sample words before the sof");
      wait_frame(2, offsets[n]);

      // make sure frame 0 after the first reset was fitted
      if (n == 0) begin
        frame = find_frame(0);
        intend(frame != null && frame.records.size() == CELLS, "frame 0 fitted after the reset");
      end
    end
    wait_frame(3, SNAPSHOT_CYCLE - FRAME_CYCLES + SUMMARY_LATENCY + 8);
    check(summary_index(1) >= 0, "no summary after the last reset");
    expect_errors(0, 0, 0, 0, 0, 0, 0);
    bist_reset_cases();
  endtask

  task automatic test_align();
    int ring [RINGS];
    int pair;
    int base;
    int newer;
    int vetoes;
    longint target;

    say("hub frame alignment after a reset of the block alone");
    default_thresholds(ring, pair);
    pair = 5000;
    noise_amplitude = 2;
    reset_block(8);
    load_coefficients(pulse_table);
    calibrate_answers();
    start_hub(cycle + 8);
    wait_cycles(PERIOD_CYCLES + 300);

    // release so that the first accepting cycle is 256 cycles into a hub frame
    target = hub_cycle(hub_period_at(cycle) + 1, 0) + 256;
    wait_until(target - 2 - 8 - 1);
    reset_block(8);
    intend(cycle + 1 == target, "first accepting cycle 256 cycles into a hub frame");
    set_thresholds(ring, pair);
    set_run(1);
    base = hub_period_at(target) + 1;
    wait_until(hub_cycle(base, 0) + 1);
    check(model.aligned(), "block did not align on the hub's sof");

    // back-to-back event: band 0 cells go early in the hub period, band 3 cells late
    newer = window_period(base, 2);
    for (int r = 0; r < 2; r++) begin
      for (int p = 2; p < 4; p++) begin
        add_pulse(cell_at(r, p), newer, 2500, 24, 0, 0);
        add_pulse(cell_at(7 - r, p + 8), newer, 2500, 24, 0, 0);
      end
    end

    // one cell moved to the end of its period
    reordered[(newer - 1) * CELLS + 3] = 127;
    reordered[(newer - 1) * CELLS + 127] = 3;
    wait_frame(5, SNAPSHOT_CYCLE - FRAME_CYCLES + SUMMARY_LATENCY + 8);
    vetoes = 0;
    foreach (summaries_seen[i]) begin
      if (summaries_seen[i].summary.veto) begin
        vetoes++;
      end
    end
    check(vetoes == 1, $sformatf("%0d summaries with the veto, expected exactly 1", vetoes));
    expect_errors(0, 0, 0, 0, 0, 0, 0);
  endtask

  task automatic test_thresholds();
    int ring [RINGS];
    int pair;
    int energies [$];
    int lanes [8];
    int old_ring;
    int new_ring;
    int sector_sum;
    ctp_frame frame;
    int index;

    say("threshold changes against the frame copy");
    noise_amplitude = 0;

    // constant input: every period of a cell carries the same word
    for (int c = 0; c < CELLS; c++) begin
      for (int k = 0; k < 8; k++) begin
        lanes[k] = (k >= 5) ? 300 + 19 * c : 200;
      end
      for (int p = 0; p < PLAN_PERIODS; p++) begin
        set_word(c, p, lanes, 0);
      end
    end

    // thresholds that split ring 3 and a pair threshold near sector (1, 2)
    for (int c = 3 * COLUMNS; c < 4 * COLUMNS; c++) begin
      window_t window;
      for (int k = 0; k < 8; k++) begin
        window[k] = 12'((k >= 5) ? 300 + 19 * c : 200);
        window[8 + k] = window[k];
      end
      energies.push_back(fit_cell(window, 1, 0, pulse_table).energy);
    end
    energies.sort();
    old_ring = energies[3];
    new_ring = energies[12];
    for (int r = 0; r < RINGS; r++) begin
      ring[r] = 400;
    end
    ring[3] = old_ring;
    pair = 100;
    start_block(ring, pair, 1);

    // frame 2: ring 3 raised in the middle of its records, so frame 2 keeps the old set
    wait_frame(3, COPY_PHASE + 200);
    write_register(REG_RING_THRESHOLD + 3, 48'(new_ring));
    wait_config_sent();

    // frame 3: pair threshold raised between its copy and its snapshot
    wait_frame(4, COPY_PHASE + 20);
    frame = find_frame(3);
    sector_sum = 0;
    if (frame != null) begin
      for (int r = 2; r < 4; r++) begin
        for (int p = 4; p < 6; p++) begin
          if (frame.hit[cell_at(r, p)]) begin
            sector_sum += frame.energy[cell_at(r, p)];
          end
        end
      end
    end
    write_register(REG_PAIR_THRESHOLD, 48'(sector_sum + 1));
    wait_config_sent();

    // frame 5: ring 3 lowered well before its copy
    wait_frame(6, COPY_PHASE - 40);
    write_register(REG_RING_THRESHOLD + 3, 48'(old_ring));
    wait_config_sent();
    wait_frame(7, SNAPSHOT_CYCLE - FRAME_CYCLES + SUMMARY_LATENCY + 8);

    // each frame uses one whole set
    for (int f = 1; f <= 5; f++) begin
      frame = find_frame(f);
      index = summary_index(f);
      check(index >= 0, $sformatf("no summary for frame %0d", f));
      if (frame == null || index < 0) begin
        continue;
      end
      intend(frame.ring_threshold[3] == ((f >= 3 && f <= 4) ? new_ring : old_ring),
             $sformatf("frame %0d ring 3 threshold", f));
      intend(frame.pair_threshold == (f >= 4 ? sector_sum + 1 : pair),
             $sformatf("frame %0d pair threshold", f));
    end
    index = summary_index(2);
    if (index >= 0 && summary_index(3) >= 0) begin
      intend(summaries_seen[index].summary.count != summaries_seen[summary_index(3)].summary.count
             || summaries_seen[index].summary.total != summaries_seen[summary_index(3)].summary.total,
             "old and new ring 3 thresholds give different summaries");
    end
    index = summary_index(3);
    if (index >= 0 && summary_index(4) >= 0) begin
      intend(summaries_seen[index].summary.pair[10] && !summaries_seen[summary_index(4)].summary.pair[10],
             "pair 10 set with the old pair threshold only");
    end
    expect_errors(0, 0, 0, 0, 0, 0, 0);
  endtask

  task automatic test_runstop();
    int ring [RINGS];
    int pair;
    logic [47:0] value;

    say("run held clear, then set and cleared");
    for (int r = 0; r < RINGS; r++) begin
      ring[r] = 0;
    end
    pair = 0;
    plan_workload(0, PLAN_PERIODS - 1);
    start_block(ring, pair, 0);
    for (int f = 1; f <= 4; f++) begin
      wait_frame(f, 200);
      read_register(REG_STATUS, value);
      check(value[3:2] == 2'b00, "a bank shows complete while run is clear");
    end

    // frame 4 fitted, frame 5 not
    wait_frame(4, 300);
    set_run(1);
    wait_frame(5, 300);
    set_run(0);
    wait_frame(6, LAST_WRITE_PHASE + 40);
    read_register(REG_STATUS, value);
    check(value[2] == 1 && value[3] == 0, "STATUS complete bits after frame 4");
    wait_frame(8, SNAPSHOT_CYCLE - FRAME_CYCLES + SUMMARY_LATENCY + 8);
    read_register(REG_STATUS, value);
    check(value[3:2] == 2'b00, "a bank stays complete after run was cleared");
    check(summaries_seen.size() == 1 && summary_index(4) == 0,
          $sformatf("%0d summaries, expected only frame 4", summaries_seen.size()));
    expect_errors(0, 0, 0, 0, 0, 0, 0);
  endtask

  task automatic test_midconfig();
    int ring [RINGS];
    int pair;
    logic [47:0] value;
    ctp_frame frame;

    say("configuration before the first sof");
    default_thresholds(ring, pair);
    plan_workload(0, PLAN_PERIODS - 1);
    reset_block(4);

    // the hub is already in the middle of its frame, and its next sof is held back
    start_hub(cycle - 40);
    overrides[hub_cycle(1, 0)] = sample_packet(slot_cell(1, 0), 1, 0);
    load_coefficients(pulse_table);
    calibrate_answers();
    set_thresholds(ring, pair);
    set_run(1);
    expect_register(REG_RING_THRESHOLD + 5, 48'(ring[5]), "RING_THRESHOLD 5 before sof");
    expect_coefficient(7, 8'h37, pulse_table[8'h37]);
    intend(!model.aligned(), "configuration finished before the first sof");
    wait_until(hub_cycle(2, 0) + 2);
    check(model.aligned(), "block did not align");

    say("configuration between sample words at full rate");
    wait_frame(2, 60);
    for (int n = 0; n < 40; n++) begin
      write_register((n % 3 == 0) ? 8'h0B : (n % 3 == 1) ? REG_STATUS : 8'h1F, 48'(random_next()));
    end
    wait_config_sent();
    wait_frame(2, 300);
    write_register(REG_RING_THRESHOLD + 6, 48'(ring[6] + 100));
    read_register(REG_PAIR_THRESHOLD, value);
    read_register(REG_CONTROL, value);
    write_register(REG_RING_THRESHOLD + 6, 48'(ring[6]));
    wait_frame(3, 300);
    read_register(REG_RING_THRESHOLD + 6, value);
    wait_frame(5, SNAPSHOT_CYCLE - FRAME_CYCLES + SUMMARY_LATENCY + 8);
    for (int f = 1; f <= 3; f++) begin
      frame = find_frame(f);
      if (frame != null) begin
        foreach (frame.records[i]) begin
          intend(!frame.records[i].fit.flag_window, $sformatf("frame %0d cell %0d complete", f,
                                                                frame.records[i].fit.cell_number));
        end
      end
      check(summary_index(f) >= 0, $sformatf("no summary for frame %0d", f));
    end
    expect_errors(0, 0, 0, 0, 0, 0, 0);
  endtask

  // ---------------------------------------------------------------------------
  // Cell mask

  function automatic logic [47:0] mask_register(logic [CELLS-1:0] mask, int index);
    logic [47:0] value;
    value = '0;
    for (int i = 0; i < CELL_MASK_WORD_BITS; i++) begin
      if (CELL_MASK_WORD_BITS * index + i < CELLS) begin
        value[i] = mask[CELL_MASK_WORD_BITS * index + i];
      end
    end
    return value;
  endfunction

  task automatic write_mask(logic [CELLS-1:0] mask);
    for (int k = 0; k < CELL_MASK_WORDS; k++) begin
      write_register(CELL_MASK_ADDRESS + k, mask_register(mask, k));
    end
  endtask

  task automatic expect_mask(logic [CELLS-1:0] mask, string what);
    for (int k = 0; k < CELL_MASK_WORDS; k++) begin
      expect_register(CELL_MASK_ADDRESS + k, mask_register(mask, k), $sformatf("CELL_MASK_%0d %s", k, what));
    end
  endtask

  // Present a word in an exact cycle, also one whose outcome the interface leaves open.
  function automatic void place_word(longint at, port_word_t word);
    if (at <= cycle || overrides.exists(at)
        || (hub_running && at >= hub_origin && (at - hub_origin) % 4 == 0)) begin
      bench_fail($sformatf("cycle %0d is not free for a placed word", at));
    end
    overrides[at] = word;
    placed[at] = 1;
  endfunction

  // Wait for the answer of a placed read and compare it.
  task automatic expect_answer(int seen, int tag, logic [47:0] expected, string what);
    int waited;
    waited = 0;
    while (answers_seen == seen && waited < READ_TIMEOUT) begin
      @(tick);
      waited++;
    end
    wait_cycles(20);
    check(answers_seen == seen + 1, $sformatf("%s: %0d answers, expected 1", what, answers_seen - seen));
    check(last_answer_tag == 8'(tag) && last_answer_value === expected,
          $sformatf("%s: answer tag 0x%02h value 0x%0h, expected tag 0x%02h value 0x%0h", what,
                    last_answer_tag, last_answer_value, tag, expected));
  endtask

  // Hold reset for its minimum of 4 cycles, timed so that R+1 to R+3 fall between sample words.
  task automatic reset_between_words(output longint released);
    while ((cycle + 5 - hub_origin) % 4 != 0) begin
      @(tick);
    end
    reset_pin = 0;
    wait_cycles(4);
    reset_pin = 1;
    released = cycle + 1;
  endtask

  function automatic longint copy_cycle(int frame);
    return frame_start(frame + 1) + COPY_PHASE;
  endfunction

  function automatic copy_state_t frame_settings(ctp_frame frame);
    copy_state_t state;
    for (int r = 0; r < RINGS; r++) begin
      state.ring[r] = frame.ring_threshold[r];
    end
    state.pair = frame.pair_threshold;
    state.mask = frame.mask;
    state.veto_quiet = frame.veto_quiet;
    return state;
  endfunction

  task automatic test_mask();
    int ring [RINGS];
    int pair;
    int lanes [8];
    bit is_hit [CELLS];
    int energy [CELLS];
    int hits [$];
    int hit_min;
    int quiet_max;
    int wrap_threshold;
    int outer_threshold;
    int near_sum;
    int far_sum;
    int ring_sum;
    int masked_hits;
    logic [CELLS-1:0] wrap_mask;
    logic [CELLS-1:0] pair_mask;
    logic [CELLS-1:0] first_mask;
    logic [CELLS-1:0] ring_mask;
    logic [CELLS-1:0] last_mask;
    logic [63:0] outcomes [$];
    summary_t other;
    summary_t summary [7];
    ctp_frame frame;
    longint at;
    longint released;
    int seen;
    int tag;

    say("cell mask");
    noise_amplitude = 0;

    // hits: a cluster across the phi wrap, sectors (0, 0) and (3, 4) of pair 0, all of ring 7
    hits = '{62, 63, 48, 0, 1, 16, 17, 104, 105, 87};
    for (int p = 0; p < COLUMNS; p++) begin
      hits.push_back(cell_at(7, p));
    end
    for (int c = 0; c < CELLS; c++) begin
      is_hit[c] = 0;
    end
    foreach (hits[i]) begin
      is_hit[hits[i]] = 1;
    end

    // give every period of a cell the same word, so that every frame fits alike, and lift
    // sector (0, 0) above sector (3, 4)
    hit_min = ENERGY_MAX;
    quiet_max = 0;
    for (int c = 0; c < CELLS; c++) begin
      window_t window;
      int height;
      height = (c == 0 || c == 1 || c == 16 || c == 17) ? 2400 : 1200;
      for (int k = 0; k < 8; k++) begin
        lanes[k] = (is_hit[c] && k >= 5) ? height + 11 * c : 200;
        window[k] = 12'(lanes[k]);
        window[8 + k] = 12'(lanes[k]);
      end
      for (int p = 0; p < PLAN_PERIODS; p++) begin
        set_word(c, p, lanes, 0);
      end
      energy[c] = fit_cell(window, 1, 0, pulse_table).energy;
      if (is_hit[c] && energy[c] < hit_min) begin
        hit_min = energy[c];
      end
      if (!is_hit[c] && energy[c] > quiet_max) begin
        quiet_max = energy[c];
      end
    end
    intend(quiet_max < hit_min, "hit cells above every other cell in energy");

    // thresholds between the two groups, and the raised ones for rings 3 and 6
    for (int r = 0; r < RINGS; r++) begin
      ring[r] = (hit_min + quiet_max + 1) / 2;
    end
    wrap_threshold = 0;
    foreach (hits[i]) begin
      if (hits[i] / COLUMNS == 3 && energy[hits[i]] >= wrap_threshold) begin
        wrap_threshold = energy[hits[i]] + 1;
      end
    end
    outer_threshold = (energy[104] > energy[105] ? energy[104] : energy[105]) + 1;
    near_sum = energy[0] + energy[1] + energy[16] + energy[17];
    far_sum = energy[104] + energy[105] + energy[120] + energy[121];
    pair = (near_sum < far_sum) ? near_sum : far_sum;
    intend(far_sum - energy[121] < pair, "cell 121 masked takes sector (3, 4) below the pair threshold");
    ring_sum = 0;
    for (int p = 0; p < COLUMNS; p++) begin
      ring_sum += energy[cell_at(7, p)];
    end

    // masks: cell 63 in CELL_MASK_1, cell 121 in CELL_MASK_2, the first record's cell 0 with cell 17
    // in CELL_MASK_0, ring 7 in the top half of CELL_MASK_2, and one cell in each register
    wrap_mask = '0;
    wrap_mask[63] = 1;
    pair_mask = '0;
    pair_mask[121] = 1;
    first_mask = '0;
    first_mask[0] = 1;
    first_mask[17] = 1;
    ring_mask = '0;
    for (int p = 0; p < COLUMNS; p++) begin
      ring_mask[cell_at(7, p)] = 1;
    end
    last_mask = '0;
    last_mask[47] = 1;
    last_mask[48] = 1;
    last_mask[127] = 1;

    say("mask registers after reset, a read in the first accepting cycle");
    reset_block(4);
    seen = answers_seen;
    tag = next_tag();
    place_word(cycle + 1, config_packet(0, 0, 0, 0, CELL_MASK_ADDRESS + 2, tag, '0));
    expect_answer(seen, tag, 48'h0, "CELL_MASK_2 read in the first accepting cycle after reset");
    expect_mask('0, "after reset");

    say("every mask bit written, unused bits read 0");
    write_mask('1);
    expect_register(CELL_MASK_ADDRESS, 48'hFFFF_FFFF_FFFF, "CELL_MASK_0 all ones");
    expect_register(CELL_MASK_ADDRESS + 1, 48'hFFFF_FFFF_FFFF, "CELL_MASK_1 all ones");
    expect_register(CELL_MASK_ADDRESS + 2, 48'h0000_FFFF_FFFF, "CELL_MASK_2 all ones");
    write_mask('0);
    expect_mask('0, "cleared");

    // start the block
    load_coefficients(pulse_table);
    calibrate_answers();
    set_thresholds(ring, pair);
    set_run(1);
    wait_config_sent();
    start_hub(cycle + 8);
    wait_cycles(9);
    check(model.aligned(), "block did not align on the first smp_sof");
    say($sformatf("aligned, frame 0 starts at cycle %0d", frame_start(0)));

    // Drop the newer word of slot 1 of every engine in frame 7. Each flagged record then
    // follows a fitted slot, and leaves before the reset in frame 8.
    for (int engine = 0; engine < ENGINES; engine++) begin
      overrides[hub_cycle(window_period(0, 7), CELLS_PER_TILE * (engine / ENGINES_PER_TILE)
                          + CELLS_PER_ENGINE * (engine % ENGINES_PER_TILE) + 1)] = idle_word();
    end

    // frame 2 takes a write 8 cycles ahead of its copy, and not one in the copy's cycle
    wait_until(copy_cycle(2) - 30);
    say("mask writes 8 cycles before the copy of frame 2 and in its cycle");
    place_word(copy_cycle(2) - GUARD_CYCLES,
               config_packet(1, 0, 0, 0, CELL_MASK_ADDRESS + 1, next_tag(), mask_register(wrap_mask, 1)));
    place_word(copy_cycle(2), config_packet(1, 0, 0, 0, CELL_MASK_ADDRESS + 2, next_tag(),
                                            mask_register(pair_mask, 2)));
    wait_until(copy_cycle(2) + 4);
    expect_register(CELL_MASK_ADDRESS + 2, mask_register(pair_mask, 2), "CELL_MASK_2 after a write in the copy cycle");
    expect_register(CELL_MASK_ADDRESS + 1, mask_register(wrap_mask, 1), "CELL_MASK_1");

    // frame 3 may take either, but one whole mask with one whole threshold set
    wait_until(copy_cycle(3) - 30);
    say("mask and ring 3 threshold written 3 cycles and 1 cycle before the copy of frame 3");
    notes_allowed = 2;
    place_word(copy_cycle(3) - 3, config_packet(1, 0, 0, 0, CELL_MASK_ADDRESS, next_tag(),
                                                mask_register(first_mask, 0)));
    place_word(copy_cycle(3) - 1, config_packet(1, 0, 0, 0, REG_RING_THRESHOLD + 3, next_tag(),
                                                48'(wrap_threshold)));
    wait_until(copy_cycle(3) + 4);
    expect_register(CELL_MASK_ADDRESS, mask_register(first_mask, 0), "CELL_MASK_0 after a write next to the copy");

    // one read outstanding, a second rejected
    wait_until(copy_cycle(4) + 40);
    say("mask read while another read is outstanding");
    at = cycle + 8;
    while ((at - hub_origin) % 4 != 1) begin
      at++;
    end
    seen = answers_seen;
    tag = next_tag();
    place_word(at, config_packet(0, 0, 0, 0, CELL_MASK_ADDRESS + 1, tag, '0));
    place_word(at + 1, config_packet(0, 0, 0, 0, CELL_MASK_ADDRESS, next_tag(), '0));
    expect_answer(seen, tag, mask_register(wrap_mask, 1), "CELL_MASK_1 read ahead of a rejected read");
    intend(config_count[int'(CFG_READ_REJECTED)] == 1, "second read rejected while the first waits");
    expect_register(REG_ERR_READ, 48'h1, "ERR_READ after a read against an outstanding read");
    write_register(REG_ERR_READ, 48'h0);

    // ring 7 masked in frame 5 and cleared in frame 6, ring 6 raised so that ring 7 counts as a full ring
    say("every cell of ring 7 masked in frame 5, no mask in frame 6");
    write_mask(ring_mask);
    write_register(REG_RING_THRESHOLD + 3, 48'(ring[3]));
    write_register(REG_RING_THRESHOLD + 6, 48'(outer_threshold));
    wait_config_sent();
    intend(cycle < copy_cycle(5) - QUIET_GUARD, "frame 5 settings written ahead of its copy");
    wait_until(copy_cycle(5) + 20);
    write_mask('0);
    wait_config_sent();
    wait_until(copy_cycle(6) + 20);
    write_mask(last_mask);
    wait_config_sent();
    wait_frame(8, SNAPSHOT_CYCLE - FRAME_CYCLES + SUMMARY_LATENCY + 8);

    // frame settings as planned
    for (int f = 1; f <= 6; f++) begin
      int index;
      index = summary_index(f);
      check(index >= 0, $sformatf("no summary for frame %0d", f));
      if (index >= 0) begin
        summary[f] = summaries_seen[index].summary;
      end
    end
    frame = find_frame(1);
    intend(frame != null && frame.mask == '0, "frame 1 unmasked");
    frame = find_frame(2);
    intend(frame != null && frame.mask == wrap_mask, "frame 2 takes only the write 8 cycles ahead");
    frame = find_frame(4);
    intend(frame != null && frame.mask == (wrap_mask | pair_mask | first_mask)
           && frame.ring_threshold[3] == wrap_threshold, "frame 4 takes every earlier write");
    frame = find_frame(5);
    intend(frame != null && frame.mask == ring_mask, "frame 5 masks ring 7");
    frame = find_frame(6);
    intend(frame != null && frame.mask == '0, "frame 6 unmasked");

    // summaries of the cases
    intend(summary[1].pair[0] && summary[2].pair[0], "pair 0 set in frames 1 and 2");
    intend(summary[2].count == summary[1].count + 1, "masked cell 63 splits the cluster across the phi wrap");
    intend(!summary[4].pair[0], "masked cell 121 clears pair 0");
    intend(summary[6].count == summary[5].count + 1 && summary[6].total == summary[5].total + ring_sum,
           "masked ring 7 counts in no cluster and no total");

    // frame 3: each prefix of the two writes gives its own summary, and the port showed one of them
    frame = find_frame(3);
    if (frame != null) begin
      intend(frame.choices.size() == 2, "two writes close to the copy of frame 3");
      foreach (frame.choices[n]) begin
        other = model.choice_summary(frame, frame.choices[n]);
        outcomes.push_back(other.data);
      end
      other = model.choice_summary(frame, frame_settings(frame));
      outcomes.push_back(other.data);
      intend(outcomes.size() == 3 && outcomes[0] != outcomes[1] && outcomes[1] != outcomes[2]
             && outcomes[0] != outcomes[2], "three different outcomes for frame 3");
      foreach (outcomes[n]) begin
        if (outcomes[n] == summary[3].data) begin
          say($sformatf("frame 3 took %0d of the 2 writes next to its copy", n));
        end
      end
    end else begin
      bench_fail("frame 3 not fitted");
    end

    // records of masked cells that would be hits, all compared on the fit stream
    masked_hits = 0;
    for (int f = 2; f <= 5; f++) begin
      frame = find_frame(f);
      if (frame == null) begin
        continue;
      end
      foreach (frame.records[i]) begin
        fit_result_t fit;
        fit = frame.records[i].fit;
        if (frame.mask[fit.cell_number] && !fit.flag_window && !fit.flag_amp
            && fit.energy >= frame.ring_threshold[fit.cell_number / COLUMNS]) begin
          masked_hits++;
        end
      end
    end
    intend(masked_hits >= 20, $sformatf("%0d records of masked cells above their threshold", masked_hits));
    check(records_seen >= 7 * CELLS, $sformatf("%0d records of frames 0 to 6 delivered", records_seen));
    expect_mask(last_mask, "before the reset");
    frame = find_frame(7);
    if (frame != null) begin
      foreach (frame.records[i]) begin
        intend(frame.records[i].fit.flag_window == (frame.records[i].slot == 1),
               $sformatf("frame 7 cell %0d flagged only in slot 1", frame.records[i].fit.cell_number));
      end
    end else begin
      bench_fail("frame 7 not fitted");
    end
    wait_frame(8, COPY_PHASE + 2 * SLOT_CYCLES + 10);

    say("reset in mid-frame, mask write in the first accepting cycle");
    reset_between_words(released);
    seen = answers_seen;
    tag = next_tag();
    place_word(released + 1, config_packet(1, 0, 0, 0, CELL_MASK_ADDRESS, next_tag(), 48'hFFFF_FFFF_FFFF));
    place_word(released + 2, config_packet(1, 0, 0, 0, CELL_MASK_ADDRESS + 1, next_tag(), 48'h1234_5678_9ABC));
    place_word(released + 3, config_packet(0, 0, 0, 0, CELL_MASK_ADDRESS + 1, tag, '0));
    expect_answer(seen, tag, 48'h1234_5678_9ABC, "CELL_MASK_1 written in the first accepting cycle");
    expect_register(CELL_MASK_ADDRESS, 48'h0, "CELL_MASK_0 after reset and an early write");
    expect_register(CELL_MASK_ADDRESS + 2, 48'h0, "CELL_MASK_2 after reset");

    say("second reset, mask read in the first accepting cycle");
    reset_between_words(released);
    seen = answers_seen;
    tag = next_tag();
    place_word(released + 2, config_packet(0, 0, 0, 0, CELL_MASK_ADDRESS + 1, tag, '0));
    expect_answer(seen, tag, 48'h0, "CELL_MASK_1 read in the first accepting cycle");
    expect_mask('0, "after the second reset");
    expect_errors(0, 0, 0, 0, 0, 0, 0);
    intend(model.notes == notes_allowed, "the model noted both writes next to the copy of frame 3");
  endtask

  // ---------------------------------------------------------------------------
  // VETO_QUIET

  // hit patterns of the veto run
  localparam int VETO_EMPTY = 0;
  localparam int VETO_STAIR = 1;
  localparam int VETO_PAIR = 2;
  localparam int VETO_PAIR_LONE = 3;
  localparam int VETO_CHECKER = 4;
  localparam int VETO_RINGS = 5;
  localparam int VETO_SPLIT = 6;

  typedef struct {
    int pattern;
    bit quiet;
    int count;
    bit paired;
    bit veto;
  } veto_case_t;

  veto_case_t veto_plan [$];

  // Fit frame n + 1 takes case n.
  function automatic void plan_veto(int pattern, bit quiet, int count, bit paired, bit veto);
    veto_case_t item;
    item.pattern = pattern;
    item.quiet = quiet;
    item.count = count;
    item.paired = paired;
    item.veto = veto;
    veto_plan.push_back(item);
  endfunction

  function automatic logic [CELLS-1:0] veto_cells(int pattern);
    logic [CELLS-1:0] cells;
    int first [RINGS];
    int last [RINGS];
    cells = '0;
    case (pattern)

      // one cluster from sector (0, 0) to sector (3, 4): each ring starts under a hit of the ring above
      VETO_STAIR: begin
        first = '{0, 1, 3, 5, 7, 8, 8, 8};
        last = '{1, 3, 5, 7, 9, 9, 9, 9};
        for (int r = 0; r < RINGS; r++) begin
          for (int p = first[r]; p <= last[r]; p++) begin
            cells[cell_at(r, p)] = 1;
          end
        end
      end

      // sectors (0, 0) and (3, 4) of pair 0, one cluster each, and a lone hit in sector (1, 6)
      VETO_PAIR, VETO_PAIR_LONE: begin
        for (int n = 0; n < 4; n++) begin
          cells[cell_at(n / 2, n % 2)] = 1;
          cells[cell_at(6 + n / 2, 8 + n % 2)] = 1;
        end
        if (pattern == VETO_PAIR_LONE) begin
          cells[cell_at(3, 12)] = 1;
        end
      end

      // Every other column of rings 0, 2, 4 and 6 gives 32 clusters, the most that the
      // neighbour pattern allows, with one hit in every sector.
      VETO_CHECKER: begin
        for (int r = 0; r < RINGS; r += 2) begin
          for (int p = 0; p < COLUMNS; p += 2) begin
            cells[cell_at(r, p)] = 1;
          end
        end
      end

      // rings 0 and 7 full, each one cluster, and a lone hit in ring 4
      VETO_RINGS: begin
        for (int p = 0; p < COLUMNS; p++) begin
          cells[cell_at(0, p)] = 1;
          cells[cell_at(7, p)] = 1;
        end
        cells[cell_at(4, 4)] = 1;
      end

      // a run of three in ring 0 against sector (3, 4), split in two when cell 1 is masked
      VETO_SPLIT: begin
        for (int p = 0; p < 3; p++) begin
          cells[cell_at(0, p)] = 1;
        end
        for (int n = 0; n < 4; n++) begin
          cells[cell_at(6 + n / 2, 8 + n % 2)] = 1;
        end
      end
      default: ;
    endcase
    return cells;
  endfunction

  // Write CONTROL far from both edges of the frame, and read both bits back.
  task automatic set_veto(int frame, bit quiet);
    wait_until(copy_cycle(frame - 1) + 100);
    say($sformatf("VETO_QUIET %0d for frame %0d on", quiet, frame));
    write_register(REG_CONTROL, {46'd0, quiet, 1'b1});
    wait_config_sent();
    expect_register(REG_CONTROL, {46'd0, quiet, 1'b1}, "CONTROL while running");
  endtask

  task automatic report_summary(summary_expect_t item);
    ctp_frame frame;
    summary_t planned;
    frame = find_frame(item.frame);
    if (frame == null) begin
      return;
    end
    planned = model.choice_summary(frame, frame_settings(frame));
    if (planned.data == item.summary.data) begin
      say($sformatf("summary of frame %0d: count %0d pairs 0x%04h veto %0d, VETO_QUIET %0d", item.frame,
                    item.summary.count, item.summary.data[62:47], item.summary.veto, frame.veto_quiet));
    end else begin
      say($sformatf("summary of frame %0d: count %0d pairs 0x%04h veto %0d, from the settings before a late write",
                    item.frame, item.summary.count, item.summary.data[62:47], item.summary.veto));
    end
  endtask

  task automatic test_veto();
    int ring [RINGS];
    int pair;
    logic [47:0] values [7];
    logic [CELLS-1:0] cells;
    logic [CELLS-1:0] split_mask;
    int split_frame;
    int zero_frame;
    int either_frame;
    summary_t planned;
    summary_t other;
    int wrong_hits;
    bit paired;
    ctp_frame frame;
    summary_t summary;
    int index;
    longint low;
    longint released;
    int seen;
    int tag;

    say("VETO_QUIET");
    noise_amplitude = 0;
    for (int r = 0; r < RINGS; r++) begin
      ring[r] = 1000 + 7 * r;
    end

    // frames 1 to 12: each pattern with VETO_QUIET clear, then set
    for (int quiet = 0; quiet < 2; quiet++) begin
      plan_veto(VETO_EMPTY, quiet, 0, 0, 0);
      plan_veto(VETO_STAIR, quiet, 1, 1, 1);
      plan_veto(VETO_PAIR, quiet, 2, 1, 1);
      plan_veto(VETO_PAIR_LONE, quiet, 3, 1, !quiet);
      plan_veto(VETO_CHECKER, quiet, 32, 1, !quiet);
      plan_veto(VETO_RINGS, quiet, 3, 1, !quiet);
    end

    // Frames 13 to 18 hold count 3 while VETO_QUIET toggles, also next to the copy. Frame 18
    // may take its write or not, and the model plans the write as taken.
    plan_veto(VETO_PAIR_LONE, 0, 3, 1, 1);
    plan_veto(VETO_PAIR_LONE, 1, 3, 1, 0);
    plan_veto(VETO_PAIR_LONE, 1, 3, 1, 0);
    plan_veto(VETO_PAIR_LONE, 0, 3, 1, 1);
    plan_veto(VETO_PAIR_LONE, 1, 3, 1, 0);
    plan_veto(VETO_PAIR_LONE, 0, 3, 1, 1);
    either_frame = 18;
    notes_allowed = 1;

    // frames 19 and 20: a masked cell splits a cluster
    plan_veto(VETO_SPLIT, 1, 2, 1, 1);
    plan_veto(VETO_SPLIT, 1, 3, 1, 0);
    split_frame = 20;
    split_mask = '0;
    split_mask[cell_at(0, 1)] = 1;

    // frames 21 and 22: pair threshold 0, which flags empty sectors
    plan_veto(VETO_EMPTY, 1, 0, 1, 1);
    plan_veto(VETO_CHECKER, 1, 32, 1, 0);
    zero_frame = 21;

    foreach (veto_plan[n]) begin
      cells = veto_cells(veto_plan[n].pattern);
      for (int c = 0; c < CELLS; c++) begin
        if (cells[c]) begin
          hit_cell(c, n + 1, 3000);
        end
      end
    end

    // Set the pair threshold to the lowest hit energy, so that one hit in each sector flags a pair.
    pair = ENERGY_MAX;
    foreach (veto_plan[n]) begin
      cells = veto_cells(veto_plan[n].pattern);
      for (int c = 0; c < CELLS; c++) begin
        if (cells[c] && planned_energy(c, n + 1) < pair) begin
          pair = planned_energy(c, n + 1);
        end
      end
    end
    say($sformatf("pair threshold %0d, the lowest planned hit energy", pair));

    say("CONTROL read-back of run and VETO_QUIET");
    reset_block(8);
    expect_register(REG_CONTROL, 48'h0, "CONTROL after reset");
    values = '{48'h2, 48'h3, 48'hFFFF_FFFF_FFFC, 48'hAAAA_AAAA_AAAA, 48'h5555_5555_5555, 48'hFFFF_FFFF_FFFF,
               48'h0};
    foreach (values[i]) begin
      write_register(REG_CONTROL, values[i]);
      expect_register(REG_CONTROL, values[i] & 48'h3, $sformatf("CONTROL after writing 0x%012h", values[i]));
    end

    say("frames 1 to 6 with VETO_QUIET clear");
    start_block(ring, pair, 1);
    set_veto(7, 1);
    say("frames 7 to 12 with VETO_QUIET set");
    set_veto(13, 0);
    set_veto(14, 1);

    // The write in the copy's own cycle waits for the next frame.
    wait_until(copy_cycle(15) - 30);
    say("VETO_QUIET cleared in the copy cycle of frame 15");
    place_word(copy_cycle(15), config_packet(1, 0, 0, 0, REG_CONTROL, next_tag(), 48'h1));
    wait_until(copy_cycle(15) + 4);
    expect_register(REG_CONTROL, 48'h1, "CONTROL after a write in the copy cycle");

    wait_until(copy_cycle(17) - 30);
    say("VETO_QUIET set 8 cycles before the copy of frame 17");
    place_word(copy_cycle(17) - GUARD_CYCLES, config_packet(1, 0, 0, 0, REG_CONTROL, next_tag(), 48'h3));
    wait_until(copy_cycle(17) + 4);
    expect_register(REG_CONTROL, 48'h3, "CONTROL after a write 8 cycles before the copy");

    wait_until(copy_cycle(either_frame) - 30);
    say($sformatf("VETO_QUIET cleared 1 cycle before the copy of frame %0d", either_frame));
    place_word(copy_cycle(either_frame) - 1, config_packet(1, 0, 0, 0, REG_CONTROL, next_tag(), 48'h1));
    set_veto(split_frame - 1, 1);

    wait_until(copy_cycle(split_frame - 1) + 100);
    say($sformatf("cell 1 masked from frame %0d on", split_frame));
    write_mask(split_mask);
    wait_config_sent();

    wait_until(copy_cycle(zero_frame - 1) + 100);
    say($sformatf("mask cleared and pair threshold 0 from frame %0d on", zero_frame));
    write_mask('0);
    write_register(REG_PAIR_THRESHOLD, 48'h0);
    wait_config_sent();
    wait_frame(veto_plan.size() + 2, SNAPSHOT_CYCLE - FRAME_CYCLES + SUMMARY_LATENCY + 8);

    // each frame reached its case
    foreach (veto_plan[n]) begin
      int f;
      f = n + 1;
      frame = find_frame(f);
      index = summary_index(f);
      check(index >= 0, $sformatf("no summary for frame %0d", f));
      if (frame == null || index < 0) begin
        continue;
      end
      summary = summaries_seen[index].summary;
      cells = veto_cells(veto_plan[n].pattern);
      if (f == split_frame) begin
        cells &= ~split_mask;
      end
      wrong_hits = 0;
      for (int c = 0; c < CELLS; c++) begin
        wrong_hits += (frame.hit[c] != cells[c]) ? 1 : 0;
      end
      paired = 0;
      for (int j = 0; j < 16; j++) begin
        paired |= summary.pair[j];
      end
      intend(wrong_hits == 0, $sformatf("frame %0d has %0d cells off its hit pattern", f, wrong_hits));
      intend(frame.pair_threshold == (f >= zero_frame ? 0 : pair), $sformatf("frame %0d pair threshold", f));
      intend(summary.count == veto_plan[n].count, $sformatf("frame %0d count %0d, meant %0d", f, summary.count,
                                                            veto_plan[n].count));
      intend(paired == veto_plan[n].paired, $sformatf("frame %0d pair flags 0x%04h", f, summary.data[62:47]));

      // the frame with a write next to its copy shows either outcome
      if (f == either_frame) begin
        intend(frame.choices.size() == 1, $sformatf("one write close to the copy of frame %0d", f));
        if (frame.choices.size() == 1) begin
          planned = model.choice_summary(frame, frame_settings(frame));
          other = model.choice_summary(frame, frame.choices[0]);
          intend(planned.veto != other.veto, $sformatf("either outcome of frame %0d gives its own veto", f));
          if (summary.data == planned.data) begin
            say($sformatf("frame %0d took the write next to its copy", f));
          end else begin
            say($sformatf("frame %0d did not take the write next to its copy", f));
          end
        end
        continue;
      end
      intend(frame.veto_quiet == veto_plan[n].quiet, $sformatf("frame %0d VETO_QUIET %0d", f, frame.veto_quiet));
      intend(summary.veto == veto_plan[n].veto, $sformatf("frame %0d veto %0d", f, summary.veto));
    end
    index = summary_index(zero_frame);
    if (index >= 0) begin
      intend(summaries_seen[index].summary.data[62:40] == {16'hFFFF, 7'd0},
             "every pair flagged from empty sectors at pair threshold 0");
    end

    // Hold rst_n low for 8 cycles from L, with a read in L+5 and a write in L+7, where the
    // port ignores words, and a write in R+1, the last ignored cycle.
    say("CONTROL read and write while rst_n is low");
    while ((cycle + 1 - hub_origin) % 4 != 0) begin
      @(tick);
    end
    seen = answers_seen;
    low = cycle + 1;
    place_word(low + 5, config_packet(0, 0, 0, 0, REG_CONTROL, next_tag(), '0));
    place_word(low + 7, config_packet(1, 0, 0, 0, REG_CONTROL, next_tag(), 48'h3));
    reset_pin = 0;
    wait_cycles(8);
    reset_pin = 1;
    released = cycle + 1;
    place_word(released + 1, config_packet(1, 0, 0, 0, REG_CONTROL, next_tag(), 48'h2));
    tag = next_tag();
    place_word(released + 2, config_packet(0, 0, 0, 0, REG_CONTROL, tag, '0));
    expect_answer(seen, tag, 48'h0, "CONTROL read in the first accepting cycle, the read in reset unanswered");
    expect_register(REG_CONTROL, 48'h0, "CONTROL after reset");
    expect_errors(0, 0, 0, 0, 0, 0, 0);
    intend(model.notes == notes_allowed, "the model noted the one write next to a copy");
  endtask


  // ---------------------------------------------------------------------------
  // Memory BIST

  // Status word n: the coefficient SRAMs of engines 0 to ENGINES - 1, then the sample SRAMs.
  function automatic int status_address(int index);
    if (index < ENGINES) begin
      return BIST_COEF_ADDRESS + index;
    end
    return BIST_SAMPLE_ADDRESS + index - ENGINES;
  endfunction

  function automatic string status_name(int index);
    if (index < ENGINES) begin
      return $sformatf("BIST_COEF_%0d", index);
    end
    return $sformatf("BIST_SAMPLE_%0d", index - ENGINES);
  endfunction

  // Read BIST_CONTROL and the status word of every SRAM of the build.
  task automatic expect_bist(logic [47:0] control, logic [47:0] status, string when);
    expect_register(BIST_CONTROL_ADDRESS, control, $sformatf("BIST_CONTROL %s", when));
    for (int n = 0; n < ENGINES + SAMPLE_SRAMS; n++) begin
      expect_register(status_address(n), status, $sformatf("%s %s", status_name(n), when));
    end
  endtask

  // Read back checkerboard words, at every listed address or at one address per engine.
  task automatic expect_checkerboard(bit every_address);
    int addresses [5];
    addresses = '{0, 1, 2, 128, 255};
    say(every_address ? "checkerboard words at 5 addresses of every engine"
                      : "a checkerboard word of every engine");
    for (int e = 0; e < ENGINES; e++) begin
      for (int n = 0; n < 5; n++) begin
        if (every_address || n == (e + seed) % 5) begin
          expect_coefficient(e, addresses[n], checkerboard(addresses[n]));
        end
      end
    end
  endtask

  function automatic longint hub_phase(longint at);
    return ((at - hub_origin) % 4 + 4) % 4;
  endfunction

  // First cycle from at that lies between the hub's words. For the reads at the done edge the
  // start takes an odd phase, so that they also fall between words.
  function automatic longint bist_cycle(longint at, bit edge_reads);
    if (hub_running) begin
      while (hub_phase(at) == 0 || (edge_reads && hub_phase(at) == 2)) begin
        at++;
      end
    end
    return at;
  endfunction

  // Present a start in an exact cycle. A test meant to run to its end gets the hub's words next
  // to its last cycle dropped, because the interface leaves open whether they are stored.
  task automatic start_bist(longint at, bit to_end, bit edge_reads, string what, output longint start);
    at = bist_cycle(at, edge_reads);
    place_word(at, config_packet(1, 0, 0, random_next() % 16, BIST_CONTROL_ADDRESS, next_tag(), 48'h1));
    if (to_end && hub_running) begin
      for (longint c = at + BIST_END - QUIET_GUARD; c <= at + BIST_END + QUIET_GUARD; c++) begin
        if (c >= hub_origin && hub_phase(c) == 0 && !overrides.exists(c)) begin
          overrides[c] = idle_word();
        end
      end
    end
    wait_until(at + 1);
    intend(model.bist_started && model.bist_start == at, $sformatf("%s accepted", what));
    say($sformatf("%s presented in cycle %0d, last test cycle %0d", what, at, at + BIST_END));
    start = at;
  endtask

  // Reads presented 12 cycles before the last test cycle and in that cycle: the first of a
  // sample SRAM, which shows done first, the second of a coefficient SRAM, which shows it last.
  task automatic expect_done_edge(longint start, int sample_index, int engine);
    longint at [2];
    int address [2];
    int tags [2];
    logic [47:0] expected [2];
    int waited;
    wait_config_sent();
    at = '{start + BIST_END - 12, start + BIST_END};
    address = '{BIST_SAMPLE_ADDRESS + sample_index, BIST_COEF_ADDRESS + engine};
    expected = '{BIST_RUNNING, BIST_PASSED};
    intend(cycle < at[0] - 8, "no read outstanding at the done edge");
    say($sformatf("BIST_SAMPLE_%0d read in cycle %0d, BIST_COEF_%0d read in cycle %0d", sample_index, at[0],
                  engine, at[1]));
    for (int i = 0; i < 2; i++) begin
      tags[i] = next_tag();
      answer_by_tag.delete(tags[i]);
      place_word(at[i], config_packet(0, 0, 0, random_next() % 16, address[i], tags[i], '0));
    end
    wait_until(at[1]);
    waited = 0;
    while (!(answer_by_tag.exists(tags[0]) && answer_by_tag.exists(tags[1])) && waited < READ_TIMEOUT) begin
      @(tick);
      waited++;
    end
    for (int i = 0; i < 2; i++) begin
      check(answer_by_tag.exists(tags[i]) && answer_by_tag[tags[i]] === expected[i],
            $sformatf("status read of 0x%02h in cycle %0d: %s, expected 0x%0h", address[i], at[i],
                      answer_by_tag.exists(tags[i]) ? $sformatf("0x%0h", answer_by_tag[tags[i]]) : "no answer",
                      expected[i]));
    end
  endtask

  // A start and a BIST_COEF read while the engines fit are both rejected, and the fits go on.
  task automatic bist_while_fitting();
    int engine;
    int seen;
    int rejected;
    say("BIST start and BIST_COEF read while the engines fit");
    engine = random_range(0, ENGINES - 1);
    seen = answers_seen;
    rejected = config_count[int'(CFG_BIST_REJECTED)];
    write_register(BIST_CONTROL_ADDRESS, 48'h1);
    send_config(config_packet(0, 0, 0, random_next() % 16, BIST_COEF_ADDRESS + engine, next_tag(), '0));
    wait_config_sent();
    wait_cycles(20);
    check(answers_seen == seen, "a BIST_COEF read was answered while the engines fit");
    intend(config_count[int'(CFG_BIST_REJECTED)] == rejected + 1 && !model.bist_started, "start while fitting");
    expect_register(REG_ERR_COEF_BUSY, 48'h2, "ERR_COEF_BUSY after a start and a BIST_COEF read while fitting");
    write_register(REG_ERR_COEF_BUSY, 48'(random_next()));
    wait_config_sent();
  endtask

  localparam int SECOND_STARTS = 130;

  // A clean test with the block aligned, the cases during it, the fits with the checkerboard
  // words that it leaves, and a workload after the coefficients are loaded again.
  task automatic bist_clean_test(int ring [RINGS], int pair);
    longint start;
    longint last;
    longint at;
    int frame_after;
    int first_complete;
    int reload_frame;
    int engine;
    int seen;
    int rejected;
    int flagged;
    int tag;
    logic [47:0] value;
    ctp_frame frame;

    say("BIST start with run set while the engines are still idle");
    plan_workload(hub_period_at(cycle) + 2, PLAN_PERIODS - 1);
    wait_frame(model.frame_at(cycle) + 1, 100);
    rejected = config_count[int'(CFG_BIST_REJECTED)];
    set_run(1);
    write_register(BIST_CONTROL_ADDRESS, 48'h1);
    read_register(REG_STATUS, value);
    set_run(0);
    intend(value[1] == 1 && config_count[int'(CFG_BIST_REJECTED)] == rejected + 1,
           "start rejected with run set and the engines idle");
    expect_register(REG_ERR_COEF_BUSY, 48'h1, "ERR_COEF_BUSY after a start with run set");
    write_register(REG_ERR_COEF_BUSY, 48'h0);
    wait_config_sent();

    // Start 20 cycles into a frame. The test then ends 30 cycles into a frame at both engine
    // counts, far from the boundaries at which run is sampled. A coefficient write and read
    // just ahead of the start complete as usual.
    say("memory BIST with the block aligned and the engines idle");
    engine = random_range(0, ENGINES - 1);
    at = bist_cycle(frame_start(model.frame_at(cycle) + 1) + 20, 1);
    tag = next_tag();
    answer_by_tag.delete(tag);
    place_word(at - 4, config_packet(1, 0, 1, engine, 8'h5A, next_tag(), 48'h3C3C_A5A5_0FF0));
    place_word(at - 2, config_packet(0, 0, 1, engine, 8'h5A, tag, '0));
    start_bist(at, 1, 1, "test", start);
    last = start + BIST_END;
    frame_after = model.frame_at(last) + 1;
    first_complete = frame_after + (ENGINES_PER_TILE == 4 ? 1 : 0);
    wait_until(start + 16);
    check(answer_by_tag.exists(tag) && answer_by_tag[tag] === 48'h3C3C_A5A5_0FF0,
          "coefficient read 2 cycles before the start not answered with the word written ahead of it");
    expect_bist(48'h1, BIST_RUNNING, "while the test runs");

    // Repeat the second start until ERR_COEF_BUSY passes 128, so that its upper bits count too.
    say($sformatf("%0d more starts, coefficient write and read during the test", SECOND_STARTS));
    engine = random_range(0, ENGINES - 1);
    seen = answers_seen;
    rejected = config_count[int'(CFG_BIST_REJECTED)];
    for (int n = 0; n < SECOND_STARTS; n++) begin
      write_register(BIST_CONTROL_ADDRESS, 48'h1);
    end
    write_coefficient(engine, 8'h21, 48'h0F0F_0F0F_0F0F);
    send_config(config_packet(0, 0, 1, engine, 8'h21, next_tag(), '0));
    wait_config_sent();
    wait_cycles(30);
    check(answers_seen == seen, "a coefficient read was answered during the test");
    intend(config_count[int'(CFG_BIST_REJECTED)] == rejected + SECOND_STARTS && model.bist_start == start,
           "second starts rejected");

    say("register write, sample word errors and run set during the test");
    write_register(REG_RING_THRESHOLD + 4, 48'(ring[4] + 1));
    expect_register(REG_RING_THRESHOLD + 4, 48'(ring[4] + 1), "RING_THRESHOLD 4 written during the test");
    write_register(REG_RING_THRESHOLD + 4, 48'(ring[4]));
    wait_config_sent();
    at = hub_cycle(hub_period_at(cycle) + 1, 40);
    place_word(at + 2, sample_packet(slot_cell(hub_period_at(at), 60), hub_period_at(at), 0));
    place_word(at + 9, sample_packet(slot_cell(hub_period_at(at), 70), hub_period_at(at), 0));
    overrides[at + 9].kind = TYPE_RESERVED;
    wait_frame(model.frame_at(cycle) + 1, 100);
    set_run(1);
    expect_register(REG_CONTROL, 48'h1, "CONTROL with run set during the test");
    wait_frame(model.frame_at(cycle) + 1, 60);
    read_register(REG_STATUS, value);
    check(value[1] == 1 && value[3:2] == 2'b00,
          $sformatf("STATUS 0x%0h during the test with run set, expected idle engines and no complete bank", value));
    intend(outcome_count[int'(WORD_SPACING)] == 1 && outcome_count[int'(WORD_TYPE)] == 1,
           "a spacing error and a type 3 word during the test");
    expect_errors(0, 1, 0, 1, SECOND_STARTS + 2, 0, 0);
    for (int i = 0; i < ERR_COUNTERS; i++) begin
      write_register(REG_ERR_ALIGN + i, 48'h0);
    end
    wait_config_sent();

    // Run stays set, so the first two frames after the test are fitted with the checkerboard words.
    expect_done_edge(start, seed % SAMPLE_SRAMS, (5 * seed + 3) % ENGINES);
    say("status of the top after the test");
    expect_register(BIST_CONTROL_ADDRESS, 48'h2, "BIST_CONTROL after the test");
    for (int k = 0; k < SAMPLE_SRAMS; k++) begin
      expect_register(BIST_SAMPLE_ADDRESS + k, BIST_PASSED, $sformatf("BIST_SAMPLE_%0d after the test", k));
    end
    wait_frame(frame_after + 1, 100);
    say($sformatf("frames %0d and %0d fitted with the checkerboard words", frame_after - 1, frame_after));
    set_run(0);

    // the engines are idle again from the second boundary with run clear
    wait_frame(frame_after + 3, 40);
    for (int e = 0; e < ENGINES; e++) begin
      expect_register(BIST_COEF_ADDRESS + e, BIST_PASSED, $sformatf("BIST_COEF_%0d after the test", e));
    end
    expect_checkerboard(0);
    expect_coefficient(engine, 8'h5A, checkerboard(8'h5A));

    say("coefficients loaded again, then run set");
    load_coefficients(pulse_table);
    set_run(1);
    reload_frame = model.frame_at(cycle);
    wait_frame(reload_frame + 4, SNAPSHOT_CYCLE - FRAME_CYCLES + SUMMARY_LATENCY + 8);

    // windows complete again as the interface states, the partial frame as the model says
    for (int f = first_complete - 2; f <= reload_frame + 2; f++) begin
      frame = find_frame(f);
      if (frame == null || !frame.fitted) begin
        check(f < frame_after - 1 || (f > frame_after && f < reload_frame),
              $sformatf("frame %0d not fitted", f));
        continue;
      end
      flagged = 0;
      foreach (frame.records[i]) begin
        flagged += frame.records[i].fit.flag_window ? 1 : 0;
      end
      say($sformatf("frame %0d: %0d of %0d windows incomplete", f, flagged, frame.records.size()));
      if (f >= first_complete) begin
        check(flagged == 0, $sformatf("frame %0d has %0d incomplete windows", f, flagged));
      end else if (f == first_complete - 1) begin
        intend(flagged > 0 && flagged < CELLS, $sformatf("frame %0d partly complete", f));
      end else begin
        check(flagged == CELLS, $sformatf("frame %0d has %0d complete windows", f, CELLS - flagged));
      end
      if (f >= reload_frame) begin
        check(summary_index(f) >= 0, $sformatf("no summary for frame %0d", f));
      end
    end
    expect_errors(0, 0, 0, 0, 0, 0, 0);
  endtask

  // A reset in mid-test, a new test, scan_en raised in mid-test, and a reset and a test after it
  task automatic bist_reset_cases();
    longint start;
    longint at;
    longint released;
    int seen;
    int tag;
    int engine;

    say("memory BIST: a test started in the first accepting cycle, then a reset in mid-test");
    reset_between_words(released);
    start_bist(released + 2, 0, 0, "test", start);
    wait_until(start + 600);
    engine = random_range(0, ENGINES - 1);
    expect_register(BIST_CONTROL_ADDRESS, 48'h1, "BIST_CONTROL while the test runs");
    expect_register(BIST_COEF_ADDRESS + engine, BIST_RUNNING, $sformatf("BIST_COEF_%0d while the test runs", engine));
    expect_register(BIST_SAMPLE_ADDRESS + seed % SAMPLE_SRAMS, BIST_RUNNING, "BIST_SAMPLE while the test runs");
    wait_until(start + 1500);
    reset_between_words(released);
    engine = random_range(0, ENGINES - 1);
    seen = answers_seen;
    tag = next_tag();
    place_word(released + 2, config_packet(0, 0, 0, random_next() % 16, BIST_COEF_ADDRESS + engine, tag, '0));
    expect_answer(seen, tag, 48'h0, $sformatf("BIST_COEF_%0d read in the first accepting cycle", engine));
    expect_bist(48'h0, 48'h0, "after a reset in mid-test");
    expect_errors(0, 0, 0, 0, 0, 0, 0);

    say("memory BIST: a new test after the reset, a BIST_COEF read just ahead of it");
    at = bist_cycle(cycle + 20, 1);
    engine = random_range(0, ENGINES - 1);
    seen = answers_seen;
    tag = next_tag();

    // The read returns the status of one of its next 8 cycles, which the start changes.
    place_word(at - 2, config_packet(0, 0, 0, random_next() % 16, BIST_COEF_ADDRESS + engine, tag, '0));
    either_answer[tag] = pack_answer(8'(tag), BIST_RUNNING);
    notes_allowed++;
    start_bist(at, 1, 1, "new test", start);
    wait_cycles(60);
    check(answers_seen == seen + 1 && last_answer_tag == 8'(tag)
          && (last_answer_value === 48'h0 || last_answer_value === BIST_RUNNING),
          $sformatf("BIST_COEF_%0d read 2 cycles before the start: %0d answers, value 0x%0h", engine,
                    answers_seen - seen, last_answer_value));
    expect_bist(48'h1, BIST_RUNNING, "while the new test runs");
    expect_done_edge(start, (seed + 1) % SAMPLE_SRAMS, (7 * seed + 1) % ENGINES);
    expect_bist(48'h2, BIST_PASSED, "after the new test");
    expect_checkerboard(1);
    expect_errors(0, 0, 0, 0, 0, 0, 0);

    // Scan shift forces the clock gates open, so nothing is checked from the rise of scan_en to
    // the reset after it.
    say("memory BIST: scan_en raised in mid-test");
    start_bist(cycle + 20, 0, 0, "test", start);
    wait_until(start + 800);
    scan_hold = 1;
    model.scan_shift(cycle);
    scan_pin = 1;
    wait_cycles(4);
    scan_pin = 0;
    wait_cycles(2);
    reset_between_words(released);
    start_bist(released + 2, 1, 0, "test after scan_en and a reset", start);
    wait_until(start + 16);
    expect_register(BIST_CONTROL_ADDRESS, 48'h1, "BIST_CONTROL while the test runs");
    wait_until(start + BIST_END + 4);
    expect_bist(48'h2, BIST_PASSED, "after the test that follows scan_en");
    expect_checkerboard(0);
    expect_errors(0, 0, 0, 0, 0, 0, 0);
  endtask

  // ---------------------------------------------------------------------------
  // Main

  initial begin
    test_name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    period_ns = 6.666;
    void'($value$plusargs("period_ns=%f", period_ns));
    random_state = 32'h1234_5678 ^ (seed * 32'h0101_0101) ^ 32'h1;
    watchdog_cycles = 9000 * PERIODS_PER_FRAME;

    // pins
    reset_pin = 0;
    rst_n = 0;
    smp_valid = 0;
    smp_sof = 0;
    smp_type = 0;
    smp_cell = 0;
    smp_data = '0;
    fit_ready = 1;
    scan_en = 0;
    scan_pin = 0;
    scan_in = '0;

    // bench state
    model = new();
    pulse_table = pulse_coefficients();
    cycle = -1;
    errors = 0;
    bench_errors = 0;
    reports = 0;
    finished = 0;
    last_rst_n = 1;
    unchecked_until = 3;
    hub_running = 0;
    hub_origin = 0;
    flood_until = 0;
    noise_amplitude = 3;
    clear_stream();
    ready_mode = READY_HIGH;
    ready_run_left = 0;
    ready_level = 1;
    ready_high_max = 64;
    ready_low_max = 32;
    ready_long_low = 0;
    align_error_count = 0;
    notes_allowed = 0;
    tag_counter = 0;
    for (int i = 0; i < 16; i++) begin
      fit_history[i] = '{valid: 0, data: '0, ready: 0, checked: 0, reset_edge: 0};
    end
    stream_flush();
    fit_calibrated = 0;
    fit_delay = 0;
    answer_calibrated = '{0, 0, 0};
    answer_delay = '{0, 0, 0};
    scan_hold = 0;
    drops = 0;
    last_drop_cycle = -1000;
    answers_seen = 0;
    last_answer_value = '0;
    last_answer_tag = '0;
    records_seen = 0;
    fifo_peak = 0;
    latency_max = 0;
    summaries_reported = 0;
    veto_held = 0;
    $display("test %s, seed %0d, clock period %0.3f ns, %0d engines per tile", test_name, seed,
             period_ns, ENGINES_PER_TILE);

    // Watchdogs grow with the frame. The flood of type 3 words in the errors test does not.
    if (test_name == "config") begin
      watchdog_cycles = 14000 * PERIODS_PER_FRAME + BIST_END + 8000 + 8 * FRAME_CYCLES;
    end
    if (test_name == "errors") begin
      watchdog_cycles = 66000 + 9000 * PERIODS_PER_FRAME;
    end
    if (test_name == "cluster") begin
      watchdog_cycles = 20000 * PERIODS_PER_FRAME;
    end
    if (test_name == "reset") begin
      watchdog_cycles = 11000 * PERIODS_PER_FRAME + 2 * BIST_END + 9000;
    end
    if (test_name == "mask") begin
      watchdog_cycles = 12000 * PERIODS_PER_FRAME;
    end
    if (test_name == "veto") begin
      watchdog_cycles = 4000 + 24 * FRAME_CYCLES;
    end

    // end the run even if the clock stops
    fork
      begin
        #(real'(watchdog_cycles + 2000) * period_ns);
        $display("watchdog: no end after %0d ns", $time);
        $display("BENCH FAIL");
        $finish;
      end
    join_none
  end

  // Start each test in its own process, after the setup at time 0. One process
  // holding every test compiles to a single routine that takes minutes to build.
  initial begin
    @(tick);
    if (!(test_name inside {"workload", "config", "errors", "backpressure", "bins", "cluster", "reset",
                            "align", "thresholds", "runstop", "midconfig", "mask", "veto"})) begin
      bench_fail($sformatf("unknown test %s", test_name));
      finish_bench();
    end
  end

  initial begin
    @(tick);
    if (test_name == "workload") begin
      test_workload();
      finish_bench();
    end
  end

  initial begin
    @(tick);
    if (test_name == "config") begin
      test_config();
      finish_bench();
    end
  end

  initial begin
    @(tick);
    if (test_name == "errors") begin
      test_errors();
      finish_bench();
    end
  end

  initial begin
    @(tick);
    if (test_name == "backpressure") begin
      test_backpressure();
      finish_bench();
    end
  end

  initial begin
    @(tick);
    if (test_name == "bins") begin
      test_bins();
      finish_bench();
    end
  end

  initial begin
    @(tick);
    if (test_name == "cluster") begin
      test_cluster();
      finish_bench();
    end
  end

  initial begin
    @(tick);
    if (test_name == "reset") begin
      test_reset();
      finish_bench();
    end
  end

  initial begin
    @(tick);
    if (test_name == "align") begin
      test_align();
      finish_bench();
    end
  end

  initial begin
    @(tick);
    if (test_name == "thresholds") begin
      test_thresholds();
      finish_bench();
    end
  end

  initial begin
    @(tick);
    if (test_name == "runstop") begin
      test_runstop();
      finish_bench();
    end
  end

  initial begin
    @(tick);
    if (test_name == "midconfig") begin
      test_midconfig();
      finish_bench();
    end
  end

  initial begin
    @(tick);
    if (test_name == "mask") begin
      test_mask();
      finish_bench();
    end
  end

  initial begin
    @(tick);
    if (test_name == "veto") begin
      test_veto();
      finish_bench();
    end
  end

  // report each summary of the veto run as it leaves
  initial begin
    @(tick);
    if (test_name == "veto") begin
      forever begin
        @(tick);
        while (summaries_reported < summaries_seen.size()) begin
          report_summary(summaries_seen[summaries_reported]);
          summaries_reported++;
        end
      end
    end
  end

endmodule
