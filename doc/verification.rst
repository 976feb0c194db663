..
   ============================================================================
   verification.rst
   Top-level testbench, reference model and runs
   ============================================================================

=========================
VRS Resolver Verification
=========================

1. Testbench
============

The top-level testbench (``vrs_resolver_tb``) drives ``vrs_resolver`` at its
ports only, as an arbiter, four ROPs and an APB host would, and checks every
output transfer against a reference model written from the interface
specification. It never refers to a signal inside the design. It runs on
Verilator (``--binary --timing``) and selects one of twelve runs with
``+test=NAME``, and a seed with ``+seed=N``. Each run ends with the model's
closing checks and prints ``BENCH PASS`` as its last line only when no error
was found. Otherwise it prints ``BENCH FAIL`` and calls ``$error``.

The bench is made of the modules below, one per file in ``tb/``.

=========================  ==================================================
Module                     Function
=========================  ==================================================
``vrs_resolver_tb``        clocks, resets, the design, the models, the runs,
                           the reset-time port checks, the throughput window
                           and the watchdog
``vrs_arbiter_model``      quad source with a queue, random gaps and random
                           data on idle cycles
``vrs_rop_model``          one ROP port: write back-pressure, retire queue,
                           contract and ordering checks (four instances)
``vrs_apb_master``         APB3 host on ``pclk``
``vrs_reference_model``    prediction of every write and release, and the
                           closing checks
``vrs_tb_pkg``             word layouts, tile map, quad builders, error log
=========================  ==================================================

1.1 Clocks and Resets
---------------------

``clk`` takes its period from ``+period_ns`` (1.111 ns when absent). The high
phase is rounded to 1 ps and the low phase takes the rest, so the period is
exact. ``pclk`` runs at 10 ns from an offset of 3.737 ns, so its edges never
meet those of ``clk`` in a regular pattern. Both resets are asserted and
released between clock edges. Every run starts with both resets asserted,
releases ``presetn`` first, reads ``ID``, ``CONTROL`` and ``STATUS`` and
expects ``pslverr`` from ``QUAD_COUNT`` while the core is still in reset,
then releases ``rst_n`` and waits for ``quad_ready``.

The models drive their outputs with non-blocking assignments from clocked
processes. The APB host changes its outputs 1 ns after a rising edge of
``pclk`` and samples ``apb_pready``, ``apb_prdata`` and ``apb_pslverr`` at
the falling edge. A task that drives with a non-blocking assignment straight
after an edge can be seen by the design at that same edge in Verilator, so
the host keeps clear of the rising edge. The APB host abandons a transfer
that sees no ``apb_pready`` in 200 ``pclk`` cycles and reports an error, so
a lost access fails the run without hanging it.

1.2 Watchdog
------------

A run fails when it passes 400,000 ``clk`` cycles, or when 20,000 cycles
pass without any transfer while quads are queued or outstanding. A wait for
an idle block has its own limit in each run.

2. Reference Model
==================

The reference model (``vrs_reference_model``) watches the quad, release,
write and retire ports. Every quad taken (``quad_valid`` and ``quad_ready``
high) gets the next acceptance number. Its order index is that number
modulo 512, counted from zero after each core reset. The model clears the
low bits of ``quad_x`` and ``quad_y`` that the rate leaves unused, splits the
quad into fragments by the tile map of section 3.1 of the interface
specification and predicts, for the port of each fragment's partition, the
exact sequence of write words of section 4.1.

- A fine fragment gives one write with the slot mask, ``last`` set and rate 0.
- A coarse fragment gives one write per slot with a nonzero slot mask, in
  increasing slot order, with the slot's x and y, and ``last`` on the final
  one.
- An empty fragment and a quad of rate 3 give no write.
- Mask bits that the rate ignores are filled at random in several runs, and
  must have no effect.

Each write transfer must match the next predicted word of its fragment in
every bit, which checks the fields, the slot order and ``last``. A write that
matches no open fragment, or comes after the fragment's last word, is an
error. The model also watches the retire ports, and a fragment is closed when
its retire is taken.

Each ``rel_valid`` must carry the export index and tag of the oldest
unreleased quad, so releases come in acceptance order, one per quad,
reserved-rate and empty quads included. A quad must not be released before
the retires of all its non-empty fragments have been taken in earlier
cycles. More than 511 outstanding quads is an error. At the end of a run no
predicted write, retire or release may be left, and the retires that matched
no fragment must be exactly the stray retires that the run injected.

