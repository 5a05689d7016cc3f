Area accounting of the tile and the engine
==========================================

The routed tile of ``route_tile`` holds 34,692 cells (5,579.12 µm², 68.0% of
its core) where its netlist had 27,534 (4,404.75 µm²), and the routed engine
of ``route_engine`` holds 48,573 cells of its own (5,902.36 µm²) where its
netlist had 21,364 (3,160.51 µm²). Note that the routed tile started from the
netlist of RTL 7acc48c, not from today's 27,489 cells.

``scripts/area_account.tcl`` (``make area-account``) reads a level's database
and its synthesized netlist and puts every instance in one class: synthesized
cells (unchanged, scan-swapped, resized or removed), taps, fill, macros, and
each kind of added cell by the name its step gives it (``clkbuf_`` of the tree
builder, our own ``clk_`` trunk and ``_delay_`` cells, ``input`` and
``output`` port buffers, ``rebuffer``, ``remap``, ``load_slew``,
``max_length`` and ``hold`` of the repairs, ``scan_lockup_`` of the stitch).
A hold buffer is classed by the path it sits on, traced through buffers and
logic to the registers, ports, memories and tile pins at both ends: a flop's
QN to the next flop's SI (scan connection), a scan port, scan enable or
lockup latch (scan chain ports), a functional port or tile pin (port
budgets), a memory input, or a functional path inside the level. The stage
comes from the instance lists of the earlier stages where they exist. The
repairs number their cells from one counter that runs on across stages, so a
``rebuffer`` numbered below the first port buffer was kept from the repairs
of timing-driven global placement. The script fails when the classes do not
add up to the database's instance count, when the cell area does not add up
from synthesis, or when a flop of the netlist is missing from the database.
Its self-test (``make area-account-selftest``) fails it on a renamed flop, an
unknown cell type, a missing database and an earlier list without stages.
Both levels had no unclassified instance, and the totals match sign-off's
placed cells and cell area exactly.

Tile
----

========================================  ======  ========  =====================
class                                     cells   µm²       stage
========================================  ======  ========  =====================
synthesized, unchanged                    12,533  1,455.71
synthesized flops, scan swap              7,620   +555.50   scan swap
synthesized, resized (1,084 in size,      6,469   +17.13    placement to routing
5,385 in threshold only)
synthesized, removed by repair            −912    −76.47    placement to routing
lockup latches                            32      7.00      placement
port buffers                              1,519   117.82    placement
repair in global placement                1,895   127.66    placement
repair of limits after placement          18      1.56      placement
extra tie cells                           11      0.48      placement
setup repair, buffers                     192     13.25     124 placement and
                                                            tree, 68 routing
setup repair, rebuilt logic               787     84.58     636 placement and
                                                            tree, 151 routing
clock tree                                305     71.15     clock tree
hold, scan connections                    2,304   171.02    766 tree, 1,538
                                                            routing
hold, port budgets                        888     73.30     554 tree, 334 routing
hold, scan chain ports                    119     10.40     106 tree, 13 routing
cells                                     34,692  5,579.12
taps (not counted)                        1,333   38.87     floorplan
fill (not counted), no decap cells        93,307  2,581.80  routing
========================================  ======  ========  =====================

The port budgets' hold buffers sit on ``dn_in_data`` (567), ``dn_out_data``
(131), the up chain inputs (116) and the answer and control fields of the down
chain (74). The repairs at routing added 1,885 hold buffers, 1,312 of them in
the last repair on extracted wires, whose 15 ps margin is meant for the ports
but applies to every end.

Engine
------

