// ============================================================================
// reset_sync.v : reset synchronizer, bypassed in scan mode
// ============================================================================

module reset_sync (
  input  clk,
  input  rst_n,
  input  scan_mode,
  output sync_rst_n,
  output gate_rst_n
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

  // Port gates read the second stage in every mode. Behind the bypass they
  // would put the reset port on combinational paths to outputs in scan.
  assign gate_rst_n = second_stage;

endmodule
