..
   ============================================================================
   release.rst
   Clean make signoff runs for release 1.0
   ============================================================================

================
Release 1.0 Runs
================

A release run is one ``make signoff NUM_CORES=8`` on a fresh clone of a
commit, with an empty build folder and an empty HOME, followed by
``signoff run --release`` at both levels. This record gives the three
such runs, R1 to R3, with their closing lines.

1. Runs
=======

=====  ========  ====================  =========================================
Run    Commit    Started (UTC)         End
=====  ========  ====================  =========================================
R1     286f1b9   2026-12-21 08:25      stopped by a restart of the build
                                       machine during the top's sign-off; its
                                       build folder was lost with it
R2     0e05767   2026-12-21 11:44      stopped in the partition's detailed
                                       routing, to leave the cores to R3
R3     499990e   2026-12-21 11:46      flow of both levels complete at 16:45;
                                       its sign-off steps still ran when
                                       this record was written
=====  ========  ====================  =========================================

R1 built the partition in 37 minutes and the top in 2 hours 17 minutes,
and the sign-off command gave SIGNOFF PASS on the partition; its top
sign-off, hand-off and own checks had not finished when the machine
restarted, and no figure of them was kept. R2 ran the same flow as R1 (its
commit adds records only). R2 and R3 started side by side at 8 threads
each on 15 cores, and the partition's detailed routing took about twice
as long as in R1; R2 was stopped after 57 minutes.

R3 carries the flow changes of commit 499990e (``closure.rst``, section
11): a repeater on the root's net to the pin buffers of partitions 2 and
3, and 20 ps more hold margin at the SRAMs' clock pins in the top's
global route stage.

2. R3: Partition
================

The partition of R3 took its flow from synthesis to views between 11:46
and 12:55 UTC, side by side with R2 until 12:41. Its final report reads
setup +12.2 ps at SS and hold +4.4 ps at FF, P10's figures. While the
top's flow ran, ``signoff run signoff/vrs_partition.toml --release`` ran
on that build from the commit of R3 (its README then held uncommitted
edits only); its closing lines::

    PASS  record       17 of 17 items passed, 0 s
    figures: bench_forward_cycles=1 bench_first_write_cycles=7 bench_px_per_cycle=16 synth_cells=8566 die_area_um2=8844.6 core_area_um2=8544.3 cell_area_um2=1864.6 wire_length_um=1.3501e+05 power_mw=20.753 period_ns=1.111 setup_slack_ns=0.012203 hold_slack_ns=0.004387 timed_endpoints=13310 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS vrs_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release run took 15 minutes. The ``make signoff`` of R3 runs its own
sign-off of the partition only after the top's flow, so it has not run
yet.

3. R3: Top
==========

The top's flow (T18, ``closure.rst``, section 11) ran from 12:57 to
16:45 UTC: placement, the tree stage, the global route stage (13:19 to
13:48), detailed routing with no violation left (165 minutes), the ECO
stage's five swaps, fill and GDS. The ``make signoff`` of R3 then went on
with its sign-off of both levels, ``make handoff`` and the own checks.

While it did, the sign-off command ran on the top of R3 from the same
commit in a folder of its own. Its lines for the checks that T17 missed
and for the one that T18 misses::

    FAIL  electrical   13 of 14 items passed, 205 s
            fail pending/slew/*: nothing fails under the pending row vrs_resolver:electrical:slew/*: remove the row
    FAIL  slack        45 of 46 items passed, 207 s
            fail pending/hold/*: nothing fails under the pending row vrs_resolver:slack:hold/*: remove the row
    FAIL  clocks       14 of 16 items passed, 890 s
            fail slew/func/TT: 63.244 ps (at most 60), u_relay.g_lane[1].u_lane.g_entry[1].stored[18]$_DFF_P_/CLK; 8 of 4483 pins over
            fail slew/shift/TT: 63.244 ps (at most 60), u_relay.g_lane[1].u_lane.g_entry[1].stored[18]$_DFF_P_/CLK; 8 of 4483 pins over

The electrical and slack checks fail only on the rows of ``signoff/pending``
that held T17's misses, which nothing fails under any more; the rows were
taken out (commit f5051d1), and the clocks row went in. The top of R3 is
therefore not signed off: its one open item of the sign-off command is
the relay station's clock slew at TT. Its other checks passed as far as
they had run (LVS, IR drop at 0.94%, routing, power, parasitics, the
function checks); its DRC check and the checks after it (levels, goals,
record) had not ended when this record was committed, and neither had
the ``make signoff`` of R3, whose partition sign-off gave SIGNOFF PASS
(28 passed). The top's ``record`` check will fail until a ``--record``
run on the final top is committed: ``runs/signoff.csv`` still holds
T15's figures for the top.

The project's flat timing session ran on the sign-off command's netlists
and parasitics of both levels of R3 (the partition's from its release
run): setup +23.10 ps at SS and hold +1.15 ps at FF pass in both modes,
and the cross-level skew misses on six paths, up to +33.18 ps and
-34.31 ps against 30 ps::

    FAIL func SS: clock skew u_part1 top to u_part1 max +33.18 ps over 30 ps, through u_part1/bc_data[93] from u_order.bc_data[194]$_SDFF_PN0_ to u_part1/u_fifo.in_data[93]$_SDFF_PN0_
    FAIL func SS: clock skew u_part3 u_part3 to top min -34.31 ps over 30 ps, through u_part3/credit_out from u_part3/u_fifo.credit_out$_SDFF_PN0_ to u_relay.g_lane[1].u_lane.read_ptr[0]$_SDFFE_PN0P_
    FLAT TIMING FAIL: 6 problems

No ``signoff run --release`` was made on the top: with the clocks check
open it cannot pass.
