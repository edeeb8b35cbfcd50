-- ===========================================================================
-- messages.m : context protocol at message level
-- ===========================================================================

-- Each rule is one message or one decision, taken atomically. The dispatcher
-- follows the assignment and framing rules of the interface specification,
-- sections 4.2 to 4.4 and 6.3. A message that arrives in a state which does
-- not expect it fails an assertion. The LIMIT constants bound the faults of
-- each class in one run, and check.sh sets them per run.
--
-- Left out: beats sent without a credit (overflow), bad in_bytes, middle
-- beats (a packet is one or two beats), the counters and interrupt, and the
-- cycle timing of the dispatcher, which the pipeline model covers. History
-- data is the owning context and a version, and the pointer is the version.

const
  CONTEXTS:   3;
  ENGINES:    2;
  CREDITS:    2;
  FIFO_DEPTH: 1;
  OUT_DEPTH:  1;
  VERSIONS:   2;

  -- faults of each class per run, UNLIMITED for any number
  UNLIMITED:       9;
  LIMIT_FRAMING:   0;
  LIMIT_STATELESS: 0;
  LIMIT_EARLY:     0;
  LIMIT_COMMANDS:  0;

type
  ctx_t:    scalarset(CONTEXTS);
  eng_t:    scalarset(ENGINES);
  credit_t: 0..CREDITS;
  count_t:  0..CREDITS+1;
  ver_t:    0..VERSIONS-1;
  rank_t:   0..ENGINES-1;
  kind_t:   enum {SOP, EOP, SOPEOP};
  act_t:    enum {E_IDLE, E_WAIT, E_DEC, E_REJ, E_FIN};
  where_t:  enum {IN_STORE, IN_ENGINE};
  fault_t:  enum {F_FRAMING, F_STATELESS, F_EARLY, F_COMMAND};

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

  fifo_t: record
    count: 0..FIFO_DEPTH;
    slot:  array [0..FIFO_DEPTH-1] of beat_t;
  end;

  out_t: record
    ctx:    ctx_t;
    failed: boolean;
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
  -- upstream
  up: array [ctx_t] of record
    credits: credit_t;
    open:    boolean;
  end;

  -- ingress queues
  queue: array [ctx_t] of queue_t;

  -- dispatcher tables
  ctxt: array [ctx_t] of record
    resident: boolean;
    engine:   eng_t;
    wptr:     ver_t;
    busy:     boolean;
    drain:    boolean;
    discard:  boolean;
    wipe:     boolean;
    due:      credit_t;
  end;

  engt: array [eng_t] of record
    busy:  boolean;
    swap:  boolean;
    owned: boolean;
    owner: ctx_t;
    rank:  rank_t;
  end;

  -- engines
  eng: array [eng_t] of record
    act:      act_t;
    waitswap: boolean;
    aborted:  boolean;
    ctx:      ctx_t;
    ptr:      ver_t;
    hist:     hist_t;
    fifo:     fifo_t;
    outcount: 0..OUT_DEPTH;
    out:      array [0..OUT_DEPTH-1] of out_t;
  end;

  -- swap sequencer and context store
  swq: record
    count: 0..ENGINES;
    slot:  array [0..ENGINES-1] of request_t;
  end;
  swactive: boolean;
  swcur:    request_t;
  store:    array [ctx_t] of hist_t;

  -- framing errors, stateless packets, decode errors and commands left
  left: array [fault_t] of 0..UNLIMITED;

  -- no new packets, faults or commands from here on
  closing: boolean;

  -- reference state
  gver:   array [ctx_t] of ver_t;
  gwipe: array [ctx_t] of boolean;
  gwhere: array [ctx_t] of where_t;
  gengine: array [ctx_t] of eng_t;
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

function idle(e: eng_t): boolean;
begin
  return !engt[e].busy & !engt[e].swap;
end;

function victim(e: eng_t): boolean;
begin
  if !idle(e) then
    return false;
  end;
  if !engt[e].owned then
    return true;
  end;
  for f: eng_t do
    if f != e & idle(f) then
      if !engt[f].owned | engt[f].rank > engt[e].rank then
        return false;
      end;
    end;
  end;
  return true;
end;

function fifo_room(e: eng_t): boolean;
begin
  return eng[e].fifo.count < FIFO_DEPTH;
end;

function save_pending(c: ctx_t): boolean;
begin
  if swactive & swcur.save & swcur.savectx = c then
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

