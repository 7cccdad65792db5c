// Scan shift through every chain of a level's netlist, checked against the traced lengths and polarities
`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 16;
`else
  localparam int CHAINS = 8;
`endif
  localparam real PERIOD_NS = 10.0;
  localparam int MARGIN = 64;
  localparam int REPORT_LIMIT = 10;

  logic              core_clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Every reset stays released, so that no clock gate is held open by a reset
  // rather than by its test enable.
`ifdef SCAN_TOP
  fdu dut (
    .core_clk      (core_clk),
    .clk_axi_phase (1'b0),
    .rst_core_n    (1'b1),
    .rst_axi_n     (1'b1),
    .in_valid      (1'b0),
    .in_id         ('0),
    .out_ready     (1'b0),
    .axi_awvalid   (1'b0),
    .axi_awaddr    ('0),
    .axi_awprot    ('0),
    .axi_wvalid    (1'b0),
    .axi_wdata     ('0),
    .axi_wstrb     ('0),
    .axi_bready    (1'b0),
    .axi_arvalid   (1'b0),
    .axi_araddr    ('0),
    .axi_arprot    ('0),
    .axi_rready    (1'b0),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  fdu_slice dut (
    .core_clk  (core_clk),
    .rst_n     (1'b1),
    .req_valid ('0),
    .req_id    ('0),
    .req_tag   ('0),
    .ret_ready ('0),
    .ctl_epoch ('0),
    .ctl_clear (1'b0),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  // Chain table
  int length [CHAINS];
  bit inverted [CHAINS];
  int longest;

  task automatic read_chains();
    string path;
    int file;
    int chain_length;
    int chain_inverted;
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "no +chains=FILE given");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot read %s", path);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(file, "%d %d", chain_length, chain_inverted) != 2) $fatal(1, "%s has no line for chain %0d", path, chain);
      if (chain_length < 1) $fatal(1, "chain %0d has length %0d", chain, chain_length);
      length[chain] = chain_length;
      inverted[chain] = chain_inverted[0];
      if (chain_length > longest) longest = chain_length;
    end
    $fclose(file);
  endtask

  // Patterns
  // A one walks across the chains first, so that two chains of equal length
  // can't pass with their outputs swapped, and per-chain random bits follow.
  bit [31:0] random_state [CHAINS];
  bit        driven [CHAINS][$];

  function automatic bit next_bit(int chain, int cycle);
    bit [31:0] state;
    if (cycle < 2 * CHAINS) return (cycle % CHAINS) == chain;
    state = random_state[chain];
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    random_state[chain] = state;
    return state[0];
  endfunction

  initial begin
    int seed;
    int shifted;
    int mismatches [CHAINS];
    int compared [CHAINS];
    int failed_chains;
    bit expected;

    read_chains();
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      random_state[chain] = 32'h9e37_79b9 * (chain + 1) ^ seed;
      if (random_state[chain] == 0) random_state[chain] = 1;
      mismatches[chain] = 0;
      compared[chain] = 0;
    end
    shifted = longest + MARGIN;
    $display("scan shift: %0d chains, longest %0d, %0d bits into each", CHAINS, longest, shifted);

    // Shift
    // Outputs are sampled and inputs driven while core_clk is low. The bit
    // driven before edge c leaves the chain after edge c + length - 1.
    for (int cycle = 0; cycle < shifted + longest; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int offset = cycle - length[chain];
        if (offset >= 0 && offset < shifted) begin
          expected = driven[chain][offset] ^ inverted[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < REPORT_LIMIT) begin
              $display("chain %0d: bit %0d out as %b at cycle %0d, expected %b", chain, offset, scan_out[chain], cycle, expected);
            end
            mismatches[chain]++;
          end
        end
        if (cycle < shifted) begin
          driven[chain].push_back(next_bit(chain, cycle));
          scan_in[chain] = driven[chain][cycle];
        end else begin
          scan_in[chain] = 1'b0;
        end
      end
      #(PERIOD_NS / 2) core_clk = 1'b1;
      #(PERIOD_NS / 2) core_clk = 1'b0;
    end

    // Results
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, %s, %0d bits compared, %0d wrong", chain, length[chain],
               inverted[chain] ? "inverted" : "true", compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] != shifted) failed_chains++;
    end
    if (failed_chains != 0) begin
      $error("scan shift FAIL: %0d of %0d chains", failed_chains, CHAINS);
    end else begin
      $display("scan shift PASS: %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
