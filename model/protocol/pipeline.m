-- ===========================================================================
-- pipeline.m : ingress_dispatch context table, cycle by cycle
-- ===========================================================================

-- One "clock" rule is one cycle of ingress_dispatch. It reads the registers,
-- forms the cycle's decisions as the RTL does, and writes the next values:
--
--   port      the beat at in_* may be assigned at once (fast path) from the
--             context table, and is captured in the ingress register
--   ireg      a beat of an open packet with an empty queue bypasses to its
--             engine, else it is pushed into its queue
--   heads     one arbiter grants a head to send (into the stage register),
--             drop, or abort its engine; one arbiter assigns a head SOP
--   stage     the granted beat goes to its engine in the next cycle
--   outputs   asg_*, abort and swap_* leave from registers
--   copy      the evicted owner's pointer is copied one cycle after the
--             eviction, from the engine
--
-- Engines, the swap sequencer, egress, the upstream and the APB side act
-- between clock edges. Their pulses and signals are taken at the next edge.
--
-- Left out: overflow, bad in_bytes, the counters and events, and the credit
-- return, which is immediate here (the messages model and the unit
-- testbench cover the due counters). The round-robin arbiters may grant any
-- request, and the first-index choice among engines without a history may
-- take any of them. The stage register keeps the granted beat, where the
-- RTL reads its queue slot again in the next cycle.

const
  CONTEXTS:   3;
  ENGINES:    2;
  CREDITS:    1;
  FIFO_DEPTH: 1;
  VERSIONS:   3;

  MAX_PACKETS:     2;
  STALL_LIMIT:     4;
  UNLIMITED:       9;
  LIMIT_FRAMING:   0;
  LIMIT_STATELESS: 0;
  LIMIT_EARLY:     0;
  LIMIT_COMMANDS:  0;

type
  ctx_t:     scalarset(CONTEXTS);
  eng_t:     scalarset(ENGINES);
  credit_t:  0..CREDITS;
  count_t:   0..CREDITS+1;
  ver_t:     0..VERSIONS-1;
  rank_t:    0..ENGINES-1;
  kind_t:    enum {SOP, EOP, SOPEOP};
  act_t:     enum {E_IDLE, E_WAIT, E_DEC, E_REJ, E_FIN};
  where_t:   enum {IN_STORE, IN_ENGINE};
  fault_t:   enum {F_FRAMING, F_STATELESS, F_EARLY, F_COMMAND};
  pstate_t:  enum {P_IDLE, P_DISCARD, P_SEND, P_RUN, P_REJECT, P_DROP};
  beatsel_t: 0..5;
  cmdsel_t:  0..2;

  beat_t: record
    ctx:       ctx_t;
    kind:      kind_t;
    stray:     boolean;
    stateless: boolean;
  end;

  queue_t: record
    count: 0..CREDITS;
    slot:  array [0..CREDITS-1] of beat_t;
  end;

  hist_t: record
    valid: boolean;
    ctx:   ctx_t;
    ver:   ver_t;
  end;

  request_t: record
    engine:  eng_t;
    save:    boolean;
    savectx: ctx_t;
    loadctx: ctx_t;
  end;

var
  -- upstream and APB side, taken at the next edge
  credits: array [ctx_t] of credit_t;
  open:    array [ctx_t] of boolean;
  port: record
    valid: boolean;
    beat:  beat_t;
  end;
  cmdreq: record
    valid: boolean;
    ctx:   ctx_t;
    op:    cmdsel_t;
  end;

  -- ingress register and queues
  ireg: record
    valid: boolean;
    beat:  beat_t;
  end;
  queue: array [ctx_t] of queue_t;

  -- context table
  ctxt: array [ctx_t] of record
    state:  pstate_t;
    busy:   boolean;
    drain:  boolean;
    engine: eng_t;
    wipe:   boolean;
    wptr:   ver_t;
  end;

  -- engine table
  engt: array [eng_t] of record
    idle:   boolean;
    owned:  boolean;
    owner:  ctx_t;
    ending: boolean;
    rank:   rank_t;
  end;

  -- stage register
  stage: record
    valid:  boolean;
    engine: eng_t;
    beat:   beat_t;
  end;

  -- registered outputs
  asg: record
    valid:  boolean;
    engine: eng_t;
    ctx:    ctx_t;
    reject: boolean;
    load:   boolean;
    wptr:   ver_t;
    swap:   boolean;
  end;
  abortreg: array [eng_t] of record
    valid: boolean;
    ctx:   ctx_t;
  end;
  swapreg: record
    valid: boolean;
    req:   request_t;
  end;
  swapvalidlast: boolean;
  swapreadylast: boolean;

  -- pointer copy after an eviction
  copy: record
    valid:  boolean;
    engine: eng_t;
    ctx:    ctx_t;
  end;

  -- engines
  eng: array [eng_t] of record
    act:      act_t;
    waitswap: boolean;
    aborted:  boolean;
    donereq:  boolean;
    ctx:      ctx_t;
    ptr:      ver_t;
    hist:     hist_t;
    fifo:     0..FIFO_DEPTH;
    fifobeat: array [0..FIFO_DEPTH-1] of beat_t;
    outvalid: boolean;
    outctx:   ctx_t;
  end;

  -- swap sequencer, store and egress
  swq: record
    count: 0..ENGINES;
    slot:  array [0..ENGINES-1] of request_t;
  end;
  swactive: boolean;
  swcur:    request_t;
  swdone:   array [eng_t] of boolean;
  store:    array [ctx_t] of hist_t;
  drainreq: boolean;
  drainctx: ctx_t;

  left:    array [fault_t] of 0..UNLIMITED;
  closing: boolean;
  stall:   0..STALL_LIMIT;

  -- arbiter requests, a function of the state above, kept to keep the
  -- clock rule's guards short
  reqact:  array [ctx_t] of boolean;
  reqcand: array [ctx_t] of boolean;

  -- reference state
  gver:     array [ctx_t] of ver_t;
  gwipe:    array [ctx_t] of boolean;
  gwhere:   array [ctx_t] of where_t;
  gengine:  array [ctx_t] of eng_t;
  gpackets: array [ctx_t] of count_t;

