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
`doc/integration.rst`, and releases 1.0, 1.1 and 2.0 are recorded in
`doc/release.rst`.

## Status

Release 2.1 fixes errata V1 and V2 of the AXI port as the block's first
metal-only revision (`doc/plan.rst`, section Release 2.1). A START or a W1C
of DONE answered OKAY now takes effect whatever edge the AXI reset takes
effect at, the AXI readies are low from the edge at which the AXI reset
takes effect to its end, so the port takes no transfer that the reset would
leave unanswered, and ID reads 0xABE00122. The chip keeps 2.0's base layers.
The change uses six spare cells of the engine (an AND2, an OR2 and the tie
cell of one group, an AO21, an AO22 and an OR2 of another), two pin moves
and one scan-input move, and changes only M1 to M5 and V1 to V4. The tile is
2.0's. Its sign-off configurations are `signoff/abe_tile_rel20.toml`,
`signoff/abe_engine_rel21.toml` and `signoff/abe_engine_rel21_masks.toml`,
its change is in `eco/`, its stages in `flow/rel21/`, and `make signoff`
builds it. The ECO's record is `runs/eco_rel21.rst`.

**Release 2.1 is the current release, commit 54aa2f3.** Its release run is
one `make signoff` with `SIGNOFF_RELEASE=1` from a clean checkout of that
commit beside the locked limits, with an empty build folder, in 58 minutes
(`runs/signoff_rel21_release.txt`). It rebuilt 2.0 and found its 20 views
equal to their checksums, applied the ECO, rebuilt 1.0's base and 1.1's ECO
equal to their checksums, and gave **SIGNOFF PASS at the 2.0 tile** (28
checks) and **SIGNOFF PASS at the 2.1 engine** (31 checks, frozen and levels
included), both with the release bars and every figure equal to the run of
record: setup +31.6 ps, hold +18.1 ps, 215.07 mW, no cell added, removed,
moved or resized, 19 nets rerouted against a goal of 23. The mask
configuration's frozen check passed 13 of 13 (V5 and above equal to 2.0's).
Every own check passed: floorplan and spares with 6 in use, scan shift
through 38 chains, the four-state reset run, the own equivalence proof with
its spare swaps, the errata runs (17 cases) on revisions 1 and 2 and the
2.1 netlists, the readies' self-test, flat timing and skew at SS and FF,
SLVT share, 283 port-budget hold buffers a tile and the IR split (VDD
1.4527%, VSS 1.3395%). The run of record is the same command with
`SIGNOFF_RECORD=1` on commit 644f640, in 57 minutes, every step passing
(`runs/signoff_rel21_record2.txt`). `make rel21-handoff`,
`rel21-handoff-check`, `rel21-handoff-selftest` and
`rel21-handoff-lef-check` passed on the release run's build
(`runs/handoff_rel21_release.txt`): the engine's LEF and both pin orders
equal release 1.0's byte for byte. CI passed 32 of 32 checks in a clean
clone of commit be7c147 with an empty HOME on an idle machine in 12
minutes (and in 15 minutes in a clone of 644f640 beside the run of
record). The commits after 54aa2f3 change records and documents only.
`signoff lock` passes.

Open in 2.1 (`doc/release.rst`, section Release 2.1):

- Sign-off's equivalence against the whole synthesis of the revision 2 copy
  (variant `-resynth`), tried again on the current 2.1, leaves 22 of 5,302
  registers undecided (the earlier form left 376 unpaired); it is a `tool:`
  row in `signoff/pending`, and the own proof (`make
  rel21-equivalence`) stands in for it, so 2.1 would not be signed off in
  full on that item.
- 2.0's open items on the chain head's budgets and one receiver hold buffer.

The figures in the table below are 2.0's. Those of 2.1 are equal to them at
both levels but for the engine's setup slack (+31.6 ps), wire length
(876,080 µm) and the used spares (`doc/release.rst`).

