===================
Venosa-ABE releases
===================

Release 2.1
===========

Release 2.1 is the block's first metal-only revision. It fixes errata V1
and V2 of revisions 0 and 1 on the spare cells of the 2.0 engine (Venosa-ABE
plan, section Release 2.1). A START or a W1C of DONE that the AXI port
answers OKAY now takes effect whatever edge the AXI reset takes effect at,
the AXI readies are low from that edge to the end of the reset, so the port
takes no transfer that the reset would leave unanswered, and ID reads
0xABE00122 (REVISION 2). The chip keeps every base-layer mask of 2.0, and
the tile is 2.0's.

.. figure:: images/rel21_engine_spares.png
   :width: 100%

   The engine of release 2.1 from its DEF (``make
   doc/images/rel21_engine_spares.png``), the six used spare cells of
   groups ``spare_06`` and ``spare_10`` in red.

What changed
------------

* The RTL of revision 2 (``eco/axi_reset_erratum.patch``, after the 1.1
  patch): the register file flips no request toggle at an edge at which the
  AXI reset is in effect, the job control no longer masks its requests with
  the AXI reset, the three readies are held low while the synchronized
  AXI reset is high, and ID bit 5 replaces bit 4 for the revision.
* The layout: one AND2, one OR2 and the tie-low cell of ``spare_06`` and
  one AO21, one AO22 and one OR2 of ``spare_10`` take the change, two pins
  of the job control's gates move to other inputs of the same gates, and
  one scan input of chain 37 moves to the AW ready flop's output. No cell is
  added, removed, moved, resized or renamed, 19 nets change, and the masks
  M1 to M5 and V1 to V4 change (``runs/eco_rel21.rst``).
* The testbench of the 2.1 copy adds a START and a W1C of DONE answered at
  E0, writes completed at E1, and AW and W, AW alone, W alone and AR offered
  from E0 to its AXI-reset run, and watches the readies from E0 in every
  run. ``make erratum-v1`` runs the whole edge matrix, 17 cases, on
  revisions 1 and 2 and on the 2.1 layout's netlists, and ``make
  rel21-ready-selftest`` shows both runs failing on a copy without the
  readies' mask.
* The own checks read the committed list of used spares, and the
  integration notes no longer ask for a used flop to be renamed.
* The 2.0 tile's sign-off configuration takes a design file that names 2.0's
  own constraints, and its layout and views stay 2.0's.
* The checksums of 2.0's 20 views from a clean build of a8e4f7a, which
  ``make signoff`` holds the 2.0 build to.

Release run
-----------

Release 2.1 is commit 54aa2f3. Its release run is one ``make signoff`` with
``SIGNOFF_RELEASE=1`` from a clean checkout of that commit in the project's
folder, beside the locked limits, with an empty build folder, in 58 minutes
(``runs/signoff_rel21_release.txt``). Every step passed as in the run of
record below: SIGNOFF PASS at the 2.0 tile (28 checks) and at the 2.1 engine
(31 checks) with the release bars, every figure equal to the record (15 of
15 at the tile, 16 of 16 at the engine), the masks' frozen check 13 of 13,
2.0, 1.0 and 1.1 equal to their checksums, and every own check passing.
``make rel21-handoff``, ``rel21-handoff-check``, ``rel21-handoff-selftest``
and ``rel21-handoff-lef-check`` then passed on that build
(``runs/handoff_rel21_release.txt``): the engine's LEF and both pin orders
equal release 1.0's byte for byte, the tile's LEF equals 1.0's outside its
obstructions, and the engine's Liberty models agree with its timing at SS
and FF in both modes.

Run of record
-------------

The run of record of the current 2.1 is one ``make signoff`` with
``SIGNOFF_RECORD=1`` from a clean checkout of commit 644f640 in the
project's folder, beside the locked limits, with an empty build folder, in
57 minutes (``runs/signoff_rel21_record2.txt``). Every step passed:

=========================  =========================================================
step                       result
=========================  =========================================================
2.0 views rebuilt          20 views equal to ``runs/release_2.0_views.sha256``
2.1 engine ECO             6 spares used, 19 nets, no router marker
1.0 base rebuilt           13 views equal to ``runs/release_1.0_views.sha256``
1.1 ECO rebuilt            10 views equal to ``runs/release_1.1_views.sha256``
tile sign-off              SIGNOFF PASS, 27 checks with lock (record equal to 2.0's)
engine sign-off            SIGNOFF PASS, 30 checks with lock, levels and frozen
                           (record written)
masks above V4             frozen 13 of 13 passed
floorplan, spares, scan    passed, 6 spares in use
scan shift                 passed, 38 chains
four-state reset           passed, revision 2
own equivalence            passed, register by register, each used gate's twin fails
errata V1 and V2           17 cases passed on revision 1 (by its rule), revision 2
                           and the 2.1 netlists, and the ready self-test failed the
                           copy without the mask as it must
flat timing and skew       passed at SS and FF
SLVT share                 passed
port-budget hold buffers   passed, 283 a tile
IR split                   VDD 1.4527%, VSS 1.3395% of 2%
=========================  =========================================================

First run of record
~~~~~~~~~~~~~~~~~~~

The first run of record was made before the mend of erratum V2 joined
revision 2, so it covers V1's change alone. It was one ``make signoff`` with ``SIGNOFF_RECORD=1`` from a
clean checkout of commit bdf7a12, with an empty build folder, in
127 minutes (``runs/signoff_rel21_record.txt``). It built 2.0 and found
its views equal to the checksums, applied the ECO, rebuilt 1.0's base and
1.1's ECO, ran the sign-off command on the 2.0 tile and the 2.1 engine and
wrote their figures to ``runs/signoff.csv``, and ran the project's own
checks:

=========================  =========================================================
step                       result
=========================  =========================================================
2.0 views rebuilt          20 views equal to ``runs/release_2.0_views.sha256``
2.1 engine ECO             3 spares used, 10 nets, no router marker
1.0 base rebuilt           13 views equal to ``runs/release_1.0_views.sha256``
1.1 ECO rebuilt            10 views equal to ``runs/release_1.1_views.sha256``
tile sign-off              SIGNOFF PASS, 26 checks (record equal to 2.0's)
engine sign-off            SIGNOFF PASS, 29 checks, levels and frozen included
                           (record written)
masks above V4             frozen 13 of 13 passed; the step failed on ``--record``,
                           which a frozen-only run can't take (fixed in f4bb13f)
floorplan, spares, scan    passed, 3 spares in use
scan shift                 passed, 38 chains
four-state reset           passed, revision 2
own equivalence            passed, register by register
erratum V1                 passed on revisions 1 and 2 and the 2.1 netlists
flat timing and skew       passed at SS and FF
SLVT share                 passed
port-budget hold buffers   passed, 283 a tile
IR split                   VDD 1.4527%, VSS 1.3395% of 2%
=========================  =========================================================

The checkout stood outside the project's folder, so the sign-off command
found no locked limits to compare with and marked its lock check not
applicable; ``signoff lock`` passes in the main checkout. The final stage of
that commit read the spliced DEF, which reordered the engine's ports; from
commit 8718332 it writes the same wiring into 2.0's database, and the
engine's LEF and pin orders stay byte-equal to 1.0's. The hand-off of 2.1
and its checks passed on the development build of that flow.

Figures against 2.0
-------------------

==========================================  =====================  =====================
figure                                      2.0 (release run)      2.1 (run of record
                                                                   of 644f640)
==========================================  =====================  =====================
setup slack at SS                           tile +18.7 ps,         tile +18.7 ps,
                                            engine +31.3 ps        engine +31.6 ps
hold slack, worst corner (FF)               tile +9.9 ps,          tile +9.9 ps,
                                            engine +18.1 ps        engine +18.1 ps
paths through the used spares               none                   setup +333.4 ps (SS),
                                                                   hold +79.1 ps (FF)
power on the workload (TT)                  engine 215.07 mW       engine 215.07 mW
static IR drop, engine                      1.301%                 1.301%
cells, routed                               engine 33,088          engine 33,088
spare cells in use                          none                   6 of 416
wire length, engine                         875,862 µm             876,080 µm
nets rerouted against 2.0                   not applicable         19 (goal 23)
coverage and mutants                        100%, 30 of 30 and     100%, 30 of 30 and
                                            17 of 20               18 of 20
bench runs, all together                    33 s                   18.2 s (a faster
                                                                   machine)
==========================================  =====================  =====================

Power changes by less than 0.01 mW against 2.0 and stays below 1.1's
217.30 mW. The tile's figures are 2.0's, and its record came out equal
figure for figure. CI passed 32 of 32 checks in 15 minutes in a clean clone
of commit 644f640 with an empty HOME, beside the run of record.

Open items
----------

* Sign-off's equivalence of the 2.1 engine with the whole synthesis of the
  revision 2 copy (variant ``-resynth``). On the form of bdf7a12 it left 376
  registers whose names match on both sides unpaired, so two read-data bits
  and 21 tile inputs read as differing. Tried again on the development
  build of the mend, it proves every output, clock, reset and macro input
  and leaves 22 of 5,302 registers' next states undecided (18 bits of lane
  0's dS multiplier and four control bits of the chain head and the K/V
  prefetch), which the two syntheses built differently. It stays open in ``signoff/pending`` with a reason that begins
  with ``tool:``. The project's own proof of the same two netlists finds
  them equal register by register and stands in for it, and the main
  configuration's equiv (against the ECO's netlist) and rtl checks pass.
