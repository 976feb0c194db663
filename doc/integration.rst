..
   ============================================================================
   integration.rst
   Notes for placing the resolver in a render backend
   ============================================================================

==============================
VRS Resolver Integration Notes
==============================

1. Outline and Orientation
==========================

The resolver (``vrs_resolver``) is a hard block placed once in each render
backend. It holds four copies of one hardened partition (``vrs_partition``,
instances ``u_part0`` to ``u_part3``) and 34 SRAM macros of the ASAP7 kit,
none of them a 256x64 macro. Chip integration receives it as the hand-off
views of section 8, the pin-order files of section 2 and these notes. The
ports and transfer rules are given in the interface specification, and the
architecture, floorplan and budgets in the specification. Figures name the
run that made them, T15 for the top and P9 for the partition in sections 1
to 9. Section 10 gives the state of Release 1.0 and the figures of the
latest build, T21 on P10, which gives SIGNOFF PASS at both levels.

The block is a strip 500 um long from west to east and 100 um high
(50,000 um2), a 5:1 outline fixed at RTL freeze (specification, section
9.1). Its neighbours are placed as follows.

=====  ========================  =============================================
Edge   Neighbour                 Ports
=====  ========================  =============================================
west   quad arbiter (abutted)    ``quad_*``, ``rel_*``
south  color ROP                 ``rop0_*`` to ``rop3_*``, each group under
                                 its own partition
north  chip routing over the     ``apb_*``, ``pclk``, ``presetn``, ``clk``,
       shader array              ``rst_n``, scan and test ports
east   none                      no pins
=====  ========================  =============================================

From west to east the strip holds the top region, then partitions 0 to 3 in
R0, each 92.016 x 96.12 um, with a channel of at most 10 um between
neighbouring partitions. The table below gives the placement in T15's routed
layout, counted from the strip's south-west corner like every coordinate in
these notes. All four partitions stand at y = 1.890 um.

==================================  =================  ==========
Item                                West edge (um)     Width (um)
==================================  =================  ==========
top region                          0 to 100.944       100.944
``u_part0``                         100.944            92.016
channel 1                           192.960            9.984
``u_part1``                         202.944            92.016
channel 2 (relay station, core      294.960            9.936
reset synchronizer, ``clk`` root)
``u_part2``                         304.896            92.016
channel 3                           396.912            9.936
``u_part3``                         406.848            92.016
east margin                         498.864 to 500     1.136
==================================  =================  ==========

The two completion-table SRAMs (``fakeram7_256x32``, 8.36 x 42.00 um) stand
at the east side of the top region, at x = 90.576 um and y = 1.104 and
45.264 um, with the APB block above them (specification, section 9.3). The
block routes its signals on M1 to M7, the partitions on M1 to M5, and its
supply straps cover the whole strip on M8 and M9.

2. Pin Orders
=============

Each edge with pins has a pin-order file, generated from T15's routed top
by ``make pin-orders``. The generation fails on a pin off its edge or layer,
a port in no file or in two, a pin count that differs from the
specification's pin-edge table (section 9.5), or ROP groups out of order,
and the files reach ``doc/pins`` only once it has passed. ``make
pin-orders-check`` generates them again from the routed database and fails
on any difference from the committed files. The three files hold the pins
below.

====================================  =====  =====  ======  =======  =====
File                                  Edge   Pins   Inputs  Outputs  Layer
====================================  =====  =====  ======  =======  =====
``doc/pins/vrs_resolver.north.pins``  north  169    92      77       M5
``doc/pins/vrs_resolver.south.pins``  south  376    96      280      M5
``doc/pins/vrs_resolver.west.pins``   west   333    303     30       M4
====================================  =====  =====  ======  =======  =====

Each file starts with a header that names its generator, the routed database
and the run. Then comes one line for each pin shape, in order along the edge
(west to east on the north and south edges, south to north on the west edge),
with six columns: the port bit, its layer, the offset of the pin's centre
from the west or south end of the edge, its width along the edge, its depth
into the block, and its direction as seen from the block. Lengths are in um.
In T15 every port has one shape, 0.024 um wide and 0.400 um deep. The
specification also allows M6 on the west edge and M7 on the others, which
T15 does not use. The supply nets have no edge pins (section 7).

The groups lie along the edges as below, and the files give the place of
each bit.

