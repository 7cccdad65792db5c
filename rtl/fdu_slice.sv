module fdu_slice
  import fdu_pkg::*;
(
  input  logic                            core_clk,
  input  logic                            rst_n,

  input  logic [PORTS-1:0]                req_valid,
  input  logic [PORTS*ID_BITS-1:0]        req_id,
  input  logic [PORTS*REQ_TAG_BITS-1:0]   req_tag,
  output logic [PORTS-1:0]                req_credit,

  output logic [PORTS-1:0]                ret_valid,
  input  logic [PORTS-1:0]                ret_ready,
  output logic [PORTS-1:0]                ret_survivor,
  output logic [PORTS*ID_BITS-1:0]        ret_id,
  output logic [PORTS*REQ_TAG_BITS-1:0]   ret_tag,

  input  logic [EPOCH_BITS-1:0]           ctl_epoch,
  input  logic                            ctl_clear,
  output logic                            ctl_busy,

  output logic [EVENT_BITS-1:0]           evt_evict,
  output logic [EVENT_BITS-1:0]           evt_evict_current,

  input  logic                            scan_en,
  input  logic [7:0]                      scan_in,
  output logic [7:0]                      scan_out
);

  // Control registers
  logic [EPOCH_BITS-1:0] epoch;
  logic                  clear_start;
  logic [SUBTABLES-1:0]  clear_busy;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      epoch <= '0;
      clear_start <= 1'b0;
      ctl_busy <= 1'b1;
    end else begin
      epoch <= ctl_epoch;
      clear_start <= ctl_clear;
      ctl_busy <= ctl_clear || clear_start || (|clear_busy);
    end
  end

  // Scan chains are stitched in layout
  assign scan_out = '0;

  // Input and distribution
  logic [2:0]              queue_count [SUBTABLES];
  logic [SUBTABLES-1:0]    queue_write_first;
  logic [SUBTABLES-1:0]    queue_write_second;
  logic [ID_BITS-1:0]      entry_id [2];
  logic [REQ_TAG_BITS-1:0] entry_tag [2];
  logic [BASE_BITS-1:0]    entry_base [2];

  fdu_slice_input u_input (
    .core_clk           (core_clk),
    .rst_n              (rst_n),
    .req_valid          (req_valid),
    .req_id             (req_id),
    .req_tag            (req_tag),
    .req_credit         (req_credit),
    .queue_count        (queue_count),
    .queue_write_first  (queue_write_first),
    .queue_write_second (queue_write_second),
    .entry_id           (entry_id),
    .entry_tag          (entry_tag),
    .entry_base         (entry_base)
  );

  // Sub-tables
  logic [SUBTABLES-1:0]    reserve_ok;
  logic [SUBTABLES-1:0]    issue;
  logic [SUBTABLES-1:0]    verdict_valid;
  logic [SUBTABLES-1:0]    verdict_survivor;
  logic [ID_BITS-1:0]      verdict_id [SUBTABLES];
  logic [REQ_TAG_BITS-1:0] verdict_tag [SUBTABLES];
  logic [SUBTABLES-1:0]    evict;
  logic [SUBTABLES-1:0]    evict_current;

  for (genvar subtable = 0; subtable < SUBTABLES; subtable++) begin : g_subtable
    fdu_subtable u_subtable (
      .core_clk           (core_clk),
      .rst_n              (rst_n),
      .epoch              (epoch),
      .clear_start        (clear_start),
      .clear_busy         (clear_busy[subtable]),
      .queue_write_first  (queue_write_first[subtable]),
      .queue_write_second (queue_write_second[subtable]),
      .entry_id           (entry_id),
      .entry_tag          (entry_tag),
      .entry_base         (entry_base),
      .queue_count        (queue_count[subtable]),
      .reserve_ok         (reserve_ok[subtable]),
      .issue              (issue[subtable]),
      .verdict_valid      (verdict_valid[subtable]),
      .verdict_survivor   (verdict_survivor[subtable]),
      .verdict_id         (verdict_id[subtable]),
      .verdict_tag        (verdict_tag[subtable]),
      .evict              (evict[subtable]),
      .evict_current      (evict_current[subtable])
    );
  end

  // Return
  fdu_slice_return u_return (
    .core_clk          (core_clk),
    .rst_n             (rst_n),
    .issue             (issue),
    .reserve_ok        (reserve_ok),
    .verdict_valid     (verdict_valid),
    .verdict_survivor  (verdict_survivor),
    .verdict_id        (verdict_id),
    .verdict_tag       (verdict_tag),
    .evict             (evict),
    .evict_current     (evict_current),
    .ret_valid         (ret_valid),
    .ret_ready         (ret_ready),
    .ret_survivor      (ret_survivor),
    .ret_id            (ret_id),
    .ret_tag           (ret_tag),
    .evt_evict         (evt_evict),
    .evt_evict_current (evt_evict_current)
  );

endmodule