The model keeps the accepted, released and reserved-rate counts since the
last core reset. At idle points the runs read ``QUAD_COUNT``, ``REL_COUNT``
and ``ERROR_COUNT`` over APB and compare them with the model, with each
error field saturated at 255. ``HOLD_COUNT`` is compared where the number of
held fragments follows from the specification (section 6).

3. ROP and Arbiter Models
=========================

3.1 ROP Model
-------------

Each ROP model sets ``wr_ready`` high in a programmable percentage of cycles.
A write with ``last`` set schedules one retire, echoing its order, tile and
slot and with kind 1 for a nonzero rate, after a latency drawn uniformly from
a programmable range. In every cycle without a retire on offer, the model
offers one due retire with a programmable probability, chosen at random among
all due retires, so retires of one port return in any order. A retire, once
offered, stays offered until ``rt_ready`` is seen. A core reset drops every
write, retire and order state.

Three controls let a run shape the port beyond these percentages.

- A retire gate holds back every due retire of the port, except those of
  quads that the run frees one at a time by acceptance number. Opening the
  gate offers all held retires, one per cycle. The order of retires stays
  within the contract of section 4.3 of the interface specification.
- In ready-after-valid mode, ``wr_ready`` can be high only in a cycle after
  one with ``wr_valid`` high. Section 1 of the interface specification lets
  ready be low while valid is low, so the block must offer a write without
  waiting for ready, or such a port would stop.
- A retire buffer of N entries holds ``wr_ready`` low while N or more retires
  are owed and not yet taken, counting the one on offer, as a ROP does whose
  retire buffer is full. Section 4.3 of the interface specification lets the
  ROP hold off writes for any time, because ``ropN_rt_ready`` never depends
  on the write port.

The model checks the write port as follows.

- A write offered and not taken stays offered with its data unchanged.
- The rate is 0, 1 or 2, x and y are even, the tile and slot agree with x and
  y, the tile belongs to the port's partition, the mask is nonzero, and a
  fine write has ``last`` set.

At the cycle in which a write is first offered, the model also checks the
ordering rules of section 5.1 against acceptance order. It learns the
acceptance number of each order index by watching the quad port.

- A fine write is not offered after the fine write of a younger quad to any
  of its covered pixels.
- A coarse write is not offered while a fine write of an older quad to any
  slot of its tile has not been retired in an earlier cycle.
- A fine write is not offered after a coarse write of a younger quad to its
  tile.
- A coarse write is not offered after a write of any younger quad to its
  tile.

Since tiles belong to one partition, every rule can be checked on one port.

3.2 Arbiter Model
-----------------

The arbiter model holds a queue filled by the runs. It offers the head,
keeps ``quad_valid`` and the data unchanged until ``quad_ready`` is seen,
inserts idle cycles with a programmable probability and, when enabled, puts
random data on the quad port in idle cycles. A core reset drops the offer and
the queue.

3.3 Port Checks in the Top
--------------------------

The top checks the following in every cycle, and one assertion in the RTL
(section 3.4) checks the APB reset.

- While ``rst_n`` is asserted, ``quad_ready`` and ``rel_valid`` are low, and
  every ``ropN_wr_valid`` and ``ropN_rt_ready`` is low from the second
  ``clk`` edge after the assertion on.
- From the third ``pclk`` edge after ``presetn`` is asserted until its
  release, ``apb_pready`` is low.
- From the first cycle of ``quad_ready`` after a core reset until the next
  core reset, no ``ropN_rt_ready`` is low for more than eight consecutive
  cycles (interface specification, section 4.3).
- ``quad_ready`` rises no sooner than 128 cycles after a core reset is
  released.
- Every ``ropN_rt_ready`` stays low at the first 128 ``clk`` edges after a
  core reset is released, because the sweep that follows the reset takes 128
  cycles and the retire ports are closed during it (interface specification,
  sections 4.3 and 7.1).

3.4 Reset Assertion
-------------------

``vrs_resolver`` holds an immediate assertion on the reset of the APB
registers. It fails when that reset changes while ``pclk`` is low, outside
test mode. A reset taken from a flop of the ``pclk`` domain changes only in
the time step of a rising edge, with ``pclk`` high. One asserted at once by
``presetn`` changes whenever ``presetn`` falls, which the ``apb_reset`` run
does 0.1 ns before a rising edge. Synthesis ignores the assertion, and the
bench sees it as a failed run.

4. Runs
=======

