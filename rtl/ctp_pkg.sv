// ulexite-ctp package

package ctp_pkg;

  // sizing
`ifdef CTP_ENGINES_PER_TILE
  localparam int ENGINES_PER_TILE = `CTP_ENGINES_PER_TILE;
`else
  localparam int ENGINES_PER_TILE = 4;
`endif
  localparam int TILES = 4;
  localparam int ENGINES = TILES * ENGINES_PER_TILE;
  localparam int RINGS = 8;
  localparam int COLUMNS = 16;
  localparam int CELLS = RINGS * COLUMNS;
  localparam int CELLS_PER_TILE = CELLS / TILES;
  localparam int CELLS_PER_ENGINE = CELLS_PER_TILE / ENGINES_PER_TILE;

  // frame schedule
  localparam int SLOT_CYCLES = 64;
  localparam int FRAME_CYCLES = SLOT_CYCLES * CELLS_PER_ENGINE;
  localparam int PERIOD_CYCLES = 512;
  localparam int PERIODS_PER_FRAME = FRAME_CYCLES / PERIOD_CYCLES;
  localparam int SLOT_OFFSET = 48;
  localparam int ENGINE_STAGGER = 16;
  localparam int TILE_STAGGER = 4;
  localparam int REC_LATENCY = 96;
  localparam int MAP_WRITE_LATENCY = REC_LATENCY + 2;
  localparam int LAST_SLOT_START = SLOT_OFFSET + SLOT_CYCLES * (CELLS_PER_ENGINE - 1)
                                   + ENGINE_STAGGER * (ENGINES_PER_TILE - 1)
                                   + TILE_STAGGER * (TILES - 1);
  localparam int LAST_MAP_WRITE = LAST_SLOT_START + MAP_WRITE_LATENCY;
  localparam int SNAPSHOT_CYCLE = LAST_MAP_WRITE + 2;
  localparam int SUMMARY_LATENCY = 5;

  // fit
  localparam int START_BIN = 3;
  localparam int SAMPLES = 16;
  localparam int SAMPLE_BITS = 12;
  localparam int COEF_BITS = 16;
  localparam int ACC_BITS = 34;
  localparam int ENERGY_BITS = 18;
  localparam int TIME_BITS = 10;
  localparam int PEDESTAL_BITS = 12;

  // output
  localparam int FIFO_DEPTH = 16;

  // record types
  localparam logic [1:0] REC_FIT = 2'd0;
  localparam logic [1:0] REC_ANSWER = 2'd1;

  // sample word types
  localparam logic [1:0] TYPE_FAMILY0 = 2'd0;
  localparam logic [1:0] TYPE_FAMILY1 = 2'd1;
  localparam logic [1:0] TYPE_CONFIG = 2'd2;
  localparam logic [1:0] TYPE_RESERVED = 2'd3;

  // register map
  localparam logic [7:0] REG_CONTROL = 8'h00;
  localparam logic [7:0] REG_RING_THRESHOLD = 8'h01;
  localparam logic [7:0] REG_PAIR_THRESHOLD = 8'h09;
  localparam logic [7:0] REG_STATUS = 8'h0A;
  localparam logic [7:0] REG_CELL_MASK = 8'h0B;
  localparam logic [7:0] REG_BIST_CONTROL = 8'h0E;
  localparam logic [7:0] REG_ERR_ALIGN = 8'h10;
  localparam logic [7:0] REG_ERR_SPACING = 8'h11;
  localparam logic [7:0] REG_ERR_DUPLICATE = 8'h12;
  localparam logic [7:0] REG_ERR_TYPE = 8'h13;
  localparam logic [7:0] REG_ERR_COEF_BUSY = 8'h14;
  localparam logic [7:0] REG_ERR_READ = 8'h15;
  localparam logic [7:0] REG_ERR_FIFO_DROP = 8'h16;
  localparam logic [7:0] REG_BIST_COEF = 8'h20;
  localparam logic [7:0] REG_BIST_SAMPLE = 8'h30;

  localparam int RING_THRESHOLD_BITS = 18;
  localparam int PAIR_THRESHOLD_BITS = 20;
  localparam int SECTOR_BITS = 20;
  localparam int TOTAL_BITS = 25;
  localparam int ERR_BITS = 16;
  localparam int MASK_REGS = 3;
  localparam int MASK_REG_BITS = 48;

  // memory BIST
  localparam int SRAM_WORDS = 256;
  localparam int MARCH_ELEMENTS = 6;
  localparam int MARCH_OPERATIONS = 10;
  localparam int MARCH_CYCLES = 2 * MARCH_OPERATIONS * SRAM_WORDS;
  localparam int BIST_STATUS_BITS = 16;

endpackage
