..
   ============================================================================
   routing.rst
   Clock tree, routing and GDS of both levels
   ============================================================================

=====================================
Clock Tree, Routing and GDS, P7 to T7
=====================================

1. Partition Run P7
===================

Run P7 took the placed partition of run P6 through ``make partition-final``
at 8 threads: the clock tree with the settings of trial C2, global and
detailed routing on M2 to M5, fill and GDS. It took 51 minutes, 37 of them
in detailed routing. The tree builder again put the 37 clock gates on a
tree of their own, balanced against the 362 register clusters with 19 delay
buffers::

    [INFO CTS-0011]  Clock net "clk" for macros has 37 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 362 sinks.
    [INFO CTS-0036]  inserted 19 delay buffers
    [INFO RSZ-0046] Found 3149 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3144 hold buffers.

Global routing gave no overflow (M2 32.2%, M3 42.4%, M4 25.7%, M5 10.7%),
and the detailed router went from 5,231 markers after its first pass to 0.
The sign-off command then ran in full (6.6 minutes). Timing, routing, DRC,
LVS, power and IR drop passed. Two checks failed on the scan ports:

    fail slew/func/SS: 3013 pins over; worst u_score.d_read_bank[5]$_SDFF_PN0_/SE 54.75 ns (at most 0.32)
    fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[0], ...
    fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode

The flow's constraints hold ``scan_en`` and ``test_mode`` at 0 by case
analysis. ``buffer_ports`` skips inputs under case analysis, and
``repair_design`` leaves such nets alone, so ``scan_en`` drove its 3,010
scan enable pins straight from the port. The ``scan_out`` ports are tied
low in the RTL and were wired to the last flop of each chain after the
port buffers had been placed. The stitching step now puts a buffer at
``scan_en``, ``test_mode`` and every ``scan_out`` port, and builds the scan
enable's tree with the case analysis lifted for one ``repair_design``. A
trial on P6's stitched database inserted 49 buffers on the scan enable net
and left no slew or capacitance violation. ``test_mode`` is unread in the
partition, which has no synchronizer to bypass, and is listed as allowed.

2. Top Run T6
=============

Run T6 placed the top in the fixed 500 x 100 um outline on P7's views, with
the APB reset change of review row R25. Placement ended at -3,972.8 ps on
one path::

    Startpoint: presetn (input port)
    Endpoint: apb_pready (output port clocked by pclk)
       1111.0 1111.0   max_delay
      -5000.0 -3889.0   output external delay
                            -3972.8   slack (VIOLATED)

The gate that forced ``apb_pready`` low from ``presetn`` made a path from an
asynchronous input, bounded to one core period, to an output whose budget
is 5 ns of the APB period. No layout can meet it. ``apb_pready`` now comes
from its register alone and falls with the APB registers' reset, at the
second or third ``pclk`` edge. The bench checks it from the third edge on.
Every other path met its budget at placement.

3. Partition Runs P8 and P9
===========================

Run P8 repeated P7 from global placement with the scan port buffers. The
scan enable's 3,010 loads were driven through a tree, and every scan output
had its buffer. The full sign-off run then failed on one item only::

    fail slew/func/SS: 3 pins over; worst u_score.gen_bank[5].u_bank.u_cg.u_icg/GCLK 0.3381 ns (at most 0.32)

Each SRAM's clock pin is the only load of its bank's clock gate, which the
RTL instantiates as an ICGx1. The tree builder leaves a net with one sink
unbuffered, so the gate drove the SRAM pin and its wire alone. The clock
stage now resizes every clock gate that drives a macro to ICGx3 before the
tree is built (eight in the partition, two at the top).

Run P9 repeated P8 from the clock tree and signed off. The table below
compares the three runs. Timing is from the sign-off command at SS (setup)
and FF (hold), with extracted parasitics.

=========================  ==========  ==========  ==========
Figure                     P7          P8          P9
=========================  ==========  ==========  ==========
placed cells               12,302      12,346      12,318
hold repair cells (CTS)    3,144       3,139       3,111
utilization                59.9%       60.1%       60.0%
setup slack, SS            +26.6 ps    +24.2 ps    +12.4 ps
hold slack, FF             +16.0 ps    +18.4 ps    +13.5 ps
clock skew                 31.8 ps     --          27.2 ps
clock slew                 42.1 ps     --          47.3 ps
detailed route markers     0           0           0
detailed route time        37 min      27 min      20 min
power at SS                21.2 mW     --          21.2 mW
IR drop                    0.25%       --          0.29%
verdict                    FAIL        OPEN        PASS
=========================  ==========  ==========  ==========

