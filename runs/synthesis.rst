..
   ============================================================================
   synthesis.rst
   Synthesized cell counts of both levels
   ============================================================================

=======================
Synthesis Cell Counts
=======================

1. Settings
===========

Both levels are synthesized flat by Yosys with the slang frontend, on the
ASAP7 LVT and SLVT libraries at the WC corner (SS, 0.63 V, 100 C). LVT is
named first, so flops and clock gates are LVT. The adder map is empty, the
coarse pass runs without ABC (``-noabc``) and the ABC pass uses the speed
script, with ``DFFHQx4`` barred so that every flop maps to ``DFFHQNx1``,
which has a scan twin. The partition's eight ``fakeram7_128x64`` and the
top's two ``fakeram7_256x32`` are black boxes, and the top reads the
partition as a black box. In runs S1 to S5 the clock-gate wrapper still
named the RVT gate, which the flow then built from its LVT twin. The wrapper
names the LVT gate directly since.

2. Partition
============

The table below gives the synthesized partition at three hold-queue depths.
Depth 12 was the RTL's default in run S1 (``make partition-synth``), and 16
is its default since (``PARTITION_HOLD_DEPTH`` in ``vrs_pkg``), in run S5.
Depths 8 and 16 were also synthesized with ``HOLD_DEPTH=8`` and
``HOLD_DEPTH=16`` on make's command line (runs S2 and S3), which gave the
same 8,701 cells at 16 as S5. Cells include the eight SRAMs; area is the
Liberty area, SRAMs included (2,751.9 um2).

=========  ======  =========  ======  =====  ==============
Depth      Cells   Area um2   Flops   SLVT   Run
=========  ======  =========  ======  =====  ==============
8          6,846   3,877.9    2,147   --     S2
12         7,731   4,046.4    2,559   16.5%  S1
16         8,701   4,234.6    2,971   --     S3, S5
=========  ======  =========  ======  =====  ==============

Each entry of the hold queue costs about 232 cells and 103 flops. Placement
adds under 1% to the count: 7,790 placed cells at depth 12 (run P3 in
``placement.rst``) and 8,712 at depth 16 (run P4).

3. Top
======

The top synthesized to 20,739 cells (run S6, in ``make flow``), of which
20,733 are its own standard cells, next to the two SRAMs and the four
partitions. It has 4,483 flops (4 of them in the reset synchronizers, with
asynchronous reset), 47 clock gates and 3,549.7 um2 of area including the
two SRAMs (688.0 um2), with 11.5% SLVT.

4. Hold-Queue Depth
===================

No depth within the accepted 8 to 16 brings the partition near 20,000
placed cells: the largest, 16, gives 8,712. Depth 16 is the nearest, and
the RTL now uses it. The remaining difference is in the RTL, whose units
come out at well under half of the plan's estimates, and is not closed by
any setting of the flow. The top's 20,733 own cells are above the planned
12,000 and below the ceiling of 24,000 in the limits.

5. Not Done
===========

The counts follow RTL that was still changing during these runs, so runs
S1 to S3 may differ by a few tens of cells from a synthesis of one fixed
revision. SLVT shares for depths 8 and 16 were not taken.
