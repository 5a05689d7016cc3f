# Venosa-ABE

Venosa-ABE is the FP8 attention-backward engine of the training accelerator's
compute cluster. It computes dK and dV for one block of up to 64 keys over a
query sequence, from E4M3 inputs with power-of-two block scales to FP32
results. Sixteen identical hardened tiles (`abe_tile`) form a chain under an
engine top (`abe_engine`) that holds the load and store ports, the AXI4-Lite
registers, the P/dS unit and eight SRAMs. It is built on ASAP7 for 850 MHz at
SS, 0.63 V, 100 C, and handed to chip integration as a hard macro.

![Engine floorplan: the SRAM column and the engine's logic on the west edge, the tiles in rows of six, six and four, and the notch for the cluster's router](doc/images/engine_floorplan.png)

The specification is `doc/plan.rst`, the ports, streams and registers are in
`doc/interface.rst`, the design review's findings with their tests are in
`doc/design_review.rst`, the notes for chip integration are in
`doc/integration.rst`, and releases 1.0 and 1.1 are recorded in
`doc/release.rst`.

## Status

Release 1.1 adds two saturation flags (STATUS[3] DS_SAT and STATUS[4]
P_SAT) and the revision in ID[7:4] to the engine, made as a functional ECO on
the routed engine of release 1.0. The tile, the outline, every pin, the LEF
and every cell of 1.0 stay as they were, and 172 cells were added to the
engine's column (`doc/images/engine_eco_cells.png` shows them in red). The RTL and test changes are a patch in
`eco/` that make applies to a copy of the sources. The make rules and the ECO
stage are in `flow/engine_eco/`, the sign-off configuration of the ECO'd
engine is `signoff/abe_engine_eco.toml`, and its record is
`runs/eco_release11.rst`.

The release run of 1.1 is one `make signoff` with the release bars
(`SIGNOFF_RELEASE=1`) from a clean checkout of commit 068781e, with an empty
build folder, in 130 minutes. It rebuilt the tile and the base engine,
found both equal to release 1.0 by checksum, applied the ECO and gave
**SIGNOFF PASS at the tile** (28 checks) and **SIGNOFF PASS at the ECO'd
engine** (31 checks, among them the frozen check with no base cell removed,
moved or resized, the levels check and the record). Every own check passed
in the same run, the IR split and the own equivalence proof below included
(`runs/signoff_release11.txt`,
`runs/signoff_abe_engine_eco_release.txt`,
`runs/signoff_abe_tile_release11.txt`). `make handoff`, `make
handoff-check`, `make handoff-selftest` and `make handoff-lef-check` passed
on that build, and the engine's LEF and pin order equal release 1.0's byte
for byte (`runs/liberty_models.rst`). CI passed 25 of 25 checks in a clean
clone of commit 1130e80 with an empty HOME in 18 minutes.

