// AXI4-Lite clock gate, reset synchronizers and reset pipelines
module fdu_clock_reset
  import fdu_pkg::*;
(
  input  logic              core_clk,
  input  logic              clk_axi_phase,
  input  logic              rst_core_n,
  input  logic              rst_axi_n,
  input  logic              scan_en,

  output logic              axi_clk,

  output logic              core_rst_async_n,
  output logic              core_rst_n,
  output logic [SLICES-1:0] slice_rst_n,

  output logic              axi_rst_async_n,
  output logic              axi_rst_n
);

  // AXI4-Lite clock
  // The phase input drives the gate's enable without a register, so the gate
  // passes the core edge that ends each cycle in which the phase is high.
  fdu_clock_gate u_axi_clock_gate (
    .clk         (core_clk),
    .enable      (clk_axi_phase),
    .test_enable (scan_en),
    .gated_clk   (axi_clk)
  );

  // Core reset
  fdu_sync u_sync_core (
    .clk         (core_clk),
    .async_rst_n (rst_core_n),
    .sync_rst_n  (core_rst_async_n)
  );

  always_ff @(posedge core_clk) begin
    core_rst_n <= core_rst_async_n;
  end

  // Slice reset pipeline
  // One shared stage near the synchronizer, then two stages per slice, so
  // that each slice's last stage can be placed at its pin edge.
  logic                slice_rst_root_n;
  logic [SLICES-1:0]   slice_rst_middle_n;

  always_ff @(posedge core_clk) begin
    slice_rst_root_n <= core_rst_async_n;
    slice_rst_middle_n <= {SLICES{slice_rst_root_n}};
    slice_rst_n <= slice_rst_middle_n;
  end

  // AXI4-Lite reset
  fdu_sync u_sync_axi (
    .clk         (axi_clk),
    .async_rst_n (rst_axi_n),
    .sync_rst_n  (axi_rst_async_n)
  );

  always_ff @(posedge axi_clk) begin
    axi_rst_n <= axi_rst_async_n;
  end

endmodule
