..
   ============================================================================
   placement.rst
   Floorplans and placement of the partition and the top
   ============================================================================

====================
Placement Results
====================

1. Partition Floorplan
======================

The partition core is 348 rows of 0.27 um (93.96 um) high and 1684 sites of
0.054 um (90.936 um) wide, with 0.54 um margins at the west and east and
1.08 um at the north and south for the ports. The die is 92.016 um by
96.12 um. The width gives 54% utilization (cells, taps and SRAMs over the
core) at placement, at the RTL's hold-queue depth of 16. It was derived
from run P4, which placed that RTL in the earlier 86.6 um core (itself
derived the same way from run P1 at a depth of 12):

=================================  ===========
Item                               Area um2
=================================  ===========
Placed cells (scan, repair)        1,707.4
Tap cells                          15.5
Eight ``fakeram7_128x64``          2,889.2
Total                              4,612.1
Core at 54%                        8,541.0
Width, 8,541.0 um2 / 93.96 um      90.9 um
=================================  ===========

The eight scoreboard banks stand in two columns of four, flush with the
west and east core edges, 9 rows apart. Their pins all lie on one edge on
M4, so the west column is mirrored (MY) and the east column is in R0, and
every pin edge faces the logic in the centre. The rows stop 1 um from each
pin edge for pin access, and a further 2 um band along each column is a
soft blockage, which keeps logic out at global placement and leaves room
for about five hold buffers on each of the 74 inputs of a bank. Ports are
on M5: broadcast, credit, completion, control, events, clock, reset and
test on the north edge, with the clock and reset in the middle, and the ROP
write and retire ports on the south edge, all spread over the logic between
the bank columns.

The power grid has M1 and M2 rails and M5 straps (0.12 um, pairs 4.32 um
apart), which run over the banks and take vias to the banks' M4 supply
bars. The M5 straps are the partition's supply pins. Signals route on M2 to
M5 and the clock on M4 and M5.

2. Top Floorplan
================

The strip is, from west to east, the top region (90 um), partitions 0 to 3
in R0 with 10 um channels, and 1 um at the east end: 489.064 um by 100 um.
The partitions sit on the row grid, 1.89 um above the die's south edge.

A top region of 70 um would hold the top's own cells and SRAMs at 54%, but
in run T1 the placer inflated the cells by half for routability, the long
wires across the partitions filled it with buffers, and legalization failed
on 1,144 cells (DPL-0036). At 90 um it legalizes.

The two ``fakeram7_256x32`` are stacked in R0 at the east side of the top
region, 2 um from partition 0, so that their pins face the table logic, with
a 2 um soft blockage in front of the pins. The quad and release ports are on
the west edge (M4). Each ROP group is on the south edge (M5) directly under
its partition's pins, and the partition scan chains on the north edge over
their partitions. The top's own scan, test and APB ports and the APB clock
and reset are on the north edge over the top region, which draws the APB
block there, and the core clock and reset are at the strip's centre.

The relay station and the core reset synchronizer are fenced in the channel
between partitions 1 and 2 (region ``channel``, with the logic that connects
only to their registers). The flat netlist keeps module paths on registers
only, and a fence admits only its members, so the APB block and the table
get no region.

The power grid has M1 and M2 rails and M5 straps in the top region and the
channels, and an M8 and M9 mesh (1.6 um straps, pairs 20 um apart) over the
whole strip, with its supply pins on M9. M8 joins the partitions' M5 pins
and the top's M5 straps through stacked vias (cut pitch 0.078 um), and M9
joins M8 with a cut pitch of 0.114 um. Signals route on M2 to M7.

3. Scan
=======

Every flop outside the synchronizers is replaced by an SDFH flop after the
floorplan, with SE on ``scan_en``. After global placement the flops of each
clock domain are cut into columns by x, one a chain, and each chain runs
down one half of its column and back up the other. Each SDFH inverts from SI
to QN. ``build/LEVEL/scan_chains.txt`` gives each chain's ports, clock,
length and whether it inverts.

