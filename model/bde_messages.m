-- Gardon-BDE messages between queues, engines and the AXI channels

const
  -- 0 is the design; other values select a broken variant (see model.mk)
  BUG: 0;

  NQUEUE: 2;
  NCTX: 2;
  NSLOT: 3;
  NENGINE: 2;
  MAXDESC: 3;
  ROWCAP: 2;
  WOUT: 2;
  ARMAX: 3;
  -- the start without abort only matters to the liveness properties
  PLAINSTART: 1;
  -- a clear before ABORT_DONE would let the abort property hold without the abort finishing
  EARLYCLEAR: 1;

type
  queue_t: 0..NQUEUE-1;
  ctx_t: 0..NCTX-1;
  slot_t: 0..NSLOT-1;
  engine_t: 0..NENGINE-1;
  index_t: 0..MAXDESC-1;
  count_t: 0..MAXDESC;
  code_t: enum {SUCCESS, FAULT, READERR, NESTED, NOTEXEC};
  kind_t: enum {PLAIN, FENCED, NESTEDOP};
  write_t: enum {COMPLETION, BATCHREC};

  row_t: record
    ctx: ctx_t;
    index: index_t;
    kind: kind_t;
    readerr: boolean;
  end;

  queue_s: record
    abort: boolean;
    heads: array [0..1] of ctx_t;
    nheads: 0..2;
    rows: array [0..ROWCAP-1] of row_t;
    nrows: 0..ROWCAP;
    arout: 0..ROWCAP;
  end;

  ctx_s: record
    busy: boolean;
    queue: queue_t;
    count: count_t;
    fetched: count_t;
    bursts: 0..ROWCAP;
    aborted: boolean;
    head: count_t;
    dispatched: count_t;
    completed: count_t;
    fault: boolean;
    skip: boolean;
    retired: count_t;
    outb: count_t;
    pending: boolean;
    sent: boolean;
    bytes: count_t;
    g_inflight: count_t;
    g_fault: boolean;
    g_skip: boolean;
    g_next: count_t;
    g_acked: count_t;
    g_bytes: count_t;
  end;

  slot_s: record
    valid: boolean;
    done: boolean;
    ctx: ctx_t;
    index: index_t;
    code: code_t;
    g_code: code_t;
  end;

  tag_s: record
    valid: boolean;
    slot: slot_t;
    ctx: ctx_t;
  end;

  status_s: record
    valid: boolean;
    slot: slot_t;
    ctx: ctx_t;
    code: code_t;
  end;

  ar_s: record
    queue: queue_t;
    ctx: ctx_t;
    index: index_t;
  end;

  write_s: record
    kind: write_t;
    queue: queue_t;
    ctx: ctx_t;
    index: index_t;
  end;

  claim_s: record
    valid: boolean;
    slot: slot_t;
  end;

  action_t: enum {WAIT, GO, STOP_AT_FENCE, SKIPPED, BADREAD, BADNESTED};

var
  aborts_on: boolean;
  queue: array [queue_t] of queue_s;
  ctx: array [ctx_t] of ctx_s;
  ring: array [slot_t] of slot_s;
  wp: slot_t;
  rp: slot_t;
  engine: array [engine_t] of tag_s;
  status: array [engine_t] of status_s;
  ar: array [0..ARMAX-1] of ar_s;
  nar: 0..ARMAX;
  claim: claim_s;
  wchan: array [0..WOUT-1] of write_s;
  nw: 0..WOUT;

-- helpers

function next_slot(s: slot_t): slot_t;
begin
  if s = NSLOT - 1 then
    return 0;
  end;
  return s + 1;
end;

-- queue 1 holds one row, which is enough to collide with queue 0
function rowcap(q: queue_t): 1..ROWCAP;
begin
  if q = 0 then
    return ROWCAP;
  end;
  return 1;
end;

function free_ctx_exists(): boolean;
begin
  return exists c: ctx_t do !ctx[c].busy end;
end;

function fetch_idle(q: queue_t): boolean;
var c: ctx_t;
begin
  if queue[q].nheads = 0 then
    return true;
  end;
  c := queue[q].heads[queue[q].nheads - 1];
  return ctx[c].fetched = ctx[c].count;
end;

procedure free_slot(s: slot_t);
begin
  undefine ring[s];
  ring[s].valid := false;
end;

procedure free_context(c: ctx_t);
begin
  undefine ctx[c];
  ctx[c].busy := false;
end;

procedure pop_row(q: queue_t; i: 0..ROWCAP-1);
var j: 0..ROWCAP-1;
begin
  j := i;
  while j < ROWCAP - 1 do
    queue[q].rows[j] := queue[q].rows[j + 1];
    j := j + 1;
  end;
  undefine queue[q].rows[ROWCAP - 1];
  queue[q].nrows := queue[q].nrows - 1;
