..
   ============================================================================
   closure.rst
   Closure of the last misses, P10 to T17
   ============================================================================

=======================================
Closure of the Last Misses, P10 to T17
=======================================

After runs P9 and T15 both levels gave SIGNOFF PASS, while the project's own
checks still missed the partition's routed utilization, flat hold inside
partition 0 and the top's keep-out, flat timing printed warnings that no
record explained, and no check measured the clock skew across the levels.
This record takes each class in turn: the tool's lines, the cause, the fix
and the figures before and after. Runs P10 and T16 carry the fixes of
sections 1 to 5; sections 8 and 9 give T17's, section 10 the steps
that followed it, section 11 run T18, which took them, section 12 run
T19, the top laid out again with the APB crossing change
(``crossing.rst``), and section 13 the next steps.

1. Partition Utilization
========================

P9 routed at 60.0% against the target of 54% within 3 points, after 54.4%
at placement. Its 12,318 placed cells held 3,156 ``HB4xp67`` delay cells
(322 um2) and 338 ``BUFx24`` clock buffers (148 um2). The clock tree stage
found 3,138 hold misses at its 20 ps margin, nearly all on scan inputs::

    repair_timing -setup_margin 0 -hold_margin 20 -repair_tns 100 -hold -max_buffer_percent 40 -verbose
    [INFO RSZ-0046] Found 3138 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3111 hold buffers.

Each of the 2,964 flop-to-flop scan paths of P9 was split at FF in shift
mode, with the sign-off netlist and extraction, into the parts of its hold
requirement. The requirement is the capture clock's late arrival less the
launch clock's early arrival, less the reconvergence pessimism removed,
plus the scan input's hold time and the 8 ps uncertainty.

=====================================  ========  ========  ========
Part (ps)                              p10       median    p90
=====================================  ========  ========  ========
clock skew, capture late - launch      19.9      23.5      28.4
early (5% derate included)
reconvergence pessimism removed        5.9       8.7       20.8
``SDFHx1`` SI hold (Liberty, FF)       5.2       5.9       7.1
uncertainty                            8.0       8.0       8.0
requirement from the launch clock      14.6      28.0      35.2
clock to QN and wire, no delay cell    34.5      42.9      52.8
=====================================  ========  ========  ========

A scan path without a delay cell therefore met its requirement by about
15 ps, and the repair's 20 ps margin put one ``HB4xp67`` (28 to 34 ps at
FF) on nearly every one: 2,793 paths got one and 25 got two, and the
median path signed off with 37.8 ps of hold slack. The skew came from the
chain order, which follows placement across leaf clock nets, and the
margin from the common value of both levels.

Three fixes went into P10:

1. The chains are reordered by leaf clock net once the tree is built, as
   at the top (``flow/lib/scan_reorder.tcl``), so that neighbouring flops
   share a leaf and the skew between them falls under the pessimism
   removed.
2. The hold margin is 10 ps at the tree stage and at global route, derived
   in the specification, section 12.
3. The tree uses ``BUFx4``, ``BUFx8`` and ``BUFx12f`` below a ``BUFx24``
   root, with leaf clusters of 16 within 30 um, as at the top.

The delay cells stay the repair's own choice. From the kit's Liberty at
FF, ``HB4xp67`` gives about 300 ps of delay per um2 and ``HB1xp67`` about
190, so for the paths that still need a cell, the 50 ps hold of the SRAM
inputs among them, the larger cell is the smaller area.

A first trial with the first two fixes (P10a) reached 56.9% at global
route, with 430 delay cells at the tree stage. The smaller tree buffers
(P10b) took it to 56.0%. At the tree stage P10 found 402 hold misses in
place of 3,138 and inserted 351 cells, most on the SRAM address inputs and
on the broadcast inputs, whose minimum input delay is 0. The sign-off
command read the routed partitions as below (P10c is a trial described in
section 2).

===========================  ========  ========  ========
Figure                       P9        P10c      P10
===========================  ========  ========  ========
placed cells                 12,318    9,370     9,366
cell area (um2)              2,209.8   1,865.0   1,864.6
utilization (target 54 +-3)  60.0%     56.0%     56.0%
``HB4xp67`` delay cells      3,156     411       407
``BUFx24`` clock buffers     338       173       173
setup WNS at SS (ps)         +12.4     +24.0     +12.2
hold WNS at FF (ps)          +13.5     +5.0      +4.4
wire length (um)             107,405   135,071   135,014
power at SS (mW)             21.2      20.8      20.8
===========================  ========  ========  ========

Hold at FF fell from +13.5 ps to +4.4 ps, since the margin fell from 20 ps
to 10 ps. The worst hold paths are scan paths between neighbouring flops,
which share their clock path up to their leaf buffer, so flat timing reads
them as the partition does. Wire length rose by a quarter, mainly on M3, as
the reordered chains join flops by clock leaf rather than by place.