=============  ======  ========  ========  ==============
Level          Clock   Chains    Flops     Length
=============  ======  ========  ========  ==============
Partition      clk     8         2,971     371 or 372
Top            clk     10        4,408     440 or 441
Top            pclk    1         59        59
=============  ======  ========  ========  ==============

The 12 flops of the two ``vrs_sync`` instances and the 4 of the two
``vrs_reset_sync`` instances are not on a chain.

4. Results
==========

The table below gives the figures of each run at SS (``slow``, with the
SDC's 5% OCV, 10% on the SRAMs and 33 ps of uncertainty), and hold at FF
(``fast``), with ideal clocks. Cells exclude taps. The top's utilization is
taken outside the partitions. P5 and T4 are ``make flow`` on the final
scripts; the earlier runs followed RTL that was still changing.

=====  ==========  ======  =======  =======  ========  ======  ======
Run    Level       Cells   WNS ps   TNS ps   Hold ps   Util.   SLVT
=====  ==========  ======  =======  =======  ========  ======  ======
P1     partition   7,786   +81.3    0        -7.8      52.2%   11.7%
P2     partition   7,787   +105.0   0        -9.4      54.2%   11.3%
P3     partition   7,790   +90.1    0        -9.1      54.2%   11.3%
P4     partition   8,712   +83.1    0        -9.5      56.9%   12.6%
P5     partition   8,740   +116.5   0        -9.3      54.2%   12.6%
T1     top         --      -160.9   -2,850   --        --      --
T2     top         22,733  -307.8   -2,253   -8.4      --      2.0%
T3     top         22,377  -171.0   -639.4   -9.5      34.3%   5.0%
T4     top         22,311  -97.8    -471.5   -8.5      34.2%   5.0%
=====  ==========  ======  =======  =======  ========  ======  ======

P1 to P3 have a hold-queue depth of 12, P4 and P5 the RTL's later 16. P1
has a 90 um core, P2 to P4 one of 86.6 um and P5 one of 90.9 um. T3 has
P4's views and T4 P5's.

In P1 (90 um core, placement density 0.62) the logic gathered under the
north edge and left the two southern banks 40 um from it. P2 narrowed the
core to 86.6 um for 54% and lowered the density to 0.45, which spreads the
logic over the whole height between the bank columns. In P3 the worst path
is the one-cycle forward loop: bank 3's read data (239.8 ps with the
derate) through eleven gates of bank select, compare and forward mux to the
write data of the same bank, 90.1 ps of slack against its 50 ps setup. The
RTL then moved to a depth of 16, which filled the 86.6 um core to 56.9%
(P4), and P5 widens it to 90.9 um. With the constraints of that time, P5's
worst path runs from ``rst_n`` (280 ps input delay) through an AND2 to
``rop_rt_ready`` (500 ps output delay), at +116.5 ps. Hold misses of up to
9 ps at FF are left to the repair after the clock tree.

Run T1 (70 um top region) ended at -160.9 ps after repair on 1,189
endpoints, nearly all in the completion table, and its legalization failed
(DPL-0036, 1,144 cells). Two faults in the flow were behind it. The scan
replacement created the new flops outside their placement group, so the
relay station's fence was empty and the station drifted to the channel
between partitions 2 and 3. The table's completion registers of partitions
2 and 3 followed it, 300 um from the table, and their paths ran
``u_table.cpl_order_q[21]`` through 380 ps of buffered wire and the decode
into ``u_table.orphan[2]`` (-160.9 ps). The replacement now keeps each
flop's group, and the fenced station holds its own gates too. T2 (90 um
region) met every path before legalization except those that start at the
core reset synchronizer (section 5), the rest at +25.2 ps or better, and
legalizing the buffers that repair had put over the partitions made those
worse (-307.8 ps). From T3 on, setup is repaired once more after
legalization.

