// Channel state memory: the 64 x 256 macro with its pin and read data registers
module state_ram (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic         request_enable,
  input  logic         request_write,
  input  logic [5:0]   request_address,
  input  logic [255:0] request_data,
  output logic [255:0] read_data
);

  logic         unit_rst_n;
  logic         address_clk;
  logic         data_clk;
  logic         capture_clk;
  logic         chip_enable;
  logic         write_enable;
  logic [5:0]   address;
  logic [255:0] write_data;
  logic         read_done;
  logic [255:0] macro_read_data;

  // Local reset
  always_ff @(posedge clk) begin
    unit_rst_n <= rst_n;
  end

  // Enables
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      chip_enable <= 1'b0;
      write_enable <= 1'b0;
      read_done <= 1'b0;
    end else begin
      chip_enable <= request_enable;
      write_enable <= request_enable && request_write;
      read_done <= chip_enable && !write_enable;
    end
  end

  // Address register
  clock_gate u_address_gate (
    .clk         (clk),
    .enable      (request_enable || !unit_rst_n),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    address <= request_address;
  end

  // Write data register, clocked for writes only
  clock_gate u_data_gate (
    .clk         (clk),
    .enable      ((request_enable && request_write) || !unit_rst_n),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    write_data <= request_data;
  end

  // Macro
  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (chip_enable && !scan_mode),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (macro_read_data)
  );

  // Read data register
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
