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

The picture shows the routed top of run T20, its cells without wires or
fill: the top region with the completion table's two SRAMs at its east
side, the four partitions, and the relay station filling the middle
channel. The partition's own picture is `runs/vrs_partition_final.png`.

## Targets

The table below holds each target against its measured figure, with the
run and the commit of the flow that made it. Timing figures are the
sign-off command's, with extracted parasitics, 5% OCV and 10% on the
typical-only SRAM views. The partition's figures come from run P10 (flow
of cea8096), which the clean run R3 and the builds of T19 and T20 rebuilt
with the same figures. The top's come from run T20 (RTL of cb5e4c2, flow
of fb157bf), on its routed database after the threshold-voltage swaps,
where it measured them. Rows that name T19 or T17 were not measured
again since. T20 is not signed off. It passes both clock limits and
misses hold at FF by 5.70 ps on 5 scan inputs, and the slew limit on 54
pins (up to 390.8 ps against 320 ps).

| Target | Required | Measured | Run, flow commit |
| --- | --- | --- | --- |
| Core clock at SS, 33 ps uncertainty | 900 MHz, WNS >= 0 | partition +12.2 ps; top +12.4 ps | P10 cea8096; T20 fb157bf |
| Hold at FF, 8 ps uncertainty | >= 0 | partition +4.4 ps; top -5.70 ps on 5 scan inputs of `u_table` (miss; T19 +0.038 ps) | P10; T20 |
| Port registers from the mean clock arrival | at most 55.6 ps (5%) | top 45.0 ps at FF, 43.1 ps at SS (T19 69.7 ps) | T20 |
| Clock slew at TT | at most 60 ps | partition 57.3 ps; top 39.2 ps (T19 80.7 ps, T18 63.2 ps) | P10; T20 |
| Slew at SS | at most 320 ps | top: 54 pins over, up to 390.8 ps, on relay station nets across partition 1 (miss; T19 none) | T20 |
| Cross-level clock skew (own check) | at most 30 ps | up to +56.4 and -42.6 ps at FF (miss; T19 57.1 ps, T18 34.3 ps) | T20 on P10 |
| Flat timing (own check) | setup and hold >= 0 | setup +12.44 ps at SS; hold -5.70 ps at FF (miss, as the sign-off command) | T20 on P10 |
| APB clock | 100 MHz, asynchronous | crossings bounded to 1,111 ps | constraints |
| Modes | functional and scan shift | both timed at SS, TT and FF | P10; T19 |
| Scan chains | at most 600 flops, one domain | partition 8, longest 372; top 10 of clk (longest 441) and 1 of pclk (59) | P10; T17 |
| Partition utilization | 54% +- 3 | 56.0% routed | P10 |
| Keep-outs | specification, section 9.6 | both levels, placed and routed | P10; T19 |
| Channels | at most 10 um | 9.98, 9.94, 9.94 um | T19 (the floorplan is unchanged in T20) |
| Layers | partition M1-M5, top M1-M7, power M8-M9 | partition routed on M2-M5; top on M2-M7 with its grid on M8-M9 | P10; T17 |
| Static IR drop at SS | 0.4% partition, 1.6% top | partition 0.19%; top 1.03% on VDD and 1.09% on VSS, with each partition at its own 20.75 mW | P10; T20 |
| 256x64 SRAM | none in any view | none in the built views (T20) and the hand-off views (T19) | `make check-no-256x64` on T20, `make handoff` on T19 |
| One-cycle forward | 1 cycle | 1 | bench, forward |
| First write of a coarse quad | at most 11 cycles | 7 | bench, latency |
| Sustained rate at a hold limit of 8 | 16 pixels per cycle | 16.000 | bench, workload |
| Synthesized size | at most 1.5 times the cells setting: 25,500 and 36,000 | partition 8,566; top 20,298 | P10; T19 and T20 |
| Die area | partition at most 8,845 um2, top at most 50,000 um2 | 8,844.6 um2 and 50,000 um2 | fixed at RTL freeze |

The placed sizes, 9,366 cells in the partition (P10) and 24,395 in the top
(T20), are given against the plan in the specification, section 2.

## Status