5. Top Timing
=============

In T4 nine endpoints fail, and every failing path starts at the core reset
synchronizer (``u_core_reset_sync.stage2``). With those paths set aside (in
an analysis session only), the top's worst slack is -0.1 ps and its TNS
-0.1 ps. Before legalization T4 met every path (+1.2 ps). The table below
lists the failing endpoints.

==========================================  ========  ========  ========
Endpoint                                    Arrival   Required  Slack ps
==========================================  ========  ========  ========
``rop3_rt_ready``                           730.8     633.0     -97.8
``rop2_wr_valid``                           722.7     633.0     -89.7
``rop2_rt_ready``                           719.5     633.0     -86.5
``rop3_wr_valid``                           711.0     633.0     -78.0
``u_relay.g_lane[1].u_lane.out_data[100]``  1,075.9   1,044.4   -31.5
``u_relay.g_lane[1].u_lane.out_data[2]``    1,074.4   1,044.7   -29.7
``u_relay.g_lane[1].u_lane.out_data[91]``   1,074.4   1,044.8   -29.6
``u_relay.g_lane[1].u_lane.out_data[27]``   1,073.4   1,044.8   -28.6
``u_relay.g_lane[0].u_lane.out_data[44]``   1,025.9   1,025.8   -0.1
==========================================  ========  ========  ========

