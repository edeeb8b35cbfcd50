// ============================================================================
// bit_sync.v : two-flop synchronizer for one bit
// ============================================================================

module bit_sync (
  input  clk,
  input  d,
  output q
);

  // Both stages have no reset, so the first one sees the foreign bit alone.
  reg first_stage;
  reg second_stage;

  always @(posedge clk) begin
    first_stage  <= d;
    second_stage <= first_stage;
  end

  assign q = second_stage;

endmodule
