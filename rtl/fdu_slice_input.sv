// Request registers, the input FIFO and the distribution to the sub-table
// queues. Requests leave in arrival order, up to two per cycle, and the oldest
// one that finds its queue full holds back all younger ones. A request that
// finds the FIFO empty is read straight from its request register, and every
// request read returns one credit.
module fdu_slice_input
  import fdu_pkg::*;
(
  input  logic                            core_clk,
  input  logic                            rst_n,

  input  logic [PORTS-1:0]                req_valid,
  input  logic [PORTS*ID_BITS-1:0]        req_id,
  input  logic [PORTS*REQ_TAG_BITS-1:0]   req_tag,
  output logic [PORTS-1:0]                req_credit,

  input  logic [2:0]                      queue_count [SUBTABLES],
  output logic [SUBTABLES-1:0]            queue_write_first,
  output logic [SUBTABLES-1:0]            queue_write_second,
  output logic [ID_BITS-1:0]              entry_id [2],
  output logic [REQ_TAG_BITS-1:0]         entry_tag [2],
  output logic [BASE_BITS-1:0]            entry_base [2]
);

  localparam int FIFO_DEPTH = CREDITS;
  localparam int POINTER_BITS = $clog2(FIFO_DEPTH);
  localparam int FIFO_COUNT_BITS = $clog2(FIFO_DEPTH + 1);

  typedef struct packed {
    logic [SUBTABLE_BITS-1:0] subtable;
    logic [REQ_TAG_BITS-1:0]  tag;
    logic [ID_BITS-1:0]       id;
  } request_t;

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer,
                                                      input logic [1:0] step);
    logic [POINTER_BITS:0] sum;
    sum = {1'b0, pointer} + (POINTER_BITS + 1)'(step);
    if (sum >= (POINTER_BITS + 1)'(FIFO_DEPTH)) begin
      sum = sum - (POINTER_BITS + 1)'(FIFO_DEPTH);
    end
    return sum[POINTER_BITS-1:0];
  endfunction

  // Request registers
  logic [PORTS-1:0]        request_valid;
  logic [ID_BITS-1:0]      request_id [PORTS];
  logic [REQ_TAG_BITS-1:0] request_tag [PORTS];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      request_valid <= '0;
    end else begin
      request_valid <= req_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int port = 0; port < PORTS; port++) begin
      request_id[port] <= req_id[ID_BITS*port +: ID_BITS];
      request_tag[port] <= req_tag[REQ_TAG_BITS*port +: REQ_TAG_BITS];
    end
  end

  // Arrivals in order, port 0 first
  request_t   arrival_first;
  request_t   arrival_second;
  logic [1:0] arrivals;

  always_comb begin
    request_t hashed [PORTS];
    for (int port = 0; port < PORTS; port++) begin
      hashed[port].id = request_id[port];
      hashed[port].tag = request_tag[port];
      hashed[port].subtable = hash_subtable(request_id[port]);
    end
    arrival_first = request_valid[0] ? hashed[0] : hashed[1];
    arrival_second = hashed[1];
    arrivals = 2'(request_valid[0]) + 2'(request_valid[1]);
  end

  // FIFO state
  request_t                    fifo [FIFO_DEPTH];
  logic [POINTER_BITS-1:0]     fifo_head;
  logic [POINTER_BITS-1:0]     fifo_tail;
  logic [FIFO_COUNT_BITS-1:0]  fifo_count;

  // Two oldest requests
  request_t   candidate [2];
  logic [1:0] candidate_count;

  always_comb begin
    logic [POINTER_BITS-1:0] second_head;
    request_t                head_entry;
    request_t                second_entry;
    second_head = advance(fifo_head, 2'd1);
    head_entry = '0;
    second_entry = '0;
    for (int index = 0; index < FIFO_DEPTH; index++) begin
      if (fifo_head == POINTER_BITS'(index)) begin
        head_entry = fifo[index];
      end
      if (second_head == POINTER_BITS'(index)) begin
        second_entry = fifo[index];
      end
    end

    if (fifo_count != 0) begin
      candidate[0] = head_entry;
    end else begin
      candidate[0] = arrival_first;
    end
    if (fifo_count >= 2) begin
      candidate[1] = second_entry;
    end else if (fifo_count == 1) begin
      candidate[1] = arrival_first;
    end else begin
      candidate[1] = arrival_second;
    end
    if (FIFO_COUNT_BITS'(arrivals) + fifo_count >= 2) begin
      candidate_count = 2'd2;
    end else if (fifo_count != 0 || arrivals != 0) begin
      candidate_count = 2'd1;
    end else begin
      candidate_count = 2'd0;
    end
  end

  // Distribution
  logic       take_first;
  logic       take_second;
  logic [1:0] reads;
  logic [1:0] from_fifo;
  logic [1:0] from_arrivals;
  logic [1:0] written;

  always_comb begin
    logic [2:0] first_count;
    logic [2:0] second_count;
    first_count = queue_count[candidate[0].subtable];
    second_count = queue_count[candidate[1].subtable];
    take_first = (candidate_count != 0) && (first_count < 3'd4);
    if (candidate[1].subtable == candidate[0].subtable) begin
      take_second = take_first && (candidate_count == 2) && (second_count < 3'd3);
    end else begin
      take_second = take_first && (candidate_count == 2) && (second_count < 3'd4);
    end
    reads = 2'(take_first) + 2'(take_second);
    if (fifo_count >= 2) begin
      from_fifo = reads;
    end else if (fifo_count == 1) begin
      from_fifo = 2'(take_first);
    end else begin
      from_fifo = 2'd0;
    end
    from_arrivals = reads - from_fifo;
    written = arrivals - from_arrivals;
  end

  always_comb begin
    for (int index = 0; index < 2; index++) begin
      entry_id[index] = candidate[index].id;
      entry_tag[index] = candidate[index].tag;
      entry_base[index] = hash_base(candidate[index].id);
    end
    for (int subtable = 0; subtable < SUBTABLES; subtable++) begin
      queue_write_first[subtable] = take_first && (candidate[0].subtable == SUBTABLE_BITS'(subtable));
      queue_write_second[subtable] = take_second && (candidate[1].subtable == SUBTABLE_BITS'(subtable));
    end
  end

  // FIFO writes of the arrivals not read
  always_ff @(posedge core_clk) begin
    if (written != 0) begin
      fifo[fifo_tail] <= (from_arrivals == 0) ? arrival_first : arrival_second;
    end
    if (written == 2) begin
      fifo[advance(fifo_tail, 2'd1)] <= arrival_second;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      fifo_head <= '0;
      fifo_tail <= '0;
      fifo_count <= '0;
      req_credit <= '0;
    end else begin
      fifo_head <= advance(fifo_head, from_fifo);
      fifo_tail <= advance(fifo_tail, written);
      fifo_count <= fifo_count + FIFO_COUNT_BITS'(written) - FIFO_COUNT_BITS'(from_fifo);
      req_credit <= {reads == 2'd2, reads != 2'd0};
    end
  end

endmodule
