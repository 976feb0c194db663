..
   ============================================================================
   models.rst
   Murphi models of the link and pipeline protocols
   ============================================================================

============================
VRS Resolver Protocol Models
============================

1. Design
=========

Two Murphi models check the protocols of the resolver before their RTL is
written. ``model/vrs_link.m`` holds the link and completion protocol: order
allocation, first-hop credits, the relay station, partitions, an ROP that
retires in any order, completions, owed bits, in-order release and a core
reset in mid-traffic. ``model/vrs_pipeline.m`` holds one partition's
read-modify-write pipeline on one scoreboard word, cycle by cycle, with the
hold queue, the expander queue and an ROP whose fill path lets coarse writes
commit ahead of older fine ones. Both are checked with Rumur, the Debian
``rumur`` package, whose generated C is compiled with ``cc -O2 -mcx16``.

Each model runs at the smallest size at which requests meet, and fields
that carry no information (an idle register, a tag whose ``held`` bit is
clear, a freed ghost record) are undefined so that equal states are stored
once. A message or operation that a state does not expect fails an
assertion. Every option that reproduces a counterexample is a constant in
the model file, off in the checked model.

``make model`` (fragment ``model/model.mk``, also run as
``make -f model/model.mk model`` from the repository root) generates,
compiles and runs three checks and writes their logs under ``build/model/``.
A check fails on any error, counterexample, deadlock, unhit cover, missing
result line, or a run longer than 300 s. ``make model-mutants`` turns each
option on in turn and fails unless every one of them gives a counterexample.
Neither target is part of CI.

2. Link and Completion Model
============================

2.1 Contents
------------

The arbiter offers a quad in any step in which ``quad_ready`` would be high.
A quad is fine or 2x2-rate to one partition, 4x4-rate to both, or of the
reserved rate (no fragment). Each fragment is empty or not. The top accepts
the quad only when the table has a free entry and every first hop it needs
has a credit, writes the export index and the owed bits at the allocated
order index, and sends each fragment. Partition 0 stands for the partitions
fed straight from the top, partition 1 for those behind the relay station.
The relay lane forwards a fragment when partition 1 has a credit and returns
its own credit to the top when the entry leaves.

A partition takes the head of its input FIFO, returns a credit, and either
completes an empty fragment at lookup or writes it to its ROP. The ordering
inside the partition is the subject of the pipeline model, so here the ROP
retires written fragments in any order, which covers every order in which a
partition can complete them. Each completion passes through a one-entry
completion register to the top, which clears the owed bit. The head entry is
released when it owes nothing, and its export index is compared with the one
that the arbiter expects.

A core reset may occur once per run, at any step. It empties the table,
links, partitions and credits, and the arbiter and the ROP drop their
outstanding work with it. The partitions then sweep, and the arbiter offers
no quad until every sweep is done. A stray retire is offered while no quad
is outstanding, and the arbiter then offers nothing until it has been
handled. A fine stray finds a zero count and is dropped. A coarse stray
completes the order it names and reaches the top as an orphan completion,
which is dropped.

2.2 Sizes
---------

The table below compares the model's sizes with the design's.

===========================  ==============================  ==================
Item                         Model                           Design
===========================  ==============================  ==================
order index                  4 values, 3 outstanding         512, 511
partitions                   2 (one near, one far)           4
input FIFO                   2 entries                       4
relay lane                   2 entries, one lane             4 entries, 2 lanes
export index                 arbiter sequence modulo 3       12 bits
core resets                  1 per run, at any step          any
===========================  ==============================  ==================

2.3 Left Out
------------

The model leaves out the following.

- Link and register latency. Fragments enter the receiver's buffer as they
  are sent, and only credit returns are in flight. The credit invariant still
  counts every word between sender and receiver.
- The second far partition and the second relay lane, so a 4x4 quad that
  waits for one far partition while the other takes it is not explored. A
  run with two far partitions was not made.
- The completion table's SRAM banks and the delayed head read. The export
  index is read in the step that releases the entry.
- Cycle timing of the reset. Every unit leaves reset in the same step, and
  the 128-cycle sweep is one step per partition.
- The hold limit register, the APB side and the error counters. Drops are
  checked at the point where they happen.

3. Pipeline Model
=================

3.1 Contents
------------

One rule is one clock cycle. In each cycle the environment chooses whether a
fragment arrives from the link (a fine fragment on either slot, empty or
not, or a coarse fragment with any of the four tile masks) and which ROP
entry, if any, returns its retire. The order index of each arrival is the
next one, and the top frees indices in order.

