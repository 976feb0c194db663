..
   ============================================================================
   closure.rst
   Closure of the last misses, P10 and T16
   ============================================================================

=======================================
Closure of the Last Misses, P10 and T16
=======================================

After runs P9 and T15 both levels gave SIGNOFF PASS, while the project's own
checks still missed the partition's routed utilization, flat hold inside
partition 0 and the top's keep-out, flat timing printed warnings that no
record explained, and no check measured the clock skew across the levels.
This record takes each class in turn: the tool's lines, the cause, the fix
and the figures before and after. Runs P10 and T16 carry every fix.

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