The runs below make up the bench. The last column names the finding of the
design review or the rule of the interface specification that each run
covers.

=================  ===============================================  ===============
Run                Content                                          Covers
=================  ===============================================  ===============
smoke              every rate on every partition, partial masks,    4.1, 5.3
                   a reserved-rate quad, 200 random quads
forward            same-tile sequences at distances 1 and 2: FF     R3, R4, R23,
                   on one slot, FF on two slots, FC, CF, F then     5.2
                   4x4, 4x4 then F, F C F F C twice, CC, with
                   ROP latency 60 to 80, an FF pair after a
                   retire on another tile of the bank on every
                   partition, then back-to-back fine
                   quads on one slot with latency 2 to 4, held
                   pairs on every partition, head handovers on
                   every partition, a retire burst on one tile of
                   every partition
latency            2x2 quads on 16 tiles (all partitions), 4x4      R11, latency
                   quads, one at a time, then a core reset and a
                   4x4 quad offered before ``quad_ready`` rises
workload           sustained coarse-rate workload (section 5)       R10, R12
limits             fine quads released from the hold queue into     R1, R5, R22,
                   a slot count of 63 on every partition, 100       5.2
                   fine quads on one slot with ROP latency 200
                   (count at 63), a full hold queue with the
                   limit lowered while held, two rounds of long
                   holds over 700 quads each, a retry order
                   pair on every partition at a hold limit of 1
backpressure       random traffic with random ``wr_ready``,         1, 4.3, 5.1,
                   retire gaps, quad gaps and idle noise, one       R24
                   port nearly stalled, then 400 quads with every
                   ROP in ready-after-valid mode, then a retire
                   into a full expander queue on every partition
errors             reserved rate (count saturates at 255), empty    R2, R7, R8, 5.2
                   fine, 2x2 and partly empty 4x4 quads, three
                   fine stray retires and one coarse retire for
                   an entry that owes nothing, then 260 of each
                   so that both fields saturate, then ordered
                   traffic on the stray tile
core_reset         core reset alone with 100 or more quads          R2, R11, 6,
                   outstanding, core-register errors in reset       7.1, 7.2
                   and during the sweep, first quad in the first
                   ready cycle, hold limit copied again, then
                   four-cycle core resets at 20 ``pclk`` phases
                   with the hold limit probed from the first
                   ready cycle, with and without an APB reset
                   after ``quad_ready`` rises
apb_reset          APB reset alone in mid-traffic, an access in     R9, R25, 7.2
                   the first ``pclk`` cycle after release, reset
                   values, core keeps its hold limit, then an
                   APB reset just before a ``CONTROL`` send, and
                   one in test mode
apb                reset values, read and write, ignored address    6, 7.1
                   bits, unmapped addresses, writes to read-only
                   registers, effective hold limit for 21, 0, 17
                   and 7, then a ``QUAD_COUNT`` read against a
                   core reset at 800 points 100 ps apart
random (seed 1)    3,000 random quads in six phases with random     5.1, 5.3
                   ROP latency, back-pressure, gaps, hold limit
                   and ignored bits, over a 12 to 32 tile window
random (seed 2)    as seed 1 over a 6 by 6 tile window with         5.1, 5.2
                   longer latencies, so most quads meet on tiles
=================  ===============================================  ===============

The effective hold limit is measured by a probe used in the limits, apb,
core_reset and apb_reset runs. A fine quad on tile (0, 0) of partition 0 is
given a retire latency of 500 cycles, and twenty 2x2 quads follow it on
that tile. All twenty are to be held, so ``HOLD_COUNT`` must grow by exactly
the effective limit, min(max(value, 1), 16), while the fine quad is open.
The probe reads ``HOLD_COUNT`` 150 cycles after the quads are queued.

In the forward run ``HOLD_COUNT`` must equal the holds that the rules imply:
one for each coarse fragment that follows an open fine fragment on its tile,
one for each fragment that follows a held one on its tile, and none for the
others. The two F C F F C sequences give four each and FC and F then 4x4 give
one each, 20 in all over both distances. The held pairs add two each and the
head handovers three each, 60 in all.

4.1 Added Sequences
-------------------

The sequences below were added to the forward, limits and backpressure runs.
Each checks a rule of the specification at the ports.