* The chain head's comparison with the tile's budgets and the receiver-side
  hold buffer on one ``dn_in_tag`` bit, as in 2.0.

Known weaknesses
----------------

* The first run of record stood outside the project's folder, so its
  sign-off runs could not compare the locked limits. The second run of
  record and the release run ran beside them.
* The run of record's final stage read the spliced DEF, whose ports came out
  in another order, so its engine LEF would not have equalled 1.0's. The
  stage now writes the wiring into 2.0's database, with the same shapes.
* The list of used spares is read by three scripts, each with its own
  reader, and the splice, the equivalence proof and the spare checks carry
  self-tests that only the release script runs, since CI builds no routed
  engine.
* The three AXI readies pass a gate after their flops, the only exception
  to the rule that every engine output comes from a flop. Both inputs of
  the gate are flops on ``axi_clk``, so the output can glitch only just
  after an edge at which both change, as at E0 when a ready rises with the
  reset. A synchronous master sees the settled value.
* A write of which the port took only AW or only W by E0 is abandoned, and
  the port then waits for the half that the master thinks it took. The
  interface asks for the master to be reset with the port or to give the
  transfer up. No test runs that case.
* Revision 2 renames the three ready registers while their flops keep 2.0's
  names. The sign-off command pairs them by itself, and the own proof by a
  list in ``flow/rel21/rules.mk``.
* The weaknesses of 2.0 hold for 2.1, but for the spare-name skipping
  (design review, W5), which the list of used spares closes.


Release 2.0
===========

Release 2.0 is a new layout of both levels, made afresh from the function of
release 1.1 (Venosa-ABE plan, section Release 2.0): the RTL with the
saturation-flag patch applied to a copy, synthesized by the script of 1.0.
It adds spare cells and decap cells to both levels, sets the tile's chain
budgets from what the sending tile guarantees so that each chain pads hold
on one side, pads with the kit's hold buffers, and places the engine's pins
from a table of the 1.0 layout. Function, ID, outline, pins, the engine's
LEF and port budgets, and the limits are those of 1.1.

.. figure:: images/rel20_engine_spares.png
   :width: 100%

   The engine of release 2.0 from its DEF (``make rel20-pictures``): SRAMs
   and tiles in grey, the column's cells in light grey and the 416 spare
   cells of its 28 groups in red.

.. figure:: images/rel20_tile_spares.png
   :width: 50%

   The tile of release 2.0, its 540 spare cells in 36 groups in red.

Run of record
-------------

The run of record is one ``make signoff`` with ``SIGNOFF_RECORD=1`` from a
clean checkout of commit 96fcbe5, with an empty build folder, in
135 minutes (``runs/signoff_rel20_record.txt``). It built the 2.0
tile and engine, rebuilt release 1.0's base and release 1.1's ECO in the same
checkout, ran the sign-off command on both 2.0 levels and wrote their figures
to ``runs/signoff.csv``, and ran the project's own checks:

=========================  =========================================================
step                       result
=========================  =========================================================
1.0 base rebuilt           13 views equal to ``runs/release_1.0_views.sha256``
1.1 ECO rebuilt            10 views equal to ``runs/release_1.1_views.sha256``
tile sign-off              SIGNOFF PASS, 27 checks (record written)
engine sign-off            SIGNOFF PASS, 29 checks, levels included (record written)
floorplan, spares, scan    failed on the engine's spare reach, see below
scan shift                 38 chains, 127,173 flops, shifted and traced
four-state reset           passed on the patched RTL
flat timing and skew       every tile-to-tile and chain head path met at SS and FF,
                           no tile-to-tile mismatch with the budgets
SLVT share                 passed
port-budget hold buffers   283 a tile, at most 343
IR split                   VDD 1.4527%, VSS 1.3395% of 2%
=========================  =========================================================

The floorplan and scan check of that commit failed on the engine's spares.
It held every cell to a reach of 75 µm from a group, and the repairs' and
the clock trunk's buffers stand in the engine's strips up to 287 µm from any
logic. The check now counts gates and flops only (commit 16790ce), and on
the same build it passes both levels: the engine's gates and flops lie
within 29.2 µm of a group, the tile's within 11.6 µm.

Release run
-----------

Release 2.0 is commit a8e4f7a. Its release run is one ``make signoff`` with
``SIGNOFF_RELEASE=1`` from a clean checkout of that commit, which holds the
record above, with an empty build folder on a machine that held no earlier
build, in 129 minutes (``runs/signoff_rel20_release.txt``):

=========================  =========================================================
step                       result
=========================  =========================================================
1.0 base rebuilt           13 views equal to ``runs/release_1.0_views.sha256``
1.1 ECO rebuilt            10 views equal to ``runs/release_1.1_views.sha256``
tile sign-off              SIGNOFF PASS, 28 checks, record included (15 of 15 equal)
engine sign-off            SIGNOFF PASS, 30 checks, levels and record included
                           (16 of 16 equal)
floorplan, spares, scan    passed at both levels
scan shift                 38 chains, 127,173 flops, shifted and traced
four-state reset           passed on the patched RTL
flat timing and skew       every tile-to-tile and chain head path met at SS and FF,
                           no tile-to-tile mismatch with the budgets
SLVT share                 passed
port-budget hold buffers   283 a tile, at most 343
IR split                   VDD 1.4527%, VSS 1.3395% of 2%
=========================  =========================================================

Every step passed, 13 of 13, and every figure that the record holds came
out equal to the run of record's. Excerpts of both sign-off
reports are in ``runs/signoff_abe_tile_rel20_release.txt`` and
``runs/signoff_abe_engine_rel20_release.txt``.

The hand-off was built from the release run's layouts by ``make
rel20-handoff``, and ``rel20-handoff-check``, ``rel20-handoff-selftest``
and ``rel20-handoff-lef-check`` passed on the same build. The engine's LEF
and both pin orders equal release 1.0's byte for byte, and the tile's LEF
equals 1.0's outside its obstructions. Of those, only the threshold implant
rectangles differ (Venosa-ABE integration notes, section Release 2.0). The
same build served a further attempt at release 1.1's open item, sign-off's
equivalence of the ECO'd engine with the whole synthesis of the patched
copy, which left the same 22 registers undecided in 769 s.

CI passed 28 of 28 checks in a clean clone of commit 90534fc with an empty
HOME, in 27 minutes beside the release run, and 29 of 29 in a clean clone
of commit 328b92f, which adds the W1C of DONE to the erratum's run, in 23
minutes. The commits after a8e4f7a add
the directed run of erratum V1 (``make erratum-v1`` and its self-test, both
in CI), a clearer text of the erratum in the interface, and the records of
the release run. None of them touches the RTL, a constraint or a layout
setting.

Figures against 1.1
-------------------