procedure use(f: fault_t);
begin
  if left[f] != UNLIMITED then
    left[f] := left[f] - 1;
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

procedure pop_queue(c: ctx_t);
begin
  for i: 0..CREDITS-1 do
    if i < CREDITS - 1 then
      queue[c].slot[i] := queue[c].slot[i+1];
    end;
  end;
  undefine queue[c].slot[CREDITS-1];
  queue[c].count := queue[c].count - 1;
  ctxt[c].due := ctxt[c].due + 1;
end;

procedure push_fifo(e: eng_t; b: beat_t);
begin
  assert eng[e].act != E_IDLE & eng[e].act != E_REJ "beat to an engine without a packet";
  assert fifo_room(e) "beat to a full engine FIFO";
  if eng[e].act = E_FIN then
    -- an engine that has ended its packet drops late beats
    return;
  end;
  eng[e].fifo.slot[eng[e].fifo.count] := b;
  eng[e].fifo.count := eng[e].fifo.count + 1;
end;

procedure clear_fifo(e: eng_t);
begin
  undefine eng[e].fifo;
  eng[e].fifo.count := 0;
end;

procedure emit(e: eng_t; failed: boolean);
var r: out_t;
begin
  assert eng[e].outcount < OUT_DEPTH "output FIFO overrun";
  r.ctx := eng[e].ctx;
  r.failed := failed;
  eng[e].out[eng[e].outcount] := r;
  eng[e].outcount := eng[e].outcount + 1;
end;

-- a packet that ran its decoder leaves one more version in the history
procedure finish(e: eng_t; failed: boolean; decoded: boolean);
var c: ctx_t;
begin
  c := eng[e].ctx;
  emit(e, failed);
  if decoded then
    assert gwhere[c] = IN_ENGINE & gengine[c] = e "decoder writes a history it does not own";
    eng[e].ptr := next_ver(eng[e].ptr);
    eng[e].hist.valid := true;
    eng[e].hist.ctx := c;
    eng[e].hist.ver := eng[e].ptr;
  end;
  gver[c] := eng[e].ptr;
  clear_fifo(e);
  eng[e].aborted := false;
  eng[e].act := E_FIN;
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

procedure abort(e: eng_t);
begin
  assert eng[e].act = E_WAIT | eng[e].act = E_DEC | eng[e].act = E_FIN "abort to an engine without a packet";
  if eng[e].act != E_FIN then
    eng[e].aborted := true;
  end;
end;

-- common part of every assignment
procedure assign(c: ctx_t; e: eng_t);
begin
  assert idle(e) & eng[e].act = E_IDLE "assignment to a busy engine";
  assert eng[e].fifo.count = 0 "assignment to an engine with beats left";
  engt[e].busy := true;
  eng[e].ctx := c;
  eng[e].aborted := false;
  ctxt[c].drain := true;
  ctxt[c].discard := false;
end;

procedure take_packet(c: ctx_t; e: eng_t);
var b: beat_t;
begin
  b := queue[c].slot[0];
  if ctxt[c].wipe then
    eng[e].ptr := 0;
  end;
  if gwipe[c] then
    assert eng[e].ptr = 0 "packet after a context reset starts with a history";
  else
    assert eng[e].ptr = gver[c] "packet starts with a wrong pointer";
  end;
  gwipe[c] := false;
  ctxt[c].wipe := false;
  ctxt[c].busy := (b.kind = SOP);
  touch(e);
  pop_queue(c);
  push_fifo(e, b);
end;

-- ---------------------------------------------------------------------------
-- Upstream
-- ---------------------------------------------------------------------------

ruleset c: ctx_t; k: kind_t; sl: boolean do
  rule "upstream sends a beat"
    up[c].credits > 0 & (is_sop(k) | !sl)
    & (!closing | (up[c].open & !is_sop(k)))
    & (!sl | left[F_STATELESS] > 0)
    & (left[F_FRAMING] > 0 | !((is_sop(k) & up[c].open) | (!is_sop(k) & !up[c].open)))
  ==>
  var b: beat_t;
  begin
    if sl then
      use(F_STATELESS);
    end;
    if (is_sop(k) & up[c].open) | (!is_sop(k) & !up[c].open) then
      use(F_FRAMING);
    end;
    undefine b;
    b.ctx := c;
    b.kind := k;
    b.stray := false;
    if is_sop(k) then
      b.stateless := sl;
      up[c].open := (k = SOP);
      gpackets[c] := gpackets[c] + 1;
    elsif up[c].open then
      if k = EOP then
        up[c].open := false;
      end;
    else
      b.stray := true;
    end;
    assert queue[c].count < CREDITS "beat sent with a credit finds no slot";
    queue[c].slot[queue[c].count] := b;
    queue[c].count := queue[c].count + 1;
    up[c].credits := up[c].credits - 1;
  end;
