// Two-state model of the kit's integrated clock gate (latch_posedge_precontrol).
module icg_model (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latched;

  // The enable latch is open while CLK is low.
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