=====  ==================================================  ==================
Edge   Ports                                               Offset (um)
=====  ==================================================  ==================
west   ``quad_export``, ``quad_mask``                      2.220 to 78.972
west   ``quad_rate``, ``quad_ready``, ``quad_tag``,        79.260 to 89.340
       ``quad_valid``, ``quad_x``, ``quad_y``
west   ``rel_export``, ``rel_tag``, ``rel_valid``          89.628 to 97.692
south  ``rop0_*``                                          122.460 to 171.420
south  ``rop1_*``                                          224.460 to 273.420
south  ``rop2_*``                                          326.412 to 375.372
south  ``rop3_*``                                          428.364 to 477.324
north  ``scan_in[42:32]``, ``scan_out[42:32]``,            2.028 to 24.012
       ``scan_en``, ``test_mode``
north  ``apb_*``                                           24.924 to 97.548
north  ``pclk``, ``presetn``                               98.508, 99.468
north  ``clk``, ``rst_n``                                  249.516, 250.524
north  ``scan_in[8p+7:8p]`` and ``scan_out[8p+7:8p]``      122.364 to 477.420
       above partition p
=====  ==================================================  ==================

3. Port Budgets
===============

Each neighbour must meet the budgets of the specification, section 12, which
the sign-off limits repeat and the block's constraints hold in each mode.
Every delay counts from the mean clock arrival at the block's
registers of the named clock. The constraints take that reference through
``at_mean_arrival``, which names the register nearest the mean as the
reference pin at each corner, and the hand-off constraints of section 8
carry it written out. An input delay is the neighbour's share after the
clock edge, its clock-to-output and wire included. An output delay is its
share before the next edge, its wire and setup included. The budgets assume
a ``BUFx2_ASAP7_75t_L`` driving every input, clocks included, in both modes.
The table gives them by mode, with delays in ps and loads in fF.

=====  ===========================================  =====  ==============  ==============  ====
Mode   Ports                                        Clock  Input           Output          Load
                                                           min / max       min / max
=====  ===========================================  =====  ==============  ==============  ====
func   ``quad_valid``, ``quad_x``, ``quad_y``,      clk    0 / 500         --              --
       ``quad_rate``, ``quad_tag``,
       ``quad_export``, ``quad_mask``
func   ``quad_ready``, ``rel_*``                    clk    --              0 / 500         3
func   ``ropN_wr_ready``, ``ropN_rt_valid``,        clk    0 / 445         --              --
       ``ropN_rt_data``
func   ``ropN_wr_valid``, ``ropN_wr_data``,         clk    --              0 / 445         3
       ``ropN_rt_ready``
func   ``apb_psel``, ``apb_penable``,               pclk   0 / 5,000       --              --
       ``apb_pwrite``, ``apb_paddr``,
       ``apb_pwdata``
func   ``apb_prdata``, ``apb_pready``,              pclk   --              0 / 5,000       5
       ``apb_pslverr``
func   ``scan_in[41:0]``, ``scan_out[41:0]``        clk    0 / 500         0 / 500         5
func   ``scan_in[42]``, ``scan_out[42]``            pclk   0 / 5,000       0 / 5,000       5
func   ``rst_n``, ``presetn``                       none   asynchronous    --              --
func   ``scan_en``, ``test_mode``                   none   held at 0       --              --
shift  ``rst_n``, quad and ROP inputs,              clk    0 / 3,000       --              --
       ``scan_in[41:0]``
shift  ``quad_ready``, ``rel_*``, ROP outputs,      clk    --              0 / 3,000       5
       ``scan_out[41:0]``
shift  ``presetn``, APB inputs, ``scan_in[42]``     pclk   0 / 3,000       --              --
shift  APB outputs, ``scan_out[42]``                pclk   --              0 / 3,000       5
shift  ``scan_en``, ``test_mode``                   none   held at 1       --              --
=====  ===========================================  =====  ==============  ==============  ====

In functional mode ``rst_n`` and ``presetn`` are asynchronous. A path from
either pin is bounded to 1,111 ps and has no removal or hold check, so the
chip's reset distribution is not timed against the block's clocks.