=====================  ============  ============================================
Sequence               Run           Rule and check
=====================  ============  ============================================
held pair              forward       A release clears the held state of every
                                     slot whose youngest fragment it releases
                                     (specification, section 4.3). A fine quad
                                     (ROP latency 60 to 80) and two 2x2 quads
                                     on one tile are sent, so both 2x2 quads are
                                     held and released back to back. Empty fine
                                     quads on another tile first move the order
                                     index, so that the second 2x2 quad has
                                     index 511, and in a second round 0. Once
                                     the block is idle, a 2x2 quad on that tile
                                     must not be held, which ``HOLD_COUNT``
                                     shows. The pair runs on one tile of every
                                     partition.
retire burst           forward       Retires on one tile take the forwarded
                                     word and never wait (specification,
                                     sections 4.4 and 4.5). Forty fine quads go
                                     to one tile of each partition with the
                                     retire gate closed, and the gate opens once
                                     every write is taken. While the retires
                                     stream in, one per cycle, no port may show
                                     ``rt_valid`` high with ``rt_ready`` low.
full-slot release      limits        A fine head released into a slot count of
                                     63 waits and is tried again while retires
                                     continue (interface specification, section
                                     5.2). A fine quad, a 2x2 quad held behind
                                     it and 72 fine quads on one slot are sent
                                     with the retire gate closed. The gate frees
                                     the first fine quad alone, so the 2x2 quad
                                     and then the fine quads leave the hold
                                     queue. Exactly 63 fine writes must arrive,
                                     after which the gate opens and every quad
                                     must be released within 5,000 cycles. This
                                     runs on every partition.
ready after valid      backpressure  A valid output does not wait for ready
                                     (interface specification, section 1). The
                                     run fails by the stall watchdog or the idle
                                     limit if a write waits for ``wr_ready``.
sweep                  every run     ``ropN_rt_ready`` is low during the sweep
                                     (section 3.3 above).
retry order            limits        A lookup that leaves for a retry is not
                                     passed by a younger one (specification,
                                     section 4.5). With the hold limit at 1 and
                                     the queue full, a 2x2 quad on a tile with
                                     an open fine quad on slot 0 fails, and a
                                     fine quad on slot 1 of that tile,
                                     accepted in the next cycle, is looked up
                                     right behind it. The coarse write must
                                     come before the younger fine write. This
                                     runs on every partition.
forward after a        forward       Back-to-back fine quads on one tile need
retire                               no bubble, and only a fine retire that is
                                     held off keeps a lookup on the tile being
                                     written out (specification, section 4.4).
                                     A fine quad on tile A retires, and the
                                     ROP leaves A's retire word on
                                     ``ropN_rt_data`` with ``ropN_rt_valid``
                                     low, a value that the interface
                                     specification leaves undefined. Two fine
                                     quads on tile B, sixteen tiles east of A
                                     and so in A's bank, are then accepted in
                                     consecutive cycles with every ROP ready.
                                     Their writes must be one cycle apart. The
                                     run first checks that the port holds A's
                                     fine retire word, and fails if it does
                                     not. This runs on every partition.
head handover          forward       One release for each hold-queue head
                                     (specification, section 4.3). 2x2 quads
                                     are held on tiles U, T and V behind open
                                     fine quads, and the retires on U and T
                                     enter back to back. The retire on T
                                     releases its head in the cycle in which
                                     it becomes the head, while a re-check for
                                     it is in the read stage, and the head on
                                     V must wait for the retire on V. A second
                                     form holds a fine quad behind the 2x2
                                     quad on T. Both run on every partition.
full expander          backpressure  A retire never waits for the expander
                                     (specification, section 4.5). The ROP
                                     holds ``wr_ready`` low while three or
                                     more retires are owed and keeps eight.
                                     Fine quads on six tiles fill the write
                                     port and the expander queue, and the last
                                     waits in the input FIFO. The retire on T1
                                     releases a 2x2 head into the fourth
                                     entry, and the retire on T2 then finds
                                     the queue full. ``rt_ready`` must stay
                                     up and the head on T2 must follow once
                                     writes move. This runs on every
                                     partition.
reset at a send        apb_reset     The core never takes a hold limit with
                                     mixed bits (specification, section 8.2).
                                     With 12 in the core, ``CONTROL`` is
                                     written to 3 and ``presetn`` falls 0.1 ns
                                     before the ``pclk`` edge that starts the
                                     send. The probe must then find 12 or 3,
                                     and the assertion of section 3.4 must
                                     hold. Then, with ``test_mode`` high,
                                     ``presetn`` reaches the APB registers
                                     directly, so a read in the first
                                     ``pclk`` cycle after an APB reset must
                                     end with no wait state.