The partition holds the input FIFO, the read stage, the decision stage, the
scoreboard word (count, tag and ``held`` per slot), the hold queue, the
expander queue, the retire input register and the ROP. One operation enters
the read stage per cycle: the retire register first, then a head operation,
then the oldest FIFO entry without a lookup in flight. The decision stage
uses the word as left by the operation before it, which is the write-back at
the end of the decision cycle together with the one-cycle forward. The
admission, hold and release rules are those of the specification
(sections 4.2 to 4.6).

A lookup that cannot proceed (count at the top, hold queue at its limit, or
no expander entry) leaves the pipeline together with the lookup behind it,
and the FIFO replays from its head. A fine head release that finds its count
at the top, or a head release with no expander entry, leaves the head and is
issued again. A head operation carries the order index of the head it was
issued for and does nothing if that head has already left. A re-check is
issued when a coarse fragment becomes the head, and again after a release
that found no expander entry. A retire that takes the last count of the tile
to zero releases a coarse head. Completions leave from the decision stage
only.

The expander writes one slot per cycle, in increasing slot order, and sets
``last`` on the final write. The ROP holds two fragments. It takes writes in
order while it has room and returns the retire of any fragment whose last
write it holds, in any order.

3.2 Sizes
---------

The table below compares the sizes of the two pipeline runs
(``vrs_pipeline`` and ``vrs_pipeline_drain``) with the design's. The drain
run proves the drain property, which Rumur's liveness
pass cannot finish at the full model size within the time limit.

===========================  ===============  ===============  ==============
Item                         Full run         Drain run        Design
===========================  ===============  ===============  ==============
tiles                        1                1                1,024
slots                        2                2                4
order index                  5 values, 4      4 values, 3      512, 511
                             outstanding      outstanding
count top                    2                2                63
input FIFO                   2                2                4
hold limit                   2                2                1 to 12
expander queue               1                1                not stated
ROP fragments in flight      2                2                any
===========================  ===============  ===============  ==============

Five order values are the smallest number at which a lookup can be retried
with another lookup behind it: two fine fragments at the top count, a third
retried, and a fourth in the read stage. The two retry covers of section 4
are reached only from that size, so the drain run leaves them out
(``DEEP_COVERS``).

3.3 Left Out
------------

The model leaves out the following.

- Other tiles, banks and words. There is one word, so the bank conflict, the
  bank hash and the retried read of another word in the bank are not
  modelled, and neither is a hold queue shared by fragments of several
  tiles.
- Four slots. A run with four slots (order index 4 values, expander queue 1,
  log ``build/model/scratch/s4.log``) passed 6.5 million states without
  finishing in 300 s, and the model was cut to two slots. Two slots still give every relation between a fragment's slots and
  another fragment's slots (same, other, both).
- Tags while ``held`` is clear. The tag is kept only while the slot is held,
  which is the only time the release compare can change the word, so tag
  aliasing after the 9-bit wrap (design review R5) is covered by the rule
  that ``held`` alone decides, and not by a search over wrapped tags.
- The expander entry rule of the specification (section 4.5), by which an
  operation that can hand a fragment to the expander enters only when an
  entry is free for it. The model checks for a free entry at the decision
  stage instead and retries. Section 7.4 describes a hazard of the entry
  rule that needs two tiles and is therefore outside this model.
- ``wr_ready`` low without cause. The ROP refuses writes only when it is
  full, which is the case that couples the write port to the retire port.
- The hold limit register, and changes of it while fragments are held.
- Core reset, which the link model covers.

4. Properties
=============

The tables below list what each model checks. An invariant holds in every
reachable state, an assertion at the step named, and a cover must be reached
at least once.

The link model checks the following.

==========================================  ==================================
Property                                    Check
==========================================  ==================================
ownership                                   an owed bit is cleared only by its
                                            own partition's completion of that
                                            entry (assertion at the top)
no double completion                        a completion of the entry's own
                                            fragment always finds its owed bit
                                            set
data                                        the released export index equals
                                            the one allocated for that quad
order                                       release in acceptance order, each
                                            quad exactly once, and the table
                                            matches the arbiter's queue
credits                                     credit plus words in the buffer
                                            plus credits in flight equals the
                                            depth on every hop, and no credit
                                            is counted above the depth
no overflow                                 no fragment enters a full FIFO or
                                            relay lane, and no order index is
                                            twice in one partition's ROP
owed bits                                   an entry that owes nothing to a
                                            partition has no write there
deadlock                                    Rumur's deadlock detection
drain                                       from every state a state with no
                                            quad outstanding and no reset left
                                            is reachable (liveness)
==========================================  ==================================

The pipeline model checks the following.