2. Flat Hold Inside Partition 0
===============================

Flat timing of T15 with P9 missed hold at FF by 2.82 ps on one path inside
partition 0, which P9 alone met with +13.5 ps. Both reports were read side
by side (sign-off netlists and SPEF at FF, functional mode). The partition's
tree had two roots on its clock pin, ``clkbuf_0_clk`` for the SRAMs and
``delaybuf_8_clk`` for the registers, so the launch and capture clock paths
parted at the pin itself. Alone, the pin was driven by the constraints'
``BUFx2`` and both ends saw 29 to 32 ps of slew there. In the top, one
``BUFx8`` leaf of the top's tree drove partitions 0 and 3 and two other
loads through 96 fF of wire::

    clkbuf_leaf_7_clk/Y (BUFx8_ASAP7_75t_L)        95.75 fF  36.55   119.55
    u_part0/delaybuf_8_clk/A (BUFx24_ASAP7_75t_L)   slew 421.36  +127.68  247.22   launch, early
    u_part0/clkbuf_0_clk/A (BUFx24_ASAP7_75t_L)     slew 442.50  +148.43  284.49   capture, late
                                                   -16.51   clock reconvergence pessimism

The common path ended at the leaf's output, so the 128 to 148 ps of that
wire counted with the 5% derate on both ends, and the slow edge made each
root's own delay 18 to 19 ps longer. The reconvergence credit was 16.5 ps
where alone it was 0, and the path lost 16.3 ps against the partition's
own run.

Two fixes went in. The partition's tree now has one root, ``clkbuf_pin``,
a ``BUFx12f`` next to the clock pin that drives both of the builder's
roots, so the whole clock path up to the partition is common to every path
inside it. The top drives each partition's clock pin from a ``BUFx24`` of
its own at the top of a channel, so the partitions' branches are balanced
one by one and the edge at the pin is sharp. After the top's tree stage on
T15's placement, with P9's views, the four partition pins read 58 to 61 ps
of slew at SS with placement parasitics, and the partitions' registers
arrived within 5 ps of each other, where T15 had spread them by 92 ps at
FF.

A trial P10c gave the partition's clock pin an input transition of 80 ps in
its constraints, the worst that the top was to deliver. The sign-off
command's sdc check wants a driving cell on every input, clocks included::

    fail driver/func: clk: no set_driving_cell for both edges, min and max

so P10 keeps the ``BUFx2`` driver of every input on the clock pin. The
slower edge that the top delivers lengthens only ``clkbuf_pin``'s own
delay, which lies on the common clock path of every path inside the
partition, and shows at the top as a few ps of insertion delay that the
cross-level skew check measures.

3. Top Keep-Out
===============

The target script had failed the top's keep-out since T11, because the
flow's ``MACRO_ROWS_HALO_X`` is 0 there, and the script took one keep-out
from that setting for every macro::

    FAIL keepout            MACRO_ROWS_HALO_X/Y must be positive: 0.0, 1.0

The layout was read at each macro's edges (T15's routed top). The rows
abutted the partitions' east and west edges (0.012 to 0.042 um away), and
the table SRAMs' pin edges as well (0.018 um). The partition's abstract
obstructs every layer from 0.54 to 91.476 um only, and its core starts
0.54 um inside its outline, so the partition carries its own clearance of
0.54 um free of cells and metal. The table SRAMs have pins and
obstructions up to their edges.

The specification, section 9.6, now states one keep-out for each macro:
1 um by 0.54 um around the partition's banks, 1 um by 1 um around the
top's SRAMs as around the banks, and 0 by 1 um around the partitions. The
script takes that table, allows a keep-out under 0.54 um in x only where
the macro's abstract leaves that much free inside its east and west edges,
and fails on any row, or legalized cell, inside a keep-out. The top's
floorplan now cuts its rows 1 um back from the SRAMs' east and west edges
before the taps go in (``flow/vrs_resolver/tapcell.tcl``), 323 rows in all.

On T15's routed top the new script fails as it should, on the SRAMs::

    FAIL keepout            648 rows inside the keep-outs (fakeram7_256x32 1.0 um (x) and 1.0 um (y), vrs_partition 0.0 um (x) and 1.0 um (y)), first ROW_1_1 at u_table.u_bank0.u_ram

and with the SRAMs' keep-out set to 0 in a copy of the script it fails on
the rule for the free band inside the macro::

    FAIL keepout            a keep-out of less than 0.54 um in x needs that much free inside the macro: {fakeram7_256x32 (0.000 and 0.000 um free inside)}

``make check-faults`` adds a row 0.2 um beside a partition bank in a copy
of the placed partition and expects the script to fail on it.

4. Flat Timing Warnings
=======================

Every flat timing session of T15 printed 812 pairs of warnings between the
link and the parasitics, and the check counted each as a problem::

    Warning 101: flat_timing.tcl line 1, object 'NULL' not found.
    Warning 361: flat_timing.tcl line 1, net 'NULL' not found.

