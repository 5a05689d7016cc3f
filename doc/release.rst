=======================
Venosa-ABE release 1.0
=======================

Release 1.0 is the engine of commit 807ee4c: the RTL of both levels at two
keys per pass, the tile and the engine routed on ASAP7 at 850 MHz, and the
views that chip integration takes. One ``make signoff`` run from a clean
checkout of that commit, with an empty build folder, rebuilt both levels
from the RTL to GDS and gave SIGNOFF PASS at each level, with every own check
of the project passing. It was run with ``--record``, and its figures stand
in ``runs/signoff.csv``. The release bars (``signoff run --release``) then
passed at both levels on the same build.

The commits after 807ee4c add the mutant proofs and their make rules, two
self-tests to CI's list, documents and run records, and split the ECO
stage's script into a shared part, which rewrote the same final files byte
for byte when it ran again on that run's routed databases. The tile's
sign-off configuration now runs all eleven bench runs instead of the
workload alone. With that list, its gate-level check passed 22 of 22 on the
netlists of the run of record (run ``head_tile_gatesim``). The RTL, the
constraints and every other layout script are as in 807ee4c.

What is signed off
==================

=========  ===============================  ======================================
level      sign-off run of record           verdict
=========  ===============================  ======================================
tile       ``signoff run``, 3,435 s         SIGNOFF PASS, 27 checks passed
engine     ``signoff run``, 5,873 s         SIGNOFF PASS, 29 checks passed,
                                            levels included
=========  ===============================  ======================================

The own checks of the same run passed: floorplan and scan targets, scan
shift through all 38 chains, the four-state reset run, flat timing of every
tile-to-tile path and the clock skew at SS and FF, the SLVT share and the
IR drop of both levels added per rail (``runs/signoff_all.txt``). The
hand-off views were built from that run's databases by ``make handoff``,
and ``make handoff-check`` passed: each Liberty model agrees with its own
level within 2.33 ps, and the engine's models meet its port budgets at SS
and FF (``runs/liberty_models.rst``).

The release bars (``signoff run --release``), which allow nothing open, were
applied to each level on the same build after the run of record. Both gave
SIGNOFF PASS with their figures compared to the record and equal.

=========  ===============================  ======================================
level      release run                      verdict
=========  ===============================  ======================================
tile       ``signoff run --release``        SIGNOFF PASS, 28 checks passed
engine     ``signoff run --release``,       SIGNOFF PASS, 30 checks passed,
           96 minutes at 8 threads          levels included
=========  ===============================  ======================================

The excerpts are in ``runs/signoff_abe_tile_release.txt`` and
``runs/signoff_abe_engine_release.txt``.

Figures
=======

=============================================  ===========================  ==============
figure                                         measured                     limit
=============================================  ===========================  ==============
setup slack at SS                              tile +22.0 ps,               0
                                               engine +59.2 ps
hold slack, worst corner (FF)                  tile +16.3 ps,               0
                                               engine +11.6 ps
tile-to-tile paths, flat                       setup +62.8 ps (SS),         0
                                               hold +89.9 ps (FF)
skew over all flops, SS and FF                 62.8 ps and 43.9 ps          100 ps
neighbouring tiles' chain registers            26.1 ps and 15.6 ps          30 ps
sustained throughput                           5.0 cycles per row           5.0
static IR drop                                 tile 0.154%,                 0.5%, 1.5%
                                               engine 1.303%
power on the workload (TT)                     tile 9.54 mW,                (none)
                                               engine 217.3 mW
cells                                          tile 33,258 routed           about 27,000
                                               (27,489 synthesized),        (54,000)
                                               engine 32,849 routed         34,000
                                               (21,364 synthesized),
                                               460,129 with the tiles
coverage, lines and branches                   engine 100% and 100%,        90%
                                               tile 100% and 99.5%
                                               (100% and 100% with the
                                               eleven runs, ``tmut_runs``)
mutants, all and control                       engine 30 of 30 and          26 and 14
                                               17 of 20; tile 28 of 30
                                               and 17 of 20 with the
                                               eleven runs (``tmut_runs``)
=============================================  ===========================  ==============

Open items
==========

No sign-off item is open at either level. The sign-off command counts 17
of 20 control mutants caught at the engine, and at the tile 16 of 20 in the
run of record and 17 of 20 with the eleven bench runs. The survivors
are proved with the open tools to change no output, under interface rules
that each proof states (``runs/mutants_survivors.rst``). The command does
not count these proofs.

Known weaknesses
================

* The SRAMs are the kit's abstract models. Paths into and out of them are
  timed on typical-only views with a 10% derate, their power is assumed
  (4 mW and 1 mW), and their GDS cells are empty, so DRC and LVS stop at
  their edges.
* DRC ran on 497 of the engine's 2,485 windows, the sign-off command's draw.
* In the engine's RTL comparison, 276 of 29,963 compare points rest on 20,000
  random cycles rather than a proof.
* The proof of mutant 93 rests on three interface rules of the query FIFO,
  argued from the load port and the chain head and not proved, on the
  testbench's SRAM model, and on a one-column SRAM model per read data bit,
  which is exact because no enable or address of the FIFO depends on data.
  That last point is argued from the RTL, not checked by a tool.
* The proofs of mutants 90 and 99 start from all zeros; that of 90 holds the
  tile's id at 13, and that of 99 rests on a model of the P/dS unit's answer
  path, which must be redone if that path changes.
* The engine's equivalence lets the reference's x at the unreachable fourth
  entries of two three-entry arrays take any value. That rests on assertions
  that every bench run arms, and their self-test, not on a proof.
* The Liberty models' clock-to-output arcs carry no on-chip derate, and the
  models cover the functional mode only.
* The ECO stage's fallback for a pin without an access point has never run.
* Margins are narrow in places: the neighbours' skew at SS is 3.9 ps under
  its limit and the engine's hold at FF 11.6 ps over.
* The tile's mutants, run on all eleven bench runs, leave two survivors of
  all (28 of 30) and three control survivors (17 of 20). No run that the
  interface allows shows them, and the open prover shows that none changes
  an engine port, under interface rules that each proof states
  (``runs/mutants_survivors.rst``). The sign-off command does not count these
  proofs.

Building the release
====================

From a clean checkout, ``make signoff`` rebuilds both levels and runs the
sign-off command and the project's own checks, and ``make handoff`` builds
the views in ``build/handoff/`` with a manifest that names the commit and
the layout runs behind each file. None of the views is committed.