-- ---------------------------------------------------------------------------
-- Helpers
-- ---------------------------------------------------------------------------

function next_ver(v: ver_t): ver_t;
begin
  if v = VERSIONS - 1 then
    return 1;
  end;
  return v + 1;
end;

function is_sop(k: kind_t): boolean;
begin
  return k = SOP | k = SOPEOP;
end;

function is_eop(k: kind_t): boolean;
begin
  return k = EOP | k = SOPEOP;
end;

procedure use(f: fault_t);
begin
  if left[f] != UNLIMITED then
    left[f] := left[f] - 1;
  end;
end;

function ready(e: eng_t): boolean;
begin
  return eng[e].fifo < FIFO_DEPTH;
end;

function save_pending(c: ctx_t): boolean;
begin
  if swactive & swcur.save & swcur.savectx = c then
    return true;
  end;
  if swapreg.valid & swapreg.req.save & swapreg.req.savectx = c then
    return true;
  end;
  for i: 0..ENGINES-1 do
    if i < swq.count then
      if swq.slot[i].save & swq.slot[i].savectx = c then
        return true;
      end;
    end;
  end;
  return false;
end;

-- history of c in an engine (location), and whether that engine is idle
function located(c: ctx_t): boolean;
begin
  return exists e: eng_t do engt[e].owned & engt[e].owner = c end;
end;

function location(c: ctx_t): eng_t;
var r: eng_t;
begin
  undefine r;
  for e: eng_t do
    if engt[e].owned & engt[e].owner = c then
      r := e;
    end;
  end;
  return r;
end;

function location_idle(c: ctx_t): boolean;
begin
  return exists e: eng_t do engt[e].owned & engt[e].owner = c & engt[e].idle end;
end;

function any_idle(): boolean;
begin
  return exists e: eng_t do engt[e].idle end;
end;

function any_unowned(): boolean;
begin
  return exists e: eng_t do engt[e].idle & !engt[e].owned end;
end;

-- victim: an idle engine without a history, else the least recently used
function victim_ok(v: eng_t): boolean;
begin
  if !engt[v].idle then
    return false;
  end;
  if any_unowned() then
    return !engt[v].owned;
  end;
  return forall f: eng_t do
      f = v | !engt[f].idle | engt[f].rank < engt[v].rank
    end;
end;

procedure touch(e: eng_t);
begin
  for f: eng_t do
    if engt[f].rank < engt[e].rank then
      engt[f].rank := engt[f].rank + 1;
    end;
  end;
  engt[e].rank := 0;
end;

-- ---------------------------------------------------------------------------
-- Head of each context and its action
-- ---------------------------------------------------------------------------

function ireg_hit(c: ctx_t): boolean;
begin
  return ireg.valid & ireg.beat.ctx = c;
end;

function queue_empty(c: ctx_t): boolean;
begin
  return queue[c].count = 0;
end;

function head(c: ctx_t): beat_t;
begin
  if queue_empty(c) then
    return ireg.beat;
  end;
  return queue[c].slot[0];
end;

function sendable(c: ctx_t): boolean;
begin
  if !ireg_hit(c) | !queue_empty(c) then
    return false;
  end;
  return (ctxt[c].state = P_SEND & is_sop(ireg.beat.kind))
         | (ctxt[c].state = P_RUN & !is_sop(ireg.beat.kind));
end;

function head_valid(c: ctx_t): boolean;
begin
  return !queue_empty(c) | (ireg_hit(c) & !sendable(c));
end;

-- engine of the context of the beat in the ingress register
function ireg_engine_valid(): boolean;
begin
  if !ireg.valid then
    return false;
  end;
  return !isundefined(ctxt[ireg.beat.ctx].engine);
end;

function safe_ready(e: eng_t): boolean;
begin
  if !ready(e) | eng[e].donereq then
    return false;
  end;
  if stage.valid & stage.engine = e then
    return false;
  end;
  if ireg_engine_valid() then
    if ctxt[ireg.beat.ctx].engine = e then
      return false;
    end;
  end;
  return true;
end;

function engine_ready(c: ctx_t): boolean;
begin
  if isundefined(ctxt[c].engine) then
    return false;
  end;
  return safe_ready(ctxt[c].engine);
end;

function action_send(c: ctx_t): boolean;
var h: beat_t;
begin
  h := head(c);
  return (ctxt[c].state = P_SEND | (ctxt[c].state = P_RUN & !is_sop(h.kind)))
         & engine_ready(c);
end;

