// Four-state reset check of the gate netlist: no control output is unknown once reset has acted
`timescale 1ns/1ps

module xcheck_tb;

  localparam realtime PERIOD = 1.176ns;
  localparam realtime RING_PERIOD = 10ns;
  localparam int RESET_CYCLES = 8;
  localparam int IDLE_CYCLES = 40;
  localparam int TRAFFIC_CYCLES = 400;

  reg clk = 0;
  reg ring_clk = 0;
  reg rst_n = 0;
  reg ring_rst_n = 0;

  reg issue_valid = 0;
  reg [95:0] issue_data = '0;
  reg wb_valid = 0;
  reg [255:0] wb_data = '0;
  reg [7:0] wb_mask = '0;
  reg [2:0] wb_wave = '0;
  reg [5:0] wb_reg = '0;
  reg wb_scalar_valid = 0;
  reg [31:0] wb_scalar_data = '0;
  reg [2:0] wb_scalar_wave = '0;
  reg [5:0] wb_scalar_reg = '0;
  reg ring_in_valid = 0;
  reg [55:0] ring_in_data = '0;

  wire issue_ready;
  wire operand_valid;
  wire [767:0] operand_data;
  wire ring_out_valid;
  wire [55:0] ring_out_data;
  wire [7:0] scan_out;

  tarweed_rf dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .issue_valid     (issue_valid),
    .issue_data      (issue_data),
    .issue_ready     (issue_ready),
    .operand_valid   (operand_valid),
    .operand_data    (operand_data),
    .wb_valid        (wb_valid),
    .wb_data         (wb_data),
    .wb_mask         (wb_mask),
    .wb_wave         (wb_wave),
    .wb_reg          (wb_reg),
    .wb_half         (2'd0),
    .wb_scalar_valid (wb_scalar_valid),
    .wb_scalar_data  (wb_scalar_data),
    .wb_scalar_wave  (wb_scalar_wave),
    .wb_scalar_reg   (wb_scalar_reg),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .scan_en         (1'b0),
    .scan_in         (8'd0),
    .scan_out        (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;
  initial begin
    #2.9ns;
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // Checks start once the first edge that resets the logic has passed (edge F1 + 3 and P1 + 3).
  bit core_checked = 0;
  bit ring_checked = 0;
  bit traffic = 0;
  int core_edges = 0;
  int ring_edges = 0;
  int unknown_issue_ready = 0;
  int unknown_operand_valid = 0;
  int unknown_ring_out_valid = 0;
  int core_checks = 0;
  int ring_checks = 0;
  int operand_valid_count = 0;
  int ring_out_valid_count = 0;
  int issue_taken = 0;

  always @(posedge clk) begin
    core_edges++;
    if (core_edges == 4) core_checked = 1;
    if (issue_valid && issue_ready === 1'b1) issue_taken++;
  end

  always @(posedge ring_clk) begin
    ring_edges++;
    if (ring_edges == 4) ring_checked = 1;
  end

  always @(negedge clk) if (core_checked) begin
    core_checks++;
    if ($isunknown(issue_ready)) begin
      if (unknown_issue_ready++ == 0) $error("FAIL issue_ready is %b at %t, core edge %0d", issue_ready, $realtime, core_edges);
    end
    if ($isunknown(operand_valid)) begin
      if (unknown_operand_valid++ == 0) $error("FAIL operand_valid is %b at %t, core edge %0d", operand_valid, $realtime, core_edges);
    end
    if (operand_valid === 1'b1) operand_valid_count++;
  end

  always @(negedge ring_clk) if (ring_checked) begin
    ring_checks++;
    if ($isunknown(ring_out_valid)) begin
      if (unknown_ring_out_valid++ == 0) $error("FAIL ring_out_valid is %b at %t, ring edge %0d", ring_out_valid, $realtime, ring_edges);
    end
    if (ring_out_valid === 1'b1) ring_out_valid_count++;
  end

  // Core traffic: issue words with both parts, vector and scalar writebacks
  always @(negedge clk) if (traffic) begin
    issue_valid = $urandom_range(3) != 0;
    issue_data = {$urandom, $urandom, $urandom};
    issue_data[31:28] = '0;
    issue_data[39:36] = $urandom_range(9);
    issue_data[63:59] = '0;
    wb_valid = $urandom_range(1);
    wb_data = {8{$urandom}};
    wb_mask = $urandom;
    wb_wave = $urandom;
    wb_reg = $urandom;
    wb_scalar_valid = $urandom_range(1);
    wb_scalar_data = $urandom;
    wb_scalar_wave = $urandom;
    wb_scalar_reg = $urandom;
  end

  // Ring traffic: writes, reads and fetches for this node and requests passing on
  always @(negedge ring_clk) if (traffic) begin
    ring_in_valid = $urandom_range(1);
    ring_in_data = '0;
    ring_in_data[31:0] = $urandom;
    ring_in_data[39:32] = $urandom_range(8'h1f);
    ring_in_data[47:40] = $urandom_range(3) == 0 ? $urandom_range(3) : 0;
    ring_in_data[49:48] = $urandom_range(2);
  end

  initial begin
    automatic int failed = 0;
    $timeformat(-9, 3, " ns", 0);

    // Both resets from time zero, the ring's for RESET_CYCLES of its own clock, which is
    // longer than the core's eight; each is released away from its clock edge.
    repeat (RESET_CYCLES) @(negedge clk);
    repeat (RESET_CYCLES) @(negedge ring_clk);
    @(negedge clk);
    rst_n = 1;
    @(negedge ring_clk);
    ring_rst_n = 1;

    // idle, then traffic, then idle again to drain
    repeat (IDLE_CYCLES) @(negedge clk);
    traffic = 1;
    repeat (TRAFFIC_CYCLES) @(negedge clk);
    traffic = 0;
    @(negedge ring_clk);
    issue_valid = 0;
    wb_valid = 0;
    wb_scalar_valid = 0;
    ring_in_valid = 0;
    repeat (IDLE_CYCLES) @(negedge clk);

    $display("output           checked  unknown  high");
    $display("issue_ready      %7d  %7d  (%0d words taken)", core_checks, unknown_issue_ready, issue_taken);
    $display("operand_valid    %7d  %7d  %4d", core_checks, unknown_operand_valid, operand_valid_count);
    $display("ring_out_valid   %7d  %7d  %4d", ring_checks, unknown_ring_out_valid, ring_out_valid_count);
    $display("not judged: operand_data %0d unknown bits, ring_out_data %0d, scan_out %0d",
             $countbits(operand_data, 'x, 'z), $countbits(ring_out_data, 'x, 'z), $countbits(scan_out, 'x, 'z));
    failed = (unknown_issue_ready != 0) + (unknown_operand_valid != 0) + (unknown_ring_out_valid != 0);
    if (issue_taken == 0 || operand_valid_count == 0 || ring_out_valid_count == 0) begin
      $error("FAIL traffic did not get through");
      failed++;
    end
    if (failed == 0) $display("four-state reset: PASS");
    else $display("four-state reset: FAIL");
    $finish;
  end

endmodule
