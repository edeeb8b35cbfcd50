// ============================================================================
// egress_merge_tb.sv : unit testbench of the egress merger
// ============================================================================

`timescale 1ns/1ps

module egress_merge_tb;

  parameter NUM_ENGINES = 4;

  localparam N = NUM_ENGINES;

  reg clk = 1'b0;
  always #0.5555 clk = ~clk;

  reg            rst_n = 1'b0;
  reg  [N-1:0]   ob_valid = '0;
  wire [N-1:0]   ob_ready;
  reg  [64*N-1:0] ob_data = '0;
  reg  [4*N-1:0] ob_bytes = '0;
  reg  [N-1:0]   ob_sop = '0;
  reg  [N-1:0]   ob_eop = '0;
  reg  [N-1:0]   ob_error = '0;
  reg  [4*N-1:0] ob_ctx = '0;
  wire           out_valid;
  reg            out_ready = 1'b0;
  wire [63:0]    out_data;
  wire [3:0]     out_ctx;
  wire           out_sop;
  wire           out_eop;
  wire [3:0]     out_bytes;
  wire           out_error;
  wire           drain_valid;
  wire [3:0]     drain_ctx;

  egress_merge #(
    .NUM_ENGINES (N)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .ob_valid    (ob_valid),
    .ob_ready    (ob_ready),
    .ob_data     (ob_data),
    .ob_bytes    (ob_bytes),
    .ob_sop      (ob_sop),
    .ob_eop      (ob_eop),
    .ob_error    (ob_error),
    .ob_ctx      (ob_ctx),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_data    (out_data),
    .out_ctx     (out_ctx),
    .out_sop     (out_sop),
    .out_eop     (out_eop),
    .out_bytes   (out_bytes),
    .out_error   (out_error),
    .drain_valid (drain_valid),
    .drain_ctx   (drain_ctx)
  );

  // --------------------------------------------------------------------------
  // Scoreboard
  // --------------------------------------------------------------------------

  // beat = {error, eop, sop, ctx, bytes, data}
  typedef logic [74:0] beat_t;

  beat_t  expected[$];
  integer errors = 0;
  integer beats_in = 0;
  integer beats_out = 0;
  integer drains = 0;
  integer cycle = 0;

  function automatic [63:0] clean(input [63:0] data, input [3:0] bytes);
    integer i;
    clean = 64'd0;
    for (i = 0; i < 8; i = i + 1) begin
      if (i < bytes) begin
        clean[8*i +: 8] = data[8*i +: 8];
      end
    end
  endfunction

  function automatic beat_t offered(input integer e);
    offered = {ob_error[e], ob_eop[e], ob_sop[e], ob_ctx[4*e +: 4], ob_bytes[4*e +: 4],
               clean(ob_data[64*e +: 64], ob_bytes[4*e +: 4])};
  endfunction

  task automatic fail(input string what);
    $display("BENCH FAIL cycle %0d: %0s", cycle, what);
    errors = errors + 1;
  endtask

  reg         last_stalled = 1'b0;
  reg [74:0]  last_out = '0;
  reg         drain_due = 1'b0;
  reg [3:0]   drain_due_ctx = 4'd0;
  reg         fill_due = 1'b0;
  integer     last_grant = -1;
  reg         check_rotation = 1'b0;

  always @(posedge clk) begin
    integer e;
    integer granted;
    beat_t  want;
    beat_t  got;

    cycle = cycle + 1;
    got = {out_error, out_eop, out_sop, out_ctx, out_bytes, out_data};

    if (!rst_n) begin
      expected.delete();
      last_stalled = 1'b0;
      drain_due = 1'b0;
      fill_due = 1'b0;
      last_grant = -1;
    end else begin
      // at most one head taken, never an idle one
      granted = -1;
      for (e = 0; e < N; e = e + 1) begin
        if (ob_ready[e] && !ob_valid[e]) begin
          fail($sformatf("ob_ready[%0d] without ob_valid", e));
        end
        if (ob_ready[e] && ob_valid[e]) begin
          if (granted >= 0) begin
            fail("two engines served in one cycle");
          end
          granted = e;
        end
      end

      // an empty egress takes a beat into its register in the same cycle
      if (fill_due && !out_valid) begin
        fail("beat taken into an empty egress did not reach the register");
      end
      fill_due = (granted >= 0) && !out_valid;

      // round-robin order when every head is valid
      if (check_rotation && granted >= 0 && last_grant >= 0) begin
        if (granted != (last_grant + 1) % N) begin
          fail($sformatf("grant %0d after %0d", granted, last_grant));
        end
      end
      if (granted >= 0) begin
        last_grant = granted;
      end

      // egress holds while stalled
      if (last_stalled && got !== last_out) begin
        fail("egress changed while stalled");
      end
      if (last_stalled && !out_valid) begin
        fail("out_valid fell while stalled");
      end

      // drain pulse one cycle after an EOP beat leaves
      if (drain_valid !== drain_due) begin
        fail($sformatf("drain_valid %0b, expected %0b", drain_valid, drain_due));
      end else if (drain_due && drain_ctx !== drain_due_ctx) begin
        fail($sformatf("drain_ctx %0d, expected %0d", drain_ctx, drain_due_ctx));
      end
      if (drain_valid) begin
        drains = drains + 1;
      end
      drain_due = 1'b0;

      // beats leave in the order they were taken
      if (out_valid && out_ready) begin
        if (expected.size() == 0) begin
          fail("beat out of nothing");
        end else begin
          want = expected.pop_front();
          if (got !== want) begin
            fail($sformatf("beat %h, expected %h", got, want));
          end
        end
        beats_out = beats_out + 1;
        drain_due = out_eop;
        drain_due_ctx = out_ctx;
      end

      if (granted >= 0) begin
        expected.push_back(offered(granted));
        beats_in = beats_in + 1;
      end

      last_stalled = out_valid && !out_ready;
      last_out = got;
    end
  end

  // --------------------------------------------------------------------------
  // Engine heads
  // --------------------------------------------------------------------------

  reg [N-1:0] ob_ready_seen = '0;
  integer offer_percent = 50;
  integer ready_percent = 50;
  reg     sources_on = 1'b0;

  task automatic new_beat(input integer e);
    ob_data[64*e +: 64] = {$urandom, $urandom};
    ob_bytes[4*e +: 4]  = $urandom_range(0, 8);
    ob_sop[e]           = $urandom_range(0, 3) == 0;
    ob_eop[e]           = $urandom_range(0, 2) == 0;
    ob_error[e]         = $urandom_range(0, 7) == 0;
    ob_ctx[4*e +: 4]    = $urandom_range(0, 15);
  endtask

  // A head stays valid and unchanged until it is taken.
  always @(negedge clk) begin
    integer e;
    reg [N-1:0] ready_before;

    for (e = 0; e < N; e = e + 1) begin
      if (!rst_n || !sources_on) begin
        ob_valid[e] = 1'b0;
      end else if (ob_valid[e] && ob_ready_seen[e]) begin
        ob_valid[e] = $urandom_range(0, 99) < offer_percent;
        new_beat(e);
      end else if (!ob_valid[e]) begin
        ob_valid[e] = $urandom_range(0, 99) < offer_percent;
        new_beat(e);
      end
    end
    out_ready = $urandom_range(0, 99) < ready_percent;

    // ob_ready must not follow out_ready within the cycle
    #0.05;
    ready_before = ob_ready;
    out_ready = ~out_ready;
    #0.05;
    if (ob_ready !== ready_before) begin
      fail("ob_ready follows out_ready");
    end
    out_ready = ~out_ready;
  end

  always @(posedge clk) begin
    ob_ready_seen <= ob_ready & ob_valid;
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  task automatic run(input integer cycles, input integer offer, input integer ready);
    offer_percent = offer;
    ready_percent = ready;
    repeat (cycles) @(posedge clk);
  endtask

  task automatic drain_all;
    sources_on = 1'b0;
    ready_percent = 100;
    repeat (8) @(posedge clk);
  endtask

  initial begin
    integer start_out;

    // reset
    repeat (4) @(posedge clk);
    #0.2;
    if (out_valid !== 1'b0 || ob_ready !== '0 || drain_valid !== 1'b0) begin
      fail("outputs active in reset");
    end
    if ({out_ctx, out_sop, out_eop, out_bytes, out_error} !== 11'd0) begin
      fail("egress fields not cleared by reset");
    end
    rst_n = 1'b1;
    sources_on = 1'b1;

    // back to back with every head valid: one beat per cycle, strict rotation
    check_rotation = 1'b1;
    run(4, 100, 100);
    start_out = beats_out;
    run(64, 100, 100);
    if (beats_out - start_out != 64) begin
      fail($sformatf("%0d beats in 64 cycles at full rate", beats_out - start_out));
    end
    check_rotation = 1'b0;

    // random offers and stalls
    run(2000, 50, 50);
    run(1000, 90, 20);
    run(1000, 20, 90);
    run(1000, 100, 70);

    // reset in mid-traffic, then traffic in the first cycle after it
    run(10, 100, 30);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (2) @(posedge clk);
    #0.2;
    if (out_valid !== 1'b0 || ob_ready !== '0) begin
      fail("egress active in reset");
    end
    @(negedge clk);
    rst_n = 1'b1;
    run(500, 60, 60);

    drain_all();
    if (expected.size() != 0) begin
      fail($sformatf("%0d beats left inside", expected.size()));
    end
    if (beats_out < 2500) begin
      fail($sformatf("only %0d beats out", beats_out));
    end

    $display("beats in %0d, out %0d, drains %0d", beats_in, beats_out, drains);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #100000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
