<!-- ===========================================================================
     README.md
     VRS resolver block, status and use
     =========================================================================== -->

# VRS Resolver

The VRS resolver is the coarse-shading-rate resolver of a desktop GPU render
backend. It sits between the raster-order quad arbiter and the color ROP,
accepts one quad per cycle, orders coarse and fine fragments on every pixel
with an SRAM scoreboard in each of four tile-interleaved partitions, expands
coarse fragments into fine-quad writes on four ROP ports and releases every
quad in acceptance order. It is built on ASAP7 at 900 MHz in two levels:
`vrs_partition`, hardened once and placed four times, and the top
`vrs_resolver`. The scoreboard uses eight `fakeram7_128x64` banks per
partition, because the memory release withdraws the 256x64 SRAM.

![Top after routing](runs/vrs_resolver_final.png)

The picture shows the routed top of run T21, its cells without wires or
fill: the top region with the completion table's two SRAMs at its east
side, the four partitions, and the relay station filling the middle
channel. The partition's own picture is `runs/vrs_partition_final.png`.

## Targets

The table below holds each target against its measured figure, with the
run and the commit of the flow that made it. Timing figures are the
sign-off command's, with extracted parasitics, 5% OCV and 10% on the
typical-only SRAM views. The partition's figures come from run P10 (flow
of cea8096). The clean run R3 and the builds of T19 to T23 rebuilt it with
the same figures. The top's figures come from run T21 (RTL of cb5e4c2,
flow of efcb267), on its final database after the route ECO stage, the
last finished layout of the top. Rows that name T19 or T17 were not
measured again since. T21 gives SIGNOFF PASS at both levels and misses
the project's own cross-level skew check.

| Target | Required | Measured | Run, flow commit |
| --- | --- | --- | --- |
| Core clock at SS, 33 ps uncertainty | 900 MHz, WNS >= 0 | partition +12.2 ps; top +17.3 ps | P10 cea8096; T21 efcb267 |
| Hold at FF, 8 ps uncertainty | >= 0 | partition +4.4 ps; top +3.5 ps (T20 -5.70 ps) | P10; T21 |
| Port registers from the mean clock arrival | at most 55.6 ps (5%) | top 34.0 ps at SS, 30.4 ps at FF (T20 45.0 ps) | T21 |
| Clock slew at TT | at most 60 ps | partition 57.3 ps; top 42.6 ps | P10; T21 |
| Slew at SS | at most 320 ps | top: none over, worst 306.9 ps (T20: 54 pins over, up to 390.8 ps) | T21 |
| Cross-level clock skew (own check) | at most 30 ps | up to -60.4 ps at SS and +39.4 ps at FF (miss; T20 +56.4 / -42.6 ps at FF, T18 34.3 ps) | T21 on P10 |
| Flat timing (own check) | setup and hold >= 0 | setup +11.44 ps at SS; hold +3.46 ps at FF | T21 on P10 |
| APB clock | 100 MHz, asynchronous | crossings bounded to 1,111 ps | constraints |
| Modes | functional and scan shift | both timed at SS, TT and FF | P10; T21 |
| Scan chains | at most 600 flops, one domain | partition 8, longest 372; top 11 (10 of clk, 1 of pclk), longest 441 | P10; T21 |
| Partition utilization | 54% +- 3 | 56.0% routed | P10 |
| Keep-outs | specification, section 9.6 | both levels, placed and routed | P10; T21 |
| Channels | at most 10 um | 9.98, 9.94, 9.94 um | T21 |
| Layers | partition M1-M5, top M1-M7, power M8-M9 | partition routed on M2-M5; top up to M7 with its grid on M8-M9 | P10; T21 |
| Static IR drop at SS | 0.4% partition, 1.6% top | partition 0.19%; top 1.03% on VDD and 1.09% on VSS, with each partition at its own 20.75 mW | P10; T21 |
| 256x64 SRAM | none in any view | none in the built views (100) and the hand-off views (12) | `make check-no-256x64` and `make handoff` on T21 |
| One-cycle forward | 1 cycle | 1 | bench, forward |
| First write of a coarse quad | at most 11 cycles | 7 | bench, latency |
| Sustained rate at a hold limit of 8 | 16 pixels per cycle | 16.000 | bench, workload |
| Synthesized size | at most 1.5 times the cells setting: 25,500 and 36,000 | partition 8,566; top 20,298 | P10; T21 |
| Die area | partition at most 8,845 um2, top at most 50,000 um2 | 8,844.6 um2 and 50,000 um2 | fixed at RTL freeze |

The placed sizes, 9,366 cells in the partition (P10) and 24,534 in the top
(T21), are given against the plan in the specification, section 2.

