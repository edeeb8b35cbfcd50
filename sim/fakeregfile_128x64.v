// ============================================================================
// fakeregfile_128x64.v : simulation model of the 128x64 register file
// ============================================================================

module fakeregfile_128x64 (
  input             rclk,
  input             ren_in,
  input      [6:0]  raddr_in,
  output reg [63:0] rdata_out,
  input             wclk,
  input             wen_in,
  input      [6:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in
);

  reg [63:0] mem [0:127];

  // read port
  // A read at the edge of a write to the same word returns the old word,
  // because the write lands in the nonblocking region after this sample.
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in];
  end

  // write port, bit mask active high
  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // enables against gated clocks
  // Both port clocks are gated copies of one clock, so an edge of one port
  // marks a cycle of the other. A port enable that is high at that edge,
  // while its own clock stays gated, is an access that never reaches the
  // array. The first edge of each port is skipped, because the gate's latch
  // may start unequal to its enable.
  reg  [1:0] read_edges  = 2'd0;
  reg  [1:0] write_edges = 2'd0;
  reg        write_due   = 1'b0;
  reg        read_due    = 1'b0;
  real       read_time   = -1.0;
  real       write_time  = -1.0;

  always @(posedge rclk) begin
    read_time = $realtime;
    write_due = (read_edges == 2'd2) && (wen_in === 1'b1);
    if (read_edges != 2'd2)
      read_edges = read_edges + 2'd1;
  end

  always @(posedge wclk) begin
    write_time = $realtime;
    read_due   = (write_edges == 2'd2) && (ren_in === 1'b1);
    if (write_edges != 2'd2)
      write_edges = write_edges + 2'd1;
  end

  always @(negedge rclk) begin
    if (write_due && (write_time != read_time))
      $error("%m: wen_in high at %0t without a wclk edge", read_time);
    write_due = 1'b0;
  end

  always @(negedge wclk) begin
    if (read_due && (read_time != write_time))
      $error("%m: ren_in high at %0t without an rclk edge", write_time);
    read_due = 1'b0;
  end

endmodule
