// Drain buffer between the tap array and the totals unit.
// We capture every burst sum of a channel in the cycle after its last
// accumulate, then hand the totals unit one word (two taps) at a time under
// valid and ready, followed by the phase snapshot after the last burst of an
// epoch. A new capture must not arrive before the previous burst has drained.
module drain_buffer #(
  parameter int FINE_TAPS = 40
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         burst_capture,
  input  logic [3:0]                   burst_channel,
  input  logic                         burst_first,
  input  logic                         burst_last,
  input  logic [(FINE_TAPS+4)*40-1:0]  burst_sums,
  input  logic [127:0]                 burst_snapshot,
  output logic                         drain_valid,
  input  logic                         drain_ready,
  output logic [3:0]                   drain_channel,
  output logic [4:0]                   drain_word,
  output logic                         drain_first,
  output logic                         drain_snapshot,
  output logic [127:0]                 drain_data,
  output logic                         drain_busy
);

  localparam int TAPS = FINE_TAPS + 4;
  localparam int TOTALS_WORDS = TAPS / 2;

  logic                            unit_rst_n;
  logic                            capture_clk;
  logic                            handover_clk;
  logic [TOTALS_WORDS-1:0][79:0]   sum_words;
  logic [127:0]                    snapshot;
  logic [3:0]                      channel;
  logic                            first;
  logic                            last;
  logic                            pending;
  logic [4:0]                      next_word;
  logic                            snapshot_next;
  logic                            final_word;
  logic                            advance;

  // Local reset
  always_ff @(posedge clk) begin
    unit_rst_n <= rst_n;
  end

  // Burst capture
  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (burst_capture || !unit_rst_n),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    sum_words <= burst_sums;
    snapshot <= burst_snapshot;
    channel <= burst_channel;
    first <= burst_first;
    last <= burst_last;
  end

  // Handover state
  assign drain_busy = pending || drain_valid;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      pending <= 1'b0;
    end else if (burst_capture) begin
      pending <= 1'b1;
    end else if (advance && final_word) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      drain_valid <= 1'b0;
    end else if (!drain_valid || drain_ready) begin
      drain_valid <= pending;
    end
  end

  // Word sequence: totals words, then the snapshot after a last burst
  assign snapshot_next = next_word == 5'(TOTALS_WORDS);
  assign final_word = snapshot_next || (next_word == 5'(TOTALS_WORDS - 1) && !last);
  assign advance = pending && (!drain_valid || drain_ready);

  clock_gate u_handover_gate (
    .clk         (clk),
    .enable      (burst_capture || drain_busy || !unit_rst_n),
    .test_enable (scan_en),
    .gated_clk   (handover_clk)
  );

  always_ff @(posedge handover_clk) begin
    if (!unit_rst_n || burst_capture) begin
      next_word <= '0;
    end else if (advance) begin
      next_word <= next_word + 5'd1;
    end
  end

  // Output word
  always_ff @(posedge handover_clk) begin
    if (advance) begin
      drain_channel <= channel;
      drain_word <= next_word;
      drain_first <= first;
      drain_snapshot <= snapshot_next;
      drain_data <= snapshot_next ? snapshot : {48'd0, sum_words[next_word]};
    end
  end

endmodule