P9's global route used 29.2% of M2 to M5 with no overflow (M3 43.3%). The
worst setup path at SS runs from ``scan_in[7]`` through two hold delay cells
to the first flop of its chain, since the scan inputs have a minimum input
delay of 0 against the mean clock arrival and a maximum of 780 ps. The
faster ICGx3 gates moved the SRAM clocks 12 ps earlier, which the read paths
out of the banks lost. P8's and P9's power and clock figures were read from
the sign-off reports; P8's dashes are figures that were not kept.

The partition's own checks then ran on P9's routed netlist. Scan shift
passed through all eight chains (371 and 372 flops, polarity as listed), the
four-state run found every control output and all 37 clock gate enables
known after reset, and the target script passed every target but
utilization::

    FAIL utilization        60.0% of 8544 um2, target 54% +/- 3

The 54% is the sizing rule of the partition's floorplan, met at placement
(54.4% in P9's placed database). The clock tree and the hold repair of the
scan shift paths, about 3,100 delay cells, then raise it to 60.0%. The miss
is listed in ``signoff/pending``.

4. Top Run T7
=============

Run T7 placed the top on P8's views (the abstract is the same for P7 to P9)
at -32.0 ps, within the 55 ps allowed at placement. Its clock tree stage
then stopped three times in the stage's own legalization::

    [INFO CTS-0011]  Clock net "clk" for macros has 51 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 445 sinks.
    [INFO CTS-0036]  inserted 59 delay buffers
    [ERROR DPL-0036] Detailed placement failed.

The tree builder chose BUFx24 for every buffer, built a three-level tree
with dummy loads on each of the relay station's ten gated nets (101 sinks
each), and put the latency buffers that balance the top's registers against
the partitions' insertion delay (about 300 ps at SS) over partitions 1 and
2, near the ``clk`` port at the strip's centre. The stage legalizes with a
reach of 500 sites and 100 rows, and the 10 um channels offered no free
site within it: 184 cells failed. Smaller buffers (BUFx4 to BUFx12f under a
BUFx24 root), no dummy loads, clusters of 40 within 60 um and an
obstruction-aware tree left 130 and then 121 failures. The stock stages'
legalization now takes the reach that the top's placement uses (1,000 sites,
200 rows), and the tree then legalized with no failure. The hold repair
inserted 2,880 delay cells for 3,364 endpoints.

Global routing then overflowed on M6 over partitions 1 and 2, by 46,856
in all, after 18 of its 30 extra iterations, and the run was stopped::

    violation type: Horizontal congestion
        srcs: net:_00026_ net:_03658_ ...
        comment: capacity:3 usage:9 overflow:6
        bbox = (267.9000, 59.2800) - (268.4700, 59.8500) on Layer -

Over a partition the top can route horizontally on M6 alone (the partition
blocks M1 to M5, and M8 carries the grid), about 1,100 tracks after the
global router's 25% reserve. 1,514 nets crossed partition 1 from side to
side, 749 of them driven by relay station registers. The relay's registers
are fenced in the middle channel, but its pointer decode and read multiplexers
were free, and the placer had put them in the channel beside partition 1,
so its internal nets ran across it. The relay region now also takes every
gate whose outputs reach only the relay's members and partition pins.

5. Top Runs T8 and T9
=====================

Run T8 placed the top with the wider relay region. The region took 4,235
instances (715 um2 of cells), and placement met timing at +13.5 ps. The
middle channel was 76% full, against 43% in T7::

    ch1 cells 3156 area 319.5 of 975.8 = 32.7%
    ch2 cells 4680 area 736.0 of 971.1 = 75.8%
    ch3 cells 1035 area 47.2 of 971.1 = 4.9%

The clock tree then legalized, but its hold repair stopped at -119.2 ps
after 74 delay cells, from -419.1 ps on 4,283 endpoints, and the
legalization after the repair had not ended after 30 minutes, with the
tree's and the repair's cells looking for room in the full channel. The
run was stopped. Run T9 put the relay station's lane for partition 3 in
the channel west of that partition (1,959 instances) and the rest in the
middle channel (2,029 instances). Its placement ended at -456.3 ps (TNS
-32,577 ps): the lane's inputs then come from the top region across three
partitions in one cycle, which the middle channel exists to avoid. The
floorplan went back to T8's, and T8's placement was taken into the clock
tree again (T8b) to see its global route. T8b repeated T8 exactly (58
latency buffers, 74 hold cells, -119.2 ps), and its legalization after the
repair had not ended after 40 minutes either, so no global route of this
floorplan exists.

The hold misses come from the tree, not from the data paths. A trial of
the tree alone on T8's placement, with the placement's parasitics, gave the
clock arrivals below at SS.

====================  =========  ========  ========  ========
Registers             Count      Min ps    Mean ps   Max ps
====================  =========  ========  ========  ========
``u_input``           624        281.5     559.4     625.8
``u_order``           338        335.8     564.3     601.0
``u_table``           2,252      451.5     573.6     594.4
relay entries         816        454.9     602.0     613.6
partition pins        4          320.7     --        325.4
====================  =========  ========  ========  ========

