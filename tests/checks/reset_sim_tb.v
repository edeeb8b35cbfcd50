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

  // edges after assertion until the outputs are low, and after the release
  // until in_ready and apb_pready are high
  localparam ASSERT_EDGES  = 3;
  localparam RELEASE_EDGES = 5;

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

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  reg  in_reset  = 1'b0;
  reg  released  = 1'b0;
  reg  finished  = 1'b0;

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
    #(2 * PCLK_PERIOD + 0.37);

    // reset at its minimum length
    if (core_applied)
      rst_n = 1'b0;
    if (apb_applied)
      presetn = 1'b0;
    in_reset = 1'b1;
    #(low_time);
    rst_n    = 1'b1;
    presetn  = 1'b1;
    in_reset = 1'b0;
    released = 1'b1;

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

  always @(posedge clk) begin
    if (in_reset)
      clk_asserted_edges = clk_asserted_edges + 1;
    if (released)
      clk_released_edges = clk_released_edges + 1;
  end

  always @(posedge pclk) begin
    if (in_reset)
      pclk_asserted_edges = pclk_asserted_edges + 1;
    if (released)
      pclk_released_edges = pclk_released_edges + 1;
  end

  task fault(input [8*24-1:0] name, input [8*40-1:0] problem, input integer edges,
             input [8*24-1:0] where);
    begin
      faults = faults + 1;
      if (faults <= 20)
        $display("reset sim: %0s: %0s is %0s, %0d %0s", scenario, name, problem, edges, where);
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

  // core outputs, sampled between clk edges
  always @(negedge clk) begin
    if (core_applied && !finished) begin
      if (in_reset && clk_asserted_edges >= ASSERT_EDGES) begin
        level("in_ready", in_ready, 1'b0, clk_asserted_edges, "clk edges into reset");
        level("out_valid", out_valid, 1'b0, clk_asserted_edges, "clk edges into reset");
        level("in_credit_valid", in_credit_valid, 1'b0, clk_asserted_edges, "clk edges into reset");
      end
      if (released) begin
        known("in_ready", in_ready, clk_released_edges, "clk edges after release");
        known("in_credit_valid", in_credit_valid, clk_released_edges, "clk edges after release");
        known("out_valid", out_valid, clk_released_edges, "clk edges after release");
        known("out_sop", out_sop, clk_released_edges, "clk edges after release");
        known("out_eop", out_eop, clk_released_edges, "clk edges after release");
        known("out_error", out_error, clk_released_edges, "clk edges after release");
        if (clk_released_edges >= RELEASE_EDGES)
          level("in_ready", in_ready, 1'b1, clk_released_edges, "clk edges after release");
      end
    end
  end

  // APB outputs, sampled between pclk edges
  always @(negedge pclk) begin
    if (apb_applied && !finished) begin
      if (in_reset && pclk_asserted_edges >= ASSERT_EDGES)
        level("apb_pready", apb_pready, 1'b0, pclk_asserted_edges, "pclk edges into reset");
      if (released) begin
        known("apb_pready", apb_pready, pclk_released_edges, "pclk edges after release");
        known("apb_pslverr", apb_pslverr, pclk_released_edges, "pclk edges after release");
        known("apb_irq", apb_irq, pclk_released_edges, "pclk edges after release");
        if (pclk_released_edges >= RELEASE_EDGES)
          level("apb_pready", apb_pready, 1'b1, pclk_released_edges, "pclk edges after release");
      end
    end
  end

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------

  initial begin
    wait (finished);
    #(PCLK_PERIOD);
    $display("reset sim: %0s: reset low %0.3f ns, %0d clk and %0d pclk edges in reset,",
             scenario, low_time, clk_asserted_edges, pclk_asserted_edges);
    $display("reset sim: %0s: %0d clk and %0d pclk edges checked after release", scenario,
             clk_released_edges, pclk_released_edges);
    $display("reset sim: %0s: core  in_ready=%b in_credit_valid=%b out_valid=%b out_sop=%b out_eop=%b out_error=%b%0s",
             scenario, in_ready, in_credit_valid, out_valid, out_sop, out_eop, out_error,
             core_applied ? "" : " (not reset, not judged)");
    $display("reset sim: %0s: apb   apb_pready=%b apb_pslverr=%b apb_irq=%b%0s", scenario,
             apb_pready, apb_pslverr, apb_irq, apb_applied ? "" : " (not reset, not judged)");
    if (faults == 0)
      $display("reset sim: %0s: PASS", scenario);
    else
      $display("reset sim: %0s: FAIL with %0d faults", scenario, faults);
    $finish;
  end

endmodule