They came from the check itself. For each driver that
``report_parasitic_annotation`` lists as unannotated, the check asked for
its net and the net's loads. 812 of the 855 drivers are the outputs of the
clock tree's dummy loads (``clkload*``, 203 in each partition), which have
no net, so the timer returned the null object ``NULL``, and the next
queries warned about it. The same procedure counted a driver's loads on
one level only, so a partition driver whose only load lies beyond the
partition pin would have counted as unloaded.

The check now counts a pin without a net and skips it, and counts loads on
the timing graph's wire edges, which reach the leaf loads on both levels.
No warning is filtered. On T15 each session logs::

    FLAT parasitics drivers_unannotated 855 unconnected 812 unloaded 43 loaded_unannotated 0 partial 0

and no warning but the kit's Liberty 1212 lines. The 43 unloaded drivers
are 31 unused top input ports, four ``test_mode`` port buffers and eight
unused SRAM read bits.

5. Cross-Level Clock Skew
=========================

The partition's port budgets assume at most 30 ps of skew between its
registers and the top's (specification, section 12.1), and no check
measured it. The flat timing session now takes, for each of the 940 data
pins of the four partitions, the registers in its fan-in and in its
fan-out, and from their clock arrivals the largest and smallest skew of
any register path through the pin (capture's late arrival less launch's).
Pairs on two clocks and ends at ports, constants or clock-gate enables are
counted and not judged. It fails where a skew in functional mode exceeds
30 ps at SS or FF, and reports shift mode. A constraints file that makes
partition 2's clock about 100 ps late is caught (``make own-faults``).

On T15 with P9 the check fails on every partition. The table below gives
the largest and smallest skew in functional mode, in ps.

=========  ============  ==================  ==================
Instance   Direction     SS                  FF
=========  ============  ==================  ==================
u_part0    top to part   +110.57 / +57.91    +128.73 / +68.67
u_part0    part to top   -59.16 / -108.41    -76.29 / -109.80
u_part1    top to part   +83.80 / -4.11      +69.50 / -7.62
u_part1    part to top   +2.26 / -46.39      -5.04 / -43.86
u_part2    top to part   +17.89 / -25.60     +27.27 / -30.19
u_part2    part to top   +27.16 / +6.07      +28.77 / +14.78
u_part3    top to part   -16.87 / -56.24     +21.53 / -33.16
u_part3    part to top   +57.98 / +36.59     +32.13 / +17.63
=========  ============  ==================  ==================

The worst pair runs from the relay station's ``u_order.bc_data[92]`` to
``u_part0/u_fifo.in_data[92]``. Partition 0's registers arrived 74 ps (SS)
and 89 ps (FF) after the top's, behind the shared ``BUFx8`` leaf of
section 2, and partition 3's about 33 ps before them at SS.

Two limits of the check stand. The skew is late against late, where hold
sees capture late against launch early (168 ps for the worst pair in place
of 110.6 ps), and timing exceptions are not applied to the pairs, of which
the constraints have none between registers of one clock.

6. Top Run T16
==============

T16 is the top of commit 47b16d6 on P10's views, through detailed routing,
the ECO stage, fill and GDS at 8 threads. P10's Liberty gives the
partition 237.7 ps of clock insertion at SS, against 218.1 ps for P9, since
its tree now starts with ``clkbuf_pin``. The top's own buffers at the
partition pins add about 35 ps more, and the branch balance put its target
at 631.9 ps, against 597.5 ps in T15.

A first trial on P10c's views stopped in the global route stage's
legalization, in the fenced middle channel::

    [ERROR DPL-0017] cannot place instance u_relay.g_lane\[0\].u_lane.g_entry\[1\].stored\[29\]$_DFF_P_.

The channel's rows were 84.3% full after the tree, against 82.9% in T15,
and the stage's repair put 206 buffers and 120 delay cells there, most of
the latter on the relay station's own register paths. On P10's views the
channel stood at 83.2% after the tree, and the stage passed. The same
stage without the partition pin buffers (variant T16b) read setup -2.9 ps
and hold +15.0 ps at global route, against -10.8 ps and +8.7 ps for T16.

===========================  ==============  ==============
Figure                       T15 (on P9)     T16 (on P10)
===========================  ==============  ==============
global route: setup, hold    +20.1, +7.3     -10.8, +8.7
detailed route               0 violations    0 violations,
                                             76 minutes
ECO: swaps                   71              11
before swaps: setup, hold    -63.4, -5.4     -27.4, -14.2
sign-off setup at SS         +23.4           +12.0
sign-off hold at FF          +4.2            +3.0
static IR drop               1.03% VDD       1.10%
power at SS (mW)             95.7            94.2
wire length (um)             493,718         520,655
placed cells                 24,628          24,764
sign-off verdict             PASS            FAIL: clocks,
                                             electrical
