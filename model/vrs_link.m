-- ============================================================================
-- vrs_link.m
-- Link, credit and completion protocol of the resolver
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and options
-- ----------------------------------------------------------------------------

const
  ORDERS         : 4;      -- order index space, ORDERS-1 outstanding
  NEAR           : 1;      -- partitions fed straight from the top
  FAR            : 1;      -- partitions fed through the relay station
  PARTS          : 2;      -- NEAR + FAR
  EMPTY_SETS     : 4;      -- 2 ^ PARTS
  FIFO_DEPTH     : 2;      -- partition input FIFO
  RELAY_DEPTH    : 2;      -- relay station buffer
  EXPORTS        : 3;      -- export index = arbiter sequence mod EXPORTS
  RESETS         : 1;      -- core resets per run

  -- Off in the checked model. Each one reproduces a counterexample.
  STRAY_IN_TRAFFIC   : false;
  ROP_KEEPS_ON_RESET : false;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  order_t  : 0..ORDERS-1;
  part_t   : 0..PARTS-1;
  export_t : 0..EXPORTS-1;
  pend_t   : 0..ORDERS-1;
  fifo_n_t : 0..FIFO_DEPTH;
  relay_n_t: 0..RELAY_DEPTH;
  reset_t  : 0..RESETS;

  -- fragment on a partition hop
  frag_t : record
    order : order_t;
    coarse: boolean;
    empty : boolean;
  end;

  -- quad on the top to relay hop, one fragment per partition
  bcast_t : record
    order : order_t;
    coarse: boolean;
    want  : array [part_t] of boolean;
    empty : array [part_t] of boolean;
  end;

  fifo_t : record
    n: fifo_n_t;
    e: array [0..FIFO_DEPTH-1] of frag_t;
  end;

  relay_q_t : record
    n: relay_n_t;
    e: array [0..RELAY_DEPTH-1] of bcast_t;
  end;

  rop_entry_t : enum { ROP_NONE, ROP_FINE, ROP_COARSE };

  entry_t : record
    valid : boolean;
    owed  : array [part_t] of boolean;
    export: export_t;
  end;

  cpl_t : record
    valid  : boolean;
    order  : order_t;
    genuine: boolean;          -- ghost: from this entry's own fragment
  end;

  partition_t : record
    sweeping: boolean;
    fifo    : fifo_t;
    cret    : fifo_n_t;        -- credits in flight back to the sender
    credit  : fifo_n_t;        -- sender's counter (top or relay station)
    rop     : array [order_t] of rop_entry_t;
    stale   : array [order_t] of boolean;   -- ghost: written before a reset
    fine_n  : pend_t;          -- fine count, all fragments on one slot
    cpl     : cpl_t;
  end;

var
  part       : array [part_t] of partition_t;

    relay_buf  : relay_q_t;
  relay_cret : relay_n_t;
  relay_cred : relay_n_t;

  table      : array [order_t] of entry_t;
  alloc      : order_t;
  head       : order_t;

  -- arbiter: exports of the quads it has outstanding, oldest first
  arb_n      : pend_t;
  arb        : array [pend_t] of export_t;
  arb_seq    : export_t;

  resets_left: reset_t;
  stray_busy : boolean;        -- ghost: a stray retire is on its way

-- ----------------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------------

function is_far(p: part_t): boolean;
begin
  return p >= NEAR;
end;

function bit(v: 0..EMPTY_SETS-1; i: part_t): boolean;
var w: 0..EMPTY_SETS-1;
begin
  w := v;
  for k: part_t do
    if k < i then
      w := w / 2;
    endif;
  endfor;
  return w % 2 = 1;
end;

function outstanding(): pend_t;
begin
  return (alloc + ORDERS - head) % ORDERS;
end;

function block_ready(): boolean;
begin
  for p: part_t do
    if part[p].sweeping then return false; endif;
  endfor;
  return true;
end;

procedure fifo_push(var q: fifo_t; f: frag_t);
begin
  assert q.n < FIFO_DEPTH "fragment into a full buffer";
  q.e[q.n] := f;
  q.n := q.n + 1;