Release 2.0 is the next layout of both levels, made afresh from the function
of release 1.1 with spare cells and decap cells in both levels, chain budgets
that pad hold once, the kit's hold buffers in the repairs, and the engine's
pins placed from a table of the 1.0 layout (`doc/plan.rst`, section Release
2.0). Function, ID, outline, pins, the engine's LEF and port budgets are
those of release 1.1. Its sign-off configurations are
`signoff/abe_tile_rel20.toml` and `signoff/abe_engine_rel20.toml`
(`abe_tile-2.0` and `abe_engine-2.0`), its steps are in `flow/rel20/`, its
tile constraints in `constraints/rel20/`, and `make signoff` now builds it.

Release 2.0 was the current release, commit a8e4f7a, until 2.1. Its release run is one
`make signoff` with `SIGNOFF_RELEASE=1` from a clean checkout of that
commit, with an empty build folder on a machine that held no earlier build,
in 129 minutes (`runs/signoff_rel20_release.txt`). It gave **SIGNOFF PASS
at the tile** (28 checks) and **SIGNOFF PASS at the engine** (30 checks,
levels included), both with the release bars, and every figure that the
record holds came out equal to that of the run of record, `make signoff`
with `SIGNOFF_RECORD=1` from a clean checkout of commit 96fcbe5
(`runs/signoff_rel20_record.txt`, `runs/signoff.csv`). Every own check
passed in the same run: floorplan, spare and scan targets, scan shift
through all 38 chains, the four-state reset run, flat timing and skew at SS
and FF, SLVT share, 283 port-budget hold buffers a tile (at most 343) and
the IR split. The same checkout rebuilt release 1.0's base and release
1.1's ECO, and both came out equal to their committed checksums
(`runs/release_1.0_views.sha256`, `runs/release_1.1_views.sha256`). `make
rel20-handoff`, `rel20-handoff-check`, `rel20-handoff-selftest` and
`rel20-handoff-lef-check` passed on that build: the engine's LEF and both
pin orders equal release 1.0's byte for byte, and the tile's LEF equals
1.0's outside its obstructions. CI passed 29 of 29 checks in a clean clone
of commit 328b92f with an empty HOME, in 23 minutes. The commits after
a8e4f7a add the directed run of erratum V1 and the release records, and
change no RTL, constraint or layout setting.

Open in 2.0 (`doc/release.rst`, section Release 2.0):

- The chain head is timed flat and meets setup and hold at SS and FF, but
  the engine pads it to tile 0's own model rather than to a tile sender's
  guarantee, so its comparison with the tile's budgets disagrees on 9 bits
  at SS and 434 at FF. That comparison is reported, not judged.
- One `dn_in_tag` bit of the tile takes a hold buffer on the receiver's side.
- The interface's erratum of a START or W1C of DONE lost at an AXI reset,
  which `make erratum-v1` shows on the RTL.

The figures below are those of the release run of 2.0, equal to its run of
record, with 1.1's beside them.

### Release 1.1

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
the two syntheses built differently, and left the same 22 again on the 1.1
ECO that the release run of 2.0 rebuilt. It stays open in `signoff/pending` with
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

