..
   ============================================================================
   interface.rst
   Ports, registers and transfer rules of the resolver
   ============================================================================

=====================================
VRS Resolver Interface Specification
=====================================

1. Overview
===========

The resolver (``vrs_resolver``) accepts one quad per cycle from the
raster-order quad arbiter, resolves the order of coarse and fine fragments on
every pixel, writes fine quads to four ROP ports and releases every quad, in
acceptance order, back to the arbiter. It contains four partitions
(``vrs_partition``, instances ``u_part0`` to ``u_part3``), each of which owns
a quarter of the 4x4-pixel tiles.

All core ports are synchronous to the rising edge of ``clk``. The APB port is
synchronous to ``pclk``. A transfer takes place on a valid/ready port in every
cycle in which both ``valid`` and ``ready`` are high. A valid output, once
high, stays high with its data unchanged until the transfer takes place.
Ready may be high or low with valid low. Ports without ``ready`` (``rel_*``)
transfer in every cycle in which ``valid`` is high. A core reset is the only
exception to the valid rule: it forces every valid output low at once
(section 7.1).

2. Top-Level Ports
==================

The table below lists every port of ``vrs_resolver``. N is 0 to 3.

=====================  =====  ======  ========================================
Port                   Dir    Width   Description
=====================  =====  ======  ========================================
``clk``                in     1       core clock, 900 MHz
``rst_n``              in     1       core reset, active low, asynchronous
``pclk``               in     1       APB clock, 100 MHz
``presetn``            in     1       APB reset, active low, asynchronous
``quad_valid``         in     1       quad offered
``quad_ready``         out    1       quad accepted when valid is high
``quad_x``             in     8       left pixel column of the quad footprint
``quad_y``             in     8       top pixel row of the quad footprint
``quad_rate``          in     2       0 fine, 1 2x2 rate, 2 4x4 rate, 3 reserved
``quad_tag``           in     16      arbiter sequence tag, returned on release
``quad_export``        in     12      export-buffer index
``quad_mask``          in     256     per-sample coverage (section 3)
``rel_valid``          out    1       one quad released, in acceptance order
``rel_export``         out    12      export-buffer index of the released quad
``rel_tag``            out    16      arbiter tag of the released quad
``ropN_wr_valid``      out    1       fine-quad write offered on port N
``ropN_wr_ready``      in     1       port N takes the write
``ropN_wr_data``       out    68      write word (section 4)
``ropN_rt_valid``      in     1       retire offered on port N
``ropN_rt_ready``      out    1       retire taken
``ropN_rt_data``       in     22      retire word (section 4)
``apb_psel``           in     1       APB select
``apb_penable``        in     1       APB enable (access phase)
``apb_pwrite``         in     1       APB write
``apb_paddr``          in     8       APB byte address
``apb_pwdata``         in     32      APB write data
``apb_prdata``         out    32      APB read data
``apb_pready``         out    1       APB ready
``apb_pslverr``        out    1       APB error, valid with ``apb_pready``
``scan_en``            in     1       scan shift enable
``test_mode``          in     1       test mode, bypasses reset synchronizers
``scan_in``            in     43      scan chain inputs
``scan_out``           out    43      scan chain outputs
=====================  =====  ======  ========================================

``scan_in[8p+7:8p]`` and ``scan_out[8p+7:8p]`` carry the eight chains of
partition p. Bits 41 to 32 carry the ten ``clk`` chains of the top, and bit 42
the ``pclk`` chain of the top. ``scan_en`` and ``test_mode`` are low in
functional operation.

3. Quads and Tiles
==================

3.1 Footprint and Rate
----------------------

A quad is a 2x2 group of shading samples. Its footprint is 2 pixels wide for a
fine quad, 4 pixels for a 2x2-rate quad and 8 pixels for a 4x4-rate quad.
``quad_x`` and ``quad_y`` are aligned to the footprint: the low 1, 2 or 3 bits
are zero. A quad with other low bits is taken with those bits cleared. The
pixel window is 256 by 256.