The partitions' pins arrive near 320 ps and their flops about 260 ps later
(the views' clock tree path), so the builder delays the top's registers to
about 570 ps with a chain of delay buffers. It does so for the register
tree and for some clock gates but not for others: the gate of
``u_input.head_word`` hangs three delay buffers from the root and its flops
arrive at 415 ps, while the cloned gate of ``u_input.skid_word`` hangs
eleven and its flops arrive at 607 ps. The path between them misses hold by
118.6 ps before any repair. The same trial with ``-balance_levels`` gave the
same tree.

6. Next Steps for the Top
=========================

Two more trials of the tree alone on T8's placement took the partitions'
clock pins off the net first. The spread of the top's register arrivals at
SS stayed wide, so the partitions' insertion delay is not its only cause.

======================  ====================  ======================
Registers               Stock balancing, ps   No insertion delay, ps
======================  ====================  ======================
``u_input``             205.0 to 549.4        235.8 to 641.3
``u_order``             259.3 to 540.1        236.0 to 559.6
``u_table``             390.2 to 552.2        234.1 to 418.4
relay entries           415.3 to 560.5        246.9 to 377.5
all ``clk`` registers   205.0 to 566.2        212.2 to 641.3
======================  ====================  ======================

The earliest flops hang behind the input stage's clock gates, whose gated
trees the builder counts as sinks of the root tree with a fixed insertion
delay.

The stock tree builder balances gated branches against free ones only
coarsely, and here the gap is the partitions' internal insertion of about
260 ps. The next run therefore builds the top's tree in parts: each
clock gate's own tree first, then a root tree to the gates and the free
registers with each gate's measured insertion as its sink delay (the
builder's -clk_nets with the gated nets listed, as the closing notes of the
sign-off command describe), and the partitions hung on a tap nearer the
root, so that their flops and the top's registers arrive together, with the
tap's delay set from the partitions' views. A flat timing run across the
levels then checks the arrivals, and the hold repair works on the data
paths alone. The relay station stays in the middle channel, whose fill
(76% at placement in T8) must leave room for the tree and the repair.

7. Top Run T10
==============

Run T10 rebuilt the partition (the same figures as P9: setup +12.4 ps, hold
+13.5 ps, 60.0%, SIGNOFF PASS with 28 checks) and placed the top on the
partition's views written at its clock tree stage, which give the same
abstract as the routed partition's. From the tree on, the top read the
routed partition's views (clock tree path 218.1 ps at SS). Placement ended
at +4.0 ps.

The stock tree builder inserted 63 delay buffers. Measured on the repaired
database with placement parasitics, the arrivals at SS were:

====================  =========  ========  ========  ========
Registers             Count      Min ps    Mean ps   Max ps
====================  =========  ========  ========  ========
relay station         1,063      586.2     851.9     1,002.9
``u_input``           622        407.0     547.8     679.4
``u_order``           337        477.8     546.0     621.6
``u_table``           2,220      558.7     626.8     648.5
partition pins        4          350.5     --        417.3
====================  =========  ========  ========  ========

The relay station's gated branches hung behind eight delay buffers, and
each adds its clock gate (ICGx1, 120 ps of output slew at FF) and two
buffer levels along the 97 um channel. Hold repair then put 3,390 delay
cells in, 2,845 of them (HB4xp67, 290 um2) in the middle channel, where
they served 821 relay data inputs and 946 scan inputs. Legalization had
not ended after 8 minutes; a stack sample showed it in the legalizer's
diamond search::

    #0 dpl::Opendp::diamondSearch(...)
    #1 dpl::Opendp::diamondMove(...)
    #2 dpl::Opendp::place()

Three changes followed, each run through the tree stage again:

1. ``flow/vrs_resolver/clock_balance.tcl`` walks the built tree from the
   root and moves whole branches: one whose sinks all arrive early gets
   delay cells at its input, one whose sinks all arrive late takes its
   clock from higher up the chain of buffers above it. The target is the
   mean arrival of the partitions' flops (clock pin plus the views' clock
   tree path), 591.2 ps. It made 106 changes in 14 rounds. Hold repair
   then needed 2,657 cells, 1,970 of them in the middle channel, and setup
   rose from -107.9 ps to -3.7 ps (one clock gate enable).
2. The top repairs hold to a margin of 5 ps instead of 20 ps (1,622 cells,
   1,523 in the middle channel, 900 of them on scan inputs).
3. ``flow/lib/scan_reorder.tcl`` reorders each scan chain once the tree
   is built: the flops of one leaf clock net together, and the leaf nets
   from the latest arrival to the earliest. The chains keep their flops,
   lengths and polarity. Hold repair then needed about 1,140 cells.

