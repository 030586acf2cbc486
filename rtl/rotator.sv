// Rotation products of the wiped sample pair. The eight rotations on the
// points (7,0) and (5,5) and their multiples of 90 degrees use only four
// magnitudes a lane, 7I, 5(I+Q), 7Q and 5(Q-I), so we register those four and
// leave the choice and the sign to each tap. The fine taps only ever use the
// rotations on the axes, so the two broadcast copies that feed the halves of
// the fine array hold just 7I and 7Q, and a third copy with all four products
// feeds the sideband correlators. The burst flags follow them as the tap
// controls, one stage behind the broadcast because each tap registers its
// lane sum first.
module rotator (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         wiped_valid,
  input  logic         wiped_first,
  input  logic         wiped_last,
  input  logic [5:0]   wiped_i0,
  input  logic [5:0]   wiped_q0,
  input  logic [5:0]   wiped_i1,
  input  logic [5:0]   wiped_q1,
  output logic         accumulate_valid,
  output logic         accumulate_ahead,
  output logic         accumulate_first,
  output logic         accumulate_last,
  output logic [159:0] broadcast
);

  localparam int FINE_COPIES = 2;

  logic              unit_rst_n;
  logic              product_clk;
  logic              product_valid;
  logic              product_first;
  logic              product_last;
  logic              broadcast_valid;
  logic              broadcast_first;
  logic              broadcast_last;
  logic              sideband_clk;
  logic signed [5:0] wiped_i [2];
  logic signed [5:0] wiped_q [2];
  logic [79:0]       products;
  logic [79:0]       sideband_register;

  // Local reset
  always_ff @(posedge clk) begin
    unit_rst_n <= rst_n;
  end

  // Burst flags
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_last <= 1'b0;
      broadcast_valid <= 1'b0;
      broadcast_first <= 1'b0;
      broadcast_last <= 1'b0;
      accumulate_valid <= 1'b0;
      accumulate_first <= 1'b0;
      accumulate_last <= 1'b0;
    end else begin
      product_valid <= wiped_valid;
      product_first <= wiped_first;
      product_last <= wiped_last;
      broadcast_valid <= product_valid;
      broadcast_first <= product_first;
      broadcast_last <= product_last;
      accumulate_valid <= broadcast_valid;
      accumulate_first <= broadcast_first;
      accumulate_last <= broadcast_last;
    end
  end

  // Products of lane l at 40l: 7I, 5(I+Q), 7Q, 5(Q-I) from the low end
  assign wiped_i[0] = wiped_i0;
  assign wiped_q[0] = wiped_q0;
  assign wiped_i[1] = wiped_i1;
  assign wiped_q[1] = wiped_q1;

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (wiped_valid || !unit_rst_n),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      products[40*lane +: 10] <= 10'(wiped_i[lane]) * 10'sd7;
      products[40*lane + 10 +: 10] <= (10'(wiped_i[lane]) + 10'(wiped_q[lane])) * 10'sd5;
      products[40*lane + 20 +: 10] <= 10'(wiped_q[lane]) * 10'sd7;
      products[40*lane + 30 +: 10] <= (10'(wiped_q[lane]) - 10'(wiped_i[lane])) * 10'sd5;
    end
  end

  // Fine array copies, 7I and 7Q of lane l at 20l
  for (genvar copy = 0; copy < FINE_COPIES; copy++) begin : g_copy
    logic        broadcast_clk;
    logic [39:0] copy_register;

    clock_gate u_broadcast_gate (
      .clk         (clk),
      .enable      (product_valid || !unit_rst_n),
      .test_enable (scan_en),
      .gated_clk   (broadcast_clk)
    );

    always_ff @(posedge broadcast_clk) begin
      for (int lane = 0; lane < 2; lane++) begin
        copy_register[20*lane +: 10] <= products[40*lane +: 10];
        copy_register[20*lane + 10 +: 10] <= products[40*lane + 20 +: 10];
      end
    end

    assign broadcast[40*copy +: 40] = copy_register;
  end

  // Sideband copy, all four products
  clock_gate u_sideband_gate (
    .clk         (clk),
    .enable      (product_valid || !unit_rst_n),
    .test_enable (scan_en),
    .gated_clk   (sideband_clk)
  );

  always_ff @(posedge sideband_clk) begin
    sideband_register <= products;
  end

  assign broadcast[159:80] = sideband_register;

  // The tap array registers its accumulator gate's enable from this, beside the gate
  assign accumulate_ahead = broadcast_valid;

endmodule
