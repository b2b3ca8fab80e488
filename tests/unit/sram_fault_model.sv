// SRAM models with planted faults

`timescale 1ns/1ps

package sram_fault_pkg;

  typedef enum int {
    FAULT_STUCK_CELL,
    FAULT_TRANSITION,
    FAULT_DECODER,
    FAULT_RETENTION,
    FAULT_COUPLING,
    FAULT_STUCK_PIN
  } fault_kind_e;

  typedef enum int {
    PIN_ADDR,
    PIN_DIN,
    PIN_MEN,
    PIN_WEN,
    PIN_REN
  } pin_e;

  // A fault applies to every macro whose instance path contains where.
  typedef struct {
    string       where;
    fault_kind_e kind;
    int          address;
    int          other;
    bit          other_only;
    int          bit_index;
    bit          value;
    pin_e        pin;
    int          cycles;
  } fault_t;

  fault_t faults [$];
  int     generation = 0;

  function automatic void clear();
    faults.delete();
    generation++;
  endfunction

  function automatic void add(fault_t fault);
    faults.push_back(fault);
    generation++;
  endfunction

  function automatic fault_t blank(string where, fault_kind_e kind);
    fault_t fault;
    fault.where = where;
    fault.kind = kind;
    fault.address = 0;
    fault.other = 0;
    fault.other_only = 0;
    fault.bit_index = 0;
    fault.value = 0;
    fault.pin = PIN_ADDR;
    fault.cycles = 0;
    return fault;
  endfunction

  // Bit bit_index of word address always holds value.
  function automatic void stuck_cell(string where, int address, int bit_index, bit value);
    fault_t fault;
    fault = blank(where, FAULT_STUCK_CELL);
    fault.address = address;
    fault.bit_index = bit_index;
    fault.value = value;
    add(fault);
  endfunction

  // Bit bit_index of word address cannot change to value once it holds the other one.
  function automatic void transition(string where, int address, int bit_index, bit value);
    fault_t fault;
    fault = blank(where, FAULT_TRANSITION);
    fault.address = address;
    fault.bit_index = bit_index;
    fault.value = value;
    add(fault);
  endfunction

  // Address reaches word other as well, and a read returns both words ANDed.
  // With other_only set it reaches word other in place of its own.
  function automatic void decoder(string where, int address, int other, bit other_only);
    fault_t fault;
    fault = blank(where, FAULT_DECODER);
    fault.address = address;
    fault.other = other;
    fault.other_only = other_only;
    add(fault);
  endfunction

  // Bit bit_index of word address falls to value once the word has gone more than
  // cycles clock edges without a write.
  function automatic void retention(string where, int address, int bit_index, bit value,
                                    int cycles);
    fault_t fault;
    fault = blank(where, FAULT_RETENTION);
    fault.address = address;
    fault.bit_index = bit_index;
    fault.value = value;
    fault.cycles = cycles;
    add(fault);
  endfunction

  // A write that changes bit bit_index of word address to value also sets that bit of
  // word other to value.
  function automatic void coupling(string where, int address, int other, int bit_index, bit value);
    fault_t fault;
    fault = blank(where, FAULT_COUPLING);
    fault.address = address;
    fault.other = other;
    fault.bit_index = bit_index;
    fault.value = value;
    add(fault);
  endfunction

  // A functional pin in front of the BIST multiplexer is stuck at value.
  function automatic void stuck_pin(string where, pin_e pin, int bit_index, bit value);
    fault_t fault;
    fault = blank(where, FAULT_STUCK_PIN);
    fault.pin = pin;
    fault.bit_index = bit_index;
    fault.value = value;
    add(fault);
  endfunction

  function automatic string pin_name(fault_t fault);
    case (fault.pin)
      PIN_ADDR: return $sformatf("A_ADDR[%0d]", fault.bit_index);
      PIN_DIN: return $sformatf("A_DIN[%0d]", fault.bit_index);
      PIN_MEN: return "A_MEN";
      PIN_WEN: return "A_WEN";
      default: return "A_REN";
    endcase
  endfunction

  function automatic string describe(fault_t fault);
    case (fault.kind)
      FAULT_STUCK_CELL:
        return $sformatf("%s word 0x%02h bit %0d stuck at %0d", fault.where, fault.address,
                         fault.bit_index, fault.value);
      FAULT_TRANSITION:
        return $sformatf("%s word 0x%02h bit %0d never changes to %0d", fault.where,
                         fault.address, fault.bit_index, fault.value);
      FAULT_DECODER: begin
        if (fault.other_only) begin
          return $sformatf("%s address 0x%02h reaches word 0x%02h only", fault.where,
                           fault.address, fault.other);
        end
        return $sformatf("%s address 0x%02h reaches word 0x%02h as well", fault.where,
                         fault.address, fault.other);
      end
      FAULT_RETENTION:
        return $sformatf("%s word 0x%02h bit %0d falls to %0d after %0d cycles", fault.where,
                         fault.address, fault.bit_index, fault.value, fault.cycles);
      FAULT_COUPLING:
        return $sformatf("%s word 0x%02h bit %0d changing to %0d also sets it in word 0x%02h",
                         fault.where, fault.address, fault.bit_index, fault.value, fault.other);
      default:
        return $sformatf("%s pin %s stuck at %0d", fault.where, pin_name(fault), fault.value);
    endcase
  endfunction

  function automatic bit contains(string text, string part);
    if (part.len() == 0 || part.len() > text.len()) begin
      return 0;
    end
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1;
      end
    end
    return 0;
  endfunction

endpackage


module sram_fault_core #(
  parameter int DATA_BITS = 48,
  parameter int ADDR_BITS = 8
) (
  input  logic                 A_CLK,
  input  logic                 A_MEN,
  input  logic                 A_WEN,
  input  logic                 A_REN,
  input  logic [ADDR_BITS-1:0] A_ADDR,
  input  logic [DATA_BITS-1:0] A_DIN,
  input  logic                 A_DLY,
  output logic [DATA_BITS-1:0] A_DOUT,
  input  logic [DATA_BITS-1:0] A_BM,
  input  logic                 A_BIST_CLK,
  input  logic                 A_BIST_EN,
  input  logic                 A_BIST_MEN,
  input  logic                 A_BIST_WEN,
  input  logic                 A_BIST_REN,
  input  logic [ADDR_BITS-1:0] A_BIST_ADDR,
  input  logic [DATA_BITS-1:0] A_BIST_DIN,
  input  logic [DATA_BITS-1:0] A_BIST_BM
);

  import sram_fault_pkg::*;

  localparam int WORDS = 1 << ADDR_BITS;

  logic [DATA_BITS-1:0] memory [WORDS];
  logic [DATA_BITS-1:0] read_register;
  longint               last_write [WORDS];
  longint               edges = 0;

  string                path;
  int                   generation_seen = -1;
  fault_t               own [$];

  // Stuck functional pins as masks
  logic [ADDR_BITS-1:0] addr_keep = '1;
  logic [ADDR_BITS-1:0] addr_set = '0;
  logic [DATA_BITS-1:0] din_keep = '1;
  logic [DATA_BITS-1:0] din_set = '0;
  logic [2:0]           control_keep = '1;
  logic [2:0]           control_set = '0;

  initial begin
    path = $sformatf("%m");
    for (int a = 0; a < WORDS; a++) begin
      last_write[a] = 0;
    end
  end

  // Take this macro's faults from the list whenever it changes
  always begin
    wait (generation_seen != generation);
    generation_seen = generation;
    own.delete();
    addr_keep = '1;
    addr_set = '0;
    din_keep = '1;
    din_set = '0;
    control_keep = '1;
    control_set = '0;
    foreach (faults[i]) begin
      if (contains(path, faults[i].where)) begin
        own.push_back(faults[i]);
        $display("%s: %s", path, describe(faults[i]));
        if (faults[i].kind == FAULT_STUCK_PIN) begin
          case (faults[i].pin)
            PIN_ADDR: begin
              addr_keep[faults[i].bit_index] = 1'b0;
              addr_set[faults[i].bit_index] = faults[i].value;
            end
            PIN_DIN: begin
              din_keep[faults[i].bit_index] = 1'b0;
              din_set[faults[i].bit_index] = faults[i].value;
            end
            PIN_MEN: begin
              control_keep[2] = 1'b0;
              control_set[2] = faults[i].value;
            end
            PIN_WEN: begin
              control_keep[1] = 1'b0;
              control_set[1] = faults[i].value;
            end
            default: begin
              control_keep[0] = 1'b0;
              control_set[0] = faults[i].value;
            end
          endcase
        end
      end
    end
  end

  // Functional pins after their faults
  logic [ADDR_BITS-1:0] pin_addr;
  logic [DATA_BITS-1:0] pin_din;
  logic [2:0]           pin_control;

  assign pin_addr = (A_ADDR & addr_keep) | addr_set;
  assign pin_din = (A_DIN & din_keep) | din_set;
  assign pin_control = ({A_MEN, A_WEN, A_REN} & control_keep) | control_set;

  // BIST multiplexer, in front of the array and behind the functional pins
  logic [ADDR_BITS-1:0] mux_addr;
  logic [DATA_BITS-1:0] mux_din;
  logic [DATA_BITS-1:0] mux_mask;
  logic                 mux_men;
  logic                 mux_wen;
  logic                 mux_ren;
  logic                 mux_clk;

  assign mux_addr = A_BIST_EN ? A_BIST_ADDR : pin_addr;
  assign mux_din = A_BIST_EN ? A_BIST_DIN : pin_din;
  assign mux_mask = A_BIST_EN ? A_BIST_BM : A_BM;
  assign mux_men = A_BIST_EN ? A_BIST_MEN : pin_control[2];
  assign mux_wen = A_BIST_EN ? A_BIST_WEN : pin_control[1];
  assign mux_ren = A_BIST_EN ? A_BIST_REN : pin_control[0];
  assign mux_clk = A_BIST_EN ? A_BIST_CLK : A_CLK;

  // Words that one address reaches
  function automatic void reached(int address, output int words [$]);
    bit own_word;
    own_word = 1;
    words.delete();
    foreach (own[i]) begin
      if (own[i].kind == FAULT_DECODER && own[i].address == address) begin
        words.push_back(own[i].other);
        if (own[i].other_only) begin
          own_word = 0;
        end
      end
    end
    if (own_word) begin
      words.push_front(address);
    end
  endfunction

  // Read one word of the array with its cell faults
  function automatic logic [DATA_BITS-1:0] read_word(int word);
    logic [DATA_BITS-1:0] value;
    value = memory[word];
    foreach (own[i]) begin
      if (own[i].address != word) begin
        continue;
      end
      if (own[i].kind == FAULT_RETENTION && edges - last_write[word] > longint'(own[i].cycles)) begin
        value[own[i].bit_index] = own[i].value;
        memory[word][own[i].bit_index] = own[i].value;
      end
      if (own[i].kind == FAULT_STUCK_CELL) begin
        value[own[i].bit_index] = own[i].value;
      end
    end
    return value;
  endfunction

  // Write one word of the array with its cell faults
  function automatic void write_word(int word, logic [DATA_BITS-1:0] data, logic [DATA_BITS-1:0] mask);
    logic [DATA_BITS-1:0] old;
    logic [DATA_BITS-1:0] value;
    old = memory[word];
    value = (old & ~mask) | (data & mask);
    foreach (own[i]) begin
      if (own[i].address != word) begin
        continue;
      end
      if (own[i].kind == FAULT_TRANSITION && old[own[i].bit_index] === !own[i].value) begin
        value[own[i].bit_index] = !own[i].value;
      end
      if (own[i].kind == FAULT_STUCK_CELL) begin
        value[own[i].bit_index] = own[i].value;
      end
    end
    memory[word] = value;
    last_write[word] = edges;

    // Couple the change into the victim words
    foreach (own[i]) begin
      if (own[i].kind == FAULT_COUPLING && own[i].address == word
          && old[own[i].bit_index] !== own[i].value && value[own[i].bit_index] === own[i].value) begin
        memory[own[i].other][own[i].bit_index] = own[i].value;
      end
    end
  endfunction

  // Array access
  // An unknown address writes nothing and reads unknown, as in the kit's model.
  always @(posedge mux_clk) begin
    int words [$];
    logic [DATA_BITS-1:0] value;
    edges++;
    if (mux_men === 1'b1 && (mux_wen === 1'b1 || mux_ren === 1'b1)) begin
      if ($isunknown(mux_addr)) begin
        value = 'x;
      end else begin
        reached(int'(mux_addr), words);
        if (mux_wen === 1'b1) begin
          foreach (words[i]) begin
            write_word(words[i], mux_din, mux_mask);
          end
        end
        value = '1;
        foreach (words[i]) begin
          value &= read_word(words[i]);
        end
      end
      if (mux_ren === 1'b1) begin
        read_register <= value;
      end
    end
  end

  assign A_DOUT = read_register;

endmodule


module RM_IHPSG13_1P_256x48_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [47:0] A_DIN,
  input  logic        A_DLY,
  output logic [47:0] A_DOUT,
  input  logic [47:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [47:0] A_BIST_DIN,
  input  logic [47:0] A_BIST_BM
);

  sram_fault_core #(
    .DATA_BITS(48),
    .ADDR_BITS(8)
  ) u_core (.*);

endmodule


module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  sram_fault_core #(
    .DATA_BITS(64),
    .ADDR_BITS(8)
  ) u_core (.*);

endmodule
