// Cell map with two banks

module ctp_cell_map
  import ctp_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  input  logic                                  record_valid,
  input  logic [6:0]                            record_cell,
  input  logic                                  record_parity,
  input  logic [1:0]                            record_flags,
  input  logic [ENERGY_BITS-1:0]                record_energy,

  input  logic                                  threshold_write,
  input  logic [3:0]                            threshold_index,
  input  logic [PAIR_THRESHOLD_BITS-1:0]        threshold_data,
  output logic [RINGS*RING_THRESHOLD_BITS-1:0]  ring_shadow,
  output logic [PAIR_THRESHOLD_BITS-1:0]        pair_shadow,

  input  logic                                  aligned,
  input  logic                                  frame_start,
  input  logic [10:0]                           frame_cycle,
  input  logic [15:0]                           frame_number,

  output logic [1:0]                            bank_complete,
  output logic                                  snapshot_valid,
  output logic [14:0]                           snapshot_frame,
  output logic [CELLS-1:0]                      snapshot_hit,
  output logic [CELLS*ENERGY_BITS-1:0]          snapshot_energy,
  output logic [PAIR_THRESHOLD_BITS-1:0]        snapshot_pair_threshold
);

  localparam int ENTRY_BITS = ENERGY_BITS + 1;
  localparam int SNAPSHOT_FRAME_CYCLE = SNAPSHOT_CYCLE - FRAME_CYCLES;

  // Record fields
  logic                   write_bank;
  logic [6:0]             write_cell;
  logic [2:0]             write_ring;
  logic                   write_flagged;
  logic [ENERGY_BITS-1:0] write_energy;

  assign write_cell = record_cell;
  assign write_bank = record_parity;
  assign write_flagged = |record_flags;
  assign write_energy = record_energy;
  assign write_ring = write_cell[6:4];

  // Record counts and complete bits
  logic [7:0] bank_count [2];
  logic       first_record;
  logic       clear_bank;

  assign first_record = record_valid && bank_count[write_bank] == '0;
  assign clear_bank = ~frame_number[0];

  for (genvar bank = 0; bank < 2; bank++) begin : g_count
    assign bank_complete[bank] = bank_count[bank] == 8'(CELLS);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_count[bank] <= '0;
      end else if (aligned && frame_start && clear_bank == 1'(bank)) begin
        bank_count[bank] <= '0;
      end else if (record_valid && write_bank == 1'(bank) && !bank_complete[bank]) begin
        bank_count[bank] <= bank_count[bank] + 1'b1;
      end
    end
  end

  // Shadow thresholds
  for (genvar ring = 0; ring < RINGS; ring++) begin : g_ring_shadow
    logic                           gated_clk;
    logic [RING_THRESHOLD_BITS-1:0] value;

    ctp_clock_gate u_gate (
      .clk(clk),
      .enable((threshold_write && threshold_index == 4'(ring)) | ~rst_n),
      .scan_en(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        value <= '1;
      end else begin
        value <= threshold_data[RING_THRESHOLD_BITS-1:0];
      end
    end

    assign ring_shadow[ring*RING_THRESHOLD_BITS +: RING_THRESHOLD_BITS] = value;
  end

  logic pair_shadow_clk;

  ctp_clock_gate u_pair_shadow_gate (
    .clk(clk),
    .enable((threshold_write && threshold_index == 4'(RINGS)) | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(pair_shadow_clk)
  );

  always_ff @(posedge pair_shadow_clk) begin
    if (!rst_n) begin
      pair_shadow <= '1;
    end else begin
      pair_shadow <= threshold_data;
    end
  end

  // Active thresholds, copied at the first record of a frame
  logic                                 active_clk;
  logic [RINGS*RING_THRESHOLD_BITS-1:0] ring_active;

  ctp_clock_gate u_active_gate (
    .clk(clk),
    .enable(first_record | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (!rst_n) begin
      ring_active <= '1;
    end else begin
      ring_active <= ring_shadow;
    end
  end

  logic [2*PAIR_THRESHOLD_BITS-1:0] bank_pair_threshold;

  for (genvar bank = 0; bank < 2; bank++) begin : g_pair_threshold
    logic                           gated_clk;
    logic [PAIR_THRESHOLD_BITS-1:0] value;

    ctp_clock_gate u_gate (
      .clk(clk),
      .enable((first_record && write_bank == 1'(bank)) | ~rst_n),
      .scan_en(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        value <= '1;
      end else begin
        value <= pair_shadow;
      end
    end

    assign bank_pair_threshold[bank*PAIR_THRESHOLD_BITS +: PAIR_THRESHOLD_BITS] = value;
  end

  // Hit decision
  // The first record of a frame is decided with the shadow set that it
  // copies, so one frame never mixes two threshold sets.
  logic [RING_THRESHOLD_BITS-1:0] threshold;
  logic                           hit;
  logic [ENTRY_BITS-1:0]          entry_data;

  always_comb begin
    if (first_record) begin
      threshold = ring_shadow[write_ring*RING_THRESHOLD_BITS +: RING_THRESHOLD_BITS];
    end else begin
      threshold = ring_active[write_ring*RING_THRESHOLD_BITS +: RING_THRESHOLD_BITS];
    end
  end

  assign hit = !write_flagged && write_energy >= threshold;

  // Store the energy only for hits, since the network sums hit energies alone.
  assign entry_data = {hit, hit ? write_energy : ENERGY_BITS'(0)};

  // Bank entries, one clock gate each
  // Entries have no reset. The network reads a bank only when all of its
  // entries have been written in the current frame.
  logic [2*CELLS*ENTRY_BITS-1:0] entries;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar index = 0; index < CELLS; index++) begin : g_cell
      logic                  gated_clk;
      logic [ENTRY_BITS-1:0] value;

      ctp_clock_gate u_gate (
        .clk(clk),
        .enable(record_valid && write_bank == 1'(bank) && write_cell == 7'(index)),
        .scan_en(scan_en),
        .gated_clk(gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        value <= entry_data;
      end

      assign entries[(CELLS*bank + index)*ENTRY_BITS +: ENTRY_BITS] = value;
    end
  end

  // Snapshot timing
  // frame_cycle lags the pins by one cycle and snapshot_due is registered,
  // so the compare runs two cycles ahead. snapshot_due is then high in
  // port cycle SNAPSHOT_CYCLE after the start of frame f+1, which is frame
  // cycle SNAPSHOT_FRAME_CYCLE of frame f+2 (internal frame_cycle one less).
  logic snapshot_due;
  logic snapshot_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapshot_due <= 1'b0;
      snapshot_bank <= 1'b0;
      snapshot_frame <= '0;
    end else begin
      snapshot_due <= aligned && frame_cycle == 11'(SNAPSHOT_FRAME_CYCLE - 2);
      snapshot_bank <= frame_number[0];
      snapshot_frame <= 15'(frame_number - 16'd2);
    end
  end

  // Snapshot bank read
  logic [CELLS*ENTRY_BITS-1:0] read_entries;

  assign read_entries = snapshot_bank ? entries[CELLS*ENTRY_BITS +: CELLS*ENTRY_BITS] : entries[0 +: CELLS*ENTRY_BITS];

  always_comb begin
    for (int index = 0; index < CELLS; index++) begin
      snapshot_hit[index] = read_entries[index*ENTRY_BITS + ENERGY_BITS];
      snapshot_energy[index*ENERGY_BITS +: ENERGY_BITS] = read_entries[index*ENTRY_BITS +: ENERGY_BITS];
    end
  end

  assign snapshot_pair_threshold = snapshot_bank ? bank_pair_threshold[PAIR_THRESHOLD_BITS +: PAIR_THRESHOLD_BITS]
                                                 : bank_pair_threshold[0 +: PAIR_THRESHOLD_BITS];
  assign snapshot_valid = snapshot_due & bank_complete[snapshot_bank];

endmodule
