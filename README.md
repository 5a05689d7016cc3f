# Venosa-ABE

Venosa-ABE is the FP8 attention-backward engine of the training accelerator's
compute cluster. It computes dK and dV for one block of up to 64 keys over a
query sequence, from E4M3 inputs with power-of-two block scales to FP32
results. Sixteen identical hardened tiles (`abe_tile`) form a chain under an
engine top (`abe_engine`) that holds the load and store ports, the AXI4-Lite
registers, the P/dS unit and eight SRAMs. It is built on ASAP7 for 850 MHz at
SS, 0.63 V, 100 C.

![Placed engine: the SRAM column on the west edge, tiles in rows of six, six and four beside the notch](doc/images/engine_placed.png)

The specification is `doc/plan.rst`, the ports, streams and registers are in
`doc/interface.rst`, and the design review's findings with their tests are in
`doc/design_review.rst`.

## Status

Figures below come from commit 7acc48c (RTL) and the layout runs recorded in `runs/` unless a row says otherwise.
The design is **not signed off**: no whole sign-off run of either level has
given SIGNOFF PASS yet.

Closed:

- Specification, bit-exact reference model (`model/`), full RTL of both levels
  at two keys per pass, and the self-checking testbench (eleven runs, all
  passing on the RTL, workload at 5.0 cycles per row).
- First synthesis at one, two and three keys per pass; two keys per pass come
  nearest the 27,000-cell tile and stay.
- Both levels placed at full size on their designed floorplans.

Open:

- Clock trees, routing and whole sign-off runs of both levels (in progress;
  see `signoff/pending` and `runs/`).
- Surviving mutants of the first mutant run need better tests, though the bars
  are met.
- Flat timing across the hierarchy, skew, IR drop and hold at FF are not
  measured yet.
- The engine's netlist is not yet proved equal to its RTL (the tile's is).
- RTL freeze is not declared.

## Targets and results

| target | limit | measured | run |
| --- | --- | --- | --- |
| core clock at SS | 1.1765 ns | tile placed WNS -7.9 ps, all on `scan_out` behind the lockup latches; engine placed +106 ps | `runs/place_first.rst` |
| sustained throughput | at most 5.0 cycles per row | 5.000 | testbench run `workload` |
| tile size | about 27,000 cells (limit 54,000) | 27,534 synthesized at two keys per pass | `runs/synth_first.rst`, `doc/plan.rst` |
| engine's own size | limit 34,000 cells | 21,324 synthesized | `doc/plan.rst` (RTL 7acc48c) |
| tile utilization | 54% | 53.7% of the core by synthesized area, 64.1% placed | `runs/place_first.rst` |
| plain channels | at most 10 um | 8.856 and 8.64 um, blocked, no engine cells | `make floorplan-check` |
| SLVT share | at most 35% per level | tile 9.9%, engine 12.5% (placed) | `runs/place_first.rst` |
| mutants | 26 of 30 and 14 of 20 | 26 of 30 and 15 of 20 caught | sign-off command, mutants (RTL of commit fe65e7e) |
| hold at SS and FF | no negative slack | not met yet | whole sign-off run of the tile, in progress |
| skew | 100 ps overall, 30 ps between neighbours | not measured yet | planned flat timing check |
| static IR drop | 0.5% tile, 1.5% engine | not measured yet | sign-off command, ir |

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
