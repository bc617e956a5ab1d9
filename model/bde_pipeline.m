-- Gardon-BDE dispatch, gather and writer pipeline, one rule per core_clk cycle

const
  -- 0 is the design; other values select a broken variant (see model.mk)
  BUG: 0;

  NQUEUE: 2;
  NCTX: 2;
  NSLOT: 3;
  NENGINE: 2;
  MAXDESC: 3;
  NSCRIPT: 4;
  RXDEPTH: 2;
  WOUT: 2;
  RELEASE: 7;
  FENCE: 7;
  -- the bound checks only add ghost state to the liveness run
  WINDOWS: 1;
  ABORTS: 1;
  -- the start without abort only matters to the liveness properties
  PLAINSTART: 1;

type
  queue_t: 0..NQUEUE-1;
  ctx_t: 0..NCTX-1;
  slot_t: 0..NSLOT-1;
  engine_t: 0..NENGINE-1;
  index_t: 0..MAXDESC-1;
  count_t: 0..MAXDESC;
  rxcount_t: 0..RXDEPTH;
  code_t: enum {SUCCESS, FAULT, READERR, NOTEXEC, STALE};
  kind_t: enum {PLAIN, FENCED, BADROW};
  write_t: enum {COMPLETION, BATCHREC};
  action_t: enum {IDLE, WAIT, GO, STOP_AT_FENCE, SKIPPED, BADREAD};
  script_t: 0..NSCRIPT-1;

  queue_s: record
    abort: boolean;
    heads: array [0..1] of ctx_t;
    nheads: 0..2;
  end;

  ctx_s: record
    busy: boolean;
    queue: queue_t;
    count: count_t;
    script: script_t;
    aborted: boolean;
    head: count_t;
    dispatched: count_t;
    completed: count_t;
    fault: boolean;
    skip: boolean;
    retired: count_t;
    outb: count_t;
    pending: boolean;
    bytes: count_t;
    g_inflight: count_t;
    g_open: count_t;
    g_fault: boolean;
    g_skip: boolean;
    g_next: count_t;
    g_acked: count_t;
    g_bytes: count_t;
  end;

  slot_s: record
    valid: boolean;
    done: boolean;
    nodispatch: boolean;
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

  stage_s: record
    valid: boolean;
    engine: engine_t;
    slot: slot_t;
    ctx: ctx_t;
  end;

  status_s: record
    valid: boolean;
    slot: slot_t;
    ctx: ctx_t;
    code: code_t;
  end;

  rx_s: record
    slot: slot_t;
    ctx: ctx_t;
    code: code_t;
    fresh: boolean;
  end;

  read_s: record
    valid: boolean;
    slot: slot_t;
    data: code_t;
  end;

  out_s: record
    valid: boolean;
    kind: write_t;
    ctx: ctx_t;
    index: index_t;
  end;

  write_s: record
    kind: write_t;
    ctx: ctx_t;
    queue: queue_t;
  end;

  release_s: record
    active: boolean;
    slot: slot_t;
    time: 0..RELEASE;
  end;

  fence_s: record
    active: boolean;
    ctx: ctx_t;
    index: index_t;
    time: 0..FENCE;
  end;

  state_s: record
    aborts_on: boolean;
    readcycle: boolean;
    queue: array [queue_t] of queue_s;
    ctx: array [ctx_t] of ctx_s;
    ring: array [slot_t] of slot_s;
    gather: array [slot_t] of code_t;
    wp: slot_t;
    rp: slot_t;
    arrayread: stage_s;
    link: array [engine_t] of tag_s;
    engine: array [engine_t] of tag_s;
    status: array [engine_t] of status_s;
    ready: array [engine_t] of boolean;
    rx: array [engine_t] of array [0..RXDEPTH-1] of rx_s;
    nrx: array [engine_t] of rxcount_t;
    gatherread: read_s;
    rec: out_s;
    aw: out_s;
    bq: array [0..WOUT-1] of write_s;
    nbq: 0..WOUT;
    mem: array [0..WOUT-1] of write_s;
    nmem: 0..WOUT;
    bin: boolean;
    release: release_s;
    fence: fence_s;
  end;