================================  =========  =========  ==========================
class                             cells      µm²        stage
================================  =========  =========  ==========================
synthesized, unchanged            11,354     1,146.59
synthesized flops, scan swap      5,251      +382.80    scan swap
synthesized, resized              3,918      +13.43     placement to routing
synthesized, removed by repair    −841       −90.95     placement to routing
port buffers                      721        56.91      placement
repair in global placement        4,451      363.22     placement
repair of limits (``load_slew``   11,305     947.51     735 placement, 10,524
10,037, ``max_length`` 1,268)                           routing, 46 last repair
extra tie cells                   183        8.00       placement
setup repair, buffers             1,614      157.54     placement to routing
setup repair, rebuilt logic       921        109.07     placement to routing
clock tree                        294        66.22      clock tree
own trunk and delay cells         44         8.82       clock tree
hold, port budgets                4,655      400.76     clock tree to routing
hold, scan connections            1,814      139.73     clock tree to routing
hold, functional inside           1,460      131.22     clock tree to routing
hold, into memories               541        43.73      clock tree to routing
hold, scan chain ports            47         3.85       clock tree to routing
cells                             48,573     5,902.36
taps (not counted)                8,691      253.43     floorplan
fill (not counted)                1,056,012  30,638.88  routing
macros (16 tiles, 8 memories)     24
================================  =========  =========  ==========================

By the repair counter, 5,839 of the 8,517 hold buffers came with the tree,
2,582 at routing and 96 in the last repair on extracted wires. The port
budgets' hold buffers are on ``ld_data`` (3,029), tile 0's ``up_out`` pins
into the row return (1,505), the AXI inputs (102), ``ld_valid`` (14) and
``st_ready`` (5). The routing stage's repair of limits wanted sharper edges on
9,163 nets into or over the tiles and put 10,818 buffers on 10,056 nets, where
placement had found 4 slew violations.

Cells without a cause that must stay
------------------------------------

Nearly every hold buffer on a scan connection sits on a link between flops of
two different leaves of the clock tree. The chains are stitched by location
after global placement, before the tree exists, so three links in four cross
leaves:

================================  =================  =================
scan links of the routed tile     links              with hold buffers
================================  =================  =================
within one leaf                   1,895              18
across two leaves                 5,667              2,213
================================  =================  =================

A link within one leaf sees only that leaf's own skew and needs no padding.
The flow change measured here, which the flow does not have yet, relinks the
chains of both levels right after the tree is built: the flops are dealt to the chains by
their leaf's centre from south to north, so each chain keeps its length and
its band, and each chain visits its leaves from west to east. We measured it
in scratch builds from the same placement, the tile on today's netlist (27,489
cells) and the engine on its netlist of ``route_engine`` with the tile views of
``route_tile``:

=====================================  ==============  ==============
tile                                   committed flow  chains by leaf
=====================================  ==============  ==============
links across leaves, routed            5,567           258
cells after the tree                   32,680          32,113
cells routed                           34,791          32,993
cell area routed (share of the core)   5,590.25 µm²    5,435.60 µm²
                                       (68.5%)         (66.6%)
hold on scan connections, routed       1,866           137
hold on port budgets, routed           1,157           1,373
setup and hold slack, routed (our      +24.1, +15.1    +13.7, +16.1
timer, ps)
=====================================  ==============  ==============

=====================================  ==============  ==============
engine                                 committed flow  chains by leaf
=====================================  ==============  ==============
links across leaves, routed            2,453           158
cells after the tree                   35,862          34,176
cells routed                           49,667          47,591
cell area routed                       5,957.15 µm²    5,832.36 µm²
hold on scan connections, routed       2,164           172
setup and hold slack, routed (our      +28.1, +18.0    +3.8, +19.6
timer, ps)
=====================================  ==============  ==============

Both routed without a router marker and without limit violations. The tile's
port budgets took 216 more hold buffers with the change, all at routing on
``dn_in_data`` and ``up_in_data``, and the engine's setup slack fell to
+3.8 ps on ``u_job_control.num_passes[5]``. The flow repeats itself exactly
(the rebuild of the committed flow in the main build gave the same counts as
ours, cell for cell at every stage), so these follow from the change, but from
one pair of runs we can't tell a lasting effect from the repairs' response to
any small change of the netlist.