==========================================  ==================================
Property                                    Check
==========================================  ==================================
write order (interface section 5.1)         as the ROP takes each write: fine
                                            writes to one slot in acceptance
                                            order, a coarse write only after
                                            every older fine write to the tile
                                            has retired, any write only after
                                            every older coarse write
count                                       each slot count equals the number
                                            of issued fine fragments on that
                                            slot not yet retired, so it never
                                            wraps (design review R3, R7)
held                                        a set ``held`` bit names a
                                            fragment in the hold queue on that
                                            slot (R5)
hold queue order                            entries in acceptance order
completion                                  every fragment completes exactly
                                            once, only after its retire or at
                                            lookup when empty (R8)
no overflow                                 no push into a full expander
                                            queue, and no fine release at the
                                            top count
retire register                             a retire is never overwritten, so
                                            ``rop_rt_ready`` stays high (R1)
deadlock                                    Rumur's deadlock detection
drain                                       from every state an idle partition
                                            is reachable (liveness,
                                            ``vrs_pipeline_drain`` only)
covers                                      hold queue at its limit, count at
                                            its top, expander full, fine head
                                            behind a coarse head, coarse head
                                            with zero counts, retire and
                                            lookup in the pipeline together,
                                            a fine lookup at the top count, a
                                            retried lookup with one behind it,
                                            a lookup retried at the hold limit
==========================================  ==================================

Design review R4 is covered by construction: the decision stage always uses
the word left by the operation before it, which is what the write-back at
the end of the decision cycle and the forward give. The model has no option
with a late write-back.

5. Results
==========

The figures below are from the run ``make -f model/model.mk model`` with four
threads and Rumur v2025.02.02, which took 4 min 23 s in all. The logs are
``build/model/vrs_link.log``, ``build/model/vrs_pipeline.log`` and
``build/model/vrs_pipeline_drain.log``.

===================  ============  =============  ========  ==================
Run                  States        Rules fired    Time      Result
===================  ============  =============  ========  ==================
vrs_link             5,587,788     31,540,539     151 s     no error
vrs_pipeline         3,456,745     9,149,665      60 s      no error
vrs_pipeline_drain   167,396       370,352        10 s      no error
===================  ============  =============  ========  ==================

The run ``make -f model/model.mk model-mutants`` (3 min 16 s, logs
``build/model/mutant_*.log``) gave a counterexample for every option, as
listed below.

=====================================  ========================================
Option                                 First error reported
=====================================  ========================================
``vrs_link`` STRAY_IN_TRAFFIC          owed bit cleared by a completion that
                                       is not its own
``vrs_link`` ROP_KEEPS_ON_RESET        owed bit cleared by a completion that
                                       is not its own
``vrs_pipeline`` NO_SQUASH             fine writes out of acceptance order
``vrs_pipeline`` FINE_RELEASE_BARE     count matches issued fine fragments
                                       (invariant)
``vrs_pipeline`` RELEASE_AT_TOP        fine release at the top count
``vrs_pipeline`` NO_RECHECK            deadlock
``vrs_pipeline`` LOOKUP_STALLS         deadlock
``vrs_pipeline`` STRAY_IN_TRAFFIC      completion of a fragment that has not
                                       retired
=====================================  ========================================

The multi-thread runs need not report the shortest trace. The single-thread
trace for ``NO_SQUASH`` fails the hold queue order invariant first, which is
the same fault seen one step earlier.

6. Counterexamples and Rules
============================

Each case below was found by a model, except the one in section 6.4, which
was settled while the pipeline model was written, and each was settled by a
rule. The traces were taken from single-thread runs of the pipeline options
and from runs of the link options at buffer depth 1, under
``build/model/scratch/``. In the bench
sequences, F(n, slot s) is a fine quad with order index n on slot s of tile
T, C(n, slots) a 2x2-rate quad on tile T whose mask covers the slots named,
and "ROP holds" means that the ROP model returns no retire until told.
Order indices count from the first quad after a reset. The count top of the
design is 63, where the model's is 2.

6.1 Retried Lookup With a Lookup Behind It
------------------------------------------

Option ``NO_SQUASH``. F0 and F1 on slot 0 are issued and the count reaches
its top. F2 on slot 0 is retried, and C3 (slot 0) in the read stage behind it
goes on to the decision stage, is held, and sets ``held`` on every slot. F2
is replayed, finds ``held`` set and joins the hold queue behind C3, so the
queue is out of acceptance order and C3 would write before F2. The rule
needed is that a retry removes every younger lookup from the pipeline and
the FIFO replays from its head in order. The specification (section 4.5)
states it, and the interface specification does not need to.

