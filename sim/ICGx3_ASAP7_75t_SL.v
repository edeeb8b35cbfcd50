// ============================================================================
// ICGx3_ASAP7_75t_SL.v : behavioural model of the SLVT clock gates
// ============================================================================

module ICGx3_ASAP7_75t_SL (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latch;

  // transparent while the clock is low
  always @(CLK or ENA or SE) begin
    if (!CLK)
      enable_latch <= ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
