// Configuration decoder and registers

module ctp_cfg_regs
  import ctp_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  input  logic                                  cfg_word_valid,
  input  logic [71:0]                           cfg_word,

  input  logic                                  err_align,
  input  logic                                  err_spacing,
  input  logic                                  err_duplicate,
  input  logic                                  err_type,
  input  logic                                  fifo_drop,

  input  logic                                  aligned,
  input  logic                                  engines_idle,
  input  logic [15:0]                           frame_number,
  input  logic [1:0]                            bank_complete,
  input  logic [RINGS*RING_THRESHOLD_BITS-1:0]  ring_shadow,
  input  logic [PAIR_THRESHOLD_BITS-1:0]        pair_shadow,
  input  logic [CELLS-1:0]                      mask_shadow,
  input  logic                                  bist_running,
  input  logic                                  bist_done,
  input  logic [TILES-1:0]                      bist_failed,
  input  logic [TILES*BIST_STATUS_BITS-1:0]     bist_status,

  output logic                                  run,
  output logic                                  bist_start,
  output logic                                  veto_quiet,
  output logic                                  threshold_write,
  output logic [3:0]                            threshold_index,
  output logic [PAIR_THRESHOLD_BITS-1:0]        threshold_data,
  output logic [MASK_REGS-1:0]                  mask_write,
  output logic [MASK_REG_BITS-1:0]              mask_data,

  output logic                                  answer_valid,
  output logic [63:0]                           answer_data,
  input  logic                                  answer_taken,

  output logic [TILES-1:0]                      tile_cfg_valid,
  output logic [TILES-1:0]                      tile_cfg_write,
  output logic [TILES-1:0]                      tile_cfg_broadcast,
  output logic [TILES*2-1:0]                    tile_cfg_engine,
  output logic [TILES*8-1:0]                    tile_cfg_addr,
  output logic [TILES*48-1:0]                   tile_cfg_data,
  output logic [TILES*8-1:0]                    tile_cfg_tag
);

  localparam int ERRORS = 7;
  localparam logic [7:0] ERROR_ADDR [ERRORS] = '{
    REG_ERR_ALIGN, REG_ERR_SPACING, REG_ERR_DUPLICATE, REG_ERR_TYPE,
    REG_ERR_COEF_BUSY, REG_ERR_READ, REG_ERR_FIFO_DROP
  };
  localparam int LOCAL_BITS = $clog2(ENGINES_PER_TILE);

  // Fields of the word
  // The word reads as 0 outside configuration cycles. Sample words pass the
  // same pin register, and this keeps the decoder and the tile port inputs
  // still while they do.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [71:0] word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        word_write;
  logic        word_broadcast;
  logic        word_coef;
  logic [3:0]  word_engine;
  logic [7:0]  word_addr;
  logic [7:0]  word_tag;
  logic [47:0] word_data;

  assign word = cfg_word & {72{cfg_word_valid}};
  assign word_write = word[0];
  assign word_broadcast = word[1];
  assign word_coef = word[2];
  assign word_engine = word[7:4];
  assign word_addr = word[15:8];
  assign word_tag = word[23:16];
  assign word_data = word[71:24];

  logic [1:0] word_tile;
  logic [1:0] word_local;
  logic       engine_exists;

  assign word_tile = 2'(word_engine >> LOCAL_BITS);
  assign word_local = 2'(word_engine & 4'(ENGINES_PER_TILE - 1));
  assign engine_exists = 32'(word_engine) < ENGINES;

  // Engine of a BIST_COEF_n read, taken from the register address
  logic [3:0] status_engine;
  logic [1:0] status_tile;
  logic [1:0] status_local;
  logic       status_engine_exists;

  assign status_engine = word_addr[3:0];
  assign status_tile = 2'(status_engine >> LOCAL_BITS);
  assign status_local = 2'(status_engine & 4'(ENGINES_PER_TILE - 1));
  assign status_engine_exists = 32'(status_engine) < ENGINES;

  // Accept or reject
  logic read_busy;
  logic register_access;
  logic coef_access;
  logic coef_allowed;
  logic status_request;
  logic coef_busy;
  logic read_request;
  logic read_reject;
  logic read_accept;
  logic register_write;
  logic register_read;
  logic status_read;
  logic coef_write;
  logic coef_read;
  logic start_request;
  logic start_reject;

  assign register_access = cfg_word_valid & ~word_coef;
  assign coef_access = cfg_word_valid & word_coef;
  assign coef_allowed = engines_idle & ~bist_running;
  assign status_request = register_access & ~word_write & (word_addr[7:4] == REG_BIST_COEF[7:4]);
  assign coef_busy = (coef_access & ~coef_allowed) | (status_request & ~engines_idle);
  assign read_request = cfg_word_valid & ~word_write & ~coef_busy;

  // A read of an engine that does not exist (2 engines per tile) would
  // never be answered and would hold read_busy, so it is rejected.
  assign read_reject = read_request & (word_broadcast | read_busy | (word_coef & ~engine_exists)
                                       | (status_request & ~status_engine_exists));
  assign read_accept = read_request & ~read_reject;
  assign register_write = register_access & word_write;
  assign register_read = register_access & read_accept & ~status_request;
  assign status_read = status_request & read_accept;
  assign coef_write = coef_access & coef_allowed & word_write & (word_broadcast | engine_exists);
  assign coef_read = coef_access & read_accept;

  // Start a memory test
  // bist_running covers the tiles' two cycles of lag, so a second start or
  // a coefficient access cannot reach a tile that is still in its test. With
  // run clear at the start, a frame boundary in the start's own cycle also
  // counts as one with run clear.
  logic start_allowed;

  assign start_request = register_write & (word_addr == REG_BIST_CONTROL) & word_data[0];
  assign start_allowed = coef_allowed & ~run;
  assign start_reject = start_request & ~start_allowed;
  assign bist_start = start_request & start_allowed;

  // Control register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run <= 1'b0;
      veto_quiet <= 1'b0;
    end else if (register_write && word_addr == REG_CONTROL) begin
      run <= word_data[0];
      veto_quiet <= word_data[1];
    end
  end

  // Threshold writes to the shadows in the map
  assign threshold_write = register_write
                           && word_addr >= REG_RING_THRESHOLD
                           && word_addr <= REG_PAIR_THRESHOLD;
  assign threshold_index = 4'(word_addr - REG_RING_THRESHOLD);
  assign threshold_data = word_data[PAIR_THRESHOLD_BITS-1:0];

  // Cell mask writes to the shadows in the map
  always_comb begin
    for (int index = 0; index < MASK_REGS; index++) begin
      mask_write[index] = register_write && word_addr == REG_CELL_MASK + 8'(index);
    end
  end

  assign mask_data = word_data;

  // Error counters
  logic [ERRORS-1:0]   error_event;
  logic [ERRORS-1:0]   error_clear;
  logic [ERR_BITS-1:0] error_count [ERRORS];

  // Bit order follows ERROR_ADDR
  // A refused start counts with the refused coefficient accesses, since a
  // test writes every coefficient SRAM
  assign error_event = {fifo_drop, read_reject, coef_busy | start_reject, err_type, err_duplicate, err_spacing,
                        err_align};

  always_comb begin
    for (int i = 0; i < ERRORS; i++) begin
      error_clear[i] = register_write && word_addr == ERROR_ADDR[i];
    end
  end

  // Count each error behind its own clock gate
  // Clear wins over an event in the same cycle.
  for (genvar i = 0; i < ERRORS; i++) begin : g_error
    logic                gated_clk;
    logic [ERR_BITS-1:0] value;

    ctp_clock_gate u_gate (
      .clk(clk),
      .enable(error_event[i] | error_clear[i] | ~rst_n),
      .scan_en(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n || error_clear[i]) begin
        value <= '0;
      end else if (value != '1) begin
        value <= value + 1'b1;
      end
    end

    assign error_count[i] = value;
  end

  // Register read value
  logic [47:0] read_value;
  logic [23:0] status;

  assign status = {frame_number, 4'd0, bank_complete, engines_idle, aligned};

  always_comb begin
    read_value = '0;
    if (word_addr == REG_CONTROL) begin
      read_value = 48'({veto_quiet, run});
    end
    for (int ring = 0; ring < RINGS; ring++) begin
      if (word_addr == REG_RING_THRESHOLD + 8'(ring)) begin
        read_value = 48'(ring_shadow[ring*RING_THRESHOLD_BITS +: RING_THRESHOLD_BITS]);
      end
    end
    if (word_addr == REG_PAIR_THRESHOLD) begin
      read_value = 48'(pair_shadow);
    end
    if (word_addr == REG_STATUS) begin
      read_value = 48'(status);
    end
    for (int index = 0; index < MASK_REGS; index++) begin
      if (word_addr == REG_CELL_MASK + 8'(index)) begin
        read_value = 48'(mask_shadow >> (MASK_REG_BITS * index));
      end
    end
    for (int i = 0; i < ERRORS; i++) begin
      if (word_addr == ERROR_ADDR[i]) begin
        read_value = 48'(error_count[i]);
      end
    end
    if (word_addr == REG_BIST_CONTROL) begin
      read_value = 48'({bist_failed, bist_done, bist_running});
    end
    for (int sram = 0; sram < TILES; sram++) begin
      if (word_addr == REG_BIST_SAMPLE + 8'(sram)) begin
        read_value = 48'(bist_status[sram*BIST_STATUS_BITS +: BIST_STATUS_BITS]);
      end
    end
  end

  // Register answer, loaded into the answer register of the FIFO
  assign answer_valid = register_read;
  assign answer_data = {REC_ANSWER, 6'd0, word_tag, read_value};

  // Read busy until the answer enters the FIFO
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_busy <= 1'b0;
    end else if (read_accept) begin
      read_busy <= 1'b1;
    end else if (answer_taken) begin
      read_busy <= 1'b0;
    end
  end

  // Tile configuration ports
  // A BIST command is a read with broadcast set, which the tile tells from
  // a coefficient access: address bit 0 set starts the tile's test, and clear
  // reads the status word of the engine's SRAM.
  logic             bist_command;
  logic [TILES-1:0] tile_select;

  assign bist_command = bist_start | status_read;

  always_comb begin
    for (int tile = 0; tile < TILES; tile++) begin
      tile_select[tile] = (coef_write && (word_broadcast || word_tile == 2'(tile)))
                          || (coef_read && word_tile == 2'(tile))
                          || (status_read && status_tile == 2'(tile))
                          || bist_start;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_cfg_valid <= '0;
    end else begin
      tile_cfg_valid <= tile_select;
    end
  end

  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile_port
    logic        gated_clk;
    logic        write_q;
    logic        broadcast_q;
    logic [1:0]  engine_q;
    logic [7:0]  addr_q;
    logic [47:0] data_q;
    logic [7:0]  tag_q;

    ctp_clock_gate u_gate (
      .clk(clk),
      .enable(tile_select[tile] | ~rst_n),
      .scan_en(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        write_q <= 1'b0;
        broadcast_q <= 1'b0;
        engine_q <= '0;
        addr_q <= '0;
        data_q <= '0;
        tag_q <= '0;
      end else begin
        write_q <= word_write & ~bist_command;
        broadcast_q <= word_broadcast | bist_command;
        engine_q <= status_read ? status_local : word_local;
        addr_q <= bist_command ? {7'd0, bist_start} : word_addr;
        data_q <= word_data;
        tag_q <= word_tag;
      end
    end

    assign tile_cfg_write[tile] = write_q;
    assign tile_cfg_broadcast[tile] = broadcast_q;
    assign tile_cfg_engine[tile*2 +: 2] = engine_q;
    assign tile_cfg_addr[tile*8 +: 8] = addr_q;
    assign tile_cfg_data[tile*48 +: 48] = data_q;
    assign tile_cfg_tag[tile*8 +: 8] = tag_q;
  end

endmodule
