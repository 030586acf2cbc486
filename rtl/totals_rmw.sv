// Read-add-write of the epoch totals.
// Each drained word reads its bank, adds four 20-bit burst sums into the
// 32-bit totals with saturation, and writes the result five cycles after the
// read. Words are accepted only on every other cycle, so reads and writes
// always fall on opposite cycles of the single bank port. The first burst of
// an epoch and the phase snapshot skip the read and are written as they come.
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

  // Pipeline: read request at accept, read data in stage 3, add in stage 5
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
  logic              stage3_add;
  logic              stage4_add;
  logic              stage1_snapshot;
  logic              stage2_snapshot;
  logic              stage3_snapshot;
  logic              stage4_snapshot;
  logic [127:0]      stage1_data;
  logic [127:0]      stage2_data;
  logic [127:0]      stage3_data;
  logic [127:0]      stage4_data;
  logic [127:0]      stage4_total;
  logic [3:0]        stage4_enable;
  logic [3:0]        stage5_enable;
  logic [7:0]        stage5_address;
  logic [127:0]      stage5_total;
  logic [127:0]      next_total;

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
  assign update_data = stage5_total;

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
    stage3_add <= stage2_add;
    stage3_snapshot <= stage2_snapshot;
    stage3_data <= stage2_data;
  end

  // Stage 4: old totals from the bank
  assign bank_words = bank_read_data;

  always_ff @(posedge pipe_clk) begin
    stage4_address <= stage3_address;
    stage4_add <= stage3_add;
    stage4_snapshot <= stage3_snapshot;
    stage4_data <= stage3_data;
    stage4_total <= bank_words[stage3_bank];
    stage4_enable <= 4'b0001 << stage3_bank;
  end

  // Stage 5: saturating add, or load
  for (genvar field = 0; field < 4; field++) begin : g_field
    logic signed [31:0] old_value;
    logic signed [19:0] burst_value;
    logic signed [32:0] sum;
    logic [31:0]        saturated;

    assign old_value = stage4_add ? stage4_total[32*field +: 32] : 32'sd0;
    assign burst_value = stage4_data[20*field +: 20];
    assign sum = 33'(old_value) + 33'(burst_value);
    assign saturated = sum[32] == sum[31] ? sum[31:0] : {sum[32], {31{!sum[32]}}};
    assign next_total[32*field +: 32] = stage4_snapshot ? stage4_data[32*field +: 32] : saturated;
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
    stage5_total <= next_total;
  end

endmodule