end;

procedure pass_head(c: ctx_t);
var q: queue_t;
begin
  q := ctx[c].queue;
  ctx[c].head := ctx[c].head + 1;
  if ctx[c].head = ctx[c].count then
    if queue[q].nheads = 2 then
      queue[q].heads[0] := queue[q].heads[1];
    end;
    undefine queue[q].heads[queue[q].nheads - 1];
    queue[q].nheads := queue[q].nheads - 1;
  end;
end;

function decide(c: ctx_t; r: row_t): action_t;
begin
  if ctx[c].skip then
    return SKIPPED;
  end;
  if r.readerr then
    return BADREAD;
  end;
  if r.kind = FENCED then
    if ctx[c].dispatched != ctx[c].completed then
      return WAIT;
    end;
    if ctx[c].fault then
      return STOP_AT_FENCE;
    end;
  end;
  if r.kind = NESTEDOP then
    return BADNESTED;
  end;
  return GO;
end;

-- ABORT_DONE as the block computes it
function abort_done(q: queue_t): boolean;
begin
  return queue[q].abort & queue[q].nheads = 0
       & (queue[q].arout = 0 | BUG = 2)
       & (forall c: ctx_t do ctx[c].busy -> ctx[c].queue != q | (BUG = 2 & ctx[c].sent) end);
end;

-- the batch record is due once every descriptor that passed the head is retired
procedure check_pending(c: ctx_t);
begin
  if (ctx[c].head = ctx[c].count | ctx[c].aborted) & ctx[c].retired = ctx[c].head
     & (ctx[c].bursts = 0 | BUG = 4) & !ctx[c].sent then
    ctx[c].pending := true;
  end;
end;

function queue_quiet(q: queue_t): boolean;
begin
  return (forall i: 0..ARMAX-1 do i < nar -> ar[i].queue != q end)
       & (forall i: 0..WOUT-1 do i < nw -> wchan[i].queue != q end)
       & (forall c: ctx_t do ctx[c].busy -> ctx[c].queue != q end)
       & (forall s: slot_t do ring[s].valid -> ctx[ring[s].ctx].queue != q end);
end;

-- software

-- ABORT is a level that software may clear at any time; it is taken at once here
ruleset q: queue_t do
  rule "set abort"
    aborts_on & q = 0 & !queue[q].abort
  ==>
  var c: ctx_t;
  begin
    queue[q].abort := true;
    for i := 0 to 1 do
      if i < queue[q].nheads then
        c := queue[q].heads[i];
        ctx[c].aborted := true;
        check_pending(c);
      end;
    end;
    undefine queue[q].heads;
    queue[q].nheads := 0;
    undefine queue[q].rows;
    queue[q].nrows := 0;
  end;

  rule "clear abort"
    queue[q].abort & (EARLYCLEAR = 1 | abort_done(q))
  ==>
  begin
    queue[q].abort := false;
  end;

end;

-- fetch

ruleset q: queue_t; n: 1..MAXDESC do
  rule "start batch"
    (q = 0 | n = 1) & queue[q].nheads < 2 & fetch_idle(q) & free_ctx_exists()
  ==>
  var c: ctx_t;
  begin
    c := 0;
    while ctx[c].busy do
      c := c + 1;
    end;
    clear ctx[c];
    ctx[c].busy := true;
    ctx[c].queue := q;
    ctx[c].count := n;
    if queue[q].abort then
      ctx[c].aborted := true;
      ctx[c].pending := true;
    else
      queue[q].heads[queue[q].nheads] := c;
      queue[q].nheads := queue[q].nheads + 1;
    end;
  end;
end;

ruleset q: queue_t do
  rule "issue AR"
    !queue[q].abort & !fetch_idle(q) & queue[q].nrows + queue[q].arout < rowcap(q)
  ==>
  var c: ctx_t;
  begin
    c := queue[q].heads[queue[q].nheads - 1];
    ar[nar].queue := q;
    ar[nar].ctx := c;
    ar[nar].index := ctx[c].fetched;
    nar := nar + 1;
    ctx[c].fetched := ctx[c].fetched + 1;
    ctx[c].bursts := ctx[c].bursts + 1;
    queue[q].arout := queue[q].arout + 1;
  end;
end;

