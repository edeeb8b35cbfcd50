-- ===========================================================================
-- pipeline.m : dispatcher context table, cycle by cycle
-- ===========================================================================

-- One "clock" rule is one cycle of ingress_dispatch. It reads every register
-- of the cycle, forms the combinational decisions, and then writes the next
-- values, as the RTL does:
--
--   P  port: the beat at in_* reads its context's entry (pre-read)
--   I  ingress register: queue bypass to an engine, else into the queue
--   S  select: one queue head picked, its action and engine chosen
--   X  execute: the picked action is done, or cancelled on a hazard
--
-- Entries written at the end of a cycle are marked dirty for one cycle.
-- The I and X stages cancel a decision that rests on a dirty entry, except
-- the I stage's bypass of its own last beat (the same context again).
-- Engines, the swap sequencer and egress act between clock edges, and their
-- pulses (done, swap_done, drain_valid) are sampled at the next edge.
--
-- Left out: overflow and bad in_bytes, the counters, the round-robin order
-- (any eligible head may be picked), and the credit return, which is
-- modelled as immediate (the messages model and the unit testbench cover
-- the due counters).

const
  CONTEXTS:   3;
  ENGINES:    2;
  CREDITS:    2;
  FIFO_DEPTH: 1;
  VERSIONS:   3;

  STALL_LIMIT:     4;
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
  action_t: enum {A_NONE, A_ROUTE, A_DISCARD, A_STRAY, A_END, A_REJECT,
                  A_RESIDENT, A_SWAP};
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
  -- upstream
  credits: array [ctx_t] of credit_t;
  open:    array [ctx_t] of boolean;

  -- context table and queues
  ctxt: array [ctx_t] of record
    resident: boolean;
    engine:   eng_t;
    wptr:     ver_t;
    busy:     boolean;
    drain:    boolean;
    discard:  boolean;
    wipe:     boolean;
    queue:    queue_t;
  end;

  -- engine table
  engt: array [eng_t] of record
    busy:  boolean;
    swap:  boolean;
    owned: boolean;
    owner: ctx_t;
    rank:  rank_t;
  end;

  -- ingress register with its pre-read
  ireg: record
    valid:  boolean;
    beat:   beat_t;
    route:  boolean;
    assign: boolean;
    engine: eng_t;
    qempty: boolean;
  end;

  -- what the ingress register did in the last cycle
  last: record
    valid:     boolean;
    ctx:       ctx_t;
    fast:      boolean;
    assign:    boolean;
    engine:    eng_t;
    busyafter: boolean;
  end;

  dirtyctx: array [ctx_t] of boolean;
  dirtyeng: array [eng_t] of boolean;

  -- execute stage register
  xs: record
    valid:   boolean;
    ctx:     ctx_t;
    action:  action_t;
    engine:  eng_t;
    beat:    beat_t;
    save:    boolean;
    savectx: ctx_t;
    wptr:    ver_t;
    load:    boolean;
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

function idle(e: eng_t): boolean;
begin
  return !engt[e].busy & !engt[e].swap;
end;

function ready(e: eng_t): boolean;
begin
  return eng[e].fifo < FIFO_DEPTH;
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

function any_idle(): boolean;
begin
  return exists e: eng_t do idle(e) end;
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

-- action of a queue head in the select stage, from this cycle's registers
function head_action(c: ctx_t): action_t;
var h: beat_t;
begin
  if ctxt[c].queue.count = 0 then
    return A_NONE;
  end;
  if xs.valid & xs.ctx = c then
    return A_NONE;
  end;
  h := ctxt[c].queue.slot[0];
  if !is_sop(h.kind) then
    if ctxt[c].busy then
      if ready(ctxt[c].engine) then
        return A_ROUTE;
      end;
      return A_NONE;
    end;
    if ctxt[c].discard then
      return A_DISCARD;
    end;
    return A_STRAY;
  end;
  if ctxt[c].busy then
    return A_END;
  end;
  if ctxt[c].drain then
    return A_NONE;
  end;
  if h.stateless then
    if any_idle() then
      return A_REJECT;
    end;
    return A_NONE;
  end;
  if ctxt[c].resident then
    if idle(ctxt[c].engine) & ready(ctxt[c].engine) then
      return A_RESIDENT;
    end;
    return A_NONE;
  end;
  if any_idle() & swq.count < ENGINES then
    return A_SWAP;
  end;
  return A_NONE;
end;

