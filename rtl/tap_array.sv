// Fine taps and sideband correlators with their rotation select line. The
// select line holds k/2 for the fine rotation index k of every delay line
// entry, which is always even, and shifts by two entries a pair, and before a
// burst it is loaded from the channel's stored history. Fine tap j takes entry
// j for lane 1 and entry j+1 for lane 0, and the four sideband taps take their
// own full indices, loaded a pair at a time. Each tap registers its lane sum in
// the cycle after the select line shifts and accumulates it in the cycle after
// that.
module tap_array #(
  parameter int FINE_TAPS = 40
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [159:0]                  broadcast,
  input  logic                          accumulate_ahead,
  input  logic                          accumulate_first,
  input  logic                          index_valid,
  input  logic [3:0]                    line_index,
  input  logic [23:0]                   sideband_index,
  input  logic                          history_load_low,
  input  logic                          history_load_high,
  input  logic [FINE_TAPS*2-1:0]        history_index,
  output logic [(FINE_TAPS+4)*40-1:0]   burst_sums
);

  localparam int TAPS = FINE_TAPS + 4;

  logic       unit_rst_n;
  logic       lane_valid;
  logic       accumulate_enable;
  logic       lane_clk;
  logic       tap_clk;
  logic       select_clk;
  logic [1:0] select_line [FINE_TAPS+1];
  logic [2:0] sideband_select [8];

  // Local reset
  always_ff @(posedge clk) begin
    unit_rst_n <= rst_n;
  end

  // Lane sums follow the select line by one cycle
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= index_valid;
    end
  end

  // Accumulator gate enable
  // A copy of the rotator's accumulate valid, registered here so that it sits beside the gate.
  // The gate's clock pin is ahead of the array's tree, so a long enable wire would not fit.
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      accumulate_enable <= 1'b0;
    end else begin
      accumulate_enable <= accumulate_ahead;
    end
  end

  // Select line
  clock_gate u_select_gate (
    .clk         (clk),
    .enable      (index_valid || history_load_low || history_load_high || !unit_rst_n),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    if (history_load_low) begin
      for (int e = 0; e < 16; e++) begin
        select_line[e] <= history_index[2*e +: 2];
      end
    end

    if (history_load_high) begin
      for (int e = 16; e < FINE_TAPS; e++) begin
        select_line[e] <= history_index[2*e +: 2];
      end
    end

    if (index_valid) begin
      select_line[0] <= line_index[1:0];
      select_line[1] <= line_index[3:2];
      for (int e = 2; e <= FINE_TAPS; e++) begin
        select_line[e] <= select_line[e-2];
      end
      for (int s = 0; s < 8; s++) begin
        sideband_select[s] <= sideband_index[3*s +: 3];
      end
    end
  end

  // Lane sum and accumulator clocks
  // Every tap registers its lane sum and accumulates in the same cycles, so one gate for each
  // serves the whole array, and the full-rate clock ends at these two gates.
  clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (lane_valid || !unit_rst_n),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  clock_gate u_tap_gate (
    .clk         (clk),
    .enable      (accumulate_enable || !unit_rst_n),
    .test_enable (scan_en),
    .gated_clk   (tap_clk)
  );

  // Taps, fine halves on broadcast copies 0 and 1, sidebands on copy 2
  for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
    localparam int INDEX_BITS = (tap < FINE_TAPS) ? 2 : 3;
    localparam int LANE_BITS = 10 * 2 ** (INDEX_BITS - 1);
    localparam int OFFSET = (tap < FINE_TAPS / 2) ? 0 : (tap < FINE_TAPS) ? 40 : 80;

    logic [INDEX_BITS-1:0] select0;
    logic [INDEX_BITS-1:0] select1;

    if (tap < FINE_TAPS) begin : g_fine
      assign select0 = select_line[tap+1];
      assign select1 = select_line[tap];
    end else begin : g_sideband
      assign select0 = sideband_select[2*(tap-FINE_TAPS)];
      assign select1 = sideband_select[2*(tap-FINE_TAPS)+1];
    end

    corr_tap #(.INDEX_BITS (INDEX_BITS)) u_tap (
      .lane_clk   (lane_clk),
      .tap_clk    (tap_clk),
      .first      (accumulate_first),
      .select0    (select0),
      .select1    (select1),
      .products0  (broadcast[OFFSET +: LANE_BITS]),
      .products1  (broadcast[OFFSET + LANE_BITS +: LANE_BITS]),
      .sum_i      (burst_sums[40*tap + 20 +: 20]),
      .sum_q      (burst_sums[40*tap +: 20])
    );
  end

endmodule
