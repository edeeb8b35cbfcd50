// ============================================================================
// memory_models_tb.sv : checks of the history and context bank models
// ============================================================================

`timescale 1ns/1ps

module memory_models_tb;

  reg clk = 1'b0;
  always #0.5555 clk = ~clk;

  reg          scan_en = 1'b0;
  reg          rd_en = 1'b0;
  reg  [6:0]   rd_addr = 7'd0;
  wire [63:0]  rd_data;
  reg          wr_en = 1'b0;
  reg  [6:0]   wr_addr = 7'd0;
  reg  [63:0]  wr_data = 64'd0;
  reg  [7:0]   wr_mask = 8'd0;

  reg          ce = 1'b0;
  reg          we = 1'b0;
  reg  [7:0]   addr = 8'd0;
  reg  [255:0] wdata = 256'd0;
  wire [255:0] rdata;

  integer errors = 0;

  history_bank u_hist (
    .clk     (clk),
    .scan_en (scan_en),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (rd_data),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .wr_mask (wr_mask)
  );

  context_bank u_store (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ce),
    .we      (we),
    .addr    (addr),
    .wdata   (wdata),
    .rdata   (rdata)
  );

  task check64(input [63:0] got, input [63:0] want, input [8*24-1:0] what);
    if (got !== want) begin
      $display("BENCH FAIL %0s: got %h want %h", what, got, want);
      errors = errors + 1;
    end
  endtask

  task check256(input [255:0] got, input [255:0] want, input [8*24-1:0] what);
    if (got !== want) begin
      $display("BENCH FAIL %0s: got %h want %h", what, got, want);
      errors = errors + 1;
    end
  endtask

  // inputs change after the edge, as from flops
  task step;
    begin
      @(posedge clk);
      #0.1;
    end
  endtask

  initial begin
    step;

    // full write, then masked write
    wr_en = 1'b1;
    wr_addr = 7'd5;
    wr_data = 64'h1122334455667788;
    wr_mask = 8'hff;
    step;
    wr_data = 64'haaaaaaaaaaaaaaaa;
    wr_mask = 8'b0101_0001;
    step;
    wr_en = 1'b0;
    rd_en = 1'b1;
    rd_addr = 7'd5;
    step;
    check64(rd_data, 64'h11aa33aa556677aa, "masked write");

    // same-edge read and write returns the old word
    wr_en = 1'b1;
    wr_data = 64'h0123456789abcdef;
    wr_mask = 8'hff;
    step;
    check64(rd_data, 64'h11aa33aa556677aa, "same-edge read");
    wr_en = 1'b0;
    step;
    check64(rd_data, 64'h0123456789abcdef, "read after write");

    // data holds without a read
    rd_en = 1'b0;
    rd_addr = 7'd9;
    wr_en = 1'b1;
    wr_addr = 7'd5;
    wr_data = 64'd0;
    step;
    wr_en = 1'b0;
    step;
    step;
    check64(rd_data, 64'h0123456789abcdef, "read data hold");

    // context bank write, read, hold
    ce = 1'b1;
    we = 1'b1;
    addr = 8'd200;
    wdata = {8{32'hdeadbeef}};
    step;
    addr = 8'd201;
    wdata = {8{32'h01234567}};
    step;
    we = 1'b0;
    addr = 8'd200;
    step;
    check256(rdata, {8{32'hdeadbeef}}, "store read");
    ce = 1'b0;
    addr = 8'd201;
    step;
    step;
    check256(rdata, {8{32'hdeadbeef}}, "store hold");
    ce = 1'b1;
    step;
    check256(rdata, {8{32'h01234567}}, "store second read");

    // write access returns the old word
    we = 1'b1;
    wdata = 256'd7;
    step;
    check256(rdata, {8{32'h01234567}}, "store write old data");
    we = 1'b0;
    step;
    check256(rdata, 256'd7, "store read after write");
    ce = 1'b0;

    // open gates, idle ports hold
    scan_en = 1'b1;
    rd_addr = 7'd9;
    addr = 8'd200;
    step;
    step;
    check64(rd_data, 64'h0123456789abcdef, "open gate read hold");
    check256(rdata, 256'd7, "open gate store hold");
    scan_en = 1'b0;

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
