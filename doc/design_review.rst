..
   ============================================================================
   design_review.rst
   Design faults found by review and models, and their fixes
   ============================================================================

==========================
VRS Resolver Design Review
==========================

The architecture was reviewed by reading, against its requirements, before
design work began. Concrete cases were worked through it in ordinary traffic,
at limits, in errors and resets, in area and pins against the floorplan, and
in the timing and IR budgets. Only faults shown by a failing case were kept.
Each was fixed in the architecture, and no target was relaxed. A later change
to the architecture is reviewed in the same way and its findings are added
here. Findings R15 to R20 came later, from the Murphi models and from writing
them (``doc/models.rst``, sections 6 and 7), and are fixed in the design as
built. R21 came from the first placement of the top. R22 to R26 came from a
second review of the plan. The design as built already handled R22 to R24,
R25 was fixed in the RTL, and R26 is a rule for the top's analysis, which
is not built yet.

1. Findings
===========

The findings are listed below. The fix column gives the section of the
specification that now holds the fix. The last column names the testbench
run, the Murphi model or the sign-off run that covers the finding, with the
model option that gives its counterexample in parentheses. A bench run that
does not yet hold the case is marked as planned. A serious finding hangs the
block, corrupts the order of writes or misses a target. A moderate one gives
a wrong result in a narrower case or leaves a plan that does not fit.

====  ===============================  ========  ========  ====================
ID    Finding                          Severity  Fix       Covered by
====  ===============================  ========  ========  ====================
R1    a waiting lookup blocks the      serious   4.1, 4.5  limits, vrs_pipeline
      retire that would free it
R2    stale retires after a core       serious   4.6,      core_reset, errors,
      reset wrap counts and clear new            4.7, 8.2  vrs_link
      owed bits
R3    a fine quad released from the    serious   4.3       forward,
      hold queue is never counted                          vrs_pipeline
R4    the forward covers distance 1    serious   4.4       forward,
      only, and the write-back makes                       vrs_pipeline
      a distance-2 hazard
R5    a still-held test by 9-bit       serious   4.3       limits, vrs_pipeline
      compare against the head
      aliases after the wrap
R6    a 1.5% IR share for the top is   serious   10        signoff power and ir
      below what the kit gives at SS                       at both levels
R7    an empty fine quad is counted    moderate  4.2       errors
      and never retired
R8    two completion sources meet on   moderate  4.6       errors, random,
      one lane in one cycle                                vrs_link
R9    clock-gated banks miss their     moderate  8.2       four-state run,
      synchronous reset                                    apb_reset
R10   the kit's 256x32 model ORs       moderate  7         workload, signoff
      writes and both SRAM models are                      gatesim
      stubs
R11   ``quad_ready`` is wrong on both  moderate  8.2       core_reset,
      edges of a core reset                                apb_reset, latency
R12   partition {ty[0], tx[0]} sends   moderate  3.1       workload
      a tile row to two partitions
R13   unit estimates miss 20,000 and   moderate  2         first synthesis, S1
      omit hold buffers                                    to S3, P2
R14   a 40 um top region is 61% full   moderate  9.3       floorplan target
      before repair                                        check
R15   a lookup behind a retried one    serious   4.5       limits, vrs_pipeline
      is decided first and held ahead                      (NO_SQUASH)
      of it
R16   a fine head released at count    serious   4.3       vrs_pipeline
      63 wraps the count                                   (RELEASE_AT_TOP);
                                                           bench: planned in
                                                           run limits
R17   a coarse head behind a coarse    serious   4.3       vrs_pipeline
      head is never re-checked                             (NO_RECHECK); bench:
                                                           planned in run
                                                           forward
R18   a head operation meets a new     serious   4.3       vrs_pipeline; bench:
      head and releases it by the                          planned in run
      wrong rule                                           forward
R19   a retire takes the expander      serious   4.5       no model; bench:
      entry that a lookup in the                           planned in run
      pipeline needs                                       backpressure