end;

ruleset c: ctx_t do
  rule "credit returned"
    ctxt[c].due > 0
  ==>
  begin
    ctxt[c].due := ctxt[c].due - 1;
    up[c].credits := up[c].credits + 1;
  end;
end;

-- ---------------------------------------------------------------------------
-- Dispatcher: framing at the queue head
-- ---------------------------------------------------------------------------

ruleset c: ctx_t do
  rule "stray beat dropped"
    queue[c].count > 0 & !is_sop(queue[c].slot[0].kind) & !ctxt[c].busy & !ctxt[c].discard
  ==>
  begin
    assert queue[c].slot[0].stray "beat of a live packet taken as stray";
    pop_queue(c);
  end;

  rule "beat discarded"
    queue[c].count > 0 & !is_sop(queue[c].slot[0].kind) & !ctxt[c].busy & ctxt[c].discard
  ==>
  begin
    if is_eop(queue[c].slot[0].kind) then
      ctxt[c].discard := false;
    end;
    pop_queue(c);
  end;

  rule "SOP ends the packet in progress"
    queue[c].count > 0 & is_sop(queue[c].slot[0].kind) & ctxt[c].busy
  ==>
  begin
    abort(ctxt[c].engine);
    ctxt[c].busy := false;
  end;

  rule "beat routed"
    queue[c].count > 0 & !is_sop(queue[c].slot[0].kind) & ctxt[c].busy
    & fifo_room(ctxt[c].engine)
  ==>
  var b: beat_t;
  begin
    b := queue[c].slot[0];
    assert !b.stray "stray beat routed";
    if is_eop(b.kind) then
      ctxt[c].busy := false;
    end;
    pop_queue(c);
    push_fifo(ctxt[c].engine, b);
  end;
end;

-- ---------------------------------------------------------------------------
-- Dispatcher: assignment
-- ---------------------------------------------------------------------------

ruleset c: ctx_t do
  rule "assigned to the resident engine"
    queue[c].count > 0 & is_sop(queue[c].slot[0].kind) & !queue[c].slot[0].stateless
    & !ctxt[c].busy & !ctxt[c].drain & ctxt[c].resident
    & idle(ctxt[c].engine) & fifo_room(ctxt[c].engine)
  ==>
  var e: eng_t;
  begin
    e := ctxt[c].engine;
    assign(c, e);
    eng[e].act := E_DEC;
    eng[e].waitswap := false;
    take_packet(c, e);
    start_check(e);
  end;
end;

ruleset c: ctx_t; e: eng_t do
  rule "assigned with a swap"
    queue[c].count > 0 & is_sop(queue[c].slot[0].kind) & !queue[c].slot[0].stateless
    & !ctxt[c].busy & !ctxt[c].drain & !ctxt[c].resident
    & victim(e) & fifo_room(e) & swq.count < ENGINES
  ==>
  var r: request_t;
      d: ctx_t;
  begin
    assign(c, e);
    undefine r;
    r.engine := e;
    r.save := engt[e].owned;
    r.loadctx := c;
    if engt[e].owned then
      d := engt[e].owner;
      r.savectx := d;
      ctxt[d].resident := false;
      undefine ctxt[d].engine;
      ctxt[d].wptr := eng[e].ptr;
    end;
    swq.slot[swq.count] := r;
    swq.count := swq.count + 1;
    engt[e].owned := true;
    engt[e].owner := c;
    engt[e].swap := true;
    ctxt[c].resident := true;
    ctxt[c].engine := e;
    eng[e].act := E_WAIT;
    eng[e].waitswap := true;
    eng[e].ptr := ctxt[c].wptr;
    undefine ctxt[c].wptr;
    take_packet(c, e);
  end;

  rule "rejected"
    queue[c].count > 0 & is_sop(queue[c].slot[0].kind) & queue[c].slot[0].stateless
    & !ctxt[c].busy & !ctxt[c].drain & idle(e)
    & (!ctxt[c].resident | ctxt[c].engine = e | !idle(ctxt[c].engine))
  ==>
  begin
    assign(c, e);
    eng[e].act := E_REJ;
    eng[e].waitswap := false;
    ctxt[c].discard := (queue[c].slot[0].kind = SOP);
    pop_queue(c);
  end;