==========================================  =====================  =====================
figure                                      1.1                    2.0 (release run)
==========================================  =====================  =====================
setup slack at SS                           tile +22.0 ps,         tile +18.7 ps,
                                            engine +56.8 ps        engine +31.3 ps
hold slack, worst corner (FF)               tile +16.3 ps,         tile +9.9 ps,
                                            engine +11.6 ps        engine +18.1 ps
tile-to-tile paths, flat                    setup +62.8 ps (SS),   setup +47.7 ps (SS),
                                            hold +89.9 ps (FF)     hold +71.7 ps (FF)
chain head, flat                            not timed              setup +218.9 ps (SS),
                                                                   hold +38.3 ps (FF)
skew over all flops, SS and FF              62.8 and 43.9 ps       68.4 and 44.8 ps
neighbouring tiles' chain registers         26.1 and 15.6 ps       15.6 and 14.0 ps
port-budget hold buffers a tile             1,372                  283
power on the workload (TT)                  tile 9.544 mW,         tile 9.425 mW,
                                            engine 217.30 mW       engine 215.07 mW
static IR drop                              tile 0.154%,           tile 0.156%,
                                            engine 1.303%          engine 1.301%
cells, routed                               tile 33,258,           tile 32,574,
                                            engine 33,021          engine 33,088
spare cells                                 none                   tile 540, engine 416
decap cells                                 none                   tile 8,054,
                                                                   engine 56,930
coverage and mutants                        as 1.1                 unchanged
==========================================  =====================  =====================

``runs/area_rel20.rst`` gives cells, area and power by class at both levels.

Open items
----------

* The chain head against the tile's budgets. The engine pads tile 0's chain
  inputs to what tile 0's own model asks, not to the guarantee that a tile
  sender gives, and it receives tile 0's up chain by tile 0's model too.
  Every head bit meets setup and hold flat at SS and FF, but the flat
  session's comparison of the head with the tile's budgets disagrees on 9
  bits at SS and 434 at FF. It is reported and not judged.
* One bit of dn_in_tag takes a hold buffer on the receiver's side in the
  2.0 tile, where the plan pads the down chain on the sender's side only.
* Erratum V1 of both earlier revisions holds for 2.0 as well, whose spare
  groups are meant to carry its fix in release 2.1. The directed run ``make
  erratum-v1`` shows a START lost at the AXI reset's edge and taken when
  repeated as the interface says, and a W1C of DONE lost at the same edge.

Known weaknesses
----------------

* The margins are thinner: the tile's hold at FF is +9.9 ps (1.1: +16.3),
  since its repairs keep 6 ps, and the engine's setup at SS +31.3 ps.
* The checks skip spare cells by name. An ECO that uses a spare flop must
  rename it out of the prefix and join it to a chain, or a functional flop
  off every chain would pass (design review, W5).
* Decap leakage is not modelled, and dynamic drop, which the decaps serve,
  is not analysed. The engine's 56,930 decaps made its DRC the longest step
  of its sign-off (the engine run took 5,615 s in the run of record and
  4,455 s in the release run, against 4,991 s for 1.1).
* The budgets were derived from single layouts, and single chain bits moved
  by up to 40 ps between layouts of the same budgets.
* The tile's design file still names the 1.x constraints as its flow SDC,
  which the 2.0 tile's sdc check notes.
* Some new code repeats itself: the flat session's two table readers, the
  file hash of the pin table script and the hand-off manifest, and the two
  LEF-doctoring self-tests.
* The weaknesses of 1.0 and 1.1 below hold for 2.0 as well, but for the
  narrow neighbour skew, which is now 14.4 ps under its limit.


Release 1.1
===========

Release 1.1 is release 1.0 with the saturation flags DS_SAT and P_SAT in
STATUS and the revision in ID (Venosa-ABE interface, sections Registers and
Saturation flags). It was made as a functional ECO on the routed engine of
release 1.0 (Venosa-ABE plan, section Release 1.1), so the tile, the
outline, the pins, the LEF and every cell of 1.0 are unchanged, and 172
cells were added to the engine's column.

