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
specification (``doc/interface.rst``). No figure in this document comes from
a run yet. Every size and delay below is a target or an estimate, and
estimates are marked as such.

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

The units and their cell counts are listed below. The counts are estimates,
to be replaced by the first synthesis and placement.

=========  ===================  ======================================  =====
Level      Unit                 Function                                Cells
=========  ===================  ======================================  =====
top        input stage          two-entry skid buffer on the quad         900
                                port, ``quad_ready`` from a flop
top        order and broadcast  order index, target decode, mask        1,200
                                slices, first-hop credits
top        completion table     512 entries, export index and tag in    8,500
                                SRAM, owed bits in flops
top        relay station        link stage for partitions 2 and 3 in    1,400
                                the middle channel
top        APB registers        APB3 slave, control, counters, error    1,500
                                status, synchronizers
partition  input FIFO           four entries, one credit returned per   1,500
                                entry freed
partition  scoreboard           eight 128x64 banks, read-modify-write   6,500
                                pipeline with one-cycle forward
partition  hold queue           in-order queue of ``HOLD_DEPTH``        8,000
                                entries (12 planned)
partition  expander             coarse fragment to up to four           1,500
                                fine-quad writes
partition  ROP ports            write skid buffer, retire register,     2,500
                                completion output
=========  ===================  ======================================  =====

