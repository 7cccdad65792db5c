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

endmodule