.. figure:: images/engine_eco_cells.png
   :width: 100%

   The engine of release 1.1 drawn from its DEF by ``make picture-eco``:
   tiles and SRAMs in grey, the column's cells in light grey and the 172
   cells of the ECO in red, beside the P/dS unit and the register file.

Release 1.1 is commit 068781e. Its release run is one ``make signoff`` with
``SIGNOFF_RELEASE=1`` from a clean checkout of that commit, with an empty
build folder, in 130 minutes (``runs/signoff_release11.txt``). It rebuilt
the tile and the base engine from the frozen sources, found both equal to the
checksums of release 1.0, applied the patch to a copy, derived the new cells
from its synthesis and added them to the routed base, and ran the sign-off
command with the release bars on the tile and on the ECO'd engine:

=====================  ================================  ======================================
level                  release run                       verdict
=====================  ================================  ======================================
tile                   ``signoff run --release``,        SIGNOFF PASS, 28 checks passed
                       2,598 s at 8 threads
ECO'd engine           ``signoff run --release`` of      SIGNOFF PASS, 31 checks passed,
                       ``abe_engine_eco.toml``,          frozen, levels and record included
                       4,991 s at 8 threads
ECO'd engine against   ``signoff run --only equiv`` of   open (``tool:``), 22 of 5,339
the copy's synthesis   the variant ``eco-resynth``,      registers undecided
                       744 s
=====================  ================================  ======================================

The own checks passed on the tile and the ECO'd engine in the same run:
floorplan and scan targets, scan shift through 38 chains, four-state reset on
the patched RTL, flat timing and skew at SS and FF, SLVT share, the IR split
and the own proof of the ECO'd engine against the whole synthesis of the
patched copy with its self-test. The record of the ECO'd engine was taken
with ``--record`` on the layouts of commit 6fe6c45, which the release run
rebuilt to the same bytes, and every recorded figure came out equal. ``make
handoff``, ``make handoff-check``, ``make handoff-selftest`` and ``make
handoff-lef-check`` passed on the release run's layouts
(``runs/liberty_models.rst``). CI passed 25 of 25 checks in a clean clone of
commit 1130e80, which adds the records of the release run, in 18 minutes.

Release 1.1 is not signed off in full, because the sign-off command's
comparison of the ECO'd engine with the whole synthesis of the patched copy
stays open. The project's own proof of the same two netlists
(``make eco-equivalence``) finds them equal, register by register, and
stands in for it.

What changed
------------

=====================  =====================================================
part                   change
=====================  =====================================================
engine RTL             a patch in ``eco/`` that make applies to a copy: the
                       quantizers report saturation, the P/dS unit forms the
                       clips of enabled key slots, job control holds the
                       flags, the register file reads them and the revision
testbench and model    the flags judged in every STATUS read of every run,
                       a twelfth run (``flags``) for the new cases and the
                       resets, starts and reads around the window, and six
                       new cases with their flags files
engine layout          172 new cells (two flags, their clip and clear logic,
                       the read terms and the joins), 273 nets routed again,
                       no base cell removed, moved or resized
hand-off               views of the ECO'd engine, and Liberty models of the
                       scan shift mode at SS and FF beside the functional
                       ones
=====================  =====================================================

ECO figures
-----------

=============================  ================  ================
figure                         release 1.0       release 1.1
=============================  ================  ================
engine's own cells             32,849            33,021
cells added, removed           (base)            172, 0
cells moved, resized           (base)            0, 0
nets rerouted                  (base)            273 (limit 330)
setup slack at SS              +59.2 ps          +56.8 ps
hold slack at FF               +11.6 ps          +11.6 ps
engine power on the workload   217.3 mW          217.3 mW
engine IR drop                 1.303%            1.303%
frozen check                   (none)            placement, pins, pin order and
                                                 outline unchanged
=============================  ================  ================

The record of the ECO's builds and of the runs that decided how it is
checked is ``runs/eco_release11.rst``.

Open items and weaknesses of 1.1
--------------------------------

* Sign-off's equivalence with the whole synthesis of the patched copy
  leaves 22 registers undecided (18 bits of the second lane's dS multiplier
  and four control bits, which the two syntheses built differently), at
  patience 1 and 4, in the release run, and again on the ECO that the
  release run of 2.0 rebuilt. It stands open with a ``tool:``
  reason, and the own proof stands in. The configuration that gave SIGNOFF
  PASS compares the ECO'd engine with the base's synthesis plus the derived
  cells, and its rtl check compares it with the patched RTL.
