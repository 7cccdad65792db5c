// Four-state reset run of the top, on RTL or netlists: no control output or read response may be unknown after reset
`timescale 1ns / 1ps

module four_state_tb;
  import fdu_pkg::*;

  localparam real PERIOD_NS = 1.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int AXI_RESET_CYCLES = 8;
  localparam int BEATS = 48;
  localparam int REPORT_LIMIT = 10;

  logic                       core_clk = 1'b0;
  logic                       clk_axi_phase = 1'b0;
  logic                       rst_core_n;
  logic                       rst_axi_n;
  logic                       in_valid = 1'b0;
  wire                        in_ready;
  logic [LANES*LANE_BITS-1:0] in_id = '0;
  wire                        out_valid;
  logic                       out_ready = 1'b0;
  wire  [LANES*LANE_BITS-1:0] out_id;
  wire  [COUNT_BITS-1:0]      out_count;
  logic                       axi_awvalid = 1'b0;
  wire                        axi_awready;
  logic [11:0]                axi_awaddr = '0;
  logic                       axi_wvalid = 1'b0;
  wire                        axi_wready;
  logic [31:0]                axi_wdata = '0;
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
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_id         (in_id),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_id        (out_id),
    .out_count     (out_count),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_awprot    (3'b000),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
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

  // Slice outputs
  wire [PORTS-1:0]      slice_req_credit [SLICES];
  wire [PORTS-1:0]      slice_ret_valid [SLICES];
  wire                  slice_ctl_busy [SLICES];
  wire [EVENT_BITS-1:0] slice_evt_evict [SLICES];
  wire [EVENT_BITS-1:0] slice_evt_evict_current [SLICES];

  // A netlist's slice instances have escaped names, which end at a space.
`define SLICE_PROBE(index, path) \
  assign slice_req_credit[index] = path .req_credit; \
  assign slice_ret_valid[index] = path .ret_valid; \
  assign slice_ctl_busy[index] = path .ctl_busy; \
  assign slice_evt_evict[index] = path .evt_evict; \
  assign slice_evt_evict_current[index] = path .evt_evict_current;