function action_drop(c: ctx_t): boolean;
var h: beat_t;
begin
  h := head(c);
  return ((ctxt[c].state = P_IDLE | ctxt[c].state = P_DISCARD) & !is_sop(h.kind))
         | ctxt[c].state = P_REJECT | ctxt[c].state = P_DROP;
end;

function action_abort(c: ctx_t): boolean;
var h: beat_t;
begin
  h := head(c);
  return ctxt[c].state = P_RUN & is_sop(h.kind);
end;

function action(c: ctx_t): boolean;
begin
  if !head_valid(c) then
    return false;
  end;
  return action_send(c) | action_drop(c) | action_abort(c);
end;

function bypass_go(): boolean;
var ok: boolean;
begin
  ok := exists c: ctx_t do sendable(c) end;
  if !ok | stage.valid then
    return false;
  end;
  return ready(ctxt[ireg.beat.ctx].engine);
end;

-- swap_ready is the request queue's room in the last cycle
function swap_ok(): boolean;
begin
  return swapreadylast & !swapreg.valid & !swapvalidlast;
end;

function candidate(c: ctx_t): boolean;
var h: beat_t;
begin
  if !head_valid(c) then
    return false;
  end;
  h := head(c);
  if !is_sop(h.kind) then
    return false;
  end;
  if !(ctxt[c].state = P_IDLE | ctxt[c].state = P_DISCARD) | ctxt[c].busy | ctxt[c].drain then
    return false;
  end;
  if h.stateless then
    return any_idle();
  end;
  return location_idle(c) | (!located(c) & any_idle() & swap_ok());
end;

function fast_ok(c: ctx_t): boolean;
begin
  return !ctxt[c].busy & !ctxt[c].drain
         & (ctxt[c].state = P_IDLE | ctxt[c].state = P_DISCARD)
         & queue_empty(c) & !ireg_hit(c) & location_idle(c);
end;

procedure refresh();
begin
  for c: ctx_t do
    reqact[c] := action(c);
    reqcand[c] := candidate(c);
  end;
end;

function any_action(): boolean;
begin
  return exists c: ctx_t do reqact[c] end;
end;

function any_candidate(): boolean;
begin
  return exists c: ctx_t do reqcand[c] end;
end;

-- ---------------------------------------------------------------------------
-- Engine side of the dispatcher outputs
-- ---------------------------------------------------------------------------

-- An engine that pulses done in this cycle has no packet at the edge and
-- drops a beat sent to it.
procedure engine_beat(e: eng_t; b: beat_t; donenow: boolean);
begin
  assert ready(e) "beat to an engine that is not ready";
  if eng[e].act = E_IDLE then
    assert donenow "beat to an engine without a packet";
    return;
  end;
  assert eng[e].act != E_REJ "beat to a rejecting engine";
  assert b.ctx = eng[e].ctx & !b.stray "beat of another packet";
  if eng[e].act != E_FIN then
    eng[e].fifobeat[eng[e].fifo] := b;
    eng[e].fifo := eng[e].fifo + 1;
  end;
end;

procedure engine_assign(e: eng_t);
var c: ctx_t;
begin
  c := asg.ctx;
  assert eng[e].act = E_IDLE & !eng[e].donereq "assignment to a busy engine";
  assert eng[e].fifo = 0 "assignment to an engine with beats left";
  eng[e].ctx := c;
  eng[e].aborted := false;
  if asg.reject then
    eng[e].act := E_REJ;
    eng[e].waitswap := false;
    return;
  end;
  if asg.load then
    eng[e].ptr := asg.wptr;
  end;
  if gwipe[c] then
    assert eng[e].ptr = 0 "packet after a context reset starts with a history";
  else
    assert eng[e].ptr = gver[c] "packet starts with a wrong pointer";
  end;
  gwipe[c] := false;
  if asg.swap then
    eng[e].act := E_WAIT;
    eng[e].waitswap := true;
  else
    eng[e].act := E_DEC;
    eng[e].waitswap := false;
  end;
end;

procedure start_check(e: eng_t);
var c: ctx_t;
begin
  c := eng[e].ctx;
  assert gwhere[c] = IN_ENGINE & gengine[c] = e "decoder starts without its history";
  assert eng[e].hist.valid & eng[e].hist.ctx = c "decoder sees another context's history";
  if eng[e].ptr != 0 then
    assert eng[e].hist.ver = eng[e].ptr "decoder sees a stale history";
  end;
end;

-- An abort reaches an engine one cycle after its decision, and is ignored
-- once the engine has ended its packet or pulsed done.
procedure engine_abort(e: eng_t; c: ctx_t);
begin
  if eng[e].act = E_IDLE | eng[e].act = E_FIN then
    return;
  end;
  assert eng[e].ctx = c & eng[e].act != E_REJ "abort to another packet";
  eng[e].aborted := true;
end;

-- ---------------------------------------------------------------------------
-- Clock
-- ---------------------------------------------------------------------------

-- Registers are read first and written at the end, as at a clock edge.
-- w is the head arbiter's grant and a the assignment arbiter's, v the
-- engine taken among those without a history.

