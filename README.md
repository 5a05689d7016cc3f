# Venosa-ABE

Venosa-ABE is the FP8 attention-backward engine of the training accelerator's
compute cluster. It computes dK and dV for one block of up to 64 keys over a
query sequence, from E4M3 inputs with power-of-two block scales to FP32
results. Sixteen identical hardened tiles (`abe_tile`) form a chain under an
engine top (`abe_engine`) that holds the load and store ports, the AXI4-Lite
registers, the P/dS unit and eight SRAMs. It is built on ASAP7 for 850 MHz at
SS, 0.63 V, 100 C.

![Routed engine: the SRAM column and the engine logic on the west edge, tiles in rows of six, six and four, the short row beside the notch](doc/images/engine_routed.png)

![Routed tile](doc/images/tile_routed.png)

The specification is `doc/plan.rst`, the ports, streams and registers are in
`doc/interface.rst`, and the design review's findings with their tests are in
`doc/design_review.rst`.

## Status

The design is **not signed off**: no whole sign-off run of either level has
given SIGNOFF PASS yet. Figures below come from the layout and sign-off runs
of commits 5f84ed8 to 78a5748 (RTL of 755534b, whose synthesized logic is
unchanged since), each recorded in `runs/`.

Closed:

- Specification, bit-exact reference model (`model/`), full RTL of both levels
  at two keys per pass, and the self-checking testbench: eleven runs pass on
  the RTL, the workload at 5.0 cycles per row, coverage 100% of lines and
  branches, and mutants 30 of 30 and 17 of 20 caught.
- Synthesis at one, two and three keys per pass; two keys per pass come
  nearest the 27,000-cell tile (27,489) and stay.
- Both levels placed, clock trees built, routed with no router marker, and
  streamed to GDS, on their designed floorplans.