With all three the stage ended in 20 minutes. Measured on its database,
the arrivals at SS were:

====================  =========  ========  ========  ========
Registers             Count      Min ps    Mean ps   Max ps
====================  =========  ========  ========  ========
relay station         1,063      584.3     651.8     789.4
``u_input``           622        564.7     605.2     665.0
``u_order``           337        557.0     615.5     655.0
``u_table``           2,220      571.5     608.1     634.3
partition pins        4          364.1     --        430.4
====================  =========  ========  ========  ========

The middle channel was still full. Its rows stop 1 um from each partition
(``MACRO_ROWS_HALO_X``), which leaves 7.9 um of the 9.9 um channel, and
legalization moved the cells that found no room there about 100 um east
and west into the next channels. Setup at placement parasitics then read
-735.4 ps on the relay's read path::

    u_relay.g_lane[1].u_lane.read_ptr[0]   297.97, 62.64  (middle channel)
    rebuffer8396                           200.77, 62.91  (channel 1)
    place7086                              398.09, 67.77  (channel 3)
    hold8951                               200.72, 32.94  (channel 1)
    hold8952                               398.41, 34.02  (channel 3)

Global routing also had more demand on M6 than it offered over partition
1: 1,289 nets cross it from side to side, and the router keeps about 1,126
of its 1,502 M6 tracks there after the platform's 25% reserve.

8. Top Runs T11 and T12
=======================