end;

-- ---------------------------------------------------------------------------
-- Commands
-- ---------------------------------------------------------------------------

ruleset c: ctx_t; reset: boolean do
  rule "command"
    left[F_COMMAND] > 0 & !closing
  ==>
  begin
    use(F_COMMAND);
    if ctxt[c].busy then
      abort(ctxt[c].engine);
      ctxt[c].busy := false;
      ctxt[c].discard := true;
    end;
    if reset then
      ctxt[c].wipe := true;
      gwipe[c] := true;
    end;
  end;
end;

-- ---------------------------------------------------------------------------
-- Engines
-- ---------------------------------------------------------------------------

ruleset e: eng_t do
  rule "engine decodes a beat"
    eng[e].act = E_DEC & !eng[e].aborted & eng[e].fifo.count > 0
    & (!is_eop(eng[e].fifo.slot[0].kind) | eng[e].outcount < OUT_DEPTH)
  ==>
  var b: beat_t;
  begin
    b := eng[e].fifo.slot[0];
    assert b.ctx = eng[e].ctx & !b.stray "beat of another packet";
    for i: 0..FIFO_DEPTH-1 do
      if i < FIFO_DEPTH - 1 then
        eng[e].fifo.slot[i] := eng[e].fifo.slot[i+1];
      end;
    end;
    undefine eng[e].fifo.slot[FIFO_DEPTH-1];
    eng[e].fifo.count := eng[e].fifo.count - 1;
    if is_eop(b.kind) then
      finish(e, false, true);
    end;
  end;

  rule "engine ends early"
    eng[e].act = E_DEC & !eng[e].aborted & eng[e].outcount < OUT_DEPTH & left[F_EARLY] > 0 & !closing
  ==>
  begin
    use(F_EARLY);
    finish(e, true, true);
  end;

  rule "engine takes the abort"
    (eng[e].act = E_DEC | eng[e].act = E_WAIT) & eng[e].aborted & eng[e].outcount < OUT_DEPTH
  ==>
  begin
    finish(e, true, eng[e].act = E_DEC);
  end;

  rule "engine rejects"
    eng[e].act = E_REJ & eng[e].outcount < OUT_DEPTH
  ==>
  begin
    emit(e, true);
    eng[e].act := E_FIN;
  end;

  rule "engine done"
    eng[e].act = E_FIN
  ==>
  var d: ctx_t;
  begin
    eng[e].act := E_IDLE;
    undefine eng[e].ctx;
    assert engt[e].busy "done from an engine that has no packet";
    engt[e].busy := false;
    if engt[e].owned then
      d := engt[e].owner;
      if ctxt[d].busy & ctxt[d].resident & ctxt[d].engine = e then
        ctxt[d].busy := false;
        ctxt[d].discard := true;
      end;
    end;
  end;
end;

-- ---------------------------------------------------------------------------
-- Swap sequencer
-- ---------------------------------------------------------------------------

rule "swap starts and saves"
  !swactive & swq.count > 0
==>
var r: request_t;
    e: eng_t;
    d: ctx_t;
begin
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
end;

rule "swap restores and ends"
  swactive
==>
var e: eng_t;
    c: ctx_t;
begin
  e := swcur.engine;
  c := swcur.loadctx;
  assert gwhere[c] = IN_STORE "restore starts before the save of the same history";
  eng[e].hist := store[c];
  gwhere[c] := IN_ENGINE;
  gengine[c] := e;
  assert eng[e].waitswap & engt[e].swap "swap_done to an engine that is not waiting";
  eng[e].waitswap := false;
  engt[e].swap := false;
  if eng[e].act = E_WAIT & !eng[e].aborted then
    eng[e].act := E_DEC;
    start_check(e);
  end;
  swactive := false;
  undefine swcur;
end;

-- ---------------------------------------------------------------------------
-- Egress
-- ---------------------------------------------------------------------------

ruleset e: eng_t do
  rule "packet leaves egress"
    eng[e].outcount > 0
  ==>
  var r: out_t;
  begin
    r := eng[e].out[0];
    for i: 0..OUT_DEPTH-1 do
      if i < OUT_DEPTH - 1 then
        eng[e].out[i] := eng[e].out[i+1];
      end;
    end;
    undefine eng[e].out[OUT_DEPTH-1];
    eng[e].outcount := eng[e].outcount - 1;
    gpackets[r.ctx] := gpackets[r.ctx] - 1;
    assert ctxt[r.ctx].drain "drain for a context with no packet";
    ctxt[r.ctx].drain := false;
  end;
