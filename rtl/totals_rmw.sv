// Read-add-write of the epoch totals.
// Each drained word reads its bank, adds four 20-bit burst sums into the
// 32-bit totals, and writes the result five cycles after the read. The add
// has a stage of its own, and its 33-bit sums are saturated on the way to the
// bank pin registers. Words are accepted only on every other cycle, so reads
// and writes always fall on opposite cycles of the single bank port. The first
// burst of an epoch and the phase snapshot skip the read and are written as
// they come.
module totals_rmw (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         write_buffer,
  input  logic         drain_valid,
  output logic         drain_ready,
  input  logic [3:0]   drain_channel,
  input  logic [4:0]   drain_word,
  input  logic         drain_first,
  input  logic         drain_snapshot,
  input  logic [127:0] drain_data,
  output logic [3:0]   update_enable,
  output logic         update_write,
  output logic [7:0]   update_address,
  output logic [127:0] update_data,
  input  logic [511:0] bank_read_data,
  output logic         totals_busy
);

  logic              unit_rst_n;
  logic              pipe_clk;
  logic [3:0][127:0] bank_words;
  logic              update_slot;
  logic              accept;
  logic [1:0]        accept_bank;
  logic              accept_add;

  // Pipeline: read request at accept, read data in stage 3, add in stage 5,
  // saturation and write in the cycle after
  logic [5:1]        stage_valid;
  logic [1:0]        stage1_bank;
  logic [1:0]        stage2_bank;
  logic [1:0]        stage3_bank;
  logic [7:0]        stage1_address;
  logic [7:0]        stage2_address;
  logic [7:0]        stage3_address;
  logic [7:0]        stage4_address;
  logic              stage1_add;
  logic              stage2_add;
  logic              stage1_snapshot;
  logic              stage2_snapshot;
  logic              stage3_snapshot;
  logic [3:0]        stage3_read;
  logic [127:0]      stage1_data;
  logic [127:0]      stage2_data;
  logic [127:0]      stage3_data;
  logic [127:0]      old_total;
  logic [127:0]      stage4_total;
  logic [3:0][19:0]  stage4_burst;
  logic [3:0]        stage4_enable;
  logic [3:0]        stage5_enable;
  logic [7:0]        stage5_address;
  logic [3:0][32:0]  next_sum;
  logic [3:0][32:0]  stage5_sum;

  // Local reset
  always_ff @(posedge clk) begin
    unit_rst_n <= rst_n;
  end

  // Port slot: reads on one phase, writes on the other
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      update_slot <= 1'b0;
    end else begin
      update_slot <= !update_slot;
    end
  end

  assign drain_ready = update_slot;
  assign accept = drain_valid && update_slot;
  assign accept_bank = {write_buffer, drain_channel[3]};
  assign accept_add = !drain_first && !drain_snapshot;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[4:1], accept};
    end
  end

  assign totals_busy = |stage_valid;

  // Bank port requests
  always_comb begin
    update_enable = stage5_enable;
    if (accept && accept_add) begin
      update_enable[accept_bank] = 1'b1;
    end
  end

  assign update_write = stage_valid[5];
  assign update_address = stage_valid[5] ? stage5_address : {drain_channel[2:0], drain_word};

  // Saturation of the sums to 32 bits
  for (genvar field = 0; field < 4; field++) begin : g_saturate
    logic [32:0] sum;

    assign sum = stage5_sum[field];
    assign update_data[32*field +: 32] = sum[32] == sum[31] ? sum[31:0] : {sum[32], {31{!sum[32]}}};
  end

  // Datapath registers
  clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (drain_valid || totals_busy || !unit_rst_n),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  always_ff @(posedge pipe_clk) begin
    stage1_bank <= accept_bank;
    stage1_address <= {drain_channel[2:0], drain_word};
    stage1_add <= accept_add;
    stage1_snapshot <= drain_snapshot;
    stage1_data <= drain_data;

    stage2_bank <= stage1_bank;
    stage2_address <= stage1_address;
    stage2_add <= stage1_add;
    stage2_snapshot <= stage1_snapshot;
    stage2_data <= stage1_data;

    stage3_bank <= stage2_bank;
    stage3_address <= stage2_address;
    stage3_read <= stage2_add ? 4'b0001 << stage2_bank : 4'b0000;
    stage3_snapshot <= stage2_snapshot;
    stage3_data <= stage2_data;
  end

  // Stage 4: operands
  // The old total is the bank word for an add, the snapshot itself for the
  // snapshot (with a zero burst sum), and zero for a first burst.
  assign bank_words = bank_read_data;

  always_comb begin
    old_total = stage3_snapshot ? stage3_data : 128'd0;
    for (int bank = 0; bank < 4; bank++) begin
      if (stage3_read[bank]) begin
        old_total = old_total | bank_words[bank];
      end
    end
  end

  always_ff @(posedge pipe_clk) begin
    stage4_address <= stage3_address;
    stage4_total <= old_total;
    stage4_burst <= stage3_snapshot ? 80'd0 : stage3_data[79:0];
    stage4_enable <= 4'b0001 << stage3_bank;
  end

  // Stage 5: add
  for (genvar field = 0; field < 4; field++) begin : g_add
    logic signed [31:0] old_value;
    logic signed [19:0] burst_value;

    assign old_value = stage4_total[32*field +: 32];
    assign burst_value = stage4_burst[field];
    assign next_sum[field] = 33'(old_value) + 33'(burst_value);
  end

  always_ff @(posedge pipe_clk) begin
    if (!unit_rst_n) begin
      stage5_enable <= '0;
    end else begin
      stage5_enable <= stage_valid[4] ? stage4_enable : 4'b0000;
    end
  end

  always_ff @(posedge pipe_clk) begin
    stage5_address <= stage4_address;
    stage5_sum <= next_sum;
  end

endmodule
