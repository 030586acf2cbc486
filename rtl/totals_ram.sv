// One totals bank: the 256 x 128 macro with its pin and read data registers.
// The update port (totals read-add-write) and the fetch port (readout) never
// address the same bank in one cycle, because they work on different epoch
// buffers, so the update port simply takes priority.
module totals_ram (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic         update_enable,
  input  logic         update_write,
  input  logic [7:0]   update_address,
  input  logic [127:0] update_data,
  input  logic         fetch_enable,
  input  logic [7:0]   fetch_address,
  output logic [127:0] read_data
);

  logic         unit_rst_n;
  logic         request;
  logic         pin_clk;
  logic         capture_clk;
  logic         chip_enable;
  logic         write_enable;
  logic [7:0]   address;
  logic [127:0] write_data;
  logic         read_done;
  logic [127:0] macro_read_data;

  // Local reset
  always_ff @(posedge clk) begin
    unit_rst_n <= rst_n;
  end

  assign request = update_enable || fetch_enable;

  // Chip enable
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      chip_enable <= 1'b0;
    end else begin
      chip_enable <= request;
    end
  end

  // Pin registers
  clock_gate u_pin_gate (
    .clk         (clk),
    .enable      (request || !unit_rst_n),
    .test_enable (scan_en),
    .gated_clk   (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    if (!unit_rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= update_enable && update_write;
    end
  end

  always_ff @(posedge pin_clk) begin
    address <= update_enable ? update_address : fetch_address;
    write_data <= update_data;
  end

  // Macro
  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (chip_enable && !scan_mode),
    .we_in   (write_enable && !scan_mode),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (macro_read_data)
  );

  // Read data register, loaded in the cycle after the macro read edge
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= chip_enable && !write_enable;
    end
  end

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_done || !unit_rst_n),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_data <= macro_read_data;
  end

endmodule
