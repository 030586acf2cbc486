// Register ring node
//
// Every word received is passed on two ring cycles later. A first word opens a frame and the
// next word closes it, and a word that arrives outside a frame is dropped, so a frame cut by a
// reset never reaches the next node with its data word taken for a header. For a frame
// addressed to this node a read replaces the data word with the register value, and a write
// is performed and answered with a status word (0 done, 1 busy, 2 error).
module ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [3:0]  ring_node_id,

  input  logic        ring_in_valid,
  input  logic        ring_in_first,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_first,
  output logic [31:0] ring_out_data,

  output logic [11:0] register_address,
  output logic        register_write,
  output logic [31:0] register_write_data,
  input  logic [31:0] register_read_data,
  input  logic        register_present,
  input  logic        register_writable,
  input  logic        register_busy,

  output logic        commit_start,
  output logic        irq_clear_start,
  output logic        access_start,

  input  logic        commit_busy,
  input  logic        irq_clear_busy,
  input  logic        access_busy,
  input  logic        core_ready,
  input  logic        core_lost,
  input  logic        commit_finished,
  input  logic        commit_failed,
  input  logic        access_finished,
  input  logic        access_failed,
  input  logic        epoch_irq_seen
);

  localparam logic [11:0] ID_ADDRESS      = 12'h000;
  localparam logic [11:0] STATUS_ADDRESS  = 12'h001;
  localparam logic [11:0] CONTROL_ADDRESS = 12'h002;

  localparam logic [31:0] ID_VALUE = 32'h4B43_0100;

  localparam logic [31:0] WRITE_DONE  = 32'd0;
  localparam logic [31:0] WRITE_BUSY  = 32'd1;
  localparam logic [31:0] WRITE_ERROR = 32'd2;

  // Local reset
  logic local_reset_n;

  always_ff @(posedge ring_clk) begin
    local_reset_n <= ring_rst_n;
  end

  // Input stage
  logic        in_valid;
  logic        in_first;
  logic [31:0] in_data;

  always_ff @(posedge ring_clk) begin
    if (!local_reset_n) begin
      in_valid <= 1'b0;
      in_first <= 1'b0;
      in_data  <= '0;
    end else begin
      in_valid <= ring_in_valid;
      in_first <= ring_in_first;
      in_data  <= ring_in_data;
    end
  end

  // Frame tracking
  logic        frame_open;
  logic        frame_match;
  logic        frame_write;
  logic [11:0] frame_address;
  logic        header_word;
  logic        data_word;

  assign header_word = in_valid && in_first;
  assign data_word   = in_valid && !in_first && frame_open;

  always_ff @(posedge ring_clk) begin
    if (!local_reset_n) begin
      frame_open    <= 1'b0;
      frame_match   <= 1'b0;
      frame_write   <= 1'b0;
      frame_address <= '0;
    end else if (header_word) begin
      frame_open    <= 1'b1;
      frame_match   <= in_data[31:28] == ring_node_id;
      frame_write   <= in_data[27];
      frame_address <= in_data[11:0];
    end else if (data_word) begin
      frame_open <= 1'b0;
    end
  end

  logic local_read;
  logic local_write;

  assign local_read  = data_word && frame_match && !frame_write;
  assign local_write = data_word && frame_match && frame_write;

  // Address decode
  logic is_id;
  logic is_status;
  logic is_control;

  assign is_id      = frame_address == ID_ADDRESS;
  assign is_status  = frame_address == STATUS_ADDRESS;
  assign is_control = frame_address == CONTROL_ADDRESS;

  assign register_address    = frame_address;
  assign register_write_data = in_data;

  // Status register
  logic        commit_done_flag;
  logic        core_reset_flag;
  logic        access_done_flag;
  logic        access_error_flag;
  logic        commit_error_flag;
  logic [31:0] status_value;

  assign status_value = {
    23'd0,
    epoch_irq_seen,
    !core_ready,
    commit_error_flag,
    access_error_flag,
    access_done_flag,
    access_busy,
    core_reset_flag,
    commit_done_flag,
    commit_busy
  };

  // Read value
  logic [31:0] read_value;

  always_comb begin
    if (is_id) begin
      read_value = ID_VALUE;
    end else if (is_status) begin
      read_value = status_value;
    end else begin
      read_value = register_read_data;
    end
  end

  // Write status
  logic        control_busy;
  logic        control_error;
  logic [31:0] write_status;

  assign control_busy = (in_data[0] && commit_busy)
                     || (in_data[1] && irq_clear_busy)
                     || (in_data[2] && access_busy);

  assign control_error = in_data[0] && !core_ready;

  always_comb begin
    if (is_id) begin
      write_status = WRITE_ERROR;
    end else if (is_status) begin
      write_status = WRITE_DONE;
    end else if (is_control) begin
      if (control_busy) begin
        write_status = WRITE_BUSY;
      end else if (control_error) begin
        write_status = WRITE_ERROR;
      end else begin
        write_status = WRITE_DONE;
      end
    end else if (!register_present || !register_writable) begin
      write_status = WRITE_ERROR;
    end else if (register_busy) begin
      write_status = WRITE_BUSY;
    end else begin
      write_status = WRITE_DONE;
    end
  end

  // Accepted writes
  logic write_accepted;
  logic status_write;

  assign write_accepted = local_write && write_status == WRITE_DONE;

  assign register_write  = write_accepted && !is_status && !is_control;
  assign commit_start    = write_accepted && is_control && in_data[0];
  assign irq_clear_start = write_accepted && is_control && in_data[1];
  assign access_start    = write_accepted && is_control && in_data[2];
  assign status_write    = write_accepted && is_status;

  // Sticky status bits
  // An event wins over a write-one-to-clear in the same cycle. A new request clears the
  // result of the previous one so that polling for done sees only its own completion.
  always_ff @(posedge ring_clk) begin
    if (!local_reset_n) begin
      commit_done_flag  <= 1'b0;
      core_reset_flag   <= 1'b0;
      access_done_flag  <= 1'b0;
      access_error_flag <= 1'b0;
      commit_error_flag <= 1'b0;
    end else begin
      if (core_lost) begin
        commit_done_flag <= 1'b0;
      end else if (commit_finished) begin
        commit_done_flag <= 1'b1;
      end else if ((status_write && in_data[1]) || commit_start) begin
        commit_done_flag <= 1'b0;
      end

      if (core_lost) begin
        core_reset_flag <= 1'b1;
      end else if (status_write && in_data[2]) begin
        core_reset_flag <= 1'b0;
      end

      if (access_finished) begin
        access_done_flag <= 1'b1;
      end else if ((status_write && in_data[4]) || access_start) begin
        access_done_flag <= 1'b0;
      end

      if (access_failed) begin
        access_error_flag <= 1'b1;
      end else if ((status_write && in_data[5]) || access_start) begin
        access_error_flag <= 1'b0;
      end

      if (commit_failed) begin
        commit_error_flag <= 1'b1;
      end else if ((status_write && in_data[6]) || commit_start) begin
        commit_error_flag <= 1'b0;
      end
    end
  end

  // Output stage
  always_ff @(posedge ring_clk) begin
    if (!local_reset_n) begin
      ring_out_valid <= 1'b0;
      ring_out_first <= 1'b0;
      ring_out_data  <= '0;
    end else begin
      ring_out_valid <= header_word || data_word;
      ring_out_first <= header_word;

      if (local_read) begin
        ring_out_data <= read_value;
      end else if (local_write) begin
        ring_out_data <= write_status;
      end else begin
        ring_out_data <= in_data;
      end
    end
  end

endmodule
