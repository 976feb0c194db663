..
   ============================================================================
   specification.rst
   Resolver architecture, floorplan, clocking and budgets
   ============================================================================

==========================
VRS Resolver Specification
==========================

1. Design
=========

The VRS resolver (``vrs_resolver``) orders coarse and fine shading fragments
in one render backend of a desktop GPU. Each of the GPU's 12 render backends
holds one copy, between the raster-order quad arbiter and the color ROP. The
block accepts one quad per cycle, gives it an order index and broadcasts it
over credit-based links to four partitions, each of which owns a quarter of
the 4x4-pixel tiles. A partition checks every fragment against the scoreboard
word of its tile, holds coarse fragments that older fine fragments still
overlap, expands coarse fragments into fine-quad writes and drives its own
ROP port. The top keeps an in-order completion table and releases each quad
back to the arbiter, with its export-buffer index, once every partition that
it touches has completed. Four ROP ports that each take one fine quad per
cycle give 16 pixels per cycle on coarse-rate workloads.

The ports, registers and transfer rules are given in the interface
specification (``doc/interface.rst``). This document describes the design as
built in ``rtl/``. A figure that comes from a run names it: the first
synthesis of the RTL (section 2), the flow's synthesis runs S1 to S4 in
``runs/synthesis.rst``, the placement runs P1 to P3, T1 and T2 in
``runs/placement.rst``, and the model runs of ``doc/models.rst``. Every
other size and delay is a target or an estimate and is marked as such.

The block is built in two levels on the ASAP7 PDK. The partition is hardened
once and placed four times. The table below gives the names used by the
constraints, the flow and the specification's limits.

=========================  ==================================================
Item                       Name
=========================  ==================================================
Top level                  ``vrs_resolver``
Partition level            ``vrs_partition``, instances ``u_part0`` to
                           ``u_part3``
Core clock and reset       ``clk`` (900 MHz, 1.111 ns), ``rst_n``
APB clock and reset        ``pclk`` (100 MHz), ``presetn``, asynchronous to
                           ``clk``
Modes                      ``func``, ``shift``
Scoreboard SRAM            ``fakeram7_128x64``
Completion-table SRAM      ``fakeram7_256x32``
Shared definitions         ``rtl/vrs_pkg.sv``
=========================  ==================================================

2. Units
========

The units are listed below with the plan's cell estimates and the counts of
the first synthesis (Yosys on the RTL alone, SRAMs as black boxes, before
scan insertion), at a hold depth of 12. Each unit was synthesized alone, so
the units do not add up exactly to the count of their level.

=========  ===================  ===============================  =======  =====
Level      Unit                 Function                         Planned  Built
=========  ===================  ===============================  =======  =====
top        input stage          head and skid registers on the       900  1,601
                                quad port, ``quad_ready`` from
                                a flop, outstanding-quad count
top        order and broadcast  order index, target decode,        1,200  1,604
                                mask slices, first-hop credits
top        completion table     512 entries, export index and      8,500  9,501
                                tag in SRAM, owed bits in
                                flops, release window
top        relay station        two lanes of four entries for      1,400  2,839
                                partitions 2 and 3, in the
                                middle channel
top        APB and core         APB3 slave, ``CONTROL``,           1,500    984
           registers            ``STATUS``, handshakes,
                                counters
partition  input FIFO           four entries, replay from the      1,500  1,095
                                head, one credit per entry
                                freed
partition  scoreboard           eight 128x64 banks, read and       6,500  1,423
                                decision stages, one-cycle
                                forward
partition  hold queue           circular queue of                  8,000  2,328
                                ``HOLD_DEPTH`` entries
partition  expander             four-entry queue, coarse           1,500  1,090
                                fragment to up to four
                                fine-quad writes
partition  ROP ports            two-entry write skid buffer,       2,500    512
                                three-entry retire buffer
=========  ===================  ===============================  =======  =====

The partition synthesizes to about 6,300 cells at a hold depth of 12 (6,287,
with 2,559 flops and 33 clock gates) and to about 7,000 at 16 (6,960),
against the planned 20,000. The top synthesizes to about 17,400 cells of its
own (17,359, with 4,483 flops and 47 clock gates) against the planned
12,000. The plan's estimates were off unit by unit. The hold queue came out
at 2,328 cells against 8,000 and the scoreboard at 1,423 against 6,500,
while the completion table, the relay station and the input stage came out
above theirs.

The flow's synthesis maps every flop to a cell with a scan twin and uses
ABC's speed script, so its counts are higher. The table below gives each
level at every step. The flow's partition counts include the eight SRAMs.

=======================  =======  ===============  ==============  =============
Level                    Planned  First synthesis  Flow synthesis  Placed
=======================  =======  ===============  ==============  =============
partition, depth 12       20,000            6,287  7,731 (S1)      7,787 (P2)
partition, depth 16       20,000            6,960  8,701 (S3)      about 8,760
                                                                   (estimate)
top, own cells            12,000           17,359  20,700 (S4)     22,733 (T2)
=======================  =======  ===============  ==============  =============

``HOLD_DEPTH`` (``PARTITION_HOLD_DEPTH`` in ``rtl/vrs_pkg.sv``) is set to 16,
the largest accepted depth, because it brings the partition nearest its
planned size. No logic is added to reach a size. Peak rate does not depend
on the depth, and the sustained workload must still reach 16 pixels per
cycle with the hold limit at 8.

The sign-off limits give each level a cell setting, and the sign-off
command holds the synthesized count to at most 1.5 times it. The placed
count, with scan, the clock tree and repair, is not bounded by it. The
table below gives the settings and the built sizes, synthesized as the
sign-off command counts them (flops, logic and the macros) and placed after
routing.

=============  =======  =========  ===========  ===========  ============
Level          Setting  Bound      Synthesized  Logic cells  Placed
=============  =======  =========  ===========  ===========  ============
partition       17,000     25,500        8,566        7,906         9,366
top, own        24,000     36,000       20,423       18,548        24,628
whole block         --         --           --       50,172        62,092
=============  =======  =========  ===========  ===========  ============