* The interface's erratum holds in both revisions: a START or W1C of DONE
  done at the edge at which an AXI reset takes effect can answer OKAY and
  be lost. The testbench has no run for it.
* The twelve bench runs took 33.0 s together in the release run (about
  38 s on a loaded machine), against the sign-off command's 40 s for all
  runs.
* The shift models' port arcs equal the functional models', so the
  hand-off check cannot tell one from the other; only the minimum period
  differs, which no check compares.
* Some code repeats: the driver of ``make signoff`` repeats the step
  function of the 1.0 driver, which stays as the release run built it, and
  the ECO'd engine's GDS rule repeats the engine's.
* CI takes 18 minutes in a clean clone, within its aim of 20, but 30 when
  the machine also runs a release run. Its two mutant runs, of release 1.0's
  engine and of the patched copy, take about 15 minutes each side by side.
* Every make call ran the base's final stage again (about 40 s), since the
  stage's copies of route.* kept older dates, and the release run rewrote
  the base's views with the same bytes while the ECO'd engine's sign-off
  read them. The rule dates the stage anew since commit f8a2ce4, after the
  release run.
* The weaknesses of release 1.0 below hold for 1.1 too.

Release 1.0
===========

Release 1.0 is the engine of commit 99dcb6b: the RTL of both levels at two
keys per pass, the tile and the engine routed on ASAP7 at 850 MHz, and the
views that chip integration takes.

The release run is one ``make signoff`` with ``SIGNOFF_RELEASE=1`` from a
clean checkout of that commit, with an empty build folder, on a machine that
held no earlier build. It rebuilt both levels from the RTL to GDS and ran the
sign-off command at each level with the release bars (``signoff run
--release``), which allow nothing open and compare the run's figures with
the record in ``runs/signoff.csv``. Both levels gave SIGNOFF PASS, and every
own check of the project passed (``runs/signoff_release.txt``).

=========  ===============================  ======================================
level      release run                      verdict
=========  ===============================  ======================================
tile       ``signoff run --release``,       SIGNOFF PASS, 28 checks passed
           2,228 s at 8 threads
engine     ``signoff run --release``,       SIGNOFF PASS, 30 checks passed,
           5,410 s at 8 threads             levels and record included
=========  ===============================  ======================================

The excerpts are in ``runs/signoff_abe_tile_release.txt`` and
``runs/signoff_abe_engine_release.txt``. The layout stages took 150 s for
the tile and 279 s for the engine, and the whole run 130 minutes.

The record comes from the run of record, ``make signoff`` with ``--record``
from a clean checkout of commit 807ee4c (``runs/signoff_all.txt``,
``runs/signoff_abe_tile.txt``, ``runs/signoff_abe_engine.txt``). The commits
between the two change no RTL, constraint or layout setting. They add the
mutant proofs and their make rules, three self-tests to CI's list,
documents and run records; they split the ECO stage's script of both levels
into a shared part, which wrote the same final files byte for byte when it
ran on the routed databases of the run of record; and they let the tile's
sign-off run all eleven bench runs instead of the workload alone. The release run rebuilt the same layout: each figure of
both levels that the record holds came out equal to its last digit, and the
own checks printed the same lines, skew and flat slack included.

The hand-off views were built from the release run's layouts by ``make
handoff``; ``make handoff-check`` passed, each Liberty model agreeing with its
own level within 2.33 ps and the engine's models meeting its port budgets
at SS and FF, and ``make handoff-selftest`` saw each of those checks fail on
a doctored input (``runs/liberty_models.rst``).

CI (``.ci/run``) passed all 21 checks in a clean clone of commit 99dcb6b
with an empty HOME, in 29 minutes. The commits after 99dcb6b change
documents and run records only, and add the script that writes the tables
of ``runs/liberty_models.rst``, which no build or check calls.

What is signed off
------------------