procedure clock(w: ctx_t; wgo: boolean; a: ctx_t; ago: boolean; v: eng_t);
var
  done:       array [eng_t] of boolean;
  sdone:      array [eng_t] of boolean;
  drain:      boolean;
  dctx:       ctx_t;
  copyptr:    ver_t;
  -- cycle decisions
  act:        array [ctx_t] of boolean;
  send:       array [ctx_t] of boolean;
  drop:       array [ctx_t] of boolean;
  abrt:       array [ctx_t] of boolean;
  heads:      array [ctx_t] of beat_t;
  sendok:     array [ctx_t] of boolean;
  bypass:     boolean;
  bctx:       ctx_t;
  slow:       boolean;
  slowengine: eng_t;
  slowreject: boolean;
  slowswap:   boolean;
  slowclear:  boolean;
  fast:       boolean;
  fastengine: eng_t;
  fastctx:    ctx_t;
  fastclear:  boolean;
  assignhit:  array [ctx_t] of boolean;
  asgengine:  eng_t;
  asgreject:  boolean;
  evict:      boolean;
  evictctx:   ctx_t;
  cmdhit:     array [ctx_t] of boolean;
  cmdabort:   array [ctx_t] of boolean;
  resethit:   array [ctx_t] of boolean;
  donehit:    array [ctx_t] of boolean;
  endinghit:  array [ctx_t] of boolean;
  abortnext:  array [eng_t] of boolean;
  abortctx:   array [eng_t] of ctx_t;
  pushed:     boolean;
  st:         pstate_t;
  after:      pstate_t;
  endearly:   boolean;
  e:          eng_t;
  nstage:     boolean;
  nstageeng:  eng_t;
  nstagebeat: beat_t;
  nasg:       boolean;
  nswap:      boolean;
  nswapreq:   request_t;
  ncopy:      boolean;
  ncopyeng:   eng_t;
  ncopyctx:   ctx_t;
  readynow:   boolean;
  hb:         beat_t;
  slowwptr:   ver_t;