The partition's figures come from run P10 and the top's from run T15, built
on P9. The partition's setting is twice its synthesized count at depth 16. The whole
block (four partitions and the top's own cells) comes to 62,092 placed
cells against the requirements' estimate of about 92,000.

3. Tiles and Scoreboard
=======================

3.1 Tile Map
------------

Tiles, slots, fragments and the partition map are defined in the interface
specification, section 3.1. Tile (tx, ty) belongs to partition
{ty[0] ^ tx[1], tx[0] ^ ty[1]} at local index L = {ty[5:1], tx[5:1]}. Along a
row ty is fixed, so the partition is tx[1:0] XORed with a constant. Four
consecutive tiles take all four values of tx[1:0] and fall in four different
partitions. Along a column the partition is {ty[0], ty[1]} XORed with a
constant, with the same result. A raster run of quads therefore spreads over
all four ROP ports.

A 4x4-rate quad is aligned to 8 pixels, so its tiles (tx + a, ty + b) have
tx[0] = a and ty[0] = b, and fall in partition {b ^ x[3], a ^ y[3]}. The four
tiles go to four different partitions, all at the same local index. The top
places each partition's 64 mask bits in that partition's slice of the
broadcast, so a partition needs no identity of its own. The ``lsb`` field of
the fragment word (interface specification, section 8.1) restores the pixel
coordinates of its writes.

3.2 Bank Hash
-------------

Each partition holds its 1,024 tile words in eight banks of 128 words. With
tx' = L[4:0] and ty' = L[9:5], a tile word lies at the following bank and
row.

::

    bank = tx'[2:0] ^ ty'[2:0]
    row  = {ty'[4:0], tx'[4:3]}

The map is a bijection. Both sides have 1,024 values, and the map can be
inverted: ty' = row[6:2], tx'[4:3] = row[1:0] and
tx'[2:0] = bank ^ row[4:2]. Every bank and row therefore holds exactly one
tile. Horizontally adjacent local tiles have the same ty' and differ by one
in tx', so their tx'[2:0] differ and so do their banks. Vertically adjacent
local tiles differ by one in ty' and fall in different banks for the same
reason. Eight consecutive local tiles in a row or a column use all eight
banks.

3.3 Scoreboard Word
-------------------

The 64-bit word of a tile holds one 16-bit slot for each fine-quad position.
Slot k lies in bits 16k+15 to 16k and holds the fields below.

=======  =======  ===========================================================
Bits     Field    Meaning
=======  =======  ===========================================================
5:0      count    fine writes sent at this slot and not yet retired
14:6     tag      order index of the youngest fragment admitted at this slot
15       held     that youngest fragment is in the hold queue
=======  =======  ===========================================================

After a core reset each partition writes zeros to all 1,024 words, one row of
all eight banks per cycle. Counting edge 0 as the first ``clk`` edge at which
the partition's reset register, one edge behind its ``rst_n`` port, is high,
the rows are written at edges 1 to 128, and ``ev_sweep_done`` is high for the
one cycle after edge 128. Operations can enter from that cycle, and
``rop_rt_ready`` rises one cycle later.

4. Ordering and Pipeline
========================

4.1 Operations
--------------

The ordering rules seen at the ports are given in the interface
specification, section 5. Inside a partition they are kept by one
read-modify-write pipeline on the scoreboard, with a read stage and a
decision stage, shared by the operations below. At most one operation that
touches a word enters in each cycle, chosen in the priority order below, and
a coarse retire can enter beside it.

========  =============  ========================  ==========================
Priority  Operation      Source                    Purpose
========  =============  ========================  ==========================
1         fine retire    retire buffer             return a count, complete
                                                   a fragment
2         release        fine hold-queue head      send the head to the
                                                   expander
2         re-check       coarse hold-queue head    send the head to the
                                                   expander once its tile is
                                                   clear
3         lookup         input FIFO, or the        admit a new fragment
                         boundary register when
                         the FIFO is empty
none      coarse retire  retire buffer             complete a fragment
========  =============  ========================  ==========================

Release and re-check are the two head operations. Only one applies at a time,
depending on the kind of the head. A coarse retire touches no word, so it
enters in the cycle in which it reaches the head of the retire buffer,
beside a head operation or the lookup of a nonempty fragment. The lookup of
an empty fragment also completes, so it waits for a cycle without a coarse
retire. A lookup enters from the FIFO head, or from the entry after the head
while the head's own lookup is in the decision stage.

4.2 Admission
-------------

A lookup decides on its fragment as follows.

- A fragment with no covered sample completes at lookup. It touches neither
  the word, the hold queue nor the expander.
- A fine fragment is held if the ``held`` bit of its slot is set. Otherwise it
  is sent to the expander and the count of its slot is incremented.
- A coarse fragment is held if any of the four slots of its tile has a nonzero
  count or a set ``held`` bit. Otherwise it is sent to the expander.
- Every admitted fragment writes its order index to the tag of each slot that
  it covers and sets ``held`` there if it was held. A fine fragment covers
  its slot, and a coarse fragment covers all four slots whatever its slot
  masks.

A held fragment joins the tail of the hold queue and pulses ``ev_held``.
Coarse writes carry no count, because the ROP never commits a younger write
ahead of an older coarse write (interface specification, section 4.3).

4.3 Hold Queue
--------------

The hold queue is circular, with the head's fields in flops, and releases
only its head, in order. The head is pending until a head operation for it
enters, and in flight until that operation is decided.

A fine head is released by a release operation, which increments the count
of its slot and hands it to the expander, and the head advances only then. A
release that finds the count at 63 changes nothing, and the head returns to
pending and is sent again while retires continue. Note that once a slot is
held, every later fine fragment on it passes through the hold queue until
the queue has drained, so the count can reach 63 through releases alone.

A coarse head is released by the first operation that finds all four counts
of its tile at zero. That is either a re-check, or the fine retire that
takes the last count of the tile to zero. A re-check is started when a
coarse fragment becomes the head, and again after a retire has found no
expander entry for it (section 4.5). It is not started in other cycles, so
a waiting coarse head never takes the pipeline slot of a lookup. A re-check
that finds a nonzero count leaves the head waiting for the retire.

A head operation does nothing once its head has left. A head operation in
the read stage is cancelled when the decision stage releases or defers its
head in the same cycle, and the new head gets an operation of its own kind.

A release clears ``held`` in every slot whose tag equals the released order
index. This tag compare is the sequence compare of the forward loop. Whether
a slot is still held is read from the ``held`` bit alone, so order indices are
never compared across the 9-bit wrap. The usable depth is the hold limit,
min(max(``cfg_hold_limit``, 1), ``HOLD_DEPTH``), registered in the
partition. A new limit applies to fragments held after it reaches the core,
and no held fragment is dropped when the limit falls below the queue's
occupancy.

4.4 Forward Loop and Write-Back
-------------------------------

The decision cycle takes the macro read data through a one-hot select of the
eight banks and the forward register, the tag compare, the count detects,
the update and the write data mux. The updated word is written back to its
bank at the end of that cycle, and the forward register loads it in every
cycle. The next operation on the same tile takes the forwarded word. Every
operation therefore sees every earlier operation on its word at any
distance, and back-to-back fragments on one tile need no bubble. The
macro's write setup lies inside this loop, and its budget is given in
section 12.

Every operation that touches a word (the lookup of a nonempty fragment, a
head operation, a fine retire) writes its word back, changed or not. The
write enable and address therefore come from the decision-stage register,
and only the write data comes from the update logic.

Each bank is single-port, and the write-back owns its bank for the cycle. A
candidate on the same tile enters and takes the forwarded word. A candidate
on another tile of that bank does not enter and is tried again in the next
cycle. A candidate held off this way does not stop a lower one, except that
while a fine retire is held off nothing on the tile being written enters.
The bank is then free in the next cycle, so a fine retire waits one cycle at
most. Each bank takes its read address from the highest candidate that
wants it, before the operation is chosen, to keep that choice off the
macro's address path. The bank hash of section 3.2 keeps neighbouring tiles
out of these cases.

4.5 Retries and Back-Pressure
-----------------------------

A lookup fails when a fine fragment finds its count at 63, or when a
fragment to be held finds the hold queue at its limit. The failed lookup
writes back its word unchanged and keeps its FIFO entry. The lookup behind
it in the read stage is cancelled, which costs one bubble, and every
younger lookup is replayed from the FIFO in order, starting with the failed
one. No younger lookup passes a failed one, because a younger fragment
decided first could be held and set the ``held`` bits that the older one
would then find. The FIFO frees an entry and returns a credit only when its
lookup succeeds. Retires and head operations keep their priority over the
replay, so a waiting lookup never blocks the retire that would let it
proceed.

The expander queue has four entries and takes at most one fragment per
cycle, from the decision stage. A lookup or head operation enters only if
the queue holds at most two entries, or at most one while the decision stage
holds an operation that can hand a fragment to the expander. The lookup of
an empty fragment needs no entry. Lookups and head operations therefore fill
at most three entries, and the fourth is kept for a coarse head released by
a retire. A retire releases a coarse head only into an entry that no
operation in the pipeline needs. When it finds the queue full it leaves the
head pending, and a re-check is started for it later. Back-pressure on the
ROP write port therefore never stops the retire port.

The retire port writes a three-entry retire buffer straight from the port.
``rop_rt_ready`` comes from a flop, set while the partition has swept and
the buffer holds fewer than three entries, and it is forced low by the
partition's reset register. It never depends on the write port. It can fall
for at most eight consecutive cycles when retires meet on one bank. The write port is a two-entry skid buffer
that takes one write per cycle from the expander queue head. The expander
writes one slot per cycle, in increasing slot order.

4.6 Completions
---------------

Completions leave a partition from its decision stage only, so each partition
sends at most one per cycle on ``cpl_*``. A fine retire decrements its count
and completes its fragment. A coarse retire completes its fragment without
touching a word. An empty fragment completes at lookup. A fine retire that
finds a zero count writes back its word unchanged, completes nothing and
pulses ``ev_stray_retire``, which the top counts in ``ERROR_COUNT`` bits
15:8.

The ROP returns exactly one retire for each fragment (interface
specification, section 5.2). The drop above, and the orphan check of the
completion table, catch some retires that are not owed, as diagnostics. A
coarse retire never finds a count, and a completion is checked only when it
reaches the top, some cycles after its retire. Any other retire that is not
owed therefore completes a live fragment early and is outside the contract.

4.7 Completion Table
--------------------

The completion table has 512 entries, one per order index, and holds at most
511 outstanding quads. The export index (12 bits) and the arbiter tag
(16 bits) of each entry are kept in two ``fakeram7_256x32`` banks interleaved
by the low bit of the order index. The owed bits, one per entry and
partition (2,048 in all), are flops in 32 clock-gated groups of 16 entries,
so the top takes a completion from all four partitions in the same cycle.

The input stage counts outstanding quads from the quad port, including the
two entries of its skid buffer, and holds ``quad_ready`` low at 511. The
table therefore always has a free entry for the quad at the head of the
input stage, and the broadcast stage checks only credits. A core reset
empties the table and restarts the order index at zero.

The head entry is released on ``rel_*`` when it is live and all four of its
owed bits are clear. The release decision reads a window of done bits that
is one cycle old: the head's group of eight entries and the entry after it,
selected by a one-hot copy of the head's group. The done bits of live
entries only rise, so the old window is safe for the head and for the entry
after it, and the table sustains one release per cycle. The allocation
writes the table SRAM in cycle 2 of section 5. When it falls on the bank
of the head read, the allocation wins and the head read goes exactly one
cycle later.

A completion whose owed bit is already clear, including one for a free
entry, is an orphan. It is dropped and counted in ``ERROR_COUNT`` bits
23:16. A quad with the reserved rate code owes nothing and is released in
order.

5. Pipeline and Latency
=======================

The table below is the path of a coarse quad with no contention, as built.
Cycle 0 is the cycle in which ``quad_valid`` and ``quad_ready`` are both
high, and each stage's register is loaded at the end of its cycle.
Partitions 0 and 1 take the broadcast register directly, and partitions 2
and 3 take it through the relay station.

==========  ==========  ========================================================
Partitions  Partitions  Stage
0 and 1     2 and 3
==========  ==========  ========================================================
0           0           input stage head register (or the skid register, if the
                        head is held) captures the quad
1           1           target decode, credit check and order index, broadcast
                        register and its valid bits loaded
2           2           ``bc_valid`` at partitions 0 and 1, their boundary
                        registers loaded, relay output register loaded, owed
                        bits and table SRAM written
\           3           ``bc_valid`` at partitions 2 and 3, their boundary
                        registers loaded
3           4           read: one operation picked and its bank read sent,
                        fragment written into the FIFO
4           5           decision: macro access, bank and forward select, tag
                        compare, count detects, update and write-back,
                        expander queue entry written
5           6           expander queue head loads the write port register
6           7           first write on ``ropN_wr_*``
==========  ==========  ========================================================

A fine quad takes the same path and cycles.

The first write comes at cycle 6 for partitions 0 and 1 and at cycle 7 for
partitions 2 and 3, against the bound of 11 cycles. The plan's table had one
more stage, an expander input register between the decision and the ROP
write register. Each cycle in which the quad waits at the head of the input
stage, or for a credit, adds one cycle. The decision cycle is the one-cycle
forward loop of section 4.4.

The other delays of the block without contention are given below.

==========================================  ===================================
Event                                       Result
==========================================  ===================================
``bc_valid`` of an empty fragment in        ``cpl_valid`` in cycle c+3
cycle c
retire taken on ``rop_rt_*`` in cycle r     ``cpl_valid`` in cycle r+3
coarse head released by the decision stage  first write in cycle d+2
in cycle d
``cpl_valid`` at partition 0 or 1 in        ``rel_valid`` in cycle c+5
cycle c
``cpl_valid`` at partition 2 or 3 in        ``rel_valid`` in cycle c+6
cycle c
reserved-rate quad accepted in cycle 0      ``rel_valid`` in cycle 6
==========================================  ===================================

6. Links and Credits
====================

Every link from the top to a partition is credit-based, with the long hops
pipelined by a flow-control-aware stage rather than by deeper end buffers, as
in "Bringing NoCs to 65 nm" (section "Link delay and link power"). The relay
station stands in the channel between partitions 1 and 2 and has one lane
for each of partitions 2 and 3. A quad leaves the input stage for the
broadcast register only when every first hop that it needs has a credit.
The credits are held as follows.

===========  ===========================  ======================  ==========
Sender       Receiver                     Credits                 Round trip
===========  ===========================  ======================  ==========
top          input FIFO of partition 0    4 (``FIFO_DEPTH``)      4 cycles
             or 1
top          relay lane 2 or 3            4 (``RELAY_DEPTH``)     2 cycles
relay lane   input FIFO of partition 2    4 (``FIFO_DEPTH``)      4 cycles
             or 3
===========  ===========================  ======================  ==========

Completions, credit returns and event pulses come back through plain
registers, because the top accepts all four completions in every cycle.
``cpl_*``, ``ev_*`` and ``cfg_hold_limit`` of partitions 2 and 3 pass
through one register in the relay station. Every partition port is
registered at the partition boundary.

The round trip of one credit between a sender (the top or a relay lane) and
a partition is shown below, with edges counted from the send.

====  =======================================================================
Edge  Event
====  =======================================================================
0     sender loads its output register and takes one credit
1     partition boundary register captures the word
2     lookup in the read stage, bank read sent, word written into the FIFO
3     lookup decided, FIFO entry freed, ``credit_out`` register set
4     sender loads a new word with the returned credit
====  =======================================================================

A credit can be used in the cycle in which it arrives, because
``credit_out`` feeds the sender's accept decision straight from the
partition's boundary register. The round trip is therefore four cycles, and
four credits carry one word per cycle, so ``FIFO_DEPTH`` and ``RELAY_DEPTH``
of 4 suffice. A lookup that fails keeps its entry, so its credit returns
only when the lookup succeeds. An empty relay lane passes an arriving word
straight to its output register, so it adds one cycle only, and it returns
one credit to the top for every word that it sends.

7. Memories
===========

The design holds 34 single-port SRAM macros, listed below. No ``256x64`` view
is used. The setup script builds a run-time copy of the ASAP7 platform under
``build/`` without the ``fakeram_256x64`` views, and a script checks that no
netlist, abstract or GDS contains a 256x64 instance.

===================  ==============  =====  ==================================
Macro                Size (um)       Count  Use
===================  ==============  =====  ==================================
``fakeram7_128x64``  16.72 x 21.60   32     scoreboard, eight banks per
                                            partition
``fakeram7_256x32``  8.36 x 42.00    2      completion table, export index
                                            and tag
===================  ==============  =====  ==================================

The kit ships both macros with empty Verilog stubs, and its other 256x32
model ORs each write into the old word. The project uses its own models of
both (``macros/fakeram7_128x64.v`` and ``macros/fakeram7_256x32.v``), which
write plainly and return the old word on a write cycle. Read data is valid
in the cycle after the address is sampled and is used in that cycle only.

Both macros have typical timing views only. Their 218 ps access is timed
with a 10% cell-delay derate at every corner (240 ps). Their 50 ps write
setup is taken from the Liberty as it stands, because the derate does not
apply to timing checks. Every figure that rests on them is an estimate.
Each bank's clock is gated off in every cycle in which the bank is not
accessed, through the wrappers ``vrs_sram_128x64`` and ``vrs_sram_256x32``.

8. Clocks, Resets and Test
==========================

8.1 Clocks and APB
------------------

``clk`` runs at 900 MHz and ``pclk`` at 100 MHz, asynchronous to each other.
Signals that cross use two-flop synchronizers (``vrs_sync``). Data that
crosses (a counter value, the hold limit) is held by its sender and
qualified by the synchronized request or acknowledge. Paths between the two
clocks carry a maximum delay of one core period (1.111 ns), the
specification's limit for crossings, so that held data has settled before
the synchronized qualifier samples it.

The APB port decodes addresses by word. Accesses to ``ID``, ``CONTROL`` and
``STATUS``, and every access refused with ``apb_pslverr``, complete with no
wait state. An access whose setup phase fell in the APB reset is taken from
its access phase, with one wait state more than otherwise (seven for a
core-register read). A core-register read takes six wait states for the
following handshake.

1. The APB side raises the request at the end of the setup phase, with the
   select lines held.
2. The core samples the counter into a held register and raises the
   acknowledge at the same edge.
3. The APB side captures the data, drops the request and ends the access
   once the acknowledge has fallen, but not before its sixth wait state.

The APB side checks the synchronized ``core_ready`` at every ``pclk`` edge
until the access ends, and ends it with ``apb_pslverr`` and ``apb_prdata``
zero if it was low at any of them. The decision therefore never depends on
the order in which two separately synchronized signals arrive. The held
registers of the crossing (the counter value, the hold limit being sent and
the select lines) have no reset and load only when a request is taken, so
neither reset changes a value while the other side may be taking it.

``CONTROL`` is copied to the core by a second handshake of the same kind
after every write and while the core asks for it. The core raises that
request at every core reset and holds it until it takes a copy, so the APB
side sees it however short the reset. With ``pclk`` running and ``presetn``
high, the copy reaches the core within about ten ``pclk`` cycles of the
reset's assertion, or within three ``clk`` cycles of its release if the reset
lasts longer, well before the 128-cycle sweep ends and ``quad_ready`` rises.
The core's copy resets to ``HOLD_DEPTH`` (16). It drives partitions 0 and 1
directly and partitions 2 and 3 one cycle later, through the relay register.

``QUAD_COUNT`` and the reserved-rate field of ``ERROR_COUNT`` count a quad
when it leaves the input stage, ``REL_COUNT`` counts ``rel_valid``, and
``HOLD_COUNT`` adds up to four ``ev_held`` pulses per cycle.

8.2 Resets
----------

``rst_n`` has its own synchronizer (``vrs_reset_sync``), with asynchronous
assertion and synchronized release, and the core's flops take that reset.
``presetn`` passes through a two-flop synchronizer (``vrs_sync``), so the APB
registers take their reset at the second or third ``pclk`` edge after it is
asserted, all of them at the same edge. Every flop outside the synchronizers,
except the three held registers of the APB crossing (section 8.1), has a
synchronous reset, because the ASAP7 scan flops have no reset pin.
``quad_ready`` and ``rel_valid`` are gated by the synchronized core reset, so
each falls as soon as the core reset is asserted. ``apb_pready`` comes from a
register and falls with the APB registers' reset. A gate from ``presetn`` to
``apb_pready`` would be a path from an asynchronous input, bounded to one
core period, to an output whose budget is 5 ns of the APB period, which no
timing can meet. Each partition and the relay station take the
synchronized core reset through one register of their own, because the
synchronizer's output cannot reach the far end of the strip and a ROP port
within one cycle (run T4 missed by 98 ps on that path). The partition's
logic and the gating of its ``ropN_wr_valid`` and ``ropN_rt_ready`` both
start from that register, so the ROP ports fall at the first clock edge in
reset, together with the logic behind them. No port therefore accepts a
transfer while the logic behind it is in reset. ``cpl_valid``,
``credit_out`` and the ``ev_*`` outputs fall at the next clock edge. Every clock gate of a register bank with a
reset value is enabled by its domain's reset, so the bank takes its reset
value with the rest.

A core reset alone empties the completion table, the links, the partitions
and the core counters. The arbiter and the ROP are reset by the same
``rst_n`` and drop their outstanding quads, writes and retires with it.
After the release every partition sweeps its scoreboard (section 3.3).
``quad_ready`` rises once every partition has pulsed ``ev_sweep_done`` and
every first-hop credit is back, four cycles after the pulse at the pins of
partitions 2 and 3. A quad offered then is accepted in that first ready
cycle, with the normal latency. The APB registers keep their values, and
``CONTROL`` reaches the core again during the sweep (section 8.1).
Core-register accesses end with ``apb_pslverr`` until the core is ready. A
core-register read ends with ``apb_pslverr`` and ``apb_prdata`` zero when the
core reset is asserted before the third ``pclk`` edge after its setup phase.
A reset asserted later can let it end with the value sampled before the
reset.

An APB reset alone returns the APB registers to their reset values, holds
``apb_pready`` low while it lasts, sends nothing to the core, and leaves core
traffic running with the last hold limit that reached the core. The APB
registers go on for one or two ``pclk`` edges after ``presetn`` is asserted.
A ``CONTROL`` send that starts in that time completes, because its request
stays up for at least one ``pclk`` cycle with the value held, and the core
takes the value within three ``clk`` cycles. The core therefore ends with the
last hold limit that reached it or the value written, and never with a mix
of their bits. The port states during each reset are given in the interface
specification, section 7.

The two resets are asserted differently because of what stays out of reset.
An APB reset alone leaves the core running, and the core takes the
``CONTROL`` value from the APB registers. Asserted between ``pclk`` edges,
the reset could reach some of their flops before an edge and others after
it, and a send could leave with some bits reset and others written. A core
reset alone also resets the ROP and the arbiter and lasts at least four
``clk`` cycles, so a core flop that takes a wrong value at the first edge is
reset at the next one. What leaves the core for ``pclk`` is synchronized and
checked there (section 8.1). The core therefore keeps the asynchronously
asserted reset.

8.3 Scan
--------

Every flop except those of the synchronizers is a scan flop. Chains hold at
most 600 flops and one clock domain each. The flow cuts them after global
placement, with the lengths below (``runs/placement.rst``). The top's own
chains are stitched in the flow, so ``scan_out[42:32]`` is tied low in the
RTL.

=========  =====  ======  =====  =============  ==============================
Level      Clock  Chains  Flops  Length         Note
=========  =====  ======  =====  =============  ==============================
partition  clk    8       2,972  371 or 372     hold depth 16
top        clk    10      4,408  440 or 441     relay station included
top        pclk   1       59     59
=========  =====  ======  =====  =============  ==============================

The lengths are those of the built netlists (runs P9 and T15). Once the
clock tree is built, each chain is reordered by leaf clock net, latest
first, so that a shift path between two leaf nets runs from a later clock
to an earlier one. The chains keep their flops and lengths.

The chain ports are mapped in the interface specification, section 2. Clock
gates are ``ICGx1`` cells behind ``vrs_clock_gate``, with the bank enable on
the enable input and ``scan_en`` on the test input.

The two modes are set as follows.

=======  =========  ===========  ===========  ===========
Mode     scan_en    test_mode    ``clk``      ``pclk``
=======  =========  ===========  ===========  ===========
func     0          0            1.111 ns     10 ns
shift    1          1            10 ns        10 ns
=======  =========  ===========  ===========  ===========

In ``shift`` mode ``test_mode`` passes the reset pins straight to the logic,
bypassing the synchronizers, whose flops are on no chain.

9. Floorplan
============

9.1 Outline
-----------

The block is a strip with the shader array to the north and the ROP to the
south. The quad arbiter abuts the west edge. The neighbours fix the height.
From west to east the strip holds the top region, then partitions 0 to 3 in
R0 with 10 um channels between them, and 1 um at the east end. The outline
is fixed at RTL freeze as a 5:1 strip, and the top region takes the length
that the partitions leave. The partition outline follows from 54%
utilization at placement (section 9.2, run P6). The table below gives the
derivation.

==========================  ==================================  ============
Quantity                    Derivation                          Value
==========================  ==================================  ============
partition core height       348 rows of 0.27 um                 93.96 um
partition outline height    core plus 1.08 um (4 rows) each     96.12 um
                            side
partition core width        section 9.2, hold depth 16          90.936 um
partition outline width     core plus 0.54 um each side         92.016 um
strip height                set by the neighbours               100 um
strip length                5 x 100 um                          500 um
channels                    three, between partitions           10 um each
top region width            500 - 4 x 92.016 - 3 x 10 - 1       100.936 um
==========================  ==================================  ============

The outline of each level is given below.

=============  ==================  ===============  =============
Level          Width x height      Area             Instances
=============  ==================  ===============  =============
vrs_partition  92.016 x 96.12 um   8,844.6 um2      4
vrs_resolver   500.0 x 100.0 um    50,000.0 um2     1
=============  ==================  ===============  =============

9.2 Partition
-------------

The eight scoreboard banks stand in two columns of four, flush with the west
and east edges of the partition core. The macro's pins lie on one of its
21.60 um sides, on M4. The west column is mirrored (MY) and the east column
stays in R0, so every pin edge faces the central logic region. A column
holds 86.40 um of macros with three gaps of 2.43 um (9 rows), 93.69 um in
all. The rows stop 1 um from each pin edge for pin access, and a further
2 um band along each column is a soft blockage, which leaves room for about
five hold buffers on each bank input. Data enters at the north edge
(broadcast input, FIFO), passes the scoreboard in the centre, the hold queue
and the expander, and leaves at the south edge (ROP ports).

Utilization counts standard cells, taps and macros over the core area, as the
sign-off placement figure does. At 54% the core width follows.

::

    W = (A_cells + A_taps + A_macros) / (0.54 x 93.96 um)

with A_macros = 8 x 16.72 x 21.60 = 2,889.2 um2. Run P1, placed in a wider
core at hold depth 12, gave A_cells = 1,489.9 um2 (scan and repair included)
and A_taps = 15.5 um2. This gives W = 86.6 um (1,604 sites), and with
0.54 um at the west and east edges an outline of 87.70 um. The macros take
two thirds of the occupied area, so the width moves by only about 2 um for
each 100 um2 of cells. The placement at hold depth 12 in this outline (run
P2) gave 7,787 placed cells in an 87.70 x 96.12 um die at 54.2%
utilization. At depth 16 the cell area is estimated at 1,711 um2, which
needs a core of about 91.0 um. Run P6 placed hold depth 16 in a core of
1,684 sites (90.936 um) at 54.1%, and this outline of 92.016 um is the one
fixed at RTL freeze. The clock tree and the hold repair of the scan shift
paths add about 3,200 delay cells, so the routed partition stands at about
60% (run P7).

9.3 Top Region
--------------

The top region at the west end holds the input stage next to the west edge,
the table logic, the two table SRAMs and the APB block near the north edge.
The two SRAMs stand one above the other at the east side of the region, in
R0, 2 um from partition 0, so that their pin edges face the table logic to
the west, behind a 2 um soft blockage.

At 54% the top's own cells outside the channel and its two SRAMs would fit a
70 um region. In run T1 at 70 um the placer inflated the cells by half for
routability, the buffers on the long wires across the partitions filled the
region, and legalization failed on 1,144 cells. The region was therefore
widened to 90 um, and run T2 legalized in it. With the strip fixed at
500 um the region is 100.936 um wide. The plan's 50 um rested on the
planned 12,000 cells, where the top's own logic synthesized to 17,359 cells
and placed at 22,733 (T2).

9.4 Channels
------------

Channels are 10 um wide. The channel between partitions 1 and 2 holds the
relay station, the core reset synchronizer, the root of the ``clk`` tree and
its trunk buffers. The relay station and the synchronizer are fenced there.
The station is estimated at 470 to 550 um2 from its 2,839 synthesized
cells, about half of the channel's 961 um2. The other two channels carry
top-level routing and repair buffers.

9.5 Pin Edges
-------------

The ports themselves are listed in the interface specification, section 2.
The table below gives the edge of each group.

======  ===============================================  ===========  =====
Edge    Ports                                            Layers       Pins
======  ===============================================  ===========  =====
west    ``quad_*``, ``rel_*``                            M4, M6       333
south   ``rop0_*`` to ``rop3_*``, each group under its   M5, M7       376
        own partition
north   ``apb_*``, ``pclk`` and ``presetn`` above the    M5, M7       169
        top region, ``clk`` and ``rst_n`` at the
        strip's centre, scan and test ports
======  ===============================================  ===========  =====

Scan pins of partition p lie above partition p, and those of the top above
the top region. Each partition carries ``bc_*``, ``credit_out``, ``cpl_*``,
``cfg_*``, ``ev_*``, ``clk``, ``rst_n`` and its scan ports on its north edge,
and its ROP ports on its south edge, all on M5.

9.6 Keep-Outs
-------------

Rows and cells keep clear of each macro by the keep-out below, on its east
and west edges (x) and its north and south edges (y). A keep-out of 0 in x
is allowed only for a macro whose abstract leaves at least 0.54 um free of
pins and obstructions inside those edges, which is the width of the
partition's own band between its outline and its core.

=====================  ====  ====  ====================================
Macro                  x um  y um  Reason
=====================  ====  ====  ====================================
``fakeram7_128x64``,   1.0   0.54  access to the M4 pins on the pin
partition                          edge, with a 2 um soft blockage
                                   beyond it for hold buffers
``fakeram7_256x32``,   1.0   1.0   as in the partition
top
``vrs_partition``,     0     1.0   the partition keeps 0.54 um free of
top                                cells and of metal on every layer
                                   inside its east and west edges (its
                                   abstract's obstructions run from
                                   0.54 to 91.476 um), and in y no M5
                                   strap reaches a single row left
                                   between it and the core edge
=====================  ====  ====  ====================================

The top's rows therefore run up to the partitions' east and west edges,
which leaves each 10 um channel its whole width for the relay station, the
clock trunk and the repair buffers. A 1 um keep-out there left 7.9 um of
rows in each channel, and the middle channel was full once the tree and its
hold repair were in (run T10). The target script holds the placed and the
routed databases of both levels to this table.

9.7 Layers
----------

Layers are assigned as follows.

=========  ======================================  ===========================
Level      Signals                                 Supply
=========  ======================================  ===========================
partition  M1 to M5                                M1 and M2 rails, M5 straps
                                                   as supply pins
top        M1 to M7, crossing partitions on M6     M8 and M9 straps, M1 and
           and M7 only                             M2 rails under its cells
=========  ======================================  ===========================

10. Power Grid
==============

The static IR-drop limit of 2% per rail is shared between the levels, because
their drops add. It is computed at SS with the workload's power and 2 mW
added for each SRAM macro (an estimate). The split is given below at 0.63 V.

==========================================  =========  ========
Share                                       Percent    mV
==========================================  =========  ========
partition, from its M5 pins to its cells    0.4        2.5
top, from the feed points to the partition  1.6        10.1
pins and its own cells
per rail in all                             2.0        12.6
==========================================  =========  ========

The top's analysis must load every partition's supply pins with that
partition's signed-off power at SS, its SRAMs' 16 mW included (21.2 mW in
run P9), and must fail when a partition has no load. The sign-off command
does this by default for a hardened block, from the block's own run, and
the top's ``levels`` check needs that run to pass. Without the load the
grid above the partitions would carry little more than the top's own cells.

The top's share assumes that the chip feeds each rail at points under pad
footprints rather than at single points. An estimate for a grid in this kit
at 1.6 W/mm2 gave 2.7% with point sources and 1.3% under 16 um pads, and the
SS corner raises a drop percentage by about 1.23. The SRAMs' own Liberty adds
about 2.4 mW per macro at full clock rate, which the bank clock gating of
section 7 removes from idle banks.

The chip grid feeds the block through 16 um square pads on a 20 um pitch,
not along whole straps. The pads stand in two rows along the strip, centred
25 um and 75 um from its south edge and 10, 30, 50 ... um from its west
edge. Along a row the pads alternate between VDD and VSS, so each rail has a
pad every 40 um in each row, and the two rows swap rails. A pad lies over an
M9 strap of its own rail and feeds the one nearest to its centre at five
points 3.2 um apart along the pad. The M9 straps run north to south, 2.0 um
wide with one strap of each rail every 5 um, and the M8 straps along the
strip, 2.0 um wide with one of each rail every 10 um. The M8 straps reach
the partitions' M5 pins through via stacks of five rows of cuts, which keep
most of M6 free for the signals that cross the partitions. The sign-off
configuration lists the feed points, and the integration notes repeat the
pad plan.

The partition's abstract gives each of its M5 supply straps as abutting
pieces, cut every 10 um in the 4.4 um gaps between the top's M8 straps so
that no via stack of the top's grid is split. The top's static analysis
loads a hardened block at the middle of each of its supply pin shapes. With
whole straps it drew each partition's 33.6 mA through the 2.8 um of 0.12 um
M5 between the nearest via stack and the strap's middle, and read 3.25%
(VDD) and 3.55% (VSS) at the partitions in run T14, while the top's own
cells saw about 1.1%. In pieces the load falls along each strap, as the
partition's rails draw it. The metal is the same, and so is the
partition's layout.

11. Clock Structure
===================

Each partition builds its own clock tree from its ``clk`` pin. One buffer
next to the pin (``clkbuf_pin``) drives the tree builder's two roots, one
for the SRAMs' clock gates and one for the registers, so that every path
inside the partition shares the clock path up to and through that buffer.
The bank clock gates are leaves of the partition trees.

The top joins the four trees at a common root in the middle of the strip,
in the channel between partitions 1 and 2, close to where ``clk`` enters at
the north edge. Each partition's ``clk`` pin is driven by a ``BUFx24`` of
its own at the top of a channel, 45 um from the pin, since no row lies over
a partition. Partitions 0 and 1 take theirs from the first channel, 2 and 3
from the last, and the middle channel is left to the relay station. Each
of these buffers takes its clock from the root buffer's output, so that
the partitions' branches are the shortest of the tree and the top's own
branches are balanced to them. A top clock gate whose registers stand in
more than one region (the top region, a channel, the east strip) has a
copy in each region that holds at least four of them, each on the same
enable, so that no gated tree crosses a partition. The top's tree balances the partitions' insertion delay, taken from their
Liberty views, against its own registers in the top region and the relay
station, as in "Bringing NoCs to 65 nm" (section "Clock tree insertion").
``pclk`` has its own small tree in the top region, from its pin above the
APB block.

Paths that cross a partition pin assume at most 30 ps of skew between the
partition's registers and the top's (section 12.1). The flat timing check
measures that skew, and the clock arrivals at the registers of each level,
at SS and FF. The table below gives the measured insertion delays, as the
mean late clock arrival at the registers, and the spread between the
earliest and the latest register. The partition's own figures come from
its sign-off (P10), the others from the flat timing check of T17 on P10.

=========================  ==============  ==============  ==============
Registers                  SS (ps)         FF (ps)         Spread SS (ps)
=========================  ==============  ==============  ==============
partition alone (P10)      228.5           142.4           29.7
top's own, ``clk``         507.1           323.9           98.7
``u_part0``                514.1           321.2           32.7
``u_part1``                516.1           322.6           32.7
``u_part2``                555.8           381.9           32.7
``u_part3``                558.6           383.7           32.7
top's own, ``pclk``        86.1            52.3            6.0
=========================  ==============  ==============  ==============

In T17 partitions 2 and 3 arrive about 42 ps after partitions 0 and 1 at
SS, since their pin buffers take the root's net over 205 um, and the skew
across the partition pins reaches 102.9 ps (top to partition 3 at FF); the
check fails on all four partitions ("Closure of the Last Misses, P10 to
T17", section 9).

12. Budgets
===========

The budgets below hold at SS, 0.63 V, 100 C with 5% OCV, and hold is also
checked at FF. Clock uncertainty is 33 ps for setup and 8 ps for hold.

=======================  =====================================================
Item                     Budget
=======================  =====================================================
cells                    synthesized at most 25,500 per partition and
                         36,000 for the top's own (1.5 times the settings of
                         17,000 and 24,000), built counts in section 2
utilization              partitions 54%, channels at most 10 um wide
forward loop             240 ps macro access with the derate, 698 ps of bank
                         select, compare, count detects, update, write data
                         mux and wire, 50 ps write setup, 33 ps uncertainty,
                         1,021 ps in all within 1,111 ps (estimate from
                         placement, run P3)
quad input, ``rel_*``    500 ps input and output delay, registered at the west
                         edge, 611 ps inside
ROP ports                445 ps input and output delay, registered in the
                         partition next to the south edge, 666 ps inside
APB                      5 ns input and output delay
shift mode               3 ns input and output delay on every port at 10 ns
partition ports          per port group, section 12.1
hold repair margin       10 ps in the partition, 5 ps at the top's tree
                         stage and 15 ps at its global route, section 12.2
Vt mix                   SLVT at most 25% of cells, LVT unrestricted
IR drop                  0.4% partition, 1.6% top, 2% per rail (section 10)
throughput               16 pixels per cycle sustained (four write beats per
                         cycle) with the hold limit at 8
latency                  first write of a coarse quad at most 11 cycles after
                         acceptance, 7 as built (section 5)
forward                  an update seen by the next lookup of the same tile
                         one cycle later
=======================  =====================================================

The forward loop figures come from run P3, with ideal clocks, placement
parasitics and the typical-only SRAM view, and include the 5% OCV. The
worst path runs from bank 3's read data through eleven cells to the write
data of the same bank, with 90 ps of slack. The plan's 500 ps of logic and
wire came out at 698 ps. The slack is what is left for the skew between two
gated bank clocks, which the partition's clock tree must hold, and the loop
is the intended place for SLVT cells.

12.1 Partition Port Budgets
---------------------------

The partition's port budgets are the project's own, derived from the top.
Each budget is the time spent outside the partition, against the mean clock
arrival at its registers. It adds 95 ps clock to output or 20 ps setup at
the top's register, 50 ps for every 100 um of buffered M6 and M7 wire (42 ps
in a placed trial, with 20% for detours), 20 ps for a port buffer and 30 ps
of skew between the partition's registers and the top's, rounded up to
10 ps. The table below gives the budgets that the partition's constraints
hold.