short core reset       core_reset    ``CONTROL`` reaches the core again after
                                     every core reset, and applies from the
                                     first ``quad_ready`` cycle (interface
                                     specification, sections 6 and 7.1). With
                                     ``CONTROL`` at 8, ``rst_n`` is held low
                                     for exactly four ``clk`` cycles, starting
                                     at 20 phases 0.5 ns apart against
                                     ``pclk``. In the first ready cycle a fine
                                     quad opens tile T and twenty 2x2 quads
                                     follow on T, and ``HOLD_COUNT`` must grow
                                     by 8. A second pass asserts ``presetn``
                                     for four ``pclk`` cycles 4 to 13 cycles
                                     after ``quad_ready`` rises, and the probe
                                     must still find 8 after it.
read at a core reset   apb           A core-register read ends with
                                     ``apb_pslverr`` and ``apb_prdata`` zero,
                                     or with the count sampled before the
                                     reset (interface specification, section
                                     7.1). With ``QUAD_COUNT`` at 5, a read of
                                     it meets a core reset whose assertion is
                                     swept from the ``pclk`` edge that starts
                                     the setup phase to 80 ns after it, in
                                     100 ps steps. Each read must end with an
                                     error and zero or OKAY with 5, and with
                                     an error for every reset before the
                                     third edge after the one that ends the
                                     setup phase (40 ns after the first). The
                                     same sweep runs with a skew in section
                                     4.2.
=====================  ============  ============================================

4.2 Crossing Skew
-----------------

The crossing paths between ``clk`` and ``pclk`` are bounded to one core
period, so one bit of the APB side's synchronizer can see its source up to
1.111 ns later than another. The sign-off bench cannot delay a net inside
the design, so ``make crossing-skew`` builds the testbench inside a wrapper
(``sim/vrs_crossing_skew_tb.sv``) whose flops sample ``core_ready`` or
``read_ack`` late by a set skew and are forced onto the output of
``u_apb_regs.u_core_sync``. Verilator shows a forced value one edge after
the forcing flop changes, so the wrapper keeps the synchronizer's latency
of two ``pclk`` edges. At no skew its read sweep gave 495 errors and 305
counts, against 494 and 306 in the sign-off bench, where reset points that
fall on a ``clk`` edge order differently. The read at a core reset runs at
0, 300, 600, 900 and 1,100 ps on each of the two nets, ten runs, and the
check fails unless every run ends with BENCH PASS. ``make crossing-skew-fault``
runs it at 600 ps on ``core_ready`` against a copy of the RTL with the
crossing as it stood before its change (``tests/cases/crossing_skew``), and
fails unless the check fails there.

5. Sustained Workload
=====================

The workload run first writes 8 to ``CONTROL`` and reads it back. Every ROP
then takes a write in every cycle and retires each fragment 20 to 40 cycles
(uniform) after its last write, and the arbiter offers a quad in every cycle.

The workload is 1,500 4x4-rate quads with full masks (256 samples each) in
raster order over the 256 by 256 window. Quad n covers the 8 by 8 pixels at
x = 8 (n mod 32), y = 8 ((n div 32) mod 32), so the sequence covers the
window once and then 476 more quads of a second pass. Before every quad n
with n mod 4 = 0 and n + 3 < 1,500, one fine quad with a full mask is
inserted, on tile (n div 4) mod 4 of quad n + 3 and at slot (n div 16) mod 4.
That fine quad is still open when the coarse fragment of quad n + 3 on the
same tile is looked up, so the coarse fragment is held until the fine quad
retires. The holds rotate over all four partitions and all four slots. The
workload has 1,875 quads (375 fine), so the order index wraps three times.

Every write of the workload has a full mask. A design that keeps each ROP
port busy in every cycle therefore reaches 16 pixels per cycle, and every
idle port cycle lowers the figure. The run also checks that ``HOLD_COUNT`` is
at least the number of inserted fine quads.

6. Figures
==========

Each figure is printed by one run only, on a line ``FIGURE NAME VALUE``.

===================  ==========  ==============================================
Figure               Run         Measurement
===================  ==========  ==============================================
forward_cycles       forward     cycles between the write transfers of two
                                 fine quads on one tile accepted in
                                 consecutive cycles with every ROP ready. The
                                 largest over the pair on one slot, the pair
                                 on two slots and the four pairs after a
                                 retire is printed. The run fails if a pair
                                 was not accepted in consecutive cycles or if
                                 its writes are more than one cycle apart.
