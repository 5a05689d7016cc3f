Decap cells of the release 2.0 tile
===================================

Release 1.x fills its rows with filler cells only, after detailed routing.
The kit's decap cells (``DECAPx1`` to ``DECAPx10``) carry M1 shapes of their
own, so in release 2.0 they go in before detailed routing, where the router
sees them, and filler still follows routing. The step is
``::release::before_detailed_route`` in ``flow/rel20/decaps.tcl``, which both
routing stages call after the repair on the global routes.

We place the decaps ourselves on the database rather than through the fill
command, which fills every gap whole, or through the IR-driven insertion
command, which needs a capacitance target that the kit does not give (no
Liberty file has a decap cell) and leaves no chosen share of a gap free. The
rule is simple and repeats exactly: in every gap of 8 sites or more between
cells, decaps take at most half the gap, largest master first, flush with its
west end, and the east part stays free for the repairs on extracted wires and
the ECO rounds. Gaps under 8 sites stay free. The masters are the RVT
``DECAPx10``, ``x6``, ``x4``, ``x2`` and ``x1`` (22, 14, 10, 6 and 4 sites).
The netlist writer leaves them out through ``$decap_cells``, and the ECO
rounds remove filler by its master's name and keep the decaps.

All runs below are ``make rel20-tile`` of branch ``rel20-decaps`` on four
threads, with the pin and spare steps of release 2.0 still empty, so the tile
is release 1.1's but for the decaps. With an empty decap step the same
command rebuilt the 1.1 tile's ``route.def``, ``final.def``, ``final.v`` and
``abe_tile.lef`` byte for byte. Its ECO round already removed filler by name,
and wrote the same ``final.def`` as the removal of every spacer cell in 1.1.
Lines of the layout logs are in ``tools/decaps_rel20.txt``.

First trial: the routed repair undone
-------------------------------------

The first trial placed the decaps as firm cells. The router finished with no
marker, but the repair on extracted wires took the decaps for filler of its
own. It placed its 448 hold buffers as if the decap sites were free, could not
fill the gaps around them again, and undid its round, so the routed tile kept
10.2 ps of hold at FF against the 15 ps margin. The ECO stage then found 37
hold ends at FF and needed two rounds (30 hold buffers) to close them. In
scratch sessions on the database saved after detailed routing, the same
repair failed the same way with firm decaps and kept two rounds with locked
ones. The decaps are now locked, and the repair treats them as fixed cells.

Second trial
------------

``decaps: 7787 cells of 1015.58 um2 in 69656 of 187291 free sites, 62.8% of
the free sites left free``, from 1,072 ``DECAPx10``, 826 ``x6``, 1,025
``x4``, 2,401 ``x2`` and 2,463 ``x1``. The repair on extracted wires kept its
round (466 hold buffers), the router ended with no marker, and the ECO stage
repaired one hold end at FF in one round, as in 1.1. After the repairs the
tile holds 62,252 filler cells on 115,206 sites, so 62.3% of the sites
outside cells and taps are filler and 37.7% decaps. A second run of the same
commit wrote the four files named above byte for byte again.

=======================================  ===================  ===================
item                                     release 1.1          2.0 trial
=======================================  ===================  ===================
decaps                                   none                 7,787, 1,015.58 µm²
fill                                     97,121, 2,695.38 µm² 62,252, 1,679.70 µm²
cells (no taps, decaps, fill)            33,258, 5,465.55 µm² 33,276, 5,465.63 µm²
routed repair, hold buffers              448                  466
routed repair, setup and hold after      20.26 and 15.10 ps   20.13 and 15.13 ps
ECO rounds (hold ends at FF)             1 (1)                1 (1)
final, flow timer: setup SS, hold FF     16.72 and 16.98 ps   15.94 and 16.63 ps
router markers                           0                    0
wire length, vias                        257,044 µm, 388,338  257,135 µm, 388,452
sign-off setup SS, FF                    21.97, 131.34 ps     21.63, 131.11 ps
sign-off hold SS, FF                     38.70, 16.32 ps      38.70, 16.32 ps
sign-off power                           9.544 mW             9.545 mW
=======================================  ===================  ===================

The release 1.1 figures are those of its release run (commit 068781e). The
2.0 sign-off figures come from ``signoff run signoff/abe_tile_rel20.toml
--only placement,grid,routing,slack`` (all four passed) and ``--only
lvs,drc,power`` (all three passed) on the second trial. The area figures
are those of ``scripts/area_account.tcl`` on each ``final.odb``.

Where decaps meet the flow
--------------------------

* Netlists. ``route.v`` and ``final.v`` hold no decap. The scan shift
  simulation of the 2.0 tile's ``final.v`` under the 1.1 engine's netlist
  passed (38 chains). A copy of the tile netlist written with the decaps left
  in failed it at once, since the cell models have no decap module.
* Placement and taps. ``check_placement`` is clean in the decap step, after
  fill and in every ECO round. Sign-off's placement check passed, with every
  cell within 12.42 µm of a tap, as in 1.1. The taps are placed in the
  floorplan and the decaps only fill gaps beside them.
* Supplies. The step runs ``global_connect``, and the routing stage's supply
  check and sign-off's grid check passed.
* Router. No marker after detailed routing, after the routed repair, after
  the ECO round and in sign-off's routing check (0 violations, 0 shorts, 0 of
  34,734 nets open).
* Abstract. ``abe_tile.lef`` equals 1.1's outside its obstructions, and its
  metal obstructions are equal too. Only the threshold implant rectangles
  differ, since the abstract keeps the cells' implants and the decaps are RVT.
* GDS. The merge found a layout for every cell. Sign-off's LVS passed (no
  open, short or untied well, every cell as the kit draws it), and its DRC
  passed on the 36 of 99 windows that it draws, with the same 26,236 markers
  in rules that stock blocks break as 1.1. A second draw (``--only drc
  --seed 2``) passed on 36 windows as well, with 26,813 markers in such
  rules.
* Power. Sign-off's power lists all 7,787 decaps at 0 W, because no Liberty
  file of the kit has them. Decap leakage is therefore not in any power
  figure of 2.0. Sign-off checks static IR drop only, where decaps carry no
  current, and dynamic drop is not analysed, so no check measures what the
  decaps bring.
* Area account. Decaps are a class of their own, added at routing and kept
  out of the cell count, as sign-off keeps them out of its placed cells.
  Spare cells (``spare_*``) are a class of their own among the cells. A decap
  that the decap step did not place (any decap not named ``decap_N``) fails
  the account. ``make area-account-decap-selftest`` passes the account on the
  trial and fails it on a copy whose fill step also placed decaps.

ECO rounds
----------

The trial's own ECO round removed 62,254 filler cells, kept the decaps in
place, added one hold buffer and refilled. A forced round, with the tile's
ECO script run at a hold margin of 20 ps on the trial's routed files, found 88
hold ends at FF, added 85 hold buffers and resized 4 cells, which the
legalisation placed without moving any cell, and rerouted 178 nets with no
marker. The decaps in
``route.def``, ``final.def`` and the forced round's ``final.def`` are the
same lines. The detailed placement of each round warns that spacer cells are
present, and keeps the locked decaps where they are.

Not run
-------

* The engine. Its routing stage calls the same step, which counts hard
  blockages and macros as occupied and fills only rows, but no engine was laid
  out with decaps here. The 1.x engine had about 30,600 µm² of filler, so
  expect far more decaps and longer DRC and LVS runs there.
* A whole sign-off run of the tile, and sign-off's DRC on the windows that
  neither draw took.