=================  ================================  ======  ==========
Ports              Far end at the top                Wire    Budget ps
=================  ================================  ======  ==========
``bc_*``,          broadcast, relay or control       450 um  350
``cfg_*``          register
``rst_n``          reset synchronizer and test       500 um  410
                   bypass (30 ps)
``credit_out``     credit counter, 100 ps of logic   450 um  380
``cpl_*``,         register on arrival               450 um  280
``ev_*``
``rop_*``          ``ropN_*`` port, 445 ps beyond    10 um   500
``scan_*``         scan port, 500 ps beyond          450 um  780
every port, shift  top port, 3,000 ps beyond         450 um  3,280
=================  ================================  ======  ==========

12.2 Hold Repair Margin
-----------------------

The sign-off hold check already holds 8 ps of uncertainty and 5% OCV on
both clock paths, so the flow's hold margin only covers what the flow's own
estimate misses. In the partition that is the estimate at global route
against the extraction after routing. Repaired to 10 ps at global route,
the partition's worst hold path signed off at +4.9 ps at FF (trial P10c),
so the estimate read about 5 ps optimistic, and 10 ps leaves about 5 ps.
Flat timing adds nothing inside the partition, since every path there
shares the clock path up to ``clkbuf_pin``.

The margin also sets the number of delay cells on the scan paths. Once the
chains are reordered by leaf clock, a scan path between neighbouring flops
needs about 15 ps from its launch clock at FF (median of P10c's 2,964
paths), and its flop and wire give about 33 ps without any cell. At 20 ps
most of them took a cell (3,111 in P9); at 10 ps, 245 did.