Run T11 let the top's rows run up to the partitions' east and west edges
(``MACRO_ROWS_HALO_X`` 0, and the core grid's rails with them), since the
partitions' pins lie on their north and south edges and their abstract
leaves 0.54 um free of metal at the east and west. Each channel then has
9.9 um of rows, and the middle channel was 76% full at placement. T11 was
placed at 6 threads and taken through the tree at 8. Its scan reorder first
stopped on a chain whose last flop drives the scan output through a chain
of wire buffers that also carry the flop's functional output; the reorder
now keeps such a segment's last flop where it is, and no longer moves a
buffer's input. T10's reordered database, made before that fix, was set
aside.

T11's tree database still showed setup misses of up to -371.3 ps through
cells about 100 um from the relay station. A count of the cells inside the
relay station's region found none that was not a member of its group,
taps apart: the legalizer keeps a region for its group, so every buffer
that the placement's repair, the tree or the hold repair added for the
relay's nets was legalized outside the middle channel. From run T12 on,
each legalization of the top first adds the cells that stand inside the
region to its group (``flow/lib/region_members.tcl``).

====================================  ==========  ==========
Figure                                T10         T12
====================================  ==========  ==========
setup at placement                    +4.0 ps     +28.4 ps
clock balance changes                 106         27
hold repair cells                     about 1,140 347
register arrivals at SS               557-789 ps  449-552 ps
partition flops (pin + view)          582-648 ps  464-494 ps
setup after the tree                  -735.4 ps   -51.5 ps
middle channel after the tree         --          83.5%
====================================  ==========  ==========

The figures after the tree are measured on each stage's database with
placement parasitics, the committed constraints and propagated clocks.
T12's one setup miss is the enable of ``u_input``'s head clock gate.

Global routing overflowed in both. On T11's tree database two congestion
rounds left 108,194 on M6 and about 20,000 each on M2 and M4; an M6
reserve of 5% in place of 25% left M6 at 123,205. On T12's, five rounds
left 45,036 in all (M6 42,543, M4 1,452, M2 809), 15,189 of it over
partition 1, 1,560 over partition 0 and 224 over partitions 2 and 3::

    M6              586151        285408           48.69%             5 /  0 / 42543

Over a partition the top has M6 alone for crossing from side to side: the
partition blocks M1 to M5, M7 runs north to south, and M8 and M9 carry the
grid, whose vias to the partitions' M5 straps also land on M6. About 1,300
nets cross partition 1, most of them the relay station's inputs from the
top region. T12 was therefore routed with the overflow left in, by a global route
stage of the top's own (``flow/vrs_resolver/global_route.tcl``, no repair),
since the stock stage stopped at its closing incremental route
(GRT-0116) and its incremental route after the design repair spent over 15
minutes in the search for congested nets. At global route parasitics T12
then read -147.8 ps of setup and -89.1 ps of hold. Detailed routing stops
after its second round, so that the GDS and the sign-off run show every
class of violation. Its three rounds took 14, 22 and 17 minutes at 8 threads and left
19,031, 4,107 and 3,306 violations, 3,306 in the routed database::

    [INFO DRT-0199]   Number of violations = 19031.
    [INFO DRT-0199]   Number of violations = 4107.
    [INFO DRT-0199]   Number of violations = 3306.

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Metal Spacing        5     59      0    415      0     54      0     12      0    334      0      4
    Short                0    109     10    199      0     68      1      7      0    213      1      8
    eolKeepOut           0    576      0    277      0    269      0     27      0     17      0     11

The routed database holds 590,987 um of wire and 438,433 vias.

The final stage then wrote T12's GDS with the partition's merged in, from
that routed database with its violations; no sign-off run of it was made
in this session. A rerun of the route stage from the Makefile had first
cleared the stage's results, since the route stage's stamp, rewritten
after a comment-only edit, was newer than the global route database;
the final stage was then run by the flow's own targets on the routed
database kept under ``build/vrs_resolver/route.odb``.

T12 was synthesized, placed and taken through the tree at 6 threads, and
routed at 8. The target script passed every item on T12's placed database
but the keep-out, which wants a positive row halo around the macros::

    FAIL keepout            MACRO_ROWS_HALO_X/Y must be positive: 0.0, 1.0
    PASS channels           widths 9.98, 9.94, 9.94 um
    PASS scan_chains        11 chains traced, 4467 flops, longest 441, one domain each, no synchronizer

The relay station's region held 715 um2 of cells at placement in T8 and
736 um2 in T11, against the specification's estimate of 470 to 550 um2
(section 9.4); with T12's tree and its repair the middle channel's rows
were 83.5% full.

9. Next Steps for the Top
=========================

The top's global routing needs more room for the crossing of partition 1,
or fewer nets across it. The causes found so far, and what each would take:

1. Demand. About 1,300 nets cross partition 1, most of them the relay
   station's inputs from the top region to the middle channel. The
   specification puts the relay in the middle channel so that partitions 2
   and 3 are one cycle from it; a relay stage in channel 1 as well would
   halve the crossing over partition 1, but changes the pipeline
   (specification, sections 6 and 9.4) and the frozen RTL, and needs a
   reason from this report in its commit.
2. Supply. Over a partition the top crosses on M6 alone, and the vias from
   the top's M8 straps down to the partitions' M5 straps land on M6 too.
   The grid's connection to the partitions can move to their north and
   south edges, or its M8 straps over them can narrow, with the IR drop
   checked against the top's 1.6% share.
3. The global router's own reserve of 25% on M6; a lower one did not
   lower T11's overflow.


10. Global Routing Trials on T12's Tree Database
================================================

Seven global routes were run on T12's tree database, each from the same
database with the stock 25% reserve on M2 to M7 unless stated, five
congestion rounds and the overflow kept, to find where the overflow over
partition 1 came from. The horizontal demand across the strip was counted
first: 1,071 nets span the west edge of partition 1 (its own north-edge pins
included) and 731 its east edge, against 1,502 M6 tracks over the
partition's 96.12 um. The top's full stacks from the partitions' M5 straps
to the 1.6 um M8 straps covered 15.36 um of that height with M6 pads.

The global router's own figures then showed the cause. With the grid
removed altogether it still counted 841,828 M6 resources, against
1,369,188 with the partitions removed. With the partition's master taken
as CORE in place of BLOCK it counted the full 1,369,188 on M6, while M2 to
M5 stayed blocked, so the router halves the layer above a block's
obstructions whatever the block's geometry (removing every obstruction and
pin of the master changed no figure). The detailed router sees every
track::

    Layer     Direction    Original Resources
    M6        Horizontal   822739      (T12's database, master BLOCK)
    M6        Horizontal   841828      (grid removed, master BLOCK)
    M6        Horizontal   1369188     (grid removed, master CORE)

=====  ===============  ============  ======  ============  ===========
Trial  Master in GRT    Stack rows    M6      Overflow      M6 overflow
                                      reserve
=====  ===============  ============  ======  ============  ===========
v0     BLOCK            full          25%     44,717        42,568
v1     BLOCK            6             25%     42,718        40,454
v3     BLOCK            full          10%     42,257        40,405
v2     BLOCK            6             10%     40,106        38,349
v6     CORE             full          25%     1,909         1,857
v7     CORE             6             25%     773           712
v5     CORE             6             10%     0             0
=====  ===============  ============  ======  ============  ===========

v5 took 40 s and used 26.2% of M6, 40.7% of M2 and 34.4% of M4, with no
overflow on any layer; T12's route had overflowed M2 and M4 too (809 and
1,452), where nets turned away from M6. The top's global route stage now
takes the partition's master as CORE for the routing command alone and
sets it back to BLOCK before the guides and the database are written, with
a 10% reserve on M6 and the platform's 25% elsewhere, and stops on any
overflow. The grid joins the partitions' M5 straps with six rows of cuts
instead of a full stack, as in v5.

T12's detailed route markers were counted by region: 3,306 in all, 575 of
them on M6, V6 and M7 over partition 1, in bands at the M8 straps (the
stacks), about 1,200 on M2 to M5 in the middle channel and about 1,440 on
M2 to M4 in the top region's dense middle, where the nets turned away from
M6 had added their demand.