===========================  ==============  ==============

The sign-off command fails T16 on three items::

    fail port_skew/func/SS/clk: 0.072688 ns (at most 0.05555), u_input.head_word[206]$_SDFF_PN0_/CLK at 0.4827, mean 0.5554; 144 of 647 port registers over
    fail slew/func/TT: 72.115 ps (at most 60), u_relay.g_lane[0].u_lane.g_entry[2].stored[18]$_DFF_P_/CLK; 13 of 4483 pins over
    fail slew/func/SS: 9 pins over; worst u_relay.cpl_order[2]$_SDFF_PN0_/SE 0.3269 ns (at most 0.32)

The input stage's head registers arrive at 483 ps at SS against the mean
of 555 ps over the top's registers (T15: 545 ps), and 13 clock pins of the
relay station's gated entries see more than 60 ps of slew at TT. Both came
with the new branch balance around the partition pin buffers; neither was
traced further in this run. The slew misses are the relay station's scan
enable inputs, which the global route stage's 40% slew margin left at
327 ps after routing.

The project's own checks on T16's sign-off netlists give the following.

- Targets: every target passes on the placed and routed databases of both
  levels, the new keep-outs among them, and the 256x64 search reads 99
  built views with no reference.
- Scan shift: all 8 partition chains and all 43 chains of the top pass.
- Four-state: both levels pass (7 and 12 control outputs known).
- Flat timing: hold passes at FF, +3.01 ps, so the miss of section 2 is
  gone. Setup misses by 6.39 ps at SS on the path from ``quad_valid`` to
  the enable of the input stage's head clock gate, whose clock arrives at
  262 ps. The input's budget counts from the mean clock arrival at the
  registers, which the flat session takes over both levels (610.1 ps)
  while the top's sign-off takes it over the top's own (555.4 ps), where
  the path passes. The session prints no warning but the kit's.
- Hand-off views: ``make handoff`` passes 61 checks; the top's Liberty
  agrees with its own timing at SS within 3.35 ps. The pin-order files of
  T16 equal T15's pin for pin, and ``make pin-orders-check`` passes.
- Every bad input of ``make check-faults``, ``make own-faults``,
  ``make pin-orders-faults`` and the hand-off (24 in all) is caught.
- Cross-level skew fails on partitions 0, 1 and 3. The partitions now
  arrive within 34 ps of each other at SS (602.2 to 635.8 ps), against
  107 ps in T15, while the top's registers spread from 519 to 645 ps.

=========  ============  ==================  ==================
Instance   Direction     SS                  FF
=========  ============  ==================  ==================
u_part0    top to part   +59.72 / -36.35     +41.89 / -21.01
u_part0    part to top   +43.16 / -13.69     +1.52 / -12.71
u_part1    top to part   +97.82 / -2.81      +75.27 / +11.39
u_part1    part to top   +9.21 / -76.48      -31.31 / -80.09
u_part2    top to part   +24.11 / -16.86     +24.95 / +0.32
u_part2    part to top   +16.43 / +1.49      -2.63 / -10.95
u_part3    top to part   +16.45 / -33.32     +19.66 / -16.40
u_part3    part to top   +32.62 / +17.48     +14.37 / +5.70
=========  ============  ==================  ==================

7. Next Steps After T16
=======================

1. The top's tree. The partition pin buffers make each partition a branch
   of its own, but they add insertion delay that the whole top then
   follows. A trial of the tree stage on T16's placement took each pin
   buffer's clock from the output of the macro tree's root
   (``clknet_0_clk``) instead of from a leaf. With placement parasitics
   at SS it read as below, against T16's own tree stage.

   ====================================  ===============  ===============
   Registers (late arrival, ps)          T16              trial
   ====================================  ===============  ===============
   branch balance target                 631.9            517.3
   partitions (pin plus view latency)    634.1 to 660.3   530.1 to 555.3
   ``u_order.bc_data``                   625.1 to 643.4   520.3 to 600.1
   relay station, stored entries         625.2 to 665.4   520.3 to 556.4
   ``u_table.cpl_order_q``               575.7 to 660.4   513.0 to 552.0
   ``u_input.head_word``                 636.8 to 670.8   516.9 to 623.5
   slew at the partition pins            32.5 to 36.1     33.3 to 41.4
   delay cells of the tree stage's       1,052            1,368
   hold repair
   ====================================  ===============  ===============

   The trial was not routed. The next run takes it further, with the
   balance holding the registers on the partitions' paths within 30 ps of
   their partitions. The input stage's clock gates sit high in their
   branches, so their enables from the ports need their own balance
   against the mean.
2. The relay station's scan enables need a stronger driver than the ECO
   stage can give. A trial of the stage on T16 with a swap to SLVT for the
   driver of each pin over the slew limit swapped one ``BUFx8``
   (``wire10366``) and brought the worst pin from 326.9 ps to 320.26 ps on
   the stage's own extraction, still over 320 ps. The global route stage
   is to size that tree, or the ECO stage to resize within the footprint's
   row space.
