..
   ============================================================================
   clock_tree_trial.rst
   First clock tree trial on the placed partition
   ============================================================================

=========================
Clock Tree Trial (C1)
=========================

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