11. Top Run T13
===============

Run T13 took the top from synthesis to GDS on P9's views with the global
route stage of section 10, at 12 threads. Placement ended at +67.7 ps.
Four things were found and mended on the way, each in a rerun of the
stage that it concerned:

1. The tree stage stopped in its legalization::

       u_table.u_bank0.u_cg.u_icg (ICGx3_ASAP7_75t_L) overlaps _26261_ (AND2x2_ASAP7_75t_L)
       [ERROR DPL-0033] detailed placement checks failed.

   The legalization that holds the cells already legal
   (``flow/lib/legalize_reach.tcl``) had recorded its legal cells after the
   clock gates in front of the SRAMs were resized, so the larger gate was
   held where it stood. The record is now taken first.
2. At global route the tree's leaf nets were far slower than the tree
   stage had estimated them. A leaf net of ``u_input``'s head clock read
   44.3 ps of wire delay at FF after the tree and 126.2 ps at global route
   (slew 135 and 378 ps), and hold missed by 85.2 ps on 258 endpoints. The
   tree was estimated on M7 (12.5 ohm/um) while the router put clock nets
   on M2 and M3 (36 to 46 ohm/um). Clock nets are now routed on M4 to M7
   and estimated on M5 (19.3 ohm/um).
3. The branch balance had moved branches onto a clock gate's output and a
   delay cell's output. ``u_order``'s data clock gate (an ICGx1) then
   drove a leaf buffer 106 um away, and an HB2xp67 three leaf buffers over
   67 um; their output slews at SS were 448 and 285 ps and the branch's
   registers arrived 300 ps after the source of a hold path, which missed
   by 24.4 ps at SS with no room for repair. A branch now moves only onto a
   net that a plain buffer drives.
4. The global route stage had made no repair. At global route parasitics
   the scan enable's tree slewed to 582 ps (repair leaves nets under case
   analysis alone) and 105 pins were over the 320 ps limit. The stage now
   makes two rounds of electrical repair, with the case analysis on
   ``scan_en`` and ``test_mode`` lifted and 10% of margin, each followed by
   setup, hold and setup repair and an incremental route.

=========================================  ==========  ==========
Figure (T13, final tree and route stages)  Value       Stage
=========================================  ==========  ==========
setup at placement                         +67.7 ps    placement
clock balance changes                      34          tree
hold repair cells                          972         tree
global route overflow                      0           global route
setup before repair                        -26.4 ps    global route
hold before repair                         -18.1 ps    global route
buffers from electrical repair             285 and 6   global route
hold cells                                 3 and 1     global route
setup after repair                         +1.9 ps     global route
hold after repair                          +5.1 ps     global route
slew, capacitance, fanout violations       0           global route
=========================================  ==========  ==========

The global route used 35.1% of M2, 28.2% of M4 and 26.2% of M6, with no
overflow on any layer, in 45 s.

Detailed routing took 40:53 at 12 threads and ended clean after eight
rounds, with no antenna violation, 486,614 um of wire and 355,520 vias::

    [INFO DRT-0199]   Number of violations = 13257.
    [INFO DRT-0199]   Number of violations = 2928.
    [INFO DRT-0199]   Number of violations = 2573.
    [INFO DRT-0199]   Number of violations = 75.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.

The final stage wrote T13's GDS with the partition merged in, and the whole
sign-off run of the top followed (``signoff run signoff/vrs_resolver.toml``,
about 17 minutes). Its verdict was FAIL, since most of the pending rows
written for T12 no longer matched a failure. The checks that failed on the
design itself were these::

    fail unread_input: 31 unread inputs not listed under [[allow]] what = "unread_input": apb_paddr[0], apb_paddr[1], apb_pwdata[10], ...
    fail slew/func/SS: 273 pins over; worst clone_1_u_input.u_skid_cg.u_icg/SE 0.4264 ns (at most 0.32)
    fail setup/func/SS: -0.022335 ns (at least 0), u_core_reset_sync.stage2$_DFF_PN0_/QN to u_input.head_word[270]$_SDFF_PN0_/D; 1 of 9635 endpoints miss
    fail hold/func/FF: -0.011181 ns (at least 0), u_order.bc_data[84]$_SDFF_PN0_/QN to u_relay.held[1]$_SDFF_PN0_/SI; 9 of 9626 endpoints miss
    fail output_setup/shift/SS: -2.3366 ns (at least 0), rst_n to quad_ready; 2 of 379 endpoints miss
    fail slew/func/TT: 187.41 ps (at most 60), u_input.head_word[246]$_SDFF_PN0_/CLK; 417 of 4483 pins over
    fail drop/VDD: 3.533 % (at most 1.6), 22.3 mV at u_part3 (452.28, 49.95)
    fail drop/VSS: 6.373 % (at most 1.6), 40.1 mV at u_part3 (452.088, 49.95)
    fail rule/M6.W.2: 192 of 'Max. vertical width of M6 : 640nm' at (71.35, 29.28) in vrs_resolver, ...
    fail rule/V7.M7.EN.1: 78 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (79.99, 30.06) in vrs_resolver, ...