3. The flat session is to take the port budgets' mean arrival over the
   top's own registers, as the sign-off command does.
4. A clean ``make signoff`` follows once the top passes.

8. Changes for T17
==================

Each item of section 7 was traced on T16's placement with the tree stage
alone (``clean_cts do-4_1_cts``, 6 threads, placement parasitics at SS),
and the fixes went into commits f295b37 to 286f1b9.

Clock gates by region
---------------------

The tree builder moves each clock gate to the centroid of its registers
before it builds the gated tree. A short session on T16's placement showed
the moves::

    before u_input.u_head_cg.u_icg (62.2,84.2)   after (150.7,49.8)
    before u_order.u_data_cg.u_icg (72.2,84.2)   after (189.2,50.1)

Both centroids lie over partition 0, and the tree stage's legalization put
the gates into the first channel at x = 194 um. The head gate served 256
registers in the top region and 22 in each of the first two channels, the
data gate 25, 131 and 155. From the first channel, one ``BUFx24`` of the
head gate's tree drove leaf buffers at x = 11 to 29 um across the
partition, and those leaves' registers arrived at 605 to 624 ps, against
517 to 549 ps for the head gate's other leaves. The spread inside one
gated tree was larger than the 111 ps that the sign-off's port skew limit
leaves for all port registers together.

``flow/vrs_resolver/clock_gate_split.tcl`` now runs before the tree
(``pre_clock.tcl``): a gate whose registers stand in more than one region
(the top region, the three channels, the east strip) keeps the region
that holds most of them and gets a copy, on the same clock, enable and
test enable, for each other region with at least 4 of them. On T16's
placement it made 5 copies of 3 gates (the head, skid and data gates).

Partition pin buffers from the root
-----------------------------------

The trial of section 7 is now in ``clock.tcl``: each partition pin buffer
takes its clock from the root buffer's net ``clknet_0_clk``. The buffer is
found as the driver of the partition's clock pin, since ``insert_buffer``
may add a number to the name that it is given.

With both changes the tree stage on T16's placement read as follows at SS
(placement parasitics; the port registers are those on a path from or to
a port, found by walking the netlist from each port, 648 in all).

====================================  ===============  ===============
Figure                                T16              f295b37 trial
====================================  ===============  ===============
branch balance target                 631.9            519.8
balance changes                       -                99
``u_input.head_word``                 636.8 to 670.8   514.5 to 561.4
``u_input.skid_word``                 -                526.4 to 557.3
``u_table`` release registers         -                513.6 to 519.8
partitions (pin plus view latency)    634.1 to 660.3   537.6 to 557.7
port registers, mean                  -                543.4
tree stage hold cells                 1,052            714
tree stage setup after repair         -                +6.5
====================================  ===============  ===============

All port registers stand within 30 ps of their mean in this trial,
against 55.6 ps allowed.

Scan enable buffers by region
-----------------------------

The relay station's scan enables that missed the slew limit were 20 loads
in the middle channel on one net, driven by a ``BUFx8`` at the north end
of the first channel (197.9, 98.3) across partition 1; its output slew was
95.5 ps, the far pins read 318.7 to 326.9 ps at SS. The global route stage
now first runs ``flow/vrs_resolver/scan_enable_split.tcl``: each net of
the scan enable and test mode trees whose loads stand in another region
than its driver gets a ``BUFx8`` at the centroid of those loads, for each
such region with at least 2 of them. On T16's tree database it inserted 3
such buffers (12 loads in the first channel, 19 in the middle channel, and
one more). The stage's repairs then size and legalize them.

The first three attempts of T17 stopped in the global route stage on the
new buffers. Made with ``insert_buffer`` after the first global route, the
first buffer stopped the stage with a floating point exception in the
legalizer (``Opendp::pointOffMacro``, called by ``insert_buffer``). Made
with odb inside an incremental window, the closing route stopped with
EST-0104 (inconsistent parasitics state); made with odb before the window,
the legalizer's move of the buffer stopped it with a segmentation fault in
the router's callback (``GlobalRouter::addDirtyNet``). The split now runs
right after the stage loads its database, before the first global route,
and the stage's legalization places the buffers (commit a335b17).

Buffers moved off a partition
-----------------------------

The fourth attempt passed its global route stage at setup +22.06 ps and
hold +15.02 ps (T16: -10.8 ps and +8.7 ps), but its last report read 97
pins over the 320 ps slew limit, up to 685 ps (T16: 2 pins, up to 323 ps).
All were loads of one net in the middle channel, 55 gate inputs of the
relay station, driven by ``wire10114``, a ``BUFx8`` at (200.0, 2.4) on the
west side of partition 1, behind two more of the repair's buffers on the
same side. Repair buffers such a wire with cells over the partition, and
the legalization of this flow (``flow/lib/legalize_reach.tcl``) first moves
a cell that stands on a macro to the nearer side of it. The last buffer
then landed in the channel that the wire leaves and drove the whole
length of the partition and all 55 loads.