In functional mode the block keeps 611 ps of the 1,111 ps period for the
quad and release ports, registered at the west edge, and 666 ps for the ROP
ports, registered in each partition next to the south edge. With minimums of
0 ps on both sides the budgets assume that the neighbours' registers are
clocked at the block's mean register arrival. A neighbour clocked earlier
takes the difference from the block's input hold, and one clocked later from
its own hold on the block's outputs.

The sign-off command's report of T15 shows the margins left at these
budgets. The worst setup path of the top starts at ``rop0_wr_ready`` (+23.4
ps at SS, into partition 0's timing view), the worst output path has +97.5 ps
at SS (``scan_out[41]``), and the worst output hold +44.9 ps at FF
(``apb_prdata[28]``).

4. Clocks
=========

``clk`` enters at the north edge 249.516 um from the west end, and the root
of the block's tree stands in channel 2, where it joins the four partition
trees (specification, section 11). ``pclk`` enters 98.508 um from the west
end, above the top region, and has a small tree of its own. The two clocks
are asynchronous in both modes, and every crossing between them inside the
block is bounded to 1,111 ps. The periods are as follows.

=====  ======================  ===================  =================
Mode   ``clk``                 ``pclk``             Uncertainty
=====  ======================  ===================  =================
func   1,111 ps (900 MHz)      10 ns (100 MHz)      33 ps setup,
                                                    8 ps hold
shift  10 ns                   10 ns                33 ps setup,
                                                    8 ps hold
=====  ======================  ===================  =================

Since T16 each partition's clock pin has a buffer of its own, and the
partition's tree one root at its pin; since T17 those buffers take the
top's root net, and the top's clock gates have a copy in each region that
they serve; since T18 the pin buffers of partitions 2 and 3 take it
through a repeater; since T20 the relay station's ungated registers have a
root of their own in the middle channel, every leaf stands next to its
registers, and the branch balance aims at the latest partition's flops;
since T21 the pin buffers of partitions 0 and 1 also take it through a
repeater of their own, and the balance measures SS and FF.
The figures below are those of T15, signed off on P9;
section 10 gives T21's, and the specification, section 11, T17's arrivals
and cross-level skew.

The sign-off command's reports give the mean arrival at each level's own
registers, measured from the level's clock pin, as below. At the top these
count only the top's own registers, since the partitions are timed by their
Liberty views there. The port-register column is the largest distance of a
register on a port path from the mean, against 55.6 ps (5% of the period)
in functional mode.

=========  ==================  ======================  =======  ====================
Clock      Level (run)         Mean arrival, SS / TT   Skew     Port registers from
                               / FF (ps)               (ps)     the mean (ps)
=========  ==================  ======================  =======  ====================
``clk``    top (T15)           545.3 / 410.4 / 334.5   100.5    32.5 / 34.9 / 35.2
``pclk``   top (T15)           73.3 / 55.3 / 44.9      --       3.2 / 2.9 / 2.9
``clk``    partition (P9)      234.7 / 176.9 / 144.2   27.2     14.4 / 12.3 / 11.4
=========  ==================  ======================  =======  ====================

The report gives one skew figure for the top, entered in the ``clk`` row.
The worst slew at a clock pin is 47.6 ps at TT at the top (T15) and 47.3 ps
in the partition (P9), against 60 ps.

Across both levels the figures come from the flat timing check of T15
(``make flat-timing``), which reads the top's and P9's sign-off netlists and
parasitics together. The table gives the late arrival of ``clk`` and
``pclk`` at rising-edge registers from their pins, in functional mode, in
ps.

======  ==============  =========  ======  ======  ======
Corner  Registers       Count      Min     Mean    Max
======  ==============  =========  ======  ======  ======
SS      top, ``clk``    4,416      517.9   583.3   622.8
SS      ``u_part0``     2,980      642.1   657.7   670.9
SS      ``u_part1``     2,980      580.4   595.9   608.9
SS      ``u_part2``     2,980      566.1   581.6   594.4
SS      ``u_part3``     2,980      535.0   550.5   563.7
SS      top, ``pclk``   69         76.4    79.9    83.5
FF      top, ``clk``    4,416      307.6   357.1   392.8
FF      ``u_part0``     2,980      430.0   446.0   458.5
FF      ``u_part1``     2,980      354.1   370.1   382.6
FF      ``u_part2``     2,980      341.4   357.3   369.8
FF      ``u_part3``     2,980      337.8   353.8   366.2
FF      top, ``pclk``   69         45.6    48.6    51.8
======  ==============  =========  ======  ======  ======

The ``clk`` registers of both levels spread over 153.0 ps at SS and 150.8 ps
at FF, and the partitions' mean arrival lies 13.2 ps (SS) and 24.7 ps (FF)
after the top's. Partition 0's registers are the latest and partition 3's
the earliest, 107.1 ps apart in their means at SS. TT was not run in this
check.

The chip tree should clock the arbiter and the ROP at the block's mean
register arrival, which section 3's budgets count from. The top's Liberty
views count their arcs from the clock edge at the pin, so a chip-level timing
run with them needs no separate insertion figure.

5. Resets
=========

``rst_n`` and ``presetn`` are asserted asynchronously and released through
synchronizers inside the block, as below. The synchronizer flops are on no
scan chain.

=============  =======================  ========  ====================  ====================
Reset          Synchronizer             Clock     Reaches the logic     With ``test_mode``
                                                                        high
=============  =======================  ========  ====================  ====================
``rst_n``      ``u_core_reset_sync``    ``clk``   asserted at once,     the pin drives the
               (``vrs_reset_sync``),              released at the       core reset directly
               two flops with                     second ``clk`` edge
               asynchronous clear
``presetn``    ``u_apb_reset_sync``     ``pclk``  asserted and          the pin drives the
               (``vrs_sync``),                    released at the       APB registers'
               two-flop level                     second or third       reset directly
               synchronizer                       ``pclk`` edge
=============  =======================  ========  ====================  ====================

Each partition and the relay station take the synchronized core reset
through one register of their own, one ``clk`` cycle later. Every other flop
resets synchronously, because the kit's scan flops have no reset pin, except
three held registers of the APB crossing (read data, hold limit value and
read select), which load only when a request is taken. Each
reset must therefore stay low for at least four cycles of its own clock with
that clock running. The two resets can be asserted and released in either
order.

Each reset alone acts on the ports as follows (interface specification,
section 7).

==================  ============================  ==========================================
Event               Ports                         Behaviour
==================  ============================  ==========================================
``rst_n`` low       ``quad_ready``,               fall at once, without a clock edge
                    ``rel_valid``
``rst_n`` low       ``ropN_wr_valid``,            fall at the first ``clk`` edge, with the
                    ``ropN_rt_ready``             partition logic behind them, and stay low
                                                  until the release
``rst_n`` low       ``apb_*``                     the APB registers keep their values and
                                                  core registers answer with
                                                  ``apb_pslverr``. A core-register read ends
                                                  with it and ``apb_prdata`` zero when the
                                                  reset is asserted before the third
                                                  ``pclk`` edge after its setup phase. A
                                                  reset asserted later can let it end with
                                                  the value sampled before the reset.
``rst_n`` released  ``ropN_rt_ready``             rises one cycle after its partition's
                                                  128-cycle scoreboard sweep
``rst_n`` released  ``quad_ready``, ``STATUS``    rise once every partition has swept and
                    bit 0                         every link credit is back, and a quad
                                                  offered then is accepted in that cycle,
                                                  under the hold limit that the interface
                                                  specification, section 7.2, gives
``presetn`` low     ``apb_pready``                low from the second or third ``pclk``
                                                  edge, when all APB registers take their
                                                  reset together, until the release has
                                                  passed the synchronizer
``presetn`` low     core ports                    unaffected, with traffic running on at
                                                  the last hold limit that reached the core
==================  ============================  ==========================================

The arbiter and the ROP must be reset by the same ``rst_n`` and drop their
outstanding quads, writes and retires with it (interface specification,
section 4.3). The APB requester starts no access while ``presetn`` is low.
After an APB reset alone ``CONTROL`` reads back its reset value of 16
whatever limit the core uses, so software that set another limit writes
``CONTROL`` again.

6. Scan Chains and Shift
========================

The block has 43 scan chains on ``scan_in`` and ``scan_out``, mapped in the
interface specification, section 2. Each chain holds flops of one clock
domain only, at most 600 of them. The flow cuts the chains after global
placement and reorders them after the clock tree, so their order follows the
layout. The table gives them from the flow's chain lists of P9 (the
partition's eight chains, the same in each copy) and T15 (the top's own),
16,355 flops in all.

