// Scan shift of all chains at once on the gate-level netlist, both clocks at 10 ns
`timescale 1ns/1ps
module scan_flush_tb;

  localparam int Chains = 17;
  localparam int Marker = 8;
  localparam int Margin = 64;
  localparam int MaxShifts = 4096;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [16:0]  scan_in = '0;
  wire  [16:0]  scan_out;
  wire  [127:0] axis_tdata;
  wire          axis_tvalid;
  wire          axis_tlast;
  wire          epoch_irq;
  wire          ring_out_valid;
  wire          ring_out_first;
  wire  [31:0]  ring_out_data;

  kirkbean_corr dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .smp_valid      (1'b0),
    .smp_i          (4'd0),
    .smp_q          (4'd0),
    .axis_tdata     (axis_tdata),
    .axis_tvalid    (axis_tvalid),
    .axis_tlast     (axis_tlast),
    .axis_tready    (1'b0),
    .epoch_irq      (epoch_irq),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .ring_node_id   (4'd0),
    .ring_in_valid  (1'b0),
    .ring_in_first  (1'b0),
    .ring_in_data   (32'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_first (ring_out_first),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #5 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

  int chain_length [Chains];
  bit chain_inverted [Chains];
  logic [16:0] observed [MaxShifts + 1];
  int failures = 0;
  int shifts;

  // Shift pattern, a marker that no shifted or inverted copy matches and then 0011 repeated
  function automatic logic pattern(int index);
    if (index < 0) begin
      return 1'bx;
    end
    if (index < Marker) begin
      return 8'b0001_0111 >> index;
    end
    return 4'b1100 >> ((index - Marker) % 4);
  endfunction

  // Edges after which a chain shows the pattern, true or inverted, with the marker included
  function automatic int pattern_delay(int chain, bit inverted);
    for (int delay = 0; delay + Marker + 8 <= shifts; delay++) begin
      bit match;
      match = 1'b1;
      for (int edge_count = delay; edge_count <= shifts && match; edge_count++) begin
        match = observed[edge_count][chain] === (pattern(edge_count - delay) ^ inverted);
      end
      if (match) begin
        return delay;
      end
    end
    return -1;
  endfunction

  initial begin
    int longest;
`include "chains.svh"
    longest = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      longest = chain_length[chain] > longest ? chain_length[chain] : longest;
    end
    shifts = longest + Margin;
    if (shifts > MaxShifts) begin
      $fatal(1, "SCAN chains of %0d flops exceed the bench's %0d shifts", longest, MaxShifts);
    end

    // scan_out low in function mode
    scan_en = 1'b1;
    for (int cycle = 0; cycle < 32; cycle++) begin
      @(negedge clk);
      if (scan_out !== '0) begin
        $display("FAIL scan_out in function mode: %b after %0d shifts with scan_mode low", scan_out, cycle);
        failures++;
        break;
      end
      scan_in = {Chains{cycle[0]}};
    end
    if (failures == 0) begin
      $display("PASS scan_out in function mode: low for 32 shifts with scan_mode low");
    end

    // Same pattern into every chain
    scan_mode = 1'b1;
    @(negedge clk);
    for (int edge_count = 0; edge_count <= shifts; edge_count++) begin
      observed[edge_count] = scan_out;
      scan_in = {Chains{pattern(edge_count)}};
      @(negedge clk);
    end

    for (int chain = 0; chain < Chains; chain++) begin
      int length;
      bit inverted;
      string polarity;
      int delay;
      bit match;
      length = chain_length[chain];
      inverted = chain_inverted[chain];
      polarity = inverted ? "inverted" : "true";
      match = 1'b1;
      for (int edge_count = length; edge_count <= shifts && match; edge_count++) begin
        match = observed[edge_count][chain] === (pattern(edge_count - length) ^ inverted);
      end
      if (match) begin
        $display("PASS scan chain %0d: %0d flops, pattern back %s after %0d shifts", chain, length, polarity, length);
        continue;
      end
      failures++;
      delay = pattern_delay(chain, inverted);
      if (delay >= 0) begin
        $display("FAIL scan chain %0d: %0d flops, pattern back %s after %0d shifts", chain, length, polarity, delay);
        continue;
      end
      delay = pattern_delay(chain, !inverted);
      if (delay >= 0) begin
        $display("FAIL scan chain %0d: %0d flops, pattern back %s after %0d shifts, expected %s",
                 chain, length, inverted ? "true" : "inverted", delay, polarity);
      end else begin
        $display("FAIL scan chain %0d: %0d flops, pattern not seen at scan_out[%0d] in %0d shifts",
                 chain, length, chain, shifts);
      end
    end

    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL %0d", failures);
    end
    $finish;
  end

endmodule