-- engine an action needs, given the victim choice v
function action_engine_ok(c: ctx_t; a: action_t; v: eng_t): boolean;
begin
  if a = A_SWAP then
    return victim(v) & ready(v);
  end;
  if a = A_REJECT then
    if ctxt[c].resident then
      if idle(ctxt[c].engine) then
        return v = ctxt[c].engine;
      end;
    end;
    return idle(v);
  end;
  return true;
end;

function uses_engine(a: action_t): boolean;
begin
  return a = A_ROUTE | a = A_END | a = A_REJECT | a = A_RESIDENT | a = A_SWAP;
end;

function uses_bus(a: action_t): boolean;
begin
  return a = A_ROUTE | a = A_REJECT | a = A_RESIDENT | a = A_SWAP;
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
      ctxt[c].queue.slot[i] := ctxt[c].queue.slot[i+1];
    end;
  end;
  undefine ctxt[c].queue.slot[CREDITS-1];
  ctxt[c].queue.count := ctxt[c].queue.count - 1;
  credits[c] := credits[c] + 1;
end;

-- ---------------------------------------------------------------------------
-- Engine side of the dispatcher outputs
-- ---------------------------------------------------------------------------

procedure engine_beat(e: eng_t; b: beat_t);
begin
  assert eng[e].act = E_WAIT | eng[e].act = E_DEC | eng[e].act = E_FIN "beat to an engine without a packet";
  assert ready(e) "beat to an engine that is not ready";
  if eng[e].act != E_FIN then
    assert b.ctx = eng[e].ctx & !b.stray "beat of another packet";
    eng[e].fifobeat[eng[e].fifo] := b;
    eng[e].fifo := eng[e].fifo + 1;
  end;
end;

procedure engine_assign(e: eng_t; c: ctx_t; a: action_t; load: boolean; wptr: ver_t);
begin
  assert eng[e].act = E_IDLE & !eng[e].donereq "assignment to a busy engine";
  assert eng[e].fifo = 0 "assignment to an engine with beats left";
  eng[e].ctx := c;
  eng[e].aborted := false;
  if a = A_REJECT then
    eng[e].act := E_REJ;
    eng[e].waitswap := false;
    return;
  end;
  if load then
    eng[e].ptr := wptr;
  end;
  if gwipe[c] then
    assert eng[e].ptr = 0 "packet after a context reset starts with a history";
  else
    assert eng[e].ptr = gver[c] "packet starts with a wrong pointer";
  end;
  gwipe[c] := false;
  if a = A_SWAP then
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

procedure engine_abort(e: eng_t);
begin
  assert eng[e].act = E_WAIT | eng[e].act = E_DEC | eng[e].act = E_FIN "abort to an engine without a packet";
  if eng[e].act != E_FIN then
    eng[e].aborted := true;
  end;
end;

-- ---------------------------------------------------------------------------
-- Clock
-- ---------------------------------------------------------------------------

-- beat selector: 0 none, 1 SOP, 2 EOP, 3 SOPEOP, 4 stateless SOP,
-- 5 stateless SOPEOP; command selector: 0 none, 1 flush, 2 context reset

procedure clock(bc: ctx_t; bsel: beatsel_t; cc: ctx_t; csel: cmdsel_t; pc: ctx_t; pick: boolean; v: eng_t);
var
  -- sampled inputs
  done:      array [eng_t] of boolean;
  sdone:     array [eng_t] of boolean;
  drain:     boolean;
  dctx:      ctx_t;
  -- execute stage
  xcommit:   boolean;
  xbus:      boolean;
  -- ingress stage
  casea:     boolean;
  caseb:     boolean;
  fast:      boolean;
  fastroute: boolean;
  fastengine: eng_t;
  fctx:      ctx_t;
  fbusy:     boolean;
  -- select stage
  sact:      action_t;
  nx:        boolean;
  nxs_ctx:   ctx_t;
  nxs_act:   action_t;
  nxs_eng:   eng_t;
  nxs_beat:  beat_t;
  nxs_save:  boolean;
  nxs_sctx:  ctx_t;
  nxs_wptr:  ver_t;
  nxs_load:  boolean;
  -- port stage
  inb:       beat_t;
  invalid:   boolean;
  pr_route:  boolean;
  pr_assign: boolean;
  pr_engine: eng_t;
  pr_qempty: boolean;
  -- next dirty marks
  ndctx:     array [ctx_t] of boolean;
  ndeng:     array [eng_t] of boolean;
  d:         ctx_t;
  e:         eng_t;
  b:         beat_t;