A partition comes to 20,000 placed cells, including the hold buffers at the
macro inputs (about five per input). The design totals 92,000 placed cells
with the top at its target of 12,000. The top's units add up to 13,500, and
the first synthesis settles that difference. ``HOLD_DEPTH`` is the sizing
parameter. It stays within 8 to 16 and is set after the first placement to
bring the partition nearest 20,000 placed cells. Peak rate does not depend on
it, and the sustained workload must still reach 16 pixels per cycle with the
hold limit at 8. The specification's limits cap each level at twice its
planned count (40,000 cells per partition and 24,000 for the top's own).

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
all eight banks per cycle, in 128 cycles. It then pulses ``ev_sweep_done``.

4. Ordering and Pipeline
========================

4.1 Operations
--------------

The ordering rules seen at the ports are given in the interface
specification, section 5. Inside a partition they are kept by one
read-modify-write pipeline on the scoreboard, shared by four kinds of
operation. At most one operation enters in each cycle, in the priority order
below.

========  ===========  ==========================  ==========================
Priority  Operation    Source                      Purpose
========  ===========  ==========================  ==========================
1         retire       ROP retire port             return a count, complete
                                                   a fragment
2         release      fine hold-queue head        send the head to the
                                                   expander
2         re-check     coarse hold-queue head      send the head to the
                                                   expander once its tile is
                                                   clear
3         lookup       input FIFO head             admit a new fragment
========  ===========  ==========================  ==========================

Release and re-check are the two head operations. Only one applies at a time,
depending on the kind of the head.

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
  it covers (one for fine, four for coarse) and sets ``held`` there if it was
  held.

A held fragment joins the tail of the hold queue. Coarse writes carry no
count, because the ROP never commits a younger write ahead of an older coarse
write (interface specification, section 4.3).

4.3 Hold Queue
--------------

The hold queue releases only its head, in order. A fine head is released by a
release operation, which increments the count of its slot and hands it to the
expander, and the head advances only then. A release that finds the count at
63 changes nothing and is sent again later. A coarse head is released by
the first operation that finds all four counts of its tile at zero. That is
either a re-check, or the retire that takes the last count of the tile to
zero.

A release clears ``held`` in every slot whose tag equals the released order
index. This tag compare is the sequence compare of the forward loop. Whether
a slot is still held is read from the ``held`` bit alone, so order indices are
never compared across the 9-bit wrap. The usable depth is the hold limit
(interface specification, section 6), and a new limit applies to fragments
held after it reaches the core.

4.4 Forward Loop and Write-Back
-------------------------------

The decision cycle takes the macro read data through an eight-way bank
select, the sequence compare, the count zero-detect, the update and the
forward mux. The updated word is written back to its bank at the end of that
cycle, straight from the update logic, and is forwarded to the next operation
if that operation is on the same tile. Every operation therefore sees every
earlier operation on its word at any distance, and back-to-back fragments on
one tile need no bubble. The macro's write setup lies inside this loop, and
its budget is given in section 12.

Each bank is single-port, so a write-back and a read of the same bank at one
edge conflict. A read of the same word is replaced by the forwarded word. A
read of another word in that bank is retried one cycle later. The bank hash
of section 3.2 keeps neighbouring tiles out of this case.

4.5 Retries and Back-Pressure
-----------------------------

A lookup cannot proceed when a fine fragment finds its count at 63, or when a
fragment to be held finds the hold queue at its limit. The lookup then leaves
the pipeline without changing the word, together with every younger lookup
behind it, and the input FIFO replays from its head. The FIFO frees an entry
only when its lookup is decided. Retires and head operations keep entering
ahead of the replay, so a waiting lookup never blocks the retire that would
let it proceed.

An operation that can hand a fragment to the expander enters only when an
expander entry is free for it. A retire never waits for the expander. A
retire that clears the tile of a coarse head while the expander is full
leaves the head to a later re-check, so back-pressure on the ROP write port
never stops the retire port.

4.6 Completions and Release
---------------------------

Completions leave a partition from its decision stage only, so each partition
sends at most one per cycle on ``cpl_*``. A fine retire decrements its count
and completes its fragment. A coarse retire passes through the pipeline
without touching the word and completes its fragment. An empty fragment
completes at lookup. A retire that finds a zero count is dropped and pulses
``ev_stray_retire``.

The completion table has 512 entries, one per order index, and holds at most
511 outstanding quads. The export index (12 bits) and the arbiter tag
(16 bits) of each entry are kept in two ``fakeram7_256x32`` banks interleaved
by the low bit of the order index. The owed bits, one per entry and
partition (2,048 in all), are flops, so the top takes a completion from all
four partitions in the same cycle. A completion for an entry that owes
nothing from that partition is dropped and counted. The head entry is
released on ``rel_*`` when all its owed bits are clear. An allocation write
and a head read on the same bank in one cycle are resolved by delaying the
head read by one cycle. A quad with the reserved rate code owes nothing and
is released in order.

5. Pipeline and Latency
=======================

The table below is the planned path of a coarse quad to partition 2 or 3 with
no contention. It will be replaced by the as-built table from the latency
run. Cycle 0 is the cycle in which ``quad_valid`` and ``quad_ready`` are both
high, and each stage's register is loaded at the end of its cycle.

=====  ======================================================================
Cycle  Stage
=====  ======================================================================
0      input skid register captures the quad
1      order index allocated, table SRAM written, credits checked, broadcast
       register loaded
2      relay station register (partitions 2 and 3 only)
3      partition input register
4      FIFO bypass, scoreboard read sent to the bank
5      macro access, bank select, sequence compare, count zero-detect,
       forward mux, write-back and decision register
6      expander input register
7      ROP write register loaded
8      first write on ``ropN_wr_*``
=====  ======================================================================

Partitions 0 and 1 have no relay stage, so their first write is planned for
cycle 7. The bound is 11 cycles, which leaves three in reserve for timing
repair. Cycle 5 is the one-cycle forward loop of section 4.4.

6. Links and Credits
====================

Every link from the top to a partition is credit-based, with the long hops
pipelined by a flow-control-aware stage rather than by deeper end buffers, as
in "Bringing NoCs to 65 nm" (section "Link delay and link power"). The relay
station stands in the channel between partitions 1 and 2 and has one lane
for each of partitions 2 and 3. Each lane has a four-entry buffer and holds
the credits of its partition. The top holds the credits of partitions 0 and
1 and of the two relay lanes. A quad is accepted only when every first hop
that it needs has a credit and the completion table has a free entry.

Completions, credit returns and event pulses come back through plain
registers, because the top accepts all four completions in every cycle.
Every partition port is registered at the partition boundary.

The round trip of one credit between a sender (the top or the relay station)
and a partition is shown below, with edges counted from the send.

====  =======================================================================
Edge  Event
====  =======================================================================
0     sender loads its output register and takes one credit
1     partition input register captures the word
2     word leaves the FIFO and the bank samples its read address
3     lookup decided, FIFO entry freed, ``credit_out`` register set
4     sender loads a new word with the returned credit
====  =======================================================================

The sender counts a returning credit in the cycle in which it arrives,
straight from the partition's boundary register, so the round trip is four
cycles. Four credits carry one word per cycle, and the input FIFO and each
relay lane have four entries (``FIFO_DEPTH`` and ``RELAY_DEPTH``). A sender
that counted the returning credit only from the next cycle would see a
five-cycle round trip and carry four words in five cycles. A relay lane frees
an entry when it forwards the word, so its own round trip to the top is
shorter.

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

Both macros have typical timing views only. Their 218 ps access and 50 ps
setup are timed with a 10% derate at every corner, and every figure that
rests on them is an estimate. Each bank's clock is gated off in every cycle
in which the bank is not accessed, through the wrappers
``vrs_sram_128x64`` and ``vrs_sram_256x32``.

8. Clocks, Resets and Test
==========================

8.1 Clocks
----------

``clk`` runs at 900 MHz and ``pclk`` at 100 MHz, asynchronous to each other.
APB accesses reach core registers through a request and acknowledge
handshake with two-flop synchronizers (``vrs_sync``). The hold limit crosses
as held data, qualified by the synchronized request. Paths between the two
clocks carry a maximum delay of one core period (1.111 ns), the
specification's limit for crossings, so that held data has settled before the
synchronized request samples it.

8.2 Resets
----------

Each reset input has its own synchronizer (``vrs_reset_sync``), with
asynchronous assertion and synchronized release. Every other flop has a
synchronous reset, because the ASAP7 scan flops have no reset pin. Every
ready and valid output of the core ports is also forced low by the
asynchronously asserted internal reset, so no port accepts a transfer while
the logic behind it is in reset. Every clock gate of a register bank with a
reset value is enabled by its domain's reset, so the bank takes its reset
value with the rest.

A core reset alone empties the completion table, the links, the partitions
and the core counters. The arbiter and the ROP are reset by the same
``rst_n`` and drop their outstanding quads, writes and retires with it. After
the release every partition sweeps its scoreboard (section 3.3), and
``quad_ready`` rises only when every sweep is done and every first-hop credit
is back. From the ports, the core reset ends in that cycle, and a quad
accepted in it has the normal latency. The APB registers keep their values,
and core-register accesses end with ``apb_pslverr`` until the core is ready.
The hold limit is copied to the core again when the core leaves reset.

An APB reset alone returns the APB registers to their reset values, holds
``apb_pready`` low while it lasts, and leaves core traffic running with the
last hold limit that reached the core. The port states during each reset are
given in the interface specification, section 7.

8.3 Scan
--------

Every flop except those of the synchronizers is a scan flop. Chains hold at
most 600 flops and one clock domain each. Each partition has eight chains,
about 300 flops each at the estimate of section 9.2. The top has ten ``clk``
chains, about 400 flops each with the relay station, and one ``pclk`` chain.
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

The block is a 5:1 strip with the shader array to the north and the ROP to
the south. The quad arbiter abuts the west edge. The neighbours fix the
height, and the length is fixed at RTL freeze. From west to east the strip
holds the top region, then partitions 0 to 3 in R0 with 10 um channels
between them. The sizes are derived below. The partition width is an
estimate, to be replaced by the first placement.

==========================  ==================================  ============
Quantity                    Derivation                          Value
==========================  ==================================  ============
partition core height       348 rows of 0.27 um                 93.96 um
partition outline height    core plus 1.08 um (4 rows) each     96.12 um
                            side
strip height                set by the neighbours               100 um
partition to strip edge     (100 - 96.12) / 2                   1.94 um
top region width            section 9.3                         50 um
channels                    three, between partitions           10 um each
partition outline width     section 9.2 (estimate)              99.3 um
strip length                50 + 4 x 99.3 + 3 x 10 (estimate)   477 um
==========================  ==================================  ============

At the estimate the strip is 4.8:1. A partition outline of 105 um, which
takes about 2,330 um2 of cells, would give 5:1. The first placement's cell
area decides where the length lands.

9.2 Partition
-------------

The eight scoreboard banks stand in two columns of four at the west and east
edges of the partition core. The macro's pins lie on one of its 21.60 um
sides. The west column is mirrored (MY) and the east column stays in R0, so
every pin edge faces the central logic region. A column holds 86.40 um of
macros with three gaps of 2.16 um (8 rows), 92.88 um in all, and leaves two
rows free above and below it. A 2.16 um keep-out runs along each pin edge
for pin access. Data enters at the north edge (broadcast input, FIFO),
passes the scoreboard in the centre, the hold queue and the expander, and
leaves at the south edge (ROP ports).

Utilization counts standard cells, taps and macros over the core area, as the
sign-off placement figure does. At 54% the core width follows.

::

    W = (A_cells + A_macros) / (0.54 x 93.96 um)

with A_macros = 8 x 16.72 x 21.60 = 2,889 um2. The first estimate of A_cells
takes about 2,400 scan flops at 0.36 um2 (FIFO, hold queue, pipeline and port
registers) and the other 17,600 cells at 0.066 um2, the basis of section 9.3,
for 2,040 um2 in all. This gives W = 97.1 um, a logic region of 59.4 um
between the keep-outs, and an outline of 99.3 um. These are estimates, to be
replaced by the first placement.

9.3 Top Region
--------------

The top region at the west end holds the input stage next to the west edge,
the table logic, the two table SRAMs and the APB block near the north edge.
The two SRAMs stand one above the other at the east side of the region, in
R0, so that their pin edges face the table logic to the west. The region's
width is derived from its contents, estimated below.

======================================  ============  ============
Content                                 Width 40 um   Width 50 um
======================================  ============  ============
region area                             4,000 um2     5,000 um2
two ``fakeram7_256x32``                 702 um2       702 um2
scan flops (2,048 owed bits and about   1,170 um2     1,170 um2
1,160 others, at 0.36 um2)
other cells (about 8,800 at 0.066 um2)  580 um2       580 um2
utilization before clock tree and       61%           49%
repair
======================================  ============  ============

At 40 um the region is too full to take its clock tree, repair and hold
buffers. At 50 um it starts at 49% and ends near the partitions' density.

9.4 Channels
------------

Channels are 10 um wide. The channel between partitions 1 and 2 holds the
relay station, the root of the ``clk`` tree and its trunk buffers. The relay
station is estimated at 390 um2 (about 1,000 scan flops for two lanes of four
entries and their output registers, and 400 other cells), 41% of the
channel's 961 um2. The other two channels carry top-level
routing and repair buffers.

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

9.6 Layers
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

The top's share assumes that the chip feeds each rail at points under pad
footprints rather than at single points. An estimate for a grid in this kit
at 1.6 W/mm2 gave 2.7% with point sources and 1.3% under 16 um pads, and the
SS corner raises a drop percentage by about 1.23. The SRAMs' own Liberty adds
about 2.4 mW per macro at full clock rate, which the bank clock gating of
section 7 removes from idle banks.

The chip grid feeds the block at feed points on the top's M9 straps, not
along whole straps. Each rail has one feed point every 50 um along the
strip, each a 16 um square footprint. VDD squares are centred at
(25 + 50k, 75) um and VSS squares at (25 + 50k, 25) um from the strip's
south-west corner, for every k whose square lies inside the strip, which is
nine per rail at the estimated length. The M9 straps run north to south in
VDD and VSS pairs, so that each square covers at least two straps of its own
rail. M8 straps run along the strip and reach the partitions' M5 pins through
via stacks. The integration notes repeat the feed points.

11. Clock Structure
===================

Each partition builds its own clock tree from its ``clk`` pin. The top joins
the four trees at a common root in the middle of the strip, in the channel
between partitions 1 and 2, close to where ``clk`` enters at the north edge.
The top's tree balances the partitions' insertion delay, taken from their
Liberty views, against its own registers in the top region and the relay
station, as in "Bringing NoCs to 65 nm" (section "Clock tree insertion").
Partitions 0 and 3 sit farther from the root than partitions 1 and 2, and
their trunks absorb the difference. The bank clock gates are leaves of the
partition trees. ``pclk`` has its own small tree in the top region, from its
pin above the APB block. Insertion delays and skews are planned to come from
the first clock tree run.

12. Budgets
===========

The budgets below hold at SS, 0.63 V, 100 C with 5% OCV, and hold is also
checked at FF. Clock uncertainty is 33 ps for setup and 8 ps for hold.

=======================  =====================================================
Item                     Budget
=======================  =====================================================
cells                    20,000 placed per partition, 12,000 for the top's
                         own, 92,000 in all (estimates)
utilization              partitions 54%, channels at most 10 um wide
forward loop             218 ps x 1.1 = 240 ps macro access, about 500 ps of
                         bank select, compare, zero-detect, forward mux and
                         wire, 50 ps x 1.1 = 55 ps write setup, 33 ps
                         uncertainty, 828 ps in all within 1,111 ps
quad input, ``rel_*``    500 ps input and output delay, registered at the west
                         edge, 611 ps inside
ROP ports                445 ps input and output delay, registered in the
                         partition next to the south edge, 666 ps inside
APB                      5 ns input and output delay
shift mode               3 ns input and output delay on every port at 10 ns
partition hops           ``bc_*``, ``cfg_*``, ``credit_out``, ``cpl_*`` and
                         ``ev_*`` budgeted at 667 ps outside the partition
                         for the top's wire, 444 ps inside (planned)
Vt mix                   SLVT at most 25% of cells, LVT unrestricted
IR drop                  0.4% partition, 1.6% top, 2% per rail (section 10)
throughput               16 pixels per cycle sustained (four write beats per
                         cycle) with the hold limit at 8
latency                  first write of a coarse quad at most 11 cycles after
                         acceptance, 8 planned
forward                  an update seen by the next lookup of the same tile
                         one cycle later
=======================  =====================================================

The forward loop leaves 283 ps for the 5% OCV derate and for the skew between
a gated bank clock and the pipeline registers. The loop is the intended place
for SLVT cells. The partition hops span at most about 200 um of the strip, so
the larger share of their period goes to the top's wire.

13. Verification
================

The specification and a cycle-level reference model come before the RTL. The
top-level testbench is self-checking against the model and drives an ROP
model that retires with a programmable latency. Its runs are ``smoke``,
``forward``, ``latency``, ``workload``, ``limits``, ``backpressure``,
``errors``, ``core_reset``, ``apb_reset``, ``apb`` and ``random``. The
``forward``, ``latency`` and ``workload`` runs report the figures
``forward_cycles``, ``first_write_cycles`` and ``px_per_cycle``, which the
specification's limits hold to at most 1 cycle, at most 11 cycles and at least
16 pixels per cycle. The ``workload`` run also gives the activity for power.
The runs and their checks are described in ``doc/verification.rst``.

Two Murphi models, ``vrs_link`` (links, credits, completions and resets) and
``vrs_pipeline`` (the partition's read-modify-write pipeline, cycle by
cycle), check ownership, data, order and deadlock. They run with
``make model`` outside CI. What they leave out, what they found and what had
to be decided in writing them are recorded in ``doc/models.rst``.

Each level is signed off with ``signoff run`` against the specification's
limits, and ``make signoff`` rebuilds both levels from a clean checkout. The
project's own scripts cover the scan shift through every chain, a four-state
simulation after reset, flat timing across the hierarchy, the floorplan
targets and the absence of 256x64 instances. The results are planned to be
recorded in ``runs/``.
