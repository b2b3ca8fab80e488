// Sample port

module ctp_sample_port
  import ctp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         smp_valid,
  input  logic         smp_sof,
  input  logic [1:0]   smp_type,
  input  logic [6:0]   smp_cell,
  input  logic [127:0] smp_data,

  input  logic         running,
  input  logic [8:0]   period_cycle,
  input  logic [1:0]   period_slot,
  output logic         start,

  output logic [6:0]   lookup_cell,
  output logic [1:0]   lookup_slot,
  input  logic         lookup_seen,

  output logic         cfg_word_valid,
  output logic [71:0]  cfg_word,

  output logic         accept,
  output logic [6:0]   accept_cell,
  output logic [1:0]   accept_slot,
  output logic         accept_family,
  output logic [127:0] accept_data,

  output logic         err_align,
  output logic         err_spacing,
  output logic         err_duplicate,
  output logic         err_type
);

  localparam logic [2:0] SPACING_CLEAR = 3'd4;

  logic         pin_valid;
  logic         pin_sof;
  logic [1:0]   pin_type;
  logic [6:0]   pin_cell;
  logic [127:0] pin_data;

  logic         word_valid;
  logic         sample_word;
  logic         candidate;
  logic         misplaced;
  logic         reserved;
  logic         seen;

  logic         held_candidate;
  logic         held_seen;
  logic         held_misplaced;
  logic         held_reserved;
  logic         write_hold;
  logic [2:0]   spacing;
  logic         too_close;
  logic         data_load;
  logic         data_clk;

  // Pin registers
  // These flops have no reset and are qualified with rst_n instead. A reset
  // flop here would drop the word presented in cycle R+2, the first one that
  // must be accepted.
  always_ff @(posedge clk) begin
    pin_valid <= smp_valid;
    pin_sof <= smp_sof;
    pin_type <= smp_type;
    pin_cell <= smp_cell;
    pin_data <= smp_data;
  end

  // Classify the word
  assign word_valid = rst_n & pin_valid;
  assign sample_word = word_valid & ~pin_type[1];
  assign reserved = word_valid & running & (pin_type == TYPE_RESERVED);
  assign start = sample_word & pin_sof & ~running;
  assign candidate = sample_word & (running | pin_sof);
  assign misplaced = sample_word & running & pin_sof & (period_cycle != 9'd0);

  // Pass configuration words
  assign cfg_word_valid = word_valid & (pin_type == TYPE_CONFIG);
  assign cfg_word = pin_data[71:0];

  // Look up the arrival bit
  // The slot of period cycle 0 is cleared at the end of this cycle, so its
  // stale bit is masked here.
  assign lookup_cell = pin_cell;
  assign lookup_slot = period_slot;
  assign seen = lookup_seen & (period_cycle != 9'd0);

  // Decision stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_candidate <= 1'b0;
      held_seen <= 1'b0;
      held_misplaced <= 1'b0;
      held_reserved <= 1'b0;
    end else begin
      held_candidate <= candidate;
      held_seen <= seen;
      held_misplaced <= misplaced;
      held_reserved <= reserved;
    end
  end

  always_ff @(posedge clk) begin
    accept_cell <= pin_cell;
    accept_slot <= period_slot;
    accept_family <= pin_type[0];
  end

  // Apply spacing, then duplicate
  assign too_close = spacing != SPACING_CLEAR;
  assign accept = held_candidate & ~too_close & ~held_seen;

  // Count cycles since the last accepted word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spacing <= SPACING_CLEAR;
      write_hold <= 1'b0;
    end else begin
      write_hold <= accept;
      if (accept) begin
        spacing <= 3'd1;
      end else if (too_close) begin
        spacing <= spacing + 3'd1;
      end
    end
  end

  // Hold the data for the two writes
  // Any word that would load here while a write is pending lies within the
  // spacing limit and is dropped, so skipping its data loses nothing.
  assign data_load = candidate & ~accept & ~write_hold;

  ctp_clock_gate u_data_gate (
    .clk(clk),
    .enable(data_load),
    .scan_en(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    accept_data <= pin_data;
  end

  // Error pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_align <= 1'b0;
      err_spacing <= 1'b0;
      err_duplicate <= 1'b0;
      err_type <= 1'b0;
    end else begin
      err_align <= held_misplaced;
      err_spacing <= held_candidate & too_close;
      err_duplicate <= held_candidate & ~too_close & held_seen;
      err_type <= held_reserved;
    end
  end

endmodule