Tiles are 4x4 pixels. A pixel (x, y) lies in tile (tx, ty) = (x[7:2], y[7:2])
at slot {y[1], x[1]} and at pixel {y[0], x[0]} within the slot. A tile belongs
to partition {ty[0] ^ tx[1], tx[0] ^ ty[1]} at local index
{ty[5:1], tx[5:1]}. A fine quad covers one slot of one tile, a 2x2-rate quad
one tile, and a 4x4-rate quad four tiles, one in each partition, all at the
same local index. A part of a quad inside one tile is a fragment. A fragment
of a 2x2 or 4x4-rate quad is coarse.

3.2 Coverage Mask
-----------------

Bit 4p + s of a 16-bit slot mask is sample s of pixel p = {y[0], x[0]}. Bit
16k + 4p + s of a 64-bit tile mask is sample s of pixel p of slot k.
``quad_mask`` is laid out as follows.

=========  ==============================================================
Rate       Layout of ``quad_mask``
=========  ==============================================================
fine       bits 15:0 are the slot mask. Bits 255:16 are ignored.
2x2        bits 63:0 are the tile mask. Bits 255:64 are ignored.
4x4        bits 64t+63:64t are the tile mask of tile t = {b, a}, which is
           the tile at (x[7:2] + a, y[7:2] + b).
reserved   ignored
=========  ==============================================================

A fragment whose mask has no bit set is empty. An empty fragment is
completed without a write.

4. ROP Ports
============

4.1 Write Word
--------------

Each partition drives port N = its instance number. A write carries one fine
quad: the 2x2 pixels of one slot. A fine fragment gives one write, with
``last`` set. A coarse fragment gives one write for each slot with a nonzero
slot mask, in increasing slot order, and sets ``last`` on the final one. The
table below gives the write word.

=========  ======  ==========================================================
Bits       Name    Description
=========  ======  ==========================================================
15:0       mask    slot mask
23:16      x       left pixel column of the slot (bit 16 is zero)
31:24      y       top pixel row of the slot (bit 24 is zero)
43:32      export  export-buffer index of the quad
52:44      order   order index of the quad
62:53      tile    local tile index
64:63      slot    slot within the tile
66:65      rate    rate of the quad (0, 1 or 2)
67         last    final write of the fragment
=========  ======  ==========================================================

4.2 Retire Word
---------------

The ROP returns one retire for each fragment after the write with ``last``
set has committed. Retires on one port can come in any order.

=========  =====  ===========================================================
Bits       Name   Description
=========  =====  ===========================================================
8:0        order  order index from the write
18:9       tile   local tile index from the write
20:19      slot   slot from the write with ``last`` set
21         kind   1 for a coarse fragment (rate nonzero), 0 for fine
=========  =====  ===========================================================

4.3 ROP Contract
----------------

A port accepts writes in order. The block's ``ropN_rt_ready`` never depends
on the write port, so the ROP may hold off writes for any time and still
return its retires. It is low during a core reset and the sweep that
follows it, and can fall for at most eight consecutive cycles when retires
meet on one scoreboard bank. Fine writes
pass through the blend pipeline
and never overtake each other. Coarse writes use the fill path, which can
commit ahead of older fine writes. A younger write never commits ahead of an
older coarse write. The ROP and the arbiter are reset with ``rst_n`` and drop
all their outstanding writes, retires and quads with it.

5. Ordering Rules
=================

5.1 Write Order
---------------

Fragments are ordered by acceptance. For every pixel, the resolver guarantees
the following.

- Fine writes to one slot are offered in acceptance order.
- A coarse write is offered only after every older fine write to a slot of
  its tile has been retired.
- A write of any kind is offered after every older coarse write to its tile.

Fragments on different tiles are not ordered with respect to each other.

5.2 Where Requests Meet
-----------------------

The table below gives the outcome wherever two requests can meet on one
tile, slot, table entry, bank or register.

