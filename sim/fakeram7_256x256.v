// ============================================================================
// fakeram7_256x256.v : simulation model of the 256x256 single-port RAM
// ============================================================================

module fakeram7_256x256 (
  input              clk,
  input              ce_in,
  input              we_in,
  input      [7:0]   addr_in,
  input      [255:0] wd_in,
  output reg [255:0] rd_out
);

  reg [255:0] mem [0:255];

  // single port
  // A write access also drives the old word onto rd_out, as the kit's own
  // model does. Without ce_in the output holds.
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in)
        mem[addr_in] <= wd_in;
    end
  end

endmodule