Lock, size, design, bench, coverage, mutants and goals passed, and LVS,
routing, antenna, crossings, equivalence, gate simulation, power (95.6 mW at
SS, 90.2 mW of it in the partitions and SRAMs), corners, parasitics and
the constraint checks had no failure. The causes and what followed:

- The unread inputs are the APB byte offset, the write bits above
  ``CONTROL``'s five and bit 0 of ``quad_x`` and ``quad_y``, which the
  interface specification leaves unused (sections 3.1 and 6). They are
  listed as allowed, each with its reason.
- Slew and timing at SS: the global route stage had met every limit on
  its own parasitics with 10% of margin, and the extracted ones are
  heavier. The flow's own extraction (OpenRCX with the platform's rules, as
  the final report uses it) read the same setup and hold slack as the
  sign-off command, -22.34 and -11.18 ps, so an ECO stage now repairs on it
  (``flow/vrs_resolver/eco.tcl``): electrical repair with the scan enable's
  case analysis lifted and 20% of margin, then setup, hold and setup, with
  the legal cells held, an incremental route of the 741 changed nets and
  fill.
- In shift mode ``rst_n`` reaches ``quad_ready`` and ``rel_valid`` around
  its synchronizer with no register between, and the shift constraints
  bounded that path to the 1,111 ps of an asynchronous input while the
  outputs' shift budget takes 3,000 ps of the period. The path (448 ps) is
  now bounded by the 10,000 ps shift period.
- Clock slew at TT: leaf clusters of 40 registers within 60 um gave leaf
  nets of about 60 fF. The tree now clusters 16 registers within 30 um, as
  the partition's stock clusters of 20 that signed off at 47 ps.
- IR drop: the worst point of both rails is the centre of partition 3,
  midway between the two rows of feed points. T12's database, with full
  stacks to the partitions, read 2.64% and 5.80% in the same check, so the
  five-row stacks of T13 cost about 0.9 points and the mesh itself the
  rest. The M8 and M9 straps had one 1.6 um strap of each rail every 20 um
  on layers of 0.4 ohm a square. They are now 2.0 um wide (the layers'
  maximum), with an M8 strap of each rail every 10 um and an M9 strap
  every 5 um, and the feed points follow the pads at 20 um centres.
- DRC: both rules fail at the full stacks of the core grid (the top region
  and the channels), whose M6 pads stood 1.6 um tall under the M8 straps
  against M6's 0.64 um limit across its direction. The stacks over the
  partitions, with six rows of cuts, had neither. Every M5 to M8 stack now
  has five rows.

12. Top Run T14
===============

Run T14 took the top from synthesis again with the changes of section 11:
leaf clusters of 16 within 30 um, M8 and M9 straps of 2.0 um (the layers'
maximum width; 2.4 um stopped the grid with PDN-0107) with an M8 strap of
each rail every 10 um and an M9 strap every 5 um, five rows of cuts in
every M5 to M8 stack, feed points at pads centred 10 + 20i um, and margins
at global route of 30% on slew and capacitance, 15 ps on setup and 10 ps on
hold. It ran at 8 threads.

=========================================  ==========  ==========
Figure (T14)                               Value       Stage
=========================================  ==========  ==========
clock balance changes                      13          tree
hold repair cells                          899         tree
global route overflow                      0           global route
setup before repair                        -146.5 ps   global route
hold before repair                         -42.8 ps    global route
buffers from electrical repair             813 and 61  global route
hold cells                                 207 and 4   global route
setup after repair                         +17.3 ps    global route
hold after repair                          +7.5 ps     global route
slew, capacitance, fanout violations       0           global route
=========================================  ==========  ==========

Detailed routing went down more slowly than T13's::

    [INFO DRT-0199]   Number of violations = 15062.
    [INFO DRT-0199]   Number of violations = 3486.
    [INFO DRT-0199]   Number of violations = 2833.
    [INFO DRT-0199]   Number of violations = 89.
    [INFO DRT-0199]   Number of violations = 23.
    [INFO DRT-0199]   Number of violations = 20.
    [INFO DRT-0199]   Number of violations = 20.
    [INFO DRT-0199]   Number of violations = 0.

It ended clean after nine rounds. On the flow's own extraction (OpenRCX)
the routed top read setup -3.89 ps, hold -5.74 ps and 13 slew and
capacitance violations, against T13's -22.34 ps, -11.18 ps and 273.

