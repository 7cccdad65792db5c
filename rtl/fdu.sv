// Sogamoso-FDU top level: ingress, lane pool, eight slices, beat buffer and egress
module fdu
  import fdu_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       clk_axi_phase,
  input  logic                       rst_core_n,
  input  logic                       rst_axi_n,

  input  logic                       in_valid,
  output logic                       in_ready,
  input  logic [LANES*LANE_BITS-1:0] in_id,

  output logic                       out_valid,
  input  logic                       out_ready,
  output logic [LANES*LANE_BITS-1:0] out_id,
  output logic [COUNT_BITS-1:0]      out_count,

  input  logic                       axi_awvalid,
  output logic                       axi_awready,
  input  logic [11:0]                axi_awaddr,
  input  logic [2:0]                 axi_awprot,
  input  logic                       axi_wvalid,
  output logic                       axi_wready,
  input  logic [31:0]                axi_wdata,
  input  logic [3:0]                 axi_wstrb,
  output logic                       axi_bvalid,
  input  logic                       axi_bready,
  output logic [1:0]                 axi_bresp,
  input  logic                       axi_arvalid,
  output logic                       axi_arready,
  input  logic [11:0]                axi_araddr,
  input  logic [2:0]                 axi_arprot,
  output logic                       axi_rvalid,
  input  logic                       axi_rready,
  output logic [31:0]                axi_rdata,
  output logic [1:0]                 axi_rresp,

  input  logic                       scan_en,
  input  logic [15:0]                scan_in,
  output logic [15:0]                scan_out
);

  // Clocks and resets
  logic              axi_clk;
  logic              core_rst_async_n;
  logic              core_rst_n;
  logic [SLICES-1:0] slice_rst_n;
  logic              axi_rst_async_n;
  logic              axi_rst_n;

  fdu_clock_reset u_clock_reset (
    .core_clk         (core_clk),
    .clk_axi_phase    (clk_axi_phase),
    .rst_core_n       (rst_core_n),
    .rst_axi_n        (rst_axi_n),
    .scan_en          (scan_en),
    .axi_clk          (axi_clk),
    .core_rst_async_n (core_rst_async_n),
    .core_rst_n       (core_rst_n),
    .slice_rst_n      (slice_rst_n),
    .axi_rst_async_n  (axi_rst_async_n),
    .axi_rst_n        (axi_rst_n)
  );

  // Register access
  logic        reg_request;
  logic        reg_write;
  logic [11:0] reg_address;
  logic [31:0] reg_write_data;
  logic [3:0]  reg_write_strobe;
  logic        reg_done;
  logic        reg_busy;
  logic [31:0] reg_read_data;
  logic [1:0]  reg_response;
  logic        reg_rst_n;

  fdu_axi_slave u_axi_slave (
    .axi_clk          (axi_clk),
    .axi_rst_async_n  (axi_rst_async_n),
    .axi_rst_n        (axi_rst_n),
    .core_rst_n       (core_rst_n),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_awaddr       (axi_awaddr),
    .axi_awprot       (axi_awprot),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_bresp        (axi_bresp),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_araddr       (axi_araddr),
    .axi_arprot       (axi_arprot),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .reg_request      (reg_request),
    .reg_write        (reg_write),
    .reg_address      (reg_address),
    .reg_write_data   (reg_write_data),
    .reg_write_strobe (reg_write_strobe),
    .reg_done         (reg_done),
    .reg_busy         (reg_busy),
    .reg_read_data    (reg_read_data),
    .reg_response     (reg_response),
    .reg_rst_n        (reg_rst_n)
  );

  // Control and statistics
  logic [EPOCH_BITS-1:0]        ctl_epoch;
  logic                         ctl_clear;
  logic [SLICES-1:0]            ctl_busy;
  logic                         ingress_hold;
  logic                         datapath_idle;
  logic                         evt_beat_in;
  logic                         evt_egress;
  logic [COUNT_BITS-1:0]        evt_egress_count;
  logic [SLICES*EVENT_BITS-1:0] evt_evict;
  logic [SLICES*EVENT_BITS-1:0] evt_evict_current;
  logic                         evt_credit_hold;

  fdu_control u_control (
    .core_clk          (core_clk),
    .core_rst_n        (reg_rst_n),
    .reg_request       (reg_request),
    .reg_write         (reg_write),
    .reg_address       (reg_address),
    .reg_write_data    (reg_write_data),
    .reg_write_strobe  (reg_write_strobe),
    .reg_done          (reg_done),
    .reg_busy          (reg_busy),
    .reg_read_data     (reg_read_data),
    .reg_response      (reg_response),
    .ctl_epoch         (ctl_epoch),
    .ctl_clear         (ctl_clear),
    .ctl_busy          (ctl_busy),
    .ingress_hold      (ingress_hold),
    .datapath_idle     (datapath_idle),
    .evt_beat_in       (evt_beat_in),
    .evt_egress        (evt_egress),
    .evt_egress_count  (evt_egress_count),
    .evt_evict         (evt_evict),
    .evt_evict_current (evt_evict_current),
    .evt_credit_hold   (evt_credit_hold)
  );

  // Ingress
  logic                        beat_valid;
  logic                        pool_ready;
  logic [LANES*ID_BITS-1:0]    beat_id;
  logic [LANES*SLICE_BITS-1:0] beat_slice;
  logic [LANES-1:0]            beat_duplicate;
  logic [TAG_BITS-1:0]         beat_tag;
  logic [TAGS-1:0]             beat_row;
  logic                        tag_release;
  logic                        egress_empty;

  fdu_ingress u_ingress (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .core_rst_async_n (core_rst_async_n),
    .in_valid         (in_valid),
    .in_ready         (in_ready),
    .in_id            (in_id),
    .ingress_hold     (ingress_hold),
    .beat_valid       (beat_valid),
    .pool_ready       (pool_ready),
    .beat_id          (beat_id),
    .beat_slice       (beat_slice),
    .beat_duplicate   (beat_duplicate),
    .beat_tag         (beat_tag),
    .beat_row         (beat_row),
    .tag_release      (tag_release),
    .egress_empty     (egress_empty),
    .datapath_idle    (datapath_idle),
    .evt_beat_in      (evt_beat_in)
  );

  // Lane pool and request crossbar
  logic [SLICES*PORTS-1:0]              req_valid;
  logic [SLICES*PORTS*ID_BITS-1:0]      req_id;
  logic [SLICES*PORTS*REQ_TAG_BITS-1:0] req_tag;
  logic [SLICES*PORTS-1:0]              req_credit;

  fdu_allocator u_allocator (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .beat_valid      (beat_valid),
    .pool_ready      (pool_ready),
    .beat_id         (beat_id),
    .beat_slice      (beat_slice),
    .beat_duplicate  (beat_duplicate),
    .beat_tag        (beat_tag),
    .req_valid       (req_valid),
    .req_id          (req_id),
    .req_tag         (req_tag),
    .req_credit      (req_credit),
    .evt_credit_hold (evt_credit_hold)
  );

  // Slices
  logic [SLICES*PORTS-1:0]              ret_valid;
  logic [SLICES*PORTS-1:0]              ret_ready;
  logic [SLICES*PORTS-1:0]              ret_survivor;
  logic [SLICES*PORTS*ID_BITS-1:0]      ret_id;
  logic [SLICES*PORTS*REQ_TAG_BITS-1:0] ret_tag;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    logic [7:0] slice_scan_in;
    logic [7:0] slice_scan_out;

    // Scan chains
    // Top chain 2s threads slice chains 0 to 3 and chain 2s+1 threads 4 to 7.
    assign slice_scan_in = {slice_scan_out[6:4], scan_in[2*slice+1], slice_scan_out[2:0], scan_in[2*slice]};
    assign scan_out[2*slice] = slice_scan_out[3];
    assign scan_out[2*slice+1] = slice_scan_out[7];

    fdu_slice u_slice (
      .core_clk          (core_clk),
      .rst_n             (slice_rst_n[slice]),
      .req_valid         (req_valid[PORTS*slice +: PORTS]),
      .req_id            (req_id[PORTS*ID_BITS*slice +: PORTS*ID_BITS]),
      .req_tag           (req_tag[PORTS*REQ_TAG_BITS*slice +: PORTS*REQ_TAG_BITS]),
      .req_credit        (req_credit[PORTS*slice +: PORTS]),
      .ret_valid         (ret_valid[PORTS*slice +: PORTS]),
      .ret_ready         (ret_ready[PORTS*slice +: PORTS]),
      .ret_survivor      (ret_survivor[PORTS*slice +: PORTS]),
      .ret_id            (ret_id[PORTS*ID_BITS*slice +: PORTS*ID_BITS]),
      .ret_tag           (ret_tag[PORTS*REQ_TAG_BITS*slice +: PORTS*REQ_TAG_BITS]),
      .ctl_epoch         (ctl_epoch),
      .ctl_clear         (ctl_clear),
      .ctl_busy          (ctl_busy[slice]),
      .evt_evict         (evt_evict[EVENT_BITS*slice +: EVENT_BITS]),
      .evt_evict_current (evt_evict_current[EVENT_BITS*slice +: EVENT_BITS]),
      .scan_en           (scan_en),
      .scan_in           (slice_scan_in),
      .scan_out          (slice_scan_out)
    );
  end

  // Beat buffer
  logic                     retire_valid;
  logic                     retire_ready;
  logic [LANES-1:0]         retire_survivor;
  logic [LANES*ID_BITS-1:0] retire_id;

  fdu_collector u_collector (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .beat_valid      (beat_valid),
    .beat_duplicate  (beat_duplicate),
    .beat_row        (beat_row),
    .ret_valid       (ret_valid),
    .ret_ready       (ret_ready),
    .ret_survivor    (ret_survivor),
    .ret_id          (ret_id),
    .ret_tag         (ret_tag),
    .retire_valid    (retire_valid),
    .retire_ready    (retire_ready),
    .retire_survivor (retire_survivor),
    .retire_id       (retire_id),
    .tag_release     (tag_release)
  );

  // Egress
  fdu_compactor u_compactor (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .core_rst_async_n (core_rst_async_n),
    .retire_valid     (retire_valid),
    .retire_ready     (retire_ready),
    .retire_survivor  (retire_survivor),
    .retire_id        (retire_id),
    .out_valid        (out_valid),
    .out_ready        (out_ready),
    .out_id           (out_id),
    .out_count        (out_count),
    .egress_empty     (egress_empty),
    .evt_egress       (evt_egress),
    .evt_egress_count (evt_egress_count)
  );

endmodule