var
  st: state_s;

-- helpers

function next_slot(s: slot_t): slot_t;
begin
  if s = NSLOT - 1 then
    return 0;
  end;
  return s + 1;
end;

-- batch scripts: 0 is one plain descriptor; 1 to 3 have three
function script_count(t: script_t): count_t;
begin
  if t = 0 then
    return 1;
  end;
  return 3;
end;

function script_kind(t: script_t; i: index_t): kind_t;
begin
  switch t
    case 1:
      if i = 2 then return FENCED; end;
    case 2:
      if i = 1 then return FENCED; end;
    case 3:
      if i = 0 then return BADROW; end;
      if i = 1 then return FENCED; end;
  end;
  return PLAIN;
end;

-- the next descriptor of a queue at the dispatch head, from the state before the edge
function head_action(q: queue_t): action_t;
var c: ctx_t; k: kind_t;
begin
  if st.queue[q].nheads = 0 then
    return IDLE;
  end;
  c := st.queue[q].heads[0];
  k := script_kind(st.ctx[c].script, st.ctx[c].head);
  if st.ctx[c].skip then
    return SKIPPED;
  end;
  if k = BADROW then
    return BADREAD;
  end;
  if k = FENCED then
    if st.ctx[c].dispatched != st.ctx[c].completed then
      return WAIT;
    end;
    if st.ctx[c].fault then
      return STOP_AT_FENCE;
    end;
  end;
  return GO;
end;

function link_free(e: engine_t): boolean;
begin
  return !st.link[e].valid & !(st.arrayread.valid & st.arrayread.engine = e);
end;

function can_pass(q: queue_t): boolean;
var a: action_t;
begin
  a := head_action(q);
  if a = IDLE | a = WAIT then
    return false;
  end;
  if BUG = 9 & a != GO then
    return !st.rec.valid & !st.gatherread.valid;
  end;
  if st.ring[st.wp].valid then
    return false;
  end;
  if a = GO then
    return st.readcycle & exists e: engine_t do link_free(e) end;
  end;
  return true;
end;

function has_work(): boolean;
begin
  return exists q: queue_t do head_action(q) != IDLE & head_action(q) != WAIT end;
end;

function queue_quiet(o: state_s; q: queue_t): boolean;
begin
  return (forall i: 0..WOUT-1 do i < o.nmem -> o.mem[i].queue != q end)
       & (forall i: 0..WOUT-1 do i < o.nbq -> o.bq[i].queue != q end)
       & (o.aw.valid -> o.ctx[o.aw.ctx].queue != q)
       & (forall c: ctx_t do o.ctx[c].busy -> o.ctx[c].queue != q end)
       & (forall s: slot_t do o.ring[s].valid -> o.ctx[o.ring[s].ctx].queue != q end);
end;

-- ABORT_DONE as the block computes it
function abort_done(x: state_s; q: queue_t): boolean;
begin
  return x.queue[q].abort
       & (forall c: ctx_t do x.ctx[c].busy -> x.ctx[c].queue != q end);
end;

procedure free_slot(var x: state_s; s: slot_t);
begin
  undefine x.ring[s];
  x.ring[s].valid := false;
  x.gather[s] := STALE;
end;

procedure free_context(var x: state_s; c: ctx_t);
begin
  undefine x.ctx[c];
  x.ctx[c].busy := false;
end;

procedure pass_head(var x: state_s; c: ctx_t);
var q: queue_t;
begin
  q := x.ctx[c].queue;
  x.ctx[c].head := x.ctx[c].head + 1;
  if x.ctx[c].head = x.ctx[c].count then
    if x.queue[q].nheads = 2 then
      x.queue[q].heads[0] := x.queue[q].heads[1];
    end;
    undefine x.queue[q].heads[x.queue[q].nheads - 1];
    x.queue[q].nheads := x.queue[q].nheads - 1;
  end;
end;

-- software and fetch, between clock edges