begin
  undefine dctx;
  undefine copyptr;
  undefine slowwptr;
  undefine bctx;
  undefine slowengine;
  undefine fastengine;
  undefine fastctx;
  undefine asgengine;
  undefine evictctx;
  undefine nstageeng;
  undefine nstagebeat;
  undefine nswapreq;
  undefine ncopyeng;
  undefine ncopyctx;

  -- inputs of this cycle
  for f: eng_t do
    done[f] := eng[f].donereq;
    sdone[f] := swdone[f];
    abortnext[f] := false;
    undefine abortctx[f];
  end;
  drain := drainreq;
  if drain then
    dctx := drainctx;
  end;
  readynow := swq.count < ENGINES;
  if copy.valid then
    copyptr := eng[copy.engine].ptr;
  end;

  -- head actions and the bypass
  for c: ctx_t do
    act[c] := action(c);
    send[c] := false;
    drop[c] := false;
    abrt[c] := false;
    if act[c] then
      heads[c] := head(c);
      send[c] := action_send(c);
      drop[c] := action_drop(c);
      abrt[c] := action_abort(c);
    else
      undefine heads[c];
    end;
    sendok[c] := sendable(c);
  end;
  bypass := bypass_go();
  if bypass then
    bctx := ireg.beat.ctx;
  end;

  -- assignment: queued heads first, then the beat at the port
  slow := ago;
  slowreject := false;
  slowswap := false;
  slowclear := false;
  if slow then
    if location_idle(a) then
      slowengine := location(a);
    else
      slowengine := v;
    end;
    hb := head(a);
    slowreject := hb.stateless;
    slowswap := !hb.stateless & !location_idle(a);
    slowclear := ctxt[a].wipe | (cmdreq.valid & cmdreq.op = 2 & cmdreq.ctx = a);
    slowwptr := ctxt[a].wptr;
  end;
  fast := false;
  if port.valid & !slow then
    if is_sop(port.beat.kind) & !port.beat.stateless then
      if fast_ok(port.beat.ctx) then
        fast := true;
        fastctx := port.beat.ctx;
        fastengine := location(fastctx);
        fastclear := ctxt[fastctx].wipe | (cmdreq.valid & cmdreq.op = 2 & cmdreq.ctx = fastctx);
      end;
    end;
  end;
  nasg := slow | fast;
  asgreject := slow & slowreject;
  if slow then
    asgengine := slowengine;
  elsif fast then
    asgengine := fastengine;
  end;
  evict := slow & slowswap;
  for c: ctx_t do
    assignhit[c] := (fast & fastctx = c) | (slow & a = c);
  end;
  if evict then
    if engt[slowengine].owned then
      evictctx := engt[slowengine].owner;
    end;
  end;

  -- commands and done
  for c: ctx_t do
    cmdhit[c] := cmdreq.valid & cmdreq.ctx = c;
    resethit[c] := cmdhit[c] & cmdreq.op = 2;
    donehit[c] := false;
    endinghit[c] := false;
    if ctxt[c].busy then
      donehit[c] := done[ctxt[c].engine];
      endinghit[c] := engt[ctxt[c].engine].ending;
    end;
    cmdabort[c] := cmdhit[c] & ctxt[c].busy
                   & (ctxt[c].state = P_SEND | ctxt[c].state = P_RUN)
                   & !endinghit[c] & !donehit[c] & !(wgo & w = c & abrt[c]);
    if cmdabort[c] | (wgo & w = c & abrt[c]) then
      abortnext[ctxt[c].engine] := true;
      abortctx[ctxt[c].engine] := c;
    end;
  end;

  -- stage register and beat bus
  nstage := false;
  if wgo then
    if send[w] then
      nstage := true;
      nstageeng := ctxt[w].engine;
      nstagebeat := heads[w];
    end;
  end;

  -- ===== edge: registered outputs reach the engines and the swap queue

  if asg.valid then
    engine_assign(asg.engine);
  end;
  for f: eng_t do
    if abortreg[f].valid then
      engine_abort(f, abortreg[f].ctx);
    end;
  end;
  if swapreg.valid then
    assert swq.count < ENGINES "swap request to a full queue";
    swq.slot[swq.count] := swapreg.req;
    swq.count := swq.count + 1;
  end;
  if stage.valid then
    engine_beat(stage.engine, stage.beat, done[stage.engine]);
  elsif bypass then
    engine_beat(ctxt[bctx].engine, ireg.beat, done[ctxt[bctx].engine]);
  end;
  for f: eng_t do
    if done[f] then
      assert eng[f].act = E_FIN & !eng[f].waitswap "model: done before the engine ended";
      eng[f].donereq := false;
      eng[f].act := E_IDLE;
      undefine eng[f].ctx;
    end;
    if sdone[f] then
      assert eng[f].waitswap "swap_done to an engine that is not waiting";
      swdone[f] := false;
      eng[f].waitswap := false;
      if eng[f].act = E_WAIT & !eng[f].aborted then
        eng[f].act := E_DEC;
        start_check(f);
      end;
    end;
  end;

  -- ===== edge: context table

  for c: ctx_t do
    st := ctxt[c].state;
    after := st;
    if (wgo & w = c) | (bypass & bctx = c) then
      hb := head(c);
      if wgo & w = c then
        assert act[c] "model: grant without a request";
      end;
      switch st
      case P_DISCARD:
        if is_eop(hb.kind) then
          after := P_IDLE;
        end;
      case P_SEND:
        if is_eop(hb.kind) then
          after := P_IDLE;
        else
          after := P_RUN;
        end;
      case P_RUN:
        if is_sop(hb.kind) | is_eop(hb.kind) then
          after := P_IDLE;
        end;
      case P_REJECT, P_DROP:
        if is_eop(hb.kind) then
          after := P_IDLE;
        else
          after := P_DISCARD;
        end;
      case P_IDLE:
        assert !is_sop(hb.kind) "model: SOP granted while idle";
        assert hb.stray "beat of a live packet dropped as stray";
      else
      end;
    end;
    endearly := ctxt[c].busy & (cmdhit[c] | donehit[c]);
    if endearly & after = P_RUN then
      after := P_DISCARD;
    end;
    if endearly & after = P_SEND then
      after := P_DROP;
    end;
    if assignhit[c] then
      if asgreject then
        after := P_REJECT;
      else
        after := P_SEND;
      end;
    end;

    -- queue: pop on a grant that takes the beat, push what the ingress
    -- register does not hand on
    pushed := false;
    if ireg_hit(c) then
      if !(bypass & bctx = c) & !(wgo & w = c & (send[c] | drop[c]) & queue_empty(c)) then
        pushed := true;
      end;
    end;
    if wgo & w = c & (send[c] | drop[c]) then
      if queue_empty(c) then
        credits[c] := credits[c] + 1;
      else
        for i: 0..CREDITS-1 do
          if i < CREDITS - 1 then
            queue[c].slot[i] := queue[c].slot[i+1];
          end;
        end;
        undefine queue[c].slot[CREDITS-1];
        queue[c].count := queue[c].count - 1;
        credits[c] := credits[c] + 1;
      end;
    end;
    if bypass & bctx = c then
      credits[c] := credits[c] + 1;
    end;
    if pushed then
      assert queue[c].count < CREDITS "beat sent with a credit finds no slot";
      queue[c].slot[queue[c].count] := ireg.beat;
      queue[c].count := queue[c].count + 1;
    end;

    ctxt[c].state := after;
    if assignhit[c] then
      ctxt[c].busy := true;
      ctxt[c].engine := asgengine;
    elsif donehit[c] then
      ctxt[c].busy := false;
    end;
    if assignhit[c] then
      ctxt[c].drain := true;
    elsif drain & dctx = c then
      assert ctxt[c].drain "drain for a context with no packet";
      ctxt[c].drain := false;
    end;
    if assignhit[c] & !asgreject then
      ctxt[c].wipe := false;
    elsif resethit[c] then
      ctxt[c].wipe := true;
      gwipe[c] := true;
    end;
    if copy.valid & copy.ctx = c then
      ctxt[c].wptr := copyptr;
    end;
  end;
  if drain then
    drainreq := false;
    undefine drainctx;
  end;
  -- a reset taken with the assignment of the same context applies to it
  if cmdreq.valid & cmdreq.op = 2 & nasg & !asgreject then
    if assignhit[cmdreq.ctx] then
      gwipe[cmdreq.ctx] := true;
    end;
  end;

  -- ===== edge: engine table

  if nasg then
    engt[asgengine].idle := false;
    engt[asgengine].ending := asgreject;
    if !asgreject then
      touch(asgengine);
    end;
  end;
  for f: eng_t do
    if done[f] & !(nasg & asgengine = f) then
      engt[f].idle := true;
    end;
    if abortnext[f] & !(nasg & asgengine = f) then
      engt[f].ending := true;
    end;
  end;
  if evict then
    engt[slowengine].owned := true;
    engt[slowengine].owner := a;
  end;

  -- ===== edge: registers

  nswap := evict;
  if evict then
    nswapreq.engine := slowengine;
    nswapreq.save := !isundefined(evictctx);
    if !isundefined(evictctx) then
      nswapreq.savectx := evictctx;
    end;
    nswapreq.loadctx := a;
  end;
  ncopy := false;
  if evict & !isundefined(evictctx) then
    ncopy := true;
    ncopyeng := slowengine;
    ncopyctx := evictctx;
  end;

  swapvalidlast := swapreg.valid;
  swapreadylast := readynow;
  swapreg.valid := nswap;
  if nswap then
    swapreg.req := nswapreq;
  else
    undefine swapreg.req;
  end;

  asg.valid := nasg;
  if nasg then
    asg.engine := asgengine;
    asg.reject := asgreject;
    asg.swap := slow & slowswap;
    if slow then
      asg.ctx := a;
      asg.load := !slowreject & (slowswap | slowclear);
      if slowclear then
        asg.wptr := 0;
      else
        asg.wptr := slowwptr;
      end;
    else
      asg.ctx := fastctx;
      asg.load := fastclear;
      asg.wptr := 0;
    end;
  else
    undefine asg;
    asg.valid := false;
  end;

  for f: eng_t do
    abortreg[f].valid := abortnext[f];
    if abortnext[f] then
      abortreg[f].ctx := abortctx[f];
    else
      undefine abortreg[f].ctx;
    end;
  end;

  stage.valid := nstage;
  if nstage then
    stage.engine := nstageeng;
    stage.beat := nstagebeat;
  else
    undefine stage;
    stage.valid := false;
  end;

  copy.valid := ncopy;
  if ncopy then
    copy.engine := ncopyeng;
    copy.ctx := ncopyctx;
  else
    undefine copy;
    copy.valid := false;
  end;

  ireg.valid := port.valid;
  if port.valid then
    ireg.beat := port.beat;
  else
    undefine ireg;
    ireg.valid := false;
  end;
