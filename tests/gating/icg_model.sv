// Simulation model of the kit's integrated clock gate
// The latch is open while CLK is low, so an enable that changes at the rising edge reaches
// GCLK one cycle later, as in the cell and in the model that scripts/cell_models.tcl writes.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