=====================================  =====================================
Case                                   Outcome
=====================================  =====================================
two fragments on one slot, one         the younger sees the older in full,
cycle apart or more                    at any distance, with no bubble
retire and lookup on one tile in       the retire is applied first
one cycle
fine lookup with the slot count at 63  the lookup is retried from the input
                                       FIFO head; retires continue
fragment to be held with the hold      the lookup is retried; retires and
queue at its limit                     head operations continue
fine retire that finds a zero count    dropped, counted in ``ERROR_COUNT``
completion for an entry that owes      dropped, counted in ``ERROR_COUNT``
nothing from that partition
completions from several partitions    all taken in that cycle
in one cycle
allocation and head read on one        the head read waits one cycle
completion-table bank
write-back and read of one scoreboard  a read of the same word takes the
bank in one cycle                      forwarded word, a read of another
                                       word is retried one cycle later
``CONTROL`` written while fragments    the new limit applies to fragments
are held                               held after it reaches the core, and
                                       no held fragment is dropped
quad with rate 3                       accepted, counted in ``ERROR_COUNT``,
                                       owes nothing and is released in order
=====================================  =====================================

The ROP returns exactly one retire for each fragment. The two drops above
catch some retires that are not owed, as diagnostics. Any other retire that
is not owed is outside this contract and can complete a live fragment early.

5.3 Release
-----------

Each accepted quad is given the next order index (9 bits, wrapping). It is
released on ``rel_*`` when every partition that it touches has completed its
fragment, and every older quad has been released. At most 511 quads are
outstanding. A partition completes a fragment when the retire of its last
write arrives, or at lookup when the fragment is empty.

6. APB Registers
================

The APB port follows APB3. Accesses to the core registers wait for a
handshake with the core clock domain, which adds wait states. An access to an
unmapped address, a write to a read-only register, or an access to a core
register while ``STATUS`` bit 0 is low, ends with ``apb_pslverr`` high and
changes nothing. ``apb_paddr[1:0]`` is ignored.

=======  ===============  =====  ==========  ================================
Offset   Name             Type   Reset       Description
=======  ===============  =====  ==========  ================================
0x00     ``ID``           RO     0x56525301  block identifier
0x04     ``CONTROL``      RW     HOLD_DEPTH  [4:0] hold limit, bits 31:5 read
                                             as zero and ignore writes; APB
                                             register
0x08     ``STATUS``       RO     0x00000000  [0] core ready; APB register
0x0C     ``QUAD_COUNT``   RO     0x00000000  quads accepted, counted as they
                                             leave the input stage; core
                                             register
0x10     ``REL_COUNT``    RO     0x00000000  quads released; core register
0x14     ``ERROR_COUNT``  RO     0x00000000  [7:0] reserved-rate quads,
                                             [15:8] stray retires,
                                             [23:16] orphan completions;
                                             each saturates at 255; core
                                             register
0x18     ``HOLD_COUNT``   RO     0x00000000  fragments that entered a hold
                                             queue, all partitions, since
                                             the core reset; core register
=======  ===============  =====  ==========  ================================

The hold limit takes effect as min(max(value, 1), HOLD_DEPTH), where
HOLD_DEPTH is the hold queue's depth (16). Its value is copied to
the core after every write, and again after every core reset. With ``pclk``
running and ``presetn`` high, that copy reaches the core before
``quad_ready`` rises. The 32-bit counters wrap. ``STATUS`` bit 0 is high
while the core is out of reset with every partition swept, and follows a
change of that state within three ``pclk`` cycles.

7. Resets
=========

7.1 Core Reset
--------------

