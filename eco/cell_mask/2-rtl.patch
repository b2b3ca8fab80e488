diff -ruN a/rtl/ctp_cell_map.sv b/rtl/ctp_cell_map.sv
--- a/rtl/ctp_cell_map.sv
+++ b/rtl/ctp_cell_map.sv
@@ -19,6 +19,10 @@
   output logic [RINGS*RING_THRESHOLD_BITS-1:0]  ring_shadow,
   output logic [PAIR_THRESHOLD_BITS-1:0]        pair_shadow,
 
+  input  logic [MASK_REGS-1:0]                  mask_write,
+  input  logic [MASK_REG_BITS-1:0]              mask_data,
+  output logic [CELLS-1:0]                      mask_shadow,
+
   input  logic                                  aligned,
   input  logic [10:0]                           frame_cycle,
   input  logic [15:0]                           frame_number,
@@ -151,6 +155,21 @@
     assign bank_pair_threshold[bank*PAIR_THRESHOLD_BITS +: PAIR_THRESHOLD_BITS] = value;
   end
 
+  // Cell mask, copied with the thresholds
+  logic masked;
+
+  ctp_cell_mask u_cell_mask (
+    .clk(clk),
+    .rst_n(rst_n),
+    .scan_en(scan_en),
+    .write(mask_write),
+    .data(mask_data),
+    .copy(first_record),
+    .record_cell(record_cell),
+    .shadow(mask_shadow),
+    .masked(masked)
+  );
+
   // Hit decision
   // The first record of a frame is decided with the shadow set that it
   // copies, so one frame never mixes two threshold sets.
@@ -166,7 +185,7 @@
     end
   end
 
