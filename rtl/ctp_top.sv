// Calorimeter trigger top level

// Name the two-engine derivative's levels apart from the full block's
`ifdef CTP_E2
`define CTP_TILE ctp_e2_tile
module ctp_e2_top
`else
`define CTP_TILE ctp_tile
module ctp_top
`endif
  import ctp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         smp_valid,
  input  logic         smp_sof,
  input  logic [1:0]   smp_type,
  input  logic [6:0]   smp_cell,
  input  logic [127:0] smp_data,

  output logic         fit_valid,
  input  logic         fit_ready,
  output logic [63:0]  fit_data,

  output logic         sum_valid,
  output logic [63:0]  sum_data,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // Reset
  logic tile_rst_n;
  logic core_rst_n;

  ctp_reset_pipe u_reset_pipe (
    .clk(clk),
    .rst_n(rst_n),
    .tile_rst_n(tile_rst_n),
    .core_rst_n(core_rst_n)
  );

  // Sample port, unpacker and feeders
  logic          run;
  logic          cfg_word_valid;
  logic [71:0]   cfg_word;
  logic          err_align;
  logic          err_spacing;
  logic          err_duplicate;
  logic          err_type;
  logic          aligned;
  /* verilator lint_off UNUSEDSIGNAL */
  logic          frame_start;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [10:0]   frame_cycle;
  logic [15:0]   frame_number;
  logic          engines_idle;
  logic [3:0]    win_valid;
  logic [7:0]    win_engine;
  logic [7:0]    win_index;
  logic [3:0]    win_tag;
  logic [255:0]  win_data;
  logic          bist_start;
  logic          bist_running;
  logic          bist_done;
  logic [TILES-1:0] bist_failed;
  logic [TILES*BIST_STATUS_BITS-1:0] bist_status;

  ctp_ingest u_ingest (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .smp_valid(smp_valid),
    .smp_sof(smp_sof),
    .smp_type(smp_type),
    .smp_cell(smp_cell),
    .smp_data(smp_data),
    .run(run),
    .bist_start(bist_start),
    .cfg_word_valid(cfg_word_valid),
    .cfg_word(cfg_word),
    .err_align(err_align),
    .err_spacing(err_spacing),
    .err_duplicate(err_duplicate),
    .err_type(err_type),
    .aligned(aligned),
    .frame_start(frame_start),
    .frame_cycle(frame_cycle),
    .frame_number(frame_number),
    .engines_idle(engines_idle),
    .bist_running(bist_running),
    .bist_done(bist_done),
    .bist_failed(bist_failed),
    .bist_status(bist_status),
    .win_valid(win_valid),
    .win_engine(win_engine),
    .win_index(win_index),
    .win_tag(win_tag),
    .win_data(win_data)
  );

  // Configuration
  logic                                 fifo_drop;
  logic [1:0]                           bank_complete;
  logic [RINGS*RING_THRESHOLD_BITS-1:0] ring_shadow;
  logic [PAIR_THRESHOLD_BITS-1:0]       pair_shadow;
  logic                                 veto_quiet;
  logic                                 threshold_write;
  logic [3:0]                           threshold_index;
  logic [PAIR_THRESHOLD_BITS-1:0]       threshold_data;
  logic [CELLS-1:0]                     mask_shadow;
  logic [MASK_REGS-1:0]                 mask_write;
  logic [MASK_REG_BITS-1:0]             mask_data;
  logic                                 register_answer_valid;
  logic [63:0]                          register_answer_data;
  logic                                 answer_taken;
  logic [TILES-1:0]                     cfg_valid;
  logic [TILES-1:0]                     cfg_write;
  logic [TILES-1:0]                     cfg_broadcast;
  logic [TILES*2-1:0]                   cfg_engine;
  logic [TILES*8-1:0]                   cfg_addr;
  logic [TILES*48-1:0]                  cfg_data;
  logic [TILES*8-1:0]                   cfg_tag;

  ctp_cfg_regs u_cfg_regs (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .cfg_word_valid(cfg_word_valid),
    .cfg_word(cfg_word),
    .err_align(err_align),
    .err_spacing(err_spacing),
    .err_duplicate(err_duplicate),
    .err_type(err_type),
    .fifo_drop(fifo_drop),
    .aligned(aligned),
    .engines_idle(engines_idle),
    .frame_number(frame_number),
    .bank_complete(bank_complete),
    .ring_shadow(ring_shadow),
    .pair_shadow(pair_shadow),
    .mask_shadow(mask_shadow),
    .bist_running(bist_running),
    .bist_done(bist_done),
    .bist_failed(bist_failed),
    .bist_status(bist_status),
    .run(run),
    .bist_start(bist_start),
    .veto_quiet(veto_quiet),
    .threshold_write(threshold_write),
    .threshold_index(threshold_index),
    .threshold_data(threshold_data),
    .mask_write(mask_write),
    .mask_data(mask_data),
    .answer_valid(register_answer_valid),
    .answer_data(register_answer_data),
    .answer_taken(answer_taken),
    .tile_cfg_valid(cfg_valid),
    .tile_cfg_write(cfg_write),
    .tile_cfg_broadcast(cfg_broadcast),
    .tile_cfg_engine(cfg_engine),
    .tile_cfg_addr(cfg_addr),
    .tile_cfg_data(cfg_data),
    .tile_cfg_tag(cfg_tag)
  );

  // Tiles
  // Chain j of tile g takes scan_in[4g+j] until the chains are stitched.
  logic [TILES-1:0]    rec_valid;
  logic [TILES*64-1:0] rec_data;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [TILES*4-1:0]  tile_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  `CTP_TILE u_tile_0 (
    .clk(clk),
    .rst_n(tile_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(tile_scan_out[3:0]),
    .win_valid(win_valid[0]),
    .win_engine(win_engine[1:0]),
    .win_index(win_index[1:0]),
    .win_tag(win_tag[0]),
    .win_data(win_data[63:0]),
    .cfg_valid(cfg_valid[0]),
    .cfg_write(cfg_write[0]),
    .cfg_broadcast(cfg_broadcast[0]),
    .cfg_engine(cfg_engine[1:0]),
    .cfg_addr(cfg_addr[7:0]),
    .cfg_data(cfg_data[47:0]),
    .cfg_tag(cfg_tag[7:0]),
    .rec_valid(rec_valid[0]),
    .rec_data(rec_data[63:0])
  );

  `CTP_TILE u_tile_1 (
    .clk(clk),
    .rst_n(tile_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(tile_scan_out[7:4]),
    .win_valid(win_valid[1]),
    .win_engine(win_engine[3:2]),
    .win_index(win_index[3:2]),
    .win_tag(win_tag[1]),
    .win_data(win_data[127:64]),
    .cfg_valid(cfg_valid[1]),
    .cfg_write(cfg_write[1]),
    .cfg_broadcast(cfg_broadcast[1]),
    .cfg_engine(cfg_engine[3:2]),
    .cfg_addr(cfg_addr[15:8]),
    .cfg_data(cfg_data[95:48]),
    .cfg_tag(cfg_tag[15:8]),
    .rec_valid(rec_valid[1]),
    .rec_data(rec_data[127:64])
  );

  `CTP_TILE u_tile_2 (
    .clk(clk),
    .rst_n(tile_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(tile_scan_out[11:8]),
    .win_valid(win_valid[2]),
    .win_engine(win_engine[5:4]),
    .win_index(win_index[5:4]),
    .win_tag(win_tag[2]),
    .win_data(win_data[191:128]),
    .cfg_valid(cfg_valid[2]),
    .cfg_write(cfg_write[2]),
    .cfg_broadcast(cfg_broadcast[2]),
    .cfg_engine(cfg_engine[5:4]),
    .cfg_addr(cfg_addr[23:16]),
    .cfg_data(cfg_data[143:96]),
    .cfg_tag(cfg_tag[23:16]),
    .rec_valid(rec_valid[2]),
    .rec_data(rec_data[191:128])
  );

  `CTP_TILE u_tile_3 (
    .clk(clk),
    .rst_n(tile_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(tile_scan_out[15:12]),
    .win_valid(win_valid[3]),
    .win_engine(win_engine[7:6]),
    .win_index(win_index[7:6]),
    .win_tag(win_tag[3]),
    .win_data(win_data[255:192]),
    .cfg_valid(cfg_valid[3]),
    .cfg_write(cfg_write[3]),
    .cfg_broadcast(cfg_broadcast[3]),
    .cfg_engine(cfg_engine[7:6]),
    .cfg_addr(cfg_addr[31:24]),
    .cfg_data(cfg_data[191:144]),
    .cfg_tag(cfg_tag[31:24]),
    .rec_valid(rec_valid[3]),
    .rec_data(rec_data[255:192])
  );

  // Record merge
  logic        record_valid;
  logic        tile_answer_valid;
  logic [63:0] merged_data;

  ctp_record_merge u_record_merge (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .rec_valid(rec_valid),
    .rec_data(rec_data),
    .record_valid(record_valid),
    .answer_valid(tile_answer_valid),
    .merged_data(merged_data)
  );

  // Cell map
  logic                           snapshot_valid;
  logic [14:0]                    snapshot_frame;
  logic [CELLS-1:0]               snapshot_hit;
  logic [CELLS*ENERGY_BITS-1:0]   snapshot_energy;
  logic [PAIR_THRESHOLD_BITS-1:0] snapshot_pair_threshold;
  logic                           snapshot_veto_quiet;

  ctp_cell_map u_cell_map (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .record_valid(record_valid),
    .record_cell(merged_data[61:55]),
    .record_parity(merged_data[54]),
    .record_flags(merged_data[52:51]),
    .record_energy(merged_data[35:18]),
    .threshold_write(threshold_write),
    .threshold_index(threshold_index),
    .threshold_data(threshold_data),
    .ring_shadow(ring_shadow),
    .pair_shadow(pair_shadow),
    .veto_quiet(veto_quiet),
    .mask_write(mask_write),
    .mask_data(mask_data),
    .mask_shadow(mask_shadow),
    .aligned(aligned),
    .frame_cycle(frame_cycle),
    .frame_number(frame_number),
    .bank_complete(bank_complete),
    .snapshot_valid(snapshot_valid),
    .snapshot_frame(snapshot_frame),
    .snapshot_hit(snapshot_hit),
    .snapshot_energy(snapshot_energy),
    .snapshot_pair_threshold(snapshot_pair_threshold),
    .snapshot_veto_quiet(snapshot_veto_quiet)
  );

  // Cluster network and summary
  logic        result_valid;
  logic [63:0] result;

  ctp_cluster_net u_cluster_net (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .snapshot_valid(snapshot_valid),
    .snapshot_frame(snapshot_frame),
    .snapshot_hit(snapshot_hit),
    .snapshot_energy(snapshot_energy),
    .snapshot_pair_threshold(snapshot_pair_threshold),
    .snapshot_veto_quiet(snapshot_veto_quiet),
    .result_valid(result_valid),
    .result(result)
  );

  ctp_summary u_summary (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .result_valid(result_valid),
    .result(result),
    .sum_valid(sum_valid),
    .sum_data(sum_data)
  );

  // Output FIFO
  ctp_out_fifo u_out_fifo (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .record_valid(record_valid),
    .record_data(merged_data),
    .register_answer_valid(register_answer_valid),
    .register_answer_data(register_answer_data),
    .tile_answer_valid(tile_answer_valid),
    .tile_answer_data(merged_data),
    .fifo_drop(fifo_drop),
    .answer_taken(answer_taken),
    .fit_valid(fit_valid),
    .fit_data(fit_data),
    .fit_ready(fit_ready)
  );

endmodule