| target | limit | 2.0, release run | 1.1, release run |
| --- | --- | --- | --- |
| core clock at SS, setup | 1.1765 ns, slack at least 0 | tile +18.7 ps, engine +31.3 ps | tile +22.0 ps, engine +56.8 ps |
| hold, every corner and mode | slack at least 0 | tile +9.9 ps, engine +18.1 ps (FF) | tile +16.3 ps, engine +11.6 ps |
| tile-to-tile paths, flat | met at SS and FF, no mismatch with the tile's budgets | setup +47.7 ps (SS), hold +71.7 ps (FF), no mismatch | setup +62.8 ps, hold +89.9 ps, no mismatch |
| chain head, flat | met at SS and FF | setup +218.9 ps (SS), hold +38.3 ps (FF); 434 bits disagree with the tile's budgets at FF (reported) | not timed |
| port-budget hold buffers a tile | at most 343 | 283 | 1,372 |
| skew | 100 ps over all flops, 30 ps between neighbours | SS 68.4 and 15.6 ps, FF 44.8 and 14.0 ps | SS 62.8 and 26.1 ps, FF 43.9 and 15.6 ps |
| sustained throughput | at most 5.0 cycles per row | 5.000 | 5.000 |
| tile size | about 27,000 cells (limit 54,000) | 27,489 synthesized, 32,574 routed | 27,489 and 33,258 |
| engine's own size | limit 34,000 cells | 21,408 synthesized, 33,088 routed | 21,537 and 33,021 |
| whole engine | about 450,000 cells | 460,173 logic cells with the 16 tiles | 460,301 |
| outline and pins | as frozen; the engine's LEF and both pin orders equal 1.0's | as frozen; equal byte for byte | as frozen; equal |
| spare cells | 1 to 2% of a level's cells | tile 540 (1.66%), engine 416 (1.26%) | none |
| tile utilization | 54% | 53.6% by synthesized area; 65.7% routed, 66.2% with taps | 66.7% and 67.1% |
| plain channels | at most 10 um, no engine cells | 8.856 and 8.64 um, blocked and empty | the same |
| SLVT share | at most 35% per level | tile 11.9%, engine 6.9% | tile 8.8%, engine 7.3% |
| static IR drop | 0.5% tile + 1.5% engine, 2% per rail | tile 0.156%, engine 1.301%; VDD 1.453%, VSS 1.340% | tile 0.154%, engine 1.303% |
| power on the workload | no higher than 1.1's | tile 9.425 mW, engine 215.07 mW with its tiles | tile 9.544 mW, engine 217.30 mW |
| coverage | 90% of lines and branches | 100% and 100% at both levels | the same |
| mutants | 26 of 30 and 14 of 20 | engine 30 of 30 and 17 of 20; tile 28 of 30 and 17 of 20 | the same |
| DRC and LVS | no class of error beyond a stock block's | pass at both levels | pass |

The release run of 2.0 is `make signoff SIGNOFF_RELEASE=1` from a clean
checkout of commit a8e4f7a (`runs/signoff_rel20_release.txt`), and its
run of record the same with `SIGNOFF_RECORD=1` from commit 96fcbe5; cells,
area and power by class are in `runs/area_rel20.rst`. The release run of 1.1 is
`make signoff-1.1 SIGNOFF_RELEASE=1` in today's terms, from a clean checkout
of commit 068781e (`runs/signoff_release11.txt`). The SRAMs are the kit's
abstract models: paths into and out of them are timed on typical-only views,
and their power is assumed, so those timing, power and IR figures are
estimates. Decaps have no power model.

## Building and testing

The test command is `make ci`; `.ci/run` installs what it needs and calls it.
It runs the model's unit tests, the vector check, the testbench with coverage
and mutants through the sign-off command for the 2.1 copy of the sources,
with the copy's model tests, the self-tests of the project's own checks, the
2.0 tile through placement with its equivalence check, the early sign-off
runs of both 2.0 levels, the floorplan, spare and scan target check with the
used-spare self-tests, the scan shift simulation, the four-state reset run
the directed runs of errata V1 and V2 on revisions 1 and 2 and the
self-test of the readies' reset mask, and ends with a
line `N passed, N failed`. The mutant runs of the frozen sources (revision
0) and of the 1.1 copy, and the derivation of 1.1's ECO cells, concern
earlier revisions alone and are left to their releases' runs.

`make signoff` builds release 2.1 from a clean checkout. It lays release 2.0
out into `build/rel20/` and holds its views to the committed checksums
(`runs/release_2.0_views.sha256`), applies the metal-only ECO of
`eco/rel21` to 2.0's routed engine in `build/rel21/`, rebuilds release 1.0's
base and release 1.1's ECO in the same checkout and holds them to their
checksums, runs the sign-off command on the 2.0 tile, on the 2.1 engine and,
for its frozen check alone, on the mask configuration, and runs the
project's own checks. It prints one line per step. `make signoff-2.0`,
`make signoff-1.1` and `make signoff-1.0` build and sign off the earlier
releases. With `SIGNOFF_RELEASE=1` the sign-off runs apply the release bars
and compare their figures with the record in `runs/signoff.csv`; with
`SIGNOFF_RECORD=1` in its place they write a new record. `SIGNOFF_JOBS` sets
the threads of each sign-off run (8 by default). `make rel21-handoff`,
`rel21-handoff-check`, `rel21-handoff-selftest` and `rel21-handoff-lef-check`
build and check the views of 2.1 (the 2.0 tile and the 2.1 engine) in
`build/rel21/handoff/`. `make rel20-TARGET` runs any target on the 2.0
layouts and configurations: `make rel20-handoff` builds the 2.0 views
(GDS, LEF, Liberty at SS and FF for the functional and the scan shift mode,
netlists, SPEF, SDC by mode, pin orders and a manifest), `make
rel20-handoff-check` compares each Liberty model with its own level's
timing, and `make rel20-handoff-lef-check` compares the engine's LEF and
both pin orders with release 1.0's and the tile's LEF with 1.0's outside
its obstructions. `make handoff` without a prefix builds the views of
release 1.1.

