// Marks the requests that have none or exactly one request below them
module fdu_request_rank #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] none_below,
  output logic [WIDTH-1:0] one_below,
  output logic             none_total,
  output logic             one_total
);

  localparam int LEVELS = $clog2(WIDTH);

  // Inclusive prefixes as (none, exactly one) pairs
  // A Sklansky tree keeps the depth at LEVELS pair combinations.
  logic [WIDTH-1:0] none_prefix [LEVELS+1];
  logic [WIDTH-1:0] one_prefix [LEVELS+1];

  assign none_prefix[0] = ~request;
  assign one_prefix[0] = request;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar index = 0; index < WIDTH; index++) begin : g_index
      localparam int LEFT = ((index >> (level + 1)) << (level + 1)) + (1 << level) - 1;
      if (((index >> level) & 1) == 1) begin : g_join
        assign none_prefix[level+1][index] = none_prefix[level][LEFT] & none_prefix[level][index];
        assign one_prefix[level+1][index] = (one_prefix[level][LEFT] & none_prefix[level][index])
                                          | (none_prefix[level][LEFT] & one_prefix[level][index]);
      end else begin : g_pass
        assign none_prefix[level+1][index] = none_prefix[level][index];
        assign one_prefix[level+1][index] = one_prefix[level][index];
      end
    end
  end

  // Exclusive prefixes
  assign none_below = {none_prefix[LEVELS][WIDTH-2:0], 1'b1};
  assign one_below = {one_prefix[LEVELS][WIDTH-2:0], 1'b0};
  assign none_total = none_prefix[LEVELS][WIDTH-1];
  assign one_total = one_prefix[LEVELS][WIDTH-1];

endmodule