The engine's largest class has no cause that must stay either. The router's
repair of limits also cures nets that neighbours may disturb (resets, inputs
of the tiles and wires over them), which no limit of ours asks for. Placement
found 441 such nets and 1,238 long wires and put 2,430 buffers on them, and
the routing stage another 10,818. With those cures turned off from placement
on, a setting that the database keeps for the later stages, placement found
411 plain slew violations and mended them with 495 buffers, and routing found
two:

=====================================  ==============  ==============
engine, chains by leaf                 with the cures  without
=====================================  ==============  ==============
cells placed                           30,162          27,159
cells after the tree                   34,176          32,566
cells routed                           47,591          34,659
cell area routed                       5,832.36 µm²    4,643.67 µm²
buffers of the repair of limits        12,140          75
setup and hold slack, routed (our      +3.8, +19.6     +33.6, +14.0
timer, ps)
=====================================  ==============  ==============

A sign-off run of the electrical check alone on the routed engine without the
cures passed (13 of 13 items, slew and capacitance at every corner; neither
Liberty nor the constraints limit fanout).

Other added cells have a cause that stays, or a cause outside the flow:

* The scan swap (555.50 µm² in the tile) is full scan.
* The tile pads both sides of each down chain crossing: ``dn_out`` has a
  minimum output delay of −40 ps so that the next tile needs no repair, yet
  the next tile's ``dn_in`` minimum input delay of 10 ps still takes 567 hold
  buffers. The engine's ``ld_data`` minimum input delay of 0 takes 3,029.
  These are matters of the constraints.
* Timing-driven global placement keeps its repairs (1,895 tile cells). Tried
  with ``-keep_resize_below_overflow 0`` on top of the chain change, the tile
  routed with 427 fewer cells but 31.3 µm² more area (5,466.90 µm²), because
  the repair after placement then needed 677 larger buffers, and with +8.7 ps
  of setup slack. We left it as it is.
* The last hold repair keeps 15 ps at every end where only the ports need it.
  With the chains by leaf few scan links remain near that margin.

Not checked
-----------

Apart from the electrical check on the engine without the cures, no sign-off
check ran on the scratch layouts, so their slack, slews and equivalence rest
on our own timer and checks. The scan shift simulation and
the floorplan check read the placed netlists, whose chains the change
reorders after placement, so they do not see the routed chains until they read
the routed netlists. Each figure is from one run, and the engine's scratch
build used the tile views of ``route_tile``. The routed scratch runs used a
first version of the relinking, which in the engine also took out 12 buffers
without a load that had not fed scan inputs. The version that removes only
the buffers that fed scan inputs was run through the clock tree stage on both
levels (tile 32,113 cells, engine with the cures off 32,594 against 32,566).

Final build
-----------

The flow change above (scan chains relinked by clock leaf after the tree) and
the engine's repair for limits alone went into the flow, and ``make
area-account`` read the levels of the ``make signoff`` run of commit 807ee4c.
Every instance is classified, none left over.

==================================  ===============  ===============
cells without taps and fill         tile             engine (own)
==================================  ===============  ===============
synthesis                           27,489           21,364
placement                           31,235           27,250
clock tree                          32,238           30,701
routing and ECO                     33,258           32,849
area after routing                  5,465.55 µm²     4,521.36 µm²
hold buffers on scan connections    213              111
hold buffers on port budgets        1,372            3,026
first sign-off run, routed          34,692           48,573
==================================  ===============  ===============

The tile's largest added class is still hold on its port budgets, mostly at
``dn_in_data`` (766 cells) and ``up_in_data`` (425), and the engine's is hold
at ``ld_data`` (2,248), whose minimum input delay of 0 the interface sets.
Those follow from the budgets and stay. The tile's routed cells are 66.7% of
its core (67.1% with taps) against 68.5% in the first sign-off run.
