// Fit engine

module ctp_fit_engine
  import ctp_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     word_valid,
  input  logic [1:0]               word_index,
  input  logic [4*SAMPLE_BITS-1:0] word_samples,
  input  logic                     tag_valid,
  input  logic [9:0]               tag,
  input  logic                     coef_read,
  input  logic                     coef_write,
  input  logic [7:0]               coef_address,
  input  logic [3*COEF_BITS-1:0]   coef_write_data,
  output logic [3*COEF_BITS-1:0]   coef_read_data,
  output logic                     record_valid,
  output logic [63:0]              record,

  input  logic                     bist_block,
  input  logic                     bist_select,
  input  logic                     bist_memory_enable,
  input  logic                     bist_write,
  input  logic                     bist_read,
  input  logic [7:0]               bist_address,
  input  logic                     bist_data_even,
  input  logic                     bist_data_odd,
  input  logic                     bist_compare,
  input  logic                     bist_expect_even,
  input  logic                     bist_expect_odd,
  output logic                     bist_fail
);

  logic                       staged_complete;
  logic                       staged_family;
  logic [9:0]                 active_tag;
  logic [SAMPLE_BITS-1:0]     sample;
  logic                       start;
  logic                       slot_end;
  logic [2:0]                 bin;
  logic [1:0]                 iterations;
  logic                       sram_read;
  logic                       sram_write;
  logic [7:0]                 sram_address;
  logic                       read_valid;
  logic                       read_first;
  logic                       read_decide;
  logic signed [ACC_BITS-1:0] sum_a;
  logic signed [ACC_BITS-1:0] sum_b;
  logic [ACC_BITS-1:9]        sum_p_high;
  logic                       sums_valid;
  logic                       decision_valid;
  logic                       decision_repeat;
  logic [2:0]                 next_bin;
  logic                       capture_valid;

  ctp_window_buffer u_window (
    .clk(clk),
    .scan_en(scan_en),
    .word_valid(word_valid),
    .word_index(word_index),
    .word_samples(word_samples),
    .tag_valid(tag_valid),
    .tag(tag),
    .load(start),
    .read_valid(read_valid),
    .capture_valid(capture_valid),
    .read_index(sram_address[3:0]),
    .staged_complete(staged_complete),
    .staged_family(staged_family),
    .active_tag(active_tag),
    .sample(sample)
  );

  ctp_fit_control u_control (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .tag_valid(tag_valid),
    .staged_complete(staged_complete),
    .staged_family(staged_family),
    .coef_read(coef_read),
    .coef_write(coef_write),
    .coef_address(coef_address),
    .decision_valid(decision_valid),
    .decision_repeat(decision_repeat),
    .next_bin(next_bin),
    .start(start),
    .slot_end(slot_end),
    .bin(bin),
    .iterations(iterations),
    .sram_read(sram_read),
    .sram_write(sram_write),
    .sram_address(sram_address),
    .read_valid(read_valid),
    .read_first(read_first),
    .read_decide(read_decide)
  );

  ctp_sram_coef u_sram (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .read(sram_read),
    .write(sram_write),
    .address(sram_address),
    .write_data(coef_write_data),
    .read_data(coef_read_data),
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
    .bist_fail(bist_fail)
  );

  ctp_dot_product u_dot_product (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .read_valid(read_valid),
    .read_first(read_first),
    .read_decide(read_decide),
    .coef_word(coef_read_data),
    .sample(sample),
    .sum_a(sum_a),
    .sum_b(sum_b),
    .sum_p_high(sum_p_high),
    .sums_valid(sums_valid),
    .capture_valid(capture_valid)
  );

  ctp_bin_decision u_decision (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .sums_valid(sums_valid),
    .sum_a(sum_a),
    .sum_b(sum_b),
    .bin(bin),
    .decision_valid(decision_valid),
    .decision_repeat(decision_repeat),
    .next_bin(next_bin)
  );

  ctp_fit_result u_result (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .slot_end(slot_end),
    .bin(bin),
    .iterations(iterations),
    .tag(active_tag),
    .sum_a(sum_a),
    .sum_b(sum_b),
    .sum_p_high(sum_p_high),
    .record_valid(record_valid),
    .record(record)
  );

endmodule
