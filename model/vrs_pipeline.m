-- ============================================================================
-- vrs_pipeline.m
-- Partition scoreboard pipeline, one tile, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and options
-- ----------------------------------------------------------------------------

const
  SLOTS       : 2;       -- slots of the tile
  MASKS       : 4;       -- 2 ^ SLOTS coarse tile masks
  ORDERS      : 5;       -- order index space, ORDERS-1 outstanding
  COUNT_TOP   : 2;       -- a lookup is retried at this count
  FIFO_DEPTH  : 2;
  HOLD_LIMIT  : 2;
  EXP_DEPTH   : 1;       -- expander queue
  ROP_DEPTH   : 2;       -- fragments in the ROP awaiting retire
  DRAIN_CHECK : false;   -- prove the drain property (slow, small sizes only)
  DEEP_COVERS : true;    -- retry covers, reachable from ORDERS 5 up

  -- Off in the checked model. Each one reproduces a counterexample.
  NO_SQUASH          : false;  -- a retried lookup leaves the one behind it
  FINE_RELEASE_BARE  : false;  -- fine head leaves without a count
  RELEASE_AT_TOP     : false;  -- fine head released at the top count
  NO_RECHECK         : false;  -- coarse head left to retires alone
  LOOKUP_STALLS      : false;  -- lookup waits in the decision stage
  STRAY_IN_TRAFFIC   : false;  -- stray retire while fragments are in flight

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  slot_t  : 0..SLOTS-1;
  order_t : 0..ORDERS-1;
  count_t : 0..COUNT_TOP;
  ahead_t : 0..ORDERS-1;

  frag_t : record
    order : order_t;
    coarse: boolean;
    slot  : slot_t;                      -- fine only
    mask  : array [slot_t] of boolean;   -- slot masks nonzero
  end;

  fifo_entry_t : record
    frag: frag_t;
    busy: boolean;                       -- lookup in the pipeline
  end;

  fifo_t : record
    n: 0..FIFO_DEPTH;
    e: array [0..FIFO_DEPTH-1] of fifo_entry_t;
  end;

  hold_t : record
    n: 0..HOLD_LIMIT;
    e: array [0..HOLD_LIMIT-1] of frag_t;
  end;

  exp_t : record
    n   : 0..EXP_DEPTH;
    e   : array [0..EXP_DEPTH-1] of frag_t;
    next: slot_t;                        -- next slot of the head to write
  end;

  kind_t : enum { OP_NONE, OP_LOOKUP, OP_RETIRE, OP_HEAD };

  op_t : record
    kind  : kind_t;
    frag  : frag_t;                      -- lookup
    order : order_t;                     -- retire, head operation
    slot  : slot_t;                      -- retire
    coarse: boolean;                     -- retire
  end;

  word_t : record
    count: array [slot_t] of count_t;
    tag  : array [slot_t] of order_t;    -- kept only while held
    held : array [slot_t] of boolean;
  end;

  rop_entry_t : record
    valid : boolean;
    order : order_t;
    slot  : slot_t;                      -- slot of the write with last set
    coarse: boolean;
    done  : boolean;                     -- last write taken
  end;

  retire_t : record
    valid : boolean;
    order : order_t;
    slot  : slot_t;
    coarse: boolean;
  end;

  -- ghost record of every order index in flight
  stage_t : enum { G_FREE, G_WAIT, G_HELD, G_ISSUED, G_DONE };

  ghost_t : record
    stage  : stage_t;
    frag   : frag_t;
    wrote  : array [slot_t] of boolean;
    retired: boolean;                    -- the ROP has returned its retire
  end;

  state_t : record
    fifo   : fifo_t;
    rs     : op_t;                       -- read stage
    ds     : op_t;                       -- decision stage
    word   : word_t;
    hold   : hold_t;
    pending: boolean;                    -- head operation owed to the head
    exp    : exp_t;
    rop    : array [0..ROP_DEPTH-1] of rop_entry_t;
    rt     : retire_t;                   -- retire input register
    alloc  : order_t;
    oldest : order_t;
    ghost  : array [order_t] of ghost_t;
  end;

var
  s: state_t;

