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
