// Frame timer

module ctp_frame_timer
  import ctp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        run,
  input  logic        test_running,
  output logic        running,
  output logic        aligned,
  output logic        frame_start,
  output logic        period_start,
  output logic [10:0] frame_cycle,
  output logic [15:0] frame_number,
  output logic [8:0]  period_cycle,
  output logic [1:0]  period_slot,
  output logic        run_active,
  output logic        engines_idle
);

  localparam int CYCLE_BITS = $clog2(FRAME_CYCLES);

  logic [CYCLE_BITS-1:0]    cycle;
  logic [15:0]              number;
  logic [1:0]               run_history;

  // Count cycles and frames
  // The counters rest at zero until the first sof word, which is frame
  // cycle 0 of frame 0 in the cycle it sits in the pin register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      cycle <= '0;
      number <= '0;
    end else if (start) begin
      running <= 1'b1;
      cycle <= CYCLE_BITS'(1);
    end else if (running) begin
      cycle <= cycle + CYCLE_BITS'(1);
      if (cycle == CYCLE_BITS'(FRAME_CYCLES - 1)) begin
        number <= number + 16'd1;
      end
    end
  end

  // Flag period cycle 0 a cycle ahead
  // The first sof needs no clear, because reset has cleared every arrival
  // bit and none is set before alignment.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      period_start <= 1'b0;
    end else begin
      period_start <= running && cycle[8:0] == 9'd511;
    end
  end

  // Sample run at each frame boundary
  // The first sof is skipped, because no frame before frame 0 exists to fit.
  // A boundary during a memory test counts as one with run clear.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_history <= 2'b00;
    end else if (running && cycle == '0) begin
      run_history <= {run_history[0], run & ~test_running};
    end
  end

  // Word period of the current cycle
  assign period_cycle = cycle[8:0];
  if (PERIODS_PER_FRAME == 1) begin : g_one_period
    assign period_slot = number[1:0];
  end else begin : g_two_periods
    assign period_slot = {number[0], cycle[CYCLE_BITS-1]};
  end

  assign aligned = running | start;
  assign frame_start = (running && cycle == '0) || start;
  assign frame_cycle = 11'(cycle);
  assign frame_number = number;
  assign run_active = run_history[0];
  assign engines_idle = ~|run_history;

endmodule
