// ============================================================================
// pair.sv : ingress dispatcher and its mutant side by side
// ============================================================================

module pair (
  input         clk,
  input         rst_n,
  input         in_valid,
  input  [63:0] in_data,
  input  [3:0]  in_ctx,
  input         in_sop,
  input         in_eop,
  input  [3:0]  in_bytes,
  input         in_stateless,
  input  [3:0]  beat_ready,
  input  [3:0]  abort_ack,
  input  [3:0]  done,
  input  [43:0] hist_wptr,
  input  [3:0]  hist_full,
  input         swap_ready,
  input  [3:0]  swap_done,
  input         drain_valid,
  input  [3:0]  drain_ctx,
  input         cmd_valid,
  input  [1:0]  cmd_op,
  input  [3:0]  cmd_ctx
);

  `define OUTPUTS(side) \
    wire        side``_in_ready, side``_in_credit_valid; \
    wire [3:0]  side``_in_credit_ctx; \
    wire [3:0]  side``_asg_valid, side``_asg_ctx; \
    wire        side``_asg_reject, side``_asg_load, side``_asg_full, side``_asg_swap; \
    wire [10:0] side``_asg_wptr; \
    wire [3:0]  side``_beat_valid, side``_beat_bytes; \
    wire [63:0] side``_beat_data; \
    wire        side``_beat_eop, side``_beat_bad; \
    wire [3:0]  side``_abort; \
    wire        side``_swap_valid, side``_swap_save, side``_swap_restore; \
    wire [2:0]  side``_swap_engine; \
    wire [3:0]  side``_swap_save_ctx, side``_swap_restore_ctx; \
    wire        side``_ev_framing, side``_ev_overflow, side``_ev_flush;

  `define PORTS(side) \
    .clk(clk), .rst_n(reset_n), \
    .in_valid(in_valid), .in_ready(side``_in_ready), .in_data(in_data), .in_ctx(in_ctx), .in_sop(in_sop), \
    .in_eop(in_eop), .in_bytes(in_bytes), .in_stateless(in_stateless), \
    .in_credit_valid(side``_in_credit_valid), .in_credit_ctx(side``_in_credit_ctx), \
    .asg_valid(side``_asg_valid), .asg_ctx(side``_asg_ctx), .asg_reject(side``_asg_reject), \
    .asg_load(side``_asg_load), .asg_wptr(side``_asg_wptr), .asg_full(side``_asg_full), .asg_swap(side``_asg_swap), \
    .beat_valid(side``_beat_valid), .beat_ready(beat_ready), .beat_data(side``_beat_data), \
    .beat_bytes(side``_beat_bytes), .beat_eop(side``_beat_eop), .beat_bad(side``_beat_bad), \
    .abort(side``_abort), .abort_ack(abort_ack), .done(done), .hist_wptr(hist_wptr), .hist_full(hist_full), \
    .swap_valid(side``_swap_valid), .swap_ready(swap_ready), .swap_engine(side``_swap_engine), \
    .swap_save(side``_swap_save), .swap_save_ctx(side``_swap_save_ctx), \
    .swap_restore_ctx(side``_swap_restore_ctx), .swap_restore(side``_swap_restore), .swap_done(swap_done), \
    .drain_valid(drain_valid), .drain_ctx(drain_ctx), \
    .cmd_valid(cmd_valid), .cmd_op(cmd_op), .cmd_ctx(cmd_ctx), \
    .ev_framing(side``_ev_framing), .ev_overflow(side``_ev_overflow), .ev_flush(side``_ev_flush)

  // Reset in the first cycle. It is driven rather than assumed, because the
  // register sweep of the proof does not use assumptions.
  reg  first = 1'b1;
  wire reset_n;

  always @(posedge clk)
    first <= 1'b0;

  assign reset_n = rst_n & ~first;

  `OUTPUTS(rtl)
  `OUTPUTS(mutant)

  ingress_dispatch        u_rtl    (`PORTS(rtl));
  ingress_dispatch_mutant u_mutant (`PORTS(mutant));

  // every output in every cycle after the first
  always @(*) begin
    if (!first) begin
      assert (rtl_in_ready == mutant_in_ready);
      assert (rtl_in_credit_valid == mutant_in_credit_valid && rtl_in_credit_ctx == mutant_in_credit_ctx);
      assert (rtl_asg_valid == mutant_asg_valid && rtl_asg_ctx == mutant_asg_ctx);
      assert (rtl_asg_reject == mutant_asg_reject && rtl_asg_load == mutant_asg_load);
      assert (rtl_asg_wptr == mutant_asg_wptr && rtl_asg_full == mutant_asg_full && rtl_asg_swap == mutant_asg_swap);
      assert (rtl_beat_valid == mutant_beat_valid && rtl_beat_data == mutant_beat_data);
      assert (rtl_beat_bytes == mutant_beat_bytes && rtl_beat_eop == mutant_beat_eop && rtl_beat_bad == mutant_beat_bad);
      assert (rtl_abort == mutant_abort);
      assert (rtl_swap_valid == mutant_swap_valid && rtl_swap_engine == mutant_swap_engine);
      assert (rtl_swap_save == mutant_swap_save && rtl_swap_save_ctx == mutant_swap_save_ctx);
      assert (rtl_swap_restore_ctx == mutant_swap_restore_ctx && rtl_swap_restore == mutant_swap_restore);
      assert (rtl_ev_framing == mutant_ev_framing && rtl_ev_overflow == mutant_ev_overflow);
      assert (rtl_ev_flush == mutant_ev_flush);
    end
  end

  // Victim invariant, proved with the outputs. Engines are owned in index
  // order and an engine that is not owned is idle, so unowned[0] implies
  // unowned[1] and the mutated term equals the original one. Without it the
  // register pairs of the two copies are not inductively equal.
  always @(*) begin
    if (!first) begin
      assert (u_rtl.owner_valid[0] | ~u_rtl.owner_valid[1]);
      assert (u_rtl.owner_valid[1] | ~u_rtl.owner_valid[2]);
      assert (u_rtl.owner_valid[2] | ~u_rtl.owner_valid[3]);
      assert ((u_rtl.idle | u_rtl.owner_valid) == 4'hf);
    end
  end

endmodule
