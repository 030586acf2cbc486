// Ring-side configuration registers and crossing handshakes
//
// Firmware writes the shadow registers over the ring, and a commit hands the whole shadow to
// the core with a four-phase request and acknowledge. The shadow is locked while a commit is
// pending, so the core can copy it as soon as it sees the request. The posted state access and
// the interrupt clear use the same scheme, the core sends its status word back the same way,
// and a core_alive level with a reset acknowledge tells the ring when the core was reset.
module config_shadow #(
  parameter int FINE_TAPS = 40
) (
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic                   scan_en,

  // Register access from the ring node
  input  logic [11:0]            register_address,
  input  logic                   register_write,
  input  logic [31:0]            register_write_data,
  output logic [31:0]            register_read_data,
  output logic                   register_present,
  output logic                   register_writable,
  output logic                   register_busy,

  // Requests and results
  input  logic                   commit_start,
  input  logic                   irq_clear_start,
  input  logic                   access_start,
  output logic                   commit_busy,
  output logic                   irq_clear_busy,
  output logic                   access_busy,
  output logic                   core_ready,
  output logic                   core_lost,
  output logic                   commit_finished,
  output logic                   commit_failed,
  output logic                   access_finished,
  output logic                   access_failed,
  output logic                   epoch_irq_seen,

  // Commit to the core
  output logic                   commit_request,
  input  logic                   commit_acknowledge,
  output logic [15:0]            shadow_enable,
  output logic                   shadow_run,
  output logic [15:0]            shadow_blocks,
  output logic [4:0]             shadow_shift,
  output logic [15:0]            shadow_config_number,
  output logic [FINE_TAPS*8-1:0] shadow_weights,

  // Posted state access
  output logic                   access_request,
  input  logic                   access_acknowledge,
  input  logic                   access_refused,
  output logic                   access_write,
  output logic [5:0]             access_address,
  output logic [255:0]           access_data,
  input  logic [255:0]           access_read_data,

  // Interrupt clear
  output logic                   irq_clear_request,
  input  logic                   irq_clear_acknowledge,

  // Core reset handshake
  input  logic                   core_alive,
  output logic                   reset_seen,

  // Status word from the core
  input  logic                   status_request,
  output logic                   status_acknowledge,
  input  logic [15:0]            status_epoch_count,
  input  logic [15:0]            status_start_epoch,
  input  logic                   status_irq,
  input  logic [15:0]            status_overrun_total,
  input  logic [15:0]            status_drop_total,
  input  logic [31:0]            status_timing
);

  localparam int WEIGHT_REGISTERS = (FINE_TAPS + 3) / 4;

  localparam logic [11:0] CONFIG_NUMBER_ADDRESS  = 12'h003;
  localparam logic [11:0] CHANNEL_ENABLE_ADDRESS = 12'h004;
  localparam logic [11:0] EPOCH_CONTROL_ADDRESS  = 12'h005;
  localparam logic [11:0] ACCESS_ADDRESS         = 12'h006;
  localparam logic [11:0] EPOCH_STATUS_ADDRESS   = 12'h007;
  localparam logic [11:0] COUNTS_ADDRESS         = 12'h008;
  localparam logic [11:0] BURST_TIMING_ADDRESS   = 12'h009;
  localparam logic [11:0] WEIGHT_ADDRESS         = 12'h010;
  localparam logic [11:0] ACCESS_DATA_ADDRESS    = 12'h020;

  localparam logic [15:0] DEFAULT_BLOCKS = 16'd400;

  // Local reset
  logic local_reset_n;

  always_ff @(posedge ring_clk) begin
    local_reset_n <= ring_rst_n;
  end

  // Synchronisers
  logic commit_acknowledge_sync;
  logic access_acknowledge_sync;
  logic irq_clear_acknowledge_sync;
  logic core_alive_sync;
  logic status_request_sync;

  sync_cell u_commit_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (local_reset_n),
    .d     (commit_acknowledge),
    .q     (commit_acknowledge_sync)
  );

  sync_cell u_access_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (local_reset_n),
    .d     (access_acknowledge),
    .q     (access_acknowledge_sync)
  );

  sync_cell u_irq_clear_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (local_reset_n),
    .d     (irq_clear_acknowledge),
    .q     (irq_clear_acknowledge_sync)
  );

  sync_cell u_core_alive_sync (
    .clk   (ring_clk),
    .rst_n (local_reset_n),
    .d     (core_alive),
    .q     (core_alive_sync)
  );

  sync_cell u_status_request_sync (
    .clk   (ring_clk),
    .rst_n (local_reset_n),
    .d     (status_request),
    .q     (status_request_sync)
  );

  // Synchroniser settling
  // The synchronisers come out of reset at 0, so for two cycles core_alive_sync is not a
  // sample of the core. We ignore it until then to avoid reporting a core reset after every
  // ring reset.
  logic [1:0] settle;
  logic       crossing_settled;

  always_ff @(posedge ring_clk) begin
    if (!local_reset_n) begin
      settle <= '0;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  assign crossing_settled = settle[1];

  // Core reset handshake
  assign core_lost  = crossing_settled && !core_alive_sync;
  assign core_ready = crossing_settled && core_alive_sync && !reset_seen;

  always_ff @(posedge ring_clk) begin
    if (!local_reset_n) begin
      reset_seen <= 1'b0;
    end else if (core_lost) begin
      reset_seen <= 1'b1;
    end else if (core_alive_sync) begin
      reset_seen <= 1'b0;
    end
  end

  // Commit handshake
  // After a ring reset the default shadow is committed through the same handshake. That
  // commit survives a core reset and is issued again, while a firmware commit is cancelled.
  logic commit_pending;
  logic commit_default;
  logic commit_issue;
  logic commit_complete;

  assign commit_busy     = commit_request || commit_pending || commit_default;
  assign commit_issue    = !commit_request && (commit_pending || commit_default)
                        && core_ready && !commit_acknowledge_sync;
  assign commit_complete = commit_request && commit_acknowledge_sync;
  assign commit_finished = commit_complete && !core_lost;
  assign commit_failed   = core_lost && (commit_pending || (commit_request && !commit_default));

  always_ff @(posedge ring_clk) begin
    if (!local_reset_n) begin
      commit_request <= 1'b0;
      commit_pending <= 1'b0;
      commit_default <= 1'b1;
    end else if (core_lost) begin
      commit_request <= 1'b0;
      commit_pending <= 1'b0;
    end else if (commit_complete) begin
      commit_request <= 1'b0;
      commit_default <= 1'b0;
    end else if (commit_issue) begin
      commit_request <= 1'b1;
      commit_pending <= 1'b0;
    end else if (commit_start) begin
      commit_pending <= 1'b1;
    end
  end

  // Posted access handshake
  logic access_pending;
  logic access_issue;
  logic access_complete;

  assign access_busy     = access_request || access_pending;
  assign access_issue    = !access_request && access_pending && core_ready
                        && !access_acknowledge_sync;
  assign access_complete = access_request && access_acknowledge_sync;
  assign access_finished = access_complete && !core_lost && !access_refused;
  assign access_failed   = core_lost ? access_busy || access_start : access_complete && access_refused;

  always_ff @(posedge ring_clk) begin
    if (!local_reset_n) begin
      access_request <= 1'b0;
      access_pending <= 1'b0;
    end else if (core_lost) begin
      access_request <= 1'b0;
      access_pending <= 1'b0;
    end else if (access_complete) begin
      access_request <= 1'b0;
    end else if (access_issue) begin
      access_request <= 1'b1;
      access_pending <= 1'b0;
    end else if (access_start) begin
      access_pending <= 1'b1;
    end
  end

  // Interrupt clear handshake
  logic irq_clear_pending;

  assign irq_clear_busy = irq_clear_request || irq_clear_pending;

  always_ff @(posedge ring_clk) begin
    if (!local_reset_n) begin
      irq_clear_request <= 1'b0;
      irq_clear_pending <= 1'b0;
    end else if (irq_clear_request && irq_clear_acknowledge_sync) begin
      irq_clear_request <= 1'b0;
    end else if (irq_clear_pending && !irq_clear_acknowledge_sync) begin
      irq_clear_request <= 1'b1;
      irq_clear_pending <= 1'b0;
    end else if (irq_clear_start) begin
      irq_clear_pending <= 1'b1;
    end
  end

  // Status word from the core
  // Crossing: the core holds the status word while its request is high, and we capture it
  // only once the synchronised request is seen, under a max delay of one core period.
  logic [15:0] epoch_count_seen;
  logic [15:0] start_epoch_seen;
  logic [15:0] overrun_total_seen;
  logic [15:0] drop_total_seen;
  logic [31:0] timing_seen;

  logic        status_take;
  logic        status_clk;

  assign status_take = status_request_sync && !status_acknowledge;

  always_ff @(posedge ring_clk) begin
    if (!local_reset_n) begin
      status_acknowledge <= 1'b0;
    end else if (status_take) begin
      status_acknowledge <= 1'b1;
    end else if (!status_request_sync) begin
      status_acknowledge <= 1'b0;
    end
  end

  clock_gate u_status_gate (
    .clk         (ring_clk),
    .enable      (status_take || !local_reset_n),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (!local_reset_n) begin
      epoch_count_seen   <= '0;
      start_epoch_seen   <= '0;
      epoch_irq_seen     <= 1'b0;
      overrun_total_seen <= '0;
      drop_total_seen    <= '0;
      timing_seen        <= '0;
    end else begin
      epoch_count_seen   <= status_epoch_count;
      start_epoch_seen   <= status_start_epoch;
      epoch_irq_seen     <= status_irq;
      overrun_total_seen <= status_overrun_total;
      drop_total_seen    <= status_drop_total;
      timing_seen        <= status_timing;
    end
  end

  // Address decode
  logic        is_config_number;
  logic        is_channel_enable;
  logic        is_epoch_control;
  logic        is_access;
  logic        is_epoch_status;
  logic        is_counts;
  logic        is_burst_timing;
  logic        is_weight;
  logic        is_access_data;
  logic [3:0]  weight_index;
  logic [2:0]  data_index;

  assign is_config_number  = register_address == CONFIG_NUMBER_ADDRESS;
  assign is_channel_enable = register_address == CHANNEL_ENABLE_ADDRESS;
  assign is_epoch_control  = register_address == EPOCH_CONTROL_ADDRESS;
  assign is_access         = register_address == ACCESS_ADDRESS;
  assign is_epoch_status   = register_address == EPOCH_STATUS_ADDRESS;
  assign is_counts         = register_address == COUNTS_ADDRESS;
  assign is_burst_timing   = register_address == BURST_TIMING_ADDRESS;
  assign is_weight         = register_address >= WEIGHT_ADDRESS
                          && register_address < WEIGHT_ADDRESS + 12'(WEIGHT_REGISTERS);
  assign is_access_data    = register_address[11:3] == ACCESS_DATA_ADDRESS[11:3];
  assign weight_index      = register_address[3:0];
  assign data_index        = register_address[2:0];

  // Shadow registers
  logic [7:0] weight [FINE_TAPS];

  always_ff @(posedge ring_clk) begin
    if (!local_reset_n) begin
      shadow_config_number <= '0;
      shadow_enable        <= '0;
      shadow_blocks        <= DEFAULT_BLOCKS;
      shadow_run           <= 1'b0;
      shadow_shift         <= '0;
    end else if (register_write) begin
      if (is_config_number) begin
        shadow_config_number <= register_write_data[15:0];
      end

      if (is_channel_enable) begin
        shadow_enable <= register_write_data[15:0];
      end

      if (is_epoch_control) begin
        shadow_blocks <= register_write_data[15:0];
        shadow_run    <= register_write_data[16];
        shadow_shift  <= register_write_data[21:17];
      end
    end
  end

  logic weight_clk;

  clock_gate u_weight_gate (
    .clk         (ring_clk),
    .enable      ((register_write && is_weight) || !local_reset_n),
    .test_enable (scan_en),
    .gated_clk   (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    for (int tap = 0; tap < FINE_TAPS; tap++) begin
      if (!local_reset_n) begin
        weight[tap] <= '0;
      end else if (register_write && is_weight && 32'(weight_index) == tap / 4) begin
        weight[tap] <= register_write_data[8 * (tap % 4) +: 8];
      end
    end
  end

  // Weight words
  logic [31:0] weight_word [WEIGHT_REGISTERS];

  for (genvar tap = 0; tap < FINE_TAPS; tap++) begin : g_weight
    assign shadow_weights[8 * tap +: 8] = weight[tap];
  end

  for (genvar word = 0; word < WEIGHT_REGISTERS; word++) begin : g_weight_word
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      if (4 * word + lane < FINE_TAPS) begin : g_used
        assign weight_word[word][8 * lane +: 8] = weight[4 * word + lane];
      end else begin : g_unused
        assign weight_word[word][8 * lane +: 8] = '0;
      end
    end
  end

  // Access registers
  // Crossing: a read loads ACCESS_DATA from the sequencer's read register, which holds its
  // value from acc_done on, and access_refused is held with the acknowledge. Both are taken only
  // once the synchronised acknowledge is seen, under a max delay of one core period.
  logic access_clk;

  clock_gate u_access_gate (
    .clk         (ring_clk),
    .enable      ((access_complete && !core_lost && !access_write) || (register_write && (is_access || is_access_data))
                  || !local_reset_n),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    if (!local_reset_n) begin
      access_write   <= 1'b0;
      access_address <= '0;
      access_data    <= '0;
    end else if (access_complete && !core_lost && !access_write) begin
      access_data <= access_read_data;
    end else if (register_write) begin
      if (is_access) begin
        access_write   <= register_write_data[8];
        access_address <= register_write_data[5:0];
      end

      // Constant slices: a part-select with a variable base on the left lost the upper
      // words in Yosys's reading of this block.
      for (int word = 0; word < 8; word++) begin
        if (is_access_data && data_index == 3'(word)) begin
          access_data[32 * word +: 32] <= register_write_data;
        end
      end
    end
  end

  // Register map
  always_comb begin
    register_read_data = '0;
    register_present   = 1'b1;
    register_writable  = 1'b1;
    register_busy      = 1'b0;

    if (is_config_number) begin
      register_read_data = {16'd0, shadow_config_number};
      register_busy      = commit_busy;
    end else if (is_channel_enable) begin
      register_read_data = {16'd0, shadow_enable};
      register_busy      = commit_busy;
    end else if (is_epoch_control) begin
      register_read_data = {10'd0, shadow_shift, shadow_run, shadow_blocks};
      register_busy      = commit_busy;
    end else if (is_weight) begin
      register_read_data = weight_word[weight_index];
      register_busy      = commit_busy;
    end else if (is_access) begin
      register_read_data = {23'd0, access_write, 2'd0, access_address};
      register_busy      = access_busy;
    end else if (is_access_data) begin
      register_read_data = access_data[32 * data_index +: 32];
      register_busy      = access_busy;
    end else if (is_epoch_status) begin
      register_read_data = {start_epoch_seen, epoch_count_seen};
      register_writable  = 1'b0;
    end else if (is_counts) begin
      register_read_data = {drop_total_seen, overrun_total_seen};
      register_writable  = 1'b0;
    end else if (is_burst_timing) begin
      register_read_data = timing_seen;
      register_writable  = 1'b0;
    end else begin
      register_present  = 1'b0;
      register_writable = 1'b0;
    end
  end

endmodule
