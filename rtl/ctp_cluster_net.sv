// Cluster network

module ctp_cluster_net
  import ctp_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  input  logic                           snapshot_valid,
  input  logic [14:0]                    snapshot_frame,
  input  logic [CELLS-1:0]               snapshot_hit,
  input  logic [CELLS*ENERGY_BITS-1:0]   snapshot_energy,
  input  logic [PAIR_THRESHOLD_BITS-1:0] snapshot_pair_threshold,
  input  logic                           snapshot_veto_quiet,

  output logic                           result_valid,
  output logic [63:0]                    result
);

  localparam int BANDS = RINGS / 2;
  localparam int SECTORS = COLUMNS / 2;
  localparam int PAIRS = 16;
  localparam int QUAD_BITS = SECTOR_BITS + 2;
  localparam int RING_COUNT_BITS = 5;
  localparam int COUNT_BITS = 7;

  // Unpack the snapshot
  logic                   h [RINGS][COLUMNS];
  logic [ENERGY_BITS-1:0] energy [RINGS][COLUMNS];

  always_comb begin
    for (int ring = 0; ring < RINGS; ring++) begin
      for (int phi = 0; phi < COLUMNS; phi++) begin
        h[ring][phi] = snapshot_hit[COLUMNS*ring + phi];
        energy[ring][phi] = snapshot_energy[(COLUMNS*ring + phi)*ENERGY_BITS +: ENERGY_BITS];
      end
    end
  end

  // Stage 1 patterns, full rings and sector sums
  logic                       pattern [RINGS][COLUMNS];
  logic [RINGS-1:0]           full;
  logic [RINGS-1:0]           any;
  logic [RINGS-1:0]           full_add;
  logic [RING_COUNT_BITS-1:0] ring_count_next [RINGS];
  logic [SECTOR_BITS-1:0]     sector_next [BANDS][SECTORS];

  always_comb begin
    for (int ring = 0; ring < RINGS; ring++) begin
      full[ring] = 1'b1;
      any[ring] = 1'b0;
      ring_count_next[ring] = '0;
      for (int phi = 0; phi < COLUMNS; phi++) begin
        pattern[ring][phi] = h[ring][phi] & ~h[ring][(phi + COLUMNS - 1) % COLUMNS];
        if (ring > 0) begin
          pattern[ring][phi] = pattern[ring][phi]
                               & ~h[ring-1][(phi + COLUMNS - 1) % COLUMNS]
                               & ~h[ring-1][phi]
                               & ~h[ring-1][(phi + 1) % COLUMNS];
        end
        ring_count_next[ring] = ring_count_next[ring] + RING_COUNT_BITS'(pattern[ring][phi]);
        full[ring] = full[ring] & h[ring][phi];
        any[ring] = any[ring] | h[ring][phi];
      end
    end
    for (int ring = 0; ring < RINGS; ring++) begin
      full_add[ring] = full[ring] & ((ring == 0) | ~any[(ring + RINGS - 1) % RINGS]);
    end
  end

  always_comb begin
    for (int band = 0; band < BANDS; band++) begin
      for (int sector = 0; sector < SECTORS; sector++) begin
        sector_next[band][sector] = SECTOR_BITS'(energy[2*band][2*sector])
                                    + SECTOR_BITS'(energy[2*band][2*sector+1])
                                    + SECTOR_BITS'(energy[2*band+1][2*sector])
                                    + SECTOR_BITS'(energy[2*band+1][2*sector+1]);
      end
    end
  end

  logic                           stage1_clk;
  logic                           stage1_valid;
  logic [14:0]                    stage1_frame;
  logic [PAIR_THRESHOLD_BITS-1:0] stage1_pair_threshold;
  logic                           stage1_veto_quiet;
  logic [RINGS-1:0]               stage1_full_add;
  logic [RING_COUNT_BITS-1:0]     stage1_ring_count [RINGS];
  logic [SECTOR_BITS-1:0]         stage1_sector [BANDS][SECTORS];

  ctp_clock_gate u_stage1_gate (
    .clk(clk),
    .enable(snapshot_valid),
    .scan_en(scan_en),
    .gated_clk(stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_frame <= snapshot_frame;
    stage1_pair_threshold <= snapshot_pair_threshold;
    stage1_veto_quiet <= snapshot_veto_quiet;
    stage1_full_add <= full_add;
    stage1_ring_count <= ring_count_next;
    stage1_sector <= sector_next;
  end

  // Stage 2 count, sector compares and quad sums
  logic [COUNT_BITS-1:0]  count_next;
  logic [BANDS*SECTORS-1:0] reach_next;
  logic [QUAD_BITS-1:0]   quad_next [8];

  always_comb begin
    count_next = '0;
    for (int ring = 0; ring < RINGS; ring++) begin
      count_next = count_next + COUNT_BITS'(stage1_ring_count[ring]) + COUNT_BITS'(stage1_full_add[ring]);
    end
    for (int band = 0; band < BANDS; band++) begin
      for (int sector = 0; sector < SECTORS; sector++) begin
        reach_next[SECTORS*band + sector] = stage1_sector[band][sector] >= stage1_pair_threshold;
      end
    end
    for (int quad = 0; quad < 8; quad++) begin
      quad_next[quad] = QUAD_BITS'(stage1_sector[quad/2][4*(quad%2)])
                        + QUAD_BITS'(stage1_sector[quad/2][4*(quad%2)+1])
                        + QUAD_BITS'(stage1_sector[quad/2][4*(quad%2)+2])
                        + QUAD_BITS'(stage1_sector[quad/2][4*(quad%2)+3]);
    end
  end

  logic                     stage2_clk;
  logic                     stage2_valid;
  logic [14:0]              stage2_frame;
  logic [COUNT_BITS-1:0]    stage2_count;
  logic [BANDS*SECTORS-1:0] stage2_reach;
  logic [QUAD_BITS-1:0]     stage2_quad [8];

  ctp_clock_gate u_stage2_gate (
    .clk(clk),
    .enable(stage1_valid),
    .scan_en(scan_en),
    .gated_clk(stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_frame <= stage1_frame;
    stage2_count <= count_next;
    stage2_reach <= reach_next;
    stage2_quad <= quad_next;
  end

  // Stage 3 pair flags and partial totals
  logic [PAIRS-1:0]       pair_next;
  logic [QUAD_BITS:0]     half_next [4];

  always_comb begin
    for (int band = 0; band < 2; band++) begin
      for (int sector = 0; sector < SECTORS; sector++) begin
        pair_next[SECTORS*band + sector] = stage2_reach[SECTORS*band + sector]
                                           & stage2_reach[SECTORS*(BANDS-1-band) + (sector + 4) % SECTORS];
      end
    end
    for (int half = 0; half < 4; half++) begin
      half_next[half] = (QUAD_BITS+1)'(stage2_quad[2*half]) + (QUAD_BITS+1)'(stage2_quad[2*half+1]);
    end
  end

  logic                  stage3_clk;
  logic                  stage3_valid;
  logic [14:0]           stage3_frame;
  logic [COUNT_BITS-1:0] stage3_count;
  logic [PAIRS-1:0]      stage3_pair;
  logic [QUAD_BITS:0]    stage3_half [4];

  ctp_clock_gate u_stage3_gate (
    .clk(clk),
    .enable(stage2_valid),
    .scan_en(scan_en),
    .gated_clk(stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    stage3_frame <= stage2_frame;
    stage3_count <= stage2_count;
    stage3_pair <= pair_next;
    stage3_half <= half_next;
  end

  // Stage 4 veto and partial totals
  // With the quiet condition, a frame of more than two clusters holds
  // other showers besides the pair and is not vetoed. The condition is
  // read from stage 1, which loads only with the next snapshot, a frame
  // later, so it is still the snapshot's own here.
  logic                 veto_next;
  logic [QUAD_BITS+1:0] part_next [2];

  assign veto_next = |stage3_pair && (!stage1_veto_quiet || stage3_count <= COUNT_BITS'(2));

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      part_next[part] = (QUAD_BITS+2)'(stage3_half[2*part]) + (QUAD_BITS+2)'(stage3_half[2*part+1]);
    end
  end

  logic                  stage4_clk;
  logic                  stage4_valid;
  logic [14:0]           stage4_frame;
  logic [COUNT_BITS-1:0] stage4_count;
  logic [PAIRS-1:0]      stage4_pair;
  logic                  stage4_veto;
  logic [QUAD_BITS+1:0]  stage4_part [2];

  ctp_clock_gate u_stage4_gate (
    .clk(clk),
    .enable(stage3_valid),
    .scan_en(scan_en),
    .gated_clk(stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    stage4_frame <= stage3_frame;
    stage4_count <= stage3_count;
    stage4_pair <= stage3_pair;
    stage4_veto <= veto_next;
    stage4_part <= part_next;
  end

  // Valid pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
    end else begin
      stage1_valid <= snapshot_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
    end
  end

  // Total and summary word for the output register
  logic [TOTAL_BITS-1:0] total;

  assign total = TOTAL_BITS'(stage4_part[0]) + TOTAL_BITS'(stage4_part[1]);
  assign result_valid = stage4_valid;
  assign result = {stage4_veto, stage4_pair, stage4_count, total, stage4_frame};

endmodule
