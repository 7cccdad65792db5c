// One sub-table: an 8-slot linear-probe window over four 128x64 macros, one
// request per cycle. A request is popped from the queue with its read address,
// its window is registered with older in-flight inserts already merged, and
// then it is decided against the insert of the cycle before. A miss writes the
// identifier into the first free or the oldest slot of the window.
//
// A request popped in cycle t has its read sampled at the end of t, its window
// registered at the end of t+1 and its decision made in t+2, and its insert is
// registered at the end of t+2 and written at the end of t+3. A read and a
// write of one word on the same edge return the old word, so the inserts of the
// requests popped in t-3, t-2 and t-1 are missing from the read data. In t+1
// the first two sit in the older and the insert registers and are merged into
// the window register; the third is decided in t+1 and is forwarded from the
// insert register inside the decide loop in t+2.
module fdu_subtable
  import fdu_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     rst_n,

  input  logic [EPOCH_BITS-1:0]    epoch,
  input  logic                     clear_start,
  output logic                     clear_busy,

  input  logic                     queue_write_first,
  input  logic                     queue_write_second,
  input  logic [ID_BITS-1:0]       entry_id [2],
  input  logic [REQ_TAG_BITS-1:0]  entry_tag [2],
  input  logic [BASE_BITS-1:0]     entry_base [2],
  output logic [2:0]               queue_count,

  input  logic                     reserve_ok,
  output logic                     issue,

  output logic                     verdict_valid,
  output logic                     verdict_survivor,
  output logic [ID_BITS-1:0]       verdict_id,
  output logic [REQ_TAG_BITS-1:0]  verdict_tag,

  output logic                     evict,
  output logic                     evict_current
);

  localparam int QUEUE_DEPTH = 4;
  localparam int PAIR_BITS = BASE_BITS;
  localparam int SHIFTS = 7;

  typedef struct packed {
    logic [EPOCH_BITS-1:0] epoch;
    logic                  valid;
    logic [ID_BITS-1:0]    id;
  } slot_t;

  // Local epoch copy
  logic [EPOCH_BITS-1:0] current_epoch;

  always_ff @(posedge core_clk) begin
    current_epoch <= epoch;
  end

  // Clear sweep
  logic                      sweep_active;
  logic [WORD_ADDR_BITS-1:0] sweep_address;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
      sweep_address <= '0;
    end else if (clear_start) begin
      sweep_active <= 1'b1;
      sweep_address <= '0;
    end else if (sweep_active) begin
      sweep_address <= sweep_address + 1'b1;
      if (&sweep_address) begin
        sweep_active <= 1'b0;
      end
    end
  end

  assign clear_busy = sweep_active && !(&sweep_address);

  // Request queue
  logic [ID_BITS-1:0]      queue_id [QUEUE_DEPTH];
  logic [REQ_TAG_BITS-1:0] queue_tag [QUEUE_DEPTH];
  logic [BASE_BITS-1:0]    queue_base [QUEUE_DEPTH];
  logic [1:0]              queue_write_pointer;
  logic [1:0]              queue_read_pointer;
  logic [1:0]              second_pointer;
  logic [1:0]              queue_written;

  assign issue = (queue_count != 3'd0) && reserve_ok && !sweep_active;
  assign second_pointer = queue_write_first ? queue_write_pointer + 2'd1 : queue_write_pointer;
  assign queue_written = 2'(queue_write_first) + 2'(queue_write_second);

  always_ff @(posedge core_clk) begin
    if (queue_write_first) begin
      queue_id[queue_write_pointer] <= entry_id[0];
      queue_tag[queue_write_pointer] <= entry_tag[0];
      queue_base[queue_write_pointer] <= entry_base[0];
    end
    if (queue_write_second) begin
      queue_id[second_pointer] <= entry_id[1];
      queue_tag[second_pointer] <= entry_tag[1];
      queue_base[second_pointer] <= entry_base[1];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      queue_write_pointer <= '0;
      queue_read_pointer <= '0;
      queue_count <= '0;
    end else begin
      queue_write_pointer <= queue_write_pointer + queue_written;
      queue_read_pointer <= queue_read_pointer + 2'(issue);
      queue_count <= queue_count + 3'(queue_written) - 3'(issue);
    end
  end

  // Read addresses
  logic [BASE_BITS-1:0]      head_base;
  logic [WORD_ADDR_BITS-1:0] base_word;
  logic [WORD_ADDR_BITS-1:0] next_word;
  logic [WORD_ADDR_BITS-1:0] read_address [MACROS];
  logic [WORD_BITS-1:0]      read_data [MACROS];

  assign head_base = queue_base[queue_read_pointer];
  assign base_word = head_base[BASE_BITS-1:2];
  assign next_word = base_word + 1'b1;

  always_comb begin
    for (int macro = 0; macro < MACROS; macro++) begin
      read_address[macro] = (macro < head_base[1:0]) ? next_word : base_word;
    end
  end

  // Read stage request
  logic                    read_valid;
  logic [ID_BITS-1:0]      read_id;
  logic [REQ_TAG_BITS-1:0] read_tag;
  logic [BASE_BITS-1:0]    read_base;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue;
    end
  end

  always_ff @(posedge core_clk) begin
    read_id <= queue_id[queue_read_pointer];
    read_tag <= queue_tag[queue_read_pointer];
    read_base <= head_base;
  end

  // Decide stage state
  logic                    decide_valid;
  logic [ID_BITS-1:0]      decide_id;
  logic [REQ_TAG_BITS-1:0] decide_tag;
  logic [BASE_BITS-1:0]    decide_base;
  logic [WINDOW_SLOTS-1:0] window_match;
  logic [WINDOW_SLOTS-1:0] window_valid;
  logic [EPOCH_BITS-1:0]   window_epoch [WINDOW_SLOTS];
  logic                    same_as_insert;
  logic [SHIFTS-1:0]       insert_shift;

  // Insert register and the insert before it
  logic                    insert_valid;
  logic [WINDOW_SLOTS-1:0] insert_choice;
  logic [BASE_BITS-1:0]    insert_base;
  logic [ID_BITS-1:0]      insert_id;
  logic [EPOCH_BITS-1:0]   insert_epoch;
  logic [PAIR_BITS-1:0]    write_pair;
  logic                    write_half;

  logic                    older_valid;
  logic [PAIR_BITS-1:0]    older_pair;
  logic                    older_half;
  logic [ID_BITS-1:0]      older_id;
  logic [EPOCH_BITS-1:0]   older_epoch;

  always_comb begin
    logic [1:0] pair_offset;
    pair_offset = '0;
    for (int slot = 0; slot < WINDOW_SLOTS; slot++) begin
      if (insert_choice[slot]) begin
        pair_offset = 2'(slot / 2);
      end
    end
    write_pair = insert_base + PAIR_BITS'(pair_offset);
    write_half = |(insert_choice & 8'b1010_1010);
  end

  // Window view with older inserts merged. Only the match against this
  // request, the valid bit and the epoch of each slot are registered.
  logic [WINDOW_SLOTS-1:0] merged_match;
  logic [WINDOW_SLOTS-1:0] merged_valid;
  logic [EPOCH_BITS-1:0]   merged_epoch [WINDOW_SLOTS];
  logic                    previous_same;
  logic [SHIFTS-1:0]       previous_shift;

  always_comb begin
    logic [PAIR_BITS-1:0]  insert_distance;
    logic [PAIR_BITS-1:0]  older_distance;
    logic [PAIR_BITS-1:0]  decide_distance;
    logic                  insert_same;
    logic                  older_same;
    logic [1:0]            window_pairs [MACROS];
    logic                  slot_match [MACROS][2];
    logic                  slot_valid [MACROS][2];
    logic [EPOCH_BITS-1:0] slot_epoch [MACROS][2];
    slot_t                 stored;
    logic                  by_insert;
    logic                  by_older;

    insert_distance = write_pair - read_base;
    older_distance = older_pair - read_base;
    insert_same = insert_id == read_id;
    older_same = older_id == read_id;

    for (int macro = 0; macro < MACROS; macro++) begin
      for (int half = 0; half < 2; half++) begin
        stored = read_data[macro][SLOT_BITS*half +: SLOT_BITS];
        by_insert = insert_valid && (insert_distance < 4) && (write_pair[1:0] == 2'(macro))
                    && (write_half == 1'(half));
        by_older = older_valid && (older_distance < 4) && (older_pair[1:0] == 2'(macro))
                   && (older_half == 1'(half));
        if (by_insert) begin
          slot_match[macro][half] = insert_same;
          slot_valid[macro][half] = 1'b1;
          slot_epoch[macro][half] = insert_epoch;
        end else if (by_older) begin
          slot_match[macro][half] = older_same;
          slot_valid[macro][half] = 1'b1;
          slot_epoch[macro][half] = older_epoch;
        end else begin
          slot_match[macro][half] = stored.valid && (stored.id == read_id);
          slot_valid[macro][half] = stored.valid;
          slot_epoch[macro][half] = stored.epoch;
        end
      end
    end

    // Rotate into probe order
    for (int pair = 0; pair < 4; pair++) begin
      window_pairs[pair] = read_base[1:0] + 2'(pair);
      for (int half = 0; half < 2; half++) begin
        merged_match[2*pair+half] = slot_match[window_pairs[pair]][half];
        merged_valid[2*pair+half] = slot_valid[window_pairs[pair]][half];
        merged_epoch[2*pair+half] = slot_epoch[window_pairs[pair]][half];
      end
    end

    // The request now being decided is the next insert. Its pair distance
    // from this request is kept one-hot from -3 to +3, all zero if farther.
    decide_distance = decide_base - read_base;
    previous_same = decide_id == read_id;
    for (int shift = 0; shift < SHIFTS; shift++) begin
      previous_shift[shift] = decide_distance == PAIR_BITS'(shift - 3);
    end
  end

  // Decide stage loads
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      decide_valid <= 1'b0;
    end else begin
      decide_valid <= read_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    decide_id <= read_id;
    decide_tag <= read_tag;
    decide_base <= read_base;
    window_match <= merged_match;
    window_valid <= merged_valid;
    window_epoch <= merged_epoch;
    same_as_insert <= previous_same;
    insert_shift <= previous_shift;
  end

  // Decide and forward. Both kept nets hold their names in the netlist, since a
  // metal-only change is to gate the insert enable with the all-current test.
  logic [WINDOW_SLOTS-1:0] forwarded;
  logic                    hit;
  (* keep *) logic         insert_enable;
  (* keep *) logic         window_all_current;
  logic [WINDOW_SLOTS-1:0] view_valid;
  logic [EPOCH_BITS-1:0]   view_age [WINDOW_SLOTS];
  logic [WINDOW_SLOTS-1:0] free_slots;
  logic [WINDOW_SLOTS-1:0] age_slots [4];
  logic [WINDOW_SLOTS-1:0] candidates;
  logic [WINDOW_SLOTS-1:0] choice;

  // An insert at pair distance d lands on window slot choice + 2d
  always_comb begin
    forwarded = '0;
    for (int slot = 0; slot < WINDOW_SLOTS; slot++) begin
      for (int shift = 0; shift < SHIFTS; shift++) begin
        if (slot - 2 * (shift - 3) >= 0 && slot - 2 * (shift - 3) < WINDOW_SLOTS) begin
          forwarded[slot] = forwarded[slot]
                            | (insert_shift[shift] & insert_choice[slot-2*(shift-3)]);
        end
      end
    end
    forwarded = forwarded & {WINDOW_SLOTS{insert_valid}};
  end

  assign hit = (insert_valid && same_as_insert) || |(window_match & ~forwarded);
  assign insert_enable = decide_valid && !hit;

  always_comb begin
    for (int slot = 0; slot < WINDOW_SLOTS; slot++) begin
      view_valid[slot] = window_valid[slot] | forwarded[slot];
      view_age[slot] = current_epoch - (forwarded[slot] ? insert_epoch : window_epoch[slot]);
      for (int age = 0; age < 4; age++) begin
        age_slots[age][slot] = view_valid[slot] && (view_age[slot] == 2'(age));
      end
    end
    free_slots = ~view_valid;
  end

  assign window_all_current = &age_slots[0];

  always_comb begin
    if (|free_slots) begin
      candidates = free_slots;
    end else if (|age_slots[3]) begin
      candidates = age_slots[3];
    end else if (|age_slots[2]) begin
      candidates = age_slots[2];
    end else if (|age_slots[1]) begin
      candidates = age_slots[1];
    end else begin
      candidates = age_slots[0];
    end
    choice = candidates & (~candidates + 1'b1);
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      insert_valid <= 1'b0;
      older_valid <= 1'b0;
      evict <= 1'b0;
      evict_current <= 1'b0;
    end else begin
      insert_valid <= insert_enable;
      older_valid <= insert_valid;
      evict <= insert_enable && !(|free_slots);
      evict_current <= insert_enable && window_all_current;
    end
  end

  always_ff @(posedge core_clk) begin
    insert_choice <= choice;
    insert_base <= decide_base;
    insert_id <= decide_id;
    insert_epoch <= current_epoch;
    older_pair <= write_pair;
    older_half <= write_half;
    older_id <= insert_id;
    older_epoch <= insert_epoch;
  end

  // Verdict
  assign verdict_valid = decide_valid;
  assign verdict_survivor = !hit;
  assign verdict_id = decide_id;
  assign verdict_tag = decide_tag;

  // Macro write port, shared by the four macros
  slot_t                     write_slot;
  logic [SLOT_BITS-1:0]      write_slot_data;
  logic [WORD_BITS-1:0]      write_data;
  logic [WORD_BITS-1:0]      write_mask;
  logic [WORD_ADDR_BITS-1:0] write_address;
  logic [MACROS-1:0]         write_enable;

  assign write_slot = '{epoch: insert_epoch, valid: 1'b1, id: insert_id};
  assign write_slot_data = sweep_active ? '0 : write_slot;
  assign write_data = {write_slot_data, write_slot_data};
  assign write_address = sweep_active ? sweep_address : write_pair[PAIR_BITS-1:2];

  always_comb begin
    if (sweep_active) begin
      write_mask = '1;
    end else if (write_half) begin
      write_mask = {{SLOT_BITS{1'b1}}, {SLOT_BITS{1'b0}}};
    end else begin
      write_mask = {{SLOT_BITS{1'b0}}, {SLOT_BITS{1'b1}}};
    end
    for (int macro = 0; macro < MACROS; macro++) begin
      write_enable[macro] = sweep_active || (insert_valid && (write_pair[1:0] == 2'(macro)));
    end
  end

  // Macros
  for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
    fdu_sram_128x64_2p u_sram (
      .clk           (core_clk),
      .read_enable   (issue),
      .read_address  (read_address[macro]),
      .read_data     (read_data[macro]),
      .write_enable  (write_enable[macro]),
      .write_address (write_address),
      .write_data    (write_data),
      .write_mask    (write_mask)
    );
  end

endmodule