first_write_cycles   latency     largest number of ``clk`` cycles from the
                                 cycle with ``quad_valid`` and ``quad_ready``
                                 high to the cycle of the quad's first write
                                 transfer on any port, over every quad of the
                                 run, including the quad accepted in the first
                                 ready cycle after a core reset
px_per_cycle         workload    covered pixels (pixels with a nonzero sample
                                 nibble) of all write transfers on the four
                                 ports, counted from the cycle in which the
                                 200th quad of the run is accepted up to, not
                                 including, the cycle in which the 1,200th is
                                 accepted, divided by the number of cycles in
                                 that window. Quads are counted in acceptance
                                 order, fine ones included.
===================  ==========  ==============================================

The workload run does not fail for a figure below 16.0. The sign-off compares
the figure with the specification's limit.

7. Results
==========

The table below gives the result of each run on the RTL in ``rtl/`` as built
by Verilator 5.046 with ``+period_ns=1.111``, from the sign-off bench check
of run ``build/bench_m2``. Times are wall-clock seconds for the run alone,
without the build, each run repeated from its command file on a machine
loaded by a detailed route. The twelve runs take 12.2 s together (7.5 s in
the earlier run ``build/review/sr_top``, before the short core reset and the
read at a core reset). The forward row comes from the later sign-off bench
check of ``make test`` (``build/checks/test_vrs_resolver``), on the bench
with the forward pairs after a retire. Its twelve runs took 20.3 s together,
beside the partition's function checks.

=================  ========  ======  ========================================
Run                Result    Time    Figure or remark
=================  ========  ======  ========================================
smoke              pass      0.04
forward            pass      0.89    forward_cycles 1 over six pairs,
                                     ``HOLD_COUNT`` 60
latency            pass      0.06    first_write_cycles 7
workload           pass      0.22    px_per_cycle 16.000
limits             pass      0.28    511 quads outstanding at most
backpressure       pass      1.47
errors             pass      0.08
core_reset         pass      1.50    short core reset: limit 8 from the
                                     first ready cycle at 20 of 20 phases,
                                     and after the APB reset at 20 of 20
apb_reset          pass      0.19    hold limit 3 after the APB reset at a
                                     send
apb                pass      7.53    read at a core reset: 494 reads with
                                     ``apb_pslverr``, 306 with the count, 0
                                     wrong
random (seed 1)    pass      0.27
random (seed 2)    pass      0.28
=================  ========  ======  ========================================

Two faults were found in earlier versions of the RTL and fixed there before
the results above. An APB access whose setup phase fell in the first
``pclk`` cycle after ``presetn`` was released got no ``apb_pready`` at all,
which the apb_reset run reported as a transfer abandoned after 200 cycles.
Accesses at
offsets with nonzero ``apb_paddr[1:0]`` (0x03, 0x05, 0x06) ended with
``apb_pslverr``, which the apb run reported.

7.1 Mutants
-----------

The sign-off mutant check was run at both levels with the design, bench,
coverage and mutants groups, by ``make test`` in the CI run of commit
29fc30e (``build/checks/test_vrs_partition`` and
``build/checks/test_vrs_resolver``). The partition's mutants sit in ``u_part0``, which
the top-level bench drives as one of its four partitions. The table below
gives the counts and the coverage of the same runs. The change to
``vrs_resolver.sv`` moved part of the top's draw, so its mutants 30 and 93
are not those of the earlier run ``build/tb2/top``. ``make test`` on the
bench with the forward pairs after a retire (``build/checks/test_*``) gave
the same counts, survivors and coverage.

==========  ==========  ========  ========  ==========  =========  ========
Level       Draw        Caught    Bar       Survivors   Lines      Branches
==========  ==========  ========  ========  ==========  =========  ========
partition   all         28 of 30  26 of 30  11, 28      100.0%     100.0%
partition   control     18 of 20  14 of 20  90, 103
top         all         29 of 30  26 of 30  7           98.2%      97.9%
top         control     20 of 20  14 of 20  none
==========  ==========  ========  ========  ==========  =========  ========

The sequences of section 4.1 catch the following mutants, which survived the
bench before they were added. Top 93 is of the later draw. The last row
is a mutant of the scoreboard, seen at the top's ports.

=========  =====  ==============================================  ============
Level      No.    Change                                          Caught by
=========  =====  ==============================================  ============
partition  1      tag bit 8 stuck at 0 in the release's tag        forward
                  compare
