// Block and burst sequencer. For every ready sample block it runs the active
// channels in ascending order, one burst of 137 cycles each, driving the state
// RAM reads and stores, the generator loads, the sample RAM reads and the
// pair strobes from a per-channel step counter. It keeps the epoch count and
// the active mask, measures the switch and burst figures from the tap
// accumulate enables and serves posted firmware state accesses in the cycles
// where the state RAM is free.
module sequencer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   block_held,
  output logic         block_release,
  output logic [1:0]   release_block,
  output logic         sample_read_enable,
  output logic [6:0]   sample_read_address,
  output logic         load_rates,
  output logic         load_state,
  output logic         load_history,
  output logic         load_codes,
  output logic         pair_valid,
  output logic         pair_first,
  output logic         pair_last,
  output logic [1:0]   sample_select,
  output logic         state_request_enable,
  output logic         state_request_write,
  output logic [5:0]   state_request_address,
  output logic [255:0] state_request_data,
  input  logic [255:0] state_read_data,
  input  logic [255:0] store_word1,
  input  logic [255:0] store_word2,
  input  logic         accumulate_valid,
  input  logic         accumulate_first,
  input  logic         accumulate_last,
  output logic         burst_capture,
  output logic [3:0]   burst_channel,
  output logic         burst_first,
  output logic         burst_last,
  output logic         epoch_end,
  output logic [15:0]  epoch_mask,
  output logic [15:0]  epoch_number,
  input  logic         epoch_closed,
  input  logic [15:0]  cfg_enable,
  input  logic         cfg_run,
  input  logic [15:0]  epoch_blocks,
  output logic         epoch_start,
  output logic         epoch_running,
  output logic         epoch_open,
  output logic [15:0]  epoch_count,
  output logic [31:0]  timing_figures,
  input  logic         acc_valid,
  input  logic         acc_write,
  input  logic [5:0]   acc_addr,
  input  logic [255:0] acc_wdata,
  output logic         acc_done,
  output logic         acc_error,
  output logic [255:0] acc_rdata
);

  // Step of a channel's burst, counted from its first state read request
  localparam logic [7:0] STEP_LOAD_RATES = 8'd3;
  localparam logic [7:0] STEP_FIRST_PAIR = 8'd7;
  localparam logic [7:0] STEP_LAST_PAIR = 8'd134;
  localparam logic [7:0] STEP_STORE = 8'd135;
  localparam logic [7:0] STEP_NEXT = 8'd136;
  localparam logic [7:0] STEP_TAIL = 8'd137;
  // The epoch end comes one cycle after the drain captures the last burst (step 141)
  localparam logic [7:0] STEP_DONE = 8'd140;

  typedef enum logic [1:0] {
    SEQUENCE_IDLE,
    SEQUENCE_BLOCK,
    SEQUENCE_BURST,
    SEQUENCE_FINISH
  } sequence_state_t;

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_READ,
    ACCESS_RELEASE
  } access_state_t;

  // Lowest channel of a mask
  function automatic logic [3:0] lowest_channel(input logic [15:0] mask);
    for (int channel = 15; channel >= 0; channel--) begin
      if (mask[channel]) begin
        lowest_channel = 4'(channel);
      end
    end
    if (mask == 16'd0) begin
      lowest_channel = 4'd0;
    end
  endfunction

  logic            unit_rst_n;
  logic            access_clk;
  logic            block_clk;
  logic            channel_clk;
  logic            figures_clk;
  logic            block_taken;
  sequence_state_t sequence_state;
  access_state_t   access_state;

  // Block and epoch state, with next values
  sequence_state_t sequence_state_next;
  logic [1:0]      next_block_next;
  logic [1:0]      current_block_next;
  logic            awaiting_close_next;
  logic [15:0]     active_next;
  logic [15:0]     remaining_next;
  logic [15:0]     block_index_next;
  logic [7:0]      step_next;
  logic [3:0]      channel_next;
  logic            channel_leading_next;
  logic            epoch_running_next;
  logic [15:0]     epoch_count_next;
  logic [15:0]     epoch_mask_next;
  logic [15:0]     epoch_number_next;
  logic [1:0]      release_block_next;
  logic            epoch_start_next;
  logic            epoch_end_next;
  logic            block_release_next;
  logic [1:0]      next_block;
  logic [1:0]      current_block;
  logic            awaiting_close;
  logic [15:0]     active;
  logic [15:0]     remaining;
  logic [15:0]     block_index;
  logic [15:0]     last_block_index;
  logic            block_first;
  logic            block_last;

  // Channel burst
  logic [7:0]      step;
  logic [3:0]      channel;
  logic            channel_leading;
  logic            bursting;
  logic            state_store;
  logic            sequencer_request;

  // Figures
  logic [7:0]      since_last;
  logic [7:0]      since_first;
  logic [7:0]      last_switch;
  logic [7:0]      last_burst;
  logic [7:0]      max_switch;
  logic [7:0]      max_burst;

  // Firmware access
  logic            access_issue;
  logic            access_refused;
  logic            access_channel_busy;
  logic [2:0]      access_read_delay;

  // Local reset
  always_ff @(posedge clk) begin
    unit_rst_n <= rst_n;
  end

  // Epoch flags of the current block
  assign last_block_index = (epoch_blocks == 16'd0) ? 16'd0 : epoch_blocks - 16'd1;
  assign block_first = block_index == 16'd0;
  assign block_last = block_index == last_block_index;

  // Block and channel sequence, next state
  always_comb begin
    sequence_state_next = sequence_state;
    next_block_next = next_block;
    current_block_next = current_block;
    awaiting_close_next = awaiting_close;
    active_next = active;
    remaining_next = remaining;
    block_index_next = block_index;
    step_next = step;
    channel_next = channel;
    channel_leading_next = channel_leading;
    epoch_running_next = epoch_running;
    epoch_count_next = epoch_count;
    epoch_mask_next = epoch_mask;
    epoch_number_next = epoch_number;
    release_block_next = release_block;
    epoch_start_next = 1'b0;
    epoch_end_next = 1'b0;
    block_release_next = 1'b0;

    if (epoch_closed) begin
      awaiting_close_next = 1'b0;
    end

    case (sequence_state)
      SEQUENCE_IDLE: begin
        if (block_taken) begin
          sequence_state_next = SEQUENCE_BLOCK;
          current_block_next = next_block;
          next_block_next = next_block + 2'd1;
          if (epoch_running && !cfg_run) begin
            epoch_running_next = 1'b0;
            active_next = 16'd0;
          end else if (epoch_running) begin
            block_index_next = block_index + 16'd1;
            active_next = active & cfg_enable;
          end else if (cfg_run) begin
            epoch_start_next = 1'b1;
            epoch_running_next = 1'b1;
            block_index_next = 16'd0;
            active_next = cfg_enable;
          end else begin
            active_next = 16'd0;
          end
        end
      end

      // A block without channels only runs the tail steps
      SEQUENCE_BLOCK: begin
        sequence_state_next = SEQUENCE_BURST;
        channel_next = lowest_channel(active);
        remaining_next = active & ~(16'd1 << lowest_channel(active));
        channel_leading_next = 1'b1;
        step_next = (active != 16'd0) ? 8'd0 : STEP_TAIL;
      end

      SEQUENCE_BURST: begin
        if (step == STEP_NEXT && remaining != 16'd0) begin
          channel_next = lowest_channel(remaining);
          remaining_next = remaining & ~(16'd1 << lowest_channel(remaining));
          channel_leading_next = 1'b0;
          step_next = 8'd0;
        end else if (step == STEP_DONE) begin
          sequence_state_next = SEQUENCE_FINISH;
        end else begin
          step_next = step + 8'd1;
        end
      end

      SEQUENCE_FINISH: begin
        sequence_state_next = SEQUENCE_IDLE;
        block_release_next = 1'b1;
        release_block_next = current_block;
        if (epoch_running && block_last) begin
          epoch_end_next = 1'b1;
          epoch_mask_next = active;
          epoch_number_next = epoch_count;
          epoch_count_next = epoch_count + 16'd1;
          epoch_running_next = 1'b0;
          awaiting_close_next = 1'b1;
        end
      end

      default: begin
        sequence_state_next = SEQUENCE_IDLE;
      end
    endcase

    if (!unit_rst_n) begin
      sequence_state_next = SEQUENCE_IDLE;
      next_block_next = 2'd0;
      current_block_next = 2'd0;
      awaiting_close_next = 1'b0;
      active_next = 16'd0;
      remaining_next = 16'd0;
      block_index_next = 16'd0;
      step_next = STEP_TAIL;
      channel_next = 4'd0;
      channel_leading_next = 1'b0;
      epoch_start_next = 1'b0;
      epoch_running_next = 1'b0;
      epoch_count_next = 16'd0;
      epoch_end_next = 1'b0;
      epoch_mask_next = 16'd0;
      epoch_number_next = 16'd0;
      block_release_next = 1'b0;
      release_block_next = 2'd0;
    end
  end

  assign block_taken = (sequence_state == SEQUENCE_IDLE) && block_held[next_block] && !awaiting_close;

  // State and pulses, on the free clock
  always_ff @(posedge clk) begin
    sequence_state <= sequence_state_next;
    awaiting_close <= awaiting_close_next;
    epoch_start <= epoch_start_next;
    epoch_end <= epoch_end_next;
    block_release <= block_release_next;
  end

  // Block and epoch registers, written only when a block is taken or finished
  clock_gate u_block_gate (
    .clk         (clk),
    .enable      (block_taken || (sequence_state == SEQUENCE_FINISH) || !unit_rst_n),
    .test_enable (scan_en),
    .gated_clk   (block_clk)
  );

  always_ff @(posedge block_clk) begin
    next_block <= next_block_next;
    current_block <= current_block_next;
    active <= active_next;
    block_index <= block_index_next;
    epoch_running <= epoch_running_next;
    epoch_count <= epoch_count_next;
    epoch_mask <= epoch_mask_next;
    epoch_number <= epoch_number_next;
    release_block <= release_block_next;
  end

  // Channel registers, written only in the block and burst states
  clock_gate u_channel_gate (
    .clk         (clk),
    .enable      ((sequence_state == SEQUENCE_BLOCK) || (sequence_state == SEQUENCE_BURST) || !unit_rst_n),
    .test_enable (scan_en),
    .gated_clk   (channel_clk)
  );

  always_ff @(posedge channel_clk) begin
    remaining <= remaining_next;
    step <= step_next;
    channel <= channel_next;
    channel_leading <= channel_leading_next;
  end

  assign bursting = sequence_state == SEQUENCE_BURST;

  // Settings of an ended epoch stay in use until it is swapped or dropped
  assign epoch_open = epoch_running || awaiting_close;

  // Step strobes, registered one step ahead
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      load_rates <= 1'b0;
      load_state <= 1'b0;
      load_history <= 1'b0;
      load_codes <= 1'b0;
      pair_valid <= 1'b0;
      pair_first <= 1'b0;
      pair_last <= 1'b0;
      sample_select <= 2'd0;
      sample_read_enable <= 1'b0;
      sample_read_address <= 7'd0;
    end else begin
      load_rates <= bursting && (step == STEP_LOAD_RATES - 8'd1);
      load_state <= bursting && (step == STEP_LOAD_RATES);
      load_history <= bursting && (step == STEP_LOAD_RATES + 8'd1);
      load_codes <= bursting && (step == STEP_LOAD_RATES + 8'd2);
      pair_valid <= bursting && (step >= STEP_FIRST_PAIR - 8'd1) && (step < STEP_LAST_PAIR);
      pair_first <= bursting && (step == STEP_FIRST_PAIR - 8'd1);
      pair_last <= bursting && (step == STEP_LAST_PAIR - 8'd1);
      sample_select <= step[1:0] + 2'd2;

      // Word w of the block is read at step 4w+4, four pairs ahead of use
      sample_read_enable <= bursting && (step >= 8'd3) && (step <= 8'd127) && (step[1:0] == 2'd3);
      sample_read_address <= {current_block, 5'(step[7:2])};
    end
  end

  // Burst flags for the drain, taken with the last pair
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      burst_capture <= 1'b0;
    end else begin
      burst_capture <= accumulate_valid && accumulate_last;
    end
  end

  always_ff @(posedge channel_clk) begin
    if (!unit_rst_n) begin
      burst_channel <= 4'd0;
      burst_first <= 1'b0;
      burst_last <= 1'b0;
    end else if (bursting && step == STEP_LAST_PAIR) begin
      burst_channel <= channel;
      burst_first <= block_first;
      burst_last <= block_last;
    end
  end

  // State RAM use by the sequencer: four reads, then the two stores
  assign state_store = bursting && (step == STEP_STORE || step == STEP_NEXT);
  assign sequencer_request = bursting && ((step <= 8'd3) || state_store);

  // Firmware access in free state RAM cycles
  assign access_channel_busy = cfg_enable[acc_addr[5:2]] || active[acc_addr[5:2]];
  assign access_refused = acc_write && access_channel_busy && (acc_addr[1:0] == 2'd1 || acc_addr[1:0] == 2'd2);
  assign access_issue = acc_valid && (access_state == ACCESS_IDLE) && !sequencer_request;

  always_comb begin
    if (sequencer_request) begin
      state_request_enable = 1'b1;
      state_request_write = state_store;
      state_request_address = state_store ? {channel, (step == STEP_STORE) ? 2'd1 : 2'd2} : {channel, step[1:0]};
      state_request_data = (step == STEP_STORE) ? store_word1 : store_word2;
    end else begin
      state_request_enable = access_issue && !access_refused;
      state_request_write = acc_write;
      state_request_address = acc_addr;
      state_request_data = acc_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      access_state <= ACCESS_IDLE;
      access_read_delay <= 3'd0;
      acc_done <= 1'b0;
      acc_error <= 1'b0;
    end else begin
      acc_done <= 1'b0;
      access_read_delay <= {access_read_delay[1:0], access_issue && !acc_write};

      case (access_state)
        ACCESS_IDLE: begin
          if (access_issue) begin
            if (acc_write) begin
              access_state <= ACCESS_RELEASE;
              acc_done <= 1'b1;
              acc_error <= access_refused;
            end else begin
              access_state <= ACCESS_READ;
            end
          end
        end

        ACCESS_READ: begin
          if (access_read_delay[2]) begin
            access_state <= ACCESS_RELEASE;
            acc_done <= 1'b1;
            acc_error <= 1'b0;
          end
        end

        // Wait for the request to drop before taking another
        ACCESS_RELEASE: begin
          if (!acc_valid) begin
            access_state <= ACCESS_IDLE;
          end
        end

        default: begin
          access_state <= ACCESS_IDLE;
        end
      endcase
    end
  end

  // Read data, captured three cycles after the request
  // No reset term: the ring may take the word on its late copy of an acknowledge that a core
  // reset has already dropped, so the word must hold through the reset.
  clock_gate u_access_gate (
    .clk         (clk),
    .enable      (access_read_delay[2]),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    acc_rdata <= state_read_data;
  end

  // Switch and burst figures from the accumulate enables, within a block
  // The counters stop at 255, so with no burst running nothing here changes.
  clock_gate u_figures_gate (
    .clk         (clk),
    .enable      (accumulate_valid || since_last != 8'hFF || since_first != 8'hFF || !unit_rst_n),
    .test_enable (scan_en),
    .gated_clk   (figures_clk)
  );

  always_ff @(posedge figures_clk) begin
    if (!unit_rst_n) begin
      since_last <= 8'hFF;
      since_first <= 8'hFF;
      last_switch <= 8'd0;
      last_burst <= 8'd0;
      max_switch <= 8'd0;
      max_burst <= 8'd0;
    end else begin
      if (accumulate_valid && accumulate_last) begin
        since_last <= 8'd1;
      end else if (since_last != 8'hFF) begin
        since_last <= since_last + 8'd1;
      end

      if (accumulate_valid && accumulate_first) begin
        since_first <= 8'd1;
      end else if (since_first != 8'hFF) begin
        since_first <= since_first + 8'd1;
      end

      if (accumulate_valid && accumulate_first && !channel_leading) begin
        last_switch <= since_last;
        last_burst <= since_first;
        if (since_last > max_switch) begin
          max_switch <= since_last;
        end
        if (since_first > max_burst) begin
          max_burst <= since_first;
        end
      end
    end
  end

  assign timing_figures = {max_burst, max_switch, last_burst, last_switch};

endmodule