The worst path starts at ``u_core_reset_sync.stage2`` (124 ps to QN, with
18 fF on it), passes a buffer, the test-mode bypass mux (OR2, AND2, INV)
and four buffers, the last of them 150 um away across partition 2, to
partition 3's ``rst_n`` pin (448 ps), crosses the partition from ``rst_n``
to ``rop_rt_ready`` (210 ps in the partition's view) and leaves through
the output buffer (72 ps), against 1,111 - 33 - 445 = 633 ps. That is nine
cells after the synchronizer at the top, and the partition's arc. The
partition gates its ready and valid outputs with ``rst_n``, as the
specification asks for an asserted reset, so the one-cycle path from the
synchronizer's release through the partitions to the ROP ports is in the
RTL. The partition's constraints give ``rst_n`` an input delay of 280 ps,
while at the top it arrives at 448 ps, from a synchronizer in the channel
between partitions 1 and 2. The relay paths are the same reset net,
reaching the synchronous reset of the relay's output registers through a
buffer tree that spends about 300 ps on wire after legalization.

These placements do not close the reset paths. Any of these would:

* release the output gating from a register in each partition (a local
  copy of the synchronized reset), so that the long path ends at a flop,
* show that the valid and ready registers are themselves held low in the
  cycle of release, and give the release path a multicycle of 2 with that
  proof,
* in the flow, give the synchronized reset its own buffer tree, one branch
  to each partition, the relay station and the top region, built before
  the timing repair, so that the repair does not thread it through the
  whole strip.

In T3 (P4's views and the constraints of that time) the same paths failed
by up to 171 ps. Legalization costs about 100 ps on them
in every run, since repair puts its buffers over the partitions and
legalization moves them into the channels.

5.1 Local Reset Registers (P6, T5)
----------------------------------

The first of those fixes was taken. Each partition and the relay station now
take the synchronized core reset through one register of their own, and the
partition gates its ROP valid and ready outputs with that register's output,
so the long path ends at a flop and the port and the logic behind it enter
reset at the same edge (the interface specification, section 7.1, says so
now). The core reset synchronizer is no longer fenced in the channel and
settles near the top region, whose registers it drives. The partition's
``rst_n`` budget became an ordinary register input (410 ps outside, from
the synchronizer to the far partition), and the clock-gate wrapper names
the LVT gate directly. ``make flow`` on that RTL gave runs P6 and T5.

=====  ==========  ======  =======  =======  ========  ======  ======
Run    Level       Cells   WNS ps   TNS ps   Hold ps   Util.   SLVT
=====  ==========  ======  =======  =======  ========  ======  ======
P6     partition   8,611   +64.8    0        -8.5      54.1%   9.6%
T5     top         22,106  -3.2     -3.2     -9.6      34.2%   6.4%
=====  ==========  ======  =======  =======  ========  ======  ======

In P6 the worst path is the forward loop again (read data of a bank through
the select, compare and update to the write data). In T5 one endpoint
fails: a relay lane's read pointer fans out to the output multiplexer of
101 bits, and the placer left part of that multiplexer outside the fenced
channel, so a 199 ps wire segment and a 240 ps OA211 on 35 fF remain
(``u_relay.g_lane[0].u_lane.read_ptr[0]`` to ``out_data[33]``, -3.2 ps).
Both levels are within the 55 ps (5% of the period) that this stage allows.
A ``make flow`` on a clean clone of commit 685404c (6 threads instead of 8)
rebuilt both runs with the same cell counts, slack and utilization.
``make check-targets`` with ``TARGET_STAGE=place`` passes at both levels,
with channels of 9.98, 9.94 and 9.94 um (the floorplan now places the
partitions one site under 10 um apart, because ``place_macro`` snaps to the
site grid and gave 10.03 um in T4).

6. Run Times
============

The table below gives the elapsed time of each stage in run P5 and T4 (one
``make flow``, 17 min 41 s), at 8 threads on the shared machine.

=========================  ===========  ===========
Stage                      Partition    Top
=========================  ===========  ===========
Synthesis                  0:25         0:56
Floorplan (four steps)     0:44         0:36
Global placement           1:21         1:42
Resize and repair          0:15         0:26
Detailed placement         0:19         9:52
=========================  ===========  ===========

``make clean-partition ci-place`` (partition synthesis, floorplan, global
placement and its checks, with the platform copy present) took 2 min 33 s.
The top's detailed placement is slow because it may move cells up to
1,000 um, which the buffers over the partitions need, and because the step
legalizes twice, before and after the repair on the legalized placement.

7. Checks Run
==============

``make ci-place`` runs ``flow/lib/ci_checks.tcl`` on the globally placed
partition. It passes on P5's database. It was seen to fail on an earlier
database, where the cells added by global placement had no supply
connection (1,324 open supply pins, since ORFS connects them only in its
final report; the placement hooks now run ``global_connect``), and on
copies made to fail: a constraint naming a port that does not exist
(STA-0366), constraints without the ``scan_out`` output delays (8
unconstrained endpoints) and a bank moved onto another (overlap).
``signoff run signoff/vrs_partition.toml --early
build/vrs_partition/global_place.odb`` gave SIGNOFF PARTIAL with lock,
placement (taps), exceptions, constrained and sdc passing. A trace from
``scan_out`` back to ``scan_in`` through the SI pins of the placed databases
of P4 and T3 found chains 0 and 7 of the partition (371 and 372 flops) and
32, 41 and 42 of the top (440, 441 and 59) whole, with every SDFH's SI and
SE connected.

8. Not Done
===========

The clock tree, routing and sign-off checks have not been run on either
level, and the clock scripts (``flow/LEVEL/clock.tcl``) are untested. The
engineering change scripts (``flow/LEVEL/eco.tcl``) hold no commands yet.
All figures rest on ideal clocks, placement parasitics and typical-only
SRAM and partition views, so they are estimates. The partition's views are
written from its placed database and not from a routed one. No shift
simulation has run through the chains. Pin access to the banks and the
top's channels has not been checked by a router, and the grid's vias above
M6 have not been checked against the rules. The top misses the -55 ps
target on the reset paths of section 5. The top's configuration was edited
after T4 (comments, and a guard for a missing partition view), so the next
``make flow`` rebuilds the top.

The picture ``vrs_partition_place.png`` (and ``vrs_resolver_place.png``) is
generated by ``make partition-report`` (``make top-report``) with
``flow/lib/picture.tcl``.
