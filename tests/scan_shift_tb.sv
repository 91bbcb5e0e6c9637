// Scan shift of the gate netlist: every chain is loaded and unloaded with a known pattern
`timescale 1ns/1ps

module scan_shift_tb;
  `include "scan_chains.svh"

  localparam int CHAINS = 8;
  localparam int MARGIN = 64;
  localparam realtime PERIOD = 10ns;
  localparam realtime RING_PHASE = 3.7ns;

  reg clk = 0;
  reg ring_clk = 0;
  reg rst_n = 0;
  reg ring_rst_n = 0;
  reg scan_en = 0;
  reg [7:0] scan_in = '0;
  wire [7:0] scan_out;

  wire issue_ready;
  wire operand_valid;
  wire [767:0] operand_data;
  wire ring_out_valid;
  wire [55:0] ring_out_data;

  tarweed_rf dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .issue_valid     (1'b0),
    .issue_data      (96'd0),
    .issue_ready     (issue_ready),
    .operand_valid   (operand_valid),
    .operand_data    (operand_data),
    .wb_valid        (1'b0),
    .wb_data         (256'd0),
    .wb_mask         (8'd0),
    .wb_wave         (3'd0),
    .wb_reg          (6'd0),
    .wb_half         (2'd0),
    .wb_scalar_valid (1'b0),
    .wb_scalar_data  (32'd0),
    .wb_scalar_wave  (3'd0),
    .wb_scalar_reg   (6'd0),
    .ring_in_valid   (1'b0),
    .ring_in_data    (56'd0),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;
  initial begin
    #RING_PHASE;
    forever #(PERIOD / 2) ring_clk = ~ring_clk;
  end

  // Alternating bits, a walking one, a walking zero, then a pseudo-random tail that differs
  // from chain to chain, so that a wrong delay or swapped outputs cannot match by chance.
  function automatic bit pattern(int chain, int index);
    bit [31:0] mix;
    if (index < 64) return index[0];
    if (index < 128) return index % 11 == chain;
    if (index < 192) return index % 13 != chain;
    mix = index * 32'h9E3779B1 ^ (chain + 1) * 32'h85EBCA6B;
    mix ^= mix >> 15;
    mix *= 32'h2C1B3C6D;
    mix ^= mix >> 12;
    return mix[16];
  endfunction

  function automatic int shifts(int chain);
    return 2 * CHAIN_LENGTH[chain] + MARGIN;
  endfunction

  // observed scan_out after every shift edge, one row a chain
  logic observed [CHAINS][$];

  task automatic next_cycle(bit ring);
    if (ring) @(negedge ring_clk);
    else @(negedge clk);
  endtask

  // The bit shifted in before edge n reaches scan_out after edge n + length - 1.
  task automatic shift_group(bit ring);
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (CHAIN_ON_RING[chain] == ring && shifts(chain) > longest) longest = shifts(chain);
    next_cycle(ring);
    for (int edge_index = 0; edge_index < longest; edge_index++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        if (CHAIN_ON_RING[chain] == ring) scan_in[chain] = pattern(chain, edge_index);
      next_cycle(ring);
      for (int chain = 0; chain < CHAINS; chain++)
        if (CHAIN_ON_RING[chain] == ring && edge_index < shifts(chain)) observed[chain].push_back(scan_out[chain]);
    end
  endtask

  // mismatches of a chain's output against the pattern at a given delay and polarity
  function automatic int mismatches(int chain, int length, bit inverted, output int first);
    int count = 0;
    first = -1;
    for (int edge_index = length - 1; edge_index < observed[chain].size(); edge_index++) begin
      if (observed[chain][edge_index] !== (pattern(chain, edge_index - length + 1) ^ inverted)) begin
        if (first < 0) first = edge_index;
        count++;
      end
    end
    return count;
  endfunction

  initial begin
    automatic int failed = 0;
    int first;
    int errors;

    // Both resets pulse before the shift so the synchronisers are known, and stay released
    // while shifting because the synchronisers are not on a chain.
    repeat (4) @(negedge clk);
    rst_n = 1;
    @(negedge ring_clk);
    ring_rst_n = 1;
    repeat (4) @(negedge clk);
    scan_en = 1;

    fork
      shift_group(0);
      shift_group(1);
    join

    $display("chain  clock     flops  polarity  bits checked  mismatches");
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors = mismatches(chain, CHAIN_LENGTH[chain], CHAIN_INVERTED[chain], first);
      $display("%5d  %s  %5d  %s  %12d  %10d", chain, CHAIN_ON_RING[chain] ? "ring_clk" : "clk     ",
               CHAIN_LENGTH[chain], CHAIN_INVERTED[chain] ? "inverted" : "true    ",
               observed[chain].size() - CHAIN_LENGTH[chain] + 1, errors);
      if (errors != 0) begin
        failed++;
        $error("FAIL chain %0d: %0d mismatches, the first after shift %0d (scan_out %b, expected %b)", chain,
               errors, first, observed[chain][first],
               pattern(chain, first - CHAIN_LENGTH[chain] + 1) ^ CHAIN_INVERTED[chain]);
        // look for the delay and polarity the chain does have
        for (int length = 1; length <= CHAIN_LENGTH[chain] + MARGIN / 2; length++)
          for (int inverted = 0; inverted < 2; inverted++)
            if (mismatches(chain, length, inverted, first) == 0)
              $display("      chain %0d shifts as %0d flops, %s", chain, length, inverted ? "inverted" : "true");
      end
    end

    if (failed == 0) $display("scan shift: PASS, %0d chains", CHAINS);
    else $display("scan shift: FAIL, %0d of %0d chains", failed, CHAINS);
    $finish;
  end

  initial begin
    automatic int longest = 0;
    foreach (CHAIN_LENGTH[chain]) if (shifts(chain) > longest) longest = shifts(chain);
    #(PERIOD * (longest + 100));
    $fatal(1, "FAIL scan shift did not finish in time");
  end

endmodule
