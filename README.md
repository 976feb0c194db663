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

![Partition after routing](runs/vrs_partition_final.png)

The picture shows the routed partition of run P9, with its fill cells left
out: the eight scoreboard banks in two columns at the west and east edges
and the logic between them.

![Top after routing](runs/vrs_resolver_final.png)

The second picture shows the routed top of run T15, its cells without
wires or fill: the top region with the completion table's two SRAMs at its
east side, the four partitions, and the relay station filling the middle
channel. `runs/vrs_resolver_cts.png` shows T12 after its clock tree stage.

## Status

The RTL is frozen at commit 2972d8c (section RTL Freeze below). Both
levels are signed off. The partition: run P9 (flow of commit 8165cf3, RTL
of 2972d8c) gives SIGNOFF PASS on every check of the sign-off command, and
a rebuild from an empty build folder repeated its figures exactly. The
top: run T15 (flow of commit 25e56b0, on P9's partition) gives SIGNOFF
PASS, 29 checks passed, none open; frozen, antenna, rebuilt, faults and
record have nothing to judge.

T15 closed the three checks that T14 had left open:

- IR drop. The sign-off command's analysis loads a hardened block at the
  middle of each of its supply pin shapes, and the partition's abstract
  gave each M5 strap as one shape, so each partition's 33.6 mA went
  through 2.8 um of M5 and one via stack per strap. The abstract now gives
  the straps in 10 um pieces, cut between the top's M8 straps so that the
  grid's vias stay as they were. Drop: 1.03% VDD and 1.22% VSS against the
  top's 1.6% (T14: 3.25% and 3.55%).
- Slews. The global route stage may now size scan flops (T14's slews came
  from SDFHx1 outputs driving 95 um over partition 1) and repairs with a
  40% slew margin. No pin is over the 320 ps limit (worst 310.8 ps).
- Slack. The global route stage's hold repair now covers shift mode's
  reset checks (removal at the core reset synchronizer +125.3 ps, T14
  -16.9 ps), and a new ECO stage swaps threshold voltages on the routed
  top, decided on its own extraction and written in without changing a
  wire: 71 swaps took setup from -63.4 to +23.4 ps at SS and hold from
  -5.4 to +4.2 ps at FF.

On T15's sign-off netlists the project's own checks give: scan shift
through all 43 chains and the four-state run pass, and the target script
passes every target on the placed and routed databases but the keep-out.
Flat timing across the levels passes setup (+16.89 ps at SS) and misses
hold by 2.82 ps at FF on one path inside partition 0, which the
partition's own run passes; the cause is not traced yet. Each of these
checks failed on its bad input in `make own-faults` and `make
check-faults`, run on T15's netlists. These two misses
and the partition's routed utilization stand in `signoff/pending`. The
records are in `runs/routing.rst`, sections 10 to 13.

| Item | State |
| --- | --- |
| Specification, interface, design review, integration notes | written (`doc/`) |
| Protocol models | both run clean under `make model` (5.6 million and 3.5 million states) |
| RTL of both levels | frozen at 2972d8c, lint clean |
| Testbench | 12 of 12 runs pass at both levels |
| Coverage | partition 100% of lines and branches; top 98.0% of lines and 97.8% of branches |
| Mutants | partition 28 of 30 and 18 of 20 caught; top 29 of 30 and 20 of 20; both pass |
| Partition | routed, GDS, SIGNOFF PASS (P9) |
| Top | routed, GDS, SIGNOFF PASS (T15, flow of 25e56b0) |
| Scan shift simulation | partition passes, 8 chains (P9); top passes, 43 chains (T15's sign-off netlist) |
| Four-state simulation | partition passes, 7 control outputs and 37 clock gates known (P9); top passes, 12 control outputs and 196 clock gates known (T15) |
| Flat timing across the levels | T15: setup passes (+16.89 ps at SS); hold misses by 2.82 ps at FF on one path inside partition 0 (listed) |
| Floorplan and scan target script | partition placed database passes; routed database misses utilization (60.0% against 54%); top placed and routed databases (T15) pass every target but keepout (rows run up to the partitions' east and west edges since T11) |
| CI (`.ci/run`) | 7 of 7 steps pass on a clean clone in about 10 minutes (commit aa05422; later commits change documents only) |

The open items of the sign-off command and of the project's own checks
stand in `signoff/pending`, each with its figure or reason.

## Targets

The table below holds each target against its measured figure, with the
run that gave it. Timing figures are the sign-off command's, with
extracted parasitics, 5% OCV and 10% on the typical-only SRAM views.

| Target | Required | Measured | Run |
| --- | --- | --- | --- |
| Core clock at SS, 33 ps uncertainty | 900 MHz, WNS >= 0 | partition +12.4 ps; top +23.4 ps (T14 -3.9 ps) | P9, T15 |
| Hold at FF, 8 ps uncertainty | >= 0 | partition +13.5 ps; top +4.2 ps (T14 -1.7 ps) | P9, T15 |
| APB clock | 100 MHz, asynchronous | crossings bounded to 1,111 ps | constraints |
| Modes | functional and scan shift | both timed at SS, TT and FF | P9, T15 |
| Scan chains | at most 600 flops, one domain | partition 8 of 372; top 10 of 441 (clk) and 1 of 59 (pclk) | P9, T15 |
| SLVT share | at most 25% | partition 7.4%; top 4.0% (routed, after the swaps) | P9, T15 |
| Partition utilization | 54% | 54.4% placed, 60.0% routed (miss) | P9 |
| Channels | at most 10 um | 9.98, 9.94, 9.94 um | T12 |
| Layers | partition M1-M5, top M1-M7, power M8-M9 | partition routed on M2-M5; top routed on M2-M7 with its grid on M8-M9 | P9, T15 |
| Static IR drop at SS | 0.4% partition, 1.6% top | partition 0.29%; top 1.03% VDD and 1.22% VSS (T14 3.25% and 3.55%) | P9, T15 |
| 256x64 SRAM | none in any view | none in 99 built views, both levels' routed netlists and GDS among them | `make check-no-256x64` on T15's build |
| One-cycle forward | 1 cycle | 1 | bench, forward |
| First write of a coarse quad | at most 11 cycles | 7 | bench, latency |
| Sustained rate at a hold limit of 8 | 16 pixels per cycle | 16.000 | bench, workload |
| Partition size | about 20,000 cells (estimate) | 7,906 logic cells, 12,318 placed | P9 |
| Top size | about 12,000 cells (estimate), ceiling 24,000 | 24,628 placed after routing (target script count; sign-off's synthesized count 20,423) | T15 |
| Outline | 5:1 strip | 500 x 100 um (50,000 um2); partition 92.016 x 96.12 um (8,844.6 um2) | fixed at RTL freeze |
| Power at SS | -- | partition 21.2 mW (18.6 mW of it in the SRAMs' estimate); top 95.7 mW, four partitions and two SRAMs included | P9, T15 |

The partition is far below its planned size because the plan's unit
estimates were high (the hold queue costs about 232 cells an entry), and no
logic is added to reach a size. The top is above its estimate, mainly in
the completion table and the relay station. About a quarter of each level's
placed cells are delay cells that the hold repair puts on the scan shift
paths, which join neighbouring flops with no logic between them.

## RTL Freeze

The RTL of both levels is frozen at commit 2972d8c. The last changes before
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
| `make flow` | Both levels from the RTL to GDS: synthesis, scan, floorplan, power grid, placement, clock tree, routing, the top's ECO, fill, GDS and the partition's views. |
| `make signoff` | `make flow`, then the sign-off command on both levels and the project's own checks (`own-checks`): target script on the placed and routed databases, 256x64 search, scan shift, four-state, flat timing, and the bad inputs of each. It takes hours and runs outside CI. |
| `make scan-shift`, `make four-state`, `make flat-timing`, `make own-faults` | The project's own checks on the sign-off command's final netlists and parasitics. |
| `make top-eco` | The ECO of the routed top, part of `make flow`: its own extraction (OpenRCX), threshold-voltage swaps decided on it at SS, TT and FF, and the swapped database, which changes no wire and which the final stage then fills and streams. |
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
| `doc/integration.rst` | Integration notes: outline, pins, clocks, power feed points, scan. |
| `runs/` | The runs table, the records of runs that decided something, the sign-off figures (`signoff.csv`) and the layout pictures. |