==================================  ==============  =====  ======  =======  =============
Chains (``scan_in`` bits)           Level (run)     Clock  Count   Flops    Polarity
==================================  ==============  =====  ======  =======  =============
8p, 8p+2, 8p+4, 8p+6 for p = 0..3   partition (P9)  clk    16      371      inverting
8p+1, 8p+3, 8p+5, 8p+7              partition (P9)  clk    16      372      not inverting
33 to 36, 38 to 41                  top (T15)       clk    8       441      inverting
32, 37                              top (T15)       clk    2       440      not inverting
42                                  top (T15)       pclk   1       59       inverting
==================================  ==============  =====  ======  =======  =============

The kit's scan flops (``SDFHx1`` to ``SDFHx4``) have only an inverted output,
so each flop passes on the complement of its bit. A chain of odd length
therefore returns at ``scan_out`` the complement of what entered at
``scan_in``, and one of even length returns it unchanged. The chain lists
give the polarity of each chain.

The pins are set as below in each mode.

=======  =========  ===========  ===========  ===========  ====================
Mode     scan_en    test_mode    ``clk``      ``pclk``     Resets
=======  =========  ===========  ===========  ===========  ====================
func     0          0            1,111 ps     10 ns        synchronized inside
shift    1          1            10 ns        10 ns        straight from pins
=======  =========  ===========  ===========  ===========  ====================

