// Epoch close and readout of the finished totals buffer.
// Once an ended epoch has left the drain and the totals pipeline, we swap the
// epoch buffers and start a packet, or drop the epoch when the previous packet
// still holds the other buffer. A packet is a header beat, then for each
// reported channel its totals words and snapshot read from the banks, and the
// shape beat. Beats are issued against a credit of two, the capacity of the
// stream buffer, because bank reads cannot be held back once issued.
module readout #(
  parameter int FINE_TAPS = 40
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         epoch_end,
  input  logic [15:0]  epoch_mask,
  input  logic [15:0]  epoch_number,
  input  logic         overrun,
  input  logic         drain_busy,
  input  logic         totals_busy,
  output logic         write_buffer,
  output logic         epoch_closed,
  output logic         swap,
  output logic         epoch_irq,
  input  logic         irq_clear,
  output logic [15:0]  overrun_total,
  output logic [15:0]  drop_total,
  input  logic [15:0]  ro_config_number,
  output logic [3:0]   fetch_enable,
  output logic [7:0]   fetch_address,
  input  logic [511:0] bank_read_data,
  output logic         word_valid,
  output logic [127:0] word_data,
  output logic         word_first,
  output logic         word_last,
  input  logic         shape_done,
  input  logic [31:0]  shape_metric,
  input  logic [31:0]  shape_total,
  output logic         stream_valid,
  output logic [127:0] stream_data,
  output logic         stream_last,
  input  logic         beat_taken
);

  localparam int TOTALS_WORDS = (FINE_TAPS + 4) / 2;
  localparam int FINE_WORDS = FINE_TAPS / 2;
  localparam logic [31:0] SYNC_CODE = 32'hE5A1_B0C5;

  typedef enum logic [2:0] {
    IDLE,
    HEADER,
    WORDS,
    SHAPE,
    FINISH
  } state_t;

  logic              unit_rst_n;
  logic              readout_clk;
  state_t            state;
  logic              close_pending;
  logic              close_ready;
  logic              packet_busy;
  logic              start_packet;
  logic              drop_epoch;
  logic [15:0]       pending_mask;
  logic [15:0]       pending_number;
  logic [4:0]        pending_channels;
  logic [15:0]       report_mask;
  logic [15:0]       report_number;
  logic [15:0]       report_beats;
  logic [4:0]        reported_channels;
  logic [7:0]        overrun_count;
  logic [7:0]        drop_count;
  logic [7:0]        header_overrun;
  logic [7:0]        header_drop;
  logic [15:0]       remaining;
  logic [15:0]       lowest_remaining;
  logic [3:0]        lowest_channel;
  logic [3:0]        channel;
  logic [4:0]        word;
  logic              shape_available;
  logic [1:0]        outstanding;
  logic              issue_hold;
  logic              can_issue;
  logic              issue_header;
  logic              issue_word;
  logic              issue_shape;
  logic              issue;
  logic              issue_last;
  logic [2:0]        pipe_valid;
  logic [2:0]        pipe_header;
  logic [2:0]        pipe_shape;
  logic [2:0]        pipe_last;
  logic [2:0]        pipe_fine;
  logic [2:0]        pipe_first_word;
  logic [2:0]        pipe_last_fine;
  logic [2:0][3:0]   pipe_bank;
  logic [2:0][3:0]   pipe_channel;
  logic [3:0][127:0] bank_words;
  logic [127:0]      header_beat;
  logic [127:0]      shape_beat;

  // Local reset
  always_ff @(posedge clk) begin
    unit_rst_n <= rst_n;
  end

  clock_gate u_readout_gate (
    .clk         (clk),
    .enable      (epoch_end || overrun || close_pending || packet_busy || !unit_rst_n),
    .test_enable (scan_en),
    .gated_clk   (readout_clk)
  );

  // Epoch close
  assign packet_busy = state != IDLE || |pipe_valid;
  assign close_ready = close_pending && !drain_busy && !totals_busy;
  assign start_packet = close_ready && !packet_busy;
  assign drop_epoch = close_ready && packet_busy;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      close_pending <= 1'b0;
      epoch_closed <= 1'b0;
      swap <= 1'b0;
      write_buffer <= 1'b0;
    end else begin
      if (epoch_end) begin
        close_pending <= 1'b1;
      end else if (close_ready) begin
        close_pending <= 1'b0;
      end
      epoch_closed <= close_ready;
      swap <= start_packet;
      if (start_packet) begin
        write_buffer <= !write_buffer;
      end
    end
  end

  // Ended epoch and its channel count
  always_comb begin
    reported_channels = '0;
    for (int index = 0; index < 16; index++) begin
      reported_channels = reported_channels + 5'(epoch_mask[index]);
    end
  end

  always_ff @(posedge readout_clk) begin
    if (epoch_end) begin
      pending_mask <= epoch_mask;
      pending_number <= epoch_number;
      pending_channels <= reported_channels;
    end
  end

  // Interrupt, set wins over clear
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      epoch_irq <= 1'b0;
    end else if (start_packet) begin
      epoch_irq <= 1'b1;
    end else if (irq_clear) begin
      epoch_irq <= 1'b0;
    end
  end

  // Overrun and drop counts
  always_ff @(posedge readout_clk) begin
    if (!unit_rst_n) begin
      overrun_count <= '0;
      drop_count <= '0;
      overrun_total <= '0;
      drop_total <= '0;
    end else begin
      if (issue_header) begin
        overrun_count <= {7'd0, overrun};
        drop_count <= {7'd0, drop_epoch};
      end else begin
        if (overrun && overrun_count != 8'hFF) begin
          overrun_count <= overrun_count + 8'd1;
        end
        if (drop_epoch && drop_count != 8'hFF) begin
          drop_count <= drop_count + 8'd1;
        end
      end
      if (overrun && overrun_total != 16'hFFFF) begin
        overrun_total <= overrun_total + 16'd1;
      end
      if (drop_epoch && drop_total != 16'hFFFF) begin
        drop_total <= drop_total + 16'd1;
      end
    end
  end

  // Packet fields
  always_ff @(posedge readout_clk) begin
    if (start_packet) begin
      report_mask <= pending_mask;
      report_number <= pending_number;
      report_beats <= 16'd1 + 16'(pending_channels) * 16'(TOTALS_WORDS + 2);
    end
    if (issue_header) begin
      header_overrun <= overrun_count;
      header_drop <= drop_count;
    end
  end

  // Channel order
  assign lowest_remaining = remaining & (~remaining + 16'd1);

  always_comb begin
    lowest_channel = '0;
    for (int index = 0; index < 16; index++) begin
      if (lowest_remaining[index]) begin
        lowest_channel = 4'(index);
      end
    end
  end

  // Beat credit
  assign can_issue = outstanding != 2'd2 && !issue_hold;
  assign issue_header = state == HEADER && can_issue;
  assign issue_word = state == WORDS && can_issue;
  assign issue_shape = state == SHAPE && can_issue && shape_available;
  assign issue = issue_header || issue_word || issue_shape;
  assign issue_last = issue_header ? report_mask == '0 : remaining == '0;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      outstanding <= '0;
      issue_hold <= 1'b0;
    end else begin
      outstanding <= outstanding + 2'(issue) - 2'(beat_taken);
      issue_hold <= issue;
    end
  end

  // Sequence
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start_packet) begin
            state <= HEADER;
          end
        end
        HEADER: begin
          if (issue_header && report_mask == '0) begin
            state <= FINISH;
          end else if (issue_header) begin
            state <= WORDS;
          end
        end
        WORDS: begin
          if (issue_word && word == 5'(TOTALS_WORDS)) begin
            state <= SHAPE;
          end
        end
        SHAPE: begin
          if (issue_shape && remaining == '0) begin
            state <= FINISH;
          end else if (issue_shape) begin
            state <= WORDS;
          end
        end
        FINISH: begin
          if (pipe_valid == '0) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge readout_clk) begin
    if (start_packet) begin
      remaining <= pending_mask;
    end else if (issue_header || issue_shape) begin
      remaining <= remaining & ~lowest_remaining;
      channel <= lowest_channel;
      word <= '0;
    end else if (issue_word) begin
      word <= word + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      shape_available <= 1'b0;
    end else if (shape_done) begin
      shape_available <= 1'b1;
    end else if (issue_shape) begin
      shape_available <= 1'b0;
    end
  end

  // Bank fetch, registered beside each bank
  assign fetch_enable = issue_word ? 4'b0001 << {!write_buffer, channel[3]} : 4'b0000;
  assign fetch_address = {channel[2:0], word};

  // Beat pipeline, matched to the bank read latency
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid <= {pipe_valid[1:0], issue};
    end
  end

  always_ff @(posedge readout_clk) begin
    pipe_header <= {pipe_header[1:0], issue_header};
    pipe_shape <= {pipe_shape[1:0], issue_shape};
    pipe_last <= {pipe_last[1:0], issue_last && !issue_word};
    pipe_fine <= {pipe_fine[1:0], issue_word && word < 5'(FINE_WORDS)};
    pipe_first_word <= {pipe_first_word[1:0], word == '0};
    pipe_last_fine <= {pipe_last_fine[1:0], word == 5'(FINE_WORDS - 1)};
    pipe_bank <= {pipe_bank[1:0], fetch_enable};
    pipe_channel <= {pipe_channel[1:0], channel};
  end

  // Beat data
  assign bank_words = bank_read_data;
  assign header_beat = {8'd0, 8'(FINE_TAPS), header_drop, header_overrun, ro_config_number,
                        report_mask, report_beats, report_number, SYNC_CODE};
  assign shape_beat = {60'd0, pipe_channel[2], shape_total, shape_metric};

  // The bank of a totals beat travels as a one-hot select, and header and shape
  // beats have none, so the beat is an OR of gated sources with no decode in
  // front of the wide select nets.
  always_comb begin
    word_data = '0;
    for (int bank = 0; bank < 4; bank++) begin
      if (pipe_bank[2][bank]) begin
        word_data = word_data | bank_words[bank];
      end
    end
  end

  assign stream_data = word_data | (pipe_header[2] ? header_beat : 128'd0) | (pipe_shape[2] ? shape_beat : 128'd0);

  assign stream_valid = pipe_valid[2];
  assign stream_last = pipe_last[2];

  // Fine-tap words to the shape unit
  assign word_valid = pipe_valid[2] && pipe_fine[2];
  assign word_first = pipe_first_word[2];
  assign word_last = pipe_last_fine[2];

endmodule
