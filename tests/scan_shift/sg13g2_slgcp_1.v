// ============================================================================
// sg13g2_slgcp_1.v : clock gate model for Verilator netlist runs
// ============================================================================
// The Liberty gives this cell no function. The enable is latched while the
// clock is low, as in the cell, so the gated clock never glitches.
module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire GATE,
  input  wire SCE,
  input  wire CLK
);

  reg enable_latched;

  always @(*) begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