R20   a stray retire in traffic        moderate  4.6       errors, vrs_link,
      completes a live fragment                            vrs_pipeline
                                                           (STRAY_IN_TRAFFIC)
R21   the reset gating of the ROP      serious   8.2       placement runs T4
      ports misses 900 MHz from one                        and T5, core_reset
      synchronizer
R22   a younger lookup passes one      serious   4.5       limits (retry order)
      that left for a retry and
      writes before it
R23   a re-check in flight releases    serious   4.3       forward (head
      the next hold-queue head                             handover)
R24   a full expander queue stops a    serious   4.5       backpressure (full
      retire that must release a                           expander)
      coarse head, and the ROP
      deadlocks with the partition
R25   an APB reset asserted between    moderate  8.2       apb_reset (reset at
      ``pclk`` edges sends the core a                      a send) and the
      hold limit with mixed bits                           reset assertion in
                                                           ``vrs_resolver``
R26   the top's IR drop check has no   moderate  10        top ``ir`` item of
      load for the partitions                              the sign-off run
                                                           (not built)
====  ===============================  ========  ========  ====================

2. Failing Cases
================

**R1.** The ROP retires 80 cycles after each write, and one fine quad per
cycle arrives on one slot. The count reaches 63 at cycle 67 and the 64th quad
waits in the decision stage. The first retire arrives at cycle 90 but cannot
enter the pipeline, ``rop0_rt_ready`` stays low and the block hangs. A full
hold queue with a coarse head closes the same loop. Retires now enter first,
then head operations, then lookups, and a lookup that cannot proceed leaves
the pipeline and is replayed from the FIFO head. The ``limits`` run drives a
count to 63 and fills the hold queue under a long ROP latency.

**R2.** Quad 37 writes on ``rop1_wr_*``, ``rst_n`` pulses, and the ROP later
returns the retire {37, T, slot 2, fine}. The count of slot 2 in tile T wraps
from 0 to 63, so every later coarse fragment on T is held for ever, and the
new quad 37 loses the owed bit of partition 1. The arbiter and the ROP are
now reset with ``rst_n`` and drop their outstanding work. A fine retire that
finds a zero count, or a completion for an entry that owes nothing, is
dropped and counted. The ``core_reset`` run resets the ROP model with the
block in mid-traffic, and the ``errors`` run sends stray retires.

**R3.** F0 is sent on slot 1 of a tile and C1 is held behind it. F2 and F3
on slot 0 are held behind C1. When they leave the hold queue their count is
not incremented, so a later coarse C4 finds zero counts, is sent ahead of F3's
write, and F3's retire then wraps the count. A fine head is now released by
an operation that increments its count before the head advances. The
``forward`` run plays the sequence F, C, F, F, C on one tile.

**R4.** Operation A on tile T writes back in cycle 6 and operation B on tile U
follows. Operation C on tile T reads in cycle 6, its read is dropped for the
bank collision, and in cycle 7 the only forward is B's, so C sees A's count as
zero. The write-back now leaves at the end of the decision cycle, straight
from the update logic, with the macro's write setup inside the loop. Every
operation then sees all earlier ones on its word at any distance. The
``forward`` run covers one tile at distances 1 and 2.

**R5.** Quad 1 is the coarse head for 400 cycles. Quad 300 is held on tile B,
and quad 301 on tile B decides whether 300 is still held by a half-window
compare of 300 against the head's index 1, and is sent ahead of it. A release
now clears ``held`` in every slot whose tag equals the released index, and
the ``held`` bit alone tells whether a slot is held. The ``limits`` run keeps
long holds over more than 512 quads.

