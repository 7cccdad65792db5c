// Ingress register and skid, slice hash, duplicate marking and beat tags
// A beat is taken into the ingress register, or into the skid while that
// register waits, and moves on once the lane pool has a free beat slot and a
// beat tag is free. On that move every lane gets its slice from the hash,
// every later copy of an identifier in the beat is marked a duplicate, and the
// beat takes the next tag in order, which the collector frees when the beat
// retires.
module fdu_ingress
  import fdu_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          core_rst_n,
  input  logic                          core_rst_async_n,

  input  logic                          in_valid,
  output logic                          in_ready,
  input  logic [LANES*LANE_BITS-1:0]    in_id,
  input  logic                          ingress_hold,

  output logic                          beat_valid,
  input  logic                          pool_ready,
  output logic [LANES*ID_BITS-1:0]      beat_id,
  output logic [LANES*SLICE_BITS-1:0]   beat_slice,
  output logic [LANES-1:0]              beat_duplicate,
  output logic [TAG_BITS-1:0]           beat_tag,
  output logic [TAGS-1:0]               beat_row,
  input  logic                          tag_release,

  input  logic                          egress_empty,
  output logic                          datapath_idle,
  output logic                          evt_beat_in
);

  localparam int TAG_COUNT_BITS = $clog2(TAGS + 1);

  // Significant bits of each lane
  logic [LANES*ID_BITS-1:0] in_significant;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      in_significant[ID_BITS*lane +: ID_BITS] = in_id[LANE_BITS*lane +: ID_BITS];
    end
  end

  // Handshake
  // in_ready drops with the hold at once, so that no beat enters after the
  // control unit has asked for the datapath to drain.
  logic ready_q;
  logic accept;

  assign in_ready = ready_q & !ingress_hold & core_rst_async_n;
  assign accept = in_valid & in_ready;

  // Ingress register and skid
  logic                     main_valid;
  logic                     skid_valid;
  logic [LANES*ID_BITS-1:0] main_id;
  logic [LANES*ID_BITS-1:0] skid_id;
  logic                     tag_available;
  logic                     advance;
  logic                     main_free;

  assign advance = main_valid & pool_ready & tag_available;
  assign main_free = !main_valid | advance;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      main_valid <= !main_free | skid_valid | accept;
      skid_valid <= !main_free & (skid_valid | accept);
      ready_q <= !(!main_free & (skid_valid | accept));
    end
  end

  always_ff @(posedge core_clk) begin
    if (main_free & (skid_valid | accept)) begin
      main_id <= skid_valid ? skid_id : in_significant;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!main_free & accept) begin
      skid_id <= in_significant;
    end
  end

  // Slice hash
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      beat_slice[SLICE_BITS*lane +: SLICE_BITS] = hash_slice(main_id[ID_BITS*lane +: ID_BITS]);
    end
  end

  // Duplicates within the beat
  always_comb begin
    beat_duplicate = '0;
    for (int lane = 1; lane < LANES; lane++) begin
      for (int lower = 0; lower < lane; lower++) begin
        if (main_id[ID_BITS*lane +: ID_BITS] == main_id[ID_BITS*lower +: ID_BITS]) begin
          beat_duplicate[lane] = 1'b1;
        end
      end
    end
  end

  assign beat_valid = advance;
  assign beat_id = main_id;

  // Beat tags
  // Tags are taken and freed in order, so a count of free tags and the next
  // tag are enough. The tag is also kept one-hot for the beat buffer rows.
  logic [TAG_COUNT_BITS-1:0] tags_free;
  logic [TAG_COUNT_BITS-1:0] tags_free_next;

  assign tags_free_next = tags_free - TAG_COUNT_BITS'(advance) + TAG_COUNT_BITS'(tag_release);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      tags_free <= TAG_COUNT_BITS'(TAGS);
      tag_available <= 1'b1;
      beat_tag <= '0;
      beat_row <= TAGS'(1);
    end else begin
      tags_free <= tags_free_next;
      tag_available <= tags_free_next != '0;
      if (advance) begin
        beat_tag <= (beat_tag == TAG_BITS'(TAGS - 1)) ? '0 : beat_tag + 1'b1;
        beat_row <= {beat_row[TAGS-2:0], beat_row[TAGS-1]};
      end
    end
  end

  // Events and idle
  // Idle is registered from this cycle's state and acceptance, so it is never
  // 1 in the cycle after a beat was taken.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      evt_beat_in <= 1'b0;
      datapath_idle <= 1'b0;
    end else begin
      evt_beat_in <= accept;
      datapath_idle <= !main_valid & !skid_valid & !accept & egress_empty
                     & (tags_free == TAG_COUNT_BITS'(TAGS));
    end
  end

endmodule