begin
  undefine fastengine;
  undefine nxs_ctx;
  undefine nxs_eng;
  undefine nxs_beat;
  undefine nxs_sctx;
  undefine nxs_wptr;
  undefine pr_engine;
  undefine dctx;
  for c: ctx_t do
    ndctx[c] := false;
  end;
  for f: eng_t do
    ndeng[f] := false;
    done[f] := eng[f].donereq;
    sdone[f] := swdone[f];
  end;
  drain := drainreq;
  if drain then
    dctx := drainctx;
  end;

  -- X: commit or cancel the registered action
  xcommit := false;
  xbus := false;
  if xs.valid then
    xbus := uses_bus(xs.action);
    xcommit := !dirtyctx[xs.ctx] & !(last.valid & last.fast & last.ctx = xs.ctx);
    if uses_engine(xs.action) then
      xcommit := xcommit & !dirtyeng[xs.engine] & !done[xs.engine]
                 & !(last.valid & last.fast & last.assign & last.engine = xs.engine);
    end;
    if csel != 0 & cc = xs.ctx then
      xcommit := false;
    end;
    if uses_bus(xs.action) then
      if !ready(xs.engine) then
        xcommit := false;
      end;
    end;
    if xs.action = A_SWAP & swq.count = ENGINES then
      xcommit := false;
    end;
  end;

  -- I: queue bypass
  fast := false;
  fastroute := false;
  casea := false;
  caseb := false;
  if ireg.valid then
    fctx := ireg.beat.ctx;
    if ireg.route | ireg.assign then
      casea := !dirtyctx[fctx] & !dirtyeng[ireg.engine]
               & !(last.valid & last.ctx = fctx)
               & !(last.valid & last.fast & last.assign & last.engine = ireg.engine);
    end;
    if last.valid & last.fast & last.ctx = fctx & last.busyafter then
      caseb := !dirtyctx[fctx] & !dirtyeng[last.engine] & ireg.qempty
               & !is_sop(ireg.beat.kind);
    end;
    if caseb then
      fastengine := last.engine;
      fastroute := true;
    elsif casea then
      fastengine := ireg.engine;
      fastroute := ireg.route;
    end;
    if casea | caseb then
      fast := ready(fastengine) & !done[fastengine] & !(csel != 0 & cc = fctx) & !xbus;
    end;
  end;

  -- S: pick a queue head for the next cycle
  nx := false;
  if pick then
    sact := head_action(pc);
    assert sact != A_NONE "model: pick of an ineligible head";
    nx := true;
    nxs_ctx := pc;
    nxs_act := sact;
    nxs_beat := ctxt[pc].queue.slot[0];
    nxs_save := false;
    nxs_load := ctxt[pc].wipe;
    if uses_engine(sact) then
      if sact = A_SWAP | sact = A_REJECT then
        nxs_eng := v;
      else
        nxs_eng := ctxt[pc].engine;
      end;
    end;
    if sact = A_SWAP then
      nxs_save := engt[v].owned;
      if engt[v].owned then
        nxs_sctx := engt[v].owner;
      end;
      if ctxt[pc].wipe then
        nxs_wptr := 0;
      else
        nxs_wptr := ctxt[pc].wptr;
      end;
    end;
  end;

  -- P: pre-read for the beat at the port
  invalid := bsel != 0;
  pr_route := false;
  pr_assign := false;
  pr_qempty := false;
  if invalid then
    undefine inb;
    inb.ctx := bc;
    inb.stray := false;
    if bsel = 1 | bsel = 4 then
      inb.kind := SOP;
    elsif bsel = 2 then
      inb.kind := EOP;
    else
      inb.kind := SOPEOP;
    end;
    if is_sop(inb.kind) then
      inb.stateless := bsel >= 4;
      if inb.stateless then
        use(F_STATELESS);
      end;
      if open[bc] then
        use(F_FRAMING);
      end;
      open[bc] := (inb.kind = SOP);
      gpackets[bc] := gpackets[bc] + 1;
    elsif open[bc] then
      open[bc] := false;
    else
      inb.stray := true;
      use(F_FRAMING);
    end;
    credits[bc] := credits[bc] - 1;
    pr_qempty := ctxt[bc].queue.count = 0;
    if ctxt[bc].resident then
      pr_engine := ctxt[bc].engine;
    end;
    pr_route := ctxt[bc].busy & !is_sop(inb.kind) & pr_qempty;
    pr_assign := !ctxt[bc].busy & is_sop(inb.kind) & !inb.stateless & !ctxt[bc].drain
                 & ctxt[bc].resident & pr_qempty;
    if pr_assign then
      pr_assign := idle(ctxt[bc].engine);
    end;
  end;

  -- ===== register updates

  -- X effects
  if xcommit then
    d := xs.ctx;
    ndctx[d] := true;
    switch xs.action
    case A_ROUTE:
      if is_eop(xs.beat.kind) then
        ctxt[d].busy := false;
      end;
      pop_queue(d);
      engine_beat(xs.engine, xs.beat);
    case A_DISCARD:
      if is_eop(xs.beat.kind) then
        ctxt[d].discard := false;
      end;
      pop_queue(d);
    case A_STRAY:
      assert xs.beat.stray "beat of a live packet dropped as stray";
      pop_queue(d);
    case A_END:
      engine_abort(xs.engine);
      ctxt[d].busy := false;
    case A_REJECT:
      engine_assign(xs.engine, d, A_REJECT, false, 0);
      engt[xs.engine].busy := true;
      ndeng[xs.engine] := true;
      ctxt[d].drain := true;
      ctxt[d].discard := (xs.beat.kind = SOP);
      pop_queue(d);
    case A_RESIDENT:
      e := xs.engine;
      engine_assign(e, d, A_RESIDENT, xs.load, 0);
      engt[e].busy := true;
      ndeng[e] := true;
      touch(e);
      ctxt[d].busy := (xs.beat.kind = SOP);
      ctxt[d].drain := true;
      ctxt[d].discard := false;
      ctxt[d].wipe := false;
      pop_queue(d);
      engine_beat(e, xs.beat);
      start_check(e);
    case A_SWAP:
      e := xs.engine;
      assert engt[e].owned = xs.save "model: victim owner changed";
      if xs.save then
        assert engt[e].owner = xs.savectx "model: victim owner changed";
        ctxt[xs.savectx].resident := false;
        undefine ctxt[xs.savectx].engine;
        ctxt[xs.savectx].wptr := eng[e].ptr;
        ndctx[xs.savectx] := true;
      end;
      swq.slot[swq.count].engine := e;
      swq.slot[swq.count].save := xs.save;
      if xs.save then
        swq.slot[swq.count].savectx := xs.savectx;
      end;
      swq.slot[swq.count].loadctx := d;
      swq.count := swq.count + 1;
      engt[e].owned := true;
      engt[e].owner := d;
      engt[e].swap := true;
      engt[e].busy := true;
      ndeng[e] := true;
      touch(e);
      ctxt[d].resident := true;
      ctxt[d].engine := e;
      undefine ctxt[d].wptr;
      engine_assign(e, d, A_SWAP, true, xs.wptr);
      ctxt[d].busy := (xs.beat.kind = SOP);
      ctxt[d].drain := true;
      ctxt[d].discard := false;
      ctxt[d].wipe := false;
      pop_queue(d);
      engine_beat(e, xs.beat);
    else
      assert false "model: unknown action";
    end;
  end;

  -- I effects
  if ireg.valid then
    fbusy := false;
    if fast then
      e := fastengine;
      if fastroute then
        assert ctxt[fctx].busy & ctxt[fctx].resident & ctxt[fctx].engine = e "bypass to an engine without the packet";
        fbusy := !is_eop(ireg.beat.kind);
        ctxt[fctx].busy := fbusy;
        engine_beat(e, ireg.beat);
      else
        assert !ctxt[fctx].busy & !ctxt[fctx].drain & ctxt[fctx].resident & ctxt[fctx].engine = e & idle(e) "bypass assignment against the table";
        engine_assign(e, fctx, A_RESIDENT, ctxt[fctx].wipe, 0);
        engt[e].busy := true;
        touch(e);
        fbusy := (ireg.beat.kind = SOP);
        ctxt[fctx].busy := fbusy;
        ctxt[fctx].drain := true;
        ctxt[fctx].discard := false;
        ctxt[fctx].wipe := false;
        engine_beat(e, ireg.beat);
        start_check(e);
      end;
      credits[fctx] := credits[fctx] + 1;
    else
      assert ctxt[fctx].queue.count < CREDITS "beat sent with a credit finds no slot";
      ctxt[fctx].queue.slot[ctxt[fctx].queue.count] := ireg.beat;
      ctxt[fctx].queue.count := ctxt[fctx].queue.count + 1;
    end;
    last.valid := true;
    last.ctx := fctx;
    last.fast := fast;
    last.assign := fast & !fastroute;
    if fast then
      last.engine := fastengine;
      last.busyafter := fbusy;
    else
      undefine last.engine;
      undefine last.busyafter;
    end;
  else
    undefine last;
    last.valid := false;
  end;

  -- commands
  if csel != 0 then
    use(F_COMMAND);
    ndctx[cc] := true;
    if ctxt[cc].busy then
      e := ctxt[cc].engine;
      if !done[e] then
        engine_abort(e);
        ctxt[cc].busy := false;
        ctxt[cc].discard := true;
      end;
    end;
    if csel = 2 then
      ctxt[cc].wipe := true;
      gwipe[cc] := true;
    end;
  end;

  -- done, swap_done and drain
  for f: eng_t do
    if done[f] then
      assert engt[f].busy "done from an engine that has no packet";
      engt[f].busy := false;
      ndeng[f] := true;
      eng[f].donereq := false;
      eng[f].act := E_IDLE;
      undefine eng[f].ctx;
      if engt[f].owned then
        d := engt[f].owner;
        if ctxt[d].busy & ctxt[d].resident & ctxt[d].engine = f then
          ctxt[d].busy := false;
          ctxt[d].discard := true;
          ndctx[d] := true;
        end;
      end;
    end;
    if sdone[f] then
      assert engt[f].swap & eng[f].waitswap "swap_done to an engine that is not waiting";
      engt[f].swap := false;
      swdone[f] := false;
      eng[f].waitswap := false;
      if eng[f].act = E_WAIT & !eng[f].aborted then
        eng[f].act := E_DEC;
        start_check(f);
      end;
    end;
  end;
  if drain then
    assert ctxt[dctx].drain "drain for a context with no packet";
    ctxt[dctx].drain := false;
    drainreq := false;
    undefine drainctx;
  end;

  -- pipeline registers
  xs.valid := nx;
  if nx then
    xs.ctx := nxs_ctx;
    xs.action := nxs_act;
    if !isundefined(nxs_eng) then
      xs.engine := nxs_eng;
    end;
    xs.beat := nxs_beat;
    xs.save := nxs_save;
    if !isundefined(nxs_sctx) then
      xs.savectx := nxs_sctx;
    end;
    if !isundefined(nxs_wptr) then
      xs.wptr := nxs_wptr;
    end;
    xs.load := nxs_load;
  else
    undefine xs;
    xs.valid := false;
  end;

  ireg.valid := invalid;
  if invalid then
    ireg.beat := inb;
    ireg.route := pr_route;
    ireg.assign := pr_assign;
    if !isundefined(pr_engine) then
      ireg.engine := pr_engine;
    end;
    ireg.qempty := pr_qempty;
  else
    undefine ireg;
    ireg.valid := false;
  end;

  for c: ctx_t do
    dirtyctx[c] := ndctx[c];
  end;
  for f: eng_t do
    dirtyeng[f] := ndeng[f];
  end;