-- ----------------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------------

function outstanding(t: state_t): ahead_t;
begin
  return (t.alloc + ORDERS - t.oldest) % ORDERS;
end;

function age(t: state_t; o: order_t): ahead_t;
begin
  return (o + ORDERS - t.oldest) % ORDERS;
end;

function live(t: state_t; o: order_t): boolean;
begin
  return age(t, o) < outstanding(t);
end;

function is_empty(f: frag_t): boolean;
begin
  return forall k: slot_t do !f.mask[k] end;
end;

function all_written(g: ghost_t): boolean;
begin
  return forall k: slot_t do (g.frag.mask[k] -> g.wrote[k]) end;
end;

procedure clear_op(var op: op_t);
begin
  op.kind := OP_NONE;
  undefine op.frag;
  undefine op.order;
  undefine op.slot;
  undefine op.coarse;
end;

procedure set_held_tag(var w: word_t; k: slot_t; o: order_t);
begin
  w.held[k] := true;
  w.tag[k] := o;
end;

procedure clear_held(var w: word_t; k: slot_t);
begin
  w.held[k] := false;
  undefine w.tag[k];
end;

-- A release clears held in every slot whose tag is the released order.
procedure release_tags(var w: word_t; o: order_t);
begin
  for k: slot_t do
    if w.held[k] then
      if w.tag[k] = o then
        clear_held(w, k);
      endif;
    endif;
  endfor;
end;

procedure hold_pop(var h: hold_t);
begin
  for i: 0..HOLD_LIMIT-1 do
    if i + 1 < h.n then
      h.e[i] := h.e[i + 1];
    endif;
  endfor;
  h.n := h.n - 1;
  undefine h.e[h.n];
end;

procedure exp_push(var x: exp_t; f: frag_t);
begin
  assert x.n < EXP_DEPTH "fragment into a full expander queue";
  if x.n = 0 then
    x.next := 0;
  endif;
  x.e[x.n] := f;
  x.n := x.n + 1;
end;

procedure fifo_remove(var q: fifo_t; o: order_t);
var found: boolean;
begin
  found := false;
  for i: 0..FIFO_DEPTH-1 do
    if i < q.n then
      if q.e[i].frag.order = o then
        found := true;
      endif;
      if found & i + 1 < q.n then
        q.e[i] := q.e[i + 1];
      endif;
    endif;
  endfor;
  assert found "lookup of a fragment that is not in the FIFO";
  q.n := q.n - 1;
  undefine q.e[q.n];
end;

procedure fifo_unbusy(var q: fifo_t; o: order_t);
begin
  for i: 0..FIFO_DEPTH-1 do
    if i < q.n then
      if q.e[i].frag.order = o then
        q.e[i].busy := false;
      endif;
    endif;
  endfor;
end;

-- Completion from the decision stage. One that names an order with nothing
-- owed is an orphan for the top, which drops it.
procedure complete(var n: state_t; o: order_t; legal: boolean);
begin
  if live(n, o) & n.ghost[o].stage != G_DONE then
    assert legal "completion of a fragment that has not retired";
    n.ghost[o].stage := G_DONE;
  else
    assert !legal "fragment completed twice";
  endif;
end;

-- Hands the head of the hold queue to the expander.
procedure release_head(var n: state_t; fine: boolean);
var h: frag_t;
begin
  h := n.hold.e[0];
  if fine & !FINE_RELEASE_BARE then
    assert n.word.count[h.slot] < COUNT_TOP "fine release at the top count";
    n.word.count[h.slot] := n.word.count[h.slot] + 1;
  endif;
  exp_push(n.exp, h);
  release_tags(n.word, h.order);
  hold_pop(n.hold);
  n.ghost[h.order].stage := G_ISSUED;
  n.pending := n.hold.n > 0;
end;

function retired_live(t: state_t; o: order_t): boolean;
begin
  if live(t, o) then
    if t.ghost[o].stage != G_DONE then
      return t.ghost[o].retired;
    endif;
  endif;
  return false;
end;