-  assign hit = !write_flagged && record_energy >= threshold;
+  assign hit = !masked && !write_flagged && record_energy >= threshold;
 
   // Store the energy only for hits, since the network sums hit energies alone.
   assign entry_data = {hit, hit ? record_energy : ENERGY_BITS'(0)};
diff -ruN a/rtl/ctp_cell_mask.sv b/rtl/ctp_cell_mask.sv
--- a/rtl/ctp_cell_mask.sv
+++ b/rtl/ctp_cell_mask.sv
@@ -0,0 +1,71 @@
+// Cell mask registers
+
+module ctp_cell_mask
+  import ctp_pkg::*;
+(
+  input  logic                     clk,
+  input  logic                     rst_n,
+  input  logic                     scan_en,
+
+  input  logic [MASK_REGS-1:0]     write,
+  input  logic [MASK_REG_BITS-1:0] data,
+
+  input  logic                     copy,
+  input  logic [6:0]               record_cell,
+
+  output logic [CELLS-1:0]         shadow,
+  output logic                     masked
+);
+
+  // Shadow registers, one clock gate each
+  // The last register holds only the cells above 96, so its upper bits do
+  // not exist and read 0.
+  for (genvar index = 0; index < MASK_REGS; index++) begin : g_shadow
+    localparam int LOW = MASK_REG_BITS * index;
+    localparam int BITS = CELLS - LOW < MASK_REG_BITS ? CELLS - LOW : MASK_REG_BITS;
+
+    logic            gated_clk;
+    logic [BITS-1:0] value;
+
+    ctp_clock_gate u_gate (
+      .clk(clk),
+      .enable(write[index] | ~rst_n),
+      .scan_en(scan_en),
+      .gated_clk(gated_clk)
+    );
+
+    always_ff @(posedge gated_clk) begin
+      if (!rst_n) begin
+        value <= '0;
+      end else begin
+        value <= data[BITS-1:0];
+      end
+    end
+
+    assign shadow[LOW +: BITS] = value;
+  end
+
+  // Active mask, copied at the first record of a frame
+  logic             active_clk;
+  logic [CELLS-1:0] active;
+
+  ctp_clock_gate u_active_gate (
+    .clk(clk),
+    .enable(copy | ~rst_n),
+    .scan_en(scan_en),
+    .gated_clk(active_clk)
+  );
+
+  always_ff @(posedge active_clk) begin
+    if (!rst_n) begin
+      active <= '0;
+    end else begin
+      active <= shadow;
+    end
+  end
+
+  // The first record is decided with the shadow that it copies, as the
+  // thresholds are.
+  assign masked = copy ? shadow[record_cell] : active[record_cell];
+
+endmodule
diff -ruN a/rtl/ctp_cfg_regs.sv b/rtl/ctp_cfg_regs.sv
--- a/rtl/ctp_cfg_regs.sv
+++ b/rtl/ctp_cfg_regs.sv
@@ -24,11 +24,14 @@
   input  logic [1:0]                            bank_complete,
   input  logic [RINGS*RING_THRESHOLD_BITS-1:0]  ring_shadow,
   input  logic [PAIR_THRESHOLD_BITS-1:0]        pair_shadow,
+  input  logic [CELLS-1:0]                      mask_shadow,
 
   output logic                                  run,
   output logic                                  threshold_write,
   output logic [3:0]                            threshold_index,
   output logic [PAIR_THRESHOLD_BITS-1:0]        threshold_data,
+  output logic [MASK_REGS-1:0]                  mask_write,
+  output logic [MASK_REG_BITS-1:0]              mask_data,
 
   output logic                                  answer_valid,
   output logic [63:0]                           answer_data,
@@ -118,6 +121,15 @@
   assign threshold_index = 4'(word_addr - REG_RING_THRESHOLD);
   assign threshold_data = word_data[PAIR_THRESHOLD_BITS-1:0];
 
+  // Cell mask writes to the shadows in the map
+  always_comb begin
+    for (int index = 0; index < MASK_REGS; index++) begin
+      mask_write[index] = register_write && word_addr == REG_CELL_MASK + 8'(index);
+    end
+  end
+
+  assign mask_data = word_data;
+
   // Error counters
   logic [ERRORS-1:0]   error_event;
   logic [ERRORS-1:0]   error_clear;
@@ -165,6 +177,11 @@
     if (word_addr == REG_STATUS) begin
       read_value = 48'(status);
     end
+    for (int index = 0; index < MASK_REGS; index++) begin
+      if (word_addr == REG_CELL_MASK + 8'(index)) begin
+        read_value = 48'(mask_shadow >> (MASK_REG_BITS * index));
+      end
+    end
     for (int i = 0; i < ERRORS; i++) begin
       if (word_addr == ERROR_ADDR[i]) begin
         read_value = 48'(error_count[i]);
diff -ruN a/rtl/ctp_pkg.sv b/rtl/ctp_pkg.sv
--- a/rtl/ctp_pkg.sv
+++ b/rtl/ctp_pkg.sv
@@ -61,6 +61,7 @@
   localparam logic [7:0] REG_RING_THRESHOLD = 8'h01;
   localparam logic [7:0] REG_PAIR_THRESHOLD = 8'h09;
   localparam logic [7:0] REG_STATUS = 8'h0A;
+  localparam logic [7:0] REG_CELL_MASK = 8'h0B;
   localparam logic [7:0] REG_ERR_ALIGN = 8'h10;
   localparam logic [7:0] REG_ERR_SPACING = 8'h11;
   localparam logic [7:0] REG_ERR_DUPLICATE = 8'h12;
@@ -74,5 +75,7 @@
   localparam int SECTOR_BITS = 20;
   localparam int TOTAL_BITS = 25;
   localparam int ERR_BITS = 16;
+  localparam int MASK_REGS = 3;
+  localparam int MASK_REG_BITS = 48;
 
 endpackage
diff -ruN a/rtl/ctp_top.sv b/rtl/ctp_top.sv
--- a/rtl/ctp_top.sv
+++ b/rtl/ctp_top.sv
@@ -95,6 +95,9 @@
   logic                                 threshold_write;
   logic [3:0]                           threshold_index;
   logic [PAIR_THRESHOLD_BITS-1:0]       threshold_data;
+  logic [CELLS-1:0]                     mask_shadow;
+  logic [MASK_REGS-1:0]                 mask_write;
+  logic [MASK_REG_BITS-1:0]             mask_data;
   logic                                 register_answer_valid;
   logic [63:0]                          register_answer_data;
   logic                                 answer_taken;
@@ -123,10 +126,13 @@
     .bank_complete(bank_complete),
     .ring_shadow(ring_shadow),
     .pair_shadow(pair_shadow),
+    .mask_shadow(mask_shadow),
     .run(run),
     .threshold_write(threshold_write),
     .threshold_index(threshold_index),
     .threshold_data(threshold_data),
+    .mask_write(mask_write),
+    .mask_data(mask_data),
     .answer_valid(register_answer_valid),
     .answer_data(register_answer_data),
     .answer_taken(answer_taken),
@@ -272,6 +278,9 @@
     .threshold_data(threshold_data),
     .ring_shadow(ring_shadow),
     .pair_shadow(pair_shadow),
+    .mask_write(mask_write),
+    .mask_data(mask_data),
+    .mask_shadow(mask_shadow),
     .aligned(aligned),
     .frame_cycle(frame_cycle),
     .frame_number(frame_number),
