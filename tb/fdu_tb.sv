// Self-checking top-level testbench of the deduplication unit
module fdu_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import fdu_pkg::*;
  import fdu_tb_pkg::*;

  typedef bit [LANES*LANE_BITS-1:0] beat_bits_t;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int AXI_RESET_CYCLES = 16;
  localparam int SWEEP_LIMIT = 200;
  localparam int CLEARING_CERTAIN = 100;
  localparam int UNCONTENDED_LATENCY = 13;
  localparam int HOLD_MARGIN = 8;
  localparam logic [11:0] REG_CREDIT_HOLDS = REG_COUNTERS + 12'(8 * 6);
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  // Ports
  logic                       core_clk;
  logic                       clk_axi_phase;
  logic                       rst_core_n;
  logic                       rst_axi_n;
  logic                       in_valid;
  logic                       in_ready;
  logic [LANES*LANE_BITS-1:0] in_id;
  logic                       out_valid;
  logic                       out_ready;
  logic [LANES*LANE_BITS-1:0] out_id;
  logic [COUNT_BITS-1:0]      out_count;
  logic                       axi_awvalid;
  logic                       axi_awready;
  logic [11:0]                axi_awaddr;
  logic [2:0]                 axi_awprot;
  logic                       axi_wvalid;
  logic                       axi_wready;
  logic [31:0]                axi_wdata;
  logic [3:0]                 axi_wstrb;
  logic                       axi_bvalid;
  logic                       axi_bready;
  logic [1:0]                 axi_bresp;
  logic                       axi_arvalid;
  logic                       axi_arready;
  logic [11:0]                axi_araddr;
  logic [2:0]                 axi_arprot;
  logic                       axi_rvalid;
  logic                       axi_rready;
  logic [31:0]                axi_rdata;
  logic [1:0]                 axi_rresp;
  logic                       scan_en;
  logic [15:0]                scan_in;
  logic [15:0]                scan_out;

  fdu dut (.*);

  // Bench state
  string test_name;
  string revision;
  bit revision_b1;
  int seed;
  int period_ps;
  real period_ns;
  real commit_ns;
  real program_ns;
  real drive_ns;
  real sample_ns;
  bit timing_ready = 1'b0;
  int cycle;
  int error_count;
  int watchdog_cycles;
  bit checks_armed;
  fdu_model model;
  hash_solver solver;

  function automatic void bench_error(string message);
    error_count++;
    if (error_count <= 40) $display("BENCH ERROR edge %0d: %s", cycle, message);
    if (error_count == 200) begin
      $display("BENCH FAIL: too many errors");
      $finish;
    end
  endfunction

  // Clock at +period_ns
  initial begin
    core_clk = 1'b0;
    wait (timing_ready);
    forever begin
      #(period_ns - (period_ps / 2) / 1000.0) core_clk = 1'b1;
      #((period_ps / 2) / 1000.0) core_clk = 1'b0;
    end
  end

  // Cluster clock divider by two, with the phase high in the cycle before each rising edge
  logic axi_master_clk;
  bit divider_hold;

  always @(posedge core_clk) begin
    axi_master_clk = clk_axi_phase;
    #(drive_ns);
    if (divider_hold) begin
      clk_axi_phase = 1'b0;
      divider_hold = 0;
    end else begin
      clk_axi_phase = !axi_master_clk;
    end
  end

  task automatic next_cycle();
    @(posedge core_clk);
    #(program_ns);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) next_cycle();
  endtask

  task automatic next_master_cycle();
    @(posedge axi_master_clk);
    #(program_ns);
  endtask

  // Ingress and egress streams

  beat_bits_t ingress_queue [$];
  bit [LANES:0] ingress_expectation [$];
  int ingress_rate;
  int egress_rate;
  int egress_hold_until;
  bit in_fire;
  bit in_taken;
  bit out_fire;
  beat_bits_t sampled_out_id;
  int sampled_out_count;

  beat_record inflight [$];
  beat_record accepted [$];
  int egress_edges [$];
  int egress_counts [$];
  int processed_beats;
  int survivors_total;
  int clear_boundary [$];
  bit clear_running;
  int clear_started_edge;
  int last_accept_edge;

  function automatic beat_record new_beat(beat_bits_t bits, int edge_number);
    beat_record beat = new();
    for (int lane = 0; lane < LANES; lane++) beat.lane[lane] = bits[LANE_BITS*lane +: LANE_BITS];
    beat.sequence_number = accepted.size();
    beat.accept_edge = edge_number;
    beat.egress_edge = NEVER;
    beat.first_valid_edge = NEVER;
    {beat.expectation, beat.expected_survivors} = ingress_expectation[0];
    return beat;
  endfunction

  // Survivors that a directed test expects, checked apart from the model
  function automatic void check_expected_survivors(beat_record beat, beat_bits_t bits, int count);
    bit [LANES-1:0] observed = '0;
    int matched = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (matched < count && bits[LANE_BITS*matched +: ID_BITS] == beat.lane[lane][ID_BITS-1:0]) begin
        observed[lane] = 1;
        matched++;
      end
    end
    if (observed != beat.expected_survivors || matched != count) begin
      bench_error($sformatf("beat %0d accepted at edge %0d: survivor lanes %04h, the test expects %04h",
                            beat.sequence_number, beat.accept_edge, observed, beat.expected_survivors));
    end
  endfunction

  function automatic int clear_generation_at(int edge_number);
    int generation = 0;
    foreach (clear_boundary[index]) if (clear_boundary[index] <= edge_number) generation = index + 1;
    return generation;
  endfunction

  // Compare one egress beat with the model
  function automatic void egress_beat(beat_bits_t bits, int count);
    beat_record beat;
    string problem;
    if (inflight.size() == 0) begin
      bench_error("egress beat with no accepted beat outstanding");
      return;
    end
    beat = inflight.pop_front();
    beat.egress_edge = cycle;
    beat.epoch_low = model.epoch_low(beat.accept_edge);
    beat.clear_generation = clear_generation_at(beat.accept_edge);
    problem = model.apply_beat(beat, cycle, bits, count);
    if (problem != "") begin
      bench_error($sformatf("beat %0d accepted at edge %0d: %s", beat.sequence_number, beat.accept_edge, problem));
    end
    if (beat.expectation) check_expected_survivors(beat, bits, count);
    processed_beats++;
    survivors_total += count;
    beat.evictions_low = model.evictions_min();
    beat.evictions_high = model.evictions_max();
    beat.current_low = model.current_min();
    beat.current_high = model.current_max();
    egress_edges.push_back(cycle);
    egress_counts.push_back(count);
    resolve_counter_checks();
  endfunction

  function automatic void check_egress_payload();
    if (out_count > LANES) bench_error($sformatf("out_count %0d above 16", out_count));
    for (int lane = 0; lane < LANES; lane++) begin
      if (out_id[LANE_BITS*lane + ID_BITS +: LANE_BITS - ID_BITS] != '0) begin
        bench_error($sformatf("out_id lane %0d bits 31:29 not zero", lane));
      end
      if (lane >= out_count && out_id[LANE_BITS*lane +: LANE_BITS] != '0) begin
        bench_error($sformatf("out_id lane %0d at or above the count %0d not zero", lane, out_count));
      end
    end
  endfunction

  // AXI4-Lite master on the divided clock, and the port monitor

  class axi_access;
    bit write;
    bit [11:0] address;
    bit [31:0] data;
    bit [3:0] strobe;
    bit [2:0] prot;
    int address_delay;
    int data_delay;
    int response_delay;
    bit hold_address;
    bit hold_data;
    bit address_done;
    bit data_done;
    bit done;
    bit dropped;
    bit [1:0] response;
    bit [31:0] read_data;
    int start_edge;
    int address_edge;
    int data_edge;
    int accept_edge;
    int valid_edge;
    int response_edge;
    bit accepted_in_reset;
    bit first_half_in_reset;
    int core_falls_at_first_half;
    int core_falls_at_accept;
    bit core_fall_before_response;
    int epoch_step;
    int core_generation;
    bit unchecked;

    function new(bit write, bit [11:0] address, bit [31:0] data, bit [3:0] strobe);
      this.write = write;
      this.address = address;
      this.data = data;
      this.strobe = strobe;
      prot = 3'($urandom);
      address_delay = 0;
      data_delay = 0;
      response_delay = 0;
      hold_address = 0;
      hold_data = 0;
      address_done = 0;
      data_done = 0;
      done = 0;
      dropped = 0;
      response = '0;
      read_data = '0;
      start_edge = NEVER;
      address_edge = NEVER;
      data_edge = NEVER;
      accept_edge = NEVER;
      valid_edge = NEVER;
      response_edge = NEVER;
      accepted_in_reset = 0;
      first_half_in_reset = 0;
      core_falls_at_first_half = -1;
      core_falls_at_accept = 0;
      core_fall_before_response = 0;
      epoch_step = -1;
      core_generation = 0;
      unchecked = 0;
    endfunction

    function void random_delays(int limit);
      address_delay = $urandom_range(limit);
      data_delay = $urandom_range(limit);
      response_delay = ($urandom_range(3) == 0) ? $urandom_range(limit) : 0;
    endfunction
  endclass

  axi_access write_queue [$];
  axi_access read_queue [$];
  axi_access write_current;
  axi_access read_current;
  int address_wait;
  int data_wait;
  int write_response_wait;
  int read_address_wait;
  int read_response_wait;
  bit aw_fire;
  bit w_fire;
  bit b_fire;
  bit ar_fire;
  bit r_fire;
  logic [1:0] sampled_bresp;
  logic [1:0] sampled_rresp;
  logic [31:0] sampled_rdata;
  int core_falls;
  int core_generation;
  int core_release_edge;
  int master_edges_since_core_fall;
  int axi_release_edge;
  int write_idle_since;
  int read_idle_since;
  int master_edge_count;
  int unresolved_epoch_step;

  function automatic bit [1:0] normal_response(bit [11:0] address);
    return (address[11:2] < 10'(REG_COUNTERS[11:2] + 2 * COUNTERS)) ? OKAY : DECERR;
  endfunction

  // Master drive, after each master edge
  function automatic void master_drive();
    if (!rst_axi_n) begin
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      axi_bready = 1'b0;
      axi_arvalid = 1'b0;
      axi_rready = 1'b0;
      return;
    end

    if (write_current == null && write_queue.size() > 0) begin
      write_current = write_queue.pop_front();
      write_current.start_edge = cycle;
      address_wait = write_current.address_delay;
      data_wait = write_current.data_delay;
      write_response_wait = write_current.response_delay;
    end
    if (write_current != null) begin
      axi_awvalid = !write_current.address_done && address_wait == 0 && !write_current.hold_address;
      axi_wvalid = !write_current.data_done && data_wait == 0 && !write_current.hold_data;
      if (address_wait > 0) address_wait--;
      if (data_wait > 0) data_wait--;
      axi_bready = write_current.address_done && write_current.data_done && write_response_wait == 0;
      if (write_current.address_done && write_current.data_done && write_response_wait > 0) write_response_wait--;
    end else begin
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      axi_bready = 1'($urandom);
    end
    axi_awaddr = axi_awvalid ? write_current.address : 12'($urandom);
    axi_awprot = axi_awvalid ? write_current.prot : 3'($urandom);
    axi_wdata = axi_wvalid ? write_current.data : $urandom;
    axi_wstrb = axi_wvalid ? write_current.strobe : 4'($urandom);

    if (read_current == null && read_queue.size() > 0) begin
      read_current = read_queue.pop_front();
      read_current.start_edge = cycle;
      read_address_wait = read_current.address_delay;
      read_response_wait = read_current.response_delay;
    end
    if (read_current != null) begin
      axi_arvalid = !read_current.address_done && read_address_wait == 0;
      if (read_address_wait > 0) read_address_wait--;
      axi_rready = read_current.address_done && read_response_wait == 0;
      if (read_current.address_done && read_response_wait > 0) read_response_wait--;
    end else begin
      axi_arvalid = 1'b0;
      axi_rready = 1'($urandom);
    end
    axi_araddr = axi_arvalid ? read_current.address : 12'($urandom);
    axi_arprot = axi_arvalid ? read_current.prot : 3'($urandom);
  endfunction

  // Handshakes seen just before a master edge
  function automatic void master_sample();
    aw_fire = axi_awvalid && axi_awready === 1'b1;
    w_fire = axi_wvalid && axi_wready === 1'b1;
    b_fire = axi_bvalid === 1'b1 && axi_bready;
    ar_fire = axi_arvalid && axi_arready === 1'b1;
    r_fire = axi_rvalid === 1'b1 && axi_rready;
    sampled_bresp = axi_bresp;
    sampled_rresp = axi_rresp;
    sampled_rdata = axi_rdata;

    if (axi_bvalid === 1'b1) begin
      if (write_current == null || !write_current.address_done || !write_current.data_done) begin
        bench_error("axi_bvalid with no write held by the port");
      end else if (write_current.valid_edge == NEVER) begin
        write_current.valid_edge = cycle + 1;
        write_answer_seen(write_current, axi_bresp);
        if (clears_flag(write_current)) flag_clear_answered(cycle + 1);
      end
    end
    if (axi_rvalid === 1'b1) begin
      if (read_current == null || !read_current.address_done) begin
        bench_error("axi_rvalid with no read held by the port");
      end else if (read_current.valid_edge == NEVER) begin
        read_current.valid_edge = cycle + 1;
      end
    end
  endfunction

  // Commit at each master edge
  function automatic void master_commit();
    master_edge_count++;
    if (!rst_core_n) master_edges_since_core_fall++;
    if (write_current != null) begin
      if ((aw_fire || w_fire) && write_current.core_falls_at_first_half < 0) begin
        write_current.core_falls_at_first_half = core_falls;
        write_current.first_half_in_reset = !rst_core_n;
      end
      if (aw_fire) begin
        write_current.address_done = 1;
        write_current.address_edge = cycle;
      end
      if (w_fire) begin
        write_current.data_done = 1;
        write_current.data_edge = cycle;
        if (clears_flag(write_current)) flag_clear_data();
      end
      if (write_current.address_done && write_current.data_done && write_current.accept_edge == NEVER) begin
        access_accepted(write_current);
      end
      if (b_fire && write_current.accept_edge != NEVER) begin
        write_current.response = sampled_bresp;
        write_current.response_edge = cycle;
        access_answered(write_current);
        write_current = null;
        write_idle_since = master_edge_count;
      end
    end
    if (read_current != null) begin
      if (ar_fire) begin
        read_current.address_done = 1;
        read_current.address_edge = cycle;
        read_current.core_falls_at_first_half = core_falls;
        read_current.first_half_in_reset = !rst_core_n;
        access_accepted(read_current);
      end
      if (r_fire && read_current.accept_edge != NEVER) begin
        read_current.response = sampled_rresp;
        read_current.read_data = sampled_rdata;
        read_current.response_edge = cycle;
        access_answered(read_current);
        read_current = null;
        read_idle_since = master_edge_count;
      end
    end
    aw_fire = 0;
    w_fire = 0;
    b_fire = 0;
    ar_fire = 0;
    r_fire = 0;
  endfunction

  initial begin
    wait (timing_ready);
    forever begin
      @(posedge axi_master_clk);
      #(commit_ns);
      master_commit();
      #(drive_ns - commit_ns);
      master_drive();
    end
  end

  function automatic void access_accepted(axi_access access);
    // A write with a half taken in a core reset, or before one, is failed as well and has no effect
    access.accept_edge = cycle;
    access.accepted_in_reset = !rst_core_n || access.first_half_in_reset || access.core_falls_at_first_half != core_falls;
    access.core_falls_at_accept = core_falls;
    access.core_generation = core_generation;
    if (access.write && !access.accepted_in_reset && access.address[11:2] == REG_EPOCH[11:2]) begin
      bit [1:0] value = access.strobe[0] ? access.data[1:0] : model.latest_epoch();
      access.epoch_step = model.epoch_write_accepted(value, cycle);
    end
  endfunction

  // Effects of a write seen when its BVALID first rises
  function automatic void write_answer_seen(axi_access access, logic [1:0] response);
    if (access.accepted_in_reset || access.core_falls_at_accept != core_falls) return;
    if (response !== OKAY) return;
    if (access.epoch_step > 0) model.epoch_write_answered(access.epoch_step, cycle + 1);
    if (access.address[11:2] == REG_CONTROL[11:2] && access.strobe[0] && access.data[0] && !clear_running) begin
      clear_running = 1;
      clear_started_edge = cycle + 1;
      clear_boundary.push_back(cycle + 1);
    end
  endfunction

  // Response rules
  int responses [4];
  int reset_trials;

  function automatic void access_answered(axi_access access);
    bit [1:0] normal = normal_response(access.address);
    bit reset_hit = access.core_falls_at_accept != core_falls || access.core_fall_before_response;
    string kind = access.write ? "write" : "read";
    access.done = 1;
    responses[access.response]++;
    if (access.accepted_in_reset) begin
      if (access.response != SLVERR) begin
        bench_error($sformatf("%s of 0x%03h taken during or across a core reset answered %0d, not SLVERR",
                              kind, access.address, access.response));
      end
    end else if (reset_hit) begin
      if (access.response != SLVERR && access.response != normal) begin
        bench_error($sformatf("%s of 0x%03h cut by a core reset answered %0d", kind, access.address, access.response));
      end
    end else if (access.response != normal) begin
      bench_error($sformatf("%s of 0x%03h answered %0d, expected %0d", kind, access.address, access.response, normal));
    end
    if (!access.write) begin
      if (access.response == SLVERR || access.response == DECERR) begin
        if (access.read_data != '0) begin
          bench_error($sformatf("read of 0x%03h answered %0d with data 0x%08h", access.address, access.response,
                                access.read_data));
        end
      end else if (access.response == OKAY && !access.unchecked) begin
        check_read_data(access, reset_hit);
      end
    end
  endfunction

  // Credit-hold flag of B1, as far as the ports tell it. A hold is counted
  // only while a beat is in flight or a few cycles after, so the flag is known
  // to be 0 from a core reset, or from a clearing write answered with the unit
  // idle, until traffic comes. It is known to be 1 once two CREDIT_HOLDS reads
  // differ, the first made after the last clearing write was answered.
  typedef enum {FLAG_UNKNOWN, FLAG_ZERO, FLAG_ONE} flag_knowledge_t;

  flag_knowledge_t flag_state;
  bit flag_zero_history [int];
  bit flag_one_history [int];
  int flag_fall_cycle;
  int hold_possible_until;
  bit hold_since_clear_data;
  bit flag_clear_pending;
  bit flag_clear_dropped;
  int flag_clear_boundary;
  int credit_read_edge;
  longint credit_read_value;
  int credit_read_generation;

  function automatic bit clears_flag(axi_access access);
    return access.write && access.address[11:2] == REG_STATUS[11:2] && access.strobe[0] && access.data[2];
  endfunction

  function automatic void flag_clear_data();
    if (flag_state == FLAG_ONE) flag_state = FLAG_UNKNOWN;
    flag_clear_pending = 1;
    flag_clear_dropped = 0;
    hold_since_clear_data = 0;
    flag_clear_boundary = NEVER;
  endfunction

  function automatic void flag_clear_answered(int edge_number);
    if (!flag_clear_pending) return;
    flag_clear_pending = 0;
    flag_clear_boundary = edge_number;
    if (!hold_since_clear_data && rst_core_n) flag_state = FLAG_ZERO;
  endfunction

  function automatic void credit_holds_seen(axi_access access, longint value);
    if (revision_b1 && credit_read_generation == core_generation && credit_read_edge > flag_clear_boundary &&
        !flag_clear_pending && value > credit_read_value) begin
      flag_state = FLAG_ONE;
    end
    credit_read_edge = access.accept_edge;
    credit_read_value = value;
    credit_read_generation = core_generation;
  endfunction

  function automatic void flag_cycle();
    bit hold_possible;
    if (inflight.size() > 0) hold_possible_until = cycle + 1 + HOLD_MARGIN;
    hold_possible = rst_core_n && cycle + 1 <= hold_possible_until;
    if (hold_possible) hold_since_clear_data = 1;

    // A clearing write cut by an AXI4-Lite reset has acted, or never will, once the port takes accesses again
    if (flag_clear_dropped && rst_axi_n && axi_awready === 1'b1) begin
      flag_clear_dropped = 0;
      flag_clear_pending = 0;
      flag_clear_boundary = cycle + 1;
    end

    if (!rst_core_n) flag_state = (cycle + 1 >= flag_fall_cycle + 4) ? FLAG_ZERO : FLAG_UNKNOWN;
    else if (hold_possible && flag_state == FLAG_ZERO) flag_state = FLAG_UNKNOWN;
    flag_zero_history[cycle + 1] = flag_state == FLAG_ZERO;
    flag_one_history[cycle + 1] = flag_state == FLAG_ONE;
  endfunction

  // Register read checks

  class counter_check;
    int index;
    int address_edge;
    int data_edge;
    longint value;
  endclass

  counter_check counter_checks [$];
  longint last_credit_holds;
  bit clearing_one_history [int];
  bit clearing_zero_history [int];
  bit idle_one_history [int];
  bit idle_zero_history [int];
  int sweep_done_edge;

  function automatic bit history_all(ref bit history [int], input int first, input int last);
    for (int edge_number = first; edge_number <= last; edge_number++) begin
      if (!history.exists(edge_number) || !history[edge_number]) return 0;
    end
    return 1;
  endfunction

  function automatic void check_read_data(axi_access access, bit reset_hit);
    int word = access.address[11:2];
    bit [31:0] data = access.read_data;
    int first = access.accept_edge - 1;
    int last = access.valid_edge;
    if (word == REG_ID[11:2]) begin
      if (data != ID_VALUE) bench_error($sformatf("ID read 0x%08h", data));
    end else if (word == REG_CONTROL[11:2]) begin
      if (data != '0) bench_error($sformatf("CONTROL read 0x%08h, expected 0", data));
    end else if (word == REG_STATUS[11:2]) begin
      if (revision_b1 ? data[31:3] != '0 : data[31:2] != '0) begin
        bench_error($sformatf("STATUS read 0x%08h with reserved bits set", data));
      end
      if (!reset_hit) begin
        if (history_all(clearing_one_history, first, last) && !data[0]) bench_error("STATUS.CLEARING read 0 during a clear");
        if (history_all(clearing_zero_history, first, last) && data[0]) bench_error("STATUS.CLEARING read 1 with no clear");
        if (history_all(idle_one_history, first, last) && !data[1]) bench_error("STATUS.IDLE read 0 with the unit idle");
        if (history_all(idle_zero_history, first, last) && data[1]) bench_error("STATUS.IDLE read 1 with beats in flight");
        if (history_all(flag_one_history, first, last) && !data[2]) begin
          bench_error("STATUS.CREDIT_HOLD read 0 after a counted credit hold");
        end
        if (history_all(flag_zero_history, first, last) && data[2]) begin
          bench_error("STATUS.CREDIT_HOLD read 1 with no credit hold since it was cleared");
        end
      end
    end else if (word == REG_EPOCH[11:2]) begin
      if (data[31:2] != '0) bench_error($sformatf("EPOCH read 0x%08h with bits 31:2 set", data));
      if (!reset_hit && access.core_generation == core_generation) begin
        int low = model.epoch_high(access.accept_edge + 1);
        int high = model.epoch_high(access.valid_edge);
        bit allowed = 0;
        for (int step = low; step <= high; step++) if (model.epoch_value[step] == data[1:0]) allowed = 1;
        if (!allowed) begin
          bench_error($sformatf("EPOCH read %0d, expected %0d", data[1:0], model.epoch_value[high]));
        end
      end
    end else if (word >= REG_COUNTERS[11:2] && word < REG_COUNTERS[11:2] + 2 * COUNTERS) begin
      int index = (word - REG_COUNTERS[11:2]) / 2;
      if (word % 2 == 1) begin
        if (data != '0) bench_error($sformatf("counter %0d high word 0x%08h, expected snapshot 0", index, data));
      end else if (!reset_hit && access.core_generation == core_generation) begin
        counter_check check = new();
        if (index == 6) credit_holds_seen(access, data);
        check.index = index;
        check.address_edge = access.accept_edge;
        check.data_edge = access.valid_edge;
        check.value = data;
        counter_checks.push_back(check);
        resolve_counter_checks();
      end
    end
  endfunction

  function automatic int beats_accepted_before(int edge_number, bit inclusive);
    int count = 0;
    foreach (accepted[index]) begin
      if (accepted[index].accept_edge < edge_number || (inclusive && accepted[index].accept_edge == edge_number)) count++;
    end
    return count;
  endfunction

  function automatic int egress_before(int edge_number, bit inclusive, output longint survivors);
    int count = 0;
    survivors = 0;
    foreach (egress_edges[index]) begin
      if (egress_edges[index] < edge_number || (inclusive && egress_edges[index] == edge_number)) begin
        count++;
        survivors += egress_counts[index];
      end
    end
    return count;
  endfunction

  // A counter read is judged once every beat that it may count has been checked
  function automatic void resolve_counter_checks();
    counter_check waiting [$];
    foreach (counter_checks[position]) begin
      counter_check check = counter_checks[position];
      int beats_high = beats_accepted_before(check.data_edge, 1);
      longint low;
      longint high;
      if (check.index >= 4 && check.index <= 5 && processed_beats < beats_high) begin
        waiting.push_back(check);
        continue;
      end
      case (check.index)
        0: begin
          low = beats_accepted_before(check.address_edge, 0);
          high = beats_high;
        end
        1: begin
          low = 16 * beats_accepted_before(check.address_edge, 0);
          high = 16 * beats_high;
        end
        2, 3: begin
          longint survivors_low;
          longint survivors_high;
          int egress_low = egress_before(check.address_edge, 0, survivors_low);
          int egress_high = egress_before(check.data_edge, 1, survivors_high);
          low = (check.index == 2) ? survivors_low : 16 * egress_low - survivors_low;
          high = (check.index == 2) ? survivors_high : 16 * egress_high - survivors_high;
        end
        4, 5: begin
          int egress_low = 0;
          longint unused;
          egress_low = egress_before(check.address_edge, 0, unused);
          low = 0;
          if (egress_low > 0) begin
            low = (check.index == 4) ? accepted[egress_low - 1].evictions_low : accepted[egress_low - 1].current_low;
          end
          high = 0;
          if (beats_high > 0) begin
            high = (check.index == 4) ? accepted[beats_high - 1].evictions_high : accepted[beats_high - 1].current_high;
          end
        end
        default: begin
          low = last_credit_holds;
          high = check.data_edge - core_release_edge;
          last_credit_holds = check.value;
        end
      endcase
      if (check.value < low || check.value > high) begin
        bench_error($sformatf("counter %0d read %0d, allowed %0d to %0d", check.index, check.value, low, high));
      end
    end
    counter_checks = waiting;
  endfunction

  // Per-cycle bench loop

  bit [4:0] previous_axi_outputs;
  logic [31:0] previous_rdata;
  logic [3:0] previous_resps;
  bit axi_reset_since_sample;
  bit previous_edge_master;
  bit sweep_pending;

  logic [6:0] early_outputs;
  int early_core_falls;
  bit axi_reset_in_cycle;

  function automatic void stream_commit();
    if (in_fire) begin
      beat_record beat = new_beat(in_id, cycle);
      accepted.push_back(beat);
      inflight.push_back(beat);
      last_accept_edge = cycle;
      in_taken = 1;
    end
    if (out_fire) egress_beat(sampled_out_id, sampled_out_count);
    in_fire = 0;
    out_fire = 0;
  endfunction

  function automatic void stream_drive();
    if (in_taken) begin
      void'(ingress_queue.pop_front());
      void'(ingress_expectation.pop_front());
      in_taken = 0;
      in_valid = 1'b0;
    end
    if (!in_valid) begin
      if (ingress_queue.size() > 0 && $urandom_range(99) < ingress_rate) begin
        in_valid = 1'b1;
        in_id = ingress_queue[0];
      end else begin
        in_id = {16{$urandom}};
      end
    end
    out_ready = (cycle >= egress_hold_until) && ($urandom_range(99) < egress_rate);
  endfunction

  function automatic void stream_sample();
    in_fire = in_valid && in_ready === 1'b1;
    out_fire = out_valid === 1'b1 && out_ready;
    sampled_out_id = out_id;
    sampled_out_count = out_count;
    if (out_valid === 1'b1) begin
      check_egress_payload();
      if (inflight.size() > 0 && inflight[0].first_valid_edge == NEVER) inflight[0].first_valid_edge = cycle + 1;
    end
  endfunction

  // Port rules around resets, clears and the divided clock
  function automatic void port_checks();
    bit [4:0] axi_outputs = {axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid};
    bit port_idle_write = write_current == null || !(write_current.address_done || write_current.data_done);
    bit port_idle_read = read_current == null || !read_current.address_done;

    if (checks_armed && !rst_core_n && (in_ready !== 1'b0 || out_valid !== 1'b0)) begin
      bench_error("in_ready or out_valid high during core reset");
    end
    if (checks_armed && !rst_axi_n && axi_outputs != '0) begin
      bench_error("AXI4-Lite ready or valid high during AXI4-Lite reset");
    end
    if (checks_armed && !rst_core_n && master_edges_since_core_fall >= 2 &&
        (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0)) begin
      bench_error("AXI4-Lite ready high from the third axi_clk edge after rst_core_n fell");
    end

    // Channels taken once
    if (write_current != null && write_current.address_done && axi_awready === 1'b1) begin
      bench_error("axi_awready high while a write is held");
    end
    if (write_current != null && write_current.data_done && axi_wready === 1'b1) begin
      bench_error("axi_wready high while a write is held");
    end
    if (read_current != null && read_current.address_done && axi_arready === 1'b1) begin
      bench_error("axi_arready high while a read is held");
    end

    // Idle readies, one axi_clk cycle after a response
    if (checks_armed && rst_axi_n && rst_core_n && cycle >= axi_release_edge + 2 * AXI_RESET_CYCLES &&
        cycle >= core_release_edge + CORE_RESET_CYCLES && unresolved_epoch_step < 0) begin
      if (port_idle_write && port_idle_read && master_edge_count >= write_idle_since + 2 &&
          master_edge_count >= read_idle_since + 2 && (axi_awready !== 1'b1 || axi_wready !== 1'b1)) begin
        bench_error("axi_awready or axi_wready low with the port idle");
      end
      if (port_idle_read && port_idle_write && master_edge_count >= read_idle_since + 2 &&
          master_edge_count >= write_idle_since + 2 && axi_arready !== 1'b1) begin
        bench_error("axi_arready low with the port idle");
      end
    end

    // AXI4-Lite outputs move only on axi_clk edges
    if (checks_armed && !previous_edge_master && !axi_reset_since_sample &&
        (axi_outputs != previous_axi_outputs || axi_rdata !== previous_rdata ||
         {axi_bresp, axi_rresp} !== previous_resps)) begin
      bench_error("AXI4-Lite output changed on a core edge that is not an axi_clk edge");
    end
    previous_axi_outputs = axi_outputs;
    previous_rdata = axi_rdata;
    previous_resps = {axi_bresp, axi_rresp};
    axi_reset_since_sample = !rst_axi_n;

    // Sweep after core reset
    if (sweep_pending && in_ready === 1'b1) begin
      sweep_pending = 0;
      sweep_done_edge = cycle + 1;
    end
    if (checks_armed && sweep_pending && rst_core_n && cycle - core_release_edge > SWEEP_LIMIT) begin
      bench_error($sformatf("in_ready still low %0d cycles after core reset release", SWEEP_LIMIT));
      sweep_pending = 0;
    end

    // End of a clear
    if (clear_running && in_ready === 1'b1 && cycle + 1 > clear_started_edge) begin
      foreach (inflight[index]) begin
        if (clear_generation_at(inflight[index].accept_edge) < clear_boundary.size()) begin
          bench_error("in_ready rose after a clear before every earlier beat had left");
          break;
        end
      end
      clear_running = 0;
      sweep_done_edge = cycle + 1;
    end

    // Status histories, indexed by the edge that follows
    begin
      bit clearing_one = (clear_running && cycle + 1 < clear_started_edge + CLEARING_CERTAIN) ||
                         (sweep_pending && rst_core_n && cycle + 1 < core_release_edge + CLEARING_CERTAIN);
      bit clearing_zero = rst_core_n && !sweep_pending && !clear_running && cycle + 1 > sweep_done_edge &&
                          !control_write_pending();
      clearing_one_history[cycle + 1] = clearing_one;
      clearing_zero_history[cycle + 1] = clearing_zero;
      idle_one_history[cycle + 1] = clearing_zero && inflight.size() == 0 && !in_fire;
      idle_zero_history[cycle + 1] = (inflight.size() > 0 && !out_fire) || clearing_one;
    end
    flag_cycle();
  endfunction

  function automatic bit control_write_pending();
    if (write_current != null && write_current.address[11:2] == REG_CONTROL[11:2]) return 1;
    foreach (write_queue[index]) if (write_queue[index].address[11:2] == REG_CONTROL[11:2]) return 1;
    return 0;
  endfunction

  initial begin
    wait (timing_ready);
    forever begin
      @(posedge core_clk);
      cycle++;
      previous_edge_master = clk_axi_phase;
      #(commit_ns);
      stream_commit();
      early_outputs = {in_ready, out_valid, axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid};
      early_core_falls = core_falls;
      axi_reset_in_cycle = !rst_axi_n;
      #(drive_ns - commit_ns);
      stream_drive();
      #(sample_ns - drive_ns);
      stream_sample();

      // Handshake outputs come from registers, so they hold between edges
      if (checks_armed && early_core_falls == core_falls && rst_core_n &&
          early_outputs[6:5] !== {in_ready, out_valid}) begin
        bench_error("in_ready or out_valid changed between core edges");
      end
      if (checks_armed && !axi_reset_in_cycle && rst_axi_n &&
          early_outputs[4:0] !== {axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid}) begin
        bench_error("AXI4-Lite ready or valid changed between core edges");
      end
      if (clk_axi_phase) master_sample();
      port_checks();
    end
  end

  // Protocol assertions

  a_out_hold: assert property (@(posedge core_clk) disable iff (!rst_core_n || !checks_armed)
    out_valid && !out_ready |=> out_valid && $stable(out_id) && $stable(out_count))
    else bench_error("egress beat changed or withdrawn before it was taken");

  a_b_hold: assert property (@(posedge axi_master_clk) disable iff (!rst_axi_n || !checks_armed)
    axi_bvalid && !axi_bready |=> axi_bvalid && $stable(axi_bresp))
    else bench_error("write response changed or withdrawn before it was taken");

  a_r_hold: assert property (@(posedge axi_master_clk) disable iff (!rst_axi_n || !checks_armed)
    axi_rvalid && !axi_rready |=> axi_rvalid && $stable(axi_rdata) && $stable(axi_rresp))
    else bench_error("read data changed or withdrawn before it was taken");

  a_in_hold: assert property (@(posedge core_clk) disable iff (!checks_armed)
    in_valid && !in_ready |=> in_valid && $stable(in_id));

  a_aw_hold: assert property (@(posedge axi_master_clk) disable iff (!rst_axi_n || !checks_armed)
    axi_awvalid && !axi_awready |=> axi_awvalid && $stable(axi_awaddr));

  a_w_hold: assert property (@(posedge axi_master_clk) disable iff (!rst_axi_n || !checks_armed)
    axi_wvalid && !axi_wready |=> axi_wvalid && $stable(axi_wdata) && $stable(axi_wstrb));

  a_ar_hold: assert property (@(posedge axi_master_clk) disable iff (!rst_axi_n || !checks_armed)
    axi_arvalid && !axi_arready |=> axi_arvalid && $stable(axi_araddr));

  a_known_controls: assert property (@(posedge core_clk) disable iff (!checks_armed)
    !$isunknown({in_ready, out_valid, axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid}))
    else bench_error("unknown value on a control output");

  a_known_egress: assert property (@(posedge core_clk) disable iff (!checks_armed)
    out_valid === 1'b1 |-> !$isunknown({out_count, out_id}))
    else bench_error("unknown value on a valid egress beat");

  a_known_write_response: assert property (@(posedge core_clk) disable iff (!checks_armed)
    axi_bvalid === 1'b1 |-> !$isunknown(axi_bresp))
    else bench_error("unknown value on a valid write response");

  a_known_read_data: assert property (@(posedge core_clk) disable iff (!checks_armed)
    axi_rvalid === 1'b1 |-> !$isunknown({axi_rresp, axi_rdata}))
    else bench_error("unknown value on valid read data");

  // Resets

  function automatic void core_reset_fall();
    core_falls++;
    core_generation++;
    master_edges_since_core_fall = 0;
    if (write_current != null && write_current.valid_edge == NEVER) write_current.core_fall_before_response = 1;
    if (read_current != null && read_current.valid_edge == NEVER) read_current.core_fall_before_response = 1;

    // Beats in flight are lost, and the model starts again
    inflight.delete();
    accepted.delete();
    egress_edges.delete();
    egress_counts.delete();
    counter_checks.delete();
    processed_beats = 0;
    survivors_total = 0;
    clear_boundary.delete();
    clear_running = 0;
    last_credit_holds = 0;
    unresolved_epoch_step = -1;
    model.reset();
    flag_fall_cycle = cycle;
    hold_possible_until = -1;
    flag_clear_pending = 0;
    flag_clear_dropped = 0;
    flag_clear_boundary = cycle;
  endfunction

  function automatic void axi_reset_fall();
    axi_reset_since_sample = 1;
    if (write_current != null) begin
      if (write_current.accept_edge != NEVER && write_current.epoch_step > 0 && write_current.valid_edge == NEVER) begin
        unresolved_epoch_step = write_current.epoch_step;
      end
      if (flag_clear_pending && clears_flag(write_current)) flag_clear_dropped = 1;
      write_current.dropped = 1;
      write_current.done = 1;
      write_current = null;
    end
    if (read_current != null) begin
      read_current.dropped = 1;
      read_current.done = 1;
      read_current = null;
    end
    foreach (write_queue[index]) begin
      write_queue[index].dropped = 1;
      write_queue[index].done = 1;
    end
    foreach (read_queue[index]) begin
      read_queue[index].dropped = 1;
      read_queue[index].done = 1;
    end
    write_queue.delete();
    read_queue.delete();
    write_idle_since = master_edge_count;
    read_idle_since = master_edge_count;
  endfunction

  // Assert at the program point, check the ports at once, release after the length
  task automatic apply_reset(bit core, bit axi, int length);
    if (core) begin
      rst_core_n = 1'b0;
      core_reset_fall();
    end
    if (axi) begin
      rst_axi_n = 1'b0;
      axi_reset_fall();
    end
    #0.001;
    if (core && (in_ready !== 1'b0 || out_valid !== 1'b0)) bench_error("in_ready or out_valid did not fall with rst_core_n");
    if (axi && {axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid} !== 5'b0) begin
      bench_error("AXI4-Lite ready or valid did not fall with rst_axi_n");
    end
    wait_cycles(length);
    if (core) begin
      rst_core_n = 1'b1;
      core_release_edge = cycle + 1;
      sweep_pending = 1;
    end
    if (axi) begin
      rst_axi_n = 1'b1;
      axi_release_edge = cycle + 1;
    end
  endtask

  // Readies after an AXI4-Lite reset, then what an unanswered epoch write left
  task automatic settle_after_axi_reset();
    int limit = 2 * AXI_RESET_CYCLES + 2;
    int waited = 0;
    while (axi_awready !== 1'b1 || axi_arready !== 1'b1) begin
      next_cycle();
      waited++;
      if (waited == limit && unresolved_epoch_step < 0) begin
        bench_error("AXI4-Lite readies still low 16 axi_clk cycles after rst_axi_n rose");
      end
      if (waited > 4000) begin
        bench_error("AXI4-Lite readies never rose after rst_axi_n");
        return;
      end
    end
    if (unresolved_epoch_step > 0) begin
      int step = unresolved_epoch_step;
      int ready_edge = cycle + 1;
      axi_access access = start_read(REG_EPOCH);
      access.unchecked = 1;
      wait_access(access);
      if (step < model.epoch_value.size()) begin
        if (access.read_data[1:0] == model.epoch_value[step]) begin
          model.epoch_write_resolved(step, 1, ready_edge);
        end else if (access.read_data[1:0] == model.epoch_value[step - 1]) begin
          model.epoch_write_resolved(step, 0, ready_edge);
        end else begin
          bench_error($sformatf("EPOCH %0d after an AXI4-Lite reset cut a write of %0d over %0d",
                                access.read_data[1:0], model.epoch_value[step], model.epoch_value[step - 1]));
          model.epoch_write_resolved(step, 1, ready_edge);
        end
      end
      unresolved_epoch_step = -1;
    end
  endtask

  // Access helpers

  task automatic wait_access(axi_access access, int limit = 3000);
    int waited = 0;
    while (!access.done) begin
      next_cycle();
      waited++;
      if (waited > limit) begin
        bench_error($sformatf("%s of 0x%03h got no response", access.write ? "write" : "read", access.address));
        return;
      end
    end
  endtask

  function automatic axi_access start_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe = 4'hf,
                                            int delay_limit = 0);
    axi_access access = new(1, address, data, strobe);
    if (delay_limit > 0) access.random_delays(delay_limit);
    write_queue.push_back(access);
    return access;
  endfunction

  function automatic axi_access start_read(bit [11:0] address, int delay_limit = 0);
    axi_access access = new(0, address, '0, '0);
    if (delay_limit > 0) access.random_delays(delay_limit);
    read_queue.push_back(access);
    return access;
  endfunction

  task automatic axi_write(bit [11:0] address, bit [31:0] data, output bit [1:0] response,
                           input bit [3:0] strobe = 4'hf, input int delay_limit = 0);
    axi_access access = start_write(address, data, strobe, delay_limit);
    wait_access(access);
    response = access.response;
  endtask

  task automatic axi_read(bit [11:0] address, output bit [31:0] data, output bit [1:0] response,
                          input int delay_limit = 0);
    axi_access access = start_read(address, delay_limit);
    wait_access(access);
    data = access.read_data;
    response = access.response;
  endtask

  task automatic write_epoch(bit [1:0] value);
    bit [1:0] response;
    axi_write(REG_EPOCH, 32'(value), response);
  endtask

  task automatic read_counter(int index, output longint value);
    bit [31:0] low;
    bit [31:0] high;
    bit [1:0] response;
    axi_read(12'(REG_COUNTERS + 8 * index), low, response);
    axi_read(12'(REG_COUNTERS + 8 * index + 4), high, response);
    value = {high, low};
  endtask

  // Traffic helpers

  function automatic bit [LANE_BITS-1:0] dress(bit [ID_BITS-1:0] id);
    return {3'($urandom), id};
  endfunction

  function automatic bit [ID_BITS-1:0] random_id();
    return ID_BITS'($urandom);
  endfunction

  function automatic bit [ID_BITS-1:0] id_for(int slice, int subtable, int base);
    return solver.identifier_for(hash_of(slice, subtable, base % 512), random_id());
  endfunction

  function automatic beat_bits_t random_beat();
    beat_bits_t bits;
    for (int lane = 0; lane < LANES; lane++) bits[LANE_BITS*lane +: LANE_BITS] = dress(random_id());
    return bits;
  endfunction

  function automatic beat_bits_t beat_from(bit [ID_BITS-1:0] ids [LANES]);
    beat_bits_t bits;
    for (int lane = 0; lane < LANES; lane++) bits[LANE_BITS*lane +: LANE_BITS] = dress(ids[lane]);
    return bits;
  endfunction

  // Sixteen distinct identifiers, two per slice in different sub-tables
  function automatic beat_bits_t uncontended_beat();
    bit [ID_BITS-1:0] ids [LANES];
    int order [LANES];
    beat_bits_t bits;
    for (int slice = 0; slice < SLICES; slice++) begin
      int first = $urandom_range(SUBTABLES - 1);
      int second = (first + 1 + $urandom_range(SUBTABLES - 2)) % SUBTABLES;
      ids[2 * slice] = id_for(slice, first, $urandom_range(511));
      ids[2 * slice + 1] = id_for(slice, second, $urandom_range(511));
    end
    for (int lane = 0; lane < LANES; lane++) order[lane] = lane;
    order.shuffle();
    for (int lane = 0; lane < LANES; lane++) bits[LANE_BITS*lane +: LANE_BITS] = dress(ids[order[lane]]);
    return bits;
  endfunction

  task automatic wait_ingress_ready(int limit = 400);
    int waited = 0;
    while (in_ready !== 1'b1) begin
      next_cycle();
      waited++;
      if (waited > limit) begin
        bench_error("in_ready never rose");
        return;
      end
    end
  endtask

  task automatic drain(int limit = 20000);
    int waited = 0;
    int saved_rate = egress_rate;
    egress_rate = 100;
    egress_hold_until = 0;
    while (ingress_queue.size() > 0 || inflight.size() > 0 || in_valid) begin
      next_cycle();
      waited++;
      if (waited > limit) begin
        bench_error($sformatf("%0d beats never left on egress", inflight.size()));
        return;
      end
    end
    egress_rate = saved_rate;
  endtask

  task automatic send(beat_bits_t bits);
    ingress_queue.push_back(bits);
    ingress_expectation.push_back('0);
  endtask

  task automatic send_expecting(beat_bits_t bits, bit [LANES-1:0] survivors);
    ingress_queue.push_back(bits);
    ingress_expectation.push_back({1'b1, survivors});
  endtask

  // Keep the ingress queue topped up from a pool of identifiers
  bit traffic_on;
  bit [ID_BITS-1:0] traffic_pool [$];
  int traffic_fresh_percent;

  function automatic beat_bits_t pool_beat();
    bit [ID_BITS-1:0] ids [LANES];
    for (int lane = 0; lane < LANES; lane++) begin
      if (traffic_pool.size() == 0 || $urandom_range(99) < traffic_fresh_percent) begin
        ids[lane] = random_id();
        if (traffic_pool.size() < 4096) traffic_pool.push_back(ids[lane]);
      end else begin
        ids[lane] = traffic_pool[$urandom_range(traffic_pool.size() - 1)];
      end
    end
    return beat_from(ids);
  endfunction

  initial begin
    wait (timing_ready);
    forever begin
      next_cycle();
      if (traffic_on && ingress_queue.size() < 4) send(pool_beat());
    end
  end

  task automatic check_final_counters();
    longint value;
    longint expected [COUNTERS];
    longint surplus;
    bit [31:0] data;
    bit [1:0] response;
    drain();
    wait_cycles(24);
    expected[0] = accepted.size();
    expected[1] = 16 * accepted.size();
    expected[2] = survivors_total;
    expected[3] = 16 * egress_edges.size() - survivors_total;
    for (int index = 0; index < COUNTERS; index++) begin
      read_counter(index, value);
      if (index < 4 && value != expected[index]) begin
        bench_error($sformatf("counter %0d is %0d at the end, model %0d", index, value, expected[index]));
      end
      if (index == 4 && (value < model.evictions_min() || value > model.evictions_max())) begin
        bench_error($sformatf("EVICTIONS is %0d at the end, model %0d", value, model.evictions_min()));
      end
      if (index == 5 && (value < model.current_min() || value > model.current_max())) begin
        bench_error($sformatf("CURRENT_EVICTIONS is %0d at the end, model %0d to %0d", value, model.current_min(),
                              model.current_max()));
      end
      if (index == 6 && value > cycle - core_release_edge) bench_error($sformatf("CREDIT_HOLDS is %0d", value));
      $display("counter %0d = %0d", index, value);
    end
    axi_read(REG_STATUS, data, response);
    if (data[1:0] != 2'b10) bench_error($sformatf("STATUS 0x%08h at the end, expected IDLE only", data));
    if (counter_checks.size() != 0) bench_error("counter reads left unjudged");
  endtask

  // Runs

  task automatic run_workload();
    int beats = 2500;
    int warm_edge;
    int warm_beats;
    real rate;
    traffic_fresh_percent = 97;
    repeat (beats) send(pool_beat());
    while (accepted.size() == 0) next_cycle();
    warm_edge = accepted[0].accept_edge + 200;
    while (cycle < warm_edge) next_cycle();
    warm_beats = accepted.size();
    while (ingress_queue.size() > 1) next_cycle();
    rate = 16.0 * (accepted.size() - warm_beats) / (last_accept_edge - warm_edge);
    $display("FIGURE ids_per_cycle %0.2f", rate);
    $display("workload: %0d beats accepted over edges %0d to %0d, %0d evictions, widest choice %0d",
             accepted.size() - warm_beats, warm_edge, last_accept_edge, model.evictions_min(), model.widest);
  endtask

  task automatic run_latency();
    int worst = 0;
    int worst_random = 0;
    for (int round = 0; round < 60; round++) begin
      beat_record beat;
      bit random_round = round >= 30;
      int latency;
      wait_cycles(8);
      send(random_round ? random_beat() : uncontended_beat());
      while (ingress_queue.size() > 0 || in_valid) next_cycle();
      beat = accepted[accepted.size() - 1];
      while (beat.egress_edge == NEVER) next_cycle();
      latency = beat.first_valid_edge - beat.accept_edge;
      if (random_round) begin
        if (latency > worst_random) worst_random = latency;
      end else begin
        if (latency > worst) worst = latency;

        // Integration relies on the built 13 cycles, not only on the bound of 16.
        if (latency != UNCONTENDED_LATENCY) begin
          bench_error($sformatf("beat %0d without contention took %0d cycles, expected %0d", beat.sequence_number,
                                latency, UNCONTENDED_LATENCY));
        end
      end
    end
    $display("FIGURE beat_latency_cycles %0d", worst);
    $display("random single beat latency, maximum over 30 beats: %0d cycles", worst_random);
  endtask

  task automatic run_repeats();
    bit [ID_BITS-1:0] window [$];
    bit [ID_BITS-1:0] ids [LANES];
    bit [ID_BITS-1:0] previous [LANES];

    // Overlapping windows in a few sub-tables
    for (int group = 0; group < 6; group++) begin
      int slice = $urandom_range(SLICES - 1);
      int subtable = $urandom_range(SUBTABLES - 1);
      int base = $urandom_range(511);
      for (int count = 0; count < 6; count++) window.push_back(id_for(slice, subtable, base));
      for (int count = 0; count < 4; count++) window.push_back(id_for(slice, subtable, base + 1));
      for (int count = 0; count < 3; count++) window.push_back(id_for(slice, subtable, base + 3));
    end

    // One identifier in every lane, then repeats at the beat edges
    for (int lane = 0; lane < LANES; lane++) ids[lane] = window[0];
    send(beat_from(ids));
    for (int lane = 0; lane < LANES; lane++) ids[lane] = random_id();
    ids[15] = window[1];
    send(beat_from(ids));
    for (int lane = 0; lane < LANES; lane++) ids[lane] = random_id();
    ids[0] = window[1];
    ids[1] = window[1];
    send(beat_from(ids));

    // Distinct identifiers of one beat in one window
    for (int lane = 0; lane < LANES; lane++) ids[lane] = window[(lane % 10) + 13];
    send(beat_from(ids));

    // Random mix of copies within a beat, across beats and in shared windows
    for (int lane = 0; lane < LANES; lane++) previous[lane] = random_id();
    for (int round = 0; round < 400; round++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        int pick = $urandom_range(99);
        if (pick < 25 && lane > 0) ids[lane] = ids[$urandom_range(lane - 1)];
        else if (pick < 45) ids[lane] = previous[$urandom_range(LANES - 1)];
        else if (pick < 90) ids[lane] = window[$urandom_range(window.size() - 1)];
        else ids[lane] = random_id();
      end
      send(beat_from(ids));
      previous = ids;
      if (round % 100 == 50) begin
        drain();
        write_epoch(2'(round / 100 + 1));
      end
    end
  endtask

  task automatic run_hot_window();
    int slice = $urandom_range(SLICES - 1);
    int subtable = $urandom_range(SUBTABLES - 1);
    int base = $urandom_range(511);
    bit [ID_BITS-1:0] hot [$];
    bit [ID_BITS-1:0] ids [LANES];

    for (int count = 0; count < 40; count++) hot.push_back(id_for(slice, subtable, base));
    for (int count = 0; count < 4; count++) hot.push_back(id_for(slice, subtable, base + 1));
    for (int count = 0; count < 4; count++) hot.push_back(id_for(slice, subtable, base + 511));

    // Fill the window, then evict it back to back
    for (int lane = 0; lane < LANES; lane++) ids[lane] = hot[lane];
    send(beat_from(ids));

    // Each evicted identifier comes back in the next lane
    for (int lane = 0; lane < LANES; lane += 2) begin
      ids[lane] = hot[16 + lane / 2];
      ids[lane + 1] = hot[lane / 2];
    end
    send(beat_from(ids));
    for (int lane = 0; lane < LANES; lane++) ids[lane] = hot[(lane * 3) % 24];
    send(beat_from(ids));

    // Streams of misses and returns, with epochs that change between them
    for (int round = 0; round < 240; round++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        int pick = $urandom_range(99);
        if (pick < 70) ids[lane] = hot[$urandom_range(23)];
        else if (pick < 85) ids[lane] = hot[24 + $urandom_range(hot.size() - 25)];
        else ids[lane] = random_id();
      end
      send(beat_from(ids));
      if (round % 60 == 30) begin
        while (ingress_queue.size() > 0) next_cycle();
        drain();
        write_epoch(2'(round / 60 + 1));
      end
    end
  endtask

  task automatic run_epoch();
    int slice = $urandom_range(SLICES - 1);
    int subtable = $urandom_range(SUBTABLES - 1);
    int base = $urandom_range(511);
    bit [ID_BITS-1:0] window [$];
    bit [ID_BITS-1:0] ids [LANES];
    bit [1:0] epoch = 0;
    axi_access access;

    for (int count = 0; count < 32; count++) window.push_back(id_for(slice, subtable, base));

    // Fill at epoch 0, then one insert after each epoch write, through the wrap
    for (int lane = 0; lane < LANES; lane++) ids[lane] = (lane < 8) ? window[lane] : random_id();
    send(beat_from(ids));
    drain();
    for (int step = 0; step < 6; step++) begin
      epoch = epoch + 1;
      write_epoch(epoch);
      for (int lane = 0; lane < LANES; lane++) ids[lane] = random_id();
      ids[0] = window[8 + step];
      ids[1 + step % 4] = window[step];
      send(beat_from(ids));
      drain();
    end

    // Epoch writes with inserts to one window in flight on both sides of them.
    // A clear after each round keeps the model's epoch choices few.
    for (int round = 0; round < 10; round++) begin
      for (int count = 0; count < 6; count++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          ids[lane] = ($urandom_range(99) < 50) ? window[$urandom_range(window.size() - 1)] : random_id();
        end
        send(beat_from(ids));
      end
      wait_cycles($urandom_range(12));
      epoch = epoch + 1;
      write_epoch(epoch);
      drain();
      for (int lane = 0; lane < LANES; lane++) ids[lane] = window[(lane + round) % window.size()];
      send(beat_from(ids));
      drain();
      clear_tables();
    end

    // Sustained traffic with an epoch write and counter reads
    traffic_fresh_percent = 60;
    for (int count = 0; count < 48; count++) traffic_pool.push_back(id_for(slice, subtable, base + count % 3));
    for (int round = 0; round < 3; round++) begin
      longint value;
      traffic_on = 1;
      wait_cycles($urandom_range(80, 40));
      epoch = epoch + 1;
      access = start_write(REG_EPOCH, 32'(epoch), 4'hf, 2);
      read_counter(4, value);
      read_counter(5, value);
      wait_access(access);
      wait_cycles(40);
      traffic_on = 0;
      drain();
      read_counter(4, value);
      read_counter(5, value);
      clear_tables();
    end
  endtask

  task automatic clear_tables();
    bit [1:0] response;
    axi_write(REG_CONTROL, 32'h1, response);
    wait_ingress_ready();
  endtask

  task automatic run_clear();
    bit [31:0] data;
    bit [1:0] response;
    axi_access clear_access;
    axi_access second_clear;
    int clearing_reads = 0;
    bit [ID_BITS-1:0] seen [$];
    beat_bits_t bits;

    traffic_fresh_percent = 60;
    traffic_on = 1;
    wait_cycles(300);

    // Clear during traffic, STATUS polled while it runs
    clear_access = start_write(REG_CONTROL, 32'h1);
    wait_access(clear_access);
    for (int poll = 0; poll < 4; poll++) begin
      axi_read(REG_STATUS, data, response);
      if (data[0]) clearing_reads++;
    end
    if (clearing_reads == 0) bench_error("STATUS.CLEARING never read as 1 during a clear");

    // A second clear while the first runs is ignored
    second_clear = start_write(REG_CONTROL, 32'h1);
    wait_access(second_clear);
    wait_ingress_ready();
    traffic_on = 0;
    drain();
    axi_read(REG_STATUS, data, response);
    if (data[0]) bench_error("STATUS.CLEARING still 1 after the clear");

    // Identifiers from before the clear all survive, and once in they are dropped
    foreach (traffic_pool[index]) seen.push_back(traffic_pool[index]);
    for (int offset = 0; offset < seen.size(); offset += LANES) begin
      for (int lane = 0; lane < LANES; lane++) begin
        bits[LANE_BITS*lane +: LANE_BITS] = dress(seen[(offset + lane) % seen.size()]);
      end
      send(bits);
    end
    drain();
    for (int offset = 0; offset < seen.size() && offset < 64 * LANES; offset += LANES) begin
      for (int lane = 0; lane < LANES; lane++) begin
        bits[LANE_BITS*lane +: LANE_BITS] = dress(seen[(offset + lane) % seen.size()]);
      end
      send(bits);
    end
    drain();

    // A clear with the unit idle
    clear_access = start_write(REG_CONTROL, 32'h1);
    wait_access(clear_access);
    wait_ingress_ready();
    traffic_on = 1;
    wait_cycles(100);
    traffic_on = 0;
  endtask

  // Core, AXI4-Lite or both resets at a chosen point of one access
  task automatic reset_during_access(bit core, bit axi, bit write, int offset);
    axi_access access;
    axi_access probe;
    bit [31:0] data;
    bit [1:0] response;
    reset_trials++;
    next_master_cycle();
    if (write) access = start_write(REG_EPOCH, 32'(model.latest_epoch() + 2'd1));
    else access = start_read(12'(REG_COUNTERS + 8 * $urandom_range(COUNTERS - 1)));
    wait_cycles(offset);
    apply_reset(core, axi, core ? CORE_RESET_CYCLES : AXI_RESET_CYCLES);

    // An access in the first cycle after the release
    probe = start_read(core && !axi ? REG_EPOCH : REG_ID);
    if (!axi) wait_access(access);
    wait_access(probe);
    if (axi) settle_after_axi_reset();
    if (core) axi_read(REG_EPOCH, data, response);
  endtask

  task automatic run_resets();
    bit [31:0] data;
    bit [1:0] response;
    longint value;
    int duration;
    axi_access access;

    // Each reset in mid-traffic, with a beat and an access in the first cycle after it
    traffic_fresh_percent = 50;
    write_epoch(2);
    for (int kind = 0; kind < 3; kind++) begin
      bit core = kind != 1;
      bit axi = kind != 0;
      traffic_on = 1;
      wait_cycles($urandom_range(160, 100));
      access = start_read(12'(REG_COUNTERS));
      wait_cycles($urandom_range(6));
      apply_reset(core, axi, core ? CORE_RESET_CYCLES : AXI_RESET_CYCLES);
      access = start_read(REG_ID);
      wait_access(access);
      if (axi) settle_after_axi_reset();
      axi_read(REG_EPOCH, data, response);
      if (data[1:0] != (core ? 2'd0 : 2'd2)) bench_error($sformatf("EPOCH %0d after reset kind %0d", data, kind));
      if (core) begin
        read_counter(0, value);
        wait_ingress_ready();
      end
      wait_cycles(60);
      traffic_on = 0;
      drain();

      // Identifiers from before the reset are new after a core reset and known after an AXI4-Lite reset
      for (int offset = 0; offset < 8; offset++) begin
        beat_bits_t bits;
        for (int lane = 0; lane < LANES; lane++) begin
          bits[LANE_BITS*lane +: LANE_BITS] = dress(traffic_pool[(offset * LANES + lane) % traffic_pool.size()]);
        end
        send(bits);
      end
      drain();
      write_epoch(2);
    end

    // Reset asserted in each cycle of an epoch write and of a counter read
    for (int write_kind = 1; write_kind >= 0; write_kind--) begin
      next_master_cycle();
      if (write_kind == 1) access = start_write(REG_EPOCH, 32'h1);
      else access = start_read(12'(REG_COUNTERS + 8));
      wait_access(access);
      duration = access.response_edge - access.start_edge + 2;
      for (int kind = 0; kind < 3; kind++) begin
        for (int offset = 0; offset <= duration; offset++) begin
          reset_during_access(kind != 1, kind != 0, write_kind == 1, offset);
        end
      end
    end
    wait_ingress_ready();
    core_reset_offsets();
    wait_ingress_ready();

    // Traffic after the last reset
    traffic_on = 1;
    wait_cycles(100);
    traffic_on = 0;
  endtask

  // Core reset alone at each core cycle around accesses on each channel
  // E is the first core edge at which rst_core_n is low. The first axi_clk
  // edge after E is the last that may take a transfer.
  localparam int CUT_READ = 0;
  localparam int CUT_WRITE = 1;
  localparam int CUT_ADDRESS_FIRST = 2;
  localparam int CUT_DATA_FIRST = 3;
  localparam int CUT_WRITE_READ = 4;
  localparam int CUT_DATA_AFTER = 5;
  localparam int CUT_ADDRESS_AFTER = 6;
  localparam int CUT_KINDS = 7;
  localparam int CUT_GAP = 2;
  localparam int CUT_EARLIEST = -4;

  int cut_write_rise [CUT_KINDS];
  int cut_read_rise [CUT_KINDS];
  int cut_trials;
  int cut_after_fall [3];
  int cut_answers [4];

  function automatic void cut_transfer(string channel, int index, int offer, int taken, int fall_edge, int last_edge,
                                       int release_edge);
    if (offer <= last_edge) begin
      if (taken != offer) begin
        bench_error($sformatf("core reset before edge %0d: %s offered at edge %0d, up to the last edge %0d, taken at %0d",
                              fall_edge, channel, offer, last_edge, taken));
      end else if (taken >= fall_edge) begin
        cut_after_fall[index]++;
      end
    end else if (taken <= release_edge) begin
      bench_error($sformatf("core reset before edge %0d: %s taken at edge %0d, after the last edge %0d and by release edge %0d",
                            fall_edge, channel, taken, last_edge, release_edge));
    end else if (taken > release_edge + CORE_RESET_CYCLES) begin
      bench_error($sformatf("core reset released at edge %0d: %s offered at edge %0d taken only at %0d", release_edge,
                            channel, offer, taken));
    end
  endfunction

  // The port raises a response at the axi_clk edge after the core side has
  // answered, so one raised at E itself was complete before E.
  function automatic void cut_answer(axi_access access, int due_rise, int fall_edge, int last_edge, int release_edge);
    string kind = access.write ? "write" : "read";
    int first_half = access.write ? ((access.address_edge < access.data_edge) ? access.address_edge : access.data_edge) :
                                    access.address_edge;
    bit [1:0] expected;
    bit on_time = 0;
    if (!access.done) return;
    if (first_half > release_edge) begin
      expected = normal_response(access.address);
    end else if (access.accept_edge > last_edge) begin
      expected = SLVERR;
    end else if (due_rise <= fall_edge) begin
      expected = normal_response(access.address);
      on_time = 1;
    end else begin
      expected = SLVERR;
    end
    cut_answers[access.response]++;
    if (access.response != expected) begin
      bench_error($sformatf("core reset before edge %0d: %s of 0x%03h taken at edge %0d, due at %0d, answered %0d, expected %0d",
                            fall_edge, kind, access.address, access.accept_edge, due_rise, access.response, expected));
    end else if (on_time && access.valid_edge != due_rise + 2) begin
      bench_error($sformatf("core reset before edge %0d: %s of 0x%03h answered at edge %0d, due at %0d", fall_edge, kind,
                            access.address, access.valid_edge, due_rise + 2));
    end
  endfunction

  // One access pattern, queued at a master edge and offered from first_offer,
  // with the core reset falling before edge first_offer + fall, or with no
  // reset to learn when each answer is due
  task automatic core_reset_cut(int kind, bit apply, int fall);
    axi_access write_access = null;
    axi_access read_access = null;
    axi_access probe = null;
    int origin;
    int first_offer;
    int fall_edge;
    int last_edge;
    int release_cycle;
    int release_edge;
    int waited = 0;
    bit read_free = 0;

    next_master_cycle();
    origin = cycle + 6;
    first_offer = origin + 2;
    fall_edge = first_offer + fall;
    last_edge = ((fall_edge + 1 - origin) % 2 == 0) ? fall_edge + 1 : fall_edge + 2;
    release_cycle = fall_edge - 1 + CORE_RESET_CYCLES;
    release_edge = release_cycle + 1;

    forever begin
      if (apply && cycle == fall_edge - 1) begin
        rst_core_n = 1'b0;
        core_reset_fall();
      end
      if (cycle == origin) begin
        if (kind != CUT_READ) begin
          write_access = start_write(REG_EPOCH, 32'(1 + cut_trials % 3));
          if (kind == CUT_ADDRESS_FIRST) write_access.data_delay = CUT_GAP;
          if (kind == CUT_DATA_FIRST) write_access.address_delay = CUT_GAP;
          write_access.hold_data = kind == CUT_DATA_AFTER;
          write_access.hold_address = kind == CUT_ADDRESS_AFTER;
        end
        if (kind == CUT_READ || kind == CUT_WRITE_READ) read_access = start_read(REG_ID);
      end

      // The other half of a write, and a probe, in the first cycle after the release
      if (apply && cycle == release_cycle) begin
        rst_core_n = 1'b1;
        core_release_edge = release_edge;
        sweep_pending = 1;
        if (write_access != null) begin
          write_access.hold_address = 0;
          write_access.hold_data = 0;
        end
        read_free = read_access == null || read_access.done;
        probe = start_read(REG_EPOCH);
      end

      // Readies seen at the next edge, which is an axi_clk edge when its distance from origin is even
      if (apply && (cycle + 1 - origin) % 2 == 0 && cycle + 1 > last_edge && cycle + 1 <= release_edge &&
          {axi_awready, axi_wready, axi_arready} !== 3'b000) begin
        bench_error($sformatf("core reset before edge %0d: ready high at edge %0d, after the last edge %0d", fall_edge,
                              cycle + 1, last_edge));
      end

      if (cycle > (apply ? release_cycle : origin) && (write_access == null || write_access.done) &&
          (read_access == null || read_access.done) && (probe == null || probe.done) &&
          {axi_awready, axi_wready, axi_arready} === 3'b111) begin
        break;
      end
      waited++;
      if (waited > 400) begin
        bench_error($sformatf("core reset before edge %0d: accesses of kind %0d still open", fall_edge, kind));
        if (!rst_core_n) begin
          rst_core_n = 1'b1;
          core_release_edge = cycle + 1;
        end
        break;
      end
      next_cycle();
    end

    if (!apply) begin
      if (write_access != null) cut_write_rise[kind] = write_access.valid_edge - 2 - first_offer;
      if (read_access != null) cut_read_rise[kind] = read_access.valid_edge - 2 - first_offer;
      return;
    end
    cut_trials++;

    if (write_access != null) begin
      int address_offer = (kind == CUT_ADDRESS_AFTER) ? release_edge + 1 : first_offer + 2 * write_access.address_delay;
      int data_offer = (kind == CUT_DATA_AFTER) ? release_edge + 1 : first_offer + 2 * write_access.data_delay;
      cut_transfer("AW", 0, address_offer, write_access.address_edge, fall_edge, last_edge, release_edge);
      cut_transfer("W", 1, data_offer, write_access.data_edge, fall_edge, last_edge, release_edge);
      cut_answer(write_access, first_offer + cut_write_rise[kind], fall_edge, last_edge, release_edge);
    end
    if (read_access != null) begin
      cut_transfer("AR", 2, first_offer, read_access.address_edge, fall_edge, last_edge, release_edge);
      cut_answer(read_access, first_offer + cut_read_rise[kind], fall_edge, last_edge, release_edge);
    end

    // The first access after the release is served
    if (probe.response != OKAY) begin
      bench_error($sformatf("EPOCH read offered as core reset ended at edge %0d answered %0d", release_edge, probe.response));
    end
    if (read_free && probe.address_edge > release_edge + CORE_RESET_CYCLES) begin
      bench_error($sformatf("EPOCH read offered as core reset ended at edge %0d taken only at %0d", release_edge,
                            probe.address_edge));
    end
  endtask

  task automatic core_reset_offsets();
    foreach (cut_answers[index]) cut_answers[index] = 0;
    foreach (cut_after_fall[index]) cut_after_fall[index] = 0;
    cut_trials = 0;
    drain();
    for (int kind = 0; kind < CUT_KINDS; kind++) begin
      int latest = 4;
      if (kind < CUT_DATA_AFTER) begin
        core_reset_cut(kind, 0, 0);
        if (kind != CUT_READ) latest = cut_write_rise[kind] + 2;
        if (kind == CUT_READ || kind == CUT_WRITE_READ) latest = cut_read_rise[kind] + 2;
      end
      for (int fall = CUT_EARLIEST; fall <= latest; fall++) core_reset_cut(kind, 1, fall);
    end
    $display("core reset offsets: %0d trials; taken from E to the last edge: AW %0d, W %0d, AR %0d; %0d OKAY, %0d SLVERR",
             cut_trials, cut_after_fall[0], cut_after_fall[1], cut_after_fall[2], cut_answers[OKAY], cut_answers[SLVERR]);
    if (cut_after_fall[0] == 0 || cut_after_fall[1] == 0 || cut_after_fall[2] == 0 || cut_answers[OKAY] == 0 ||
        cut_answers[SLVERR] == 0) begin
      bench_error("the core reset offsets missed a transfer after the fall or an answer");
    end
  endtask

  task automatic run_axi();
    bit [31:0] data;
    bit [1:0] response;
    longint value;
    axi_access write_access;
    axi_access read_access;
    bit [11:0] outside [6] = '{12'h048, 12'h04c, 12'h100, 12'h7fc, 12'hffc, 12'h049};

    // Identification, alignment, control and status
    for (int offset = 0; offset < 4; offset++) begin
      axi_read(12'(REG_ID + offset), data, response);
    end
    axi_read(REG_CONTROL, data, response);
    axi_read(REG_STATUS, data, response);

    // Strobes on EPOCH
    write_epoch(2);
    axi_write(REG_EPOCH, 32'h1, response, 4'b1110);
    axi_read(REG_EPOCH, data, response);
    if (data != 2) bench_error($sformatf("EPOCH %0d after a write without strobe 0", data));
    axi_write(REG_EPOCH, 32'hffff_fff3, response, 4'b0001);
    axi_read(REG_EPOCH, data, response);
    if (data != 3) bench_error($sformatf("EPOCH %0d after a strobed write of 3", data));
    axi_write(REG_EPOCH, 32'h0, response, 4'b0000);

    // Read-only registers keep their contents
    axi_write(REG_ID, 32'h0, response);
    axi_write(REG_STATUS, 32'hffff_ffff, response);
    axi_write(REG_COUNTERS, 32'hffff_ffff, response);
    axi_write(12'(REG_COUNTERS + 12), 32'hffff_ffff, response);
    axi_write(REG_CONTROL, 32'hffff_fffe, response);
    axi_write(REG_CONTROL, 32'h1, response, 4'b1110);
    axi_read(REG_STATUS, data, response);
    if (data[0]) bench_error("a CONTROL write without strobe 0 started a clear");
    axi_read(REG_ID, data, response);
    axi_read(REG_STATUS, data, response);
    read_counter(0, value);
    if (value != 0) bench_error($sformatf("BEATS_IN %0d before any traffic", value));

    // Outside the map
    foreach (outside[index]) begin
      axi_write(outside[index], 32'h1, response);
      axi_read(outside[index], data, response);
    end
    for (int count = 0; count < 8; count++) begin
      bit [11:0] address = 12'($urandom_range(12'hfff, 12'h048));
      axi_write(address, $urandom, response);
      axi_read(address, data, response);
    end
    axi_read(REG_EPOCH, data, response);

    // A write and a read offered together, where the read returns what the write left
    for (int value_index = 0; value_index < 4; value_index++) begin
      next_master_cycle();
      write_access = start_write(REG_EPOCH, 32'(value_index));
      read_access = start_read(REG_EPOCH);
      wait_access(write_access);
      wait_access(read_access);
      if (read_access.read_data != value_index) begin
        bench_error($sformatf("EPOCH read beside a write of %0d returned %0d", value_index, read_access.read_data));
      end
    end

    // Counters and snapshots while traffic runs, with random channel timing
    traffic_fresh_percent = 70;
    traffic_on = 1;
    for (int round = 0; round < 40; round++) begin
      int index = $urandom_range(COUNTERS - 1);
      axi_read(12'(REG_COUNTERS + 8 * index + 4), data, response, 2);
      axi_read(12'(REG_COUNTERS + 8 * index), data, response, 3);
      axi_read(12'(REG_COUNTERS + 8 * index + 4), data, response, 1);
      if (round % 8 == 0) axi_write(REG_EPOCH, 32'(model.latest_epoch()), response, 4'hf, 3);
      if (round % 5 == 0) axi_read(REG_STATUS, data, response, 2);
    end
    traffic_on = 0;
  endtask

  task automatic run_backpressure();
    traffic_fresh_percent = 60;
    traffic_on = 1;
    ingress_rate = 70;
    wait_cycles(100);

    // Long egress stall, then random stalls on both streams
    egress_hold_until = cycle + 400;
    wait_cycles(380);
    if (in_ready === 1'b1) bench_error("in_ready still high after 380 cycles of egress stall");
    wait_cycles(40);
    egress_rate = 50;
    wait_cycles(400);
    egress_hold_until = cycle + 150;
    ingress_rate = 30;
    wait_cycles(300);
    egress_rate = 15;
    ingress_rate = 100;
    wait_cycles(300);
    traffic_on = 0;
    egress_rate = 100;
    ingress_rate = 100;
  endtask

  task automatic run_phase();
    bit [31:0] data;
    bit [1:0] response;
    for (int segment = 0; segment < 4; segment++) begin
      drain();
      wait_cycles($urandom_range(3));
      divider_hold = $urandom_range(1);
      next_cycle();
      next_cycle();
      apply_reset(1, 1, CORE_RESET_CYCLES);
      wait_ingress_ready();
      write_epoch(2'($urandom));
      traffic_fresh_percent = 70;
      traffic_on = 1;
      for (int round = 0; round < 30; round++) begin
        axi_access write_access = null;
        bit [11:0] address = 12'(4 * $urandom_range(19));
        if ($urandom_range(3) == 0) write_access = start_write(REG_EPOCH, 32'(model.latest_epoch()), 4'hf, 3);
        axi_read(address, data, response, 3);
        if (write_access != null) wait_access(write_access);
      end
      traffic_on = 0;
    end
  endtask

  // Sub-table traffic for the eviction run, sent sixteen lanes to a beat with
  // the sub-tables interleaved, so each sub-table sees its own order back to back
  bit [ID_BITS-1:0] table_sequence [TABLE_COUNT][$];
  int table_order [TABLE_COUNT];

  function automatic bit [ID_BITS-1:0] fresh_id(int table_index, int base);
    return id_for(table_index / SUBTABLES, table_index % SUBTABLES, base);
  endfunction

  function automatic void queue_fresh(int table_index, int base, int count);
    for (int index = 0; index < count; index++) table_sequence[table_index].push_back(fresh_id(table_index, base));
  endfunction

  function automatic bit [SLOT_BITS-1:0] model_slot(int table_index, int base, int offset);
    return model.hypotheses[table_index][0].slot[(2 * base + offset) % SLOTS];
  endfunction

  task automatic send_sequences();
    bit more = 1;
    while (more) begin
      more = 0;
      foreach (table_order[index]) begin
        int table_index = table_order[index];
        bit [ID_BITS-1:0] ids [LANES];
        if (table_sequence[table_index].size() == 0) continue;
        // Copies of lane 0 fill the last beat, since a duplicate reaches no table
        for (int lane = 0; lane < LANES; lane++) begin
          ids[lane] = (table_sequence[table_index].size() > 0) ? table_sequence[table_index].pop_front() : ids[0];
        end
        send(beat_from(ids));
        more = 1;
      end
    end
  endtask

  // In window w of each sub-table the oldest slot ends up at position k = w % 8,
  // one to three epochs old. Slots 0 to k are filled in the first epoch and the
  // rest in the second, then misses evict slots 0 to k-1. The next miss must
  // take slot k, and a hit on another slot of the window follows it at once.
  localparam int AGED_WINDOWS = 3 * WINDOW_SLOTS;

  task automatic aged_windows();
    bit [1:0] epoch = 2'($urandom);
    int first_base [TABLE_COUNT];
    foreach (first_base[table_index]) first_base[table_index] = $urandom_range(511);

    for (int step = 0; step < 4; step++) begin
      drain();
      write_epoch(epoch + 2'(step));
      foreach (table_order[index]) begin
        int table_index = table_order[index];
        for (int window = 0; window < AGED_WINDOWS; window++) begin
          int position = window % WINDOW_SLOTS;
          int age = 1 + window / WINDOW_SLOTS;
          int base = first_base[table_index] + 4 * window;
          if (step == 0) queue_fresh(table_index, base, position + 1);
          if (step == 1) queue_fresh(table_index, base, WINDOW_SLOTS - 1 - position + (age == 1 ? position : 0));
          if (step == 2 && age > 1) queue_fresh(table_index, base, position);
        end
      end
      send_sequences();
      if (step == 0) continue;

      drain();
      foreach (table_order[index]) begin
        int table_index = table_order[index];
        for (int window = 0; window < AGED_WINDOWS; window++) begin
          int position = window % WINDOW_SLOTS;
          int base = first_base[table_index] + 4 * window;
          int other = (position + WINDOW_SLOTS - 2 * step) % WINDOW_SLOTS;
          bit [ID_BITS-1:0] again [$];
          if (1 + window / WINDOW_SLOTS != step) continue;
          for (int offset = 0; offset < WINDOW_SLOTS; offset++) begin
            bit [SLOT_BITS-1:0] value = model_slot(table_index, base, offset);
            if (!value[SLOT_VALID]) bench_error($sformatf("model window %0d of table %0d not full", window, table_index));
            if (offset != other) again.push_back(value[ID_BITS-1:0]);
          end
          again.shuffle();
          queue_fresh(table_index, base, 1);
          table_sequence[table_index].push_back(model_slot(table_index, base, other));
          foreach (again[position_index]) table_sequence[table_index].push_back(again[position_index]);
        end
      end
      send_sequences();
    end
  endtask

  // A miss is followed at once by a hit in a full window W at pair distance d
  // (the miss's base minus the hit's) from -3 to +3, for every hit slot j. For
  // d other than 0 the miss lands in free pairs just outside W, so no forward
  // belongs in W. For d = 0 the miss evicts the oldest slot of W, which is
  // never the slot of the hit. Then misses into empty windows far away, the
  // n-th landing in slot n, are each followed by a hit in slot j of W.
  localparam int PAIR_WINDOWS = 18;
  localparam int PAIR_SPACING = 10;

  task automatic forwarding_pairs();
    int distance [PAIR_WINDOWS] = '{-3, -3, -2, -2, -1, -1, -1, -1, 0, 0, 1, 1, 1, 1, 2, 2, 3, 3};
    int first_slot [PAIR_WINDOWS] = '{0, 6, 0, 4, 0, 2, 4, 6, 7, 3, 0, 2, 4, 6, 0, 4, 0, 6};
    int slot_count [PAIR_WINDOWS] = '{6, 2, 4, 4, 2, 2, 2, 2, 4, 4, 2, 2, 2, 2, 4, 4, 6, 2};
    int first_base [TABLE_COUNT];
    bit [ID_BITS-1:0] resident [TABLE_COUNT][PAIR_WINDOWS][WINDOW_SLOTS];
    bit [1:0] epoch = 2'($urandom);

    // Full windows at one epoch, then slots 0 to 3 of the second d = 0 window refreshed at the next
    drain();
    clear_tables();
    write_epoch(epoch);
    foreach (table_order[index]) begin
      int table_index = table_order[index];
      first_base[table_index] = $urandom_range(511);
      for (int window = 0; window < PAIR_WINDOWS; window++) begin
        for (int slot = 0; slot < WINDOW_SLOTS; slot++) begin
          resident[table_index][window][slot] = fresh_id(table_index, first_base[table_index] + PAIR_SPACING * window);
          table_sequence[table_index].push_back(resident[table_index][window][slot]);
        end
      end
    end
    send_sequences();
    drain();
    write_epoch(epoch + 2'd1);
    foreach (table_order[index]) begin
      int table_index = table_order[index];
      for (int slot = 0; slot < 4; slot++) begin
        resident[table_index][9][slot] = fresh_id(table_index, first_base[table_index] + PAIR_SPACING * 9);
        table_sequence[table_index].push_back(resident[table_index][9][slot]);
      end
    end

    // Pairs at each distance. In the d = 0 windows the misses take slots 0 to 3 of
    // the first and 4 to 7 of the second, counting down from the far end.
    foreach (table_order[index]) begin
      int table_index = table_order[index];
      for (int window = 0; window < PAIR_WINDOWS; window++) begin
        int base = first_base[table_index] + PAIR_SPACING * window;
        for (int pair = 0; pair < slot_count[window]; pair++) begin
          int slot = (distance[window] == 0) ? first_slot[window] - pair : first_slot[window] + pair;
          bit [ID_BITS-1:0] miss = fresh_id(table_index, base + distance[window]);
          table_sequence[table_index].push_back(miss);
          table_sequence[table_index].push_back(resident[table_index][window][slot]);
          if (distance[window] == 0) resident[table_index][window][(window == 8) ? pair : 4 + pair] = miss;
        end
      end
    end

    // Misses into empty windows beyond the pair windows
    foreach (table_order[index]) begin
      int table_index = table_order[index];
      for (int slot = 0; slot < WINDOW_SLOTS; slot++) begin
        for (int hit = 0; hit < WINDOW_SLOTS; hit++) begin
          int base = first_base[table_index] + PAIR_SPACING * PAIR_WINDOWS + 4 * hit;
          table_sequence[table_index].push_back(fresh_id(table_index, base));
          table_sequence[table_index].push_back(resident[table_index][0][hit]);
        end
      end
    end
    send_sequences();
  endtask

  // Random hits and misses in the windows of four neighbouring pairs
  bit [ID_BITS-1:0] window_history [TABLE_COUNT][$];
  int window_base [TABLE_COUNT];

  function automatic beat_bits_t window_beat(int table_index, int fresh_percent);
    bit [ID_BITS-1:0] ids [LANES];
    for (int lane = 0; lane < LANES; lane++) begin
      bit placed = 0;
      if (window_history[table_index].size() >= LANES && $urandom_range(99) >= fresh_percent) begin
        for (int attempt = 0; attempt < 8 && !placed; attempt++) begin
          bit [ID_BITS-1:0] pick = window_history[table_index][$urandom_range(window_history[table_index].size() - 1)];
          bit repeated = 0;
          for (int lower = 0; lower < lane; lower++) if (ids[lower] == pick) repeated = 1;
          if (!repeated) begin
            ids[lane] = pick;
            placed = 1;
          end
        end
      end
      if (!placed) begin
        ids[lane] = fresh_id(table_index, window_base[table_index] + $urandom_range(3));
        window_history[table_index].push_back(ids[lane]);
      end
    end
    return beat_from(ids);
  endfunction

  // Identifiers that the model holds in a sub-table's windows
  function automatic beat_bits_t resident_beat(int table_index);
    bit [ID_BITS-1:0] ids [LANES];
    int count = 0;
    for (int offset = 0; offset < WINDOW_SLOTS + 6; offset++) begin
      bit [SLOT_BITS-1:0] value = model_slot(table_index, window_base[table_index], offset);
      if (value[SLOT_VALID] && count < LANES) begin
        ids[count] = value[ID_BITS-1:0];
        count++;
      end
    end
    if (count == 0) ids[0] = random_id();
    for (int lane = (count == 0) ? 1 : count; lane < LANES; lane++) ids[lane] = ids[0];
    return beat_from(ids);
  endfunction

  task automatic run_eviction();
    beat_bits_t resident [TABLE_COUNT];
    bit [1:0] epoch;
    foreach (table_order[index]) table_order[index] = (index % SLICES) * SUBTABLES + (index / SLICES);

    aged_windows();
    forwarding_pairs();

    // Each generation starts with a clear, so no epoch value comes round
    // again, and what the last windows held is new after it
    for (int generation = 0; generation <= 2; generation++) begin
      drain();
      if (generation > 0) foreach (table_order[index]) resident[index] = resident_beat(table_order[index]);
      clear_tables();
      if (generation > 0) foreach (resident[index]) send(resident[index]);
      if (generation == 2) break;

      epoch = 2'($urandom);
      foreach (window_base[table_index]) begin
        window_base[table_index] = $urandom_range(511);
        window_history[table_index].delete();
      end

      // Four epochs, each written with the unit idle so that the model is exact
      for (int step = 0; step < 4; step++) begin
        drain();
        write_epoch(epoch);
        for (int round = 0; round < 3; round++) begin
          int fresh_percent = 25 * (1 + $urandom_range(2));
          foreach (table_order[index]) send(window_beat(table_order[index], fresh_percent));
        end
        epoch = epoch + 1;
      end
    end
  endtask

  // One credit burst sent again and again from the same state, the unit idle
  // and the tables just cleared. The model does not predict CREDIT_HOLDS, so
  // the first burst gives the step, and every later read of both words must
  // be exactly the start plus that step per burst. The bursts add more than
  // 2,048 holds, so bits 9 to 11 of the counter change under an exact check.
  localparam int REPLAY_BEATS = 24;
  localparam int REPLAY_BURSTS = 6;
  localparam longint REPLAY_HOLDS = 2048;

  task automatic credit_replay();
    int slice = $urandom_range(SLICES - 1);
    int subtable = $urandom_range(SUBTABLES - 1);
    beat_bits_t burst [REPLAY_BEATS];
    int saved_rate = ingress_rate;
    longint start;
    longint value;
    longint step = 0;
    for (int beat = 0; beat < REPLAY_BEATS; beat++) begin
      bit [ID_BITS-1:0] ids [LANES];
      for (int lane = 0; lane < LANES; lane++) ids[lane] = id_for(slice, subtable, $urandom_range(511));
      burst[beat] = beat_from(ids);
    end
    ingress_rate = 100;
    settle();
    read_counter(6, start);
    if (accepted.size() == 0 && start != 0) bench_error($sformatf("CREDIT_HOLDS %0d before any beat", start));

    for (int round = 1; round <= REPLAY_BURSTS; round++) begin
      int first = accepted.size();
      int span;
      clear_tables();
      foreach (burst[beat]) send(burst[beat]);
      settle();
      span = accepted[accepted.size() - 1].egress_edge - accepted[first].accept_edge;
      read_counter(6, value);

      // Holds are counted only while a request of the burst waits
      if (round == 1) begin
        step = value - start;
        if (step <= 0 || step > span) begin
          bench_error($sformatf("a credit burst over %0d cycles added %0d to CREDIT_HOLDS", span, step));
        end
      end else if (value != start + round * step) begin
        bench_error($sformatf("CREDIT_HOLDS %0d after burst %0d, expected %0d (%0d a burst from %0d)", value, round,
                              start + round * step, step, start));
      end
    end
    if (REPLAY_BURSTS * step < REPLAY_HOLDS) begin
      bench_error($sformatf("credit bursts added only %0d holds", REPLAY_BURSTS * step));
    end
    $display("credit replay: %0d bursts of %0d holds each, CREDIT_HOLDS from %0d to %0d", REPLAY_BURSTS, step, start,
             value);
    ingress_rate = saved_rate;
  endtask

  // Slices under load. Random identifiers go to slices 0 to s only, which
  // makes slice s the lowest-priority return in the collector's lane banks,
  // and 40% of the lanes of slice s go to one sub-table, which then decides a
  // request in most cycles. Each cycle in which its verdict waits at a port
  // leaves one more verdict in its return queue, up to the reserved space.
  task automatic run_contention();
    int rounds = 250;
    credit_replay();
    for (int last = 1; last < SLICES; last++) begin
      for (int round = 0; round < rounds; round++) begin
        bit [ID_BITS-1:0] ids [LANES];
        int busy = (round * SUBTABLES / rounds + last) % SUBTABLES;
        for (int lane = 0; lane < LANES; lane++) begin
          int slice = $urandom_range(last);
          int subtable = (slice == last && $urandom_range(99) < 40) ? busy : $urandom_range(SUBTABLES - 1);
          ids[lane] = id_for(slice, subtable, $urandom_range(511));
        end
        send(beat_from(ids));
        while (ingress_queue.size() > 4) next_cycle();
      end
    end

    // Two beats of sixteen lanes for one sub-table keep the input FIFO of a
    // slice full for many cycles, so each credit it returns is used at once.
    // An idle gap of each length from 0 to 15 cycles comes first.
    for (int gap = 0; gap < 16; gap++) begin
      drain();
      wait_cycles(gap);
      for (int slice = 0; slice < SLICES; slice++) begin
        repeat (2) begin
          bit [ID_BITS-1:0] ids [LANES];
          for (int lane = 0; lane < LANES; lane++) ids[lane] = id_for(slice, (slice + gap) % SUBTABLES, $urandom_range(511));
          send(beat_from(ids));
        end
      end
    end
  endtask

  // B1 runs

  function automatic bit b1_only(string name);
    if (!revision_b1) bench_error($sformatf("test %s checks B1 and needs +revision=b1", name));
    return revision_b1;
  endfunction

  // A directed beat, built lane by lane with the verdict that the test expects
  bit [ID_BITS-1:0] plan_ids [$];
  bit [LANES-1:0] plan_survivors;

  function automatic void plan(bit [ID_BITS-1:0] id, bit survivor);
    if (plan_ids.size() >= LANES) begin
      bench_error("directed beat longer than sixteen lanes");
      return;
    end
    plan_survivors[plan_ids.size()] = survivor;
    plan_ids.push_back(id);
  endfunction

  // Copies of lane 0 fill the beat, since a duplicate reaches no table
  task automatic send_plan();
    bit [ID_BITS-1:0] ids [LANES];
    for (int lane = 0; lane < LANES; lane++) ids[lane] = (lane < plan_ids.size()) ? plan_ids[lane] : plan_ids[0];
    send_expecting(beat_from(ids), plan_survivors);
    plan_ids.delete();
    plan_survivors = '0;
  endtask

  // In every sub-table, with base pair a and k = sub-table index % 8:
  // window A (pair a) filled at one epoch, so that two misses into it pass and
  // pass again when they come back at once, while its eight stay; window C
  // (pair a + 8) with one free slot in the middle, which the next miss takes
  // before the one after passes; and window B (pair a + 16), whose one older
  // slot sits at position k at the next epoch and is evicted before the window
  // is all current again. EVICTIONS must grow by the misses that found no free
  // slot and CURRENT_EVICTIONS by the passes, 13 + k and 10 in each sub-table.
  task automatic run_pass();
    bit [1:0] epoch = 2'($urandom);
    int order [TABLE_COUNT];
    bit [ID_BITS-1:0] full [TABLE_COUNT][WINDOW_SLOTS];
    bit [ID_BITS-1:0] aged [TABLE_COUNT][WINDOW_SLOTS];
    bit [ID_BITS-1:0] passing [TABLE_COUNT][2];
    longint evictions_before;
    longint current_before;
    longint evictions_after;
    longint current_after;
    longint evictions = 0;
    longint passes = 0;
    if (!b1_only("pass")) return;
    foreach (order[index]) order[index] = (index % SLICES) * SUBTABLES + (index / SLICES);

    drain();
    clear_tables();
    write_epoch(epoch);
    read_counter(4, evictions_before);
    read_counter(5, current_before);

    // First epoch
    foreach (order[index]) begin
      int table_index = order[index];
      int stale = table_index % WINDOW_SLOTS;
      int base = $urandom_range(511);
      bit [ID_BITS-1:0] neighbour [WINDOW_SLOTS];
      bit [ID_BITS-1:0] first = fresh_id(table_index, base + 8);
      bit [ID_BITS-1:0] middle = fresh_id(table_index, base + 8);
      bit [ID_BITS-1:0] last = fresh_id(table_index, base + 8);
      for (int slot = 0; slot < WINDOW_SLOTS; slot++) begin
        full[table_index][slot] = fresh_id(table_index, base);
        aged[table_index][slot] = fresh_id(table_index, base + 16);
        neighbour[slot] = fresh_id(table_index, base + 9);
      end
      passing[table_index][0] = fresh_id(table_index, base);
      passing[table_index][1] = fresh_id(table_index, base);

      // A full, and pairs a + 9 to a + 12 full, which leaves C two free slots
      for (int slot = 0; slot < WINDOW_SLOTS; slot++) plan(full[table_index][slot], 1);
      for (int slot = 0; slot < WINDOW_SLOTS; slot++) plan(neighbour[slot], 1);
      send_plan();

      // Slot 0 of C, slots 0 to k of B, then two passes as the last requests of the beat
      plan(first, 1);
      for (int slot = 0; slot <= stale; slot++) plan(aged[table_index][slot], 1);
      plan(passing[table_index][1], 1);
      plan(passing[table_index][0], 1);
      send_plan();

      // Each pass comes back right behind itself, and the last free slot of C is taken
      plan(passing[table_index][0], 1);
      plan(passing[table_index][1], 1);
      for (int slot = 0; slot < WINDOW_SLOTS; slot++) plan(full[table_index][slot], 0);
      plan(middle, 1);
      plan(last, 1);
      send_plan();

      plan(middle, 0);
      plan(last, 1);
      for (int slot = 0; slot < WINDOW_SLOTS; slot++) plan(neighbour[slot], 0);
      plan(first, 0);
      send_plan();
      evictions += 6;
      passes += 6;
    end

    // Second epoch
    drain();
    write_epoch(epoch + 2'd1);
    foreach (order[index]) begin
      int table_index = order[index];
      int stale = table_index % WINDOW_SLOTS;
      int base = id_base(full[table_index][0]);
      bit [ID_BITS-1:0] misses [$];
      bit [ID_BITS-1:0] taker = fresh_id(table_index, base + 16);
      bit [ID_BITS-1:0] late = fresh_id(table_index, base + 16);
      bit [ID_BITS-1:0] newcomer = fresh_id(table_index, base);

      // B filled, slots 0 to k-1 evicted, the older slot k taken, then two passes,
      // and a miss into A evicts slot 0
      for (int slot = stale + 1; slot < WINDOW_SLOTS; slot++) plan(aged[table_index][slot], 1);
      for (int count = 0; count < stale; count++) begin
        misses.push_back(fresh_id(table_index, base + 16));
        plan(misses[count], 1);
      end
      plan(taker, 1);
      plan(aged[table_index][stale], 1);
      plan(late, 1);
      plan(newcomer, 1);
      send_plan();

      plan(taker, 0);
      plan(aged[table_index][stale], 1);
      plan(late, 1);
      for (int slot = stale + 1; slot < WINDOW_SLOTS; slot++) plan(aged[table_index][slot], 0);
      foreach (misses[count]) plan(misses[count], 0);
      plan(full[table_index][0], 1);
      plan(newcomer, 0);
      plan(full[table_index][WINDOW_SLOTS - 1], 0);
      send_plan();
      evictions += stale + 7;
      passes += 4;
    end

    drain();
    wait_cycles(24);
    read_counter(4, evictions_after);
    read_counter(5, current_after);
    if (evictions_after - evictions_before != evictions) begin
      bench_error($sformatf("EVICTIONS grew by %0d, expected %0d", evictions_after - evictions_before, evictions));
    end
    if (current_after - current_before != passes) begin
      bench_error($sformatf("CURRENT_EVICTIONS grew by %0d, expected %0d passes", current_after - current_before, passes));
    end
  endtask

  task automatic settle();
    drain();
    wait_cycles(HOLD_MARGIN + 1);
  endtask

  task automatic expect_flag(bit value, string situation);
    bit [31:0] data;
    bit [1:0] response;
    axi_read(REG_STATUS, data, response);
    if (response != OKAY || data[2] != value) begin
      bench_error($sformatf("STATUS 0x%08h (response %0d) %s, expected CREDIT_HOLD %0d", data, response, situation, value));
    end
  endtask

  function automatic void flag_probe(axi_access access, bit value, string situation);
    if (access.response != OKAY || access.read_data[2] != value) begin
      bench_error($sformatf("STATUS 0x%08h (response %0d) %s, expected CREDIT_HOLD %0d", access.read_data,
                            access.response, situation, value));
    end
  endfunction

  // Two beats of sixteen lanes for one sub-table run the slice out of credit
  task automatic credit_burst(int slice);
    int subtable = $urandom_range(SUBTABLES - 1);
    repeat (2) begin
      bit [ID_BITS-1:0] ids [LANES];
      for (int lane = 0; lane < LANES; lane++) ids[lane] = id_for(slice, subtable, $urandom_range(511));
      send(beat_from(ids));
    end
  endtask

  task automatic raise_flag();
    longint holds_before;
    longint holds_after;
    drain();
    read_counter(6, holds_before);
    credit_burst($urandom_range(SLICES - 1));
    drain();
    read_counter(6, holds_after);
    if (holds_after <= holds_before) bench_error("a credit burst counted no CREDIT_HOLDS");
  endtask

  task automatic run_credit_hold();
    bit [1:0] response;
    longint holds_before;
    longint holds_after;
    axi_access clearing;
    axi_access status;
    if (!b1_only("credit_hold")) return;

    // Cleared with the unit idle, then set by a credit burst
    settle();
    axi_write(REG_STATUS, 32'h4, response);
    expect_flag(0, "after a clearing write with the unit idle");
    raise_flag();
    expect_flag(1, "after a credit burst");

    // Writes that leave it set and start no clear
    axi_write(REG_STATUS, 32'h0, response);
    expect_flag(1, "after a write of 0");
    axi_write(REG_STATUS, 32'hffff_fffb, response);
    expect_flag(1, "after a write of 1 to every other bit");
    axi_write(REG_STATUS, 32'h4, response, 4'b1110);
    expect_flag(1, "after a write of 1 with wstrb[0] low");
    axi_write(REG_STATUS, 32'hffff_ffff, response, 4'b0000);
    expect_flag(1, "after a write with no strobe");
    write_epoch(model.latest_epoch());
    clear_tables();
    expect_flag(1, "after a clear of the tables");

    // Strobe 0 alone clears it
    axi_write(REG_STATUS, 32'h4, response, 4'b0001);
    expect_flag(0, "after a write of 1 with strobe 0 alone");

    // A read offered with the clearing write is served after it
    raise_flag();
    settle();
    next_master_cycle();
    clearing = start_write(REG_STATUS, 32'h4);
    status = start_read(REG_STATUS);
    wait_access(clearing);
    wait_access(status);
    flag_probe(status, 0, "from a read offered together with a clearing write");

    // Holds while a clear of the tables waits for the burst set it
    read_counter(6, holds_before);
    credit_burst($urandom_range(SLICES - 1));
    while (ingress_queue.size() > 0) next_cycle();
    clear_tables();
    drain();
    read_counter(6, holds_after);
    if (holds_after > holds_before) expect_flag(1, "after holds during a clear of the tables");
    else bench_error("a credit burst before a clear counted no CREDIT_HOLDS");
    axi_write(REG_STATUS, 32'hffff_ffff, response);
    expect_flag(0, "after a write of all ones");

    hold_collision();
  endtask

  // A credit burst starts from 24 cycles after to 47 cycles before a
  // CREDIT_HOLDS read, and a clearing write follows the read. A second read
  // follows the write's answer, and a third comes with the unit idle. Holds
  // all counted by the first read must be cleared, and one counted after the
  // second read began must leave the flag set. The interface gives the
  // clear's edge only as one between the write's data transfer and BVALID, so
  // for a hold there the set-wins rule cannot be told from a clear one edge
  // later, and either outcome is accepted.
  task automatic hold_collision();
    int cleared = 0;
    int kept = 0;
    int open = 0;
    for (int shift = -24; shift < 48; shift++) begin
      int lead = -shift;
      int slice = (shift + 24) % SLICES;
      bit [31:0] early;
      bit [31:0] late;
      bit [31:0] total;
      bit [31:0] data;
      bit [1:0] response;
      axi_access clearing;
      settle();
      axi_write(REG_STATUS, 32'h4, response);
      if (shift >= 0) begin
        credit_burst(slice);
        wait_cycles(shift);
      end else begin
        fork
          begin
            wait_cycles(lead);
            credit_burst(slice);
          end
        join_none
      end
      axi_read(REG_CREDIT_HOLDS, early, response);
      clearing = start_write(REG_STATUS, 32'h4);
      wait_access(clearing);
      axi_read(REG_CREDIT_HOLDS, late, response);
      settle();
      axi_read(REG_CREDIT_HOLDS, total, response);
      axi_read(REG_STATUS, data, response);
      if (early == total) begin
        cleared++;
        if (data[2]) bench_error($sformatf("shift %0d: every hold came before the clearing write, and the flag stayed 1", shift));
      end else if (late < total) begin
        kept++;
        if (!data[2]) bench_error($sformatf("shift %0d: a hold after the clearing write's BVALID was lost", shift));
      end else begin
        open++;
      end
    end
    $display("credit-hold sweep: %0d shifts cleared, %0d kept, %0d with a hold near the write", cleared, kept, open);
    if (cleared == 0 || kept == 0) bench_error("the credit-hold sweep never had its holds all before or after the write");
  endtask

  // Each reset with the flag set and the unit idle, with a STATUS read that it
  // cuts and one in the first cycle after it; each reset in the middle of a
  // credit burst; and an AXI4-Lite or core reset in each cycle of a clearing write
  task automatic run_flag_resets();
    bit [1:0] response;
    int answered = 0;
    int untaken = 0;
    int cut_between = 0;
    int cut_answered = 0;
    if (!b1_only("flag_resets")) return;

    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < ((kind == 0) ? 10 : 4); offset++) begin
        bit core = kind != 1;
        bit axi = kind != 0;
        axi_access cut;
        axi_access probe;
        raise_flag();
        settle();
        next_master_cycle();
        cut = start_read(REG_STATUS);
        wait_cycles(offset);
        apply_reset(core, axi, core ? CORE_RESET_CYCLES : AXI_RESET_CYCLES);
        probe = start_read(REG_STATUS);
        if (!axi) wait_access(cut);
        wait_access(probe);
        if (axi) settle_after_axi_reset();
        if (!cut.dropped && cut.response == OKAY) cut_answered++;
        if (!cut.dropped && cut.response == OKAY && !cut.read_data[2]) begin
          bench_error($sformatf("a STATUS read cut by reset kind %0d returned CREDIT_HOLD 0, not its value before", kind));
        end
        flag_probe(probe, !core, $sformatf("in the first access after idle reset kind %0d", kind));
        if (core) begin
          wait_ingress_ready();
          expect_flag(0, "after the sweep that follows a core reset");
        end
      end
    end

    // In the middle of a credit burst. An AXI4-Lite reset is held until the
    // burst has left, so that its holds all come during the reset.
    for (int kind = 0; kind < 3; kind++) begin
      bit core = kind != 1;
      bit axi = kind != 0;
      int accepted_before;
      longint holds_before;
      longint holds_after;
      axi_access probe;
      settle();
      axi_write(REG_STATUS, 32'h4, response);
      read_counter(6, holds_before);
      accepted_before = accepted.size();
      credit_burst($urandom_range(SLICES - 1));
      while (accepted.size() == accepted_before) next_cycle();
      wait_cycles(kind);
      apply_reset(core, axi, core ? CORE_RESET_CYCLES : 10 * AXI_RESET_CYCLES);
      if (!core && (inflight.size() > 0 || ingress_queue.size() > 0)) bench_error("burst still running at rst_axi_n release");
      probe = start_read(REG_STATUS);
      wait_access(probe);
      if (axi) settle_after_axi_reset();
      if (core) begin
        flag_probe(probe, 0, $sformatf("in the first access after reset kind %0d in mid-traffic", kind));
      end else begin
        read_counter(6, holds_after);
        if (holds_after <= holds_before) bench_error("a credit burst during an AXI4-Lite reset counted no CREDIT_HOLDS");
        flag_probe(probe, 1, "in the first access after an AXI4-Lite reset with holds during it");
      end
      drain();
    end

    // In each cycle of a clearing write
    for (int kind = 0; kind < 2; kind++) begin
      for (int offset = 0; offset < 20; offset++) begin
        bit core = kind == 0;
        axi_access clearing;
        axi_access probe;
        raise_flag();
        settle();
        next_master_cycle();
        clearing = start_write(REG_STATUS, 32'h4);
        wait_cycles(offset);
        apply_reset(core, !core, core ? CORE_RESET_CYCLES : AXI_RESET_CYCLES);
        probe = start_read(REG_STATUS);
        if (core) wait_access(clearing);
        wait_access(probe);
        if (!core) settle_after_axi_reset();
        if (core) begin
          flag_probe(probe, 0, "after a core reset during a clearing write");
          wait_ingress_ready();
        end else if (clearing.valid_edge != NEVER) begin
          answered++;
          flag_probe(probe, 0, "after an AXI4-Lite reset that came once a clearing write was answered");
        end else if (!clearing.data_done) begin
          untaken++;
          flag_probe(probe, 1, "after an AXI4-Lite reset that came before a clearing write's data");
        end else begin
          cut_between++;
        end
      end
    end
    $display("STATUS reads cut by a reset: %0d answered OKAY", cut_answered);
    $display("AXI4-Lite reset during a clearing write: %0d before its data, %0d after its answer, %0d between",
             untaken, answered, cut_between);
    if (answered == 0 || untaken == 0) bench_error("the AXI4-Lite reset sweep missed a case");
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": run_workload();
      "latency": run_latency();
      "repeats": run_repeats();
      "hot_window": run_hot_window();
      "epoch": run_epoch();
      "clear": run_clear();
      "resets": run_resets();
      "axi": run_axi();
      "backpressure": run_backpressure();
      "phase": run_phase();
      "eviction": run_eviction();
      "contention": run_contention();
      "pass": run_pass();
      "credit_hold": run_credit_hold();
      "flag_resets": run_flag_resets();
      default: bench_error($sformatf("unknown test %s", name));
    endcase
  endtask

  // Start, reset and verdict

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("revision=%s", revision)) revision = "a0";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.909;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    // Each cycle has four points after the rising edge. Transfers sampled in the cycle before are
    // committed at 2%, runs act at 5%, inputs change at 15% and outputs are sampled at 75%, so no
    // bench process races the edge.
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    period_ns = period_ps / 1000.0;
    commit_ns = period_ns * 0.02;
    program_ns = period_ns * 0.05;
    drive_ns = period_ns * 0.15;
    sample_ns = period_ns * 0.75;

    cycle = 0;
    error_count = 0;
    reset_trials = 0;
    foreach (responses[index]) responses[index] = 0;
    checks_armed = 0;
    watchdog_cycles = 60000;
    model = new();
    solver = new();
    revision_b1 = revision == "b1";
    model.pass_rule = revision_b1;
    if (revision != "a0" && !revision_b1) bench_error($sformatf("unknown revision %s", revision));
    ingress_rate = 100;
    egress_rate = 100;
    egress_hold_until = 0;
    in_fire = 0;
    in_taken = 0;
    out_fire = 0;
    processed_beats = 0;
    survivors_total = 0;
    clear_running = 0;
    clear_started_edge = NEVER;
    last_accept_edge = 0;
    core_falls = 0;
    core_generation = 0;
    core_release_edge = 0;
    master_edges_since_core_fall = 0;
    axi_release_edge = 0;
    write_idle_since = 0;
    read_idle_since = 0;
    master_edge_count = 0;
    unresolved_epoch_step = -1;
    last_credit_holds = 0;
    flag_state = FLAG_UNKNOWN;
    flag_fall_cycle = 0;
    hold_possible_until = -1;
    hold_since_clear_data = 0;
    flag_clear_pending = 0;
    flag_clear_dropped = 0;
    flag_clear_boundary = 0;
    credit_read_edge = 0;
    credit_read_value = 0;
    credit_read_generation = -1;
    sweep_done_edge = NEVER;
    sweep_pending = 0;
    previous_axi_outputs = '0;
    previous_rdata = '0;
    previous_resps = '0;
    axi_reset_since_sample = 1;
    previous_edge_master = 0;
    traffic_on = 0;
    traffic_fresh_percent = 100;
    divider_hold = 0;
    write_current = null;
    read_current = null;
    aw_fire = 0;
    w_fire = 0;
    b_fire = 0;
    ar_fire = 0;
    r_fire = 0;

    // Inputs before the first edge, with the divider at a random phase
    rst_core_n = 1'b1;
    rst_axi_n = 1'b1;
    clk_axi_phase = 1'($urandom);
    axi_master_clk = 1'b0;
    in_valid = 1'b0;
    in_id = '0;
    out_ready = 1'b0;
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_awprot = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_arprot = '0;
    axi_rready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    if (!solver.full_rank()) $display("BENCH ERROR: hash matrix below rank 14");
    if (id_slice(1) != 5 || id_subtable(1) != 1 % SUBTABLES || id_base(1) != 458) begin
      $display("BENCH ERROR: hash of identifier 1 is not slice 5, sub-table 1, pair 458");
      error_count++;
    end

    timing_ready = 1;
    #(program_ns);
    rst_core_n = 1'b0;
    rst_axi_n = 1'b0;
    core_reset_fall();
    axi_reset_fall();
    wait_cycles(2);
    checks_armed = 1;
    wait_cycles(CORE_RESET_CYCLES + 2);
    rst_core_n = 1'b1;
    rst_axi_n = 1'b1;
    core_release_edge = cycle + 1;
    axi_release_edge = cycle + 1;
    sweep_pending = 1;
    wait_ingress_ready();
    $display("in_ready rose %0d cycles after reset release", cycle - core_release_edge);

    // A comma-separated list runs its tests one after another
    begin
      int start = 0;
      for (int position = 0; position <= test_name.len(); position++) begin
        if (position == test_name.len() || test_name[position] == ",") begin
          run_test(test_name.substr(start, position - 1));
          start = position + 1;
        end
      end
    end

    check_final_counters();
    $display("test %s: %0d beats checked, %0d edges, widest epoch choice %0d", test_name, processed_beats, cycle,
             model.widest);
    $display("responses: %0d OKAY, %0d SLVERR, %0d DECERR; %0d reset trials", responses[0], responses[2], responses[3],
             reset_trials);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

  // Watchdog
  initial begin
    wait (timing_ready);
    while (cycle < watchdog_cycles) @(posedge core_clk);
    $display("BENCH FAIL: watchdog after %0d cycles in test %s", cycle, test_name);
    $finish;
  end

endmodule
