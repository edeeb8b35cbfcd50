// ============================================================================
// reset_sync.v : reset synchronizer, bypassed in scan mode
// ============================================================================

module reset_sync (
  input  clk,
  input  rst_n,
  input  scan_mode,
  output sync_rst_n
);

  reg first_stage;
  reg second_stage;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // scan bypass
  assign sync_rst_n = scan_mode ? rst_n : second_stage;

endmodule
