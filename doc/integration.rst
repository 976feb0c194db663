..
   ============================================================================
   integration.rst
   Notes for placing the resolver in a render backend
   ============================================================================

==============================
VRS Resolver Integration Notes
==============================

1. Block
========

The resolver (``vrs_resolver``) is a hard block placed once in each render
backend. It lies between the shader array to the north and the color ROP to
the south, and the raster-order quad arbiter abuts its west edge. It
contains four hardened partitions (``vrs_partition``) and 34 SRAM macros of
the ASAP7 PDK, none of them a 256x64 macro. The ports, registers and transfer
rules are given in the interface specification, and the architecture,
floorplan and budgets in the specification.

2. Outline and Pin Edges
========================

The block is a strip 500 um long and 100 um high (50,000 um2), a 5:1 outline
fixed at RTL freeze (specification, section 9.1). Each partition is 92.016 x
96.12 um.
Coordinates below are counted from the strip's south-west corner. The pins
face the neighbours as follows.

=====  =======================  ==============================================
Edge   Neighbour                Ports
=====  =======================  ==============================================
west   quad arbiter (abutted)   ``quad_*``, ``rel_*``
south  color ROP                ``rop0_*`` to ``rop3_*``, each group under its
                                own partition, in order from west to east
north  chip routing over the    ``apb_*``, ``pclk`` and ``presetn`` above the
       shader array             top region, ``clk`` and ``rst_n`` at the
                                strip's centre, scan and test ports
=====  =======================  ==============================================

West pins are on M4 and M6, north and south pins on M5 and M7. The block
routes signals up to M7 and carries its supply straps on M8 and M9. The port
budgets that the neighbours must meet are given in the specification,
section 12.

3. Pin-Order Files
==================

The flow is planned to write one pin-order file for each neighbour from the
placed top level, next to the hand-off views. Neither exists yet.

=============================  =================  ===========================
File (planned)                 Neighbour          Pins
=============================  =================  ===========================
``vrs_resolver.west.pins``     quad arbiter       ``quad_*``, ``rel_*``
``vrs_resolver.south.pins``    color ROP          ``rop0_*`` to ``rop3_*``
=============================  =================  ===========================

Each line holds one pin with its name, its layer and its offset along the
edge in um, from the south-west corner.

4. Clocks
=========

``clk`` (900 MHz) enters at the north edge at the strip's centre. The root of
the block's tree stands in the channel between partitions 1 and 2 and joins
the four partition trees (specification, section 11). The chip tree should
balance the arbiter and the ROP against the block's insertion delay, which
the block's Liberty view is planned to carry. ``pclk`` (100 MHz) enters at
the north edge above the top region and is asynchronous to ``clk``. In
``shift`` mode both clocks run at 10 ns.

5. Resets
=========

``rst_n`` and ``presetn`` are asserted asynchronously and released through
synchronizers inside the block. Most flops reset synchronously, so each reset
must stay low for at least four cycles of its own clock with that clock
running. The two resets can be asserted and released in either order.

The arbiter and the ROP must be reset by the same ``rst_n`` and drop their
outstanding quads, writes and retires with it (interface specification,
section 4.3). After ``rst_n`` is released the block sweeps its scoreboards
for 128 cycles, and ``quad_ready`` rises once every partition has finished
and every link credit is back. Quads can be offered at any time and are
accepted from that cycle on. ``STATUS`` bit 0 shows the same state to
software, and core registers answer with ``apb_pslverr`` until it is set.

An APB reset alone returns the APB registers to their reset values while the
core keeps the last hold limit that reached it. ``CONTROL`` then reads back
12 whatever the core uses, so software that set another limit writes
``CONTROL`` again after an APB reset alone.

6. Power
========

The chip grid feeds the block through 16 um square pads on a 20 um pitch,
not along whole straps. The pads stand in two rows centred 25 um and 75 um
from the strip's south edge, at 10, 30, 50 ... um from its west edge. Along
a row they alternate between VDD and VSS,
so each rail has a pad every 40 um in each row, and the two rows swap rails.
Each pad lies over an M9 strap of its own rail. These are the same feed
points as in the specification, section 10.

The block's static drop from these points to its cells is at most 2% per
rail at SS (0.4% inside a partition and 1.6% in the top). The chip grid's own
drop up to the feed points is not part of that budget. The block's power is
planned to come from the sustained workload on the final netlist, with 2 mW
added for each SRAM macro (an estimate).

7. Scan
=======

The block has 43 scan chains on ``scan_in`` and ``scan_out``, mapped in the
interface specification, section 2. Each chain holds at most 600 flops of
one clock domain. The synchronizer flops are on no chain. The pins are set
as below in each mode.

=======  =========  ===========  ===========  ===========  ====================
Mode     scan_en    test_mode    ``clk``      ``pclk``     Resets
=======  =========  ===========  ===========  ===========  ====================
func     0          0            1.111 ns     10 ns        synchronized inside
shift    1          1            10 ns        10 ns        straight from pins
=======  =========  ===========  ===========  ===========  ====================

8. Hand-Off Views
=================

The views below come from the final databases. The Makefile builds the
partition's abstract and its Liberty at SS, TT and FF (``make
partition-views``), the final netlists and the GDS of both levels. The
top's own abstract and Liberty, and SPEF files as hand-off views, are not
built yet. The README states the sign-off status of each level.

The partition's abstract gives its M5 supply straps as abutting pieces of
10 um, so that a static IR analysis that loads a block at the middle of
each supply pin shape draws the current along the straps (specification,
section 10). The cuts lie between the top's M8 straps, so a partition
placed elsewhere in y needs them moved.

=========  ====================  =============================================
View       Levels                Content
=========  ====================  =============================================
GDS        partition, top        full layout, macros included
LEF        partition, top        abstracts with pins and obstructions
Liberty    partition, top        timing models at SS and FF, with the clock
                                 insertion delay
netlist    partition, top        final Verilog
SPEF       partition, top        extracted parasitics at SS and FF
SDC        top                   constraints for ``func`` and ``shift``
=========  ====================  =============================================
