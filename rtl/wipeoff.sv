// Carrier wipe-off of one sample pair: each 4-bit sample is multiplied by the
// cosine and sine of its carrier phase index, divided by four with rounding to
// nearest (ties away from zero) and saturated to 6 bits. The products are
// registered in one stage, and summed, rounded and saturated in the next.
module wipeoff (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [63:0] sample_word,
  input  logic [1:0]  sample_select,
  input  logic        pair_valid,
  input  logic        pair_first,
  input  logic        pair_last,
  input  logic [3:0]  carrier_index0,
  input  logic [3:0]  carrier_index1,
  output logic        wiped_valid,
  output logic        wiped_first,
  output logic        wiped_last,
  output logic [5:0]  wiped_i0,
  output logic [5:0]  wiped_q0,
  output logic [5:0]  wiped_i1,
  output logic [5:0]  wiped_q1
);

  // Carrier cosine by phase index, the sine being the cosine four indices earlier
  function automatic logic signed [5:0] cosine(input logic [3:0] index);
    case (index)
      4'd0:    return 6'sd16;
      4'd1:    return 6'sd15;
      4'd2:    return 6'sd11;
      4'd3:    return 6'sd6;
      4'd4:    return 6'sd0;
      4'd5:    return -6'sd6;
      4'd6:    return -6'sd11;
      4'd7:    return -6'sd15;
      4'd8:    return -6'sd16;
      4'd9:    return -6'sd15;
      4'd10:   return -6'sd11;
      4'd11:   return -6'sd6;
      4'd12:   return 6'sd0;
      4'd13:   return 6'sd6;
      4'd14:   return 6'sd11;
      default: return 6'sd15;
    endcase
  endfunction

  // Divide by four, nearest, ties away from zero, then saturate to 6 bits
  function automatic logic [5:0] round_saturate(input logic signed [9:0] value);
    logic signed [9:0] adjusted;
    logic signed [9:0] rounded;
    adjusted = value + (value[9] ? 10'sd1 : 10'sd2);
    rounded = adjusted >>> 2;
    if (rounded > 10'sd31) begin
      return 6'd31;
    end else if (rounded < -10'sd32) begin
      return 6'h20;
    end else begin
      return rounded[5:0];
    end
  endfunction

  // Products of a sample with its carrier, {I*C, Q*S, Q*C, I*S} from the top
  function automatic logic [39:0] wipe(input logic [7:0] sample, input logic [3:0] index);
    logic signed [3:0] sample_i;
    logic signed [3:0] sample_q;
    logic signed [5:0] carrier_cos;
    logic signed [5:0] carrier_sin;
    logic signed [9:0] i_cos;
    logic signed [9:0] i_sin;
    logic signed [9:0] q_cos;
    logic signed [9:0] q_sin;
    sample_i = sample[3:0];
    sample_q = sample[7:4];
    carrier_cos = cosine(index);
    carrier_sin = cosine(index - 4'd4);
    i_cos = sample_i * carrier_cos;
    i_sin = sample_i * carrier_sin;
    q_cos = sample_q * carrier_cos;
    q_sin = sample_q * carrier_sin;
    return {i_cos, q_sin, q_cos, i_sin};
  endfunction

  logic        unit_rst_n;
  logic        pair_clk;
  logic        wiped_clk;
  logic        stage_valid;
  logic        stage_first;
  logic        stage_last;
  logic        product_valid;
  logic        product_first;
  logic        product_last;
  logic        product_clk;
  logic [15:0] sample_pair;
  logic [39:0] products0;
  logic [39:0] products1;

  // Local reset
  always_ff @(posedge clk) begin
    unit_rst_n <= rst_n;
  end

  // Valid bit and burst flags, one stage per register
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      stage_valid <= 1'b0;
      stage_first <= 1'b0;
      stage_last <= 1'b0;
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last <= 1'b0;
      wiped_valid <= 1'b0;
      wiped_first <= 1'b0;
      wiped_last <= 1'b0;
    end else begin
      stage_valid <= pair_valid;
      stage_first <= pair_first;
      stage_last <= pair_last;
      product_valid <= stage_valid;
      product_first <= stage_first;
      product_last <= stage_last;
      wiped_valid <= product_valid;
      wiped_first <= product_first;
      wiped_last <= product_last;
    end
  end

  // Sample pair, lane 0 the earlier sample
  clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (pair_valid || !unit_rst_n),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    sample_pair <= sample_word[16*sample_select +: 16];
  end

  // Wipe-off products
  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (stage_valid || !unit_rst_n),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    products0 <= wipe(sample_pair[7:0], carrier_index0);
    products1 <= wipe(sample_pair[15:8], carrier_index1);
  end

  // Sums, rounding and saturation
  clock_gate u_wiped_gate (
    .clk         (clk),
    .enable      (product_valid || !unit_rst_n),
    .test_enable (scan_en),
    .gated_clk   (wiped_clk)
  );

  always_ff @(posedge wiped_clk) begin
    wiped_i0 <= round_saturate(products0[39:30] + products0[29:20]);
    wiped_q0 <= round_saturate(products0[19:10] - products0[9:0]);
    wiped_i1 <= round_saturate(products1[39:30] + products1[29:20]);
    wiped_q1 <= round_saturate(products1[19:10] - products1[9:0]);
  end

endmodule