end;

procedure fifo_pop(var q: fifo_t);
begin
  assert q.n > 0 "pop from an empty buffer";
  for i: 0..FIFO_DEPTH-1 do
    if i + 1 < q.n then
      q.e[i] := q.e[i + 1];
    endif;
  endfor;
  q.n := q.n - 1;
  undefine q.e[q.n];
end;

procedure relay_push(var q: relay_q_t; b: bcast_t);
begin
  assert q.n < RELAY_DEPTH "quad into a full relay buffer";
  q.e[q.n] := b;
  q.n := q.n + 1;
end;

procedure relay_pop(var q: relay_q_t);
begin
  assert q.n > 0 "pop from an empty relay buffer";
  for i: 0..RELAY_DEPTH-1 do
    if i + 1 < q.n then
      q.e[i] := q.e[i + 1];
    endif;
  endfor;
  q.n := q.n - 1;
  undefine q.e[q.n];
end;

procedure clear_partition(var pt: partition_t);
begin
  pt.sweeping := true;
  pt.fifo.n := 0;
  undefine pt.fifo.e;
  pt.cret := 0;
  pt.credit := FIFO_DEPTH;
  pt.fine_n := 0;
  pt.cpl.valid := false;
  undefine pt.cpl.order;
  undefine pt.cpl.genuine;
  for o: order_t do
    pt.rop[o] := ROP_NONE;
    pt.stale[o] := false;
  endfor;
end;

-- Core reset: the table, links and partitions empty, and the arbiter and
-- the ROP drop their outstanding work with the same reset.
procedure core_reset();
var keep: array [part_t] of array [order_t] of rop_entry_t;
begin
  for p: part_t do
    keep[p] := part[p].rop;
    clear_partition(part[p]);
  endfor;
  relay_buf.n := 0;
  undefine relay_buf.e;
  relay_cret := 0;
  relay_cred := RELAY_DEPTH;
  for o: order_t do
    table[o].valid := false;
    for p: part_t do
      table[o].owed[p] := false;
    endfor;
    undefine table[o].export;
  endfor;
  alloc := 0;
  head := 0;
  arb_n := 0;
  undefine arb;
  stray_busy := false;

  if ROP_KEEPS_ON_RESET then
    for p: part_t do
      for o: order_t do
        part[p].rop[o] := keep[p][o];
        part[p].stale[o] := keep[p][o] != ROP_NONE;
        if keep[p][o] = ROP_FINE then
          part[p].fine_n := part[p].fine_n + 1;
        endif;
      endfor;
    endfor;
  endif;
end;

-- Top side of a completion
procedure take_completion(p: part_t);
var c: cpl_t;
begin
  c := part[p].cpl;
  if table[c.order].valid & table[c.order].owed[p] then
    assert c.genuine "owed bit cleared by a completion that is not its own";
    table[c.order].owed[p] := false;
  else
    -- orphan completion, dropped and counted in ERROR_COUNT[23:16]
    assert !c.genuine "fragment completed twice";
  endif;
  part[p].cpl.valid := false;
  undefine part[p].cpl.order;
  undefine part[p].cpl.genuine;
end;

procedure complete(p: part_t; o: order_t; genuine: boolean);
begin
  assert !part[p].cpl.valid "second completion in one completion slot";
  part[p].cpl.valid := true;
  part[p].cpl.order := o;
  part[p].cpl.genuine := genuine;
end;

-- ----------------------------------------------------------------------------
-- Start state: core reset just released, partitions sweeping
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  for p: part_t do
    undefine part[p];
    clear_partition(part[p]);
  endfor;
  undefine table;
  undefine arb;
  undefine relay_buf;
  core_reset();
  resets_left := RESETS;
  arb_seq := 0;
end;

-- ----------------------------------------------------------------------------
-- Arbiter and order allocation
-- ----------------------------------------------------------------------------

