// Register file, epoch, clear sequence and statistics counters, on core_clk.
// An access from the AXI4-Lite port is taken when reg_request rises, decoded
// in one cycle and carried out in the next, and reg_done is raised an even
// number of cycles after the access was taken, so it is first seen by the
// port at its next edge. A clear holds the ingress, waits for the datapath to
// drain, pulses ctl_clear and waits until every slice has swept its tables.
module fdu_control
  import fdu_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          core_rst_n,

  input  logic                          reg_request,
  input  logic                          reg_write,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]                   reg_address,
  input  logic [31:0]                   reg_write_data,
  input  logic [3:0]                    reg_write_strobe,
  // verilator lint_on UNUSEDSIGNAL
  output logic                          reg_done,
  output logic                          reg_busy,
  output logic [31:0]                   reg_read_data,
  output logic [1:0]                    reg_response,

  output logic [EPOCH_BITS-1:0]         ctl_epoch,
  output logic                          ctl_clear,
  input  logic [SLICES-1:0]             ctl_busy,
  output logic                          ingress_hold,
  input  logic                          datapath_idle,

  input  logic                          evt_beat_in,
  input  logic                          evt_egress,
  input  logic [COUNT_BITS-1:0]         evt_egress_count,
  input  logic [SLICES*EVENT_BITS-1:0]  evt_evict,
  input  logic [SLICES*EVENT_BITS-1:0]  evt_evict_current,
  input  logic                          evt_credit_hold
);

  // Register words
  localparam int WORD_ID = 0;
  localparam int WORD_CONTROL = 1;
  localparam int WORD_STATUS = 2;
  localparam int WORD_EPOCH = 3;
  localparam int WORD_COUNTERS = 4;
  localparam int REGISTER_WORDS = WORD_COUNTERS + 2 * COUNTERS;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // Cycles from taking an access to reg_done, both even
  // A read takes the four segments of a counter word one cycle apart. An
  // epoch write waits until the new value has reached every decide stage:
  // one cycle into ctl_epoch, up to four register stages of the top on the
  // way to the slice pins, and three inside the slice.
  localparam int ACCESS_CYCLES = 4;
  localparam int EPOCH_WRITE_CYCLES = 8;

  // Cycles that a clear waits after holding the ingress before it trusts
  // datapath_idle, to cover a beat taken as the hold reaches in_ready
  localparam int DRAIN_CYCLES = 8;

  localparam int EVICT_SUM_BITS = $clog2(SLICES * SUBTABLES + 1);
  localparam int SEGMENT_BITS = 8;
  localparam int SEGMENTS = 64 / SEGMENT_BITS;
  localparam int WORD_SEGMENTS = 32 / SEGMENT_BITS;

  // Access handshake
  logic                      busy_q;
  logic                      waiting_q;
  logic                      done_q;
  logic                      execute_q;
  logic [SEGMENTS-2:0]       snapshot_phase_q;
  logic [2:0]                wait_q;
  logic                      accept;
  logic                      epoch_access;
  logic [REGISTER_WORDS-1:0] select_q;
  logic                      write_q;
  logic                      write_low_byte_q;
  logic [1:0]                write_low_bits_q;

  assign accept = reg_request & !busy_q;
  assign epoch_access = reg_write & reg_write_strobe[0] & (reg_address[11:2] == 10'(WORD_EPOCH));

  // The access stays busy until reg_request has fallen and the last snapshot
  // segment is in, so the next access never finds a snapshot half taken.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      busy_q <= 1'b0;
      waiting_q <= 1'b0;
      done_q <= 1'b0;
      execute_q <= 1'b0;
      snapshot_phase_q <= '0;
    end else begin
      execute_q <= accept;
      snapshot_phase_q <= {snapshot_phase_q[SEGMENTS-3:0], execute_q & !write_q};
      if (accept) begin
        busy_q <= 1'b1;
      end else if (!waiting_q & !done_q & !(|snapshot_phase_q)) begin
        busy_q <= 1'b0;
      end
      if (accept) begin
        waiting_q <= 1'b1;
      end else if (wait_q == '0) begin
        waiting_q <= 1'b0;
      end
      if (waiting_q & (wait_q == '0)) begin
        done_q <= 1'b1;
      end else if (!reg_request) begin
        done_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (accept) begin
      wait_q <= epoch_access ? 3'(EPOCH_WRITE_CYCLES - 1) : 3'(ACCESS_CYCLES - 1);
    end else if (wait_q != '0) begin
      wait_q <= wait_q - 3'd1;
    end
  end

  // Decode
  always_ff @(posedge core_clk) begin
    if (accept) begin
      for (int word = 0; word < REGISTER_WORDS; word++) begin
        select_q[word] <= (reg_address[11:2] == 10'(word));
      end
      write_q <= reg_write;
      write_low_byte_q <= reg_write & reg_write_strobe[0];
      write_low_bits_q <= reg_write_data[1:0];
    end
  end

  logic write_control;
  logic write_epoch;

  assign write_control = execute_q & write_low_byte_q & select_q[WORD_CONTROL];
  assign write_epoch = execute_q & write_low_byte_q & select_q[WORD_EPOCH];

  // Epoch
  logic [EPOCH_BITS-1:0] epoch_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      epoch_q <= '0;
    end else if (write_epoch) begin
      epoch_q <= write_low_bits_q;
    end
  end

  assign ctl_epoch = epoch_q;

  // Datapath state from the spine
  logic              datapath_idle_q;
  logic [SLICES-1:0] slice_busy_q;

  always_ff @(posedge core_clk) begin
    datapath_idle_q <= datapath_idle;
    slice_busy_q <= ctl_busy;
  end

  // Clear sequence
  // A core reset starts in the sweep, because the slices sweep after their
  // own reset. Each slice must be seen busy and then idle again, so the wait
  // does not depend on the register stages to and from the slices.
  logic              clearing_q;
  logic              draining_q;
  logic [2:0]        drain_wait_q;
  logic [SLICES-1:0] swept_q;
  logic              clear_q;
  logic              start_clear;
  logic              drained;

  assign start_clear = write_control & write_low_bits_q[0] & !clearing_q;
  assign drained = draining_q & (drain_wait_q == '0) & datapath_idle_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      clearing_q <= 1'b1;
      draining_q <= 1'b0;
      swept_q <= '0;
      clear_q <= 1'b0;
    end else begin
      clear_q <= drained;
      if (start_clear) begin
        clearing_q <= 1'b1;
        draining_q <= 1'b1;
      end else if (drained) begin
        draining_q <= 1'b0;
        swept_q <= '0;
      end else if (clearing_q & !draining_q) begin
        swept_q <= swept_q | slice_busy_q;
        if ((&swept_q) & !(|slice_busy_q)) begin
          clearing_q <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (start_clear) begin
      drain_wait_q <= 3'(DRAIN_CYCLES - 1);
    end else if (drain_wait_q != '0) begin
      drain_wait_q <= drain_wait_q - 3'd1;
    end
  end

  assign ctl_clear = clear_q;
  assign ingress_hold = clearing_q;

  // Event registers
  logic                         beat_in_q;
  logic                         egress_q;
  logic [COUNT_BITS-1:0]        egress_count_q;
  logic [SLICES*EVENT_BITS-1:0] evict_q;
  logic [SLICES*EVENT_BITS-1:0] evict_current_q;
  logic                         credit_hold_event;

  always_ff @(posedge core_clk) begin
    beat_in_q <= evt_beat_in;
    egress_q <= evt_egress;
    egress_count_q <= evt_egress_count;
    evict_q <= evt_evict;
    evict_current_q <= evt_evict_current;
    credit_hold_event <= evt_credit_hold;
  end

  // Event sums
  function automatic logic [EVICT_SUM_BITS-1:0] slice_sum(input logic [SLICES*EVENT_BITS-1:0] counts);
    logic [EVICT_SUM_BITS-1:0] partial [2*SLICES-1];
    for (int slice = 0; slice < SLICES; slice++) begin
      partial[SLICES-1+slice] = EVICT_SUM_BITS'(counts[EVENT_BITS*slice +: EVENT_BITS]);
    end
    for (int node = SLICES - 2; node >= 0; node--) begin
      partial[node] = partial[2*node+1] + partial[2*node+2];
    end
    return partial[0];
  endfunction

  logic [COUNT_BITS-1:0]     survivors_q;
  logic [COUNT_BITS-1:0]     duplicates_q;
  logic [EVICT_SUM_BITS-1:0] evictions_q;
  logic [EVICT_SUM_BITS-1:0] current_evictions_q;

  always_ff @(posedge core_clk) begin
    survivors_q <= egress_q ? egress_count_q : '0;
    duplicates_q <= egress_q ? COUNT_BITS'(LANES) - egress_count_q : '0;
    evictions_q <= slice_sum(evict_q);
    current_evictions_q <= slice_sum(evict_current_q);
  end

  // Counter increments
  logic [EVICT_SUM_BITS-1:0] increment [COUNTERS];

  assign increment[0] = EVICT_SUM_BITS'(beat_in_q);
  assign increment[1] = EVICT_SUM_BITS'(beat_in_q) << LANE_INDEX_BITS;
  assign increment[2] = EVICT_SUM_BITS'(survivors_q);
  assign increment[3] = EVICT_SUM_BITS'(duplicates_q);
  assign increment[4] = evictions_q;
  assign increment[5] = current_evictions_q;
  assign increment[6] = EVICT_SUM_BITS'(credit_hold_event);

  // Counters
  // A counter is eight segments of 8 bits, each carrying into the next
  // through a register, to keep the adders short. The segments of one value
  // are therefore taken one cycle apart, each once the carries from below
  // have reached it. The low word's segments are taken in the four cycles
  // from the read and the snapshot's in the four cycles after that.
  logic [SEGMENT_BITS-1:0] counter_segment [COUNTERS][SEGMENTS];
  logic [31:0]             counter_snapshot [COUNTERS];

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic [SEGMENT_BITS-1:0] segment_q [SEGMENTS];
    logic [SEGMENTS-2:0]     carry_q;
    logic [31:0]             snapshot_q;
    logic                    low_word_read;

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        for (int segment = 0; segment < SEGMENTS; segment++) begin
          segment_q[segment] <= '0;
        end
        carry_q <= '0;
      end else begin
        {carry_q[0], segment_q[0]} <= {1'b0, segment_q[0]} + (SEGMENT_BITS + 1)'(increment[index]);
        for (int segment = 1; segment < SEGMENTS - 1; segment++) begin
          {carry_q[segment], segment_q[segment]} <= {1'b0, segment_q[segment]} + (SEGMENT_BITS + 1)'(carry_q[segment-1]);
        end
        segment_q[SEGMENTS-1] <= segment_q[SEGMENTS-1] + SEGMENT_BITS'(carry_q[SEGMENTS-2]);
      end
    end

    assign low_word_read = select_q[WORD_COUNTERS + 2 * index];

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        snapshot_q <= '0;
      end else begin
        for (int part = 0; part < WORD_SEGMENTS; part++) begin
          if (snapshot_phase_q[WORD_SEGMENTS + part - 1] & low_word_read) begin
            snapshot_q[SEGMENT_BITS*part +: SEGMENT_BITS] <= segment_q[WORD_SEGMENTS + part];
          end
        end
      end
    end

    for (genvar segment = 0; segment < SEGMENTS; segment++) begin : g_segment
      assign counter_segment[index][segment] = segment_q[segment];
    end
    assign counter_snapshot[index] = snapshot_q;
  end

  // Read data
  logic [31:0] word_value [REGISTER_WORDS];
  logic [31:0] read_value;
  logic        counter_low_selected;
  logic        datapath_idle_status;

  assign datapath_idle_status = datapath_idle_q & !clearing_q;

  always_comb begin
    word_value[WORD_ID] = ID_VALUE;
    word_value[WORD_CONTROL] = '0;
    // Bit 2 is kept free for a sticky credit-hold flag
    word_value[WORD_STATUS] = {29'b0, 1'b0, datapath_idle_status, clearing_q};
    word_value[WORD_EPOCH] = 32'(epoch_q);
    for (int index = 0; index < COUNTERS; index++) begin
      for (int part = 0; part < WORD_SEGMENTS; part++) begin
        word_value[WORD_COUNTERS + 2 * index][SEGMENT_BITS*part +: SEGMENT_BITS] = counter_segment[index][part];
      end
      word_value[WORD_COUNTERS + 2 * index + 1] = counter_snapshot[index];
    end
  end

  always_comb begin
    read_value = '0;
    counter_low_selected = 1'b0;
    for (int word = 0; word < REGISTER_WORDS; word++) begin
      read_value = read_value | ({32{select_q[word]}} & word_value[word]);
    end
    for (int index = 0; index < COUNTERS; index++) begin
      counter_low_selected = counter_low_selected | select_q[WORD_COUNTERS + 2 * index];
    end
  end

  // Each segment above the first of a low-word read is taken again in the
  // cycle that its carries have arrived.
  logic [31:0] read_data_q;
  logic [1:0]  response_q;

  always_ff @(posedge core_clk) begin
    if (execute_q) begin
      response_q <= (|select_q) ? RESP_OKAY : RESP_DECERR;
      read_data_q[SEGMENT_BITS-1:0] <= read_value[SEGMENT_BITS-1:0];
    end
    for (int part = 1; part < WORD_SEGMENTS; part++) begin
      if (execute_q | (snapshot_phase_q[part-1] & counter_low_selected)) begin
        read_data_q[SEGMENT_BITS*part +: SEGMENT_BITS] <= read_value[SEGMENT_BITS*part +: SEGMENT_BITS];
      end
    end
  end

  assign reg_busy = busy_q;
  assign reg_done = done_q;
  assign reg_read_data = read_data_q;
  assign reg_response = response_q;

endmodule