function issued_on(t: state_t; k: slot_t): count_t;
var c: 0..ORDERS;
begin
  c := 0;
  for o: order_t do
    if t.ghost[o].stage = G_ISSUED then
      if !t.ghost[o].frag.coarse then
        if t.ghost[o].frag.slot = k then
          c := c + 1;
        endif;
      endif;
    endif;
  endfor;
  if c > COUNT_TOP then
    return COUNT_TOP;
  endif;
  return c;
end;

function held_ok(t: state_t; k: slot_t): boolean;
begin
  if !t.word.held[k] then
    return true;
  endif;
  if t.ghost[t.word.tag[k]].stage != G_HELD then
    return false;
  endif;
  return t.ghost[t.word.tag[k]].frag.coarse | t.ghost[t.word.tag[k]].frag.slot = k;
end;

function counts_zero(w: word_t): boolean;
begin
  return forall k: slot_t do w.count[k] = 0 end;
end;

function lookup_retries(t: state_t): boolean;
var f: frag_t;
begin
  if t.ds.kind != OP_LOOKUP then
    return false;
  endif;
  f := t.ds.frag;
  if is_empty(f) then
    return false;
  endif;
  if f.coarse then
    if counts_zero(t.word) & forall k: slot_t do !t.word.held[k] end then
      return t.exp.n = EXP_DEPTH;
    endif;
    return t.hold.n = HOLD_LIMIT;
  endif;
  if t.word.held[f.slot] then
    return t.hold.n = HOLD_LIMIT;
  endif;
  return t.word.count[f.slot] = COUNT_TOP | t.exp.n = EXP_DEPTH;
end;

-- ----------------------------------------------------------------------------
-- Write-order rules, checked as the ROP takes each write
-- ----------------------------------------------------------------------------

procedure check_write(t: state_t; f: frag_t; k: slot_t);
var g: ghost_t;
begin
  for o: order_t do
    if live(t, o) & o != f.order & age(t, o) < age(t, f.order) then
      g := t.ghost[o];
      if g.frag.coarse then
        assert all_written(g) "write offered ahead of an older coarse write";
      elsif g.frag.mask[g.frag.slot] then
        if f.coarse then
          assert g.retired "coarse write offered before an older fine write retired";
        elsif g.frag.slot = k then
          assert g.wrote[k] "fine writes out of acceptance order";
        endif;
      endif;
    endif;
  endfor;
end;

-- ----------------------------------------------------------------------------
-- Start state: sweep done, tile idle
-- ----------------------------------------------------------------------------

startstate "swept"
begin
  undefine s;
  s.fifo.n := 0;
  clear_op(s.rs);
  clear_op(s.ds);
  for k: slot_t do
    s.word.count[k] := 0;
    s.word.held[k] := false;
  endfor;
  s.hold.n := 0;
  s.pending := false;
  s.exp.n := 0;
  for i: 0..ROP_DEPTH-1 do
    s.rop[i].valid := false;
  endfor;
  s.rt.valid := false;
  s.alloc := 0;
  s.oldest := 0;
  for o: order_t do
    s.ghost[o].stage := G_FREE;
  endfor;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

-- arrive: 0 none, 1..2*SLOTS fine (slot, empty), then one per coarse mask.
-- retire: 0 none, 1..ROP_DEPTH the ROP entry that retires, then a stray
-- retire (fine on each slot, or coarse). A stray arrives on an idle tile
-- and names the order released last, as a duplicate retire would. With
-- STRAY_IN_TRAFFIC it names the oldest order in flight instead.
ruleset arrive: 0..2*SLOTS+MASKS; retire: 0..ROP_DEPTH+SLOTS+1 do
rule "cycle"
  (retire > ROP_DEPTH ->
       (STRAY_IN_TRAFFIC
        | (outstanding(s) = 0 & s.fifo.n = 0 & s.rs.kind = OP_NONE
           & s.ds.kind = OP_NONE)))
  & (retire > 0 & retire <= ROP_DEPTH ->
       (s.rop[retire - 1].valid & s.rop[retire - 1].done))
  & (retire > 0 & LOOKUP_STALLS -> !s.rt.valid)
  & (arrive > 0 -> (s.fifo.n < FIFO_DEPTH & outstanding(s) < ORDERS - 1))
