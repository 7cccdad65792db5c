// Lane pool, slice credits, grants and the request crossbar
// A beat from the ingress takes a free beat slot of the pool, one entry per
// lane, and every lane that is not a duplicate waits there for its slice. Each
// cycle a slice is granted the two oldest waiting entries in (beat, lane)
// order for which it has credit, and the grant is registered per entry. In
// the next cycle the crossbar muxes the granted identifiers and tags into the
// request registers, which drive the slice ports.
module fdu_allocator
  import fdu_pkg::*;
(
  input  logic                                 core_clk,
  input  logic                                 core_rst_n,

  input  logic                                 beat_valid,
  output logic                                 pool_ready,
  input  logic [LANES*ID_BITS-1:0]             beat_id,
  input  logic [LANES*SLICE_BITS-1:0]          beat_slice,
  input  logic [LANES-1:0]                     beat_duplicate,
  input  logic [TAG_BITS-1:0]                  beat_tag,

  output logic [SLICES*PORTS-1:0]              req_valid,
  output logic [SLICES*PORTS*ID_BITS-1:0]      req_id,
  output logic [SLICES*PORTS*REQ_TAG_BITS-1:0] req_tag,
  input  logic [SLICES*PORTS-1:0]              req_credit,

  output logic                                 evt_credit_hold
);

  localparam int BEAT_SLOTS = 4;
  localparam int CREDIT_BITS = $clog2(CREDITS + 1);

  // Beat slots
  logic [LANES-1:0]      pending [BEAT_SLOTS];
  logic [BEAT_SLOTS-1:0] slot_free;
  logic [BEAT_SLOTS-1:0] slot_write;

  always_comb begin
    for (int slot = 0; slot < BEAT_SLOTS; slot++) begin
      slot_free[slot] = ~|pending[slot];
    end
  end

  // First free slot takes the beat
  always_comb begin
    logic taken;
    taken = 1'b0;
    for (int slot = 0; slot < BEAT_SLOTS; slot++) begin
      slot_write[slot] = beat_valid & slot_free[slot] & !taken;
      taken = taken | slot_free[slot];
    end
  end

  assign pool_ready = |slot_free;

  // Slot contents
  // The slice is kept one-hot to take the decoder out of the grant path.
  logic [ID_BITS-1:0]    entry_id [BEAT_SLOTS][LANES];
  logic [SLICES-1:0]     entry_slice [BEAT_SLOTS][LANES];
  logic [TAG_BITS-1:0]   slot_tag [BEAT_SLOTS];

  always_ff @(posedge core_clk) begin
    for (int slot = 0; slot < BEAT_SLOTS; slot++) begin
      if (slot_write[slot]) begin
        slot_tag[slot] <= beat_tag;
        for (int lane = 0; lane < LANES; lane++) begin
          entry_id[slot][lane] <= beat_id[ID_BITS*lane +: ID_BITS];
          entry_slice[slot][lane] <= SLICES'(1) << beat_slice[SLICE_BITS*lane +: SLICE_BITS];
        end
      end
    end
  end

  // Slot age
  // older[j][k] for j < k is 1 when slot j holds the older beat. A written
  // slot becomes the youngest. Free slots have no pending entry, so their
  // order never matters and the bits need no reset.
  logic older [BEAT_SLOTS][BEAT_SLOTS];

  always_ff @(posedge core_clk) begin
    for (int first = 0; first < BEAT_SLOTS; first++) begin
      for (int second = first + 1; second < BEAT_SLOTS; second++) begin
        if (slot_write[second]) begin
          older[first][second] <= 1'b1;
        end else if (slot_write[first]) begin
          older[first][second] <= 1'b0;
        end
      end
    end
  end

  function automatic logic is_older(input int slot, input int other);
    if (slot < other) begin
      return older[slot][other];
    end
    return !older[other][slot];
  endfunction

  // Requests per slice
  logic [LANES-1:0] slice_match [SLICES][BEAT_SLOTS];
  logic [LANES-1:0] candidate [SLICES][BEAT_SLOTS];

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int slot = 0; slot < BEAT_SLOTS; slot++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          slice_match[slice][slot][lane] = entry_slice[slot][lane][slice];
        end
        candidate[slice][slot] = slice_match[slice][slot] & pending[slot];
      end
    end
  end

  // Credits
  // The count drops one cycle after a grant, so the grants registered in the
  // cycle before are taken off it here.
  logic [CREDIT_BITS-1:0] credit [SLICES];
  logic [PORTS-1:0]       grant_valid [SLICES];
  logic [SLICES-1:0]      credit_one;
  logic [SLICES-1:0]      credit_two;

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      logic [CREDIT_BITS-1:0] outstanding;
      outstanding = CREDIT_BITS'(grant_valid[slice][0]) + CREDIT_BITS'(grant_valid[slice][1]);
      credit_one[slice] = credit[slice] > outstanding;
      credit_two[slice] = credit[slice] > outstanding + 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      if (!core_rst_n) begin
        credit[slice] <= CREDIT_BITS'(CREDITS);
      end else begin
        credit[slice] <= credit[slice]
                       - CREDIT_BITS'(grant_valid[slice][0]) - CREDIT_BITS'(grant_valid[slice][1])
                       + CREDIT_BITS'(req_credit[PORTS*slice]) + CREDIT_BITS'(req_credit[PORTS*slice+1]);
      end
    end
  end

  // Rank of every request within its slot
  logic [LANES-1:0]      none_below [SLICES][BEAT_SLOTS];
  logic [LANES-1:0]      one_below [SLICES][BEAT_SLOTS];
  logic [BEAT_SLOTS-1:0] slot_none [SLICES];
  logic [BEAT_SLOTS-1:0] slot_one [SLICES];

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice_rank
    for (genvar slot = 0; slot < BEAT_SLOTS; slot++) begin : g_slot_rank
      fdu_request_rank #(
        .WIDTH (LANES)
      ) u_rank (
        .request    (candidate[slice][slot]),
        .none_below (none_below[slice][slot]),
        .one_below  (one_below[slice][slot]),
        .none_total (slot_none[slice][slot]),
        .one_total  (slot_one[slice][slot])
      );
    end
  end

  // Requests in older slots
  logic [BEAT_SLOTS-1:0] none_older [SLICES];
  logic [BEAT_SLOTS-1:0] one_older [SLICES];
  logic [SLICES-1:0]     slice_none;
  logic [SLICES-1:0]     slice_one;

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int slot = 0; slot < BEAT_SLOTS; slot++) begin
        logic [BEAT_SLOTS-1:0] adds_none;
        logic [BEAT_SLOTS-1:0] adds_one;
        for (int other = 0; other < BEAT_SLOTS; other++) begin
          if (other == slot) begin
            adds_none[other] = 1'b1;
            adds_one[other] = 1'b0;
          end else begin
            adds_none[other] = !is_older(other, slot) | slot_none[slice][other];
            adds_one[other] = is_older(other, slot) & slot_one[slice][other];
          end
        end
        none_older[slice][slot] = &adds_none;
        one_older[slice][slot] = 1'b0;
        for (int other = 0; other < BEAT_SLOTS; other++) begin
          logic rest_none;
          rest_none = 1'b1;
          for (int third = 0; third < BEAT_SLOTS; third++) begin
            if (third != other) begin
              rest_none = rest_none & adds_none[third];
            end
          end
          one_older[slice][slot] = one_older[slice][slot] | (adds_one[other] & rest_none);
        end
      end
      slice_none[slice] = &slot_none[slice];
      slice_one[slice] = 1'b0;
      for (int slot = 0; slot < BEAT_SLOTS; slot++) begin
        logic rest_none;
        rest_none = 1'b1;
        for (int other = 0; other < BEAT_SLOTS; other++) begin
          if (other != slot) begin
            rest_none = rest_none & slot_none[slice][other];
          end
        end
        slice_one[slice] = slice_one[slice] | (slot_one[slice][slot] & rest_none);
      end
    end
  end

  // Grants
  // Port 0 takes the oldest request of the slice and port 1 the next one.
  logic [LANES-1:0]   grant_first [BEAT_SLOTS];
  logic [LANES-1:0]   grant_second [BEAT_SLOTS];
  logic [PORTS-1:0]   grant_next [SLICES];
  logic [SLICES-1:0]  credit_short;

  always_comb begin
    for (int slot = 0; slot < BEAT_SLOTS; slot++) begin
      grant_first[slot] = '0;
      grant_second[slot] = '0;
      for (int slice = 0; slice < SLICES; slice++) begin
        logic [LANES-1:0] first;
        logic [LANES-1:0] second;
        first = candidate[slice][slot] & none_below[slice][slot] & {LANES{none_older[slice][slot]}};
        second = candidate[slice][slot]
               & ((one_below[slice][slot] & {LANES{none_older[slice][slot]}})
                | (none_below[slice][slot] & {LANES{one_older[slice][slot]}}));
        grant_first[slot] = grant_first[slot] | (first & {LANES{credit_one[slice]}});
        grant_second[slot] = grant_second[slot] | (second & {LANES{credit_two[slice]}});
      end
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      grant_next[slice][0] = !slice_none[slice] & credit_one[slice];
      grant_next[slice][1] = !slice_none[slice] & !slice_one[slice] & credit_two[slice];
      credit_short[slice] = (!slice_none[slice] & !credit_one[slice])
                          | (!slice_none[slice] & !slice_one[slice] & !credit_two[slice]);
    end
  end

  // Pending entries
  always_ff @(posedge core_clk) begin
    for (int slot = 0; slot < BEAT_SLOTS; slot++) begin
      if (!core_rst_n) begin
        pending[slot] <= '0;
      end else if (slot_write[slot]) begin
        pending[slot] <= ~beat_duplicate;
      end else begin
        pending[slot] <= pending[slot] & ~grant_first[slot] & ~grant_second[slot];
      end
    end
  end

  // Grant registers
  logic [LANES-1:0] granted_first [BEAT_SLOTS];
  logic [LANES-1:0] granted_second [BEAT_SLOTS];

  always_ff @(posedge core_clk) begin
    granted_first <= grant_first;
    granted_second <= grant_second;
  end

  always_ff @(posedge core_clk) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      if (!core_rst_n) begin
        grant_valid[slice] <= '0;
      end else begin
        grant_valid[slice] <= grant_next[slice];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      evt_credit_hold <= 1'b0;
    end else begin
      evt_credit_hold <= |credit_short;
    end
  end

  // Request crossbar
  // Each granted entry is selected by its slice and port with an AND-OR tree.
  // The slot is not written again before the cycle after its last grant, so
  // the entries still hold the granted beat here.
  logic [ID_BITS-1:0]      crossbar_id [SLICES][PORTS];
  logic [REQ_TAG_BITS-1:0] crossbar_tag [SLICES][PORTS];

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int port = 0; port < PORTS; port++) begin
        crossbar_id[slice][port] = '0;
        crossbar_tag[slice][port] = '0;
        for (int slot = 0; slot < BEAT_SLOTS; slot++) begin
          logic [LANES-1:0] select;
          select = slice_match[slice][slot] & ((port == 0) ? granted_first[slot] : granted_second[slot]);
          crossbar_tag[slice][port][LANE_INDEX_BITS +: TAG_BITS] =
            crossbar_tag[slice][port][LANE_INDEX_BITS +: TAG_BITS] | (slot_tag[slot] & {TAG_BITS{|select}});
          for (int lane = 0; lane < LANES; lane++) begin
            crossbar_id[slice][port] = crossbar_id[slice][port] | (entry_id[slot][lane] & {ID_BITS{select[lane]}});
            crossbar_tag[slice][port][LANE_INDEX_BITS-1:0] =
              crossbar_tag[slice][port][LANE_INDEX_BITS-1:0] | (LANE_INDEX_BITS'(lane) & {LANE_INDEX_BITS{select[lane]}});
          end
        end
      end
    end
  end

  // Request registers
  always_ff @(posedge core_clk) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int port = 0; port < PORTS; port++) begin
        req_id[ID_BITS*(PORTS*slice+port) +: ID_BITS] <= crossbar_id[slice][port];
        req_tag[REQ_TAG_BITS*(PORTS*slice+port) +: REQ_TAG_BITS] <= crossbar_tag[slice][port];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      if (!core_rst_n) begin
        req_valid[PORTS*slice +: PORTS] <= '0;
      end else begin
        req_valid[PORTS*slice +: PORTS] <= grant_valid[slice];
      end
    end
  end

endmodule
