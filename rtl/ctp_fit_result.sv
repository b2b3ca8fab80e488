// Fit result and record

module ctp_fit_result
  import ctp_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       slot_end,
  input  logic [2:0]                 bin,
  input  logic [1:0]                 iterations,
  input  logic [9:0]                 tag,
  input  logic signed [ACC_BITS-1:0] sum_a,
  input  logic signed [ACC_BITS-1:0] sum_b,
  input  logic [ACC_BITS-1:9]        sum_p_high,
  output logic                       record_valid,
  output logic [63:0]                record
);

  // Steps of the result phase, counted from slot cycle 64. The accumulators
  // hold the last sums of this slot until the end of cycle 68, when the first
  // product of the next slot replaces them. The record passes this register
  // and the tile output register, so EMIT is two cycles short of the latency.
  localparam logic [4:0] CAPTURE = 5'd4;
  localparam logic [4:0] DIVIDE = 5'd5;
  localparam logic [4:0] DIVIDE_LAST = 5'd14;
  localparam logic [4:0] EMIT = 5'(REC_LATENCY - SLOT_CYCLES - 2);
  localparam int ROUND_BITS = ACC_BITS - 10;

  logic                       active;
  logic [4:0]                 count;
  logic [9:0]                 slot_tag;
  logic [2:0]                 slot_bin;
  logic [1:0]                 slot_iterations;
  logic [ACC_BITS-1:0]        final_a;
  logic [ACC_BITS-1:0]        final_magnitude;
  logic                       final_negative;
  logic [ROUND_BITS-1:0]      energy_round;
  logic [ROUND_BITS-1:0]      pedestal_round;
  logic                       sequence_clk;
  logic                       slot_clk;
  logic                       final_clk;
  logic                       record_clk;
  logic [7:0]                 quotient;

  logic                       complete;
  logic                       positive;
  logic [ENERGY_BITS-1:0]     energy;
  logic [PEDESTAL_BITS-1:0]   pedestal;
  logic [TIME_BITS-1:0]       offset;
  logic [TIME_BITS-1:0]       fit_time;

  // Sequence the result phase
  ctp_clock_gate u_sequence_gate (
    .clk(clk),
    .enable(!rst_n || slot_end || active),
    .scan_en(scan_en),
    .gated_clk(sequence_clk)
  );

  always_ff @(posedge sequence_clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      count <= '0;
    end else if (slot_end) begin
      active <= 1'b1;
      count <= '0;
    end else if (active && count == EMIT) begin
      active <= 1'b0;
    end else if (active) begin
      count <= count + 1'b1;
    end
  end

  // Mark the record for one cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= active && count == EMIT;
    end
  end

  // Keep the slot state past the next start
  ctp_clock_gate u_slot_gate (
    .clk(clk),
    .enable(slot_end),
    .scan_en(scan_en),
    .gated_clk(slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    slot_tag <= tag;
    slot_bin <= bin;
    slot_iterations <= iterations;
  end

  // Capture the final sums, magnitude of B and rounded sums
  // These and the divider registers have no reset. They are read only for a
  // record with a complete window, whose sums are loaded first.
  ctp_clock_gate u_final_gate (
    .clk(clk),
    .enable(active && count == CAPTURE),
    .scan_en(scan_en),
    .gated_clk(final_clk)
  );

  always_ff @(posedge final_clk) begin
    final_a <= sum_a;
    final_magnitude <= sum_b[ACC_BITS-1] ? ACC_BITS'(-sum_b) : ACC_BITS'(sum_b);
    final_negative <= sum_b[ACC_BITS-1];
    energy_round <= sum_a[ACC_BITS-1:10] + ROUND_BITS'(sum_a[9]);
    pedestal_round <= sum_p_high[ACC_BITS-1:10] + ROUND_BITS'(sum_p_high[9]);
  end

  // Divide for the time offset
  ctp_time_divider u_divider (
    .clk(clk),
    .scan_en(scan_en),
    .load(active && count == DIVIDE),
    .step(active && count > DIVIDE && count <= DIVIDE_LAST),
    .dividend(final_magnitude),
    .divisor(final_a),
    .quotient(quotient)
  );

  // Clamp energy and pedestal
  assign complete = slot_tag[9];
  assign positive = !final_a[ACC_BITS-1] && final_a != '0;

  always_comb begin
    if (!complete || !positive) begin
      energy = '0;
    end else if (energy_round[ROUND_BITS-1:ENERGY_BITS] != '0) begin
      energy = '1;
    end else begin
      energy = energy_round[ENERGY_BITS-1:0];
    end
  end

  always_comb begin
    if (!complete || pedestal_round[ROUND_BITS-1]) begin
      pedestal = '0;
    end else if (pedestal_round[ROUND_BITS-2:PEDESTAL_BITS] != '0) begin
      pedestal = '1;
    end else begin
      pedestal = pedestal_round[PEDESTAL_BITS-1:0];
    end
  end

  // Add the offset to the bin time
  assign offset = final_negative ? -TIME_BITS'(quotient) : TIME_BITS'(quotient);
  assign fit_time = (!complete || !positive) ? '0 : TIME_BITS'({slot_bin, 3'b000}) + offset;

  // Record register
  ctp_clock_gate u_record_gate (
    .clk(clk),
    .enable(active && count == EMIT),
    .scan_en(scan_en),
    .gated_clk(record_clk)
  );

  always_ff @(posedge record_clk) begin
    record <= {REC_FIT, slot_tag[6:0], slot_tag[8], slot_tag[7], !complete, complete && !positive,
               slot_bin, slot_iterations, fit_time, energy, pedestal, 6'b000000};
  end

endmodule
