..
   ============================================================================
   runs.rst
   Table of implementation runs
   ============================================================================

==========
Runs Table
==========

1. Runs
=======

The table below lists every synthesis, placement and layout run of both
levels. Timing is at SS (0.63 V, 100 C) with 5% OCV, 10% on the
typical-only SRAM and partition views and 33 ps of setup uncertainty. For
placement runs it is with ideal clocks and placement parasitics, and hold
is at FF before the clock tree. For sign-off runs it is the sign-off
command's, with propagated clocks and extracted parasitics, and hold is at
FF. Overflow comes from global routing and DRC from the router's checker
and the DRC deck. Area is the standard-cell area without taps, fill and
macros. The records of the runs are in ``synthesis.rst``,
``placement.rst``, ``clock_tree_trial.rst`` and ``routing.rst``. C1 stopped
in its hold repair, so it has no setup figure. C1 and C2 are trials outside
``make flow``, and their hold figures are after the tree and its hold
repair. T7's and T8's setup figures are from their placement, T7's
overflow is the global router's after 18 of 30 extra iterations, when the
run was stopped, and T8's hold figure is after the clock tree's hold
repair, which stopped short. T10's to T12's setup and hold figures are
measured on their tree stage's database with placement parasitics; T11's
overflow comes from a two-round global route of that database (M6 alone),
T12's from its global route stage after five rounds (all layers). T12's
timing is at global route parasitics with no repair after the tree, and its
DRC count is the detailed router's after three rounds. T13's figures are
the sign-off command's; its router ended with no violation, and its DRC
count is the deck's (M6.W.2 and V7.M7.EN.1 at the core grid's stacks).
T14's router and deck found no judged violation (the deck ran on 100 of
the die's 500 windows, as the sign-off command draws them). T15's figures
are after its ECO stage of threshold-voltage swaps; on the routed top
before it the sign-off command read setup -63.4 ps and hold -5.4 ps
(``routing.rst``, section 13). P10c and P10 carry the partition's closure
fixes (``closure.rst``). P10c was a trial with an input transition in place
of the clock pin's driving cell, which the sign-off command's sdc check
failed; its other checks passed. P10 gives SIGNOFF PASS. T16 is the top on
P10 with the partition pin buffers; its slack passes, and the sign-off
command fails its clocks (port skew 72.7 ps against 55.6 ps, clock slew
72.1 ps against 60 ps at TT) and electrical (9 pins at up to 326.9 ps
against 320 ps) checks (``closure.rst``, section 6). T17 is the top of
286f1b9 on P10, with the top's clock gates copied by region, the
partition pin buffers fed from the root and the scan enables buffered by
region; its clocks pass, and the sign-off command fails its electrical
check (3 pins at up to 366.2 ps) and hold (-4.35 ps at FF on one SRAM
input) (``closure.rst``, section 9). Its first five attempts stopped or
were stopped in the global route stage (``closure.rst``, section 8). T18
is the top of 499990e, built in the clean release run R3
(``release.rst``) with a repeater on the root's net to partitions 2 and
3 and more hold margin at the SRAMs in its global route stage
(``closure.rst``, section 11); its figures are those of the global route
stage and of the sign-off command's run on the top of R3; it fails
only the clocks check (clock slew at TT, 63.2 ps on 8 relay station pins
against 60 ps) of those that had ended; its router left no violation, and
its DRC deck had not ended when this table was written. T19 is the top of
the RTL of cb5e4c2 (the APB crossing change, ``crossing.rst``) with the
flow of 499990e, on P10 rebuilt; its sign-off hold is +0.038 ps, and it
fails the clocks check on the relay station's ungated registers (clock
slew at TT 80.7 ps on 18 pins, port skew 69.7 ps at SS on 2 port
registers) (``closure.rst``, section 12). Its router and the DRC deck
left no judged violation. T20 is the top of the same RTL with the tree
stage of 08bd665 and the global route stage of fb157bf (``closure.rst``,
section 14). Its clocks pass (clock slew at TT 39.2 ps, port registers
within 45.0 ps). Its sign-off row is the routed database after the
swaps. That database fails hold (-5.70 ps at FF on 5 scan inputs) and
electrical (54 pins over the slew limit, up to 390.8 ps) and passes the
rest. T21 is the top of the same RTL with the flow of efcb267
(``closure.rst``, section 16): a root repeater for each pair of partition
pin buffers, a branch balance at SS and FF, SLVT for the relay station's
registers that drive out of the middle channel, and the route ECO stage.
Its sign-off row is after the route ECO stage; the sign-off command gives
SIGNOFF PASS (29 checks), and the own cross-level skew check misses
(-60.42 ps at SS, +39.39 ps at FF, against 30 ps). T22 is the top of the same
RTL with the tree stage of 808ab4e and the global route stage of ad05782
(``closure.rst``, section 18). Its detail route row gives the flow's own
extraction. It stopped in the route ECO stage and has no final database.
T23 is the top of the same RTL with the flow of e40a529 (``closure.rst``,
section 19): the balance against each register's partition partners,
corrected for global route, and delay cells at single early registers.
Its detail route row gives the flow's own extraction. Its route ECO
stage had not ended when the table was written, so it has no sign-off
row.