end;

-- ---------------------------------------------------------------------------
-- Closing
-- ---------------------------------------------------------------------------

-- Once closing, the upstream only ends its open packets. Every rule then
-- uses up work, so the block must reach quiescence, and a state with no
-- enabled rule is reported as a deadlock. The quiescent state loops on itself.

function quiescent(): boolean;
begin
  return forall c: ctx_t do
      up[c].credits = CREDITS & !up[c].open & gpackets[c] = 0
    end
    & forall e: eng_t do
      eng[e].act = E_IDLE & eng[e].outcount = 0
    end
    & !swactive & swq.count = 0;
end;

rule "closing starts"
  !closing
==>
begin
  closing := true;
end;

rule "quiescent"
  closing & quiescent()
==>
begin
end;

-- ---------------------------------------------------------------------------
-- Start
-- ---------------------------------------------------------------------------

startstate
var n: rank_t;
begin
  undefine up;
  undefine queue;
  undefine ctxt;
  undefine engt;
  undefine eng;
  undefine swq;
  undefine swcur;
  undefine store;
  undefine gengine;
  for c: ctx_t do
    up[c].credits := CREDITS;
    up[c].open := false;
    queue[c].count := 0;
    ctxt[c].resident := false;
    ctxt[c].wptr := 0;
    ctxt[c].busy := false;
    ctxt[c].drain := false;
    ctxt[c].discard := false;
    ctxt[c].wipe := false;
    ctxt[c].due := 0;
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
    engt[e].busy := false;
    engt[e].swap := false;
    engt[e].owned := false;
    engt[e].rank := n;
    if n < ENGINES - 1 then
      n := n + 1;
    end;
    eng[e].act := E_IDLE;
    eng[e].waitswap := false;
    eng[e].aborted := false;
    eng[e].ptr := 0;
    eng[e].hist.valid := false;
    eng[e].fifo.count := 0;
    eng[e].outcount := 0;
  end;
  swq.count := 0;
  swactive := false;
  left[F_FRAMING] := LIMIT_FRAMING;
  left[F_STATELESS] := LIMIT_STATELESS;
  left[F_EARLY] := LIMIT_EARLY;
  left[F_COMMAND] := LIMIT_COMMANDS;
  closing := false;
end;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

invariant "every credit is held once"
  forall c: ctx_t do
    up[c].credits + queue[c].count + ctxt[c].due = CREDITS
  end;

invariant "context table and engine table agree"
  forall c: ctx_t do
    ctxt[c].resident ->
      (engt[ctxt[c].engine].owned & engt[ctxt[c].engine].owner = c)
  end
  & forall e: eng_t do
    engt[e].owned -> (ctxt[engt[e].owner].resident & ctxt[engt[e].owner].engine = e)
  end;

invariant "a history is held where the dispatcher says"
  forall c: ctx_t do
    (ctxt[c].resident & !engt[ctxt[c].engine].swap ->
       gwhere[c] = IN_ENGINE & gengine[c] = ctxt[c].engine)
    & (!ctxt[c].resident & gwhere[c] = IN_ENGINE -> save_pending(c))
  end;

invariant "a history in an engine is that context's"
  forall c: ctx_t do
    gwhere[c] = IN_ENGINE ->
      (eng[gengine[c]].hist.valid & eng[gengine[c]].hist.ctx = c)
  end;

invariant "a packet in progress has its engine"
  forall c: ctx_t do
    ctxt[c].busy ->
      (ctxt[c].resident & engt[ctxt[c].engine].busy & !isundefined(eng[ctxt[c].engine].ctx)
       & eng[ctxt[c].engine].ctx = c & eng[ctxt[c].engine].act != E_IDLE
       & eng[ctxt[c].engine].act != E_REJ)
  end;

-- Queues are FIFO and a packet is assigned only from the head, so order
-- holds when a context never has two packets between assignment and egress.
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
    for i: 0..OUT_DEPTH-1 do
      if i < eng[e].outcount then
        if eng[e].out[i].ctx = c then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

invariant "one packet of a context past assignment"
  forall c: ctx_t do
    past_assignment(c) <= 1
  end;