end;

-- ---------------------------------------------------------------------------
-- Upstream and APB side between clock edges
-- ---------------------------------------------------------------------------

function packets_in_block(): 0..CONTEXTS*(CREDITS+1);
var n: 0..CONTEXTS*(CREDITS+1);
begin
  n := 0;
  for c: ctx_t do
    n := n + gpackets[c];
  end;
  return n;
end;

function beat_allowed(c: ctx_t; bsel: beatsel_t): boolean;
begin
  if port.valid | credits[c] = 0 then
    return false;
  end;
  if closing then
    return bsel = 2 & open[c];
  end;
  if bsel >= 4 & left[F_STATELESS] = 0 then
    return false;
  end;
  if bsel != 2 & packets_in_block() >= MAX_PACKETS then
    return false;
  end;
  if (bsel = 2 & !open[c]) | (bsel != 2 & open[c]) then
    return left[F_FRAMING] > 0;
  end;
  return true;
end;

-- beat selector: 1 SOP, 2 EOP, 3 SOPEOP, 4 stateless SOP, 5 stateless SOPEOP
ruleset c: ctx_t; bsel: beatsel_t do
  rule "upstream drives a beat"
    bsel != 0 & beat_allowed(c, bsel)
  ==>
  begin
    stall := 0;
    port.valid := true;
    undefine port.beat;
    port.beat.ctx := c;
    port.beat.stray := false;
    if bsel = 1 | bsel = 4 then
      port.beat.kind := SOP;
    elsif bsel = 2 then
      port.beat.kind := EOP;
    else
      port.beat.kind := SOPEOP;
    end;
    if bsel != 2 then
      port.beat.stateless := bsel >= 4;
      if bsel >= 4 then
        use(F_STATELESS);
      end;
      if open[c] then
        use(F_FRAMING);
      end;
      open[c] := (bsel = 1 | bsel = 4);
      gpackets[c] := gpackets[c] + 1;
    elsif open[c] then
      open[c] := false;
    else
      port.beat.stray := true;
      use(F_FRAMING);
    end;
    credits[c] := credits[c] - 1;
    refresh();
  end;
end;

-- command selector: 1 flush, 2 context reset
ruleset c: ctx_t; op: cmdsel_t do
  rule "APB side drives a command"
    op != 0 & !cmdreq.valid & left[F_COMMAND] > 0 & !closing
  ==>
  begin
    use(F_COMMAND);
    cmdreq.valid := true;
    cmdreq.ctx := c;
    cmdreq.op := op;
    refresh();
  end;
end;

-- ---------------------------------------------------------------------------
-- Engines, swap sequencer and egress between clock edges
-- ---------------------------------------------------------------------------

procedure finish(e: eng_t; decoded: boolean);
var c: ctx_t;
begin
  c := eng[e].ctx;
  eng[e].outvalid := true;
  eng[e].outctx := c;
  if decoded then
    assert gwhere[c] = IN_ENGINE & gengine[c] = e "decoder writes a history it does not own";
    eng[e].ptr := next_ver(eng[e].ptr);
    eng[e].hist.valid := true;
    eng[e].hist.ctx := c;
    eng[e].hist.ver := eng[e].ptr;
  end;
  gver[c] := eng[e].ptr;
  eng[e].fifo := 0;
  undefine eng[e].fifobeat;
  eng[e].aborted := false;
  eng[e].act := E_FIN;
end;

function decode_enabled(e: eng_t): boolean;
begin
  return eng[e].act = E_DEC & !eng[e].aborted & eng[e].fifo > 0
         & (!is_eop(eng[e].fifobeat[0].kind) | !eng[e].outvalid);