A fifth attempt moved every buffer or inverter on a partition to the side
of its loads instead (commit 4acc422). Its global route stage ended worse:
229 pins over the limit, up to 773 ps, most of them buffer inputs now
driven across the partition by weak drivers, and setup at -236.9 ps. That
rule was reverted. The stage now ends with a targeted step after its two
repair rounds: a buffer with a load over 80% of the slew limit, whose
loads mostly stand in another region than itself, moves to their
centroid, and one more round of electrical repair serves the wire that
now reaches it (commit of the sixth attempt, T17).

Flat budgets from the top's registers
-------------------------------------

The flat session reads the committed constraints, whose port budgets count
from ``at_mean_arrival``; read flat, the helper takes the mean over both
levels' registers. The session now reads a copy of the constraints (and of
any constraints file that they source) in which each ``at_mean_arrival``
reads ``flat_top_mean_arrival``: the top register nearest the mean of the
top's own registers, each midway between its early and late arrival. On
T16's sign-off netlists and parasitics at SS the reference is
``u_core_regs.rel_count[14]`` with a mean of 555.37 ps (sign-off: 555.4
ps), and flat setup reads +12.01 ps (was -6.39 ps; sign-off +12.0 ps). The
summary prints the reference of each session. Constraints without any
``at_mean_arrival`` stop the session, and ``make own-faults`` checks that
(``tests/cases/flat_timing/no_reference.sdc``).

Tried and not kept
------------------

A step that moved every leaf clock buffer standing more than 10 um from
the centroid of its registers to that centroid (63 of 455 leaves) was
tried in the tree stage. The stage's legalization put the relay station's
leaves back 35 to 41 um from their centroids, in the full middle channel,
so the step was dropped. The relay station's clock slew at TT (section 6)
has no fix in f295b37.

9. Top Run T17
==============

T17 is the top of commit 286f1b9 on P10's views, through detailed routing,
the ECO stage, fill and GDS at 8 threads, started from T16's placement
(whose inputs are unchanged) in a build folder of its own. Its sign-off
below is the sign-off command's run on it alone; the partition's own run
was not repeated there, so the ``levels`` and ``record`` checks of that
run do not count. The clean ``make signoff`` of the release
(``release.rst``) rebuilt and judged both levels.

===========================  ==============  ==============
Figure                       T16             T17
===========================  ==============  ==============
tree stage: balance target   631.9 ps        519.8 ps
tree stage: hold cells       1,052           733
global route: setup, hold    -10.8, +8.7     -8.2, +15.0
global route: pins over      2               3
the slew limit
detailed route               0 violations,   0 violations,
                             76 minutes      90 minutes
before swaps: setup, hold    -27.4, -14.2    -26.5, -8.7
ECO: swaps                   11              5
sign-off setup at SS         +12.0           +16.8
sign-off hold at FF          +3.0            -4.35
port registers from the      72.7 ps (SS)    51.0 ps (FF;
mean, worst corner (at                       44.1 at SS)
most 55.6)
clock slew at TT (at most    72.1 ps         57.3 ps
60)
pins over 320 ps             9, up to        3, up to
                             326.9 ps        366.2 ps
static IR drop               1.10% VDD       0.97%
wire length (um)             520,655         518,253
placed cells                 24,764          24,687
===========================  ==============  ==============

The clocks check passes on every item: the 650 port registers stand
within 44.1 ps of their mean at SS, 47.5 ps at TT and 51.0 ps at FF, and
the relay station's clock pins, which missed at 72.1 ps in T16, read at
most 57.3 ps at TT (``g_entry[3].stored[19]``), 2.7 ps inside the limit. The scan enables of
the relay station no longer appear among the slew misses. Two classes
still miss::

    fail slew/func/SS: 3 pins over; worst clkbuf_u_part38043/A 0.3662 ns (at most 0.32), clkbuf_u_part28042/A 0.3656 ns (at most 0.32)
    fail hold/func/FF: -0.004349 ns (at least 0), u_table.head[4]$_SDFFE_PN0P_/QN to u_table.u_bank0.u_ram/addr_in[3]; 1 of 9630 endpoints miss, by 0.004349 ns in all

The first two pins are the inputs of the pin buffers of partitions 2 and
3, which since commit f295b37 take their clock from the root buffer in the
first channel: the root's net runs 205 um across partitions 1 and 2 to
them. The tree-stage trial of section 8 measured the pin buffers' outputs
and the partitions' pins (33 to 42 ps), not these inputs, which read 324 ps
at placement parasitics already. The third pin is the input of
``wire10259``, a repair buffer. The hold miss is one SRAM address input of
the completion table, whose Liberty view asks about 50 ps of hold at every
corner; the ECO stage's swaps left it (-8.66 ps before them).