## Status

The design is not signed off. It is signed off when one `make signoff`
run from a clean checkout gives SIGNOFF PASS at every level and the
project's own scripts pass. No such run has been made, and the project's
own cross-level skew check fails on the last finished layout.

The last finished layout of the top is T21 (RTL of cb5e4c2, flow of
efcb267). It was built by hand by `make partition` and `make top`, and
the sign-off command gives SIGNOFF PASS on both levels with 29 checks
passed. Its cross-level skew check reads -60.42 ps at SS and +39.39 ps
at FF, against 30 ps (T18: 34.31 ps).

The flow of the current commit has not yet produced a finished layout.
T22 (flow of 808ab4e and ad05782) stopped in the route ECO stage. T23
(flow of e40a529 and 24358a7) routed with no violation, and its route
ECO stage had not ended when work stopped, so it has no final database
and no sign-off run. On its routed database before that stage, the
sign-off command's extraction and the flat session read the cross-level
skew check at up to +58.11 / -55.75 ps at SS and +39.00 / -36.64 ps at
FF, no better than T21. Its partitions 0 and 1 arrive about 30 ps after
2 and 3 once routed, because the west root repeater also drives the
top's own branches. `runs/closure.rst` gives T21 in section 16, T22 and
T23 in sections 18 and 19, and the next steps in section 20.

| Item | State |
| --- | --- |
| Specification, interface, design review, integration notes | written (`doc/`) |
| Protocol models | both run clean under `make model` (5.6 million and 3.5 million states) |
| RTL of both levels | frozen at 2972d8c; top changed at cb5e4c2 for the APB crossing; lint clean |
| Testbench | 12 of 12 runs pass at both levels; `make crossing-skew` 10 of 10 runs, and its bad input caught; `make bench-faults` sees the forward run fail on both its bad inputs |
| Coverage | partition 100% of lines and branches; top 98.2% of lines and 97.9% of branches |
| Mutants | partition 28 of 30 and 18 of 20 caught; top 29 of 30 and 20 of 20; both pass |
| Partition | routed, GDS, SIGNOFF PASS (P10, rebuilt under T23 with the same figures: setup +12.2 ps, hold +4.4 ps, 29 checks passed) |
| Top | T21 routed, GDS, SIGNOFF PASS (29 checks); cross-level skew check fails. T23 routed, route ECO stage not ended, no sign-off run |
| Own checks on T21 | target script on the placed and routed databases of both levels, 256x64 search (100 views), scan shift (8 and 43 chains), four-state, pin orders and the bad input of every check pass; flat timing passes setup and hold and fails the cross-level skew |
| Hand-off views of T21 | `make handoff`: HANDOFF PASS, 61 checks passed |
| CI (`.ci/run`) | 9 passed, 0 failed on a clean clone of 4350069 (NUM_CORES=3, beside a layout run, about 40 minutes) |

## Release 1.0

Release 1.0 is not made. A release needs one clean `make signoff
NUM_CORES=8` (a fresh clone, an empty build folder, an empty HOME) that
ends in SIGNOFF PASS at both levels with every own check passing, then
`signoff run --release` at both levels. The cross-level skew check still
fails, so no release run was started on T21's commit. Three such runs
were started before (`runs/release.rst`):

| Run | Commit | State |
| --- | --- | --- |
| R1 | 286f1b9 | flow complete (partition 37 minutes, top 2 hours 17 minutes); partition SIGNOFF PASS; stopped by a restart of the build machine during the top's sign-off, which took its build folder |
| R2 | 0e05767 | stopped in the partition's detailed routing, to leave the cores to R3 |
| R3 | 499990e | flow of both levels complete in 5 hours (partition as P10, top T18); partition under `signoff run --release`: SIGNOFF PASS (29 passed); top: fails the clocks check (clock slew at TT, 63.2 ps on 8 pins); its `make signoff` steps after the flow were still running when this was written |

T19 to T23 are no release runs. Both levels were built by `make
partition` and `make top` from an empty build folder. The sign-off
command and the own checks were then run on them by hand: T19 from the
sources of f1ea02b, T20 from those of fb157bf and T21 from those of
efcb267. T21's partition ran at 8 threads and its top at 12. A release
run at `NUM_CORES=8` routes the top at 8 threads, and the router's result
depends on the thread count, so it would give other figures than T21.

Open, with its figure and cause in `signoff/pending`:

- Own check, cross-level skew: up to -60.4 ps at SS and +39.4 ps at FF,
  against 30 ps (T21 on P10, the last finished layout); up to +58.1 ps at
  SS on T23's routed database.

## RTL Freeze