end;

function abort_enabled(e: eng_t): boolean;
begin
  return (eng[e].act = E_DEC | eng[e].act = E_WAIT) & eng[e].aborted & !eng[e].outvalid;
end;

-- done only after swap_done, as the engine specification requires
function done_enabled(e: eng_t): boolean;
begin
  return eng[e].act = E_FIN & !eng[e].donereq & !eng[e].waitswap;
end;

function env_enabled(): boolean;
begin
  return (exists e: eng_t do
            decode_enabled(e) | abort_enabled(e) | done_enabled(e)
            | (eng[e].act = E_REJ & !eng[e].outvalid)
            | (eng[e].outvalid & !drainreq)
          end)
         | (!swactive & swq.count > 0) | swactive
         | (exists c: ctx_t do open[c] & credits[c] > 0 & !port.valid end);
end;

ruleset e: eng_t do
  rule "engine decodes a beat"
    decode_enabled(e)
  ==>
  var b: beat_t;
  begin
    stall := 0;
    b := eng[e].fifobeat[0];
    for i: 0..FIFO_DEPTH-1 do
      if i < FIFO_DEPTH - 1 then
        eng[e].fifobeat[i] := eng[e].fifobeat[i+1];
      end;
    end;
    undefine eng[e].fifobeat[FIFO_DEPTH-1];
    eng[e].fifo := eng[e].fifo - 1;
    if is_eop(b.kind) then
      finish(e, true);
    end;
    refresh();
  end;

  rule "engine ends early"
    eng[e].act = E_DEC & !eng[e].aborted & !eng[e].outvalid & left[F_EARLY] > 0 & !closing
  ==>
  begin
    use(F_EARLY);
    finish(e, true);
    refresh();
  end;

  rule "engine takes the abort"
    abort_enabled(e)
  ==>
  begin
    stall := 0;
    finish(e, eng[e].act = E_DEC);
    refresh();
  end;

  rule "engine rejects"
    eng[e].act = E_REJ & !eng[e].outvalid
  ==>
  begin
    stall := 0;
    eng[e].outvalid := true;
    eng[e].outctx := eng[e].ctx;
    eng[e].act := E_FIN;
    refresh();
  end;

  rule "engine raises done"
    done_enabled(e)
  ==>
  begin
    stall := 0;
    eng[e].donereq := true;
    refresh();
  end;

  rule "packet leaves egress"
    eng[e].outvalid & !drainreq
  ==>
  begin
    stall := 0;
    drainreq := true;
    drainctx := eng[e].outctx;
    gpackets[eng[e].outctx] := gpackets[eng[e].outctx] - 1;
    eng[e].outvalid := false;
    undefine eng[e].outctx;
    refresh();
  end;
end;

rule "swap starts and saves"
  !swactive & swq.count > 0
==>
var r: request_t;
    e: eng_t;
    d: ctx_t;
begin
  stall := 0;
  r := swq.slot[0];
  for i: 0..ENGINES-1 do
    if i < ENGINES - 1 then
      swq.slot[i] := swq.slot[i+1];
    end;
  end;
  undefine swq.slot[ENGINES-1];
  swq.count := swq.count - 1;
  swcur := r;
  swactive := true;
  e := r.engine;
  if r.save then
    d := r.savectx;
    assert gwhere[d] = IN_ENGINE & gengine[d] = e "save of a history the engine does not hold";
    assert eng[e].hist.valid & eng[e].hist.ctx = d "save of another context's history";
    store[d] := eng[e].hist;
    gwhere[d] := IN_STORE;
    undefine gengine[d];
  end;
  refresh();
end;

rule "swap restores and ends"
  swactive
==>
var e: eng_t;
    c: ctx_t;
begin
  stall := 0;
  e := swcur.engine;
  c := swcur.loadctx;
  assert gwhere[c] = IN_STORE "restore starts before the save of the same history";
  eng[e].hist := store[c];
  gwhere[c] := IN_ENGINE;
  gengine[c] := e;
  assert !swdone[e] "second swap_done before the first is taken";
  swdone[e] := true;
  swactive := false;
  undefine swcur;
  refresh();
end;

-- ---------------------------------------------------------------------------
-- Clock rules and closing
-- ---------------------------------------------------------------------------

-- Once closing, the upstream only ends its open packets and no fault or
-- command occurs, so every step uses up work. A clock that changes nothing
-- while no engine, swap, egress or upstream step is possible is a stall, and
-- STALL_LIMIT of them in a row before quiescence is a deadlock.

function quiescent(): boolean;
begin
  return forall c: ctx_t do
      credits[c] = CREDITS & !open[c] & gpackets[c] = 0 & queue[c].count = 0
    end
    & forall e: eng_t do
      eng[e].act = E_IDLE & !eng[e].outvalid & !swdone[e] & !abortreg[e].valid
    end
    & !swactive & swq.count = 0 & !drainreq & !ireg.valid & !port.valid
    & !stage.valid & !asg.valid & !swapreg.valid & !copy.valid;
end;

