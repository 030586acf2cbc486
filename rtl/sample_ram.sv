// Sample buffer: the 128 x 64 register file with its pin and read data registers
module sample_ram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data
);

  logic        unit_rst_n;
  logic        write_clk;
  logic        read_clk;
  logic        capture_clk;
  logic        write_pending;
  logic [6:0]  write_address_pin;
  logic [63:0] write_data_pin;
  logic        read_pending;
  logic [6:0]  read_address_pin;
  logic        read_done;
  logic [63:0] macro_read_data;

  // Local reset
  always_ff @(posedge clk) begin
    unit_rst_n <= rst_n;
  end

  // Enables
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      write_pending <= 1'b0;
      read_pending <= 1'b0;
      read_done <= 1'b0;
    end else begin
      write_pending <= write_enable;
      read_pending <= read_enable;
      read_done <= read_pending;
    end
  end

  // Write pin registers
  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable || !unit_rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_address_pin <= write_address;
    write_data_pin <= write_data;
  end

  // Read pin registers
  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable || !unit_rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_address_pin <= read_address;
  end

  // Macro
  fakeregfile_128x64 u_macro (
    .wclk      (clk),
    .wen_in    (write_pending && !scan_mode),
    .waddr_in  (write_address_pin),
    .wdata_in  (write_data_pin),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (read_pending && !scan_mode),
    .raddr_in  (read_address_pin),
    .rdata_out (macro_read_data)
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
