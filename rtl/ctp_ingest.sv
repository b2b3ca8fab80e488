// Sample input side

module ctp_ingest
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

  input  logic         run,
  input  logic         bist_start,

  output logic         cfg_word_valid,
  output logic [71:0]  cfg_word,

  output logic         err_align,
  output logic         err_spacing,
  output logic         err_duplicate,
  output logic         err_type,

  output logic         aligned,
  output logic         frame_start,
  output logic [10:0]  frame_cycle,
  output logic [15:0]  frame_number,
  output logic         engines_idle,

  output logic                                bist_running,
  output logic                                bist_done,
  output logic [TILES-1:0]                    bist_failed,
  output logic [TILES*BIST_STATUS_BITS-1:0]   bist_status,

  output logic [3:0]   win_valid,
  output logic [7:0]   win_engine,
  output logic [7:0]   win_index,
  output logic [3:0]   win_tag,
  output logic [255:0] win_data
);

  logic                   running;
  logic                   start;
  logic                   period_start;
  logic [8:0]             period_cycle;
  logic [1:0]             period_slot;
  logic                   run_active;

  logic [6:0]             lookup_cell;
  logic [1:0]             lookup_slot;
  logic                   lookup_seen;

  logic                   accept;
  logic [6:0]             accept_cell;
  logic [1:0]             accept_slot;
  logic                   accept_family;
  logic [127:0]           accept_data;

  logic [3:0][CELLS-1:0]  arrival;
  logic [3:0][CELLS-1:0]  family;
  logic [TILES-1:0]       write_enable;
  logic [7:0]             write_addr;
  logic [63:0]            write_data;

  logic                   bist_block;
  logic                   bist_select;
  logic                   bist_memory_enable;
  logic                   bist_write;
  logic                   bist_read;
  logic [7:0]             bist_address;
  logic                   bist_data_even;
  logic                   bist_data_odd;
  logic                   bist_compare;
  logic                   bist_expect_even;
  logic                   bist_expect_odd;
  logic [TILES-1:0]       bist_fail;

  // Pin registers and word rules
  // frame_cycle lags the pins by exactly one cycle: it reads c in the cycle
  // after word c of the frame was at the pins.
  ctp_sample_port u_port (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .smp_valid(smp_valid),
    .smp_sof(smp_sof),
    .smp_type(smp_type),
    .smp_cell(smp_cell),
    .smp_data(smp_data),
    .running(running),
    .period_cycle(period_cycle),
    .period_slot(period_slot),
    .start(start),
    .lookup_cell(lookup_cell),
    .lookup_slot(lookup_slot),
    .lookup_seen(lookup_seen),
    .cfg_word_valid(cfg_word_valid),
    .cfg_word(cfg_word),
    .accept(accept),
    .accept_cell(accept_cell),
    .accept_slot(accept_slot),
    .accept_family(accept_family),
    .accept_data(accept_data),
    .err_align(err_align),
    .err_spacing(err_spacing),
    .err_duplicate(err_duplicate),
    .err_type(err_type)
  );

  ctp_frame_timer u_timer (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .run(run),
    .test_running(bist_running),
    .running(running),
    .aligned(aligned),
    .frame_start(frame_start),
    .period_start(period_start),
    .frame_cycle(frame_cycle),
    .frame_number(frame_number),
    .period_cycle(period_cycle),
    .period_slot(period_slot),
    .run_active(run_active),
    .engines_idle(engines_idle)
  );

  ctp_unpacker u_unpacker (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .clear(period_start),
    .clear_slot(period_slot),
    .test_start(bist_start),
    .test_running(bist_running),
    .lookup_cell(lookup_cell),
    .lookup_slot(lookup_slot),
    .lookup_seen(lookup_seen),
    .accept(accept),
    .accept_cell(accept_cell),
    .accept_slot(accept_slot),
    .accept_family(accept_family),
    .accept_data(accept_data),
    .arrival(arrival),
    .family(family),
    .write_enable(write_enable),
    .write_addr(write_addr),
    .write_data(write_data)
  );

  // Memory BIST of the sample SRAMs
  ctp_sram_bist #(
    .SRAMS(TILES)
  ) u_bist (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(bist_start),
    .block(bist_block),
    .select(bist_select),
    .memory_enable(bist_memory_enable),
    .write(bist_write),
    .read(bist_read),
    .address(bist_address),
    .data_even(bist_data_even),
    .data_odd(bist_data_odd),
    .compare(bist_compare),
    .expect_even(bist_expect_even),
    .expect_odd(bist_expect_odd),
    .fail(bist_fail),
    .running(bist_running),
    .done(bist_done),
    .failed(bist_failed),
    .status(bist_status)
  );

  // One sample SRAM and feeder per tile
  for (genvar g = 0; g < TILES; g++) begin : g_tile
    logic [3:0][CELLS_PER_TILE-1:0] tile_arrival;
    logic [3:0][CELLS_PER_TILE-1:0] tile_family;
    logic                           sram_read;
    logic                           sram_write;
    logic [7:0]                     sram_addr;
    logic [63:0]                    sram_write_data;
    logic [63:0]                    sram_read_data;

    for (genvar s = 0; s < 4; s++) begin : g_slot
      assign tile_arrival[s] = arrival[s][CELLS_PER_TILE*g +: CELLS_PER_TILE];
      assign tile_family[s] = family[s][CELLS_PER_TILE*g +: CELLS_PER_TILE];
    end

    ctp_feeder #(
      .TILE(g)
    ) u_feeder (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .running(running),
      .frame_cycle(frame_cycle[$clog2(FRAME_CYCLES)-1:0]),
      .frame_number(frame_number[1:0]),
      .run_active(run_active),
      .arrival(tile_arrival),
      .family(tile_family),
      .write_enable(write_enable[g]),
      .write_addr(write_addr),
      .write_data(write_data),
      .sram_read(sram_read),
      .sram_write(sram_write),
      .sram_addr(sram_addr),
      .sram_write_data(sram_write_data),
      .sram_read_data(sram_read_data),
      .win_valid(win_valid[g]),
      .win_engine(win_engine[2*g +: 2]),
      .win_index(win_index[2*g +: 2]),
      .win_tag(win_tag[g]),
      .win_data(win_data[64*g +: 64])
    );

    ctp_sram_sample u_sram (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .read(sram_read),
      .write(sram_write),
      .addr(sram_addr),
      .write_data(sram_write_data),
      .read_data(sram_read_data),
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
      .bist_fail(bist_fail[g])
    );
  end

endmodule
