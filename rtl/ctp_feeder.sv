// Window feeder

module ctp_feeder
  import ctp_pkg::*;
#(
  parameter int TILE = 0
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  input  logic                           running,
  input  logic [$clog2(FRAME_CYCLES)-1:0] frame_cycle,
  input  logic [1:0]                     frame_number,
  input  logic                           run_active,

  input  logic [3:0][CELLS_PER_TILE-1:0] arrival,
  input  logic [3:0][CELLS_PER_TILE-1:0] family,

  input  logic                           write_enable,
  input  logic [7:0]                     write_addr,
  input  logic [63:0]                    write_data,

  output logic                           sram_read,
  output logic                           sram_write,
  output logic [7:0]                     sram_addr,
  output logic [63:0]                    sram_write_data,
  input  logic [63:0]                    sram_read_data,

  output logic                           win_valid,
  output logic [1:0]                     win_engine,
  output logic [1:0]                     win_index,
  output logic                           win_tag,
  output logic [63:0]                    win_data
);

  localparam int CYCLE_BITS = $clog2(FRAME_CYCLES);
  localparam int WINDOW_BITS = CYCLE_BITS - 4;
  localparam int CELL_BITS = $clog2(CELLS_PER_TILE);

  // Window n of tile g opens at frame cycle SLOT_OFFSET - 33 + 4g + 16n.
  // frame_cycle lags the pins by one cycle, so this is port cycle S-32.
  localparam int WINDOW_START = SLOT_OFFSET - 33 + TILE_STAGGER * TILE;

  // The tag of window n is loaded at position 7 of window n+1 and is on
  // win_* at position 8, frame cycle S-9, which is port cycle S-8. A read at
  // position 5 would reach win_* in that same cycle, so it is skipped.
  localparam logic [3:0] TAG_LOAD = 4'd7;
  localparam logic [3:0] TAG_SHADOW = 4'd5;

  logic [CYCLE_BITS-1:0]  phase;
  logic [WINDOW_BITS-1:0] window;
  logic [3:0]             position;
  logic [1:0]             engine;
  logic                   window_used;
  logic [CELL_BITS-1:0]   local_cell;

  logic                   fit_run;
  logic [1:0]             fit_frame;
  logic [1:0]             newer_slot;
  logic [1:0]             older_slot;

  logic                   current_valid;
  logic [1:0]             current_engine;
  logic [CELL_BITS-1:0]   current_cell;
  logic [1:0]             current_older;
  logic [1:0]             current_newer;
  logic                   current_complete;
  logic                   current_family;
  logic                   current_parity;
  logic [2:0]             reads;

  logic                   tag_valid;
  logic [1:0]             tag_engine;
  logic [CELL_BITS-1:0]   tag_cell;
  logic                   tag_complete;
  logic                   tag_family;
  logic                   tag_parity;
  logic                   tag_send;

  logic                   read_now;
  logic [7:0]             read_addr;
  logic                   stage1_valid;
  logic [1:0]             stage1_index;
  logic [1:0]             stage1_engine;
  logic                   stage2_valid;
  logic [1:0]             stage2_index;
  logic [1:0]             stage2_engine;
  logic                   frame_clk;
  logic                   window_clk;
  logic                   stage1_clk;
  logic                   stage2_clk;
  logic                   data_clk;

  // Window schedule
  // The phase is registered from the frame cycle one ahead, to keep the
  // arrival lookup at window start off the frame counter's path. It runs one
  // ahead only in the cycle of the first sof, where no window can open.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= frame_cycle - CYCLE_BITS'(WINDOW_START - 1);
    end
  end

  assign window = phase[CYCLE_BITS-1:4];
  assign position = phase[3:0];
  assign engine = window[1:0];
  assign window_used = int'(engine) < ENGINES_PER_TILE;
  assign local_cell = CELL_BITS'(int'(engine) * CELLS_PER_ENGINE + int'(window[WINDOW_BITS-1:2]));

  // Latch run and frame of the fit frame
  // Window 0 opens after run_active has been sampled at cycle 0, and the
  // last window of a fit frame can run past the next frame boundary, so
  // both are kept here for the whole fit frame.
  ctp_clock_gate u_frame_gate (
    .clk(clk),
    .enable((running && phase == '1) || !rst_n),
    .scan_en(scan_en),
    .gated_clk(frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    if (!rst_n) begin
      fit_run <= 1'b0;
      fit_frame <= 2'd0;
    end else begin
      fit_run <= run_active;
      fit_frame <= frame_number - 2'd1;
    end
  end

  assign newer_slot = 2'(PERIODS_PER_FRAME * (int'(fit_frame) + 1) - 1);
  assign older_slot = newer_slot - 2'd1;

  // Open a window
  ctp_clock_gate u_window_gate (
    .clk(clk),
    .enable(position == 4'd0 || !rst_n),
    .scan_en(scan_en),
    .gated_clk(window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      tag_valid <= 1'b0;
    end else begin
      current_valid <= running & fit_run & window_used;
      tag_valid <= current_valid;
    end
  end

  always_ff @(posedge window_clk) begin
    current_engine <= engine;
    current_cell <= local_cell;
    current_older <= older_slot;
    current_newer <= newer_slot;
    current_complete <= arrival[older_slot][local_cell] & arrival[newer_slot][local_cell];
    current_family <= arrival[newer_slot][local_cell] & family[newer_slot][local_cell];
    current_parity <= fit_frame[0];
    tag_engine <= current_engine;
    tag_cell <= current_cell;
    tag_complete <= current_complete;
    tag_family <= current_family;
    tag_parity <= current_parity;
  end

  // Read the four words in cycles free of writes
  assign read_now = current_valid && reads != 3'd4 && !write_enable
                    && position != 4'd0 && position != TAG_SHADOW;
  assign read_addr = {current_cell, reads[1] ? current_newer : current_older, reads[0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reads <= 3'd0;
    end else if (position == 4'd0) begin
      reads <= 3'd0;
    end else if (read_now) begin
      reads <= reads + 3'd1;
    end
  end

  // Drive the SRAM port, writes first
  assign sram_write = write_enable;
  assign sram_read = read_now;
  assign sram_addr = write_enable ? write_addr : read_addr;
  assign sram_write_data = write_data;

  // Follow each read to the capture flop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= read_now;
      stage2_valid <= stage1_valid;
    end
  end

  ctp_clock_gate u_stage1_gate (
    .clk(clk),
    .enable(read_now),
    .scan_en(scan_en),
    .gated_clk(stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_index <= reads[1:0];
    stage1_engine <= current_engine;
  end

  ctp_clock_gate u_stage2_gate (
    .clk(clk),
    .enable(stage1_valid),
    .scan_en(scan_en),
    .gated_clk(stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_index <= stage1_index;
    stage2_engine <= stage1_engine;
  end

  // Window port registers
  assign tag_send = tag_valid && position == TAG_LOAD;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_valid <= 1'b0;
      win_tag <= 1'b0;
    end else begin
      win_valid <= stage2_valid | tag_send;
      win_tag <= tag_send;
    end
  end

  ctp_clock_gate u_data_gate (
    .clk(clk),
    .enable(stage2_valid | tag_send | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (!rst_n) begin
      win_engine <= 2'd0;
      win_index <= 2'd0;
    end else if (tag_send) begin
      win_engine <= tag_engine;
      win_index <= 2'd0;
    end else begin
      win_engine <= stage2_engine;
      win_index <= stage2_index;
    end
  end

  always_ff @(posedge data_clk) begin
    if (tag_send) begin
      win_data <= {54'd0, tag_complete, tag_parity, tag_family, 2'(TILE), tag_cell};
    end else begin
      win_data <= sram_read_data;
    end
  end

endmodule