- A whole sign-off run of the tile passed timing at every corner in both
  modes, equivalence, RTL comparison, gate-level simulation, routing, DRC,
  LVS, power and IR drop. Its three failures (lockup latches not allowed,
  the shift-mode hold arrival on the down chain, and the scan enable's slew)
  have fixes in the configuration and the flow that a new run must confirm.
- A whole sign-off run of the engine (SIGNOFF FAIL, 25 checks passed) passed
  timing (setup +47.3 ps, hold +17.5 ps), clocks, electrical, equivalence,
  RTL comparison, routing, LVS, macros, power (222 mW) and IR drop (1.29%
  against 1.5%). Its structure failure is fixed in the configuration.
- CI (`make ci`) passed all 16 checks in a clean clone of commit 17027c0,
  with an empty HOME, in about 20 minutes (mutants and coverage take 16).
- RTL freeze is declared at commit aaa338e: `rtl/` stays as it is there, and
  later changes go in as ECOs. The outline frozen with it is stated in
  `doc/plan.rst` (section Floorplan): a tile die of 81.0 x 103.68 um and an
  engine of 700.704 x 348.84 um less a 196.128 x 115.56 um notch.

Open (each listed in `signoff/pending` with its figure):

- Clock skew between neighbouring tiles' chain registers: 30.7 ps at SS
  (tiles 13 and 12) against 30 ps. Balancing the engine's clock trunk on
  global routes brought the spread over every flop from 156.8 ps to 58.2 ps
  (limit 100) in a trial build of the committed stages (`runs/cts_engine.rst`);
  FF was not yet timed flat on that layout.
- Gate-level simulation of the engine's final netlist from one of the random
  starts stops on a tile check before the reset has run down the chain.
- The engine's DRC: 4,922 markers in the supply grid's via stacks (V6
  spacing, M6 and M7 landing width) from `flow/engine/pdn.tcl`, not yet fixed.
- Both levels must be run whole again on the latest layouts (`make signoff`);
  the engine's levels check fails until the tile's run passes.

## Targets and results

| target | limit | measured | run |
| --- | --- | --- | --- |
| core clock at SS, setup | 1.1765 ns, slack at least 0 | tile +29.8 ps, engine +47.3 ps | sign-off runs, `runs/route_tile.rst`, `runs/cts_engine.rst` |
| hold at SS and FF | slack at least 0 | tile +13.5 ps, engine +17.5 ps | sign-off runs |
| tile-to-tile paths, flat | met at SS and FF, no mismatch with the tile's budgets | setup +53.7 ps (SS), hold +80.5 ps (FF), no mismatch | `runs/flat_timing.rst` |
| skew | 100 ps over all flops, 30 ps between neighbours | 58.2 ps and 30.7 ps at SS (neighbours missed by 0.7 ps) | `runs/cts_engine.rst`, first layout in `runs/flat_timing.rst` |
| sustained throughput | at most 5.0 cycles per row | 5.000 | testbench run `workload` |
| tile size | about 27,000 cells (limit 54,000) | 27,489 synthesized, 34,692 placed and routed | `runs/synth_head.rst`, `runs/route_tile.rst` |
| engine's own size | limit 34,000 cells | 21,364 synthesized | `runs/synth_head.rst` |
| tile utilization | 54% | 53.7% of the core by synthesized area, 68.5% after routing | `runs/place_first.rst`, tile sign-off |
| plain channels | at most 10 um, no engine cells | 8.856 and 8.64 um, blocked and empty | `make floorplan-check` |
| SLVT share | at most 35% per level | tile 8.5%, engine 10.8% | `make vt-share` |
| static IR drop | 0.5% tile, 1.5% engine | tile 0.158%, engine 1.29% | sign-off runs |
| tile power | | 9.60 mW on the workload | tile sign-off |
| coverage | 90% of lines and branches | 100% and 100% | sign-off command, coverage |
| mutants | 26 of 30 and 14 of 20 | 30 of 30 and 17 of 20 | sign-off command, mutants |

## Building and testing

The test command is `make ci`; `.ci/run` installs what it needs and calls it.
It runs the model's unit tests, the vector check, the testbench with mutants
through the sign-off command, the tile through placement with its equivalence
check, the early sign-off runs of both levels, the floorplan and scan target
check, the scan shift simulation and the four-state reset run, and ends with a
line `N passed, N failed`.

| command | what it does |
| --- | --- |
| `make cases` | regenerates the test vectors in `tests/cases/` from the model |
| `make synth`, `make synth-counts` | synthesizes both levels, and the tile at one to three keys per pass |
| `make tile-place`, `make engine-place` | layout stages through placement |
| `make tile-route tile-abstract` | the tile's clock tree, routing and views |
| `make bench`, `make mutants` | the testbench on the RTL through the sign-off command |
| `make early` | the sign-off command's early checks on the placed tile and the engine |
| `make floorplan-check`, `make scan-shift`, `make xprop` | the project's own checks |

The project needs the machine's `signoff` command, which is the sign-off of
record, and the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, which also says which tool runs each step. Every command
line that names one of those tools lives in `tools/`. `build/` holds all
outputs and is never committed.

## Layout of the repository

| folder | content |
| --- | --- |
| `rtl/` | SystemVerilog: `abe_pkg.sv`, `tile/`, `engine/`, `lib/` (clock gate, reset synchronizer and SRAM wrappers) |
| `tb/` | the testbench and the replace-on-write SRAM models |
| `model/` | the reference model, the vector generator and the accuracy study |
| `tests/cases/` | generated test vectors, with their generator's command |
| `constraints/` | SDC of both levels, functional and scan shift |
| `flow/` | layout stages of both levels |
| `signoff/` | sign-off configurations, locked limits and pending items |
| `scripts/` | the project's own checks and the CI driver |
| `runs/` | the run table and a record of each run that decided something |
| `doc/` | specification, interface, design review |
| `tools/` | tool-specific make rules and scripts |
