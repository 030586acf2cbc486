// Core-side configuration copies and crossing handshakes
//
// A commit from the ring is copied into the committed configuration, which the sequencer uses
// for channel enables and run. The epoch copy takes the committed settings at each epoch start,
// or follows them while nothing runs, and the readout copy takes the epoch copy at each swap, so
// one packet is always computed with the settings of the epoch it reports. The core also serves
// the posted state access and the interrupt clear, sends its status word to the ring over and
// over, and holds core_alive low after a reset until the ring has acknowledged it.
module config_core #(
  parameter int FINE_TAPS = 40
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Commit from the ring
  input  logic                   commit_request,
  output logic                   commit_acknowledge,
  input  logic [15:0]            shadow_enable,
  input  logic                   shadow_run,
  input  logic [15:0]            shadow_blocks,
  input  logic [4:0]             shadow_shift,
  input  logic [15:0]            shadow_config_number,
  input  logic [FINE_TAPS*8-1:0] shadow_weights,

  // Posted state access from the ring
  input  logic                   access_request,
  output logic                   access_acknowledge,
  output logic                   access_refused,
  input  logic                   access_write,
  input  logic [5:0]             access_address,
  input  logic [255:0]           access_data,

  // Interrupt clear from the ring
  input  logic                   irq_clear_request,
  output logic                   irq_clear_acknowledge,

  // Core reset handshake
  output logic                   core_alive,
  input  logic                   reset_seen,

  // Status word to the ring
  output logic                   status_request,
  input  logic                   status_acknowledge,
  output logic [15:0]            status_epoch_count,
  output logic [15:0]            status_start_epoch,
  output logic                   status_irq,
  output logic [15:0]            status_overrun_total,
  output logic [15:0]            status_drop_total,
  output logic [31:0]            status_timing,

  // Sequencer
  input  logic                   epoch_start,
  input  logic                   epoch_running,
  input  logic                   epoch_open,
  input  logic [15:0]            epoch_count,
  input  logic [31:0]            timing_figures,
  input  logic                   acc_done,
  input  logic                   acc_error,
  output logic [15:0]            cfg_enable,
  output logic                   cfg_run,
  output logic [15:0]            epoch_blocks,
  output logic                   acc_valid,
  output logic                   acc_write,
  output logic [5:0]             acc_addr,
  output logic [255:0]           acc_wdata,

  // Totals and readout
  input  logic                   swap,
  input  logic                   irq_level,
  input  logic [15:0]            overrun_total,
  input  logic [15:0]            drop_total,
  output logic [FINE_TAPS*8-1:0] ro_weights,
  output logic [4:0]             ro_shift,
  output logic [15:0]            ro_config_number,
  output logic                   irq_clear
);

  // Local reset
  logic local_reset_n;

  always_ff @(posedge clk) begin
    local_reset_n <= rst_n;
  end

  // Synchronisers
  logic commit_request_sync;
  logic access_request_sync;
  logic irq_clear_request_sync;
  logic reset_seen_sync;
  logic status_acknowledge_sync;

  sync_cell u_commit_request_sync (
    .clk   (clk),
    .rst_n (local_reset_n),
    .d     (commit_request),
    .q     (commit_request_sync)
  );

  sync_cell u_access_request_sync (
    .clk   (clk),
    .rst_n (local_reset_n),
    .d     (access_request),
    .q     (access_request_sync)
  );

  sync_cell u_irq_clear_request_sync (
    .clk   (clk),
    .rst_n (local_reset_n),
    .d     (irq_clear_request),
    .q     (irq_clear_request_sync)
  );

  sync_cell u_reset_seen_sync (
    .clk   (clk),
    .rst_n (local_reset_n),
    .d     (reset_seen),
    .q     (reset_seen_sync)
  );

  sync_cell u_status_acknowledge_sync (
    .clk   (clk),
    .rst_n (local_reset_n),
    .d     (status_acknowledge),
    .q     (status_acknowledge_sync)
  );

  // Core alive
  // Raised only once the ring has acknowledged the reset and both requests are low, so a
  // commit or access that was pending across the reset is never served.
  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      core_alive <= 1'b0;
    end else if (reset_seen_sync && !commit_request_sync && !access_request_sync) begin
      core_alive <= 1'b1;
    end
  end

  // Commit handshake
  // The acknowledge waits until a status word loaded after the copy has been taken by the
  // ring, so EPOCH_STATUS already shows this commit's start epoch when commit_done is set.
  logic commit_apply;
  logic commit_taken;
  logic commit_status_loaded;
  logic commit_applied;
  logic status_load;

  assign commit_apply = core_alive && commit_request_sync && !commit_acknowledge && !commit_taken;

  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      commit_acknowledge   <= 1'b0;
      commit_taken         <= 1'b0;
      commit_status_loaded <= 1'b0;
    end else if (commit_apply) begin
      commit_taken <= 1'b1;
    end else if (commit_taken && !commit_request_sync) begin
      commit_taken         <= 1'b0;
      commit_status_loaded <= 1'b0;
    end else if (commit_status_loaded && status_acknowledge_sync) begin
      commit_acknowledge   <= 1'b1;
      commit_taken         <= 1'b0;
      commit_status_loaded <= 1'b0;
    end else if (commit_taken && !commit_applied && status_load) begin
      commit_status_loaded <= 1'b1;
    end else if (!commit_request_sync && !commit_taken) begin
      commit_acknowledge <= 1'b0;
    end
  end

  // Committed copy
  // Crossing: the shadow is held by the ring while the request is high, and the copy is taken
  // only after the synchronised request is seen, under a max delay of one core period.
  logic                   committed_clk;
  logic                   committed_settings_clk;
  logic [15:0]            committed_blocks;
  logic [4:0]             committed_shift;
  logic [15:0]            committed_config_number;
  logic [FINE_TAPS*8-1:0] committed_weights;

  clock_gate u_committed_gate (
    .clk         (clk),
    .enable      (commit_apply || !local_reset_n),
    .test_enable (scan_en),
    .gated_clk   (committed_clk)
  );

  always_ff @(posedge committed_clk) begin
    if (!local_reset_n) begin
      cfg_enable <= '0;
      cfg_run    <= 1'b0;
    end else begin
      cfg_enable <= shadow_enable;
      cfg_run    <= shadow_run;
    end
  end

  // The epoch settings are copied one cycle after the enables and run. The sequencer takes
  // the enables in the cycle before epoch_start and the epoch copy loads at epoch_start, so
  // an epoch that starts on the edge of a commit gets old enables with old settings, and one
  // that starts a cycle later gets new ones with new. Copied on the same edge, that epoch
  // would get the old enables with the new settings and configuration number.
  clock_gate u_committed_settings_gate (
    .clk         (clk),
    .enable      (commit_applied || !local_reset_n),
    .test_enable (scan_en),
    .gated_clk   (committed_settings_clk)
  );

  // The epoch settings have no reset. Run is 0 after a reset, so a commit always writes them
  // before an epoch can use them.
  always_ff @(posedge committed_settings_clk) begin
    committed_blocks        <= shadow_blocks;
    committed_shift         <= shadow_shift;
    committed_config_number <= shadow_config_number;
    committed_weights       <= shadow_weights;
  end

  // Start epoch of the last commit
  // Taken in the cycle after the copy, the first in which the sequencer can use the new
  // enables. An epoch running then keeps its channels, so the new ones start with the next.
  logic [15:0] start_epoch;

  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      commit_applied <= 1'b0;
      start_epoch    <= '0;
    end else begin
      commit_applied <= commit_apply;

      if (commit_applied) begin
        start_epoch <= epoch_running ? epoch_count + 16'd1 : epoch_count;
      end
    end
  end

  // Epoch copy
  // Loaded at each epoch start. While no epoch runs and run is off it follows the committed
  // copy, which changes only at a commit, so we reload it once after each commit instead of
  // clocking it every cycle.
  logic                   epoch_clk;
  logic                   epoch_copy_current;
  logic                   epoch_load;
  logic [4:0]             epoch_shift;
  logic [15:0]            epoch_config_number;
  logic [FINE_TAPS*8-1:0] epoch_weights;

  assign epoch_load = epoch_start || (!epoch_open && !cfg_run && !epoch_copy_current);

  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      epoch_copy_current <= 1'b1;
    end else if (commit_applied) begin
      epoch_copy_current <= 1'b0;
    end else if (epoch_load) begin
      epoch_copy_current <= 1'b1;
    end
  end

  clock_gate u_epoch_gate (
    .clk         (clk),
    .enable      (epoch_load || !local_reset_n),
    .test_enable (scan_en),
    .gated_clk   (epoch_clk)
  );

  always_ff @(posedge epoch_clk) begin
    epoch_blocks        <= committed_blocks;
    epoch_shift         <= committed_shift;
    epoch_config_number <= committed_config_number;
    epoch_weights       <= committed_weights;
  end

  // Readout copy
  logic readout_clk;

  clock_gate u_readout_gate (
    .clk         (clk),
    .enable      (swap || !local_reset_n),
    .test_enable (scan_en),
    .gated_clk   (readout_clk)
  );

  always_ff @(posedge readout_clk) begin
    ro_weights       <= epoch_weights;
    ro_shift         <= epoch_shift;
    ro_config_number <= epoch_config_number;
  end

  // Interrupt clear
  // The acknowledge follows the synchronised request, so the clear pulses once per request.
  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      irq_clear_acknowledge <= 1'b0;
      irq_clear             <= 1'b0;
    end else begin
      irq_clear_acknowledge <= irq_clear_request_sync;
      irq_clear             <= irq_clear_request_sync && !irq_clear_acknowledge;
    end
  end

  // Posted state access
  // Crossing: address, write flag and data are held by the ring while the request is high, and
  // we copy them once the synchronised request is seen, under a max delay of one core period.
  // The copy also keeps a ring reset during the access from changing what the sequencer writes.
  logic access_begin;
  logic access_clk;

  assign access_begin = core_alive && access_request_sync && !acc_valid && !access_acknowledge;

  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      acc_valid          <= 1'b0;
      access_acknowledge <= 1'b0;
    end else begin
      if (access_begin) begin
        acc_valid <= 1'b1;
      end else if (acc_done) begin
        acc_valid <= 1'b0;
      end

      if (acc_valid && acc_done) begin
        access_acknowledge <= 1'b1;
      end else if (!access_request_sync) begin
        access_acknowledge <= 1'b0;
      end
    end
  end

  // The refusal has no reset. The ring may still take it on its late copy of an acknowledge
  // that our reset has already dropped, so it must hold until the next access ends.
  always_ff @(posedge clk) begin
    if (acc_valid && acc_done) begin
      access_refused <= acc_error;
    end
  end

  clock_gate u_access_gate (
    .clk         (clk),
    .enable      (access_begin || !local_reset_n),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    acc_write <= access_write;
    acc_addr  <= access_address;
    acc_wdata <= access_data;
  end

  // Status word
  // The word is loaded when both request and acknowledge are low and held until the ring has
  // acknowledged it. It is not loaded in reset or before core_alive rises: the ring may still
  // take the word on its late copy of a request that our reset dropped, and core_alive rises
  // only after the ring has seen the reset, when that copy is low.
  logic status_clk;

  assign status_load = core_alive && !status_request && !status_acknowledge_sync;

  always_ff @(posedge clk) begin
    if (!local_reset_n) begin
      status_request <= 1'b0;
    end else if (status_load) begin
      status_request <= 1'b1;
    end else if (status_acknowledge_sync) begin
      status_request <= 1'b0;
    end
  end

  clock_gate u_status_gate (
    .clk         (clk),
    .enable      (status_load),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    status_epoch_count   <= epoch_count;
    status_start_epoch   <= start_epoch;
    status_irq           <= irq_level;
    status_overrun_total <= overrun_total;
    status_drop_total    <= drop_total;
    status_timing        <= timing_figures;
  end

endmodule