ruleset q: queue_t; t: script_t do
  rule "start batch"
    (q = 0 | t = 0) & st.queue[q].nheads < 2
    & exists c: ctx_t do !st.ctx[c].busy end
  ==>
  var c: ctx_t;
  begin
    c := 0;
    while st.ctx[c].busy do
      c := c + 1;
    end;
    clear st.ctx[c];
    st.ctx[c].busy := true;
    st.ctx[c].queue := q;
    st.ctx[c].count := script_count(t);
    st.ctx[c].script := t;
    if st.queue[q].abort then
      st.ctx[c].aborted := true;
      st.ctx[c].pending := true;
    else
      st.queue[q].heads[st.queue[q].nheads] := c;
      st.queue[q].nheads := st.queue[q].nheads + 1;
    end;
  end;
end;

-- ABORT is a level that software may clear at any time
rule "set abort"
  st.aborts_on & !st.queue[0].abort
==>
begin
  st.queue[0].abort := true;
end;

rule "clear abort"
  st.queue[0].abort
==>
begin
  st.queue[0].abort := false;
end;

-- engines, between clock edges

ruleset e: engine_t; fault: boolean do
  rule "engine returns status"
    st.engine[e].valid & !st.status[e].valid
    & (!fault | st.ctx[st.engine[e].ctx].queue = 0)
  ==>
  var s: slot_t; c: ctx_t;
  begin
    s := st.engine[e].slot;
    c := st.engine[e].ctx;
    st.status[e].valid := true;
    st.status[e].slot := s;
    st.status[e].ctx := c;
    if fault then
      st.status[e].code := FAULT;
      st.ctx[c].g_fault := true;
    else
      st.status[e].code := SUCCESS;
      st.ctx[c].g_bytes := st.ctx[c].g_bytes + 1;
    end;
    st.ctx[c].g_inflight := st.ctx[c].g_inflight - 1;
    st.ring[s].g_code := st.status[e].code;
    undefine st.engine[e];
    st.engine[e].valid := false;
  end;
end;

-- one core_clk cycle

