// Fit engine slot control

module ctp_fit_control
  import ctp_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       tag_valid,
  input  logic       staged_complete,
  input  logic       staged_family,
  input  logic       coef_read,
  input  logic       coef_write,
  input  logic [7:0] coef_address,
  input  logic       decision_valid,
  input  logic       decision_repeat,
  input  logic [2:0] next_bin,
  output logic       start,
  output logic       slot_end,
  output logic [2:0] bin,
  output logic [1:0] iterations,
  output logic       sram_read,
  output logic       sram_write,
  output logic [7:0] sram_address,
  output logic       read_valid,
  output logic       read_first,
  output logic       read_decide
);

  // Slot cycle budget, counted from slot cycle 0 (S, the first coefficient
  // read at the macro pins):
  //   S-8   tag transfer at the tile pins
  //   S-7   tag in the tile port register, staged here and in the window buffer
  //   S-1   start: active window loaded, read address of word 0 registered
  //   S     read 0, reads run at 0..15, 24..39 and 48..63
  //   S+63  slot end, bin and iteration count handed to the result stage
  //   S+95  record register valid, S+96 at the tile output port
  localparam int TAG_TO_START = 6;
  localparam logic [5:0] LAST_CYCLE = 6'(SLOT_CYCLES - 1);

  logic [2:0] delay;
  logic       running;
  logic [5:0] count;
  logic       family;
  logic       burst_next;
  logic       burst_last;
  logic       delay_clk;
  logic       count_clk;
  logic       state_clk;
  logic       address_clk;

  // Delay the start from the tag
  ctp_clock_gate u_delay_gate (
    .clk(clk),
    .enable(!rst_n || tag_valid || delay != '0),
    .scan_en(scan_en),
    .gated_clk(delay_clk)
  );

  always_ff @(posedge delay_clk) begin
    if (!rst_n) begin
      delay <= '0;
    end else if (tag_valid) begin
      delay <= 3'(TAG_TO_START);
    end else if (delay != '0) begin
      delay <= delay - 1'b1;
    end
  end

  assign start = delay == 3'd1;

  // Count the slot cycles
  ctp_clock_gate u_count_gate (
    .clk(clk),
    .enable(!rst_n || start || running),
    .scan_en(scan_en),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      count <= '0;
    end else if (start) begin
      running <= 1'b1;
      count <= '0;
    end else if (slot_end) begin
      running <= 1'b0;
    end else if (running) begin
      count <= count + 1'b1;
    end
  end

  assign slot_end = running && count == LAST_CYCLE;

  // Bin and iteration state
  ctp_clock_gate u_state_gate (
    .clk(clk),
    .enable(!rst_n || start || decision_valid),
    .scan_en(scan_en),
    .gated_clk(state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (!rst_n) begin
      bin <= 3'(START_BIN);
      iterations <= '0;
      family <= 1'b0;
    end else if (start) begin
      bin <= 3'(START_BIN);
      iterations <= {1'b0, staged_complete};
      family <= staged_family;
    end else if (decision_valid && decision_repeat && running) begin
      bin <= next_bin;
      iterations <= iterations + 1'b1;
    end
  end

  // Read bursts of 16 words
  assign burst_next = read_valid && sram_address[3:0] != 4'hF;
  assign burst_last = sram_address[3:0] == 4'hE;

  // Register the macro inputs
  // A burst always wins over a configuration access. The top sends coefficient
  // accesses only while the engines are idle, so the two never meet.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_read <= 1'b0;
      sram_write <= 1'b0;
      read_valid <= 1'b0;
      read_first <= 1'b0;
      read_decide <= 1'b0;
    end else if (start) begin
      sram_read <= staged_complete;
      sram_write <= 1'b0;
      read_valid <= staged_complete;
      read_first <= 1'b1;
      read_decide <= 1'b0;
    end else if (burst_next) begin
      sram_read <= 1'b1;
      sram_write <= 1'b0;
      read_valid <= 1'b1;
      read_first <= 1'b0;
      read_decide <= burst_last && iterations != 2'd3;
    end else if (decision_valid && decision_repeat && running) begin
      sram_read <= 1'b1;
      sram_write <= 1'b0;
      read_valid <= 1'b1;
      read_first <= 1'b1;
      read_decide <= 1'b0;
    end else begin
      sram_read <= coef_read;
      sram_write <= coef_write;
      read_valid <= 1'b0;
      read_first <= 1'b0;
      read_decide <= 1'b0;
    end
  end

  // Open the address gate for every condition that can load it
  ctp_clock_gate u_address_gate (
    .clk(clk),
    .enable(start || read_valid || decision_valid || coef_read || coef_write),
    .scan_en(scan_en),
    .gated_clk(address_clk)
  );

  always_ff @(posedge address_clk) begin
    if (start) begin
      sram_address <= {staged_family, 3'(START_BIN), 4'h0};
    end else if (burst_next) begin
      sram_address[3:0] <= sram_address[3:0] + 1'b1;
    end else if (decision_valid && decision_repeat && running) begin
      sram_address <= {family, next_bin, 4'h0};
    end else if (coef_read || coef_write) begin
      sram_address <= coef_address;
    end
  end

endmodule