The RTL of both levels is frozen at commit 2972d8c, and the top's RTL has
changed once since, at cb5e4c2: the crossing between the core registers
and the APB registers, for two faults that the testbench's short core
reset and its skewed read at a core reset show (`runs/crossing.rst`). The
partition's RTL and netlist are unchanged. The last changes before
the freeze came from a second review of the plan (review rows R22 to R25:
the APB registers now take their reset through a two-flop synchronizer)
and from placement run T6 (`apb_pready` comes from its register alone).
From the freeze on, an RTL change needs a reason from a report, a review or
a failing test, named in its commit. The outline is fixed at the freeze:
the strip is 500 x 100 um and each partition 92.016 x 96.12 um
(specification, section 9.1). Coverage has joined the function runs in CI.

## Use

The tools the project needs are installed on the build machine: the
project's sign-off command `signoff` (version 1.6d), OpenROAD-flow-scripts
with OpenROAD and Yosys (with `read_slang`), OpenSTA (`sta`), Verilator,
Icarus Verilog, KLayout, and Rumur (Debian package `rumur`) for the
protocol models.

| Command | What it does |
| --- | --- |
| `make test` | The test command: `signoff run --only lock,design,bench,coverage,mutants` at both levels. CI runs it from `.ci/run`, followed by the steps below. |
| `make ci-place` | Setup, partition synthesis, floorplan and global placement, failing on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply. |
| `make early` | `signoff run --early` on both levels. |
| `make check-targets`, `make check-no-256x64`, `make check-faults` | The project's floorplan and scan target check, the 256x64 search, and each of them failing once on its bad input in `tests/cases/`. |
| `make bench-faults` | The forward run against a copy of the RTL or the bench with one patch of `tests/cases/bench` applied, failing unless the run fails on each: a fine retire's stall raised with no retire waiting, and a ROP model that clears its retire word (`doc/verification.rst`, section 7.2). |
| `make crossing-skew`, `make crossing-skew-fault` | The testbench's read at a core reset with `core_ready` or `read_ack` late at the APB side's synchronizer by up to 1.1 ns (`doc/verification.rst`, section 4.2), and the same check failing on the crossing as it stood before cb5e4c2. |
| `make flow` | Both levels from the RTL to GDS: synthesis, scan, floorplan, power grid, placement, clock tree, routing, the top's ECO, fill, GDS and the partition's views. |
| `make signoff` | `make flow`, then the sign-off command on both levels, `make handoff` and the project's own checks (`own-checks`): target script on the placed and routed databases, 256x64 search, scan shift, four-state, flat timing, pin orders, and the bad inputs of each. It takes hours and runs outside CI. |
| `make scan-shift`, `make four-state`, `make flat-timing`, `make own-faults` | The project's own checks on the sign-off command's final netlists and parasitics. |
| `make handoff` | The hand-off views of both levels in `build/handoff` (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of each mode), each read back, with the 256x64 search and bad inputs; part of `make signoff`. |
| `make pin-orders`, `make pin-orders-check` | The pin-order files in `doc/pins` from the routed top, and their comparison with the committed files (part of `make signoff`). |
| `make top-eco` | The ECO of the routed top, part of `make flow`. It runs the flow's own extraction (OpenRCX) and decides threshold-voltage swaps on it at SS, TT and FF, which change no wire. Then `eco_route.tcl` gives SLVT drivers to nets over the slew limit, repairs what is left and the hold misses, legalizes only the changed cells and routes only the changed nets. Where the swaps leave nothing to repair, or the result is worse than the swapped database, the swapped database goes on. The final stage fills and streams the result. |
| `make model` | The two Murphi models (outside CI, about five minutes). |

Build results go to `build/`, which may be a link to a cache folder. Each
stage is redone when the content of its inputs changes.

## Documents

| Document | Contents |
| --- | --- |
| `doc/specification.rst` | The block's specification: units, pipeline, memories, clocks, resets, floorplan, power and budgets. |
| `doc/interface.rst` | Ports, words, ordering rules, registers and resets. |
| `doc/design_review.rst` | Faults found in the plan, their fixes and the tests that cover them. |
| `doc/models.rst` | The Murphi models and what they found. |
| `doc/verification.rst` | The testbench, its runs and figures. |
| `doc/integration.rst` | Integration notes, as a datasheet: outline, pin orders, port budgets, clocks, resets, scan, power, hand-off views and known weaknesses. |
| `doc/pins/` | Pin-order files for the north, south and west neighbours, generated by `make pin-orders`. |
| `runs/` | The runs table, the records of runs that decided something (`closure.rst` for P10 and T16 to T23, `crossing.rst` for the APB crossing change), the sign-off figures (`signoff.csv`) and the layout pictures. |