ruleset pick: queue_t; ready0: boolean; ready1: boolean; waccept: boolean; bvalid: boolean do
  rule "clock"
    (bvalid -> st.nmem > 0)
    & (waccept -> st.aw.valid)
    & (ready0 -> st.link[0].valid)
    & (ready1 -> st.link[1].valid)
    & (pick = 1 -> (can_pass(0) & can_pass(1)))
  ==>
  var
    o: state_s;
    dready: array [engine_t] of boolean;
    accepted: boolean;
    outfree: boolean;
    credit: boolean;
    recmoves: boolean;
    readmoves: boolean;
    c: ctx_t;
    s: slot_t;
    q: queue_t;
    e: engine_t;
    code: code_t;
    found: boolean;
    chosen: boolean;
    pe: engine_t;
    pi: 0..RXDEPTH-1;
    newrx: array [0..RXDEPTH-1] of rx_s;
    n: rxcount_t;
    incs: array [ctx_t] of 0..4;
    act: action_t;
    passes: boolean;
    work: boolean;
    kind: kind_t;
    abandon: boolean;
    handshake: boolean;
    fenced: boolean;
    fencestart: boolean;
    waiting: array [queue_t] of boolean;
    fencectx: ctx_t;
    started: boolean;
  begin
    o := st;
    if can_pass(pick) then
      q := pick;
    else
      q := 1 - pick;
    end;
    passes := can_pass(q);
    if passes then
      act := head_action(q);
    end;
    work := has_work();
    for k: queue_t do
      waiting[k] := head_action(k) = WAIT;
    end;
    dready[0] := ready0;
    dready[1] := ready1;
    started := false;

    -- gather write choice: the entry for the retire pointer goes first
    found := false;
    if BUG != 1 then
      for k: engine_t do
        for i := 0 to RXDEPTH - 1 do
          if !found & i < o.nrx[k] then
            if o.rx[k][i].slot = o.rp then
              found := true;
              pe := k;
              pi := i;
            end;
          end;
        end;
      end;
    end;
    for k: engine_t do
      for i := 0 to RXDEPTH - 1 do
        if !found & i < o.nrx[k] then
          found := true;
          pe := k;
          pi := i;
        end;
      end;
    end;

    -- B responses: registered, then popped from the B FIFO
    if o.bin then
      assert o.nbq > 0 "unexpected B";
      c := o.bq[0].ctx;
      if o.bq[0].kind = COMPLETION then
        st.ctx[c].outb := st.ctx[c].outb - 1;
      elsif BUG != 8 then
        free_context(st, c);
      end;
      for i := 0 to WOUT - 2 do
        st.bq[i] := st.bq[i + 1];
      end;
      undefine st.bq[WOUT - 1];
      st.nbq := st.nbq - 1;
    end;
    st.bin := false;
    if bvalid then
      c := o.mem[0].ctx;
      if o.mem[0].kind = COMPLETION then
        st.ctx[c].g_acked := st.ctx[c].g_acked + 1;
      end;
      for i := 0 to WOUT - 2 do
        st.mem[i] := st.mem[i + 1];
      end;
      undefine st.mem[WOUT - 1];
      st.nmem := st.nmem - 1;
      st.bin := true;
    end;

    -- AW/W handshake
    accepted := o.aw.valid & waccept;
    if accepted then
      c := o.aw.ctx;
      st.bq[st.nbq].kind := o.aw.kind;
      st.bq[st.nbq].ctx := c;
      st.bq[st.nbq].queue := o.ctx[c].queue;
      st.nbq := st.nbq + 1;
      st.mem[st.nmem] := st.bq[st.nbq - 1];
      st.nmem := st.nmem + 1;
      if o.aw.kind = COMPLETION & BUG = 6 then
        st.ctx[c].outb := st.ctx[c].outb + 1;
      end;
      if o.aw.kind = BATCHREC & BUG = 8 then
        free_context(st, c);
      end;
      undefine st.aw;
      st.aw.valid := false;
    end;

    -- AW/W load: a completion record first, a batch record only in a free cycle
    outfree := !o.aw.valid | waccept;
    credit := o.nbq + (accepted ? 1 : 0) < WOUT;
    recmoves := false;
    if outfree & credit then
      if o.rec.valid then
        c := o.rec.ctx;
        assert o.rec.index = o.ctx[c].g_next "record order";
        st.ctx[c].g_next := st.ctx[c].g_next + 1;
        st.aw := o.rec;
        undefine st.rec;
        st.rec.valid := false;
        recmoves := true;
      else
        chosen := false;
        for k: ctx_t do
          if !chosen & o.ctx[k].busy & o.ctx[k].pending & o.ctx[k].outb = 0 then
            chosen := true;
            assert o.ctx[k].g_acked = o.ctx[k].head "batch record after its records' B";
            assert o.ctx[k].bytes = o.ctx[k].g_bytes "bytes moved";
            st.ctx[k].pending := false;
            st.aw.valid := true;
            st.aw.kind := BATCHREC;
            st.aw.ctx := k;
          end;
        end;
      end;
    end;

    -- gather data: the record is built and the slot is free
    readmoves := false;
    if o.gatherread.valid & (!o.rec.valid | recmoves) then
      s := o.gatherread.slot;
      c := o.ring[s].ctx;
      if o.ring[s].nodispatch then
        code := o.ring[s].code;
      else
        code := o.gatherread.data;
      end;
      assert code = o.ring[s].g_code "record status";
      if code = SUCCESS then
        st.ctx[c].bytes := st.ctx[c].bytes + 1;
      end;
      st.rec.valid := true;
      st.rec.kind := COMPLETION;
      st.rec.ctx := c;
      st.rec.index := o.ring[s].index;
      if BUG != 7 then
        free_slot(st, s);
      end;
      undefine st.gatherread;
      st.gatherread.valid := false;
      readmoves := true;
    end;

    -- retire: gather read of the slot at the retire pointer
    s := o.rp;
    if o.ring[s].valid
       & (o.ring[s].done | (BUG = 2 & found & o.rx[pe][pi].slot = s))
       & (!o.gatherread.valid | readmoves) then
      c := o.ring[s].ctx;
      st.gatherread.valid := true;
      st.gatherread.slot := s;
      st.gatherread.data := o.gather[s];
      st.rp := next_slot(o.rp);
      st.ctx[c].retired := st.ctx[c].retired + 1;
      if BUG != 6 then
        st.ctx[c].outb := st.ctx[c].outb + 1;
      end;
      if st.ctx[c].retired = o.ctx[c].count | (o.ctx[c].aborted & st.ctx[c].retired = o.ctx[c].head) then
        st.ctx[c].pending := true;
      end;
      if BUG = 7 then
        free_slot(st, s);
      end;
    end;

    -- status receive buffers: count new entries, pick the gather write
    for k: ctx_t do
      incs[k] := 0;
    end;
    for k: engine_t do
      for i := 0 to RXDEPTH - 1 do
        if i < o.nrx[k] then
          if o.rx[k][i].fresh then
            incs[o.rx[k][i].ctx] := incs[o.rx[k][i].ctx] + 1;
            if o.rx[k][i].code = FAULT & BUG != 4 then
              st.ctx[o.rx[k][i].ctx].fault := true;
            end;
          end;
        end;
      end;
    end;
    for k: ctx_t do
      if incs[k] > 0 then
        if BUG = 3 then
          st.ctx[k].completed := st.ctx[k].completed + 1;
        else
          st.ctx[k].completed := st.ctx[k].completed + incs[k];
        end;
      end;
    end;

    if found then
      s := o.rx[pe][pi].slot;
      assert o.ring[s].valid & !o.ring[s].done & o.ring[s].ctx = o.rx[pe][pi].ctx "unexpected status";
      st.gather[s] := o.rx[pe][pi].code;
      st.ring[s].done := true;
      if BUG = 4 & o.rx[pe][pi].code = FAULT then
        st.ctx[o.rx[pe][pi].ctx].fault := true;
      end;
    end;

    -- receive buffers and status handshakes
    for k: engine_t do
      undefine newrx;
      n := 0;
      for i := 0 to RXDEPTH - 1 do
        if i < o.nrx[k] & !(found & pe = k & pi = i) then
          newrx[n] := o.rx[k][i];
          newrx[n].fresh := false;
          n := n + 1;
        end;
      end;
      if o.status[k].valid & o.ready[k] then
        assert n < RXDEPTH "status link overrun";
        newrx[n].slot := o.status[k].slot;
        newrx[n].ctx := o.status[k].ctx;
        newrx[n].code := o.status[k].code;
        newrx[n].fresh := true;
        n := n + 1;
        st.ctx[o.status[k].ctx].g_open := st.ctx[o.status[k].ctx].g_open - 1;
        if WINDOWS = 1 & !o.release.active & !started & o.status[k].slot = o.rp
           & (forall t: slot_t do o.ring[t].valid end) then
          started := true;
          st.release.active := true;
          st.release.slot := o.rp;
          st.release.time := 0;
        end;
        undefine st.status[k];
        st.status[k].valid := false;
      end;
      st.rx[k] := newrx;
      st.nrx[k] := n;
      st.ready[k] := n < RXDEPTH;
    end;

    -- dispatch link handshakes
    handshake := false;
    fenced := false;
    for k: engine_t do
      if o.link[k].valid & dready[k] & !o.engine[k].valid then
        st.engine[k] := o.link[k];
        undefine st.link[k];
        st.link[k].valid := false;
        if BUG = 5 then
          st.ctx[o.link[k].ctx].dispatched := st.ctx[o.link[k].ctx].dispatched + 1;
        end;
        if o.release.active & o.link[k].slot = o.release.slot then
          handshake := true;
        end;
        if o.fence.active & o.link[k].ctx = o.fence.ctx & o.ring[o.link[k].slot].index = o.fence.index then
          fenced := true;
        end;
      end;
    end;

    -- array read data: load the link register
    if o.arrayread.valid then
      e := o.arrayread.engine;
      assert !o.link[e].valid "link loaded while full";
      st.link[e].valid := true;
      st.link[e].slot := o.arrayread.slot;
      st.link[e].ctx := o.arrayread.ctx;
      undefine st.arrayread;
      st.arrayread.valid := false;
    end;

    -- dispatch head: at most one descriptor takes a slot
    if passes & BUG = 9 & act != GO then
      c := o.queue[q].heads[0];
      st.rec.valid := true;
      st.rec.kind := COMPLETION;
      st.rec.ctx := c;
      st.rec.index := o.ctx[c].head;
      st.ctx[c].retired := st.ctx[c].retired + 1;
      st.ctx[c].outb := st.ctx[c].outb + 1;
      if st.ctx[c].retired = o.ctx[c].count then
        st.ctx[c].pending := true;
      end;
      if act = STOP_AT_FENCE then
        st.ctx[c].skip := true;
      end;
      if act = BADREAD then
        st.ctx[c].fault := true;
        st.ctx[c].g_fault := true;
      end;
      pass_head(st, c);
    elsif passes then
      s := o.wp;
      st.wp := next_slot(s);
      c := o.queue[q].heads[0];
      kind := script_kind(o.ctx[c].script, o.ctx[c].head);
      st.ring[s].valid := true;
      st.ring[s].ctx := c;
      st.ring[s].index := o.ctx[c].head;
      if kind = FENCED & o.ctx[c].g_fault then
        st.ctx[c].g_skip := true;
      end;
      if act = GO then
        if kind = FENCED then
          assert o.ctx[c].g_inflight = 0 & !o.ctx[c].g_fault "fence";
        end;
        assert !st.ctx[c].g_skip "fence";
        st.ring[s].done := false;
        st.ring[s].nodispatch := false;
        e := 0;
        while !(!o.link[e].valid & !(o.arrayread.valid & o.arrayread.engine = e)) do
          e := e + 1;
        end;
        st.arrayread.valid := true;
        st.arrayread.engine := e;
        st.arrayread.slot := s;
        st.arrayread.ctx := c;
        if BUG != 5 then
          st.ctx[c].dispatched := st.ctx[c].dispatched + 1;
        end;
        st.ctx[c].g_inflight := st.ctx[c].g_inflight + 1;
        st.ctx[c].g_open := st.ctx[c].g_open + 1;
      else
        st.ring[s].done := true;
        st.ring[s].nodispatch := true;
        switch act
          case SKIPPED:
            st.ring[s].code := NOTEXEC;
          case STOP_AT_FENCE:
            st.ring[s].code := NOTEXEC;
            st.ctx[c].skip := true;
          case BADREAD:
            st.ring[s].code := READERR;
            st.ctx[c].fault := true;
            st.ctx[c].g_fault := true;
        end;
        st.ring[s].g_code := st.ring[s].code;
        if o.release.active & s = o.release.slot then
          handshake := true;
        end;
        if o.fence.active & c = o.fence.ctx & o.ctx[c].head = o.fence.index then
          fenced := true;
        end;
      end;
      pass_head(st, c);
    end;

    -- abort taken: the batches still at the head pass no further descriptor
    for k: queue_t do
      if o.queue[k].abort then
        for i := 0 to 1 do
          if i < st.queue[k].nheads then
            c := st.queue[k].heads[i];
            st.ctx[c].aborted := true;
            if st.ctx[c].retired = st.ctx[c].head then
              st.ctx[c].pending := true;
            end;
          end;
        end;
        undefine st.queue[k].heads;
        st.queue[k].nheads := 0;
      end;
    end;

    st.readcycle := !o.readcycle;

    -- release bounds, counted only while the engines and the write channel accept at once
    abandon := (exists k: engine_t do o.link[k].valid & !(dready[k] & !o.engine[k].valid) end)
             | (o.aw.valid & !waccept)
             | (o.rec.valid & !credit);
    if o.release.active then
      abandon := abandon | (!o.ring[o.wp].valid & !work);
      if abandon then
        undefine st.release;
        st.release.active := false;
      elsif handshake then
        assert o.release.time < RELEASE "release";
        undefine st.release;
        st.release.active := false;
      else
        assert o.release.time + 1 < RELEASE "release";
        st.release.time := o.release.time + 1;
      end;
    end;

    -- fence release: the slot that the fenced descriptor takes must already have its status
    fencestart := false;
    for k: engine_t do
      if o.status[k].valid & o.ready[k] & !fencestart then
        fencectx := o.status[k].ctx;
        q := o.ctx[fencectx].queue;
        if !o.fence.active & st.ctx[fencectx].g_open = 0 & o.queue[q].nheads > 0 & !o.queue[q].abort then
          if o.queue[q].heads[0] = fencectx
             & script_kind(o.ctx[fencectx].script, o.ctx[fencectx].head) = FENCED
             & waiting[q] then
            fencestart := true;
          end;
        end;
      end;
    end;
    if fencestart & WINDOWS = 1 then
      st.fence.active := true;
      st.fence.ctx := fencectx;
      st.fence.index := o.ctx[fencectx].head;
      st.fence.time := 0;
    elsif o.fence.active then
      abandon := abandon
               | (o.ring[o.wp].valid & !o.ring[o.wp].done
                  & !(exists k: engine_t do exists i: 0..RXDEPTH-1 do
                        i < o.nrx[k] & o.rx[k][i].slot = o.wp end end))
               | o.queue[o.ctx[o.fence.ctx].queue].abort
               | o.ctx[o.fence.ctx].aborted;
      if abandon then
        undefine st.fence;
        st.fence.active := false;
      elsif fenced then
        assert o.fence.time < FENCE "fence release";
        undefine st.fence;
        st.fence.active := false;
      else
        assert o.fence.time + 1 < FENCE "fence release";
        st.fence.time := o.fence.time + 1;
      end;
    end;
  end;
