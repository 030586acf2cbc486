// AXI4-Stream output stage: output register plus one skid entry.
// The readout never has more than two beats in flight, so an incoming beat
// always finds room, there is no ready towards the readout, and a beat never
// arrives while the skid entry is full.
module stream_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         stream_valid,
  input  logic [127:0] stream_data,
  input  logic         stream_last,
  output logic         beat_taken,
  output logic [127:0] axis_tdata,
  output logic         axis_tvalid,
  output logic         axis_tlast,
  input  logic         axis_tready
);

  logic         unit_rst_n;
  logic         stream_clk;
  logic         output_free;
  logic         skid_valid;
  logic [127:0] skid_data;
  logic         skid_last;

  // Local reset
  always_ff @(posedge clk) begin
    unit_rst_n <= rst_n;
  end

  assign beat_taken = axis_tvalid && axis_tready;
  assign output_free = !axis_tvalid || axis_tready;

  // Valid flags
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      axis_tvalid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (output_free) begin
        axis_tvalid <= skid_valid || stream_valid;
        skid_valid <= 1'b0;
      end else if (stream_valid) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // Beat registers
  clock_gate u_stream_gate (
    .clk         (clk),
    .enable      (stream_valid || skid_valid || !unit_rst_n),
    .test_enable (scan_en),
    .gated_clk   (stream_clk)
  );

  always_ff @(posedge stream_clk) begin
    if (!unit_rst_n) begin
      axis_tdata <= '0;
      axis_tlast <= 1'b0;
    end else if (output_free) begin
      // Loaded without regard to stream_valid, which keeps that select out of
      // the late data path. The beat only changes while tvalid is low or the
      // previous beat is taken.
      if (skid_valid) begin
        axis_tdata <= skid_data;
        axis_tlast <= skid_last;
      end else begin
        axis_tdata <= stream_data;
        axis_tlast <= stream_last;
      end
    end
  end

  always_ff @(posedge stream_clk) begin
    if (stream_valid && !output_free) begin
      skid_data <= stream_data;
      skid_last <= stream_last;
    end
  end

endmodule