-- kind 0: fine, 1: 2x2 (one partition), 2: 4x4 (all), 3: reserved rate.
-- The empty bits give each fragment's mask as empty or not.
ruleset kind: 0..3; target: part_t; empties: 0..EMPTY_SETS-1 do
rule "accept quad"
  block_ready() & !stray_busy
  & outstanding() < ORDERS - 1
  & (kind = 2 -> target = 0)
  & (kind = 3 -> (target = 0 & empties = 0))
  & (kind <= 1 -> empties <= 1)
==>
var
  want : array [part_t] of boolean;
  empty: array [part_t] of boolean;
  need_relay: boolean;
  ok   : boolean;
  b    : bcast_t;
  f    : frag_t;
begin
  need_relay := false;
  for p: part_t do
    if kind = 2 then
      want[p] := true;
      empty[p] := bit(empties, p);
    elsif kind <= 1 then
      want[p] := p = target;
      empty[p] := empties = 1;
    else
      want[p] := false;
      empty[p] := false;
    endif;
    if want[p] & is_far(p) then
      need_relay := true;
    endif;
  endfor;

  -- every first hop needs a credit, or the quad waits
  ok := true;
  for p: part_t do
    if want[p] & !is_far(p) & part[p].credit = 0 then
      ok := false;
    endif;
  endfor;
  if need_relay & relay_cred = 0 then
    ok := false;
  endif;

  if ok then
    table[alloc].valid := true;
    table[alloc].export := arb_seq;
    for p: part_t do
      table[alloc].owed[p] := want[p];
    endfor;

    for p: part_t do
      if want[p] & !is_far(p) then
        f.order := alloc;
        f.coarse := kind != 0;
        f.empty := empty[p];
        part[p].credit := part[p].credit - 1;
        fifo_push(part[p].fifo, f);
      endif;
    endfor;

    if need_relay then
      b.order := alloc;
      b.coarse := kind != 0;
      for p: part_t do
        b.want[p] := want[p] & is_far(p);
        if b.want[p] then
          b.empty[p] := empty[p];
        else
          undefine b.empty[p];
        endif;
      endfor;
      relay_cred := relay_cred - 1;
      relay_push(relay_buf, b);
    endif;

    arb[arb_n] := arb_seq;
    arb_n := arb_n + 1;
    arb_seq := (arb_seq + 1) % EXPORTS;
    alloc := (alloc + 1) % ORDERS;
  endif;
end;
end;

-- ----------------------------------------------------------------------------
-- Relay station
-- ----------------------------------------------------------------------------

-- Each far partition takes its fragment when it has a credit. The entry
-- leaves, and its credit returns to the top, once every target has it.
ruleset p: part_t do
rule "relay forward"
  is_far(p) & relay_buf.n > 0 & relay_buf.e[0].want[p] & part[p].credit > 0
==>
var
  f   : frag_t;
  left: boolean;
begin
  f.order := relay_buf.e[0].order;
  f.coarse := relay_buf.e[0].coarse;
  f.empty := relay_buf.e[0].empty[p];
  part[p].credit := part[p].credit - 1;
  fifo_push(part[p].fifo, f);

  relay_buf.e[0].want[p] := false;
  undefine relay_buf.e[0].empty[p];
  left := false;
  for q: part_t do
    if relay_buf.e[0].want[q] then left := true; endif;
  endfor;
  if !left then
    relay_pop(relay_buf);
    relay_cret := relay_cret + 1;
  endif;
end;
end;

rule "relay credit home"
  relay_cret > 0
==>
begin
  relay_cret := relay_cret - 1;
  assert relay_cred < RELAY_DEPTH "relay credit above depth";
  relay_cred := relay_cred + 1;
end;

-- ----------------------------------------------------------------------------
-- Partitions
-- ----------------------------------------------------------------------------

ruleset p: part_t do

rule "sweep done"
  part[p].sweeping
==>
begin
  part[p].sweeping := false;
end;

-- The ordering inside the partition is the pipeline model's subject. Here
-- a fragment leaves the FIFO, frees a credit, and either completes at
-- lookup (empty) or is written to the ROP, which retires in any order.
rule "lookup"
  part[p].fifo.n > 0 & !part[p].cpl.valid
  & !part[p].stale[part[p].fifo.e[0].order]
