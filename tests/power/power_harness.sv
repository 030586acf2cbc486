// Testbench wrapper for the gate-level power runs, with the VCD dump
`timescale 1ps/1ps
module power_harness;

  kirkbean_corr_tb tb ();

  // Power window
  // It opens with sample 256 at the top's port, which is the first sample of block 1, and
  // closes 7,680 cycles later, after three whole block periods. Configuration and the
  // first block, which has no burst yet, stay outside.
  int unsigned window_sample = 256;
  int unsigned window_cycles = 7680;
  string dump_file;
  int unsigned samples = 0;
  int unsigned cycles = 0;
  logic window_open = 1'b0;
  logic window_done = 1'b0;

  initial begin
    void'($value$plusargs("power_sample=%d", window_sample));
    void'($value$plusargs("power_cycles=%d", window_cycles));
    if (!$value$plusargs("power_vcd=%s", dump_file)) begin
      $fatal(1, "POWER no +power_vcd given");
    end
  end

  always @(posedge tb.dut.clk) begin
    if (tb.dut.smp_valid) begin
      samples <= samples + 1;
    end
    if (!window_open && !window_done && tb.dut.smp_valid && samples == window_sample) begin
      $dumpfile(dump_file);
      $dumpvars(0, tb.dut);
      window_open <= 1'b1;
      cycles <= 1;
      $display("POWER window_start_ps %0d", $time);
    end
    if (window_open) begin
      cycles <= cycles + 1;
      if (cycles == window_cycles) begin
        $dumpoff;
        window_open <= 1'b0;
        window_done <= 1'b1;
        $display("POWER window_end_ps %0d", $time);
      end
    end
  end

  final begin
    if (!window_done) begin
      $display("POWER window not closed: %0d samples, %0d cycles in the window", samples, cycles);
    end
  end

endmodule
