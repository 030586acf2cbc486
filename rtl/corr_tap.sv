// One correlator tap: takes rotation k of each lane, adds the two lanes and
// accumulates into 20-bit I and Q, loading instead of adding on the first
// pair. A full tap (INDEX_BITS = 3) builds rotation k from the four products
// of the lane, I from product k mod 4, negated for k >= 4, and Q from product
// (k + 2) mod 4, negated when bits 2 and 1 of k differ. An axis tap
// (INDEX_BITS = 2) does the same with index k/2 over the two products 7I and
// 7Q, which is all a fine tap needs because its k is always even. Each
// negation is an inversion plus a carry into the lane adder, and the lane sum
// is registered so that the accumulate stage holds only the 20-bit add. The
// lane sum and the accumulators run on the array's two gated clocks.
module corr_tap #(
  parameter int INDEX_BITS = 3
) (
  input  logic                            lane_clk,
  input  logic                            tap_clk,
  input  logic                            first,
  input  logic [INDEX_BITS-1:0]           select0,
  input  logic [INDEX_BITS-1:0]           select1,
  input  logic [10*2**(INDEX_BITS-1)-1:0] products0,
  input  logic [10*2**(INDEX_BITS-1)-1:0] products1,
  output logic [19:0]                     sum_i,
  output logic [19:0]                     sum_q
);

  localparam int PRODUCTS = 2 ** (INDEX_BITS - 1);

  logic [INDEX_BITS-1:0]  select [2];
  logic [10*PRODUCTS-1:0] products [2];
  logic [INDEX_BITS-2:0]  index_i [2];
  logic [INDEX_BITS-2:0]  index_q [2];
  logic [9:0]             term_i [2];
  logic [9:0]             term_q [2];
  logic [1:0]             negate_i;
  logic [1:0]             negate_q;
  logic [10:0]            lane_total_i;
  logic [10:0]            lane_total_q;
  logic [10:0]            lane_sum_i;
  logic [10:0]            lane_sum_q;
  logic [19:0]            base_i;
  logic [19:0]            base_q;

  assign select[0] = select0;
  assign select[1] = select1;
  assign products[0] = products0;
  assign products[1] = products1;

  // Rotation terms, inverted where negated
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      index_i[lane] = select[lane][INDEX_BITS-2:0];
      index_q[lane] = index_i[lane] + (INDEX_BITS-1)'(PRODUCTS / 2);
      negate_i[lane] = select[lane][INDEX_BITS-1];
      negate_q[lane] = select[lane][INDEX_BITS-1] ^ select[lane][INDEX_BITS-2];
      term_i[lane] = products[lane][10*index_i[lane] +: 10] ^ {10{negate_i[lane]}};
      term_q[lane] = products[lane][10*index_q[lane] +: 10] ^ {10{negate_q[lane]}};
    end
  end

  // Lane sum
  assign lane_total_i = {term_i[0][9], term_i[0]} + {term_i[1][9], term_i[1]} + 11'(negate_i[0]) + 11'(negate_i[1]);
  assign lane_total_q = {term_q[0][9], term_q[0]} + {term_q[1][9], term_q[1]} + 11'(negate_q[0]) + 11'(negate_q[1]);

  always_ff @(posedge lane_clk) begin
    lane_sum_i <= lane_total_i;
    lane_sum_q <= lane_total_q;
  end

  // Accumulate with load
  assign base_i = first ? 20'd0 : sum_i;
  assign base_q = first ? 20'd0 : sum_q;

  always_ff @(posedge tap_clk) begin
    sum_i <= base_i + {{9{lane_sum_i[10]}}, lane_sum_i};
    sum_q <= base_q + {{9{lane_sum_q[10]}}, lane_sum_q};
  end

endmodule