A tree-stage trial on T17's placement gave the pin buffers of partitions
2 and 3 their clock through one more ``BUFx24`` at the north end of the
middle channel (at 297.9, 96.0 um): their input slew fell from 324 ps to
111 ps at placement parasitics, the balance target to 498.1 ps, the
partitions' flops to 498.1 ps (partitions 0 and 1) and 542.3 ps (2 and 3),
and the port registers stood between 500.1 and 545.4 ps around a mean of
528.0 ps. The trial was not routed and is not in the flow.

10. Next Steps After T17
========================

1. The repeater on the root's net to partitions 2 and 3 (section 9), then
   a routed run, with the partitions' arrival difference (44 ps in the
   trial) measured by the cross-level skew check.
2. The table SRAM's address hold: a delay cell on ``addr_in[3]`` of
   ``u_table.u_bank0.u_ram`` by ECO, or the global route stage's hold
   margin on the SRAMs' inputs, which sign off 4.35 ps short.

11. Top Run T18
===============

T18 is the top of commit 499990e, built inside the clean ``make signoff``
run R3 (``release.rst``) at 8 threads, on a partition rebuilt in the same
run with P10's flow and figures. It takes both steps of section 10.

1. ``flow/vrs_resolver/clock.tcl``: a partition pin buffer more than
   150 um from the root buffer takes the root through a ``BUFx24``
   repeater, ``clkbuf_root_east``, at the north end of the middle channel.
   The tree stage placed it at (297.9, 96.0) um for the pin buffers of
   partitions 2 and 3 (``FLW-0978``), and its balance target came out at
   498.1 ps, as in the trial of section 9.
2. ``flow/vrs_resolver/global_route.tcl``: for the stage's repairs alone,
   a path captured at an SRAM clock pin has 28 ps of hold uncertainty
   (the constraints' 8 ps and 20 ps more) on top of the stage's 15 ps
   hold margin; the stage takes it off before it reports and writes its
   constraints. It found the two table SRAMs (``FLW-0990``). On T17 this
   stage had ended with every hold slack at +15.0 ps or more, and the
   extracted routed top read -8.66 ps on the table SRAM's ``addr_in[3]``,
   so the SRAMs' inputs lose about 24 ps to detailed routing and
   extraction.

===========================  ==============  ==============
Figure                       T17             T18
===========================  ==============  ==============
tree stage: balance target   519.8 ps        498.1 ps
tree stage: hold cells       733             688
global route: hold cells     -               643
global route: setup, hold    -8.2, +15.0     +32.8, +15.0
global route: pins over      3               0
the slew limit
detailed route               0 violations,   0 violations,
                             90 minutes      165 minutes
before swaps: setup, hold    -26.5, -8.7     +39.1, -4.8
ECO: swaps                   5               5
sign-off setup at SS         +16.8           +31.6
sign-off hold at FF          -4.35           +1.2
port registers from the      51.0 ps (FF)    pass (figure
mean, worst corner (at                       not read)
most 55.6)
clock slew at TT (at most    57.3 ps         63.2 ps, 8 pins
60)
pins over 320 ps             3, up to        none
                             366.2 ps
static IR drop               0.97% VDD       0.94%
wire length (um)             518,253         515,030 (router)
placed cells                 24,687          24,695
flat setup at SS, hold at    +16.78, -4.35   +23.10, +1.15
FF
cross-level skew (at most    +102.94,        +33.18,
30 ps)                       -97.82          -34.31
===========================  ==============  ==============

Both of T17's sign-off misses are gone. No pin exceeds the slew limit
at any corner, and hold passes at FF; after the global route stage, 7
hold cells stood in front of the SRAMs' inputs. Before the ECO stage's swaps the
flow's own extraction read hold -4.82 ps on a scan input,
``u_order.bc_data[351]`` in shift mode, and four swaps to SLVT on its
capturing clock path (the ``u_order`` data clock gate and three of its
buffers) brought it to +1.15 ps. The repeater also took the partitions'
clocks closer together: the flat session read partitions 2 and 3 about
10 ps after 0 and 1 at SS (T17: 42 ps), and the cross-level skew fell
from +102.94 ps to +33.18 ps, still 3.2 to 4.3 ps over its 30 ps on six
paths (``u_part0`` and ``u_part1`` from the top's ``bc_data`` registers,
``u_part2`` and ``u_part3`` to the relay station's credit counters).

One class is new. The sign-off command's clocks check reads 63.2 ps of
clock slew at TT on 8 of 4,483 clock pins, against 60 ps::

    fail slew/func/TT: 63.244 ps (at most 60), u_relay.g_lane[1].u_lane.g_entry[1].stored[18]$_DFF_P_/CLK; 8 of 4483 pins over

The pins are registers of the relay station in the middle channel. The
worst one's leaf buffer, a ``BUFx24`` at (300.0, 42.9) um, drives 18
registers at y = 1.6 to 22.4 um, so 20 to 41 um of its wire runs down the
channel before the first load. T17 met the same limit by 2.7 ps with the
same kind of placement (section 8, "Tried and not kept"). The detailed
router took 165 minutes against T17's 90; its first two rounds (13,755
and 2,720 violations) shared the cores with a CI run and the partition's
release run, and the last rounds went from 101 violations to none.

12. Top Run T19
===============

T19 is the top laid out once from the RTL of cb5e4c2, which changes the
crossing between the core registers and the APB registers
(``crossing.rst``), with the flow of 499990e unchanged, on the partition
rebuilt from P10's flow (its netlist is the same file, and its own
sign-off run gives SIGNOFF PASS with 29 checks passed and P10's recorded
figures). It ran at 8 threads beside CI runs and the function checks.
Its first global route attempt stopped at an unknown flag in
``global_route.tcl``, a file edited while the stage was reading it, and the
stage was run again from the tree's database with the committed file.

