// Fit tile

// Name the two-engine derivative's tile apart from the full block's
`ifdef CTP_E2
module ctp_e2_tile
`else
module ctp_tile
`endif
  import ctp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out,
  input  logic        win_valid,
  input  logic [1:0]  win_engine,
  input  logic [1:0]  win_index,
  input  logic        win_tag,
  input  logic [63:0] win_data,
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic        cfg_broadcast,
  input  logic [1:0]  cfg_engine,
  input  logic [7:0]  cfg_addr,
  input  logic [47:0] cfg_data,
  input  logic [7:0]  cfg_tag,
  output logic        rec_valid,
  output logic [63:0] rec_data
);

  localparam int WORD_BITS = 4 * SAMPLE_BITS;
  localparam int COEF_WORD_BITS = 3 * COEF_BITS;

  logic                      reset_n;

  logic                      win_valid_q;
  logic [1:0]                win_engine_q;
  logic [1:0]                win_index_q;
  logic                      win_tag_q;
  logic [WORD_BITS-1:0]      win_samples_q;
  logic                      win_clk;

  logic                      cfg_valid_q;
  logic                      cfg_write_q;
  logic                      cfg_broadcast_q;
  logic [1:0]                cfg_engine_q;
  logic [7:0]                cfg_addr_q;
  logic [COEF_WORD_BITS-1:0] cfg_data_q;
  logic [7:0]                cfg_tag_q;
  logic                      cfg_clk;

  logic [COEF_WORD_BITS-1:0] write_data;
  logic                      write_data_clk;
  logic [2:0]                answer_pipe;
  logic                      answer_request;
  logic                      answer_clk;
  logic                      answer_status;
  logic [1:0]                answer_engine;
  logic [7:0]                answer_tag;
  logic [COEF_WORD_BITS-1:0] answer_data;

  logic                      bist_command;
  logic                      bist_start;
  logic                      bist_block;
  logic                      bist_select;
  logic                      bist_memory_enable;
  logic                      bist_write;
  logic                      bist_read;
  logic [7:0]                bist_address;
  logic                      bist_data_even;
  logic                      bist_data_odd;
  logic                      bist_compare;
  logic                      bist_expect_even;
  logic                      bist_expect_odd;
  logic [ENGINES_PER_TILE-1:0] bist_fail;
  /* verilator lint_off UNUSEDSIGNAL */
  logic                      bist_running;
  logic                      bist_done;
  logic [ENGINES_PER_TILE-1:0] bist_failed;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [ENGINES_PER_TILE*BIST_STATUS_BITS-1:0] bist_status;

  logic [ENGINES_PER_TILE-1:0] record_valid;
  logic [63:0]                 record [ENGINES_PER_TILE];
  logic [COEF_WORD_BITS-1:0]   coef_read_data [ENGINES_PER_TILE];
  logic                        merged_valid;
  logic [63:0]                 merged_data;
  logic                        rec_loaded;
  logic                        rec_clk;

  // Scan chains are stitched after synthesis
  assign scan_out = 4'b0000;

  // Register the reset once for the whole tile
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Window port register
  // Only the 12 sample bits of each lane are kept. The tag lies in lane 0.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      win_valid_q <= 1'b0;
    end else begin
      win_valid_q <= win_valid;
    end
  end

  // Take the transfer's fields only with win_valid
  ctp_clock_gate u_win_gate (
    .clk(clk),
    .enable(win_valid),
    .scan_en(scan_en),
    .gated_clk(win_clk)
  );

  always_ff @(posedge win_clk) begin
    win_engine_q <= win_engine;
    win_index_q <= win_index;
    win_tag_q <= win_tag;
    for (int lane = 0; lane < 4; lane++) begin
      win_samples_q[lane*SAMPLE_BITS +: SAMPLE_BITS] <= win_data[lane*16 +: SAMPLE_BITS];
    end
  end

  // Configuration port register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_valid_q <= 1'b0;
    end else begin
      cfg_valid_q <= cfg_valid;
    end
  end

  // Take the access's fields only with cfg_valid
  ctp_clock_gate u_cfg_gate (
    .clk(clk),
    .enable(cfg_valid),
    .scan_en(scan_en),
    .gated_clk(cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    cfg_write_q <= cfg_write;
    cfg_broadcast_q <= cfg_broadcast;
    cfg_engine_q <= cfg_engine;
    cfg_addr_q <= cfg_addr;
    cfg_data_q <= cfg_data;
    cfg_tag_q <= cfg_tag;
  end

  // Hold the write data for the macro cycle
  ctp_clock_gate u_write_data_gate (
    .clk(clk),
    .enable(cfg_valid_q & cfg_write_q),
    .scan_en(scan_en),
    .gated_clk(write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    write_data <= cfg_data_q;
  end

  // BIST commands
  // The top sends no broadcast read, so a read with broadcast set is a BIST
  // command: cfg_addr[0] set starts the test, clear reads a status word.
  assign bist_command = cfg_valid_q & ~cfg_write_q & cfg_broadcast_q;
  assign bist_start = bist_command & cfg_addr_q[0];

  ctp_sram_bist #(
    .SRAMS(ENGINES_PER_TILE)
  ) u_bist (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .start(bist_start),
    .block(bist_block),
    .select(bist_select),
    .memory_enable(bist_memory_enable),
    .write(bist_write),
    .read(bist_read),
    .address(bist_address),
    .data_even(bist_data_even),
    .data_odd(bist_data_odd),
    .compare(bist_compare),
    .expect_even(bist_expect_even),
    .expect_odd(bist_expect_odd),
    .fail(bist_fail),
    .running(bist_running),
    .done(bist_done),
    .failed(bist_failed),
    .status(bist_status)
  );

  // Engines
  for (genvar e = 0; e < ENGINES_PER_TILE; e++) begin : g_engine
    logic window_select;
    logic coef_select;

    assign window_select = win_valid_q && win_engine_q == 2'(e);
    assign coef_select = cfg_valid_q && !bist_command && (cfg_broadcast_q || cfg_engine_q == 2'(e));

    ctp_fit_engine u_engine (
      .clk(clk),
      .rst_n(reset_n),
      .scan_en(scan_en),
      .word_valid(window_select && !win_tag_q),
      .word_index(win_index_q),
      .word_samples(win_samples_q),
      .tag_valid(window_select && win_tag_q),
      .tag(win_samples_q[9:0]),
      .coef_read(coef_select && !cfg_write_q),
      .coef_write(coef_select && cfg_write_q),
      .coef_address(cfg_addr_q),
      .coef_write_data(write_data),
      .coef_read_data(coef_read_data[e]),
      .record_valid(record_valid[e]),
      .record(record[e]),
      .bist_block(bist_block),
      .bist_select(bist_select),
      .bist_memory_enable(bist_memory_enable),
      .bist_write(bist_write),
      .bist_read(bist_read),
      .bist_address(bist_address),
      .bist_data_even(bist_data_even),
      .bist_data_odd(bist_data_odd),
      .bist_compare(bist_compare),
      .bist_expect_even(bist_expect_even),
      .bist_expect_odd(bist_expect_odd),
      .bist_fail(bist_fail[e])
    );
  end

  // Follow a coefficient read to its capture flop
  // Read at the port in cycle t, macro access in t+2, capture flop valid in
  // t+4 and rec_valid at the port in t+5. One read is outstanding at most, so
  // its engine and tag are held in one register. A BIST status read takes
  // the same path and its word is chosen in the answer cycle.
  assign answer_request = cfg_valid_q & ~cfg_write_q & ~bist_start;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      answer_pipe <= '0;
    end else begin
      answer_pipe <= {answer_pipe[1:0], answer_request};
    end
  end

  ctp_clock_gate u_answer_gate (
    .clk(clk),
    .enable(answer_request),
    .scan_en(scan_en),
    .gated_clk(answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    answer_status <= cfg_broadcast_q;
    answer_engine <= cfg_engine_q;
    answer_tag <= cfg_tag_q;
  end

  always_comb begin
    answer_data = '0;
    for (int e = 0; e < ENGINES_PER_TILE; e++) begin
      if (answer_engine == 2'(e)) begin
        if (answer_status) begin
          answer_data = COEF_WORD_BITS'(bist_status[e*BIST_STATUS_BITS +: BIST_STATUS_BITS]);
        end else begin
          answer_data = coef_read_data[e];
        end
      end
    end
  end

  // Merge records and answers
  // Engines are 16 cycles apart and answers come only while they are idle,
  // so at most one source is valid in a cycle and an OR is enough.
  always_comb begin
    merged_valid = answer_pipe[2];
    merged_data = answer_pipe[2] ? {REC_ANSWER, 6'b000000, answer_tag, answer_data} : 64'd0;
    for (int e = 0; e < ENGINES_PER_TILE; e++) begin
      merged_valid = merged_valid | record_valid[e];
      merged_data = merged_data | (record_valid[e] ? record[e] : 64'd0);
    end
  end

  // Record port register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rec_valid <= 1'b0;
    end else begin
      rec_valid <= merged_valid;
    end
  end

  // Clock the record register for each word and once more to clear it
  // Reset opens the gate too, so that rec_data reads zero from reset on and
  // between records.
  always_ff @(posedge clk) begin
    rec_loaded <= merged_valid;
  end

  ctp_clock_gate u_record_gate (
    .clk(clk),
    .enable(!reset_n || merged_valid || rec_loaded),
    .scan_en(scan_en),
    .gated_clk(rec_clk)
  );

  // Bit 63 is zero in both record types and has no register
  always_ff @(posedge rec_clk) begin
    rec_data[62:0] <= merged_data[62:0];
  end

  assign rec_data[63] = 1'b0;

endmodule
