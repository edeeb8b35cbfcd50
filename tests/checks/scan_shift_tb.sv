// ============================================================================
// scan_shift_tb.sv : shift through every scan chain of a netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  // CHAINS, CHAIN_LENGTH, CHAIN_INVERTS, CHAIN_ON_PCLK, traced from the netlist
  `include "chains.svh"

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        presetn = 1'b1;
  logic        scan_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  logic        in_valid = 1'b0;
  wire         in_ready;
  logic [63:0] in_data = '0;
  logic [3:0]  in_ctx = '0;
  logic        in_sop = 1'b0;
  logic        in_eop = 1'b0;
  logic [3:0]  in_bytes = '0;
  logic        in_stateless = 1'b0;
  wire         in_credit_valid;
  wire  [3:0]  in_credit_ctx;
  wire         out_valid;
  logic        out_ready = 1'b0;
  wire  [63:0] out_data;
  wire  [3:0]  out_ctx;
  wire         out_sop;
  wire         out_eop;
  wire  [3:0]  out_bytes;
  wire         out_error;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         apb_irq;

  lzs_decomp dut (.*);

  // --------------------------------------------------------------------------
  // Clocks at 100 MHz, pclk 3 ns behind clk
  // --------------------------------------------------------------------------

  always #5 clk = ~clk;

  initial begin
    #3;
    forever #5 pclk = ~pclk;
  end

  // --------------------------------------------------------------------------
  // Patterns
  // --------------------------------------------------------------------------

  function automatic int longest();
    int length = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (CHAIN_LENGTH[chain] > length)
        length = CHAIN_LENGTH[chain];
    return length;
  endfunction

  // Alternating bits over the longest chain, then random bits over it again,
  // so every chain sees both kinds leave its output.
  localparam int SHIFTS = 2 * longest() + 64;
  localparam int ALTERNATING = longest() + 32;

  bit pattern [CHAINS][SHIFTS + 1];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  bit domain_done [2];

  // xorshift32, so the random bits do not depend on the simulator
  initial begin
    bit [31:0] state;
    state = 32'h2545_f491;
    void'($value$plusargs("seed=%d", state));
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
      for (int shift = 0; shift <= SHIFTS; shift++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][shift] = shift < ALTERNATING ? 1'((shift + chain) % 2) : state[7];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Shift, one process per clock
  // --------------------------------------------------------------------------

  // After k rising edges of its clock, scan_out of a chain of length L shows
  // the bit driven before edge k - L + 1, inverted when the chain inverts.
  task automatic shift_domain(input bit on_pclk);
    for (int chain = 0; chain < CHAINS; chain++)
      if (CHAIN_ON_PCLK[chain] == on_pclk)
        scan_in[chain] = pattern[chain][0];
    for (int shift = 1; shift <= SHIFTS; shift++) begin
      if (on_pclk) begin
        @(posedge pclk);
        @(negedge pclk);
      end else begin
        @(posedge clk);
        @(negedge clk);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (CHAIN_ON_PCLK[chain] != on_pclk)
          continue;
        if (shift >= CHAIN_LENGTH[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern[chain][shift - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTS[chain])) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0)
              first_mismatch[chain] = shift;
          end
        end
        scan_in[chain] = pattern[chain][shift];
      end
    end
    domain_done[on_pclk] = 1'b1;
  endtask

  initial begin
    #1;
    fork
      shift_domain(1'b0);
      shift_domain(1'b1);
    join_none
  end

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------

  initial begin
    int failed;
    failed = 0;
    wait (domain_done[0] && domain_done[1]);
    $display("%-6s %5s %7s %8s %9s %11s  %s", "chain", "clock", "length", "inverts", "compared",
             "mismatches", "result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] != 0 || compared[chain] <= CHAIN_LENGTH[chain])
        failed++;
      $display("%-6d %5s %7d %8s %9d %11d  %s", chain, CHAIN_ON_PCLK[chain] ? "pclk" : "clk",
               CHAIN_LENGTH[chain], CHAIN_INVERTS[chain] ? "yes" : "no", compared[chain],
               mismatches[chain], mismatches[chain] == 0 ? "pass" : "FAIL");
      if (mismatches[chain] != 0)
        $display("chain %0d: first mismatch after shift %0d", chain, first_mismatch[chain]);
    end
    if (failed == 0)
      $display("scan shift: PASS");
    else
      $display("scan shift: FAIL in %0d chains", failed);
    $finish;
  end

  // time-out
  initial begin
    #(20.0 * (SHIFTS + 100));
    $display("scan shift: FAIL time-out");
    $finish;
  end

endmodule