=============================  ==============  ==============
Figure                         T18             T19
=============================  ==============  ==============
tree stage: balance target     498.1 ps        467.4 ps
tree stage: hold cells         688             542
global route: hold cells       643             656
global route: setup, hold      +32.8, +15.0    +32.8, +15.0
detailed route                 0 violations,   0 violations,
                               165 minutes     64 minutes
before swaps: setup, hold      +39.1, -4.8     +9.3, -4.5
ECO: swaps                     5               5
sign-off setup at SS           +31.6           +9.3
sign-off hold at FF            +1.2            +0.0 (38 fs)
port registers from the mean   pass            69.7 ps at SS
(at most 55.6)                                 on 2 of 644
clock slew at TT (at most 60)  63.2 ps,        80.7 ps,
                               8 pins          18 pins
pins over 320 ps               none            none
static IR drop at SS           0.94%           1.03% VDD,
                                               1.09% VSS
power at SS                    --              94.3 mW
placed cells                   24,695          24,492
wire length (um)               515,030         494,685
flat setup at SS, hold at FF   +23.10, +1.15   +9.32, +0.04
cross-level skew (at most      +33.18,         +57.10,
30 ps)                         -34.31          -42.33
=============================  ==============  ==============

The sign-off command's run on T19 (``build/signoff/vrs_resolver``) passes
27 checks, DRC among them, and fails clocks and levels. Levels failed
because the partition's own run lay outside ``build/signoff`` when the run
began, and that run also counted the partitions with no power (11.25 mW in
all, 0.94% of drop). Run again with the partition's run in place
(``build/so_top_power``, power, ir and levels), levels passes, each
partition counts with its own run's 20.75 mW, and the drop is 1.03% on VDD
and 1.09% on VSS at the table SRAM ``u_table.u_bank0``, against 1.6%.
``runs/signoff.csv`` holds the figures of both runs.

The clocks check fails on the relay station's ungated registers::

    fail port_skew/func/SS/clk: 0.069669 ns (at most 0.05555), u_relay.held[0]$_SDFF_PN0_/CLK at 0.5027, mean 0.433; 2 of 644 port registers over
    fail slew/func/TT: 80.711 ps (at most 60), u_relay.cpl_order[16]$_SDFF_PN0_/CLK; 18 of 4485 pins over

Both registers hang on ``clkbuf_leaf_27_clk_regs``, a ``BUFx8`` of the tree
of ungated registers behind the repeater ``wire7496``, which drives 16
loads (28.5 fF) with 105 ps of delay at TT and 19.5 ps of wire delay to
the worst pin. At the tree stage one of that tree's buffers
(``clkbuf_2_0_0_clk_regs``) reached loads 186 um away, from the top region
to the middle channel. The same
late leaf makes the cross-level skew worse at partitions 2 and 3, whose
``cpl_order`` and ``credit_out`` paths end on the relay station's
registers (+57.10 ps into ``u_relay.cpl_order[16]``). Setup lost 22 ps
against T18 on ``u_input.head_word[9]`` to ``u_order.bc_data[359]``, and
the balance target fell by 31 ps. The top's RTL change is small (three
held registers lose their reset, a 3-bit wait counter is added and two edge
detectors go), so these changes are taken to come from the placement and
the tree builder's clustering; this record did not trace them further.

13. Next Steps
==============

1. The relay station's clock leaves next to their registers, for the gated
   entries (T18) and for the ungated registers on the tree of
   ``clk_regs`` (T19): the middle channel has no free row near them, so the
   tree stage needs room reserved there, or the ungated relay registers a
   tree of their own, then a routed run that keeps the slew, port skew,
   hold and cross-level figures.
2. The cross-level skew at partitions 2 and 3, which follows the relay
   station's leaves.
3. A clean ``make signoff`` on the commit that carries them, then
   ``signoff run --release`` at both levels (``release.rst``).
