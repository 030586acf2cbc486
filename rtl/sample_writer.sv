// Sample writer: packs eight port samples into one sample RAM word and fills
// the four 32-word blocks in turn. A block that finishes is marked held until
// the sequencer releases it. When the next block slot is still held at a block
// boundary, the whole block of samples is dropped and an overrun is flagged.
// The same slot is tried again at the next boundary.
module sample_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        smp_valid,
  input  logic [3:0]  smp_i,
  input  logic [3:0]  smp_q,
  input  logic        block_release,
  input  logic [1:0]  release_block,
  output logic [3:0]  block_held,
  output logic        write_enable,
  output logic [6:0]  write_address,
  output logic [63:0] write_data,
  output logic        overrun
);

  logic        unit_rst_n;
  logic        pack_clk;
  logic        sample_valid;
  logic [7:0]  sample;
  logic [55:0] packed_samples;
  logic [2:0]  sample_index;
  logic [4:0]  word_index;
  logic [1:0]  block_slot;
  logic        discarding;
  logic        block_start;
  logic        discard;
  logic        word_done;
  logic        block_done;

  // Local reset
  always_ff @(posedge clk) begin
    unit_rst_n <= rst_n;
  end

  // Port registers
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= smp_valid;
    end
  end

  always_ff @(posedge clk) begin
    sample <= {smp_q, smp_i};
  end

  // Block boundary decision
  assign block_start = (sample_index == 3'd0) && (word_index == 5'd0);
  assign discard = block_start ? block_held[block_slot] : discarding;
  assign word_done = sample_valid && (sample_index == 3'd7);
  assign block_done = word_done && (word_index == 5'd31);

  // Position in the block
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      sample_index <= 3'd0;
      word_index <= 5'd0;
      block_slot <= 2'd0;
      discarding <= 1'b0;
      overrun <= 1'b0;
    end else begin
      overrun <= sample_valid && block_start && block_held[block_slot];
      if (sample_valid) begin
        sample_index <= sample_index + 3'd1;
        discarding <= discard;
      end
      if (word_done) begin
        word_index <= word_index + 5'd1;
      end
      if (block_done && !discard) begin
        block_slot <= block_slot + 2'd1;
      end
    end
  end

  // Held blocks
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      block_held <= 4'd0;
    end else begin
      for (int slot = 0; slot < 4; slot++) begin
        if (block_done && !discard && (block_slot == 2'(slot))) begin
          block_held[slot] <= 1'b1;
        end else if (block_release && (release_block == 2'(slot))) begin
          block_held[slot] <= 1'b0;
        end
      end
    end
  end

  // Word assembly, sample 0 in the low byte
  clock_gate u_pack_gate (
    .clk         (clk),
    .enable      (sample_valid || !unit_rst_n),
    .test_enable (scan_en),
    .gated_clk   (pack_clk)
  );

  always_ff @(posedge pack_clk) begin
    packed_samples <= {sample, packed_samples[55:8]};
  end

  assign write_enable = word_done && !discard;
  assign write_address = {block_slot, word_index};
  assign write_data = {sample, packed_samples};

endmodule