partition  25     sweep counted as done from the first cycle      smoke
partition  26     order bit 2 of the hold queue's second entry    forward
                  stuck at 0
top        8      skid buffer free only with ``wr_ready``         backpressure
top        100    retire on the tile being written back not       forward
                  forwarded
top        109    fine head in a full slot not tried again        limits
top        93     ``test_mode`` ignored for the APB registers'    apb_reset
                  reset                                           (test mode)
partition  none   stall of a held-off fine retire raised with no  forward
                  retire waiting (not of the draw, section 7.2)
=========  =====  ==============================================  ============

The remaining survivors change nothing that the specification defines at the
ports, so they are listed here as weaknesses of the bench and not tested
further.

- Partition 11 and 28 (``vrs_hold_queue.sv`` lines 110 and 103) leave
  hold-queue entries 1 and 10 unreset. A lookup in the decision stage writes
  the entry at the write pointer in every cycle, and a push always comes
  from such a lookup, so no entry is pushed without being written after the
  reset. A stale entry reaches the head fields only when the queue empties,
  and the scoreboard ignores those fields while ``head_valid`` is low. The
  mutants survive because no output depends on an entry's reset value.
- Partition 103 (``vrs_expander.sv`` line 129) leaves expander entry 1
  unreset, and partition 90 (``vrs_scoreboard.sv`` line 488) writes the
  expander entry at the write pointer in every cycle instead of only with an
  operation that can push. An entry is still written in the cycle of its
  push in both cases. Both survive because the only difference is
  ``ropN_wr_data`` while ``ropN_wr_valid`` is low, which the interface
  specification leaves undefined.
- Top 30 of the earlier draw (``vrs_retire_port.sv`` line 81), which is not
  drawn now, leaves retire-buffer entry 2 of partition 1 unreset. The entry
  at the write pointer takes the port data in every cycle while ``rt_ready``
  is high, and a retire is pushed only in such a cycle, so the scoreboard
  never takes the stale value and no output depends on it.
- Top 7 (``vrs_apb_regs.sv`` line 174) can set ``apb_pslverr`` while no
  access is completing. The value at the completing cycle is unchanged.
  The mutant survives because ``apb_pslverr`` is defined only with
  ``apb_pready`` high (interface specification, section 2).

7.2 Sequences Seen to Fail
--------------------------

The four sequences of R22 to R25 (section 4.1) pass on the RTL as it stood
before them for R22 to R24. Each was run once against a copy of that RTL
with its fault put back, built under ``build/review/``, and failed as listed
below. The copy also printed the internal event of each case, which showed
that the sequences reach it on every partition: one head operation cancelled
by a retire release in each head handover, a lookup cancelled behind the
failed lookup in each retry order pair, and one release deferred with four
expander entries in each full expander sequence.

=============  =============================  ==================================
Sequence       Fault in the copy              Result
=============  =============================  ==================================
retry order    the lookup behind a failed     limits fails, and the pair alone
               one is not cancelled           fails with a 2x2 write before the
                                              retire of the older fine quad
head handover  a head operation is not        forward fails first in this
               cancelled when its head is     sequence, with the 2x2 quad on V
               released                       written before the retire on V
full expander  a fine retire waits while the  backpressure fails in this
               expander queue is full and     sequence, with ``rop0_rt_ready``
               the head is on its tile        low for more than 8 cycles
reset at a     the APB registers take the     apb_reset fails by the assertion
send           asynchronously asserted        at the drop 0.1 ns before the
               reset, as before R25           ``pclk`` edge
=============  =============================  ==================================

The two sequences of the crossing were run against a copy of the RTL with
the crossing as it stood before its change, in which the core's
out-of-reset flag was a pulse of 6 to 8 ``clk`` cycles and the read's error
was decided in the cycle in which the acknowledge fell. The short core
reset failed there, with 16 fragments held instead of 8 at 7 of 20 phases
(0.0 to 3.0 ns after a ``pclk`` edge) and at 6 of 20 with the APB reset,
after which the core still held 16. The read at a core reset passed there
with no skew, 0 of 800 wrong. With the skew of section 4.2 (``make
crossing-skew`` on that copy, ``build/checks/frozen_copy``) it failed as
below, every wrong read ending OKAY with ``apb_prdata`` zero.