end;

function beat_allowed(c: ctx_t; bsel: beatsel_t): boolean;
begin
  if bsel = 0 then
    return true;
  end;
  if credits[c] = 0 then
    return false;
  end;
  if closing then
    return bsel = 2 & open[c];
  end;
  if bsel >= 4 & left[F_STATELESS] = 0 then
    return false;
  end;
  if (bsel = 2 & !open[c]) | (bsel != 2 & open[c]) then
    return left[F_FRAMING] > 0;
  end;
  return true;
end;

function any_head(): boolean;
begin
  return exists c: ctx_t do head_action(c) != A_NONE end;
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

function env_enabled(): boolean;
begin
  return (exists e: eng_t do
            decode_enabled(e) | abort_enabled(e)
            | (eng[e].act = E_REJ & !eng[e].outvalid)
            | (eng[e].act = E_FIN & !eng[e].donereq)
            | (eng[e].outvalid & !drainreq)
          end)
         | (!swactive & swq.count > 0) | swactive
         | (exists c: ctx_t do open[c] & credits[c] > 0 end);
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
  end;

  rule "engine ends early"
    eng[e].act = E_DEC & !eng[e].aborted & !eng[e].outvalid & left[F_EARLY] > 0 & !closing
  ==>
  begin
    use(F_EARLY);
    finish(e, true);
  end;

  rule "engine takes the abort"
    abort_enabled(e)
  ==>
  begin
    stall := 0;
    finish(e, eng[e].act = E_DEC);
  end;

  rule "engine rejects"
    eng[e].act = E_REJ & !eng[e].outvalid
  ==>
  begin
    stall := 0;
    eng[e].outvalid := true;
    eng[e].outctx := eng[e].ctx;
    eng[e].act := E_FIN;
  end;

  rule "engine raises done"
    eng[e].act = E_FIN & !eng[e].donereq
  ==>
  begin
    stall := 0;
    eng[e].donereq := true;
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
end;

