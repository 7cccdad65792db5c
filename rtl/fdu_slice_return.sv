// Return queues of the sub-tables and the two verdict ports. Each sub-table has
// its own queue, and a verdict that finds its queue empty can go straight to a
// free port. A round-robin pointer picks up to two sub-tables per cycle, the
// first for the lower free port. Queue space is reserved when a request enters
// a sub-table pipeline, so a verdict always finds room.
module fdu_slice_return
  import fdu_pkg::*;
(
  input  logic                            core_clk,
  input  logic                            rst_n,

  input  logic [SUBTABLES-1:0]            issue,
  output logic [SUBTABLES-1:0]            reserve_ok,

  input  logic [SUBTABLES-1:0]            verdict_valid,
  input  logic [SUBTABLES-1:0]            verdict_survivor,
  input  logic [ID_BITS-1:0]              verdict_id [SUBTABLES],
  input  logic [REQ_TAG_BITS-1:0]         verdict_tag [SUBTABLES],

  input  logic [SUBTABLES-1:0]            evict,
  input  logic [SUBTABLES-1:0]            evict_current,

  output logic [PORTS-1:0]                ret_valid,
  input  logic [PORTS-1:0]                ret_ready,
  output logic [PORTS-1:0]                ret_survivor,
  output logic [PORTS*ID_BITS-1:0]        ret_id,
  output logic [PORTS*REQ_TAG_BITS-1:0]   ret_tag,

  output logic [EVENT_BITS-1:0]           evt_evict,
  output logic [EVENT_BITS-1:0]           evt_evict_current
);

  localparam int RETURN_DEPTH = 5;
  localparam int RETURN_POINTER_BITS = $clog2(RETURN_DEPTH);
  localparam int RETURN_COUNT_BITS = $clog2(RETURN_DEPTH + 1);

  typedef struct packed {
    logic                    survivor;
    logic [REQ_TAG_BITS-1:0] tag;
    logic [ID_BITS-1:0]      id;
  } verdict_t;

  function automatic logic [RETURN_POINTER_BITS-1:0] wrapped(
      input logic [RETURN_POINTER_BITS-1:0] pointer);
    return (pointer == RETURN_POINTER_BITS'(RETURN_DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  function automatic logic [SUBTABLES-1:0] lowest(input logic [SUBTABLES-1:0] vector);
    return vector & (~vector + 1'b1);
  endfunction

  function automatic logic [SUBTABLES-1:0] rotating_first(input logic [SUBTABLES-1:0] vector,
                                                          input logic [SUBTABLES-1:0] start);
    logic [SUBTABLES-1:0] ahead;
    ahead = vector & ~(start - 1'b1);
    return (|ahead) ? lowest(ahead) : lowest(vector);
  endfunction

  // Offers of each sub-table
  logic [SUBTABLES-1:0]         offer;
  verdict_t                     offer_verdict [SUBTABLES];
  logic [SUBTABLES-1:0]         taken;
  logic [RETURN_COUNT_BITS-1:0] return_count [SUBTABLES];

  // Arbitration
  logic [SUBTABLES-1:0] pointer;
  logic [SUBTABLES-1:0] held [PORTS];
  logic [PORTS-1:0]     port_free;
  logic [SUBTABLES-1:0] port_pick [PORTS];
  logic [SUBTABLES-1:0] last_pick;

  // A sub-table whose verdict waits on one port is kept off the other, so the
  // verdicts of one sub-table leave in their decision order.
  always_comb begin
    logic [SUBTABLES-1:0] first;
    logic [SUBTABLES-1:0] second;
    logic [SUBTABLES-1:0] first_beside [PORTS];
    first = rotating_first(offer, pointer);
    second = rotating_first(offer & ~first, pointer);
    first_beside[0] = rotating_first(offer & ~held[1], pointer);
    first_beside[1] = rotating_first(offer & ~held[0], pointer);

    port_free = ~ret_valid | ret_ready;
    if (port_free[0] && port_free[1]) begin
      port_pick[0] = first;
      port_pick[1] = second;
      last_pick = (|second) ? second : first;
    end else if (port_free[0]) begin
      port_pick[0] = first_beside[0];
      port_pick[1] = '0;
      last_pick = first_beside[0];
    end else if (port_free[1]) begin
      port_pick[0] = '0;
      port_pick[1] = first_beside[1];
      last_pick = first_beside[1];
    end else begin
      port_pick[0] = '0;
      port_pick[1] = '0;
      last_pick = '0;
    end
    taken = port_pick[0] | port_pick[1];
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pointer <= SUBTABLES'(1);
    end else if (|taken) begin
      pointer <= {last_pick[SUBTABLES-2:0], last_pick[SUBTABLES-1]};
    end
  end

  // Return queues
  for (genvar subtable = 0; subtable < SUBTABLES; subtable++) begin : g_queue
    verdict_t                       entry [RETURN_DEPTH];
    verdict_t                       head;
    verdict_t                       incoming;
    logic [RETURN_POINTER_BITS-1:0] read_pointer;
    logic [RETURN_POINTER_BITS-1:0] write_pointer;
    logic [RETURN_COUNT_BITS-1:0]   reserved;
    logic [RETURN_COUNT_BITS-1:0]   reserved_next;
    logic                           has_entry;
    logic                           push;
    logic                           pop;

    assign incoming = '{survivor: verdict_survivor[subtable], tag: verdict_tag[subtable],
                        id: verdict_id[subtable]};
    assign has_entry = return_count[subtable] != 0;
    assign offer[subtable] = has_entry || verdict_valid[subtable];

    always_comb begin
      head = '0;
      for (int index = 0; index < RETURN_DEPTH; index++) begin
        if (read_pointer == RETURN_POINTER_BITS'(index)) begin
          head = entry[index];
        end
      end
    end

    assign offer_verdict[subtable] = has_entry ? head : incoming;
    assign pop = taken[subtable] && has_entry;
    assign push = verdict_valid[subtable] && !(taken[subtable] && !has_entry);
    assign reserved_next = reserved + RETURN_COUNT_BITS'(issue[subtable])
                           - RETURN_COUNT_BITS'(taken[subtable]);

    always_ff @(posedge core_clk) begin
      if (push) begin
        entry[write_pointer] <= incoming;
      end
    end

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        read_pointer <= '0;
        write_pointer <= '0;
        return_count[subtable] <= '0;
        reserved <= '0;
        reserve_ok[subtable] <= 1'b1;
      end else begin
        if (pop) begin
          read_pointer <= wrapped(read_pointer);
        end
        if (push) begin
          write_pointer <= wrapped(write_pointer);
        end
        return_count[subtable] <= return_count[subtable] + RETURN_COUNT_BITS'(push)
                                  - RETURN_COUNT_BITS'(pop);
        reserved <= reserved_next;
        reserve_ok[subtable] <= reserved_next < RETURN_COUNT_BITS'(RETURN_DEPTH);
      end
    end
  end

  // Port registers
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ret_valid <= '0;
    end else begin
      for (int port = 0; port < PORTS; port++) begin
        if (port_free[port]) begin
          ret_valid[port] <= |port_pick[port];
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int port = 0; port < PORTS; port++) begin
      verdict_t picked;
      picked = '0;
      for (int subtable = 0; subtable < SUBTABLES; subtable++) begin
        if (port_pick[port][subtable]) begin
          picked = picked | offer_verdict[subtable];
        end
      end
      if (|port_pick[port]) begin
        held[port] <= port_pick[port];
        ret_survivor[port] <= picked.survivor;
        ret_id[ID_BITS*port +: ID_BITS] <= picked.id;
        ret_tag[REQ_TAG_BITS*port +: REQ_TAG_BITS] <= picked.tag;
      end
    end
  end

  // Event counts
  logic [EVENT_BITS-1:0] evict_sum;
  logic [EVENT_BITS-1:0] evict_current_sum;

  always_comb begin
    evict_sum = '0;
    evict_current_sum = '0;
    for (int subtable = 0; subtable < SUBTABLES; subtable++) begin
      evict_sum = evict_sum + EVENT_BITS'(evict[subtable]);
      evict_current_sum = evict_current_sum + EVENT_BITS'(evict_current[subtable]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      evt_evict <= '0;
      evt_evict_current <= '0;
    end else begin
      evt_evict <= evict_sum;
      evt_evict_current <= evict_current_sum;
    end
  end

endmodule
