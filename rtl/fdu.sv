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

endmodule
