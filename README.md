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

![Top level after placement](runs/vrs_resolver_place.png)

The picture shows the top after placement (run T5): the top region at the
west end, then partitions 0 to 3.

## Status

The layout figures below come from commit f3d4c8e (RTL, constraints and
flow), runs P6 and T5 of `runs/runs.rst`. The function figures come from the
sign-off command's runs on the RTL and bench of commit 685404c, whose RTL
differs from f3d4c8e in comments only. The design is not signed off: it has been carried through
placement, and the clock tree, routing, GDS and the full sign-off run are
still to come.

| Item | State |
| --- | --- |
| Specification, interface, design review, integration notes | written (`doc/`) |
| Protocol models | both run clean under `make model` (5.6 million and 3.5 million states) |
| RTL of both levels | complete at full size, lint clean |
| Testbench | 12 of 12 runs pass at both levels, coverage passes |
| Mutants | top 28 of 30 and 20 of 20 caught; partition 28 of 30 and 18 of 20; both pass |
| Partition placement | WNS +64.8 ps at SS, 54.1% utilization (P6) |
| Top placement | WNS -3.2 ps at SS, within the 55 ps allowed at this stage (T5) |
| Early sign-off (constraints, taps) | passes at both levels |
| Floorplan and scan target script | passes at both placed levels |
| Clock tree | trials on the partition outside `make flow`: C1 stopped in its hold repair; C2 reached global route with no overflow, +9.0 ps setup at SS and +20.1 ps hold at FF |
| Routing, GDS, full sign-off | not run |
| Scan shift simulation, four-state simulation, flat timing | not written |

The open items of the sign-off command stand in `signoff/pending`, each
with its figure or reason.

## Targets

The table below holds each target against its measured figure. Timing
figures are placement estimates with ideal clocks and typical-only SRAM
and partition views.

| Target | Required | Measured | Run |
| --- | --- | --- | --- |
| Core clock at SS, 5% OCV, 33 ps uncertainty | 900 MHz, WNS >= 0 | partition +64.8 ps, top -3.2 ps (placement) | P6, T5 |
| Hold at FF, 8 ps uncertainty | >= 0 | partition -8.5 ps, top -9.6 ps, before the clock tree and its repair | P6, T5 |
| APB clock | 100 MHz, asynchronous | constrained, crossings bounded to 1,111 ps; met at placement | T5 |
| Modes | functional and scan shift | both constrained; early sign-off passes | `make early` |
| Scan chains | at most 600 flops, one domain | partition 8 of 372; top 10 of 441 (clk) and 1 of 59 (pclk) | P6, T5 |
| SLVT share | at most 25% | partition 9.6%, top 6.4% | P6, T5 |
| Partition utilization | 54% | 54.1% | P6 |
| Channels | at most 10 um | 9.98, 9.94, 9.94 um | T5 |
| Layers | partition M1-M5, top M1-M7, power M8-M9 | set in the flow and checked by the target script; nothing routed yet | P6, T5 |
| Static IR drop | 0.4% partition, 1.6% top | not measured | -- |
| 256x64 SRAM | none in any view | none in 84 views | `make check-no-256x64` |
| One-cycle forward | 1 cycle | 1 | bench, forward |
| First write of a coarse quad | at most 11 cycles | 7 | bench, latency |
| Sustained rate at a hold limit of 8 | 16 pixels per cycle | 16.000 | bench, workload |
| Partition size | about 20,000 cells (estimate) | 8,611 placed at a hold depth of 16, the largest accepted | P6 |
| Top size | about 12,000 cells (estimate), ceiling 24,000 | 22,106 placed | T5 |
| Outline | 5:1 strip | 489.06 x 100 um (4.9:1), fixed at RTL freeze | T5 |

The partition is far below its planned size because the plan's unit
estimates were high (the hold queue costs about 232 cells an entry), and no
logic is added to reach a size. The top is above its estimate, mainly in
the completion table and the relay station.

## Use

The tools the project needs are installed on the build machine: the
project's sign-off command `signoff` (version 1.6d), OpenROAD-flow-scripts
with OpenROAD and Yosys (with `read_slang`), Verilator, Icarus Verilog,
KLayout, and Rumur (Debian package `rumur`) for the protocol models.

| Command | What it does |
| --- | --- |
| `make test` | The test command: `signoff run --only lock,design,bench,mutants` at both levels. CI runs it from `.ci/run`, followed by the steps below. |
| `make ci-place` | Setup, partition synthesis, floorplan and global placement, failing on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply. |
| `make early` | `signoff run --early` on both levels. |
| `make check-targets`, `make check-no-256x64`, `make check-faults` | The project's floorplan and scan target check, the 256x64 search, and each of them failing once on its bad input in `tests/cases/`. |
| `make flow` | Both levels from the RTL through placement: setup, synthesis, scan, floorplan, power grid, placement, partition views. |
| `make model` | The two Murphi models (outside CI, about five minutes). |

Build results go to `build/`, which may be a link to a cache folder.

## Documents

| Document | Contents |
| --- | --- |
| `doc/specification.rst` | The block's specification: units, pipeline, memories, clocks, resets, floorplan, power and budgets. |
| `doc/interface.rst` | Ports, words, ordering rules, registers and resets. |
| `doc/design_review.rst` | Faults found in the plan, their fixes and the tests that cover them. |
| `doc/models.rst` | The Murphi models and what they found. |
| `doc/verification.rst` | The testbench, its runs and figures. |
| `doc/integration.rst` | Integration notes: outline, pins, clocks, power feed points, scan. |
| `runs/` | The runs table and the records of runs that decided something. |
