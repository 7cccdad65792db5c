// Core reset alone around AXI4-Lite accesses: no transfer may be taken while the register file is in reset
`timescale 1ns / 1ps

module core_reset_tb;
  import fdu_pkg::*;

  localparam real PERIOD_NS = 1.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int EARLIEST_FALL = -4;
  localparam int LATEST_FALL = 28;
  localparam int SPLIT_GAP = 4;
  localparam int TRIAL_LIMIT = 400;
  localparam int REPORT_LIMIT = 20;

  localparam int READ = 0;
  localparam int WRITE = 1;
  localparam int ADDRESS_FIRST = 2;
  localparam int DATA_FIRST = 3;
  localparam int WRITE_READ = 4;
  localparam int DATA_AFTER = 5;
  localparam int ADDRESS_AFTER = 6;
  localparam int KINDS = 7;

  logic                       core_clk = 1'b0;
  logic                       clk_axi_phase = 1'b0;
  logic                       rst_core_n;
  logic                       rst_axi_n;
  wire                        in_ready;
  wire                        out_valid;
  wire  [LANES*LANE_BITS-1:0] out_id;
  wire  [COUNT_BITS-1:0]      out_count;
  logic                       axi_awvalid = 1'b0;
  wire                        axi_awready;
  logic                       axi_wvalid = 1'b0;
  wire                        axi_wready;
  wire                        axi_bvalid;
  wire  [1:0]                 axi_bresp;
  logic                       axi_arvalid = 1'b0;
  wire                        axi_arready;
  logic [11:0]                axi_araddr = '0;
  wire                        axi_rvalid;
  wire  [31:0]                axi_rdata;
  wire  [1:0]                 axi_rresp;
  wire  [15:0]                scan_out;

  fdu dut (
    .core_clk      (core_clk),
    .clk_axi_phase (clk_axi_phase),
    .rst_core_n    (rst_core_n),
    .rst_axi_n     (rst_axi_n),
    .in_valid      (1'b0),
    .in_ready      (in_ready),
    .in_id         ('0),
    .out_valid     (out_valid),
    .out_ready     (1'b1),
    .out_id        (out_id),
    .out_count     (out_count),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (REG_EPOCH),
    .axi_awprot    (3'b000),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (32'd1),
    .axi_wstrb     (4'hf),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (1'b1),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_arprot    (3'b000),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (1'b1),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .scan_en       (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out)
  );

  // Reset input of the register file
  wire register_rst_n = dut.u_control.core_rst_n;

  // Bench state
  int cycle = 0;
  int reports = 0;
  int faults = 0;
  int trials = 0;
  int transfers = 0;
  int transfers_after_fall = 0;
  int transfers_late = 0;
  int responses = 0;
  int trial_kind;
  int trial_fall;
  int fall_edge;
  bit master_edge;

  task automatic report(string text);
    if (reports < REPORT_LIMIT) $display("cycle %0d: %s", cycle, text);
    reports++;
  endtask

  task automatic fault(string text);
    faults++;
    report($sformatf("kind %0d, fall %0d: %s", trial_kind, trial_fall, text));
  endtask

  // AXI4-Lite master
  // Each channel's valid rises at its offer edge and stays high until taken.
  // A write counts as held once both halves are in, and a response with no
  // access held is a second answer.
  int  aw_offer;
  int  w_offer;
  int  ar_offer;
  bit  aw_wanted;
  bit  w_wanted;
  bit  aw_taken;
  bit  w_taken;
  int  writes_held;
  int  reads_held;
  int  reads_queued;
  int  register_reset_edges;
  bit  aw_fire;
  bit  w_fire;
  bit  b_fire;
  bit  ar_fire;
  bit  r_fire;

  task automatic sample_handshakes();
    master_edge = clk_axi_phase;
    aw_fire = master_edge && axi_awvalid && axi_awready === 1'b1;
    w_fire = master_edge && axi_wvalid && axi_wready === 1'b1;
    ar_fire = master_edge && axi_arvalid && axi_arready === 1'b1;
    b_fire = master_edge && axi_bvalid === 1'b1;
    r_fire = master_edge && axi_rvalid === 1'b1;

    if (register_rst_n !== 1'b1) register_reset_edges++;
    if (aw_fire || w_fire || ar_fire) begin
      if (register_rst_n !== 1'b1) begin
        fault($sformatf("%s%s%staken at edge %0d with the register file in reset (rst_core_n fell before edge %0d)",
                        aw_fire ? "AW " : "", w_fire ? "W " : "", ar_fire ? "AR " : "", cycle + 1, fall_edge));
      end
      if (cycle + 1 >= fall_edge) transfers_after_fall++;
      if (cycle + 1 > fall_edge && cycle + 1 <= fall_edge + 2) transfers_late++;
      transfers += aw_fire + w_fire + ar_fire;
    end
  endtask

  task automatic commit_handshakes();
    if (aw_fire) aw_taken = 1;
    if (w_fire) w_taken = 1;
    if ((aw_fire || w_fire) && aw_taken && w_taken) begin
      writes_held++;
      aw_taken = 0;
      w_taken = 0;
      aw_wanted = 0;
      w_wanted = 0;
    end
    if (ar_fire) begin
      reads_held++;
      reads_queued--;
    end
    if (b_fire) begin
      if (writes_held == 0) fault("write response with no write held");
      else writes_held--;
      responses++;
    end
    if (r_fire) begin
      if (reads_held == 0) fault("read response with no read held");
      else reads_held--;
      responses++;
    end
  endtask

  task automatic drive_master();
    axi_awvalid = aw_wanted && !aw_taken && cycle + 2 >= aw_offer;
    axi_wvalid = w_wanted && !w_taken && cycle + 2 >= w_offer;
    axi_arvalid = reads_queued > 0 && cycle + 2 >= ar_offer;
  endtask

  // Clock, divider and one cycle of the bench
  // Outputs are sampled 0.1 ns before the core edge and inputs change 0.1 ns
  // after it. The phase is high in every second cycle, before the edge that
  // the AXI4-Lite clock passes.
  task automatic run_cycle();
    #(PERIOD_NS / 2 - 0.1);
    sample_handshakes();
    #0.1 core_clk = 1'b1;
    #0.1;
    cycle++;
    clk_axi_phase = !clk_axi_phase;
    commit_handshakes();
    if (master_edge) drive_master();
    #(PERIOD_NS / 2 - 0.1) core_clk = 1'b0;
  endtask

  task automatic run_cycles(int count);
    repeat (count) run_cycle();
  endtask

  function automatic bit port_quiet();
    return !aw_wanted && !w_wanted && reads_queued == 0 && writes_held == 0 && reads_held == 0 &&
           {axi_awready, axi_wready, axi_arready} === 3'b111;
  endfunction

  // One trial: accesses offered from edge first, rst_core_n falling just
  // after edge first + fall - 1 and held for its minimum length. Halves that
  // wait for the release, and a read, are offered in the first cycle after it.
  task automatic run_trial(int kind, int fall);
    int first;
    int release_cycle;
    int waited = 0;
    trial_kind = kind;
    trial_fall = fall;

    // Start after an axi_clk edge, so that first is one
    while (!master_edge) run_cycle();
    first = cycle + 8;
    fall_edge = first + fall;
    release_cycle = fall_edge - 1 + CORE_RESET_CYCLES;
    register_reset_edges = 0;

    aw_wanted = kind != READ;
    w_wanted = kind != READ;
    aw_offer = (kind == DATA_FIRST) ? first + SPLIT_GAP : first;
    w_offer = (kind == ADDRESS_FIRST) ? first + SPLIT_GAP : first;
    if (kind == ADDRESS_AFTER) aw_offer = release_cycle + 3;
    if (kind == DATA_AFTER) w_offer = release_cycle + 3;
    ar_offer = first;
    reads_queued = (kind == READ || kind == WRITE_READ) ? 1 : 0;
    axi_araddr = REG_ID;

    while (cycle < release_cycle || !port_quiet()) begin
      if (cycle == fall_edge - 1) rst_core_n = 1'b0;
      if (cycle == release_cycle) begin
        rst_core_n = 1'b1;
        reads_queued++;
        if (reads_queued == 1) ar_offer = cycle + 3;
      end
      run_cycle();
      waited++;
      if (waited > TRIAL_LIMIT) begin
        fault($sformatf("accesses still open %0d cycles after the trial began", TRIAL_LIMIT));
        rst_core_n = 1'b1;
        aw_wanted = 0;
        w_wanted = 0;
        reads_queued = 0;
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        axi_arvalid = 1'b0;
        run_cycles(40);
        writes_held = 0;
        reads_held = 0;
        break;
      end
    end

    if (register_reset_edges == 0) fault("the register file never entered reset");
    trials++;
  endtask

  initial begin
    // Power-up with both resets
    aw_wanted = 0;
    w_wanted = 0;
    aw_taken = 0;
    w_taken = 0;
    reads_queued = 0;
    writes_held = 0;
    reads_held = 0;
    fall_edge = 0;
    trial_kind = -1;
    trial_fall = 0;
    #0.001;
    rst_core_n = 1'b0;
    rst_axi_n = 1'b0;
    run_cycles(CORE_RESET_CYCLES);
    rst_core_n = 1'b1;
    rst_axi_n = 1'b1;
    run_cycles(40);

    for (int kind = 0; kind < KINDS; kind++) begin
      for (int fall = EARLIEST_FALL; fall <= LATEST_FALL; fall++) run_trial(kind, fall);
    end

    $display("core reset: %0d trials, %0d transfers, %0d taken after rst_core_n fell, %0d of them in the two edges after the first low edge, %0d responses",
             trials, transfers, transfers_after_fall, transfers_late, responses);
    if (faults != 0) begin
      $error("core reset FAIL: %0d faults", faults);
    end else if (transfers_late == 0) begin
      $error("core reset FAIL: no transfer came near the fall of rst_core_n");
    end else begin
      $display("core reset PASS");
    end
    $finish;
  end

endmodule
