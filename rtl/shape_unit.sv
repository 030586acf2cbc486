// Shape metric of one reported channel from its fine-tap totals.
// Each totals word carries two taps, which we take one per cycle: shift and
// saturate to 16 bits, square, form the tap power, weight it by the reference
// lobe, and accumulate the weighted sum and the plain sum of powers. Words
// must arrive at least two cycles apart, as the readout issues them.
module shape_unit #(
  parameter int FINE_TAPS = 40
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   word_valid,
  input  logic [127:0]           word_data,
  input  logic                   word_first,
  input  logic                   word_last,
  input  logic [FINE_TAPS*8-1:0] ro_weights,
  input  logic [4:0]             ro_shift,
  output logic                   shape_done,
  output logic [31:0]            shape_metric,
  output logic [31:0]            shape_total
);

  logic                                unit_rst_n;
  logic                                shape_clk;
  logic                                shape_busy;
  logic [FINE_TAPS-1:0][7:0]           weight_table;
  logic [127:0]                        word;
  logic                                word_starts_channel;
  logic                                word_ends_channel;
  logic                                low_pending;
  logic                                high_pending;
  logic [5:0]                          tap;
  logic [63:0]                         tap_total;
  logic signed [15:0]                  scaled_i;
  logic signed [15:0]                  scaled_q;

  // Stage valid bits and datapath registers, numbered by stage
  logic [4:1]                          stage_valid;
  logic [4:1]                          stage_first;
  logic [4:1]                          stage_last;
  logic [5:0]                          stage1_tap;
  logic signed [15:0]                  stage1_i;
  logic signed [15:0]                  stage1_q;
  logic [1:0][31:0]                    stage2_square_i;
  logic [1:0][31:0]                    stage2_square_q;
  logic signed [7:0]                   stage2_weight;
  logic [15:0]                         stage3_power;
  logic signed [7:0]                   stage3_weight;
  logic [15:0]                         stage4_power;
  logic [1:0][31:0]                    stage4_product;
  logic [2:0][31:0]                    square_rows;
  logic [1:0][31:0]                    square_words;
  logic [16:0]                         power_sum;
  logic [31:0]                         metric_base;
  logic [1:0][31:0]                    metric_words;
  logic [31:0]                         total_base;

  // Local reset
  always_ff @(posedge clk) begin
    unit_rst_n <= rst_n;
  end

  assign shape_busy = word_valid || low_pending || high_pending || |stage_valid;

  clock_gate u_shape_gate (
    .clk         (clk),
    .enable      (shape_busy || !unit_rst_n),
    .test_enable (scan_en),
    .gated_clk   (shape_clk)
  );

  // Word capture, then one tap per cycle
  always_ff @(posedge shape_clk) begin
    if (word_valid) begin
      word <= word_data;
      word_starts_channel <= word_first;
      word_ends_channel <= word_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      low_pending <= 1'b0;
      high_pending <= 1'b0;
    end else begin
      low_pending <= word_valid;
      high_pending <= low_pending;
    end
  end

  always_ff @(posedge shape_clk) begin
    if (low_pending && word_starts_channel) begin
      tap <= 6'd1;
    end else if (low_pending || high_pending) begin
      tap <= tap + 6'd1;
    end
  end

  // Stage 1: shift and saturate
  assign tap_total = high_pending ? word[127:64] : word[63:0];

  function automatic logic signed [15:0] scale(input logic signed [31:0] total, input logic [4:0] shift);
    logic signed [31:0] shifted;

    shifted = total >>> shift;
    if (shifted > 32'sd32767) begin
      return 16'sh7FFF;
    end else if (shifted < -32'sd32768) begin
      return 16'sh8000;
    end else begin
      return shifted[15:0];
    end
  endfunction

  assign scaled_i = scale(tap_total[63:32], ro_shift);
  assign scaled_q = scale(tap_total[31:0], ro_shift);

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      stage_valid <= '0;
      shape_done <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[3:1], low_pending || high_pending};
      shape_done <= stage_valid[4] && stage_last[4];
    end
  end

  always_ff @(posedge shape_clk) begin
    stage_first <= {stage_first[3:1], low_pending && word_starts_channel};
    stage_last <= {stage_last[3:1], high_pending && word_ends_channel};
    stage1_tap <= low_pending && word_starts_channel ? 6'd0 : tap;
    stage1_i <= scaled_i;
    stage1_q <= scaled_q;
  end

  // Stage 2: squares in carry-save form, and weight
  // Products are summed as rows in a carry-save tree and leave it as a sum and
  // a carry word, which the next stage adds.
  function automatic logic [1:0][31:0] compress(input logic [31:0] a, input logic [31:0] b,
                                                input logic [31:0] c);
    return {(a & b | a & c | b & c) << 1, a ^ b ^ c};
  endfunction

  function automatic logic [1:0][31:0] reduce(input logic [8:0][31:0] rows, input int count);
    logic [8:0][31:0] level;
    int               remaining;
    int               groups;

    level = rows;
    remaining = count;
    while (remaining > 2) begin
      groups = remaining / 3;
      for (int group = 0; group < groups; group++) begin
        {level[2 * group + 1], level[2 * group]} = compress(level[3 * group], level[3 * group + 1], level[3 * group + 2]);
      end
      for (int row = 3 * groups; row < remaining; row++) begin
        level[row - groups] = level[row];
      end
      remaining = remaining - groups;
    end
    return {level[1], level[0]};
  endfunction

  // The squarer takes only the upper triangle of partial products. A negative
  // value is squared as its ones' complement c, using (c + 1)^2 = c^2 + 2c + 1,
  // so no negation sits in front. Row i covers bits 2i to i + 15, so rows i and
  // i + 9 never overlap and share a word, as do row 8 and the correction row.
  // That leaves nine rows and four adder levels.
  function automatic logic [1:0][31:0] square(input logic signed [15:0] value);
    logic [14:0]      folded;
    logic [8:0][31:0] rows;

    folded = value[14:0] ^ {15{value[15]}};
    rows = '0;
    for (int row = 0; row < 15; row++) begin
      if (folded[row]) begin
        rows[row % 9] = rows[row % 9] | (32'd1 << (2 * row)) | ((32'(folded) >> (row + 1)) << (2 * row + 2));
      end
    end
    if (value[15]) begin
      rows[8] = rows[8] | {16'd0, folded, 1'b1};
    end
    return reduce(rows, 9);
  endfunction

  assign weight_table = ro_weights;

  always_ff @(posedge shape_clk) begin
    stage2_square_i <= square(stage1_i);
    stage2_square_q <= square(stage1_q);
    stage2_weight <= weight_table[stage1_tap];
  end

  // Stage 3: tap power
  assign square_rows = {compress(stage2_square_i[0], stage2_square_i[1], stage2_square_q[0]),
                        stage2_square_q[1]};
  assign square_words = compress(square_rows[0], square_rows[1], square_rows[2]);
  assign power_sum = 17'((square_words[0] + square_words[1]) >> 15);

  always_ff @(posedge shape_clk) begin
    stage3_power <= power_sum[16] ? 16'hFFFF : power_sum[15:0];
    stage3_weight <= stage2_weight;
  end

  // Stage 4: weighted power in carry-save form
  // The weight is signed, so its top bit weighs -128. That row is added as its
  // ones' complement, and the +1 goes into the free bit 0 of row 1.
  function automatic logic [1:0][31:0] weigh(input logic signed [7:0] weight, input logic [15:0] power);
    logic [8:0][31:0] rows;

    rows = '0;
    for (int row = 0; row < 7; row++) begin
      rows[row] = weight[row] ? 32'(power) << row : 32'd0;
    end
    rows[7] = weight[7] ? ~(32'(power) << 7) : 32'd0;
    rows[1][0] = weight[7];
    return reduce(rows, 8);
  endfunction

  always_ff @(posedge shape_clk) begin
    stage4_power <= stage3_power;
    stage4_product <= weigh(stage3_weight, stage3_power);
  end

  // Stage 5: sums over the channel
  // The sums stay valid until the next channel's first tap reaches this stage,
  // which is well after the readout has taken them for the shape beat.
  assign metric_base = stage_first[4] ? 32'd0 : shape_metric;
  assign metric_words = compress(metric_base, stage4_product[0], stage4_product[1]);
  assign total_base = stage_first[4] ? 32'd0 : shape_total;

  always_ff @(posedge shape_clk) begin
    if (stage_valid[4]) begin
      shape_metric <= metric_words[0] + metric_words[1];
      shape_total <= total_base + {16'd0, stage4_power};
    end
  end

endmodule