**R6.** An estimate for a grid in this kit at 1.6 W/mm2 gave a static drop of
2.7% with point sources and 1.3% under 16 um pads, and the SS corner raises a
drop percentage by about 1.23. The SRAMs' own Liberty adds about 2.4 mW per
macro at full clock rate to the 2 mW estimate. A 1.5% share for the top
therefore fails at SS. The split is now 0.4% for the partition and 1.6% for
the top, idle banks have their clocks gated, and the specification states the
pitch and footprint of the chip's feed points. The power and IR checks of
``signoff run`` cover both levels at SS, and the first grid run is planned to
be recorded in ``runs/``.

**R7.** Fine quad E with an empty mask increments count 2 and never gets a
retire, so tile A holds every later coarse fragment for ever. A fragment with
no covered sample now completes at lookup and touches neither the word, the
hold queue nor the expander. The ``errors`` run sends empty fine, 2x2 and
4x4 quads, and 4x4 quads with empty parts.

**R8.** A coarse retire completes part X in the same cycle in which a lookup
completes the empty part Y, and one of the two completions is lost.
Completions now leave from the decision stage only, and coarse retires pass
through the pipeline. The ``errors`` and ``random`` runs send 4x4 traffic
with empty parts, and ``vrs_link`` checks that completions are conserved.

**R9.** The hold limit is written to 8 and ``presetn`` pulses with no write.
The gated register bank sees no clock edge during the reset and reads back 8.
Every clock gate of a bank with a reset value is now enabled by its domain's
reset. The four-state simulation after reset and the ``apb_reset`` run, which
reads the reset values, cover it.

**R10.** Quad 0 writes 0x005 to table entry 0 and quad 512 writes 0x00A to the
same entry. The kit's model ORs the two and reads back 0x00F. The project now
uses its own plain-write models of ``fakeram7_128x64`` and
``fakeram7_256x32``. The ``workload`` run goes past 512 quads and checks every
released export index, and the gate-level simulation of ``signoff run``
repeats it on the netlists.

**R11.** ``rst_n`` falls while ``quad_ready`` is high and the quad offered in
that cycle is lost. After the release ``quad_ready`` rises before the 128-cycle
sweep ends, so the first quad waits about 140 cycles. Every ready output is
now forced low by the asynchronously asserted reset, and ``quad_ready`` rises
only when every sweep is done and every credit is back. The ``core_reset``
and ``apb_reset`` runs make an access in the first cycle after each reset,
and the ``latency`` run measures the first quad after a core reset.

**R12.** With the partition taken as {ty[0], tx[0]}, a run of 2x2-rate quads
along one tile row reaches only two partitions and gives 8 pixels per cycle.
The partition is now {ty[0] ^ tx[1], tx[0] ^ ty[1]}, which still gives a
4x4-rate quad one tile in each partition at one local index. The
``workload`` run sends raster-ordered runs.

**R13.** The partition's units added up to 18,000 cells, and the hold buffers
at the macro inputs (about five per input) were not counted. The estimates
were raised to 20,000 placed cells, and ``HOLD_DEPTH`` was kept within 8 to
16, to be set to bring the placed count nearest 20,000, so that no logic is
added outside the accepted range. The first synthesis then showed the
estimates far too high: the partition synthesizes to 6,287 cells at depth 12
and 6,960 at 16, and run P2 placed 7,787 cells at depth 12. ``HOLD_DEPTH`` is
therefore 16, and the partition stays well below its planned size
(specification, section 2).

**R14.** A 40 um top region gives 4,000 um2. It must hold 702 um2 of SRAM,
about 1,170 um2 of scan flops and 580 um2 of other cells, which is 61% before
the clock tree and repair. The top region was made 50 um wide and the strip
lengthened to match. The top's own logic then synthesized to 17,359 cells
against the planned 12,000, and a 70 um region failed legalization in run
T1, so the region is now 90 um wide (run T2). The floorplan target check in
CI holds the top's placed database to it.