In shift mode ``scan_en`` selects every flop's scan input and opens every
clock gate through its test input, and ``test_mode`` passes ``rst_n`` and
``presetn`` around their synchronizers. The ``clk`` chains shift on ``clk``
and chain 42 on ``pclk``, both at 10 ns. No chain crosses between the
clocks, and the constraints keep them asynchronous in shift. Every port has
3 ns of input and output budget (section 3). The sign-off command's report
of T15 gives setup +564.4 ps at SS and hold +4.2 ps at FF in shift mode, and
removal +125.3 ps at SS at the core reset synchronizer. The project's scan
shift check (``make scan-shift``) shifts through all 43 chains of T15's
sign-off netlists with ``scan_en``, ``test_mode``, ``rst_n`` and ``presetn``
held high, and finds the lengths and polarities above.

7. Power
========

The chip grid feeds the block through 16 um square pads on a 20 um pitch,
not along whole straps. The pads stand in two rows centred 25 um and 75 um
from the strip's south edge, at 10, 30, 50 ... um from its west edge. Along a
row they alternate between VDD and VSS, so each rail has a pad every 40 um
in each row, and the two rows swap rails. Each pad lies over an M9 strap of
its own rail and feeds it at five points 3.2 um apart, 125 points for each
rail. The M9 straps run north to south, 2.0 um wide, with one of each rail
every 5 um. The M8 straps run along the strip, 2.0 um wide, with one of each
rail every 10 um. These are the feed points of the specification, section
10, and the ones that sign-off's drop analysis uses.

The static drop limit is 2% per rail at SS, 0.4% inside a partition and
1.6% in the top (specification, section 10). The chip grid's own drop up to
the feed points is not part of it. The table gives the sign-off command's
figures at SS, from its report of each level.

===========================  ===========================  ===========================
Figure                       Partition (P9)               Top (T15)
===========================  ===========================  ===========================
drop, VDD                    0.29% (1.84 mV)              1.03% (6.51 mV, at the
                                                          completion-table SRAM
                                                          ``u_table.u_bank0.u_ram``)
drop, VSS                    0.23% (1.42 mV)              1.22% (7.68 mV, at a
                                                          ``clk`` delay buffer in
                                                          channel 1)
limit                        0.4%                         1.6%
power                        21.2 mW                      95.7 mW
of it in macros              18.6 mW (eight SRAMs)        90.2 mW (four partitions,
                                                          two SRAMs)
===========================  ===========================  ===========================

The worst points of the two levels lie in different places, so their sums
(1.33% on VDD, 1.44% on VSS) bound the drop at any partition cell. The top's
analysis loads each partition's supply pins with that partition's own
signed-off power, 21.2 mW at SS in P9, which is 33.6 mA at 0.63 V (routing
record, section 13).