The ECO stage of section 11 was run without its repair, which would have
rerouted the whole top in detail (T13's trial of it had not finished its
first round after 26 minutes at 6 threads, with 741 changed nets), and only
filled. The sign-off run on that database found 12,483 M2 minimum-area and
5,322 corner-spacing violations and two wires missing from the GDS::

    fail rules/Min_Area/M2: 12483 in .../routing/violations.txt: _00000_ at 84.321 78.885 um, ...
    fail gds/wires: 2 wires, vias or pins of the database are missing from the GDS: on M2 at 50.736 28.737 um, on M2 at 296.394 32.823 um
    note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The stage had extracted the parasitics in the session whose database it
then wrote. The run was stopped, the stage now only reports on the
extraction and writes nothing (``make top-eco``), and the final stage reads
the routed database again. T14's final stage was then run from the routed
database as the route stage had filled it.

T14's whole sign-off run on that database (``signoff run
signoff/vrs_resolver.toml --record``, 17 minutes) ended::

    SIGNOFF OPEN vrs_resolver (not signed off): 26 passed; open: ir, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Clock slew, the shift output path, the unread inputs, routing, LVS and
both DRC rules that T13 broke now pass; the deck ran on 100 of the die's
500 windows. The three open checks, each with its row in
``signoff/pending``::

    fail slew/func/SS: 13 pins over; worst wire9968/A 0.3552 ns (at most 0.32), wire9987/A 0.353 ns (at most 0.32)
    fail setup/func/SS: -0.003891 ns (at least 0), u_order.alloc_order[3]$_SDFF_PN0_/QN to u_table.g_group[30].bank[17]$_SDFF_PN0_/D; 1 of 9635 endpoints miss
    fail hold/func/SS: -0.00261 ns (at least 0), u_order.alloc_tag[14]$_SDFF_PN0_/QN to u_input.head_word[184]$_SDFF_PN0_/SI; 1 of 9626 endpoints miss
    fail hold/func/FF: -0.001678 ns (at least 0), u_input.skid_word[85]$_SDFF_PN0_/QN to u_table.head_window[12]$_SDFFE_PN0P_/SI; 4 of 9626 endpoints miss
    fail removal/shift/TT: -0.016911 ns (at least 0), rst_n to u_core_reset_sync.stage2$_DFF_PN0_/RESETN; 2 of 2 endpoints miss
    fail hold/shift/TT: -0.004801 ns (at least 0), presetn to u_apb_reset_sync.stage1$_DFF_P_/D; 1 of 9627 endpoints miss
    fail drop/VDD: 3.2451 % (at most 1.6), 20.4 mV at u_part3 (452.28, 49.95)
    fail drop/VSS: 3.5456 % (at most 1.6), 22.3 mV at u_part3 (452.088, 49.95)

==========================================  ==========  ==========
Figure (sign-off command)                   T13         T14
==========================================  ==========  ==========
setup at SS                                 -22.3 ps    -3.9 ps
hold at FF                                  -11.2 ps    -1.7 ps
pins over the slew limit at SS              273         13
clock slew at TT (limit 60 ps)              187.4 ps    passes
IR drop VDD / VSS                           3.53/6.37%  3.25/3.55%
DRC rules broken (judged)                   2           0
power at SS                                 95.6 mW     95.7 mW
wire                                        486,614 um  490,680 um
cell area                                   3,729.0     3,804.0
verdict                                     FAIL        OPEN
==========================================  ==========  ==========

The project's own checks on T14's sign-off netlists: scan shift passed
through all 43 chains (the partition's 32 through the four copies, 235 s)
and the four-state run found the 12 control outputs and 196 clock gate
enables known; flat timing in sta with the partition's routed netlist and
SPEF in each copy read setup -3.86 ps and hold -3.87 ps at FF, -9.95 ps in
shift at SS, a few ps worse in hold than the sign-off command's timing on
the partition's views. The target script passed every target on T14's
placed and routed databases but the keep-out.

What is left, and what each would take:

1. Timing and slews on the extraction. The repair runs on global route
   parasitics, and the margins of 30% on slew, 15 ps on setup and 10 ps on
   hold left 13 slews and a few ps of setup and hold. A repair on the
   extracted parasitics must write its database from a session that did
   not extract, or from the detailed route that follows the repair.
2. Shift-mode removal and hold at the reset synchronizers, which the flow
   never sees because it repairs on the functional constraints, where
   both resets are asynchronous. A hold repair with the shift constraints
   loaded, or delay cells at those three pins, would mend them.
3. IR drop. Both rails peak at partition 3's centre, midway between the
   rows of feed points 50 um apart. Widening and doubling the straps took
   VSS from 6.37% to 3.55% and VDD from 3.53% to 3.25%; the stacks to the
   partitions' M5 pins (five rows of cuts, kept small for M6) and the
   partitions' own 0.12 um M5 straps are what remains between the mesh and
   the partition's load.
