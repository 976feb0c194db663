..
   ============================================================================
   clock_tree_trial.rst
   First clock tree trial on the placed partition
   ============================================================================

==========================
Clock Tree Trials C1, C2
==========================

1. Run
======

Run C1 took the placed partition of run P6 into the flow's stock clock tree
step (``do-4_1_cts``), with the level's ``clock.tcl`` as the hook after the
tree and a hold margin of 20 ps, at 8 threads. It was a trial of the next
stage, outside ``make flow``, and it stopped in the hold repair.

2. What the Tool Reported
=========================

The tree builder put the 37 clock gates and SRAM clock pins on a tree of
their own and the 362 other sinks on the register tree::

    [INFO CTS-0011]  Clock net "clk" for macros has 37 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 362 sinks.
    [WARNING CTS-0041] Net "u_score.gen_bank\[7\].u_bank.bank_clk" has 1 sinks. Skipping...

The hold repair found 3,149 endpoints below the margin at -69.1 ps, nearly
all of them scan inputs (SI pins), since the chains join neighbouring flops
with no logic between them. It reached -51.6 ps after 2,037 buffers and then
stopped::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 2037 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The worst endpoint, ``u_fifo.in_data[15]`` at its SI pin, did not improve
over the last 1,000 iterations.

3. Diagnosis and Next Steps
===========================

Two causes are visible. The bank clock gates and SRAMs sit on a separate
macro tree, which clocks them apart from the registers that they exchange
data with. The scan chains join neighbouring flops with no logic between
them, so every shift path is a hold path that needs padding, and the flow's
list of barred cells (``*xp*``) also bars the kit's delay cells, leaving
only buffers for it. The next run hangs the SRAM clock pins and bank gates
on the register tree and frees the delay cells for hold repair, as the
ASAP7 notes of the sign-off command's closing page advise, before the hold
repair is tried again. Routing was not reached.

4. Trial C2
===========

Trial C2 started again from run P6's placed partition, outside ``make
flow``, with three changes from the committed flow. The kit's HB delay cells
were freed for the hold repair (``unset_dont_use HB*xp67*``, and a narrower
list of barred ``*xp*`` cells for global route, which sets the list again),
the hold repair's buffer cap was raised to 40% of the cells, and the
constraints were read again with ``::clock_tree_built`` set before global
routing too, since the flow's written copy loses the mean-arrival
reference. The tree itself was the stock one.

The macro tree of C1 holds the 37 clock gates, not the SRAMs: each SRAM
clock pin sits behind its own bank clock gate. A variant that put the gates
on the register tree (``-no_insertion_delay``) spread the register arrivals
over 117 ps at SS, against 27 ps with the stock tree, and was dropped. With
the stock tree the SRAM clock pins arrive 3 ps (SS) and 23 ps (FF) before the
registers' mean. The table below gives the arrivals after the tree, at the
register clock pins (2,972) and the eight SRAM clock pins.

=====================  ===============  ==============  ==============
Tree                   Register mean    Register        SRAM clock
                       SS / FF ps       spread SS / FF  SS ps
=====================  ===============  ==============  ==============
stock                  302.1 / 182.3    27.0 / 20.6     292.7 to 306.0
gates on the register  239.8 / 145.6    117.3 / 75.6    292.2 to 308.3
tree
stock, after global    312.7 / 191.6    31.1 / 26.8     299.6 to 314.9
route
=====================  ===============  ==============  ==============

The hold repair started from -69.1 ps at SS and -45.7 ps at FF (1,376
endpoints below zero), worst at the first flop of a chain fed from
``scan_in``, whose minimum input delay of 0 is counted against the mean
clock arrival. With a cap of 20% it stopped as C1 did, with 30% it left
-10.6 ps, and with 40% it finished with 3,144 delay cells and every
endpoint at +20.0 ps or more at FF. Cells grew from 8,611 to 12,258 and
utilization from 54% to 60%; most of the delay cells pad scan shift paths.
Setup at SS stayed met (+22.6 ps). Global route then gave no overflow on any
layer (M2 32.2%, M3 42.4%, M4 25.7%, M5 10.7% used), no antenna violation,
and after its repair +9.0 ps of setup at SS and +20.1 ps of hold at FF. The
worst setup paths are the enables of the early-clocked bank clock gates.
The most crowded gcells lie along the inner edges of both SRAM columns at
mid-height (85% in 5 um tiles).

These settings are not in the committed flow yet, and detailed routing was
not run. The next stage writes them into the flow (the barred-cell list,
the hold buffer cap and a reread of the constraints before global route),
and looks at the ``scan_in`` hold budget and at scan chain order, which
together cost about 7% of the partition's area in delay cells.