==========  =======================  =====================
Skew        ``core_ready`` late      ``read_ack`` late
==========  =======================  =====================
0 ps        0 of 800                 0 of 800
300 ps      8 of 800                 0 of 800
600 ps      11 of 800                0 of 800
900 ps      18 of 800                0 of 800
1,100 ps    23 of 800                0 of 800
==========  =======================  =====================

``make bench-faults`` builds the top's bench against a copy of the RTL and
the bench with one patch of ``tests/cases/bench`` applied, runs the forward
run, and fails unless that run fails with the expected message. The copy
with no patch passes the same run. Its two bad inputs gave the results
below, in ``build/checks/bench_faults``.

=====================  ============================  ==========================
Patch                  Fault in the copy             Result
=====================  ============================  ==========================
stall_without_retire   the stall of a fine retire    forward fails, with the
                       held off by the write-back    writes of the pair on two
                       is raised by the retire       slots (quads 2 and 3) and
                       port's entry while no         of all four pairs after a
                       retire is waiting             retire 2 cycles apart
retire_word_cleared    the ROP model clears its      forward fails, with
                       retire word once the retire   ``ropN_rt_data`` not
                       is taken                      holding the fine retire
                                                     on tile A
=====================  ============================  ==========================

The first is a mutant of ``vrs_scoreboard.sv`` (line 191, ``rt_valid &
rt_fine & rt_block`` read as ``rt_valid & rt_fine | rt_block``) that is not
of the sign-off draw. Before the forward run checked the pairs' writes, it
passed every run: the forward run printed ``forward_cycles`` 2 and ended
with BENCH PASS, and only the sign-off's comparison of that figure with its
limit would have shown it. The forward pair on two slots reached it by
chance, since after a reset the retire port's entries hold a zero word,
which reads as a fine retire on tile 0 of bank 0, the bank of that pair's
tile in partition 3. The pairs after a retire reach it on every partition
by design.

8. Not Checked
==============

The bench leaves the following unchecked.

- ``ropN_rt_data`` while ``ropN_rt_valid`` is low, beyond the one value
  that the ROP model leaves there: its last retire word, or a zero word
  before the first retire. The quad port gets random data while idle in
  the runs with idle noise.
- Output data while its valid is low (``rel_export``, ``rel_tag``,
  ``ropN_wr_data``), ``apb_prdata`` with ``apb_pslverr`` high,
  ``apb_pslverr`` with ``apb_pready`` low, and ``scan_out``. The scan inputs are held low.
- Commit order inside the ROP, which the ports do not show.
- The partition ports of section 8, which are internal.
- ``HOLD_COUNT`` in traffic whose holds depend on timing (random,
  backpressure, limits), where only the probe values are compared.
- Core counters while traffic is running. They are read at idle points only.
- The delay of ``STATUS`` after ``quad_ready`` rises. The bench allows four
  ``pclk`` cycles for the synchronizer.
- The time at which a ``CONTROL`` write reaches the core. The bench waits at
  least 100 ``clk`` cycles after a write before relying on the new limit.
- The APB reset of the short core reset at other times than 4 to 13
  ``clk`` cycles after ``quad_ready`` rises. The 20 phases drift by about
  1 ps for each ``pclk`` cycle against ``clk``, so they are not exactly
  evenly spaced, and each start lies at least 0.15 ``clk`` periods from a
  ``clk`` edge.
- An acknowledge left high by an APB reset at the start of the next
  core-register access (``CORE_OPEN`` in ``vrs_apb_regs.sv``), which no run
  reaches. Five of the six branches that the top's runs leave uncovered
  lie on that path, and the sixth is the state machine's default.
- The crossing skew wrapper names the synchronizer's instance and the order
  of its bits, so a change to either breaks the build of the check rather
  than its result.
- Acceptance rate, except for the consecutive acceptances of the forward run
  and the workload figure.
- The order index after a core reset is taken to restart at zero, because
  the reset empties the completion table. The specification does not state
  it in so many words.
- The gate-level and four-state behaviour, which other checks cover.
- A change of the APB registers' reset in the high phase of ``pclk``, which
  the assertion of section 3.4 takes for a change at the edge.
- The assertion of the core reset. The core keeps the asynchronously
  asserted reset (specification, section 8.2), so no check holds it to the
  ``clk`` edges.
- Test mode beyond the APB reset bypass. Every other run holds
  ``test_mode`` low.
- The partitions' load in the top's IR drop analysis (review row R26). The
  top's sign-off run must show each partition loaded with its own run's
  power at SS (21.2 mW in run P9) in its ``ir`` item. The top is not routed
  yet, so this has not run.
