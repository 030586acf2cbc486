// Lockstep check of the gated units against their release 1.1 versions
`timescale 1ns/1ps

`define GATING_CHECK(UNIT, NAME, REF, DUT) \
  if ((REF) !== (DUT)) mismatch(UNIT, NAME, $sformatf("%0h", REF), $sformatf("%0h", DUT));

module gating_harness;

  localparam int FINE_TAPS = 40;
  localparam int TAPS = FINE_TAPS + 4;
  localparam int IDLE_CYCLES = 2560;

  kirkbean_corr_tb tb ();

  // Mismatch report
  int unsigned mismatches = 0;
  int unsigned print_limit = 20;
  longint unsigned core_cycles = 0;
  longint unsigned ring_cycles = 0;

  function automatic void mismatch(string unit, string name, string ref_value, string dut_value);
    mismatches++;
    if (mismatches <= print_limit) begin
      $display("GATING MISMATCH %s %s time=%0t ref=%s dut=%s", unit, name, $realtime, ref_value, dut_value);
    end
  endfunction

  initial begin
    void'($value$plusargs("gating_print=%d", print_limit));
    $timeformat(-12, 0, "ps", 0);
    if ($bits(tb.dut.u_tap_array.burst_sums) != 40 * TAPS
        || $bits(tb.dut.u_config_shadow.shadow_weights) != 8 * FINE_TAPS
        || $bits(tb.dut.u_replica_gen.history_index) != 2 * FINE_TAPS) begin
      $fatal(1, "GATING FAIL the design's FINE_TAPS is not %0d", FINE_TAPS);
    end
  end

  // Release 1.1 units
  tap_array_ungated #(.FINE_TAPS (FINE_TAPS)) ref_tap_array (
    .clk               (tb.dut.u_tap_array.clk),
    .rst_n             (tb.dut.u_tap_array.rst_n),
    .scan_en           (tb.dut.u_tap_array.scan_en),
    .broadcast         (tb.dut.u_tap_array.broadcast),
    .accumulate_valid  (tb.dut.u_rotator.accumulate_valid),
    .accumulate_first  (tb.dut.u_tap_array.accumulate_first),
    .index_valid       (tb.dut.u_tap_array.index_valid),
    .line_index        (tb.dut.u_tap_array.line_index),
    .sideband_index    (tb.dut.u_tap_array.sideband_index),
    .history_load_low  (tb.dut.u_tap_array.history_load_low),
    .history_load_high (tb.dut.u_tap_array.history_load_high),
    .history_index     (tb.dut.u_tap_array.history_index),
    .burst_sums        ()
  );

  rotator_ungated ref_rotator (
    .clk              (tb.dut.u_rotator.clk),
    .rst_n            (tb.dut.u_rotator.rst_n),
    .scan_en          (tb.dut.u_rotator.scan_en),
    .wiped_valid      (tb.dut.u_rotator.wiped_valid),
    .wiped_first      (tb.dut.u_rotator.wiped_first),
    .wiped_last       (tb.dut.u_rotator.wiped_last),
    .wiped_i0         (tb.dut.u_rotator.wiped_i0),
    .wiped_q0         (tb.dut.u_rotator.wiped_q0),
    .wiped_i1         (tb.dut.u_rotator.wiped_i1),
    .wiped_q1         (tb.dut.u_rotator.wiped_q1),
    .accumulate_valid (),
    .accumulate_first (),
    .accumulate_last  (),
    .broadcast        ()
  );

  replica_gen_ungated #(.FINE_TAPS (FINE_TAPS)) ref_replica_gen (
    .clk            (tb.dut.u_replica_gen.clk),
    .rst_n          (tb.dut.u_replica_gen.rst_n),
    .scan_en        (tb.dut.u_replica_gen.scan_en),
    .read_data      (tb.dut.u_replica_gen.read_data),
    .load_rates     (tb.dut.u_replica_gen.load_rates),
    .load_state     (tb.dut.u_replica_gen.load_state),
    .load_history   (tb.dut.u_replica_gen.load_history),
    .load_codes     (tb.dut.u_replica_gen.load_codes),
    .pair_valid     (tb.dut.u_replica_gen.pair_valid),
    .pair_last      (tb.dut.u_replica_gen.pair_last),
    .carrier_index0 (),
    .carrier_index1 (),
    .index_valid    (),
    .line_index     (),
    .sideband_index (),
    .history_index  (),
    .store_word1    (),
    .store_word2    (),
    .snapshot       ()
  );

  sequencer_ungated ref_sequencer (
    .clk                   (tb.dut.u_sequencer.clk),
    .rst_n                 (tb.dut.u_sequencer.rst_n),
    .scan_en               (tb.dut.u_sequencer.scan_en),
    .block_held            (tb.dut.u_sequencer.block_held),
    .block_release         (),
    .release_block         (),
    .sample_read_enable    (),
    .sample_read_address   (),
    .load_rates            (),
    .load_state            (),
    .load_history          (),
    .load_codes            (),
    .pair_valid            (),
    .pair_first            (),
    .pair_last             (),
    .sample_select         (),
    .state_request_enable  (),
    .state_request_write   (),
    .state_request_address (),
    .state_request_data    (),
    .state_read_data       (tb.dut.u_sequencer.state_read_data),
    .store_word1           (tb.dut.u_sequencer.store_word1),
    .store_word2           (tb.dut.u_sequencer.store_word2),
    .accumulate_valid      (tb.dut.u_sequencer.accumulate_valid),
    .accumulate_first      (tb.dut.u_sequencer.accumulate_first),
    .accumulate_last       (tb.dut.u_sequencer.accumulate_last),
    .burst_capture         (),
    .burst_channel         (),
    .burst_first           (),
    .burst_last            (),
    .epoch_end             (),
    .epoch_mask            (),
    .epoch_number          (),
    .epoch_closed          (tb.dut.u_sequencer.epoch_closed),
    .cfg_enable            (tb.dut.u_sequencer.cfg_enable),
    .cfg_run               (tb.dut.u_sequencer.cfg_run),
    .epoch_blocks          (tb.dut.u_sequencer.epoch_blocks),
    .epoch_start           (),
    .epoch_running         (),
    .epoch_open            (),
    .epoch_count           (),
    .timing_figures        (),
    .acc_valid             (tb.dut.u_sequencer.acc_valid),
    .acc_write             (tb.dut.u_sequencer.acc_write),
    .acc_addr              (tb.dut.u_sequencer.acc_addr),
    .acc_wdata             (tb.dut.u_sequencer.acc_wdata),
    .acc_done              (),
    .acc_error             (),
    .acc_rdata             ()
  );

  // Release 1.1 of the shadow has no scan_en port
  config_shadow_ungated #(.FINE_TAPS (FINE_TAPS)) ref_config_shadow (
    .ring_clk              (tb.dut.u_config_shadow.ring_clk),
    .ring_rst_n            (tb.dut.u_config_shadow.ring_rst_n),
    .register_address      (tb.dut.u_config_shadow.register_address),
    .register_write        (tb.dut.u_config_shadow.register_write),
    .register_write_data   (tb.dut.u_config_shadow.register_write_data),
    .register_read_data    (),
    .register_present      (),
    .register_writable     (),
    .register_busy         (),
    .commit_start          (tb.dut.u_config_shadow.commit_start),
    .irq_clear_start       (tb.dut.u_config_shadow.irq_clear_start),
    .access_start          (tb.dut.u_config_shadow.access_start),
    .commit_busy           (),
    .irq_clear_busy        (),
    .access_busy           (),
    .core_ready            (),
    .core_lost             (),
    .commit_finished       (),
    .commit_failed         (),
    .access_finished       (),
    .access_failed         (),
    .epoch_irq_seen        (),
    .commit_request        (),
    .commit_acknowledge    (tb.dut.u_config_shadow.commit_acknowledge),
    .shadow_enable         (),
    .shadow_run            (),
    .shadow_blocks         (),
    .shadow_shift          (),
    .shadow_config_number  (),
    .shadow_weights        (),
    .access_request        (),
    .access_acknowledge    (tb.dut.u_config_shadow.access_acknowledge),
    .access_refused        (tb.dut.u_config_shadow.access_refused),
    .access_write          (),
    .access_address        (),
    .access_data           (),
    .access_read_data      (tb.dut.u_config_shadow.access_read_data),
    .irq_clear_request     (),
    .irq_clear_acknowledge (tb.dut.u_config_shadow.irq_clear_acknowledge),
    .core_alive            (tb.dut.u_config_shadow.core_alive),
    .reset_seen            (),
    .status_request        (tb.dut.u_config_shadow.status_request),
    .status_acknowledge    (),
    .status_epoch_count    (tb.dut.u_config_shadow.status_epoch_count),
    .status_start_epoch    (tb.dut.u_config_shadow.status_start_epoch),
    .status_irq            (tb.dut.u_config_shadow.status_irq),
    .status_overrun_total  (tb.dut.u_config_shadow.status_overrun_total),
    .status_drop_total     (tb.dut.u_config_shadow.status_drop_total),
    .status_timing         (tb.dut.u_config_shadow.status_timing)
  );

  // Core clock units
  // Both sides are read in the active region of the edge, so each holds what the previous
  // edge wrote.
  always @(posedge tb.dut.clk) begin
    core_cycles++;

    // Tap array
    for (int tap = 0; tap < TAPS; tap++) begin
      `GATING_CHECK("tap_array", $sformatf("burst_sums[%0d]", tap),
                    ref_tap_array.burst_sums[40*tap +: 40], tb.dut.u_tap_array.burst_sums[40*tap +: 40])
    end
    for (int entry = 0; entry <= FINE_TAPS; entry++) begin
      `GATING_CHECK("tap_array", $sformatf("select_line[%0d]", entry),
                    ref_tap_array.select_line[entry], tb.dut.u_tap_array.select_line[entry])
    end
    for (int lane = 0; lane < 8; lane++) begin
      `GATING_CHECK("tap_array", $sformatf("sideband_select[%0d]", lane),
                    ref_tap_array.sideband_select[lane], tb.dut.u_tap_array.sideband_select[lane])
    end
    `GATING_CHECK("tap_array", "lane_valid", ref_tap_array.lane_valid, tb.dut.u_tap_array.lane_valid)

    // Rotator
    `GATING_CHECK("rotator", "accumulate_valid", ref_rotator.accumulate_valid, tb.dut.u_rotator.accumulate_valid)
    `GATING_CHECK("tap_array", "accumulate_enable", ref_rotator.accumulate_valid, tb.dut.u_tap_array.accumulate_enable)
    `GATING_CHECK("rotator", "accumulate_first", ref_rotator.accumulate_first, tb.dut.u_rotator.accumulate_first)
    `GATING_CHECK("rotator", "accumulate_last", ref_rotator.accumulate_last, tb.dut.u_rotator.accumulate_last)
    `GATING_CHECK("rotator", "broadcast", ref_rotator.broadcast, tb.dut.u_rotator.broadcast)
    `GATING_CHECK("rotator", "products", ref_rotator.products, tb.dut.u_rotator.products)

    // Replica generator outputs
    `GATING_CHECK("replica_gen", "carrier_index0", ref_replica_gen.carrier_index0, tb.dut.u_replica_gen.carrier_index0)
    `GATING_CHECK("replica_gen", "carrier_index1", ref_replica_gen.carrier_index1, tb.dut.u_replica_gen.carrier_index1)
    `GATING_CHECK("replica_gen", "index_valid", ref_replica_gen.index_valid, tb.dut.u_replica_gen.index_valid)
    `GATING_CHECK("replica_gen", "line_index", ref_replica_gen.line_index, tb.dut.u_replica_gen.line_index)
    `GATING_CHECK("replica_gen", "sideband_index", ref_replica_gen.sideband_index, tb.dut.u_replica_gen.sideband_index)
    `GATING_CHECK("replica_gen", "history_index", ref_replica_gen.history_index, tb.dut.u_replica_gen.history_index)
    `GATING_CHECK("replica_gen", "store_word1", ref_replica_gen.store_word1, tb.dut.u_replica_gen.store_word1)
    `GATING_CHECK("replica_gen", "store_word2", ref_replica_gen.store_word2, tb.dut.u_replica_gen.store_word2)
    `GATING_CHECK("replica_gen", "snapshot", ref_replica_gen.snapshot, tb.dut.u_replica_gen.snapshot)

    // Replica generator registers
    `GATING_CHECK("replica_gen", "carrier_rate", ref_replica_gen.carrier_rate, tb.dut.u_replica_gen.carrier_rate)
    `GATING_CHECK("replica_gen", "subcarrier_rate", ref_replica_gen.subcarrier_rate, tb.dut.u_replica_gen.subcarrier_rate)
    `GATING_CHECK("replica_gen", "code_rate", ref_replica_gen.code_rate, tb.dut.u_replica_gen.code_rate)
    `GATING_CHECK("replica_gen", "code_step", ref_replica_gen.code_step, tb.dut.u_replica_gen.code_step)
    `GATING_CHECK("replica_gen", "subcarrier_step", ref_replica_gen.subcarrier_step, tb.dut.u_replica_gen.subcarrier_step)
    `GATING_CHECK("replica_gen", "code_request", ref_replica_gen.code_request, tb.dut.u_replica_gen.code_request)
    `GATING_CHECK("replica_gen", "subcarrier_request", ref_replica_gen.subcarrier_request, tb.dut.u_replica_gen.subcarrier_request)
    `GATING_CHECK("replica_gen", "spacing", ref_replica_gen.spacing, tb.dut.u_replica_gen.spacing)
    `GATING_CHECK("replica_gen", "start_a", ref_replica_gen.start_a, tb.dut.u_replica_gen.start_a)
    `GATING_CHECK("replica_gen", "start_b", ref_replica_gen.start_b, tb.dut.u_replica_gen.start_b)
    `GATING_CHECK("replica_gen", "secondary_a", ref_replica_gen.secondary_a, tb.dut.u_replica_gen.secondary_a)
    `GATING_CHECK("replica_gen", "secondary_b", ref_replica_gen.secondary_b, tb.dut.u_replica_gen.secondary_b)
    `GATING_CHECK("replica_gen", "carrier_phase0", ref_replica_gen.carrier_phase0, tb.dut.u_replica_gen.carrier_phase0)
    `GATING_CHECK("replica_gen", "carrier_phase1", ref_replica_gen.carrier_phase1, tb.dut.u_replica_gen.carrier_phase1)
    `GATING_CHECK("replica_gen", "subcarrier_phase0", ref_replica_gen.subcarrier_phase0, tb.dut.u_replica_gen.subcarrier_phase0)
    `GATING_CHECK("replica_gen", "subcarrier_phase1", ref_replica_gen.subcarrier_phase1, tb.dut.u_replica_gen.subcarrier_phase1)
    `GATING_CHECK("replica_gen", "code_phase", ref_replica_gen.code_phase, tb.dut.u_replica_gen.code_phase)
    `GATING_CHECK("replica_gen", "carry_first", ref_replica_gen.carry_first, tb.dut.u_replica_gen.carry_first)
    `GATING_CHECK("replica_gen", "carry_count", ref_replica_gen.carry_count, tb.dut.u_replica_gen.carry_count)
    `GATING_CHECK("replica_gen", "step_overflow", ref_replica_gen.step_overflow, tb.dut.u_replica_gen.step_overflow)
    `GATING_CHECK("replica_gen", "step_underflow", ref_replica_gen.step_underflow, tb.dut.u_replica_gen.step_underflow)
    `GATING_CHECK("replica_gen", "chip_count", ref_replica_gen.chip_count, tb.dut.u_replica_gen.chip_count)
    `GATING_CHECK("replica_gen", "secondary_index", ref_replica_gen.secondary_index, tb.dut.u_replica_gen.secondary_index)
    `GATING_CHECK("replica_gen", "secondary_following", ref_replica_gen.secondary_following, tb.dut.u_replica_gen.secondary_following)
    `GATING_CHECK("replica_gen", "register_a1", ref_replica_gen.register_a1, tb.dut.u_replica_gen.register_a1)
    `GATING_CHECK("replica_gen", "register_a2", ref_replica_gen.register_a2, tb.dut.u_replica_gen.register_a2)
    `GATING_CHECK("replica_gen", "register_b1", ref_replica_gen.register_b1, tb.dut.u_replica_gen.register_b1)
    `GATING_CHECK("replica_gen", "register_b2", ref_replica_gen.register_b2, tb.dut.u_replica_gen.register_b2)
    `GATING_CHECK("replica_gen", "borrow_pending", ref_replica_gen.borrow_pending, tb.dut.u_replica_gen.borrow_pending)
    `GATING_CHECK("replica_gen", "code_ack", ref_replica_gen.code_ack, tb.dut.u_replica_gen.code_ack)
    `GATING_CHECK("replica_gen", "subcarrier_ack", ref_replica_gen.subcarrier_ack, tb.dut.u_replica_gen.subcarrier_ack)
    for (int entry = 0; entry <= FINE_TAPS; entry++) begin
      `GATING_CHECK("replica_gen", $sformatf("delay_line[%0d]", entry),
                    ref_replica_gen.delay_line[entry], tb.dut.u_replica_gen.delay_line[entry])
    end
    `GATING_CHECK("replica_gen", "line_valid", ref_replica_gen.line_valid, tb.dut.u_replica_gen.line_valid)
    `GATING_CHECK("replica_gen", "stage_b_valid", ref_replica_gen.stage_b_valid, tb.dut.u_replica_gen.stage_b_valid)
    `GATING_CHECK("replica_gen", "stage_c_valid", ref_replica_gen.stage_c_valid, tb.dut.u_replica_gen.stage_c_valid)
    `GATING_CHECK("replica_gen", "new_index", ref_replica_gen.new_index, tb.dut.u_replica_gen.new_index)
    `GATING_CHECK("replica_gen", "early_a", ref_replica_gen.early_a, tb.dut.u_replica_gen.early_a)
    `GATING_CHECK("replica_gen", "late_a", ref_replica_gen.late_a, tb.dut.u_replica_gen.late_a)
    `GATING_CHECK("replica_gen", "early_b", ref_replica_gen.early_b, tb.dut.u_replica_gen.early_b)
    `GATING_CHECK("replica_gen", "late_b", ref_replica_gen.late_b, tb.dut.u_replica_gen.late_b)
    for (int lane = 0; lane < 2; lane++) begin
      `GATING_CHECK("replica_gen", $sformatf("centre_octant[%0d]", lane),
                    ref_replica_gen.centre_octant[lane], tb.dut.u_replica_gen.centre_octant[lane])
    end
    `GATING_CHECK("replica_gen", "rotation_line", ref_replica_gen.rotation_line, tb.dut.u_replica_gen.rotation_line)
    `GATING_CHECK("replica_gen", "rotation_sideband", ref_replica_gen.rotation_sideband, tb.dut.u_replica_gen.rotation_sideband)

    // Sequencer outputs
    `GATING_CHECK("sequencer", "block_release", ref_sequencer.block_release, tb.dut.u_sequencer.block_release)
    `GATING_CHECK("sequencer", "release_block", ref_sequencer.release_block, tb.dut.u_sequencer.release_block)
    `GATING_CHECK("sequencer", "sample_read_enable", ref_sequencer.sample_read_enable, tb.dut.u_sequencer.sample_read_enable)
    `GATING_CHECK("sequencer", "sample_read_address", ref_sequencer.sample_read_address, tb.dut.u_sequencer.sample_read_address)
    `GATING_CHECK("sequencer", "load_rates", ref_sequencer.load_rates, tb.dut.u_sequencer.load_rates)
    `GATING_CHECK("sequencer", "load_state", ref_sequencer.load_state, tb.dut.u_sequencer.load_state)
    `GATING_CHECK("sequencer", "load_history", ref_sequencer.load_history, tb.dut.u_sequencer.load_history)
    `GATING_CHECK("sequencer", "load_codes", ref_sequencer.load_codes, tb.dut.u_sequencer.load_codes)
    `GATING_CHECK("sequencer", "pair_valid", ref_sequencer.pair_valid, tb.dut.u_sequencer.pair_valid)
    `GATING_CHECK("sequencer", "pair_first", ref_sequencer.pair_first, tb.dut.u_sequencer.pair_first)
    `GATING_CHECK("sequencer", "pair_last", ref_sequencer.pair_last, tb.dut.u_sequencer.pair_last)
    `GATING_CHECK("sequencer", "sample_select", ref_sequencer.sample_select, tb.dut.u_sequencer.sample_select)
    `GATING_CHECK("sequencer", "state_request_enable", ref_sequencer.state_request_enable, tb.dut.u_sequencer.state_request_enable)
    `GATING_CHECK("sequencer", "state_request_write", ref_sequencer.state_request_write, tb.dut.u_sequencer.state_request_write)
    `GATING_CHECK("sequencer", "state_request_address", ref_sequencer.state_request_address, tb.dut.u_sequencer.state_request_address)
    `GATING_CHECK("sequencer", "state_request_data", ref_sequencer.state_request_data, tb.dut.u_sequencer.state_request_data)
    `GATING_CHECK("sequencer", "burst_capture", ref_sequencer.burst_capture, tb.dut.u_sequencer.burst_capture)
    `GATING_CHECK("sequencer", "burst_channel", ref_sequencer.burst_channel, tb.dut.u_sequencer.burst_channel)
    `GATING_CHECK("sequencer", "burst_first", ref_sequencer.burst_first, tb.dut.u_sequencer.burst_first)
    `GATING_CHECK("sequencer", "burst_last", ref_sequencer.burst_last, tb.dut.u_sequencer.burst_last)
    `GATING_CHECK("sequencer", "epoch_end", ref_sequencer.epoch_end, tb.dut.u_sequencer.epoch_end)
    `GATING_CHECK("sequencer", "epoch_mask", ref_sequencer.epoch_mask, tb.dut.u_sequencer.epoch_mask)
    `GATING_CHECK("sequencer", "epoch_number", ref_sequencer.epoch_number, tb.dut.u_sequencer.epoch_number)
    `GATING_CHECK("sequencer", "epoch_start", ref_sequencer.epoch_start, tb.dut.u_sequencer.epoch_start)
    `GATING_CHECK("sequencer", "epoch_running", ref_sequencer.epoch_running, tb.dut.u_sequencer.epoch_running)
    `GATING_CHECK("sequencer", "epoch_open", ref_sequencer.epoch_open, tb.dut.u_sequencer.epoch_open)
    `GATING_CHECK("sequencer", "epoch_count", ref_sequencer.epoch_count, tb.dut.u_sequencer.epoch_count)
    `GATING_CHECK("sequencer", "timing_figures", ref_sequencer.timing_figures, tb.dut.u_sequencer.timing_figures)
    `GATING_CHECK("sequencer", "acc_done", ref_sequencer.acc_done, tb.dut.u_sequencer.acc_done)
    `GATING_CHECK("sequencer", "acc_error", ref_sequencer.acc_error, tb.dut.u_sequencer.acc_error)

    // The read register holds through a core reset, where the release 1.1 unit reloads it, so
    // the two are compared while the ring can take the word after a read
    if (tb.dut.u_config_core.access_acknowledge && !tb.dut.u_config_core.acc_write)
      `GATING_CHECK("sequencer", "acc_rdata", ref_sequencer.acc_rdata, tb.dut.u_sequencer.acc_rdata)

    // Sequencer registers behind the new gates, other than outputs
    `GATING_CHECK("sequencer", "next_block", ref_sequencer.next_block, tb.dut.u_sequencer.next_block)
    `GATING_CHECK("sequencer", "current_block", ref_sequencer.current_block, tb.dut.u_sequencer.current_block)
    `GATING_CHECK("sequencer", "active", ref_sequencer.active, tb.dut.u_sequencer.active)
    `GATING_CHECK("sequencer", "block_index", ref_sequencer.block_index, tb.dut.u_sequencer.block_index)
    `GATING_CHECK("sequencer", "remaining", ref_sequencer.remaining, tb.dut.u_sequencer.remaining)
    `GATING_CHECK("sequencer", "step", ref_sequencer.step, tb.dut.u_sequencer.step)
    `GATING_CHECK("sequencer", "channel", ref_sequencer.channel, tb.dut.u_sequencer.channel)
    `GATING_CHECK("sequencer", "channel_leading", ref_sequencer.channel_leading, tb.dut.u_sequencer.channel_leading)
    `GATING_CHECK("sequencer", "since_last", ref_sequencer.since_last, tb.dut.u_sequencer.since_last)
    `GATING_CHECK("sequencer", "since_first", ref_sequencer.since_first, tb.dut.u_sequencer.since_first)
    `GATING_CHECK("sequencer", "last_switch", ref_sequencer.last_switch, tb.dut.u_sequencer.last_switch)
    `GATING_CHECK("sequencer", "last_burst", ref_sequencer.last_burst, tb.dut.u_sequencer.last_burst)
    `GATING_CHECK("sequencer", "max_switch", ref_sequencer.max_switch, tb.dut.u_sequencer.max_switch)
    `GATING_CHECK("sequencer", "max_burst", ref_sequencer.max_burst, tb.dut.u_sequencer.max_burst)

    // Sequencer state on the free clock
    `GATING_CHECK("sequencer", "sequence_state", ref_sequencer.sequence_state, tb.dut.u_sequencer.sequence_state)
    `GATING_CHECK("sequencer", "awaiting_close", ref_sequencer.awaiting_close, tb.dut.u_sequencer.awaiting_close)
  end

  // Tap lane sums
  for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
    always @(posedge tb.dut.clk) begin
      `GATING_CHECK("tap_array", $sformatf("g_tap[%0d].lane_sum_i", tap),
                    ref_tap_array.g_tap[tap].u_tap.lane_sum_i, tb.dut.u_tap_array.g_tap[tap].u_tap.lane_sum_i)
      `GATING_CHECK("tap_array", $sformatf("g_tap[%0d].lane_sum_q", tap),
                    ref_tap_array.g_tap[tap].u_tap.lane_sum_q, tb.dut.u_tap_array.g_tap[tap].u_tap.lane_sum_q)
    end
  end

  // Ring clock unit
  always @(posedge tb.dut.u_config_shadow.ring_clk) begin
    ring_cycles++;

    // Shadow outputs
    `GATING_CHECK("config_shadow", "register_read_data", ref_config_shadow.register_read_data, tb.dut.u_config_shadow.register_read_data)
    `GATING_CHECK("config_shadow", "register_present", ref_config_shadow.register_present, tb.dut.u_config_shadow.register_present)
    `GATING_CHECK("config_shadow", "register_writable", ref_config_shadow.register_writable, tb.dut.u_config_shadow.register_writable)
    `GATING_CHECK("config_shadow", "register_busy", ref_config_shadow.register_busy, tb.dut.u_config_shadow.register_busy)
    `GATING_CHECK("config_shadow", "commit_busy", ref_config_shadow.commit_busy, tb.dut.u_config_shadow.commit_busy)
    `GATING_CHECK("config_shadow", "irq_clear_busy", ref_config_shadow.irq_clear_busy, tb.dut.u_config_shadow.irq_clear_busy)
    `GATING_CHECK("config_shadow", "access_busy", ref_config_shadow.access_busy, tb.dut.u_config_shadow.access_busy)
    `GATING_CHECK("config_shadow", "core_ready", ref_config_shadow.core_ready, tb.dut.u_config_shadow.core_ready)
    `GATING_CHECK("config_shadow", "core_lost", ref_config_shadow.core_lost, tb.dut.u_config_shadow.core_lost)
    `GATING_CHECK("config_shadow", "commit_finished", ref_config_shadow.commit_finished, tb.dut.u_config_shadow.commit_finished)
    `GATING_CHECK("config_shadow", "commit_failed", ref_config_shadow.commit_failed, tb.dut.u_config_shadow.commit_failed)
    `GATING_CHECK("config_shadow", "access_finished", ref_config_shadow.access_finished, tb.dut.u_config_shadow.access_finished)
    `GATING_CHECK("config_shadow", "access_failed", ref_config_shadow.access_failed, tb.dut.u_config_shadow.access_failed)
    `GATING_CHECK("config_shadow", "epoch_irq_seen", ref_config_shadow.epoch_irq_seen, tb.dut.u_config_shadow.epoch_irq_seen)
    `GATING_CHECK("config_shadow", "commit_request", ref_config_shadow.commit_request, tb.dut.u_config_shadow.commit_request)
    `GATING_CHECK("config_shadow", "shadow_enable", ref_config_shadow.shadow_enable, tb.dut.u_config_shadow.shadow_enable)
    `GATING_CHECK("config_shadow", "shadow_run", ref_config_shadow.shadow_run, tb.dut.u_config_shadow.shadow_run)
    `GATING_CHECK("config_shadow", "shadow_blocks", ref_config_shadow.shadow_blocks, tb.dut.u_config_shadow.shadow_blocks)
    `GATING_CHECK("config_shadow", "shadow_shift", ref_config_shadow.shadow_shift, tb.dut.u_config_shadow.shadow_shift)
    `GATING_CHECK("config_shadow", "shadow_config_number", ref_config_shadow.shadow_config_number, tb.dut.u_config_shadow.shadow_config_number)
    `GATING_CHECK("config_shadow", "shadow_weights", ref_config_shadow.shadow_weights, tb.dut.u_config_shadow.shadow_weights)
    `GATING_CHECK("config_shadow", "access_request", ref_config_shadow.access_request, tb.dut.u_config_shadow.access_request)
    `GATING_CHECK("config_shadow", "access_write", ref_config_shadow.access_write, tb.dut.u_config_shadow.access_write)
    `GATING_CHECK("config_shadow", "access_address", ref_config_shadow.access_address, tb.dut.u_config_shadow.access_address)
    `GATING_CHECK("config_shadow", "access_data", ref_config_shadow.access_data, tb.dut.u_config_shadow.access_data)
    `GATING_CHECK("config_shadow", "irq_clear_request", ref_config_shadow.irq_clear_request, tb.dut.u_config_shadow.irq_clear_request)
    `GATING_CHECK("config_shadow", "reset_seen", ref_config_shadow.reset_seen, tb.dut.u_config_shadow.reset_seen)
    `GATING_CHECK("config_shadow", "status_acknowledge", ref_config_shadow.status_acknowledge, tb.dut.u_config_shadow.status_acknowledge)

    // Shadow registers behind the new gates
    for (int tap = 0; tap < FINE_TAPS; tap++) begin
      `GATING_CHECK("config_shadow", $sformatf("weight[%0d]", tap),
                    ref_config_shadow.weight[tap], tb.dut.u_config_shadow.weight[tap])
    end
    `GATING_CHECK("config_shadow", "epoch_count_seen", ref_config_shadow.epoch_count_seen, tb.dut.u_config_shadow.epoch_count_seen)
    `GATING_CHECK("config_shadow", "start_epoch_seen", ref_config_shadow.start_epoch_seen, tb.dut.u_config_shadow.start_epoch_seen)
    `GATING_CHECK("config_shadow", "overrun_total_seen", ref_config_shadow.overrun_total_seen, tb.dut.u_config_shadow.overrun_total_seen)
    `GATING_CHECK("config_shadow", "drop_total_seen", ref_config_shadow.drop_total_seen, tb.dut.u_config_shadow.drop_total_seen)
    `GATING_CHECK("config_shadow", "timing_seen", ref_config_shadow.timing_seen, tb.dut.u_config_shadow.timing_seen)
  end

  // Gate enable edges
  gating_edges u_lane_edges (.clk (tb.dut.clk), .enable (tb.dut.u_tap_array.u_lane_gate.enable));
  gating_edges u_tap_edges (.clk (tb.dut.clk), .enable (tb.dut.u_tap_array.u_tap_gate.enable));
  gating_edges u_block_edges (.clk (tb.dut.clk), .enable (tb.dut.u_sequencer.u_block_gate.enable));
  gating_edges u_channel_edges (.clk (tb.dut.clk), .enable (tb.dut.u_sequencer.u_channel_gate.enable));
  gating_edges u_figures_edges (.clk (tb.dut.clk), .enable (tb.dut.u_sequencer.u_figures_gate.enable));
  gating_edges u_status_edges (.clk (tb.dut.ring_clk), .enable (tb.dut.u_config_shadow.u_status_gate.enable));
  gating_edges u_weight_edges (.clk (tb.dut.ring_clk), .enable (tb.dut.u_config_shadow.u_weight_gate.enable));
  gating_edges u_access_edges (.clk (tb.dut.ring_clk), .enable (tb.dut.u_config_shadow.u_access_gate.enable));

  // Burst after idle, block gate closing on a change of the channel enables, and the last
  // readout before idle
  int unsigned wake_after_idle = 0;
  int unsigned close_at_enable_change = 0;
  int unsigned readout_before_idle = 0;
  int unsigned tap_low_run = 0;
  int unsigned readout_low_run = 0;
  logic        readout_armed = 1'b0;
  logic        started = 1'b0;
  logic        block_enable_last;
  logic        block_fell_last = 1'b0;
  logic        block_fall_counted = 1'b0;
  logic        enable_changed_last = 1'b0;
  logic [15:0] cfg_enable_last;

  always @(posedge tb.dut.clk) begin
    automatic logic tap_enable = tb.dut.u_tap_array.u_tap_gate.enable;
    automatic logic block_enable = tb.dut.u_sequencer.u_block_gate.enable;
    automatic logic block_fell = started && block_enable_last && !block_enable;
    automatic logic enable_changed = started && tb.dut.u_sequencer.cfg_enable != cfg_enable_last;
    automatic logic last_beat = tb.dut.axis_tvalid && tb.dut.axis_tready && tb.dut.axis_tlast;

    if (tap_enable) begin
      if (tap_low_run >= IDLE_CYCLES) wake_after_idle++;
      tap_low_run = 0;
    end else begin
      tap_low_run++;
    end

    // A fall counts once, with a change one edge before, at or after it
    if (block_fell && (enable_changed || enable_changed_last)) begin
      close_at_enable_change++;
      block_fall_counted = 1'b1;
    end else if (block_fell_last && !block_fall_counted && enable_changed) begin
      close_at_enable_change++;
    end
    if (!block_fell) block_fall_counted = 1'b0;

    if (last_beat) begin
      readout_armed = 1'b1;
      readout_low_run = 0;
    end else if (readout_armed && tap_enable) begin
      readout_armed = 1'b0;
    end else if (readout_armed) begin
      readout_low_run++;
      if (readout_low_run == IDLE_CYCLES) begin
        readout_before_idle++;
        readout_armed = 1'b0;
      end
    end

    started = 1'b1;
    block_enable_last = block_enable;
    block_fell_last = block_fell;
    enable_changed_last = enable_changed;
    cfg_enable_last = tb.dut.u_sequencer.cfg_enable;
  end

  // Results
  final begin
    $display("GATING COVER tap_gate_wake_after_idle %0d", wake_after_idle);
    $display("GATING COVER block_gate_close_at_enable_change %0d", close_at_enable_change);
    $display("GATING COVER last_readout_before_idle %0d", readout_before_idle);
    $display("GATING COVER lane_gate_rise %0d", u_lane_edges.rises);
    $display("GATING COVER lane_gate_fall %0d", u_lane_edges.falls);
    $display("GATING COVER tap_gate_rise %0d", u_tap_edges.rises);
    $display("GATING COVER tap_gate_fall %0d", u_tap_edges.falls);
    $display("GATING COVER block_gate_rise %0d", u_block_edges.rises);
    $display("GATING COVER block_gate_fall %0d", u_block_edges.falls);
    $display("GATING COVER channel_gate_rise %0d", u_channel_edges.rises);
    $display("GATING COVER channel_gate_fall %0d", u_channel_edges.falls);
    $display("GATING COVER figures_gate_rise %0d", u_figures_edges.rises);
    $display("GATING COVER figures_gate_fall %0d", u_figures_edges.falls);
    $display("GATING COVER status_gate_rise %0d", u_status_edges.rises);
    $display("GATING COVER status_gate_fall %0d", u_status_edges.falls);
    $display("GATING COVER weight_gate_rise %0d", u_weight_edges.rises);
    $display("GATING COVER weight_gate_fall %0d", u_weight_edges.falls);
    $display("GATING COVER access_gate_rise %0d", u_access_edges.rises);
    $display("GATING COVER access_gate_fall %0d", u_access_edges.falls);
    $display("GATING CYCLES core %0d ring %0d", core_cycles, ring_cycles);
    if (core_cycles == 0 || ring_cycles == 0) begin
      $display("GATING FAIL no cycles compared");
    end else if (mismatches != 0) begin
      $display("GATING FAIL %0d mismatches", mismatches);
    end else begin
      $display("GATING PASS %0d cycles compared", core_cycles);
    end
  end

endmodule

// Rises and falls of a gate enable, from the second edge on
module gating_edges (
  input logic clk,
  input logic enable
);

  int unsigned rises = 0;
  int unsigned falls = 0;
  logic        started = 1'b0;
  logic        enable_last;

  always @(posedge clk) begin
    if (started && enable && !enable_last) rises++;
    if (started && !enable && enable_last) falls++;
    started = 1'b1;
    enable_last = enable;
  end

endmodule
