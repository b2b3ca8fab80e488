// SRAM BIST controller

module ctp_sram_bist
  import ctp_pkg::*;
#(
  parameter int SRAMS = 4
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic                               start,

  output logic                               block,
  output logic                               select,
  output logic                               memory_enable,
  output logic                               write,
  output logic                               read,
  output logic [7:0]                         address,
  output logic                               data_even,
  output logic                               data_odd,
  output logic                               compare,
  output logic                               expect_even,
  output logic                               expect_odd,
  input  logic [SRAMS-1:0]                   fail,

  output logic                               running,
  output logic                               done,
  output logic [SRAMS-1:0]                   failed,
  output logic [SRAMS*BIST_STATUS_BITS-1:0]  status
);

  localparam logic [2:0] LAST_ELEMENT = 3'(MARCH_ELEMENTS - 1);

  logic       test_clk;
  logic       finished;
  logic       last_cycle;
  logic       background;
  logic [2:0] element;
  logic       phase;

  // Clock the controller only around a test
  ctp_clock_gate u_gate (
    .clk(clk),
    .enable(start | running | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(test_clk)
  );

  // Decode the current step
  // Elements 1 to 4 read and then write each word, elements 3 and 4 run
  // downward, and elements 2 and 4 hand over to an element of the other
  // direction, which starts on the same word.
  logic two_operations;
  logic downward;
  logic word_done;
  logic element_done;
  logic last_step;

  assign two_operations = element != 3'd0 && element != LAST_ELEMENT;
  assign downward = element == 3'd3 || element == 3'd4;
  assign word_done = !two_operations || phase;
  assign element_done = word_done && address == (downward ? 8'h00 : 8'hFF);
  assign last_step = element_done && element == LAST_ELEMENT && background;

  // Find the next step
  logic       next_background;
  logic [2:0] next_element;
  logic [7:0] next_address;
  logic       next_phase;
  logic       next_write;
  logic       next_polarity;

  always_comb begin
    next_background = background;
    next_element = element;
    next_address = address;
    next_phase = 1'b0;
    if (!word_done) begin
      next_phase = 1'b1;
    end else begin
      if (element_done) begin
        next_element = element == LAST_ELEMENT ? 3'd0 : element + 3'd1;
        next_background = background | (element == LAST_ELEMENT);
      end
      if (!(element_done && (element == 3'd2 || element == 3'd4))) begin
        next_address = downward ? address - 8'd1 : address + 8'd1;
      end
    end
  end

  // Polarity 1 stands for the complement of the background word
  assign next_write = next_element == 3'd0 || next_phase;
  assign next_polarity = next_phase ^ (next_element == 3'd2 || next_element == 3'd4);

  // Step state and the access at the macro pins
  always_ff @(posedge test_clk) begin
    if (!rst_n) begin
      background <= 1'b0;
      element <= 3'd0;
      address <= 8'h00;
      phase <= 1'b0;
      write <= 1'b0;
      read <= 1'b0;
      data_even <= 1'b0;
      data_odd <= 1'b0;
    end else if (start) begin
      background <= 1'b0;
      element <= 3'd0;
      address <= 8'h00;
      phase <= 1'b0;
      write <= 1'b1;
      read <= 1'b0;
      data_even <= 1'b0;
      data_odd <= 1'b0;
    end else if (memory_enable && last_step) begin
      write <= 1'b0;
      read <= 1'b0;
    end else if (memory_enable) begin
      background <= next_background;
      element <= next_element;
      address <= next_address;
      phase <= next_phase;
      write <= next_write;
      read <= !next_write;
      data_even <= next_polarity ^ (next_background & next_address[0]);
      data_odd <= next_polarity ^ (next_background & !next_address[0]);
    end
  end

  // Enter and leave the test in order
  // The block of functional accesses comes first, the select one cycle
  // later and the memory enable one cycle after that. They leave in the
  // opposite order. Reset keeps that order, so the select takes the old
  // memory enable and the block the old select instead of clearing at once.
  // running stays set two cycles after the block falls, which covers the
  // tiles' controllers that start two cycles after the top's.
  always_ff @(posedge test_clk) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
      select <= memory_enable;
      block <= select;
      finished <= 1'b0;
      last_cycle <= 1'b0;
      running <= 1'b0;
      done <= 1'b0;
    end else begin
      memory_enable <= select && !finished && !(memory_enable && last_step);
      select <= memory_enable || (block && running && !finished);
      block <= start || select || (running && !finished);
      finished <= !start && (finished || (memory_enable && last_step));
      last_cycle <= finished && running && !block && !last_cycle;
      running <= start || (running && !last_cycle);
      done <= !start && (done || last_cycle);
    end
  end

  // Follow each read to its compare cycle
  // The macro gives the word in the cycle after the read and the wrapper's
  // capture flop holds it one cycle later, which is the compare cycle.
  logic        compare_next;
  logic        expect_even_next;
  logic        expect_odd_next;
  logic [11:0] read_tag_next;
  logic [11:0] read_tag;

  always_ff @(posedge test_clk) begin
    if (!rst_n) begin
      compare_next <= 1'b0;
      compare <= 1'b0;
    end else begin
      compare_next <= memory_enable && read;
      compare <= compare_next;
    end
  end

  always_ff @(posedge test_clk) begin
    expect_even_next <= data_even;
    expect_odd_next <= data_odd;
    read_tag_next <= {background, element, address};
    expect_even <= expect_even_next;
    expect_odd <= expect_odd_next;
    read_tag <= read_tag_next;
  end

  // Record the first miscompare of each SRAM
  for (genvar k = 0; k < SRAMS; k++) begin : g_status
    logic       status_clk;
    logic       fail_seen;
    logic       fail_background;
    logic [2:0] fail_element;
    logic [7:0] fail_address;

    ctp_clock_gate u_gate (
      .clk(clk),
      .enable(start | (fail[k] & ~fail_seen) | ~rst_n),
      .scan_en(scan_en),
      .gated_clk(status_clk)
    );

    always_ff @(posedge status_clk) begin
      if (!rst_n || start) begin
        fail_seen <= 1'b0;
        fail_background <= 1'b0;
        fail_element <= 3'd0;
        fail_address <= 8'h00;
      end else begin
        fail_seen <= 1'b1;
        {fail_background, fail_element, fail_address} <= read_tag;
      end
    end

    assign failed[k] = fail_seen;
    assign status[k*BIST_STATUS_BITS +: BIST_STATUS_BITS] = {
      fail_address, 1'b0, fail_background, fail_element, running, fail_seen, done
    };
  end

endmodule