==>
var f: frag_t;
begin
  f := part[p].fifo.e[0];
  fifo_pop(part[p].fifo);
  part[p].cret := part[p].cret + 1;
  if f.empty then
    complete(p, f.order, true);
  else
    assert part[p].rop[f.order] = ROP_NONE "order index twice in one partition";
    if f.coarse then
      part[p].rop[f.order] := ROP_COARSE;
    else
      part[p].rop[f.order] := ROP_FINE;
      part[p].fine_n := part[p].fine_n + 1;
    endif;
  endif;
end;

rule "credit home"
  part[p].cret > 0
==>
begin
  part[p].cret := part[p].cret - 1;
  assert part[p].credit < FIFO_DEPTH "credit above depth";
  part[p].credit := part[p].credit + 1;
end;

ruleset o: order_t do
rule "rop retire"
  part[p].rop[o] != ROP_NONE & !part[p].cpl.valid
==>
begin
  if part[p].rop[o] = ROP_FINE then
    assert part[p].fine_n > 0 "fine retire with a zero count";
    part[p].fine_n := part[p].fine_n - 1;
  endif;
  part[p].rop[o] := ROP_NONE;
  complete(p, o, !part[p].stale[o]);
  part[p].stale[o] := false;
end;
end;

-- A retire that the ROP does not owe. A fine one that finds a zero count is
-- dropped (ERROR_COUNT[15:8]). A coarse one never touches a count, so it
-- completes its order and the top drops it as an orphan.
ruleset o: order_t; coarse: boolean do
rule "stray retire"
  !part[p].cpl.valid & part[p].rop[o] = ROP_NONE
  & (STRAY_IN_TRAFFIC
     | (!stray_busy & outstanding() = 0 & arb_n = 0 & part[p].fifo.n = 0
        & forall q: order_t do part[p].rop[q] = ROP_NONE end))
==>
begin
  if !coarse & part[p].fine_n = 0 then
    -- dropped at the partition
  else
    if !coarse then
      part[p].fine_n := part[p].fine_n - 1;
    endif;
    complete(p, o, false);
    stray_busy := !STRAY_IN_TRAFFIC;
  endif;
end;
end;

rule "completion to top"
  part[p].cpl.valid
==>
begin
  if !part[p].cpl.genuine then
    stray_busy := false;
  endif;
  take_completion(p);
end;

end;

-- ----------------------------------------------------------------------------
-- In-order release
-- ----------------------------------------------------------------------------

rule "release"
  table[head].valid
  & forall p: part_t do !table[head].owed[p] end
==>
begin
  assert arb_n > 0 "release with no quad outstanding";
  assert table[head].export = arb[0] "released export index is not the allocated one";
  for i: 0..ORDERS-3 do
    if i + 1 < arb_n then
      arb[i] := arb[i + 1];
    endif;
  endfor;
  arb_n := arb_n - 1;
  undefine arb[arb_n];
  table[head].valid := false;
  undefine table[head].export;
  head := (head + 1) % ORDERS;
end;

rule "core reset"
  resets_left > 0
==>
begin
  core_reset();
  resets_left := resets_left - 1;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "credits within depth"
  forall p: part_t do
    part[p].credit + part[p].fifo.n + part[p].cret = FIFO_DEPTH
  end
  & relay_cred + relay_buf.n + relay_cret = RELAY_DEPTH;

invariant "table matches arbiter"
  arb_n = outstanding()
  & forall o: order_t do
      table[o].valid = ((o + ORDERS - head) % ORDERS < outstanding())
    end;

invariant "owed bit only for a fragment in flight"
  forall o: order_t do forall p: part_t do
    (table[o].valid & !table[o].owed[p]) ->
      (part[p].rop[o] = ROP_NONE | part[p].stale[o])
  end end;

liveness "drains to idle"
  resets_left = 0 & outstanding() = 0 & relay_buf.n = 0
  & forall p: part_t do
      part[p].fifo.n = 0 & !part[p].cpl.valid & part[p].fine_n = 0
    end;