procedure tick(w: ctx_t; wgo: boolean; a: ctx_t; ago: boolean; v: eng_t);
var progress: boolean;
begin
  progress := port.valid | cmdreq.valid | ireg.valid | stage.valid | asg.valid
              | swapreg.valid | copy.valid | drainreq | wgo | ago
              | (exists e: eng_t do eng[e].donereq | swdone[e] | abortreg[e].valid end);
  clock(w, wgo, a, ago, v);
  undefine port;
  port.valid := false;
  undefine cmdreq;
  cmdreq.valid := false;
  if closing & !quiescent() & !progress & !env_enabled() then
    assert stall < STALL_LIMIT "dispatcher stalls before every packet has left";
    stall := stall + 1;
  else
    stall := 0;
  end;
end;

-- The arbiters grant a request whenever there is one. v matters only when
-- an engine without a history is taken.
ruleset w: ctx_t; wgo: boolean; a: ctx_t; ago: boolean; v: eng_t do
  rule "clock"
    (wgo = any_action()) & (!wgo | reqact[w])
    & (ago = any_candidate()) & (!ago | reqcand[a])
    & (!ago | location_idle(a) | victim_ok(v))
  ==>
  begin
    tick(w, wgo, a, ago, v);
    refresh();
  end;
end;

rule "closing starts"
  !closing
==>
begin
  closing := true;
  stall := 0;
  refresh();
end;

-- ---------------------------------------------------------------------------
-- Start
-- ---------------------------------------------------------------------------

startstate
var n: rank_t;
begin
  undefine ctxt;
  undefine engt;
  undefine port;
  undefine cmdreq;
  undefine ireg;
  undefine stage;
  undefine asg;
  undefine abortreg;
  undefine swapreg;
  undefine copy;
  undefine eng;
  undefine swq;
  undefine swcur;
  undefine store;
  undefine gengine;
  undefine drainctx;
  for c: ctx_t do
    credits[c] := CREDITS;
    open[c] := false;
    queue[c].count := 0;
    ctxt[c].state := P_IDLE;
    ctxt[c].busy := false;
    ctxt[c].drain := false;
    ctxt[c].wipe := false;
    ctxt[c].wptr := 0;
    store[c].valid := true;
    store[c].ctx := c;
    store[c].ver := 0;
    gver[c] := 0;
    gwipe[c] := false;
    gwhere[c] := IN_STORE;
    gpackets[c] := 0;
  end;
  n := 0;
  for e: eng_t do
    engt[e].idle := true;
    engt[e].owned := false;
    engt[e].ending := false;
    engt[e].rank := n;
    if n < ENGINES - 1 then
      n := n + 1;
    end;
    abortreg[e].valid := false;
    eng[e].act := E_IDLE;
    eng[e].waitswap := false;
    eng[e].aborted := false;
    eng[e].donereq := false;
    eng[e].ptr := 0;
    eng[e].hist.valid := false;
    eng[e].fifo := 0;
    eng[e].outvalid := false;
    swdone[e] := false;
  end;
  port.valid := false;
  cmdreq.valid := false;
  ireg.valid := false;
  stage.valid := false;
  asg.valid := false;
  swapreg.valid := false;
  swapvalidlast := false;
  swapreadylast := false;
  copy.valid := false;
  swq.count := 0;
  swactive := false;
  drainreq := false;
  left[F_FRAMING] := LIMIT_FRAMING;
  left[F_STATELESS] := LIMIT_STATELESS;
  left[F_EARLY] := LIMIT_EARLY;
  left[F_COMMAND] := LIMIT_COMMANDS;
  closing := false;
  stall := 0;
  refresh();
end;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

invariant "one engine holds each context's history"
  forall c: ctx_t do
    forall e: eng_t do
      forall f: eng_t do
        (e != f & engt[e].owned & engt[f].owned) -> (engt[e].owner != c | engt[f].owner != c)
      end
    end
  end;

invariant "a history is held where the dispatcher says"
  forall c: ctx_t do
    (located(c) & !save_pending(c) & !(exists e: eng_t do eng[e].waitswap & engt[e].owned & engt[e].owner = c end)
       & !(asg.valid & asg.swap & asg.ctx = c)
       -> gwhere[c] = IN_ENGINE & gengine[c] = location(c))
    & (!located(c) & gwhere[c] = IN_ENGINE -> save_pending(c))
  end;

invariant "a history in an engine is that context's"
  forall c: ctx_t do
    gwhere[c] = IN_ENGINE ->
      (eng[gengine[c]].hist.valid & eng[gengine[c]].hist.ctx = c)
  end;

function past_assignment(c: ctx_t): count_t;
var n: count_t;
begin
  n := 0;
  for e: eng_t do
    if eng[e].act = E_WAIT | eng[e].act = E_DEC | eng[e].act = E_REJ then
      if eng[e].ctx = c then
        n := n + 1;
      end;
    end;
    if eng[e].outvalid then
      if eng[e].outctx = c then
        n := n + 1;
      end;
    end;
  end;
  if drainreq then
    if drainctx = c then
      n := n + 1;
    end;
  end;
  if asg.valid then
    if asg.ctx = c then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Queues are FIFO and a packet is assigned only from the head, so order
-- holds when a context never has two packets between assignment and egress.
invariant "one packet of a context past assignment"
  forall c: ctx_t do
    past_assignment(c) <= 1
  end;

invariant "every credit is held once"
  forall c: ctx_t do
    credits[c] + queue[c].count
    + (ireg.valid & ireg.beat.ctx = c ? 1 : 0)
    + (port.valid & port.beat.ctx = c ? 1 : 0) = CREDITS
  end;
