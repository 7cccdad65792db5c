// Survivor compaction, count and the egress register with its skid
// The retiring beat's survivors are packed from lane 0 in lane order and
// counted, and the result is registered onto the egress ports. A skid register
// stands behind the egress register so that the collector sees a registered
// ready and out_ready reaches only enables.
module fdu_compactor
  import fdu_pkg::*;
(
  input  logic                         core_clk,
  input  logic                         core_rst_n,
  input  logic                         core_rst_async_n,

  input  logic                         retire_valid,
  output logic                         retire_ready,
  input  logic [LANES-1:0]             retire_survivor,
  input  logic [LANES*ID_BITS-1:0]     retire_id,

  output logic                         out_valid,
  input  logic                         out_ready,
  output logic [LANES*LANE_BITS-1:0]   out_id,
  output logic [COUNT_BITS-1:0]        out_count,

  output logic                         egress_empty,
  output logic                         evt_egress,
  output logic [COUNT_BITS-1:0]        evt_egress_count
);

  // Rank of each survivor
  logic [LANE_INDEX_BITS-1:0] rank [LANES];
  logic [COUNT_BITS-1:0]      count;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      rank[lane] = '0;
      for (int lower = 0; lower < lane; lower++) begin
        rank[lane] = rank[lane] + LANE_INDEX_BITS'(retire_survivor[lower]);
      end
    end
    count = COUNT_BITS'($countones(retire_survivor));
  end

  // Compaction
  // Output lane j can only come from lane j or above.
  logic [LANES*ID_BITS-1:0] packed_id;

  always_comb begin
    packed_id = '0;
    for (int slot = 0; slot < LANES; slot++) begin
      for (int lane = slot; lane < LANES; lane++) begin
        if (retire_survivor[lane] && rank[lane] == LANE_INDEX_BITS'(slot)) begin
          packed_id[ID_BITS*slot +: ID_BITS] = packed_id[ID_BITS*slot +: ID_BITS] | retire_id[ID_BITS*lane +: ID_BITS];
        end
      end
    end
  end

  // Egress register and skid
  logic                     main_valid;
  logic                     skid_valid;
  logic [LANES*ID_BITS-1:0] main_id;
  logic [COUNT_BITS-1:0]    main_count;
  logic [LANES*ID_BITS-1:0] skid_id;
  logic [COUNT_BITS-1:0]    skid_count;
  logic                     retire;
  logic                     transfer;
  logic                     main_free;

  assign out_valid = main_valid & core_rst_async_n;
  assign transfer = out_valid & out_ready;
  assign main_free = !main_valid | transfer;
  assign retire = retire_valid & retire_ready;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      retire_ready <= 1'b0;
    end else begin
      main_valid <= !main_free | skid_valid | retire;
      skid_valid <= !main_free & (skid_valid | retire);
      retire_ready <= !(!main_free & (skid_valid | retire));
    end
  end

  always_ff @(posedge core_clk) begin
    if (main_free & (skid_valid | retire)) begin
      main_id <= skid_valid ? skid_id : packed_id;
    end
  end

  // The count is a control output, so it is defined from reset on.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      main_count <= '0;
    end else if (main_free & (skid_valid | retire)) begin
      main_count <= skid_valid ? skid_count : count;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!main_free & retire) begin
      skid_id <= packed_id;
      skid_count <= count;
    end
  end

  // Egress ports
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      out_id[LANE_BITS*lane +: LANE_BITS] = {{(LANE_BITS-ID_BITS){1'b0}}, main_id[ID_BITS*lane +: ID_BITS]};
    end
  end

  assign out_count = main_count;
  assign egress_empty = !main_valid & !skid_valid;

  // Events
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      evt_egress <= 1'b0;
    end else begin
      evt_egress <= transfer;
    end
    evt_egress_count <= main_count;
  end

endmodule