The partition's abstract gives its M5 supply straps as abutting pieces of
10 um, so that a static analysis that loads a block at the middle of each
supply pin shape draws the current along the straps (specification, section
10). The cuts lie in the gaps between the top's M8 straps, so a partition
placed elsewhere in y needs them moved.

8. Hand-Off Views
=================

``make handoff`` writes the views of both levels into ``build/handoff`` and
reads each back. Three of its checks then run on bad inputs, each of which
must fail (``make handoff-faults``): a GDS with an added empty cell, a
truncated Liberty file, and a Liberty file with a shifted setup arc. The
target ends with ``HANDOFF PASS`` or ``HANDOFF FAIL``, and writes a manifest
of the views with the size, MD5 sum and origin of each. The views come from
the final databases of T15 and P9 and from the sign-off command's extraction
of them. No result of ``make handoff`` on T15 and P9 is recorded yet.

The table gives how each view is made and which target reads it back.

======================  ====================================  ==========================================
View                    Made from                             Read back by
======================  ====================================  ==========================================
GDS, both levels        each level's final GDS, copied, the   ``make handoff-gds`` finds one top cell of
                        top's with the partition's layout     the level's name, no empty cell but the
                        merged in                             kit's SRAM cells (which have no layout),
                                                              and the partition's cells in the top
                                                              equal to its own GDS
LEF, partition          the flow's abstract of P9, copied,    ``make handoff-abstract`` reads both
                        with its supply straps in pieces      abstracts in OpenROAD with the kit's LEF,
                                                              and finds one signal pin for each port of
                                                              the level's netlist and the size of its
                                                              GDS
LEF, top                ``write_abstract_lef`` on T15's       ``make handoff-abstract``, as for the
                        routed database                       partition
Liberty, partition,     the flow's views of P9, copied,       ``make handoff-corners`` finds the
SS, TT and FF           written by ``write_timing_model``     clock-to-output arcs ordered
                        from the flow's own extraction, one   FF < TT < SS at both levels, and
                        corner a session                      ``make handoff-readback`` links the top
                                                              against them
Liberty, top,           ``write_timing_model`` on T15's       ``make handoff-timing`` times the SS
SS, TT and FF           routed database with the sign-off     model in a wrapper against the routed top
                        extraction of the corner, one corner  at SS and needs setup, hold and latest
                        a session, from the functional        clock-to-output within 5 ps, and loads
                        constraints without                   the TT and FF models with the same pins
                        ``set_driving_cell``
Verilog, both levels    each level's final netlist, copied    ``make handoff-readback`` links it against
                                                              the kit, the SRAMs and, at the top, the
                                                              partition's Liberty at all three corners,
                                                              and finds a Liberty cell for each
                                                              instance
SPEF, both levels,      the sign-off command's extraction,    ``make handoff-readback`` finds every
SS, TT and FF           copied only while its layout is the   driver with a load annotated at each
                        final database                        corner
SDC, top, ``func``      the committed constraints of the      ``make handoff-readback`` reads it with
and ``shift``           mode, read on T15's routed database   the top's netlist and parasitics, finds no
                        with its parasitics at three corners  sourced file and the clocks defined, and
                        and written out, each port delay      reports the worst slack of each corner
                        counting from a named reference pin
======================  ====================================  ==========================================

Over all views, ``make handoff-manifest`` finds each view present and not
empty, and no SPEF or SDC naming a 256x64 SRAM. ``make handoff-no-256x64``
searches the netlists, abstracts, Liberty files and GDS for one, and ``make
handoff-logs`` finds no error and no unmatched name in the sessions' logs.
The kit has one RC set, so the three SPEF files of a level hold the same
extraction. The top's Liberty views count their arcs from the clock edge at
the pin. Only the SS model is compared with the layout, and its earliest
clock-to-output and its arcs under the top's 5% derates are reported but not
judged.

9. Known Weaknesses and Estimates
=================================

- The SRAMs have typical timing views only. Their access is timed with a 10%
  cell-delay derate at every corner (218 ps becomes 240 ps), and their write
  setup is taken from the Liberty as it stands, so every timing figure that
  passes through an SRAM is an estimate (specification, section 7).
- The SRAMs' power is what their Liberty states plus an estimate of 2 mW for
  each macro. It makes 18.6 mW of P9's 21.2 mW, and the top's
  95.7 mW in T15 holds four partitions and two more SRAMs. The drop figures
  of section 7 rest on the same powers. The activity comes from a simulation
  without cell delays, so glitch power is left out.