ruleset kind: kind_t; err: boolean do
  rule "R beat"
    nar > 0 & !(err & kind != PLAIN) & !(kind = FENCED & ar[0].index = 0)
    & (ar[0].queue = 0 | (kind = PLAIN & !err))
  ==>
  var a: ar_s; q: queue_t; c: ctx_t;
  begin
    a := ar[0];
    for i := 0 to ARMAX - 2 do
      ar[i] := ar[i + 1];
    end;
    undefine ar[ARMAX - 1];
    nar := nar - 1;

    q := a.queue;
    c := a.ctx;
    assert queue[q].arout > 0 "unexpected R beat";
    assert ctx[c].busy "unexpected R beat";
    assert ctx[c].queue = q & ctx[c].bursts > 0 "unexpected R beat";
    if !(BUG = 9 & ctx[c].aborted) then
      queue[q].arout := queue[q].arout - 1;
    end;
    ctx[c].bursts := ctx[c].bursts - 1;
    if ctx[c].aborted then
      check_pending(c);
    else
      assert queue[q].nrows < rowcap(q) "unexpected R beat";
      queue[q].rows[queue[q].nrows].ctx := c;
      queue[q].rows[queue[q].nrows].index := a.index;
      queue[q].rows[queue[q].nrows].kind := kind;
      queue[q].rows[queue[q].nrows].readerr := err;
      queue[q].nrows := queue[q].nrows + 1;
    end;
  end;
end;

-- dispatch head

-- the row that the head takes: the oldest, except in variant 6
function head_row(q: queue_t): 0..ROWCAP-1;
var r: row_t;
begin
  r := queue[q].rows[0];
  if BUG = 6 & queue[q].nrows > 1 & decide(r.ctx, r) = WAIT then
    if queue[q].rows[1].ctx = r.ctx then
      return 1;
    end;
  end;
  return 0;
end;

function head_action(q: queue_t): action_t;
var r: row_t;
begin
  r := queue[q].rows[head_row(q)];
  return decide(r.ctx, r);
end;

ruleset q: queue_t; e: engine_t do
  rule "dispatch head"
    queue[q].nrows > 0 & !ring[wp].valid
    & head_action(q) != WAIT
    & (head_action(q) = GO -> !engine[e].valid)
    & (head_action(q) != GO -> e = 0)
  ==>
  var r: row_t; c: ctx_t; i: 0..ROWCAP-1; act: action_t;
  begin
    i := head_row(q);
    r := queue[q].rows[i];
    c := r.ctx;
    act := decide(c, r);

    if r.kind = FENCED & !r.readerr & ctx[c].g_fault then
      ctx[c].g_skip := true;
    end;

    ring[wp].valid := true;
    ring[wp].ctx := c;
    ring[wp].index := r.index;
    if act = GO then
      if r.kind = FENCED then
        assert ctx[c].g_inflight = 0 & !ctx[c].g_fault "fence";
      end;
      assert !ctx[c].g_skip "fence";
      ring[wp].done := false;
      engine[e].valid := true;
      engine[e].slot := wp;
      engine[e].ctx := c;
      ctx[c].dispatched := ctx[c].dispatched + 1;
      ctx[c].g_inflight := ctx[c].g_inflight + 1;
    else
      ring[wp].done := true;
      switch act
        case SKIPPED:
          ring[wp].code := NOTEXEC;
        case STOP_AT_FENCE:
          ring[wp].code := NOTEXEC;
          ctx[c].skip := true;
        case BADREAD:
          ring[wp].code := READERR;
          if BUG != 1 then
            ctx[c].fault := true;
          end;
          ctx[c].g_fault := true;
        case BADNESTED:
          ring[wp].code := NESTED;
          ctx[c].fault := true;
          ctx[c].g_fault := true;
      end;
      ring[wp].g_code := ring[wp].code;
    end;

    wp := next_slot(wp);
    pop_row(q, i);
    pass_head(c);
  end;
end;

invariant "abort done with no burst outstanding"
  forall q: queue_t do abort_done(q) -> queue_quiet(q) end;

-- engines

ruleset e: engine_t; fault: boolean do
  rule "engine returns status"
    engine[e].valid & !status[e].valid & (!fault | ctx[engine[e].ctx].queue = 0)
  ==>
  var s: slot_t; c: ctx_t;
  begin
    s := engine[e].slot;
    c := engine[e].ctx;
    status[e].valid := true;
    status[e].slot := s;
    status[e].ctx := c;
    if fault then
      status[e].code := FAULT;
      ctx[c].g_fault := true;
    else
      status[e].code := SUCCESS;
      ctx[c].g_bytes := ctx[c].g_bytes + 1;
    end;
    ctx[c].g_inflight := ctx[c].g_inflight - 1;
    if ring[s].valid then
      ring[s].g_code := status[e].code;
    end;
    undefine engine[e];
    engine[e].valid := false;
  end;
end;

ruleset e: engine_t do
  rule "status receipt"
    status[e].valid
  ==>
  var s: slot_t; c: ctx_t;
  begin
    s := status[e].slot;
    c := status[e].ctx;
    assert ring[s].valid "unexpected status";
    assert !ring[s].done & ring[s].ctx = c "unexpected status";
    ring[s].done := true;
    ring[s].code := status[e].code;
    if status[e].code = SUCCESS | BUG != 5 then
      ctx[c].completed := ctx[c].completed + 1;
    end;
    if status[e].code = FAULT then
      ctx[c].fault := true;
    end;
    undefine status[e];
    status[e].valid := false;
  end;