``rst_n`` is asserted asynchronously and released through a synchronizer.
It must stay asserted for at least four ``clk`` cycles.
``quad_ready`` and ``rel_valid`` fall as soon as it is asserted. Every
``ropN_rt_ready`` and ``ropN_wr_valid`` falls at the first ``clk`` edge
after it is asserted, together with the partition logic behind the port,
because each partition takes the reset through a register of its own. All
of them stay low until the reset is released. After release every
partition writes zeros to its 1,024 scoreboard words in 128 cycles, and
``quad_ready`` rises only when every partition has finished and every link
credit has returned. The first quad can be accepted in that cycle, with the
normal latency. A core reset alone empties the completion table, the links,
the partitions and the core counters. The APB registers keep their values,
and with ``pclk`` running the hold limit in ``CONTROL`` applies from the
first ``quad_ready`` cycle. Accesses to core registers end with ``apb_pslverr`` until the core is
ready. A core-register read ends with ``apb_pslverr`` and ``apb_prdata`` zero
when the core reset is asserted before the third ``pclk`` edge after its
setup phase. A reset asserted later can let it end with the value sampled
before the reset.

7.2 APB Reset
-------------

``presetn`` is asserted asynchronously and released through a synchronizer.
It must stay asserted for at least four ``pclk`` cycles. The APB registers
take their reset values at the second or third ``pclk`` edge after the
assertion, all at the same edge, and ``apb_pready`` is low from then until
the release has passed the synchronizer. The requester must start no access
while ``presetn`` is asserted. An APB reset alone leaves core
traffic running with the last hold limit that reached the core. A
``CONTROL`` write whose access ends shortly before ``presetn`` is asserted
may still be sent. The core then ends with the last hold limit that reached
it or with the written one, and never with a mix of the two values' bits.

The core needs no ``pclk``. Its hold limit can be any value from 1 to
``HOLD_DEPTH`` until ``CONTROL`` is written, or until ``rst_n`` is released at
least four ``pclk`` cycles after ``presetn`` has been asserted with ``pclk``
running.

8. Partition Ports
==================

The partition ports below are internal to the block. Every partition port is
registered inside the partition. The partition takes ``rst_n`` through a
register, and ``rop_wr_valid`` and ``rop_rt_ready`` are also forced low by
that register's output.

=====================  =====  ======  ========================================
Port                   Dir    Width   Description
=====================  =====  ======  ========================================
``clk``                in     1       core clock
``rst_n``              in     1       synchronized core reset from the top
``bc_valid``           in     1       fragment from the top or relay station
``bc_data``            in     101     fragment word (section 8.1)
``credit_out``         out    1       one input FIFO entry freed
``cpl_valid``          out    1       fragment completed
``cpl_order``          out    9       order index of the completed fragment
``cfg_hold_limit``     in     5       hold limit, quasi-static
``ev_sweep_done``      out    1       one-cycle pulse at the end of the sweep
``ev_stray_retire``    out    1       one-cycle pulse for a dropped retire
``ev_held``            out    1       one-cycle pulse for each fragment held
``rop_wr_valid``       out    1       as ``ropN_wr_valid``
``rop_wr_ready``       in     1       as ``ropN_wr_ready``
``rop_wr_data``        out    68      as ``ropN_wr_data``
``rop_rt_valid``       in     1       as ``ropN_rt_valid``
``rop_rt_ready``       out    1       as ``ropN_rt_ready``
``rop_rt_data``        in     22      as ``ropN_rt_data``
``scan_en``            in     1       scan shift enable
``test_mode``          in     1       test mode
``scan_in``            in     8       scan chain inputs
``scan_out``           out    8       scan chain outputs
=====================  =====  ======  ========================================

8.1 Fragment Word
-----------------

The top sends a fragment only with a credit for the receiving buffer. Fine
fragments carry their slot mask in mask bits 15:0 with bits 63:16 zero.

=========  ======  ==========================================================
Bits       Name    Description
=========  ======  ==========================================================
8:0        order   order index
20:9       export  export-buffer index
22:21      rate    0, 1 or 2
24:23      slot    slot of a fine fragment, zero for a coarse one
34:25      tile    local tile index {ty[5:1], tx[5:1]}
36:35      lsb     {ty[0], tx[0]}
100:37     mask    tile mask, or slot mask in bits 15:0
=========  ======  ==========================================================
