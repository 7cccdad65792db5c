// Return buffers, lane arbitration and the beat buffer
// Every slice return port lands in a two-entry buffer whose ready goes back to
// the slice from a register. Each lane bank of the beat buffer takes up to two
// verdicts per cycle, the lowest port first, and the registered choice marks
// that lane of the verdict's beat done in the next cycle and stores the
// identifier of a survivor. Duplicates are marked done when their beat opens,
// and the oldest beat leaves for the compactor once all its lanes are done,
// which frees its tag.
module fdu_collector
  import fdu_pkg::*;
(
  input  logic                                 core_clk,
  input  logic                                 core_rst_n,

  input  logic                                 beat_valid,
  input  logic [LANES-1:0]                     beat_duplicate,
  input  logic [TAGS-1:0]                      beat_row,

  input  logic [SLICES*PORTS-1:0]              ret_valid,
  output logic [SLICES*PORTS-1:0]              ret_ready,
  input  logic [SLICES*PORTS-1:0]              ret_survivor,
  input  logic [SLICES*PORTS*ID_BITS-1:0]      ret_id,
  input  logic [SLICES*PORTS*REQ_TAG_BITS-1:0] ret_tag,

  output logic                                 retire_valid,
  input  logic                                 retire_ready,
  output logic [LANES-1:0]                     retire_survivor,
  output logic [LANES*ID_BITS-1:0]             retire_id,
  output logic                                 tag_release
);

  localparam int RETURNS = SLICES * PORTS;

  // Return buffers
  // Verdicts and tags wait in a head register with a skid register behind it.
  // A survivor's identifier goes into one of two entries that never shift, so
  // the lane choice reaches only their read pointer and not the enables of the
  // wide registers.
  logic [RETURNS-1:0]      return_valid;
  logic [RETURNS-1:0]      return_survivor;
  logic [REQ_TAG_BITS-1:0] return_tag [RETURNS];
  logic [RETURNS-1:0]      skid_valid;
  logic [RETURNS-1:0]      skid_survivor;
  logic [REQ_TAG_BITS-1:0] skid_tag [RETURNS];
  logic [ID_BITS-1:0]      id_entry [RETURNS][2];
  logic [ID_BITS-1:0]      return_id [RETURNS];
  logic [RETURNS-1:0]      read_pointer;
  logic [RETURNS-1:0]      write_pointer;
  logic [RETURNS-1:0]      return_taken;
  logic [RETURNS-1:0]      take;
  logic [RETURNS-1:0]      return_free;

  assign take = ret_valid & ret_ready;
  assign return_free = ~return_valid | return_taken;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      return_valid <= '0;
      skid_valid <= '0;
      ret_ready <= '0;
      read_pointer <= '0;
      write_pointer <= '0;
    end else begin
      return_valid <= ~return_free | skid_valid | take;
      skid_valid <= ~return_free & (skid_valid | take);
      ret_ready <= ~(~return_free & (skid_valid | take));
      read_pointer <= read_pointer ^ return_taken;
      write_pointer <= write_pointer ^ take;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int port = 0; port < RETURNS; port++) begin
      if (return_free[port]) begin
        return_survivor[port] <= skid_valid[port] ? skid_survivor[port] : ret_survivor[port];
        return_tag[port] <= skid_valid[port] ? skid_tag[port] : ret_tag[REQ_TAG_BITS*port +: REQ_TAG_BITS];
      end
      if (!return_free[port] & take[port]) begin
        skid_survivor[port] <= ret_survivor[port];
        skid_tag[port] <= ret_tag[REQ_TAG_BITS*port +: REQ_TAG_BITS];
      end
      for (int index = 0; index < 2; index++) begin
        if (take[port] && ret_survivor[port] && write_pointer[port] == index[0]) begin
          id_entry[port][index] <= ret_id[ID_BITS*port +: ID_BITS];
        end
      end
    end
  end

  always_comb begin
    for (int port = 0; port < RETURNS; port++) begin
      return_id[port] = read_pointer[port] ? id_entry[port][1] : id_entry[port][0];
    end
  end

  // Lane arbitration
  logic [RETURNS-1:0] lane_request [LANES];
  logic [RETURNS-1:0] none_below [LANES];
  logic [RETURNS-1:0] one_below [LANES];
  logic [RETURNS-1:0] write_first [LANES];
  logic [RETURNS-1:0] write_second [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int port = 0; port < RETURNS; port++) begin
        lane_request[lane][port] = return_valid[port]
                                 & (return_tag[port][LANE_INDEX_BITS-1:0] == LANE_INDEX_BITS'(lane));
      end
    end
  end

  // verilator lint_off PINCONNECTEMPTY
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_rank
    fdu_request_rank #(
      .WIDTH (RETURNS)
    ) u_rank (
      .request    (lane_request[lane]),
      .none_below (none_below[lane]),
      .one_below  (one_below[lane]),
      .none_total (),
      .one_total  ()
    );
  end
  // verilator lint_on PINCONNECTEMPTY

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      write_first[lane] = lane_request[lane] & none_below[lane];
      write_second[lane] = lane_request[lane] & one_below[lane];
    end
  end

  // Taken verdicts
  // A port is taken when at most one lower port asks for its lane. We form
  // this a second time from pairwise lane compares, so the return buffer
  // enables neither wait for the ranks nor see the load of the wide selects.
  logic [RETURNS-1:0] same_lane_below [RETURNS];
  logic [RETURNS-1:0] none_same;
  logic [RETURNS-1:0] one_same;

  always_comb begin
    for (int port = 0; port < RETURNS; port++) begin
      for (int lower = 0; lower < RETURNS; lower++) begin
        same_lane_below[port][lower] = (lower < port) & return_valid[lower]
                                     & (return_tag[lower][LANE_INDEX_BITS-1:0] == return_tag[port][LANE_INDEX_BITS-1:0]);
      end
    end
  end

  // verilator lint_off PINCONNECTEMPTY
  for (genvar port = 0; port < RETURNS; port++) begin : g_port_rank
    fdu_request_rank #(
      .WIDTH (RETURNS)
    ) u_rank (
      .request    (same_lane_below[port]),
      .none_below (),
      .one_below  (),
      .none_total (none_same[port]),
      .one_total  (one_same[port])
    );
  end
  // verilator lint_on PINCONNECTEMPTY

  assign return_taken = return_valid & (none_same | one_same);

  // Lane bank writes
  logic [LANES-1:0]    first_valid;
  logic [LANES-1:0]    first_survivor;
  logic [TAG_BITS-1:0] first_tag [LANES];
  logic [ID_BITS-1:0]  first_id [LANES];
  logic [LANES-1:0]    second_valid;
  logic [LANES-1:0]    second_survivor;
  logic [TAG_BITS-1:0] second_tag [LANES];
  logic [ID_BITS-1:0]  second_id [LANES];

  always_ff @(posedge core_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!core_rst_n) begin
        first_valid[lane] <= 1'b0;
        second_valid[lane] <= 1'b0;
      end else begin
        first_valid[lane] <= |write_first[lane];
        second_valid[lane] <= |write_second[lane];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [TAG_BITS-1:0] tag_one;
      logic [TAG_BITS-1:0] tag_two;
      logic [ID_BITS-1:0]  id_one;
      logic [ID_BITS-1:0]  id_two;
      tag_one = '0;
      tag_two = '0;
      id_one = '0;
      id_two = '0;
      for (int port = 0; port < RETURNS; port++) begin
        tag_one = tag_one | (return_tag[port][LANE_INDEX_BITS +: TAG_BITS] & {TAG_BITS{write_first[lane][port]}});
        tag_two = tag_two | (return_tag[port][LANE_INDEX_BITS +: TAG_BITS] & {TAG_BITS{write_second[lane][port]}});
        id_one = id_one | (return_id[port] & {ID_BITS{write_first[lane][port]}});
        id_two = id_two | (return_id[port] & {ID_BITS{write_second[lane][port]}});
      end
      first_tag[lane] <= tag_one;
      second_tag[lane] <= tag_two;
      first_id[lane] <= id_one;
      second_id[lane] <= id_two;
      first_survivor[lane] <= |(write_first[lane] & return_survivor);
      second_survivor[lane] <= |(write_second[lane] & return_survivor);
    end
  end

  // Beat opening
  // The opening is registered here before it marks the duplicates, which keeps
  // the duplicate compare of the ingress off the path across the spine.
  logic                open_valid;
  logic [TAGS-1:0]     open_row;
  logic [LANES-1:0]    open_duplicate;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      open_valid <= 1'b0;
    end else begin
      open_valid <= beat_valid;
    end
    open_row <= beat_row;
    open_duplicate <= beat_duplicate;
  end

  // Beat buffer
  // Only survivors store an identifier, so a dropped lane keeps whatever an
  // earlier beat left there and the compactor never reads it.
  logic [TAGS-1:0]    row_open;
  logic [LANES-1:0]   row_done [TAGS];
  logic [LANES-1:0]   row_survivor [TAGS];
  logic [ID_BITS-1:0] row_id [TAGS][LANES];
  logic [TAGS-1:0]    head;
  logic [TAGS-1:0]    row_opening;
  logic               retire;

  assign retire = retire_valid & retire_ready;
  assign row_opening = open_row & {TAGS{open_valid}};

  // Verdicts and openings
  logic [LANES-1:0] hit_first [TAGS];
  logic [LANES-1:0] hit_second [TAGS];
  logic [LANES-1:0] store_first [TAGS];
  logic [LANES-1:0] store_second [TAGS];
  logic [TAGS-1:0]  row_open_next;
  logic [LANES-1:0] row_done_next [TAGS];
  logic [LANES-1:0] row_survivor_next [TAGS];

  always_comb begin
    for (int row = 0; row < TAGS; row++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        hit_first[row][lane] = first_valid[lane] & (first_tag[lane] == TAG_BITS'(row));
        hit_second[row][lane] = second_valid[lane] & (second_tag[lane] == TAG_BITS'(row));
      end
      store_first[row] = hit_first[row] & first_survivor;
      store_second[row] = hit_second[row] & second_survivor;
    end
  end

  // The two writes of a lane bank always go to different rows.
  always_ff @(posedge core_clk) begin
    for (int row = 0; row < TAGS; row++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (store_first[row][lane] | store_second[row][lane]) begin
          row_id[row][lane] <= store_second[row][lane] ? second_id[lane] : first_id[lane];
        end
      end
    end
  end

  always_comb begin
    for (int row = 0; row < TAGS; row++) begin
      if (row_opening[row]) begin
        row_done_next[row] = open_duplicate;
        row_survivor_next[row] = '0;
      end else begin
        row_done_next[row] = row_done[row] | hit_first[row] | hit_second[row];
        row_survivor_next[row] = row_survivor[row] | store_first[row] | store_second[row];
      end
    end
  end

  assign row_open_next = (row_open & ~(head & {TAGS{retire}})) | row_opening;

  always_ff @(posedge core_clk) begin
    row_done <= row_done_next;
    row_survivor <= row_survivor_next;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      row_open <= '0;
      head <= TAGS'(1);
      tag_release <= 1'b0;
    end else begin
      row_open <= row_open_next;
      if (retire) begin
        head <= {head[TAGS-2:0], head[TAGS-1]};
      end
      tag_release <= retire;
    end
  end

  // Oldest beat
  // The head row's state is copied every cycle from the row that will be the
  // head in the next cycle, so the compactor starts from registers.
  logic [TAGS-1:0]  head_next;
  logic             head_open;
  logic [LANES-1:0] head_done;
  logic [LANES-1:0] head_survivor;

  assign head_next = retire ? {head[TAGS-2:0], head[TAGS-1]} : head;

  always_ff @(posedge core_clk) begin
    logic [LANES-1:0] done;
    logic [LANES-1:0] survivor;
    done = '0;
    survivor = '0;
    for (int row = 0; row < TAGS; row++) begin
      done = done | (row_done_next[row] & {LANES{head_next[row]}});
      survivor = survivor | (row_survivor_next[row] & {LANES{head_next[row]}});
    end
    head_done <= done;
    head_survivor <= survivor;
    if (!core_rst_n) begin
      head_open <= 1'b0;
    end else begin
      head_open <= |(row_open_next & head_next);
    end
  end

  always_comb begin
    retire_id = '0;
    for (int row = 0; row < TAGS; row++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        retire_id[ID_BITS*lane +: ID_BITS] = retire_id[ID_BITS*lane +: ID_BITS] | (row_id[row][lane] & {ID_BITS{head[row]}});
      end
    end
  end

  assign retire_valid = head_open & (&head_done);
  assign retire_survivor = head_survivor;

endmodule
