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
  logic [2:0]   recent;
  logic         too_close;
  logic         data_load;
  logic         data_clk;

  // Pin registers
  // These flops have no reset and are qualified with rst_n instead. A reset
  // flop here would drop the word presented in cycle R+2, the first one that
  // must be accepted.
  always_ff @(posedge clk) begin
    pin_valid <= smp_valid;
  end

  // Load the word only with smp_valid, one clock gate per lane
  // The gates take smp_valid straight from its pin, so the input budget of
  // the port also covers their enables. Every reader of the word qualifies
  // it with pin_valid.
  logic control_clk;

  ctp_clock_gate u_control_gate (
    .clk(clk),
    .enable(smp_valid),
    .scan_en(scan_en),
    .gated_clk(control_clk)
  );

  always_ff @(posedge control_clk) begin
    pin_sof <= smp_sof;
    pin_type <= smp_type;
    pin_cell <= smp_cell;
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic        lane_clk;
    logic [15:0] value;

    ctp_clock_gate u_gate (
      .clk(clk),
      .enable(smp_valid),
      .scan_en(scan_en),
      .gated_clk(lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      value <= smp_data[16*lane +: 16];
    end

    assign pin_data[16*lane +: 16] = value;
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
  // stale bit is masked here. The lookup misses a bit that the word in the
  // decision stage is setting, but that word is one cycle older, so the
  // spacing rule drops this one before the duplicate rule is asked.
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

  // Apply spacing, then duplicate
  // recent[i] is set when a word was accepted i+1 cycles ago.
  assign too_close = |recent;
  assign accept = held_candidate & ~too_close & ~held_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recent <= 3'b000;
    end else begin
      recent <= {recent[1:0], accept};
    end
  end

  // Hold the word for the two writes
  // Any word that would load here while a write is pending lies within the
  // spacing limit and is dropped, so skipping it loses nothing. Every word
  // that is accepted has loaded here in the cycle before.
  assign data_load = candidate & ~accept & ~recent[0];

  ctp_clock_gate u_data_gate (
    .clk(clk),
    .enable(data_load),
    .scan_en(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    accept_cell <= pin_cell;
    accept_slot <= period_slot;
    accept_family <= pin_type[0];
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
