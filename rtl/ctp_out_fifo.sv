// Output FIFO and fit record port

module ctp_out_fifo
  import ctp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        record_valid,
  input  logic [63:0] record_data,
  input  logic        register_answer_valid,
  input  logic [63:0] register_answer_data,
  input  logic        tile_answer_valid,
  input  logic [63:0] tile_answer_data,

  output logic        fifo_drop,
  output logic        answer_taken,

  output logic        fit_valid,
  output logic [63:0] fit_data,
  input  logic        fit_ready
);

  localparam int POINTER_BITS = $clog2(FIFO_DEPTH);
  localparam int COUNT_BITS = $clog2(FIFO_DEPTH + 1);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic                    not_empty;

  assign not_empty = count != '0;

  // Answer register
  logic        answer_pending;
  logic [63:0] answer_data;
  logic        answer_load;

  assign answer_load = register_answer_valid | tile_answer_valid;

  // Push decision on the registered count
  // A fit record needs one entry more than is free while an answer waits,
  // so the answer always finds room in the next cycle without a record.
  logic push_record;
  logic push_answer;
  logic push;

  assign push_record = record_valid && 32'(count) < FIFO_DEPTH - 32'(answer_pending);
  assign push_answer = !record_valid && answer_pending && 32'(count) < FIFO_DEPTH;
  assign push = push_record | push_answer;
  assign fifo_drop = record_valid & ~push_record;
  assign answer_taken = push_answer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_pending <= 1'b0;
    end else if (answer_load) begin
      answer_pending <= 1'b1;
    end else if (push_answer) begin
      answer_pending <= 1'b0;
    end
  end

  logic answer_clk;

  ctp_clock_gate u_answer_gate (
    .clk(clk),
    .enable(answer_load),
    .scan_en(scan_en),
    .gated_clk(answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    answer_data <= register_answer_valid ? register_answer_data : tile_answer_data;
  end

  // Entries, one clock gate each
  logic [63:0]            push_data;
  logic [FIFO_DEPTH*64-1:0] entries;

  // Select the answer only in its own push cycle. Between pushes the entry
  // inputs then follow the held merged record and stay still.
  assign push_data = push_answer ? answer_data : record_data;

  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_entry
    logic        gated_clk;
    logic [63:0] value;

    ctp_clock_gate u_gate (
      .clk(clk),
      .enable(push && write_pointer == POINTER_BITS'(i)),
      .scan_en(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= push_data;
    end

    assign entries[i*64 +: 64] = value;
  end

  // Output register and pop
  // fit_ready is not registered. It enables the output register and pops
  // the FIFO in the same cycle, so keep this logic to a gate or two.
  logic load;
  logic pop;

  assign load = fit_ready | ~fit_valid;
  assign pop = load & not_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fit_valid <= 1'b0;
    end else if (load) begin
      fit_valid <= not_empty;
    end
  end

  // Clock the data register only while the FIFO holds an entry
  // fit_ready selects the load inside the register, so it does not
  // reach the gate's enable.
  logic output_clk;

  ctp_clock_gate u_output_gate (
    .clk(clk),
    .enable(not_empty | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (!rst_n) begin
      fit_data <= '0;
    end else if (pop) begin
      fit_data <= entries[read_pointer*64 +: 64];
    end
  end

  // Pointers and count
  logic [COUNT_BITS-1:0] count_up;
  logic [COUNT_BITS-1:0] count_down;

  assign count_up = count + 1'b1;
  assign count_down = count - 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (push) begin
      write_pointer <= write_pointer + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else if (pop) begin
      read_pointer <= read_pointer + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (push && !pop) begin
      count <= count_up;
    end else if (pop && !push) begin
      count <= count_down;
    end
  end

endmodule
