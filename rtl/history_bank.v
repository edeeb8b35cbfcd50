// ============================================================================
// history_bank.v : one history register file with gated clocks
// ============================================================================

module history_bank (
  input         clk,
  input         scan_en,
  input         rd_en,
  input  [6:0]  rd_addr,
  output [63:0] rd_data,
  input         wr_en,
  input  [6:0]  wr_addr,
  input  [63:0] wr_data,
  input  [7:0]  wr_mask
);

  wire        read_clk;
  wire        write_clk;
  wire [63:0] bit_mask;

  // port clocks
  clock_gate u_rclk_gate (
    .clk         (clk),
    .enable      (rd_en),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  clock_gate u_wclk_gate (
    .clk         (clk),
    .enable      (wr_en),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  // byte mask to bit mask
  assign bit_mask = {{8{wr_mask[7]}}, {8{wr_mask[6]}}, {8{wr_mask[5]}}, {8{wr_mask[4]}},
                     {8{wr_mask[3]}}, {8{wr_mask[2]}}, {8{wr_mask[1]}}, {8{wr_mask[0]}}};

  fakeregfile_128x64 u_ram (
    .rclk      (read_clk),
    .ren_in    (rd_en),
    .raddr_in  (rd_addr),
    .rdata_out (rd_data),
    .wclk      (write_clk),
    .wen_in    (wr_en),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data),
    .wmask_in  (bit_mask)
  );

endmodule
