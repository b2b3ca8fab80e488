// Fit engine against its mutant

module fit_engine_miter
  import ctp_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     word_valid,
  input  logic [1:0]               word_index,
  input  logic [4*SAMPLE_BITS-1:0] word_samples,
  input  logic                     tag_valid,
  input  logic [9:0]               tag,
  input  logic                     coef_read,
  input  logic                     coef_write,
  input  logic [7:0]               coef_address,
  input  logic [3*COEF_BITS-1:0]   coef_write_data,
  input  logic [3*COEF_BITS-1:0]   macro_dout
);

  logic                   first = 1'b1;
  logic [3*COEF_BITS-1:0] gold_read_data;
  logic [3*COEF_BITS-1:0] gate_read_data;
  logic                   gold_record_valid;
  logic                   gate_record_valid;
  logic [63:0]            gold_record;
  logic [63:0]            gate_record;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  // Both copies in functional mode on the same inputs, with the BIST idle
  ctp_fit_engine gold (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .word_valid(word_valid),
    .word_index(word_index),
    .word_samples(word_samples),
    .tag_valid(tag_valid),
    .tag(tag),
    .coef_read(coef_read),
    .coef_write(coef_write),
    .coef_address(coef_address),
    .coef_write_data(coef_write_data),
    .coef_read_data(gold_read_data),
    .bist_block(1'b0),
    .bist_select(1'b0),
    .bist_memory_enable(1'b0),
    .bist_write(1'b0),
    .bist_read(1'b0),
    .bist_address(8'h00),
    .bist_data_even(1'b0),
    .bist_data_odd(1'b0),
    .bist_compare(1'b0),
    .bist_expect_even(1'b0),
    .bist_expect_odd(1'b0),
    .bist_fail(),
    .record_valid(gold_record_valid),
    .record(gold_record)
  );

  mutant_ctp_fit_engine gate (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .word_valid(word_valid),
    .word_index(word_index),
    .word_samples(word_samples),
    .tag_valid(tag_valid),
    .tag(tag),
    .coef_read(coef_read),
    .coef_write(coef_write),
    .coef_address(coef_address),
    .coef_write_data(coef_write_data),
    .coef_read_data(gate_read_data),
    .bist_block(1'b0),
    .bist_select(1'b0),
    .bist_memory_enable(1'b0),
    .bist_write(1'b0),
    .bist_read(1'b0),
    .bist_address(8'h00),
    .bist_data_even(1'b0),
    .bist_data_odd(1'b0),
    .bist_compare(1'b0),
    .bist_expect_even(1'b0),
    .bist_expect_odd(1'b0),
    .bist_fail(),
    .record_valid(gate_record_valid),
    .record(gate_record)
  );

`define SAME(path) (gold.path == gate.path)

  // Registers that the mutant may leave different while nothing reads them
  logic address_used;
  logic low_address_same;

  assign address_used = gold.u_control.sram_read | gold.u_control.sram_write | gold.u_control.read_valid;
  assign low_address_same = `SAME(u_control.sram_address[7:2]) && `SAME(u_control.sram_address[0]);

  logic [2:0] operands_same;
  logic [2:0] product_same;
  logic [2:0] lane_same;

  for (genvar k = 0; k < 3; k++) begin : g_lane
    assign operands_same[k] = `SAME(u_dot_product.g_lane[k].u_multiplier.coef_q)
                             && `SAME(u_dot_product.g_lane[k].u_multiplier.sample_q);
    assign product_same[k] = `SAME(u_dot_product.g_lane[k].u_multiplier.product);
    assign lane_same[k] = (!gold.u_dot_product.valid_pipe[2] || operands_same[k])
                          && (!gold.u_dot_product.valid_pipe[3] || product_same[k]);

    // Give one product for one pair of operands
    always_comb begin
      if (operands_same[k]) begin
        assume (`SAME(u_dot_product.g_lane[k].u_multiplier.free_product));
      end
    end
  end

  logic pipeline_same;

  assign pipeline_same = low_address_same
                         && (!address_used || `SAME(u_control.sram_address[1]))
                         && (!gold.u_dot_product.valid_pipe[0] || `SAME(u_window.selected))
                         && (!gold.u_dot_product.valid_pipe[1] || `SAME(u_window.sample))
                         && &lane_same;

  // Slot counter
  // With COUNT_PERMUTED the mutant's counter holds bit 2 inverted, so it steps through a permutation of
  // the counts that leaves 63 in place (bit 2 flipped at even counts), and its count matters only while
  // the slot runs.
  logic count_same;

`ifdef COUNT_PERMUTED
  assign count_same = !gold.u_control.running
                      || gate.u_control.count == (gold.u_control.count ^ {3'b000, !gold.u_control.count[0], 2'b00});
`else
  assign count_same = `SAME(u_control.count);
`endif

  // Reset length
  // With RESET_MINIMUM, rst_n stays low for at least that many cycles once asserted, as section Reset
  // of the ulexite-ctp specification requires (4 cycles at the pin, and so at the engine). A mutant
  // sums_valid that is not cleared by reset may then differ only in the second cycle of a reset, and
  // the stage 1 registers that it loads there are read only after stage1_valid is set.
  logic sums_valid_same;
  logic stage1_same;

`ifdef RESET_MINIMUM
  logic [2:0] reset_cycles = '0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_cycles <= '0;
    end else if (reset_cycles != 3'd7) begin
      reset_cycles <= reset_cycles + 1'b1;
    end
  end

  always_comb begin
    if (reset_cycles != '0 && reset_cycles < `RESET_MINIMUM) begin
      assume (!rst_n);
    end
  end

  assign sums_valid_same = `SAME(u_dot_product.sums_valid) || reset_cycles == 3'd1;
  assign stage1_same = !gold.u_decision.stage1_valid
                       || (`SAME(u_decision.stage1_negative) && `SAME(u_decision.stage1_positive)
                           && `SAME(u_decision.stage1_magnitude));
`else
  assign sums_valid_same = `SAME(u_dot_product.sums_valid);
  assign stage1_same = `SAME(u_decision.stage1_negative) && `SAME(u_decision.stage1_positive)
                       && `SAME(u_decision.stage1_magnitude);
`endif

  // Every other register
  logic window_same;
  logic control_same;
  logic products_same;
  logic decision_same;
  logic result_same;

  assign window_same = `SAME(u_window.g_staging[0].word) && `SAME(u_window.g_staging[1].word)
                       && `SAME(u_window.g_staging[2].word) && `SAME(u_window.g_staging[3].word)
                       && `SAME(u_window.active[0]) && `SAME(u_window.active[1])
                       && `SAME(u_window.active[2]) && `SAME(u_window.active[3])
                       && `SAME(u_window.staged_tag) && `SAME(u_window.active_tag);

  assign control_same = `SAME(u_control.delay) && `SAME(u_control.running) && count_same
                        && `SAME(u_control.bin) && `SAME(u_control.iterations) && `SAME(u_control.family)
                        && `SAME(u_control.sram_read) && `SAME(u_control.sram_write)
                        && `SAME(u_control.read_valid) && `SAME(u_control.read_first)
                        && `SAME(u_control.read_decide) && `SAME(u_sram.read_q) && `SAME(u_sram.read_data);

  assign products_same = `SAME(u_dot_product.valid_pipe) && `SAME(u_dot_product.first_pipe)
                         && `SAME(u_dot_product.decide_pipe) && sums_valid_same
                         && `SAME(u_dot_product.sum[0]) && `SAME(u_dot_product.sum[1])
                         && `SAME(u_dot_product.sum[2]);

  assign decision_same = `SAME(u_decision.stage1_valid) && stage1_same
                         && `SAME(u_decision.stage2_valid) && `SAME(u_decision.stage2_negative)
                         && `SAME(u_decision.stage2_positive) && `SAME(u_decision.stage2_above)
                         && `SAME(u_decision.decision_valid) && `SAME(u_decision.decision_repeat)
                         && `SAME(u_decision.next_bin);

  assign result_same = `SAME(u_result.active) && `SAME(u_result.count) && `SAME(u_result.record_valid)
                       && `SAME(u_result.slot_tag) && `SAME(u_result.slot_bin)
                       && `SAME(u_result.slot_iterations) && `SAME(u_result.final_a)
                       && `SAME(u_result.final_magnitude) && `SAME(u_result.final_negative)
                       && `SAME(u_result.energy_round) && `SAME(u_result.pedestal_round)
                       && `SAME(u_result.record) && `SAME(u_result.u_divider.remainder)
                       && `SAME(u_result.u_divider.bits);

  // Start both copies in one arbitrary state, in reset
  always_comb begin
    if (first) begin
      assume (!rst_n);
      assume (`SAME(u_control.sram_address));
      assume (`SAME(u_window.selected));
      assume (`SAME(u_window.sample));
      assume (&operands_same && &product_same);
      assume (window_same && control_same && products_same && decision_same && result_same);
    end
  end

  // Engine ports
  always_comb begin
    read_data_same: assert (gold_read_data == gate_read_data);
    record_valid_same: assert (gold_record_valid == gate_record_valid);
    record_same: assert (gold_record == gate_record);
  end

  // Macro pins, which the macro reads only while it is enabled
  always_comb begin
    macro_enable_same: assert (`SAME(u_sram.u_macro.A_MEN));
    if (gold.u_sram.u_macro.A_MEN) begin
      macro_write_same: assert (`SAME(u_sram.u_macro.A_WEN));
      macro_read_same: assert (`SAME(u_sram.u_macro.A_REN));
      macro_address_same: assert (`SAME(u_sram.u_macro.A_ADDR));
      macro_data_same: assert (`SAME(u_sram.u_macro.A_DIN));
    end
  end

  // Invariant
  always_comb begin
    pipeline_invariant: assert (pipeline_same);
    window_invariant: assert (window_same);
    control_invariant: assert (control_same);
    products_invariant: assert (products_same);
    decision_invariant: assert (decision_same);
    result_invariant: assert (result_same);
  end

`undef SAME

endmodule

// Coefficient SRAM macro, its output shared by both copies
// Both macros see the same pins in every enabled cycle (asserted above), and a disabled macro
// neither reads nor writes, so both would give the same A_DOUT. The shared free value covers
// every content of the SRAM.
module RM_IHPSG13_1P_256x48_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [47:0] A_DIN,
  input  logic        A_DLY,
  output logic [47:0] A_DOUT,
  input  logic [47:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [47:0] A_BIST_DIN,
  input  logic [47:0] A_BIST_BM
);

  assign A_DOUT = fit_engine_miter.macro_dout;

endmodule
