// Replica generator: carrier, subcarrier and code NCOs of one channel, its
// E5a-Q and E5b-Q code registers with secondary codes, and the replica delay
// line. The channel is loaded from its four state words in four cycles, then
// produces two samples a cycle: the carrier phase index for the wipe-off and a
// replica entry per sample, from which the fine and sideband rotation indices
// are derived three cycles later. The code phase runs one pair ahead so that the
// chip registers step from registered carries, and it holds at the last pair
// so that the stored state is the one after sample 255.
module replica_gen #(
  parameter int FINE_TAPS = 40
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [255:0]           read_data,
  input  logic                   load_rates,
  input  logic                   load_state,
  input  logic                   load_history,
  input  logic                   load_codes,
  input  logic                   pair_valid,
  input  logic                   pair_last,
  output logic [3:0]             carrier_index0,
  output logic [3:0]             carrier_index1,
  output logic                   index_valid,
  output logic [3:0]             line_index,
  output logic [23:0]            sideband_index,
  output logic [FINE_TAPS*2-1:0] history_index,
  output logic [255:0]           store_word1,
  output logic [255:0]           store_word2,
  output logic [127:0]           snapshot
);

  localparam int CENTRE = FINE_TAPS / 2;
  localparam int SPACING_LIMIT = CENTRE - 1;
  localparam int HIGH_ENTRIES = FINE_TAPS - 16;
  localparam logic [13:0] LAST_CHIP = 14'd10229;
  localparam logic [6:0] LAST_SECONDARY = 7'd99;

  // Feedback taps of the code polynomials (octal), stage i at bit i-1
  localparam logic [13:0] E5A_REGISTER1 = 14'(15'o40503 >> 1);
  localparam logic [13:0] E5A_REGISTER2 = 14'(15'o50661 >> 1);
  localparam logic [13:0] E5B_REGISTER1 = 14'(15'o64021 >> 1);
  localparam logic [13:0] E5B_REGISTER2 = 14'(15'o43143 >> 1);

  // One shift of a 14-stage register, bit i-1 holding stage i
  function automatic logic [13:0] lfsr_step(input logic [13:0] value, input logic [13:0] feedback_taps);
    return {value[12:0], ^(value & feedback_taps)};
  endfunction

  // Fine rotation index of a replica entry {octant, b, a}
  function automatic logic [2:0] fine_index(input logic [4:0] entry);
    logic [2:0] index_a;
    index_a = 3'd2 + {entry[0], 2'b00} - entry[4:2];
    if (!entry[2]) begin
      return index_a;
    end else if (entry[0] ^ entry[1] ^ entry[3]) begin
      return index_a - 3'd1;
    end else begin
      return index_a + 3'd1;
    end
  endfunction

  // The fine index is always even, because the two pilot phasors add up on an axis, so the
  // taps take only its upper two bits
  function automatic logic [1:0] fine_axis(input logic [4:0] entry);
    return 2'(fine_index(entry) >> 1);
  endfunction

  function automatic logic [6:0] secondary_step(input logic [6:0] index);
    return (index == LAST_SECONDARY) ? 7'd0 : index + 7'd1;
  endfunction

  logic                 unit_rst_n;
  logic                 rate_clk;
  logic                 state_clk;
  logic                 code_clk;
  logic                 output_clk;
  logic                 stage_a_clk;
  logic                 stage_b_clk;
  logic                 stage_c_clk;

  // Channel constants from word 4c
  logic [31:0]          carrier_rate;
  logic [31:0]          subcarrier_rate;
  logic [31:0]          code_rate;
  logic [31:0]          code_step;
  logic [31:0]          subcarrier_step;
  logic                 code_request;
  logic                 subcarrier_request;
  logic [4:0]           spacing;
  logic [13:0]          start_a;
  logic [13:0]          start_b;

  // Running state
  logic [31:0]          carrier_phase0;
  logic [31:0]          carrier_phase1;
  logic [31:0]          subcarrier_phase0;
  logic [31:0]          subcarrier_phase1;
  logic [31:0]          code_phase;
  logic                 carry_first;
  logic [1:0]           carry_count;
  logic                 step_overflow;
  logic                 step_underflow;
  logic [13:0]          chip_count;
  logic [6:0]           secondary_index;
  logic [6:0]           secondary_following;
  logic [13:0]          register_a1;
  logic [13:0]          register_a2;
  logic [13:0]          register_b1;
  logic [13:0]          register_b2;
  logic                 borrow_pending;
  logic                 code_ack;
  logic                 subcarrier_ack;
  logic [4:0]           delay_line [FINE_TAPS+1];
  logic [127:0]         secondary_a;
  logic [127:0]         secondary_b;

  // Load arithmetic
  logic                 code_step_apply;
  logic                 subcarrier_step_apply;
  logic [33:0]          code_sum;
  logic [31:0]          subcarrier_start;
  logic [4:0]           spacing_word;
  logic [6:0]           secondary_word;

  // Pair arithmetic
  logic                 code_single_carry;
  logic [33:0]          code_double;
  logic                 code_update;
  logic                 chip_update;
  logic [1:0]           advance_count;
  logic                 advance_first;
  logic                 borrow_next;
  logic                 wrap_now;
  logic                 wrap_soon;
  logic [13:0]          next_chip_count;
  logic [6:0]           next_secondary_index;
  logic [6:0]           next_secondary_following;
  logic [13:0]          next_a1;
  logic [13:0]          next_a2;
  logic [13:0]          next_b1;
  logic [13:0]          next_b2;
  logic                 code_a0;
  logic                 code_b0;
  logic                 code_a1;
  logic                 code_b1;
  logic [4:0]           entry0;
  logic [4:0]           entry1;

  // Index pipeline
  logic                 line_valid;
  logic                 stage_b_valid;
  logic                 stage_c_valid;
  logic [3:0]           new_index;
  logic [1:0]           early_a;
  logic [1:0]           late_a;
  logic [1:0]           early_b;
  logic [1:0]           late_b;
  logic [2:0]           centre_octant [2];
  logic [3:0]           rotation_line;
  logic [23:0]          rotation_sideband;

  // Local reset
  always_ff @(posedge clk) begin
    unit_rst_n <= rst_n;
  end

  // Word 4c
  clock_gate u_rate_gate (
    .clk         (clk),
    .enable      (load_rates || !unit_rst_n),
    .test_enable (scan_en),
    .gated_clk   (rate_clk)
  );

  assign spacing_word = read_data[166:162];

  always_ff @(posedge rate_clk) begin
    carrier_rate <= read_data[31:0];
    subcarrier_rate <= read_data[63:32];
    code_rate <= read_data[95:64];
    code_step <= read_data[127:96];
    subcarrier_step <= read_data[159:128];
    code_request <= read_data[160];
    subcarrier_request <= read_data[161];
    spacing <= (spacing_word > 5'(SPACING_LIMIT)) ? 5'(SPACING_LIMIT) : spacing_word;
    start_a <= read_data[180:167];
    start_b <= read_data[194:181];
  end

  // Word 4c+3
  clock_gate u_code_gate (
    .clk         (clk),
    .enable      (load_codes || !unit_rst_n),
    .test_enable (scan_en),
    .gated_clk   (code_clk)
  );

  always_ff @(posedge code_clk) begin
    secondary_a <= {28'd0, read_data[99:0]};
    secondary_b <= {28'd0, read_data[227:128]};
  end

  // Phase steps requested in word 4c
  assign code_step_apply = code_request != read_data[173];
  assign subcarrier_step_apply = subcarrier_request != read_data[174];
  assign code_sum = {2'b00, read_data[95:64]} + (code_step_apply ? {{2{code_step[31]}}, code_step} : 34'd0);
  assign subcarrier_start = read_data[63:32] + (subcarrier_step_apply ? subcarrier_step : 32'd0);
  assign secondary_word = read_data[116:110];

  // Code NCO, one pair ahead
  // Carry out of phase plus rate, without the adder
  assign code_single_carry = code_phase > ~code_rate;
  assign code_double = {2'b00, code_phase} + {1'b0, code_rate, 1'b0};
  assign code_update = load_history || (pair_valid && !pair_last);

  // Chip advances of this step: at load from the code step, else from the carries
  always_comb begin
    if (load_history) begin
      advance_count = {1'b0, step_overflow && !borrow_pending};
      advance_first = 1'b0;
      borrow_next = step_underflow || (borrow_pending && !step_overflow);
    end else begin
      advance_count = carry_count - {1'b0, borrow_pending && (carry_count != 2'd0)};
      advance_first = carry_first && !borrow_pending;
      borrow_next = borrow_pending && (carry_count == 2'd0);
    end
  end

  assign chip_update = load_history || pair_valid;
  assign wrap_now = chip_count == LAST_CHIP;
  assign wrap_soon = chip_count == LAST_CHIP - 14'd1;

  // Code registers after zero, one or two chip advances
  always_comb begin
    next_chip_count = chip_count;
    next_secondary_index = secondary_index;
    next_secondary_following = secondary_following;
    next_a1 = register_a1;
    next_a2 = register_a2;
    next_b1 = register_b1;
    next_b2 = register_b2;

    if (advance_count == 2'd1) begin
      if (wrap_now) begin
        next_chip_count = 14'd0;
        next_secondary_index = secondary_following;
        next_secondary_following = secondary_step(secondary_following);
        next_a1 = 14'h3FFF;
        next_a2 = start_a;
        next_b1 = 14'h3FFF;
        next_b2 = start_b;
      end else begin
        next_chip_count = chip_count + 14'd1;
        next_a1 = lfsr_step(register_a1, E5A_REGISTER1);
        next_a2 = lfsr_step(register_a2, E5A_REGISTER2);
        next_b1 = lfsr_step(register_b1, E5B_REGISTER1);
        next_b2 = lfsr_step(register_b2, E5B_REGISTER2);
      end
    end else if (advance_count == 2'd2) begin
      if (wrap_now) begin
        next_chip_count = 14'd1;
        next_secondary_index = secondary_following;
        next_secondary_following = secondary_step(secondary_following);
        next_a1 = lfsr_step(14'h3FFF, E5A_REGISTER1);
        next_a2 = lfsr_step(start_a, E5A_REGISTER2);
        next_b1 = lfsr_step(14'h3FFF, E5B_REGISTER1);
        next_b2 = lfsr_step(start_b, E5B_REGISTER2);
      end else if (wrap_soon) begin
        next_chip_count = 14'd0;
        next_secondary_index = secondary_following;
        next_secondary_following = secondary_step(secondary_following);
        next_a1 = 14'h3FFF;
        next_a2 = start_a;
        next_b1 = 14'h3FFF;
        next_b2 = start_b;
      end else begin
        next_chip_count = chip_count + 14'd2;
        next_a1 = lfsr_step(lfsr_step(register_a1, E5A_REGISTER1), E5A_REGISTER1);
        next_a2 = lfsr_step(lfsr_step(register_a2, E5A_REGISTER2), E5A_REGISTER2);
        next_b1 = lfsr_step(lfsr_step(register_b1, E5B_REGISTER1), E5B_REGISTER1);
        next_b2 = lfsr_step(lfsr_step(register_b2, E5B_REGISTER2), E5B_REGISTER2);
      end
    end
  end

  // Replica entries of the pair
  assign code_a0 = register_a1[13] ^ register_a2[13] ^ secondary_a[secondary_index];
  assign code_b0 = register_b1[13] ^ register_b2[13] ^ secondary_b[secondary_index];

  always_comb begin
    if (!advance_first) begin
      code_a1 = code_a0;
      code_b1 = code_b0;
    end else if (wrap_now) begin
      code_a1 = !start_a[13] ^ secondary_a[secondary_following];
      code_b1 = !start_b[13] ^ secondary_b[secondary_following];
    end else begin
      code_a1 = register_a1[12] ^ register_a2[12] ^ secondary_a[secondary_index];
      code_b1 = register_b1[12] ^ register_b2[12] ^ secondary_b[secondary_index];
    end
  end

  assign entry0 = {subcarrier_phase0[31:29], code_b0, code_a0};
  assign entry1 = {subcarrier_phase1[31:29], code_b1, code_a1};

  // Running state registers
  clock_gate u_state_gate (
    .clk         (clk),
    .enable      (load_state || load_history || pair_valid || !unit_rst_n),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (load_state) begin
      carrier_phase0 <= read_data[31:0];
      subcarrier_phase0 <= subcarrier_start;
      code_phase <= code_sum[31:0];
      step_overflow <= code_sum[33:32] == 2'b01;
      step_underflow <= code_sum[33];
      chip_count <= read_data[109:96];
      secondary_index <= secondary_word;
      secondary_following <= secondary_step(secondary_word);
      register_a1 <= read_data[130:117];
      register_a2 <= read_data[144:131];
      register_b1 <= read_data[158:145];
      register_b2 <= read_data[172:159];
      code_ack <= code_request;
      subcarrier_ack <= subcarrier_request;
      borrow_pending <= read_data[175];
    end

    if (load_history) begin
      carrier_phase1 <= carrier_phase0 + carrier_rate;
      subcarrier_phase1 <= subcarrier_phase0 + subcarrier_rate;
    end

    if (pair_valid) begin
      carrier_phase0 <= carrier_phase0 + {carrier_rate[30:0], 1'b0};
      carrier_phase1 <= carrier_phase1 + {carrier_rate[30:0], 1'b0};
      subcarrier_phase0 <= subcarrier_phase0 + {subcarrier_rate[30:0], 1'b0};
      subcarrier_phase1 <= subcarrier_phase1 + {subcarrier_rate[30:0], 1'b0};
    end

    if (code_update) begin
      code_phase <= code_double[31:0];
      carry_first <= code_single_carry;
      carry_count <= code_double[33:32];
    end

    if (chip_update) begin
      chip_count <= next_chip_count;
      secondary_index <= next_secondary_index;
      secondary_following <= next_secondary_following;
      register_a1 <= next_a1;
      register_a2 <= next_a2;
      register_b1 <= next_b1;
      register_b2 <= next_b2;
      borrow_pending <= borrow_next;
    end
  end

  // Delay line: entry e is the sample e samples before the newest
  always_ff @(posedge state_clk) begin
    if (load_state) begin
      for (int e = 0; e < 16; e++) begin
        delay_line[e] <= read_data[176+5*e +: 5];
      end
      delay_line[FINE_TAPS] <= 5'd0;
    end

    if (load_history) begin
      for (int e = 16; e < FINE_TAPS; e++) begin
        delay_line[e] <= read_data[5*(e-16) +: 5];
      end
    end

    if (pair_valid) begin
      delay_line[0] <= entry1;
      delay_line[1] <= entry0;
      for (int e = 2; e <= FINE_TAPS; e++) begin
        delay_line[e] <= delay_line[e-2];
      end
    end
  end

  // Carrier phase indices for the wipe-off
  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (pair_valid || !unit_rst_n),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    carrier_index0 <= carrier_phase0[31:28];
    carrier_index1 <= carrier_phase1[31:28];
  end

  // Index pipeline valid bits
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      line_valid <= 1'b0;
      stage_b_valid <= 1'b0;
      stage_c_valid <= 1'b0;
      index_valid <= 1'b0;
    end else begin
      line_valid <= pair_valid;
      stage_b_valid <= line_valid;
      stage_c_valid <= stage_b_valid;
      index_valid <= stage_c_valid;
    end
  end

  // Sideband code bits and fine indices of the newest pair
  clock_gate u_stage_a_gate (
    .clk         (clk),
    .enable      (line_valid || !unit_rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage_a_clk)
  );

  always_ff @(posedge stage_a_clk) begin
    new_index <= {fine_axis(delay_line[1]), fine_axis(delay_line[0])};

    // Lane 0 is centred one entry further back than lane 1
    for (int lane = 0; lane < 2; lane++) begin
      early_a[lane] <= delay_line[CENTRE + 1 - lane - int'(spacing)][0];
      late_a[lane] <= delay_line[CENTRE + 1 - lane + int'(spacing)][0];
      early_b[lane] <= delay_line[CENTRE + 1 - lane - int'(spacing)][1];
      late_b[lane] <= delay_line[CENTRE + 1 - lane + int'(spacing)][1];
      centre_octant[lane] <= delay_line[CENTRE + 1 - lane][4:2];
    end
  end

  // Rotation indices for the tap selects
  clock_gate u_stage_b_gate (
    .clk         (clk),
    .enable      (stage_b_valid || !unit_rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage_b_clk)
  );

  always_ff @(posedge stage_b_clk) begin
    rotation_line <= new_index;
    for (int lane = 0; lane < 2; lane++) begin
      rotation_sideband[3*lane +: 3] <= 3'd2 + {early_a[lane], 2'b00} - centre_octant[lane];
      rotation_sideband[3*(2+lane) +: 3] <= 3'd2 + {late_a[lane], 2'b00} - centre_octant[lane];
      rotation_sideband[3*(4+lane) +: 3] <= 3'd2 + {early_b[lane], 2'b00} + centre_octant[lane];
      rotation_sideband[3*(6+lane) +: 3] <= 3'd2 + {late_b[lane], 2'b00} + centre_octant[lane];
    end
  end

  // The indices wait one more cycle here because the wipe-off takes two
  clock_gate u_stage_c_gate (
    .clk         (clk),
    .enable      (stage_c_valid || !unit_rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage_c_clk)
  );

  always_ff @(posedge stage_c_clk) begin
    line_index <= rotation_line;
    sideband_index <= rotation_sideband;
  end

  // Fine indices of a stored history, for the tap select line
  always_comb begin
    for (int e = 0; e < 16; e++) begin
      history_index[2*e +: 2] = fine_axis(read_data[176+5*e +: 5]);
    end
    for (int e = 16; e < FINE_TAPS; e++) begin
      history_index[2*e +: 2] = fine_axis(read_data[5*(e-16) +: 5]);
    end
  end

  // Words 4c+1 and 4c+2 for the store, and the phase snapshot
  always_comb begin
    store_word1 = '0;
    store_word1[31:0] = carrier_phase0;
    store_word1[63:32] = subcarrier_phase0;
    store_word1[95:64] = code_phase;
    store_word1[109:96] = chip_count;
    store_word1[116:110] = secondary_index;
    store_word1[130:117] = register_a1;
    store_word1[144:131] = register_a2;
    store_word1[158:145] = register_b1;
    store_word1[172:159] = register_b2;
    store_word1[173] = code_ack;
    store_word1[174] = subcarrier_ack;
    store_word1[175] = borrow_pending;
    for (int e = 0; e < 16; e++) begin
      store_word1[176+5*e +: 5] = delay_line[e];
    end

    store_word2 = '0;
    for (int e = 0; e < HIGH_ENTRIES; e++) begin
      store_word2[5*e +: 5] = delay_line[16+e];
    end
  end

  assign snapshot = {10'd0, borrow_pending, secondary_index, chip_count, code_phase, subcarrier_phase0, carrier_phase0};

endmodule