=====  =========  ============  ========  ========  =======  ========  =====  ========
Run    Level      Stage         WNS ps    TNS ps    Hold ps  Overflow  DRC    Area um2
=====  =========  ============  ========  ========  =======  ========  =====  ========
S1     partition  synthesis     --        --        --       --        --     1,294.5
S2     partition  synthesis     --        --        --       --        --     1,126.0
S3     partition  synthesis     --        --        --       --        --     1,482.7
S4     top        synthesis     --        --        --       --        --     2,854.3
S5     partition  synthesis     --        --        --       --        --     1,482.7
P1     partition  placement     +81.3     0         -7.8     --        --     --
P2     partition  placement     +105.0    0         -9.4     --        --     1,493.7
P3     partition  placement     +90.1     0         -9.1     --        --     --
P4     partition  placement     +83.1     0         -9.5     --        --     --
P5     partition  placement     +116.5    0         -9.3     --        --     1,709.8
P6     partition  placement     +64.8     0         -8.5     --        --     1,706.1
T1     top        placement     -160.9    -2,850    --       --        --     --
T2     top        placement     -307.8    -2,253    -8.4     --        --     --
T3     top        placement     -171.0    -639.4    -9.5     --        --     --
T4     top        placement     -97.8     -471.5    -8.5     --        --     3,411.6
T5     top        placement     -3.2      -3.2      -9.6     --        --     3,410.4
C1     partition  clock tree    --        --        -51.6    --        --     --
C2     partition  global route  +9.0      0         +20.1    0         --     --
P7     partition  sign-off      +26.6     0         +16.0    0         0      2,194.5
P8     partition  sign-off      +24.2     0         +18.4    0         0      2,215.0
P9     partition  sign-off      +12.4     0         +13.5    0         0      2,209.8
T6     top        placement     -3,972.8  -4,091.0  -12.0    --        --     --
T7     top        global route  -32.0     -109.3    --       46,856    --     --
T8     top        clock tree    +13.5     0         -119.2   --        --     --
T9     top        placement     -456.3    -32,577   --       --        --     --
T10    top        clock tree    -735.4    -23,041   -149.8   --        --     --
T11    top        clock tree    -371.3    -50,184   -25.0    108,194   --     --
T12    top        detail route  -147.8    -37,718   -89.1    45,036    3,306  --
T13    top        sign-off      -22.3     -22.3     -11.2    0         270    3,729.0
T14    top        sign-off      -3.9      -3.9      -1.7     0         0      3,804.0
T15    top        sign-off      +23.4     0         +4.2     0         0      3,835.4
P10c   partition  sign-off      +24.0     0         +5.0     0         0      1,865.0
P10    partition  sign-off      +12.2     0         +4.4     0         0      1,864.6
T16    top        sign-off      +12.0     0         +3.0     0         0      3,845.3
T17    top        sign-off      +16.8     0         -4.35    0         0      3,851.9
T18    top        global route  +32.8     0         +15.0    0         --     --
T18    top        sign-off      +31.6     0         +1.2     0         --     3,855.1
T19    top        global route  +32.8     0         +15.0    0         --     --
T19    top        sign-off      +9.3      0         +0.0     0         0      3,835.6
T20    top        global route  +22.4     0         +15.0    0         --     --
T20    top        sign-off      +12.4     0         -5.7     0         0      3,814.2
T21    top        global route  +19.0     0         +9.5     0         --     --
T21    top        sign-off      +17.3     0         +3.5     0         0      3,825.1
T22    top        global route  +3.1      0         +15.0    0         --     --
T22    top        detail route  -15.3     -15.3     +7.3     0         0      --
T23    top        global route  +3.0      0         +14.2    0         --     --
T23    top        detail route  -19.5     -103.8    -3.9     0         0      --
=====  =========  ============  ========  ========  =======  ========  =====  ========

S1 to S3 and S5 have hold-queue depths of 12, 8, 16 and 16. Synthesis areas
are the Liberty areas without the SRAMs. P1 to P3 have a depth of 12, and P4
to P6 a depth of 16. T3, T4 and T5 were placed on the views of P4, P5 and
P6, and T6 and T7 on those of P7 and P8. P7 to P9 ran with the RTL of the
APB reset change and differ in their scan port buffers (P8) and SRAM clock
gates (P9). A dash marks a figure that
the run did not record or that its stage cannot give.

2. Function Runs
================

The sign-off command's function checks ran on the frozen RTL (2972d8c) and
its bench at both levels, the partition's within the whole run of P9. The
table below gives the results.

=====================  ==========  =============================================
Check                  Level       Result
=====================  ==========  =============================================
bench                  both        12 of 12 runs pass; forward_cycles 1,
                                   first_write_cycles 7, px_per_cycle 16.000
coverage               partition   100% of lines and branches, pass
coverage               top         98.0% of lines, 97.8% of branches, pass
mutants                top         29 of 30 and 20 of 20 caught, pass
mutants                partition   28 of 30 and 18 of 20 caught, pass
=====================  ==========  =============================================

The mutant figures come from ``signoff run --only
lock,design,bench,coverage,mutants`` at both levels on the committed bench
and RTL. The partition first caught
25 of 30, below its bar of 85%. The bench then gained the order-index wrap
of two held 2x2 quads, the sweep check on ``ropN_rt_ready``, retires held
back and let go together, a fine head at a count of 63, and an ROP that
raises ``wr_ready`` only after ``wr_valid``. The survivors left change
nothing that the interface specification defines at the ports, and
``doc/verification.rst`` gives the reason for each.