- The top is timed by the partition's Liberty views, so the sign-off
  command's slack at the top leaves out the paths inside the partitions, and
  its clock figures count only the top's own registers. It does not compare
  the partition's views with the partition's layout. The flat timing check
  makes that comparison. On T15 with P9 it missed hold by 2.82 ps at FF
  inside partition 0, where the top's wire to the partition's clock pin lay
  outside the common clock path of the partition's two tree roots; the
  partition now has one root at its pin, and on T16 with P10 flat hold
  passes (+3.01 ps at FF). Flat setup misses by 6.39 ps at SS on an input
  port path of T16, whose budget the flat session counts from the mean
  arrival over both levels' registers.
- The Liberty views carry no derate, since ``write_timing_model`` does not
  apply ``set_timing_derate``. A tool that applies 5% derates scales the
  clock-to-output arcs but not the setup and hold arcs, which are then
  optimistic by up to 45 ps for setup and 40 ps for hold (the top's views
  of T15, measured by ``make handoff``). The partition's views are written
  the same way, so the top's own sign-off reads its paths into and out of
  the partitions without derate on the partitions' inside. Flat timing,
  with both levels' netlists, carries the derates on every cell.
- Each view keeps the latest clock-to-output only. The earliest output
  change of the top can come up to 130 ps sooner (``quad_ready``, T15), so
  a neighbour's hold check on the view needs that margin.
- The top's worst setup path at SS ends in partition 0's timing view
  (section 3), and its hold margin is +4.2 ps at FF (T15).
- The clock figures of section 4 and the mean arrival that the port budgets
  count from will change with the rework of the partitions' clock pins.
- The drop is static, with ideal supplies at the feed points. A dynamic drop
  is not measured.
- Both abstracts are written by OpenROAD's ``write_abstract_lef``, and the
  partition's carries no antenna values. The kit has no antenna rules, so the
  sign-off command's antenna check had nothing to judge at either level.
- Two modes are constrained, ``func`` and ``shift``. A capture cycle, with
  ``scan_en`` low and ``test_mode`` high, is not timed as a mode of its own.

10. Release 1.0
===============

Release 1.0 is not made: no clean ``make signoff`` has yet ended in SIGNOFF
PASS at both levels with every own check passing (``runs/release.rst``).
The latest finished build of both levels is T21 on P10, with the top's
RTL of cb5e4c2. A later top, T23, was routed but not finished
(``runs/closure.rst``, section 19). The sign-off command gives SIGNOFF PASS at both levels. The
partition's figures are P10's. T21's figures differ from those of
sections 3 and 4 as below. They are the sign-off command's in functional
mode, on the final top, unless the flat session is named.

=====================================  ===========================================
Figure                                 T21 on P10
=====================================  ===========================================
setup slack at SS                      +17.3 ps
hold slack at FF                       +3.46 ps
``clk`` mean arrival at the top's      510.1 / 311.9 ps (flat session)
registers, SS / FF
partitions' flops, mean late arrival   479.0, 479.1, 482.9 and 482.4 ps for
at SS (flat session)                   ``u_part0`` to ``u_part3``
partitions' flops, mean late arrival   312.1, 312.2, 315.5 and 315.2 ps
at FF (flat session)
clock skew across partition pins       up to -60.42 ps at SS and +39.39 ps at
(flat session)                         FF (open, against 30 ps)
clock slew at TT                       42.6 ps
port registers from the mean arrival   34.0 ps at SS, 30.4 ps at FF
pins over the 320 ps slew limit        none at SS, worst 306.9 ps
static IR drop at SS                   1.03% of VDD, 1.09% on VSS
power at SS, workload                  94.00 mW, each partition at 20.75 mW
=====================================  ===========================================

The open item is listed in ``signoff/pending`` with its cause. The top's
registers arrive 29.3 ps after the partitions' flops at SS on average and
meet them at FF. A path between a top register and a partition register
therefore sees up to about 60 ps of skew at SS, against the 30 ps that
the partition's port budgets assume (specification, section 12.1). Setup
and hold pass on the flat session with these arrivals (+11.44 ps at SS,
+3.46 ps at FF).