end;

-- writer

rule "retire"
  ring[rp].valid & ring[rp].done & !claim.valid
==>
var c: ctx_t;
begin
  c := ring[rp].ctx;
  claim.valid := true;
  claim.slot := rp;
  ctx[c].retired := ctx[c].retired + 1;
  if BUG != 3 then
    ctx[c].outb := ctx[c].outb + 1;
  end;
  check_pending(c);
  if BUG = 7 then
    ring[rp].valid := false;
  end;
  rp := next_slot(rp);
end;

-- the gather read frees the slot; the record goes out with it
rule "write record"
  claim.valid & nw < WOUT
==>
var s: slot_t; c: ctx_t;
begin
  s := claim.slot;
  c := ring[s].ctx;
  assert ring[s].code = ring[s].g_code "record status";
  assert ring[s].index = ctx[c].g_next "record order";
  ctx[c].g_next := ctx[c].g_next + 1;
  if BUG = 3 then
    ctx[c].outb := ctx[c].outb + 1;
  end;
  if ring[s].code = SUCCESS | (BUG = 8 & ring[s].code = FAULT) then
    ctx[c].bytes := ctx[c].bytes + 1;
  end;
  wchan[nw].kind := COMPLETION;
  wchan[nw].queue := ctx[c].queue;
  wchan[nw].ctx := c;
  wchan[nw].index := ring[s].index;
  nw := nw + 1;
  free_slot(s);
  undefine claim;
  claim.valid := false;
end;

ruleset c: ctx_t do
  rule "write batch record"
    ctx[c].busy & ctx[c].pending & ctx[c].outb = 0 & nw < WOUT
  ==>
  begin
    assert ctx[c].g_acked = ctx[c].head "batch record after its records' B";
    assert ctx[c].bytes = ctx[c].g_bytes "bytes moved";
    ctx[c].pending := false;
    ctx[c].sent := true;
    wchan[nw].kind := BATCHREC;
    wchan[nw].queue := ctx[c].queue;
    wchan[nw].ctx := c;
    nw := nw + 1;
  end;
end;

rule "B response"
  nw > 0
==>
var w: write_s; i: 0..WOUT;
begin
  w := wchan[0];
  i := 0;
  while i < WOUT - 1 do
    wchan[i] := wchan[i + 1];
    i := i + 1;
  end;
  undefine wchan[WOUT - 1];
  nw := nw - 1;

  assert ctx[w.ctx].busy "unexpected B";
  if w.kind = COMPLETION then
    ctx[w.ctx].outb := ctx[w.ctx].outb - 1;
    ctx[w.ctx].g_acked := ctx[w.ctx].g_acked + 1;
  else
    free_context(w.ctx);
  end;
end;

-- start

procedure reset();
begin
  for q: queue_t do
    undefine queue[q];
    queue[q].abort := false;
    queue[q].nheads := 0;
    queue[q].nrows := 0;
    queue[q].arout := 0;
  end;
  for c: ctx_t do
    free_context(c);
  end;
  for s: slot_t do
    free_slot(s);
  end;
  wp := 0;
  rp := 0;
  for e: engine_t do
    undefine engine[e];
    engine[e].valid := false;
    undefine status[e];
    status[e].valid := false;
  end;
  undefine ar;
  nar := 0;
  undefine claim;
  claim.valid := false;
  undefine wchan;
  nw := 0;
end;

startstate "without abort"
begin
  reset();
  aborts_on := PLAINSTART = 0;
end;

startstate "with abort"
begin
  reset();
  aborts_on := true;
end;

-- properties

function owners(s: slot_t): 0..8;
var n: 0..8;
begin
  n := 0;
  for e: engine_t do
    if engine[e].valid & engine[e].slot = s then n := n + 1; end;
    if status[e].valid & status[e].slot = s then n := n + 1; end;
  end;
  if claim.valid & claim.slot = s then
    n := n + 1;
  elsif ring[s].valid & ring[s].done then
    n := n + 1;
  end;
  return n;
end;

invariant "ownership"
  forall s: slot_t do
    (ring[s].valid -> owners(s) = 1) & (!ring[s].valid -> owners(s) = 0)
    & (ring[s].valid & !ring[s].done -> !(claim.valid & claim.slot = s))
  end;

-- every batch in flight can complete, and an abort can finish
liveness "context 0 can finish" !ctx[0].busy;
liveness "context 1 can finish" !ctx[1].busy;
liveness "abort can finish" queue[0].abort -> abort_done(0);