==>
var
  n      : state_t;
  op     : op_t;
  f      : frag_t;
  h      : frag_t;
  room   : boolean;
  retry  : boolean;
  stall  : boolean;
  blocked: boolean;
  last   : boolean;
  taken  : boolean;
  k      : slot_t;
  free_i : 0..ROP_DEPTH;
  hit_i  : 0..ROP_DEPTH;
  fi     : 0..FIFO_DEPTH;
  m      : 0..MASKS;
begin
  n := s;
  retry := false;
  stall := false;
  taken := false;
  room := s.exp.n < EXP_DEPTH;

  -- top releases the oldest quad once it is complete
  if outstanding(s) > 0 then
    if s.ghost[s.oldest].stage = G_DONE then
      n.ghost[s.oldest].stage := G_FREE;
      undefine n.ghost[s.oldest].frag;
      undefine n.ghost[s.oldest].wrote;
      undefine n.ghost[s.oldest].retired;
      n.oldest := (s.oldest + 1) % ORDERS;
    endif;
  endif;

  -- ROP returns a retire
  if retire > 0 & retire <= ROP_DEPTH then
    n.rt.valid := true;
    n.rt.order := s.rop[retire - 1].order;
    n.rt.slot := s.rop[retire - 1].slot;
    n.rt.coarse := s.rop[retire - 1].coarse;
    n.ghost[s.rop[retire - 1].order].retired := true;
    n.rop[retire - 1].valid := false;
    undefine n.rop[retire - 1].order;
    undefine n.rop[retire - 1].slot;
    undefine n.rop[retire - 1].coarse;
    undefine n.rop[retire - 1].done;
  elsif retire > ROP_DEPTH then
    n.rt.valid := true;
    if STRAY_IN_TRAFFIC then
      n.rt.order := s.oldest;
    else
      n.rt.order := (s.alloc + ORDERS - 1) % ORDERS;
    endif;
    if retire = ROP_DEPTH + SLOTS + 1 then
      n.rt.slot := 0;
      n.rt.coarse := true;
    else
      n.rt.slot := retire - ROP_DEPTH - 1;
      n.rt.coarse := false;
    endif;
  endif;

  -- expander offers one write, the ROP takes it if it has room
  if s.exp.n > 0 then
    f := s.exp.e[0];
    if f.coarse then
      k := s.exp.next;
      while !f.mask[k] & k < SLOTS - 1 do
        k := k + 1;
      endwhile;
      assert f.mask[k] "coarse fragment with nothing left to write";
    else
      k := f.slot;
    endif;
    last := true;
    if f.coarse then
      for j: slot_t do
        if j > k & f.mask[j] then
          last := false;
        endif;
      endfor;
    endif;

    free_i := ROP_DEPTH;
    hit_i := ROP_DEPTH;
    for i: 0..ROP_DEPTH-1 do
      if s.rop[i].valid then
        if s.rop[i].order = f.order & !s.rop[i].done then
          hit_i := i;
        endif;
      elsif free_i = ROP_DEPTH then
        free_i := i;
      endif;
    endfor;
    if hit_i = ROP_DEPTH & free_i < ROP_DEPTH then
      hit_i := free_i;
      n.rop[hit_i].valid := true;
      n.rop[hit_i].order := f.order;
      n.rop[hit_i].coarse := f.coarse;
      n.rop[hit_i].done := false;
    endif;

    if hit_i < ROP_DEPTH then
      check_write(s, f, k);
      n.ghost[f.order].wrote[k] := true;
      if last then
        n.rop[hit_i].done := true;
        n.rop[hit_i].slot := k;
        for i: 0..EXP_DEPTH-1 do
          if i + 1 < s.exp.n then
            n.exp.e[i] := s.exp.e[i + 1];
          endif;
        endfor;
        n.exp.n := s.exp.n - 1;
        undefine n.exp.e[n.exp.n];
        if n.exp.n = 0 then
          undefine n.exp.next;
        else
          n.exp.next := 0;
        endif;
      else
        n.exp.next := k + 1;
      endif;
    endif;
  endif;

  -- decision stage
  op := s.ds;
  switch op.kind
  case OP_NONE:

  case OP_RETIRE:
    if op.coarse then
      -- passes through without touching the word
      complete(n, op.order, retired_live(s, op.order));
    elsif n.word.count[op.slot] = 0 then
      -- stray retire, dropped and counted
    else
      n.word.count[op.slot] := n.word.count[op.slot] - 1;
      complete(n, op.order, retired_live(s, op.order));
      if counts_zero(n.word) & n.hold.n > 0 then
        if n.hold.e[0].coarse then
          if room then
            release_head(n, false);
          else
            n.pending := true;
          endif;
        endif;
      endif;
    endif;

  case OP_HEAD:
    if n.hold.n > 0 then
      h := n.hold.e[0];
      if h.order != op.order then
        -- head already released by a retire
      elsif !h.coarse then
        if room & (n.word.count[h.slot] < COUNT_TOP | RELEASE_AT_TOP) then
          release_head(n, true);
        else
          n.pending := true;
        endif;
      elsif counts_zero(n.word) then
        if room then
          release_head(n, false);
        else
          n.pending := true;
        endif;
      endif;
    endif;

  case OP_LOOKUP:
    f := op.frag;
    if is_empty(f) then
      -- completes at lookup, touches nothing
      complete(n, f.order, true);
      fifo_remove(n.fifo, f.order);
    elsif !f.coarse then
      if n.word.held[f.slot] then
        if n.hold.n < HOLD_LIMIT then
          n.hold.e[n.hold.n] := f;
          n.hold.n := n.hold.n + 1;
          if n.hold.n = 1 then n.pending := true; endif;
          set_held_tag(n.word, f.slot, f.order);
          n.ghost[f.order].stage := G_HELD;
          fifo_remove(n.fifo, f.order);
        else
          retry := true;
        endif;
      elsif n.word.count[f.slot] = COUNT_TOP | !room then
        retry := true;
      else
        n.word.count[f.slot] := n.word.count[f.slot] + 1;
        exp_push(n.exp, f);
        n.ghost[f.order].stage := G_ISSUED;
        fifo_remove(n.fifo, f.order);
      endif;
    else
      blocked := false;
      for j: slot_t do
        if n.word.count[j] > 0 | n.word.held[j] then
          blocked := true;
        endif;
      endfor;
      if blocked then
        if n.hold.n < HOLD_LIMIT then
          n.hold.e[n.hold.n] := f;
          n.hold.n := n.hold.n + 1;
          if n.hold.n = 1 then n.pending := true; endif;
          for j: slot_t do
            set_held_tag(n.word, j, f.order);
          endfor;
          n.ghost[f.order].stage := G_HELD;
          fifo_remove(n.fifo, f.order);
        else
          retry := true;
        endif;
      elsif !room then
        retry := true;
      else
        exp_push(n.exp, f);
        n.ghost[f.order].stage := G_ISSUED;
        fifo_remove(n.fifo, f.order);
      endif;
    endif;

    if retry then
      if LOOKUP_STALLS then
        -- the lookup keeps the decision stage and the pipeline waits
        stall := true;
      else
        fifo_unbusy(n.fifo, f.order);
      endif;
    endif;
  endswitch;

  -- read stage to decision stage
  if stall then
    n.ds := s.ds;
    n.rs := s.rs;
  else
    n.ds := s.rs;
    clear_op(n.rs);
    if retry & n.ds.kind = OP_LOOKUP & !NO_SQUASH then
      -- the lookup behind a retried one is replayed after it, in order
      fifo_unbusy(n.fifo, n.ds.frag.order);
      clear_op(n.ds);
    endif;
  endif;

  -- issue: retire, then head operation, then lookup
  if !stall then
    fi := FIFO_DEPTH;
    for i: 0..FIFO_DEPTH-1 do
      if i < n.fifo.n & fi = FIFO_DEPTH then
        if !n.fifo.e[i].busy then
          fi := i;
        endif;
      endif;
    endfor;

    if s.rt.valid then
      n.rs.kind := OP_RETIRE;
      n.rs.order := s.rt.order;
      n.rs.slot := s.rt.slot;
      n.rs.coarse := s.rt.coarse;
      taken := true;
    elsif s.hold.n > 0 & s.pending & (!NO_RECHECK | !s.hold.e[0].coarse) then
      n.rs.kind := OP_HEAD;
      n.rs.order := s.hold.e[0].order;
      if n.hold.n > 0 then
        if n.hold.e[0].order = s.hold.e[0].order then
          n.pending := false;
        endif;
      endif;
    elsif !retry & fi < FIFO_DEPTH then
      n.fifo.e[fi].busy := true;
      n.rs.kind := OP_LOOKUP;
      n.rs.frag := n.fifo.e[fi].frag;
    endif;
  endif;
  if taken & retire = 0 then
    n.rt.valid := false;
    undefine n.rt.order;
    undefine n.rt.slot;
    undefine n.rt.coarse;
  endif;
  assert !s.rt.valid | taken | retire = 0 "retire register overwritten";

  -- a new fragment from the link
  if arrive > 0 then
    undefine f;
    f.order := s.alloc;
    if arrive <= 2 * SLOTS then
      f.coarse := false;
      f.slot := (arrive - 1) / 2;
      for j: slot_t do
        f.mask[j] := j = f.slot & (arrive - 1) % 2 = 0;
      endfor;
    else
      f.coarse := true;
      m := arrive - 2 * SLOTS - 1;
      for j: slot_t do
        f.mask[j] := m % 2 = 1;
        m := m / 2;
      endfor;
    endif;
    n.fifo.e[n.fifo.n].frag := f;
    n.fifo.e[n.fifo.n].busy := false;
    n.fifo.n := n.fifo.n + 1;
    n.ghost[f.order].stage := G_WAIT;
    n.ghost[f.order].frag := f;
    n.ghost[f.order].retired := false;
    for j: slot_t do
      n.ghost[f.order].wrote[j] := false;
    endfor;
    n.alloc := (s.alloc + 1) % ORDERS;
  endif;

  s := n;
