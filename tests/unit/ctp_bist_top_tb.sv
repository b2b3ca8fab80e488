// Memory BIST and SRAM pin checks on the top

`ifdef CTP_E2
`define CTP_TOP ctp_e2_top
`else
`define CTP_TOP ctp_top
`endif

module ctp_bist_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ctp_pkg::*;
  import ctp_model_pkg::*;
  import sram_fault_pkg::*;

  // Registers and test cycles of the memory BIST
  localparam logic [7:0] BIST_CONTROL = 8'h0E;
  localparam logic [7:0] ERR_COEF_BUSY = 8'h14;
  localparam logic [7:0] ERR_READ = 8'h15;
  localparam logic [7:0] BIST_COEF = 8'h20;
  localparam logic [7:0] BIST_SAMPLE = 8'h30;
  localparam int LAST_RUNNING_READ = 5118;
  localparam int FIRST_DONE_READ = 5130;
  localparam int MIDDLE_READ = 2600;
  localparam int SUMMARY_READ = 3000;
  localparam int LATE_READ = 5100;

  // Bench limits
  localparam int SRAMS = ENGINES + TILES;
  localparam int RESET_CYCLES = 8;
  localparam int READ_TIMEOUT = 200;
  localparam int MAX_REPORTS = 12;
  localparam int FIT_FRAMES = 4;
  localparam logic [47:0] PIN_WORD = 48'h5A5A_5A5A_5A5A;
  localparam int PIN_ENGINE = (ENGINES_PER_TILE > 2) ? 2 : 1;

  typedef struct {
    bit          valid;
    bit          sof;
    logic [1:0]  kind;
    logic [6:0]  cell_number;
    logic [127:0] data;
  } port_word_t;

  // First miscompare that a status word must give
  typedef struct {
    bit fail;
    int background;
    int element;
    int address;
  } result_t;

  // Ports
  logic         clk = 1'b0;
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

  // Bench state
  ctp_model     model;
  event         tick;
  longint       cycle = 0;
  bit           reset_pin = 1'b0;
  bit           last_rst_n = 1'b0;
  int unsigned  random_state = 32'h2545_F491;
  int           tag_counter = 0;

  // Case results
  int           case_count = 0;
  int           case_failures = 0;
  int           case_errors = 0;
  int           reports = 0;
  string        failed_cases [$];

  // Port words
  port_word_t   timed [longint];
  port_word_t   pending [$];
  bit           hub_running = 1'b0;
  longint       hub_origin = 0;

  // Answers and records at the fit port
  logic [63:0]  answers [$];
  bit           compare_outputs = 1'b0;
  int           records_compared = 0;
  int           summaries_compared = 0;
  int           output_mismatches = 0;

  // Clock at 6.000 ns
  always #3 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Reporting

  function automatic void case_error(string text);
    case_errors++;
    if (reports < MAX_REPORTS) begin
      reports++;
      $display("CHECK FAIL cycle %0d: %s", cycle, text);
    end
  endfunction

  // Differences at the fit and summary ports, which a case judges itself
  function automatic void output_differs(string text);
    output_mismatches++;
    if (output_mismatches <= MAX_REPORTS) begin
      $display("cycle %0d: %s", cycle, text);
    end
  endfunction

  function automatic void begin_case(string name);
    case_errors = 0;
    reports = 0;
    $display("");
    $display("cycle %0d: case %s", cycle, name);
  endfunction

  // Close a case, whose verdict must be the expected one
  function automatic void end_case(string name, string summary);
    case_count++;
    if (case_errors == 0) begin
      $display("CASE %s PASS: %s", name, summary);
    end else begin
      case_failures++;
      failed_cases.push_back(name);
      $display("CASE %s FAIL: %0d checks failed, %s", name, case_errors, summary);
    end
  endfunction

  function automatic void say(string text);
    $display("cycle %0d: %s", cycle, text);
  endfunction

  // ---------------------------------------------------------------------------
  // SRAMs by index, the coefficient SRAMs of engines 0 to ENGINES-1 and then the sample SRAMs

  function automatic string sram_name(int index);
    if (index < ENGINES) begin
      return $sformatf("BIST_COEF_%0d", index);
    end
    return $sformatf("BIST_SAMPLE_%0d", index - ENGINES);
  endfunction

  function automatic logic [7:0] sram_register(int index);
    if (index < ENGINES) begin
      return BIST_COEF + 8'(index);
    end
    return BIST_SAMPLE + 8'(index - ENGINES);
  endfunction

  // Part of the macro's instance path that plants a fault in it
  function automatic string sram_where(int index);
    if (index < ENGINES) begin
      return $sformatf("u_tile_%0d.g_engine[%0d].", index / ENGINES_PER_TILE,
                       index % ENGINES_PER_TILE);
    end
    return $sformatf("g_tile[%0d].u_sram.", index - ENGINES);
  endfunction

  function automatic int coef_sram(int engine);
    return engine;
  endfunction

  function automatic int sample_sram(int sram);
    return ENGINES + sram;
  endfunction

  function automatic logic [47:0] status_word(bit done, bit running, result_t result);
    logic [47:0] word;
    word = '0;
    word[0] = done;
    word[1] = result.fail;
    word[2] = running;
    if (result.fail) begin
      word[5:3] = 3'(result.element);
      word[6] = result.background[0];
      word[15:8] = 8'(result.address);
    end
    return word;
  endfunction

  function automatic string describe_status(logic [47:0] word);
    if ($isunknown(word)) begin
      return $sformatf("0x%06h", word[23:0]);
    end
    return $sformatf("0x%06h (done %0d fail %0d running %0d background %0d element %0d address 0x%02h)",
                     word[23:0], word[0], word[1], word[2], word[6], word[5:3], word[15:8]);
  endfunction

  function automatic result_t passing();
    result_t result;
    result.fail = 0;
    result.background = 0;
    result.element = 0;
    result.address = 0;
    return result;
  endfunction

  function automatic result_t failing(int background, int element, int address);
    result_t result;
    result.fail = 1;
    result.background = background;
    result.element = element;
    result.address = address;
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // Port words

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned mix(int unsigned a, int unsigned b, int unsigned c);
    int unsigned h;
    h = a * 32'h9E37_79B1 ^ b * 32'h85EB_CA77 ^ c * 32'hC2B2_AE3D;
    h ^= h >> 15;
    h *= 32'h2C1B_3C6D;
    h ^= h >> 12;
    return h;
  endfunction

  // Fill every field that the port ignores with random bits
  function automatic port_word_t idle_word();
    port_word_t word;
    word.valid = 0;
    word.sof = random_next() % 2;
    word.kind = 2'(random_next());
    word.cell_number = 7'(random_next());
    word.data = {random_next(), random_next(), random_next(), random_next()};
    return word;
  endfunction

  // Configuration packet with the fields of the interface
  function automatic port_word_t config_packet(bit write, bit broadcast, bit coefficient,
                                               int engine, logic [7:0] address, logic [7:0] tag,
                                               logic [47:0] value);
    port_word_t word;
    word = idle_word();
    word.valid = 1;
    word.kind = 2'd2;
    word.data[0] = write;
    word.data[1] = broadcast;
    word.data[2] = coefficient;
    word.data[7:4] = 4'(engine);
    word.data[15:8] = address;
    word.data[23:16] = tag;
    word.data[71:24] = value;
    return word;
  endfunction

  // Known-answer samples, with values of their own in every cell, ring slot and half-word
  function automatic logic [127:0] sample_data(int cell_index, int period);
    logic [127:0] data;
    int pedestal;
    int amplitude;
    pedestal = 120 + int'(mix(cell_index, 1, 7) % 160);
    amplitude = 300 + int'(mix(cell_index, period, 3) % 2400);
    for (int lane = 0; lane < 8; lane++) begin
      real slope;
      real shape;
      int value;
      shape = ctp_calc::pulse_shape(real'(lane) + 2.0 - PULSE_CENTRE, PULSE_WIDTH_0, slope);
      value = pedestal + int'(real'(amplitude) * shape)
              + int'(mix(cell_index, period, 16 + lane) % 64) - 32;
      data[16*lane +: 12] = 12'(value);
      data[16*lane + 12 +: 4] = 4'(mix(cell_index, period, 32 + lane));
    end
    return data;
  endfunction

  function automatic port_word_t sample_packet(int cell_index, int period);
    port_word_t word;
    word.valid = 1;
    word.sof = (cell_index == 0);
    word.kind = 2'(mix(cell_index, period, 5) % 2);
    word.cell_number = 7'(cell_index);
    word.data = sample_data(cell_index, period);
    return word;
  endfunction

  // Cell order of a period, rotated so that every cell moves
  function automatic int slot_cell(int period, int slot);
    return (slot == 0) ? 0 : 1 + (slot - 1 + 11 * period) % (CELLS - 1);
  endfunction

  function automatic port_word_t next_word(longint at);
    if (timed.exists(at)) begin
      port_word_t word;
      word = timed[at];
      timed.delete(at);
      return word;
    end
    if (hub_running && at >= hub_origin && (at - hub_origin) % 4 == 0) begin
      int period;
      int slot;
      period = int'((at - hub_origin) / PERIOD_CYCLES);
      slot = int'(((at - hub_origin) % PERIOD_CYCLES) / 4);
      return sample_packet(slot_cell(period, slot), period);
    end
    if (pending.size() > 0) begin
      return pending.pop_front();
    end
    return idle_word();
  endfunction

  // Drive the pins for the next cycle
  always @(negedge clk) begin
    port_word_t word;
    word = next_word(cycle + 1);
    smp_valid = word.valid;
    smp_sof = word.sof;
    smp_type = word.kind;
    smp_cell = word.cell_number;
    smp_data = word.data;
    rst_n = reset_pin;
    fit_ready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
  end

  // ---------------------------------------------------------------------------
  // Monitor

  always @(posedge clk) begin
    word_result_t result;
    logic [63:0] expected_sum;
    bit expected_valid;

    cycle++;
    if (!rst_n && last_rst_n) begin
      model.reset_assert(cycle);
    end
    if (rst_n && !last_rst_n) begin
      model.reset_release(cycle);
    end
    last_rst_n = rst_n;
    result = model.port_word(cycle, smp_valid, smp_sof, smp_type, smp_cell, smp_data);

    // Answers and fit records
    if (fit_valid === 1'b1 && fit_ready === 1'b1) begin
      if (fit_data[63:62] == REC_ANSWER) begin
        answers.push_back(fit_data);
        model.answer_entered(cycle);
      end else if (compare_outputs) begin
        record_expect_t expected;
        records_compared++;
        if (model.fits.size() == 0) begin
          output_differs($sformatf("fit record 0x%016h, none expected", fit_data));
        end else begin
          expected = model.fits.pop_front();
          if (fit_data !== expected.data) begin
            output_differs($sformatf("fit record of cell %0d frame %0d: 0x%016h, expected 0x%016h",
                                 expected.fit.cell_number, expected.frame, fit_data, expected.data));
          end
        end
      end
    end

    // Summaries
    expected_valid = model.sum_expected(cycle, expected_sum);
    if (compare_outputs && (sum_valid === 1'b1 || expected_valid)) begin
      summaries_compared++;
      if (sum_valid !== expected_valid || sum_data !== expected_sum) begin
        output_differs($sformatf("summary valid %0b data 0x%016h, expected valid %0b data 0x%016h",
                             sum_valid, sum_data, expected_valid, expected_sum));
      end
    end
    -> tick;
  end

  // ---------------------------------------------------------------------------
  // Port helpers

  task automatic wait_cycles(int count);
    repeat (count) @(tick);
  endtask

  task automatic wait_until(longint at);
    while (cycle < at) begin
      @(tick);
    end
  endtask

  // Hold reset for RESET_CYCLES, then return when the port accepts words
  task automatic reset_block();
    hub_running = 0;
    compare_outputs = 0;
    pending.delete();
    timed.delete();
    reset_pin = 0;
    wait_cycles(RESET_CYCLES);
    reset_pin = 1;
    wait_cycles(2);
    answers.delete();
  endtask

  task automatic wait_pending();
    while (pending.size() > 0) begin
      @(tick);
    end
    wait_cycles(1);
  endtask

  function automatic logic [7:0] next_tag();
    tag_counter = (tag_counter + 37) % 256;
    return 8'(tag_counter);
  endfunction

  task automatic write_register(logic [7:0] address, logic [47:0] value);
    pending.push_back(config_packet(1, 0, 0, random_next() % 16, address, 8'(random_next()), value));
  endtask

  task automatic write_coefficient(int engine, logic [7:0] address, logic [47:0] value);
    pending.push_back(config_packet(1, 0, 1, engine, address, 8'(random_next()), value));
  endtask

  task automatic broadcast_coefficient(logic [7:0] address, logic [47:0] value);
    pending.push_back(config_packet(1, 1, 1, random_next() % 16, address, 8'(random_next()), value));
  endtask

  // Send a read, in cycle at if given, and wait for its answer
  task automatic read_access(bit coefficient, int engine, logic [7:0] address, longint at,
                             output logic [47:0] value, output bit answered, output longint sent);
    logic [7:0] tag;
    port_word_t word;
    tag = next_tag();
    word = config_packet(0, 0, coefficient, engine, address, tag, '0);
    wait_pending();
    if (at > cycle + 1) begin
      timed[at] = word;
      sent = at;
    end else begin
      pending.push_back(word);
      sent = cycle + 1;
    end
    answered = 0;
    value = 'x;
    while (!answered && cycle < sent + READ_TIMEOUT) begin
      @(tick);
      if (answers.size() > 0) begin
        logic [63:0] answer;
        answer = answers.pop_front();
        if (answer[55:48] != tag) begin
          case_error($sformatf("answer tag 0x%02h, expected 0x%02h", answer[55:48], tag));
        end
        value = answer[47:0];
        answered = 1;
      end
    end
  endtask

  task automatic read_register(logic [7:0] address, longint at, output logic [47:0] value);
    bit answered;
    longint sent;
    read_access(0, 0, address, at, value, answered, sent);
    if (!answered) begin
      case_error($sformatf("no answer to the read of register 0x%02h", address));
    end
    if (at > 0 && sent != at) begin
      case_error($sformatf("the read of register 0x%02h went in cycle %0d, not %0d", address, sent, at));
    end
  endtask

  task automatic expect_register(logic [7:0] address, logic [47:0] expected, string what);
    logic [47:0] value;
    read_register(address, 0, value);
    if (value !== expected) begin
      case_error($sformatf("%s (0x%02h) reads 0x%0h, expected 0x%0h", what, address, value, expected));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Memory BIST

  // Start a test and check every status word against its expected result
  task automatic run_bist(result_t expected [SRAMS], int watched, output int failing_srams);
    longint start;
    logic [47:0] value;
    logic [47:0] sample_fails;
    int running_sram;
    result_t none;

    none = passing();
    failing_srams = 0;

    // Status reads 0 after reset
    read_register(sram_register(watched), 0, value);
    if (value !== 48'h0) begin
      case_error($sformatf("%s reads %s after reset, expected 0", sram_name(watched),
                           describe_status(value)));
    end

    // Start and read the watched SRAM at fixed cycles
    wait_pending();
    start = cycle + 4;
    timed[start] = config_packet(1, 0, 0, random_next() % 16, BIST_CONTROL, 8'(random_next()), 48'h1);
    say($sformatf("test started by the word in cycle %0d", start));

    // Read in mid-test, running with what the first background has found
    read_register(sram_register(watched), start + MIDDLE_READ, value);
    if (expected[watched].background == 0) begin
      if (value !== status_word(0, 1, expected[watched])) begin
        case_error($sformatf("%s at t+%0d reads %s, expected %s", sram_name(watched), MIDDLE_READ,
                             describe_status(value),
                             describe_status(status_word(0, 1, expected[watched]))));
      end
    end else if (value !== status_word(0, 1, none)) begin
      case_error($sformatf("%s at t+%0d reads %s, expected %s", sram_name(watched), MIDDLE_READ,
                           describe_status(value), describe_status(status_word(0, 1, none))));
    end

    // Top's summary while the test runs, with the sample SRAMs' failures of the first background
    sample_fails = '0;
    for (int index = ENGINES; index < SRAMS; index++) begin
      sample_fails[2 + index - ENGINES] = expected[index].fail && expected[index].background == 0;
    end
    read_register(BIST_CONTROL, start + SUMMARY_READ, value);
    if (value !== (sample_fails | 48'h1)) begin
      case_error($sformatf("BIST_CONTROL at t+%0d reads 0x%0h, expected 0x%0h", SUMMARY_READ, value,
                           sample_fails | 48'h1));
    end

    // Late reads that must see the test running
    // The read in the last such cycle goes to a sample SRAM, because a tile's
    // answer takes 12 cycles to the port and the next read waits for it.
    read_register(sram_register(watched), start + LATE_READ, value);
    if (value !== status_word(0, 1, expected[watched]) && value !== status_word(0, 1, none)) begin
      case_error($sformatf("%s at t+%0d reads %s, expected running with %s", sram_name(watched),
                           LATE_READ, describe_status(value),
                           describe_status(status_word(0, 1, expected[watched]))));
    end
    running_sram = (watched >= ENGINES) ? watched : sample_sram(0);
    read_register(sram_register(running_sram), start + LAST_RUNNING_READ, value);
    if (value !== status_word(0, 1, expected[running_sram]) && value !== status_word(0, 1, none)) begin
      case_error($sformatf("%s at t+%0d reads %s, expected running with %s", sram_name(running_sram),
                           LAST_RUNNING_READ, describe_status(value),
                           describe_status(status_word(0, 1, expected[running_sram]))));
    end

    // First read that must see the test done
    read_register(sram_register(watched), start + FIRST_DONE_READ, value);
    if (value !== status_word(1, 0, expected[watched])) begin
      case_error($sformatf("%s at t+%0d reads %s, expected %s", sram_name(watched), FIRST_DONE_READ,
                           describe_status(value),
                           describe_status(status_word(1, 0, expected[watched]))));
    end

    // Every status word
    sample_fails = '0;
    for (int index = 0; index < SRAMS; index++) begin
      read_register(sram_register(index), 0, value);
      if (value !== status_word(1, 0, expected[index])) begin
        case_error($sformatf("%s reads %s, expected %s", sram_name(index), describe_status(value),
                             describe_status(status_word(1, 0, expected[index]))));
      end
      if (expected[index].fail) begin
        failing_srams++;
        say($sformatf("%s reads %s", sram_name(index), describe_status(value)));
      end
      if (index >= ENGINES) begin
        sample_fails[2 + index - ENGINES] = expected[index].fail;
      end
    end
    expect_register(BIST_CONTROL, sample_fails | 48'h2, "BIST_CONTROL after the test");
    expect_register(ERR_COEF_BUSY, '0, "ERR_COEF_BUSY");
    expect_register(ERR_READ, '0, "ERR_READ");
  endtask

  // One test with the planted faults of a case
  task automatic march_case(string name, result_t expected [SRAMS], int watched);
    int failing_srams;
    begin_case(name);
    reset_block();
    run_bist(expected, watched, failing_srams);
    end_case(name, $sformatf("%0d of %0d SRAMs reported failing as expected", failing_srams, SRAMS));
    clear();
  endtask

  function automatic void all_pass(output result_t expected [SRAMS]);
    for (int index = 0; index < SRAMS; index++) begin
      expected[index] = passing();
    end
  endfunction

  // Checkerboard word of an address
  function automatic logic [47:0] checkerboard(int address);
    return address[0] ? 48'h5555_5555_5555 : 48'hAAAA_AAAA_AAAA;
  endfunction

  task automatic march_suite();
    result_t expected [SRAMS];
    int content_addresses [5];
    int stuck_engine;
    int pair_engine;
    int other_engine;

    content_addresses = '{0, 1, 2, 254, 255};

    // Pass every SRAM without faults and leave the checkerboard in the coefficient SRAMs
    all_pass(expected);
    march_case("march_good", expected, coef_sram(ENGINES - 1));
    begin_case("march_good_contents");
    foreach (content_addresses[i]) begin
      int address;
      address = content_addresses[i];
      for (int engine = 0; engine < ENGINES; engine += ENGINES - 1) begin
        logic [47:0] value;
        bit answered;
        longint sent;
        read_access(1, engine, 8'(address), 0, value, answered, sent);
        if (!answered || value !== checkerboard(address)) begin
          case_error($sformatf("engine %0d coefficient 0x%02h reads 0x%012h, expected 0x%012h",
                               engine, address, value, checkerboard(address)));
        end
      end
    end
    end_case("march_good_contents", "coefficient words hold the checkerboard after the test");

    // Stuck-at 1 in a coefficient SRAM, first seen by a read of 0
    stuck_engine = ENGINES / 2 + 2;
    all_pass(expected);
    stuck_cell(sram_where(coef_sram(stuck_engine)), 8'h5A, 17, 1'b1);
    expected[coef_sram(stuck_engine)] = failing(0, 1, 8'h5A);
    march_case("march_coef_stuck1", expected, coef_sram(stuck_engine));

    // Stuck-at 0 in a sample SRAM, first seen by a read of 1
    all_pass(expected);
    stuck_cell(sram_where(sample_sram(3)), 8'hC3, 50, 1'b0);
    expected[sample_sram(3)] = failing(0, 2, 8'hC3);
    march_case("march_sample_stuck0", expected, sample_sram(3));

    // Address 0x30 also writes word 0x70, which element 1 then reads as 1
    other_engine = ENGINES / 2 + 1;
    all_pass(expected);
    decoder(sram_where(coef_sram(other_engine)), 8'h30, 8'h70, 1'b0);
    expected[coef_sram(other_engine)] = failing(0, 1, 8'h70);
    march_case("march_coef_decoder", expected, coef_sram(other_engine));

    // Address 0x91 reaches word 0x11 in place of its own, so element 1 reads
    // there the 1 that it wrote at 0x11
    all_pass(expected);
    decoder(sram_where(sample_sram(1)), 8'h91, 8'h11, 1'b1);
    expected[sample_sram(1)] = failing(0, 1, 8'h91);
    march_case("march_sample_decoder", expected, sample_sram(1));

    // The last word loses a 1 only over the longest gap between its write and
    // read, which is from element 4 to element 5, and only the checkerboard
    // expects a 1 in its bit 0.
    other_engine = ENGINES - 1;
    all_pass(expected);
    retention(sram_where(coef_sram(other_engine)), 8'hFF, 0, 1'b0, 640);
    retention(sram_where(sample_sram(0)), 8'hFF, 0, 1'b0, 640);
    expected[coef_sram(other_engine)] = failing(1, 5, 8'hFF);
    expected[sample_sram(0)] = failing(1, 5, 8'hFF);
    march_case("march_last_element", expected, coef_sram(other_engine));

    // Two SRAMs: a stuck-at 0 (element 2) and a failed fall (element 3)
    // The fall fault shows in element 3 only if bit 7 of word 0x41 is 0 before
    // the test, which the checkerboard of the previous case leaves there.
    pair_engine = ENGINES - 3;
    all_pass(expected);
    stuck_cell(sram_where(coef_sram(pair_engine)), 8'h9C, 40, 1'b0);
    transition(sram_where(sample_sram(2)), 8'h41, 7, 1'b0);
    expected[coef_sram(pair_engine)] = failing(0, 2, 8'h9C);
    expected[sample_sram(2)] = failing(0, 3, 8'h41);
    march_case("march_two_srams", expected, sample_sram(2));

    // Address 0x22 also writes word 0x62, which element 1 then reads as 1
    // Only a read shows this fault, because a write that reads through returns
    // the word it wrote to both.
    other_engine = 1;
    all_pass(expected);
    decoder(sram_where(coef_sram(other_engine)), 8'h22, 8'h62, 1'b0);
    expected[coef_sram(other_engine)] = failing(0, 1, 8'h62);
    march_case("march_tile0_decoder", expected, coef_sram(other_engine));

    // Stuck-at 1 in an even bit, which only a compare with even bits of 0 can see
    other_engine = 3 * ENGINES_PER_TILE;
    all_pass(expected);
    stuck_cell(sram_where(coef_sram(other_engine)), 8'h3C, 30, 1'b1);
    expected[coef_sram(other_engine)] = failing(0, 1, 8'h3C);
    march_case("march_even_bit", expected, coef_sram(other_engine));

    // A bit of word 0xE7 that cannot rise, seen by the read of 1 in element 2
    other_engine = ENGINES_PER_TILE + 1;
    all_pass(expected);
    transition(sram_where(coef_sram(other_engine)), 8'hE7, 9, 1'b1);
    expected[coef_sram(other_engine)] = failing(0, 2, 8'hE7);
    march_case("march_tile1_rise", expected, coef_sram(other_engine));

    // Clearing bit 20 of word 0xB4 also clears it in word 0x2D
    // Only element 4 clears 0xB4 before it reads 0x2D, because it is the
    // downward element that writes 0. The miscompare's address must be
    // reported as counted down.
    other_engine = 2 * ENGINES_PER_TILE - 1;
    all_pass(expected);
    coupling(sram_where(coef_sram(other_engine)), 8'hB4, 8'h2D, 20, 1'b0);
    expected[coef_sram(other_engine)] = failing(0, 4, 8'h2D);
    march_case("march_element4_coupling", expected, coef_sram(other_engine));
  endtask

  // ---------------------------------------------------------------------------
  // Functional pin checks

  // Check the coefficient pins with W at address 0 and its complement at each
  // power of two, read all nine back, then again with the words swapped
  task automatic check_coefficient_pins(int engine, output int mismatches);
    logic [47:0] word;
    mismatches = 0;
    for (int pass = 0; pass < 2; pass++) begin
      word = (pass == 0) ? PIN_WORD : ~PIN_WORD;
      write_coefficient(engine, 8'h00, word);
      for (int k = 0; k < 8; k++) begin
        write_coefficient(engine, 8'(1 << k), ~word);
      end
      for (int k = -1; k < 8; k++) begin
        logic [7:0] address;
        logic [47:0] expected;
        logic [47:0] value;
        bit answered;
        longint sent;
        address = (k < 0) ? 8'h00 : 8'(1 << k);
        expected = (k < 0) ? word : ~word;
        read_access(1, engine, address, 0, value, answered, sent);
        if (!answered || value !== expected) begin
          mismatches++;
          say($sformatf("engine %0d coefficient 0x%02h reads 0x%012h, expected 0x%012h", engine,
                        address, value, expected));
        end
      end
    end
  endtask

  // Check the sample pins by the fit records and summaries of known-answer samples
  task automatic check_sample_pins(output int mismatches, output int records);
    coef_table_t table_words;
    int ring [RINGS];
    table_words = pulse_coefficients();
    for (int address = 0; address < 256; address++) begin
      broadcast_coefficient(8'(address), table_words[address]);
    end
    for (int r = 0; r < RINGS; r++) begin
      write_register(REG_RING_THRESHOLD + 8'(r), 48'(600 + 150 * r));
    end
    write_register(REG_PAIR_THRESHOLD, 48'd2500);
    write_register(REG_CONTROL, 48'h1);
    wait_pending();
    wait_cycles(8);

    output_mismatches = 0;
    records_compared = 0;
    summaries_compared = 0;
    model.fits.delete();
    compare_outputs = 1;
    hub_origin = cycle + 4;
    hub_running = 1;
    wait_until(hub_origin + (FIT_FRAMES + 1) * FRAME_CYCLES + SNAPSHOT_CYCLE + 16);
    compare_outputs = 0;
    if (records_compared < FIT_FRAMES * CELLS) begin
      case_error($sformatf("only %0d fit records compared", records_compared));
    end
    mismatches = output_mismatches;
    records = records_compared;
    say($sformatf("%0d fit records and %0d summaries compared, %0d differ", records_compared,
                  summaries_compared, output_mismatches));
    hub_running = 0;
  endtask

  // The test passes every SRAM whatever its functional pins do
  task automatic bist_passes_all();
    result_t expected [SRAMS];
    int failing_srams;
    all_pass(expected);
    run_bist(expected, coef_sram(0), failing_srams);
  endtask

  // A coefficient pin case: the check must fail on the engine with the stuck
  // pin, unless the pin cannot be seen, and pass on its neighbour
  task automatic coefficient_pin_case(string name, pin_e pin, int bit_index, bit value, bit seen);
    int engine;
    int neighbour;
    int mismatches;
    int neighbour_mismatches;
    string verdict;
    engine = PIN_ENGINE;
    neighbour = PIN_ENGINE + 1;
    begin_case(name);
    reset_block();
    stuck_pin(sram_where(coef_sram(engine)), pin, bit_index, value);
    bist_passes_all();
    check_coefficient_pins(engine, mismatches);
    check_coefficient_pins(neighbour, neighbour_mismatches);
    if (seen && mismatches == 0) begin
      case_error($sformatf("the pin check passed engine %0d with the stuck pin", engine));
    end
    if (!seen && mismatches != 0) begin
      case_error($sformatf("the pin check failed engine %0d, whose stuck pin has no effect", engine));
    end
    if (neighbour_mismatches != 0) begin
      case_error($sformatf("the pin check failed engine %0d, which has no fault", neighbour));
    end
    verdict = "passes";
    if (mismatches != 0) begin
      verdict = "fails";
    end
    end_case(name, $sformatf("the test passes every SRAM, the pin check %s engine %0d (%0d reads differ) and passes engine %0d",
                             verdict, engine, mismatches, neighbour));
    clear();
  endtask

  // A sample pin case: the known-answer fits must differ, unless the pin cannot be seen
  task automatic sample_pin_case(string name, int sram, pin_e pin, int bit_index, bit value, bit seen);
    int mismatches;
    int records;
    begin_case(name);
    reset_block();
    if (sram >= 0) begin
      stuck_pin(sram_where(sample_sram(sram)), pin, bit_index, value);
    end
    bist_passes_all();
    check_sample_pins(mismatches, records);
    if (seen && mismatches == 0) begin
      case_error("the known-answer fits passed with the stuck pin");
    end
    if (!seen && mismatches != 0) begin
      case_error($sformatf("the known-answer fits differ in %0d outputs, expected none", mismatches));
    end
    end_case(name, $sformatf("the test passes every SRAM, %0d of %0d fit records and summaries differ",
                             mismatches, records + summaries_compared));
    clear();
  endtask

  task automatic pins_suite();
    int mismatches;

    // Pass every engine on good models
    begin_case("pins_coef_good");
    reset_block();
    bist_passes_all();
    for (int engine = 0; engine < ENGINES; engine++) begin
      check_coefficient_pins(engine, mismatches);
      if (mismatches != 0) begin
        case_error($sformatf("the pin check failed engine %0d on good models", engine));
      end
    end
    end_case("pins_coef_good", $sformatf("the pin check passes all %0d engines", ENGINES));

    // Each stuck pin class of one coefficient SRAM
    coefficient_pin_case("pins_coef_addr3_0", PIN_ADDR, 3, 1'b0, 1);
    coefficient_pin_case("pins_coef_addr3_1", PIN_ADDR, 3, 1'b1, 1);
    coefficient_pin_case("pins_coef_addr7_1", PIN_ADDR, 7, 1'b1, 1);
    coefficient_pin_case("pins_coef_din0_1", PIN_DIN, 0, 1'b1, 1);
    coefficient_pin_case("pins_coef_din47_0", PIN_DIN, 47, 1'b0, 1);
    coefficient_pin_case("pins_coef_wen_0", PIN_WEN, 0, 1'b0, 1);
    coefficient_pin_case("pins_coef_wen_1", PIN_WEN, 0, 1'b1, 1);
    coefficient_pin_case("pins_coef_ren_0", PIN_REN, 0, 1'b0, 1);
    coefficient_pin_case("pins_coef_men_0", PIN_MEN, 0, 1'b0, 1);

    // A stuck-at 1 enable only adds an access that another enable already
    // makes or blocks, so no check can see it
    coefficient_pin_case("pins_coef_ren_1_unseen", PIN_REN, 0, 1'b1, 0);
    coefficient_pin_case("pins_coef_men_1_unseen", PIN_MEN, 0, 1'b1, 0);

    // Sample SRAMs by known-answer fits
    sample_pin_case("pins_sample_good", -1, PIN_ADDR, 0, 1'b0, 0);
    sample_pin_case("pins_sample_addr3_0", 1, PIN_ADDR, 3, 1'b0, 1);
    sample_pin_case("pins_sample_addr0_1", 3, PIN_ADDR, 0, 1'b1, 1);
    sample_pin_case("pins_sample_din5_1", 2, PIN_DIN, 5, 1'b1, 1);
    sample_pin_case("pins_sample_wen_0", 0, PIN_WEN, 0, 1'b0, 1);
    sample_pin_case("pins_sample_wen_1", 1, PIN_WEN, 0, 1'b1, 1);
    sample_pin_case("pins_sample_ren_0", 2, PIN_REN, 0, 1'b0, 1);
    sample_pin_case("pins_sample_men_1_unseen", 3, PIN_MEN, 0, 1'b1, 0);

    // No feeder reads data bits 15:12 of a lane
    sample_pin_case("pins_sample_din13_0_unseen", 2, PIN_DIN, 13, 1'b0, 0);
  endtask

  // ---------------------------------------------------------------------------
  // Run

  initial begin
    string suite;
    model = new();
    suite = "all";
    void'($value$plusargs("suite=%s", suite));
    say($sformatf("memory BIST bench of %0d engines per tile, %0d SRAMs, suite %s", ENGINES_PER_TILE,
                  SRAMS, suite));
    clear();
    if (suite == "all" || suite == "march") begin
      march_suite();
    end
    if (suite == "all" || suite == "pins") begin
      pins_suite();
    end
    $display("");
    if (case_failures == 0 && case_count > 0) begin
      $display("%0d passed, %0d failed", case_count, case_failures);
      $display("PASS ctp_bist_top_tb");
    end else begin
      $display("%0d passed, %0d failed", case_count - case_failures, case_failures);
      foreach (failed_cases[i]) begin
        $display("failed case %s", failed_cases[i]);
      end
      $display("FAIL ctp_bist_top_tb");
    end
    $finish;
  end

endmodule
