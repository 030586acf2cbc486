// Four-state reset check of the RTL, control outputs known from reset on
`timescale 1ns/1ps
module xcheck_tb;

  localparam int ResetRingCycles = 6;
  localparam int RunCycles = 8000;
  localparam logic [3:0] NodeId = 4'd5;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         ring_rst_n = 1'b1;
  logic         smp_valid = 1'b0;
  logic [3:0]   smp_i = '0;
  logic [3:0]   smp_q = '0;
  logic         ring_in_valid = 1'b0;
  logic         ring_in_first = 1'b0;
  logic [31:0]  ring_in_data = '0;
  wire  [127:0] axis_tdata;
  wire          axis_tvalid;
  wire          axis_tlast;
  wire          epoch_irq;
  wire          ring_out_valid;
  wire          ring_out_first;
  wire  [31:0]  ring_out_data;
  wire  [16:0]  scan_out;

  kirkbean_corr dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .smp_valid      (smp_valid),
    .smp_i          (smp_i),
    .smp_q          (smp_q),
    .axis_tdata     (axis_tdata),
    .axis_tvalid    (axis_tvalid),
    .axis_tlast     (axis_tlast),
    .axis_tready    (1'b1),
    .epoch_irq      (epoch_irq),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_node_id   (NodeId),
    .ring_in_valid  (ring_in_valid),
    .ring_in_first  (ring_in_first),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_first (ring_out_first),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (17'd0),
    .scan_out       (scan_out)
  );

  // Clocks, 978 ps for the core period of 977.5 ps and an offset ring clock
  always #0.489 clk = ~clk;
  initial begin
    #1.3;
    forever #5 ring_clk = ~ring_clk;
  end

  // Edges since each reset pin fell
  bit core_counting = 1'b0;
  bit ring_counting = 1'b0;
  int core_edges = 0;
  int ring_edges = 0;
  always @(posedge clk) if (core_counting) core_edges <= core_edges + 1;
  always @(posedge ring_clk) if (ring_counting) ring_edges <= ring_edges + 1;

  // The reduction XOR is used because Icarus reports some concatenations of known nets as
  // unknown in $isunknown.
  function automatic bit unknown(input logic [127:0] value);
    return (^value) === 1'bx;
  endfunction

  // Samples, one every tenth cycle
  int sample_count = 0;
  logic [7:0] sample_lfsr = 8'h5a;
  always @(posedge clk) begin
    sample_count <= sample_count == 9 ? 0 : sample_count + 1;
    smp_valid <= sample_count == 9;
    sample_lfsr <= {sample_lfsr[6:0], sample_lfsr[7] ^ sample_lfsr[5] ^ sample_lfsr[4] ^ sample_lfsr[3]};
    {smp_q, smp_i} <= sample_lfsr;
  end

  // Checks
  // Outputs are sampled at the falling edge, from the second rising edge after each reset pin
  // falls, where they must already hold their reset values, to the end of the run.
  int unknown_core = 0;
  int unknown_ring = 0;
  int reset_value_errors = 0;
  int tdata_unknown = 0;
  int tdata_beats = 0;
  int ring_data_unknown = 0;
  int ring_words = 0;
  int irq_cycles = 0;
  int core_checked = 0;
  int ring_checked = 0;

  always @(negedge clk) begin
    if (core_edges >= 2) begin
      core_checked++;
      if (unknown({axis_tvalid, axis_tlast, epoch_irq, scan_out})) begin
        if (unknown_core < 5) begin
          $display("FAIL core output unknown at %t, core edge %0d: axis_tvalid %b axis_tlast %b epoch_irq %b scan_out %b",
                   $realtime, core_edges, axis_tvalid, axis_tlast, epoch_irq, scan_out);
        end
        unknown_core++;
      end
      if (!rst_n && (axis_tvalid !== 1'b0 || axis_tlast !== 1'b0 || epoch_irq !== 1'b0)) begin
        reset_value_errors++;
      end
      if (axis_tvalid === 1'b1) begin
        tdata_beats++;
        tdata_unknown += unknown(axis_tdata);
      end
      irq_cycles += epoch_irq === 1'b1;
      if (scan_out !== '0) begin
        $display("FAIL scan_out %b at %t with scan_mode low", scan_out, $realtime);
        unknown_core++;
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_edges >= 2) begin
      ring_checked++;
      if (unknown({ring_out_valid, ring_out_first})) begin
        if (unknown_ring < 5) begin
          $display("FAIL ring output unknown at %t, ring edge %0d: ring_out_valid %b ring_out_first %b",
                   $realtime, ring_edges, ring_out_valid, ring_out_first);
        end
        unknown_ring++;
      end
      if (!ring_rst_n && ring_out_valid !== 1'b0) begin
        reset_value_errors++;
      end
      if (ring_out_valid === 1'b1) begin
        ring_words++;
        ring_data_unknown += unknown(ring_out_data);
      end
    end
  end

  function automatic int unknown_bits(input logic [127:0] value);
    int count = 0;
    for (int index = 0; index < 128; index++) begin
      count += value[index] !== 1'b0 && value[index] !== 1'b1;
    end
    return count;
  endfunction

  // Ring frames
  task automatic ring_word(input logic first, input logic [31:0] data);
    @(negedge ring_clk);
    ring_in_valid <= 1'b1;
    ring_in_first <= first;
    ring_in_data <= data;
    @(negedge ring_clk);
    ring_in_valid <= 1'b0;
    ring_in_first <= 1'b0;
    ring_in_data <= '0;
  endtask

  task automatic ring_read(input logic [3:0] node, input logic [11:0] address);
    ring_word(1'b1, {node, 1'b0, 15'd0, address});
    ring_word(1'b0, 32'd0);
  endtask

  task automatic ring_write(input logic [11:0] address, input logic [31:0] data);
    ring_word(1'b1, {NodeId, 1'b1, 15'd0, address});
    ring_word(1'b0, data);
  endtask

  initial begin
    int release_core;
    int release_ring;

    // Both resets low with the clocks running, from registers unknown
    $timeformat(-9, 3, " ns", 0);
    #3;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_counting = 1'b1;
    ring_counting = 1'b1;
    repeat (ResetRingCycles) @(posedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;
    release_core = core_edges;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    release_ring = ring_edges;
    $display("XCHECK reset held for %0d core and %0d ring edges", release_core, release_ring);

    // Reads of ID and STATUS, one frame for another node, then epochs of one block with no
    // channel enabled, so that header-only packets and epoch_irq follow
    repeat (40) @(posedge ring_clk);
    for (int frame = 0; frame < 6; frame++) begin
      ring_read(frame == 3 ? NodeId + 4'd1 : NodeId, frame % 2 ? 12'h001 : 12'h000);
      repeat (10) @(posedge ring_clk);
    end
    ring_write(12'h005, 32'h0001_0001);
    ring_write(12'h002, 32'h0000_0001);
    wait (core_edges >= release_core + RunCycles);
    @(negedge clk);

    $display("XCHECK control outputs checked at %0d core and %0d ring cycles, from the second edge after each reset pin fell",
             core_checked, ring_checked);
    $display("XCHECK %0d core and %0d ring cycles after release, %0d samples, %0d ring words out, %0d stream beats, %0d cycles with epoch_irq",
             core_edges - release_core, ring_edges - release_ring, (core_edges - release_core) / 10,
             ring_words, tdata_beats, irq_cycles);
    $display("DATA axis_tdata: %0d of %0d valid beats with unknown bits, %0d bits unknown at the end",
             tdata_unknown, tdata_beats, unknown_bits(axis_tdata));
    $display("DATA ring_out_data: %0d of %0d valid words with unknown bits, %0d bits unknown at the end",
             ring_data_unknown, ring_words, unknown_bits(ring_out_data));
    if (reset_value_errors == 0) begin
      $display("PASS reset values: axis_tvalid, axis_tlast, epoch_irq and ring_out_valid 0 in reset");
    end else begin
      $display("FAIL reset values: %0d samples in reset with a valid or epoch_irq not 0", reset_value_errors);
    end
    if (unknown_core == 0 && unknown_ring == 0) begin
      $display("PASS control outputs known: axis_tvalid, axis_tlast, epoch_irq, scan_out, ring_out_valid, ring_out_first");
    end else begin
      $display("FAIL control outputs unknown: %0d core and %0d ring samples", unknown_core, unknown_ring);
    end
    $display("XCHECK %s", unknown_core == 0 && unknown_ring == 0 && reset_value_errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