The top repairs to 5 ps at its tree stage, where the margin would put
delay cells in full channels, and to 15 ps at global route. Its ECO stage
then swaps threshold voltages on its own extraction, which reads the same
slack as the sign-off command.

13. Verification
================

The top-level testbench is self-checking against a reference model that
predicts every write and release from the interface specification, and
drives an ROP model that retires with a programmable latency. Its runs are
``smoke``, ``forward``, ``latency``, ``workload``, ``limits``,
``backpressure``, ``errors``, ``core_reset``, ``apb_reset``, ``apb`` and
``random``. The ``forward``, ``latency`` and ``workload`` runs report the
figures ``forward_cycles``, ``first_write_cycles`` and ``px_per_cycle``,
which the specification's limits hold to at most 1 cycle, at most 11 cycles
and at least 16 pixels per cycle. The ``workload`` run also gives the
activity for power. The runs, their checks and their results are described
in ``doc/verification.rst``.

Two Murphi models, ``vrs_link`` (links, credits, completions and resets) and
``vrs_pipeline`` (the partition's read-modify-write pipeline, cycle by
cycle), check ownership, data, order and deadlock. They run with
``make model`` outside CI. What they leave out, what they found and what had
to be decided in writing them are recorded in ``doc/models.rst``.

Each level is signed off with ``signoff run`` against the specification's
limits, and ``make signoff`` rebuilds both levels from a clean checkout. The
project's own scripts cover the scan shift through every chain, a four-state
simulation after reset, flat timing across the hierarchy, the floorplan
targets and the absence of 256x64 instances. Synthesis and placement are
recorded in ``runs/``, and the sign-off results are planned to be recorded
there too.
