// ============================================================================
// ingress_dispatch_tb.sv : unit testbench of the ingress dispatcher
// ============================================================================

`timescale 1ns/1ps

module ingress_dispatch_tb;

  parameter NUM_ENGINES = 4;

  localparam NE       = NUM_ENGINES;
  localparam CREDITS  = 3;
  localparam CONTEXTS = 16;
  localparam FIFO     = 4;

  // history in the context store, in the ownership model
  localparam int H_STORE = -1;

  // packet status
  localparam int S_NONE     = 0;
  localparam int S_ENGINE   = 1;
  localparam int S_COMPLETE = 2;
  localparam int S_DECODE   = 3;
  localparam int S_ENDED    = 4;

  // engine model states
  localparam int E_IDLE  = 0;
  localparam int E_SWAP  = 1;
  localparam int E_RUN   = 2;
  localparam int E_AWAIT = 3;
  localparam int E_ENDED = 4;

  // dispatcher state of a context ended while its SOP beat waits
  localparam [2:0] P_DROP = 3'd5;

  // ==========================================================================
  // Clock, reset and DUT
  // ==========================================================================

  reg clk = 1'b0;
  reg rst_n = 1'b0;

  always #0.5555 clk = ~clk;

  reg                    in_valid_q;
  wire                   in_ready;
  reg  [63:0]            in_data_q;
  reg  [3:0]             in_ctx_q;
  reg                    in_sop_q;
  reg                    in_eop_q;
  reg  [3:0]             in_bytes_q;
  reg                    in_stateless_q;
  wire                   in_credit_valid;
  wire [3:0]             in_credit_ctx;
  wire [NE-1:0]          asg_valid;
  wire [3:0]             asg_ctx;
  wire                   asg_reject;
  wire                   asg_load;
  wire [10:0]            asg_wptr;
  wire                   asg_full;
  wire                   asg_swap;
  wire [NE-1:0]          beat_valid;
  reg  [NE-1:0]          beat_ready_q;
  wire [63:0]            beat_data;
  wire [3:0]             beat_bytes;
  wire                   beat_eop;
  wire                   beat_bad;
  wire [NE-1:0]          abort;
  wire [NE-1:0]          abort_ack;
  reg  [NE-1:0]          abort_open_q;
  reg  [NE-1:0]          done_q;
  reg  [11*NE-1:0]       hist_wptr_q;
  reg  [NE-1:0]          hist_full_q;
  wire                   swap_valid;
  reg                    swap_ready_q;
  wire [2:0]             swap_engine;
  wire                   swap_save;
  wire [3:0]             swap_save_ctx;
  wire [3:0]             swap_restore_ctx;
  reg  [NE-1:0]          swap_done_q;
  reg                    drain_valid_q;
  reg  [3:0]             drain_ctx_q;
  reg                    cmd_valid_q;
  reg  [1:0]             cmd_op_q;
  reg  [3:0]             cmd_ctx_q;
  wire                   ev_framing;
  wire                   ev_overflow;
  wire                   ev_flush;

  ingress_dispatch #(
    .NUM_ENGINES (NE),
    .CTX_CREDITS (CREDITS)
  ) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .in_valid         (in_valid_q),
    .in_ready         (in_ready),
    .in_data          (in_data_q),
    .in_ctx           (in_ctx_q),
    .in_sop           (in_sop_q),
    .in_eop           (in_eop_q),
    .in_bytes         (in_bytes_q),
    .in_stateless     (in_stateless_q),
    .in_credit_valid  (in_credit_valid),
    .in_credit_ctx    (in_credit_ctx),
    .asg_valid        (asg_valid),
    .asg_ctx          (asg_ctx),
    .asg_reject       (asg_reject),
    .asg_load         (asg_load),
    .asg_wptr         (asg_wptr),
    .asg_full         (asg_full),
    .asg_swap         (asg_swap),
    .beat_valid       (beat_valid),
    .beat_ready       (beat_ready_q),
    .beat_data        (beat_data),
    .beat_bytes       (beat_bytes),
    .beat_eop         (beat_eop),
    .beat_bad         (beat_bad),
    .abort            (abort),
    .abort_ack        (abort_ack),
    .done             (done_q),
    .hist_wptr        (hist_wptr_q),
    .hist_full        (hist_full_q),
    .swap_valid       (swap_valid),
    .swap_ready       (swap_ready_q),
    .swap_engine      (swap_engine),
    .swap_save        (swap_save),
    .swap_save_ctx    (swap_save_ctx),
    .swap_restore_ctx (swap_restore_ctx),
    .swap_done        (swap_done_q),
    .drain_valid      (drain_valid_q),
    .drain_ctx        (drain_ctx_q),
    .cmd_valid        (cmd_valid_q),
    .cmd_op           (cmd_op_q),
    .cmd_ctx          (cmd_ctx_q),
    .ev_framing       (ev_framing),
    .ev_overflow      (ev_overflow),
    .ev_flush         (ev_flush)
  );

  // the engine model takes an abort while it waits for its swap or runs
  assign abort_ack = abort & abort_open_q;

  // ==========================================================================
  // Bench state
  // ==========================================================================

  typedef struct {
    int ctx;
    int beats;
    bit clean;
    bit stateless;
    bit bad_eop;
    bit truncated;
    bit stray;
    int status;
    int seen;
    int sop_taken;
    int sop_take_edge;
    int asg_edge;
  } packet_t;

  typedef struct {
    int       gid;
    int       index;
    bit       sop;
    bit       eop;
    bit       bad;
    bit       extra;
    bit       stateless;
    int       bytes;
    int       not_before;
    bit [63:0] data;
  } beat_t;

  typedef struct {
    int op;
    int ctx;
    int not_before;
  } command_t;

  typedef struct {
    int  engine;
    int  gid;
    int  ctx;
    bit  error;
  } record_t;

  typedef struct {
    int  engine;
    bit  save;
    int  save_ctx;
    int  restore_ctx;
  } request_t;

  packet_t  packets[$];
  beat_t    upstream[CONTEXTS][$];
  command_t commands[$];
  int       credit[CONTEXTS];
  int       edge_count;
  int       errors;
  int       quiet_edges;

  // port history
  bit       taken_last;
  int       taken_ctx;
  bit       taken_uncredited;
  int       taken_gid;
  bit       pending_valid;
  beat_t    pending_beat;
  int       pending_ctx;
  bit       pending_uncredited;

  // knobs
  int       send_percent;
  int       process_percent;
  int       early_end_per_mille;
  int       egress_percent;
  int       swap_min;
  int       swap_max;
  bit [NE-1:0] ready_hold;

  // engine models
  int       eng_state[NE];
  int       eng_ctx[NE];
  int       eng_gid[NE];
  int       eng_next_index[NE];
  bit       eng_reject[NE];
  int       eng_done_edge[NE];
  int       eng_last_gid[NE];
  int       eng_owner[NE];
  int       eng_ptr[NE];
  bit       eng_full[NE];
  bit       eng_normal_end[NE];
  // Arrays of queues are avoided here, because Verilator 5.046 loses a
  // push_back through a variable index when the array size is not a power
  // of two.
  beat_t    fifo_slot[NE][FIFO];
  int       fifo_head[NE];
  int       fifo_count[NE];
  record_t  out_records[$];

  // swap model
  request_t swap_queue[$];
  int       swap_left;
  int       swap_active;
  int       hist_loc[CONTEXTS];
  int       save_in_flight[CONTEXTS];

  // context reference
  int       ref_ptr[CONTEXTS];
  bit       ref_full[CONTEXTS];
  // edges from which a context reset applies, one per command
  int       clear_from[CONTEXTS][$];
  int       outstanding[CONTEXTS];
  int       last_sop_gid[CONTEXTS];
  int       last_drain_gid[CONTEXTS];

  // counters
  int       count_framing;
  int       count_overflow;
  int       count_flush;
  int       count_assign;
  int       count_drain;
  int       count_reject;
  int       count_swap;
  int       count_credit;
  int       count_taken;
  int       count_uncredited_taken;
  int       count_bad_seen;
  int       count_fast;
  int       count_resident;
  int       count_abort_seen;
  bit       abort_taken_last;
  int       drop_cycles[CONTEXTS];

  // latency probes, keyed by packet * 256 + beat
  int       lat_asg_edge[CONTEXTS];
  int       take_edge_of[int];
  int       credit_edges[CONTEXTS][$];
  int       beat_edge_of[int];

  function automatic void fail(string text);
    errors++;
    if (errors <= 20)
      $display("ERROR %0d: %s", edge_count, text);
  endfunction

  function automatic int rnd(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  // ==========================================================================
  // Stimulus plan
  // ==========================================================================

  function automatic bit [63:0] beat_word(int gid, int ctx, int index, bit sop, bit eop, bit bad, bit extra);
    bit [63:0] word;
    word[63:48] = 16'(gid);
    word[47:44] = 4'(ctx);
    word[43:36] = 8'(index);
    word[35]    = sop;
    word[34]    = eop;
    word[33]    = bad;
    word[32]    = extra;
    word[31:0]  = $urandom;
    return word;
  endfunction

  function automatic int new_packet(int ctx, int beats, bit stateless, bit bad_eop, bit truncated, bit stray);
    packet_t p;
    p.ctx           = ctx;
    p.beats         = beats;
    p.clean         = !(stateless || bad_eop || truncated || stray);
    p.stateless     = stateless;
    p.bad_eop       = bad_eop;
    p.truncated     = truncated;
    p.stray         = stray;
    p.status        = S_NONE;
    p.seen          = 0;
    p.sop_taken     = 0;
    p.sop_take_edge = -1;
    p.asg_edge      = -1;
    packets.push_back(p);
    return packets.size() - 1;
  endfunction

  // a packet of whole beats, the last with 1 to 8 bytes
  function automatic int send_packet(int ctx, int beats, bit stateless = 0, bit bad_eop = 0, bit truncated = 0,
                                     int not_before = 0, int spacing = 0);
    int gid = new_packet(ctx, beats, stateless, bad_eop, truncated, 0);
    for (int i = 0; i < beats; i++) begin
      beat_t b;
      b.gid        = gid;
      b.index      = i;
      b.sop        = i == 0;
      b.eop        = (i == beats - 1) && !truncated;
      b.bad        = b.eop && bad_eop;
      b.extra      = 0;
      b.stateless  = b.sop && stateless;
      b.bytes      = !b.eop ? 8 : (bad_eop ? ((($urandom & 1) != 0) ? 0 : rnd(9, 15)) : rnd(1, 8));
      b.not_before = not_before + i * spacing;
      b.data       = beat_word(gid, ctx, i, b.sop, b.eop, b.bad, 0);
      upstream[ctx].push_back(b);
    end
    return gid;
  endfunction

  // a non-SOP beat outside any packet, credited or not
  function automatic void send_stray(int ctx, bit uncredited, int not_before = 0);
    int gid = new_packet(ctx, 1, 0, 0, 0, 1);
    beat_t b;
    b.gid        = gid;
    b.index      = 1;
    b.sop        = 0;
    b.eop        = ($urandom & 1) != 0;
    b.bad        = 0;
    b.extra      = uncredited;
    b.stateless  = 0;
    b.bytes      = 8;
    b.not_before = not_before;
    b.data       = beat_word(gid, ctx, 1, 0, b.eop, 0, 1);
    upstream[ctx].push_back(b);
  endfunction

  function automatic void send_command(int op, int ctx, int not_before = 0);
    command_t command;
    command.op         = op;
    command.ctx        = ctx;
    command.not_before = not_before;
    commands.push_back(command);
  endfunction

  // ==========================================================================
  // Models of the upstream, engines, swap unit, egress and registers
  // ==========================================================================

  always @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q     <= 1'b0;
      in_data_q      <= 64'd0;
      in_ctx_q       <= 4'd0;
      in_sop_q       <= 1'b0;
      in_eop_q       <= 1'b0;
      in_bytes_q     <= 4'd0;
      in_stateless_q <= 1'b0;
      beat_ready_q   <= {NE{1'b1}};
      abort_open_q   <= {NE{1'b0}};
      done_q         <= {NE{1'b0}};
      hist_wptr_q    <= {11*NE{1'b0}};
      hist_full_q    <= {NE{1'b0}};
      swap_ready_q   <= 1'b1;
      swap_done_q    <= {NE{1'b0}};
      drain_valid_q  <= 1'b0;
      drain_ctx_q    <= 4'd0;
      cmd_valid_q    <= 1'b0;
      cmd_op_q       <= 2'd0;
      cmd_ctx_q      <= 4'd0;
    end else begin
      edge_count++;
      model_edge();
    end
  end

  task automatic model_edge();
    bit [NE-1:0] next_done;
    bit [NE-1:0] next_swap_done;
    bit          activity;

    next_done      = '0;
    next_swap_done = '0;
    activity       = 0;

    if (!in_ready && edge_count > 8)
      fail("in_ready low out of reset");

    // The drop test reads the context state only to prove that its packets
    // reach the dispatcher's drop state, which has no port of its own.
    for (int c = 0; c < CONTEXTS; c++)
      if (dut.packet_state[3*c +: 3] == P_DROP)
        drop_cycles[c]++;

    // ------------------------------------------------------------------------
    // Upstream: credits, overflow refunds, beats taken
    // ------------------------------------------------------------------------

    if (in_credit_valid) begin
      credit[in_credit_ctx]++;
      credit_edges[in_credit_ctx].push_back(edge_count);
      count_credit++;
      activity = 1;
      if (credit[in_credit_ctx] > CREDITS)
        fail($sformatf("context %0d has %0d credits", in_credit_ctx, credit[in_credit_ctx]));
    end

    if (ev_overflow) begin
      count_overflow++;
      if (!taken_last)
        fail("ev_overflow without a beat");
      else if (!taken_uncredited)
        fail($sformatf("credited beat of context %0d dropped as overflow", taken_ctx));
      else begin
        // The dropped beat never returns a credit.
        credit[taken_ctx]++;
        packets[taken_gid].status = S_ENDED;
      end
    end

    taken_last = 0;
    if (pending_valid && in_ready) begin
      taken_last       = 1;
      taken_ctx        = pending_ctx;
      taken_uncredited = pending_uncredited;
      taken_gid        = pending_beat.gid;
      count_taken++;
      if (pending_uncredited)
        count_uncredited_taken++;
      if (pending_beat.sop) begin
        packets[pending_beat.gid].sop_taken     = 1;
        packets[pending_beat.gid].sop_take_edge = edge_count;
      end
      take_edge_of[pending_beat.gid * 256 + pending_beat.index] = edge_count;
      pending_valid = 0;
    end

    if (ev_framing)
      count_framing++;
    // a flush counts only for an abort that an engine took at the edge before
    if (ev_flush) begin
      count_flush++;
      if (!abort_taken_last)
        fail("ev_flush without an abort taken by an engine");
    end
    abort_taken_last = 0;

    // ------------------------------------------------------------------------
    // Engines
    // ------------------------------------------------------------------------

    for (int e = 0; e < NE; e++) begin
      bit assigned_now = 0;
      bit aborted_now  = 0;

      if (asg_valid[e]) begin
        int c = asg_ctx;
        activity = 1;
        assigned_now = 1;
        count_assign++;
        if (eng_state[e] != E_IDLE)
          fail($sformatf("assignment to busy engine %0d", e));
        if (outstanding[c] != 0)
          fail($sformatf("context %0d assigned before its previous packet drained", c));
        outstanding[c]++;
        lat_asg_edge[c] = edge_count;
        eng_ctx[e]        = c;
        eng_gid[e]        = -1;
        eng_next_index[e] = 0;
        eng_reject[e]     = asg_reject;
        eng_normal_end[e] = 0;
        if (asg_reject) begin
          count_reject++;
          if (asg_load || asg_swap)
            fail("reject with load or swap");
          end_packet(e, 1, rnd(1, 3));
        end else begin
          bit clear = clear_from[c].size() > 0 && edge_count >= clear_from[c][0];
          if (clear) begin
            if (!asg_load || asg_wptr != 0 || asg_full)
              fail($sformatf("context %0d after a reset: load %0d pointer %0d full %0d", c, asg_load, asg_wptr,
                             asg_full));
            while (clear_from[c].size() > 0 && clear_from[c][0] <= edge_count)
              void'(clear_from[c].pop_front());
          end else if (asg_swap) begin
            if (!asg_load || asg_wptr != ref_ptr[c] || asg_full != ref_full[c])
              fail($sformatf("context %0d restored with pointer %0d full %0d, expected %0d %0d", c, asg_wptr,
                             asg_full, ref_ptr[c], ref_full[c]));
          end else begin
            count_resident++;
            if (asg_load)
              fail($sformatf("context %0d resident but loaded", c));
            if (eng_owner[e] != c)
              fail($sformatf("context %0d sent to engine %0d without swap, which holds context %0d", c, e,
                             eng_owner[e]));
            if (eng_ptr[e] != ref_ptr[c] || eng_full[e] != ref_full[c])
              fail($sformatf("context %0d resident pointer %0d, expected %0d", c, eng_ptr[e], ref_ptr[c]));
          end
          if (asg_load) begin
            eng_ptr[e]  = asg_wptr;
            eng_full[e] = asg_full;
          end
          if (asg_swap) begin
            count_swap++;
            eng_owner[e] = c;
            eng_state[e] = E_SWAP;
          end else begin
            eng_state[e] = E_RUN;
          end
        end
      end

      // abort is ignored while idle, in the assignment cycle and once ended
      if (abort[e] && !assigned_now) begin
        count_abort_seen++;
        if (eng_state[e] == E_SWAP) begin
          eng_state[e] = E_AWAIT;
          aborted_now  = 1;
        end else if (eng_state[e] == E_RUN) begin
          end_packet(e, 1, rnd(1, 3));
          aborted_now = 1;
        end
        abort_taken_last |= aborted_now;
      end

      if (beat_valid[e]) begin
        beat_t b;
        activity = 1;
        b.data  = beat_data;
        b.gid   = int'(beat_data[63:48]);
        b.index = int'(beat_data[43:36]);
        b.sop   = beat_data[35];
        b.eop   = beat_eop;
        b.bad   = beat_bad;
        b.bytes = int'(beat_bytes);
        b.extra = beat_data[32];
        if (!beat_ready_q[e])
          fail($sformatf("beat to engine %0d while not ready", e));
        check_beat_fields(b);
        if ((assigned_now && !eng_reject[e]) || ((eng_state[e] == E_SWAP || eng_state[e] == E_RUN) && !aborted_now)) begin
          fifo_slot[e][(fifo_head[e] + fifo_count[e]) % FIFO] = b;
          fifo_count[e]++;
          beat_edge_of[b.gid * 256 + b.index] = edge_count;
          packet_beat_seen(e, b);
        end else if (eng_state[e] == E_ENDED || eng_state[e] == E_AWAIT || (eng_state[e] == E_RUN && aborted_now)) begin
          if (eng_normal_end[e])
            fail($sformatf("beat %0d of packet %0d to engine %0d after its EOP", b.index, b.gid, e));
          else if (b.gid != eng_gid[e] && !(b.sop && eng_gid[e] < 0 && packets[b.gid].ctx == eng_ctx[e]))
            fail($sformatf("beat of packet %0d to engine %0d that ended packet %0d", b.gid, e, eng_gid[e]));
          packet_beat_seen(e, b);
        end else if (eng_state[e] == E_IDLE && done_q[e]) begin
          if (b.gid != eng_last_gid[e] || eng_normal_end[e])
            fail($sformatf("beat of packet %0d to engine %0d in its done cycle", b.gid, e));
        end else begin
          fail($sformatf("beat of packet %0d to idle engine %0d", b.gid, e));
        end
      end

      if (swap_done_q[e]) begin
        if (eng_state[e] == E_SWAP)
          eng_state[e] = E_RUN;
        else if (eng_state[e] == E_AWAIT)
          end_packet(e, 1, rnd(1, 3));
        else
          fail($sformatf("swap_done to engine %0d in state %0d", e, eng_state[e]));
      end

      if (eng_state[e] == E_RUN && fifo_count[e] > 0 && rnd(1, 100) <= process_percent) begin
        beat_t b = fifo_slot[e][fifo_head[e]];
        fifo_head[e]  = (fifo_head[e] + 1) % FIFO;
        fifo_count[e]--;
        activity = 1;
        packets[b.gid].seen++;
        eng_ptr[e] = eng_ptr[e] + 150 + int'(b.data[7:0]);
        if (eng_ptr[e] >= 2048) begin
          eng_ptr[e]  = eng_ptr[e] - 2048;
          eng_full[e] = 1;
        end
        if (b.eop) begin
          if (b.bad) begin
            count_bad_seen++;
            end_packet(e, 1, rnd(1, 3));
          end else begin
            if (eng_gid[e] >= 0)
              packets[eng_gid[e]].status = S_COMPLETE;
            end_packet(e, 0, rnd(1, 3));
            eng_normal_end[e] = 1;
          end
        end else if (rnd(1, 1000) <= early_end_per_mille) begin
          if (eng_gid[e] >= 0)
            packets[eng_gid[e]].status = S_DECODE;
          end_packet(e, 1, rnd(1, 3));
        end
      end

      if (eng_state[e] == E_ENDED && edge_count >= eng_done_edge[e]) begin
        next_done[e]     = 1;
        eng_state[e]     = E_IDLE;
        eng_last_gid[e]  = eng_gid[e];
        activity = 1;
        if (!eng_reject[e]) begin
          ref_ptr[eng_ctx[e]]  = eng_ptr[e];
          ref_full[eng_ctx[e]] = eng_full[e];
        end
      end
    end

    // ------------------------------------------------------------------------
    // Swap unit and history ownership
    // ------------------------------------------------------------------------

    if (swap_valid) begin
      request_t r;
      activity = 1;
      r.engine      = swap_engine;
      r.save        = swap_save;
      r.save_ctx    = swap_save_ctx;
      r.restore_ctx = swap_restore_ctx;
      if (!swap_ready_q)
        fail("swap request while not ready");
      if (r.engine >= NE || !asg_valid[r.engine] || !asg_swap)
        fail($sformatf("swap request for engine %0d without an assignment", r.engine));
      if (r.save) begin
        if (hist_loc[r.save_ctx] != r.engine)
          fail($sformatf("save of context %0d from engine %0d, history is at %0d", r.save_ctx, r.engine,
                         hist_loc[r.save_ctx]));
        hist_loc[r.save_ctx] = H_STORE;
        save_in_flight[r.save_ctx]++;
      end else begin
        for (int c = 0; c < CONTEXTS; c++)
          if (hist_loc[c] == r.engine)
            fail($sformatf("engine %0d holds context %0d but the swap saves nothing", r.engine, c));
      end
      if (hist_loc[r.restore_ctx] != H_STORE)
        fail($sformatf("restore of context %0d whose history is at %0d", r.restore_ctx, hist_loc[r.restore_ctx]));
      hist_loc[r.restore_ctx] = r.engine;
      swap_queue.push_back(r);
    end

    if (swap_active) begin
      activity = 1;
      swap_left--;
      if (swap_left == 0) begin
        request_t r = swap_queue.pop_front();
        if (r.save)
          save_in_flight[r.save_ctx]--;
        next_swap_done[r.engine] = 1;
        swap_active = 0;
      end
    end else if (swap_queue.size() > 0) begin
      request_t r = swap_queue[0];
      activity = 1;
      // A restore reads the store, so the save of the same history must be done.
      if (save_in_flight[r.restore_ctx] != 0)
        fail($sformatf("restore of context %0d started before its save finished", r.restore_ctx));
      swap_active = 1;
      swap_left   = rnd(swap_min, swap_max);
    end

    // one owner per history
    for (int a = 0; a < NE; a++)
      for (int b = a + 1; b < NE; b++)
        if (eng_owner[a] >= 0 && eng_owner[a] == eng_owner[b])
          fail($sformatf("engines %0d and %0d both own context %0d", a, b, eng_owner[a]));

    // ------------------------------------------------------------------------
    // Egress
    // ------------------------------------------------------------------------

    drain_valid_q <= 1'b0;
    if (rnd(1, 100) <= egress_percent && out_records.size() > 0) begin
      // oldest record of a random engine
      int engine = out_records[rnd(0, out_records.size() - 1)].engine;
      for (int k = 0; k < out_records.size(); k++) begin
        if (out_records[k].engine == engine) begin
          record_t r = out_records[k];
          out_records.delete(k);
          activity = 1;
          drain_valid_q <= 1'b1;
          drain_ctx_q   <= 4'(r.ctx);
          count_drain++;
          outstanding[r.ctx]--;
          if (r.gid >= 0) begin
            if (r.gid <= last_drain_gid[r.ctx])
              fail($sformatf("context %0d drained packet %0d after %0d", r.ctx, r.gid, last_drain_gid[r.ctx]));
            last_drain_gid[r.ctx] = r.gid;
          end
          break;
        end
      end
    end

    // ------------------------------------------------------------------------
    // Commands
    // ------------------------------------------------------------------------

    cmd_valid_q <= 1'b0;
    if (commands.size() > 0 && edge_count >= commands[0].not_before && !cmd_valid_q) begin
      command_t command = commands.pop_front();
      activity = 1;
      cmd_valid_q <= 1'b1;
      cmd_op_q    <= 2'(command.op);
      cmd_ctx_q   <= 4'(command.ctx);
      if (command.op == 1 || command.op == 2) begin
        // Packets under way when the command lands are no longer clean.
        for (int g = 0; g < packets.size(); g++)
          if (packets[g].ctx == command.ctx && packets[g].sop_taken &&
              packets[g].status != S_COMPLETE && packets[g].status != S_DECODE)
            packets[g].clean = 0;
      end
      if (command.op == 2)
        clear_from[command.ctx].push_back(edge_count + 2);
    end

    // ------------------------------------------------------------------------
    // Upstream driver
    // ------------------------------------------------------------------------

    in_valid_q <= 1'b0;
    if (!pending_valid && rnd(1, 100) <= send_percent) begin
      int choices[$];
      for (int c = 0; c < CONTEXTS; c++)
        if (upstream[c].size() > 0 && upstream[c][0].not_before <= edge_count &&
            (credit[c] > 0 || upstream[c][0].extra))
          choices.push_back(c);
      if (choices.size() > 0) begin
        int c = choices[rnd(0, choices.size() - 1)];
        beat_t b = upstream[c].pop_front();
        activity = 1;
        pending_valid      = 1;
        pending_beat       = b;
        pending_ctx        = c;
        pending_uncredited = credit[c] <= 0;
        credit[c]--;
        in_valid_q     <= 1'b1;
        in_data_q      <= b.data;
        in_ctx_q       <= 4'(c);
        in_sop_q       <= b.sop;
        in_eop_q       <= b.eop;
        in_bytes_q     <= 4'(b.bytes);
        in_stateless_q <= b.stateless;
      end
    end

    // ------------------------------------------------------------------------
    // Model outputs
    // ------------------------------------------------------------------------

    for (int e = 0; e < NE; e++) begin
      beat_ready_q[e]        <= fifo_count[e] < FIFO && !ready_hold[e];
      abort_open_q[e]        <= eng_state[e] == E_SWAP || eng_state[e] == E_RUN;
      hist_wptr_q[11*e +: 11] <= 11'(eng_ptr[e]);
      hist_full_q[e]         <= eng_full[e];
    end
    done_q       <= next_done;
    swap_done_q  <= next_swap_done;
    swap_ready_q <= swap_queue.size() < NE;

    if (activity || pending_valid)
      quiet_edges = 0;
    else
      quiet_edges++;
  endtask

  // beat fields against the word the upstream sent
  function automatic void check_beat_fields(beat_t b);
    packet_t p;
    if (b.gid >= packets.size()) begin
      fail($sformatf("beat with unknown packet %0d", b.gid));
      return;
    end
    p = packets[b.gid];
    if (p.stray)
      fail($sformatf("stray beat of context %0d reached an engine", p.ctx));
    if (p.stateless)
      fail($sformatf("beat of rejected packet %0d reached an engine", b.gid));
    if (b.eop != b.data[34])
      fail($sformatf("beat_eop %0d for packet %0d beat %0d", b.eop, b.gid, b.index));
    if (b.bad != (b.data[34] & b.data[33]))
      fail($sformatf("beat_bad %0d for packet %0d beat %0d", b.bad, b.gid, b.index));
    if (!b.eop && b.bytes != 8)
      fail($sformatf("beat_bytes %0d on a beat without EOP", b.bytes));
  endfunction

  // sequence of beats within the engine's packet
  function automatic void packet_beat_seen(int e, beat_t b);
    int c = eng_ctx[e];
    if (packets[b.gid].ctx != c)
      fail($sformatf("beat of context %0d to engine %0d decoding context %0d", packets[b.gid].ctx, e, c));
    if (eng_gid[e] < 0) begin
      if (!b.sop || b.index != 0)
        fail($sformatf("engine %0d packet starts with beat %0d of packet %0d", e, b.index, b.gid));
      if (b.gid <= last_sop_gid[c])
        fail($sformatf("context %0d packet %0d after packet %0d", c, b.gid, last_sop_gid[c]));
      last_sop_gid[c] = b.gid;
      eng_gid[e] = b.gid;
      packets[b.gid].status   = S_ENGINE;
      packets[b.gid].asg_edge = lat_asg_edge[c];
      if (lat_asg_edge[c] - packets[b.gid].sop_take_edge == 1)
        count_fast++;
    end else if (b.gid != eng_gid[e] || b.index != eng_next_index[e]) begin
      fail($sformatf("engine %0d got beat %0d of packet %0d, expected beat %0d of packet %0d", e, b.index, b.gid,
                     eng_next_index[e], eng_gid[e]));
    end
    eng_next_index[e] = b.index + 1;
  endfunction

  function automatic void end_packet(int e, bit error, int delay);
    record_t r;
    eng_state[e] = E_ENDED;
    eng_done_edge[e] = edge_count + delay;
    fifo_count[e] = 0;
    r.engine = e;
    r.gid   = eng_gid[e];
    r.ctx   = eng_ctx[e];
    r.error = error;
    if (eng_gid[e] >= 0 && packets[eng_gid[e]].status == S_ENGINE)
      packets[eng_gid[e]].status = S_ENDED;
    out_records.push_back(r);
  endfunction

  // ==========================================================================
  // Test sequences
  // ==========================================================================

  task automatic wait_edges(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic bit all_quiet();
    for (int c = 0; c < CONTEXTS; c++)
      if (upstream[c].size() > 0 || credit[c] != CREDITS)
        return 0;
    for (int e = 0; e < NE; e++)
      if (eng_state[e] != E_IDLE)
        return 0;
    return out_records.size() == 0 && commands.size() == 0 && swap_queue.size() == 0 && !pending_valid && quiet_edges > 4;
  endfunction

  task automatic wait_quiet(string what, int limit);
    int waited = 0;
    @(negedge clk);
    while (!all_quiet()) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: no quiet after %0d cycles", what, limit));
        for (int c = 0; c < CONTEXTS; c++)
          if (upstream[c].size() > 0 || credit[c] != CREDITS)
            $display("  context %0d: %0d beats to send, %0d credits, outstanding %0d", c, upstream[c].size(),
                     credit[c], outstanding[c]);
        for (int e = 0; e < NE; e++)
          $display("  engine %0d: state %0d context %0d fifo %0d", e, eng_state[e], eng_ctx[e], fifo_count[e]);
        return;
      end
    end
  endtask

  function automatic void expect_count(string what, int seen, int expected);
    if (seen != expected)
      fail($sformatf("%s: %0d, expected %0d", what, seen, expected));
    else
      $display("  %-34s %0d", what, seen);
  endfunction

  function automatic void check_packets(string what);
    int clean = 0;
    for (int g = 0; g < packets.size(); g++) begin
      packet_t p = packets[g];
      if (p.stray)
        continue;
      if (p.clean) begin
        clean++;
        if (p.status != S_COMPLETE && p.status != S_DECODE)
          fail($sformatf("%s: clean packet %0d of context %0d ended in status %0d after %0d of %0d beats", what, g,
                         p.ctx, p.status, p.seen, p.beats));
        else if (p.status == S_COMPLETE && p.seen != p.beats)
          fail($sformatf("%s: packet %0d decoded %0d of %0d beats", what, g, p.seen, p.beats));
      end
    end
    for (int c = 0; c < CONTEXTS; c++)
      if (outstanding[c] != 0)
        fail($sformatf("%s: context %0d has %0d packets not drained", what, c, outstanding[c]));
    $display("  %-34s %0d of %0d", "clean packets checked", clean, packets.size());
  endfunction

  // resident SOP and following beats, each into an empty queue
  task automatic test_latency();
    int gid;
    int latency;
    $display("latency");
    process_percent = 100;
    egress_percent  = 100;

    // history of context 5 into an engine, then idle
    void'(send_packet(5, 2));
    wait_quiet("latency warm-up", 2000);

    credit_edges[5].delete();
    gid = send_packet(5, 3, 0, 0, 0, edge_count + 4, 4);
    wait_quiet("latency resident", 2000);
    latency = packets[gid].asg_edge - packets[gid].sop_take_edge;
    $display("  %-34s %0d cycle(s) after the port cycle", "resident SOP asg_valid", latency);
    if (latency != 1)
      fail($sformatf("resident SOP assigned %0d cycles after the port cycle", latency));
    for (int i = 0; i < 3; i++) begin
      latency = beat_edge_of[gid * 256 + i] - take_edge_of[gid * 256 + i];
      $display("  %-34s %0d cycle(s) after the port cycle", $sformatf("resident packet beat %0d to engine", i),
               latency);
      if (latency != 1)
        fail($sformatf("beat %0d reached the engine %0d cycles after the port cycle", i, latency));
    end
    latency = credit_edges[5][0] - take_edge_of[gid * 256];
    $display("  %-34s %0d cycle(s) after the port cycle", "credit of a bypassed beat", latency);
    if (latency != 2)
      fail($sformatf("credit of a bypassed beat returned %0d cycles after the port cycle", latency));

    // the same packet with its beats back to back
    gid = send_packet(5, 3, 0, 0, 0, edge_count + 4, 0);
    wait_quiet("latency back-to-back beats", 2000);
    for (int i = 0; i < 3; i++) begin
      latency = beat_edge_of[gid * 256 + i] - take_edge_of[gid * 256 + i];
      $display("  %-34s %0d cycle(s) after the port cycle", $sformatf("back-to-back beat %0d to engine", i), latency);
      if (latency != 1)
        fail($sformatf("back-to-back beat %0d reached the engine %0d cycles after the port cycle", i, latency));
    end

    // back-to-back SOPs of two resident contexts on different engines
    void'(send_packet(6, 1));
    wait_quiet("latency warm-up 2", 2000);
    begin
      int first;
      int second;
      first  = send_packet(5, 1, 0, 0, 0, edge_count + 4);
      second = send_packet(6, 1, 0, 0, 0, edge_count + 4);
      wait_quiet("latency pair", 2000);
      for (int k = 0; k < 2; k++) begin
        int g = k == 0 ? first : second;
        latency = beat_edge_of[g * 256] - take_edge_of[g * 256];
        $display("  %-34s %0d cycle(s), asg_valid %0d", $sformatf("back-to-back SOP, context %0d", packets[g].ctx),
                 latency, packets[g].asg_edge - packets[g].sop_take_edge);
        if (latency != 1 || packets[g].asg_edge - packets[g].sop_take_edge != 1)
          fail($sformatf("back-to-back resident SOP of context %0d took %0d cycles", packets[g].ctx, latency));
      end
    end

    // first packet of a context: swap
    gid = send_packet(9, 1, 0, 0, 0, edge_count + 4);
    wait_quiet("latency swap", 2000);
    latency = packets[gid].asg_edge - packets[gid].sop_take_edge;
    $display("  %-34s %0d cycle(s) after the port cycle", "SOP needing a swap, asg_valid", latency);
    $display("  %-34s %0d cycle(s) after the port cycle", "SOP needing a swap, beat",
             beat_edge_of[gid * 256] - take_edge_of[gid * 256]);
    if (latency != 2)
      fail($sformatf("swap assignment %0d cycles after the port cycle, expected 2", latency));
  endtask

  // framing, rejection and overflow, with exact event counts
  task automatic test_framing();
    int base_framing;
    int base_overflow;
    int gid;
    $display("framing");
    process_percent = 60;
    egress_percent  = 100;
    base_framing  = count_framing;
    base_overflow = count_overflow;

    // stray non-SOP beats with no packet in progress
    send_stray(1, 0);
    send_stray(2, 0);
    wait_quiet("framing stray", 2000);
    expect_count("stray beats, ev_framing", count_framing - base_framing, 2);

    // bad EOP bytes, both kinds
    base_framing = count_framing;
    void'(send_packet(3, 2, 0, 1));
    void'(send_packet(3, 1, 0, 1));
    wait_quiet("framing bad EOP", 2000);
    expect_count("bad EOP beats, ev_framing", count_framing - base_framing, 2);
    expect_count("bad EOP beats at engines", count_bad_seen, 2);

    // stateless SOP: rejected, beats dropped, engine ends with an error beat
    base_framing = count_framing;
    begin
      int rejects = count_reject;
      void'(send_packet(4, 3, 1));
      void'(send_packet(4, 1, 1));
      void'(send_packet(4, 2));
      wait_quiet("framing stateless", 2000);
      expect_count("stateless packets, ev_framing", count_framing - base_framing, 2);
      expect_count("stateless packets, asg_reject", count_reject - rejects, 2);
    end

    // SOP while a packet is in progress: the engine is aborted
    base_framing = count_framing;
    begin
      int aborts = count_abort_seen;
      process_percent = 0;
      gid = send_packet(7, 3, 0, 0, 1);
      void'(send_packet(7, 2));
      wait_edges(30);
      process_percent = 60;
      wait_quiet("framing SOP in progress", 2000);
      expect_count("SOP in progress, ev_framing", count_framing - base_framing, 1);
      expect_count("SOP in progress, abort", count_abort_seen - aborts, 1);
      if (packets[gid].status != S_ENDED)
        fail($sformatf("truncated packet status %0d", packets[gid].status));
    end

    // beats sent without a credit while the queue holds three
    base_framing = count_framing;
    begin
      egress_percent = 0;
      void'(send_packet(8, 1));
      wait_edges(20);
      // the SOP waits for the drain of the packet before it
      void'(send_packet(8, 3));
      wait_edges(20);
      send_stray(8, 1);
      send_stray(8, 1);
      wait_edges(20);
      egress_percent = 100;
      wait_quiet("overflow", 2000);
      expect_count("uncredited beats, ev_overflow", count_overflow - base_overflow, 2);
      expect_count("uncredited beats, ev_framing", count_framing - base_framing, 0);
    end

    // A reject on the engine that holds another context's history: that
    // context waits for the engine and never restores its history elsewhere.
    begin
      int a_ctx;
      int b_ctx;
      int start;
      process_percent = 100;
      for (int c = 0; c < CONTEXTS; c++) begin
        bit unowned = 0;
        for (int e = 0; e < NE; e++)
          if (eng_owner[e] < 0)
            unowned = 1;
        if (!unowned)
          break;
        if (hist_loc[c] == H_STORE) begin
          void'(send_packet(c, 1));
          wait_quiet("owners", 2000);
        end
      end
      // engine 0 used before engine 1, the others kept busy
      a_ctx = eng_owner[0];
      void'(send_packet(a_ctx, 1));
      wait_quiet("reject warm-up", 2000);
      void'(send_packet(eng_owner[1], 1));
      wait_quiet("reject warm-up", 2000);
      process_percent = 0;
      for (int e = 2; e < NE; e++)
        void'(send_packet(eng_owner[e], 2));
      wait_edges(20);
      b_ctx = 0;
      while (hist_loc[b_ctx] != H_STORE)
        b_ctx++;
      start = edge_count + 4;
      void'(send_packet(b_ctx, 1, 1, 0, 0, start));
      void'(send_packet(a_ctx, 1, 0, 0, 0, start + 1));
      wait_edges(30);
      process_percent = 60;
      wait_quiet("reject on a resident engine", 2000);
      $display("  %-34s context %0d waited for engine 0", "reject on a resident engine", a_ctx);
    end

    // decode error: the rest of the packet is dropped without framing errors
    base_framing = count_framing;
    early_end_per_mille = 1000;
    gid = send_packet(11, 4);
    void'(send_packet(11, 2));
    wait_quiet("decode error", 2000);
    early_end_per_mille = 0;
    expect_count("early end, ev_framing", count_framing - base_framing, 0);
    check_packets("framing");
  endtask

  // flush and context reset
  task automatic test_commands();
    int base_flush;
    int gid;
    $display("commands");
    egress_percent = 100;
    base_flush = count_flush;

    // flush mid-packet: the stalled engine holds 4 beats and the queue 3, so
    // the EOP beat of a 12-beat packet has not gone to the engine
    process_percent = 0;
    gid = send_packet(12, 12);
    wait_edges(15);
    send_command(1, 12);
    wait_edges(10);
    process_percent = 80;
    void'(send_packet(12, 2));
    wait_quiet("flush", 2000);
    expect_count("flush mid-packet, ev_flush", count_flush - base_flush, 1);
    if (packets[gid].status != S_ENDED)
      fail($sformatf("flushed packet status %0d", packets[gid].status));

    // flush with nothing in progress
    base_flush = count_flush;
    send_command(1, 12);
    wait_quiet("idle flush", 2000);
    expect_count("idle flush, ev_flush", count_flush - base_flush, 0);

    // context reset of a resident history: next packet loads 0/0
    base_flush = count_flush;
    void'(send_packet(12, 2));
    wait_quiet("reset warm-up", 2000);
    send_command(2, 12);
    wait_edges(5);
    void'(send_packet(12, 2));
    wait_quiet("reset resident", 2000);
    expect_count("idle context reset, ev_flush", count_flush - base_flush, 0);

    // context reset while the packet waits for its swap
    base_flush = count_flush;
    swap_min = 40;
    swap_max = 40;
    gid = send_packet(13, 3);
    wait_edges(8);
    send_command(2, 13);
    // a second command finds the packet already ending
    send_command(1, 13, edge_count + 10);
    wait_quiet("reset in swap", 2000);
    expect_count("reset and flush during swap, ev_flush", count_flush - base_flush, 1);
    void'(send_packet(13, 2));
    wait_quiet("after reset in swap", 2000);
    swap_min = 3;
    swap_max = 30;

    // context reset in the cycle of the assignment decision, by the port
    // (resident history) and by the queue head (swap)
    void'(send_packet(14, 1));
    wait_quiet("reset race warm-up", 2000);
    begin
      int start = edge_count + 4;
      void'(send_packet(14, 1, 0, 0, 0, start));
      send_command(2, 14, start);
      wait_quiet("reset with a resident assignment", 2000);
      // history of context 15 written, then moved to the store
      void'(send_packet(15, 2));
      wait_quiet("reset race warm-up 2", 2000);
      for (int c = 0; c < NE; c++) begin
        void'(send_packet(c, 1));
        wait_quiet("reset race evictions", 2000);
      end
      start = edge_count + 4;
      void'(send_packet(15, 1, 0, 0, 0, start));
      send_command(2, 15, start + 1);
      wait_quiet("reset with a queued assignment", 2000);
      $display("  %-34s checked by the next load", "reset in the assignment cycle");
    end

    // flush at every cycle around the engine's own end, which must win when
    // it comes before the abort
    base_flush = count_flush;
    early_end_per_mille = 1000;
    process_percent = 25;
    for (int step = 0; step < 24; step++) begin
      int start = edge_count + 2;
      void'(send_packet(12, 8, 0, 0, 0, start));
      send_command(1, 12, start + step);
      wait_quiet("flush around an own end", 2000);
    end
    early_end_per_mille = 0;
    process_percent = 80;
    $display("  %-34s %0d of 24 counted as flushed", "flush around an own end", count_flush - base_flush);
    check_packets("commands");
  endtask

  // One packet ended by a command while its SOP beat waits at the queue head
  // of an assigned context. The resident case takes the SOP beat through the
  // fast path and times the command for the one cycle in which a bad EOP
  // beat cannot yet go to the engine. The held case keeps every engine not
  // ready, so the SOP beat waits until the command has landed.
  task automatic drop_case(string what, int ctx, int beats, int eop_bytes, int op, bit held, int behind = 0);
    int  framing_base = count_framing;
    int  flush_base   = count_flush;
    int  bad_base     = count_bad_seen;
    int  drops_base   = drop_cycles[ctx];
    bit  bad          = eop_bytes == 0 || eop_bytes > 8;
    int  expected     = 0;
    int  gid;
    int  waited;

    if (held) begin
      ready_hold = '1;
      gid = send_packet(ctx, beats, 0, bad);
      upstream[ctx][beats-1].bytes = eop_bytes;
      for (int k = 0; k < behind; k++) begin
        void'(send_packet(ctx, 1, 0, 1));
        upstream[ctx][beats+k].bytes = 15 - k;
      end
      waited = 0;
      while (outstanding[ctx] == 0 && waited < 400) begin
        @(negedge clk);
        waited++;
      end
      if (outstanding[ctx] == 0)
        fail($sformatf("%s: context %0d not assigned", what, ctx));
      wait_edges(beats + behind + 2);
      send_command(op, ctx);
      wait_edges(6);
      ready_hold = '0;
    end else begin
      int start = edge_count + 4;
      gid = send_packet(ctx, beats, 0, bad, 0, start);
      upstream[ctx][beats-1].bytes = eop_bytes;
      send_command(op, ctx, start + 1);
    end
    wait_quiet(what, 2000);

    // every bad EOP beat counts once, the flushed packet in CNT_FLUSH only
    if (bad)
      expected++;
    expected += behind;
    $display("  %s", what);
    expect_count("  ev_framing", count_framing - framing_base, expected);
    expect_count("  ev_flush", count_flush - flush_base, 1);
    expect_count("  bad EOP beats at engines", count_bad_seen - bad_base, behind);
    $display("    %-32s %0d", "cycles in the drop state", drop_cycles[ctx] - drops_base);
    if (drop_cycles[ctx] == drops_base)
      fail($sformatf("%s: context %0d never in the drop state", what, ctx));
    if (packets[gid].status != S_NONE || packets[gid].seen != 0)
      fail($sformatf("%s: flushed packet %0d reached an engine, status %0d", what, gid, packets[gid].status));
  endtask

  // commands that end a packet whose SOP beat is still queued
  task automatic test_drop();
    $display("drop");
    send_percent    = 100;
    process_percent = 100;
    egress_percent  = 100;

    // histories of contexts 2 and 3 resident in idle engines
    void'(send_packet(2, 1));
    void'(send_packet(3, 1));
    wait_quiet("drop warm-up", 2000);

    drop_case("resident, bad one-beat (0 bytes), flush", 2, 1, 0, 1, 0);
    drop_case("resident, bad one-beat (9 bytes), flush", 3, 1, 9, 1, 0);
    drop_case("resident, bad one-beat (15 bytes), reset", 2, 1, 15, 2, 0);
    drop_case("swap, bad one-beat (0 bytes), flush", 9, 1, 0, 1, 1);
    drop_case("swap, bad one-beat (12 bytes), reset", 10, 1, 12, 2, 1);
    drop_case("held, good one-beat, flush", 3, 1, 5, 1, 1);
    drop_case("held, good one-beat, reset", 11, 1, 8, 2, 1);
    drop_case("held, 3 beats, bad EOP (0 bytes), flush", 2, 3, 0, 1, 1);
    drop_case("held, 3 beats, bad EOP (10 bytes), reset", 12, 3, 10, 2, 1);
    drop_case("held, 3 beats, good EOP, flush", 3, 3, 1, 1, 1);
    drop_case("held, bad one-beat, two bad behind, flush", 13, 1, 0, 1, 1, 2);
    check_packets("drop");
  endtask

  // random traffic on all contexts
  task automatic test_random(int rounds, int contexts);
    int strays = 0;
    int extras = 0;
    int stateless = 0;
    int bad = 0;
    int truncated = 0;
    int framing_base = count_framing;
    int overflow_base = count_overflow;
    $display("random, %0d rounds on %0d contexts", rounds, contexts);
    for (int round = 0; round < rounds; round++) begin
      for (int k = 0; k < 24; k++) begin
        int c = rnd(0, contexts - 1);
        int pick = rnd(1, 100);
        if (pick <= 4) begin
          send_stray(c, 0);
          strays++;
        end else if (pick <= 8) begin
          send_stray(c, 1);
          extras++;
        end else if (pick <= 9) begin
          void'(send_packet(c, rnd(1, 4), 1));
          stateless++;
        end else if (pick <= 12) begin
          void'(send_packet(c, rnd(1, 4), 0, 1));
          bad++;
        end else if (pick <= 15) begin
          void'(send_packet(c, rnd(1, 4), 0, 0, 1));
          void'(send_packet(c, rnd(1, 5)));
          truncated++;
        end else begin
          void'(send_packet(c, rnd(1, 6)));
        end
        if (rnd(1, 100) <= 3)
          send_command(rnd(1, 2), rnd(0, contexts - 1), edge_count + rnd(0, 200));
      end
      process_percent     = rnd(20, 100);
      egress_percent      = rnd(30, 100);
      send_percent        = rnd(40, 100);
      early_end_per_mille = rnd(0, 30);
      wait_edges(rnd(50, 300));
    end
    send_percent = 100;
    egress_percent = 100;
    process_percent = 100;
    // Swaps bound the random traffic, so the backlog grows with the rounds.
    wait_quiet("random", 1000 * rounds + 20000);
    $display("  %-34s %0d assignments, %0d swaps, %0d resident, %0d rejects, %0d drains", "traffic", count_assign,
             count_swap, count_resident, count_reject, count_drain);
    $display("  %-34s %0d SOP beats assigned in the cycle after the port, %0d aborts", "", count_fast,
             count_abort_seen);
    $display("  %-34s %0d taken, %0d uncredited, %0d overflow", "beats", count_taken, count_uncredited_taken,
             count_overflow - overflow_base);
    $display("  %-34s %0d (stray %0d, extra %0d, stateless %0d, bad %0d, truncated %0d)", "framing events",
             count_framing - framing_base, strays, extras, stateless, bad, truncated);
    // Every stray beat that is not dropped as an overflow and every
    // stateless packet counts once. Bad EOP beats and truncated packets
    // count unless the packet has already ended.
    if (count_framing - framing_base < strays + extras - (count_overflow - overflow_base) + stateless)
      fail("fewer framing events than stray beats and stateless packets");
    if (count_framing - framing_base > strays + extras - (count_overflow - overflow_base) + stateless + bad +
        truncated)
      fail("more framing events than injected errors");
    // With few contexts a queue seldom fills, so only the full run must see
    // an overflow.
    if (contexts == CONTEXTS && count_overflow - overflow_base == 0)
      fail("random run produced no overflow");
    check_packets("random");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    string test;
    int seed;
    int rounds;
    int contexts;

    if (!$value$plusargs("test=%s", test))
      test = "all";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("rounds=%d", rounds))
      rounds = 60;
    if (!$value$plusargs("contexts=%d", contexts))
      contexts = CONTEXTS;
    void'($urandom(seed));

    send_percent        = 100;
    process_percent     = 70;
    early_end_per_mille = 0;
    egress_percent      = 100;
    swap_min            = 3;
    swap_max            = 30;
    swap_left           = 0;
    swap_active         = 0;
    ready_hold          = '0;
    pending_valid       = 0;
    taken_last          = 0;
    for (int c = 0; c < CONTEXTS; c++) begin
      credit[c]            = CREDITS;
      hist_loc[c]          = H_STORE;
      save_in_flight[c]    = 0;
      ref_ptr[c]           = 0;
      ref_full[c]          = 0;
      outstanding[c]       = 0;
      last_sop_gid[c]      = -1;
      last_drain_gid[c]    = -1;
      drop_cycles[c]       = 0;
    end
    for (int e = 0; e < NE; e++) begin
      eng_state[e]    = E_IDLE;
      eng_owner[e]    = -1;
      eng_ptr[e]      = 0;
      eng_full[e]     = 0;
      eng_gid[e]      = -1;
      eng_last_gid[e] = -1;
      fifo_head[e]    = 0;
      fifo_count[e]   = 0;
    end

    rst_n = 1'b0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    if (test == "latency" || test == "all")
      test_latency();
    if (test == "framing" || test == "all")
      test_framing();
    if (test == "commands" || test == "all")
      test_commands();
    if (test == "drop" || test == "all")
      test_drop();
    if (test == "random" || test == "all")
      test_random(rounds, contexts);

    wait_quiet("end", 5000);
    for (int c = 0; c < CONTEXTS; c++)
      if (credit[c] != CREDITS)
        fail($sformatf("context %0d ends with %0d credits", c, credit[c]));
    $display("events: framing %0d, overflow %0d, flush %0d, credits %0d", count_framing, count_overflow, count_flush,
             count_credit);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  // watchdog
  initial begin
    #(2000000);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