-- ---------------------------------------------------------------------------
-- Clock rule and closing
-- ---------------------------------------------------------------------------

-- Once closing, the upstream only ends its open packets and no fault or
-- command occurs, so every step uses up work. A clock that changes nothing
-- while no engine, swap, egress or upstream step is possible is a stall, and
-- STALL_LIMIT of them in a row before quiescence is a deadlock.

function quiescent(): boolean;
begin
  return forall c: ctx_t do
      credits[c] = CREDITS & !open[c] & gpackets[c] = 0 & ctxt[c].queue.count = 0
    end
    & forall e: eng_t do
      eng[e].act = E_IDLE & !eng[e].outvalid & !swdone[e]
    end
    & !swactive & swq.count = 0 & !drainreq & !ireg.valid & !xs.valid;
end;

ruleset bc: ctx_t; bsel: beatsel_t; cc: ctx_t; csel: cmdsel_t; pc: ctx_t; pick: boolean; v: eng_t do
  rule "clock"
    beat_allowed(bc, bsel)
    & (csel = 0 | (left[F_COMMAND] > 0 & !closing))
    & (pick = any_head())
    & (!pick | action_engine_ok(pc, head_action(pc), v))
    & (!pick | head_action(pc) != A_NONE)
  ==>
  var progress: boolean;
  begin
    progress := bsel != 0 | csel != 0 | ireg.valid | drainreq
                | (exists e: eng_t do eng[e].donereq | swdone[e] end);
    if xs.valid then
      progress := true;
    end;
    clock(bc, bsel, cc, csel, pc, pick, v);
    if closing & !quiescent() & !progress & !env_enabled() then
      assert stall < STALL_LIMIT "dispatcher stalls before every packet has left";
      stall := stall + 1;
    else
      stall := 0;
    end;
  end;
