// Unpacker

module ctp_unpacker
  import ctp_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   clear,
  input  logic [1:0]             clear_slot,
  input  logic                   test_start,
  input  logic                   test_running,

  input  logic [6:0]             lookup_cell,
  input  logic [1:0]             lookup_slot,
  output logic                   lookup_seen,

  input  logic                   accept,
  input  logic [6:0]             accept_cell,
  input  logic [1:0]             accept_slot,
  input  logic                   accept_family,
  input  logic [127:0]           accept_data,

  output logic [3:0][CELLS-1:0]  arrival,
  output logic [3:0][CELLS-1:0]  family,

  output logic [TILES-1:0]       write_enable,
  output logic [7:0]             write_addr,
  output logic [63:0]            write_data
);

  logic             store;
  logic [CELLS-1:0] cell_hit;
  logic [3:0]       slot_set;
  logic [3:0]       slot_clear;
  logic [3:0]       slot_clk;

  logic             write_first;
  logic             write_second;
  logic [6:0]       write_cell;
  logic [1:0]       write_slot;

  // Drop accepted words during a memory test
  // A test start clears every arrival bit and none is set while the test
  // runs, so no window uses a period that the test overwrote.
  assign store = accept & ~test_running;

  // Decode the accepted cell
  always_comb begin
    for (int c = 0; c < CELLS; c++) begin
      cell_hit[c] = store && accept_cell == 7'(c);
    end
  end

  // Arrival and family bits, one clock gate per ring slot
  for (genvar s = 0; s < 4; s++) begin : g_slot
    assign slot_set[s] = store && accept_slot == 2'(s);
    assign slot_clear[s] = test_start || (clear && clear_slot == 2'(s));

    ctp_clock_gate u_gate (
      .clk(clk),
      .enable(~rst_n | slot_set[s] | slot_clear[s]),
      .scan_en(scan_en),
      .gated_clk(slot_clk[s])
    );

    logic [CELLS-1:0] arrival_bits;
    logic [CELLS-1:0] family_bits;

    always_ff @(posedge slot_clk[s]) begin
      for (int c = 0; c < CELLS; c++) begin
        if (!rst_n || slot_clear[s]) begin
          arrival_bits[c] <= 1'b0;
        end else if (slot_set[s] && cell_hit[c]) begin
          arrival_bits[c] <= 1'b1;
        end
      end
    end

    always_ff @(posedge slot_clk[s]) begin
      for (int c = 0; c < CELLS; c++) begin
        if (slot_set[s] && cell_hit[c]) begin
          family_bits[c] <= accept_family;
        end
      end
    end

    assign arrival[s] = arrival_bits;
    assign family[s] = family_bits;
  end

  assign lookup_seen = arrival[lookup_slot][lookup_cell];

  // Write both halves after acceptance
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_first <= 1'b0;
      write_second <= 1'b0;
    end else begin
      write_first <= store & ~test_start;
      write_second <= write_first;
    end
  end

  always_ff @(posedge clk) begin
    if (store) begin
      write_cell <= accept_cell;
      write_slot <= accept_slot;
    end
  end

  assign write_addr = {write_cell[4:0], write_slot, write_second};
  assign write_data = write_second ? accept_data[127:64] : accept_data[63:0];

  always_comb begin
    for (int g = 0; g < TILES; g++) begin
      write_enable[g] = (write_first | write_second) && write_cell[6:5] == 2'(g);
    end
  end

endmodule