**Release 1.1 is not signed off in full.** The sign-off command's
equivalence of the ECO'd engine with the whole synthesis of the patched copy
(the configuration's variant `eco-resynth`) leaves 22 of 5,339 registers
undecided, 18 bits of one lane's dS multiplier and four control bits, which
the two syntheses built differently. It stays open in `signoff/pending` with
a reason that begins with `tool:`. The project's own proof of the same two
netlists, `make eco-equivalence`, finds them equal register by register in
about 4 s and stands in for it (`tools/README.rst`, `runs/eco_release11.rst`).
The ECO'd engine's own configuration compares the layout with the base's
synthesis plus the ECO's cells, which passes, and the rtl check compares it
with the patched RTL, which passes too.

Open in release 1.1:

- Sign-off's equivalence with the whole synthesis of the patched copy, above.
- The interface's erratum of a START lost at an AXI reset, and the weaknesses
  that `doc/release.rst` lists.

The figures below are those of the release run of 1.1.

### Release 1.0

Release 1.0 is commit 99dcb6b. One `make signoff` run with the release bars
(`SIGNOFF_RELEASE=1`) from a clean checkout of that commit, with an empty
build folder on a machine that held no earlier build, rebuilt both levels
from the RTL to GDS: **SIGNOFF PASS at the tile** (28 checks) and
**SIGNOFF PASS at the engine** (30 checks, levels and record included),
and every own check of the project passing (floorplan and scan targets, scan
shift through all 38 chains, the four-state reset run, flat timing and clock
skew at SS and FF, SLVT share, IR drop across the levels). Its summary is in
`runs/signoff_release.txt` and excerpts of both reports in
`runs/signoff_abe_tile_release.txt` and `runs/signoff_abe_engine_release.txt`.
Every figure that the record holds came out equal to that of the run of
record, `make signoff` with `--record` from a clean checkout of commit
807ee4c (`runs/signoff.csv`, `runs/signoff_all.txt`); the commits between
the two change no RTL, constraint or layout setting.
`make handoff` built the views from its layouts, and `make handoff-check`
and `make handoff-selftest` passed (`runs/liberty_models.rst`). Release 1.0
is recorded in `doc/release.rst`.

CI (`make ci`) passed all 21 checks in a clean clone of commit 99dcb6b with
an empty HOME, in 29 minutes; the commits after it change documents and run
records only, and add the script that writes the tables of
`runs/liberty_models.rst`, which no build or check calls.

What release 1.0 closed and its known weaknesses are listed in
`doc/release.rst`.

## Targets and results

| target | limit | measured | run |
| --- | --- | --- | --- |
| core clock at SS, setup | 1.1765 ns, slack at least 0 | tile +22.0 ps, engine +56.8 ps (1.0: +59.2 ps) | release run of 1.1 |
| hold, every corner and mode | slack at least 0 | tile +16.3 ps, engine +11.6 ps (FF) | release run of 1.1 |
| tile-to-tile paths, flat | met at SS and FF, no mismatch with the tile's budgets | setup +62.8 ps (SS), hold +89.9 ps (FF), no mismatch | flat checks in the release run of 1.1 |
| skew | 100 ps over all flops, 30 ps between neighbours | SS 62.8 and 26.1 ps, FF 43.9 and 15.6 ps | flat checks in the release run of 1.1 |
| sustained throughput | at most 5.0 cycles per row | 5.000 | testbench run `workload` in the release run of 1.1 |
| tile size | about 27,000 cells (limit 54,000) | 27,489 synthesized, 33,258 routed | release run of 1.1, `runs/area_accounting.rst` |
| engine's own size | limit 34,000 cells | 21,537 in the ECO's synthesized netlist (1.0: 21,364), 33,021 routed (1.0: 32,849) | release run of 1.1 |
| whole engine | about 450,000 cells | 460,301 logic cells with the 16 tiles (1.0: 460,129) | release run of 1.1, engine |
| outline | tile 81.0 x 103.68 um; engine 700.704 x 348.84 um less a 196.128 x 115.56 um notch | as frozen | `make floorplan-check`, sign-off goals |
| tile utilization | 54% | 53.6% of the core by synthesized area; 66.7% routed, 67.1% with taps | `make floorplan-check`, `make area-account` |
| plain channels | at most 10 um, no engine cells | 8.856 and 8.64 um, blocked and empty | `make floorplan-check` |
| SLVT share | at most 35% per level | tile 8.8%, engine 7.3% | SLVT share in the release run of 1.1 |
| static IR drop | 0.5% tile + 1.5% engine, 2% per rail | tile 0.154%, engine 1.303%; VDD 1.457%, VSS 1.332% | release run of 1.1, IR split |
| power on the workload | | tile 9.54 mW, engine 217.3 mW with its tiles (SRAMs estimated) | release run of 1.1 |
| coverage | 90% of lines and branches | engine 100% and 100%, tile 100% and 100% | release run of 1.1, coverage |
| mutants | 26 of 30 and 14 of 20 | engine 30 of 30 and 17 of 20; tile 28 of 30 and 17 of 20; the survivors of 1.0 proved to change no output | release run of 1.1, mutants; `runs/mutants_survivors.rst` |
| DRC and LVS | no class of error beyond a stock block's | pass at both levels | release run of 1.1 |

The release run of 1.1 is `make signoff SIGNOFF_RELEASE=1` from a clean
checkout of commit 068781e (`runs/signoff_release11.txt`); its figures equal
the record taken on the layouts of commit 6fe6c45, and the tile's equal those
of release 1.0. The SRAMs are the kit's abstract models: paths into and out
of them are timed on typical-only views, and their power is assumed, so those
timing, power and IR figures are estimates.

## Building and testing

The test command is `make ci`; `.ci/run` installs what it needs and calls it.
It runs the model's unit tests, the vector check, the testbench with coverage
and mutants through the sign-off command (for release 1.0's engine and for
the patched copy of release 1.1, with the copy's model tests and the ECO's
patch derivation), the self-tests of the project's own checks, the tile
through placement with its equivalence check, the early sign-off runs of
both levels, the floorplan and scan target check, the scan shift simulation
and the four-state reset run, and ends with a line `N passed, N failed`.

`make signoff` builds release 1.1 from a clean checkout. It rebuilds both
levels from the RTL to GDS, holds the tile and the base engine to the
checksums of release 1.0 (`runs/release_1.0_views.sha256`, GDS without its
dates), applies the patch in `eco/` to a copy of the sources, synthesizes
the copy, derives the new cells and adds them to the routed engine by the
ECO stage, runs the sign-off command on the tile and on the ECO'd engine,
and runs the project's own checks on the tile and the ECO'd engine. It also
runs the sign-off command's equivalence of the ECO'd engine with the whole
synthesis of the copy, whose line reads OPEN while its row stands in
`signoff/pending`, and the own proof that stands in for it. It prints one
line per step. `make signoff-1.0` builds and signs off release 1.0 from
the same frozen sources. With `SIGNOFF_RELEASE=1` the sign-off runs apply the
release bars and compare their figures with the record in
`runs/signoff.csv`; with `SIGNOFF_RECORD=1` in its place they write a new
record. `SIGNOFF_JOBS` sets the threads of each sign-off run (8 by default).
`make handoff` then builds the views of release 1.1 that chip integration
takes (GDS, LEF, Liberty at SS and FF for the functional and the scan shift
mode, netlists, SPEF, SDC by mode, pin orders and a manifest) in
`build/handoff/`, `make handoff-check` compares each Liberty model with its
own level's timing (`make handoff-selftest` shows each of its checks failing
on a doctored input), and `make handoff-lef-check` compares the engine's LEF
and pin order with those of release 1.0. `HANDOFF_SOURCE=build/phys` gives
the views of release 1.0.