| command | what it does |
| --- | --- |
| `make cases` | regenerates the test vectors in `tests/cases/` from the model |
| `make synth`, `make synth-counts` | synthesizes both levels, and the tile at one to three keys per pass |
| `make tile-route tile-abstract`, `make engine-gds` | layout stages of each level, to its views and GDS |
| `make bench`, `make mutants` | the testbench on the RTL through the sign-off command |
| `make early` | the sign-off command's early checks on the placed tile and the engine |
| `make floorplan-check`, `make scan-shift`, `make xprop` | floorplan and scan targets, scan shift through every chain, four-state reset run |
| `make erratum-v1`, `make erratum-v1-rev2`, `make erratum-v1-netlist` | the edge matrix of errata V1 and V2 (a START, a W1C of DONE and a read from one edge before the AXI reset takes effect to after it, with BUSY, CORE_RESET and a core reset) on the RTL of revision 1, which shows both faults, on revision 2, and on the 2.1 layout's netlists; `-selftest`, `-done-selftest` and `-rule-selftest` show the check failing |
| `make rel21-ready-selftest` | the bench's AXI-reset run and the errata run on a copy of revision 2 without the readies' reset mask, which must fail |
| `make flat-checks`, `make vt-share`, `make ir-split` | flat timing and clock skew across the levels at SS and FF, SLVT share, IR drop across the levels |
| `make area-account` | every cell of each level by the stage and cause that added it |
| `make mutant-proofs`, `make tile-mutant-proofs` | proofs that the surviving mutants of each configuration change no output, with their `-selftest` targets (about 90 and 16 minutes on three threads; CI runs both self-tests) |
| `make signoff`, `make signoff-2.0`, `make signoff-1.1`, `make signoff-1.0` | the whole sign-off of release 2.1, 2.0, 1.1 or 1.0 |
| `make rel21-engine`, `make rel21-equivalence`, `make rel21-floorplan-check` | the 2.1 engine from 2.0's routed engine to GDS; its own proof against the whole synthesis of the revision 2 copy (`-selftest` swaps each used spare gate); the floorplan and spare check with the list of used spares |
| `make rel20-views-check` | the 2.0 build against the checksums of release 2.0's views |
| `make rel20-TARGET` | any target on release 2.0, such as `rel20-tile`, `rel20-engine`, `rel20-handoff`, `rel20-floorplan-check`, `rel20-hold-budget-check` |
| `make release11-check` | the ECO'd engine and its hand-off models against the checksums of release 1.1 |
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
| `eco/` | the RTL and test patches of releases 1.1 and 2.1, the registers that 1.1's terms join, and 2.1's change and list of used spares |
| `flow/rel20/`, `constraints/rel20/` | the steps, pin table and tile constraints of release 2.0 |
| `flow/rel21/` | the make rules and stages of release 2.1's metal-only ECO |
| `model/` | the reference model, the vector generator and the accuracy study |
| `tests/` | generated test vectors, and the self-tests of the project's own checks |
| `constraints/` | SDC of both levels, functional and scan shift |
| `flow/` | layout stages of both levels and the hand-off sessions |
| `signoff/` | sign-off configurations, locked limits and pending items |
| `scripts/` | the project's own checks and the CI driver |
| `runs/` | the run table, the sign-off figures and a record of each run that decided something |
| `doc/` | specification, interface, design review, integration notes, release |
| `tools/` | tool-specific make rules, hooks and scripts |