Bench sequence (``limits``): ROP holds. F(0..62, slot 0), then F(63, slot 0)
and C(64, slot 0) back to back. Release the retires after 200 cycles. The
write of F63 must come before every write of C64, and C64's write only after
the retire of F63.

6.2 Fine Head Release at the Top Count
--------------------------------------

Option ``RELEASE_AT_TOP``. F0 on slot 0 is issued. C1 (slot 0) is held, and
F2 on slot 0 is held behind it. The retire of F0 releases C1. F3 and F4 on
slot 0 each find ``held`` set by the fine fragment before them and are held,
so the fine fragments of the slot pass through the hold queue one by one, and
each release increments the count. With the ROP holding C1's and the fine
fragments' retires, the release of F4 finds the count at its top. A count
that wraps here lets a later coarse fragment pass F2 to F4. The rule is that
a fine head release that finds its count at 63 changes nothing and is issued
again later, while retires continue. The specification (section 4.3) states
it. Note that once a slot is held, every later fine fragment on it goes
through the hold queue until the queue has drained, so the count can reach
63 through releases alone.

Bench sequence (``limits``): F(0, slot 0), C(1, slot 0). ROP retires F0
only. F(2..70, slot 0), with the ROP holding every other retire for 300
cycles. F2 to F64 take the count to 63, no write of F65 may be offered
until a retire on slot 0, ``ERROR_COUNT`` must stay zero, and every write
must follow interface section 5.1.

6.3 Coarse Head With Nothing to Release It
------------------------------------------

Option ``NO_RECHECK``. F0 on slot 0 is issued, C1 (slot 0) is held behind
it, and C2 (slot 0) is held behind C1 because C1 set ``held``. The retire of
F0 releases C1. C2 is now the head, but coarse writes carry no count, so no
retire will ever take a count of its tile to zero, and C2 and every fragment
on the tile wait for ever (deadlock). The rule chosen is that a re-check is
issued each time a coarse fragment becomes the head of the hold queue, and
again after a release attempt that found no expander entry. A re-check is
not issued in other cycles, because a waiting coarse head would then take the
pipeline slot of every lookup until its tile clears. The specification lists
the re-check (section 4.1) but not when it is issued.

Bench sequence (``forward``): ROP holds. F(0, slot 0), C(1, slots 0..3),
C(2, slots 0..3), F(3, slot 1). Retire F0 and no other fragment. C1, C2 and
F3 must all be written, in that order.

6.4 Head Operation After Its Head Has Left
------------------------------------------

A re-check issued for coarse head C can meet the retire that releases C in
the cycle before it. The re-check then reaches the decision stage with a new
head. The model has every head operation carry the order index of its head
and do nothing if the head has changed, while the release that changed the
head schedules an operation for the new head. A re-check that applied the
coarse rule to a new fine head would release it without a count, which is
the fault of design review R3 (option ``FINE_RELEASE_BARE`` shows that
fault). The rule needed is that a head operation acts only on the head it
was issued for, or decides by the kind of the head it finds. The
specification does not say which.

Bench sequence (``forward``): F(0, slot 0), C(1, slots 0..3), F(2, slot 0),
F(3, slot 1), repeated with the retire of F0 entering the pipeline in each
cycle from two before to four after C1 is held. ``ERROR_COUNT`` must stay
zero (no retire finds a zero count), and the writes must follow interface
section 5.1.

6.5 Lookup Waiting in the Pipeline
----------------------------------

Option ``LOOKUP_STALLS`` keeps a lookup that cannot proceed in the decision
stage. F0 and F1 on slot 0 take the count to its top, F2 waits at the
decision stage, and the retire of F0 can no longer enter, so the block
hangs (deadlock). This is design review R1, and the rule of the
specification (section 4.5) removes it.

Bench sequence (``limits``): as in section 6.1 without C64, with ROP
latency 200.

6.6 Fine Head Released Without a Count
--------------------------------------

Option ``FINE_RELEASE_BARE``. F0 on slot 0 is issued, C1 (slot 0) and F2
(slot 0) are held, the retire of F0 releases C1, and F2 is released without
a count. This is design review R3, caught by the count invariant.

Bench sequence (``forward``): F C F F C on one tile, as in the
``forward`` run.

6.7 Stray Retires in Traffic
----------------------------

