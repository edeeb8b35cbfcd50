// ============================================================================
// reset_sim_tb.v : four-state check of the control outputs after reset
// ============================================================================

`timescale 1ns/1fs

module reset_sim_tb;

  // --------------------------------------------------------------------------
  // Clocks and reset lengths
  // --------------------------------------------------------------------------

  localparam real CLK_PERIOD  = 1.111;
  localparam real PCLK_PERIOD = 5.0;

  // minimum low times, in cycles of each clock
  localparam CORE_RESET_CLK  = 16;
  localparam CORE_RESET_PCLK = 4;
  localparam APB_RESET_PCLK  = 4;
  localparam APB_RESET_CLK   = 4;

  // clock edges after the release until in_ready and apb_pready are high
  localparam RELEASE_EDGES = 5;

  // Resets in one run, each at its own phase of the reset domain's clock. The
  // first starts from the unknown state, the others from traffic.
  localparam RESETS = 3;

  // port outputs are judged this long after the reset falls
  localparam real SETTLE = 0.001;

  reg clk  = 1'b0;
  reg pclk = 1'b0;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  real pclk_phase;

  initial begin
    pclk_phase = 1.7;
    if ($value$plusargs("pclk_phase=%f", pclk_phase)) begin
    end
    #(pclk_phase);
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  reg         rst_n;
  reg         presetn;
  reg         in_valid;
  reg  [63:0] in_data;
  reg  [3:0]  in_ctx;
  reg         in_sop;
  reg         in_eop;
  reg  [3:0]  in_bytes;
  reg         in_stateless;
  reg         out_ready;
  reg         apb_psel;
  reg         apb_penable;
  reg         apb_pwrite;
  reg  [11:0] apb_paddr;
  reg  [31:0] apb_pwdata;
  reg         scan_mode;
  reg         scan_en;
  reg  [7:0]  scan_in;

  wire        in_ready;
  wire        in_credit_valid;
  wire [3:0]  in_credit_ctx;
  wire        out_valid;
  wire [63:0] out_data;
  wire [3:0]  out_ctx;
  wire        out_sop;
  wire        out_eop;
  wire [3:0]  out_bytes;
  wire        out_error;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;
  wire        apb_irq;
  wire [7:0]  scan_out;

  lzs_decomp dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .pclk            (pclk),
    .presetn         (presetn),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .in_data         (in_data),
    .in_ctx          (in_ctx),
    .in_sop          (in_sop),
    .in_eop          (in_eop),
    .in_bytes        (in_bytes),
    .in_stateless    (in_stateless),
    .in_credit_valid (in_credit_valid),
    .in_credit_ctx   (in_credit_ctx),
    .out_valid       (out_valid),
    .out_ready       (out_ready),
    .out_data        (out_data),
    .out_ctx         (out_ctx),
    .out_sop         (out_sop),
    .out_eop         (out_eop),
    .out_bytes       (out_bytes),
    .out_error       (out_error),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .apb_irq         (apb_irq),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // --------------------------------------------------------------------------
  // Scenario: +reset=core, +reset=apb or +reset=both
  // --------------------------------------------------------------------------

  reg [8*8-1:0] scenario;
  reg           core_applied;
  reg           apb_applied;
  real          low_time;

  initial begin
    scenario = "both";
    if ($value$plusargs("reset=%s", scenario)) begin
    end
    core_applied = (scenario == "core") || (scenario == "both");
    apb_applied  = (scenario == "apb") || (scenario == "both");
    if (!core_applied && !apb_applied) begin
      $display("reset sim: FAIL unknown scenario %0s", scenario);
      $finish;
    end
    low_time = 0.0;
    if (core_applied) begin
      low_time = max_real(low_time, CORE_RESET_CLK * CLK_PERIOD);
      low_time = max_real(low_time, CORE_RESET_PCLK * PCLK_PERIOD);
    end
    if (apb_applied) begin
      low_time = max_real(low_time, APB_RESET_PCLK * PCLK_PERIOD);
      low_time = max_real(low_time, APB_RESET_CLK * CLK_PERIOD);
    end
  end

  function real max_real(input real a, input real b);
    max_real = a > b ? a : b;
  endfunction

  // Each fall lands this far into a cycle of the reset domain's clock, counted
  // from its rising edge: inside the cycle, just after the edge and just before
  // the next one.
  function real fall_fraction(input integer index);
    case (index)
      1:       fall_fraction = 0.34;
      2:       fall_fraction = 0.002;
      default: fall_fraction = 0.998;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  task apb_write(input [11:0] address, input [31:0] data);
    begin
      @(posedge pclk);
      #(PCLK_PERIOD / 4.0);
      apb_psel    = 1'b1;
      apb_pwrite  = 1'b1;
      apb_paddr   = address;
      apb_pwdata  = data;
      @(posedge pclk);
      #(PCLK_PERIOD / 4.0);
      apb_penable = 1'b1;
      @(posedge pclk);
      while (apb_pready !== 1'b1)
        @(posedge pclk);
      #(PCLK_PERIOD / 4.0);
      apb_psel    = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite  = 1'b0;
    end
  endtask

  // One-beat packet on context 1 (a literal 0x41 and the end marker), then
  // back to stray beats. Egress is stopped, so the packet's beat stays there.
  task send_packet;
    begin
      @(posedge clk);
      while (in_ready !== 1'b1)
        @(posedge clk);
      #(CLK_PERIOD / 4.0);
      out_ready = 1'b0;
      in_ctx    = 4'd1;
      in_sop    = 1'b1;
      in_eop    = 1'b1;
      in_bytes  = 4'd3;
      in_data   = 64'h0000_0000_0000_e020;
      @(posedge clk);
      #(CLK_PERIOD / 4.0);
      in_ctx    = 4'd5;
      in_sop    = 1'b0;
      in_eop    = 1'b0;
      in_bytes  = 4'd8;
      in_data   = 64'd0;
    end
  endtask

  reg     in_reset     = 1'b0;
  reg     released     = 1'b0;
  reg     finished     = 1'b0;
  integer reset_index  = 0;
  real    fall_time    = 0.0;
  integer fall_samples = 0;

  initial begin
    #0;

    // unknown start, only the applied reset is driven (high)
    rst_n        = core_applied ? 1'b1 : 1'bx;
    presetn      = apb_applied ? 1'b1 : 1'bx;
    in_valid     = 1'bx;
    in_data      = 64'bx;
    in_ctx       = 4'bx;
    in_sop       = 1'bx;
    in_eop       = 1'bx;
    in_bytes     = 4'bx;
    in_stateless = 1'bx;
    out_ready    = 1'bx;
    apb_psel     = 1'bx;
    apb_penable  = 1'bx;
    apb_pwrite   = 1'bx;
    apb_paddr    = 12'bx;
    apb_pwdata   = 32'bx;
    scan_mode    = 1'bx;
    scan_en      = 1'bx;
    scan_in      = 8'bx;
    #(8 * PCLK_PERIOD);

    // idle
    rst_n        = 1'b1;
    presetn      = 1'b1;
    in_valid     = 1'b0;
    in_data      = 64'd0;
    in_ctx       = 4'd0;
    in_sop       = 1'b0;
    in_eop       = 1'b0;
    in_bytes     = 4'd0;
    in_stateless = 1'b0;
    out_ready    = 1'b1;
    apb_psel     = 1'b0;
    apb_penable  = 1'b0;
    apb_pwrite   = 1'b0;
    apb_paddr    = 12'd0;
    apb_pwdata   = 32'd0;
    scan_mode    = 1'b0;
    scan_en      = 1'b0;
    scan_in      = 8'd0;
    #(2 * PCLK_PERIOD);

    // Stray beats on one context, sent every cycle from here on. Each is
    // dropped with its credit returned, so in_credit_valid is high at the later
    // falls.
    in_valid     = 1'b1;
    in_ctx       = 4'd5;
    in_bytes     = 4'd8;

    // Resets at their minimum length. A packet follows the first two releases.
    // The second reset cuts the first packet in its restore, and the second
    // packet waits at egress with out_valid high when the third reset falls.
    // With both resets, the stray beats' framing interrupt is enabled as well,
    // so apb_irq is high at those falls.
    for (reset_index = 1; reset_index <= RESETS; reset_index = reset_index + 1) begin
      if (core_applied) begin
        @(posedge clk);
        #(fall_fraction(reset_index) * CLK_PERIOD);
      end else begin
        @(posedge pclk);
        #(fall_fraction(reset_index) * PCLK_PERIOD);
      end
      $display("reset sim: %0s: reset %0d falls at %0.3f ns, %0.3f of a %0s cycle after its edge,",
               scenario, reset_index, $realtime, fall_fraction(reset_index), core_applied ? "clk" : "pclk");
      $display("reset sim: %0s: reset %0d before: in_ready=%b in_credit_valid=%b out_valid=%b apb_pready=%b apb_irq=%b",
               scenario, reset_index, in_ready, in_credit_valid, out_valid, apb_pready, apb_irq);
      if (core_applied)
        rst_n = 1'b0;
      if (apb_applied)
        presetn = 1'b0;
      in_reset  = 1'b1;
      released  = 1'b0;
      fall_time = $realtime;

      // no settling edge: the outputs must be low right after the fall
      #(SETTLE);
      check_low("1 ps after the fall", -1, -1);
      fall_samples = fall_samples + 1;

      #(low_time - SETTLE);
      rst_n    = 1'b1;
      presetn  = 1'b1;
      in_reset = 1'b0;
      released = 1'b1;
      if (reset_index < RESETS && core_applied && apb_applied)
        apb_write(12'h044, 32'h0000_0002);
      if (reset_index < RESETS && core_applied)
        send_packet;
      if (reset_index == 1)
        #(8 * PCLK_PERIOD);
      else if (reset_index == 2)
        #(40 * PCLK_PERIOD);
    end

    // faults after the last release count under the last reset
    reset_index = RESETS;

    #(20 * PCLK_PERIOD);
    finished = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  integer faults = 0;
  integer clk_asserted_edges = 0;
  integer clk_released_edges = 0;
  integer pclk_asserted_edges = 0;
  integer pclk_released_edges = 0;
  integer clk_reset_samples = 0;
  integer pclk_reset_samples = 0;
  integer clk_release_samples = 0;
  integer pclk_release_samples = 0;

  // faults of each reset, of which the first few are printed
  integer reset_faults [1:RESETS];
  integer index;

  initial
    for (index = 1; index <= RESETS; index = index + 1)
      reset_faults[index] = 0;

  task fault(input [8*24-1:0] name, input [8*40-1:0] problem, input integer edges,
             input [8*24-1:0] where);
    begin
      faults = faults + 1;
      reset_faults[reset_index] = reset_faults[reset_index] + 1;
      if (reset_faults[reset_index] <= 8)
        if (edges < 0)
          $display("reset sim: %0s: reset %0d: %0s is %0s %0s", scenario, reset_index, name, problem, where);
        else
          $display("reset sim: %0s: reset %0d: %0s is %0s, %0d %0s", scenario, reset_index, name, problem,
                   edges, where);
    end
  endtask

  task known(input [8*24-1:0] name, input value, input integer edges, input [8*24-1:0] where);
    begin
      if (value !== 1'b0 && value !== 1'b1)
        fault(name, value === 1'bz ? "z" : "x", edges, where);
    end
  endtask

  task level(input [8*24-1:0] name, input value, input wanted, input integer edges,
             input [8*24-1:0] where);
    begin
      if (value !== wanted)
        fault(name, wanted ? "not 1" : "not 0", edges, where);
    end
  endtask

  // outputs that each applied reset holds low
  task check_low(input [8*24-1:0] where, input integer clk_edges, input integer pclk_edges);
    begin
      if (core_applied) begin
        level("in_ready", in_ready, 1'b0, clk_edges, where);
        level("out_valid", out_valid, 1'b0, clk_edges, where);
        level("in_credit_valid", in_credit_valid, 1'b0, clk_edges, where);
      end
      if (apb_applied) begin
        level("apb_pready", apb_pready, 1'b0, pclk_edges, where);
        level("apb_irq", apb_irq, 1'b0, pclk_edges, where);
      end
    end
  endtask

  // Core outputs in reset, at both edges of clk. A sample at the rising edge
  // sees the value that a receiver takes there.
  always @(clk) begin
    if (in_reset && clk === 1'b1)
      clk_asserted_edges = clk_asserted_edges + 1;
    if (core_applied && in_reset && $realtime > fall_time) begin
      level("in_ready", in_ready, 1'b0, clk_asserted_edges, "clk edges into reset");
      level("out_valid", out_valid, 1'b0, clk_asserted_edges, "clk edges into reset");
      level("in_credit_valid", in_credit_valid, 1'b0, clk_asserted_edges, "clk edges into reset");
      clk_reset_samples = clk_reset_samples + 1;
    end
    if (!in_reset)
      clk_asserted_edges = 0;
  end

  // APB outputs in reset, at both edges of pclk
  always @(pclk) begin
    if (in_reset && pclk === 1'b1)
      pclk_asserted_edges = pclk_asserted_edges + 1;
    if (apb_applied && in_reset && $realtime > fall_time) begin
      level("apb_pready", apb_pready, 1'b0, pclk_asserted_edges, "pclk edges into reset");
      level("apb_irq", apb_irq, 1'b0, pclk_asserted_edges, "pclk edges into reset");
      pclk_reset_samples = pclk_reset_samples + 1;
    end
    if (!in_reset)
      pclk_asserted_edges = 0;
  end

  // core outputs after a release, sampled between clk edges
  always @(posedge clk) begin
    if (released)
      clk_released_edges = clk_released_edges + 1;
    else
      clk_released_edges = 0;
  end

  always @(negedge clk) begin
    if (core_applied && released && !finished) begin
      known("in_ready", in_ready, clk_released_edges, "clk edges after release");
      known("in_credit_valid", in_credit_valid, clk_released_edges, "clk edges after release");
      known("out_valid", out_valid, clk_released_edges, "clk edges after release");
      known("out_sop", out_sop, clk_released_edges, "clk edges after release");
      known("out_eop", out_eop, clk_released_edges, "clk edges after release");
      known("out_error", out_error, clk_released_edges, "clk edges after release");
      if (clk_released_edges >= RELEASE_EDGES)
        level("in_ready", in_ready, 1'b1, clk_released_edges, "clk edges after release");
      clk_release_samples = clk_release_samples + 1;
    end
  end

  // APB outputs after a release, sampled between pclk edges
  always @(posedge pclk) begin
    if (released)
      pclk_released_edges = pclk_released_edges + 1;
    else
      pclk_released_edges = 0;
  end

  always @(negedge pclk) begin
    if (apb_applied && released && !finished) begin
      known("apb_pready", apb_pready, pclk_released_edges, "pclk edges after release");
      known("apb_pslverr", apb_pslverr, pclk_released_edges, "pclk edges after release");
      known("apb_irq", apb_irq, pclk_released_edges, "pclk edges after release");
      if (pclk_released_edges >= RELEASE_EDGES)
        level("apb_pready", apb_pready, 1'b1, pclk_released_edges, "pclk edges after release");
      pclk_release_samples = pclk_release_samples + 1;
    end
  end

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------

  initial begin
    wait (finished);
    #(PCLK_PERIOD);
    $display("reset sim: %0s: %0d resets of %0.3f ns, outputs sampled %0d times right after a fall,",
             scenario, RESETS, low_time, fall_samples);
    $display("reset sim: %0s: %0d times at clk and %0d times at pclk edges in reset, %0d and %0d times after release",
             scenario, clk_reset_samples, pclk_reset_samples, clk_release_samples, pclk_release_samples);
    $display("reset sim: %0s: core  in_ready=%b in_credit_valid=%b out_valid=%b out_sop=%b out_eop=%b out_error=%b%0s",
             scenario, in_ready, in_credit_valid, out_valid, out_sop, out_eop, out_error,
             core_applied ? "" : " (not reset, not judged)");
    $display("reset sim: %0s: apb   apb_pready=%b apb_pslverr=%b apb_irq=%b%0s", scenario,
             apb_pready, apb_pslverr, apb_irq, apb_applied ? "" : " (not reset, not judged)");
    if (fall_samples != RESETS || (core_applied && (clk_reset_samples == 0 || clk_release_samples == 0)) ||
        (apb_applied && (pclk_reset_samples == 0 || pclk_release_samples == 0)))
      $display("reset sim: %0s: FAIL, not every reset was sampled", scenario);
    else if (faults == 0)
      $display("reset sim: %0s: PASS", scenario);
    else
      $display("reset sim: %0s: FAIL with %0d faults, %0d, %0d and %0d in resets 1 to 3", scenario, faults,
               reset_faults[1], reset_faults[2], reset_faults[3]);
    $finish;
  end

endmodule
