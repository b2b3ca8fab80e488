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
  input  logic                                  veto_quiet,

  input  logic [MASK_REGS-1:0]                  mask_write,
  input  logic [MASK_REG_BITS-1:0]              mask_data,
  output logic [CELLS-1:0]                      mask_shadow,

  input  logic                                  aligned,
  input  logic [10:0]                           frame_cycle,
  input  logic [15:0]                           frame_number,

  output logic [1:0]                            bank_complete,
  output logic                                  snapshot_valid,
  output logic [14:0]                           snapshot_frame,
  output logic [CELLS-1:0]                      snapshot_hit,
  output logic [CELLS*ENERGY_BITS-1:0]          snapshot_energy,
  output logic [PAIR_THRESHOLD_BITS-1:0]        snapshot_pair_threshold,
  output logic                                  snapshot_veto_quiet
);

  localparam int ENTRY_BITS = ENERGY_BITS + 1;
  localparam int SNAPSHOT_FRAME_CYCLE = SNAPSHOT_CYCLE - FRAME_CYCLES;

  // Record fields
  logic       write_bank;
  logic [2:0] write_ring;
  logic       write_flagged;

  assign write_bank = record_parity;
  assign write_ring = record_cell[6:4];
  assign write_flagged = |record_flags;

  // Record counts and complete bits
  // The clear of bank f mod 2 is enabled in the last internal cycle of
  // frame f, which is port cycle 0 of frame f+1 because frame_cycle lags.
  logic [7:0] bank_count [2];
  logic       first_record;
  logic       clear_due;

  assign first_record = record_valid && bank_count[write_bank] == '0;
  assign clear_due = aligned && frame_cycle == 11'(FRAME_CYCLES - 1);

  for (genvar bank = 0; bank < 2; bank++) begin : g_count
    assign bank_complete[bank] = bank_count[bank] == 8'(CELLS);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_count[bank] <= '0;
      end else if (clear_due && frame_number[0] == 1'(bank)) begin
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

  // Pair threshold and veto condition of each bank
  logic [2*PAIR_THRESHOLD_BITS-1:0] bank_pair_threshold;
  logic [1:0]                       bank_veto_quiet;

  for (genvar bank = 0; bank < 2; bank++) begin : g_pair_threshold
    logic                           gated_clk;
    logic [PAIR_THRESHOLD_BITS-1:0] value;
    logic                           quiet;

    ctp_clock_gate u_gate (
      .clk(clk),
      .enable((first_record && write_bank == 1'(bank)) | ~rst_n),
      .scan_en(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        value <= '1;
        quiet <= 1'b0;
      end else begin
        value <= pair_shadow;
        quiet <= veto_quiet;
      end
    end

    assign bank_pair_threshold[bank*PAIR_THRESHOLD_BITS +: PAIR_THRESHOLD_BITS] = value;
    assign bank_veto_quiet[bank] = quiet;
  end

  // Cell mask, copied with the thresholds
  logic masked;

  ctp_cell_mask u_cell_mask (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write(mask_write),
    .data(mask_data),
    .copy(first_record),
    .record_cell(record_cell),
    .shadow(mask_shadow),
    .masked(masked)
  );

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

  assign hit = !masked && !write_flagged && record_energy >= threshold;

  // Store the energy only for hits, since the network sums hit energies alone.
  assign entry_data = {hit, hit ? record_energy : ENERGY_BITS'(0)};

  // Bank entries, a clock gate for each ring and one for each entry below it
  // Entries have no reset. The network reads a bank only when all of its
  // entries have been written in the current frame. The entry gates hang
  // below their ring's gate, so their clock pins are still between records.
  logic [2*CELLS*ENTRY_BITS-1:0] entries;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar ring = 0; ring < RINGS; ring++) begin : g_ring
      logic ring_clk;

      ctp_clock_gate u_gate (
        .clk(clk),
        .enable(record_valid && write_bank == 1'(bank) && write_ring == 3'(ring)),
        .scan_en(scan_en),
        .gated_clk(ring_clk)
      );

      for (genvar column = 0; column < COLUMNS; column++) begin : g_cell
        localparam int INDEX = COLUMNS * ring + column;

        logic                  gated_clk;
        logic [ENTRY_BITS-1:0] value;

        ctp_clock_gate u_gate (
          .clk(ring_clk),
          .enable(record_cell[3:0] == 4'(column)),
          .scan_en(scan_en),
          .gated_clk(gated_clk)
        );

        always_ff @(posedge gated_clk) begin
          value <= entry_data;
        end

        assign entries[(CELLS*bank + INDEX)*ENTRY_BITS +: ENTRY_BITS] = value;
      end
    end
  end

  // Snapshot timing
  // frame_cycle lags the pins by one cycle and snapshot_due is registered,
  // so the compare runs two cycles ahead. snapshot_due is then high in
  // port cycle SNAPSHOT_CYCLE after the start of frame f+1, which is frame
  // cycle SNAPSHOT_FRAME_CYCLE of frame f+2 (internal frame_cycle one less).
  logic             snapshot_due;
  logic [RINGS-1:0] snapshot_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapshot_due <= 1'b0;
      snapshot_frame <= '0;
    end else begin
      snapshot_due <= aligned && frame_cycle == 11'(SNAPSHOT_FRAME_CYCLE - 2);
      snapshot_frame <= 15'(frame_number - 16'd2);
    end
  end

  // Keep one bank select flop per ring. A single flop would drive the
  // 2,432 select pins of the bank read across the whole map.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapshot_bank <= '0;
    end else begin
      snapshot_bank <= {RINGS{frame_number[0]}};
    end
  end

  // Snapshot bank read
  always_comb begin
    for (int index = 0; index < CELLS; index++) begin
      logic [ENTRY_BITS-1:0] value;
      if (snapshot_bank[index / COLUMNS]) begin
        value = entries[(CELLS + index)*ENTRY_BITS +: ENTRY_BITS];
      end else begin
        value = entries[index*ENTRY_BITS +: ENTRY_BITS];
      end
      snapshot_hit[index] = value[ENERGY_BITS];
      snapshot_energy[index*ENERGY_BITS +: ENERGY_BITS] = value[ENERGY_BITS-1:0];
    end
  end

  assign snapshot_pair_threshold = snapshot_bank[0] ? bank_pair_threshold[PAIR_THRESHOLD_BITS +: PAIR_THRESHOLD_BITS]
                                                    : bank_pair_threshold[0 +: PAIR_THRESHOLD_BITS];
  assign snapshot_veto_quiet = snapshot_bank[0] ? bank_veto_quiet[1] : bank_veto_quiet[0];
  assign snapshot_valid = snapshot_due & bank_complete[snapshot_bank[0]];

endmodule