The RTL is frozen at commit 2972d8c, and the top's RTL changed once since,
at cb5e4c2 (section RTL Freeze). The partition is signed off: run P10
gives SIGNOFF PASS on every check of the sign-off command, and so does its
rebuild under T20 (29 checks passed, with P10's recorded figures). The top
is not signed off. T20 is the top laid out from cb5e4c2's RTL with a new
clock tree stage. The relay station's ungated registers have a root of
their own, every leaf stands next to its registers, and the branch balance
aims at the latest partition. T20 passes both clock limits (clock slew at
TT 39.2 ps, port registers within 45.0 ps), which T19 and T18 missed. On
its routed database after the threshold-voltage swaps, the sign-off
command passes 27 checks and fails hold at FF (-5.70 ps on 5 scan inputs)
and the slew limit (54 pins, up to 390.8 ps, on relay station nets across
partition 1). The clocks check failed there only on T19's rows, which
`signoff/pending` no longer holds. A new repair stage on the routed
database, `flow/vrs_resolver/eco_route.tcl` (part of `make top-eco`), is
meant for those two misses. Its first run on T20 routed clean and mended
hold (+3.39 ps) but lost setup (-76.36 ps), because its slew repair took
delay cells for buffers. The stage is fixed and now rejects a result that
is worse than its input. The fixed stage has not been routed yet. The cross-level skew own check misses (+56.4 / -42.6 ps at
FF against 30 ps, the same as T19). `runs/closure.rst`, section 14,
gives T20 and its causes, and section 15 the next steps.

| Item | State |
| --- | --- |
| Specification, interface, design review, integration notes | written (`doc/`) |
| Protocol models | both run clean under `make model` (5.6 million and 3.5 million states) |
| RTL of both levels | frozen at 2972d8c; top changed at cb5e4c2 for the APB crossing; lint clean |
| Testbench | 12 of 12 runs pass at both levels; `make crossing-skew` 10 of 10 runs, and its bad input caught |
| Coverage | partition 100% of lines and branches; top 98.2% of lines and 97.9% of branches |
| Mutants | partition 28 of 30 and 18 of 20 caught; top 29 of 30 and 20 of 20; both pass |
| Partition | routed, GDS, SIGNOFF PASS (P10, rebuilt under T20) |
| Top | T20 routed, GDS; sign-off passes clocks, DRC, LVS and IR and fails hold (-5.70 ps) and slew (54 pins) |
| Own checks on T20 | target script on the routed top, 256x64 search (99 views), scan shift (43 chains) and four-state pass; flat timing passes setup and fails hold and cross-level skew; pin orders, the bad inputs and the placed-database targets were not run on T20 |
| Own checks on T19 | targets at placement and routing, 256x64 search, scan shift, four-state, pin orders and their bad inputs pass |
| Hand-off views of T19 | `make handoff`: HANDOFF PASS, 61 checks passed (not run on T20) |
| CI (`.ci/run`) | 8 passed, 0 failed on a clean clone of cffb79b at NUM_CORES=8, in about 27 minutes beside other checks (f70b4c6: the same at NUM_CORES=4, about 18 minutes beside the route ECO's detailed routing); the later commits change the README only |

## Release 1.0

Release 1.0 is not made: the top is not signed off. A release needs one
clean `make signoff NUM_CORES=8` (a fresh clone, an empty build folder, an
empty HOME) that ends in SIGNOFF PASS at both levels with every own check
passing, then `signoff run --release` at both levels. Three such runs
were started (`runs/release.rst`):

| Run | Commit | State |
| --- | --- | --- |
| R1 | 286f1b9 | flow complete (partition 37 minutes, top 2 hours 17 minutes); partition SIGNOFF PASS; stopped by a restart of the build machine during the top's sign-off, which took its build folder |
| R2 | 0e05767 | stopped in the partition's detailed routing, to leave the cores to R3 |
| R3 | 499990e | flow of both levels complete in 5 hours (partition as P10, top T18); partition under `signoff run --release`: SIGNOFF PASS (29 passed); top: fails the clocks check (clock slew at TT, 63.2 ps on 8 pins); its `make signoff` steps after the flow were still running when this was written |

T19 and T20 are no release runs. Both levels were built by `make
partition` and `make top` from an empty build folder, and the sign-off
command and the own checks were run on them by hand: T19 from the
sources of f1ea02b, T20 from those of fb157bf.

Open, each with its figure and cause in `signoff/pending`:

- Top, hold at FF: -5.70 ps on 5 scan inputs of `u_table` (T20).
- Top, slew at SS: 54 pins over 320 ps, up to 390.8 ps, mostly on relay
  station nets across partition 1 (T20).
- Own check, cross-level skew: up to +56.4 and -42.6 ps against 30 ps at
  FF (T20 on P10).

The hand-off views (`make handoff`) and the pin-order files are built by
make from the final databases. On T19 `make handoff` gives HANDOFF PASS
(61 checks) and the pin-order files match `doc/pins`; no release run has
recorded them yet.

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
| `make crossing-skew`, `make crossing-skew-fault` | The testbench's read at a core reset with `core_ready` or `read_ack` late at the APB side's synchronizer by up to 1.1 ns (`doc/verification.rst`, section 4.2), and the same check failing on the crossing as it stood before cb5e4c2. |
| `make flow` | Both levels from the RTL to GDS: synthesis, scan, floorplan, power grid, placement, clock tree, routing, the top's ECO, fill, GDS and the partition's views. |
| `make signoff` | `make flow`, then the sign-off command on both levels, `make handoff` and the project's own checks (`own-checks`): target script on the placed and routed databases, 256x64 search, scan shift, four-state, flat timing, pin orders, and the bad inputs of each. It takes hours and runs outside CI. |
| `make scan-shift`, `make four-state`, `make flat-timing`, `make own-faults` | The project's own checks on the sign-off command's final netlists and parasitics. |
| `make handoff` | The hand-off views of both levels in `build/handoff` (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of each mode), each read back, with the 256x64 search and bad inputs; part of `make signoff`. |
| `make pin-orders`, `make pin-orders-check` | The pin-order files in `doc/pins` from the routed top, and their comparison with the committed files (part of `make signoff`). |
| `make top-eco` | The ECO of the routed top, part of `make flow`. It runs the flow's own extraction (OpenRCX) and decides threshold-voltage swaps on it at SS, TT and FF, which change no wire. Then `eco_route.tcl` gives SLVT drivers to nets over the slew limit, repairs what is left and the hold misses, legalizes only the changed cells and routes only the changed nets. The final stage fills and streams the result. |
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
| `runs/` | The runs table, the records of runs that decided something (`closure.rst` for P10 and T16 to T20, `crossing.rst` for the APB crossing change), the sign-off figures (`signoff.csv`) and the layout pictures. |