Both levels, by the release run above: the testbench on the RTL and on both
netlists from random starts, coverage and mutants, equivalence and the
comparison with the RTL, crossings, timing at SS, TT and FF in the
functional and shift modes with extracted parasitics, port budgets, clocks,
electrical rules, placement, routing, the power grid, static IR drop, DRC,
LVS, the levels check (the engine held to the tile's own passing run on the
same GDS and RTL) and the record. The own checks of the same run passed:
floorplan and scan targets, scan shift through all 38 chains, the
four-state reset run, flat timing of every tile-to-tile path and the clock
skew at SS and FF, the SLVT share and the IR drop of both levels added per
rail.

Figures
-------

The figures are the release run's. Its timing, size, power, IR and skew
figures equal those of the run of record; the tile's coverage and mutant
figures are higher, because its sign-off now runs all eleven bench runs in
place of the workload alone. Flat timing and skew come from the run's own checks (``make
flat-checks``).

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
                                               tile 100% and 100%
mutants, all and control                       engine 30 of 30 and          26 and 14
                                               17 of 20; tile 28 of 30
                                               and 17 of 20
=============================================  ===========================  ==============

Open items
----------

No sign-off item is open at either level, and neither configuration has
a pending row. In the release run the sign-off command counts 17 of 20
control mutants caught at each level (the tile's run of record, with the
workload run alone, counted 16 of 20). The survivors are proved with the
open tools to change no output, under interface rules that each proof
states (``runs/mutants_survivors.rst``); ``make mutant-proofs`` and ``make
tile-mutant-proofs`` ran again on commit 99dcb6b and proved every one
(the engine's three in 79 minutes, the tile's five in six proofs in 15, on
three threads). The command does not count these proofs.

Known weaknesses
----------------

* The SRAMs are the kit's abstract models. Paths into and out of them are
  timed on typical-only views with a 10% derate, their power is assumed
  (4 mW and 1 mW), and their GDS cells are empty, so DRC and LVS stop at
  their edges.
* The sign-off command's DRC runs on a draw of windows: 497 of the engine's
  2,485 and 36 of the tile's 99 in the release run. Three further draws at
  each level (``--only drc --seed 2`` to ``4`` on the release build) passed
  too (``runs/drc_draws.txt``). Windows may repeat between draws, so the
  four draws cover at most 1,988 of the engine's windows, and no draw
  covered the whole die at either level.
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
* The Liberty models cover the functional mode only (release 1.1 adds
  models of the scan shift mode). Their clock-to-output arcs carry no
  on-chip derate, which is right for a chip that derates the engine as its
  own cells and a weakness only for one that does not derate hard macros
  (Venosa-ABE integration notes, section Timing models).
* The ECO stage's fallback for a pin without an access point has never run.
* Margins are narrow in places: the neighbours' skew at SS is 3.9 ps under
  its limit and the engine's hold at FF 11.6 ps over.
* The tile's mutants, run on all eleven bench runs, leave two survivors of
  all (28 of 30) and three control survivors (17 of 20). No run that the
  interface allows shows them, and the open prover shows that none changes
  an engine port, under interface rules that each proof states
  (``runs/mutants_survivors.rst``). The sign-off command does not count these
  proofs.
* Some code repeats itself: the proof wrappers in ``tests/mutants/`` repeat
  the port lists and parts of the RTL modules that they feed, the
  testbench's three SRAM models share one body, and the route stages of the
  two levels share about 30 lines. The layout scripts were left as the
  release run built them.

Building the release
--------------------

Release 1.0 is still built from the frozen sources of the checkout. From
a clean checkout, ``make signoff-1.0 SIGNOFF_RELEASE=1`` rebuilds both
levels and runs the sign-off command on the tile and the 1.0 engine with
the release bars and the project's own checks (``SIGNOFF_RECORD=1`` in its
place writes a new record), ``make handoff HANDOFF_SOURCE=build/phys``
builds the 1.0 views in ``build/handoff/`` with a manifest that names the
commit and the layout runs behind each file, and ``make handoff-check``
compares the Liberty models with their levels. ``make signoff`` and ``make
handoff`` without these settings build release 1.1. None of the views is
committed.
