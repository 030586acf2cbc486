// Kirkbean-CORR: Galileo E5 AltBOC pilot correlator, 16 channels
module kirkbean_corr #(
  parameter int FINE_TAPS = 40
) (
  // core clock and reset
  input  logic         clk,
  input  logic         rst_n,

  // samples from the decimator
  input  logic         smp_valid,
  input  logic [3:0]   smp_i,
  input  logic [3:0]   smp_q,

  // totals stream
  output logic [127:0] axis_tdata,
  output logic         axis_tvalid,
  output logic         axis_tlast,
  input  logic         axis_tready,
  output logic         epoch_irq,

  // register ring
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [3:0]   ring_node_id,
  input  logic         ring_in_valid,
  input  logic         ring_in_first,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic         ring_out_first,
  output logic [31:0]  ring_out_data,

  // scan, chains stitched after placement
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  // internal nets
  logic                        core_reset_n;
  logic                        ring_reset_n;
  logic                        block_release;
  logic [1:0]                  release_block;
  logic [3:0]                  block_held;
  logic                        write_enable;
  logic [6:0]                  write_address;
  logic [63:0]                 write_data;
  logic                        overrun;
  logic                        sample_read_enable;
  logic [6:0]                  sample_read_address;
  logic [63:0]                 sample_word;
  logic                        load_rates;
  logic                        load_state;
  logic                        load_history;
  logic                        load_codes;
  logic                        pair_valid;
  logic                        pair_first;
  logic                        pair_last;
  logic [1:0]                  sample_select;
  logic                        state_request_enable;
  logic                        state_request_write;
  logic [5:0]                  state_request_address;
  logic [255:0]                state_request_data;
  logic [255:0]                state_read_data;
  logic [255:0]                store_word1;
  logic [255:0]                store_word2;
  logic                        accumulate_valid;
  logic                        accumulate_ahead;
  logic                        accumulate_first;
  logic                        accumulate_last;
  logic                        burst_capture;
  logic [3:0]                  burst_channel;
  logic                        burst_first;
  logic                        burst_last;
  logic                        epoch_end;
  logic [15:0]                 epoch_mask;
  logic [15:0]                 epoch_number;
  logic                        epoch_closed;
  logic [15:0]                 cfg_enable;
  logic                        cfg_run;
  logic [15:0]                 epoch_blocks;
  logic                        epoch_start;
  logic                        epoch_running;
  logic                        epoch_open;
  logic [15:0]                 epoch_count;
  logic [31:0]                 timing_figures;
  logic                        acc_valid;
  logic                        acc_write;
  logic [5:0]                  acc_addr;
  logic [255:0]                acc_wdata;
  logic                        acc_done;
  logic                        acc_error;
  logic [255:0]                acc_rdata;
  logic [3:0]                  carrier_index0;
  logic [3:0]                  carrier_index1;
  logic                        index_valid;
  logic [3:0]                  line_index;
  logic [23:0]                 sideband_index;
  logic [FINE_TAPS*2-1:0]      history_index;
  logic [127:0]                burst_snapshot;
  logic                        wiped_valid;
  logic                        wiped_first;
  logic                        wiped_last;
  logic [5:0]                  wiped_i0;
  logic [5:0]                  wiped_q0;
  logic [5:0]                  wiped_i1;
  logic [5:0]                  wiped_q1;
  logic [159:0]                broadcast;
  logic [(FINE_TAPS+4)*40-1:0] burst_sums;
  logic                        drain_valid;
  logic                        drain_ready;
  logic [3:0]                  drain_channel;
  logic [4:0]                  drain_word;
  logic                        drain_first;
  logic                        drain_snapshot;
  logic [127:0]                drain_data;
  logic                        drain_busy;
  logic                        write_buffer;
  logic [3:0]                  update_enable;
  logic                        update_write;
  logic [7:0]                  update_address;
  logic [127:0]                update_data;
  logic [511:0]                bank_read_data;
  logic                        totals_busy;
  logic [7:0]                  fetch_address;
  logic                        swap;
  logic                        irq_clear;
  logic [15:0]                 overrun_total;
  logic [15:0]                 drop_total;
  logic [15:0]                 ro_config_number;
  logic [3:0]                  fetch_enable;
  logic                        word_valid;
  logic [127:0]                word_data;
  logic                        word_first;
  logic                        word_last;
  logic                        shape_done;
  logic [31:0]                 shape_metric;
  logic [31:0]                 shape_total;
  logic                        stream_valid;
  logic [127:0]                stream_data;
  logic                        stream_last;
  logic                        beat_taken;
  logic [FINE_TAPS*8-1:0]      ro_weights;
  logic [4:0]                  ro_shift;
  logic [11:0]                 register_address;
  logic                        register_write;
  logic [31:0]                 register_write_data;
  logic [31:0]                 register_read_data;
  logic                        register_present;
  logic                        register_writable;
  logic                        register_busy;
  logic                        commit_start;
  logic                        irq_clear_start;
  logic                        access_start;
  logic                        commit_busy;
  logic                        irq_clear_busy;
  logic                        access_busy;
  logic                        core_ready;
  logic                        core_lost;
  logic                        commit_finished;
  logic                        commit_failed;
  logic                        access_finished;
  logic                        access_failed;
  logic                        epoch_irq_seen;
  logic                        commit_request;
  logic                        commit_acknowledge;
  logic [15:0]                 shadow_enable;
  logic                        shadow_run;
  logic [15:0]                 shadow_blocks;
  logic [4:0]                  shadow_shift;
  logic [15:0]                 shadow_config_number;
  logic [FINE_TAPS*8-1:0]      shadow_weights;
  logic                        access_request;
  logic                        access_acknowledge;
  logic                        access_refused;
  logic                        access_write;
  logic [5:0]                  access_address;
  logic [255:0]                access_data;
  logic                        irq_clear_request;
  logic                        irq_clear_acknowledge;
  logic                        core_alive;
  logic                        reset_seen;
  logic                        status_request;
  logic                        status_acknowledge;
  logic [15:0]                 status_epoch_count;
  logic [15:0]                 status_start_epoch;
  logic                        status_irq;
  logic [15:0]                 status_overrun_total;
  logic [15:0]                 status_drop_total;
  logic [31:0]                 status_timing;

  reset_sync u_reset_sync_core (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_reset_n)
  );

  reset_sync u_reset_sync_ring (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (ring_reset_n)
  );

  sample_writer u_sample_writer (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .smp_valid     (smp_valid),
    .smp_i         (smp_i),
    .smp_q         (smp_q),
    .block_release (block_release),
    .release_block (release_block),
    .block_held    (block_held),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .overrun       (overrun)
  );

  sample_ram u_sample_ram (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (sample_read_enable),
    .read_address  (sample_read_address),
    .read_data     (sample_word)
  );

  sequencer u_sequencer (
    .clk                   (clk),
    .rst_n                 (core_reset_n),
    .scan_en               (scan_en),
    .block_held            (block_held),
    .block_release         (block_release),
    .release_block         (release_block),
    .sample_read_enable    (sample_read_enable),
    .sample_read_address   (sample_read_address),
    .load_rates            (load_rates),
    .load_state            (load_state),
    .load_history          (load_history),
    .load_codes            (load_codes),
    .pair_valid            (pair_valid),
    .pair_first            (pair_first),
    .pair_last             (pair_last),
    .sample_select         (sample_select),
    .state_request_enable  (state_request_enable),
    .state_request_write   (state_request_write),
    .state_request_address (state_request_address),
    .state_request_data    (state_request_data),
    .state_read_data       (state_read_data),
    .store_word1           (store_word1),
    .store_word2           (store_word2),
    .accumulate_valid      (accumulate_valid),
    .accumulate_first      (accumulate_first),
    .accumulate_last       (accumulate_last),
    .burst_capture         (burst_capture),
    .burst_channel         (burst_channel),
    .burst_first           (burst_first),
    .burst_last            (burst_last),
    .epoch_end             (epoch_end),
    .epoch_mask            (epoch_mask),
    .epoch_number          (epoch_number),
    .epoch_closed          (epoch_closed),
    .cfg_enable            (cfg_enable),
    .cfg_run               (cfg_run),
    .epoch_blocks          (epoch_blocks),
    .epoch_start           (epoch_start),
    .epoch_running         (epoch_running),
    .epoch_open            (epoch_open),
    .epoch_count           (epoch_count),
    .timing_figures        (timing_figures),
    .acc_valid             (acc_valid),
    .acc_write             (acc_write),
    .acc_addr              (acc_addr),
    .acc_wdata             (acc_wdata),
    .acc_done              (acc_done),
    .acc_error             (acc_error),
    .acc_rdata             (acc_rdata)
  );

  state_ram u_state_ram (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .request_enable  (state_request_enable),
    .request_write   (state_request_write),
    .request_address (state_request_address),
    .request_data    (state_request_data),
    .read_data       (state_read_data)
  );

  replica_gen #(.FINE_TAPS (FINE_TAPS)) u_replica_gen (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .read_data      (state_read_data),
    .load_rates     (load_rates),
    .load_state     (load_state),
    .load_history   (load_history),
    .load_codes     (load_codes),
    .pair_valid     (pair_valid),
    .pair_last      (pair_last),
    .carrier_index0 (carrier_index0),
    .carrier_index1 (carrier_index1),
    .index_valid    (index_valid),
    .line_index     (line_index),
    .sideband_index (sideband_index),
    .history_index  (history_index),
    .store_word1    (store_word1),
    .store_word2    (store_word2),
    .snapshot       (burst_snapshot)
  );

  wipeoff u_wipeoff (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .sample_word    (sample_word),
    .sample_select  (sample_select),
    .pair_valid     (pair_valid),
    .pair_first     (pair_first),
    .pair_last      (pair_last),
    .carrier_index0 (carrier_index0),
    .carrier_index1 (carrier_index1),
    .wiped_valid    (wiped_valid),
    .wiped_first    (wiped_first),
    .wiped_last     (wiped_last),
    .wiped_i0       (wiped_i0),
    .wiped_q0       (wiped_q0),
    .wiped_i1       (wiped_i1),
    .wiped_q1       (wiped_q1)
  );

  rotator u_rotator (
    .clk              (clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .wiped_valid      (wiped_valid),
    .wiped_first      (wiped_first),
    .wiped_last       (wiped_last),
    .wiped_i0         (wiped_i0),
    .wiped_q0         (wiped_q0),
    .wiped_i1         (wiped_i1),
    .wiped_q1         (wiped_q1),
    .accumulate_valid (accumulate_valid),
    .accumulate_ahead (accumulate_ahead),
    .accumulate_first (accumulate_first),
    .accumulate_last  (accumulate_last),
    .broadcast        (broadcast)
  );

  tap_array #(.FINE_TAPS (FINE_TAPS)) u_tap_array (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .broadcast         (broadcast),
    .accumulate_ahead  (accumulate_ahead),
    .accumulate_first  (accumulate_first),
    .index_valid       (index_valid),
    .line_index        (line_index),
    .sideband_index    (sideband_index),
    .history_load_low  (load_state),
    .history_load_high (load_history),
    .history_index     (history_index),
    .burst_sums        (burst_sums)
  );

  drain_buffer #(.FINE_TAPS (FINE_TAPS)) u_drain_buffer (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .burst_capture  (burst_capture),
    .burst_channel  (burst_channel),
    .burst_first    (burst_first),
    .burst_last     (burst_last),
    .burst_sums     (burst_sums),
    .burst_snapshot (burst_snapshot),
    .drain_valid    (drain_valid),
    .drain_ready    (drain_ready),
    .drain_channel  (drain_channel),
    .drain_word     (drain_word),
    .drain_first    (drain_first),
    .drain_snapshot (drain_snapshot),
    .drain_data     (drain_data),
    .drain_busy     (drain_busy)
  );

  totals_rmw u_totals_rmw (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .write_buffer   (write_buffer),
    .drain_valid    (drain_valid),
    .drain_ready    (drain_ready),
    .drain_channel  (drain_channel),
    .drain_word     (drain_word),
    .drain_first    (drain_first),
    .drain_snapshot (drain_snapshot),
    .drain_data     (drain_data),
    .update_enable  (update_enable),
    .update_write   (update_write),
    .update_address (update_address),
    .update_data    (update_data),
    .bank_read_data (bank_read_data),
    .totals_busy    (totals_busy)
  );

  totals_ram u_totals_ram_0 (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .update_enable  (update_enable[0]),
    .update_write   (update_write),
    .update_address (update_address),
    .update_data    (update_data),
    .fetch_enable   (fetch_enable[0]),
    .fetch_address  (fetch_address),
    .read_data      (bank_read_data[127:0])
  );

  totals_ram u_totals_ram_1 (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .update_enable  (update_enable[1]),
    .update_write   (update_write),
    .update_address (update_address),
    .update_data    (update_data),
    .fetch_enable   (fetch_enable[1]),
    .fetch_address  (fetch_address),
    .read_data      (bank_read_data[255:128])
  );

  totals_ram u_totals_ram_2 (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .update_enable  (update_enable[2]),
    .update_write   (update_write),
    .update_address (update_address),
    .update_data    (update_data),
    .fetch_enable   (fetch_enable[2]),
    .fetch_address  (fetch_address),
    .read_data      (bank_read_data[383:256])
  );

  totals_ram u_totals_ram_3 (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .update_enable  (update_enable[3]),
    .update_write   (update_write),
    .update_address (update_address),
    .update_data    (update_data),
    .fetch_enable   (fetch_enable[3]),
    .fetch_address  (fetch_address),
    .read_data      (bank_read_data[511:384])
  );

  readout #(.FINE_TAPS (FINE_TAPS)) u_readout (
    .clk              (clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .epoch_end        (epoch_end),
    .epoch_mask       (epoch_mask),
    .epoch_number     (epoch_number),
    .overrun          (overrun),
    .drain_busy       (drain_busy),
    .totals_busy      (totals_busy),
    .write_buffer     (write_buffer),
    .epoch_closed     (epoch_closed),
    .swap             (swap),
    .epoch_irq        (epoch_irq),
    .irq_clear        (irq_clear),
    .overrun_total    (overrun_total),
    .drop_total       (drop_total),
    .ro_config_number (ro_config_number),
    .fetch_enable     (fetch_enable),
    .fetch_address    (fetch_address),
    .bank_read_data   (bank_read_data),
    .word_valid       (word_valid),
    .word_data        (word_data),
    .word_first       (word_first),
    .word_last        (word_last),
    .shape_done       (shape_done),
    .shape_metric     (shape_metric),
    .shape_total      (shape_total),
    .stream_valid     (stream_valid),
    .stream_data      (stream_data),
    .stream_last      (stream_last),
    .beat_taken       (beat_taken)
  );

  shape_unit #(.FINE_TAPS (FINE_TAPS)) u_shape_unit (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .word_valid   (word_valid),
    .word_data    (word_data),
    .word_first   (word_first),
    .word_last    (word_last),
    .ro_weights   (ro_weights),
    .ro_shift     (ro_shift),
    .shape_done   (shape_done),
    .shape_metric (shape_metric),
    .shape_total  (shape_total)
  );

  stream_out u_stream_out (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .stream_valid (stream_valid),
    .stream_data  (stream_data),
    .stream_last  (stream_last),
    .beat_taken   (beat_taken),
    .axis_tdata   (axis_tdata),
    .axis_tvalid  (axis_tvalid),
    .axis_tlast   (axis_tlast),
    .axis_tready  (axis_tready)
  );

  ring_node u_ring_node (
    .ring_clk            (ring_clk),
    .ring_rst_n          (ring_reset_n),
    .ring_node_id        (ring_node_id),
    .ring_in_valid       (ring_in_valid),
    .ring_in_first       (ring_in_first),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_first      (ring_out_first),
    .ring_out_data       (ring_out_data),
    .register_address    (register_address),
    .register_write      (register_write),
    .register_write_data (register_write_data),
    .register_read_data  (register_read_data),
    .register_present    (register_present),
    .register_writable   (register_writable),
    .register_busy       (register_busy),
    .commit_start        (commit_start),
    .irq_clear_start     (irq_clear_start),
    .access_start        (access_start),
    .commit_busy         (commit_busy),
    .irq_clear_busy      (irq_clear_busy),
    .access_busy         (access_busy),
    .core_ready          (core_ready),
    .core_lost           (core_lost),
    .commit_finished     (commit_finished),
    .commit_failed       (commit_failed),
    .access_finished     (access_finished),
    .access_failed       (access_failed),
    .epoch_irq_seen      (epoch_irq_seen)
  );

  config_shadow #(.FINE_TAPS (FINE_TAPS)) u_config_shadow (
    .ring_clk              (ring_clk),
    .ring_rst_n            (ring_reset_n),
    .scan_en               (scan_en),
    .register_address      (register_address),
    .register_write        (register_write),
    .register_write_data   (register_write_data),
    .register_read_data    (register_read_data),
    .register_present      (register_present),
    .register_writable     (register_writable),
    .register_busy         (register_busy),
    .commit_start          (commit_start),
    .irq_clear_start       (irq_clear_start),
    .access_start          (access_start),
    .commit_busy           (commit_busy),
    .irq_clear_busy        (irq_clear_busy),
    .access_busy           (access_busy),
    .core_ready            (core_ready),
    .core_lost             (core_lost),
    .commit_finished       (commit_finished),
    .commit_failed         (commit_failed),
    .access_finished       (access_finished),
    .access_failed         (access_failed),
    .epoch_irq_seen        (epoch_irq_seen),
    .commit_request        (commit_request),
    .commit_acknowledge    (commit_acknowledge),
    .shadow_enable         (shadow_enable),
    .shadow_run            (shadow_run),
    .shadow_blocks         (shadow_blocks),
    .shadow_shift          (shadow_shift),
    .shadow_config_number  (shadow_config_number),
    .shadow_weights        (shadow_weights),
    .access_request        (access_request),
    .access_acknowledge    (access_acknowledge),
    .access_refused        (access_refused),
    .access_write          (access_write),
    .access_address        (access_address),
    .access_data           (access_data),
    .access_read_data      (acc_rdata),
    .irq_clear_request     (irq_clear_request),
    .irq_clear_acknowledge (irq_clear_acknowledge),
    .core_alive            (core_alive),
    .reset_seen            (reset_seen),
    .status_request        (status_request),
    .status_acknowledge    (status_acknowledge),
    .status_epoch_count    (status_epoch_count),
    .status_start_epoch    (status_start_epoch),
    .status_irq            (status_irq),
    .status_overrun_total  (status_overrun_total),
    .status_drop_total     (status_drop_total),
    .status_timing         (status_timing)
  );

  config_core #(.FINE_TAPS (FINE_TAPS)) u_config_core (
    .clk                   (clk),
    .rst_n                 (core_reset_n),
    .scan_en               (scan_en),
    .commit_request        (commit_request),
    .commit_acknowledge    (commit_acknowledge),
    .shadow_enable         (shadow_enable),
    .shadow_run            (shadow_run),
    .shadow_blocks         (shadow_blocks),
    .shadow_shift          (shadow_shift),
    .shadow_config_number  (shadow_config_number),
    .shadow_weights        (shadow_weights),
    .access_request        (access_request),
    .access_acknowledge    (access_acknowledge),
    .access_refused        (access_refused),
    .access_write          (access_write),
    .access_address        (access_address),
    .access_data           (access_data),
    .irq_clear_request     (irq_clear_request),
    .irq_clear_acknowledge (irq_clear_acknowledge),
    .core_alive            (core_alive),
    .reset_seen            (reset_seen),
    .status_request        (status_request),
    .status_acknowledge    (status_acknowledge),
    .status_epoch_count    (status_epoch_count),
    .status_start_epoch    (status_start_epoch),
    .status_irq            (status_irq),
    .status_overrun_total  (status_overrun_total),
    .status_drop_total     (status_drop_total),
    .status_timing         (status_timing),
    .epoch_start           (epoch_start),
    .epoch_running         (epoch_running),
    .epoch_open            (epoch_open),
    .epoch_count           (epoch_count),
    .timing_figures        (timing_figures),
    .acc_done              (acc_done),
    .acc_error             (acc_error),
    .cfg_enable            (cfg_enable),
    .cfg_run               (cfg_run),
    .epoch_blocks          (epoch_blocks),
    .acc_valid             (acc_valid),
    .acc_write             (acc_write),
    .acc_addr              (acc_addr),
    .acc_wdata             (acc_wdata),
    .swap                  (swap),
    .irq_level             (epoch_irq),
    .overrun_total         (overrun_total),
    .drop_total            (drop_total),
    .ro_weights            (ro_weights),
    .ro_shift              (ro_shift),
    .ro_config_number      (ro_config_number),
    .irq_clear             (irq_clear)
  );


  // scan outputs are driven by the stitched chains in the netlist
  assign scan_out = '0;

endmodule