| command | what it does |
| --- | --- |
| `make cases` | regenerates the test vectors in `tests/cases/` from the model |
| `make synth`, `make synth-counts` | synthesizes both levels, and the tile at one to three keys per pass |
| `make tile-route tile-abstract`, `make engine-gds` | layout stages of each level, to its views and GDS |
| `make bench`, `make mutants` | the testbench on the RTL through the sign-off command |
| `make early` | the sign-off command's early checks on the placed tile and the engine |
| `make floorplan-check`, `make scan-shift`, `make xprop` | floorplan and scan targets, scan shift through every chain, four-state reset run |
| `make flat-checks`, `make vt-share`, `make ir-split` | flat timing and clock skew across the levels at SS and FF, SLVT share, IR drop across the levels |
| `make area-account` | every cell of each level by the stage and cause that added it |
| `make mutant-proofs`, `make tile-mutant-proofs` | proofs that the surviving mutants of each configuration change no output, with their `-selftest` targets (about 90 and 16 minutes on three threads; CI runs both self-tests) |
| `make signoff`, `make signoff-1.0`, `make handoff` | the whole sign-off of release 1.1 (or 1.0), and the hand-off views |
| `make eco-source`, `make eco-engine`, `make base-check` | the patched copy, its synthesis and the derived cells; the ECO'd engine to GDS; the base against release 1.0 |
| `make eco-equivalence`, `make eco-equivalence-selftest` | the own proof of the ECO'd engine against the whole synthesis of the patched copy, and its self-test |

Stages redo when an input's content changes, not its date, so a fresh
checkout over a kept build folder rebuilds only what changed.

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
| `eco/` | the RTL and test patch of release 1.1 and the registers that its terms join |
| `model/` | the reference model, the vector generator and the accuracy study |
| `tests/` | generated test vectors, and the self-tests of the project's own checks |
| `constraints/` | SDC of both levels, functional and scan shift |
| `flow/` | layout stages of both levels and the hand-off sessions |
| `signoff/` | sign-off configurations, locked limits and pending items |
| `scripts/` | the project's own checks and the CI driver |
| `runs/` | the run table, the sign-off figures and a record of each run that decided something |
| `doc/` | specification, interface, design review, integration notes, release |
| `tools/` | tool-specific make rules, hooks and scripts |
