// ============================================================================
// ingress_dispatch.v : ingress queues, framing, credits and assignment
// ============================================================================

module ingress_dispatch #(
  parameter NUM_ENGINES = 4,
  parameter CTX_CREDITS = 3
) (
  input                        clk,
  input                        rst_n,

  // ingress port
  input                        in_valid,
  output                       in_ready,
  input  [63:0]                in_data,
  input  [3:0]                 in_ctx,
  input                        in_sop,
  input                        in_eop,
  input  [3:0]                 in_bytes,
  input                        in_stateless,
  output reg                   in_credit_valid,
  output reg [3:0]             in_credit_ctx,

  // assignment
  output reg [NUM_ENGINES-1:0] asg_valid,
  output reg [3:0]             asg_ctx,
  output reg                   asg_reject,
  output reg                   asg_load,
  output reg [10:0]            asg_wptr,
  output reg                   asg_full,
  output reg                   asg_swap,

  // beats
  output [NUM_ENGINES-1:0]     beat_valid,
  input  [NUM_ENGINES-1:0]     beat_ready,
  output [63:0]                beat_data,
  output [3:0]                 beat_bytes,
  output                       beat_eop,
  output                       beat_bad,

  // engine status
  output reg [NUM_ENGINES-1:0] abort,
  input  [NUM_ENGINES-1:0]     abort_ack,
  input  [NUM_ENGINES-1:0]     done,
  input  [11*NUM_ENGINES-1:0]  hist_wptr,
  input  [NUM_ENGINES-1:0]     hist_full,

  // swap requests
  output reg                   swap_valid,
  input                        swap_ready,
  output reg [2:0]             swap_engine,
  output reg                   swap_save,
  output reg [3:0]             swap_save_ctx,
  output reg [3:0]             swap_restore_ctx,
  input  [NUM_ENGINES-1:0]     swap_done,

  // egress drain
  input                        drain_valid,
  input  [3:0]                 drain_ctx,

  // commands and events
  input                        cmd_valid,
  input  [1:0]                 cmd_op,
  input  [3:0]                 cmd_ctx,
  output reg                   ev_framing,
  output reg                   ev_overflow,
  output reg                   ev_flush
);

  function integer bits_for;
    input integer value;
    integer rest;
    begin
      bits_for = 1;
      for (rest = value; rest > 1; rest = rest / 2)
        bits_for = bits_for + 1;
    end
  endfunction

  localparam NE       = NUM_ENGINES;
  localparam CONTEXTS = 16;
  localparam DEPTH    = CTX_CREDITS;
  localparam CW       = bits_for(DEPTH);
  localparam PW       = bits_for(DEPTH - 1);

  // queue entry: data, bytes (0 marks a bad EOP, 8 on other beats), sop,
  // eop, stateless
  localparam ENTRY     = 71;
  localparam E_BYTES   = 64;
  localparam E_SOP     = 68;
  localparam E_EOP     = 69;
  localparam E_STL     = 70;

  // packet state of a context
  localparam [2:0] P_IDLE    = 3'd0;
  localparam [2:0] P_DISCARD = 3'd1;
  localparam [2:0] P_SEND    = 3'd2;
  localparam [2:0] P_RUN     = 3'd3;
  localparam [2:0] P_REJECT  = 3'd4;
  localparam [2:0] P_DROP    = 3'd5;

  // lowest set bit of 16, in two levels of four
  function [15:0] first16;
    input [15:0] request;
    reg   [3:0]  group;
    reg   [3:0]  group_first;
    integer      g;
    begin
      for (g = 0; g < 4; g = g + 1)
        group[g] = |request[4*g +: 4];
      group_first[0] = group[0];
      group_first[1] = group[1] & ~group[0];
      group_first[2] = group[2] & ~group[1] & ~group[0];
      group_first[3] = group[3] & ~group[2] & ~group[1] & ~group[0];
      for (g = 0; g < 4; g = g + 1) begin
        first16[4*g]     = group_first[g] & request[4*g];
        first16[4*g + 1] = group_first[g] & request[4*g + 1] & ~request[4*g];
        first16[4*g + 2] = group_first[g] & request[4*g + 2] & ~request[4*g + 1] & ~request[4*g];
        first16[4*g + 3] = group_first[g] & request[4*g + 3] & ~request[4*g + 2] & ~request[4*g + 1] & ~request[4*g];
      end
    end
  endfunction

  // round robin: requests above the last grant first
  function [15:0] round_robin16;
    input [15:0] request;
    input [15:0] above;
    reg   [15:0] masked;
    begin
      masked = request & above;
      if (|masked)
        round_robin16 = first16(masked);
      else
        round_robin16 = first16(request);
    end
  endfunction

  // positions above a one-hot grant
  function [15:0] above_of;
    input [15:0] grant;
    integer      i;
    begin
      above_of[0] = 1'b0;
      for (i = 1; i < 16; i = i + 1)
        above_of[i] = above_of[i-1] | grant[i-1];
    end
  endfunction

  function [3:0] index16;
    input [15:0] onehot;
    integer      i;
    begin
      index16 = 4'd0;
      for (i = 0; i < 16; i = i + 1)
        if (onehot[i])
          index16 = index16 | i[3:0];
    end
  endfunction

  function [2:0] index_engine;
    input [NE-1:0] onehot;
    integer        i;
    begin
      index_engine = 3'd0;
      for (i = 0; i < NE; i = i + 1)
        if (onehot[i])
          index_engine = index_engine | i[2:0];
    end
  endfunction

  function [NE-1:0] first_engine;
    input [NE-1:0] request;
    integer        i;
    reg            taken;
    begin
      taken = 1'b0;
      for (i = 0; i < NE; i = i + 1) begin
        first_engine[i] = request[i] & ~taken;
        taken = taken | request[i];
      end
    end
  endfunction

  genvar c;
  genvar e;
  genvar f;
  genvar s;

  // ==========================================================================
  // Declarations
  // ==========================================================================

  // ingress register
  reg                             ready_flop;
  reg                             ireg_valid;
  reg  [3:0]                      ireg_ctx;
  reg  [ENTRY-1:0]                ireg_entry;

  // queues
  reg  [ENTRY*DEPTH*CONTEXTS-1:0] queue_slots;
  reg  [CW*CONTEXTS-1:0]          queue_count;
  reg  [PW*CONTEXTS-1:0]          queue_read;
  reg  [PW*CONTEXTS-1:0]          queue_write;

  // context table
  reg  [3*CONTEXTS-1:0]           packet_state;
  reg  [CONTEXTS-1:0]             busy;
  reg  [CONTEXTS-1:0]             drain;
  reg  [NE*CONTEXTS-1:0]          packet_engine;
  reg  [CONTEXTS-1:0]             clear_pending;
  reg  [11*CONTEXTS-1:0]          table_wptr;
  reg  [CONTEXTS-1:0]             table_full;

  // engine table
  reg  [NE-1:0]                   idle;
  reg  [NE-1:0]                   owner_valid;
  reg  [4*NE-1:0]                 owner_ctx;
  reg  [NE-1:0]                   ending;
  reg  [NE-1:0]                   flush_sent;
  wire [NE*NE-1:0]                older;

  // arbiters and credits
  reg  [15:0]                     beat_above;
  reg  [15:0]                     assign_above;
  reg  [15:0]                     credit_above;
  reg  [CW*CONTEXTS-1:0]          credit_due;

  // per context
  wire [CONTEXTS-1:0]             queue_empty;
  wire [CONTEXTS-1:0]             ireg_hit;
  wire [CONTEXTS-1:0]             head_sop;
  wire [CONTEXTS-1:0]             head_eop;
  wire [CONTEXTS-1:0]             head_stateless;
  wire [CONTEXTS-1:0]             head_bad;
  wire [DEPTH*CONTEXTS-1:0]       read_hot;
  wire [NE*CONTEXTS-1:0]          location;
  wire [CONTEXTS-1:0]             location_idle;
  wire [CONTEXTS-1:0]             location_store;
  wire [CONTEXTS-1:0]             engine_ready;
  wire [CONTEXTS-1:0]             action;
  wire [CONTEXTS-1:0]             action_send;
  wire [CONTEXTS-1:0]             action_drop;
  wire [CONTEXTS-1:0]             action_abort;
  wire [CONTEXTS-1:0]             action_framing;
  wire [CONTEXTS-1:0]             fast_ok;
  wire [CONTEXTS-1:0]             candidate;
  wire [CONTEXTS-1:0]             command_hit;
  wire [CONTEXTS-1:0]             reset_hit;
  wire [CONTEXTS-1:0]             done_hit;
  wire [CONTEXTS-1:0]             ending_hit;
  wire [CONTEXTS-1:0]             command_abort;
  wire [CONTEXTS-1:0]             assign_hit;
  wire [CONTEXTS-1:0]             evict_hit;

  wire [15:0]                     winner;
  wire [15:0]                     assign_pick;

  assign in_ready = ready_flop;

  // ==========================================================================
  // Location of each history
  // ==========================================================================

  generate
    for (c = 0; c < CONTEXTS; c = c + 1) begin : g_location
      for (e = 0; e < NE; e = e + 1) begin : g_engine
        assign location[NE*c + e] = owner_valid[e] & (owner_ctx[4*e +: 4] == c);
      end
      assign location_idle[c]  = |(location[NE*c +: NE] & idle);
      assign location_store[c] = ~|location[NE*c +: NE];
    end
  endgenerate

  // ==========================================================================
  // Ingress register and overflow check
  // ==========================================================================

  // A beat is dropped when its context already holds CTX_CREDITS beats in
  // the queue and the ingress register, counted at the start of the cycle.
  reg  [CW-1:0] port_held;
  wire          port_take;
  wire          port_full;
  wire [3:0]    port_bytes;
  wire          port_bad;

  always @* begin : b_port_held
    integer i;
    port_held = {CW{1'b0}};
    for (i = 0; i < CONTEXTS; i = i + 1)
      if (in_ctx == i[3:0])
        port_held = queue_count[CW*i +: CW];
  end

  assign port_take  = in_valid & ready_flop;
  assign port_full  = (port_held == DEPTH) | ((port_held == DEPTH - 1) & ireg_valid & (ireg_ctx == in_ctx));
  assign port_bad   = (in_bytes == 4'd0) | (in_bytes > 4'd8);
  assign port_bytes = ~in_eop ? 4'd8 : (port_bad ? 4'd0 : in_bytes);

  always @(posedge clk) begin
    if (!rst_n) begin
      ready_flop  <= 1'b0;
      ireg_valid  <= 1'b0;
      ev_overflow <= 1'b0;
    end else begin
      ready_flop  <= 1'b1;
      ireg_valid  <= port_take & ~port_full;
      ev_overflow <= port_take & port_full;
    end
  end

  // flags reset, so that the beat bus carries no unknown flag after reset
  always @(posedge clk) begin
    if (!rst_n) begin
      ireg_ctx                     <= 4'd0;
      ireg_entry[ENTRY-1:E_BYTES]  <= {(ENTRY-E_BYTES){1'b0}};
    end else if (in_valid) begin
      ireg_ctx                     <= in_ctx;
      ireg_entry[ENTRY-1:E_BYTES]  <= {in_sop & in_stateless, in_eop, in_sop, port_bytes};
    end
  end

  always @(posedge clk) begin
    if (in_valid)
      ireg_entry[63:0] <= in_data;
  end

  // ==========================================================================
  // Queue heads
  // ==========================================================================

  // The head of an empty queue is the ingress register, when it holds a
  // beat of that context.
  generate
    for (c = 0; c < CONTEXTS; c = c + 1) begin : g_head
      reg  [ENTRY-1:0] slot_head;
      wire [ENTRY-1:0] head;

      always @* begin : b_slot_head
        integer i;
        slot_head = queue_slots[ENTRY*DEPTH*c +: ENTRY];
        for (i = 1; i < DEPTH; i = i + 1)
          if (queue_read[PW*c +: PW] == i[PW-1:0])
            slot_head = queue_slots[ENTRY*(DEPTH*c + i) +: ENTRY];
      end

      for (s = 0; s < DEPTH; s = s + 1) begin : g_read_hot
        assign read_hot[DEPTH*c + s] = queue_read[PW*c +: PW] == s;
      end

      assign queue_empty[c]    = queue_count[CW*c +: CW] == {CW{1'b0}};
      assign ireg_hit[c]       = ireg_valid & (ireg_ctx == c);
      assign head              = queue_empty[c] ? ireg_entry : slot_head;
      assign head_sop[c]       = head[E_SOP];
      assign head_eop[c]       = head[E_EOP];
      assign head_stateless[c] = head[E_STL];
      assign head_bad[c]       = head[E_EOP] & (head[E_BYTES +: 4] == 4'd0);
    end
  endgenerate

  // ==========================================================================
  // Bypass and head actions
  // ==========================================================================

  // A beat in the ingress register whose context has an empty queue and a
  // packet in an engine goes straight to the engine (bypass). Every other
  // beat waits in its queue. The head arbiter grants one context per cycle
  // to send its head beat through the stage register, to drop it, or to
  // abort its engine for an SOP beat that arrived while a packet is in
  // progress. A beat is staged only for an engine that takes no beat in this
  // cycle and has room now, so the engine still has room in the next cycle
  // and the staged beat always goes. An engine that pulses done is idle in
  // the next cycle, so nothing is staged for it.
  reg                 stage_valid;
  reg  [CONTEXTS-1:0] stage_ctx;
  reg  [DEPTH-1:0]    stage_slot;
  reg  [NE-1:0]       stage_engine;
  wire [CONTEXTS-1:0] ireg_sendable;
  wire [CONTEXTS-1:0] bypass_hit;
  wire [NE-1:0]       bypass_engine;
  wire [NE-1:0]       ireg_engine;
  wire                bypass_ok;
  wire                bypass_go;
  wire [NE-1:0]       safe_ready;

  generate
    for (c = 0; c < CONTEXTS; c = c + 1) begin : g_action
      wire [2:0] state;
      wire       in_idle;
      wire       in_discard;
      wire       in_send;
      wire       in_run;
      wire       in_reject;
      wire       in_drop;
      wire       head_valid;

      assign state      = packet_state[3*c +: 3];
      assign in_idle    = state == P_IDLE;
      assign in_discard = state == P_DISCARD;
      assign in_send    = state == P_SEND;
      assign in_run     = state == P_RUN;
      assign in_reject  = state == P_REJECT;
      assign in_drop    = state == P_DROP;

      // a bad EOP beat takes the queue, where its framing event is counted
      assign ireg_sendable[c] = ireg_hit[c] & queue_empty[c] & ~head_bad[c] &
                                ((in_send & head_sop[c]) | (in_run & ~head_sop[c]));
      assign bypass_hit[c]    = bypass_go & ireg_sendable[c];

      assign head_valid      = ~queue_empty[c] | (ireg_hit[c] & ~ireg_sendable[c]);
      assign engine_ready[c] = |(packet_engine[NE*c +: NE] & safe_ready);

      assign action_send[c]    = (in_send | (in_run & ~head_sop[c])) & engine_ready[c];
      assign action_drop[c]    = ((in_idle | in_discard) & ~head_sop[c]) | in_reject | in_drop;
      assign action_abort[c]   = in_run & head_sop[c];
      assign action[c]         = head_valid & (action_send[c] | action_drop[c] | action_abort[c]);
      assign action_framing[c] = (in_idle & ~head_sop[c]) | in_reject | action_abort[c] |
                                 (action_send[c] & head_bad[c]) |
                                 (((in_discard & ~head_sop[c]) | in_drop) & head_bad[c]);

      // no head of its own, so a beat at the port can be assigned at once
      assign fast_ok[c] = ~busy[c] & ~drain[c] & (in_idle | in_discard) & queue_empty[c] & ~ireg_hit[c] &
                          location_idle[c];

      assign candidate[c] = head_valid & head_sop[c] & (in_idle | in_discard) & ~busy[c] & ~drain[c];
    end
  endgenerate

  reg  [NE-1:0] ireg_lookup;

  always @* begin : b_ireg_engine
    integer i;
    ireg_lookup = {NE{1'b0}};
    for (i = 0; i < CONTEXTS; i = i + 1)
      ireg_lookup = ireg_lookup | (packet_engine[NE*i +: NE] & {NE{ireg_hit[i]}});
  end

  // The engine of the ingress register's context takes no staged beat, even
  // when the beat cannot bypass, which keeps the bypass decision off the
  // arbiter's path.
  assign ireg_engine   = ireg_lookup;
  assign bypass_ok     = |ireg_sendable;
  assign bypass_engine = ireg_engine & {NE{bypass_ok}};
  assign bypass_go     = bypass_ok & ~stage_valid & |(ireg_engine & beat_ready);
  assign safe_ready    = beat_ready & ~done & ~(stage_engine & {NE{stage_valid}}) & ~ireg_engine;

  assign winner = round_robin16(action, beat_above);

  // ==========================================================================
  // Stage and beat bus
  // ==========================================================================

  wire [15:0]               winner_send;
  wire [15:0]               winner_consume;
  reg  [DEPTH-1:0]          winner_slot;
  reg  [NE-1:0]             winner_engine;
  wire [DEPTH*CONTEXTS-1:0] slot_select;
  reg  [ENTRY-1:0]          stage_pick;
  wire [ENTRY-1:0]          beat_entry;

  assign winner_send    = winner & action_send;
  assign winner_consume = winner & (action_send | action_drop);

  always @* begin : b_winner
    integer i;
    winner_slot   = {DEPTH{1'b0}};
    winner_engine = {NE{1'b0}};
    for (i = 0; i < CONTEXTS; i = i + 1) begin
      winner_slot   = winner_slot | (read_hot[DEPTH*i +: DEPTH] & {DEPTH{winner[i]}});
      winner_engine = winner_engine | (packet_engine[NE*i +: NE] & {NE{winner_send[i]}});
    end
  end

  // The stage holds the slot of the beat. A slot freed by a pop is written
  // again at the earliest at the end of the next cycle, when the beat has
  // already left.
  always @(posedge clk) begin
    if (!rst_n) begin
      stage_valid  <= 1'b0;
      stage_ctx    <= {CONTEXTS{1'b0}};
      stage_slot   <= {DEPTH{1'b0}};
      stage_engine <= {NE{1'b0}};
    end else begin
      stage_valid <= |winner_send;
      if (|winner_send) begin
        stage_ctx    <= winner;
        stage_slot   <= winner_slot;
        stage_engine <= winner_engine;
      end
    end
  end

  generate
    for (c = 0; c < CONTEXTS; c = c + 1) begin : g_slot_select
      assign slot_select[DEPTH*c +: DEPTH] = stage_slot & {DEPTH{stage_ctx[c]}};
    end
  endgenerate

  always @* begin : b_stage_pick
    integer k;
    stage_pick = {ENTRY{1'b0}};
    for (k = 0; k < DEPTH*CONTEXTS; k = k + 1)
      stage_pick = stage_pick | (queue_slots[ENTRY*k +: ENTRY] & {ENTRY{slot_select[k]}});
  end

  assign beat_entry = stage_valid ? stage_pick : ireg_entry;
  assign beat_valid = stage_valid ? stage_engine : (bypass_go ? bypass_engine : {NE{1'b0}});
  assign beat_data  = beat_entry[63:0];
  assign beat_bytes = beat_entry[E_BYTES +: 4];
  assign beat_eop   = beat_entry[E_EOP];
  assign beat_bad   = beat_entry[E_EOP] & (beat_entry[E_BYTES +: 4] == 4'd0);

  // ==========================================================================
  // Victim choice
  // ==========================================================================

  // older[NE*i + j] for i < j: engine i was used before engine j
  reg  [NE-1:0] least_recent;
  wire [NE-1:0] unowned;
  wire [NE-1:0] victim;
  wire          any_idle;

  always @* begin : b_least_recent
    integer i;
    integer j;
    for (i = 0; i < NE; i = i + 1) begin
      least_recent[i] = idle[i];
      for (j = 0; j < NE; j = j + 1) begin
        if (j < i)
          least_recent[i] = least_recent[i] & (~idle[j] | ~older[NE*j + i]);
        else if (j > i)
          least_recent[i] = least_recent[i] & (~idle[j] | older[NE*i + j]);
      end
    end
  end

  assign unowned  = idle & ~owner_valid;
  assign victim   = |unowned ? first_engine(unowned) : least_recent;
  assign any_idle = |idle;

  // ==========================================================================
  // Assignment
  // ==========================================================================

  // The queued path assigns from a head SOP beat and registers the result.
  // The fast path decides from the port, so that a packet whose history
  // sits in an idle engine has asg_valid in the cycle its SOP beat is in the
  // ingress register. The queued path has priority, because it depends on
  // flops only.
  wire [CONTEXTS-1:0] route_ok;
  wire                swap_ok;
  reg                 swap_ready_last;
  reg                 swap_valid_last;
  wire                slow_fire;
  reg  [NE-1:0]       slow_engine;
  reg                 slow_reject;
  reg                 slow_swap;
  reg                 slow_clear;
  reg  [10:0]         slow_wptr;
  reg                 slow_full;
  wire [3:0]          slow_ctx;
  wire [NE-1:0]       evict_engine;
  reg  [NE-1:0]       copy_engine;
  reg  [CONTEXTS-1:0] copy_ctx;
  reg  [10:0]         copy_wptr;
  reg                 copy_full;
  reg                 port_fast_ok;
  reg  [NE-1:0]       fast_engine;
  wire                fast_fire;
  wire                fast_clear;
  wire                command_valid;
  wire                command_reset;

  assign command_valid = cmd_valid & ((cmd_op == 2'd1) | (cmd_op == 2'd2));
  assign command_reset = cmd_valid & (cmd_op == 2'd2);

  // swap_ready is used from the cycle before, to keep it off the assignment
  // path. A request is pushed one cycle after its decision, so no swap is
  // decided in the two cycles after one, and the queue then has no fewer
  // free slots than swap_ready showed.
  always @(posedge clk) begin
    if (!rst_n) begin
      swap_ready_last <= 1'b0;
      swap_valid_last <= 1'b0;
    end else begin
      swap_ready_last <= swap_ready;
      swap_valid_last <= swap_valid;
    end
  end

  assign swap_ok = swap_ready_last & ~swap_valid & ~swap_valid_last;

  generate
    for (c = 0; c < CONTEXTS; c = c + 1) begin : g_route
      assign route_ok[c] = head_stateless[c] ? any_idle :
                           (location_idle[c] | (location_store[c] & any_idle & swap_ok));
    end
  endgenerate

  assign assign_pick = round_robin16(candidate & route_ok, assign_above);
  assign slow_fire   = |(candidate & route_ok);
  assign slow_ctx    = index16(assign_pick);

  always @* begin : b_slow
    integer i;
    slow_engine = {NE{1'b0}};
    slow_reject = 1'b0;
    slow_swap   = 1'b0;
    slow_clear  = 1'b0;
    slow_wptr   = 11'd0;
    slow_full   = 1'b0;
    for (i = 0; i < CONTEXTS; i = i + 1) begin
      if (assign_pick[i]) begin
        slow_engine = location_idle[i] ? location[NE*i +: NE] : victim;
        slow_reject = head_stateless[i];
        slow_swap   = ~head_stateless[i] & ~location_idle[i];
        slow_clear  = clear_pending[i] | reset_hit[i];
        slow_wptr   = table_wptr[11*i +: 11];
        slow_full   = table_full[i];
      end
    end
  end

  assign evict_engine = (slow_fire & slow_swap) ? slow_engine : {NE{1'b0}};

  // The old owner's pointer is copied one cycle after the eviction, from the
  // engine, which loads the new pointer only at the end of its asg_valid
  // cycle. Nothing reads the entry in that cycle: the old owner now needs a
  // swap, and no swap is decided while the previous request is pushed.
  always @(posedge clk) begin
    if (!rst_n) begin
      copy_engine <= {NE{1'b0}};
      copy_ctx    <= {CONTEXTS{1'b0}};
    end else begin
      copy_engine <= evict_engine & owner_valid;
      copy_ctx    <= evict_hit;
    end
  end

  always @* begin : b_copy
    integer i;
    copy_wptr = 11'd0;
    copy_full = 1'b0;
    for (i = 0; i < NE; i = i + 1) begin
      if (copy_engine[i]) begin
        copy_wptr = hist_wptr[11*i +: 11];
        copy_full = hist_full[i];
      end
    end
  end

  always @* begin : b_fast
    integer i;
    port_fast_ok = 1'b0;
    fast_engine  = {NE{1'b0}};
    for (i = 0; i < CONTEXTS; i = i + 1) begin
      if (in_ctx == i[3:0]) begin
        port_fast_ok = fast_ok[i];
        fast_engine  = location[NE*i +: NE];
      end
    end
  end

  assign fast_fire  = port_take & in_sop & ~in_stateless & port_fast_ok & ~slow_fire;
  assign fast_clear = clear_pending[in_ctx] | (command_reset & (cmd_ctx == in_ctx));

  wire [NE-1:0] assign_engine;
  wire          assign_reject;

  assign assign_engine = fast_fire ? fast_engine : (slow_fire ? slow_engine : {NE{1'b0}});
  assign assign_reject = slow_fire & slow_reject;

  always @(posedge clk) begin
    if (!rst_n) begin
      asg_valid    <= {NE{1'b0}};
      asg_ctx      <= 4'd0;
      asg_reject   <= 1'b0;
      asg_load     <= 1'b0;
      asg_wptr     <= 11'd0;
      asg_full     <= 1'b0;
      asg_swap     <= 1'b0;
      assign_above <= 16'd0;
    end else begin
      asg_valid <= assign_engine;
      if (slow_fire) begin
        asg_ctx      <= slow_ctx;
        asg_reject   <= slow_reject;
        asg_load     <= ~slow_reject & (slow_swap | slow_clear);
        asg_wptr     <= slow_clear ? 11'd0 : slow_wptr;
        asg_full     <= ~slow_clear & slow_full;
        asg_swap     <= slow_swap;
        assign_above <= above_of(assign_pick);
      end else if (fast_fire) begin
        asg_ctx    <= in_ctx;
        asg_reject <= 1'b0;
        asg_load   <= fast_clear;
        asg_wptr   <= 11'd0;
        asg_full   <= 1'b0;
        asg_swap   <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      swap_valid       <= 1'b0;
      swap_engine      <= 3'd0;
      swap_save        <= 1'b0;
      swap_save_ctx    <= 4'd0;
      swap_restore_ctx <= 4'd0;
    end else begin
      swap_valid <= slow_fire & slow_swap;
      if (slow_fire & slow_swap) begin
        swap_engine      <= index_engine(slow_engine);
        swap_save        <= |(slow_engine & owner_valid);
        swap_save_ctx    <= owner_ctx[4*index_engine(slow_engine) +: 4];
        swap_restore_ctx <= slow_ctx;
      end
    end
  end

  // ==========================================================================
  // Commands, done and drain
  // ==========================================================================

  wire [CONTEXTS-1:0] packet_open;

  generate
    for (c = 0; c < CONTEXTS; c = c + 1) begin : g_events
      assign packet_open[c]   = (packet_state[3*c +: 3] == P_SEND) | (packet_state[3*c +: 3] == P_RUN);
      assign command_hit[c]   = command_valid & (cmd_ctx == c);
      assign reset_hit[c]     = command_reset & (cmd_ctx == c);
      assign done_hit[c]      = busy[c] & |(packet_engine[NE*c +: NE] & done);
      assign ending_hit[c]    = |(packet_engine[NE*c +: NE] & ending);
      // A command ends only a packet in progress: one whose EOP beat has not
      // yet gone to its engine. A packet that already ends (reject, abort
      // sent, done now) is not aborted again or counted as flushed.
      assign command_abort[c] = command_hit[c] & busy[c] & packet_open[c] & ~ending_hit[c] &
                                ~done_hit[c] & ~(winner[c] & action_abort[c]);
      assign assign_hit[c]    = (fast_fire & (in_ctx == c)) | (slow_fire & assign_pick[c]);
      assign evict_hit[c]     = |(evict_engine & location[NE*c +: NE]);
    end
  endgenerate

  // ==========================================================================
  // Context table
  // ==========================================================================

  generate
    for (c = 0; c < CONTEXTS; c = c + 1) begin : g_context
      wire [2:0]    state;
      reg  [2:0]    state_after_beat;
      reg  [2:0]    state_next;
      wire          end_early;
      wire          beat_event;
      wire          consume;
      wire          pop;
      wire          push;
      wire [CW-1:0] count;
      wire [PW-1:0] read;
      wire [PW-1:0] write;

      assign state      = packet_state[3*c +: 3];
      assign end_early  = busy[c] & (command_hit[c] | done_hit[c]);
      assign beat_event = winner[c] | bypass_hit[c];

      always @* begin
        state_after_beat = state;
        if (beat_event) begin
          case (state)
            P_DISCARD: state_after_beat = head_eop[c] ? P_IDLE : P_DISCARD;
            P_SEND:    state_after_beat = head_eop[c] ? P_IDLE : P_RUN;
            P_RUN:     state_after_beat = (head_sop[c] | head_eop[c]) ? P_IDLE : P_RUN;
            P_REJECT:  state_after_beat = head_eop[c] ? P_IDLE : P_DISCARD;
            P_DROP:    state_after_beat = head_eop[c] ? P_IDLE : P_DISCARD;
            default:   state_after_beat = state;
          endcase
        end
      end

      always @* begin
        state_next = state_after_beat;
        if (end_early & (state_after_beat == P_RUN))
          state_next = P_DISCARD;
        if (end_early & (state_after_beat == P_SEND))
          state_next = P_DROP;
        if (assign_hit[c])
          state_next = assign_reject ? P_REJECT : P_SEND;
      end

      always @(posedge clk) begin
        if (!rst_n) begin
          packet_state[3*c +: 3]    <= P_IDLE;
          busy[c]                   <= 1'b0;
          drain[c]                  <= 1'b0;
          packet_engine[NE*c +: NE] <= {NE{1'b0}};
          clear_pending[c]          <= 1'b0;
        end else begin
          packet_state[3*c +: 3] <= state_next;
          if (assign_hit[c]) begin
            busy[c]                   <= 1'b1;
            packet_engine[NE*c +: NE] <= assign_engine;
          end else if (done_hit[c]) begin
            busy[c] <= 1'b0;
          end
          if (assign_hit[c])
            drain[c] <= 1'b1;
          else if (drain_valid & (drain_ctx == c))
            drain[c] <= 1'b0;
          if (assign_hit[c] & ~assign_reject)
            clear_pending[c] <= 1'b0;
          else if (reset_hit[c])
            clear_pending[c] <= 1'b1;
        end
      end

      always @(posedge clk) begin
        if (!rst_n) begin
          table_wptr[11*c +: 11] <= 11'd0;
          table_full[c]          <= 1'b0;
        end else if (copy_ctx[c]) begin
          table_wptr[11*c +: 11] <= copy_wptr;
          table_full[c]          <= copy_full;
        end
      end

      // queue
      assign count   = queue_count[CW*c +: CW];
      assign read    = queue_read[PW*c +: PW];
      assign write   = queue_write[PW*c +: PW];
      assign consume = winner_consume[c];
      assign pop     = consume & ~queue_empty[c];
      assign push    = ireg_hit[c] & ~bypass_hit[c] & ~(consume & queue_empty[c]);

      always @(posedge clk) begin
        if (!rst_n) begin
          queue_count[CW*c +: CW] <= {CW{1'b0}};
          queue_read[PW*c +: PW]  <= {PW{1'b0}};
          queue_write[PW*c +: PW] <= {PW{1'b0}};
        end else begin
          queue_count[CW*c +: CW] <= count + {{(CW-1){1'b0}}, push} - {{(CW-1){1'b0}}, pop};
          if (pop)
            queue_read[PW*c +: PW] <= (read == DEPTH - 1) ? {PW{1'b0}} : read + 1'b1;
          if (push)
            queue_write[PW*c +: PW] <= (write == DEPTH - 1) ? {PW{1'b0}} : write + 1'b1;
        end
      end

      // The free slot at the write pointer takes every beat of the context,
      // also one that bypasses the queue or is staged from the ingress
      // register, which keeps the arbiter off the slot enables.
      for (s = 0; s < DEPTH; s = s + 1) begin : g_slot
        always @(posedge clk) begin
          if (ireg_hit[c] & (write == s))
            queue_slots[ENTRY*(DEPTH*c + s) +: ENTRY] <= ireg_entry;
        end
      end
    end
  endgenerate

  // ==========================================================================
  // Engine table
  // ==========================================================================

  wire [NE-1:0] abort_next;
  wire [NE-1:0] flush_next;
  wire [NE-1:0] engine_used;

  generate
    for (e = 0; e < NE; e = e + 1) begin : g_engine
      wire [CONTEXTS-1:0] aborting;
      wire [CONTEXTS-1:0] flushing;

      for (c = 0; c < CONTEXTS; c = c + 1) begin : g_ctx
        assign aborting[c] = packet_engine[NE*c + e] & (command_abort[c] | (winner[c] & action_abort[c]));
        assign flushing[c] = packet_engine[NE*c + e] & command_abort[c];
      end

      assign abort_next[e]  = |aborting;
      assign flush_next[e]  = |flushing;
      assign engine_used[e] = assign_engine[e] & ~assign_reject;

      always @(posedge clk) begin
        if (!rst_n) begin
          idle[e]             <= 1'b1;
          owner_valid[e]      <= 1'b0;
          owner_ctx[4*e +: 4] <= 4'd0;
          ending[e]           <= 1'b0;
          abort[e]            <= 1'b0;
          flush_sent[e]       <= 1'b0;
        end else begin
          abort[e]      <= abort_next[e];
          flush_sent[e] <= flush_next[e];
          if (assign_engine[e])
            idle[e] <= 1'b0;
          else if (done[e])
            idle[e] <= 1'b1;
          if (evict_engine[e]) begin
            owner_valid[e]      <= 1'b1;
            owner_ctx[4*e +: 4] <= slow_ctx;
          end
          if (assign_engine[e])
            ending[e] <= assign_reject;
          else if (abort_next[e])
            ending[e] <= 1'b1;
        end
      end

      // use order
      for (f = 0; f < NE; f = f + 1) begin : g_order
        if (f > e) begin : g_pair
          reg earlier;
          always @(posedge clk) begin
            if (!rst_n)
              earlier <= 1'b1;
            else if (engine_used[e])
              earlier <= 1'b0;
            else if (engine_used[f])
              earlier <= 1'b1;
          end
          assign older[NE*e + f] = earlier;
        end else begin : g_unused
          assign older[NE*e + f] = 1'b0;
        end
      end
    end
  endgenerate

  // ==========================================================================
  // Credits
  // ==========================================================================

  // A bypass and a head action can each free a beat in one cycle, so due
  // credits are counted per context and returned one per cycle. The credit
  // of a bypassed beat is returned at once when no other credit is due.
  wire [CONTEXTS-1:0] credit_waiting;
  wire [15:0]         credit_pick;
  wire                credit_any;

  assign credit_any = |credit_waiting;

  generate
    for (c = 0; c < CONTEXTS; c = c + 1) begin : g_credit
      wire [CW-1:0] due;
      wire          freed;

      assign due               = credit_due[CW*c +: CW];
      assign freed             = winner_consume[c] | (bypass_hit[c] & credit_any);
      assign credit_waiting[c] = due != {CW{1'b0}};

      // Only beats sent without a credit can take the count past
      // CTX_CREDITS, and it saturates then.
      always @(posedge clk) begin
        if (!rst_n)
          credit_due[CW*c +: CW] <= {CW{1'b0}};
        else if (freed & ~credit_pick[c] & (due != {CW{1'b1}}))
          credit_due[CW*c +: CW] <= due + 1'b1;
        else if (~freed & credit_pick[c])
          credit_due[CW*c +: CW] <= due - 1'b1;
      end
    end
  endgenerate

  assign credit_pick = round_robin16(credit_waiting, credit_above);

  always @(posedge clk) begin
    if (!rst_n) begin
      credit_above    <= 16'd0;
      in_credit_valid <= 1'b0;
      in_credit_ctx   <= 4'd0;
    end else begin
      in_credit_valid <= credit_any | bypass_go;
      if (credit_any) begin
        credit_above  <= above_of(credit_pick);
        in_credit_ctx <= index16(credit_pick);
      end else if (bypass_go) begin
        in_credit_ctx <= ireg_ctx;
      end
    end
  end

  // ==========================================================================
  // Head arbiter and events
  // ==========================================================================

  // A flush counts when the engine takes the command's abort. An engine
  // that ended its packet in the cycle of the command ignores the abort,
  // and the packet counts as that own end only.
  always @(posedge clk) begin
    if (!rst_n) begin
      beat_above <= 16'd0;
      ev_framing <= 1'b0;
      ev_flush   <= 1'b0;
    end else begin
      if (|action)
        beat_above <= above_of(winner);
      ev_framing <= |(winner & action_framing);
      ev_flush   <= |(flush_sent & abort_ack);
    end
  end

endmodule