**R15.** With the ROP holding its retires, 63 fine quads on slot 0 of tile T
take the count to 63, and the lookup of the 64th fails. A 2x2 quad on T in
the read stage behind it goes on to the decision stage, is held and sets
``held`` on every slot. The fine quad is then replayed, finds ``held`` set and
joins the hold queue behind the 2x2 quad, which would write first. A failed
lookup now cancels the lookup behind it, and every younger lookup is replayed
from the FIFO in order. The ``limits`` run ends 100 fine quads on one slot,
retried at count 63 under a 200-cycle ROP latency, with a 2x2 quad on that
tile directly behind them in the partition's input.

**R16.** F0 on slot 0 of tile T is sent, C1 is held behind it, and the retire
of F0 releases C1. Every later fine quad on slot 0 finds ``held`` set by the
one before it and is held too, so the slot's fine quads pass through the
hold queue one by one and each release increments the count. With the ROP
holding their retires, a release finds the count at 63, and a count that
wraps lets a later coarse quad pass them. A fine release that finds the
count at 63 now changes nothing, and the head is sent again later while
retires continue. The bench case (F0 and C1, only F0 retired, then 69 fine
quads on slot 0 with their retires held for 300 cycles) is planned in the
``limits`` run.

**R17.** F0 on slot 0 is sent, C1 and C2 on all slots of the tile are held
behind it, and the retire of F0 releases C1. C2 is then the head, but coarse
writes carry no count, so no retire will ever take a count of its tile to
zero, and the tile waits for ever. A re-check is now started when a coarse
fragment becomes the head and again after a retire found no expander entry
for it, and in no other cycle, so a waiting head never takes the slot of a
lookup. The bench case (F0, C1, C2, then F3 on slot 1, with only F0 retired,
after which C1, C2 and F3 must write in that order) is planned in the
``forward`` run.

**R18.** A re-check started for coarse head C meets the retire that releases C
in the cycle before it, and reaches the decision stage with a new head. If
that head is fine and the re-check applies the coarse rule, the head is
released without a count, which is the fault of R3. A head operation in the
read stage is now cancelled when the decision stage releases or defers its
head, and the new head gets an operation of its own kind. ``vrs_pipeline``
checks the rule in its own form, in which a head operation carries the order
index of its head. The bench case (F0, C1 on all slots, F2 on slot 0 and F3
on slot 1, with the retire of F0 entering in each cycle from two before to
four after C1 is held) is planned in the ``forward`` run.

**R19.** With ``wr_ready`` low, a lookup on tile B enters with the last
free expander entry counted for it, and in the next cycle a retire on tile A
of the same partition releases A's coarse head into that entry. The lookup
reaches the decision stage with no entry. Lookups and head operations now
fill at most three of the four entries, the fourth is kept for a head
released by a retire, and a retire that finds the queue full leaves the head
to a re-check. The case needs two tiles, which the pipeline model does not
have. The bench case (F0 and C1 on tile A, F2 on tile B, the retire of F0
and ``wr_ready`` raised in the cycle in which F2 is looked up) is planned in
the ``backpressure`` run.

**R20.** A coarse retire never touches a count, so a stray coarse retire
always completes the order it names. A stray naming order 0 on port 0 while
the write of quad 0 is outstanding clears its owed bit and releases quad 0
before its write has committed. A fine stray on a nonzero count does the
same. The block detects a stray only when it finds a zero count (fine), or
when its order owes nothing by the time the completion reaches the top. The
contract now states that the ROP returns exactly one retire for each
fragment, that the two drops are diagnostics, and that any other stray is
outside the contract (interface specification, section 5.2). Both models
inject strays on an idle block only, and their ``STRAY_IN_TRAFFIC`` options
show the fault. The ``errors`` run sends fine retires to zero counts and
coarse retires for entries that owe nothing, on an idle block.