end;

-- start

procedure reset(var x: state_s);
begin
  undefine x;
  x.readcycle := false;
  for q: queue_t do
    x.queue[q].abort := false;
    x.queue[q].nheads := 0;
  end;
  for c: ctx_t do
    free_context(x, c);
  end;
  for s: slot_t do
    free_slot(x, s);
  end;
  x.wp := 0;
  x.rp := 0;
  x.arrayread.valid := false;
  for e: engine_t do
    x.link[e].valid := false;
    x.engine[e].valid := false;
    x.status[e].valid := false;
    x.ready[e] := true;
    x.nrx[e] := 0;
  end;
  x.gatherread.valid := false;
  x.rec.valid := false;
  x.aw.valid := false;
  x.nbq := 0;
  x.nmem := 0;
  x.bin := false;
  x.release.active := false;
  x.fence.active := false;
end;

startstate "without abort"
begin
  reset(st);
  st.aborts_on := PLAINSTART = 0;
end;

startstate "with abort"
begin
  reset(st);
  st.aborts_on := ABORTS = 1;
end;

-- properties

function owners(s: slot_t): 0..12;
var n: 0..12;
begin
  n := 0;
  if st.arrayread.valid & st.arrayread.slot = s then n := n + 1; end;
  for e: engine_t do
    if st.link[e].valid & st.link[e].slot = s then n := n + 1; end;
    if st.engine[e].valid & st.engine[e].slot = s then n := n + 1; end;
    if st.status[e].valid & st.status[e].slot = s then n := n + 1; end;
    for i := 0 to RXDEPTH - 1 do
      if i < st.nrx[e] then
        if st.rx[e][i].slot = s then n := n + 1; end;
      end;
    end;
  end;
  if st.gatherread.valid & st.gatherread.slot = s then
    n := n + 1;
  elsif st.ring[s].valid & st.ring[s].done then
    n := n + 1;
  end;
  return n;
end;

invariant "abort done with no burst outstanding"
  forall q: queue_t do abort_done(st, q) -> queue_quiet(st, q) end;

invariant "ownership"
  forall s: slot_t do
    (st.ring[s].valid -> owners(s) = 1) & (!st.ring[s].valid -> owners(s) = 0)
    & (st.ring[s].valid & !st.ring[s].done -> !(st.gatherread.valid & st.gatherread.slot = s))
  end;

-- every batch in flight can complete, and an abort can finish
liveness "context 0 can finish" !st.ctx[0].busy;
liveness "context 1 can finish" !st.ctx[1].busy;
liveness "abort can finish" st.queue[0].abort -> abort_done(st, 0);
