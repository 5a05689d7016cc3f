Spare cells of release 2.0
==========================

Release 2.0 places groups of spare cells in both levels, so that a later
metal-only ECO (the fix of the interface's erratum, say) finds gates and
flops nearby. Each group holds twelve gates (three INVx1, NAND2x1, NOR2x1,
AND2x2, OR2x2, AO21x1, OA21x2, AO22x1, XNOR2x1, BUFx2), a TIELOx1 that ties
every gate and flop input low, a TIEHIx1 left open as a constant for the
ECO, and one or more SDFHx1 of each clock whose flops stand in its grid
cell, at least four flops per clock. The groups are placed after the first
global placement on a grid of the core (6 x 6 in the tile, 19 x 10 in the
engine), fixed, with every name under the prefix ``spare_``. Gates, tie cells
and tie nets are dont_touch. The flops are not, because the tree builder
must connect their clock pins, which join their clock's net before the tree
is built. The flow lists the groups it placed in ``spares.txt`` beside the
layout.

These are trial builds of the stage code of commit aee767d in
``build/rel20`` (``make rel20-tile-place`` and the tile's later stages,
``make rel20-engine-place`` and the engine's clock tree stage), on 4 threads.
The tile is the 2.0 tile built through GDS and abstract with its spares, so
the engine's placement used the 2.0 tile's own views.

First runs
----------

The first tile placement stopped at the constraint check::

    Warning: There are 108 unconstrained endpoints. spare_06_clk_flop/D

The tie cells had been created without their output on the tie net, so the
gate and flop inputs sat on undriven nets, and each spare flop's D, SI and SE
had no arrival. With the tie cell driving its net the check is clean, and the
timer reads those pins as constants. A detour that put the flops' D, SI and
SE on the scan enable also passed, and was dropped once the cause was found.

The first engine grid counted only the cells of global placement, and left
no group beside the SRAM column's north end, where about 90 port buffers
stand once the ports are buffered. The floorplan check then read::

    FAIL engine_spares 29 groups, ... logic within 72.364 um of a group,
      {grid cell 0,8 holds 92 logic cells and no group}

Ports now count at the nearest row end at their height, a group stands at the
middle of its grid cell's logic rather than the cell's middle, and it may
move half a pitch out of a cell that SRAMs fill. The engine then has 28
groups, and its furthest logic cell is 46.2 µm from a group, a repair
buffer at the north end of the west turn strip (the east strip's furthest is
45.9 µm). Those repeaters come with the repair after the groups are placed.

A spare flop with its clock tied
--------------------------------

To see what a tied spare clock does, the placed tile was copied with the 36
spare flops' clock pins moved onto their tie nets. The flow's constraint
check on that copy read::

    Warning: There are 36 unclocked register/latch pins.

which stops the placement stage. The sign-off command's early run on the same
copy passed its constrained check (19 of 19, "0 register clock pins have no
clock"), since it reads a tied clock pin as a constant. So only our own check
sees a tied spare clock, and the floorplan check now fails it too (self-test
below). The whole sign-off run's constrained check was not run on such a
layout.

Own scripts before the rule on spares
-------------------------------------

On the 2.0 layouts, before each got its rule on the prefix:

* the flop-name restore of the placed proof stopped on the 36 spare flops
  of the tile ("flops of the layout have no register of synthesis");
* the scan trace's cover read "abe_tile: 36 scan flops on no chain" and
  "abe_engine: 22 scan flops on no chain";
* the floorplan check could not judge the tile at all, because the loop over
  the levels in ``flow/common.tcl`` leaves its level variable at ``engine``,
  and the tile's run read "FAIL engine_inputs". It now takes its level again
  after that file. Its utilization count would have read 7,656 placed flops
  against 7,620 synthesized (not run).

Each now passes over the prefix, and a self-test shows that a flop without
it still fails.

Sign-off trial on the placed levels
-----------------------------------

Trial configurations in ``build/trial`` equal ``signoff/abe_tile_rel20.toml``
and ``signoff/abe_engine_rel20.toml`` but for their name and for reading
``place.def``. ``--only structure,constrained,equiv,rtl`` ran on each, and
``--early`` on the same DEF, since the whole run's constrained check needs
extracted parasitics (it stopped with "extraction found no routed net").

=============  ===================================  ===================================
check          tile (36 groups)                     engine (28 groups)
=============  ===================================  ===================================
structure      PASS 7 of 7                          PASS 7 of 7
equiv          PASS, 7,620 of 7,620 registers       PASS, 5,253 of 5,253 registers
rtl            PASS, 7,128 of 7,620 registers       PASS, 4,941 of 5,215 registers
               proved, 492 points on 64 random      proved, 274 points on 64 random
               runs, 0 differences                  runs, 0 differences
constrained    PASS 19 of 19 (early)                PASS 19 of 19 (early)
sdc            PASS 20 of 20 (early)                PASS 21 of 21 (early)
=============  ===================================  ===================================

No check took a spare cell for a fault, and the configurations need no entry
for them: the spare flops drive nothing and are left out of the register
counts, and the tie-driven inputs are constants. The rtl check of the 1.1
tile also rested 492 points on random runs, the same multipliers.

Later stages
------------

The tile went on through the tree, routing, the ECO stage and its views. The
tree took the 36 spare flops as sinks, the chain relinking left them out, and
the floorplan check on ``final.def`` found all 36 groups whole and in place
(1.61% of 33,511 cells). The engine's tree stage took its 16 clk and 6
axi_clk spare flops as sinks (5,090 and 209) with no stop on a dont_touch
cell, the AXI root check passed, and the relinking left the spares out.

=====================================  ==============  ==============
tile                                   1.1 build       2.0 with spares
=====================================  ==============  ==============
cells after placement                  31,235          31,814
setup slack after placement (SS)       +55.45 ps       +54.55 ps
tree sinks                             7,652           7,688
tree skew, builder's own               35.2 ps         32.8 ps
largest clock slew at a register       66.7 ps         66.9 ps
setup slack, routed and extracted, SS  +20.20 ps       +16.15 ps
hold slack, routed and extracted, FF   +15.10 ps       +15.33 ps
ECO rounds needed                      1               0
cells at the end                                       33,511 (5,485.17 µm²)
spare cells, area                                      540, 54.06 µm²
=====================================  ==============  ==============

The 1.1 column is the release build of the same synthesis and constraints.

Own checks on the trial layouts
-------------------------------

All passed:

* floorplan check, tile (place and final) and engine (place); its self-test
  with the release steps, 11 of 11 broken inputs failed as they must (a flop
  off its chain, a flop that synthesis lacks, a missing group in each level,
  a spare flop with its clock tied among them), and without them on the 1.1
  layouts, 8 of 8 with the spare cases skipped;
* the own equivalence proof of the placed tile (``make
  equivalence-tile-placed``), equal with the 36 spare flops kept under their
  names, and the flop-name self-test (``make flop-names-selftest``);
* scan shift on the placed netlists, 38 chains and 127,173 flops, and its
  self-test, 4 of 4 (the new case takes a tile flop off chain 7);
* the area account of the final tile, no instance unclassified.

Not run or not exercised
------------------------

* The engine past its tree stage, so neither its routing nor its ECO stage
  has met the spares. The tile's ECO stage had nothing to repair, so its
  repair rounds, which leave fixed cells alone, did not run either.
* The whole sign-off run on either level, and the whole run's constrained
  check on routed layouts with spares.
* The area account's self-test and the placed proof's self-test.
* make does not redo a stage when ``flow/rel20/spares.tcl`` changes, since
  the stages depend on the step file that sources it but not on the file
  itself. These trials removed the placed databases by hand.
