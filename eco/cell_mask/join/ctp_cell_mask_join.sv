// Cell mask ECO on the frozen top

// The ports are the frozen top's registers and the two nets that the mask
// changes. The decode, the first record and the read-back select repeat the
// patched configuration registers and map over those registers, because the
// frozen netlist keeps no combinational net of them.
module ctp_cell_mask_join
  import ctp_pkg::*;
(
  input  logic                     clk,
  input  logic                     scan_en,
  input  logic                     core_rst_n,

  input  logic                     pin_valid,
  input  logic [1:0]               pin_type,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [71:0]              pin_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                     read_busy,

  input  logic                     merged_valid,
  input  logic [9:0]               merged_head,
  input  logic [7:0]               bank_count_0,
  input  logic [7:0]               bank_count_1,

  output logic                     masked,
  output logic [MASK_REG_BITS-1:0] mask_read
);

  // Register requests, as the configuration registers decode them
  logic       config_valid;
  logic       word_write;
  logic       word_broadcast;
  logic       word_coef;
  logic [7:0] word_addr;
  logic       register_write;
  logic       register_read;

  assign config_valid = core_rst_n & pin_valid & (pin_type == TYPE_CONFIG);
  assign word_write = pin_data[0];
  assign word_broadcast = pin_data[1];
  assign word_coef = pin_data[2];
  assign word_addr = pin_data[15:8];
  assign register_write = config_valid & ~word_coef & word_write;
  assign register_read = config_valid & ~word_coef & ~word_write & ~word_broadcast & ~read_busy;

  logic [MASK_REGS-1:0] mask_write;

  always_comb begin
    for (int index = 0; index < MASK_REGS; index++) begin
      mask_write[index] = register_write && word_addr == REG_CELL_MASK + 8'(index);
    end
  end

  // First record of a frame, from the record register and the bank counts
  // merged_head holds bits 63:54 of the merged record: type, cell and parity.
  logic       record_valid;
  logic [6:0] record_cell;
  logic       first_record;

  assign record_valid = merged_valid && merged_head[9:8] == REC_FIT;
  assign record_cell = merged_head[7:1];
  assign first_record = record_valid && (merged_head[0] ? bank_count_1 == '0 : bank_count_0 == '0);

  // Mask registers of the patched RTL
  logic [CELLS-1:0] shadow;

  ctp_cell_mask u_cell_mask (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .write(mask_write),
    .data(pin_data[71:24]),
    .copy(first_record),
    .record_cell(record_cell),
    .shadow(shadow),
    .masked(masked)
  );

  // Read-back, zero where the frozen answer already holds the value
  always_comb begin
    mask_read = '0;
    for (int index = 0; index < MASK_REGS; index++) begin
      if (register_read && word_addr == REG_CELL_MASK + 8'(index)) begin
        mask_read = MASK_REG_BITS'(shadow >> (MASK_REG_BITS * index));
      end
    end
  end

endmodule