**R21.** The core reset synchronizer drives every ready and valid gate of
the block. Partition 3's ``rop3_rt_ready`` then depends on a path from the
synchronizer's release, across 300 um of strip and the partition, to the
port with 445 ps of output delay. At placement it arrived at 730.8 ps
against 633 ps (run T4, -97.8 ps). Each partition and the relay station
now take the synchronized reset through a register of their own, and the
partition gates its ROP outputs with that register, so the ports fall at
the first clock edge of the reset together with the logic behind them,
while ``quad_ready`` and ``rel_valid`` still fall at once. Run T5 met the
placement target (-3.2 ps) and the ``core_reset`` run checks the port
states from the second edge of the reset on.

**R22.** The hold queue is at its limit and tile T has a count of 1 in slot 0.
A 2x2 quad C on T is read in cycle N, directly followed by a fine quad F on
slot 1 of T. In N+1, C is to be held, finds no room and leaves for a retry
without writing its word. F, read in N+1, finds no ``held`` bit in N+2 and is
sent, and C is sent later, so its coarse write covers F's younger fine write.
This is the fault of R15 with a fine quad behind the retried one, and the fix
of R15 holds it: the lookup in the read stage is cancelled and every younger
lookup is replayed from the FIFO in order. The ``limits`` run plays this pair
on every partition with the hold limit at 1.

**R23.** The hold queue holds 2x2 quad C on tile T and then 2x2 quad D on tile
V. T and V each have one fine write outstanding. C becomes the head in cycle
1, while the retire of T's last fine write is in the decision stage and a
re-check for C is issued behind it. The retire releases C, and the re-check,
which finds T's four counts at zero in the forwarded word, releases the new
head D in cycle 2, ahead of V's fine write. A head operation in the read
stage is now cancelled when the decision stage releases or defers its head
(the fix of R18), and head operations are started only while the head is
pending, so a fine head cannot get a second release either. The ``forward``
run plays the case, and the same case with a fine head behind C, on every
partition.

**R24.** The ROP holds ``wr_ready`` low while its retire buffer is full, and
the partition's write port and expander queue are full. The retire that
takes the last count of tile T to zero finds a coarse head on T and no
expander entry. A retire that waits for the entry stops ``rop_rt_ready``, the
ROP never frees its buffer, and both sides wait for ever. A lookup that must
enter a full expander queue closes the same loop. Lookups and head operations
now enter only with an entry free beyond the one kept for a release by a
retire, and a retire that finds the queue full completes and leaves its head
to a re-check. The ROP model of the ``backpressure`` run holds ``wr_ready``
low while eight retires are owed, with three as its buffer, and a retire must
then release a head into a full queue on every partition.

**R25.** ``CONTROL`` resets to the full depth and a write of 3 sets the held
value and the request at one ``pclk`` edge. ``presetn`` falls just before that
edge, and the asynchronously asserted reset reaches the flops at different
times, so some bits of the held value take the reset value (16), the others
the written value, and the request is still set. The core, which is not in
reset, takes a value that was never written, such as 0 or 19, and the
partitions clamp it to 1 or 16. The APB registers now take
``presetn`` through a two-flop synchronizer, so their reset is asserted at a
``pclk`` edge, and ``apb_pready`` falls with them. The core keeps
the asynchronously asserted reset, because a core reset also resets the ROP
and the arbiter, every core flop is reset again at the following edges, and
what crosses to ``pclk`` is checked there (specification, section 8.2). An
assertion in ``vrs_resolver`` fails when the reset of the APB registers
changes while ``pclk`` is low, and the ``apb_reset`` run drops ``presetn``
0.1 ns before the edge that starts a ``CONTROL`` send.

**R26.** At 2 mW each, 64 mW of the 34 SRAMs' power is inside the
partitions, and the partitions are handed up as an abstract and a timing
model with no power. A top analysis from these inputs alone would load the
M8 and M9 grid with little more than the top's own cells and could pass at
1.6% while the real grid carries at least 64 mW more. The specification
(section 10) now requires each partition's pins to carry its signed-off SS
power, SRAMs included, and the check to fail without it. The sign-off
command loads a hardened block with its own run's power by default (21.2 mW
for run P9). The top's ``ir`` item will show it once the top is routed.