`ifdef NETLIST
  `SLICE_PROBE(0, dut.\g_slice[0].u_slice )
  `SLICE_PROBE(1, dut.\g_slice[1].u_slice )
  `SLICE_PROBE(2, dut.\g_slice[2].u_slice )
  `SLICE_PROBE(3, dut.\g_slice[3].u_slice )
  `SLICE_PROBE(4, dut.\g_slice[4].u_slice )
  `SLICE_PROBE(5, dut.\g_slice[5].u_slice )
  `SLICE_PROBE(6, dut.\g_slice[6].u_slice )
  `SLICE_PROBE(7, dut.\g_slice[7].u_slice )
`else
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_probe
    `SLICE_PROBE(slice, dut.g_slice[slice].u_slice)
  end
`endif

  // Checks
  // Each output that is ever unknown gets one line in the summary, with the
  // number of cycles and the first and last of them. Read data and responses
  // are checked at their handshakes.
  int          cycle = 0;
  bit          armed = 0;
  int          unknown_cycles = 0;
  int          reset_faults = 0;
  int          reports = 0;
  int          unknown_count [string];
  int          unknown_first [string];
  int          unknown_last [string];
  bit          unknown_in_cycle;
  bit          b_fire;
  bit          r_fire;
  logic [11:0] read_address = '0;
  int          status_reads = 0;

  task automatic report(string text);
    if (reports < REPORT_LIMIT) $display("cycle %0d: %s", cycle, text);
    reports++;
  endtask

  task automatic note(string name, logic [7:0] value);
    if ($isunknown(value)) unknown(name, $sformatf("%b", value));
  endtask

  task automatic note_word(string name, logic [31:0] value);
    if ($isunknown(value)) unknown(name, $sformatf("%h", value));
  endtask

  task automatic unknown(string name, string shown);
    if (!unknown_count.exists(name)) begin
      unknown_count[name] = 0;
      unknown_first[name] = cycle;
      report($sformatf("%s is %s", name, shown));
    end
    unknown_count[name]++;
    unknown_last[name] = cycle;
    unknown_in_cycle = 1;
  endtask

  task automatic check_outputs();
    if (armed) begin
      unknown_in_cycle = 0;
      note("in_ready", in_ready);
      note("out_valid", out_valid);
      note("out_count", out_count);
      note("axi_awready", axi_awready);
      note("axi_wready", axi_wready);
      note("axi_arready", axi_arready);
      note("axi_bvalid", axi_bvalid);
      note("axi_rvalid", axi_rvalid);
      for (int slice = 0; slice < SLICES; slice++) begin
        note($sformatf("slice %0d req_credit", slice), slice_req_credit[slice]);
        note($sformatf("slice %0d ret_valid", slice), slice_ret_valid[slice]);
        note($sformatf("slice %0d ctl_busy", slice), slice_ctl_busy[slice]);
        note($sformatf("slice %0d evt_evict", slice), slice_evt_evict[slice]);
        note($sformatf("slice %0d evt_evict_current", slice), slice_evt_evict_current[slice]);
      end
      if (b_fire) note("axi_bresp", axi_bresp);
      if (r_fire) begin
        note_word("axi_rdata", axi_rdata);
        note("axi_rresp", axi_rresp);
        if (read_address == REG_STATUS && axi_rresp === 2'b00) status_reads++;
      end
      if (unknown_in_cycle) unknown_cycles++;
    end

    // The gated handshake outputs are low from the instant their reset asserts.
    if (rst_core_n === 1'b0 && {in_ready, out_valid} !== 2'b00) begin
      report($sformatf("in_ready, out_valid = %b %b in core reset", in_ready, out_valid));
      reset_faults++;
    end
    if (rst_axi_n === 1'b0 && {axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid} !== 5'b00000) begin
      report($sformatf("awready, wready, arready, bvalid, rvalid = %b in AXI4-Lite reset",
                       {axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid}));
      reset_faults++;
    end
  endtask

  // Ingress
  int                         beats_to_send = 0;
  int                         beats_in = 0;
  int                         beats_out = 0;
  logic [LANES*LANE_BITS-1:0] previous_beat = '0;

  function automatic logic [LANES*LANE_BITS-1:0] new_beat();
    logic [LANES*LANE_BITS-1:0] beat;
    for (int lane = 0; lane < LANES; lane++) begin
      beat[LANE_BITS*lane +: LANE_BITS] = $urandom();
    end
    // Repeats within the beat and from the beat before
    beat[LANE_BITS*5 +: LANE_BITS] = beat[LANE_BITS*2 +: LANE_BITS];
    if ($urandom_range(1)) beat[LANE_BITS*9 +: LANE_BITS] = previous_beat[LANE_BITS*9 +: LANE_BITS];
    return beat;
  endfunction

  // AXI4-Lite master
  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
  } access_t;

  access_t accesses [$];
  bit      access_open = 0;
  bit      response_wait = 0;
  int      responses = 0;
  bit      aw_fire;
  bit      w_fire;
  bit      ar_fire;
  bit      in_fire;
  bit      out_fire;
  bit      master_edge;

  task automatic sample_handshakes();
    master_edge = clk_axi_phase;
    in_fire = in_valid && in_ready === 1'b1;
    out_fire = out_valid === 1'b1 && out_ready;
    aw_fire = master_edge && axi_awvalid && axi_awready === 1'b1;
    w_fire = master_edge && axi_wvalid && axi_wready === 1'b1;
    ar_fire = master_edge && axi_arvalid && axi_arready === 1'b1;
    b_fire = master_edge && axi_bvalid === 1'b1;
    r_fire = master_edge && axi_rvalid === 1'b1;
  endtask

  task automatic drive_next();
    // Streams
    if (in_fire) begin
      beats_in++;
      beats_to_send--;
      previous_beat = in_id;
      in_valid = 1'b0;
    end
    if (out_fire) beats_out++;
    if (!in_valid && beats_to_send > 0 && $urandom_range(3) != 0) begin
      in_id = new_beat();
      in_valid = 1'b1;
    end
    out_ready = $urandom_range(3) != 0;

    // AXI4-Lite, on the master's own edges, and idle in its reset
    if (!rst_axi_n) begin
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      axi_arvalid = 1'b0;
      access_open = 0;
      response_wait = 0;
    end else if (master_edge) begin
      if (aw_fire) axi_awvalid = 1'b0;
      if (w_fire) axi_wvalid = 1'b0;
      if (ar_fire) axi_arvalid = 1'b0;
      if (access_open && !axi_awvalid && !axi_wvalid && !axi_arvalid) begin
        access_open = 0;
        response_wait = 1;
      end
      if (b_fire || r_fire) begin
        responses++;
        response_wait = 0;
      end
      if (!access_open && !response_wait && accesses.size() > 0) begin
        access_t access = accesses.pop_front();
        access_open = 1;
        if (access.write) begin
          axi_awvalid = 1'b1;
          axi_awaddr = access.address;
          axi_wvalid = 1'b1;
          axi_wdata = access.data;
        end else begin
          axi_arvalid = 1'b1;
          axi_araddr = access.address;
          read_address = access.address;
        end
      end
    end
  endtask

  // Clock, divider and one cycle of the bench
  // Outputs are sampled 0.1 ns before the core edge and inputs change 0.1 ns
  // after it. The phase is high in every second cycle, before the edge that
  // the AXI4-Lite clock passes.
  task automatic run_cycle();
    #(PERIOD_NS / 2 - 0.1);
    sample_handshakes();
    check_outputs();
    #0.1 core_clk = 1'b1;
    #0.1;
    cycle++;
    clk_axi_phase = !clk_axi_phase;
    drive_next();
    #(PERIOD_NS / 2 - 0.1) core_clk = 1'b0;
  endtask

  task automatic run_cycles(int count);
    repeat (count) run_cycle();
  endtask

  task automatic run_master_cycles(int count);
    while (count > 0) begin
      if (clk_axi_phase) count--;
      run_cycle();
    end
  endtask

  task automatic read(logic [11:0] address);
    accesses.push_back('{write: 0, address: address, data: '0});
  endtask

  task automatic write(logic [11:0] address, logic [31:0] data);
    accesses.push_back('{write: 1, address: address, data: data});
  endtask

  task automatic wait_idle(int limit);
    while (limit > 0 && (accesses.size() > 0 || access_open || response_wait || beats_to_send > 0)) begin
      run_cycle();
      limit--;
    end
  endtask

  initial begin
    int seed;
    int release_cycle;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));

    // Power-up
    // Both resets fall together just after time 0, so every register starts
    // unknown, and each is held for its minimum length.
    #0.001;
    rst_core_n = 1'b0;
    rst_axi_n = 1'b0;
    run_master_cycles(AXI_RESET_CYCLES);
    if (cycle < CORE_RESET_CYCLES) run_cycles(CORE_RESET_CYCLES - cycle);
    rst_core_n = 1'b1;
    rst_axi_n = 1'b1;
    armed = 1;
    release_cycle = cycle;
    $display("cycle %0d: both resets released", cycle);

    // Idle through the sweep, then traffic with accesses and a clear
    run_cycles(300);
    read(REG_ID);
    read(REG_STATUS);
    write(REG_EPOCH, 32'd1);
    read(REG_EPOCH);
    beats_to_send = BEATS;
    run_cycles(60);
    write(REG_CONTROL, 32'd1);
    read(REG_STATUS);
    read(REG_COUNTERS);
    read(REG_COUNTERS + 12'h4);
    wait_idle(1500);
    run_cycles(100);

    // Core reset alone in mid-traffic
    beats_to_send = BEATS / 2;
    read(REG_STATUS);
    run_cycles(12);
    rst_core_n = 1'b0;
    run_cycles(CORE_RESET_CYCLES);
    rst_core_n = 1'b1;
    read(REG_STATUS);
    run_cycles(300);

    // AXI4-Lite reset alone with an access open
    read(REG_EPOCH);
    run_master_cycles(1);
    rst_axi_n = 1'b0;
    run_master_cycles(AXI_RESET_CYCLES);
    rst_axi_n = 1'b1;
    read(REG_ID);
    read(REG_STATUS);
    write(REG_EPOCH, 32'd2);
    wait_idle(1500);
    run_cycles(100);

    $display("four-state: %0d cycles checked after release, %0d beats in, %0d beats out, %0d responses, %0d STATUS reads",
             cycle - release_cycle, beats_in, beats_out, responses, status_reads);
    foreach (unknown_count[name]) begin
      $display("four-state: %s unknown in %0d cycles, from %0d to %0d", name, unknown_count[name],
               unknown_first[name], unknown_last[name]);
    end
    if (unknown_cycles != 0 || reset_faults != 0) begin
      $error("four-state FAIL: %0d cycles with an unknown control output or read response, %0d with a gated handshake output not low in its reset",
             unknown_cycles, reset_faults);
    end else if (beats_out < BEATS || responses < 10 || status_reads < 4) begin
      $error("four-state FAIL: too little traffic to judge (%0d beats out, %0d responses, %0d STATUS reads)", beats_out,
             responses, status_reads);
    end else begin
      $display("four-state PASS");
    end
    $finish;
  end

endmodule