Options ``STRAY_IN_TRAFFIC`` of both models. A coarse retire never touches a
count, so a stray coarse retire always completes the order it names. In the
link model a quad F(0) to partition 0 is accepted and a stray coarse retire
naming order 0 arrives on that port before F0's write has retired: the top
clears the owed bit and releases quad 0 before its write has committed. In
the pipeline model the stray names the order index that the top allocates in
the next cycle, and it reaches the top after that quad's fragment arrives.
A stray fine retire on a slot with a nonzero count decrements it and
completes its order in the same way. The resolver detects a stray retire
only when it finds a zero count (fine) and its order owes nothing by the
time its completion reaches the top (either kind).

The rule proposed is that the ROP never returns a retire that it does not
owe, and that ``ERROR_COUNT`` bits 15:8 and 23:16 are diagnostics and not a
defence. The checked models inject stray retires only on an idle block,
naming the order index released last, and both drops are then exact.

Bench sequence (``errors``): with no quad outstanding and the last released
quad having order n, retire {order n, tile T, slot 2, kind 0} on port 0
twice and {order n, kind 1} once. ``ERROR_COUNT`` bits 15:8 must rise by 2
and bits 23:16 by 1, no ``rel_valid`` may follow, and a quad F on tile T
accepted next must write, retire and release normally.

6.8 Retires Kept Across a Core Reset
------------------------------------

Option ``ROP_KEEPS_ON_RESET`` lets the ROP keep its outstanding writes
through a core reset. Quad 0 to partition 0 is written, the core is reset,
the first quad after the reset is again order 0 to partition 0, and the old
retire of order 0 clears its owed bit. This is design review R2, and the
ROP contract (interface section 4.3) removes it.

Bench sequence (``core_reset``): F(0) and F(1) to partition 0 with ROP
latency 100. Assert ``rst_n`` for 4 cycles 20 cycles after F1 is accepted,
with the ROP model reset too. After ``quad_ready`` rises, F(0) to partition 0
in the first ready cycle. No retire may arrive for the writes offered before
the reset, and quad 0 must be released only after its own retire.

7. Faults and Gaps in the Specifications
========================================

7.1 Interface Specification
---------------------------

The interface specification is silent or loose in the places below. None of
them changes a port.

- Section 5.2, "retire that finds a zero count". A coarse retire never finds
  a count, so a coarse stray is never dropped at the partition, and a stray
  of either kind in traffic corrupts ownership (section 6.7). Proposed text:
  "The ROP returns exactly one retire for each fragment. A fine retire that
  finds a zero count, or a completion for an entry that owes nothing from
  that partition, is dropped and counted. Any other retire that the ROP does
  not owe is outside this contract."
- Section 5.2, "completion for an entry that owes nothing". The check is made
  when the completion reaches the top, some cycles after the retire, so a
  stray that names an index about to be allocated clears the new quad's owed
  bit (section 6.7). The bench must send such strays only on an idle block.
- Section 4.3 does not say whether the ROP may stop taking writes while its
  retires are not taken. The pipeline model assumes that it may, which is
  the harder case and the one that makes design review R1 a hang.

7.2 Hold Queue Head Operations
------------------------------

The specification does not say when a re-check is issued or what a head
operation does when the head has left before it reaches the decision stage
(sections 6.3 and 6.4). Proposed text for section 4.3: "A re-check is issued
when a coarse fragment becomes the head and again after a release that found
no expander entry. A head operation carries the order index of its head and
does nothing if that head has already been released."

7.3 Relay Lanes
---------------

The interface specification does not describe the relay station. The model
follows the specification (section 6): one lane per far partition, each
with its own credit at the top, and a lane entry freed when it is forwarded.
A 4x4 quad then needs a credit on both lanes at once, as for any other first
hop. A single shared lane would instead have to keep an entry until both
far partitions had taken it.

7.4 Expander Entry Reservation
------------------------------

The specification (section 4.5) lets an operation that can hand a fragment
to the expander enter only when an entry is free for it, and lets a retire
that clears the tile of a coarse head release that head unless the expander
is full. With two tiles these meet: a lookup on tile B enters with the last
free entry reserved, and in the next cycle a retire on tile A releases A's
coarse head into that entry, so the lookup reaches the decision stage with
no entry. Proposed text: "A retire releases a coarse head only into an
expander entry that no operation in the pipeline has reserved, and otherwise
leaves the head to a re-check." This case was found by reading. It cannot
occur with one tile in the model, so it is not checked. The specification
also gives no depth for the expander queue, and the model uses one entry, as
the expander input register of the cycle plan suggests.

Bench sequence (``backpressure``): ``wr_ready`` low on port N. Tile A:
F(0, slot 0), C(1, slots 0..3). Tile B (same partition): F(2, slot 0). Fill
the expander, retire F0 and raise ``wr_ready`` in the cycle in which F2 is
looked up. F2 and C1 must both be written, with no lost or repeated write.
