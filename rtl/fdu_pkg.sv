// Shared sizes, the hash matrix and the register map
package fdu_pkg;

  // Sizing parameter: sub-tables per slice, 2 to 4
  parameter int SUBTABLES = 4;

  // Ingress and egress beats
  parameter int LANES = 16;
  parameter int LANE_BITS = 32;
  parameter int ID_BITS = 29;
  parameter int COUNT_BITS = 5;
  parameter int LANE_INDEX_BITS = 4;

  // Slices and beat tags
  parameter int SLICES = 8;
  parameter int SLICE_BITS = 3;
  parameter int TAGS = 20;
  parameter int TAG_BITS = 5;
  parameter int REQ_TAG_BITS = TAG_BITS + LANE_INDEX_BITS;
  parameter int PORTS = 2;
  parameter int CREDITS = 12;

  // Sub-table geometry
  parameter int SUBTABLE_BITS = (SUBTABLES > 2) ? 2 : 1;
  parameter int SLOTS = 1024;
  parameter int WINDOW_SLOTS = 8;
  parameter int BASE_BITS = 9;
  parameter int MACROS = 4;
  parameter int WORDS = 128;
  parameter int WORD_ADDR_BITS = 7;
  parameter int WORD_BITS = 64;
  parameter int SLOT_BITS = 32;
  parameter int EPOCH_BITS = 2;
  parameter int EVENT_BITS = $clog2(SUBTABLES + 1);

  // Slot layout: identifier in [28:0], valid in [29], epoch in [31:30]
  parameter int SLOT_VALID = 29;
  parameter int SLOT_EPOCH_LSB = 30;

  // Hash outputs: slice [2:0], sub-table [4:3], base pair [13:5]
  parameter int HASH_BITS = 14;
  parameter logic [ID_BITS-1:0] HASH_MASK [HASH_BITS] = '{
    29'h17903b25, 29'h126c79c4, 29'h0d0fc2e1, 29'h086586af,
    29'h0ec18b36, 29'h17aa6960, 29'h1c553329, 29'h02e992bc,
    29'h01fc544b, 29'h16697cc0, 29'h02b05a7e, 29'h1883d0dd,
    29'h0eabc509, 29'h0572358b
  };

  function automatic logic [HASH_BITS-1:0] hash(input logic [ID_BITS-1:0] id);
    logic [HASH_BITS-1:0] result;
    for (int bit_index = 0; bit_index < HASH_BITS; bit_index++) begin
      result[bit_index] = ^(id & HASH_MASK[bit_index]);
    end
    return result;
  endfunction

  function automatic logic [SLICE_BITS-1:0] hash_slice(input logic [ID_BITS-1:0] id);
    logic [HASH_BITS-1:0] h;
    h = hash(id);
    return h[2:0];
  endfunction

  function automatic logic [SUBTABLE_BITS-1:0] hash_subtable(input logic [ID_BITS-1:0] id);
    logic [HASH_BITS-1:0] h;
    h = hash(id);
    return SUBTABLE_BITS'(h[4:3] % SUBTABLES);
  endfunction

  function automatic logic [BASE_BITS-1:0] hash_base(input logic [ID_BITS-1:0] id);
    logic [HASH_BITS-1:0] h;
    h = hash(id);
    return h[13:5];
  endfunction

  // Register map, byte addresses
  parameter logic [11:0] REG_ID = 12'h000;
  parameter logic [11:0] REG_CONTROL = 12'h004;
  parameter logic [11:0] REG_STATUS = 12'h008;
  parameter logic [11:0] REG_EPOCH = 12'h00c;
  parameter logic [11:0] REG_COUNTERS = 12'h010;
  parameter int COUNTERS = 7;
  parameter logic [31:0] ID_VALUE = 32'h4644_5541;

endpackage