end;

rule "closing starts"
  !closing
==>
begin
  closing := true;
  stall := 0;
end;

-- ---------------------------------------------------------------------------
-- Start
-- ---------------------------------------------------------------------------

startstate
var n: rank_t;
begin
  undefine ctxt;
  undefine engt;
  undefine ireg;
  undefine last;
  undefine xs;
  undefine eng;
  undefine swq;
  undefine swcur;
  undefine store;
  undefine gengine;
  undefine drainctx;
  for c: ctx_t do
    credits[c] := CREDITS;
    open[c] := false;
    ctxt[c].resident := false;
    ctxt[c].wptr := 0;
    ctxt[c].busy := false;
    ctxt[c].drain := false;
    ctxt[c].discard := false;
    ctxt[c].wipe := false;
    ctxt[c].queue.count := 0;
    dirtyctx[c] := false;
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
    dirtyeng[e] := false;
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
  ireg.valid := false;
  last.valid := false;
  xs.valid := false;
  swq.count := 0;
  swactive := false;
  drainreq := false;
  left[F_FRAMING] := LIMIT_FRAMING;
  left[F_STATELESS] := LIMIT_STATELESS;
  left[F_EARLY] := LIMIT_EARLY;
  left[F_COMMAND] := LIMIT_COMMANDS;
  closing := false;
  stall := 0;
end;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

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
      (ctxt[c].resident & engt[ctxt[c].engine].busy
       & eng[ctxt[c].engine].act != E_IDLE & eng[ctxt[c].engine].act != E_REJ
       & eng[ctxt[c].engine].ctx = c)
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
  return n;
end;

invariant "one packet of a context past assignment"
  forall c: ctx_t do
    past_assignment(c) <= 1
  end;

invariant "every credit is held once"
  forall c: ctx_t do
    credits[c] + ctxt[c].queue.count
    + (ireg.valid & ireg.beat.ctx = c ? 1 : 0) = CREDITS
  end;
