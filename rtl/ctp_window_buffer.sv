// Engine window buffer

module ctp_window_buffer
  import ctp_pkg::*;
(
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   word_valid,
  input  logic [1:0]             word_index,
  input  logic [4*SAMPLE_BITS-1:0] word_samples,
  input  logic                   tag_valid,
  input  logic [9:0]             tag,
  input  logic                   load,
  input  logic                   read_valid,
  input  logic                   capture_valid,
  input  logic [3:0]             read_index,
  output logic                   staged_complete,
  output logic                   staged_family,
  output logic [9:0]             active_tag,
  output logic [SAMPLE_BITS-1:0] sample
);

  localparam int WORD_BITS = 4 * SAMPLE_BITS;

  logic [WORD_BITS-1:0]   staging [4];
  logic [WORD_BITS-1:0]   active [4];
  logic [SAMPLE_BITS-1:0] active_sample [SAMPLES];
  logic [SAMPLE_BITS-1:0] selected;
  logic [9:0]             staged_tag;
  logic                   tag_clk;
  logic                   active_clk;
  logic                   select_clk;
  logic                   sample_clk;

  // Staging words
  for (genvar j = 0; j < 4; j++) begin : g_staging
    logic                 word_clk;
    logic [WORD_BITS-1:0] word;

    ctp_clock_gate u_gate (
      .clk(clk),
      .enable(word_valid && word_index == j),
      .scan_en(scan_en),
      .gated_clk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= word_samples;
    end

    assign staging[j] = word;
  end

  // Staging tag
  ctp_clock_gate u_tag_gate (
    .clk(clk),
    .enable(tag_valid),
    .scan_en(scan_en),
    .gated_clk(tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    staged_tag <= tag;
  end

  assign staged_complete = staged_tag[9];
  assign staged_family = staged_tag[7];

  // Active window
  ctp_clock_gate u_active_gate (
    .clk(clk),
    .enable(load),
    .scan_en(scan_en),
    .gated_clk(active_clk)
  );

  always_ff @(posedge active_clk) begin
    active <= staging;
    active_tag <= staged_tag;
  end

  // Select the sample of the current read
  // The select runs in the read cycle itself, so the active window can be
  // reloaded on the edge that ends the last read of the previous slot.
  for (genvar i = 0; i < SAMPLES; i++) begin : g_sample
    assign active_sample[i] = active[i / 4][(i % 4) * SAMPLE_BITS +: SAMPLE_BITS];
  end

  // Load the select in the read cycle and the sample with the capture
  ctp_clock_gate u_select_gate (
    .clk(clk),
    .enable(read_valid),
    .scan_en(scan_en),
    .gated_clk(select_clk)
  );

  ctp_clock_gate u_sample_gate (
    .clk(clk),
    .enable(capture_valid),
    .scan_en(scan_en),
    .gated_clk(sample_clk)
  );

  always_ff @(posedge select_clk) begin
    selected <= active_sample[read_index];
  end

  always_ff @(posedge sample_clk) begin
    sample <= selected;
  end

endmodule