end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "count matches issued fine fragments"
  forall k: slot_t do s.word.count[k] = issued_on(s, k) end;

invariant "held names the youngest held fragment"
  forall k: slot_t do held_ok(s, k) end;

invariant "hold queue in acceptance order"
  forall i: 0..HOLD_LIMIT-1 do forall j: 0..HOLD_LIMIT-1 do
    (i < j & j < s.hold.n) -> age(s, s.hold.e[i].order) < age(s, s.hold.e[j].order)
  end end;

liveness "drains to idle"
  !DRAIN_CHECK
  | outstanding(s) = 0 & s.fifo.n = 0 & s.hold.n = 0 & s.exp.n = 0
  & s.rs.kind = OP_NONE & s.ds.kind = OP_NONE & !s.rt.valid;

-- ----------------------------------------------------------------------------
-- Coverage
-- ----------------------------------------------------------------------------

cover "hold queue at its limit"
  s.hold.n = HOLD_LIMIT;

cover "count at its top"
  exists k: slot_t do s.word.count[k] = COUNT_TOP end;

cover "expander queue full"
  s.exp.n = EXP_DEPTH;

cover "fine head waiting behind a coarse head"
  s.hold.n = 2 & s.hold.e[0].coarse & !s.hold.e[1].coarse;

cover "coarse head with counts at zero"
  s.hold.n > 0 & s.hold.e[0].coarse & counts_zero(s.word);

cover "retire and lookup in the pipeline together"
  (s.rs.kind = OP_RETIRE & s.ds.kind = OP_LOOKUP)
  | (s.rs.kind = OP_LOOKUP & s.ds.kind = OP_RETIRE);

cover "lookup retried with a lookup behind it"
  !DEEP_COVERS | lookup_retries(s) & s.rs.kind = OP_LOOKUP;

cover "lookup retried at the hold limit"
  !DEEP_COVERS | lookup_retries(s) & s.hold.n = HOLD_LIMIT;

cover "fine lookup at the top count"
  s.ds.kind = OP_LOOKUP & !s.ds.frag.coarse & !is_empty(s.ds.frag)
  & !s.word.held[s.ds.frag.slot] & s.word.count[s.ds.frag.slot] = COUNT_TOP;
