// Fit tile

module ctp_tile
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

  logic                      cfg_valid_q;
  logic                      cfg_write_q;
  logic                      cfg_broadcast_q;
  logic [1:0]                cfg_engine_q;
  logic [7:0]                cfg_addr_q;
  logic [COEF_WORD_BITS-1:0] cfg_data_q;
  logic [7:0]                cfg_tag_q;

  logic [COEF_WORD_BITS-1:0] write_data;
  logic                      write_data_clk;
  logic [2:0]                answer_pipe;
  logic [1:0]                answer_engine;
  logic [7:0]                answer_tag;
  logic [COEF_WORD_BITS-1:0] answer_data;

  logic [ENGINES_PER_TILE-1:0] record_valid;
  logic [63:0]                 record [ENGINES_PER_TILE];
  logic [COEF_WORD_BITS-1:0]   coef_read_data [ENGINES_PER_TILE];
  logic                        merged_valid;
  logic [63:0]                 merged_data;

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

  always_ff @(posedge clk) begin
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

  always_ff @(posedge clk) begin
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

  // Engines
  for (genvar e = 0; e < ENGINES_PER_TILE; e++) begin : g_engine
    logic window_select;
    logic coef_select;

    assign window_select = win_valid_q && win_engine_q == 2'(e);
    assign coef_select = cfg_valid_q && (cfg_broadcast_q || cfg_engine_q == 2'(e));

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
      .record(record[e])
    );
  end

  // Follow a coefficient read to its capture flop
  // Read at the port in cycle t, macro access in t+2, capture flop valid in
  // t+4 and rec_valid at the port in t+5. One read is outstanding at most, so
  // its engine and tag are held in one register.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      answer_pipe <= '0;
    end else begin
      answer_pipe <= {answer_pipe[1:0], cfg_valid_q && !cfg_write_q};
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_valid_q && !cfg_write_q) begin
      answer_engine <= cfg_engine_q;
      answer_tag <= cfg_tag_q;
    end
  end

  always_comb begin
    answer_data = '0;
    for (int e = 0; e < ENGINES_PER_TILE; e++) begin
      if (answer_engine == 2'(e)) begin
        answer_data = coef_read_data[e];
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

  always_ff @(posedge clk) begin
    rec_data <= merged_data;
  end

endmodule
